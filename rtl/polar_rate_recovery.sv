// ----------------------------------------------------------------------------
// polar_rate_recovery.sv : UCI rate recovery into accumulated mother codes
// ----------------------------------------------------------------------------
module polar_rate_recovery
  import uci_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         field_valid,
  output logic         field_ready,
  input  field_desc_t  field_desc,
  input  logic         field_abort,
  output logic         idle,
  output logic         request_valid,
  input  logic         request_ready,
  output logic [15:0]  request_position,
  output logic [4:0]   request_count,
  input  logic         response_valid,
  output logic         response_ready,
  input  logic [127:0] response_llr,
  output logic         field_done,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_data,
  output logic [2:0]   out_field,
  output logic [5:0]   out_index,
  output logic         out_last,
  output logic         out_start
);

  // --------------------------------------------------------------------------
  // Field control
  // --------------------------------------------------------------------------
  // The request side may start the next triangle field while the step side
  // still works through the last tiles of the previous one. Plain fields run
  // alone. An abort drops every field not yet accumulated in full and wipes
  // its half, while finished fields still drain.
  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    TRIANGLE,
    NULLS,
    LAST,
    REQUEST
  } state_t;

  state_t      state;
  logic [5:0]  clear_address;
  field_desc_t current;
  logic        current_polar;
  logic        current_half;
  logic        accept_half;
  logic [1:0]  half_full;
  logic [1:0]  half_busy;
  field_desc_t half_desc [2];
  logic [13:0] triangle_size;
  logic [7:0]  null_count;
  logic [3:0]  below_rows;
  logic [7:0]  last_row;
  logic [7:0]  last_column;
  logic        start_request;
  logic        start_plain;
  logic        request_busy;
  logic        accept;
  logic        desc_polar;

  field_desc_t step_desc;
  logic        step_active;
  logic        step_polar;
  logic        step_half;
  logic        step_queued;
  logic        step_start;
  logic        step_finish;
  logic        polar_done;
  logic        plain_done;
  logic        drain_done;
  logic        drain_half;
  logic [4:0]  tag_count;
  logic [1:0]  wipe_mask;
  logic        wipe_half;
  logic [5:0]  wipe_row;
  logic        wipe_valid;
  logic        wipe_taken;
  logic        drain_active;

  assign desc_polar  = field_desc.kind == KIND_REPETITION
                    || field_desc.kind == KIND_PUNCTURING
                    || field_desc.kind == KIND_SHORTENING;
  assign accept      = field_valid && field_ready;
  assign field_ready = state == IDLE && !request_busy && !request_valid && tag_count == 5'd0
                    && !step_queued && !half_busy[accept_half] && !field_abort && wipe_mask == 2'd0
                    && (!step_active || (step_polar && desc_polar));
  assign idle        = state == IDLE && half_busy == 2'd0 && !drain_active && !out_valid;
  assign start_request = state == LAST;
  assign start_plain   = state == TRIANGLE && !current_polar;
  assign step_finish   = step_active && (step_polar ? polar_done : plain_done);

  // Empty rows at the foot of the triangle, the largest m with m(m+1)/2 not
  // above the number of empty entries. There are fewer than T, so m < 16.
  always_comb begin
    below_rows = '0;
    for (int m = 1; m < 16; m++) begin
      if ({1'b0, null_count} >= 9'(m * (m + 1) / 2)) begin
        below_rows = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= CLEAR;
      clear_address <= '0;
      current       <= '0;
      current_polar <= 1'b0;
      current_half  <= 1'b0;
      accept_half   <= 1'b0;
      half_busy     <= '0;
      half_desc[0]  <= '0;
      half_desc[1]  <= '0;
      triangle_size <= '0;
      null_count    <= '0;
      last_row      <= '0;
      last_column   <= '0;
    end else begin
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 6'd1;
          if (clear_address == 6'd63) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (accept) begin
            state                  <= TRIANGLE;
            current                <= field_desc;
            current_polar          <= desc_polar;
            current_half           <= accept_half;
            accept_half            <= !accept_half;
            half_busy[accept_half] <= 1'b1;
            half_desc[accept_half] <= field_desc;
          end
        end

        TRIANGLE: begin
          triangle_size <= 14'((16'(current.t) * (16'(current.t) + 16'd1)) >> 1);
          state         <= current_polar ? NULLS : REQUEST;
        end

        NULLS: begin
          null_count <= 8'(triangle_size - current.e[13:0]);
          state      <= LAST;
        end

        LAST: begin
          last_row    <= current.t - 8'd1 - {4'd0, below_rows};
          last_column <= 8'((8'(below_rows) * (8'(below_rows) + 8'd1)) >> 1) + {4'd0, below_rows} - null_count;
          state       <= REQUEST;
        end

        REQUEST: begin
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Halves keep their order: the next field follows the last one kept
      if (field_abort && state != CLEAR) begin
        state       <= IDLE;
        accept_half <= drain_half ^ half_full[0] ^ half_full[1];
      end
      if (drain_done) begin
        half_busy[drain_half] <= 1'b0;
      end
      if (wipe_taken && wipe_row == 6'd63) begin
        half_busy[wipe_half] <= 1'b0;
      end
    end
  end

  // Wipe of aborted halves, one buffer row per operation
  assign wipe_valid = wipe_mask != 2'd0;
  assign wipe_half  = !wipe_mask[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wipe_mask <= '0;
      wipe_row  <= '0;
    end else begin
      if (field_abort && state != CLEAR) begin
        wipe_mask <= half_busy & ~half_full;
      end else if (wipe_taken) begin
        wipe_row <= wipe_row + 6'd1;
        if (wipe_row == 6'd63) begin
          wipe_mask[wipe_half] <= 1'b0;
        end
      end
    end
  end

  // Step side, which takes a field once the previous one has written its last row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_desc   <= '0;
      step_active <= 1'b0;
      step_polar  <= 1'b0;
      step_half   <= 1'b0;
      step_queued <= 1'b0;
      step_start  <= 1'b0;
      half_full   <= '0;
    end else if (field_abort) begin
      step_active <= 1'b0;
      step_queued <= 1'b0;
      step_start  <= 1'b0;
    end else begin
      step_start <= 1'b0;
      if (step_finish) begin
        step_active          <= 1'b0;
        half_full[step_half] <= 1'b1;
      end
      if (state == TRIANGLE && (!step_active || step_finish) || step_queued && !step_active) begin
        step_desc   <= current;
        step_active <= 1'b1;
        step_polar  <= current_polar;
        step_half   <= current_half;
        step_queued <= 1'b0;
        step_start  <= 1'b1;
      end else if (state == TRIANGLE) begin
        step_queued <= 1'b1;
      end
      if (drain_done) begin
        half_full[drain_half] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request tags
  // --------------------------------------------------------------------------
  // One tag per request in flight tells the response side where its column
  // goes. The walker answers 15 to 16 cycles after taking a request, so 24
  // tags keep one request per cycle going with room for a few more cycles.
  localparam int TAGS = 24;

  logic [12:0] tag_store [TAGS];
  logic        tag_push;
  logic        tag_pop;
  logic        tag_valid;
  logic [12:0] tag;
  logic        room;

  logic        polar_request_valid;
  logic [15:0] polar_request_position;
  logic [4:0]  polar_request_count;
  logic [12:0] polar_request_tag;
  logic        plain_request_valid;
  logic [15:0] plain_request_position;
  logic [4:0]  plain_request_count;
  logic [12:0] plain_request_tag;
  logic        polar_response_ready;
  logic        plain_response_ready;

  assign request_valid    = current_polar ? polar_request_valid : plain_request_valid;
  assign request_position = current_polar ? polar_request_position : plain_request_position;
  assign request_count    = current_polar ? polar_request_count : plain_request_count;
  assign response_ready   = !field_abort && (current_polar ? polar_response_ready : plain_response_ready);

  assign tag_push  = request_valid && request_ready;
  assign tag_pop   = response_valid && response_ready;
  assign tag_valid = tag_count != 5'd0;
  assign tag       = tag_store[0];
  assign room      = tag_count + {4'd0, request_valid} < 5'(TAGS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else begin
      tag_count <= field_abort ? 5'd0 : tag_count + {4'd0, tag_push} - {4'd0, tag_pop};
    end
  end

  // The oldest tag stays in entry 0, so the response side reads no mux
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TAGS; entry++) begin
      if (tag_push && 5'(entry) == tag_count - {4'd0, tag_pop}) begin
        tag_store[entry] <= current_polar ? polar_request_tag : plain_request_tag;
      end else if (tag_pop && entry < TAGS - 1) begin
        tag_store[entry] <= tag_store[entry + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_done <= 1'b0;
    end else begin
      field_done <= tag_pop && (current_polar ? tag[12] && tag[5] : tag[6]);
    end
  end

  // --------------------------------------------------------------------------
  // Triangle path
  // --------------------------------------------------------------------------
  logic         row_valid;
  logic         row_take;
  logic [3:0]   row_index;
  logic [255:0] row_data;
  logic [6:0]   row_desc;
  logic         last_valid;
  logic         last_parity;
  logic         polar_step_valid;
  logic [5:0]   polar_step_row;
  logic [159:0] polar_step_data;
  logic [9:0]   first_position;

  assign first_position = (step_desc.kind == KIND_PUNCTURING) ? 10'(step_desc.n - step_desc.e[10:0]) : 10'd0;

  polar_request_gen u_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (field_abort),
    .start            (start_request),
    .triangle         (current.t),
    .length           (current.e[13:0]),
    .offset           (current.offset),
    .last_row         (last_row),
    .last_column      (last_column),
    .room             (room && current_polar),
    .busy             (request_busy),
    .request_valid    (polar_request_valid),
    .request_ready    (request_ready && current_polar),
    .request_position (polar_request_position),
    .request_count    (polar_request_count),
    .request_tag      (polar_request_tag)
  );

  polar_tile_store u_tiles (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (field_abort),
    .test_enable    (test_enable),
    .response_valid (response_valid && current_polar),
    .response_ready (polar_response_ready),
    .response_llr   (response_llr),
    .tag_valid      (tag_valid && current_polar),
    .tag_square     (tag[0]),
    .tag_last       (tag[5]),
    .tag_desc       (tag[12:6]),
    .row_valid      (row_valid),
    .row_take       (row_take),
    .row_index      (row_index),
    .row_data       (row_data),
    .row_desc       (row_desc)
  );

  polar_step_gen u_steps (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (field_abort),
    .test_enable    (test_enable),
    .start          (step_start && step_polar),
    .triangle       (step_desc.t),
    .length         (step_desc.e[13:0]),
    .code_length    (step_desc.n),
    .repetition     (step_desc.kind == KIND_REPETITION),
    .first_position (first_position),
    .row_valid      (row_valid),
    .row_take       (row_take),
    .row_index      (row_index),
    .row_data       (row_data),
    .row_desc       (row_desc),
    .last_valid     (last_valid),
    .last_parity    (last_parity),
    .step_valid     (polar_step_valid),
    .step_row       (polar_step_row),
    .step_data      (polar_step_data),
    .done           (polar_done)
  );

  // --------------------------------------------------------------------------
  // Plain path
  // --------------------------------------------------------------------------
  logic         plain_step_valid;
  logic [5:0]   plain_step_row;
  logic [159:0] plain_step_data;

  polar_plain_gen u_plain (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (field_abort),
    .start            (start_plain),
    .code_length      (current.n[5:0]),
    .length           (current.e),
    .offset           (current.offset),
    .room             (room && !current_polar),
    .request_valid    (plain_request_valid),
    .request_ready    (request_ready && !current_polar),
    .request_position (plain_request_position),
    .request_count    (plain_request_count),
    .request_tag      (plain_request_tag),
    .response_valid   (response_valid && !current_polar),
    .response_ready   (plain_response_ready),
    .response_llr     (response_llr),
    .tag_valid        (tag_valid && !current_polar),
    .tag              (tag[6:0]),
    .last_valid       (last_valid),
    .last_parity      (last_parity),
    .step_valid       (plain_step_valid),
    .step_row         (plain_step_row),
    .step_data        (plain_step_data),
    .done             (plain_done)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  logic         drain_start;
  logic         drain_op_valid;
  logic         drain_op_buffer;
  logic [5:0]   drain_op_address;
  logic         drain_op_zero;
  logic         drain_taken;
  logic         drain_read_valid;
  logic [159:0] drain_read_data;

  assign drain_start = half_full[drain_half] && !drain_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_half   <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
      end
      if (drain_done) begin
        drain_active <= 1'b0;
        drain_half   <= !drain_half;
      end
    end
  end

  polar_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (drain_start),
    .kind        (half_desc[drain_half].kind),
    .code_length (half_desc[drain_half].n),
    .code_log2   (half_desc[drain_half].n_log2),
    .length      (half_desc[drain_half].e),
    .field       (half_desc[drain_half].field),
    .slot_first  (half_desc[drain_half].slot_first),
    .half        (drain_half),
    .op_valid    (drain_op_valid),
    .op_buffer   (drain_op_buffer),
    .op_address  (drain_op_address),
    .op_zero     (drain_op_zero),
    .op_taken    (drain_taken),
    .read_valid  (drain_read_valid),
    .read_data   (drain_read_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_field   (out_field),
    .out_index   (out_index),
    .out_last    (out_last),
    .out_start   (out_start),
    .done        (drain_done)
  );

  // --------------------------------------------------------------------------
  // Buffer operations
  // --------------------------------------------------------------------------
  // Every operation reads a row in one buffer and may write it in the next
  // cycle, so two operations in a row must use different buffers.
  logic         step_valid;
  logic [5:0]   step_row;
  logic [159:0] step_data;
  logic         operation_valid;
  logic         operation_buffer;
  logic [5:0]   operation_address;
  logic         held_valid;
  logic         held_buffer;
  logic [5:0]   held_address;
  logic         held_accumulate;
  logic         held_zero;
  logic         held_drain;
  logic [9:0]   contribution [16];
  logic         clearing;

  assign step_valid  = step_active && (step_polar ? polar_step_valid : plain_step_valid);
  assign step_row    = step_polar ? polar_step_row : plain_step_row;
  assign step_data   = step_polar ? polar_step_data : plain_step_data;
  assign clearing    = state == CLEAR;
  assign last_valid  = held_valid;
  assign last_parity = held_buffer;

  assign wipe_taken        = wipe_valid && !step_valid && !(held_valid && held_buffer == wipe_row[0]);
  assign drain_taken       = drain_op_valid && !step_valid && !wipe_taken && !clearing
                          && !(held_valid && held_buffer == drain_op_buffer);
  assign operation_valid   = step_valid || wipe_taken || drain_taken;
  assign operation_buffer  = step_valid ? step_row[0] : wipe_taken ? wipe_row[0] : drain_op_buffer;
  assign operation_address = step_valid ? {step_half, step_row[5:1]}
                           : wipe_taken ? {wipe_half, wipe_row[5:1]} : drain_op_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid      <= 1'b0;
      held_buffer     <= 1'b0;
      held_address    <= '0;
      held_accumulate <= 1'b0;
      held_zero       <= 1'b0;
      held_drain      <= 1'b0;
    end else begin
      held_valid      <= operation_valid;
      held_buffer     <= operation_buffer;
      held_address    <= operation_address;
      held_accumulate <= step_valid;
      held_zero       <= (drain_taken && drain_op_zero) || wipe_taken;
      held_drain      <= drain_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      for (int lane = 0; lane < 16; lane++) begin
        contribution[lane] <= step_data[10*lane +: 10];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulation buffers
  // --------------------------------------------------------------------------
  logic [255:0] read_data  [2];
  logic [255:0] write_data [2];
  logic [9:0]   held_read  [16];
  logic [1:0]   write_sum;

  assign write_sum[0] = held_valid && held_accumulate && !held_buffer && !clearing;
  assign write_sum[1] = held_valid && held_accumulate && held_buffer && !clearing;

  // The accumulation loop runs from a buffer's read data through the 10-bit
  // saturating add to the write data of the same macro, in the cycle after the
  // read. Each buffer has its own adders so that no select sits in the loop,
  // and a row read two cycles after its write needs no forwarding.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic signed [10:0] sum;
        sum = 11'(signed'(read_data[buffer][16*lane +: 10])) + 11'(signed'(contribution[lane]));
        if (sum > 11'sd511) begin
          sum = 11'sd511;
        end else if (sum < -11'sd512) begin
          sum = -11'sd512;
        end
        write_data[buffer][16*lane +: 16] = write_sum[buffer] ? {6'd0, sum[9:0]} : 16'd0;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      held_read[lane] = held_buffer ? read_data[1][16*lane +: 10] : read_data[0][16*lane +: 10];
      drain_read_data[10*lane +: 10] = held_read[lane];
    end
  end

  assign drain_read_valid = held_valid && held_drain;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic write_now;
    logic read_now;

    assign write_now = clearing
                    || (held_valid && held_buffer == buffer && (held_accumulate || held_zero));
    assign read_now  = operation_valid && operation_buffer == buffer;

    accum_sram u_sram (
      .clk          (clk),
      .enable       (write_now || read_now),
      .write_enable (write_now),
      .address      (clearing ? clear_address : write_now ? held_address : operation_address),
      .write_data   (write_data[buffer]),
      .read_data    (read_data[buffer])
    );
  end

endmodule
