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
    rst_core_n = 1'b0;
    rst_dmp_n  = 1'b0;
    rst_dec_n  = 1'b0;
    #(50ns);
    scan_mode = 1'b1;
    note("scan_mode raised under reset");
    repeat (16) @(negedge scan_clk);
    classify_at_release(RESET_CORE);
    rst_core_n = 1'b1;
    rst_dmp_n  = 1'b1;
    rst_dec_n  = 1'b1;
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
    if (resets_done < 3) error("fewer resets than planned");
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
      "back_to_back": test_back_to_back();
      "workload":     test_workload();
      "random":       test_random();
      "slot":         test_slot();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
  endtask
