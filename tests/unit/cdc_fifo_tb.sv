// ----------------------------------------------------------------------------
// cdc_fifo_tb.sv : crossings and resets of the three FIFOs
// ----------------------------------------------------------------------------
`timescale 1ps/1fs

module cdc_fifo_tb #(
  parameter int DEPTH = 8
);

  localparam int INPUT_WIDTH   = 129;
  localparam int LDPC_WIDTH    = 156;
  localparam int POLAR_WIDTH   = 204;
  localparam int LDPC_CONTROL  = 28;
  localparam int POLAR_CONTROL = 12;

  localparam real PERIOD_DMP   = 1.0e6 / 983.04;
  localparam real PERIOD_CORE  = 1.0e6 / 1105.92;
  localparam real PERIOD_DEC   = 1.0e6 / 1000.0;

  // Domains and streams
  localparam int DMP   = 0;
  localparam int CORE  = 1;
  localparam int DEC   = 2;
  localparam int WEST  = 0;
  localparam int LDPC  = 1;
  localparam int POLAR = 2;

  // ===========================================================================
  // Clocks and reset pins
  // ===========================================================================
  logic clk_dmp  = 1'b0;
  logic clk_core = 1'b0;
  logic clk_dec  = 1'b0;
  logic rst_dmp_n  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dec_n  = 1'b0;

  int unsigned seed = 1;
  int          overlap = 0;
  real         phase [3];
  real         period [3];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("overlap=%d", overlap)) begin
      overlap = 0;
    end
    void'($urandom(seed));
    // CLK_CORE is exactly 9/8 of CLK_DMP, so a few ppm of offset is added to
    // every clock to let the relative phases sweep instead of repeating.
    period[DMP]  = PERIOD_DMP  * (1.0 + real'($urandom_range(0, 400)) * 1.0e-6 - 200.0e-6);
    period[CORE] = PERIOD_CORE * (1.0 + real'($urandom_range(0, 400)) * 1.0e-6 - 200.0e-6);
    period[DEC]  = PERIOD_DEC  * (1.0 + real'($urandom_range(0, 400)) * 1.0e-6 - 200.0e-6);
    phase[DMP]   = period[DMP]  * real'($urandom_range(0, 999)) / 1000.0;
    phase[CORE]  = period[CORE] * real'($urandom_range(0, 999)) / 1000.0;
    phase[DEC]   = period[DEC]  * real'($urandom_range(0, 999)) / 1000.0;
  end

  initial begin
    #1;
    #(phase[DMP]);
    forever begin
      clk_dmp = 1'b1;
      #(period[DMP] / 2.0);
      clk_dmp = 1'b0;
      #(period[DMP] / 2.0);
    end
  end

  initial begin
    #1;
    #(phase[CORE]);
    forever begin
      clk_core = 1'b1;
      #(period[CORE] / 2.0);
      clk_core = 1'b0;
      #(period[CORE] / 2.0);
    end
  end

  initial begin
    #1;
    #(phase[DEC]);
    forever begin
      clk_dec = 1'b1;
      #(period[DEC] / 2.0);
      clk_dec = 1'b0;
      #(period[DEC] / 2.0);
    end
  end

  // ===========================================================================
  // Design under test: reset control and the three FIFOs, wired as in the top
  // ===========================================================================
  logic core_reset_n;
  logic core_dmp_reset_n;
  logic core_dec_reset_n;
  logic dmp_reset_n;
  logic dmp_core_reset_n;
  logic dec_reset_n;
  logic dec_core_reset_n;

  reset_ctrl u_reset (
    .clk_core         (clk_core),
    .clk_dmp          (clk_dmp),
    .clk_dec          (clk_dec),
    .rst_core_n       (rst_core_n),
    .rst_dmp_n        (rst_dmp_n),
    .rst_dec_n        (rst_dec_n),
    .scan_mode        (1'b0),
    .core_reset_n     (core_reset_n),
    .core_dmp_reset_n (core_dmp_reset_n),
    .core_dec_reset_n (core_dec_reset_n),
    .dmp_reset_n      (dmp_reset_n),
    .dmp_core_reset_n (dmp_core_reset_n),
    .dec_reset_n      (dec_reset_n),
    .dec_core_reset_n (dec_core_reset_n)
  );

  logic                     dmp_valid;
  logic                     dmp_ready;
  logic [INPUT_WIDTH-1:0]   dmp_data;
  logic                     input_valid;
  logic                     input_ready;
  logic [INPUT_WIDTH-1:0]   input_data;

  logic                     ldpc_write_valid;
  logic                     ldpc_write_ready;
  logic [LDPC_WIDTH-1:0]    ldpc_write_data;
  logic                     ldpc_valid;
  logic                     ldpc_ready;
  logic [LDPC_WIDTH-1:0]    ldpc_data;

  logic                     polar_write_valid;
  logic                     polar_write_ready;
  logic [POLAR_WIDTH-1:0]   polar_write_data;
  logic                     polar_valid;
  logic                     polar_ready;
  logic [POLAR_WIDTH-1:0]   polar_data;

  cdc_fifo #(.WIDTH(INPUT_WIDTH), .DEPTH(DEPTH), .WRITE_PORT(1), .READ_PORT(0)) u_input_fifo (
    .write_clk        (clk_dmp),
    .write_rst_n      (dmp_reset_n),
    .write_peer_rst_n (dmp_core_reset_n),
    .write_valid      (dmp_valid),
    .write_ready      (dmp_ready),
    .write_data       (dmp_data),
    .read_clk         (clk_core),
    .read_rst_n       (core_reset_n),
    .read_peer_rst_n  (core_dmp_reset_n),
    .read_valid       (input_valid),
    .read_ready       (input_ready),
    .read_data        (input_data)
  );

  cdc_fifo #(.WIDTH(LDPC_WIDTH), .DEPTH(DEPTH), .WRITE_PORT(0), .READ_PORT(1), .RESET_BITS(LDPC_CONTROL)) u_ldpc_fifo (
    .write_clk        (clk_core),
    .write_rst_n      (core_reset_n),
    .write_peer_rst_n (core_dec_reset_n),
    .write_valid      (ldpc_write_valid),
    .write_ready      (ldpc_write_ready),
    .write_data       (ldpc_write_data),
    .read_clk         (clk_dec),
    .read_rst_n       (dec_reset_n),
    .read_peer_rst_n  (dec_core_reset_n),
    .read_valid       (ldpc_valid),
    .read_ready       (ldpc_ready),
    .read_data        (ldpc_data)
  );

  cdc_fifo #(.WIDTH(POLAR_WIDTH), .DEPTH(DEPTH), .WRITE_PORT(0), .READ_PORT(1), .RESET_BITS(POLAR_CONTROL)) u_polar_fifo (
    .write_clk        (clk_core),
    .write_rst_n      (core_reset_n),
    .write_peer_rst_n (core_dec_reset_n),
    .write_valid      (polar_write_valid),
    .write_ready      (polar_write_ready),
    .write_data       (polar_write_data),
    .read_clk         (clk_dec),
    .read_rst_n       (dec_reset_n),
    .read_peer_rst_n  (dec_core_reset_n),
    .read_valid       (polar_valid),
    .read_ready       (polar_ready),
    .read_data        (polar_data)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endfunction

  // ===========================================================================
  // Reset history
  // ===========================================================================
  // A domain counts as in reset from its pin falling until its synchronized
  // reset has released. edges_since[x][y] counts x edges since y's pin fell.
  logic [2:0] in_reset = 3'b111;
  int         edges_since [3][3];
  realtime    assert_times [3][$];
  realtime    release_times [3][$];

  function automatic logic pin_n(int domain);
    case (domain)
      DMP:     return rst_dmp_n;
      CORE:    return rst_core_n;
      default: return rst_dec_n;
    endcase
  endfunction

  always @(negedge rst_dmp_n) begin
    in_reset[DMP] = 1'b1;
    assert_times[DMP].push_back($realtime);
    for (int x = 0; x < 3; x++) edges_since[x][DMP] = 0;
  end

  always @(negedge rst_core_n) begin
    in_reset[CORE] = 1'b1;
    assert_times[CORE].push_back($realtime);
    for (int x = 0; x < 3; x++) edges_since[x][CORE] = 0;
  end

  always @(negedge rst_dec_n) begin
    in_reset[DEC] = 1'b1;
    assert_times[DEC].push_back($realtime);
    for (int x = 0; x < 3; x++) edges_since[x][DEC] = 0;
  end

  always @(posedge u_reset.dmp_sync_n) begin
    in_reset[DMP] = 1'b0;
    release_times[DMP].push_back($realtime);
  end

  always @(posedge u_reset.core_sync_n) begin
    in_reset[CORE] = 1'b0;
    release_times[CORE].push_back($realtime);
  end

  always @(posedge u_reset.dec_sync_n) begin
    in_reset[DEC] = 1'b0;
    release_times[DEC].push_back($realtime);
  end

  // A side may complete a transfer at an edge of domain x only when its own
  // domain is out of reset and every other reset behind it asserted at most
  // 3 edges ago or has released before this edge.
  function automatic logic closed_for(int x, int other);
    if (in_reset[x] || !pin_n(x)) begin
      return 1'b1;
    end
    if (in_reset[other] && edges_since[x][other] > 3) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Traffic control
  // ===========================================================================
  int source_percent = 70;
  int sink_percent   = 70;
  int eager          = 0;
  bit traffic_on     = 1'b1;

  function automatic bit chance(int percent);
    return ($urandom_range(0, 99) < percent);
  endfunction

  function automatic logic [255:0] beat_of(int stream, int unsigned seq);
    logic [255:0] value;
    value[31:0]    = seq;
    value[39:32]   = 8'(stream);
    value[71:40]   = seq * 32'h9e37_79b1;
    value[103:72]  = ~seq ^ 32'h5a5a_0f0f;
    value[135:104] = seq * 32'h85eb_ca6b + 32'(stream);
    value[167:136] = {seq[15:0], seq[31:16]};
    value[199:168] = seq ^ 32'hdead_beef;
    value[231:200] = seq * 32'hc2b2_ae35;
    value[255:232] = seq[23:0] ^ 24'h3c_3c3c;
    return value;
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  int unsigned accepted_count [3];
  int          delivered_last [3];
  int unsigned delivered_count [3];
  int unsigned lost_count [3];
  realtime     accept_time [3][int unsigned];
  realtime     write_period [3];

  initial begin
    write_period[WEST]  = PERIOD_DMP * 1.001;
    write_period[LDPC]  = PERIOD_CORE * 1.001;
    write_period[POLAR] = PERIOD_CORE * 1.001;
    for (int s = 0; s < 3; s++) begin
      delivered_last[s]  = -1;
      accepted_count[s]  = 0;
      delivered_count[s] = 0;
      lost_count[s]      = 0;
    end
  end

  // The west stream may lose beats to rst_dmp_n and rst_core_n, the east
  // streams to rst_core_n and rst_dec_n: a beat is lost legally only if such
  // a reset asserted after it was written, or within 4 write edges before it.
  function automatic bit loss_allowed(int stream, int unsigned seq, realtime until_time);
    int first_domain;
    int second_domain;
    realtime from_time;
    first_domain  = (stream == WEST) ? DMP : CORE;
    second_domain = (stream == WEST) ? CORE : DEC;
    from_time     = accept_time[stream][seq] - 4.0 * write_period[stream];
    foreach (assert_times[first_domain][i]) begin
      if (assert_times[first_domain][i] >= from_time && assert_times[first_domain][i] <= until_time) return 1'b1;
    end
    foreach (assert_times[second_domain][i]) begin
      if (assert_times[second_domain][i] >= from_time && assert_times[second_domain][i] <= until_time) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A reset behind the stream empties the FIFO: a beat written before it
  // asserted may still leave only until the read side has closed, which takes
  // at most 3 read edges.
  function automatic bit emptied_before(int stream, int unsigned seq);
    int      domains [2];
    realtime read_period;
    domains[0]  = (stream == WEST) ? DMP : CORE;
    domains[1]  = (stream == WEST) ? CORE : DEC;
    read_period = (stream == WEST) ? PERIOD_CORE * 1.001 : PERIOD_DEC * 1.001;
    foreach (domains[d]) begin
      foreach (assert_times[domains[d]][i]) begin
        if (assert_times[domains[d]][i] > accept_time[stream][seq]
            && $realtime > assert_times[domains[d]][i] + 4.0 * read_period) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void record_accept(int stream, int unsigned seq);
    if (seq != accepted_count[stream]) begin
      fail($sformatf("stream %0d accepted %0d out of turn", stream, seq));
    end
    accept_time[stream][seq] = $realtime;
    accepted_count[stream]++;
  endfunction

  function automatic void record_delivery(int stream, logic [255:0] value, int width);
    int unsigned  seq;
    logic [255:0] expected;
    logic [255:0] mask;
    seq      = value[31:0];
    mask     = (width >= 256) ? '1 : ((256'(1) << width) - 1);
    expected = beat_of(stream, seq) & mask;
    if (!accept_time[stream].exists(seq)) begin
      fail($sformatf("stream %0d delivered %0d, never accepted", stream, seq));
      return;
    end
    if ((value & mask) !== expected) begin
      fail($sformatf("stream %0d beat %0d corrupted", stream, seq));
    end
    if (emptied_before(stream, seq)) begin
      fail($sformatf("stream %0d delivered %0d after a reset that should have emptied it", stream, seq));
    end
    if (int'(seq) <= delivered_last[stream]) begin
      fail($sformatf("stream %0d delivered %0d after %0d (repeat or reorder)", stream, seq, delivered_last[stream]));
      return;
    end
    for (int k = delivered_last[stream] + 1; k < int'(seq); k++) begin
      lost_count[stream]++;
      if (!loss_allowed(stream, k, $realtime)) begin
        fail($sformatf("stream %0d lost beat %0d with no reset behind it", stream, k));
      end
    end
    delivered_last[stream] = int'(seq);
    delivered_count[stream]++;
  endfunction

  // ===========================================================================
  // Demapper model (clk_dmp)
  // ===========================================================================
  int unsigned west_seq = 0;
  int unsigned west_handshakes = 0;
  int unsigned dmp_cycles = 0;

  initial begin
    dmp_valid = 1'b0;
    dmp_data  = '0;
  end

  always @(posedge clk_dmp) begin
    logic handshake;
    dmp_cycles++;
    for (int y = 0; y < 3; y++) if (in_reset[y]) edges_since[DMP][y]++;
    handshake = dmp_valid && dmp_ready;

    if (dmp_ready && closed_for(DMP, CORE)) begin
      fail("dmp_ready high while a reset behind the west port is in effect");
    end
    if (handshake) begin
      record_accept(WEST, west_seq);
      west_seq++;
      west_handshakes++;
    end

    // The demapper shares rst_dmp_n; while that is low its outputs are taken
    // as undefined and driven at random, which the port must ignore.
    #50;
    if (!rst_dmp_n) begin
      dmp_valid = chance(50);
      dmp_data  = beat_of(WEST, west_seq + 1000000)[INPUT_WIDTH-1:0];
    end else if (handshake || !dmp_valid || !pin_n(DMP) || in_reset[DMP]) begin
      dmp_valid = traffic_on && (eager > 0 || chance(source_percent));
      dmp_data  = beat_of(WEST, west_seq)[INPUT_WIDTH-1:0];
    end
  end

  // ===========================================================================
  // Core model (clk_core): reads the input FIFO, writes both output FIFOs
  // ===========================================================================
  int unsigned ldpc_seq = 0;
  int unsigned polar_seq = 0;

  initial begin
    input_ready       = 1'b0;
    ldpc_write_valid  = 1'b0;
    ldpc_write_data   = '0;
    polar_write_valid = 1'b0;
    polar_write_data  = '0;
  end

  always @(posedge clk_core) begin
    logic input_take;
    logic ldpc_take;
    logic polar_take;
    for (int y = 0; y < 3; y++) if (in_reset[y]) edges_since[CORE][y]++;
    input_take = input_valid && input_ready;
    ldpc_take  = ldpc_write_valid && ldpc_write_ready;
    polar_take = polar_write_valid && polar_write_ready;

    if (input_valid && closed_for(CORE, DMP)) begin
      fail("input FIFO read side valid while a reset behind it is in effect");
    end
    if (ldpc_write_ready && closed_for(CORE, DEC)) begin
      fail("LDPC FIFO write side ready while a reset behind it is in effect");
    end
    if (polar_write_ready && closed_for(CORE, DEC)) begin
      fail("polar FIFO write side ready while a reset behind it is in effect");
    end

    if (input_take) begin
      record_delivery(WEST, 256'(input_data), INPUT_WIDTH);
    end
    if (ldpc_take) begin
      record_accept(LDPC, ldpc_seq);
      ldpc_seq++;
    end
    if (polar_take) begin
      record_accept(POLAR, polar_seq);
      polar_seq++;
    end

    // Handshake inputs stay random while the core is in reset, to show that
    // the FIFO sides ignore them.
    #40;
    input_ready = eager > 0 || chance(sink_percent);
    if (ldpc_take || !ldpc_write_valid) begin
      ldpc_write_valid = traffic_on && (eager > 0 || chance(source_percent));
      ldpc_write_data  = beat_of(LDPC, ldpc_seq)[LDPC_WIDTH-1:0];
    end
    if (polar_take || !polar_write_valid) begin
      polar_write_valid = traffic_on && (eager > 0 || chance(source_percent));
      polar_write_data  = beat_of(POLAR, polar_seq)[POLAR_WIDTH-1:0];
    end
  end

  // ===========================================================================
  // Decoder model (clk_dec)
  // ===========================================================================
  int unsigned east_beats [3];
  int unsigned dec_cycles = 0;

  initial begin
    ldpc_ready  = 1'b0;
    polar_ready = 1'b0;
  end

  always @(posedge clk_dec) begin
    logic ldpc_take;
    logic polar_take;
    dec_cycles++;
    for (int y = 0; y < 3; y++) if (in_reset[y]) edges_since[DEC][y]++;
    ldpc_take  = ldpc_valid && ldpc_ready;
    polar_take = polar_valid && polar_ready;

    if (ldpc_valid && closed_for(DEC, CORE)) begin
      fail("ldpc_valid high while a reset behind the port is in effect");
    end
    if (polar_valid && closed_for(DEC, CORE)) begin
      fail("polar_valid high while a reset behind the port is in effect");
    end
    if (ldpc_take) begin
      record_delivery(LDPC, 256'(ldpc_data), LDPC_WIDTH);
      east_beats[LDPC]++;
    end
    if (polar_take) begin
      record_delivery(POLAR, 256'(polar_data), POLAR_WIDTH);
      east_beats[POLAR]++;
    end

    // Ready stays random while the decoder is in reset
    #60;
    ldpc_ready  = eager > 0 || chance(sink_percent);
    polar_ready = eager > 0 || chance(sink_percent);
  end

  // ===========================================================================
  // Handshake outputs are never unknown once reset has acted
  // ===========================================================================
  // The reset pins are low from time zero, so a four-state simulator clears
  // the synchronizers at their first clock edge; checks start a few edges on.
  localparam real KNOWN_FROM = 5000.0;

  always @(posedge clk_dmp) begin
    if ($realtime > KNOWN_FROM && $isunknown(dmp_ready)) fail("dmp_ready unknown");
  end

  always @(posedge clk_core) begin
    if ($realtime > KNOWN_FROM && $isunknown({input_valid, ldpc_write_ready, polar_write_ready})) begin
      fail("core side handshake unknown");
    end
    if (input_valid && $isunknown(input_data)) fail("input FIFO data unknown while valid");
  end

  always @(posedge clk_dec) begin
    if ($realtime > KNOWN_FROM && $isunknown({ldpc_valid, polar_valid})) fail("east valid unknown");
    if ($realtime > KNOWN_FROM && $isunknown({ldpc_data[LDPC_WIDTH-1-:LDPC_CONTROL], polar_data[POLAR_WIDTH-1-:POLAR_CONTROL]})) begin
      fail("east control fields unknown");
    end
    if ((ldpc_valid && $isunknown(ldpc_data)) || (polar_valid && $isunknown(polar_data))) begin
      fail("east data unknown while valid");
    end
  end

  // ===========================================================================
  // Port outputs change only at their own clock edge, or fall with the own pin
  // ===========================================================================
  realtime last_edge [3];

  always @(posedge clk_dmp)  last_edge[DMP]  = $realtime;
  always @(posedge clk_core) last_edge[CORE] = $realtime;
  always @(posedge clk_dec)  last_edge[DEC]  = $realtime;

  task automatic check_port_change(string name, int domain, logic value);
    if ($realtime == last_edge[domain]) begin
      return;
    end
    if (!value && !pin_n(domain)) begin
      return;
    end
    fail($sformatf("%s changed to %0b between %0d-domain edges", name, value, domain));
  endtask

  always @(dmp_ready)   check_port_change("dmp_ready", DMP, dmp_ready);
  always @(ldpc_valid)  check_port_change("ldpc_valid", DEC, ldpc_valid);
  always @(polar_valid) check_port_change("polar_valid", DEC, polar_valid);

  always @(negedge rst_dmp_n) begin
    #1;
    if (dmp_ready !== 1'b0) fail("dmp_ready not forced low by rst_dmp_n");
  end

  always @(negedge rst_dec_n) begin
    #1;
    if (ldpc_valid !== 1'b0) fail("ldpc_valid not forced low by rst_dec_n");
    if (polar_valid !== 1'b0) fail("polar_valid not forced low by rst_dec_n");
  end

  // ===========================================================================
  // Gray pointers: a jump of more than one bit only while the peer is closed
  // and ignores its pointer synchronizer
  // ===========================================================================
  function automatic int hamming(logic [7:0] a, logic [7:0] b);
    return $countones(a ^ b);
  endfunction

  logic [7:0] input_write_gray_last = '0;
  logic [7:0] input_read_gray_last  = '0;
  logic [7:0] ldpc_write_gray_last  = '0;
  logic [7:0] ldpc_read_gray_last   = '0;
  logic [7:0] polar_write_gray_last = '0;
  logic [7:0] polar_read_gray_last  = '0;

  always @(u_input_fifo.write_gray) begin
    if (hamming(8'(u_input_fifo.write_gray), input_write_gray_last) > 1 && u_input_fifo.read_state == 2'b00) begin
      fail("input FIFO write pointer jumped while the read side samples it");
    end
    input_write_gray_last = 8'(u_input_fifo.write_gray);
  end

  always @(u_input_fifo.read_gray) begin
    if (hamming(8'(u_input_fifo.read_gray), input_read_gray_last) > 1 && u_input_fifo.write_state == 2'b00) begin
      fail("input FIFO read pointer jumped while the write side samples it");
    end
    input_read_gray_last = 8'(u_input_fifo.read_gray);
  end

  always @(u_ldpc_fifo.write_gray) begin
    if (hamming(8'(u_ldpc_fifo.write_gray), ldpc_write_gray_last) > 1 && u_ldpc_fifo.read_state == 2'b00) begin
      fail("LDPC FIFO write pointer jumped while the read side samples it");
    end
    ldpc_write_gray_last = 8'(u_ldpc_fifo.write_gray);
  end

  always @(u_ldpc_fifo.read_gray) begin
    if (hamming(8'(u_ldpc_fifo.read_gray), ldpc_read_gray_last) > 1 && u_ldpc_fifo.write_state == 2'b00) begin
      fail("LDPC FIFO read pointer jumped while the write side samples it");
    end
    ldpc_read_gray_last = 8'(u_ldpc_fifo.read_gray);
  end

  always @(u_polar_fifo.write_gray) begin
    if (hamming(8'(u_polar_fifo.write_gray), polar_write_gray_last) > 1 && u_polar_fifo.read_state == 2'b00) begin
      fail("polar FIFO write pointer jumped while the read side samples it");
    end
    polar_write_gray_last = 8'(u_polar_fifo.write_gray);
  end

  always @(u_polar_fifo.read_gray) begin
    if (hamming(8'(u_polar_fifo.read_gray), polar_read_gray_last) > 1 && u_polar_fifo.write_state == 2'b00) begin
      fail("polar FIFO read pointer jumped while the write side samples it");
    end
    polar_read_gray_last = 8'(u_polar_fifo.read_gray);
  end

  // ===========================================================================
  // Clear handshake: state steps of one bit, and the load under a held reset
  // ===========================================================================
  // A side loaded cleared after its own reset has been held must not be open,
  // and its peer must already have its close request, so no transfer there
  // can see the loaded state or the pointer cleared with it.
  int unsigned loads_from [4];

  task automatic check_clear_side(string name, logic [1:0] state, logic [1:0] state_next,
                                  logic held, logic peer_request);
    if ($realtime <= KNOWN_FROM) begin
      return;
    end
    if ($countones(state ^ state_next) > 1) begin
      fail($sformatf("%s state steps from %b to %b", name, state, state_next));
    end
    if (held && state == 2'b00) begin
      fail($sformatf("%s loaded cleared from open", name));
    end
    if (held && !peer_request) begin
      fail($sformatf("%s loaded cleared before the peer's close request", name));
    end
    if (held) begin
      loads_from[state]++;
    end
  endtask

  always @(posedge clk_dmp) begin
    check_clear_side("input FIFO write side", u_input_fifo.u_write_clear.state, u_input_fifo.u_write_clear.state_next,
                     &u_input_fifo.u_write_clear.own_held, u_input_fifo.u_read_clear.close_request);
  end

  always @(posedge clk_core) begin
    check_clear_side("input FIFO read side", u_input_fifo.u_read_clear.state, u_input_fifo.u_read_clear.state_next,
                     &u_input_fifo.u_read_clear.own_held, u_input_fifo.u_write_clear.close_request);
    check_clear_side("LDPC FIFO write side", u_ldpc_fifo.u_write_clear.state, u_ldpc_fifo.u_write_clear.state_next,
                     &u_ldpc_fifo.u_write_clear.own_held, u_ldpc_fifo.u_read_clear.close_request);
    check_clear_side("polar FIFO write side", u_polar_fifo.u_write_clear.state, u_polar_fifo.u_write_clear.state_next,
                     &u_polar_fifo.u_write_clear.own_held, u_polar_fifo.u_read_clear.close_request);
  end

  always @(posedge clk_dec) begin
    check_clear_side("LDPC FIFO read side", u_ldpc_fifo.u_read_clear.state, u_ldpc_fifo.u_read_clear.state_next,
                     &u_ldpc_fifo.u_read_clear.own_held, u_ldpc_fifo.u_write_clear.close_request);
    check_clear_side("polar FIFO read side", u_polar_fifo.u_read_clear.state, u_polar_fifo.u_read_clear.state_next,
                     &u_polar_fifo.u_read_clear.own_held, u_polar_fifo.u_write_clear.close_request);
  end

  // ===========================================================================
  // Reset scenarios
  // ===========================================================================
  int reopen_worst [3];

  function automatic real period_of(int domain);
    return period[domain];
  endfunction

  task automatic drive_pin(int domain, logic value);
    case (domain)
      DMP:     rst_dmp_n  = value;
      CORE:    rst_core_n = value;
      default: rst_dec_n  = value;
    endcase
  endtask

  // Waits until just before or just after an edge of a random domain: the
  // offsets bunch within 30 ps of the edge, where a synchronizer decides.
  task automatic wait_edge_phase();
    int   domain;
    int   offset;
    real  period;
    domain = $urandom_range(0, 2);
    period = period_of(domain);
    case (domain)
      DMP:     @(posedge clk_dmp);
      CORE:    @(posedge clk_core);
      default: @(posedge clk_dec);
    endcase
    case ($urandom_range(0, 3))
      0:       offset = $urandom_range(1, 30);
      1:       offset = int'(period) - $urandom_range(1, 30);
      2:       offset = int'(period) - 1;
      default: offset = $urandom_range(1, int'(period) - 1);
    endcase
    #(offset);
  endtask

  // Chained resets: each reset asserts while the previous one is still being
  // undone, often during the reopening handshake.
  task automatic chained_resets(int count);
    real hold_cycles;
    for (int k = 0; k < count; k++) begin
      int domain;
      domain = $urandom_range(0, 2);
      wait_edge_phase();
      drive_pin(domain, 1'b0);
      hold_cycles = real'($urandom_range(1, 8));
      #(hold_cycles * period_of(domain));
      wait_edge_phase();
      drive_pin(domain, 1'b1);
      #(real'($urandom_range(0, 40)) * PERIOD_DEC);
    end
    eager = 1;
    #(60.0 * PERIOD_DEC);
    eager = 0;
  endtask

  task automatic reset_episode(int domain);
    real hold_cycles;
    wait_edge_phase();
    drive_pin(domain, 1'b0);
    case ($urandom_range(0, 4))
      0:       hold_cycles = 0.15;
      1:       hold_cycles = 1.0;
      2:       hold_cycles = real'($urandom_range(2, 5));
      default: hold_cycles = real'($urandom_range(5, 60));
    endcase
    #(hold_cycles * period_of(domain));
    wait_edge_phase();
    drive_pin(domain, 1'b1);
    // Accesses are offered from the first cycle after the release.
    eager = 1;
    #(40.0 * PERIOD_DEC);
    eager = 0;
  endtask

  task automatic traffic_phase(int microseconds);
    source_percent = $urandom_range(20, 100);
    sink_percent   = $urandom_range(20, 100);
    #(real'(microseconds) * 1.0e6);
  endtask

  // ===========================================================================
  // Throughput: one beat per cycle of the slower clock of each crossing
  // ===========================================================================
  task automatic throughput_phase();
    int unsigned west_start;
    int unsigned dmp_start;
    int unsigned ldpc_start;
    int unsigned polar_start;
    int unsigned dec_start;
    real         west_rate;
    real         ldpc_rate;
    real         polar_rate;
    source_percent = 100;
    sink_percent   = 100;
    #(2.0e6);
    west_start  = west_handshakes;
    dmp_start   = dmp_cycles;
    ldpc_start  = east_beats[LDPC];
    polar_start = east_beats[POLAR];
    dec_start   = dec_cycles;
    #(5.0e6);
    west_rate  = real'(west_handshakes - west_start) / real'(dmp_cycles - dmp_start);
    ldpc_rate  = real'(east_beats[LDPC] - ldpc_start) / real'(dec_cycles - dec_start);
    polar_rate = real'(east_beats[POLAR] - polar_start) / real'(dec_cycles - dec_start);
    $display("throughput: west %0.4f beats per CLK_DMP cycle, ldpc %0.4f and polar %0.4f per CLK_DEC cycle",
             west_rate, ldpc_rate, polar_rate);
    if (west_rate < 0.999 || ldpc_rate < 0.999 || polar_rate < 0.999) begin
      fail("a crossing does not sustain one beat per cycle of its slower clock");
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    int domain;
    int episodes;
    #(60.0 * PERIOD_DMP);
    // Power-up releases in random order and phase
    for (int k = 0; k < 3; k++) begin
      wait_edge_phase();
      case ($urandom_range(0, 2))
        0:       rst_dmp_n  = 1'b1;
        1:       rst_core_n = 1'b1;
        default: rst_dec_n  = 1'b1;
      endcase
    end
    rst_dmp_n  = 1'b1;
    rst_core_n = 1'b1;
    rst_dec_n  = 1'b1;

    throughput_phase();

    episodes = 36;
    for (int e = 0; e < episodes; e++) begin
      domain = e % 3;
      if (e >= 3) begin
        domain = $urandom_range(0, 2);
      end
      traffic_phase($urandom_range(1, 3));
      if (overlap == 2) begin
        chained_resets(12);
      end else if (overlap != 0 && chance(50)) begin
        fork
          reset_episode(domain);
          begin
            #($urandom_range(0, 30) * 1000);
            reset_episode((domain + 1 + $urandom_range(0, 1)) % 3);
          end
        join
      end else begin
        reset_episode(domain);
      end
    end

    traffic_phase(3);
    throughput_phase();

    // Drain
    traffic_on = 1'b0;
    sink_percent = 100;
    #(3.0e6);
    for (int s = 0; s < 3; s++) begin
      for (int unsigned k = int'(delivered_last[s] + 1); k < accepted_count[s]; k++) begin
        lost_count[s]++;
        if (!loss_allowed(s, k, $realtime)) begin
          fail($sformatf("stream %0d beat %0d never delivered", s, k));
        end
      end
    end

    $display("seed %0d overlap %0d: resets dmp %0d core %0d dec %0d", seed, overlap,
             assert_times[DMP].size(), assert_times[CORE].size(), assert_times[DEC].size());
    $display("held-reset loads: from closing %0d, cleared %0d, opening %0d", loads_from[1], loads_from[3],
             loads_from[2]);
    for (int s = 0; s < 3; s++) begin
      $display("stream %0d: accepted %0d delivered %0d lost at resets %0d", s,
               accepted_count[s], delivered_count[s], lost_count[s]);
      if (delivered_count[s] < 1000) begin
        fail($sformatf("stream %0d carried too little traffic", s));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400.0e6);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
