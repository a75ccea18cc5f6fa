// ----------------------------------------------------------------------------
// descrambler_tb.sv : unit testbench of the descrambler against a serial model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module descrambler_tb;
  import uci_pkg::*;

  localparam int GOLD_OFFSET = 1600;

  typedef struct {
    logic [127:0] data;
    logic [3:0]   symbol;
    logic         symbol_last;
    logic         slot_last;
  } beat_t;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          llr_valid = 1'b0;
  logic          llr_ready;
  logic [127:0]  llr_data = '0;
  logic          slot_begin = 1'b0;
  write_params_t write_params = '0;
  logic          beat_valid;
  logic          beat_ready = 1'b0;
  logic [127:0]  beat_data;
  logic [3:0]    beat_symbol;
  logic          beat_symbol_last;
  logic          beat_slot_last;
  logic [1:0]    held_beats;

  descrambler dut (.*);

  always #0.452 clk = ~clk;

  beat_t expected[$];
  int    errors = 0;
  int    checked = 0;
  int    accepted = 0;
  int    delivered = 0;
  int    ready_percent = 100;
  int    valid_percent = 100;

  // --------------------------------------------------------------------------
  // Reference: TS 38.211 section 5.2.1 and section 6.3.1.1
  // --------------------------------------------------------------------------
  bit gold[];

  function automatic void make_gold(bit [30:0] c_init, int length);
    bit x1[];
    bit x2[];
    x1 = new[GOLD_OFFSET + length + 31];
    x2 = new[GOLD_OFFSET + length + 31];
    gold = new[length];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = c_init[n];
    end
    for (int n = 0; n < GOLD_OFFSET + length; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < length; n++) begin
      gold[n] = x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET];
    end
  endfunction

  function automatic logic [7:0] flip(logic [7:0] value, bit c);
    if (!c) return value;
    if (value == 8'h80) return 8'h7f;
    return 8'd0 - value;
  endfunction

  function automatic bit is_ack_resource(write_params_t p, int l, int k);
    int step = int'(p.ack_step[l]);
    int count = int'(p.ack_count[l]);
    if (p.ack_small == 0 || step == 0) return 1'b0;
    return (k % step == 0) && (k / step < count);
  endfunction

  // random LLRs of one slot and the beats it must produce
  function automatic void build_slot(write_params_t p, int beat_limit, ref logic [127:0] stimulus[$]);
    int qm = int'(p.qm);
    int per_symbol = 12 * int'(p.prbs) * qm;
    int beats = (per_symbol + 15) / 16;
    int total = 0;
    int index = 0;
    int made = 0;
    for (int l = 0; l < 14; l++) begin
      if (!p.dmrs_mask[l]) total += per_symbol;
    end
    make_gold(p.c_init, total);
    for (int l = 0; l < 14; l++) begin
      bit last_symbol = 1'b1;
      if (p.dmrs_mask[l]) continue;
      for (int m = l + 1; m < 14; m++) begin
        if (!p.dmrs_mask[m]) last_symbol = 1'b0;
      end
      for (int b = 0; b < beats; b++) begin
        logic [127:0] data;
        beat_t        beat;
        for (int t = 0; t < 16; t++) begin
          int r = $urandom_range(0, 9);
          data[8*t +: 8] = (r == 0) ? 8'h80 : (r == 1) ? 8'h7f : 8'($urandom);
        end
        beat.data = '0;
        for (int t = 0; t < 16; t++) begin
          int s = 16 * b + t;
          int k;
          int v;
          bit ack;
          if (s >= per_symbol) break;
          k = s / qm;
          v = s % qm;
          ack = is_ack_resource(p, l, k);
          if (ack && v >= 2) begin
            beat.data[8*t +: 8] = 8'd0;
          end else if (ack && v == 1 && p.ack_small == 1) begin
            beat.data[8*t +: 8] = flip(data[8*t +: 8], gold[index - 1]);
          end else begin
            beat.data[8*t +: 8] = flip(data[8*t +: 8], gold[index]);
          end
          index++;
        end
        beat.symbol = 4'(l);
        beat.symbol_last = (b == beats - 1);
        beat.slot_last = (b == beats - 1) && last_symbol;
        if (made < beat_limit) begin
          stimulus.push_back(data);
          expected.push_back(beat);
        end
        made++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Slot parameters
  // --------------------------------------------------------------------------
  function automatic write_params_t random_params(int qm, int prbs, int ack_small, int density);
    write_params_t p = '0;
    int res = 12 * prbs;
    int data_symbols;
    p.qm = 4'(qm);
    p.prbs = 6'(prbs);
    do begin
      p.dmrs_mask = 14'($urandom) & 14'($urandom) & 14'($urandom);
      data_symbols = 0;
      for (int l = 0; l < 14; l++) data_symbols += !p.dmrs_mask[l];
    end while (p.dmrs_mask == 0 || data_symbols == 0 || data_symbols > 12);
    p.c_init = 31'($urandom);
    p.symbol_beats = 9'((res * qm + 15) / 16);
    p.symbol_half = ((res * qm) % 16) != 0;
    p.ack_small = 2'(ack_small);
    for (int l = 0; l < 14; l++) begin
      int step;
      int count;
      case ($urandom_range(0, 5))
        0: step = 1;
        1: step = $urandom_range(2, 7);
        2: step = $urandom_range(8, 20);
        3: step = $urandom_range(1, res);
        4: step = (density > 0) ? 1 : $urandom_range(1, 3);
        default: step = $urandom_range(1, 12);
      endcase
      count = $urandom_range(0, (res - 1) / step + 1);
      if ($urandom_range(0, 3) == 0) count = (res - 1) / step + 1;
      if ($urandom_range(0, 4) == 0) count = 0;
      p.ack_step[l] = 10'(step);
      p.ack_count[l] = 10'(count);
    end
    return p;
  endfunction

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------
  task automatic send_slot(write_params_t p, int beat_limit);
    logic [127:0] stimulus[$];
    build_slot(p, beat_limit, stimulus);
    // parameters may change a few cycles ahead of slot_begin
    @(negedge clk);
    write_params = p;
    repeat ($urandom_range(0, 3)) @(negedge clk);
    slot_begin = 1'b1;
    @(negedge clk);
    slot_begin = 1'b0;
    foreach (stimulus[n]) begin
      while ($urandom_range(1, 100) > valid_percent) @(negedge clk);
      llr_valid = 1'b1;
      llr_data = stimulus[n];
      #0.1;
      while (!llr_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      llr_valid = 1'b0;
      llr_data = '0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    beat_ready <= ($urandom_range(1, 100) <= ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(held_beats) != accepted - delivered) begin
        $error("held_beats %0d, expected %0d", held_beats, accepted - delivered);
        errors++;
      end
      if (llr_valid && llr_ready) accepted++;
      if (beat_valid && beat_ready) begin
        beat_t want;
        delivered++;
        if (expected.size() == 0) begin
          $error("unexpected beat");
          errors++;
        end else begin
          want = expected.pop_front();
          checked++;
          if (beat_data !== want.data || beat_symbol !== want.symbol ||
              beat_symbol_last !== want.symbol_last || beat_slot_last !== want.slot_last) begin
            errors++;
            if (errors < 10) begin
              $error("beat %0d: data %h symbol %0d last %b/%b, expected %h symbol %0d last %b/%b",
                     checked, beat_data, beat_symbol, beat_symbol_last, beat_slot_last,
                     want.data, want.symbol, want.symbol_last, want.slot_last);
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    automatic int qms[4] = '{2, 4, 6, 8};
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // every Qm, half beats, each HARQ-ACK size, dense steps, full rate
    foreach (qms[q]) begin
      for (int ack = 0; ack < 3; ack++) begin
        send_slot(random_params(qms[q], 1 + 2 * $urandom_range(0, 6), ack, 1), 1 << 20);
        send_slot(random_params(qms[q], 2 * $urandom_range(1, 6), ack, 0), 1 << 20);
      end
    end

    // largest slot at 256QAM and 51 PRBs at 64QAM
    send_slot(random_params(8, 51, 1, 0), 1 << 20);
    send_slot(random_params(6, 51, 2, 1), 1 << 20);

    // stalls on both sides
    ready_percent = 60;
    valid_percent = 70;
    repeat (24) begin
      send_slot(random_params(qms[$urandom_range(0, 3)], $urandom_range(1, 17),
                              $urandom_range(0, 2), $urandom_range(0, 1)), 1 << 20);
    end

    // slots cut short, then a full one behind each
    repeat (6) begin
      automatic write_params_t p = random_params(qms[$urandom_range(0, 3)], $urandom_range(1, 9),
                                       $urandom_range(1, 2), 1);
      send_slot(p, $urandom_range(0, int'(p.symbol_beats) * 3));
      send_slot(random_params(qms[$urandom_range(0, 3)], $urandom_range(1, 9),
                              $urandom_range(0, 2), 1), 1 << 20);
    end

    // long output stall over a slot boundary
    ready_percent = 5;
    valid_percent = 100;
    repeat (4) begin
      send_slot(random_params(qms[$urandom_range(0, 3)], $urandom_range(1, 5),
                              $urandom_range(1, 2), 1), 1 << 20);
    end
    ready_percent = 100;

    repeat (200) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d beats never came out", expected.size());
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("PASS descrambler_tb: %0d beats checked", checked);
    end else begin
      $display("FAIL descrambler_tb: %0d errors in %0d beats", errors, checked);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL descrambler_tb: watchdog");
    $fatal(1);
  end

endmodule
