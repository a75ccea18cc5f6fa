// ----------------------------------------------------------------------------
// uci_demux_tb.sv : self-checking top-level testbench of uci_demux
// ----------------------------------------------------------------------------
module uci_demux_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import uci_model_pkg::*;
  import uci_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int DMP_PERIOD_PS  = 1017;
  localparam int DEC_PERIOD_PS  = 1000;
  localparam int SCAN_PERIOD_PS = 10000;

  // edges a reset of another domain may take to close a port
  localparam int CLOSE_EDGES = 3;

  localparam int PRINT_LIMIT = 40;

  localparam real SILENCE_NS = 20000.0;

  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  int          core_period_ps;
  real         timeout_us;
  tb_random    rng;
  tb_random    west_rng;
  tb_random    ldpc_rng;
  tb_random    polar_rng;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic         clk_core   = 1'b0;
  logic         clk_dmp    = 1'b0;
  logic         clk_dec    = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_dmp_n  = 1'b1;
  logic         rst_dec_n  = 1'b1;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [31:0]  scan_in    = '0;
  logic [31:0]  scan_out;

  logic         dmp_valid  = 1'b0;
  logic         dmp_ready;
  logic         dmp_config = 1'b0;
  logic [127:0] dmp_data   = '0;

  logic         ldpc_valid;
  logic         ldpc_ready = 1'b0;
  logic [127:0] ldpc_data;
  logic [3:0]   ldpc_block;
  logic [15:0]  ldpc_position;
  logic [4:0]   ldpc_count;
  logic         ldpc_last;
  logic         ldpc_start;
  logic         ldpc_abort;

  logic         polar_valid;
  logic         polar_ready = 1'b0;
  logic [191:0] polar_data;
  logic [2:0]   polar_field;
  logic [5:0]   polar_index;
  logic         polar_last;
  logic         polar_start;
  logic         polar_abort;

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

  // domain clocks as the design selects them
  logic core_clock;
  logic dmp_clock;
  logic dec_clock;

  assign core_clock = scan_mode ? scan_clk : clk_core;
  assign dmp_clock  = scan_mode ? scan_clk : clk_dmp;
  assign dec_clock  = scan_mode ? scan_clk : clk_dec;

  longint core_cycles = 0;

  always @(posedge core_clock) core_cycles <= core_cycles + 1;

  // ==========================================================================
  // Internal state
  // ==========================================================================

  // The bench runs on netlists too, so it names nothing inside the design.
  // On RTL, uci_demux_probe_tb wraps it and calls probe_edge at every core
  // edge. Without that wrapper probe_present stays low.
  bit            probe_present = 1'b0;
  probe_sample_t probe_now;
  probe_sample_t probe_releases[$];
  probe_sample_t probe_resets[$];
  probe_sample_t probe_after_resets[$];

  function automatic void probe_edge(probe_sample_t sample);
    sample.cycle  = core_cycles;
    probe_present = 1'b1;
    if (probe_now.reset_first) probe_after_resets.push_back(sample);
    probe_now     = sample;
    if (sample.release_entry != 2'b00) probe_releases.push_back(sample);
    if (sample.reset_first) probe_resets.push_back(sample);
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int      errors       = 0;
  longint  compared     = 0;
  realtime last_traffic = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  int printed = 0;

  function automatic void error(string message);
    errors++;
    printed++;
    if (printed <= PRINT_LIMIT) $display("%s ERROR %s", now_text(), message);
    if (printed == PRINT_LIMIT) $display("%s further errors are counted, not printed", now_text());
  endfunction

  function automatic void note(string message);
    $display("%s %s", now_text(), message);
  endfunction

  // ==========================================================================
  // Slot list
  // ==========================================================================

  slot_record slots[$];

  // per port: slot in progress, last slot seen, next candidate in the list
  int  port_open[2]          = '{-1, -1};
  int  port_last[2]          = '{-1, -1};
  int  port_next[2]          = '{0, 0};
  bit  port_abort_due[2]     = '{1'b0, 1'b0};
  bit  port_abort_given[2]   = '{1'b1, 1'b1};
  bit  port_abort_any[2]     = '{1'b0, 1'b0};
  int  port_beats[2]         = '{0, 0};
  int  port_aborts[2]        = '{0, 0};
  int  slot_errors[$];

  function automatic string port_name(int port);
    return (port == PORT_LDPC) ? "ldpc" : "polar";
  endfunction

  // The first errors of a slot are printed in full, later ones are counted
  // unless they break a slot or abort rule.
  function automatic void slot_error(slot_record s, int port, string message, bit rule = 0);
    string where;
    where = $sformatf("%s, %s: %s", port_name(port), s.label(), message);
    if (slot_errors[s.id] < 4 || rule) error(where);
    else errors++;
    if (slot_errors[s.id] == 3) note($sformatf("%s: further errors of this slot are counted, not printed", s.label()));
    slot_errors[s.id]++;
  endfunction

  // ==========================================================================
  // Demapper driver
  // ==========================================================================

  // +ldpc_ready=P, +polar_ready=P and +west_gap=P override a test's own percentages
  int         ldpc_ready_override  = -1;
  int         polar_ready_override = -1;
  int         west_gap_override    = -1;

  west_beat_t west_queue[$];
  west_beat_t west_bus;
  bit         west_driving      = 1'b0;
  int         west_gap_percent  = 0;
  bit         west_force_valid  = 1'b0;
  longint     west_accepted     = 0;
  longint     west_stalls       = 0;
  bit         west_count_stalls = 1'b0;
  longint     west_stall_limit  = -1;
  longint     dropped_stalls    = 0;

  function automatic void west_accept(west_beat_t w);
    slot_record s;
    west_accepted++;
    last_traffic = $realtime;
    if (w.slot < 0) return;
    s = slots[w.slot];
    if (w.number == 0) begin
      s.first_seen         = 1;
      s.first_accept_cycle = core_cycles;
    end
    s.accepted++;
    if (s.accepted == s.beats.size()) begin
      s.fully_sent  = 1;
      s.accept_mark = west_accepted;
    end
  endfunction

  always @(posedge dmp_clock) begin : demapper
    if (dmp_valid && dmp_ready) begin
      west_accept(west_bus);
      if (west_queue.size() > 0 && west_queue[0].slot == west_bus.slot && west_queue[0].number == west_bus.number) begin
        void'(west_queue.pop_front());
      end
      west_driving = 1'b0;
    end else if (dmp_valid) begin
      if (west_count_stalls) west_stalls++;
      if (west_bus.slot < 0 || (west_bus.number >= 22 && slots[west_bus.slot].state == SLOT_ILLEGAL)) dropped_stalls++;
    end

    // a beat once offered stays until taken, unless the queue dropped it
    if (west_queue.size() > 0
        && (west_driving || west_force_valid || !west_rng.percent((west_gap_override >= 0) ? west_gap_override : west_gap_percent))) begin
      west_bus     = west_queue[0];
      west_driving = 1'b1;
      dmp_valid  <= 1'b1;
      dmp_config <= west_bus.configuration;
      dmp_data   <= west_bus.data;
    end else begin
      west_driving = 1'b0;
      dmp_valid  <= 1'b0;
      dmp_config <= west_rng.percent(50);
      dmp_data   <= west_rng.word();
    end
  end

  // Drops the rest of the slot being sent, as a demapper that is itself reset does.
  function automatic void west_abandon();
    int id;
    if (west_queue.size() == 0) return;
    id = west_queue[0].slot;
    if (id < 0 || slots[id].accepted == 0) return;
    while (west_queue.size() > 0 && west_queue[0].slot == id) void'(west_queue.pop_front());
  endfunction

  // ==========================================================================
  // Decoders
  // ==========================================================================

  int  ldpc_ready_percent  = 100;
  int  polar_ready_percent = 100;
  bit  ldpc_hold           = 1'b0;
  bit  polar_hold          = 1'b0;
  bit  east_force_ready    = 1'b0;

  always @(posedge dec_clock) begin : ldpc_decoder
    if (ldpc_valid && ldpc_ready) ldpc_receive();
    ldpc_ready <= east_force_ready
                  || (!ldpc_hold && ldpc_rng.percent((ldpc_ready_override >= 0) ? ldpc_ready_override : ldpc_ready_percent));
  end

  always @(posedge dec_clock) begin : polar_decoder
    if (polar_valid && polar_ready) polar_receive();
    polar_ready <= east_force_ready
                   || (!polar_hold && polar_rng.percent((polar_ready_override >= 0) ? polar_ready_override : polar_ready_percent));
  end

  // ==========================================================================
  // East scoreboard
  // ==========================================================================

  function automatic bit ldpc_matches(slot_record s, int index);
    ldpc_beat_t e;
    if (index >= s.ldpc_expect.size()) return 0;
    e = s.ldpc_expect[index];
    if (ldpc_block != 4'(e.block) || ldpc_position != 16'(e.position) || ldpc_count != 5'(e.count)) return 0;
    if (ldpc_last != e.last) return 0;
    return ldpc_data === e.data;
  endfunction

  function automatic bit polar_matches(slot_record s);
    int segment;
    segment = s.segment_of[polar_field];
    if (segment < 0 || polar_index != 0) return 0;
    return s.model.polar_beat_ok(segment, 0, polar_data);
  endfunction

  // Finds the slot that a start beat opens. Slots that a reset may have removed
  // are passed over when the beat is not theirs, but an intact slot never is.
  function automatic int start_slot(int port);
    slot_record s;
    bit         match;
    for (int k = port_next[port]; k < slots.size(); k++) begin
      s = slots[k];
      if (!s.expects(port)) continue;
      if (!s.first_seen) break;
      match = (port == PORT_LDPC) ? ldpc_matches(s, 0) : polar_matches(s);
      if (s.state == SLOT_INTACT || match) begin
        port_next[port] = k + 1;
        return k;
      end
      s.skipped[port] = 1;
    end
    return -1;
  endfunction

  // The slot that a stray beat belongs to, for its error message
  function automatic string beat_owner(int port);
    slot_record s;
    int         segment;
    for (int k = slots.size() - 1; k >= 0; k--) begin
      s = slots[k];
      if (!s.expects(port) || !s.first_seen) continue;
      if (port == PORT_POLAR) begin
        segment = s.segment_of[polar_field];
        if (segment >= 0 && polar_index < s.model.polar_beat_count(segment)
            && s.model.polar_beat_ok(segment, polar_index, polar_data)) begin
          return $sformatf(": field %0d index %0d of %s", polar_field, polar_index, s.label());
        end
      end else begin
        foreach (s.ldpc_expect[i]) begin
          if (ldpc_block == 4'(s.ldpc_expect[i].block) && ldpc_position == 16'(s.ldpc_expect[i].position)
              && ldpc_data === s.ldpc_expect[i].data) begin
            return $sformatf(": beat %0d of %s", i, s.label());
          end
        end
      end
    end
    return "";
  endfunction

  // Common part of every east beat. Returns the open slot, or -1 once the beat is dealt with.
  function automatic int east_common(int port, bit abort, bit start, bit others_zero);
    slot_record s;
    int         k;

    port_beats[port]++;
    last_traffic = $realtime;

    if (port_abort_due[port]) begin
      port_abort_due[port] = 0;
      if (!abort) error($sformatf("%s: first beat after the reset is not an abort beat", port_name(port)));
    end

    // abort beat
    if (abort) begin
      port_aborts[port]++;
      if (!others_zero) error($sformatf("%s: abort beat with other fields not zero", port_name(port)));
      k = (port_open[port] >= 0) ? port_open[port] : port_last[port];
      if (port_abort_given[port]) begin
        error($sformatf("%s: abort beat with no reset or cut before it, or a second one for one discard (last slot on the port: %0d)",
                        port_name(port), k));
      end else if (!port_abort_any[port] && (k < 0 || slots[k].state == SLOT_INTACT)) begin
        error($sformatf("%s: abort beat after slot %0d, which no reset or cut touched; it must come before the next slot's start beat",
                        port_name(port), k));
      end
      port_abort_given[port] = 1;
      port_abort_any[port] = 0;
      if (port_open[port] >= 0) begin
        s = slots[port_open[port]];
        if (s.state == SLOT_INTACT) slot_error(s, port, "abort beat cancels a slot that no reset or cut touched", 1);
        s.aborted[port] = 1;
        port_open[port] = -1;
      end else if (port_last[port] >= 0) begin
        s = slots[port_last[port]];
        if (s.state != SLOT_INTACT && !s.aborted[port]) s.aborted[port] = 1;
      end
      return -1;
    end

    // start beat
    if (start) begin
      if (port_open[port] >= 0) begin
        s = slots[port_open[port]];
        slot_error(s, port, $sformatf("next slot starts after %0d beats, with no abort beat", s.beats_received[port]), 1);
        s.aborted[port] = 1;
        port_open[port] = -1;
      end
      k = start_slot(port);
      if (k < 0) begin
        error($sformatf("%s: start beat that no slot sent can explain", port_name(port)));
        return -1;
      end
      s = slots[k];
      if ($realtime > s.no_start_after) slot_error(s, port, "starts after the reset that discarded it", 1);
      s.seen[port]           = 1;
      port_open[port]        = k;
      port_last[port]        = k;
      return k;
    end

    if (port_open[port] < 0) begin
      error($sformatf("%s: beat outside any slot (no start beat before it)%s", port_name(port), beat_owner(port)));
      return -1;
    end
    return port_open[port];
  endfunction

  function automatic void ldpc_receive();
    slot_record s;
    ldpc_beat_t e;
    int         k;
    int         lane;
    bit         zero;

    zero = (ldpc_data == '0) && (ldpc_block == '0) && (ldpc_position == '0) && (ldpc_count == '0) && !ldpc_last && !ldpc_start;
    k = east_common(PORT_LDPC, ldpc_abort, ldpc_start, zero);
    if (k < 0) return;
    s = slots[k];
    s.beats_received[PORT_LDPC]++;
    s.last_out_cycle = core_cycles;

    if (s.ldpc_next >= s.ldpc_expect.size()) begin
      slot_error(s, PORT_LDPC, "more beats than expected");
      return;
    end
    e = s.ldpc_expect[s.ldpc_next];

    // compare
    compared++;
    if (ldpc_start != (s.ldpc_next == 0)) begin
      slot_error(s, PORT_LDPC, $sformatf("beat %0d: start flag %0d", s.ldpc_next, ldpc_start));
    end
    if (ldpc_block != 4'(e.block) || ldpc_position != 16'(e.position) || ldpc_count != 5'(e.count) || ldpc_last != e.last) begin
      slot_error(s, PORT_LDPC, $sformatf("beat %0d: block %0d position %0d count %0d last %0d, expected %0d %0d %0d %0d",
                                         s.ldpc_next, ldpc_block, ldpc_position, ldpc_count, ldpc_last,
                                         e.block, e.position, e.count, e.last));
    end else begin
      // lanes past the count must be 0 as well
      lane = -1;
      for (int t = 15; t >= 0; t--) begin
        if (ldpc_data[8 * t +: 8] !== e.data[8 * t +: 8]) lane = t;
      end
      if (lane >= 0) begin
        slot_error(s, PORT_LDPC, $sformatf("beat %0d (block %0d position %0d): lane %0d is %0d, expected %0d",
                                           s.ldpc_next, e.block, e.position, lane,
                                           $signed(ldpc_data[8 * lane +: 8]), $signed(e.data[8 * lane +: 8])));
      end
    end

    s.ldpc_next++;
    if (s.ldpc_next == s.ldpc_expect.size()) begin
      s.done[PORT_LDPC]      = 1;
      port_open[PORT_LDPC]   = -1;
    end
  endfunction

  function automatic void polar_receive();
    slot_record    s;
    polar_expect_t field;
    int            k;
    int            f;
    int            segment;
    int            index;
    int            lane;
    int            p;
    int            got;
    bit            zero;
    logic [191:0]  expected;

    zero = (polar_data == '0) && (polar_field == '0) && (polar_index == '0) && !polar_last && !polar_start;
    k = east_common(PORT_POLAR, polar_abort, polar_start, zero);
    if (k < 0) return;
    s = slots[k];
    f = int'(polar_field);
    segment = s.segment_of[f];

    if (polar_start != (s.beats_received[PORT_POLAR] == 0)) begin
      slot_error(s, PORT_POLAR, $sformatf("beat %0d: start flag %0d", s.beats_received[PORT_POLAR], polar_start));
    end
    s.beats_received[PORT_POLAR]++;
    s.last_out_cycle = core_cycles;
    compared++;

    if (segment < 0) begin
      slot_error(s, PORT_POLAR, $sformatf("field %0d is not in this slot", f));
      return;
    end
    if (s.field_done[f]) begin
      slot_error(s, PORT_POLAR, $sformatf("field %0d sent again", f));
      return;
    end
    if (s.field_open >= 0 && s.field_open != f) begin
      slot_error(s, PORT_POLAR, $sformatf("field %0d begins inside field %0d", f, s.field_open));
    end
    s.field_open = f;

    // compare with the beat expected next in this field
    index = s.field_next[f];
    field = s.model.polar[segment];
    if (polar_index != 6'(index)) begin
      slot_error(s, PORT_POLAR, $sformatf("field %0d: index %0d, expected %0d", f, polar_index, index));
    end
    if (polar_last != (index == s.model.polar_beat_count(segment) - 1)) begin
      slot_error(s, PORT_POLAR, $sformatf("field %0d index %0d: last flag %0d", f, index, polar_last));
    end
    if (!s.model.polar_beat_ok(segment, index, polar_data)) begin
      expected = s.model.polar_beat(segment, index);
      lane = -1;
      for (int t = 15; t >= 0; t--) begin
        p = 16 * index + t;
        got = int'($signed(polar_data[12 * t +: 10]));
        if (p >= field.n) begin
          if (polar_data[12 * t +: 12] != 12'd0) lane = t;
        end else if (polar_data[12 * t + 10] != field.punctured[p] || polar_data[12 * t + 11] != field.shortened[p]
                     || got < field.sum_min[p] || got > field.sum_max[p]) begin
          lane = t;
        end
      end
      p = 16 * index + lane;
      slot_error(s, PORT_POLAR, $sformatf("field %0d index %0d lane %0d: sum %0d marks %b, expected %0d (range %0d..%0d) marks %b",
                                          f, index, lane, $signed(polar_data[12 * lane +: 10]), polar_data[12 * lane + 10 +: 2],
                                          $signed(expected[12 * lane +: 10]),
                                          (p < field.n) ? field.sum_min[p] : 0, (p < field.n) ? field.sum_max[p] : 0,
                                          expected[12 * lane + 10 +: 2]));
    end

    s.field_next[f]++;
    if (s.field_next[f] == s.model.polar_beat_count(segment)) begin
      s.field_done[f] = 1;
      s.field_open    = -1;
      s.fields_done++;
      if (s.fields_done == s.polar_fields) begin
        s.done[PORT_POLAR]      = 1;
        port_open[PORT_POLAR]   = -1;
      end
    end
  endfunction

  // ==========================================================================
  // Port rules around resets
  // ==========================================================================

  int  dmp_core_low_edges = 0;
  int  dec_core_low_edges = 0;
  bit  dmp_release_edge   = 1'b0;
  bit  dec_release_edge   = 1'b0;
  bit  dmp_core_release   = 1'b0;
  bit  dec_core_release   = 1'b0;

  always @(posedge dmp_clock) begin : west_rules
    if (dmp_valid && dmp_ready) begin
      if (!rst_dmp_n) error("dmp_*: transfer while rst_dmp_n is low");
      if (!rst_core_n && dmp_core_low_edges >= CLOSE_EDGES) begin
        error($sformatf("dmp_*: transfer %0d clk_dmp edges after rst_core_n asserted", dmp_core_low_edges + 1));
      end
    end
    if ((dmp_release_edge || dmp_core_release) && dmp_ready) error("dmp_ready high at the first clk_dmp edge after a reset release");
    dmp_release_edge = 1'b0;
    dmp_core_release = 1'b0;
    dmp_core_low_edges = rst_core_n ? 0 : dmp_core_low_edges + 1;
  end

  // an offered beat stays unchanged until taken, unless a reset closes the port
  logic         ldpc_offered  = 1'b0;
  logic         polar_offered = 1'b0;
  logic [155:0] ldpc_held;
  logic [203:0] polar_held;
  bit           resets_high_before = 1'b0;

  always @(posedge dec_clock) begin : east_hold_rule
    bit resets_high;
    resets_high = rst_dec_n && rst_core_n;
    if (resets_high && resets_high_before) begin
      if (ldpc_offered && (!ldpc_valid || {ldpc_abort, ldpc_start, ldpc_last, ldpc_count, ldpc_position, ldpc_block, ldpc_data} !== ldpc_held)) begin
        error("ldpc_*: an offered beat changed or was withdrawn before ldpc_ready took it");
      end
      if (polar_offered && (!polar_valid || {polar_abort, polar_start, polar_last, polar_index, polar_field, polar_data} !== polar_held)) begin
        error("polar_*: an offered beat changed or was withdrawn before polar_ready took it");
      end
    end
    ldpc_offered       = ldpc_valid && !ldpc_ready;
    polar_offered      = polar_valid && !polar_ready;
    ldpc_held          = {ldpc_abort, ldpc_start, ldpc_last, ldpc_count, ldpc_position, ldpc_block, ldpc_data};
    polar_held         = {polar_abort, polar_start, polar_last, polar_index, polar_field, polar_data};
    resets_high_before = resets_high;
  end

  always @(posedge dec_clock) begin : east_rules
    bit ldpc_moves;
    bit polar_moves;
    ldpc_moves  = ldpc_valid && ldpc_ready;
    polar_moves = polar_valid && polar_ready;
    if (ldpc_moves && !rst_dec_n) error("ldpc_*: transfer while rst_dec_n is low");
    if (polar_moves && !rst_dec_n) error("polar_*: transfer while rst_dec_n is low");
    if (!rst_core_n && dec_core_low_edges >= CLOSE_EDGES) begin
      if (ldpc_moves) error($sformatf("ldpc_*: transfer %0d clk_dec edges after rst_core_n asserted", dec_core_low_edges + 1));
      if (polar_moves) error($sformatf("polar_*: transfer %0d clk_dec edges after rst_core_n asserted", dec_core_low_edges + 1));
    end
    if ((dec_release_edge || dec_core_release) && (ldpc_valid || polar_valid)) begin
      error("ldpc_valid or polar_valid high at the first clk_dec edge after a reset release");
    end
    dec_release_edge = 1'b0;
    dec_core_release = 1'b0;
    dec_core_low_edges = rst_core_n ? 0 : dec_core_low_edges + 1;
  end

  // own reset forces the port low at once
  always @(negedge rst_dmp_n) begin
    #1ps;
    if (dmp_ready) error("dmp_ready not forced low by rst_dmp_n");
  end

  always @(negedge rst_dec_n) begin
    #1ps;
    if (ldpc_valid || polar_valid) error("ldpc_valid or polar_valid not forced low by rst_dec_n");
  end

  always @(posedge dmp_ready) begin
    if (!rst_dmp_n) error("dmp_ready rises while rst_dmp_n is low");
  end

  always @(posedge ldpc_valid or posedge polar_valid) begin
    if (!rst_dec_n) error("an east valid rises while rst_dec_n is low");
  end

  always @(posedge rst_dmp_n) dmp_release_edge = 1'b1;
  always @(posedge rst_dec_n) dec_release_edge = 1'b1;

  always @(posedge rst_core_n) begin
    dmp_core_release = 1'b1;
    dec_core_release = 1'b1;
  end

  // ==========================================================================
  // Reset events
  // ==========================================================================

  localparam int RESET_CORE = 0;
  localparam int RESET_DMP  = 1;
  localparam int RESET_DEC  = 2;

  // west beats after a slot's last one, after which rst_dmp_n can no longer cut it
  localparam int DMP_SETTLED_BEATS = 40;

  int resets_done = 0;

  function automatic string reset_name(int which);
    case (which)
      RESET_CORE: return "rst_core_n";
      RESET_DMP:  return "rst_dmp_n";
      default:    return "rst_dec_n";
    endcase
  endfunction

  // A cut or reset that leads to one discard: the next abort beat on each port is its own.
  function automatic void new_discard();
    port_abort_given[PORT_LDPC]  = 0;
    port_abort_given[PORT_POLAR] = 0;
  endfunction

  // What each slot may still do, decided when the reset asserts.
  function automatic void classify_at_assert(int which);
    slot_record s;
    new_discard();
    foreach (slots[k]) begin
      s = slots[k];
      if (!s.legal || s.finished()) continue;
      case (which)
        RESET_DMP: begin
          if (s.accepted > 0 && !s.fully_sent) begin
            s.state          = SLOT_LOST;
            s.abort_required = 1;
          end else if (s.fully_sent && west_accepted - s.accept_mark < DMP_SETTLED_BEATS && s.state == SLOT_INTACT) begin
            s.state = SLOT_AT_RISK;
          end
        end
        RESET_DEC: begin
          if (s.seen[PORT_LDPC] || s.seen[PORT_POLAR]) begin
            s.state = SLOT_LOST;
          end else if (s.accepted > 0) begin
            if (s.state == SLOT_INTACT) begin
              s.state          = SLOT_AT_RISK;
              s.all_or_nothing = 1;
            end
          end
        end
        default: ;
      endcase
    end
  endfunction

  // Core and decoder resets are decided at release: the west port may take beats
  // until it has closed, and every slot taken before release is lost.
  function automatic void classify_at_release(int which);
    slot_record s;
    foreach (slots[k]) begin
      s = slots[k];
      if (!s.legal || s.finished()) continue;
      if (which == RESET_CORE && s.accepted > 0) begin
        s.state          = SLOT_LOST;
        s.no_start_after = $realtime;
      end
      if (which == RESET_DEC && s.state == SLOT_LOST) s.no_start_after = $realtime;
    end
    if (which != RESET_DMP) begin
      port_abort_due[PORT_LDPC]  = 1;
      port_abort_due[PORT_POLAR] = 1;
      port_abort_any[PORT_LDPC]  = 1;
      port_abort_any[PORT_POLAR] = 1;
    end
  endfunction

  task automatic wait_edge(int which);
    case (which)
      RESET_CORE: @(posedge core_clock);
      RESET_DMP:  @(posedge dmp_clock);
      default:    @(posedge dec_clock);
    endcase
  endtask

  // A reset changes in the nonblocking region, after every process woken by a
  // clock edge at the same instant has run. The design and the port checks
  // then both see the level from before that edge, and a transfer on it
  // counts as completed before the reset.
  task automatic drive_reset(int which, logic level);
    case (which)
      RESET_CORE: begin
        rst_core_n <= level;
        wait (rst_core_n === level);
      end
      RESET_DMP: begin
        rst_dmp_n <= level;
        wait (rst_dmp_n === level);
      end
      default: begin
        rst_dec_n <= level;
        wait (rst_dec_n === level);
      end
    endcase
  endtask

  // Pulses one reset at a random phase of a chosen clock, or just before its edge.
  // abandon: the demapper drops the rest of the slot it is sending.
  task automatic pulse_reset(int which, int phase_clock, bit just_before, int length_ns, bit abandon);
    int period;
    int offset;
    case (phase_clock)
      RESET_CORE: period = core_period_ps;
      RESET_DMP:  period = DMP_PERIOD_PS;
      default:    period = DEC_PERIOD_PS;
    endcase
    offset = just_before ? period - 20 : rng.range(30, period - 30);
    wait_edge(phase_clock);
    #(offset * 1ps);
    hold_reset(which, length_ns, abandon, $sformatf("%0d ps after a %s edge", offset, reset_name(phase_clock)));
  endtask

  // Asserts one reset at once and releases it about length_ns later.
  task automatic hold_reset(int which, int length_ns, bit abandon, string where);
    west_force_valid = 1'b1;
    east_force_ready = 1'b1;
    note($sformatf("%s asserted (%s), %0d west beats accepted so far", reset_name(which), where, west_accepted));
    if (which == RESET_DMP && abandon) west_abandon();
    drive_reset(which, 1'b0);
    classify_at_assert(which);

    #(length_ns * 1ns);
    #(rng.range(1, 999) * 1ps);
    classify_at_release(which);
    drive_reset(which, 1'b1);
    note($sformatf("%s released", reset_name(which)));
    resets_done++;

    // access in the first cycles after release
    repeat (8) wait_edge(which);
    west_force_valid = 1'b0;
    east_force_ready = 1'b0;
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic int add_slot(string name, slot_cfg_t cfg, int amplitude, int beats = -1);
    slot_record s;
    int         count;
    s = build_slot(slots.size(), name, cfg, rng, amplitude);
    slots.push_back(s);
    slot_errors.push_back(0);
    count = (beats < 0 || beats > s.beats.size()) ? s.beats.size() : beats;
    for (int b = 0; b < count; b++) west_queue.push_back(s.beats[b]);
    return s.id;
  endfunction

  function automatic int add_legal(string name, slot_cfg_t cfg, int amplitude = AMPLITUDE_SMALL);
    int id;
    id = add_slot(name, cfg, amplitude);
    if (!slots[id].legal) error($sformatf("testbench case %s is illegal for the model: %s", name, slots[id].model.reason));
    return id;
  endfunction

  function automatic void add_raw(logic configuration, logic [127:0] data);
    west_queue.push_back(raw_beat(-1, 0, configuration, data));
  endfunction

  task automatic wait_accepted(int id, int beats);
    while (slots[id].accepted < beats) @(posedge dmp_clock);
  endtask

  task automatic wait_core_cycles(int n);
    repeat (n) @(posedge core_clock);
  endtask

  task automatic wait_queue_empty();
    while (west_queue.size() > 0) @(posedge dmp_clock);
  endtask

  function automatic bit all_intact_done();
    foreach (slots[k]) begin
      if (slots[k].legal && slots[k].state == SLOT_INTACT && !slots[k].finished()) return 0;
    end
    return 1;
  endfunction

  // Waits for all intact slots, then for the ports to stay quiet.
  // Waits for all intact slots, then for the ports to stay quiet.
  task automatic drain(real quiet_ns = 2000.0);
    while (west_queue.size() > 0 || !all_intact_done()) @(posedge dec_clock);
    while ($realtime - last_traffic < quiet_ns) @(posedge dec_clock);
  endtask

  // Waits until the two east ports carry different slots, the polar one older.
  task automatic wait_ports_split(int older, int limit_ns);
    realtime start;
    start = $realtime;
    while ($realtime - start < limit_ns) begin
      if (port_open[PORT_POLAR] == older && port_open[PORT_LDPC] > older) return;
      @(posedge dec_clock);
    end
    error($sformatf("the east ports never carried slot %0d on polar and a later slot on ldpc", older));
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  function automatic void check_slots();
    slot_record s;
    printed = 0;
    foreach (slots[k]) slot_errors[k] = 0;
    foreach (slots[k]) begin
      s = slots[k];
      if (!s.legal) continue;
      for (int p = 0; p < 2; p++) begin
        if (!s.expects(p)) continue;
        case (s.state)
          SLOT_INTACT: begin
            if (!s.seen[p]) slot_error(s, p, "never appeared");
            else if (!s.done[p]) slot_error(s, p, $sformatf("incomplete, %0d beats received", s.beats_received[p]));
          end
          default: begin
            if (s.seen[p] && !s.done[p] && !s.aborted[p]) slot_error(s, p, "discarded slot cut without an abort beat");
            if (s.abort_required && s.seen[p] && !s.aborted[p]) slot_error(s, p, "no abort beat after the cut slot");
            if (s.all_or_nothing && (s.seen[PORT_LDPC] || s.seen[PORT_POLAR]) && !s.done[p]) begin
              slot_error(s, p, "partly sent, although the reset came before it started");
            end
          end
        endcase
      end
    end
    if (west_queue.size() > 0) error($sformatf("%0d west beats never accepted", west_queue.size()));
  endfunction

  function automatic void port_state();
    string polar_text;
    polar_text = (port_open[PORT_POLAR] >= 0) ? $sformatf(", field %0d", slots[port_open[PORT_POLAR]].field_open) : "";
    note($sformatf("ports: dmp_valid %0d dmp_ready %0d, %0d west beats queued; ldpc_valid %0d ldpc_ready %0d, slot %0d open; polar_valid %0d polar_ready %0d, slot %0d open%s",
                   dmp_valid, dmp_ready, west_queue.size(), ldpc_valid, ldpc_ready, port_open[PORT_LDPC],
                   polar_valid, polar_ready, port_open[PORT_POLAR], polar_text));
  endfunction

  function automatic void summary();
    int    intact;
    int    lost;
    string ldpc_text;
    string polar_text;
    intact = 0;
    lost   = 0;
    foreach (slots[k]) begin
      if (!slots[k].legal) continue;
      ldpc_text  = slots[k].aborted[PORT_LDPC] ? " then aborted" : slots[k].skipped[PORT_LDPC] ? " (absent)" : "";
      polar_text = slots[k].aborted[PORT_POLAR] ? " then aborted" : slots[k].skipped[PORT_POLAR] ? " (absent)" : "";
      note($sformatf("%s: %s, ldpc %0d of %0d beats%s, polar %0d of %0d fields%s", slots[k].label(), slots[k].state.name(),
                     slots[k].ldpc_next, slots[k].ldpc_expect.size(), ldpc_text,
                     slots[k].fields_done, slots[k].polar_fields, polar_text));
      if (slots[k].state == SLOT_INTACT) intact++;
      else lost++;
    end
    note($sformatf("test %s seed %0d: %0d slots (%0d intact, %0d touched by resets or cuts), %0d west beats, %0d ldpc and %0d polar beats (%0d aborts), %0d compared",
                   test_name, seed, slots.size(), intact, lost, west_accepted, port_beats[PORT_LDPC], port_beats[PORT_POLAR],
                   port_aborts[PORT_LDPC] + port_aborts[PORT_POLAR], compared));
  endfunction

  task automatic finish_test();
    check_slots();
    if (west_stall_limit >= 0 && west_stalls > west_stall_limit) begin
      error($sformatf("west port stalled %0d clk_dmp cycles, %0d allowed", west_stalls, west_stall_limit));
    end
    if (compared == 0) error("no beat was compared");
    summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "tb/uci_demux_tests.svh"

  // ==========================================================================
  // Start
  // ==========================================================================

  function automatic int unsigned name_hash(string text);
    int unsigned h;
    h = 32'd2166136261;
    for (int i = 0; i < text.len(); i++) h = (h ^ 32'(text[i])) * 32'd16777619;
    return h;
  endfunction

  initial begin : main
    int core_offset;
    int dmp_offset;
    int dec_offset;
    int scan_offset;
    int core_high;
    int dmp_high;
    int dec_high;
    int core_release;
    int dmp_release;
    int dec_release;

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = name_hash(test_name);
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9042;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 0.0;
    void'($value$plusargs("ldpc_ready=%d", ldpc_ready_override));
    void'($value$plusargs("polar_ready=%d", polar_ready_override));
    void'($value$plusargs("west_gap=%d", west_gap_override));
    core_period_ps = int'(core_period_ns * 1000.0);
    rng       = new(seed);
    west_rng  = new(seed + 1);
    ldpc_rng  = new(seed + 2);
    polar_rng = new(seed + 3);
    note($sformatf("test %s seed %0d, clk_core %0d ps", test_name, seed, core_period_ps));

    // Resets fall just after time 0, so that asynchronous clears see an edge
    // whatever state a netlist starts in.
    #1ps;
    rst_core_n = 1'b0;
    rst_dmp_n  = 1'b0;
    rst_dec_n  = 1'b0;

    // clocks at random phases
    core_offset = rng.below(core_period_ps) + 2;
    dmp_offset  = rng.below(DMP_PERIOD_PS) + 2;
    dec_offset  = rng.below(DEC_PERIOD_PS) + 2;
    scan_offset = rng.below(SCAN_PERIOD_PS) + 2;
    core_high   = core_period_ps / 2;
    dmp_high    = DMP_PERIOD_PS / 2;
    dec_high    = DEC_PERIOD_PS / 2;
    fork
      begin
        #(core_offset * 1ps);
        forever begin
          clk_core = 1'b1;
          #(core_high * 1ps);
          clk_core = 1'b0;
          #((core_period_ps - core_high) * 1ps);
        end
      end
      begin
        #(dmp_offset * 1ps);
        forever begin
          clk_dmp = 1'b1;
          #(dmp_high * 1ps);
          clk_dmp = 1'b0;
          #((DMP_PERIOD_PS - dmp_high) * 1ps);
        end
      end
      begin
        #(dec_offset * 1ps);
        forever begin
          clk_dec = 1'b1;
          #(dec_high * 1ps);
          clk_dec = 1'b0;
          #((DEC_PERIOD_PS - dec_high) * 1ps);
        end
      end
      begin
        #(scan_offset * 1ps);
        forever begin
          scan_clk = 1'b1;
          #(SCAN_PERIOD_PS / 2 * 1ps);
          scan_clk = 1'b0;
          #(SCAN_PERIOD_PS / 2 * 1ps);
        end
      end
    join_none

    // watchdog on simulated time
    fork
      begin
        #(1us);
        if (timeout_us == 0.0) timeout_us = default_timeout_us();
        #((timeout_us - 1.0) * 1us);
        error($sformatf("watchdog: test %s still running after %0.1f us", test_name, timeout_us));
        port_state();
        summary();
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // a long silence with work pending ends the run, naming what is missing
    fork
      forever begin
        #(1us);
        if ($realtime - last_traffic > SILENCE_NS && (west_queue.size() > 0 || !all_intact_done())) begin
          error($sformatf("no transfer on any port for %0.0f ns with work pending", SILENCE_NS));
          port_state();
          finish_test();
        end
      end
    join_none

    // power-on reset, releases in random order
    east_force_ready = 1'b1;
    core_release = rng.range(1, 5000);
    dmp_release  = rng.range(1, 5000);
    dec_release  = rng.range(1, 5000);
    #(rng.range(20, 40) * 1ns);
    fork
      begin
        #(core_release * 1ps);
        drive_reset(RESET_CORE, 1'b1);
      end
      begin
        #(dmp_release * 1ps);
        drive_reset(RESET_DMP, 1'b1);
      end
      begin
        #(dec_release * 1ps);
        drive_reset(RESET_DEC, 1'b1);
      end
    join
    classify_at_release(RESET_CORE);
    new_discard();
    east_force_ready = 1'b0;
    repeat (20) @(posedge core_clock);

    run_test();
    finish_test();
  end

endmodule
