// ----------------------------------------------------------------------------
// re_scanner.sv : classifies two subcarriers of a symbol per cycle
// ----------------------------------------------------------------------------
module re_scanner
  import uci_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           restart,
  input  symbol_layout_t layout,
  input  logic           ack_big,
  input  logic [1:0]     advance,

  output logic [9:0]     subcarrier,
  output logic [1:0]     owner_first,
  output logic           zero_first,
  output logic [1:0]     owner_second,
  output logic           zero_second,
  output logic [2:0][9:0] rank
);

  // --------------------------------------------------------------------------
  // Owners and patterns
  // --------------------------------------------------------------------------
  localparam logic [1:0] OWNER_DATA = 2'd0;
  localparam logic [1:0] OWNER_ACK  = 2'd1;
  localparam logic [1:0] OWNER_CSI1 = 2'd2;
  localparam logic [1:0] OWNER_CSI2 = 2'd3;

  localparam int REGION   = 0;
  localparam int SMALL    = 1;
  localparam int PART1    = 2;
  localparam int PART2    = 3;
  localparam int PATTERNS = 4;

  // Each pattern keeps the distance to its next member in its own index
  // space and the members still to come. The zero and one flags of both are
  // registered, so the two steps of a cycle decide from flags alone.
  logic [PATTERNS-1:0][9:0] gap;
  logic [PATTERNS-1:0][9:0] left;
  logic [PATTERNS-1:0]      gap_zero;
  logic [PATTERNS-1:0]      gap_one;
  logic [PATTERNS-1:0]      left_zero;
  logic [PATTERNS-1:0]      left_one;
  logic [PATTERNS-1:0]      left_zero_held;
  logic [PATTERNS-1:0]      left_one_held;
  logic                     fresh;
  logic [PATTERNS-1:0][9:0] step;
  logic [PATTERNS-1:0]      step_one;
  logic [2:0][9:0]          counted;

  // Right after a restart the counts come straight from the layout, so their
  // flags are taken from the registers that cycle instead of from the layout.
  always_comb begin
    for (int p = 0; p < PATTERNS; p++) begin
      left_zero[p] = fresh ? (left[p] == 10'd0) : left_zero_held[p];
      left_one[p]  = fresh ? (left[p] == 10'd1) : left_one_held[p];
    end
  end

  assign step_one[REGION] = (step[REGION] == 10'd1);
  assign step_one[SMALL]  = (step[SMALL] == 10'd1);
  assign step_one[PART1]  = (step[PART1] == 10'd1);
  assign step_one[PART2]  = (step[PART2] == 10'd1);

  // hits of one subcarrier from the flags of the patterns
  function automatic logic [PATTERNS-1:0] hits(logic [PATTERNS-1:0] zero, logic [PATTERNS-1:0] empty,
                                               logic big, output logic [PATTERNS-1:0] moves);
    logic [PATTERNS-1:0] hit;
    hit[REGION]   = zero[REGION] && !empty[REGION];
    hit[SMALL]    = zero[SMALL] && !empty[SMALL];
    moves[REGION] = 1'b1;
    moves[SMALL]  = 1'b1;
    moves[PART1]  = !hit[REGION];
    hit[PART1]    = moves[PART1] && zero[PART1] && !empty[PART1];
    moves[PART2]  = !(hit[REGION] && big) && !hit[PART1];
    hit[PART2]    = moves[PART2] && zero[PART2] && !empty[PART2];
    return hit;
  endfunction

  function automatic logic [2:0] verdict(logic [PATTERNS-1:0] hit, logic big);
    if (hit[REGION] && big) begin
      verdict = {OWNER_ACK, hit[SMALL]};
    end else if (hit[PART1]) begin
      verdict = {OWNER_CSI1, hit[SMALL]};
    end else if (hit[PART2]) begin
      verdict = {OWNER_CSI2, hit[SMALL]};
    end else begin
      verdict = {OWNER_DATA, hit[SMALL]};
    end
  endfunction

  logic [PATTERNS-1:0] hit_first;
  logic [PATTERNS-1:0] moves_first;
  logic [PATTERNS-1:0] hit_second;
  logic [PATTERNS-1:0] moves_second;
  logic [PATTERNS-1:0] zero_between;
  logic [PATTERNS-1:0] empty_between;

  always_comb begin
    hit_first = hits(gap_zero, left_zero, ack_big, moves_first);
    for (int p = 0; p < PATTERNS; p++) begin
      if (hit_first[p]) begin
        zero_between[p] = step_one[p];
        empty_between[p] = left_one[p];
      end else begin
        zero_between[p] = moves_first[p] ? gap_one[p] : gap_zero[p];
        empty_between[p] = left_zero[p];
      end
    end
    hit_second = hits(zero_between, empty_between, ack_big, moves_second);
  end

  // A 1-2 bit HARQ-ACK RE keeps the owner that the allocation gave it (data
  // or CSI part 2), and zero marks the bits that the HARQ-ACK overwrites.
  assign {owner_first, zero_first}   = verdict(hit_first, ack_big);
  assign {owner_second, zero_second} = verdict(hit_second, ack_big);
  assign rank                        = counted;

  // --------------------------------------------------------------------------
  // Next state after one or two subcarriers
  // --------------------------------------------------------------------------
  logic [PATTERNS-1:0][9:0] gap_after;
  logic [PATTERNS-1:0][9:0] left_after;
  logic [2:0][9:0]          counted_after;

  always_comb begin
    for (int p = 0; p < PATTERNS; p++) begin
      logic [9:0] gap_one_step;
      gap_one_step = hit_first[p] ? (step[p] - 10'd1) : (moves_first[p] ? (gap[p] - 10'd1) : gap[p]);
      if (advance == 2'd1) begin
        gap_after[p] = gap_one_step;
        left_after[p] = left[p] - 10'(hit_first[p]);
      end else if (hit_second[p]) begin
        gap_after[p] = step[p] - 10'd1;
        left_after[p] = left[p] - 10'(hit_first[p]) - 10'd1;
      end else begin
        gap_after[p] = moves_second[p] ? (gap_one_step - 10'd1) : gap_one_step;
        left_after[p] = left[p] - 10'(hit_first[p]);
      end
    end
    if (advance == 2'd1) begin
      counted_after[0] = counted[0] + 10'(ack_big ? hit_first[REGION] : hit_first[SMALL]);
      counted_after[1] = counted[1] + 10'(hit_first[PART1]);
      counted_after[2] = counted[2] + 10'(hit_first[PART2]);
    end else begin
      counted_after[0] = counted[0] + (ack_big ? (10'(hit_first[REGION]) + 10'(hit_second[REGION]))
                                               : (10'(hit_first[SMALL]) + 10'(hit_second[SMALL])));
      counted_after[1] = counted[1] + 10'(hit_first[PART1]) + 10'(hit_second[PART1]);
      counted_after[2] = counted[2] + 10'(hit_first[PART2]) + 10'(hit_second[PART2]);
    end
  end

  logic [PATTERNS-1:0][9:0] count_of;

  assign count_of[REGION] = layout.region_count;
  assign count_of[SMALL]  = layout.small_count;
  assign count_of[PART1]  = layout.part1_count;
  assign count_of[PART2]  = layout.part2_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      left <= '0;
      gap_zero <= '1;
      gap_one <= '0;
      left_zero_held <= '1;
      left_one_held <= '0;
      fresh <= 1'b0;
      step <= '0;
      counted <= '0;
      subcarrier <= 10'd0;
    end else if (restart) begin
      step[REGION] <= layout.region_step;
      step[SMALL] <= layout.small_step;
      step[PART1] <= layout.part1_step;
      step[PART2] <= layout.part2_step;
      for (int p = 0; p < PATTERNS; p++) begin
        gap[p] <= 10'd0;
        gap_zero[p] <= 1'b1;
        gap_one[p] <= 1'b0;
        left[p] <= count_of[p];
      end
      fresh <= 1'b1;
      counted <= '0;
      subcarrier <= 10'd0;
    end else if (advance != 2'd0) begin
      for (int p = 0; p < PATTERNS; p++) begin
        gap[p] <= gap_after[p];
        gap_zero[p] <= (gap_after[p] == 10'd0);
        gap_one[p] <= (gap_after[p] == 10'd1);
        left[p] <= left_after[p];
        left_zero_held[p] <= (left_after[p] == 10'd0);
        left_one_held[p] <= (left_after[p] == 10'd1);
      end
      fresh <= 1'b0;
      counted <= counted_after;
      subcarrier <= subcarrier + 10'(advance);
    end
  end

endmodule
