// ----------------------------------------------------------------------------
// corner_turn.sv : gathers data tiles and emits LDPC bit planes
// ----------------------------------------------------------------------------
module corner_turn
  import uci_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // walker, two cycles ahead of the fetch registers
  input  tile_write_t  tile_write,
  output logic [2:0]   buffer_release,
  output logic         idle,

  // fetch registers 0 and 1
  input  logic [127:0] fetch_first,
  input  logic [127:0] fetch_second,

  // discards
  input  logic [1:0]   flush_entry,
  output logic [1:0]   started,

  // LDPC output FIFO
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [3:0]   out_block,
  output logic [15:0]  out_position,
  output logic [4:0]   out_count,
  output logic         out_last,
  output logic         out_start,
  output logic         out_abort
);

  // --------------------------------------------------------------------------
  // Alignment with the fetch registers
  // --------------------------------------------------------------------------
  tile_write_t stage_one;
  tile_write_t stage_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_one <= '0;
      stage_two <= '0;
    end else begin
      stage_one <= tile_write;
      stage_two <= stage_one;
    end
  end

  // --------------------------------------------------------------------------
  // RE extraction
  // --------------------------------------------------------------------------
  // The pair starts at lane offset of the two fetched rows; a four-step
  // shift brings it to lane 0.
  logic [4:0][31:0][7:0] shift_step;
  logic [7:0][7:0]       first_re;
  logic [7:0][7:0]       second_re;

  assign shift_step[0] = {fetch_second, fetch_first};

  for (genvar k = 0; k < 4; k++) begin : g_shift
    always_comb begin
      for (int lane = 0; lane < 32; lane++) begin
        if (stage_two.offset[k] && (lane + (1 << k) < 32)) begin
          shift_step[k+1][lane] = shift_step[k][lane + (1 << k)];
        end else begin
          shift_step[k+1][lane] = shift_step[k][lane];
        end
      end
    end
  end

  always_comb begin
    for (int plane = 0; plane < 8; plane++) begin
      first_re[plane] = shift_step[4][plane];
      case (stage_two.qm_code)
        2'd0:    second_re[plane] = shift_step[4][plane + 2];
        2'd1:    second_re[plane] = shift_step[4][plane + 4];
        2'd2:    second_re[plane] = shift_step[4][plane + 6];
        default: second_re[plane] = shift_step[4][plane + 8];
      endcase
    end
  end

  logic [63:0] first_value;
  logic [63:0] second_value;

  assign first_value  = stage_two.re_zero[0] ? 64'd0 : first_re;
  assign second_value = stage_two.re_zero[1] ? 64'd0 : second_re;

  // --------------------------------------------------------------------------
  // Tile buffers
  // --------------------------------------------------------------------------
  logic [TILE_BUFFERS-1:0][15:0][63:0] tiles;
  logic [TILE_BUFFERS-1:0]             full;
  tile_info_t [TILE_BUFFERS-1:0]       tile_info;

  function automatic logic [1:0] next_buffer(logic [1:0] buffer);
    return (buffer == 2'(TILE_BUFFERS - 1)) ? 2'd0 : (buffer + 2'd1);
  endfunction

  // The buses and the column enables are registered once more, so each
  // column's clock gate sees a flop and its data a flop.
  logic [TILE_BUFFERS-1:0][15:0] hits;
  logic [TILE_BUFFERS-1:0][15:0] write_hits;
  logic [63:0]                   first_held;
  logic [63:0]                   second_held;
  logic [63:0]                   even_bus;
  logic [63:0]                   odd_bus;
  logic                          first_odd;
  tile_write_t                   stage_three;

  always_comb begin
    for (int b = 0; b < TILE_BUFFERS; b++) begin
      for (int c = 0; c < 16; c++) begin
        hits[b][c] = stage_two.valid
                     && ((stage_two.re_valid[0] && (stage_two.re_buffer[0] == 2'(b)) && (stage_two.re_column[0] == 4'(c)))
                         || (stage_two.re_valid[1] && (stage_two.re_buffer[1] == 2'(b)) && (stage_two.re_column[1] == 4'(c))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hits <= '0;
      stage_three <= '0;
    end else begin
      write_hits <= hits;
      stage_three <= stage_two;
    end
  end

  always_ff @(posedge clk) begin
    first_held <= first_value;
    second_held <= second_value;
  end

  // The two REs of a cycle always go to columns of opposite parity, so each
  // column takes one of two buses and needs no data select of its own.
  assign first_odd = stage_three.re_valid[0] ? stage_three.re_column[0][0] : !stage_three.re_column[1][0];
  assign even_bus  = first_odd ? second_held : first_held;
  assign odd_bus   = first_odd ? first_held : second_held;

  // one gated clock per column of each buffer
  for (genvar b = 0; b < TILE_BUFFERS; b++) begin : g_buffer
    for (genvar c = 0; c < 16; c++) begin : g_column
      logic column_clk;
      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_hits[b][c]),
        .test_enable (test_enable),
        .gated_clk   (column_clk)
      );
      logic [63:0] column_q;
      always_ff @(posedge column_clk) begin
        column_q <= (c % 2 == 1) ? odd_bus : even_bus;
      end
      assign tiles[b][c] = column_q;
    end
  end

  // --------------------------------------------------------------------------
  // Emission
  // --------------------------------------------------------------------------
  logic [1:0]  emit_buffer;
  logic [2:0]  plane;
  logic [15:0] position;
  logic        load;
  logic        emit_beat;
  logic        emit_abort;
  logic [1:0]  abort_pending;
  logic [15:0][7:0] plane_data;
  tile_info_t  emit_info;

  assign load        = !out_valid || out_ready;
  assign emit_info   = tile_info[emit_buffer];
  assign emit_beat   = load && full[emit_buffer];
  assign emit_abort  = load && (full == '0) && (abort_pending != 2'b00);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      plane_data[c] = (5'(c) < emit_info.count) ? tiles[emit_buffer][c][8*plane +: 8] : 8'd0;
    end
  end

  logic [2:0] emit_plane_last;

  assign emit_plane_last = 3'({emit_info.qm_code, 1'b1});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      tile_info <= '0;
      emit_buffer <= 2'd0;
      plane <= 3'd0;
      position <= 16'd0;
      buffer_release <= 3'b000;
      started <= 2'b00;
      abort_pending <= 2'b00;
    end else begin
      buffer_release <= 3'b000;

      // close
      for (int r = 0; r < 2; r++) begin
        if (stage_three.valid && stage_three.re_close[r]) begin
          full[stage_three.re_buffer[r]] <= 1'b1;
          tile_info[stage_three.re_buffer[r]] <= stage_three.info[r];
        end
      end
      if (stage_three.cut && started[stage_three.cut_entry]) begin
        abort_pending[stage_three.cut_entry] <= 1'b1;
      end

      // emit
      if (emit_beat) begin
        if (plane == 3'd0) begin
          position <= 16'(emit_info.start) + 16'(emit_info.block_res);
        end else begin
          position <= position + 16'(emit_info.block_res);
        end
        if (emit_info.slot_first && (plane == 3'd0)) begin
          started[emit_info.entry] <= 1'b1;
        end
        if (plane == emit_plane_last) begin
          plane <= 3'd0;
          full[emit_buffer] <= 1'b0;
          buffer_release[emit_buffer] <= 1'b1;
          emit_buffer <= next_buffer(emit_buffer);
          if (emit_info.slot_last) begin
            started[emit_info.entry] <= 1'b0;
          end
        end else begin
          plane <= plane + 3'd1;
        end
      end else if (emit_abort) begin
        if (abort_pending[0]) begin
          abort_pending[0] <= 1'b0;
          started[0] <= 1'b0;
        end else begin
          abort_pending[1] <= 1'b0;
          started[1] <= 1'b0;
        end
      end

      // discard
      for (int b = 0; b < TILE_BUFFERS; b++) begin
        if (full[b] && flush_entry[tile_info[b].entry]) begin
          full[b] <= 1'b0;
          buffer_release[b] <= 1'b1;
        end
      end
      for (int e = 0; e < 2; e++) begin
        if (flush_entry[e]) begin
          started[e] <= 1'b0;
          abort_pending[e] <= 1'b0;
        end
      end
      // Dropped tiles are always the next ones due, so skipping them keeps
      // the emission order aligned with the walker's fill order. When every
      // buffer is dropped the skip wraps to the same buffer, so the plane is
      // restarted whenever the buffer due is dropped.
      begin
        logic [1:0] skip;
        logic       chain;
        skip = emit_buffer;
        chain = 1'b1;
        for (int j = 0; j < TILE_BUFFERS; j++) begin
          if (chain && full[skip] && flush_entry[tile_info[skip].entry]) begin
            skip = next_buffer(skip);
          end else begin
            chain = 1'b0;
          end
        end
        if (full[emit_buffer] && flush_entry[tile_info[emit_buffer].entry]) begin
          plane <= 3'd0;
          emit_buffer <= skip;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic out_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_entry <= 1'b0;
    end else if (load && emit_beat) begin
      out_entry <= emit_info.entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 128'd0;
      out_block <= 4'd0;
      out_position <= 16'd0;
      out_count <= 5'd0;
      out_last <= 1'b0;
      out_start <= 1'b0;
      out_abort <= 1'b0;
    end else if (load) begin
      out_valid <= emit_beat || emit_abort;
      out_data <= emit_beat ? plane_data : 128'd0;
      out_block <= emit_beat ? emit_info.block : 4'd0;
      out_position <= emit_beat ? ((plane == 3'd0) ? 16'(emit_info.start) : position) : 16'd0;
      out_count <= emit_beat ? emit_info.count : 5'd0;
      out_last <= emit_beat && (plane == emit_plane_last) && emit_info.block_last;
      out_start <= emit_beat && (plane == 3'd0) && emit_info.slot_first;
      out_abort <= emit_abort;
    end else if (out_valid && !out_abort && flush_entry[out_entry]) begin
      out_valid <= 1'b0;
    end
  end

  assign idle = (full == '0) && (abort_pending == 2'b00) && !stage_one.valid && !stage_two.valid
                && !stage_three.valid && !stage_one.cut && !stage_two.cut && !stage_three.cut
                && !tile_write.valid && !tile_write.cut;

endmodule
