// ----------------------------------------------------------------------------
// reset_ctrl_tb.sv : reset synchronizers, copies and scan bypass
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

module reset_ctrl_tb;

  localparam real PERIOD_DMP  = 1.0e6 / 983.04;
  localparam real PERIOD_CORE = 1.0e6 / 1105.92;
  localparam real PERIOD_DEC  = 1.0e6 / 1000.0;

  localparam int DMP  = 0;
  localparam int CORE = 1;
  localparam int DEC  = 2;

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================
  logic [2:0] clk = '0;
  logic [2:0] pin_n = '0;
  logic       scan_mode = 1'b0;

  int unsigned seed = 1;
  real         phase [3];
  real         period [3];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    period[DMP]  = PERIOD_DMP;
    period[CORE] = PERIOD_CORE;
    period[DEC]  = PERIOD_DEC;
    // CLK_CORE is exactly 9/8 of CLK_DMP, so a few ppm of offset is added to
    // every clock to let the relative phases sweep instead of repeating.
    for (int d = 0; d < 3; d++) begin
      period[d] = period[d] * (1.0 + real'($urandom_range(0, 400)) * 1.0e-6 - 200.0e-6);
      phase[d]  = period[d] * real'($urandom_range(0, 999)) / 1000.0;
    end
  end

  for (genvar d = 0; d < 3; d++) begin : g_clock
    initial begin
      #1;
      #(phase[d]);
      forever begin
        clk[d] = 1'b1;
        #(period[d] / 2.0);
        clk[d] = 1'b0;
        #(period[d] / 2.0);
      end
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic core_reset_n;
  logic core_dmp_reset_n;
  logic core_dec_reset_n;
  logic dmp_reset_n;
  logic dmp_core_reset_n;
  logic dec_reset_n;
  logic dec_core_reset_n;

  reset_ctrl u_reset (
    .clk_core         (clk[CORE]),
    .clk_dmp          (clk[DMP]),
    .clk_dec          (clk[DEC]),
    .rst_core_n       (pin_n[CORE]),
    .rst_dmp_n        (pin_n[DMP]),
    .rst_dec_n        (pin_n[DEC]),
    .scan_mode        (scan_mode),
    .core_reset_n     (core_reset_n),
    .core_dmp_reset_n (core_dmp_reset_n),
    .core_dec_reset_n (core_dec_reset_n),
    .dmp_reset_n      (dmp_reset_n),
    .dmp_core_reset_n (dmp_core_reset_n),
    .dec_reset_n      (dec_reset_n),
    .dec_core_reset_n (dec_core_reset_n)
  );

  // own[d] is the domain's own reset, copy[x][y] the copy of y's reset in x
  logic [2:0] own;
  logic       copy [3][3];

  assign own[DMP]  = dmp_reset_n;
  assign own[CORE] = core_reset_n;
  assign own[DEC]  = dec_reset_n;

  assign copy[DMP][DMP]   = 1'b1;
  assign copy[DMP][CORE]  = dmp_core_reset_n;
  assign copy[DMP][DEC]   = 1'b1;
  assign copy[CORE][DMP]  = core_dmp_reset_n;
  assign copy[CORE][CORE] = 1'b1;
  assign copy[CORE][DEC]  = core_dec_reset_n;
  assign copy[DEC][DMP]   = 1'b1;
  assign copy[DEC][CORE]  = dec_core_reset_n;
  assign copy[DEC][DEC]   = 1'b1;

  // ===========================================================================
  // Checks
  // ===========================================================================
  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endfunction

  realtime last_edge [3];
  int      edges_after_release [3];
  int      edges_after_assert [3][3];
  bit      copy_pending [3][3];
  realtime own_rise_time [3];
  realtime pin_fall_time [3];
  realtime scan_change_time = -1.0;

  for (genvar d = 0; d < 3; d++) begin : g_edge
    always @(posedge clk[d]) begin
      last_edge[d] = $realtime;
      edges_after_release[d]++;
      for (int y = 0; y < 3; y++) begin
        edges_after_assert[d][y]++;
      end
    end
  end

  // Own reset: asserts with the pin, releases at the second edge after it
  for (genvar d = 0; d < 3; d++) begin : g_own
    always @(negedge pin_n[d]) begin
      pin_fall_time[d] = $realtime;
      #1;
      checks++;
      if (own[d] !== 1'b0) fail($sformatf("domain %0d reset not asserted with its pin", d));
    end

    always @(posedge pin_n[d]) begin
      edges_after_release[d] = 0;
    end

    always @(posedge own[d]) begin
      own_rise_time[d] = $realtime;
      if (!scan_mode && $realtime != scan_change_time) begin
        checks++;
        if ($realtime != last_edge[d]) fail($sformatf("domain %0d reset released between edges", d));
        if (edges_after_release[d] != 2) begin
          fail($sformatf("domain %0d reset released %0d edges after its pin", d, edges_after_release[d]));
        end
      end
    end
  end

  // Copies: assert within 3 edges of the source pin, release only after the
  // source has released, change only at an edge unless the own pin clears them
  for (genvar x = 0; x < 3; x++) begin : g_copy_x
    for (genvar y = 0; y < 3; y++) begin : g_copy_y
      if ((x == CORE && y != CORE) || (x != CORE && y == CORE)) begin : g_pair
        always @(negedge pin_n[y]) begin
          edges_after_assert[x][y] = 0;
          copy_pending[x][y] = pin_n[x] && copy[x][y];
        end

        always @(copy[x][y]) begin
          if (!scan_mode && $realtime != scan_change_time) begin
            checks++;
            if ($realtime != last_edge[x] && !(copy[x][y] == 1'b0 && pin_n[x] == 1'b0)) begin
              fail($sformatf("copy of %0d in %0d changed between edges", y, x));
            end
            if (copy[x][y] == 1'b0 && copy_pending[x][y]) begin
              copy_pending[x][y] = 1'b0;
              if (edges_after_assert[x][y] > 3) begin
                fail($sformatf("copy of %0d in %0d asserted %0d edges late", y, x, edges_after_assert[x][y]));
              end
            end
            // A source pin that fell within the last edge is not seen yet
            if (copy[x][y] == 1'b1 && own[y] !== 1'b1 && $realtime - pin_fall_time[y] > period[x]) begin
              fail($sformatf("copy of %0d in %0d released while the source is in reset", y, x));
            end
            if (copy[x][y] == 1'b1 && own[y] === 1'b1 && own_rise_time[y] >= $realtime) begin
              fail($sformatf("copy of %0d in %0d released with the source, not after it", y, x));
            end
          end
        end

        // A pending assertion must have shown by the fourth edge
        always @(posedge clk[x]) begin
          if (!scan_mode && copy_pending[x][y] && pin_n[x] && edges_after_assert[x][y] >= 4) begin
            fail($sformatf("copy of %0d in %0d missed an assertion", y, x));
            copy_pending[x][y] = 1'b0;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  task automatic wait_edge_phase();
    int  d;
    real offset;
    d = $urandom_range(0, 2);
    @(posedge clk[d]);
    case ($urandom_range(0, 3))
      0:       offset = real'($urandom_range(1, 30));
      1:       offset = period[d] - real'($urandom_range(1, 30));
      2:       offset = period[d] - 1.0;
      default: offset = real'($urandom_range(1, int'(period[d]) - 1));
    endcase
    #(offset);
  endtask

  int short_pulses = 0;

  // Time to the next rising edge of a domain's clock
  function automatic real phase_to_next_edge(int d);
    real since;
    since = $realtime - last_edge[d];
    return period[d] - since;
  endfunction

  task automatic pulse(int d);
    real width;
    wait_edge_phase();
    pin_n[d] = 1'b0;
    case ($urandom_range(0, 3))
      0:       width = real'($urandom_range(5, 200));
      1:       width = period[d] * real'($urandom_range(1, 3));
      default: width = period[d] * real'($urandom_range(3, 40));
    endcase
    #(width);
    pin_n[d] = 1'b1;
  endtask

  initial begin
    int pulses;
    #(30.0 * PERIOD_DMP);
    pin_n = '1;
    #(20.0 * PERIOD_DMP);

    // Each reset alone, then overlapping ones
    pulses = 0;
    for (int k = 0; k < 300; k++) begin
      pulse(k % 3);
      pulses++;
      #(real'($urandom_range(10, 40)) * PERIOD_DMP);
    end
    for (int k = 0; k < 100; k++) begin
      fork
        pulse($urandom_range(0, 2));
        begin
          #(real'($urandom_range(0, 3000)));
          pulse($urandom_range(0, 2));
        end
      join
      #(real'($urandom_range(10, 40)) * PERIOD_DMP);
    end

    // CLK_CORE pulses that fit between two edges of a slower domain: a short
    // pin pulse right after a DMP or DEC edge, ending just before a CORE edge
    // that closely follows, leaves the CORE reset low for under one period
    // of the slower clock.
    for (int k = 0; k < 40; k++) begin
      int slow;
      slow = (k % 2 == 0) ? DMP : DEC;
      forever begin
        @(posedge clk[slow]);
        #1;
        if (phase_to_next_edge(CORE) > 5.0 && phase_to_next_edge(CORE) < period[slow] - period[CORE] - 5.0) break;
      end
      pin_n[CORE] = 1'b0;
      #(phase_to_next_edge(CORE) - 2.0);
      pin_n[CORE] = 1'b1;
      short_pulses++;
      #(real'($urandom_range(10, 40)) * PERIOD_DMP);
    end

    // Scan mode: every output follows a pin
    #(20.0 * PERIOD_DMP);
    scan_change_time = $realtime;
    scan_mode = 1'b1;
    for (int k = 0; k < 64; k++) begin
      pin_n = 3'($urandom_range(0, 7));
      #(real'($urandom_range(1, 500)));
      checks++;
      if (own !== pin_n) fail("scan_mode does not bypass the own resets");
      if (core_dmp_reset_n !== pin_n[DMP] || core_dec_reset_n !== pin_n[DEC]
          || dmp_core_reset_n !== pin_n[CORE] || dec_core_reset_n !== pin_n[CORE]) begin
        fail("scan_mode does not bypass the copies");
      end
    end
    pin_n = '1;
    scan_change_time = $realtime;
    scan_mode = 1'b0;
    #(10.0 * PERIOD_DMP);

    $display("seed %0d: %0d single pulses, 100 overlapping, %0d short CORE pulses, %0d checks",
             seed, pulses, short_pulses, checks);
    if (checks < 2000) fail("too few checks ran");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100.0e6);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
