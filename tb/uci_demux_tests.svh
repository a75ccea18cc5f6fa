// ----------------------------------------------------------------------------
// uci_demux_tests.svh : test sequences of the uci_demux testbench
// ----------------------------------------------------------------------------

  // simulated time allowed to each test, a hang ending earlier on silence
  function automatic real default_timeout_us();
    case (test_name)
      "smoke":        return 100.0;
      "illegal":      return 100.0;
      default:        return 150.0;
    endcase
  endfunction

  function automatic bit [30:0] random_c_init();
    return 31'(rng.next());
  endfunction

  function automatic void add_rest(int id, int from);
    for (int b = from; b < slots[id].beats.size(); b++) west_queue.push_back(slots[id].beats[b]);
  endfunction

  // ==========================================================================
  // smoke
  // ==========================================================================

  task automatic test_smoke();
    west_gap_percent    = 20;
    ldpc_ready_percent  = 80;
    polar_ready_percent = 80;
    void'(add_legal("small_a", small_slot(random_c_init())));
    void'(add_legal("moderate_uci", moderate_uci(random_c_init())));
    void'(add_legal("small_b", small_slot(random_c_init())));
    drain();
    scan_capture();
  endtask

  // scan_mode = 1 with scan_en = 0: every domain runs on scan_clk alone, while
  // the functional clocks keep running
  task automatic scan_capture();
    east_force_ready = 1'b1;
    @(negedge scan_clk);
    classify_at_assert(RESET_CORE);
    drive_reset(RESET_CORE, 1'b0);
    drive_reset(RESET_DMP, 1'b0);
    drive_reset(RESET_DEC, 1'b0);
    #(50ns);
    scan_mode = 1'b1;
    note("scan_mode raised under reset");
    repeat (16) @(negedge scan_clk);
    classify_at_release(RESET_CORE);
    drive_reset(RESET_CORE, 1'b1);
    drive_reset(RESET_DMP, 1'b1);
    drive_reset(RESET_DEC, 1'b1);
    resets_done++;
    repeat (8) @(posedge scan_clk);
    east_force_ready = 1'b0;
    void'(add_legal("scan_clocked", small_slot(random_c_init())));
    drain();
  endtask

  // ==========================================================================
  // modulation, small_ack, fields: directed configurations
  // ==========================================================================

  task automatic run_cases(slot_case_t list[$], int amplitude);
    foreach (list[i]) void'(add_legal(list[i].name, list[i].cfg, amplitude));
  endtask

  task automatic test_modulation();
    slot_case_t list[$];
    west_gap_percent    = 10;
    ldpc_ready_percent  = 90;
    polar_ready_percent = 90;
    modulation_cases(list);
    run_cases(list, AMPLITUDE_FULL);
    drain();
  endtask

  task automatic test_small_ack();
    slot_case_t list[$];
    bit         reached[8];
    bit         over_data;
    bit         over_csi2;
    int         first;
    west_gap_percent    = 5;
    ldpc_ready_percent  = 95;
    polar_ready_percent = 95;
    small_ack_cases(list);
    first = slots.size();
    run_cases(list, AMPLITUDE_SMALL);

    // the cases must reach 1 and 2 bits at every Qm, and HARQ-ACK over data and over CSI part 2
    foreach (reached[i]) reached[i] = 0;
    over_data = 0;
    over_csi2 = 0;
    for (int k = first; k < slots.size(); k++) begin
      if (!slots[k].legal) continue;
      foreach (slots[k].model.polar[i]) begin
        if (slots[k].model.polar[i].kind == KIND_ONE_BIT) reached[slots[k].cfg.qm / 2 - 1] = 1;
        if (slots[k].model.polar[i].kind == KIND_TWO_BIT) reached[slots[k].cfg.qm / 2 + 3] = 1;
      end
      for (int l = 0; l < SYMBOLS; l++) begin
        for (int j = 0; j < slots[k].model.owner[l].size(); j++) begin
          if (slots[k].model.owner[l][j] == OWNER_ACK && slots[k].model.under_owner[l][j] == OWNER_DATA) over_data = 1;
          if (slots[k].model.owner[l][j] == OWNER_ACK && slots[k].model.under_owner[l][j] == OWNER_CSI2) over_csi2 = 1;
        end
      end
    end
    foreach (reached[i]) begin
      if (!reached[i]) error($sformatf("the cases have no %0d-bit HARQ-ACK at Qm %0d", i / 4 + 1, 2 * (i % 4) + 2));
    end
    if (!over_data || !over_csi2) error("the cases miss HARQ-ACK REs over data or over CSI part 2");
    drain();
  endtask

  task automatic test_fields();
    slot_case_t list[$];
    slot_case_t saturating[$];
    bit         kinds[6];
    bit         sensitive;
    int         first;
    west_gap_percent    = 5;
    ldpc_ready_percent  = 95;
    polar_ready_percent = 95;
    field_cases(list);
    saturation_cases(saturating);
    first = slots.size();
    run_cases(list, AMPLITUDE_SMALL);
    run_cases(saturating, AMPLITUDE_FULL);

    // the cases must reach every field kind and a sum that saturates
    foreach (kinds[i]) kinds[i] = 0;
    sensitive = 0;
    for (int k = first; k < slots.size(); k++) begin
      if (!slots[k].legal) continue;
      foreach (slots[k].model.polar[i]) begin
        kinds[slots[k].model.polar[i].kind] = 1;
        if (slots[k].model.order_sensitive(i)) sensitive = 1;
      end
    end
    for (int i = KIND_REPETITION; i <= KIND_REED_MULLER; i++) begin
      if (!kinds[i]) error($sformatf("the field cases reach no field of kind %0d", i));
    end
    if (!sensitive) error("no field case saturates");
    drain();
  endtask

  // ==========================================================================
  // backpressure: full banks, then decoder stalls of each port
  // ==========================================================================

  task automatic test_backpressure();
    west_gap_percent = 0;

    // both decoders stop: banks fill and the west port must stall
    ldpc_hold         = 1;
    polar_hold        = 1;
    west_count_stalls = 1;
    void'(add_legal("uci_1", moderate_uci(random_c_init())));
    void'(add_legal("data_2", moderate_data(random_c_init())));
    void'(add_legal("uci_3", moderate_uci(random_c_init())));
    void'(add_legal("data_4", moderate_data(random_c_init())));
    #(8us);
    west_count_stalls = 0;
    if (west_stalls == 0) error("the west port never stalled with both decoders stopped");
    note($sformatf("west port stalled %0d cycles with both decoders stopped", west_stalls));
    ldpc_hold  = 0;
    polar_hold = 0;

    // one port at a time
    ldpc_ready_percent  = 30;
    polar_ready_percent = 30;
    void'(add_legal("uci_5", moderate_uci(random_c_init())));
    void'(add_legal("small_6", small_slot(random_c_init())));
    #(2us);
    polar_hold = 1;
    #(3us);
    polar_hold = 0;
    ldpc_hold  = 1;
    #(3us);
    ldpc_hold = 0;
    ldpc_ready_percent  = 70;
    polar_ready_percent = 50;
    drain();

    // A slow LDPC port while single data REs sit between CSI part 1 REs. The
    // slot goes alone, because a second slot of 51 PRBs behind a slow LDPC
    // port stops the block.
    ldpc_ready_percent  = 20;
    polar_ready_percent = 100;
    void'(add_legal("slow_ldpc_csi1", make_cfg(8, 51, 14'h0804, random_c_init(), 3, 0, 0, 360, 400, 12000, 0, 0)));
    #(3us);
    ldpc_ready_percent = 100;
    drain();
  endtask

  // ==========================================================================
  // illegal: rejected configurations, stray beats, cuts, reset in the configuration
  // ==========================================================================

  task automatic test_illegal();
    slot_case_t list[$];
    int         id;
    int         cut;
    slot_cfg_t  cfg;
    logic [127:0] beat0;
    logic [127:0] beat1;

    west_gap_percent    = 0;
    ldpc_ready_percent  = 100;
    polar_ready_percent = 100;

    // stray beats before any configuration, and a beat 1 alone
    for (int b = 0; b < 20; b++) add_raw(1'b0, rng.word());
    cfg = small_slot(random_c_init());
    slots[add_legal("reference", cfg)].model.config_beats(cfg, beat0, beat1);
    add_raw(1'b1, beat1);
    for (int b = 0; b < 8; b++) add_raw(1'b0, rng.word());

    // every illegal configuration with its LLR beats, and a legal slot after every fourth
    illegal_cases(list);
    foreach (list[i]) begin
      id = add_slot(list[i].name, list[i].cfg, AMPLITUDE_FULL);
      if (slots[id].legal) error($sformatf("testbench case %s is legal for the model", list[i].name));
      if (i % 4 == 3) void'(add_legal($sformatf("after_%s", list[i].name), small_slot(random_c_init())));
    end

    // unlisted configuration bits set, which the block must ignore
    id = add_slot("unlisted_bits", small_slot(random_c_init()), AMPLITUDE_SMALL, 0);
    if (!slots[id].legal) error("testbench case unlisted_bits is illegal for the model");
    slots[id].beats[0].data[127:102] = '1;
    slots[id].beats[1].data[127:56]  = '1;
    add_rest(id, 0);
    wait_queue_empty();
    drain(500.0);

    // a slot cut by the next configuration beat 0
    cut = add_slot("cut", moderate_uci(random_c_init()), AMPLITUDE_SMALL, 600);
    slots[cut].state          = SLOT_LOST;
    slots[cut].abort_required = 1;
    wait_accepted(cut, 500);
    new_discard();
    void'(add_legal("after_cut", small_slot(random_c_init())));
    drain(500.0);

    // cuts after an odd-sized early code block of C = 5 and C = 7
    cut = add_slot("cut_c5", make_cfg(8, 19, 14'h0804, random_c_init(), 5, 0, 0, 0, 0, 0, 0, 0), AMPLITUDE_SMALL, 1000);
    slots[cut].state          = SLOT_LOST;
    slots[cut].abort_required = 1;
    wait_accepted(cut, 900);
    new_discard();
    cut = add_slot("cut_c7", make_cfg(8, 16, 14'h0804, random_c_init(), 7, 0, 0, 0, 0, 0, 0, 0), AMPLITUDE_SMALL, 900);
    slots[cut].state          = SLOT_LOST;
    slots[cut].abort_required = 1;
    wait_accepted(cut, 800);
    new_discard();
    void'(add_legal("after_cut_c7", small_slot(random_c_init())));
    drain(500.0);

    // reset inside the configuration beats: the demapper goes on with beat 1
    id = add_slot("config_core_reset", small_slot(random_c_init()), AMPLITUDE_SMALL, 1);
    wait_accepted(id, 1);
    pulse_reset(RESET_CORE, RESET_DMP, 0, 30, 0);
    add_rest(id, 1);
    void'(add_legal("after_core_reset", small_slot(random_c_init())));
    drain(500.0);

    id = add_slot("config_dmp_reset", small_slot(random_c_init()), AMPLITUDE_SMALL, 1);
    wait_accepted(id, 1);
    pulse_reset(RESET_DMP, RESET_DMP, 0, 30, 0);
    add_rest(id, 1);
    void'(add_legal("after_dmp_reset", small_slot(random_c_init())));
    drain();

    if (dropped_stalls > 0) error($sformatf("beats to be dropped stalled %0d clk_dmp cycles", dropped_stalls));
  endtask

  // ==========================================================================
  // reset_dmp, reset_dec, reset_core: each reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset(int which);
    int  second;
    int  heavy;
    int  id;
    int  phase;
    int  length;
    bit  abandon;

    west_gap_percent    = 0;
    ldpc_ready_percent  = 100;
    polar_ready_percent = 100;

    // at cycle 2,000 of the second of back-to-back workload slots
    void'(add_legal("typical_1", workload_typical(random_c_init())));
    second = add_legal("typical_2", workload_typical(random_c_init()));
    void'(add_legal("typical_3", workload_typical(random_c_init())));
    wait_accepted(second, 1);
    wait_core_cycles(2000 - int'(core_cycles - slots[second].first_accept_cycle));
    abandon = rng.percent(50);
    phase   = rng.below(3);
    length  = rng.range(10, 60);
    pulse_reset(which, phase, 0, length, abandon);
    drain(500.0);

    // While polar carries an older slot than ldpc. Rounds of three slots move
    // the held slot through both slot entries of the block and both uses of each.
    for (int round = 0; round < ((which == RESET_DEC) ? 4 : 1); round++) begin
      heavy = add_legal($sformatf("heavy_uci_%0d", round), moderate_uci(random_c_init()));
      void'(add_legal($sformatf("data_only_%0d", round), moderate_data(random_c_init())));
      void'(add_legal($sformatf("after_split_%0d", round), small_slot(random_c_init())));
      while (!slots[heavy].seen[PORT_POLAR]) @(posedge dec_clock);
      polar_hold = 1;
      wait_ports_split(heavy, 20000);
      abandon = rng.percent(50);
      phase   = rng.below(3);
      length  = rng.range(10, 60);
      pulse_reset(which, phase, 0, length, abandon);
      polar_hold = 0;
      drain(500.0);
    end

    // The LDPC decoder stops in mid-slot until every buffer behind its port
    // is full, and the decoder reset then discards that slot with all of it
    // held. The slots after it must leave complete and in order.
    if (which == RESET_DEC) begin
      id = add_legal("stopped_ldpc", moderate_data(random_c_init()));
      while (!slots[id].seen[PORT_LDPC]) @(posedge dec_clock);
      ldpc_hold = 1;
      wait_queue_empty();
      #(1us);
      length = rng.range(10, 60);
      pulse_reset(which, rng.below(3), 0, length, 0);
      ldpc_hold = 0;
      void'(add_legal("after_stop_data", moderate_data(random_c_init())));
      void'(add_legal("after_stop_small", small_slot(random_c_init())));
      drain(500.0);
    end

    // just before an edge of the port's own clock, with both decoders stalling
    ldpc_ready_percent  = 60;
    polar_ready_percent = 60;
    id = add_legal("edge_1", moderate_uci(random_c_init()));
    void'(add_legal("edge_2", small_slot(random_c_init())));
    wait_accepted(id, 700);
    length = rng.range(10, 60);
    pulse_reset(which, (which == RESET_CORE) ? RESET_DMP : which, 1, length, 0);
    drain(500.0);

    // inside the configuration beats, demapper going on
    if (which != RESET_DEC) begin
      id = add_slot("config_reset", small_slot(random_c_init()), AMPLITUDE_SMALL, 1);
      wait_accepted(id, 1);
      length = rng.range(10, 60);
      pulse_reset(which, RESET_DMP, 0, length, 0);
      add_rest(id, 1);
    end
    void'(add_legal("final", small_slot(random_c_init())));
    drain();
    if (which == RESET_DEC) begin
      polar_before_ldpc("");

      // Rounds of three slots start a slot on polar alone in both slot
      // entries and in both uses of each. The start beat marks the entry
      // only when the polar tag carries the entry's current use.
      for (int round = 0; round < 4; round++) polar_before_ldpc($sformatf("_%0d", round));
    end
    if (resets_done < 3) error("fewer resets than planned");
  endtask

  // A slot that starts on the polar port while the LDPC port still holds the
  // slot before it, so that only its polar start marks it as started.
  task automatic polar_before_ldpc(string suffix);
    slot_record held;
    slot_record early;
    realtime    start;
    int         length;

    ldpc_ready_percent  = 100;
    polar_ready_percent = 100;
    held  = slots[add_legal({"held_ldpc", suffix}, moderate_data(random_c_init()))];
    early = slots[add_legal({"polar_first", suffix}, small_slot(random_c_init()))];

    // stop the LDPC decoder inside the first slot
    while (!held.seen[PORT_LDPC]) @(posedge dec_clock);
    ldpc_hold = 1;
    start = $realtime;
    while (!early.seen[PORT_POLAR] && $realtime - start < 20000.0) @(posedge dec_clock);

    // the state must be there at the reset, or the case proves nothing
    if (!early.seen[PORT_POLAR] || early.seen[PORT_LDPC] || held.done[PORT_LDPC]) begin
      error($sformatf("%s: the reset found no slot started on polar alone behind %s (polar %0d beats, ldpc %0d beats, ldpc of %s done %0d)",
                      early.label(), held.label(), early.beats_received[PORT_POLAR], early.beats_received[PORT_LDPC],
                      held.label(), held.done[PORT_LDPC]));
    end
    note($sformatf("%s: %0d polar beats out, none on ldpc, where %s has sent %0d of %0d beats",
                   early.label(), early.beats_received[PORT_POLAR], held.label(), held.ldpc_next, held.ldpc_expect.size()));
    length = rng.range(10, 60);
    pulse_reset(RESET_DEC, rng.below(3), 0, length, 0);
    ldpc_hold = 0;
    void'(add_legal({"after_polar_first", suffix}, small_slot(random_c_init())));
    drain(500.0);

    if (early.seen[PORT_LDPC]) error($sformatf("%s: started on polar before the reset, then sent on ldpc after it", early.label()));
  endtask

  // ==========================================================================
  // reset_dec_polar: decoder reset while a read-out slot is still in polar
  // ==========================================================================

  // polar beats that the output FIFO (8 entries) and the port flops can hold
  localparam int POLAR_OUTSIDE_BEATS = 10;

  // errors seen since a case began
  function automatic void case_result(string name, int errors_before);
    note($sformatf("case %s: %0d errors", name, errors - errors_before));
  endfunction

  // A slot has been read out of the banks in full once every LDPC beat has
  // left and the first beat of its last polar field has reached the port,
  // because a mother code drains only after its last LLR has been added.
  function automatic bit last_field_open(slot_record s);
    return s.done[PORT_LDPC] && (s.fields_done == s.polar_fields - 1) && (s.field_open >= 0)
           && (s.field_next[s.field_open] > 0);
  endfunction

  function automatic bit last_field_offered(slot_record s);
    return s.done[PORT_LDPC] && (s.fields_done == s.polar_fields - 1) && polar_valid && polar_start
           && !polar_abort && polar_matches(s);
  endfunction

  task automatic test_reset_dec_polar();
    west_gap_percent    = 0;
    ldpc_ready_percent  = 100;
    polar_ready_percent = 100;
    reset_in_drain();
    reset_in_fifo();
    void'(add_legal("final", small_slot(random_c_init())));
    drain();
    if (resets_done < 2) error("fewer resets than planned");
  endtask

  // (a) while the mother code drains, with its first beats already gone
  task automatic reset_in_drain();
    slot_record    s;
    probe_sample_t state;
    int            id;
    int            field;
    int            threshold;
    int            remaining;
    int            errors_before;
    realtime       start;

    errors_before = errors;
    printed       = 0;
    id        = add_legal("drain_reset", polar_tail(random_c_init()));
    s         = slots[id];
    threshold = rng.range(4, 24);
    start     = $realtime;
    while (!(last_field_open(s) && s.field_next[s.field_open] >= threshold) && $realtime - start < 20000.0) begin
      @(posedge dec_clock);
    end
    #(rng.range(30, DEC_PERIOD_PS - 30) * 1ps);

    // the state must be there at the reset, or the case proves nothing
    field     = s.field_open;
    remaining = (field >= 0) ? s.model.polar_beat_count(s.segment_of[field]) - s.field_next[field] : 0;
    if (!last_field_open(s) || remaining < POLAR_OUTSIDE_BEATS + 2) begin
      error($sformatf("%s: the reset found no drain of a read-out slot (ldpc done %0d, field %0d, %0d beats to leave)",
                      s.label(), s.done[PORT_LDPC], field, remaining));
    end
    state = probe_now;
    hold_reset(RESET_DEC, rng.range(10, 60), 0,
               $sformatf("%s read out, %0d beats of field %0d still to leave", s.label(), remaining, field));
    if (probe_present) begin
      note($sformatf("at the reset: entries valid %b, drain active %0d, polar FIFO %0d entries, started %b, polar_drop %b",
                     state.entry_valid, state.drain_active, state.polar_fill, state.started, state.polar_drop));
      if (state.entry_valid != 2'b00) error($sformatf("%s: its slot entry was still held at the reset", s.label()));
      if (!state.drain_active) error($sformatf("%s: the drain was not running at the reset", s.label()));
    end else begin
      note("internal state not sampled: no probe wrapper around the bench");
    end

    void'(add_legal("after_drain", small_slot(random_c_init())));
    drain(500.0);
    case_result("drain", errors_before);
  endtask

  // (b) with polar_ready low, so that the first beats wait in the output FIFO
  task automatic reset_in_fifo();
    slot_record    s;
    probe_sample_t state;
    int            id;
    int            errors_before;
    realtime       start;

    errors_before = errors;
    printed       = 0;
    polar_hold    = 1;
    id    = add_legal("fifo_reset", polar_tail(random_c_init()));
    s     = slots[id];
    start = $realtime;
    while (!last_field_offered(s) && $realtime - start < 20000.0) @(posedge dec_clock);

    // the FIFO fills and the drain stops behind it
    #(300ns);
    @(posedge dec_clock);
    #(rng.range(30, DEC_PERIOD_PS - 30) * 1ps);
    if (!last_field_offered(s)) begin
      error($sformatf("%s: the reset found no first polar beat of a read-out slot waiting at the port (ldpc done %0d, polar_valid %0d)",
                      s.label(), s.done[PORT_LDPC], polar_valid));
    end
    state = probe_now;
    hold_reset(RESET_DEC, rng.range(10, 60), 0, $sformatf("%s read out, its first polar beat waiting", s.label()));
    polar_hold = 0;
    if (probe_present) begin
      note($sformatf("at the reset: entries valid %b, drain active %0d, polar FIFO %0d entries, started %b, polar_drop %b",
                     state.entry_valid, state.drain_active, state.polar_fill, state.started, state.polar_drop));
      if (state.entry_valid != 2'b00) error($sformatf("%s: its slot entry was still held at the reset", s.label()));
      if (state.polar_fill == 0) error($sformatf("%s: the polar FIFO was empty at the reset", s.label()));
      if (!state.drain_active) error($sformatf("%s: no beat was left behind the FIFO at the reset", s.label()));
    end else begin
      note("internal state not sampled: no probe wrapper around the bench");
    end

    void'(add_legal("after_fifo", small_slot(random_c_init())));
    drain(500.0);
    case_result("fifo", errors_before);
  endtask

  // ==========================================================================
  // reset_release: decoder reset first seen in the cycle of a slot's release
  // ==========================================================================

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint greatest_divisor(longint a, longint b);
    longint r;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // The three functional clocks come back to the same phases after this many
  // ps, 1,017 ns at the nominal periods.
  function automatic longint clock_pattern_ps();
    longint pattern;
    pattern = core_period_ps;
    pattern = pattern / greatest_divisor(pattern, DMP_PERIOD_PS) * DMP_PERIOD_PS;
    pattern = pattern / greatest_divisor(pattern, DEC_PERIOD_PS) * DEC_PERIOD_PS;
    return pattern;
  endfunction

  // Resets every domain from a core edge at or after origin_ps. A slot sent
  // after it meets the same cycles as after any edge a whole clock pattern
  // away, so a second pass repeats the first cycle for cycle.
  task automatic restart_at(longint origin_ps, output longint edge_ps, output longint edge_cycle);
    if (origin_ps - now_ps() > 100) #((origin_ps - now_ps() - 100) * 1ps);
    @(posedge core_clock);
    edge_ps    = now_ps();
    edge_cycle = core_cycles;
    east_force_ready = 1'b1;
    #(100ps);
    classify_at_assert(RESET_CORE);
    drive_reset(RESET_CORE, 1'b0);
    drive_reset(RESET_DMP, 1'b0);
    drive_reset(RESET_DEC, 1'b0);
    #(100ns);
    classify_at_release(RESET_CORE);
    drive_reset(RESET_DMP, 1'b1);
    #(300ps);
    drive_reset(RESET_DEC, 1'b1);
    #(300ps);
    drive_reset(RESET_CORE, 1'b1);
    resets_done++;
    note($sformatf("every reset released, restart from the core edge at %0d ps", edge_ps));
    #(200ns);
    east_force_ready = 1'b0;
  endtask

  // The release of the one slot in flight after a restart, or cycle -1
  function automatic probe_sample_t release_after(longint cycle);
    probe_sample_t none;
    foreach (probe_releases[i]) begin
      if (probe_releases[i].cycle > cycle) return probe_releases[i];
    end
    none.cycle = -1;
    return none;
  endfunction

  function automatic bit traffic_held(probe_sample_t state, bit on_ldpc);
    return on_ldpc ? !state.turn_idle : !state.polar_idle;
  endfunction

  // A first pass finds the core cycle in which the slot's entry is released.
  // A second pass from an edge a whole clock pattern later drops rst_dec_n
  // between edges R - 3 and R - 2, so that its two-stage copy is first seen
  // low at edge R.
  task automatic reset_on_release(string name, slot_cfg_t cfg, bit on_ldpc);
    slot_record    s;
    probe_sample_t found;
    probe_sample_t landed;
    probe_sample_t seen;
    longint        first_ps;
    longint        origin_ps;
    longint        edge_ps;
    longint        origin_cycle;
    longint        offset;
    longint        target;
    longint        pattern;
    int            id;
    int            errors_before;
    string         held;
    realtime       start;

    errors_before = errors;
    printed       = 0;
    held    = on_ldpc ? "LDPC tiles in the corner turn" : "polar beats in flight";
    pattern = clock_pattern_ps();
    if (pattern > 100000000) begin
      error($sformatf("the clocks repeat their phases only every %0d ps, too long to replay", pattern));
      return;
    end

    // first pass
    restart_at(now_ps() + 1000, first_ps, origin_cycle);
    probe_releases.delete();
    id    = add_legal({name, "_find"}, cfg);
    start = $realtime;
    while (release_after(origin_cycle).cycle < 0 && $realtime - start < 30000.0) @(posedge core_clock);
    found = release_after(origin_cycle);
    if (found.cycle < 0) begin
      error($sformatf("%s: no slot entry released within 30 us", slots[id].label()));
      return;
    end
    offset = found.cycle - origin_cycle;
    note($sformatf("%s released %0d core cycles after the restart, entries valid %b, corner turn idle %0d, polar idle %0d",
                   slots[id].label(), offset, found.entry_valid, found.turn_idle, found.polar_idle));
    if (!traffic_held(found, on_ldpc)) error($sformatf("%s: no %s at its release", slots[id].label(), held));
    drain(500.0);

    // second pass
    origin_ps = first_ps + pattern * ((now_ps() + 1000 - first_ps + pattern - 1) / pattern);
    restart_at(origin_ps, edge_ps, origin_cycle);
    if (edge_ps != origin_ps) error($sformatf("the second pass starts at %0d ps, not on the core edge at %0d ps", edge_ps, origin_ps));
    probe_releases.delete();
    probe_resets.delete();
    probe_after_resets.delete();
    id     = add_legal({name, "_reset"}, cfg);
    s      = slots[id];
    target = origin_cycle + offset;
    do @(posedge core_clock); while (core_cycles < target - 3);
    if (core_cycles != target - 3) error($sformatf("%s: core cycle %0d passed before the reset could be placed", s.label(), target - 3));
    #((core_period_ps / 2) * 1ps);
    hold_reset(RESET_DEC, rng.range(10, 60), 0, $sformatf("to be seen in core cycle %0d, %s", target, s.label()));

    // the landing, from the design's own registers
    landed     = release_after(origin_cycle);
    seen.cycle = -1;
    if (probe_resets.size() > 0) seen = probe_resets[0];
    if (landed.cycle != target) begin
      error($sformatf("%s: released in core cycle %0d on the second pass, %0d on the first", s.label(),
                      landed.cycle - origin_cycle, offset));
    end else if (seen.cycle != landed.cycle) begin
      error($sformatf("%s: rst_dec_n first seen low in core cycle %0d, the release in %0d", s.label(),
                      seen.cycle - origin_cycle, landed.cycle - origin_cycle));
    end else begin
      note($sformatf("rst_dec_n first seen in the release cycle %0d: entries valid %b, released %b, started %b", offset,
                     seen.entry_valid, seen.release_entry, seen.started));
      if (probe_after_resets.size() > 0) begin
        note($sformatf("one edge later: discard %b, polar_drop %b", probe_after_resets[0].discard, probe_after_resets[0].polar_drop));
      end
      if (!traffic_held(seen, on_ldpc)) error($sformatf("%s: no %s at the reset", s.label(), held));
    end
    if (!s.seen[PORT_LDPC]) error($sformatf("%s: no beat had left before the reset, so the case is not the one planned", s.label()));

    void'(add_legal({name, "_after"}, small_slot(random_c_init())));
    drain(500.0);
    case_result({"release ", name}, errors_before);
  endtask

  task automatic test_reset_release();
    west_gap_percent    = 0;
    ldpc_ready_percent  = 100;
    polar_ready_percent = 100;
    wait_core_cycles(4);
    if (!probe_present) begin
      error("reset_release times rst_dec_n from a release inside the design and needs the wrapper uci_demux_probe_tb");
      return;
    end
    // HARQ-ACK leaves before the release in the second case, and no polar
    // beat at all in the third
    reset_on_release("ldpc", data_tail(random_c_init()), 1);
    reset_on_release("polar", polar_tail_ack(random_c_init()), 0);
    reset_on_release("polar_unsent", polar_tail(random_c_init()), 0);
    void'(add_legal("final", small_slot(random_c_init())));
    drain();
  endtask

  // ==========================================================================
  // back_to_back: equal configurations with different UCI payloads
  // ==========================================================================

  task automatic test_back_to_back();
    slot_cfg_t cfg;
    west_gap_percent    = 0;
    ldpc_ready_percent  = 100;
    polar_ready_percent = 100;
    cfg = workload_typical(random_c_init());
    void'(add_legal("typical_a", cfg));
    void'(add_legal("typical_b", cfg));
    cfg.o_csi2 = 250;
    cfg.c_init = random_c_init();
    void'(add_legal("typical_c", cfg));
    drain();
  endtask

  // ==========================================================================
  // workload: sustained maximum slots, slot figure
  // ==========================================================================

  task automatic test_workload();
    int      first;
    longint  cycles;
    longint  largest;
    west_gap_percent    = 0;
    ldpc_ready_percent  = 100;
    polar_ready_percent = 100;
    first = add_legal("typical", workload_typical(random_c_init()));
    void'(add_legal("typical", workload_typical(random_c_init())));
    void'(add_legal("late_ack", workload_late_ack(random_c_init())));
    void'(add_legal("heaviest", workload_heaviest(random_c_init())));
    void'(add_legal("typical", workload_typical(random_c_init())));

    // the input must keep the full rate once the first beat is in
    wait_accepted(first, 1);
    west_count_stalls = 1;
    west_stall_limit  = 0;
    wait_queue_empty();
    west_count_stalls = 0;
    drain(500.0);

    largest = 0;
    foreach (slots[k]) begin
      cycles = slots[k].last_out_cycle - slots[k].first_accept_cycle;
      note($sformatf("%s: %0d CLK_CORE cycles from first configuration beat to last east beat", slots[k].label(), cycles));
      if (k > first && cycles > largest) largest = cycles;
    end
    $display("FIGURE slot_cycles %0d", largest);
    $display("FIGURE input_stall_cycles %0d", west_stalls);
  endtask

  // ==========================================================================
  // random: legal configurations drawn at random, random gaps and back-pressure
  // ==========================================================================

  // payload and coded length of one field, G a multiple of Qm within the REs given
  task automatic random_field(int qm, int res, bit allow_small, output int o, output int g);
    int kind;
    int k;
    int low;
    int high;
    kind = rng.below(allow_small ? 5 : 4);
    case (kind)
      0: o = 0;
      1: o = rng.range(3, 11);
      2: o = rng.range(12, 19);
      3: o = rng.range(20, 200);
      default: o = rng.range(1, 2);
    endcase
    if (o == 0 || res < 4) begin
      o = 0;
      g = 0;
      return;
    end
    k    = (o >= 20) ? o + 11 : (o >= 12) ? o + 6 : o;
    low  = (o >= 12) ? k + 1 : o;
    high = res * qm;
    if (high > 8192) high = 8192;
    if (high < low + qm) begin
      o = 0;
      g = 0;
      return;
    end
    g = qm * ((rng.range(low, high) + qm - 1) / qm);
    if (g > high) g -= qm;
  endtask

  function automatic bit [13:0] random_dmrs();
    bit [13:0] masks[8] = '{14'h0004, 14'h0804, 14'h0808, 14'h0404, 14'h0924, 14'h0081, 14'h000c, 14'h1010};
    return masks[rng.below(8)];
  endfunction

  function automatic int data_symbol_count(bit [13:0] mask);
    int n;
    n = 0;
    for (int l = 0; l < 14; l++) n += !mask[l];
    return n;
  endfunction

  task automatic test_random();
    slot_cfg_t cfg;
    uci_model  legality;
    int        res;
    int        made;
    int        tries;
    legality = new();
    west_gap_percent    = 15;
    ldpc_ready_percent  = 75;
    polar_ready_percent = 75;
    made  = 0;
    tries = 0;
    while (made < 14 && tries < 2000) begin
      tries++;
      cfg.qm        = 2 * rng.range(1, 4);
      cfg.prbs      = rng.range(1, 30);
      cfg.dmrs_mask = random_dmrs();
      cfg.c_init    = random_c_init();
      res           = 12 * cfg.prbs * data_symbol_count(cfg.dmrs_mask);
      cfg.blocks    = rng.range(1, 8);
      random_field(cfg.qm, res / 4, 1, cfg.o_ack, cfg.g_ack);
      cfg.g_ack_rvd = (cfg.o_ack <= 2 && cfg.g_ack > 0) ? cfg.g_ack + cfg.qm * rng.range(0, 8) : 0;
      random_field(cfg.qm, res / 4, 0, cfg.o_csi1, cfg.g_csi1);
      cfg.o_csi2 = 0;
      cfg.g_csi2 = 0;
      if (cfg.o_csi1 > 0) random_field(cfg.qm, res / 4, 0, cfg.o_csi2, cfg.g_csi2);
      if (!legality.legal(cfg)) continue;
      note($sformatf("random_%0d: %s", made, cfg_text(cfg)));
      void'(add_legal($sformatf("random_%0d", made), cfg, rng.percent(30) ? AMPLITUDE_FULL : AMPLITUDE_SMALL));
      made++;
    end
    if (made < 14) error($sformatf("only %0d legal random configurations in %0d draws", made, tries));
    drain();
  endtask

  // ==========================================================================
  // slot: one configuration from plusargs, to repeat a failing case
  // ==========================================================================

  task automatic test_slot();
    slot_cfg_t cfg;
    int        count;
    int        amplitude;
    cfg = small_slot(random_c_init());
    void'($value$plusargs("qm=%d", cfg.qm));
    void'($value$plusargs("prbs=%d", cfg.prbs));
    void'($value$plusargs("dmrs=%h", cfg.dmrs_mask));
    void'($value$plusargs("c_init=%h", cfg.c_init));
    void'($value$plusargs("blocks=%d", cfg.blocks));
    void'($value$plusargs("o_ack=%d", cfg.o_ack));
    void'($value$plusargs("g_ack=%d", cfg.g_ack));
    void'($value$plusargs("g_ack_rvd=%d", cfg.g_ack_rvd));
    void'($value$plusargs("o_csi1=%d", cfg.o_csi1));
    void'($value$plusargs("g_csi1=%d", cfg.g_csi1));
    void'($value$plusargs("o_csi2=%d", cfg.o_csi2));
    void'($value$plusargs("g_csi2=%d", cfg.g_csi2));
    if (!$value$plusargs("slots=%d", count)) count = 1;
    if (!$value$plusargs("amplitude=%d", amplitude)) amplitude = AMPLITUDE_SMALL;
    note($sformatf("slot: %s", cfg_text(cfg)));
    for (int i = 0; i < count; i++) void'(add_legal($sformatf("slot_%0d", i), cfg, amplitude));
    drain();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  task automatic run_test();
    case (test_name)
      "smoke":        test_smoke();
      "modulation":   test_modulation();
      "small_ack":    test_small_ack();
      "fields":       test_fields();
      "backpressure": test_backpressure();
      "illegal":      test_illegal();
      "reset_dmp":    test_reset(RESET_DMP);
      "reset_dec":    test_reset(RESET_DEC);
      "reset_core":   test_reset(RESET_CORE);
      "reset_dec_polar": test_reset_dec_polar();
      "reset_release":   test_reset_release();
      "back_to_back": test_back_to_back();
      "workload":     test_workload();
      "random":       test_random();
      "slot":         test_slot();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
  endtask
