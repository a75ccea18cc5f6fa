// ----------------------------------------------------------------------------
// field_uci_map.sv : maps UCI RE groups to row read operations
// ----------------------------------------------------------------------------
module field_uci_map
  import uci_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             flow,
  input  uci_group_t       group,
  output logic             ops_valid,
  output uci_op_t [3:0]    ops,
  output logic [2:0]       ops_count,
  output logic             busy
);

  // every stage moves on flow alone, so the stages share one gated clock
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (flow || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // fields a group still needs after its index is known
  typedef struct packed {
    logic              valid;
    logic [1:0]        mode;
    logic [9:0]        divisor;
    logic [9:0]        reach;
    logic [12:0]       row;
    logic [3:0]        qm;
    logic [2:0]        lanes;
    logic [2:0][3:0]   length;
    logic [2:0][3:0]   target;
    logic [2:0]        first_bit;
    logic              tiny;
    logic              zero;
    logic              last;
  } carry_t;

  // and after its subcarriers are known
  typedef struct packed {
    logic              valid;
    logic [2:0]        lanes;
    logic [2:0][3:0]   length;
    logic [2:0][3:0]   target;
    logic [2:0]        first_bit;
    logic              tiny;
    logic              zero;
    logic              last;
  } lanes_t;

  function automatic carry_t carry(uci_group_t from);
    return '{valid: from.valid, mode: from.mode, divisor: from.divisor, reach: from.reach, row: from.row,
             qm: from.qm, lanes: from.lanes, length: from.length, target: from.target,
             first_bit: from.first_bit, tiny: from.tiny, zero: from.zero, last: from.last};
  endfunction

  // --------------------------------------------------------------------------
  // Index in the field's space
  // --------------------------------------------------------------------------
  uci_group_t e_group;
  logic [9:0] e_index;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      e_group <= '0;
      e_index <= 10'd0;
    end else begin
      e_group <= group;
      e_index <= 10'(group.rank * group.step);
    end
  end

  // --------------------------------------------------------------------------
  // Quotient by the exclusion period, from the reciprocal
  // --------------------------------------------------------------------------
  carry_t          f_group;
  logic [2:0][9:0] f_index;
  logic [19:0]     f_product;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      f_group <= '0;
      f_index <= '0;
      f_product <= 20'd0;
    end else begin
      f_group <= carry(e_group);
      f_index[0] <= e_index;
      f_index[1] <= e_index + e_group.step;
      f_index[2] <= e_index + {e_group.step[8:0], 1'b0};
      f_product <= e_index * e_group.recip;
    end
  end

  carry_t          g_group;
  logic [2:0][9:0] g_index;
  logic [9:0]      g_estimate;
  logic [10:0]     g_multiple;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      g_group <= '0;
      g_index <= '0;
      g_estimate <= 10'd0;
      g_multiple <= 11'd0;
    end else begin
      g_group <= f_group;
      g_index <= f_index;
      // a period of two has no ten-bit reciprocal, and its quotient is the index
      if (f_group.divisor == 10'd1) begin
        g_estimate <= f_index[0];
        g_multiple <= {1'b0, f_index[0]};
      end else begin
        g_estimate <= f_product[19:10];
        g_multiple <= 11'(f_product[19:10] * f_group.divisor);
      end
    end
  end

  // the estimate is the quotient or one below it
  carry_t          h_group;
  logic [2:0][9:0] h_index;
  logic [9:0]      h_quotient;
  logic [9:0]      h_remainder;
  logic [10:0]     g_left;
  logic            g_short;

  assign g_left  = {1'b0, g_index[0]} - g_multiple;
  assign g_short = (g_left >= {1'b0, g_group.divisor});

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      h_group <= '0;
      h_index <= '0;
      h_quotient <= 10'd0;
      h_remainder <= 10'd0;
    end else begin
      h_group <= g_group;
      h_index <= g_index;
      h_quotient <= g_estimate + 10'(g_short);
      h_remainder <= g_short ? 10'(g_left - {1'b0, g_group.divisor}) : g_left[9:0];
    end
  end

  // --------------------------------------------------------------------------
  // Subcarriers
  // --------------------------------------------------------------------------
  carry_t          k_group;
  logic [2:0][9:0] k_subcarrier;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      k_group <= '0;
      k_subcarrier <= '0;
    end else begin
      k_group <= h_group;
      for (int n = 0; n < 3; n++) begin
        logic [9:0] quotient;
        logic [9:0] skipped;
        if (h_group.divisor == 10'd1) begin
          quotient = h_quotient + 10'(n);
        end else begin
          quotient = h_quotient + 10'((h_remainder + 10'(n)) >= h_group.divisor);
        end
        case (h_group.mode)
          MAP_OFFSET: skipped = h_group.reach;
          MAP_SPREAD: skipped = ((quotient + 10'd1) < h_group.reach) ? (quotient + 10'd1) : h_group.reach;
          default:    skipped = 10'd0;
        endcase
        k_subcarrier[n] <= h_index[n] + skipped;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rows and lanes
  // --------------------------------------------------------------------------
  lanes_t           l_group;
  logic [2:0][12:0] l_row;
  logic [2:0][3:0]  l_source;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      l_group <= '0;
      l_row <= '0;
      l_source <= '0;
    end else begin
      l_group <= '{valid: k_group.valid, lanes: k_group.lanes, length: k_group.length, target: k_group.target,
                    first_bit: k_group.first_bit, tiny: k_group.tiny, zero: k_group.zero, last: k_group.last};
      for (int n = 0; n < 3; n++) begin
        logic [12:0] address;
        address = 13'(k_subcarrier[n]) * 13'(k_group.qm) + ((n == 0) ? 13'(k_group.first_bit) : 13'd0);
        l_row[n] <= k_group.row + 13'(address[12:4]);
        l_source[n] <= address[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Raw operations, one per row an RE touches
  // --------------------------------------------------------------------------
  function automatic logic [15:0] span(logic [3:0] start, logic [4:0] length);
    logic [4:0] stop;
    stop = 5'(start) + length;
    for (int d = 0; d < 16; d++) begin
      span[d] = (5'(d) >= 5'(start)) && (5'(d) < stop);
    end
  endfunction

  logic [2:0]          m_lane;
  logic [2:0]          m_split;
  logic [2:0]          m_merge;
  uci_op_t [2:0]       m_head;
  uci_op_t [2:0]       m_tail;
  logic                m_last;
  logic                m_valid;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      m_lane <= 3'd0;
      m_split <= 3'd0;
      m_merge <= 3'd0;
      m_head <= '0;
      m_tail <= '0;
      m_last <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      m_valid <= l_group.valid;
      m_last <= l_group.last;
      for (int n = 0; n < 3; n++) begin
        logic [4:0]  reach_end;
        logic [4:0]  head_length;
        logic [3:0]  rotation;
        logic [15:0] zero;
        logic        valid;
        valid = l_group.valid && l_group.lanes[n];
        reach_end = 5'(l_source[n]) + 5'(l_group.length[n]);
        head_length = (reach_end > 5'd16) ? (5'd16 - 5'(l_source[n])) : 5'(l_group.length[n]);
        rotation = l_source[n] - l_group.target[n];
        zero = 16'd0;
        for (int d = 0; d < 16; d++) begin
          logic [4:0] bit_index;
          bit_index = ((n == 0) ? 5'(l_group.first_bit) : 5'd0) + 5'(d) - 5'(l_group.target[n]);
          zero[d] = l_group.zero || (l_group.tiny && (bit_index >= 5'd2));
        end
        m_lane[n] <= valid;
        m_split[n] <= valid && (reach_end > 5'd16);
        m_head[n] <= '{row: l_row[n], rotation: rotation, mask: span(l_group.target[n], head_length),
                       zero: zero, last: 1'b0};
        m_tail[n] <= '{row: l_row[n] + 13'd1, rotation: rotation,
                       mask: span(l_group.target[n] + 4'(head_length), 5'(l_group.length[n]) - head_length),
                       zero: zero, last: 1'b0};
      end
      // a lane continuing the previous lane's last row with the same rotation
      m_merge[0] <= 1'b0;
      for (int n = 1; n < 3; n++) begin
        logic [12:0] previous_row;
        previous_row = ((5'(l_source[n-1]) + 5'(l_group.length[n-1])) > 5'd16) ? (l_row[n-1] + 13'd1) : l_row[n-1];
        m_merge[n] <= (l_row[n] == previous_row) && ((l_source[n] - l_group.target[n])
                                                      == (l_source[n-1] - l_group.target[n-1]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merged operations
  // --------------------------------------------------------------------------
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      ops_valid <= 1'b0;
      ops <= '0;
      ops_count <= 3'd0;
    end else begin
      uci_op_t [3:0] list;
      logic [2:0]    count;
      list = '0;
      count = 3'd0;
      for (int n = 0; n < 3; n++) begin
        if (m_lane[n]) begin
          if (m_merge[n] && (count != 3'd0)) begin
            list[2'(count - 3'd1)].zero = (list[2'(count - 3'd1)].zero & list[2'(count - 3'd1)].mask)
                                          | (m_head[n].zero & m_head[n].mask);
            list[2'(count - 3'd1)].mask = list[2'(count - 3'd1)].mask | m_head[n].mask;
          end else if (count < 3'd4) begin
            list[2'(count)] = m_head[n];
            count = count + 3'd1;
          end
          if (m_split[n] && (count < 3'd4)) begin
            list[2'(count)] = m_tail[n];
            count = count + 3'd1;
          end
        end
      end
      if (count != 3'd0) begin
        list[2'(count - 3'd1)].last = m_last;
      end
      ops_valid <= m_valid && (count != 3'd0);
      ops <= list;
      ops_count <= count;
    end
  end

  assign busy = e_group.valid || f_group.valid || g_group.valid || h_group.valid || k_group.valid
                || l_group.valid || m_valid || ops_valid;

endmodule
