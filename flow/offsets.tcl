# ----------------------------------------------------------------------------
# offsets.tcl : planned clock offsets of CLK_CORE, in ps
# ----------------------------------------------------------------------------

# Group, clock pins (Tcl glob on the flat pin name), planned offset from the
# mean arrival at the balanced registers; negative is early
set clock_offsets {
    {bank_0   {g_bank\[0\].u_bank.u_ram/clk}      -10}
    {bank_1   {g_bank\[1\].u_bank.u_ram/clk}      -10}
    {bank_2   {g_bank\[2\].u_bank.u_ram/clk}      -10}
    {bank_3   {g_bank\[3\].u_bank.u_ram/clk}      -10}
    {bank_4   {g_bank\[4\].u_bank.u_ram/clk}      -10}
    {bank_5   {g_bank\[5\].u_bank.u_ram/clk}      -10}
    {bank_6   {g_bank\[6\].u_bank.u_ram/clk}      -10}
    {bank_7   {g_bank\[7\].u_bank.u_ram/clk}      -10}
    {bank_8   {g_bank\[8\].u_bank.u_ram/clk}      -10}
    {bank_9   {g_bank\[9\].u_bank.u_ram/clk}      -10}
    {bank_10  {g_bank\[10\].u_bank.u_ram/clk}     -10}
    {bank_11  {g_bank\[11\].u_bank.u_ram/clk}     -10}
    {bank_12  {g_bank\[12\].u_bank.u_ram/clk}     -10}
    {bank_13  {g_bank\[13\].u_bank.u_ram/clk}     -10}
    {bank_14  {g_bank\[14\].u_bank.u_ram/clk}     -10}
    {bank_15  {g_bank\[15\].u_bank.u_ram/clk}     -10}
    {fetch    {u_read_crossbar.fetch_data\[*/CLK} 0}
}
