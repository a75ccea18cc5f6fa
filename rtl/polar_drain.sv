// ----------------------------------------------------------------------------
// polar_drain.sv : mother code out in natural order, rows cleared
// ----------------------------------------------------------------------------
module polar_drain
  import uci_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  kind_t        kind,
  input  logic [10:0]  code_length,
  input  logic [3:0]   code_log2,
  input  logic [15:0]  length,
  input  logic [2:0]   field,
  input  logic         slot_first,
  input  logic         half,
  output logic         op_valid,
  output logic         op_buffer,
  output logic [5:0]   op_address,
  output logic         op_zero,
  input  logic         op_taken,
  input  logic         read_valid,
  input  logic [159:0] read_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_data,
  output logic [2:0]   out_field,
  output logic [5:0]   out_index,
  output logic         out_last,
  output logic         out_start,
  output logic         done
);

  // --------------------------------------------------------------------------
  // Sub-block pattern tables
  // --------------------------------------------------------------------------
  localparam logic [159:0] PATTERN = {
    5'd31, 5'd30, 5'd29, 5'd27, 5'd28, 5'd26, 5'd25, 5'd24,
    5'd23, 5'd15, 5'd22, 5'd14, 5'd21, 5'd13, 5'd20, 5'd12,
    5'd19, 5'd11, 5'd18, 5'd10, 5'd17, 5'd9,  5'd16, 5'd8,
    5'd7,  5'd6,  5'd5,  5'd3,  5'd4,  5'd2,  5'd1,  5'd0
  };

  function automatic int inverse_pattern(int block);
    for (int i = 0; i < 32; i++) begin
      if (int'(PATTERN[5*i +: 5]) == block) begin
        return i;
      end
    end
    return 0;
  endfunction

  // Interleaved position of output lane l of beat q (N = 2^code_log)
  function automatic int source_position(int code_log, int beat, int lane);
    int block_size;
    int natural;
    block_size = 1 << (code_log - 5);
    natural    = 16 * beat + lane;
    return inverse_pattern(natural / block_size) * block_size + natural % block_size;
  endfunction

  // For N up to 256 an output row takes its lanes from one or two adjacent
  // buffer rows. Each lane has at most eight distinct sources over all cases.
  function automatic logic [639:0] candidate_table();
    logic [639:0] table_bits;
    int           used;
    int           base;
    int           source;
    bit           found;
    table_bits = '0;
    for (int lane = 0; lane < 16; lane++) begin
      used = 0;
      for (int code_log = 5; code_log <= 10; code_log++) begin
        for (int beat = 0; beat < (1 << (code_log - 4)); beat++) begin
          base   = source_position(code_log, beat, 0) / 16;
          source = source_position(code_log, beat, lane) - 16 * base;
          found  = 1'b0;
          for (int slot = 0; slot < used; slot++) begin
            if (int'(table_bits[40*lane + 5*slot +: 5]) == source) begin
              found = 1'b1;
            end
          end
          if (!found && used < 8) begin
            table_bits[40*lane + 5*used +: 5] = 5'(source);
            used++;
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [639:0] CANDIDATES = candidate_table();

  function automatic int candidate_slot(int lane, int source);
    for (int slot = 0; slot < 8; slot++) begin
      if (int'(CANDIDATES[40*lane + 5*slot +: 5]) == source) begin
        return slot;
      end
    end
    return 0;
  endfunction

  // Beat table for N = 32 to 256 (first row, two-row flag, lane slots)
  function automatic logic [4095:0] beat_table();
    logic [4095:0] table_bits;
    int            base;
    int            source;
    int            entry;
    bit            pair;
    table_bits = '0;
    for (int code_log = 5; code_log <= 8; code_log++) begin
      for (int beat = 0; beat < (1 << (code_log - 4)); beat++) begin
        entry = 16 * (code_log - 5) + beat;
        base  = source_position(code_log, beat, 0) / 16;
        pair  = 1'b0;
        for (int lane = 0; lane < 16; lane++) begin
          source = source_position(code_log, beat, lane) - 16 * base;
          pair   = pair || source >= 16;
          table_bits[64*entry + 3*lane +: 3] = 3'(candidate_slot(lane, source));
        end
        table_bits[64*entry + 48 +: 4] = 4'(base);
        table_bits[64*entry + 52]      = pair;
      end
    end
    return table_bits;
  endfunction

  // Last beat that reads each row, for N = 32..256
  function automatic logic [255:0] last_beat_table();
    logic [255:0] table_bits;
    int           source;
    table_bits = '0;
    for (int code_log = 5; code_log <= 8; code_log++) begin
      for (int beat = 0; beat < (1 << (code_log - 4)); beat++) begin
        for (int lane = 0; lane < 16; lane++) begin
          source = source_position(code_log, beat, lane) / 16;
          table_bits[64*(code_log - 5) + 4*source +: 4] = 4'(beat);
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [47:0] identity_slots();
    logic [47:0] slots;
    for (int lane = 0; lane < 16; lane++) begin
      slots[3*lane +: 3] = 3'(candidate_slot(lane, lane));
    end
    return slots;
  endfunction

  localparam logic [4095:0] BEATS      = beat_table();
  localparam logic [255:0]  LAST_BEATS = last_beat_table();
  localparam logic [47:0]   IDENTITY   = identity_slots();

  // --------------------------------------------------------------------------
  // Beat plan
  // --------------------------------------------------------------------------
  logic        active;
  logic        polar_code;
  logic        reed_muller;
  logic        punctured_kind;
  logic        shortened_kind;
  logic [3:0]  field_log2;
  logic [10:0] field_length;
  logic [15:0] field_e;
  logic        field_half;
  logic [2:0]  field_code;
  logic        field_slot_first;
  logic [5:0]  beat;
  logic [6:0]  beat_total;
  logic        beat_final;
  logic [1:0]  table_log2;
  logic        second;

  // Plan of the beat after the current one, registered as the beat advances
  logic [5:0]  plan_beat;
  logic [52:0] plan_entry;
  logic [5:0]  plan_row;
  logic        plan_pair;
  logic [47:0] plan_slots;
  logic        plan_zero_first;
  logic        plan_zero_second;
  logic [4:0]  natural_block;
  logic [4:0]  pattern_block;
  logic [3:0]  pair_row;
  logic        planned;
  logic [5:0]  beat_row;
  logic        beat_pair;
  logic [47:0] beat_slots;
  logic        beat_zero_first;
  logic        beat_zero_second;
  logic [5:0]  op_row;
  logic        advance;

  assign table_log2 = field_log2[1:0] - 2'd1;
  assign beat_final = {1'b0, beat} + 7'd1 == beat_total;
  assign plan_beat  = planned ? beat + 6'd1 : beat;

  always_comb begin
    plan_entry    = BEATS[64*{table_log2, plan_beat[3:0]} +: 53];
    natural_block = '0;
    pattern_block = '0;
    plan_row      = plan_beat;
    plan_pair     = 1'b0;
    plan_slots    = IDENTITY;
    if (polar_code && field_log2 <= 4'd8) begin
      plan_row   = {2'd0, plan_entry[51:48]};
      plan_pair  = plan_entry[52];
      plan_slots = plan_entry[47:0];
    end else if (polar_code) begin
      // 32 or 64 rows: whole rows move, so only the row order changes
      natural_block = (field_log2 == 4'd9) ? plan_beat[4:0] : plan_beat[5:1];
      pattern_block = 5'(inverse_pattern_lookup(natural_block));
      plan_row      = (field_log2 == 4'd9) ? {1'b0, pattern_block} : {pattern_block, plan_beat[0]};
    end
  end

  // A row is cleared by the last beat that reads it
  assign pair_row         = plan_row[3:0] + 4'd1;
  assign plan_zero_first  = !(polar_code && field_log2 <= 4'd8)
                         || LAST_BEATS[64*table_log2 + 4*plan_row[3:0] +: 4] == plan_beat[3:0];
  assign plan_zero_second = !(polar_code && field_log2 <= 4'd8)
                         || LAST_BEATS[64*table_log2 + 4*pair_row +: 4] == plan_beat[3:0];

  function automatic int inverse_pattern_lookup(logic [4:0] block);
    return inverse_pattern(int'(block));
  endfunction

  assign advance = op_taken && (second || !beat_pair);
  assign op_row  = second ? beat_row + 6'd1 : beat_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planned          <= 1'b0;
      beat_row         <= '0;
      beat_pair        <= 1'b0;
      beat_slots       <= '0;
      beat_zero_first  <= 1'b0;
      beat_zero_second <= 1'b0;
    end else begin
      if (start) begin
        planned <= 1'b0;
      end else if ((active && !planned) || advance) begin
        planned          <= 1'b1;
        beat_row         <= plan_row;
        beat_pair        <= plan_pair;
        beat_slots       <= plan_slots;
        beat_zero_first  <= plan_zero_first;
        beat_zero_second <= plan_zero_second;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output queue credit
  // --------------------------------------------------------------------------
  logic [1:0] queue_count;
  logic       beat_in_flight;
  logic       queue_pop;
  logic       queue_push;
  logic       credit;

  assign queue_pop = out_valid && out_ready;
  assign credit    = ({1'b0, queue_count} + {2'd0, beat_in_flight} - {2'd0, queue_pop}) < 3'd2;

  assign op_valid   = active && planned && (second || credit);
  assign op_buffer  = op_row[0];
  assign op_address = {field_half, op_row[5:1]};
  assign op_zero    = second ? beat_zero_second : beat_zero_first;

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  logic        returning_last;
  logic        returning_pair;
  logic [47:0] info_slots;
  logic [5:0]  info_row;
  logic [5:0]  info_beat;
  logic        info_pair;
  logic        info_last;
  logic        info_start;
  logic        beat_done;

  assign beat_done = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      polar_code       <= 1'b0;
      reed_muller      <= 1'b0;
      punctured_kind   <= 1'b0;
      shortened_kind   <= 1'b0;
      field_log2       <= '0;
      field_length     <= '0;
      field_e          <= '0;
      field_half       <= 1'b0;
      field_code       <= '0;
      field_slot_first <= 1'b0;
      beat             <= '0;
      beat_total       <= '0;
      second           <= 1'b0;
      beat_in_flight   <= 1'b0;
      returning_last   <= 1'b0;
      returning_pair   <= 1'b0;
      info_slots       <= '0;
      info_row         <= '0;
      info_beat        <= '0;
      info_pair        <= 1'b0;
      info_last        <= 1'b0;
      info_start       <= 1'b0;
    end else begin
      if (start) begin
        active           <= 1'b1;
        polar_code       <= kind == KIND_REPETITION || kind == KIND_PUNCTURING || kind == KIND_SHORTENING;
        reed_muller      <= kind == KIND_REED_MULLER;
        punctured_kind   <= kind == KIND_PUNCTURING;
        shortened_kind   <= kind == KIND_SHORTENING;
        field_log2       <= code_log2;
        field_length     <= code_length;
        field_e          <= length;
        field_half       <= half;
        field_code       <= field;
        field_slot_first <= slot_first;
        beat             <= '0;
        beat_total       <= (kind == KIND_REED_MULLER) ? 7'd2 : code_length[10:4] + {6'd0, |code_length[3:0]};
        second           <= 1'b0;
      end else if (op_taken) begin
        if (!second) begin
          info_slots <= beat_slots;
          info_row   <= beat_row;
          info_beat  <= beat;
          info_pair  <= beat_pair;
          info_last  <= beat_final;
          info_start <= field_slot_first && beat == 6'd0;
        end
        if (beat_pair && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          beat   <= beat + 6'd1;
          if (beat_final) begin
            active <= 1'b0;
          end
        end
      end

      returning_last <= beat_done;
      returning_pair <= op_taken && beat_pair && !second;
      if (op_taken && !second) begin
        beat_in_flight <= 1'b1;
      end else if (queue_push) begin
        beat_in_flight <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assembly
  // --------------------------------------------------------------------------
  logic [9:0]   first_row [16];
  logic [9:0]   window    [32];
  logic [191:0] assembled;

  always_ff @(posedge clk) begin
    if (read_valid && returning_pair) begin
      for (int lane = 0; lane < 16; lane++) begin
        first_row[lane] <= read_data[10*lane +: 10];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      window[lane]      = info_pair ? first_row[lane] : read_data[10*lane +: 10];
      window[16 + lane] = read_data[10*lane +: 10];
    end
    for (int lane = 0; lane < 16; lane++) begin
      logic [2:0]  slot;
      logic [4:0]  source;
      logic [10:0] position;
      logic        punctured;
      logic        shortened;
      logic [9:0]  candidate [8];
      for (int k = 0; k < 8; k++) begin
        candidate[k] = window[CANDIDATES[40*lane + 5*k +: 5]];
      end
      slot      = info_slots[3*lane +: 3];
      source    = CANDIDATES[40*lane + 5*slot +: 5];
      position  = {1'b0, info_row, 4'd0} + {6'd0, source};
      punctured = (punctured_kind && position < field_length - field_e[10:0])
               || (reed_muller && field_e < 16'd32 && {5'd0, position} >= field_e);
      shortened = shortened_kind && {5'd0, position} >= field_e;
      assembled[12*lane +: 12] = {shortened, punctured, candidate[slot]};
    end
  end

  assign queue_push = returning_last && read_valid;

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  logic [191:0] entry_data  [2];
  logic [5:0]   entry_index [2];
  logic [2:0]   entry_field [2];
  logic         entry_last  [2];
  logic         entry_start [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      entry_data[0]  <= entry_data[1];
      entry_index[0] <= entry_index[1];
      entry_field[0] <= entry_field[1];
      entry_last[0]  <= entry_last[1];
      entry_start[0] <= entry_start[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        entry_data[0]  <= assembled;
        entry_index[0] <= info_beat;
        entry_field[0] <= field_code;
        entry_last[0]  <= info_last;
        entry_start[0] <= info_start;
      end else begin
        entry_data[1]  <= assembled;
        entry_index[1] <= info_beat;
        entry_field[1] <= field_code;
        entry_last[1]  <= info_last;
        entry_start[1] <= info_start;
      end
    end
  end

  assign out_valid = queue_count != 2'd0;
  assign out_data  = entry_data[0];
  assign out_index = entry_index[0];
  assign out_field = entry_field[0];
  assign out_last  = entry_last[0];
  assign out_start = entry_start[0];

  assign done = queue_push && info_last;

endmodule
