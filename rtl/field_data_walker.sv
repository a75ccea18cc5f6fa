// ----------------------------------------------------------------------------
// field_data_walker.sv : walks data REs as the slot is written
// ----------------------------------------------------------------------------
module field_data_walker
  import uci_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // slots
  input  logic [1:0]          entry_ready,
  input  logic [1:0]          entry_drop,
  input  slot_params_t [1:0]  entry_params,
  input  logic [1:0][12:0]    entry_base,
  input  logic [12:0]         write_row,

  // row reads
  output logic                read_valid,
  output logic [12:0]         read_row,
  output logic                read_pair,
  input  logic                read_grant,

  // corner turn
  output tile_write_t         tile_write,
  input  logic [2:0]          buffer_release,
  input  logic                turn_idle,

  // progress
  output logic                active,
  output logic                entry,
  output logic [12:0]         position,
  output logic                done,
  output logic                done_entry
);

  typedef enum logic [2:0] {
    IDLE,
    SYMBOL,
    SCAN,
    FINISH,
    DRAIN,
    CUT
  } state_t;

  state_t         state;
  slot_params_t   params;
  symbol_layout_t layout;
  logic [3:0]     symbol;
  logic [12:0]    symbol_row;
  logic           scan_restart;
  logic [1:0]     scan_advance;
  logic [9:0]     subcarrier;
  logic [1:0]     owner_first;
  logic [1:0]     owner_second;
  logic           zero_first;
  logic           zero_second;
  logic [2:0][9:0] unused_rank;
  logic           dropped;

  assign params  = entry_params[entry];
  // The symbol's layout is registered and used from the second cycle in
  // SYMBOL on, which keeps its derivation off the scanner's restart path.
  logic       layout_ready;
  logic [3:0] layout_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layout <= '0;
      layout_symbol <= 4'd15;
    end else begin
      layout <= symbol_layout(params, symbol);
      layout_symbol <= symbol;
    end
  end

  assign layout_ready = (layout_symbol == symbol) && (state == SYMBOL);
  // registered, as it reaches the read decision; a drop acts a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= entry_drop[entry];
    end
  end

  re_scanner u_scanner (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (scan_restart),
    .layout       (layout),
    .ack_big      (params.ack_big),
    .advance      (scan_advance),
    .subcarrier   (subcarrier),
    .owner_first  (owner_first),
    .zero_first   (zero_first),
    .owner_second (owner_second),
    .zero_second  (zero_second),
    .rank         (unused_rank)
  );

  // --------------------------------------------------------------------------
  // Pair register
  // --------------------------------------------------------------------------
  logic        pair_valid;
  logic [12:0] pair_row;
  logic [12:0] pair_symbol_row;
  logic [3:0]  pair_offset;
  logic [9:0]  pair_last_offset;
  logic        pair_straddle;
  logic [1:0]  pair_data;
  logic [1:0]  pair_zero;
  logic        pair_take;
  logic        pair_load;
  logic        pair_commit;
  logic        split;
  logic [1:0]  use_data;

  logic [12:0] llr_index;
  logic [4:0]  pair_end;

  // LLR index of the pair, kept as a running sum of 2 Qm per pair
  logic [12:0] llr_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_running <= 13'd0;
    end else if (scan_restart) begin
      llr_running <= 13'd0;
    end else if (pair_load) begin
      llr_running <= llr_running + 13'({params.qm, 1'b0});
    end
  end

  assign llr_index = llr_running;
  assign pair_end  = 5'(llr_index[3:0]) + 5'({params.qm, 1'b0});

  assign pair_load = (state == SCAN) && !dropped && (!pair_valid || pair_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_row <= 13'd0;
      pair_symbol_row <= 13'd0;
      pair_offset <= 4'd0;
      pair_last_offset <= 10'd0;
      pair_straddle <= 1'b0;
      pair_data <= 2'd0;
      pair_zero <= 2'd0;
    end else if (state == CUT) begin
      pair_valid <= 1'b0;
    end else if (pair_load) begin
      pair_valid <= 1'b1;
      pair_row <= symbol_row + 13'(llr_index[12:4]);
      pair_symbol_row <= symbol_row;
      pair_offset <= llr_index[3:0];
      pair_last_offset <= 10'(llr_index[12:4]) + 10'(pair_end > 5'd16);
      pair_straddle <= (pair_end > 5'd16);
      pair_data <= {owner_second == 2'd0, owner_first == 2'd0};
      pair_zero <= {zero_second, zero_first};
    end else if (pair_take) begin
      pair_valid <= 1'b0;
    end else if (pair_commit && split) begin
      pair_data <= 2'b10;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol sequence
  // --------------------------------------------------------------------------
  logic symbol_end;

  assign symbol_end = (subcarrier + 10'd2 >= params.subcarriers);

  always_comb begin
    scan_restart = 1'b0;
    scan_advance = 2'd0;
    if (layout_ready && (symbol < 4'd14) && !params.dmrs_mask[symbol] && (layout.data_count != 10'd0)) begin
      scan_restart = 1'b1;
    end
    if (pair_load) begin
      scan_advance = 2'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------
  logic [3:0]  block;
  logic [12:0] block_index;
  logic [12:0] block_res;
  logic        slot_first;
  logic [1:0]  fill_buffer;
  logic [2:0]  buffer_closed;
  logic [2:0]  buffer_busy;
  logic        last_block;
  logic [12:0] next_block_res;

  function automatic logic [1:0] next_buffer(logic [1:0] buffer);
    return (buffer == 2'(TILE_BUFFERS - 1)) ? 2'd0 : (buffer + 2'd1);
  endfunction

  assign last_block     = (block == params.blocks - 4'd1);
  assign next_block_res = params.block_res
                          + 13'((5'(block) + 5'd1) >= (5'(params.blocks) - 5'(params.block_extra)));

  // first RE of the pair
  logic        first_close;
  logic        first_block_close;
  logic [3:0]  first_column;
  logic [1:0]  second_buffer;
  logic [12:0] second_index;
  logic [12:0] second_res;
  logic [3:0]  second_block;
  logic [3:0]  second_column;
  logic        second_close;
  logic        second_block_close;
  logic        second_first;
  logic        buffers_free;
  logic        rows_written;
  logic        wants_read;
  logic [12:0] row_gap;
  logic [9:0]  rows_available;
  logic [12:0] available_base;

  // Whether the block ends at block_index, kept in a register beside the
  // index, so that the read decision does not wait for a 13-bit compare.
  logic        first_block_close_q;
  logic [3:0]  commit_block;
  logic [12:0] commit_index;
  logic [12:0] commit_res;

  assign first_column      = block_index[3:0];
  assign first_block_close = first_block_close_q;
  assign first_close       = (first_column == 4'd15) || first_block_close;

  always_comb begin
    second_buffer = fill_buffer;
    second_index = block_index;
    second_res = block_res;
    second_block = block;
    second_first = slot_first;
    if (pair_data[0]) begin
      second_first = slot_first && !first_close;
      if (first_close) begin
        second_buffer = next_buffer(fill_buffer);
      end
      if (first_block_close) begin
        second_index = 13'd0;
        second_res = next_block_res;
        second_block = block + 4'd1;
      end else begin
        second_index = block_index + 13'd1;
      end
    end
  end

  assign second_column      = second_index[3:0];
  assign second_block_close = (second_index == second_res - 13'd1);
  assign second_close       = (second_column == 4'd15) || second_block_close;

  // Block, index and block size after a committed read
  always_comb begin
    commit_block = second_block;
    commit_index = second_index;
    commit_res = second_res;
    if (use_data[1]) begin
      commit_block = second_block_close ? (second_block + 4'd1) : second_block;
      commit_index = second_block_close ? 13'd0 : (second_index + 13'd1);
      commit_res = second_block_close ? (params.block_res + 13'((5'(second_block) + 5'd1)
                                         >= (5'(params.blocks) - 5'(params.block_extra))))
                                      : second_res;
    end
  end

  // a release this cycle frees the buffer for a read planned this cycle
  assign buffer_busy  = buffer_closed & ~buffer_release;
  assign buffers_free = !(pair_data[0] && buffer_busy[fill_buffer])
                        && !(pair_data[1] && buffer_busy[second_buffer]);

  // Rows written so far in the pair's symbol, registered, so the read
  // decision compares two short registers; a stale count only delays a read.
  // A gap of exactly 4,096 is a full ring behind the symbol, not a symbol
  // still ahead of the writer.
  assign row_gap = write_row - pair_symbol_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_available <= 10'd0;
      available_base <= 13'd0;
    end else begin
      rows_available <= (row_gap > 13'd4096) ? 10'd0 : ((row_gap > 13'd1023) ? 10'd1023 : row_gap[9:0]);
      available_base <= pair_symbol_row;
    end
  end

  assign rows_written = (available_base == pair_symbol_row) && (pair_last_offset < rows_available);

  assign wants_read = pair_valid && (pair_data != 2'd0);
  assign read_valid = wants_read && buffers_free && rows_written && (state == SCAN || state == FINISH) && !dropped;
  assign read_row   = pair_row;
  assign read_pair  = pair_straddle;
  // Two REs of one cycle must land in columns of opposite parity; a block
  // ending on an even column sends the pair's second RE a cycle later.
  assign split      = (pair_data == 2'b11) && first_block_close && !first_column[0];
  assign use_data   = split ? 2'b01 : pair_data;
  assign pair_take  = pair_valid && !dropped && ((pair_data == 2'd0) || (read_grant && !split));

  assign pair_commit = pair_valid && (pair_data != 2'd0) && read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= 4'd0;
      block_index <= 13'd0;
      block_res <= 13'd0;
      first_block_close_q <= 1'b0;
      slot_first <= 1'b0;
      fill_buffer <= 2'd0;
      buffer_closed <= 3'b000;
    end else begin
      if (state == IDLE) begin
        block <= 4'd0;
        block_index <= 13'd0;
        block_res <= entry_params[entry].block_res;
        first_block_close_q <= (entry_params[entry].block_res == 13'd1);
        slot_first <= 1'b1;
      end else if (pair_commit) begin
        block <= commit_block;
        block_index <= commit_index;
        block_res <= commit_res;
        first_block_close_q <= (commit_index == commit_res - 13'd1);
        if (use_data[1]) begin
          slot_first <= second_first && !second_close;
        end else begin
          slot_first <= second_first;
        end
      end
      for (int b = 0; b < TILE_BUFFERS; b++) begin
        if (buffer_release[b]) begin
          buffer_closed[b] <= 1'b0;
        end
      end
      if (pair_commit) begin
        if (pair_data[0] && first_close) begin
          buffer_closed[fill_buffer] <= 1'b1;
        end
        if (use_data[1] && second_close) begin
          buffer_closed[second_buffer] <= 1'b1;
        end
        if (use_data[1]) begin
          fill_buffer <= second_close ? next_buffer(second_buffer) : second_buffer;
        end else begin
          fill_buffer <= first_close ? next_buffer(fill_buffer) : fill_buffer;
        end
      end
    end
  end

  // The register stands for the compare it replaces; in IDLE both follow a
  // slot entry that may not be written yet
  always_ff @(posedge clk) begin
    if (rst_n && (state != IDLE)) begin
      assert (first_block_close_q == (block_index == block_res - 13'd1))
        else $error("field_data_walker: block end flag differs from its index");
    end
  end

  // --------------------------------------------------------------------------
  // Corner turn command
  // --------------------------------------------------------------------------
  logic cut_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_write <= '0;
    end else begin
      tile_write <= '0;
      if (pair_commit) begin
        tile_write.valid <= 1'b1;
        tile_write.qm_code <= 2'((params.qm >> 1) - 4'd1);
        tile_write.offset <= pair_offset;
        tile_write.re_valid <= use_data;
        tile_write.re_zero <= pair_zero;
        tile_write.re_column[0] <= first_column;
        tile_write.re_column[1] <= second_column;
        tile_write.re_buffer[0] <= fill_buffer;
        tile_write.re_buffer[1] <= second_buffer;
        tile_write.re_close[0] <= pair_data[0] && first_close;
        tile_write.re_close[1] <= use_data[1] && second_close;
        tile_write.info[0].block <= block;
        tile_write.info[0].start <= {block_index[12:4], 4'd0};
        tile_write.info[0].count <= 5'(first_column) + 5'd1;
        tile_write.info[0].block_last <= first_block_close;
        tile_write.info[0].slot_last <= first_block_close && last_block;
        tile_write.info[0].block_res <= block_res;
        tile_write.info[0].qm_code <= 2'((params.qm >> 1) - 4'd1);
        tile_write.info[0].slot_first <= slot_first;
        tile_write.info[0].entry <= entry;
        tile_write.info[1].block <= second_block;
        tile_write.info[1].start <= {second_index[12:4], 4'd0};
        tile_write.info[1].count <= 5'(second_column) + 5'd1;
        tile_write.info[1].block_last <= second_block_close;
        tile_write.info[1].slot_last <= second_block_close && (second_block == params.blocks - 4'd1);
        tile_write.info[1].block_res <= second_res;
        tile_write.info[1].qm_code <= 2'((params.qm >> 1) - 4'd1);
        tile_write.info[1].slot_first <= second_first;
        tile_write.info[1].entry <= entry;
      end else if ((state == CUT) && !cut_sent) begin
        tile_write.cut <= 1'b1;
        tile_write.cut_entry <= entry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic [2:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      entry <= 1'b0;
      symbol <= 4'd0;
      symbol_row <= 13'd0;
      drain_count <= 3'd0;
      cut_sent <= 1'b0;
      done <= 1'b0;
      done_entry <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          symbol <= 4'd0;
          symbol_row <= entry_base[entry];
          drain_count <= 3'd0;
          // dropped still holds the previous entry here, so the new entry's
          // flag is read directly
          if (entry_ready[entry]) begin
            state <= entry_drop[entry] ? CUT : SYMBOL;
          end
        end
        SYMBOL: begin
          drain_count <= 3'd0;
          if (dropped) begin
            state <= CUT;
          end else if (symbol == 4'd14) begin
            state <= FINISH;
          end else if (params.dmrs_mask[symbol]) begin
            symbol <= symbol + 4'd1;
          end else if (!layout_ready) begin
            symbol <= symbol;
          end else if (layout.data_count == 10'd0) begin
            symbol <= symbol + 4'd1;
            symbol_row <= symbol_row + 13'(params.symbol_beats);
          end else begin
            state <= SCAN;
          end
        end
        SCAN: begin
          drain_count <= 3'd0;
          if (dropped) begin
            state <= CUT;
          end else if (pair_load && symbol_end) begin
            symbol <= symbol + 4'd1;
            symbol_row <= symbol_row + 13'(params.symbol_beats);
            state <= SYMBOL;
          end
        end
        FINISH: begin
          drain_count <= 3'd0;
          if (dropped) begin
            state <= CUT;
          end else if (!pair_valid) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd5) begin
            state <= IDLE;
            done <= 1'b1;
            done_entry <= entry;
            entry <= !entry;
          end
        end
        default: begin
          // the cut marker follows every tile already sent to the corner turn
          cut_sent <= 1'b1;
          if (drain_count != 3'd5) begin
            drain_count <= drain_count + 3'd1;
          end
          if (cut_sent && (drain_count == 3'd5) && turn_idle) begin
            state <= IDLE;
            cut_sent <= 1'b0;
            done <= 1'b1;
            done_entry <= entry;
            entry <= !entry;
          end
        end
      endcase
    end
  end

  assign active   = (state != IDLE);
  assign position = pair_valid ? pair_symbol_row : symbol_row;

endmodule
