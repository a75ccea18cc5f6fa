// ----------------------------------------------------------------------------
// polar_lane_fold.sv : sums lanes that share a short mother-code position
// ----------------------------------------------------------------------------
module polar_lane_fold (
  input  logic [127:0] llr,
  input  logic [4:0]   count,
  input  logic [5:0]   code_length,
  output logic [159:0] folded
);

  // Requests for codes shorter than 16 start at a multiple of N and hold
  // 16 positions (N = 2, 4, 8) or 12 (N = 6, 12), so lane t is position t mod N.
  logic signed [7:0]  lane    [16];
  logic signed [8:0]  fold_8  [8];
  logic signed [9:0]  fold_4  [4];
  logic signed [10:0] fold_2  [2];
  logic signed [8:0]  fold_6  [6];
  logic signed [10:0] value   [16];

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      lane[t] = (t < int'(count)) ? llr[8*t +: 8] : 8'sd0;
    end
    for (int t = 0; t < 8; t++) begin
      fold_8[t] = 9'(lane[t]) + 9'(lane[t + 8]);
    end
    for (int t = 0; t < 4; t++) begin
      fold_4[t] = 10'(fold_8[t]) + 10'(fold_8[t + 4]);
    end
    for (int t = 0; t < 2; t++) begin
      fold_2[t] = 11'(fold_4[t]) + 11'(fold_4[t + 2]);
    end
    for (int t = 0; t < 6; t++) begin
      fold_6[t] = 9'(lane[t]) + 9'(lane[t + 6]);
    end

    for (int t = 0; t < 16; t++) begin
      value[t] = 11'(lane[t]);
      case (code_length)
        6'd2:    value[t] = (t < 2) ? fold_2[t % 2] : 11'sd0;
        6'd4:    value[t] = (t < 4) ? 11'(fold_4[t % 4]) : 11'sd0;
        6'd8:    value[t] = (t < 8) ? 11'(fold_8[t % 8]) : 11'sd0;
        6'd6:    value[t] = (t < 6) ? 11'(fold_6[t % 6]) : 11'sd0;
        6'd12:   value[t] = (t < 12) ? 11'(lane[t]) : 11'sd0;
        default: value[t] = 11'(lane[t]);
      endcase
    end

    // Only the fold of eight lanes can leave the 10-bit range
    for (int t = 0; t < 16; t++) begin
      if (value[t] > 11'sd511) begin
        folded[10*t +: 10] = 10'h1ff;
      end else if (value[t] < -11'sd512) begin
        folded[10*t +: 10] = 10'h200;
      end else begin
        folded[10*t +: 10] = value[t][9:0];
      end
    end
  end

endmodule
