// ----------------------------------------------------------------------------
// polar_step_gen.sv : triangle rows to whole mother-code row steps
// ----------------------------------------------------------------------------
module polar_step_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         test_enable,
  input  logic         start,
  input  logic [7:0]   triangle,
  input  logic [13:0]  length,
  input  logic [10:0]  code_length,
  input  logic         repetition,
  input  logic [9:0]   first_position,
  input  logic         row_valid,
  output logic         row_take,
  input  logic [3:0]   row_index,
  input  logic [255:0] row_data,
  input  logic [6:0]   row_desc,
  input  logic         last_valid,
  input  logic         last_parity,
  output logic         step_valid,
  output logic [5:0]   step_row,
  output logic [159:0] step_data,
  output logic         done
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // Per triangle row of the band: lanes below its alignment carry the part of
  // the last tile that did not fill a mother-code row, and lanes from the
  // alignment up hold the head of the row until the row above ends and fills
  // the same mother-code row. The slots form a ring that turns once per row,
  // so the row being stepped is always in slot 0 and the next one in slot 1.
  logic [7:0]  slot_data   [16][16];
  logic [7:0]  slot_length [16];
  logic [3:0]  slot_align  [16];
  logic [5:0]  slot_base   [16];
  logic        context_write;
  logic        slot_clk;

  // Tail of a row whose successor has not been seen yet
  logic [7:0]  pass_data [16];
  logic        pass_valid;
  logic [5:0]  pass_row;

  // Next row start for tile 0 of each band
  logic [7:0]  next_full;
  logic [13:0] next_remaining;
  logic [9:0]  next_position;
  logic        previous_short;

  // Row being stepped
  logic        work_valid;
  logic [5:0]  work_rows [3];
  logic [7:0]  work_element [32];
  logic [3:0]  work_align;
  logic        work_first;
  logic [2:0]  work_pending;
  logic [1:0]  work_tail_row;
  logic [3:0]  work_tail_lanes;
  logic        work_to_pass;
  logic        work_consume;
  logic        work_carry;
  logic        work_store;
  logic        work_final;

  logic        flushing;
  logic        running;
  logic [6:0]  code_rows;

  assign code_rows = code_length[10:4];

  // --------------------------------------------------------------------------
  // Row load
  // --------------------------------------------------------------------------
  logic [1:0]  load_tile;
  logic [3:0]  load_band_last;
  logic        load_final;
  logic        load_exists;
  logic        load_first;
  logic [7:0]  load_length;
  logic [3:0]  load_align;
  logic [5:0]  load_base;
  logic        load_pred_ended;
  logic [7:0]  load_past;
  logic        load_active;
  logic [5:0]  load_count;
  logic        load_last;
  logic [6:0]  load_row_sum;
  logic [5:0]  load_row;
  logic [6:0]  load_next_sum;
  logic [6:0]  load_tail_sum;
  logic [5:0]  load_next_row;
  logic [5:0]  load_tail_row;
  logic        load_successor;
  logic [5:0]  load_span;
  logic        load_stored;
  logic        load_tail;
  logic [9:0]  advance_position;
  logic        group_finishing;
  logic        load;

  assign load_tile      = row_desc[1:0];
  assign load_band_last = row_desc[5:2];
  assign load_final     = row_desc[6];
  assign load_exists    = row_index <= load_band_last;
  assign load_first     = load_tile == 2'd0;

  always_comb begin
    if (load_first) begin
      load_length     = (next_remaining < {6'd0, next_full}) ? next_remaining[7:0] : next_full;
      load_align      = next_position[3:0];
      load_base       = next_position[9:4];
      load_pred_ended = (row_index == 4'd0) || previous_short;
    end else begin
      load_length     = work_valid ? slot_length[1] : slot_length[0];
      load_align      = work_valid ? slot_align[1] : slot_align[0];
      load_base       = work_valid ? slot_base[1] : slot_base[0];
      load_pred_ended = 1'b0;
    end
  end

  assign load_past      = load_length - {1'b0, load_tile, 5'd0};
  assign load_active    = load_exists && load_length > {1'b0, load_tile, 5'd0};
  assign load_count     = !load_active ? 6'd0 : (load_past > 8'd32) ? 6'd32 : load_past[5:0];
  assign load_last      = load_past <= 8'd32;
  assign load_span      = load_count + {2'd0, load_align};
  assign load_row_sum   = {1'b0, load_base} + {4'd0, load_tile, 1'b0};
  assign load_row       = (repetition && load_row_sum >= code_rows) ? 6'(load_row_sum - code_rows) : load_row_sum[5:0];
  assign load_next_sum  = {1'b0, load_row} + 7'd1;
  assign load_tail_sum  = {1'b0, load_row} + {5'd0, load_span[5:4]};
  assign load_next_row  = (repetition && load_next_sum >= code_rows) ? 6'(load_next_sum - code_rows) : load_next_sum[5:0];
  assign load_tail_row  = (repetition && load_tail_sum >= code_rows) ? 6'(load_tail_sum - code_rows) : load_tail_sum[5:0];
  assign load_successor = load_length > 8'd32 && row_index < load_band_last;
  assign load_stored    = load_active && load_first && !load_pred_ended && load_align != 4'd0;
  assign load_tail      = load_active && load_last && load_span[3:0] != 4'd0;

  assign advance_position = (repetition && {1'b0, next_position} + {3'd0, next_full} >= code_length)
                          ? 10'({1'b0, next_position} + {3'd0, next_full} - code_length)
                          : next_position + {2'd0, next_full};

  // The next field's first tile may already wait behind the final row
  assign load     = row_valid && running && !start && !flushing
                 && (!work_valid || (group_finishing && !work_final));
  assign row_take = load;

  // --------------------------------------------------------------------------
  // Rotated halves and lane sources
  // --------------------------------------------------------------------------
  logic [7:0] low_half  [16];
  logic [7:0] high_half [16];
  logic [7:0] low_lanes [16];
  logic [7:0] source    [3][16];
  logic [7:0] successor [16];

  // Element p of the tile goes to lane (align + p) mod 16
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] element;
      element         = 4'(lane) - work_align;
      low_half[lane]  = work_element[{1'b0, element}];
      high_half[lane] = work_element[{1'b1, element}];
      low_lanes[lane] = work_first ? pass_data[lane] : slot_data[0][lane];
      successor[lane] = slot_data[1][lane];
      if (lane < work_align) begin
        source[0][lane] = low_lanes[lane];
        source[1][lane] = low_half[lane];
        source[2][lane] = high_half[lane];
      end else begin
        source[0][lane] = low_half[lane];
        source[1][lane] = high_half[lane];
        source[2][lane] = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step choice
  // --------------------------------------------------------------------------
  // A group covers consecutive mother-code rows, so their parities alternate.
  // The first one whose buffer is not writing this cycle goes.
  logic [5:0] group_row     [3];
  logic [2:0] group_allowed;
  logic [2:0] group_choice;
  logic       flush_allowed;

  assign group_row = work_rows;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      group_allowed[slot] = work_valid && work_pending[slot]
                         && !(last_valid && group_row[slot][0] == last_parity);
    end
    group_choice = '0;
    if (group_allowed[0]) begin
      group_choice[0] = 1'b1;
    end else if (group_allowed[1]) begin
      group_choice[1] = 1'b1;
    end else if (group_allowed[2]) begin
      group_choice[2] = 1'b1;
    end
  end

  assign group_finishing = work_valid && (work_pending & ~group_choice) == 3'd0;
  assign flush_allowed   = flushing && pass_valid && !(last_valid && pass_row[0] == last_parity);

  always_comb begin
    step_valid = (|group_choice) || flush_allowed;
    step_row   = flushing ? pass_row : group_choice[0] ? group_row[0] : group_choice[1] ? group_row[1] : group_row[2];
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] value;
      if (flushing) begin
        value = pass_data[lane];
      end else if (group_choice[0]) begin
        value = source[0][lane];
      end else if (group_choice[1]) begin
        value = source[1][lane];
      end else if (lane < work_tail_lanes) begin
        value = source[work_tail_row][lane];
      end else begin
        value = successor[lane];
      end
      step_data[10*lane +: 10] = {{2{value[7]}}, value};
    end
  end

  // --------------------------------------------------------------------------
  // Row registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      work_valid      <= 1'b0;
      work_align      <= '0;
      work_rows[0]    <= '0;
      work_rows[1]    <= '0;
      work_rows[2]    <= '0;
      work_first      <= 1'b0;
      work_pending    <= '0;
      work_tail_row   <= '0;
      work_tail_lanes <= '0;
      work_to_pass    <= 1'b0;
      work_consume    <= 1'b0;
      work_carry      <= 1'b0;
      work_store      <= 1'b0;
      work_final      <= 1'b0;
      flushing        <= 1'b0;
      running         <= 1'b0;
      next_full       <= '0;
      next_remaining  <= '0;
      next_position   <= '0;
      previous_short  <= 1'b0;
    end else if (start) begin
      work_valid     <= 1'b0;
      flushing       <= 1'b0;
      running        <= 1'b1;
      next_full      <= triangle;
      next_remaining <= length;
      next_position  <= first_position;
      previous_short <= 1'b0;
    end else begin
      if (flushing && (flush_allowed || !pass_valid)) begin
        flushing <= 1'b0;
        running  <= 1'b0;
      end
      if (group_finishing) begin
        work_valid <= 1'b0;
        if (work_final) begin
          flushing <= 1'b1;
        end
      end
      if (work_valid) begin
        work_pending <= work_pending & ~group_choice;
      end
      if (load) begin
        work_valid      <= 1'b1;
        work_align      <= load_align;
        work_rows[0]    <= load_row;
        work_rows[1]    <= load_next_row;
        work_rows[2]    <= load_tail_row;
        work_first      <= load_first;
        work_pending    <= {load_tail && load_successor,
                            load_span >= 6'd32,
                            load_active && !load_stored && load_span >= 6'd16};
        work_tail_row   <= load_span[5:4];
        work_tail_lanes <= load_span[3:0];
        work_to_pass    <= load_tail && !load_successor && !(load_stored && load_span < 6'd16);
        work_consume    <= load_active && load_first && load_pred_ended;
        work_carry      <= load_active && !load_last;
        work_store      <= load_stored;
        work_final      <= load_final && row_index == 4'd15;
        if (load_first && load_exists) begin
          next_full      <= next_full - 8'd1;
          next_remaining <= next_remaining - {6'd0, next_full};
          next_position  <= advance_position;
          previous_short <= load_length <= 8'd32;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int element = 0; element < 32; element++) begin
        work_element[element] <= (element < int'(load_count)) ? row_data[8*element +: 8] : 8'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot ring
  // --------------------------------------------------------------------------
  assign context_write = load && load_first && load_exists;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (context_write && slot == 0) begin
        slot_length[slot] <= load_length;
        slot_align[slot]  <= load_align;
        slot_base[slot]   <= load_base;
      end else if (group_finishing) begin
        slot_length[slot] <= slot_length[(slot + 1) % 16];
        slot_align[slot]  <= slot_align[(slot + 1) % 16];
        slot_base[slot]   <= slot_base[(slot + 1) % 16];
      end
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (group_finishing),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // Slot 0 goes round to the back with its carry and head updated
  always_ff @(posedge slot_clk) begin
    for (int slot = 0; slot < 15; slot++) begin
      slot_data[slot] <= slot_data[slot + 1];
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (work_carry && lane < work_align) begin
        slot_data[15][lane] <= high_half[lane];
      end else if (work_store && lane >= work_align) begin
        slot_data[15][lane] <= low_half[lane];
      end else begin
        slot_data[15][lane] <= slot_data[0][lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      pass_valid <= 1'b0;
      pass_row   <= '0;
      for (int lane = 0; lane < 16; lane++) begin
        pass_data[lane] <= '0;
      end
    end else if (start) begin
      pass_valid <= 1'b0;
      for (int lane = 0; lane < 16; lane++) begin
        pass_data[lane] <= '0;
      end
    end else if (group_finishing && work_to_pass) begin
      pass_valid <= 1'b1;
      pass_row   <= group_row[2];
      for (int lane = 0; lane < 16; lane++) begin
        pass_data[lane] <= (lane < work_tail_lanes) ? source[work_tail_row][lane] : 8'd0;
      end
    end else if ((group_finishing && work_consume) || flush_allowed) begin
      pass_valid <= 1'b0;
      for (int lane = 0; lane < 16; lane++) begin
        pass_data[lane] <= '0;
      end
    end
  end

  assign done = flushing && (flush_allowed || !pass_valid);

endmodule
