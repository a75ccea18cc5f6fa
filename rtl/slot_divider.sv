// ----------------------------------------------------------------------------
// slot_divider.sv : serial restoring divider for slot derivation
// ----------------------------------------------------------------------------
module slot_divider #(
  parameter int DIVIDEND_WIDTH = 14,
  parameter int DIVISOR_WIDTH  = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic [DIVIDEND_WIDTH-1:0] quotient,
  output logic [DIVISOR_WIDTH-1:0]  remainder
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

  logic [COUNT_WIDTH-1:0]  steps;
  logic [DIVISOR_WIDTH:0]  partial;
  logic [DIVISOR_WIDTH:0]  difference;

  assign partial    = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign difference = partial - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      steps <= '0;
      quotient <= '0;
      remainder <= '0;
    end else if (start) begin
      busy <= 1'b1;
      steps <= COUNT_WIDTH'(DIVIDEND_WIDTH);
      quotient <= dividend;
      remainder <= '0;
    end else if (busy) begin
      if (difference[DIVISOR_WIDTH]) begin
        remainder <= partial[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[DIVIDEND_WIDTH-2:0], 1'b0};
      end else begin
        remainder <= difference[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[DIVIDEND_WIDTH-2:0], 1'b1};
      end
      steps <= steps - 1'b1;
      busy <= (steps != COUNT_WIDTH'(1));
    end
  end

endmodule
