// ----------------------------------------------------------------------------
// xcheck_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF_NS = 0.4521;
  localparam real DMP_HALF_NS  = 0.5086;
  localparam real DEC_HALF_NS  = 0.5000;
  localparam real SCAN_HALF_NS = 5.0;

  // Cycles of the slowest clock
  localparam int RESET_CYCLES  = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES    = 300;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_core   = 1'b0;
  logic         clk_dmp    = 1'b0;
  logic         clk_dec    = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_dmp_n  = 1'b0;
  logic         rst_dec_n  = 1'b0;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [31:0]  scan_in    = '0;
  wire  [31:0]  scan_out;
  logic         dmp_valid  = 1'b0;
  wire          dmp_ready;
  logic         dmp_config = 1'b0;
  logic [127:0] dmp_data   = 'x;
  wire          ldpc_valid;
  logic         ldpc_ready = 1'b1;
  wire  [127:0] ldpc_data;
  wire  [3:0]   ldpc_block;
  wire  [15:0]  ldpc_position;
  wire  [4:0]   ldpc_count;
  wire          ldpc_last;
  wire          ldpc_start;
  wire          ldpc_abort;
  wire          polar_valid;
  logic         polar_ready = 1'b1;
  wire  [191:0] polar_data;
  wire  [2:0]   polar_field;
  wire  [5:0]   polar_index;
  wire          polar_last;
  wire          polar_start;
  wire          polar_abort;

  uci_demux dut (
    .clk_core      (clk_core),
    .clk_dmp       (clk_dmp),
    .clk_dec       (clk_dec),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_dmp_n     (rst_dmp_n),
    .rst_dec_n     (rst_dec_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dmp_valid     (dmp_valid),
    .dmp_ready     (dmp_ready),
    .dmp_config    (dmp_config),
    .dmp_data      (dmp_data),
    .ldpc_valid    (ldpc_valid),
    .ldpc_ready    (ldpc_ready),
    .ldpc_data     (ldpc_data),
    .ldpc_block    (ldpc_block),
    .ldpc_position (ldpc_position),
    .ldpc_count    (ldpc_count),
    .ldpc_last     (ldpc_last),
    .ldpc_start    (ldpc_start),
    .ldpc_abort    (ldpc_abort),
    .polar_valid   (polar_valid),
    .polar_ready   (polar_ready),
    .polar_data    (polar_data),
    .polar_field   (polar_field),
    .polar_index   (polar_index),
    .polar_last    (polar_last),
    .polar_start   (polar_start),
    .polar_abort   (polar_abort)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(DMP_HALF_NS)  clk_dmp  = ~clk_dmp;
  always #(DEC_HALF_NS)  clk_dec  = ~clk_dec;
  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit    checking;
  int    failures;
  int    samples;
  string phase = "power-on reset";
  bit    reported [string];

  // Each output is named once for each phase, from its first unknown sample
  task automatic report(string port, string clock);
    failures++;
    if (!reported.exists({port, phase})) begin
      reported[{port, phase}] = 1'b1;
      $display("xcheck: %s unknown at %0t ps on %s, %s", port, $time, clock, phase);
    end
  endtask

  // Sampled on the falling edge, half a cycle after the outputs change
  always @(negedge clk_dmp) begin
    if (checking) begin
      samples++;
      if ($isunknown(dmp_ready)) report("dmp_ready", "clk_dmp");
    end
  end

  always @(negedge clk_dec) begin
    if (checking) begin
      samples++;
      if ($isunknown(ldpc_valid))    report("ldpc_valid", "clk_dec");
      if ($isunknown(ldpc_block))    report("ldpc_block", "clk_dec");
      if ($isunknown(ldpc_position)) report("ldpc_position", "clk_dec");
      if ($isunknown(ldpc_count))    report("ldpc_count", "clk_dec");
      if ($isunknown(ldpc_last))     report("ldpc_last", "clk_dec");
      if ($isunknown(ldpc_start))    report("ldpc_start", "clk_dec");
      if ($isunknown(ldpc_abort))    report("ldpc_abort", "clk_dec");
      if ($isunknown(polar_valid))   report("polar_valid", "clk_dec");
      if ($isunknown(polar_field))   report("polar_field", "clk_dec");
      if ($isunknown(polar_index))   report("polar_index", "clk_dec");
      if ($isunknown(polar_last))    report("polar_last", "clk_dec");
      if ($isunknown(polar_start))   report("polar_start", "clk_dec");
      if ($isunknown(polar_abort))   report("polar_abort", "clk_dec");
      // Data lanes may be unknown only while valid is low
      if (ldpc_valid === 1'b1 && $isunknown(ldpc_data))   report("ldpc_data with ldpc_valid", "clk_dec");
      if (polar_valid === 1'b1 && $isunknown(polar_data)) report("polar_data with polar_valid", "clk_dec");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Beats that carry no configuration are dropped while the core waits for
  // one, so the west port sees traffic without a slot; data is unknown
  // whenever valid is low.
  always @(posedge clk_dmp) begin
    if (dmp_valid && dmp_ready) begin
      dmp_valid <= 1'b0;
      dmp_data  <= 'x;
    end else if (!dmp_valid && ($urandom % 4 == 0)) begin
      dmp_valid <= 1'b1;
      dmp_data  <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk_dec) begin
    ldpc_ready  <= ($urandom % 8) != 0;
    polar_ready <= ($urandom % 8) != 0;
  end

  task automatic slow_cycles(int count);
    repeat (count) @(posedge clk_dmp);
  endtask

  task automatic pulse_reset(string name, ref logic reset_n);
    phase = $sformatf("during and after a reset of %s alone", name);
    @(negedge clk_core);
    reset_n = 1'b0;
    slow_cycles(RESET_CYCLES);
    #0.137 reset_n = 1'b1;
    slow_cycles(RUN_CYCLES);
  endtask

  initial begin
    // Every domain from reset, released one after another
    slow_cycles(RESET_CYCLES);
    #0.211 rst_dec_n = 1'b1;
    slow_cycles(3);
    #0.173 rst_dmp_n = 1'b1;
    slow_cycles(2);
    #0.319 rst_core_n = 1'b1;
    slow_cycles(SETTLE_CYCLES);
    checking = 1'b1;
    phase = "after power-on reset";
    slow_cycles(RUN_CYCLES);

    pulse_reset("rst_core_n", rst_core_n);
    pulse_reset("rst_dmp_n", rst_dmp_n);
    pulse_reset("rst_dec_n", rst_dec_n);

    phase = "during and after a reset of every domain";
    rst_core_n = 1'b0;
    rst_dmp_n  = 1'b0;
    rst_dec_n  = 1'b0;
    slow_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_dmp_n  = 1'b1;
    rst_dec_n  = 1'b1;
    slow_cycles(RUN_CYCLES);

    if (failures != 0) begin
      $fatal(1, "xcheck: FAIL: %0d unknown control output values in %0d samples", failures, samples);
    end
    $display("xcheck: PASS: %0d samples, no unknown control output", samples);
    $finish;
  end

endmodule
