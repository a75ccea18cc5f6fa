// ----------------------------------------------------------------------------
// reset_ctrl.sv : reset synchronizers and cross-domain reset copies
// ----------------------------------------------------------------------------
module reset_ctrl (
  input  logic clk_core,
  input  logic clk_dmp,
  input  logic clk_dec,
  input  logic rst_core_n,
  input  logic rst_dmp_n,
  input  logic rst_dec_n,
  input  logic scan_mode,
  output logic core_reset_n,
  output logic core_dmp_reset_n,
  output logic core_dec_reset_n,
  output logic dmp_reset_n,
  output logic dmp_core_reset_n,
  output logic dec_reset_n,
  output logic dec_core_reset_n
);

  logic core_sync_n;
  logic dmp_sync_n;
  logic dec_sync_n;
  logic core_hold_n;
  logic dmp_hold_n;
  logic dec_hold_n;
  logic core_dmp_sync_n;
  logic core_dec_sync_n;
  logic dmp_core_sync_n;
  logic dec_core_sync_n;

  // ---------------------------------------------------------------------------
  // Own domain synchronizers
  // ---------------------------------------------------------------------------
  sync_cell #(.STAGES(2)) u_core_sync (
    .clk     (clk_core),
    .clear_n (rst_core_n),
    .d       (1'b1),
    .q       (core_sync_n)
  );

  sync_cell #(.STAGES(2)) u_dmp_sync (
    .clk     (clk_dmp),
    .clear_n (rst_dmp_n),
    .d       (1'b1),
    .q       (dmp_sync_n)
  );

  sync_cell #(.STAGES(2)) u_dec_sync (
    .clk     (clk_dec),
    .clear_n (rst_dec_n),
    .d       (1'b1),
    .q       (dec_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Copy sources
  // ---------------------------------------------------------------------------
  // One stage longer than the own synchronizers, so that even a pin pulse
  // shorter than a cycle leaves a low level of two source cycles, which a
  // slower domain cannot miss (two CLK_CORE cycles exceed one CLK_DMP cycle).
  sync_cell #(.STAGES(3)) u_core_hold (
    .clk     (clk_core),
    .clear_n (rst_core_n),
    .d       (1'b1),
    .q       (core_hold_n)
  );

  sync_cell #(.STAGES(3)) u_dmp_hold (
    .clk     (clk_dmp),
    .clear_n (rst_dmp_n),
    .d       (1'b1),
    .q       (dmp_hold_n)
  );

  sync_cell #(.STAGES(3)) u_dec_hold (
    .clk     (clk_dec),
    .clear_n (rst_dec_n),
    .d       (1'b1),
    .q       (dec_hold_n)
  );

  // ---------------------------------------------------------------------------
  // Copies of other domains' resets
  // ---------------------------------------------------------------------------
  // Each copy samples the source domain's held reset, so it asserts through
  // this domain's own flops and releases only after the source has released.
  // It is cleared by this domain's own pin alone, never by the source's pin.
  sync_cell #(.STAGES(2)) u_core_dmp_sync (
    .clk     (clk_core),
    .clear_n (rst_core_n),
    .d       (dmp_hold_n),
    .q       (core_dmp_sync_n)
  );

  sync_cell #(.STAGES(2)) u_core_dec_sync (
    .clk     (clk_core),
    .clear_n (rst_core_n),
    .d       (dec_hold_n),
    .q       (core_dec_sync_n)
  );

  sync_cell #(.STAGES(2)) u_dmp_core_sync (
    .clk     (clk_dmp),
    .clear_n (rst_dmp_n),
    .d       (core_hold_n),
    .q       (dmp_core_sync_n)
  );

  sync_cell #(.STAGES(2)) u_dec_core_sync (
    .clk     (clk_dec),
    .clear_n (rst_dec_n),
    .d       (core_hold_n),
    .q       (dec_core_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Scan bypass
  // ---------------------------------------------------------------------------
  // In scan_mode every reset comes from its pin, so capture can reset flops
  // directly and shift is not disturbed by the synchronizers.
  assign core_reset_n     = scan_mode ? rst_core_n : core_sync_n;
  assign dmp_reset_n      = scan_mode ? rst_dmp_n  : dmp_sync_n;
  assign dec_reset_n      = scan_mode ? rst_dec_n  : dec_sync_n;
  assign core_dmp_reset_n = scan_mode ? rst_dmp_n  : core_dmp_sync_n;
  assign core_dec_reset_n = scan_mode ? rst_dec_n  : core_dec_sync_n;
  assign dmp_core_reset_n = scan_mode ? rst_core_n : dmp_core_sync_n;
  assign dec_core_reset_n = scan_mode ? rst_core_n : dec_core_sync_n;

endmodule
