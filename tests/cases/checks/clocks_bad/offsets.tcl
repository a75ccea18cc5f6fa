# ----------------------------------------------------------------------------
# offsets.tcl : planned offsets of the bad clock case
# ----------------------------------------------------------------------------
set clock_offsets {
    {bank_3 {g_bank\[3\].u_bank.u_ram/clk}       -40}
    {fetch  {u_read_crossbar.fetch_data\[*/CLK}  -20}
}
