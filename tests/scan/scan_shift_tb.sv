// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shifts a pattern through every scan chain
// ----------------------------------------------------------------------------
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS        = 32;
  localparam int MARKER_BITS   = 10;
  localparam int EXTRA_SHIFTS  = 40;
  localparam int MAX_SHIFTS    = 4096;
  localparam real SCAN_HALF_NS = 5.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_core   = 1'b0;
  logic         clk_dmp    = 1'b0;
  logic         clk_dec    = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_dmp_n  = 1'b1;
  logic         rst_dec_n  = 1'b1;
  logic         scan_mode  = 1'b1;
  logic         scan_en    = 1'b1;
  logic [31:0]  scan_in    = '0;
  wire  [31:0]  scan_out;
  wire          dmp_ready;
  wire          ldpc_valid;
  wire  [127:0] ldpc_data;
  wire  [3:0]   ldpc_block;
  wire  [15:0]  ldpc_position;
  wire  [4:0]   ldpc_count;
  wire          ldpc_last;
  wire          ldpc_start;
  wire          ldpc_abort;
  wire          polar_valid;
  wire  [191:0] polar_data;
  wire  [2:0]   polar_field;
  wire  [5:0]   polar_index;
  wire          polar_last;
  wire          polar_start;
  wire          polar_abort;

  uci_demux dut (
    .clk_core      (clk_core),
    .clk_dmp       (clk_dmp),
    .clk_dec       (clk_dec),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_dmp_n     (rst_dmp_n),
    .rst_dec_n     (rst_dec_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dmp_valid     (1'b0),
    .dmp_ready     (dmp_ready),
    .dmp_config    (1'b0),
    .dmp_data      (128'd0),
    .ldpc_valid    (ldpc_valid),
    .ldpc_ready    (1'b0),
    .ldpc_data     (ldpc_data),
    .ldpc_block    (ldpc_block),
    .ldpc_position (ldpc_position),
    .ldpc_count    (ldpc_count),
    .ldpc_last     (ldpc_last),
    .ldpc_start    (ldpc_start),
    .ldpc_abort    (ldpc_abort),
    .polar_valid   (polar_valid),
    .polar_ready   (1'b0),
    .polar_data    (polar_data),
    .polar_field   (polar_field),
    .polar_index   (polar_index),
    .polar_last    (polar_last),
    .polar_start   (polar_start),
    .polar_abort   (polar_abort)
  );

  // ==========================================================================
  // Chain list
  // ==========================================================================

  // One line per chain: input index, output index, scan flops
  int chain_in   [CHAINS];
  int chain_out  [CHAINS];
  int chain_len  [CHAINS];
  int chain_count;
  int longest;

  task automatic read_chains(string path);
    int file;
    int fields;
    int in_index;
    int out_index;
    int length;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open chain list %s", path);
    end
    chain_count = 0;
    longest = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", in_index, out_index, length);
      if (fields != 3) begin
        break;
      end
      if (chain_count == CHAINS || length < 1 || length > MAX_SHIFTS - MARKER_BITS - EXTRA_SHIFTS) begin
        $fatal(1, "scan_shift: chain list %s has a bad line %0d", path, chain_count + 1);
      end
      chain_in[chain_count]  = in_index;
      chain_out[chain_count] = out_index;
      chain_len[chain_count] = length;
      if (length > longest) begin
        longest = length;
      end
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) begin
      $fatal(1, "scan_shift: chain list %s holds no chains", path);
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A marker with the chain number, then 0011 repeated: every flop holds
  // both values and makes both transitions, and a wrong length, a swapped
  // chain or a wrong inversion shows at the marker.
  function automatic logic pattern_bit(int chain, int shift);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, chain[4:0], 1'b0};
    if (shift < MARKER_BITS) begin
      return marker[MARKER_BITS-1-shift];
    end
    return ((shift - MARKER_BITS) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] seen [MAX_SHIFTS];
  int shifts;

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // Lag and inversion that best explain what a chain gave, for the report
  task automatic diagnose(int chain);
    int best_lag;
    int best_errors;
    logic best_inverted;
    int errors;
    best_lag = -1;
    best_errors = shifts + 1;
    best_inverted = 1'b0;
    for (int lag = 1; lag < shifts - MARKER_BITS - EXTRA_SHIFTS / 2; lag++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        errors = 0;
        for (int sample = lag; sample < shifts; sample++) begin
          if (seen[sample][chain_out[chain]] !== (pattern_bit(chain, sample - lag) ^ inverted[0])) begin
            errors++;
          end
        end
        if (errors < best_errors) begin
          best_errors = errors;
          best_lag = lag;
          best_inverted = inverted[0];
        end
      end
    end
    if (best_errors == 0) begin
      $display("scan_shift:   scan_out[%0d] behaves as a chain of %0d flops, %s",
               chain_out[chain], best_lag, best_inverted ? "inverting" : "not inverting");
    end else begin
      $display("scan_shift:   scan_out[%0d] matches no chain length", chain_out[chain]);
    end
  endtask

  initial begin
    string path;
    int failed;
    int errors;
    int first_error;
    logic inverted;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    read_chains(path);
    shifts = longest + MARKER_BITS + EXTRA_SHIFTS;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shifts", chain_count, longest, shifts);

    // Inputs change on the falling edge; outputs are sampled just before it
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge scan_clk);
      seen[shift] = scan_out;
      for (int chain = 0; chain < chain_count; chain++) begin
        scan_in[chain_in[chain]] = pattern_bit(chain, shift);
      end
    end

    // Each flop inverts, since SI is fed from the previous flop's QN
    failed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      inverted = chain_len[chain][0];
      errors = 0;
      first_error = -1;
      for (int sample = chain_len[chain]; sample < shifts; sample++) begin
        expected = pattern_bit(chain, sample - chain_len[chain]) ^ inverted;
        if (seen[sample][chain_out[chain]] !== expected) begin
          errors++;
          if (first_error < 0) begin
            first_error = sample;
          end
        end
      end
      if (errors == 0) begin
        $display("scan_shift: scan_in[%0d] -> scan_out[%0d]: %0d flops, %s, %0d bits checked",
                 chain_in[chain], chain_out[chain], chain_len[chain],
                 inverted ? "inverting" : "not inverting", shifts - chain_len[chain]);
      end else begin
        failed++;
        $error("scan_shift: scan_in[%0d] -> scan_out[%0d]: %0d of %0d bits wrong, first after shift %0d (expected %0d flops, %s)",
               chain_in[chain], chain_out[chain], errors, shifts - chain_len[chain], first_error,
               chain_len[chain], inverted ? "inverting" : "not inverting");
        diagnose(chain);
      end
    end

    if (failed != 0) begin
      $fatal(1, "scan_shift: FAIL: %0d of %0d chains", failed, chain_count);
    end
    $display("scan_shift: PASS: %0d chains", chain_count);
    $finish;
  end

endmodule
