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
  // Owners
  // --------------------------------------------------------------------------
  localparam logic [1:0] OWNER_DATA = 2'd0;
  localparam logic [1:0] OWNER_ACK  = 2'd1;
  localparam logic [1:0] OWNER_CSI1 = 2'd2;
  localparam logic [1:0] OWNER_CSI2 = 2'd3;

  // Each pattern keeps the distance to its next member in its own index
  // space and the members still to come.
  typedef struct packed {
    logic [9:0] region_gap;
    logic [9:0] region_left;
    logic [9:0] small_gap;
    logic [9:0] small_left;
    logic [9:0] part1_gap;
    logic [9:0] part1_left;
    logic [9:0] part2_gap;
    logic [9:0] part2_left;
    logic [9:0] ack_rank;
    logic [9:0] part1_rank;
    logic [9:0] part2_rank;
  } scan_t;

  typedef struct packed {
    logic [1:0] owner;
    logic       zero;
  } verdict_t;

  symbol_layout_t steps;
  scan_t          state;
  scan_t          after_first;
  scan_t          after_second;
  verdict_t       first;
  verdict_t       second;

  function automatic logic [9:0] next_gap(logic hit, logic [9:0] gap, logic [9:0] step, logic moves);
    if (hit) begin
      next_gap = step - 10'd1;
    end else if (moves) begin
      next_gap = gap - 10'd1;
    end else begin
      next_gap = gap;
    end
  endfunction

  function automatic scan_t scan_step(scan_t now, symbol_layout_t layout_now, logic big, output verdict_t verdict);
    logic  region_hit;
    logic  small_hit;
    logic  part1_space;
    logic  part1_hit;
    logic  part2_space;
    logic  part2_hit;
    scan_t next;
    region_hit  = (now.region_left != 10'd0) && (now.region_gap == 10'd0);
    small_hit   = (now.small_left != 10'd0) && (now.small_gap == 10'd0);
    part1_space = !region_hit;
    part1_hit   = part1_space && (now.part1_left != 10'd0) && (now.part1_gap == 10'd0);
    part2_space = !(region_hit && big) && !part1_hit;
    part2_hit   = part2_space && (now.part2_left != 10'd0) && (now.part2_gap == 10'd0);
    next = now;
    next.region_gap  = next_gap(region_hit, now.region_gap, layout_now.region_step, 1'b1);
    next.region_left = now.region_left - 10'(region_hit);
    next.small_gap   = next_gap(small_hit, now.small_gap, layout_now.small_step, 1'b1);
    next.small_left  = now.small_left - 10'(small_hit);
    next.part1_gap   = next_gap(part1_hit, now.part1_gap, layout_now.part1_step, part1_space);
    next.part1_left  = now.part1_left - 10'(part1_hit);
    next.part2_gap   = next_gap(part2_hit, now.part2_gap, layout_now.part2_step, part2_space);
    next.part2_left  = now.part2_left - 10'(part2_hit);
    next.ack_rank    = now.ack_rank + 10'((big ? region_hit : small_hit));
    next.part1_rank  = now.part1_rank + 10'(part1_hit);
    next.part2_rank  = now.part2_rank + 10'(part2_hit);
    if (region_hit && big) begin
      verdict.owner = OWNER_ACK;
    end else if (part1_hit) begin
      verdict.owner = OWNER_CSI1;
    end else if (part2_hit) begin
      verdict.owner = OWNER_CSI2;
    end else begin
      verdict.owner = OWNER_DATA;
    end
    verdict.zero = small_hit;
    return next;
  endfunction

  always_comb begin
    after_first  = scan_step(state, steps, ack_big, first);
    after_second = scan_step(after_first, steps, ack_big, second);
  end

  // A 1-2 bit HARQ-ACK RE keeps the owner that the allocation gave it (data
  // or CSI part 2), and zero marks the bits that the HARQ-ACK overwrites.
  assign owner_first  = first.owner;
  assign owner_second = second.owner;
  assign zero_first   = first.zero;
  assign zero_second  = second.zero;
  assign rank[0]      = state.ack_rank;
  assign rank[1]      = state.part1_rank;
  assign rank[2]      = state.part2_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      steps <= '0;
      subcarrier <= 10'd0;
    end else if (restart) begin
      steps <= layout;
      subcarrier <= 10'd0;
      state.region_gap <= 10'd0;
      state.region_left <= layout.region_count;
      state.small_gap <= 10'd0;
      state.small_left <= layout.small_count;
      state.part1_gap <= 10'd0;
      state.part1_left <= layout.part1_count;
      state.part2_gap <= 10'd0;
      state.part2_left <= layout.part2_count;
      state.ack_rank <= 10'd0;
      state.part1_rank <= 10'd0;
      state.part2_rank <= 10'd0;
    end else if (advance == 2'd1) begin
      state <= after_first;
      subcarrier <= subcarrier + 10'd1;
    end else if (advance == 2'd2) begin
      state <= after_second;
      subcarrier <= subcarrier + 10'd2;
    end
  end

endmodule
