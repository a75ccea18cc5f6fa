// ----------------------------------------------------------------------------
// accum_sram.sv : single-port 64x256 accumulation buffer
// ----------------------------------------------------------------------------
module accum_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // read_data is used only in the cycle after a read
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
