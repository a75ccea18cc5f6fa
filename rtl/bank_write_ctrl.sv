// ----------------------------------------------------------------------------
// bank_write_ctrl.sv : writes descrambled rows into the circular bank space
// ----------------------------------------------------------------------------
module bank_write_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slot_begin,
  input  logic         slot_cut,
  input  logic [1:0]   held_beats,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_slot_last,

  output logic         bank_write_enable,
  output logic [3:0]   bank_write_bank,
  output logic [7:0]   bank_write_address,
  output logic [127:0] bank_write_data,
  output logic         write_next_enable,
  output logic [3:0]   write_next_bank,

  output logic [12:0]  write_row,
  output logic [12:0]  slot_base_row,
  output logic         slot_written,
  input  logic [12:0]  free_row
);

  logic        write;
  logic [12:0] write_row_next;
  logic [12:0] full_row;

  assign write             = beat_valid && beat_ready;
  assign write_next_enable = write;
  assign write_next_bank   = write_row[3:0];
  assign write_row_next    = write_row + 13'(write);

  // Ready is computed from the previous free_row, so it can only release late.
  // Rows advance one per cycle, so stopping on equality never passes the limit.
  assign full_row = {~free_row[12], free_row[11:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 13'd0;
      beat_ready <= 1'b0;
    end else begin
      write_row <= write_row_next;
      beat_ready <= (write_row_next != full_row);
    end
  end

  // Beats still in the descrambler belong to the older slot, and a cut slot
  // keeps its rows, so both events place the next slot after them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_base_row <= 13'd0;
    end else if (slot_begin || slot_cut) begin
      slot_base_row <= write_row + 13'(held_beats);
    end
  end

  // --------------------------------------------------------------------------
  // Bank write register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= 1'b0;
      bank_write_bank <= 4'd0;
      bank_write_address <= 8'd0;
      slot_written <= 1'b0;
    end else begin
      bank_write_enable <= write;
      bank_write_bank <= write_row[3:0];
      bank_write_address <= write_row[11:4];
      slot_written <= write && beat_slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bank_write_data <= beat_data;
    end
  end

endmodule
