// ----------------------------------------------------------------------------
// polar_tile_store.sv : in-place transpose of 16 x 32 triangle tiles
// ----------------------------------------------------------------------------
module polar_tile_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         test_enable,
  input  logic         response_valid,
  output logic         response_ready,
  input  logic [127:0] response_llr,
  input  logic         tag_valid,
  input  logic         tag_square,
  input  logic         tag_last,
  input  logic [6:0]   tag_desc,
  output logic         row_valid,
  input  logic         row_take,
  output logic [3:0]   row_index,
  output logic [255:0] row_data,
  output logic [6:0]   row_desc
);

  // Even columns live in square 0 and odd columns in square 1. The squares
  // are shift registers of 16 lines: a line leaves at the front while the
  // next tile's column pair enters at the back. Lines are rows for one tile
  // and columns for the next, so after 16 shifts the next tile stands
  // transposed, with triangle row r in line r.
  logic [7:0]  store [2][16][16];
  logic        by_columns;
  logic [4:0]  rows_left;
  logic [4:0]  blanks;
  logic [4:0]  entered;
  logic        entered_last;
  logic [6:0]  current_desc;
  logic [6:0]  enter_desc;

  // Column pairs wait to enter in a ring, so that response_ready comes from
  // flops alone. Beyond the two a steady stream needs, the spare pairs let
  // the walker run ahead while a band's last tile steps its row tails, and
  // the next band's first tile then shifts faster than responses arrive.
  localparam int                   PAIRS     = 4;
  localparam int                   SLOT_BITS = $clog2(PAIRS);
  localparam logic [SLOT_BITS-1:0] SLOT_LAST = SLOT_BITS'(PAIRS - 1);

  logic [7:0]           waiting [PAIRS][2][16];
  logic [1:0]           waiting_full [PAIRS];
  logic [PAIRS-1:0]     waiting_last;
  logic [6:0]           waiting_desc [PAIRS];
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] enter_slot;

  logic        pair_ready;
  logic        entering;
  logic        entry_ok;
  logic        front_free;
  logic        shift;
  logic        consume;
  logic        promote;
  logic        square;
  logic        accept;
  logic        gated_clk;

  // --------------------------------------------------------------------------
  // Shift control
  // --------------------------------------------------------------------------
  assign pair_ready = waiting_full[enter_slot][0]
                   && (waiting_full[enter_slot][1] || waiting_last[enter_slot]);
  assign entering   = entered != 5'd0 || pair_ready;
  assign entry_ok   = !entering || entered_last || pair_ready;
  assign front_free = (rows_left != 5'd0) ? row_take : blanks != 5'd0;
  assign shift      = front_free && entry_ok;
  assign consume    = shift && pair_ready && !(entered != 5'd0 && entered_last);
  assign promote    = shift && entering && entered == 5'd15;

  assign row_valid = rows_left != 5'd0 && entry_ok;
  assign row_index = 4'(5'd16 - rows_left);
  assign row_desc  = current_desc;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      by_columns   <= 1'b0;
      rows_left    <= '0;
      blanks       <= 5'd16;
      entered      <= '0;
      entered_last <= 1'b0;
      current_desc <= '0;
      enter_desc   <= '0;
    end else if (shift) begin
      if (rows_left != 5'd0) begin
        rows_left <= rows_left - 5'd1;
      end else begin
        blanks <= blanks - 5'd1;
      end
      if (!entering) begin
        blanks <= blanks + {4'd0, rows_left == 5'd0 ? 1'b0 : 1'b1};
      end else begin
        entered <= entered + 5'd1;
        if (consume && waiting_last[enter_slot]) begin
          entered_last <= 1'b1;
          enter_desc   <= waiting_desc[enter_slot];
        end
      end
      if (promote) begin
        by_columns   <= !by_columns;
        rows_left    <= 5'd16;
        blanks       <= '0;
        entered      <= '0;
        entered_last <= 1'b0;
        current_desc <= (consume && waiting_last[enter_slot]) ? waiting_desc[enter_slot] : enter_desc;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Waiting pairs
  // --------------------------------------------------------------------------
  assign square         = tag_square;
  assign response_ready = tag_valid && !waiting_full[write_slot][square];
  assign accept         = response_valid && response_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_slot   <= '0;
      enter_slot   <= '0;
      waiting_last <= '0;
      for (int slot = 0; slot < PAIRS; slot++) begin
        waiting_full[slot] <= '0;
        waiting_desc[slot] <= '0;
      end
    end else begin
      if (consume) begin
        waiting_full[enter_slot] <= '0;
        enter_slot               <= (enter_slot == SLOT_LAST) ? '0 : enter_slot + 1'b1;
      end
      if (accept) begin
        waiting_full[write_slot][square] <= 1'b1;
        if (!square) begin
          waiting_last[write_slot] <= tag_last;
        end else begin
          waiting_last[write_slot] <= waiting_last[write_slot] || tag_last;
        end
        if (tag_last) begin
          waiting_desc[write_slot] <= tag_desc;
        end
        if (square || tag_last) begin
          write_slot <= (write_slot == SLOT_LAST) ? '0 : write_slot + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int lane = 0; lane < 16; lane++) begin
        waiting[write_slot][square][lane] <= response_llr[8*lane +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Lines after a tile's last pair, and lines between tiles, enter blank
  always_ff @(posedge gated_clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int line = 0; line < 16; line++) begin
        for (int position = 0; position < 16; position++) begin
          if (by_columns) begin
            if (position < 15) begin
              store[half][line][position] <= store[half][line][position + 1];
            end else begin
              store[half][line][position] <= waiting[enter_slot][half][line];
            end
          end else begin
            if (line < 15) begin
              store[half][line][position] <= store[half][line + 1][position];
            end else begin
              store[half][line][position] <= waiting[enter_slot][half][position];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int element = 0; element < 32; element++) begin
      if (by_columns) begin
        row_data[8*element +: 8] = store[element % 2][element / 2][0];
      end else begin
        row_data[8*element +: 8] = store[element % 2][0][element / 2];
      end
    end
  end

endmodule
