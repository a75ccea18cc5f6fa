// ----------------------------------------------------------------------------
// uci_demux_probe_tb.sv : testbench wrapper sampling internal state on RTL
// ----------------------------------------------------------------------------
module uci_demux_probe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import uci_tb_pkg::*;

  uci_demux_tb bench ();

  // Sampled in the active region of the edge, so every register shows the
  // value it had before the edge, as the logic that it feeds sees it.
  always @(posedge bench.core_clock) begin : sample
    probe_sample_t now;
    now.cycle         = 0;
    now.release_entry = bench.dut.entry_release;
    now.entry_valid   = bench.dut.entry_valid;
    now.reset_first   = !bench.dut.core_dec_reset_n && !bench.dut.dec_reset_seen;
    now.started       = bench.dut.started_any;
    now.discard       = bench.dut.entry_discard;
    now.polar_drop    = bench.dut.polar_drop;
    now.turn_idle     = bench.dut.turn_idle;
    now.polar_idle    = bench.dut.polar_idle;
    now.drain_active  = bench.dut.u_polar.drain_active;
    now.polar_fill    = int'(bench.dut.u_polar_fifo.write_fill);
    bench.probe_edge(now);
  end

endmodule
