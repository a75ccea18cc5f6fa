# ----------------------------------------------------------------------------
# uci_demux.func.sdc : loads and derates of the check's good case
# ----------------------------------------------------------------------------

create_clock -name CLK_DMP -period 1017.2 [get_ports clk_dmp]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_load 5 [all_outputs]
