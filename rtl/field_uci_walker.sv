// ----------------------------------------------------------------------------
// field_uci_walker.sv : serves UCI fields and splits requests into REs
// ----------------------------------------------------------------------------
module field_uci_walker
  import uci_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // slots
  input  logic [1:0]          entry_ready,
  input  logic [1:0]          entry_drop,
  input  logic [1:0]          entry_cut,
  input  slot_params_t [1:0]  entry_params,
  input  logic [1:0][12:0]    entry_base,
  input  logic [12:0]         write_row,

  // polar rate recovery
  output logic                field_valid,
  input  logic                field_ready,
  output field_desc_t         field_desc,
  input  logic                request_valid,
  output logic                request_ready,
  input  logic [15:0]         request_position,
  input  logic [4:0]          request_count,
  input  logic                field_done,
  input  logic                polar_idle,
  output logic                polar_cut,

  // RE groups
  input  logic                flow,
  output uci_group_t          group,
  input  logic                map_busy,

  // progress
  output logic                active,
  output logic                entry,
  output logic [12:0]         position,
  output logic                done,
  output logic                done_entry,
  output logic                polar_begin,
  output logic                polar_begin_entry
);

  typedef enum logic [3:0] {
    IDLE,
    PICK,
    WAIT_ROWS,
    TABLE,
    DESCRIBE,
    SERVE,
    SETTLE,
    SETTLE_LEFT,
    FINISH
  } state_t;

  state_t         state;
  slot_params_t   params;
  logic           dropped;

  assign params  = entry_params[entry];
  assign dropped = entry_drop[entry];

  // --------------------------------------------------------------------------
  // Field order
  // --------------------------------------------------------------------------
  logic [2:0]      field_left;
  logic [2:0]      first_done;
  logic [2:0][3:0] segment_last;
  logic [2:0][3:0] field_last;
  logic [1:0]      field_class;
  logic            segment;
  logic            slot_first;
  uci_field_t      field;
  logic [3:0]      field_end;
  logic            fields_sent;
  logic            left_sent;
  logic            left_entry;
  logic [3:0]      field_qm;
  logic            tiny_field;

  assign field_last[0] = params.ack_big ? params.ack_region.last : params.small_ack.last;
  assign field_last[1] = params.csi1.last;
  assign field_last[2] = params.csi2.last;
  assign tiny_field    = (field_class == 2'd0) && !params.ack_big;

  // the first segment of a two-segment field is served once its own REs are in
  assign segment_last[0] = (params.ack.two_segments && !first_done[0]) ? params.ack.middle : field_last[0];
  assign segment_last[1] = (params.part1.two_segments && !first_done[1]) ? params.part1.middle : field_last[1];
  assign segment_last[2] = (params.part2.two_segments && !first_done[2]) ? params.part2.middle : field_last[2];

  always_comb begin
    case (field_class)
      2'd0:    field = params.ack;
      2'd1:    field = params.part1;
      default: field = params.part2;
    endcase
  end

  // earliest completing segment still to do
  logic [1:0] pick_class;
  logic       pick_found;

  always_comb begin
    pick_class = 2'd0;
    pick_found = 1'b0;
    for (int f = 2; f >= 0; f--) begin
      if (field_left[f] && (!pick_found || (segment_last[f] <= segment_last[pick_class]))) begin
        pick_class = 2'(f);
        pick_found = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol rows
  // --------------------------------------------------------------------------
  function automatic logic [3:0] symbols_before(logic [13:0] dmrs_mask, logic [3:0] symbol);
    symbols_before = 4'd0;
    for (int l = 0; l < 14; l++) begin
      if ((4'(l) < symbol) && !dmrs_mask[l]) begin
        symbols_before = symbols_before + 4'd1;
      end
    end
  endfunction

  // end of the field's last symbol, two stages behind field_end
  logic [3:0]  end_symbols;
  logic [12:0] end_row;
  logic [12:0] end_gap;
  logic        rows_ready;
  logic [1:0]  end_settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_symbols <= 4'd0;
      end_row <= 13'd0;
    end else begin
      end_symbols <= symbols_before(params.dmrs_mask, field_end + 4'd1);
      end_row <= entry_base[entry] + 13'(end_symbols) * 13'(params.symbol_beats);
    end
  end

  assign end_gap    = write_row - end_row;
  assign rows_ready = !end_gap[12] && (end_settle == 2'd2);

  // --------------------------------------------------------------------------
  // Rank table
  // --------------------------------------------------------------------------
  function automatic logic [9:0] layout_count(symbol_layout_t layout, logic [1:0] field_kind, logic big);
    case (field_kind)
      2'd0:    layout_count = big ? layout.region_count : layout.small_count;
      2'd1:    layout_count = layout.part1_count;
      default: layout_count = layout.part2_count;
    endcase
  endfunction

  logic [14:0][12:0] rank_start;
  logic [3:0]        table_symbol;
  symbol_layout_t    table_layout;

  logic [9:0] table_count;
  logic       table_primed;
  logic       table_loaded;
  logic [1:0] table_class;

  assign table_layout = symbol_layout(params, table_symbol);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_count <= 10'd0;
    end else begin
      table_count <= layout_count(table_layout, field_class, params.ack_big);
    end
  end

  // --------------------------------------------------------------------------
  // Request stages
  // --------------------------------------------------------------------------
  logic        b_valid;
  logic [4:0]  b_count;
  logic [30:0] b_product;
  logic [3:0]  b_bit;
  logic        b_move;
  logic        d_busy;
  logic        d_free;

  // Rank queue of four entries, so that request_ready comes from registers alone
  typedef struct packed {
    logic [12:0] rank;
    logic [3:0]  first_bit;
    logic [4:0]  count;
    logic [3:0]  res;
  } start_t;

  localparam int STARTS = 4;

  start_t [STARTS-1:0] c_queue;
  logic [2:0]          c_fill;
  logic         c_valid;
  logic         c_move;
  logic         c_push;
  start_t       c_new;
  logic [12:0]  c_rank;
  logic [3:0]   c_bit;
  logic [4:0]   c_count;

  // remainder by 3 from the base-4 digits, since 4 is 1 modulo 3
  function automatic logic [1:0] modulo_three(logic [14:0] value);
    logic [4:0] digits;
    digits = 5'(value[14]);
    for (int i = 0; i < 7; i++) begin
      digits = digits + 5'(value[2*i +: 2]);
    end
    modulo_three = 2'(digits % 5'd3);
  endfunction

  // Positions at Qm 2, 4 and 8 reach the rank queue directly; at Qm 6 the
  // third of half the position takes one more stage.
  logic        sixth;
  logic [12:0] third_rank;

  assign sixth         = (field_qm == 4'd6);
  assign c_valid       = (c_fill != 3'd0);
  assign c_move        = c_valid && d_free;
  assign b_move        = b_valid && (c_fill != 3'(STARTS));
  assign request_ready = (state == SERVE) && (sixth ? !b_valid : (c_fill != 3'(STARTS)));
  assign third_rank    = 13'(b_product[30:17]);
  assign c_push        = sixth ? b_move : (request_valid && request_ready);
  assign c_rank        = c_queue[0].rank;
  assign c_bit         = c_queue[0].first_bit;
  assign c_count       = c_queue[0].count;

  // REs a request spans, from its first bit and its length
  function automatic logic [3:0] re_span(logic [3:0] first_bit, logic [4:0] count, logic [3:0] qm);
    logic [4:0] reach;
    reach = 5'(first_bit) + count - 5'd1;
    case (qm)
      4'd2:    re_span = 4'(reach >> 1) + 4'd1;
      4'd4:    re_span = 4'(reach >> 2) + 4'd1;
      4'd6:    re_span = 4'(reach / 5'd6) + 4'd1;
      default: re_span = 4'(reach >> 3) + 4'd1;
    endcase
  endfunction

  always_comb begin
    c_new.count = request_count;
    case (field_qm)
      4'd2: begin
        c_new.rank = 13'(request_position >> 1);
        c_new.first_bit = {3'd0, request_position[0]};
      end
      4'd4: begin
        c_new.rank = 13'(request_position >> 2);
        c_new.first_bit = {2'd0, request_position[1:0]};
      end
      4'd6: begin
        c_new.rank = third_rank;
        c_new.first_bit = b_bit;
        c_new.count = b_count;
      end
      default: begin
        c_new.rank = 13'(request_position >> 3);
        c_new.first_bit = {1'b0, request_position[2:0]};
      end
    endcase
    c_new.res = re_span(c_new.first_bit, c_new.count, field_qm);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_count <= 5'd0;
      b_product <= 31'd0;
      b_bit <= 4'd0;
      c_queue <= '0;
      c_fill <= 3'd0;
    end else begin
      if (request_valid && request_ready && sixth) begin
        b_valid <= 1'b1;
        b_count <= request_count;
        b_product <= 31'(request_position[15:1]) * 31'd43691;
        b_bit <= {1'b0, modulo_three(request_position[15:1]), request_position[0]};
      end else if (b_move) begin
        b_valid <= 1'b0;
      end
      // shift out at the head, append behind the last valid entry
      for (int i = 0; i < STARTS; i++) begin
        logic [2:0] kept;
        kept = c_fill - 3'(c_move);
        if (c_move && (i < STARTS - 1)) begin
          c_queue[i] <= c_queue[i + 1];
        end
        if (c_push && (3'(i) == kept)) begin
          c_queue[i] <= c_new;
        end
      end
      c_fill <= c_fill + 3'(c_push) - 3'(c_move);
    end
  end

  // --------------------------------------------------------------------------
  // Symbol cache
  // --------------------------------------------------------------------------
  logic        cache_valid;
  logic [3:0]  cache_symbol;
  logic [12:0] cache_start;
  logic [12:0] cache_end;
  logic [12:0] cache_row;
  logic [1:0]  cache_mode;
  logic [9:0]  cache_step;
  logic [9:0]  cache_divisor;
  logic [9:0]  cache_reach;
  logic [9:0]  cache_recip;
  logic        cache_slow;
  logic        cache_multi;
  logic [1:0]  lookup_phase;
  logic [3:0]  lookup_symbol;

  logic [12:0] cur_rank;
  logic [3:0]  cur_bit;
  logic [4:0]  cur_left;
  logic [3:0]  cur_lane;
  logic        hit;

  assign hit = cache_valid && (cur_rank >= cache_start) && (cur_rank < cache_end);

  // The symbol left last is kept as a spare, because a band of the triangle
  // walk sweeps the segment and then returns to its start; a miss that the
  // spare covers swaps the two in a cycle instead of a lookup.
  typedef struct packed {
    logic        valid;
    logic [3:0]  symbol;
    logic [12:0] start;
    logic [12:0] finish;
    logic [12:0] row;
    logic [1:0]  mode;
    logic [9:0]  step;
    logic [9:0]  divisor;
    logic [9:0]  reach;
    logic [9:0]  recip;
    logic        slow;
    logic        multi;
  } cache_entry_t;

  cache_entry_t spare;
  cache_entry_t current;
  logic         spare_hit;

  assign current   = '{valid: cache_valid, symbol: cache_symbol, start: cache_start, finish: cache_end,
                       row: cache_row, mode: cache_mode, step: cache_step, divisor: cache_divisor,
                       reach: cache_reach, recip: cache_recip, slow: cache_slow, multi: cache_multi};
  assign spare_hit = spare.valid && (cur_rank >= spare.start) && (cur_rank < spare.finish);

  // largest symbol whose first rank is not above the current rank
  logic [3:0] found_symbol;

  always_comb begin
    found_symbol = 4'd0;
    for (int l = 1; l < 14; l++) begin
      if (rank_start[l] <= cur_rank) begin
        found_symbol = 4'(l);
      end
    end
  end

  // mapping of the field in the looked-up symbol
  symbol_layout_t fill_layout;
  logic [9:0]     fill_step;
  logic [1:0]     fill_mode;
  logic [9:0]     fill_period;
  logic [9:0]     fill_reach;
  logic [9:0]     fill_recip;
  logic           fill_slow;

  logic [3:0] lookup_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_layout <= '0;
      lookup_before <= 4'd0;
    end else begin
      fill_layout <= symbol_layout(params, lookup_symbol);
      lookup_before <= symbols_before(params.dmrs_mask, lookup_symbol);
    end
  end

  always_comb begin
    fill_step = 10'd1;
    fill_period = 10'd1;
    fill_reach = 10'd0;
    fill_recip = 10'd0;
    fill_slow = 1'b0;
    case (field_class)
      2'd0: begin
        fill_step = params.ack_big ? fill_layout.region_step : fill_layout.small_step;
      end
      2'd1: begin
        fill_step = fill_layout.part1_step;
        fill_period = fill_layout.region_step;
        fill_reach = fill_layout.region_count;
        fill_recip = params.ack_region.recip;
      end
      default: begin
        fill_step = fill_layout.part2_step;
        if ((fill_layout.small_count != 10'd0)
            || ((fill_layout.region_count != 10'd0) && (fill_layout.part1_count != 10'd0))) begin
          fill_slow = 1'b1;
        end else if (fill_layout.part1_count != 10'd0) begin
          fill_period = fill_layout.part1_step;
          fill_reach = fill_layout.part1_count;
          fill_recip = params.csi1.recip;
        end else if (params.ack_big) begin
          fill_period = fill_layout.region_step;
          fill_reach = fill_layout.region_count;
          fill_recip = params.ack_region.recip;
        end
      end
    endcase
    if (fill_reach == 10'd0) begin
      fill_mode = MAP_PLAIN;
    end else if (fill_period == 10'd1) begin
      fill_mode = MAP_OFFSET;
    end else begin
      fill_mode = MAP_SPREAD;
    end
  end

  // --------------------------------------------------------------------------
  // Slow path: scan the symbol for the RE of this rank
  // --------------------------------------------------------------------------
  logic            scan_restart;
  logic [1:0]      scan_advance;
  logic [9:0]      subcarrier;
  logic [1:0]      owner_first;
  logic [1:0]      owner_second;
  logic            zero_first;
  logic            zero_second;
  logic [2:0][9:0] scan_rank;
  logic            scanner_ready;
  logic [3:0]      scanner_symbol;
  logic            found_valid;
  logic [9:0]      found_subcarrier;
  logic            found_zero;
  logic [9:0]      seek_rank;
  logic            seeking;

  re_scanner u_scanner (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (scan_restart),
    .layout       (symbol_layout(params, cache_symbol)),
    .ack_big      (params.ack_big),
    .advance      (scan_advance),
    .subcarrier   (subcarrier),
    .owner_first  (owner_first),
    .zero_first   (zero_first),
    .owner_second (owner_second),
    .zero_second  (zero_second),
    .rank         (scan_rank)
  );

  logic       member_first;
  logic       member_second;
  logic [9:0] member_rank;
  logic       hit_first;
  logic       hit_second;

  always_comb begin
    case (field_class)
      2'd0: begin
        member_first  = params.ack_big ? (owner_first == 2'd1) : zero_first;
        member_second = params.ack_big ? (owner_second == 2'd1) : zero_second;
        member_rank   = scan_rank[0];
      end
      2'd1: begin
        member_first  = (owner_first == 2'd2);
        member_second = (owner_second == 2'd2);
        member_rank   = scan_rank[1];
      end
      default: begin
        member_first  = (owner_first == 2'd3);
        member_second = (owner_second == 2'd3);
        member_rank   = scan_rank[2];
      end
    endcase
  end

  assign seek_rank  = 10'(cur_rank - cache_start);
  assign seeking    = d_busy && hit && cache_slow && !found_valid && (lookup_phase == 2'd0);
  assign hit_first  = member_first && (member_rank == seek_rank);
  assign hit_second = member_second && ((member_rank + 10'(member_first)) == seek_rank);

  always_comb begin
    scan_restart = 1'b0;
    scan_advance = 2'd0;
    if (seeking) begin
      if (!scanner_ready || (scanner_symbol != cache_symbol) || (member_rank > seek_rank)) begin
        scan_restart = 1'b1;
      end else if (hit_first) begin
        scan_advance = 2'd1;
      end else begin
        scan_advance = 2'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // RE groups
  // --------------------------------------------------------------------------
  logic [3:0] length_first;
  logic [4:0] rest_first;
  logic [3:0] length_second;
  logic [4:0] rest_second;
  logic [3:0] length_third;
  logic [12:0] symbol_left;
  logic [1:0] lane_limit;
  logic [2:0] lanes;
  logic [4:0] consumed;
  logic [1:0] res_used;
  logic       emit_fast;
  logic       emit_slow;
  logic       emit;
  logic       finishing;

  function automatic logic [3:0] at_most(logic [4:0] value, logic [3:0] limit);
    return (value < 5'(limit)) ? value[3:0] : limit;
  endfunction

  assign length_first  = at_most(cur_left, field_qm - cur_bit);
  assign rest_first    = cur_left - 5'(length_first);
  assign length_second = at_most(rest_first, field_qm);
  assign rest_second   = rest_first - 5'(length_second);
  assign length_third  = at_most(rest_second, field_qm);
  assign symbol_left   = cache_end - cur_rank;

  always_comb begin
    if (cache_slow || !cache_multi) begin
      lane_limit = 2'd1;
    end else if (field_qm == 4'd6) begin
      lane_limit = 2'd2;
    end else begin
      lane_limit = 2'd3;
    end
    if (emit_slow) begin
      lanes = 3'b001;
    end else begin
      lanes[0] = 1'b1;
      lanes[1] = (lane_limit >= 2'd2) && (symbol_left >= 13'd2) && (length_second != 4'd0);
      lanes[2] = (lane_limit == 2'd3) && (symbol_left >= 13'd3) && (length_third != 4'd0) && lanes[1];
    end
    consumed = 5'(length_first) + (lanes[1] ? 5'(length_second) : 5'd0) + (lanes[2] ? 5'(length_third) : 5'd0);
    res_used = 2'(lanes[0]) + 2'(lanes[1]) + 2'(lanes[2]);
  end

  assign emit_fast = d_busy && hit && !cache_slow && (lookup_phase == 2'd0) && flow;
  assign emit_slow = d_busy && found_valid && flow;
  assign emit      = emit_fast || emit_slow;
  // A request that fits one group frees the stage in the cycle it leaves,
  // judged from registers alone; any other frees it a cycle after its last group.
  logic [3:0]  d_res;
  logic [12:0] d_end_rank;
  logic        fits;

  assign fits      = (d_res <= ((!cache_multi || cache_slow) ? 4'd1 : ((field_qm == 4'd6) ? 4'd2 : 4'd3)))
                     && (d_end_rank <= cache_end);
  assign finishing = emit && (consumed == cur_left);
  assign d_free    = !d_busy || (emit_fast && fits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
    end else if (flow) begin
      group <= '0;
      if (emit) begin
        group.valid <= 1'b1;
        group.mode <= emit_slow ? MAP_PLAIN : cache_mode;
        group.rank <= emit_slow ? found_subcarrier : 10'(cur_rank - cache_start);
        group.step <= emit_slow ? 10'd1 : cache_step;
        group.divisor <= cache_divisor;
        group.reach <= cache_reach;
        group.recip <= cache_recip;
        group.row <= cache_row;
        group.qm <= field_qm;
        group.lanes <= lanes;
        group.length[0] <= length_first;
        group.length[1] <= length_second;
        group.length[2] <= length_third;
        group.target[0] <= cur_lane;
        group.target[1] <= cur_lane + length_first;
        group.target[2] <= cur_lane + length_first + length_second;
        group.first_bit <= cur_bit[2:0];
        group.tiny <= tiny_field;
        group.zero <= emit_slow && found_zero;
        group.last <= finishing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_busy <= 1'b0;
      d_res <= 4'd0;
      d_end_rank <= 13'd0;
      cur_rank <= 13'd0;
      cur_bit <= 4'd0;
      cur_left <= 5'd0;
      cur_lane <= 4'd0;
      lookup_phase <= 2'd0;
      lookup_symbol <= 4'd0;
      found_valid <= 1'b0;
      found_subcarrier <= 10'd0;
      found_zero <= 1'b0;
    end else begin
      if (c_move) begin
        d_busy <= 1'b1;
        cur_rank <= c_rank;
        d_res <= c_queue[0].res;
        d_end_rank <= c_rank + 13'(c_queue[0].res);
        cur_bit <= c_bit;
        cur_left <= c_count;
        cur_lane <= 4'd0;
      end else if (emit) begin
        d_busy <= !finishing;
        cur_rank <= cur_rank + 13'(res_used);
        d_res <= d_res - 4'(res_used);
        cur_bit <= 4'd0;
        cur_left <= cur_left - consumed;
        cur_lane <= cur_lane + 4'(consumed);
      end
      if (emit_slow) begin
        found_valid <= 1'b0;
      end else if (seeking && !scan_restart && (hit_first || hit_second)) begin
        found_valid <= 1'b1;
        found_subcarrier <= hit_first ? subcarrier : (subcarrier + 10'd1);
        found_zero <= (field_class == 2'd2) && (hit_first ? zero_first : zero_second);
      end
      case (lookup_phase)
        2'd0: begin
          if (d_busy && !hit && !spare_hit) begin
            lookup_phase <= 2'd1;
          end
        end
        2'd1: begin
          lookup_symbol <= found_symbol;
          lookup_phase <= 2'd2;
        end
        2'd2: begin
          lookup_phase <= 2'd3;
        end
        default: begin
          lookup_phase <= 2'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
      cache_symbol <= 4'd0;
      cache_start <= 13'd0;
      cache_end <= 13'd0;
      cache_row <= 13'd0;
      cache_mode <= MAP_PLAIN;
      cache_step <= 10'd1;
      cache_divisor <= 10'd1;
      cache_reach <= 10'd0;
      cache_recip <= 10'd0;
      cache_slow <= 1'b0;
      cache_multi <= 1'b0;
      scanner_ready <= 1'b0;
      scanner_symbol <= 4'd0;
    end else begin
      if (state != SERVE) begin
        cache_valid <= 1'b0;
        scanner_ready <= 1'b0;
      end else if ((lookup_phase == 2'd0) && d_busy && !hit && spare_hit) begin
        cache_valid <= 1'b1;
        cache_symbol <= spare.symbol;
        cache_start <= spare.start;
        cache_end <= spare.finish;
        cache_row <= spare.row;
        cache_mode <= spare.mode;
        cache_step <= spare.step;
        cache_divisor <= spare.divisor;
        cache_reach <= spare.reach;
        cache_recip <= spare.recip;
        cache_slow <= spare.slow;
        cache_multi <= spare.multi;
      end else if (lookup_phase == 2'd3) begin
        cache_valid <= 1'b1;
        cache_symbol <= lookup_symbol;
        cache_start <= rank_start[lookup_symbol];
        cache_end <= rank_start[lookup_symbol + 4'd1];
        cache_row <= entry_base[entry] + 13'(lookup_before) * 13'(params.symbol_beats);
        cache_mode <= fill_mode;
        cache_step <= fill_step;
        cache_divisor <= fill_period - 10'd1;
        cache_reach <= fill_reach;
        cache_recip <= fill_recip;
        cache_slow <= fill_slow;
        cache_multi <= (fill_mode != MAP_SPREAD) || (fill_step == 10'd1);
      end
      if (scan_restart) begin
        scanner_ready <= 1'b1;
        scanner_symbol <= cache_symbol;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare <= '0;
    end else if (state != SERVE) begin
      spare.valid <= 1'b0;
    end else if (((lookup_phase == 2'd0) && d_busy && !hit && spare_hit) || (lookup_phase == 2'd3)) begin
      spare <= current;
    end
  end

  // --------------------------------------------------------------------------
  // Rows still held
  // --------------------------------------------------------------------------
  // A field still to do may read from the slot's first symbol on, and the
  // second segment of a field from the symbol its first segment ends in. The
  // row is two stages behind, so it counts only once the slot has been in
  // progress that long; before, the slot's first row is held.
  logic [3:0]  held_symbol;
  logic [3:0]  held_before;
  logic [12:0] held_row;
  logic        in_slot;
  logic [1:0]  held_age;
  logic        held_settled;
  logic [2:0]  field_two;
  logic [2:0][3:0] field_middle;

  assign field_two[0]    = params.ack.two_segments;
  assign field_two[1]    = params.part1.two_segments;
  assign field_two[2]    = params.part2.two_segments;
  assign field_middle[0] = params.ack.middle;
  assign field_middle[1] = params.part1.middle;
  assign field_middle[2] = params.part2.middle;
  assign in_slot         = (state == PICK) || (state == TABLE) || (state == WAIT_ROWS)
                           || (state == DESCRIBE) || (state == SERVE);
  assign held_settled    = (held_age == 2'd2);

  always_comb begin
    held_symbol = 4'd14;
    for (int f = 0; f < 3; f++) begin
      if (field_left[f]) begin
        if (!(field_two[f] && first_done[f])) begin
          held_symbol = 4'd0;
        end else if (field_middle[f] < held_symbol) begin
          held_symbol = field_middle[f];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_before <= 4'd0;
      held_row <= 13'd0;
      held_age <= 2'd0;
    end else begin
      held_before <= symbols_before(params.dmrs_mask, held_symbol);
      held_row <= entry_base[entry] + 13'(held_before) * 13'(params.symbol_beats);
      if (!in_slot) begin
        held_age <= 2'd0;
      end else if (!held_settled) begin
        held_age <= held_age + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Field control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      entry <= 1'b0;
      field_left <= 3'b000;
      first_done <= 3'b000;
      table_loaded <= 1'b0;
      table_class <= 2'd0;
      field_class <= 2'd0;
      field_end <= 4'd0;
      segment <= 1'b0;
      slot_first <= 1'b0;
      table_symbol <= 4'd0;
      rank_start <= '0;
      table_primed <= 1'b0;
      end_settle <= 2'd0;
      done <= 1'b0;
      done_entry <= 1'b0;
      fields_sent <= 1'b0;
      left_sent <= 1'b0;
      left_entry <= 1'b0;
      field_qm <= 4'd2;
      polar_cut <= 1'b0;
    end else begin
      done <= 1'b0;
      polar_cut <= 1'b0;
      case (state)
        // The slot left last may still be cut while it is written; its
        // polar abort must go out before anything of the next slot.
        IDLE: begin
          slot_first <= 1'b1;
          field_left <= {entry_params[entry].part2.present, entry_params[entry].part1.present,
                         entry_params[entry].ack.present};
          first_done <= 3'b000;
          table_loaded <= 1'b0;
          if (left_sent && entry_cut[left_entry]) begin
            state <= SETTLE_LEFT;
          end else if (entry_ready[entry]) begin
            left_sent <= 1'b0;
            state <= PICK;
          end
        end
        SETTLE_LEFT: begin
          if (polar_idle) begin
            polar_cut <= 1'b1;
            left_sent <= 1'b0;
            state <= IDLE;
          end
        end
        PICK: begin
          field_qm <= params.qm;
          if (dropped && fields_sent) begin
            state <= SETTLE;
          end else if (dropped || !pick_found) begin
            state <= FINISH;
          end else begin
            field_class <= pick_class;
            field_end <= segment_last[pick_class];
            segment <= first_done[pick_class];
            end_settle <= 2'd0;
            table_symbol <= 4'd0;
            table_primed <= 1'b0;
            rank_start[0] <= 13'd0;
            if (table_loaded && (table_class == pick_class)) begin
              state <= WAIT_ROWS;
            end else begin
              state <= TABLE;
            end
          end
        end
        // The rank table needs no rows, so it is built before the wait.
        // One symbol per cycle, its count registered a cycle ahead.
        TABLE: begin
          if (end_settle != 2'd2) begin
            end_settle <= end_settle + 2'd1;
          end
          if (table_primed) begin
            rank_start[table_symbol] <= rank_start[table_symbol - 4'd1] + 13'(table_count);
          end
          table_primed <= 1'b1;
          table_symbol <= table_symbol + 4'd1;
          if (table_symbol == 4'd14) begin
            table_loaded <= 1'b1;
            table_class <= field_class;
            state <= WAIT_ROWS;
          end
        end
        WAIT_ROWS: begin
          if (end_settle != 2'd2) begin
            end_settle <= end_settle + 2'd1;
          end
          if (dropped) begin
            state <= fields_sent ? SETTLE : FINISH;
          end else if (rows_ready) begin
            state <= DESCRIBE;
          end
        end
        DESCRIBE: begin
          if (dropped) begin
            state <= fields_sent ? SETTLE : FINISH;
          end else if (field_ready) begin
            state <= SERVE;
            slot_first <= 1'b0;
            fields_sent <= 1'b1;
          end
        end
        // A field in progress always completes, because all its rows are
        // written; a dropped slot stops at the next field.
        SERVE: begin
          if (field_done) begin
            if (field.two_segments && !segment) begin
              first_done[field_class] <= 1'b1;
              state <= PICK;
            end else begin
              field_left[field_class] <= 1'b0;
              state <= PICK;
            end
          end
        end
        // A dropped slot leaves polar only once polar has sent all it took,
        // so the abort beat of a cut slot follows its last polar beat.
        SETTLE: begin
          if (polar_idle) begin
            polar_cut <= entry_cut[entry];
            state <= FINISH;
          end
        end
        default: begin
          done <= 1'b1;
          done_entry <= entry;
          entry <= !entry;
          fields_sent <= 1'b0;
          left_sent <= fields_sent && !dropped;
          left_entry <= entry;
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign field_valid = (state == DESCRIBE) && !dropped;
  assign field_desc  = '{field: {field_class, segment}, qm: params.qm, kind: field.kind, e: field.e,
                         n_log2: field.n_log2, n: field.n, t: field.t, k: field.k,
                         offset: segment ? field.e : 16'd0, slot_first: slot_first};

  assign active   = (state != IDLE);
  assign position = (in_slot && held_settled) ? held_row : entry_base[entry];

  assign polar_begin       = field_valid && field_ready && slot_first;
  assign polar_begin_entry = entry;

  logic unused;
  assign unused = ^{map_busy, field.present, field.middle};

endmodule
