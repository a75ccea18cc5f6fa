// ----------------------------------------------------------------------------
// slot_config.sv : configuration capture, checks and slot derivation
// ----------------------------------------------------------------------------
module slot_config
  import uci_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // input FIFO
  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_config,
  input  logic [127:0]        in_data,
  input  logic                receive_abort,

  // descrambler
  output logic                llr_valid,
  input  logic                llr_ready,
  output logic [127:0]        llr_data,
  output logic                slot_begin,
  output write_params_t       write_params,
  output logic                slot_cut,

  // walkers
  output logic [1:0]          entry_valid,
  output logic [1:0]          entry_cut,
  output slot_params_t [1:0]  entry_params,
  output logic                write_entry,
  output logic                writing,
  input  logic [1:0]          entry_release
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    WAIT_FIRST,
    WAIT_SECOND,
    BASIC,
    RESIDUE,
    WALK,
    STEPS,
    SMALL_STEP,
    RECIPROCAL,
    POLAR,
    CHECK,
    FORWARD,
    DROP
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Captured configuration
  // --------------------------------------------------------------------------
  logic [1:0]  modulation;
  logic [5:0]  prbs;
  logic [13:0] dmrs_mask;
  logic [30:0] c_init;
  logic [3:0]  blocks;
  logic [10:0] o_ack;
  logic [15:0] g_ack;
  logic [15:0] g_reserved;
  logic [10:0] o_csi1;
  logic [15:0] g_csi1;
  logic [10:0] o_csi2;
  logic [15:0] g_csi2;

  logic        beat_first;
  logic        beat_second;
  logic        take;

  assign take        = in_valid && in_ready;
  assign beat_first  = in_config && (in_data[1:0] == 2'd0);
  assign beat_second = in_config && (in_data[1:0] == 2'd1);

  logic        alloc_entry;
  logic        entry_free;

  // Early start: a slot without a 1-2 bit HARQ-ACK needs nothing beyond its
  // first beat for writing, so it begins with that beat, straight from the
  // input, and its LLR beats are forwarded while the rest is derived. A check
  // that fails later cuts the slot. The descrambler reads the write
  // parameters only at slot_begin and as it takes a beat, so they may change
  // once the slot before has no beat left.
  logic        early;
  logic        early_full;
  logic        early_armed;
  logic        early_capture;
  logic        early_begin;
  logic        late_fault;
  logic        forwarding;
  logic [3:0]  first_qm;
  logic [5:0]  first_prbs;
  logic [13:0] first_dmrs_mask;
  logic [10:0] first_o_ack;
  logic [12:0] first_symbol_llrs;
  logic [8:0]  first_symbol_beats;
  logic        first_plain;
  write_params_t held_params;

  assign entry_free = !entry_valid[alloc_entry];

  // --------------------------------------------------------------------------
  // Derived basics
  // --------------------------------------------------------------------------
  logic [3:0]  qm;
  logic [9:0]  subcarriers;
  logic [3:0]  data_symbols;
  logic [3:0]  first_ack_symbol;
  logic        ack_symbol_found;
  logic [8:0]  symbol_beats;
  logic [11:0] slot_beats;
  logic        ack_big;
  logic        ack_small_present;
  logic        legal;

  logic [12:0] symbol_llrs;
  logic [16:0] slot_llrs;

  assign symbol_llrs = 13'(subcarriers) * 13'(qm);
  assign slot_llrs   = 17'(symbol_llrs) * 17'(data_symbols);

  // g / qm and whether qm divides g, with one constant multiply for 6: the
  // half of a multiple of 3 times the inverse of 3 modulo 2^15 is its third
  function automatic logic [15:0] qm_split(logic [15:0] g, logic [1:0] code);
    logic [14:0] half;
    logic [14:0] third;
    half = g[15:1];
    third = half * 15'd10923;
    case (code)
      2'd0:    qm_split = {!g[0], half};
      2'd1:    qm_split = {g[1:0] == 2'd0, 15'(g[15:2])};
      2'd2:    qm_split = {!g[0] && (third <= 15'd10922), third};
      default: qm_split = {g[2:0] == 3'd0, 15'(g[15:3])};
    endcase
  endfunction

  function automatic logic [3:0] ceil_log2(logic [13:0] value);
    logic [13:0] below;
    ceil_log2 = 4'd0;
    below = value - 14'd1;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (below[bit_index]) begin
        ceil_log2 = 4'(bit_index + 1);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Allocation walk
  // --------------------------------------------------------------------------
  // Three stages over the symbols: ACK region, then small ACK and CSI part 1,
  // then CSI part 2, so each stage sees the counts of the one before.
  localparam int CLASSES = 4;
  localparam int REGION  = 0;
  localparam int SMALL   = 1;
  localparam int PART1   = 2;
  localparam int PART2   = 3;

  logic [CLASSES-1:0][14:0] remaining;
  logic [CLASSES-1:0]       class_present;
  logic [CLASSES-1:0][3:0]  class_last;
  logic [CLASSES-1:0][9:0]  class_members;
  logic [CLASSES-1:0][9:0]  class_avail;
  logic [CLASSES-1:0][9:0]  class_spacing;
  logic [CLASSES-1:0][14:0] class_half;
  logic [CLASSES-1:0][3:0]  class_middle;
  logic [CLASSES-1:0]       middle_found;

  logic [4:0]  walk_symbol;
  logic [1:0]  residue_class;
  logic        stage_b_valid;
  logic [3:0]  stage_b_symbol;
  logic [9:0]  stage_b_region;
  logic        stage_c_valid;
  logic [3:0]  stage_c_symbol;
  logic [9:0]  stage_c_ack;
  logic [9:0]  stage_c_part1;

  logic [3:0]  stage_a_symbol;
  logic        stage_a_valid;
  logic        stage_a_data;
  logic [9:0]  stage_a_count;
  logic        stage_b_data;
  logic [9:0]  stage_b_small;
  logic [9:0]  stage_b_avail1;
  logic [9:0]  stage_b_part1;
  logic        stage_c_data;
  logic [9:0]  stage_c_avail2;
  logic [9:0]  stage_c_part2;

  // take what is left, at most what the symbol offers
  function automatic logic [9:0] allot(logic [14:0] left, logic [9:0] avail);
    if (left >= 15'(avail)) begin
      allot = avail;
    end else begin
      allot = left[9:0];
    end
  endfunction

  assign stage_a_symbol = walk_symbol[3:0];
  assign stage_a_valid  = (state == WALK) && (walk_symbol < 5'd14);
  assign stage_a_data   = stage_a_valid && !dmrs_mask[stage_a_symbol];
  assign stage_a_count  = (stage_a_data && class_present[REGION] && (stage_a_symbol >= first_ack_symbol))
                          ? allot(remaining[REGION], subcarriers) : 10'd0;

  assign stage_b_data   = stage_b_valid && !dmrs_mask[stage_b_symbol];
  assign stage_b_small  = class_present[SMALL] ? allot(remaining[SMALL], stage_b_region) : 10'd0;
  assign stage_b_avail1 = stage_b_data ? (subcarriers - stage_b_region) : 10'd0;
  assign stage_b_part1  = class_present[PART1] ? allot(remaining[PART1], stage_b_avail1) : 10'd0;

  assign stage_c_data   = stage_c_valid && !dmrs_mask[stage_c_symbol];
  assign stage_c_avail2 = stage_c_data ? (subcarriers - stage_c_ack - stage_c_part1) : 10'd0;
  assign stage_c_part2  = class_present[PART2] ? allot(remaining[PART2], stage_c_avail2) : 10'd0;

  // --------------------------------------------------------------------------
  // Dividers
  // --------------------------------------------------------------------------
  logic                    steps_start;
  logic [CLASSES-1:0]      step_busy;
  logic [CLASSES-1:0][9:0] step_quotient;
  logic                    blocks_busy;
  logic [13:0]             blocks_quotient;
  logic [3:0]              blocks_remainder;
  logic [13:0]             data_res;
  logic                    recip_start;
  logic [1:0]              recip_busy;
  logic [1:0][10:0]        recip_quotient;
  logic [1:0][9:0]         recip_divisor;

  for (genvar c = 0; c < CLASSES; c++) begin : g_step
    logic [9:0] unused_remainder;
    slot_divider #(.DIVIDEND_WIDTH(10), .DIVISOR_WIDTH(10)) u_divider (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (steps_start),
      .dividend  (class_avail[c]),
      .divisor   ((class_members[c] == 10'd0) ? 10'd1 : class_members[c]),
      .busy      (step_busy[c]),
      .quotient  (step_quotient[c]),
      .remainder (unused_remainder)
    );
  end

  slot_divider #(.DIVIDEND_WIDTH(14), .DIVISOR_WIDTH(4)) u_blocks (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (steps_start),
    .dividend  (data_res),
    .divisor   ((blocks == 4'd0) ? 4'd1 : blocks),
    .busy      (blocks_busy),
    .quotient  (blocks_quotient),
    .remainder (blocks_remainder)
  );

  assign recip_divisor[0] = class_spacing[REGION] - 10'd1;
  assign recip_divisor[1] = class_spacing[PART1] - 10'd1;

  for (genvar c = 0; c < 2; c++) begin : g_recip
    logic [9:0] unused_remainder;
    slot_divider #(.DIVIDEND_WIDTH(11), .DIVISOR_WIDTH(10)) u_divider (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (recip_start),
      .dividend  (11'd1024),
      .divisor   ((recip_divisor[c] == 10'd0) ? 10'd1 : recip_divisor[c]),
      .busy      (recip_busy[c]),
      .quotient  (recip_quotient[c]),
      .remainder (unused_remainder)
    );
  end

  // --------------------------------------------------------------------------
  // Polar parameters per field
  // --------------------------------------------------------------------------
  logic [2:0][10:0] field_payload;
  logic [2:0][15:0] field_coded;
  logic [2:0]       field_two;
  logic [2:0][15:0] field_e;
  logic [2:0][10:0] field_k;
  logic [2:0]       field_polar;
  logic [2:0][7:0]  triangle;
  logic [3:0]       triangle_bit;
  logic [2:0]       field_fault;
  uci_field_t [2:0] field_info;

  assign field_payload[0] = o_ack;
  assign field_payload[1] = o_csi1;
  assign field_payload[2] = o_csi2;
  assign field_coded[0]   = g_ack;
  assign field_coded[1]   = g_csi1;
  assign field_coded[2]   = g_csi2;

  for (genvar f = 0; f < 3; f++) begin : g_field
    logic [10:0] segment_payload;
    logic [3:0]  crc_length;
    logic [7:0]  candidate;
    logic [15:0] candidate_area;
    logic [3:0]  log_e;
    logic [3:0]  log_k;
    logic [3:0]  n1;
    logic [3:0]  n2;
    logic [3:0]  n_min;
    logic [3:0]  n_log2;
    logic [10:0] n_length;
    logic [17:0] e_times8;
    logic [17:0] e_times9;
    logic [17:0] e_times7;
    logic [17:0] k_times16;
    logic [17:0] short_limit;

    // Registered in two steps from the captured configuration, which stays
    // put for the many cycles before these are used.
    logic        polar_next;
    logic        two_next;

    assign polar_next      = (field_payload[f] >= 11'd12);
    assign two_next        = polar_next && (((field_payload[f] >= 11'd360) && (field_coded[f] >= 16'd1088))
                                            || (field_payload[f] >= 11'd1013));
    assign crc_length      = (field_payload[f] >= 11'd20) ? 4'd11 : 4'd6;
    assign segment_payload = two_next ? ((field_payload[f] + 11'd1) >> 1) : field_payload[f];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_polar[f] <= 1'b0;
        field_two[f] <= 1'b0;
        field_k[f] <= 11'd0;
        field_e[f] <= 16'd0;
      end else begin
        field_polar[f] <= polar_next;
        field_two[f] <= two_next;
        field_k[f] <= polar_next ? (segment_payload + 11'(crc_length)) : field_payload[f];
        field_e[f] <= two_next ? {1'b0, field_coded[f][15:1]} : field_coded[f];
      end
    end

    // triangle: largest candidate with area below e, plus one
    assign candidate      = triangle[f] | (8'd1 << triangle_bit);
    assign candidate_area = 16'((17'(candidate) * 17'(candidate + 8'd1)) >> 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        triangle[f] <= 8'd0;
      end else if (state == RESIDUE) begin
        triangle[f] <= 8'd0;
      end else if ((state == STEPS) && !triangle_bit[3]) begin
        if (candidate_area < field_e[f]) begin
          triangle[f] <= candidate;
        end
      end
    end

    logic [3:0]  log_e_next;
    logic        short_ok;
    logic        rate_ok;
    logic        punct_ok;

    assign log_e_next = ceil_log2(field_e[f][13:0]);
    assign e_times8   = 18'(field_e[f]) << 3;
    assign e_times9   = (18'(field_e[f]) << 3) + 18'(field_e[f]);
    assign e_times7   = (18'(field_e[f]) << 3) - 18'(field_e[f]);
    assign k_times16  = 18'(field_k[f]) << 4;
    assign short_limit = 18'd9 << (log_e_next - 4'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        log_e <= 4'd0;
        log_k <= 4'd0;
        short_ok <= 1'b0;
        rate_ok <= 1'b0;
        punct_ok <= 1'b0;
      end else begin
        log_e <= log_e_next;
        log_k <= ceil_log2(14'(field_k[f]));
        short_ok <= (e_times8 <= short_limit);
        rate_ok <= (k_times16 < e_times9);
        punct_ok <= (k_times16 <= e_times7);
      end
    end

    assign n1          = (short_ok && rate_ok) ? (log_e - 4'd1) : log_e;
    assign n2          = log_k + 4'd3;
    assign n_min       = (n1 < n2) ? n1 : n2;
    assign n_log2      = (n_min > 4'd10) ? 4'd10 : ((n_min < 4'd5) ? 4'd5 : n_min);
    assign n_length    = 11'd1 << n_log2;

    assign field_fault[f] = field_polar[f]
                            && ((field_e[f] > 16'd8192) || (field_e[f] <= 16'(field_k[f])));

    always_comb begin
      field_info[f].present = (field_payload[f] != 11'd0);
      field_info[f].two_segments = field_two[f];
      field_info[f].middle = class_middle[(f == 0) ? REGION : (f + 1)];
      field_info[f].e = field_e[f];
      field_info[f].k = field_k[f];
      field_info[f].t = triangle[f] + 8'd1;
      if (field_polar[f]) begin
        field_info[f].n_log2 = n_log2;
        field_info[f].n = n_length;
        if (field_e[f] >= 16'(n_length)) begin
          field_info[f].kind = KIND_REPETITION;
        end else if (punct_ok) begin
          field_info[f].kind = KIND_PUNCTURING;
        end else begin
          field_info[f].kind = KIND_SHORTENING;
        end
      end else if (field_payload[f] >= 11'd3) begin
        field_info[f].n_log2 = 4'd5;
        field_info[f].n = 11'd32;
        field_info[f].kind = KIND_REED_MULLER;
      end else if (field_payload[f] == 11'd2) begin
        field_info[f].n_log2 = 4'd0;
        field_info[f].n = 11'(qm) * 11'd3;
        field_info[f].kind = KIND_TWO_BITS;
      end else begin
        field_info[f].n_log2 = 4'd0;
        field_info[f].n = 11'(qm);
        field_info[f].kind = KIND_ONE_BIT;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic [11:0] beat_count;
  logic        cut_now;

  assign cut_now = ((state == FORWARD) && ((in_valid && beat_first) || receive_abort))
                   || (early && receive_abort) || late_fault;

  // first beat fields, straight from the input
  assign first_qm           = {in_data[3:2], 1'b0} + 4'd2;
  assign first_prbs         = in_data[9:4];
  assign first_dmrs_mask    = in_data[23:10];
  assign first_o_ack        = in_data[69:59];
  assign first_symbol_llrs  = 13'(first_prbs) * 13'd12 * 13'(first_qm);
  assign first_symbol_beats = 9'((first_symbol_llrs + 13'd15) >> 4);
  assign first_plain        = !((first_o_ack != 11'd0) && (first_o_ack <= 11'd2))
                              && (first_prbs != 6'd0) && (first_prbs <= 6'd51)
                              && (first_dmrs_mask != 14'd0) && (first_dmrs_mask != 14'h3fff)
                              && (in_data[58:55] != 4'd0);
  assign early_capture      = take && beat_first && ((state == WAIT_FIRST) || (state == WAIT_SECOND))
                              && first_plain && !receive_abort;
  assign early_begin        = early_capture;
  assign late_fault         = (state == CHECK) && early && !legal && !receive_abort;
  assign forwarding         = (state == FORWARD) || (early && !early_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early <= 1'b0;
      early_full <= 1'b0;
      early_armed <= 1'b0;
    end else begin
      if (take && beat_first) begin
        early_armed <= early_capture;
      end else if (state != WAIT_SECOND) begin
        early_armed <= 1'b0;
      end
      if ((state == WAIT_SECOND) && take && beat_second && early_armed && !receive_abort) begin
        early <= 1'b1;
        early_full <= 1'b0;
      end else if ((state == CHECK) || receive_abort) begin
        early <= 1'b0;
      end
      if (early && take && !in_config && (beat_count == slot_beats - 12'd1)) begin
        early_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_FIRST;
    end else begin
      case (state)
        WAIT_FIRST: begin
          if (receive_abort) begin
            state <= DROP;
          end else if (take && beat_first) begin
            state <= WAIT_SECOND;
          end
        end
        WAIT_SECOND: begin
          if (receive_abort) begin
            state <= DROP;
          end else if (take && beat_second) begin
            state <= BASIC;
          end else if (take && !in_config) begin
            state <= DROP;
          end
        end
        BASIC: begin
          state <= receive_abort ? DROP : RESIDUE;
        end
        RESIDUE: begin
          if (receive_abort) begin
            state <= DROP;
          end else if (residue_class == 2'd3) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (receive_abort) begin
            state <= DROP;
          end else if (walk_symbol == 5'd16) begin
            state <= STEPS;
          end
        end
        STEPS: begin
          if (receive_abort) begin
            state <= DROP;
          end else if (!steps_start && (step_busy == '0) && !blocks_busy && triangle_bit[3]) begin
            state <= SMALL_STEP;
          end
        end
        SMALL_STEP: begin
          state <= receive_abort ? DROP : RECIPROCAL;
        end
        RECIPROCAL: begin
          if (receive_abort) begin
            state <= DROP;
          end else if (!recip_start && (recip_busy == '0)) begin
            state <= POLAR;
          end
        end
        POLAR: begin
          state <= receive_abort ? DROP : CHECK;
        end
        CHECK: begin
          if (receive_abort || !legal) begin
            state <= DROP;
          end else if (early && early_full) begin
            state <= WAIT_FIRST;
          end else begin
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (cut_now) begin
            state <= receive_abort ? DROP : WAIT_FIRST;
          end else if (take && !in_config && (beat_count == slot_beats - 12'd1)) begin
            state <= WAIT_FIRST;
          end
        end
        default: begin
          if (in_valid && beat_first && !receive_abort) begin
            state <= WAIT_FIRST;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Input handshake
  // --------------------------------------------------------------------------
  // A first beat that arrives mid-slot is left in the FIFO, so the next state
  // takes it once the cut slot is closed.
  // While a slot started early is still being derived, a first beat waits,
  // so only FORWARD ever cuts a slot on the input.
  always_comb begin
    case (state)
      WAIT_FIRST:  in_ready = entry_free || !beat_first || receive_abort;
      WAIT_SECOND: in_ready = 1'b1;
      FORWARD:     in_ready = in_config ? !beat_first : llr_ready;
      DROP:        in_ready = !(beat_first && !receive_abort);
      default:     in_ready = forwarding && (in_config ? !beat_first : llr_ready);
    endcase
  end

  assign llr_valid = forwarding && in_valid && !in_config && !receive_abort;
  assign llr_data  = in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 12'd0;
    end else if (!forwarding && !early) begin
      beat_count <= 12'd0;
    end else if (take && !in_config) begin
      beat_count <= beat_count + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modulation <= 2'd0;
      prbs <= 6'd0;
      dmrs_mask <= 14'd0;
      c_init <= 31'd0;
      blocks <= 4'd0;
      o_ack <= 11'd0;
      g_ack <= 16'd0;
      g_reserved <= 16'd0;
      o_csi1 <= 11'd0;
      g_csi1 <= 16'd0;
      o_csi2 <= 11'd0;
      g_csi2 <= 16'd0;
    end else if (take && beat_first && ((state == WAIT_FIRST) || (state == WAIT_SECOND))) begin
      modulation <= in_data[3:2];
      prbs <= in_data[9:4];
      dmrs_mask <= in_data[23:10];
      c_init <= in_data[54:24];
      blocks <= in_data[58:55];
      o_ack <= in_data[69:59];
      g_ack <= in_data[85:70];
      g_reserved <= in_data[101:86];
    end else if (take && beat_second && (state == WAIT_SECOND)) begin
      o_csi1 <= in_data[12:2];
      g_csi1 <= in_data[28:13];
      o_csi2 <= in_data[39:29];
      g_csi2 <= in_data[55:40];
    end
  end

  // --------------------------------------------------------------------------
  // Basics and checks
  // --------------------------------------------------------------------------
  logic        basic_fault;
  logic [3:0]  first_dmrs;
  logic        first_dmrs_found;

  always_comb begin
    first_dmrs = 4'd0;
    first_dmrs_found = 1'b0;
    for (int l = 13; l >= 0; l--) begin
      if (dmrs_mask[l]) begin
        first_dmrs = 4'(l);
        first_dmrs_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm <= 4'd2;
      subcarriers <= 10'd0;
      data_symbols <= 4'd0;
      first_ack_symbol <= 4'd0;
      ack_symbol_found <= 1'b0;
      ack_big <= 1'b0;
      ack_small_present <= 1'b0;
    end else if (state == BASIC) begin
      qm <= {modulation, 1'b0} + 4'd2;
      subcarriers <= 10'(prbs) * 10'd12;
      data_symbols <= 4'(14 - $countones(dmrs_mask));
      ack_big <= (o_ack > 11'd2);
      ack_small_present <= (o_ack != 11'd0) && (o_ack <= 11'd2);
      ack_symbol_found <= 1'b0;
      for (int l = 13; l >= 0; l--) begin
        if (first_dmrs_found && (4'(l) > first_dmrs) && !dmrs_mask[l]) begin
          first_ack_symbol <= 4'(l);
          ack_symbol_found <= 1'b1;
        end
      end
    end
  end

  // symbol_beats from the registered basics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_beats <= 9'd0;
      slot_beats <= 12'd0;
    end else if (state == RESIDUE) begin
      symbol_beats <= 9'((symbol_llrs + 13'd15) >> 4);
      slot_beats <= 12'(9'((symbol_llrs + 13'd15) >> 4) * 12'(data_symbols));
    end
  end

  assign basic_fault = (prbs == 6'd0) || (prbs > 6'd51)
                       || !first_dmrs_found
                       || (blocks == 4'd0)
                       || (o_ack > 11'd1706) || (o_csi1 > 11'd1706) || (o_csi2 > 11'd1706)
                       || ((o_csi1 != 11'd0) && (o_csi1 < 11'd3))
                       || ((o_csi2 != 11'd0) && (o_csi2 < 11'd3))
                       || ((o_csi2 != 11'd0) && (o_csi1 == 11'd0))
                       || ((o_ack == 11'd0) != (g_ack == 16'd0))
                       || ((o_csi1 == 11'd0) != (g_csi1 == 16'd0))
                       || ((o_csi2 == 11'd0) != (g_csi2 == 16'd0))
                       || ((o_ack != 11'd0) && (o_ack <= 11'd2) && (g_ack > g_reserved));

  // --------------------------------------------------------------------------
  // Residues, walk and legality
  // --------------------------------------------------------------------------
  logic [15:0] residue_bits;

  always_comb begin
    case (residue_class)
      2'd0:    residue_bits = ack_big ? g_ack : g_reserved;
      2'd1:    residue_bits = ack_small_present ? g_ack : 16'd0;
      2'd2:    residue_bits = g_csi1;
      default: residue_bits = g_csi2;
    endcase
  end

  logic [15:0] residue_split;

  assign residue_split = qm_split(residue_bits, modulation);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      legal <= 1'b0;
      data_res <= 14'd0;
      residue_class <= 2'd0;
      walk_symbol <= 5'd0;
      remaining <= '0;
      class_present <= '0;
      class_last <= '0;
      class_members <= '0;
      class_avail <= '0;
      stage_b_valid <= 1'b0;
      stage_b_symbol <= 4'd0;
      stage_b_region <= 10'd0;
      stage_c_valid <= 1'b0;
      stage_c_symbol <= 4'd0;
      stage_c_ack <= 10'd0;
      stage_c_part1 <= 10'd0;
    end else begin
      case (state)
        BASIC: begin
          legal <= !basic_fault;
          residue_class <= 2'd0;
          walk_symbol <= 5'd0;
          class_present <= '0;
          class_members <= '0;
          class_avail <= '0;
          class_last <= '0;
        end
        RESIDUE: begin
          remaining[residue_class] <= residue_split[14:0];
          class_present[residue_class] <= (residue_bits != 16'd0);
          residue_class <= residue_class + 2'd1;
          legal <= legal && residue_split[15];
          if (residue_class == 2'd0) begin
            legal <= legal && residue_split[15] && ack_symbol_found && (slot_llrs <= 17'd58752);
          end
          // data REs are all REs less those of HARQ-ACK over 2 bits and CSI
          if (residue_class == 2'd0) begin
            data_res <= 14'(17'(subcarriers) * 17'(data_symbols) - (ack_big ? 17'(residue_split[14:0]) : 17'd0));
          end else if (residue_class != 2'd1) begin
            data_res <= data_res - 14'(residue_split[14:0]);
          end
        end
        WALK: begin
          walk_symbol <= walk_symbol + 5'd1;
          stage_b_valid <= stage_a_valid;
          stage_b_symbol <= stage_a_symbol;
          stage_b_region <= stage_a_count;
          stage_c_valid <= stage_b_valid;
          stage_c_symbol <= stage_b_symbol;
          stage_c_ack <= ack_big ? stage_b_region : 10'd0;
          stage_c_part1 <= stage_b_part1;
          if (stage_a_count != 10'd0) begin
            remaining[REGION] <= remaining[REGION] - 15'(stage_a_count);
            class_last[REGION] <= stage_a_symbol;
            class_members[REGION] <= stage_a_count;
            class_avail[REGION] <= subcarriers;
          end
          if (stage_b_small != 10'd0) begin
            remaining[SMALL] <= remaining[SMALL] - 15'(stage_b_small);
            class_last[SMALL] <= stage_b_symbol;
            class_members[SMALL] <= stage_b_small;
            class_avail[SMALL] <= stage_b_region;
          end
          if (stage_b_part1 != 10'd0) begin
            remaining[PART1] <= remaining[PART1] - 15'(stage_b_part1);
            class_last[PART1] <= stage_b_symbol;
            class_members[PART1] <= stage_b_part1;
            class_avail[PART1] <= stage_b_avail1;
          end
          if (stage_c_part2 != 10'd0) begin
            remaining[PART2] <= remaining[PART2] - 15'(stage_c_part2);
            class_last[PART2] <= stage_c_symbol;
            class_members[PART2] <= stage_c_part2;
            class_avail[PART2] <= stage_c_avail2;
          end
          if (walk_symbol == 5'd16) begin
            legal <= legal && (remaining == '0);
          end
        end
        STEPS: begin
          if (!steps_start && (step_busy == '0) && !blocks_busy && triangle_bit[3]) begin
            legal <= legal && (data_res >= 14'(blocks)) && (field_fault == 3'd0)
                     && (!(o_ack >= 11'd3 && o_ack <= 11'd11) || (g_ack >= 16'(o_ack)))
                     && (!(o_csi1 >= 11'd3 && o_csi1 <= 11'd11) || (g_csi1 >= 16'(o_csi1)))
                     && (!(o_csi2 >= 11'd3 && o_csi2 <= 11'd11) || (g_csi2 >= 16'(o_csi2)));
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // End of the first segment
  // --------------------------------------------------------------------------
  // The first segment of a two-segment field holds ceil(R/2) of its R REs, so
  // it is complete with the symbol after which at most floor(R/2) remain. The
  // check runs a cycle behind the walk on the registered counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_half <= '0;
      class_middle <= '0;
      middle_found <= '0;
    end else begin
      if (state == BASIC) begin
        middle_found <= '0;
      end
      if (state == RESIDUE) begin
        class_half[residue_class] <= 15'(residue_split[14:1]);
      end
      for (int c = 0; c < CLASSES; c++) begin
        if ((state != BASIC) && (state != RESIDUE) && class_present[c] && !middle_found[c]
            && (remaining[c] <= class_half[c])) begin
          class_middle[c] <= class_last[c];
          middle_found[c] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step division, reciprocals, triangle search
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_start <= 1'b0;
      recip_start <= 1'b0;
      triangle_bit <= 4'd0;
      class_spacing <= '0;
    end else begin
      steps_start <= (state == WALK) && (walk_symbol == 5'd16);
      recip_start <= (state == SMALL_STEP);
      if (state == RESIDUE) begin
        triangle_bit <= 4'd7;
      end else if ((state == STEPS) && !triangle_bit[3]) begin
        triangle_bit <= triangle_bit - 4'd1;
      end
      if ((state == STEPS) && !steps_start && (step_busy == '0)) begin
        for (int c = 0; c < CLASSES; c++) begin
          class_spacing[c] <= class_present[c] ? step_quotient[c] : 10'd1;
        end
      end else if (state == SMALL_STEP) begin
        if (class_last[SMALL] == class_last[REGION]) begin
          class_spacing[SMALL] <= 10'(class_spacing[SMALL] * class_spacing[REGION]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_cut[e] <= 1'b0;
      end else if ((state == CHECK) && legal && !receive_abort && (alloc_entry == 1'(e))) begin
        entry_valid[e] <= 1'b1;
        entry_cut[e] <= 1'b0;
      end else if (entry_release[e]) begin
        entry_valid[e] <= 1'b0;
        entry_cut[e] <= 1'b0;
      end else if (cut_now && (state == FORWARD) && (write_entry == 1'(e))) begin
        entry_cut[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == POLAR) begin
      entry_params[alloc_entry].qm <= qm;
      entry_params[alloc_entry].subcarriers <= subcarriers;
      entry_params[alloc_entry].dmrs_mask <= dmrs_mask;
      entry_params[alloc_entry].symbol_beats <= symbol_beats;
      entry_params[alloc_entry].first_ack_symbol <= first_ack_symbol;
      entry_params[alloc_entry].ack_big <= ack_big;
      entry_params[alloc_entry].ack_small <= ack_small_present ? o_ack[1:0] : 2'd0;
      entry_params[alloc_entry].blocks <= blocks;
      entry_params[alloc_entry].block_res <= blocks_quotient[12:0];
      entry_params[alloc_entry].block_extra <= blocks_remainder;
      entry_params[alloc_entry].ack <= field_info[0];
      entry_params[alloc_entry].part1 <= field_info[1];
      entry_params[alloc_entry].part2 <= field_info[2];
      entry_params[alloc_entry].ack_region <= '{present: class_present[REGION], last: class_last[REGION],
                                                step: class_spacing[REGION], count: class_members[REGION],
                                                recip: recip_quotient[0][9:0]};
      entry_params[alloc_entry].small_ack <= '{present: class_present[SMALL], last: class_last[SMALL],
                                           step: class_spacing[SMALL], count: class_members[SMALL],
                                           recip: 10'd0};
      entry_params[alloc_entry].csi1 <= '{present: class_present[PART1], last: class_last[PART1],
                                          step: class_spacing[PART1], count: class_members[PART1],
                                          recip: recip_quotient[1][9:0]};
      entry_params[alloc_entry].csi2 <= '{present: class_present[PART2], last: class_last[PART2],
                                          step: class_spacing[PART2], count: class_members[PART2],
                                          recip: 10'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Slot begin and write parameters
  // --------------------------------------------------------------------------
  logic       begin_now;
  logic [3:0] small_last;
  logic [9:0] small_step;
  logic [9:0] small_count;
  logic [9:0] write_subcarriers;
  logic [3:0] write_first_ack;

  assign begin_now  = ((state == CHECK) && legal && !receive_abort && !early) || early_begin;
  assign slot_begin = begin_now;
  assign slot_cut   = cut_now;
  assign writing    = forwarding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_entry <= 1'b0;
      write_entry <= 1'b0;
    end else begin
      if (begin_now) begin
        write_entry <= alloc_entry;
      end
      if ((state == CHECK) && legal && !receive_abort) begin
        alloc_entry <= !alloc_entry;
      end
    end
  end

  // Held from slot_begin, so a later first beat cannot disturb the descrambler.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_params.qm <= 4'd2;
      held_params.prbs <= 6'd0;
      held_params.dmrs_mask <= 14'd0;
      held_params.c_init <= 31'd0;
      held_params.symbol_beats <= 9'd0;
      held_params.symbol_half <= 1'b0;
      held_params.ack_small <= 2'd0;
      small_last <= 4'd0;
      small_step <= 10'd1;
      small_count <= 10'd0;
      write_subcarriers <= 10'd0;
      write_first_ack <= 4'd0;
    end else if (early_capture) begin
      held_params.qm <= first_qm;
      held_params.prbs <= first_prbs;
      held_params.dmrs_mask <= first_dmrs_mask;
      held_params.c_init <= in_data[54:24];
      held_params.symbol_beats <= first_symbol_beats;
      held_params.symbol_half <= (first_symbol_llrs[3:0] != 4'd0);
      held_params.ack_small <= 2'd0;
    end else if ((state == POLAR) && !early) begin
      held_params.qm <= qm;
      held_params.prbs <= prbs;
      held_params.dmrs_mask <= dmrs_mask;
      held_params.c_init <= c_init;
      held_params.symbol_beats <= symbol_beats;
      held_params.symbol_half <= (symbol_llrs[3:0] != 4'd0);
      held_params.ack_small <= ack_small_present ? o_ack[1:0] : 2'd0;
      small_last <= class_last[SMALL];
      small_step <= class_spacing[SMALL];
      small_count <= class_members[SMALL];
      write_subcarriers <= subcarriers;
      write_first_ack <= first_ack_symbol;
    end
  end

  // Nothing between the capture above and slot_begin accepts a first beat,
  // so these stay with the slot being written. While a first beat is awaited
  // no beat is taken, and the fields that slot_begin loads come straight from
  // the input, so an early start can begin with its first beat. The rest is
  // read two cycles later, from the capture.
  always_comb begin
    write_params = held_params;
    if ((state == WAIT_FIRST) || (state == WAIT_SECOND)) begin
      write_params.qm = first_qm;
      write_params.dmrs_mask = first_dmrs_mask;
      write_params.c_init = in_data[54:24];
    end
  end

  always_comb begin
    for (int l = 0; l < 14; l++) begin
      held_params.ack_step[l] = 10'd1;
      held_params.ack_count[l] = 10'd0;
      if ((held_params.ack_small != 2'd0) && !held_params.dmrs_mask[l] && (4'(l) >= write_first_ack)) begin
        if (4'(l) == small_last) begin
          held_params.ack_step[l] = small_step;
          held_params.ack_count[l] = small_count;
        end else if (4'(l) < small_last) begin
          held_params.ack_count[l] = write_subcarriers;
        end
      end
    end
  end

endmodule
