// ----------------------------------------------------------------------------
// bank_sram.sv : single-port 256x128 bank, write before read
// ----------------------------------------------------------------------------
module bank_sram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [7:0] address;

  // A write takes the single port and the read of that cycle is dropped.
  // read_data holds the read word for exactly the cycle after read_enable.
  assign address = write_enable ? write_address : read_address;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (write_enable | read_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
