// ----------------------------------------------------------------------------
// bank_write_ctrl_tb.sv : unit testbench of the bank write control
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bank_write_ctrl_tb;

  localparam int ROWS = 4096;

  typedef struct {
    logic [127:0] data;
    logic         slot_last;
    int           row;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         slot_begin = 1'b0;
  logic         slot_cut = 1'b0;
  logic [1:0]   held_beats = '0;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [127:0] beat_data = '0;
  logic         beat_slot_last = 1'b0;
  logic         bank_write_enable;
  logic [3:0]   bank_write_bank;
  logic [7:0]   bank_write_address;
  logic [127:0] bank_write_data;
  logic         write_next_enable;
  logic [3:0]   write_next_bank;
  logic [12:0]  write_row;
  logic [12:0]  slot_base_row;
  logic         slot_written;
  logic [12:0]  free_row = '0;

  bank_write_ctrl dut (.*);

  always #0.452 clk = ~clk;

  // --------------------------------------------------------------------------
  // Upstream: a two-entry pipeline like the descrambler's
  // --------------------------------------------------------------------------
  beat_t pipe[$];
  beat_t written[$];
  int    pushed = 0;
  int    valid_percent = 100;
  bit    next_last = 1'b0;
  bit    source_on = 1'b1;


  bit popped = 1'b0;
  bit event_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (popped) begin
        written.push_back(pipe.pop_front());
      end
      if (source_on && !event_seen && pipe.size() < 2 &&
          $urandom_range(1, 100) <= valid_percent) begin
        beat_t beat;
        beat.data = {$urandom, $urandom, $urandom, $urandom};
        beat.slot_last = next_last;
        beat.row = pushed;
        pipe.push_back(beat);
        pushed++;
      end
    end
    held_beats = 2'(pipe.size());
    beat_valid = pipe.size() > 0;
    beat_data = (pipe.size() > 0) ? pipe[0].data : '0;
    beat_slot_last = (pipe.size() > 0) ? pipe[0].slot_last : 1'b0;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    errors = 0;
  int    writes = 0;
  int    full_cycles = 0;
  int    slots_written = 0;
  int    base_expected = -1;
  int    base_checks = 0;
  int    base_unwrapped = 0;
  int    free_count = 0;
  logic  next_enable_previous = 1'b0;
  logic [3:0] next_bank_previous = '0;
  beat_t current;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      int occupied;
      occupied = pushed - int'(held_beats) - free_count;

      // write register against the upstream order
      if (bank_write_enable !== next_enable_previous) fail("write_next_enable disagrees");
      if (bank_write_enable && bank_write_bank !== next_bank_previous) fail("write_next_bank disagrees");
      if (bank_write_enable) begin
        if (written.size() == 0) begin
          fail("write without a beat");
        end else begin
          current = written.pop_front();
          writes++;
          if (bank_write_bank !== 4'(current.row % 16)) fail($sformatf("row %0d bank %0d", current.row, bank_write_bank));
          if (bank_write_address !== 8'((current.row / 16) % 256)) fail($sformatf("row %0d address %0d", current.row, bank_write_address));
          if (bank_write_data !== current.data) fail($sformatf("row %0d data", current.row));
          if (slot_written !== current.slot_last) fail($sformatf("row %0d slot_written %b", current.row, slot_written));
          if (current.slot_last) slots_written++;
        end
      end else if (slot_written) begin
        fail("slot_written without a write");
      end
      popped = beat_valid && beat_ready;
      event_seen = slot_begin || slot_cut;
      next_enable_previous <= write_next_enable;
      next_bank_previous <= write_next_bank;

      // row counter and back-pressure
      if (write_row !== 13'(pushed - int'(held_beats))) fail($sformatf("write_row %0d, expected %0d", write_row, pushed - int'(held_beats)));
      if (occupied > ROWS) fail($sformatf("%0d rows occupied", occupied));
      if (occupied == ROWS) full_cycles++;
      if (beat_ready && occupied == ROWS) fail("ready with all rows occupied");

      // base row one cycle after the event
      if (base_expected >= 0) begin
        base_checks++;
        if (slot_base_row !== 13'(base_expected)) fail($sformatf("slot_base_row %0d, expected %0d", slot_base_row, base_expected));
        base_expected = -1;
      end
      if (slot_begin || slot_cut) begin
        base_expected = pushed;
        base_unwrapped = pushed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic free_to(int row);
    @(negedge clk);
    free_count = row;
    free_row = 13'(row);
  endtask

  task automatic event_pulse(bit cut);
    @(negedge clk);
    if (cut) slot_cut = 1'b1;
    else slot_begin = 1'b1;
    @(negedge clk);
    slot_cut = 1'b0;
    slot_begin = 1'b0;
  endtask

  task automatic slot(int rows, bit cut);
    int start = pushed;
    event_pulse(1'b0);
    while (pushed < start + rows - 1) @(negedge clk);
    if (!cut) begin
      next_last = 1'b1;
      while (pushed < start + rows) @(negedge clk);
      next_last = 1'b0;
    end
    // leave the last beats in the pipeline at the next event
    if (cut) begin
      source_on = 1'b0;
      event_pulse(1'b1);
      source_on = 1'b1;
    end
  endtask

  // walker model: frees rows behind the writes with a lag
  int lag = 64;
  bit walker_on = 1'b1;

  always @(negedge clk) begin
    if (rst_n && walker_on) begin
      int target;
      target = pushed - pipe.size() - lag;
      if (target > free_count && $urandom_range(0, 3) != 0) begin
        free_count = free_count + $urandom_range(1, 3);
        if (free_count > target) free_count = target;
        free_row = 13'(free_count);
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // ordinary slots with gaps, past the 13-bit wrap
    valid_percent = 80;
    repeat (6) slot($urandom_range(900, 3672), 1'b0);

    // back-pressure: walker stops, rows fill to the limit,
    // the slot's last beat waits at the limit
    walker_on = 1'b0;
    valid_percent = 100;
    slot(free_count + ROWS + 1 - pushed, 1'b0);
    repeat (6000) @(negedge clk);
    if (full_cycles == 0) fail("never reached the row limit");
    walker_on = 1'b1;
    lag = 3000;
    repeat (3000) @(negedge clk);

    // cut slots, walker moving free_row past the cut rows
    lag = 64;
    repeat (4) begin
      slot($urandom_range(10, 400), 1'b1);
      repeat (3) @(negedge clk);
      walker_on = 1'b0;
      free_to(base_unwrapped);
      walker_on = 1'b1;
      slot($urandom_range(10, 400), 1'b0);
    end

    // a cut slot whose rows are freed before its last beats are written
    walker_on = 1'b0;
    free_to(pushed - pipe.size());
    valid_percent = 100;
    source_on = 1'b1;
    event_pulse(1'b0);
    repeat (20) @(negedge clk);
    source_on = 1'b0;
    @(negedge clk);
    slot_cut = 1'b1;
    free_count = pushed;
    free_row = 13'(pushed);
    @(negedge clk);
    slot_cut = 1'b0;
    source_on = 1'b1;
    walker_on = 1'b1;
    slot(500, 1'b0);

    source_on = 1'b0;
    repeat (50) @(negedge clk);
    if (written.size() != 0 || pipe.size() != 0) fail("beats left unwritten");
    if (errors == 0 && writes > 20000 && base_checks > 0) begin
      $display("PASS bank_write_ctrl_tb: %0d rows, %0d slots, %0d full cycles, %0d base checks",
               writes, slots_written, full_cycles, base_checks);
    end else begin
      $display("FAIL bank_write_ctrl_tb: %0d errors, %0d rows", errors, writes);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL bank_write_ctrl_tb: watchdog");
    $fatal(1);
  end

endmodule
