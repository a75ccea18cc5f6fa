// ----------------------------------------------------------------------------
// xcheck_bad.sv : top whose count and field outputs never reset
// ----------------------------------------------------------------------------
module uci_demux (
  input  logic         clk_core,
  input  logic         clk_dmp,
  input  logic         clk_dec,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_dmp_n,
  input  logic         rst_dec_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         dmp_valid,
  output logic         dmp_ready,
  input  logic         dmp_config,
  input  logic [127:0] dmp_data,
  output logic         ldpc_valid,
  input  logic         ldpc_ready,
  output logic [127:0] ldpc_data,
  output logic [3:0]   ldpc_block,
  output logic [15:0]  ldpc_position,
  output logic [4:0]   ldpc_count,
  output logic         ldpc_last,
  output logic         ldpc_start,
  output logic         ldpc_abort,
  output logic         polar_valid,
  input  logic         polar_ready,
  output logic [191:0] polar_data,
  output logic [2:0]   polar_field,
  output logic [5:0]   polar_index,
  output logic         polar_last,
  output logic         polar_start,
  output logic         polar_abort
);

  timeunit 1ns;
  timeprecision 1ps;

  assign scan_out = '0;

  always_ff @(posedge clk_dmp) begin
    if (!rst_dmp_n) begin
      dmp_ready <= 1'b0;
    end else begin
      dmp_ready <= 1'b1;
    end
  end

  // Control fields reset, but for the count and the field
  always_ff @(posedge clk_dec) begin
    if (!rst_dec_n) begin
      ldpc_valid    <= 1'b0;
      ldpc_block    <= '0;
      ldpc_position <= '0;
      ldpc_last     <= 1'b0;
      ldpc_start    <= 1'b0;
      ldpc_abort    <= 1'b0;
      polar_valid   <= 1'b0;
      polar_index   <= '0;
      polar_last    <= 1'b0;
      polar_start   <= 1'b0;
      polar_abort   <= 1'b0;
    end
  end

  always_ff @(posedge clk_dec) begin
    ldpc_count  <= ldpc_count;
    polar_field <= polar_field;
    ldpc_data   <= ldpc_data;
    polar_data  <= polar_data;
  end

endmodule
