// ----------------------------------------------------------------------------
// descrambler.sv : Gold sequence descrambling and UCI placeholder removal
// ----------------------------------------------------------------------------
module descrambler
  import uci_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          llr_valid,
  output logic          llr_ready,
  input  logic [127:0]  llr_data,
  input  logic          slot_begin,
  input  write_params_t write_params,

  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [127:0]  beat_data,
  output logic [3:0]    beat_symbol,
  output logic          beat_symbol_last,
  output logic          beat_slot_last,
  output logic [1:0]    held_beats
);

  // --------------------------------------------------------------------------
  // Sequence constants
  // --------------------------------------------------------------------------
  localparam int GOLD_OFFSET = 1600;

  // x1 after the fixed offset, from 1,0,...,0
  function automatic logic [30:0] x1_offset_state();
    logic [30:0] state;
    state = 31'd1;
    for (int step = 0; step < GOLD_OFFSET; step++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  // row i holds the c_init bits whose sum is x2(1600 + i)
  function automatic logic [30:0][30:0] x2_offset_matrix();
    logic [30:0][30:0] window;
    logic [30:0]       fresh;
    for (int i = 0; i < 31; i++) begin
      window[i] = 31'd1 << i;
    end
    for (int step = 0; step < GOLD_OFFSET; step++) begin
      fresh = window[3] ^ window[2] ^ window[1] ^ window[0];
      window = {fresh, window[30:1]};
    end
    return window;
  endfunction

  localparam logic [30:0]       X1_START = x1_offset_state();
  localparam logic [30:0][30:0] X2_JUMP  = x2_offset_matrix();

  function automatic logic [30:0] x1_advance(logic [30:0] state, int steps);
    logic [30:0] result;
    result = state;
    for (int step = 0; step < steps; step++) begin
      result = {result[3] ^ result[0], result[30:1]};
    end
    return result;
  endfunction

  function automatic logic [30:0] x2_advance(logic [30:0] state, int steps);
    logic [30:0] result;
    result = state;
    for (int step = 0; step < steps; step++) begin
      result = {result[3] ^ result[2] ^ result[1] ^ result[0], result[30:1]};
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // HARQ-ACK step tables
  // --------------------------------------------------------------------------
  // offset is a multiple of step
  function automatic logic step_divides(logic [9:0] step, int offset);
    logic result;
    result = (offset == 0);
    for (int m = 1; m < 8; m++) begin
      if (step == 10'(m) && offset % m == 0) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // multiples of step below span
  function automatic logic [3:0] step_rank(logic [9:0] step, int span);
    logic [3:0] result;
    result = (span > 0) ? 4'd1 : 4'd0;
    for (int m = 1; m < 8; m++) begin
      if (step == 10'(m)) begin
        result = 4'((span + m - 1) / m);
      end
    end
    return result;
  endfunction

  // distance from span up to the next multiple of a step below eight
  function automatic logic [2:0] small_step_gap(logic [2:0] step, logic [3:0] span);
    logic [2:0] result;
    result = 3'd0;
    for (int m = 1; m < 8; m++) begin
      for (int s = 1; s <= 8; s++) begin
        if (step == 3'(m) && span == 4'(s)) begin
          result = 3'(((s + m - 1) / m) * m - s);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] lowest_symbol(logic [13:0] symbols);
    logic [3:0] result;
    result = 4'd0;
    for (int l = 13; l >= 0; l--) begin
      if (symbols[l]) begin
        result = 4'(l);
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] negate_saturated(logic [7:0] value);
    logic [7:0] result;
    result = 8'd0 - value;
    if (value == 8'h80) begin
      result = 8'h7f;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  localparam int RESOURCE_CHOICES[4] = '{2, 3, 4, 8};

  // sequence
  logic [30:0]       x1_state;
  logic [30:0]       x2_state;
  logic [30:0]       x2_start;

  // position in the slot
  logic              qm_two;
  logic              qm_four;
  logic              qm_six;
  logic [1:0]        start_wait;
  logic [3:0]        symbol;
  logic [13:0]       symbols_after;
  logic [8:0]        beats_left;
  logic              symbol_end;
  logic [2:0]        phase;
  logic [2:0]        phase_next;
  logic [3:0]        beat_resources;
  logic [3:0]        resources_first;
  logic [3:0]        resources_next;

  // following data symbol
  logic [3:0]        symbol_lookup;
  logic [3:0]        symbol_following;
  logic [9:0]        step_following;
  logic [9:0]        count_following;

  // HARQ-ACK REs of the current symbol
  logic              ack_step_large;
  logic [2:0]        ack_step_small;
  logic [9:0]        ack_step_less_eight;
  logic [6:0]        ack_left_high;
  logic [2:0]        ack_left_low;
  logic [9:0]        ack_gap;
  logic [7:0]        ack_multiple;
  logic [8:0][3:0]   ack_rank;

  // HARQ-ACK step over one beat
  logic [3:0]        ack_span;
  logic [2:0]        ack_span_rest;
  logic [3:0]        ack_passed;
  logic              ack_borrow;
  logic [6:0]        ack_high_less;
  logic [2:0]        ack_low_less;
  logic [3:0]        ack_far_low;
  logic [6:0]        ack_far_high;
  logic [9:0]        ack_gap_passed;

  // lanes
  logic [7:0]        ack_resource;
  logic [15:0]       sequence_bits;
  logic [15:0][2:0]  lane_offset;
  logic [15:0][2:0]  lane_bit;
  logic [15:0]       lane_flip;
  logic [15:0]       lane_clear;

  // pipeline
  logic              stage_valid;
  logic              stage_enable;
  logic              output_enable;
  logic              accept;
  logic              half_beat;
  logic              load_symbol;
  logic [127:0]      stage_data;
  logic [15:0]       stage_flip;
  logic [15:0]       stage_clear;
  logic [3:0]        stage_symbol;
  logic              stage_symbol_last;
  logic              stage_slot_last;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  assign output_enable = !beat_valid || beat_ready;
  assign stage_enable  = !stage_valid || output_enable;
  assign llr_ready     = stage_enable && (start_wait == 2'd0);
  assign accept        = llr_valid && llr_ready;
  assign half_beat     = symbol_end && write_params.symbol_half;
  assign load_symbol   = start_wait[1] || symbol_end;
  assign held_beats    = {1'b0, stage_valid} + {1'b0, beat_valid};

  // The sequence restarts on slot_begin, so a beat in that cycle would be lost.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(llr_valid && slot_begin))
        else $error("descrambler: LLR beat offered with slot_begin");
    end
  end

  // --------------------------------------------------------------------------
  // Slot start
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_two <= 1'b0;
      qm_four <= 1'b0;
      qm_six <= 1'b0;
    end else if (slot_begin) begin
      qm_two <= (write_params.qm == 4'd2);
      qm_four <= (write_params.qm == 4'd4);
      qm_six <= (write_params.qm == 4'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait <= 2'd0;
    end else begin
      start_wait <= {start_wait[0], slot_begin};
    end
  end

  // --------------------------------------------------------------------------
  // Following data symbol
  // --------------------------------------------------------------------------
  // Looked up a cycle ahead of use: a symbol lasts at least two beats, and a
  // slot waits two cycles after slot_begin before its first beat.
  assign symbol_lookup = lowest_symbol(symbols_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_following <= 4'd0;
      step_following <= 10'd0;
      count_following <= 10'd0;
    end else begin
      symbol_following <= symbol_lookup;
      step_following <= write_params.ack_step[symbol_lookup];
      count_following <= write_params.ack_count[symbol_lookup];
      if (write_params.ack_small == 2'd0) begin
        count_following <= 10'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // REs per beat
  // --------------------------------------------------------------------------
  // beat_resources counts the REs that start before the next beat; at Qm 6
  // it follows the bit offset of lane 0 through 0, 4, 2.
  always_comb begin
    resources_first = 4'd2;
    if (write_params.qm == 4'd2) begin
      resources_first = 4'd8;
    end
    if (write_params.qm == 4'd4) begin
      resources_first = 4'd4;
    end
    phase_next = 3'd0;
    resources_next = beat_resources;
    if (qm_six) begin
      case (phase)
        3'd0: begin
          phase_next = 3'd4;
          resources_next = 4'd3;
        end
        3'd4: begin
          phase_next = 3'd2;
          resources_next = 4'd3;
        end
        default: begin
          phase_next = 3'd0;
          resources_next = 4'd2;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // HARQ-ACK step over one beat
  // --------------------------------------------------------------------------
  // The span is decoded from the few register pairs, and the count left is
  // kept as eighths and a remainder: at most eight REs pass in a beat, so the
  // eighths only step down by one and no wide adder follows the decode.
  always_comb begin
    ack_span = 4'd0;
    ack_span_rest = 3'd0;
    ack_passed = 4'd0;
    ack_borrow = 1'b0;
    ack_low_less = ack_left_low;
    foreach (RESOURCE_CHOICES[c]) begin
      for (int g = 0; g < RESOURCE_CHOICES[c]; g++) begin
        if (beat_resources == 4'(RESOURCE_CHOICES[c]) && ack_gap[3:0] == 4'(g)) begin
          ack_span = 4'(RESOURCE_CHOICES[c] - g);
          ack_span_rest = 3'(8 - RESOURCE_CHOICES[c] + g);
          ack_passed = ack_rank[RESOURCE_CHOICES[c] - g];
          ack_borrow = ack_passed[3] || (ack_passed[2:0] > ack_left_low);
          ack_low_less = ack_left_low - ack_passed[2:0];
        end
      end
    end
    ack_high_less = ack_left_high - 7'd1;

    // step - span, as (step - 8) + (8 - span)
    ack_far_low = {1'b0, ack_step_less_eight[2:0]} + {1'b0, ack_span_rest};
    ack_far_high = ack_step_less_eight[9:3];
    if (ack_far_low[3]) begin
      ack_far_high = ack_step_less_eight[9:3] + 7'd1;
    end
    ack_gap_passed = {7'd0, small_step_gap(ack_step_small, ack_span)};
    if (ack_step_large) begin
      ack_gap_passed = {ack_far_high, ack_far_low[2:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Symbol walk
  // --------------------------------------------------------------------------
  // accept only enables, so that the late ready stays off the data select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol <= 4'd0;
      symbols_after <= 14'd0;
      beats_left <= 9'd0;
      symbol_end <= 1'b0;
      phase <= 3'd0;
      beat_resources <= 4'd2;
      ack_step_large <= 1'b0;
      ack_step_small <= 3'd0;
      ack_step_less_eight <= 10'd0;
      ack_left_high <= 7'd0;
      ack_left_low <= 3'd0;
      ack_gap <= 10'd0;
      ack_multiple <= 8'd0;
      ack_rank <= '0;
    end else if (slot_begin) begin
      symbols_after <= ~write_params.dmrs_mask;
    end else if (start_wait[1] || accept) begin
      if (load_symbol) begin
        symbol <= symbol_following;
        symbols_after <= symbols_after & ~(14'd1 << symbol_following);
        beats_left <= write_params.symbol_beats - 9'd1;
        symbol_end <= 1'b0;
        phase <= 3'd0;
        beat_resources <= resources_first;
        ack_step_large <= (step_following[9:3] != 7'd0);
        ack_step_small <= step_following[2:0];
        ack_step_less_eight <= step_following - 10'd8;
        ack_left_high <= count_following[9:3];
        ack_left_low <= count_following[2:0];
        ack_gap <= 10'd0;
        for (int w = 0; w < 8; w++) begin
          ack_multiple[w] <= step_divides(step_following, w);
        end
        for (int w = 0; w < 9; w++) begin
          ack_rank[w] <= step_rank(step_following, w);
        end
      end else begin
        beats_left <= beats_left - 9'd1;
        symbol_end <= (beats_left == 9'd1);
        phase <= phase_next;
        beat_resources <= resources_next;
        if (ack_gap[9:4] != 6'd0 || ack_gap[3:0] >= beat_resources) begin
          ack_gap <= ack_gap - 10'(beat_resources);
        end else begin
          ack_gap <= ack_gap_passed;
          if (!ack_borrow) begin
            ack_left_low <= ack_low_less;
          end else if (ack_left_high != 7'd0) begin
            ack_left_high <= ack_high_less;
            ack_left_low <= ack_low_less;
          end else begin
            ack_left_low <= 3'd0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence registers
  // --------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2_start[i] = ^(X2_JUMP[i] & write_params.c_init);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_begin) begin
      x1_state <= X1_START;
      x2_state <= x2_start;
    end else if (accept && half_beat) begin
      x1_state <= x1_advance(x1_state, 8);
      x2_state <= x2_advance(x2_state, 8);
    end else if (accept) begin
      x1_state <= x1_advance(x1_state, 16);
      x2_state <= x2_advance(x2_state, 16);
    end
  end

  // --------------------------------------------------------------------------
  // Lane flags
  // --------------------------------------------------------------------------
  assign sequence_bits = x1_state[15:0] ^ x2_state[15:0];

  // HARQ-ACK REs among those touched by this beat
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      ack_resource[o] = 1'b0;
      for (int w = 0; w <= o; w++) begin
        if (ack_gap == 10'(o - w)) begin
          ack_resource[o] = ack_multiple[w] && (ack_left_high != 7'd0 || ack_rank[w][2:0] < ack_left_low);
        end
      end
    end
  end

  // RE offset and bit of each lane
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      lane_offset[t] = 3'(t / 8);
      lane_bit[t] = 3'(t % 8);
      if (qm_two) begin
        lane_offset[t] = 3'(t / 2);
        lane_bit[t] = 3'(t % 2);
      end
      if (qm_four) begin
        lane_offset[t] = 3'(t / 4);
        lane_bit[t] = 3'(t % 4);
      end
      if (qm_six) begin
        for (int p = 0; p < 6; p += 2) begin
          if (phase == 3'(p)) begin
            lane_offset[t] = 3'((p + t) / 6);
            lane_bit[t] = 3'((p + t) % 6);
          end
        end
      end
    end
  end

  // A y placeholder takes the sequence bit of the lane before it, which is
  // always in the same beat because bit 1 never falls on lane 0.
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      lane_flip[t] = sequence_bits[t];
      if (ack_resource[lane_offset[t]] && lane_bit[t] == 3'd1 && write_params.ack_small == 2'd1) begin
        lane_flip[t] = sequence_bits[(t + 15) % 16];
      end
      lane_clear[t] = ack_resource[lane_offset[t]] && lane_bit[t] >= 3'd2;
      if (t >= 8 && half_beat) begin
        lane_clear[t] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_symbol <= 4'd0;
      stage_symbol_last <= 1'b0;
      stage_slot_last <= 1'b0;
    end else if (stage_enable) begin
      stage_valid <= accept;
      stage_symbol <= symbol;
      stage_symbol_last <= symbol_end;
      stage_slot_last <= symbol_end && symbols_after == 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      stage_data <= llr_data;
      stage_flip <= lane_flip;
      stage_clear <= lane_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_symbol <= 4'd0;
      beat_symbol_last <= 1'b0;
      beat_slot_last <= 1'b0;
    end else if (output_enable) begin
      beat_valid <= stage_valid;
      beat_symbol <= stage_symbol;
      beat_symbol_last <= stage_symbol_last;
      beat_slot_last <= stage_slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_enable) begin
      for (int t = 0; t < 16; t++) begin
        if (stage_clear[t]) begin
          beat_data[8*t +: 8] <= 8'd0;
        end else if (stage_flip[t]) begin
          beat_data[8*t +: 8] <= negate_saturated(stage_data[8*t +: 8]);
        end else begin
          beat_data[8*t +: 8] <= stage_data[8*t +: 8];
        end
      end
    end
  end

endmodule
