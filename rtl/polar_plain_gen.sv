// ----------------------------------------------------------------------------
// polar_plain_gen.sv : plain-order steps for Reed-Muller and 1-2 bit fields
// ----------------------------------------------------------------------------
module polar_plain_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         start,
  input  logic [5:0]   code_length,
  input  logic [15:0]  length,
  input  logic [15:0]  offset,
  input  logic         room,
  output logic         request_valid,
  input  logic         request_ready,
  output logic [15:0]  request_position,
  output logic [4:0]   request_count,
  output logic [12:0]  request_tag,
  input  logic         response_valid,
  output logic         response_ready,
  input  logic [127:0] response_llr,
  input  logic         tag_valid,
  input  logic [6:0]   tag,
  input  logic         last_valid,
  input  logic         last_parity,
  output logic         step_valid,
  output logic [5:0]   step_row,
  output logic [159:0] step_data,
  output logic         done
);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Codes of 16 or more positions are requested in pieces that end at 16 and
  // at N, so a piece falls in one mother-code row and needs no fold.
  logic        requesting;
  logic [15:0] position;
  logic [5:0]  period;
  logic [15:0] remaining;
  logic [4:0]  piece;
  logic [5:0]  period_left;
  logic [4:0]  chunk;
  logic        load;
  logic        last_piece;
  logic        long_code;

  assign long_code     = code_length >= 6'd16;
  assign period_left   = code_length - period;
  assign piece         = long_code ? ((period_left > 6'd16) ? 5'd16 : period_left[4:0])
                       : (code_length == 6'd6 || code_length == 6'd12) ? 5'd12 : 5'd16;
  assign chunk         = (remaining < {11'd0, piece}) ? remaining[4:0] : piece;
  assign last_piece    = remaining == {11'd0, chunk};
  assign load          = requesting && room && (!request_valid || request_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      requesting       <= 1'b0;
      position         <= '0;
      period           <= '0;
      remaining        <= '0;
      request_valid    <= 1'b0;
      request_position <= '0;
      request_count    <= '0;
      request_tag      <= '0;
    end else begin
      if (request_ready) begin
        request_valid <= 1'b0;
      end
      if (start) begin
        requesting <= 1'b1;
        position   <= '0;
        period     <= '0;
        remaining  <= length;
      end else if (load) begin
        request_valid    <= 1'b1;
        request_position <= offset + position;
        request_count    <= chunk;
        request_tag      <= {6'd0, last_piece, long_code && period >= 6'd16, chunk};
        position         <= position + {11'd0, chunk};
        remaining        <= remaining - {11'd0, chunk};
        if (long_code) begin
          period <= (period + {1'b0, chunk} == code_length) ? 6'd0 : period + {1'b0, chunk};
        end
        if (last_piece) begin
          requesting <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fold and step
  // --------------------------------------------------------------------------
  logic [159:0] folded;
  logic         held_valid;
  logic         held_last;
  logic         issue;

  polar_lane_fold u_fold (
    .llr         (response_llr),
    .count       (tag[4:0]),
    .code_length (code_length),
    .folded      (folded)
  );

  assign step_valid     = held_valid && !(last_valid && step_row[0] == last_parity);
  assign issue          = step_valid;
  assign response_ready = tag_valid && (!held_valid || issue);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      held_valid <= 1'b0;
      held_last  <= 1'b0;
      step_row   <= '0;
      step_data  <= '0;
    end else begin
      if (issue) begin
        held_valid <= 1'b0;
      end
      if (response_valid && response_ready) begin
        held_valid <= 1'b1;
        held_last  <= tag[6];
        step_row   <= {5'd0, tag[5]};
        step_data  <= folded;
      end
    end
  end

  assign done = issue && held_last;

endmodule
