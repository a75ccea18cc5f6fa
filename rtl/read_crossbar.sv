// ----------------------------------------------------------------------------
// read_crossbar.sv : selects bank outputs into the fetch registers
// ----------------------------------------------------------------------------
module read_crossbar #(
  parameter int FETCH_WIDTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [15:0][127:0]            bank_data,
  input  logic [FETCH_WIDTH-1:0][15:0]  select,
  output logic [FETCH_WIDTH-1:0][127:0] fetch_data
);

  // One-hot selects arrive registered, so each fetch register sees an
  // and-or tree behind the bank access and no decode.
  for (genvar s = 0; s < FETCH_WIDTH; s++) begin : g_slot
    logic [127:0] picked;

    always_comb begin
      picked = 128'd0;
      for (int b = 0; b < 16; b++) begin
        picked = picked | (bank_data[b] & {128{select[s][b]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_data[s] <= 128'd0;
      end else if (select[s] != 16'd0) begin
        fetch_data[s] <= picked;
      end
    end
  end

endmodule
