// ----------------------------------------------------------------------------
// polar_rate_recovery_tb.sv : unit testbench of polar rate recovery
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module polar_rate_recovery_tb;
  import uci_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset, device
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         field_valid = 1'b0;
  logic         field_ready;
  field_desc_t  field_desc = '0;
  logic         request_valid;
  logic         request_ready = 1'b0;
  logic [15:0]  request_position;
  logic [4:0]   request_count;
  logic         response_valid = 1'b0;
  logic         response_ready;
  logic [127:0] response_llr = '0;
  logic         field_done;
  logic         field_abort = 1'b0;
  logic         idle;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [191:0] out_data;
  logic [2:0]   out_field;
  logic [5:0]   out_index;
  logic         out_last;
  logic         out_start;

  always #0.452 clk = !clk;

  polar_rate_recovery dut (.*);

  // --------------------------------------------------------------------------
  // Reference model (TS 38.212 5.4.1 and 5.4.3)
  // --------------------------------------------------------------------------
  localparam int PATTERN [32] = '{0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                                  12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31};

  typedef struct {
    field_desc_t desc;
    int          llr [];        // channel order, index = codeword position - offset
    int          positive [];   // per output position
    int          negative [];
    int          hits [];
    bit          punctured [];
    bit          shortened [];
  } field_t;

  field_t fields [$];
  int     errors = 0;
  field_t expect_queue [$];

  function automatic int triangle_of(int e);
    int t = 1;
    while (t * (t + 1) / 2 < e) t++;
    return t;
  endfunction

  function automatic int log2_of(int n);
    int l = 0;
    while ((1 << l) < n) l++;
    return l;
  endfunction

  function automatic int saturate(int value);
    if (value > 511) return 511;
    if (value < -512) return -512;
    return value;
  endfunction

  // Builds the expected sums for one field from its channel-order LLRs
  function automatic void model(ref field_t f);
    int e_length = int'(f.desc.e);
    automatic int n_length = int'(f.desc.n);
    int kind     = int'(f.desc.kind);
    int e_of_f [];
    f.positive  = new[n_length];
    f.negative  = new[n_length];
    f.hits      = new[n_length];
    f.punctured = new[n_length];
    f.shortened = new[n_length];
    e_of_f      = new[e_length];
    if (kind <= 2) begin
      int t = triangle_of(e_length);
      int entry [][];
      int k = 0;
      int position = 0;
      int block = n_length / 32;
      entry = new[t];
      for (int i = 0; i < t; i++) begin
        entry[i] = new[t - i];
        for (int j = 0; j < t - i; j++) begin
          entry[i][j] = (k < e_length) ? k : -1;
          k++;
        end
      end
      for (int j = 0; j < t; j++) begin
        for (int i = 0; i < t - j; i++) begin
          if (entry[i][j] >= 0) begin
            e_of_f[position] = entry[i][j];
            position++;
          end
        end
      end
      if (position != e_length) begin $display("ERROR: model: triangle read %0d of %0d", position, e_length); errors++; end
      for (int p = 0; p < e_length; p++) begin
        int e = e_of_f[p];
        int y = (kind == 0) ? e % n_length : (kind == 1) ? e + n_length - e_length : e;
        int d = PATTERN[y / block] * block + y % block;
        if (f.llr[p] > 0) f.positive[d] += f.llr[p];
        else f.negative[d] += f.llr[p];
        f.hits[d]++;
      end
      for (int y = 0; y < n_length; y++) begin
        int d = PATTERN[y / block] * block + y % block;
        f.punctured[d] = (kind == 1) && y < n_length - e_length;
        f.shortened[d] = (kind == 2) && y >= e_length;
      end
    end else begin
      for (int p = 0; p < e_length; p++) begin
        int d = p % n_length;
        if (f.llr[p] > 0) f.positive[d] += f.llr[p];
        else f.negative[d] += f.llr[p];
        f.hits[d]++;
      end
      for (int d = 0; d < n_length; d++) begin
        f.punctured[d] = (kind == 3) && e_length < 32 && d >= e_length;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  int  seed_value = 1;
  int  request_ready_percent = 100;
  int  out_ready_percent = 100;
  int  latency = 4;
  int  beats_checked = 0;
  int  cycle = 0;

  // Random LLRs of at most the given magnitude, never -128
  function automatic void add_field(int kind, int e_length, int n_length, int qm, int field_code,
                                    int offset, bit slot_first, int magnitude);
    field_t f;
    f.desc            = '0;
    f.desc.field      = 3'(field_code);
    f.desc.qm         = 4'(qm);
    f.desc.kind       = kind_t'(kind);
    f.desc.e          = 16'(e_length);
    f.desc.n          = 11'(n_length);
    f.desc.n_log2     = (kind <= 3) ? 4'(log2_of(n_length)) : 4'd0;
    f.desc.t          = (kind <= 2) ? 8'(triangle_of(e_length)) : 8'd0;
    f.desc.k          = 11'd20;
    f.desc.offset     = 16'(offset);
    f.desc.slot_first = slot_first;
    f.llr = new[e_length];
    for (int p = 0; p < e_length; p++) begin
      int v = int'($urandom_range(0, 2 * magnitude)) - magnitude;
      if (v == -128) v = -127;
      f.llr[p] = v;
    end
    model(f);
    fields.push_back(f);
  endfunction

  // --------------------------------------------------------------------------
  // Walker: field descriptors
  // --------------------------------------------------------------------------
  int     issue_index = 0;
  field_t active_field;
  bit     active_valid = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (field_valid && field_ready) begin
        active_field = fields[issue_index];
        active_valid = 1'b1;
        expect_queue.push_back(active_field);
        issue_index++;
      end
      if (issue_index < fields.size()) begin
        field_valid <= 1'b1;
        field_desc  <= fields[issue_index].desc;
      end else begin
        field_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Walker: requests and responses
  // --------------------------------------------------------------------------
  typedef struct {
    int position;
    int count;
    int due;
  } pending_t;

  pending_t pending [$];

  always @(posedge clk) begin
    if (!rst_n || field_abort) begin
      pending.delete();
      response_valid <= 1'b0;
    end else begin
      if (request_valid && request_ready) begin
        automatic pending_t p;
        p.position = int'(request_position);
        p.count    = int'(request_count);
        p.due      = cycle + latency;
        if (!active_valid) begin $display("ERROR: request without a field"); errors++; end
        if (p.count < 1 || p.count > 16) begin $display("ERROR: request count %0d", p.count); errors++; end
        pending.push_back(p);
      end
      if (response_valid && response_ready) begin
        void'(pending.pop_front());
      end
      request_ready <= ($urandom_range(1, 100) <= request_ready_percent);
      if (pending.size() > 0 && pending[0].due <= cycle + 1) begin
        automatic logic [127:0] data;
        automatic int base = pending[0].position - int'(active_field.desc.offset);
        data = '0;
        for (int t = 0; t < 16; t++) begin
          if (t < pending[0].count) begin
            if (base + t < 0 || base + t >= int'(active_field.desc.e)) begin
              $display("ERROR: request position %0d outside the field", pending[0].position + t);
              errors++;
            end else begin
              data[8*t +: 8] = 8'(active_field.llr[base + t]);
            end
          end else begin
            data[8*t +: 8] = 8'($urandom);
          end
        end
        response_valid <= 1'b1;
        response_llr   <= data;
      end else begin
        response_valid <= 1'b0;
        response_llr   <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------
  int expect_beat = 0;
  int fields_checked = 0;
  int exact_lanes = 0;
  int range_lanes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      out_ready <= ($urandom_range(1, 100) <= out_ready_percent);
      if (out_valid && out_ready) begin
        if (expect_queue.size() == 0) begin
          $display("ERROR: output beat with no field");
          errors++;
        end else begin
          automatic field_t f = expect_queue[0];
          automatic int n_length = int'(f.desc.n);
          automatic int beats = (n_length + 15) / 16;
          if (out_field != f.desc.field || int'(out_index) != expect_beat
              || out_last != (expect_beat == beats - 1)
              || out_start != (f.desc.slot_first && expect_beat == 0)) begin
            $display("ERROR: beat header: field %0d index %0d last %0d start %0d, expected field %0d index %0d",
                   out_field, out_index, out_last, out_start, f.desc.field, expect_beat);
            errors++;
          end
          for (int lane = 0; lane < 16; lane++) begin
            automatic int d = 16 * expect_beat + lane;
            automatic int sum = int'($signed(out_data[12*lane +: 10]));
            automatic bit punctured = out_data[12*lane + 10];
            automatic bit shortened = out_data[12*lane + 11];
            if (d >= n_length) begin
              if (sum != 0 || punctured || shortened) begin
                $display("ERROR: lane %0d past N not zero", d);
                errors++;
              end
            end else begin
              automatic int high = saturate(saturate(f.negative[d]) + f.positive[d]);
              automatic int low  = saturate(saturate(f.positive[d]) + f.negative[d]);
              if (punctured != f.punctured[d] || shortened != f.shortened[d]) begin
                $display("ERROR: field %0d position %0d marks %0d%0d expected %0d%0d", fields_checked, d,
                       punctured, shortened, f.punctured[d], f.shortened[d]);
                errors++;
              end
              if (sum < low || sum > high) begin
                $display("ERROR: field %0d (kind %0d E %0d N %0d) position %0d sum %0d expected %0d..%0d (%0d LLRs)",
                       fields_checked, f.desc.kind, f.desc.e, n_length, d, sum, low, high, f.hits[d]);
                errors++;
              end
              if (low == high) exact_lanes++;
              else range_lanes++;
            end
          end
          beats_checked++;
          if (expect_beat == beats - 1) begin
            expect_beat = 0;
            void'(expect_queue.pop_front());
            fields_checked++;
          end else begin
            expect_beat++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Diagnostics
  // --------------------------------------------------------------------------
  bit trace = 1'b0;
  int steps_issued;
  int drain_reads;
  int response_waits;
  int parity_bubbles;
  int rows_missing;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.step_valid) steps_issued++;
      if (dut.drain_taken) drain_reads++;
      if (response_valid && !response_ready) response_waits++;
      if (dut.u_steps.work_valid && dut.u_steps.work_pending != 0 && dut.u_steps.group_allowed == 0) begin
        parity_bubbles++;
      end
      if (dut.step_active && dut.step_polar && !dut.u_steps.work_valid && !dut.row_valid) rows_missing++;
    end
    if (trace) begin
      if (request_valid && request_ready) begin
        $display("%0d request %0d count %0d", cycle, request_position, request_count);
      end
      if (response_valid && response_ready) $display("%0d response tag %h", cycle, dut.tag);
      if (dut.u_tiles.shift) begin
        $display("%0d shift rows %0d blanks %0d entered %0d last %0d consume %0d promote %0d", cycle,
                 dut.u_tiles.rows_left, dut.u_tiles.blanks, dut.u_tiles.entered, dut.u_tiles.entered_last,
                 dut.u_tiles.consume, dut.u_tiles.promote);
      end
      if (dut.u_steps.load) begin
        $display("%0d load row %0d desc %h length %0d align %0d count %0d", cycle, dut.row_index, dut.row_desc,
                 dut.u_steps.load_length, dut.u_steps.load_align, dut.u_steps.load_count);
      end
      if (dut.step_valid) $display("%0d step row %0d", cycle, dut.step_row);
      if (dut.drain_taken) $display("%0d drain read %0d", cycle, dut.drain_op_address);
    end
  end

  // --------------------------------------------------------------------------
  // Field timing
  // --------------------------------------------------------------------------
  int accept_cycles [$];
  int done_cycles [$];
  int last_beat_cycles [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (field_valid && field_ready) accept_cycles.push_back(cycle);
      if (field_done) done_cycles.push_back(cycle);
      if (out_valid && out_ready && out_last) last_beat_cycles.push_back(cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  task automatic run_fields(string name);
    int start_cycle;
    int first_field;
    int limit;
    first_field = fields_checked;
    start_cycle = cycle;
    limit = cycle + 200000;
    while ((issue_index < fields.size() || expect_queue.size() > 0) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      $display("ERROR: %s: timeout with %0d fields left", name, expect_queue.size());
      errors++;
    end
    repeat (2) @(posedge clk);
    if (done_cycles.size() != accept_cycles.size()) begin
      $display("ERROR: %s: %0d fields accepted, %0d field_done pulses", name, accept_cycles.size(),
               done_cycles.size());
      errors++;
    end
    $display("%s: %0d fields checked in %0d cycles", name, fields_checked - first_field, cycle - start_cycle);
  endtask

  // Cycles from a field's acceptance to its last response, per mother row of E
  task automatic measure(string name, int kind, int e_length, int n_length, int repeats);
    int first;
    int total_rows;
    int span;
    first = accept_cycles.size();
    for (int r = 0; r < repeats; r++) begin
      add_field(kind, e_length, n_length, 2, 4, 0, 1'b0, 20);
    end
    run_fields(name);
    total_rows = repeats * ((e_length + 15) / 16);
    span = done_cycles[done_cycles.size() - 1] - accept_cycles[first];
    $display("FIGURE %s_cycles_per_row %0.3f (E %0d T %0d, %0d fields, %0d cycles from first accept to last response)",
             name, real'(span) / real'(total_rows), e_length, triangle_of(e_length), repeats, span);
    for (int r = 0; r < repeats; r++) begin
      automatic int one = done_cycles[first + r] - accept_cycles[first + r];
      $display("  field %0d: %0d cycles, %0.3f per row", r, one, real'(one) / real'((e_length + 15) / 16));
    end
  endtask

  // Heaviest slot: HARQ-ACK on 8,192 (N 256) and four CSI segments on 8,192 (N 1024)
  task automatic measure_slot(string name);
    int first;
    int span;
    first = accept_cycles.size();
    add_field(0, 8192, 256, 8, 0, 0, 1'b1, 20);
    for (int r = 0; r < 4; r++) begin
      add_field(0, 8192, 1024, 8, 2 + r / 2, (r % 2) * 8192, 1'b0, 20);
    end
    run_fields(name);
    span = last_beat_cycles[last_beat_cycles.size() - 1] - accept_cycles[first];
    $display("FIGURE %s_cycles %0d (five fields of E 8192, %0d buffer rows, latency %0d)", name, span,
             5 * 512, latency);
  endtask

  // A legal random field: polar N from E and a small K, or a short code
  task automatic add_random_field(int magnitude);
    int choice = $urandom_range(0, 9);
    int qm = 2 * $urandom_range(1, 4);
    if (choice < 7) begin
      int e_length = $urandom_range(20, 8192);
      int log_n = 5;
      int kind;
      int n_length;
      while ((1 << log_n) < e_length && log_n < 10) log_n++;
      if ($urandom_range(0, 1) == 1 && log_n > 5) log_n--;
      n_length = 1 << log_n;
      if (e_length >= n_length) kind = 0;
      else kind = $urandom_range(1, 2);
      add_field(kind, e_length, n_length, qm, 2 * $urandom_range(0, 2) + $urandom_range(0, 1),
                $urandom_range(0, 1) * e_length, $urandom_range(0, 3) == 0, magnitude);
    end else if (choice == 7) begin
      add_field(3, $urandom_range(3, 1200), 32, qm, 2, 0, 1'b0, magnitude);
    end else if (choice == 8) begin
      add_field(4, qm * $urandom_range(1, 120), qm, qm, 0, 0, 1'b0, magnitude);
    end else begin
      add_field(5, qm * $urandom_range(1, 120), 3 * qm, qm, 0, 0, 1'b0, magnitude);
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    if (!$value$plusargs("test=%s", test)) test = "all";

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (70) @(posedge clk);

    trace = $test$plusargs("trace");
    if (test == "reset") begin
      // Reset in mid-traffic: everything in flight is dropped, and the
      // fields after the reset must start from cleared buffers
      latency = 5;
      request_ready_percent = 90;
      out_ready_percent = 80;
      for (int r = 0; r < 6; r++) add_random_field(127);
      repeat ($urandom_range(200, 3000)) @(posedge clk);
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      issue_index = fields.size();
      expect_queue.delete();
      expect_beat = 0;
      active_valid = 1'b0;
      fields_checked = fields.size();
      accept_cycles.delete();
      done_cycles.delete();
      rst_n <= 1'b1;
      for (int r = 0; r < 10; r++) add_random_field(($urandom_range(0, 1) == 1) ? 127 : 7);
      run_fields("after_reset");
      if (errors == 0 && fields_checked == fields.size()) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors, %0d of %0d fields)", errors, fields_checked, fields.size());
      $finish;
    end

    if (test == "abort") begin
      int skipped;
      // Abort in mid-traffic: fields still accumulating are dropped, finished
      // ones drain, and later fields must start from clean buffers
      latency = 5;
      request_ready_percent = 90;
      out_ready_percent = 60;
      for (int r = 0; r < 6; r++) add_random_field(127);
      repeat ($urandom_range(100, 3000)) @(posedge clk);
      skipped = fields.size() - issue_index;
      issue_index = fields.size();
      field_valid <= 1'b0;
      field_abort <= 1'b1;
      @(posedge clk);
      field_abort <= 1'b0;
      active_valid = 1'b0;
      begin
        int limit = cycle + 5000;
        while (!idle && cycle < limit) @(posedge clk);
        if (!idle) begin
          $display("ERROR: no idle after the abort");
          errors++;
        end
      end
      $display("abort: %0d fields drained, %0d dropped", fields_checked, expect_queue.size());
      fields_checked += expect_queue.size() + skipped;
      expect_queue.delete();
      expect_beat = 0;
      accept_cycles.delete();
      done_cycles.delete();
      for (int r = 0; r < 10; r++) add_random_field(($urandom_range(0, 1) == 1) ? 127 : 7);
      run_fields("after_abort");
      if (errors == 0 && fields_checked == fields.size()) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors, %0d of %0d fields)", errors, fields_checked, fields.size());
      $finish;
    end

    if (test == "random") begin
      int count_arg;
      if (!$value$plusargs("count=%d", count_arg)) count_arg = 40;
      request_ready_percent = $urandom_range(50, 100);
      out_ready_percent     = $urandom_range(30, 100);
      latency               = $urandom_range(2, 20);
      for (int r = 0; r < count_arg; r++) begin
        add_random_field(($urandom_range(0, 1) == 1) ? 127 : 7);
      end
      run_fields("random");
      $display("checked %0d beats of %0d fields: %0d lanes exact, %0d lanes within the order bounds",
               beats_checked, fields_checked, exact_lanes, range_lanes);
      if (errors == 0 && fields_checked == fields.size()) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors, %0d of %0d fields)", errors, fields_checked, fields.size());
      $finish;
    end
    if (test == "single") begin
      int kind_arg, e_arg, n_arg, magnitude_arg, count_arg;
      void'($value$plusargs("kind=%d", kind_arg));
      void'($value$plusargs("e=%d", e_arg));
      void'($value$plusargs("n=%d", n_arg));
      if (!$value$plusargs("magnitude=%d", magnitude_arg)) magnitude_arg = 127;
      if (!$value$plusargs("count=%d", count_arg)) count_arg = 1;
      void'($value$plusargs("request_ready=%d", request_ready_percent));
      void'($value$plusargs("out_ready=%d", out_ready_percent));
      void'($value$plusargs("latency=%d", latency));
      for (int r = 0; r < count_arg; r++) add_field(kind_arg, e_arg, n_arg, 2, 0, 0, 1'b0, magnitude_arg);
      if ($value$plusargs("kind2=%d", kind_arg)) begin
        void'($value$plusargs("e2=%d", e_arg));
        void'($value$plusargs("n2=%d", n_arg));
        add_field(kind_arg, e_arg, n_arg, 2, 1, 0, 1'b0, magnitude_arg);
      end
      run_fields("single");
      $display("steps %0d, drain reads %0d, response waits %0d, parity bubbles %0d, cycles without a row %0d",
               steps_issued, drain_reads, response_waits, parity_bubbles, rows_missing);
      if (errors == 0 && fields_checked == fields.size()) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end

    // Throughput with an ideal decoder and the walker's latency
    if (!$value$plusargs("measure_latency=%d", latency)) latency = 16;
    measure("t64", 0, 2048, 1024, 3);
    measure("t128", 0, 8192, 256, 3);
    measure_slot("heaviest");

    // Polar, every mode, T 64, 111, 128 and N 32..1024
    request_ready_percent = 80;
    out_ready_percent     = 70;
    latency               = 6;
    add_field(0, 2048, 1024, 2, 4, 0, 1'b1, 127);
    add_field(0, 6144, 1024, 4, 4, 6144, 1'b0, 127);
    add_field(0, 8192, 1024, 8, 2, 0, 1'b0, 127);
    add_field(0, 8192, 256, 8, 3, 8192, 1'b0, 127);
    add_field(0, 8192, 256, 8, 3, 0, 1'b0, 7);
    add_field(0, 8192, 32 * 8, 8, 5, 8192, 1'b0, 7);
    add_field(0, 3000, 512, 6, 1, 0, 1'b0, 7);
    add_field(1, 700, 1024, 2, 2, 0, 1'b1, 127);
    add_field(2, 900, 1024, 2, 4, 0, 1'b0, 127);
    add_field(1, 300, 512, 2, 4, 0, 1'b0, 127);
    add_field(2, 300, 512, 2, 4, 0, 1'b0, 127);
    add_field(0, 600, 512, 2, 4, 0, 1'b0, 127);
    add_field(0, 300, 256, 2, 2, 0, 1'b0, 127);
    add_field(1, 200, 256, 2, 2, 0, 1'b0, 127);
    add_field(2, 200, 256, 2, 2, 0, 1'b0, 127);
    add_field(0, 150, 128, 2, 2, 0, 1'b0, 127);
    add_field(1, 100, 128, 2, 2, 0, 1'b0, 127);
    add_field(2, 90, 128, 2, 2, 0, 1'b0, 127);
    add_field(0, 100, 64, 2, 2, 0, 1'b0, 127);
    add_field(1, 50, 64, 2, 2, 0, 1'b0, 127);
    add_field(2, 40, 64, 2, 2, 0, 1'b0, 127);
    add_field(0, 40, 32, 2, 0, 0, 1'b0, 127);
    add_field(1, 25, 32, 2, 0, 0, 1'b0, 127);
    add_field(2, 20, 32, 2, 0, 0, 1'b0, 127);
    run_fields("polar");

    // Reed-Muller and 1-2 bit fields at Qm 2, 4, 6, 8
    add_field(3, 20, 32, 2, 0, 0, 1'b1, 127);
    add_field(3, 32, 32, 2, 0, 0, 1'b0, 127);
    add_field(3, 100, 32, 4, 2, 0, 1'b0, 127);
    add_field(3, 1000, 32, 6, 4, 0, 1'b0, 127);
    for (int qm = 2; qm <= 8; qm += 2) begin
      add_field(4, qm * 37, qm, qm, 0, 0, 1'b0, 127);
      add_field(5, 3 * qm * 11 + qm, 3 * qm, qm, 0, 0, 1'b0, 127);
      add_field(5, 2 * qm, 3 * qm, qm, 0, 0, 1'b0, 127);
    end
    run_fields("small");

    // Back-to-back codewords of one shape and different data
    for (int r = 0; r < 4; r++) begin
      add_field(0, 6144, 1024, 8, 4, 0, r == 0, 127);
    end
    for (int r = 0; r < 3; r++) begin
      add_field(0, 40, 32, 2, 0, 0, 1'b0, 127);
    end
    run_fields("back_to_back");

    $display("checked %0d beats of %0d fields: %0d lanes exact, %0d lanes within the order bounds",
             beats_checked, fields_checked, exact_lanes, range_lanes);
    if (errors == 0 && fields_checked == fields.size()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d of %0d fields)", errors, fields_checked, fields.size());
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
