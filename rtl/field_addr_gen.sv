// ----------------------------------------------------------------------------
// field_addr_gen.sv : walks UCI fields and data in codeword order
// ----------------------------------------------------------------------------
module field_addr_gen
  import uci_pkg::*;
#(
  parameter int FETCH_WIDTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // slot_config
  input  logic [1:0]                    entry_valid,
  input  logic [1:0]                    entry_cut,
  input  slot_params_t [1:0]            entry_params,
  input  logic                          write_entry,
  input  logic                          slot_begin,
  output logic [1:0]                    entry_release,
  input  logic [1:0]                    entry_discard,

  // bank_write_ctrl
  input  logic [12:0]                   write_row,
  input  logic [12:0]                   slot_base_row,
  input  logic                          write_next_enable,
  input  logic [3:0]                    write_next_bank,
  output logic [12:0]                   free_row,

  // banks and crossbar
  output logic [15:0]                   bank_read_enable,
  output logic [15:0][7:0]              bank_read_address,
  output logic [FETCH_WIDTH-1:0][15:0]  fetch_select,
  input  logic [FETCH_WIDTH-1:0][127:0] fetch_data,

  // corner turn
  output tile_write_t                   tile_write,
  input  logic [2:0]                    buffer_release,
  input  logic                          turn_idle,

  // polar rate recovery
  output logic                          field_valid,
  input  logic                          field_ready,
  output field_desc_t                   field_desc,
  input  logic                          request_valid,
  output logic                          request_ready,
  input  logic [15:0]                   request_position,
  input  logic [4:0]                    request_count,
  output logic                          response_valid,
  input  logic                          response_ready,
  output logic [127:0]                  response_llr,
  input  logic                          field_done,
  input  logic                          polar_idle,
  output logic                          polar_cut,

  // slot tracking
  output logic                          polar_begin,
  output logic                          polar_begin_entry
);

  localparam int QUEUE     = 8;
  localparam int RESPONSES = 6;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [1:0]       base_known;
  logic [1:0][12:0] entry_base;
  logic [1:0]       data_finished;
  logic [1:0]       uci_finished;
  logic [1:0]       entry_drop;
  logic             begin_delayed;
  logic             data_done;
  logic             data_done_entry;
  logic             uci_done;
  logic             uci_done_entry;

  assign entry_drop = entry_cut | entry_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_delayed <= 1'b0;
      base_known <= 2'b00;
      entry_base <= '0;
      data_finished <= 2'b00;
      uci_finished <= 2'b00;
      entry_release <= 2'b00;
    end else begin
      begin_delayed <= slot_begin;
      entry_release <= 2'b00;
      if (begin_delayed) begin
        base_known[write_entry] <= 1'b1;
        entry_base[write_entry] <= slot_base_row;
      end
      if (data_done) begin
        data_finished[data_done_entry] <= 1'b1;
      end
      if (uci_done) begin
        uci_finished[uci_done_entry] <= 1'b1;
      end
      for (int e = 0; e < 2; e++) begin
        if (data_finished[e] && uci_finished[e] && !entry_release[e]) begin
          entry_release[e] <= 1'b1;
          data_finished[e] <= 1'b0;
          uci_finished[e] <= 1'b0;
          base_known[e] <= 1'b0;
        end
      end
    end
  end

  logic [1:0] data_ready;
  logic [1:0] uci_ready;

  assign data_ready = entry_valid & base_known & ~data_finished & ~entry_release;
  assign uci_ready  = entry_valid & base_known & ~uci_finished & ~entry_release;

  // --------------------------------------------------------------------------
  // Walkers
  // --------------------------------------------------------------------------
  logic        data_read_valid;
  logic [12:0] data_read_row;
  logic        data_read_pair;
  logic        data_grant;
  logic        data_active;
  logic        data_entry;
  logic [12:0] data_position;

  field_data_walker u_data (
    .clk            (clk),
    .rst_n          (rst_n),
    .entry_ready    (data_ready),
    .entry_drop     (entry_drop),
    .entry_params   (entry_params),
    .entry_base     (entry_base),
    .write_row      (write_row),
    .read_valid     (data_read_valid),
    .read_row       (data_read_row),
    .read_pair      (data_read_pair),
    .read_grant     (data_grant),
    .tile_write     (tile_write),
    .buffer_release (buffer_release),
    .turn_idle      (turn_idle),
    .active         (data_active),
    .entry          (data_entry),
    .position       (data_position),
    .done           (data_done),
    .done_entry     (data_done_entry)
  );

  logic        flow;
  uci_group_t  group;
  logic        map_busy;
  logic        uci_active;
  logic        uci_entry;
  logic [12:0] uci_position;

  field_uci_walker u_uci (
    .clk               (clk),
    .rst_n             (rst_n),
    .entry_ready       (uci_ready),
    .entry_drop        (entry_drop),
    .entry_cut         (entry_cut & ~entry_discard),
    .entry_params      (entry_params),
    .entry_base        (entry_base),
    .write_row         (write_row),
    .field_valid       (field_valid),
    .field_ready       (field_ready),
    .field_desc        (field_desc),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_position  (request_position),
    .request_count     (request_count),
    .field_done        (field_done),
    .polar_idle        (polar_idle),
    .polar_cut         (polar_cut),
    .flow              (flow),
    .group             (group),
    .map_busy          (map_busy),
    .active            (uci_active),
    .entry             (uci_entry),
    .position          (uci_position),
    .done              (uci_done),
    .done_entry        (uci_done_entry),
    .polar_begin       (polar_begin),
    .polar_begin_entry (polar_begin_entry)
  );

  logic          ops_valid;
  uci_op_t [3:0] ops;
  logic [2:0]    ops_count;

  field_uci_map u_map (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flow        (flow),
    .group     (group),
    .ops_valid (ops_valid),
    .ops       (ops),
    .ops_count (ops_count),
    .busy      (map_busy)
  );

  // --------------------------------------------------------------------------
  // UCI op queue
  // --------------------------------------------------------------------------
  // Circular, with each row's bank kept one-hot for the conflict checks
  uci_op_t [QUEUE-1:0]     queue;
  logic [QUEUE-1:0][15:0]  queue_bank;
  logic [2:0]              queue_head;
  logic [2:0]              queue_tail;
  logic [3:0]              queue_count;
  logic [2:0]              issue_count;
  logic [2:0]              head_next;
  logic [3:0]              pushed;

  assign flow   = (queue_count <= 4'(QUEUE - 4));
  assign pushed = (ops_valid && flow) ? 4'(ops_count) : 4'd0;

  // entries written through their own gated clocks
  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    logic [2:0] offset;
    logic       write;
    logic       entry_clk;
    assign offset = 3'(q) - queue_tail;
    assign write  = (4'(offset) < pushed);
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );
    uci_op_t     op_q;
    logic [15:0] bank_q;
    always_ff @(posedge entry_clk) begin
      op_q <= ops[offset[1:0]];
      bank_q <= 16'd1 << ops[offset[1:0]].row[3:0];
    end
    assign queue[q]      = op_q;
    assign queue_bank[q] = bank_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_tail <= queue_tail + 3'(pushed);
      queue_head <= head_next;
      queue_count <= queue_count + pushed - 4'(issue_count);
    end
  end

  // --------------------------------------------------------------------------
  // Read scheduling
  // --------------------------------------------------------------------------
  // Reads planned here are registered for the next cycle, when the bank that
  // write_next_bank names holds a write, so that bank is never read. Slot 0
  // and, for a straddling pair, slot 1 carry data; UCI takes the slots above.
  logic [3:0]              data_bank_first;
  logic [3:0]              data_bank_second;
  logic [15:0]             busy_banks;
  logic [15:0]             data_banks;
  logic [FETCH_WIDTH-1:0]  uci_issue;
  logic [FETCH_WIDTH-1:0][2:0] uci_slot_op;
  logic                    response_space;
  logic [2:0]              pending_last;
  logic                    last_issue_now;

  assign data_bank_first  = data_read_row[3:0];
  assign data_bank_second = data_read_row[3:0] + 4'd1;
  assign busy_banks       = write_next_enable ? (16'd1 << write_next_bank) : 16'd0;
  assign data_grant       = data_read_valid && !busy_banks[data_bank_first]
                            && !(data_read_pair && busy_banks[data_bank_second]);
  assign data_banks       = data_grant ? ((16'd1 << data_bank_first)
                                          | (data_read_pair ? (16'd1 << data_bank_second) : 16'd0))
                                       : 16'd0;

  uci_op_t [2:0]    head_op;
  logic [2:0][15:0] head_bank;

  // One-hot selects of the three head entries, registered, so the entries
  // reach the issue decision through a shallow and-or.
  logic [2:0][QUEUE-1:0] head_select;

  assign head_next = queue_head + issue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select[0] <= QUEUE'(1);
      head_select[1] <= QUEUE'(2);
      head_select[2] <= QUEUE'(4);
    end else begin
      for (int n = 0; n < 3; n++) begin
        head_select[n] <= QUEUE'(1) << (head_next + 3'(n));
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      head_op[n] = '0;
      head_bank[n] = 16'd0;
      for (int q = 0; q < QUEUE; q++) begin
        if (head_select[n][q]) begin
          head_op[n] = head_op[n] | queue[q];
          head_bank[n] = head_bank[n] | queue_bank[q];
        end
      end
    end
  end

  // The ops of the request at the head issue in any order, each as soon as
  // its bank is free; the one that completes the request carries its last
  // flag, so the response is pushed when every part has landed.
  logic [QUEUE-1:0]       issued;
  logic [2:0]             head_issued;
  logic [2:0]             issue_now;
  logic [FETCH_WIDTH-1:0] slot_last;

  for (genvar n = 0; n < 3; n++) begin : g_issued
    assign head_issued[n] = |(issued & head_select[n]);
  end

  always_comb begin
    logic [15:0] taken;
    logic [2:0]  window;
    logic [2:0]  after;
    logic        ended;
    int          slot;
    taken = busy_banks | data_banks;
    ended = 1'b0;
    for (int n = 0; n < 3; n++) begin
      window[n] = (4'(n) < queue_count) && !ended;
      ended = ended || (window[n] && head_op[n].last);
    end
    uci_issue = '0;
    uci_slot_op = '0;
    issue_now = 3'b000;
    slot = ((data_grant && data_read_pair) ? 2 : 1);
    for (int n = 0; n < 3; n++) begin
      if (window[n] && !head_issued[n] && response_space && (slot < FETCH_WIDTH)
          && ((taken & head_bank[n]) == 16'd0)) begin
        issue_now[n] = 1'b1;
        uci_issue[slot] = 1'b1;
        uci_slot_op[slot] = 3'(n);
        taken = taken | head_bank[n];
        slot = slot + 1;
      end
    end
    // pop the issued prefix; the request completes once its last op is in it
    after = head_issued | issue_now;
    issue_count = 3'd0;
    last_issue_now = 1'b0;
    ended = 1'b0;
    for (int n = 0; n < 3; n++) begin
      if (!ended && window[n] && after[n]) begin
        issue_count = 3'(n + 1);
        last_issue_now = last_issue_now || head_op[n].last;
      end else begin
        ended = 1'b1;
      end
    end
    slot_last = '0;
    for (int t = 1; t < FETCH_WIDTH; t++) begin
      if (uci_issue[t] && last_issue_now) begin
        slot_last = '0;
        slot_last[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= issued | ({QUEUE{issue_now[0]}} & head_select[0]) | ({QUEUE{issue_now[1]}} & head_select[1])
                       | ({QUEUE{issue_now[2]}} & head_select[2]);
      for (int i = 0; i < 4; i++) begin
        if (4'(i) < pushed) begin
          issued[queue_tail + 3'(i)] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads and fetch selects
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [3:0]  rotation;
    logic [15:0] mask;
    logic [15:0] zero;
    logic        last;
  } tag_t;

  logic [FETCH_WIDTH-1:0][15:0] select_issue;
  tag_t [FETCH_WIDTH-1:0]       tag_issue;
  tag_t [FETCH_WIDTH-1:0]       tag_bank;
  tag_t [FETCH_WIDTH-1:0]       tag_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_enable <= 16'd0;
      bank_read_address <= '0;
      select_issue <= '0;
      fetch_select <= '0;
      tag_issue <= '0;
      tag_bank <= '0;
      tag_fetch <= '0;
    end else begin
      bank_read_enable <= 16'd0;
      select_issue <= '0;
      tag_issue <= '0;
      if (data_grant) begin
        bank_read_enable[data_bank_first] <= 1'b1;
        bank_read_address[data_bank_first] <= data_read_row[11:4];
        select_issue[0] <= 16'd1 << data_bank_first;
        if (data_read_pair) begin
          bank_read_enable[data_bank_second] <= 1'b1;
          bank_read_address[data_bank_second] <= 8'(12'(data_read_row[11:0] + 12'd1) >> 4);
          select_issue[1] <= 16'd1 << data_bank_second;
        end
      end
      for (int s = 1; s < FETCH_WIDTH; s++) begin
        if (uci_issue[s]) begin
          uci_op_t op;
          op = head_op[uci_slot_op[s][1:0]];
          bank_read_enable[op.row[3:0]] <= 1'b1;
          bank_read_address[op.row[3:0]] <= op.row[11:4];
          select_issue[s] <= 16'd1 << op.row[3:0];
          tag_issue[s] <= '{valid: 1'b1, rotation: op.rotation, mask: op.mask, zero: op.zero, last: slot_last[s]};
        end
      end
      fetch_select <= select_issue;
      tag_bank <= tag_issue;
      tag_fetch <= tag_bank;
    end
  end

  // --------------------------------------------------------------------------
  // UCI gather
  // --------------------------------------------------------------------------
  logic [15:0][7:0] assembly;
  logic [15:0][7:0] gathered;
  logic             gathered_last;

  // each UCI fetch slot rotates its row by its op's amount in four steps
  logic [FETCH_WIDTH-1:0][15:0][7:0] rotated;

  for (genvar s = 1; s < FETCH_WIDTH; s++) begin : g_rotate
    logic [4:0][15:0][7:0] step;
    assign step[0] = fetch_data[s];
    for (genvar k = 0; k < 4; k++) begin : g_step
      always_comb begin
        for (int d = 0; d < 16; d++) begin
          step[k+1][d] = tag_fetch[s].rotation[k] ? step[k][(d + (1 << k)) % 16] : step[k][d];
        end
      end
    end
    assign rotated[s] = step[4];
  end
  assign rotated[0] = '0;

  always_comb begin
    gathered = assembly;
    gathered_last = 1'b0;
    for (int s = 1; s < FETCH_WIDTH; s++) begin
      if (tag_fetch[s].valid) begin
        for (int d = 0; d < 16; d++) begin
          if (tag_fetch[s].mask[d]) begin
            gathered[d] = tag_fetch[s].zero[d] ? 8'd0 : rotated[s][d];
          end
        end
        gathered_last = gathered_last || tag_fetch[s].last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response FIFO
  // --------------------------------------------------------------------------
  // A request's last read issues only with a response entry reserved for it.
  logic [RESPONSES-1:0][127:0] responses;
  logic [2:0]                  response_head;
  logic [2:0]                  response_tail;
  logic [2:0]                  response_count;
  logic                        response_push;
  logic                        response_pop;

  assign response_push  = gathered_last;
  assign response_pop   = response_valid && response_ready;
  assign response_valid = (response_count != 3'd0);
  assign response_llr   = responses[response_head];
  assign response_space = ({1'b0, response_count} + {1'b0, pending_last}) < 4'(RESPONSES);

  for (genvar r = 0; r < RESPONSES; r++) begin : g_response
    logic entry_clk;
    clock_gate u_gate (
      .clk         (clk),
      .enable      (response_push && (response_tail == 3'(r))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );
    logic [127:0] response_q;
    always_ff @(posedge entry_clk) begin
      response_q <= gathered;
    end
    assign responses[r] = response_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly <= '0;
      response_head <= 3'd0;
      response_tail <= 3'd0;
      response_count <= 3'd0;
      pending_last <= 3'd0;
    end else begin
      assembly <= gathered_last ? '0 : gathered;
      if (response_push) begin
        response_tail <= (response_tail == 3'(RESPONSES - 1)) ? 3'd0 : (response_tail + 3'd1);
      end
      if (response_pop) begin
        response_head <= (response_head == 3'(RESPONSES - 1)) ? 3'd0 : (response_head + 3'd1);
      end
      response_count <= response_count + 3'(response_push) - 3'(response_pop);
      pending_last <= pending_last + 3'(last_issue_now) - 3'(response_push);
    end
  end

  // --------------------------------------------------------------------------
  // Free row
  // --------------------------------------------------------------------------
  // A walker waiting on rows not yet written counts as holding nothing, and
  // the report is delayed so reads already planned complete before a reuse.
  function automatic logic [12:0] behind(logic active, logic [12:0] position, logic [12:0] head);
    logic [12:0] distance;
    distance = head - position;
    if (!active || (distance > 13'd4096)) begin
      behind = 13'd0;
    end else begin
      behind = distance;
    end
  endfunction

  logic [12:0] data_behind;
  logic [12:0] uci_behind;
  logic [12:0] head_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_behind <= 13'd0;
      uci_behind <= 13'd0;
      head_row <= 13'd0;
      free_row <= 13'd0;
    end else begin
      data_behind <= behind(data_active || data_ready[data_entry], data_position, write_row);
      uci_behind <= behind(uci_active || uci_ready[uci_entry], uci_position, write_row);
      head_row <= write_row;
      free_row <= head_row - ((data_behind > uci_behind) ? data_behind : uci_behind);
    end
  end

endmodule
