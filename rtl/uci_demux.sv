// ----------------------------------------------------------------------------
// uci_demux.sv : PUSCH UCI demultiplexer top level
// ----------------------------------------------------------------------------
module uci_demux
  import uci_pkg::*;
#(
  parameter int FETCH_WIDTH = 4
) (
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

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_clk;
  logic dmp_clk;
  logic dec_clk;

  clock_mux u_core_clock (
    .clk_functional (clk_core),
    .clk_scan       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (core_clk)
  );

  clock_mux u_dmp_clock (
    .clk_functional (clk_dmp),
    .clk_scan       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (dmp_clk)
  );

  clock_mux u_dec_clock (
    .clk_functional (clk_dec),
    .clk_scan       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (dec_clk)
  );

  logic core_reset_n;
  logic core_dmp_reset_n;
  logic core_dec_reset_n;
  logic dmp_reset_n;
  logic dmp_core_reset_n;
  logic dec_reset_n;
  logic dec_core_reset_n;

  reset_ctrl u_reset (
    .clk_core         (core_clk),
    .clk_dmp          (dmp_clk),
    .clk_dec          (dec_clk),
    .rst_core_n       (rst_core_n),
    .rst_dmp_n        (rst_dmp_n),
    .rst_dec_n        (rst_dec_n),
    .scan_mode        (scan_mode),
    .core_reset_n     (core_reset_n),
    .core_dmp_reset_n (core_dmp_reset_n),
    .core_dec_reset_n (core_dec_reset_n),
    .dmp_reset_n      (dmp_reset_n),
    .dmp_core_reset_n (dmp_core_reset_n),
    .dec_reset_n      (dec_reset_n),
    .dec_core_reset_n (dec_core_reset_n)
  );

  // the flow stitches the chains
  assign scan_out = 32'd0;

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------
  logic         in_valid;
  logic         in_ready;
  logic         in_config;
  logic [127:0] in_data;

  cdc_fifo #(
    .WIDTH      (129),
    .DEPTH      (8),
    .WRITE_PORT (1'b1),
    .READ_PORT  (1'b0)
  ) u_input_fifo (
    .write_clk        (dmp_clk),
    .write_rst_n      (dmp_reset_n),
    .write_peer_rst_n (dmp_core_reset_n),
    .write_valid      (dmp_valid),
    .write_ready      (dmp_ready),
    .write_data       ({dmp_config, dmp_data}),
    .read_clk         (core_clk),
    .read_rst_n       (core_reset_n),
    .read_peer_rst_n  (core_dmp_reset_n),
    .read_valid       (in_valid),
    .read_ready       (in_ready),
    .read_data        ({in_config, in_data})
  );

  // --------------------------------------------------------------------------
  // Slot configuration
  // --------------------------------------------------------------------------
  logic                llr_valid;
  logic                llr_ready;
  logic [127:0]        llr_data;
  logic                slot_begin;
  write_params_t       write_params;
  logic                slot_cut;
  logic [1:0]          entry_valid;
  logic [1:0]          entry_cut;
  slot_params_t [1:0]  entry_params;
  logic                write_entry;
  logic                writing;
  logic [1:0]          entry_release;
  logic                receive_abort;

  slot_config u_slot_config (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_config     (in_config),
    .in_data       (in_data),
    .receive_abort (receive_abort),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .slot_begin    (slot_begin),
    .write_params  (write_params),
    .slot_cut      (slot_cut),
    .entry_valid   (entry_valid),
    .entry_cut     (entry_cut),
    .entry_params  (entry_params),
    .write_entry   (write_entry),
    .writing       (writing),
    .entry_release (entry_release)
  );

  // --------------------------------------------------------------------------
  // Write path
  // --------------------------------------------------------------------------
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [3:0]   beat_symbol;
  logic         beat_symbol_last;
  logic         beat_slot_last;
  logic [1:0]   held_beats;

  descrambler u_descrambler (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .slot_begin       (slot_begin),
    .write_params     (write_params),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_symbol      (beat_symbol),
    .beat_symbol_last (beat_symbol_last),
    .beat_slot_last   (beat_slot_last),
    .held_beats       (held_beats)
  );

  logic         bank_write_enable;
  logic [3:0]   bank_write_bank;
  logic [7:0]   bank_write_address;
  logic [127:0] bank_write_data;
  logic         write_next_enable;
  logic [3:0]   write_next_bank;
  logic [12:0]  write_row;
  logic [12:0]  slot_base_row;
  logic         slot_written;
  logic [12:0]  free_row;

  bank_write_ctrl u_bank_write (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .slot_begin         (slot_begin),
    .slot_cut           (slot_cut),
    .held_beats         (held_beats),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_slot_last     (beat_slot_last),
    .bank_write_enable  (bank_write_enable),
    .bank_write_bank    (bank_write_bank),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .write_next_enable  (write_next_enable),
    .write_next_bank    (write_next_bank),
    .write_row          (write_row),
    .slot_base_row      (slot_base_row),
    .slot_written       (slot_written),
    .free_row           (free_row)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [15:0]         bank_read_enable;
  logic [15:0][7:0]    bank_read_address;
  logic [15:0][127:0]  bank_read_data;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    bank_sram u_bank (
      .clk           (core_clk),
      .write_enable  (bank_write_enable && (bank_write_bank == 4'(b))),
      .write_address (bank_write_address),
      .write_data    (bank_write_data),
      .read_enable   (bank_read_enable[b]),
      .read_address  (bank_read_address[b]),
      .read_data     (bank_read_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Walkers and read path
  // --------------------------------------------------------------------------
  logic [FETCH_WIDTH-1:0][15:0]  fetch_select;
  logic [FETCH_WIDTH-1:0][127:0] fetch_data;
  tile_write_t                   tile_write;
  logic [2:0]                    buffer_release;
  logic                          turn_idle;
  logic                          field_valid;
  logic                          field_ready;
  field_desc_t                   field_desc;
  logic                          request_valid;
  logic                          request_ready;
  logic [15:0]                   request_position;
  logic [4:0]                    request_count;
  logic                          response_valid;
  logic                          response_ready;
  logic [127:0]                  response_llr;
  logic                          field_done;
  logic                          polar_begin;
  logic                          polar_cut;
  logic                          polar_idle;
  logic                          polar_begin_entry;
  logic [1:0]                    entry_discard;

  field_addr_gen #(
    .FETCH_WIDTH (FETCH_WIDTH)
  ) u_field_addr_gen (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .entry_valid       (entry_valid),
    .entry_cut         (entry_cut),
    .entry_params      (entry_params),
    .write_entry       (write_entry),
    .slot_begin        (slot_begin),
    .entry_release     (entry_release),
    .entry_discard     (entry_discard),
    .write_row         (write_row),
    .slot_base_row     (slot_base_row),
    .write_next_enable (write_next_enable),
    .write_next_bank   (write_next_bank),
    .free_row          (free_row),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .fetch_select      (fetch_select),
    .fetch_data        (fetch_data),
    .tile_write        (tile_write),
    .buffer_release    (buffer_release),
    .turn_idle         (turn_idle),
    .field_valid       (field_valid),
    .field_ready       (field_ready),
    .field_desc        (field_desc),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_position  (request_position),
    .request_count     (request_count),
    .response_valid    (response_valid),
    .response_ready    (response_ready),
    .response_llr      (response_llr),
    .field_done        (field_done),
    .polar_idle        (polar_idle),
    .polar_cut         (polar_cut),
    .polar_begin       (polar_begin),
    .polar_begin_entry (polar_begin_entry)
  );

  read_crossbar #(
    .FETCH_WIDTH (FETCH_WIDTH)
  ) u_read_crossbar (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .bank_data  (bank_read_data),
    .select     (fetch_select),
    .fetch_data (fetch_data)
  );

  // --------------------------------------------------------------------------
  // Corner turn
  // --------------------------------------------------------------------------
  logic         turn_valid;
  logic         turn_ready;
  logic [127:0] turn_data;
  logic [3:0]   turn_block;
  logic [15:0]  turn_position;
  logic [4:0]   turn_count;
  logic         turn_last;
  logic         turn_start;
  logic         turn_abort;
  logic [1:0]   ldpc_started;

  corner_turn u_corner_turn (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .tile_write     (tile_write),
    .buffer_release (buffer_release),
    .idle           (turn_idle),
    .fetch_first    (fetch_data[0]),
    .fetch_second   (fetch_data[1]),
    .flush_entry    (entry_discard),
    .started        (ldpc_started),
    .out_valid      (turn_valid),
    .out_ready      (turn_ready),
    .out_data       (turn_data),
    .out_block      (turn_block),
    .out_position   (turn_position),
    .out_count      (turn_count),
    .out_last       (turn_last),
    .out_start      (turn_start),
    .out_abort      (turn_abort)
  );

  // --------------------------------------------------------------------------
  // Polar rate recovery
  // --------------------------------------------------------------------------
  logic         accum_valid;
  logic         accum_ready;
  logic [191:0] accum_data;
  logic [2:0]   accum_field;
  logic [5:0]   accum_index;
  logic         accum_last;
  logic         accum_start;

  polar_rate_recovery u_polar (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .field_valid      (field_valid),
    .field_ready      (field_ready),
    .field_desc       (field_desc),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_position (request_position),
    .request_count    (request_count),
    .response_valid   (response_valid),
    .response_ready   (response_ready),
    .response_llr     (response_llr),
    .field_done       (field_done),
    .field_abort      (1'b0),
    .idle             (polar_idle),
    .out_valid        (accum_valid),
    .out_ready        (accum_ready),
    .out_data         (accum_data),
    .out_field        (accum_field),
    .out_index        (accum_index),
    .out_last         (accum_last),
    .out_start        (accum_start)
  );

  // --------------------------------------------------------------------------
  // Slot tracking and discards
  // --------------------------------------------------------------------------
  // Abort beats after a reset of the core or the decoder side go out ahead of
  // anything else. A cut slot's LDPC abort comes from the corner turn behind
  // its tiles, and its polar abort from the walker once polar has gone idle.
  logic       ldpc_write_ready;
  logic       polar_write_ready;
  logic       ldpc_abort_due;
  logic       polar_abort_due;
  logic       dec_reset_seen;
  logic [1:0] polar_started;
  logic [1:0] entry_generation;
  logic [1:0] polar_tag_entry;
  logic [1:0] polar_tag_generation;
  logic [1:0] polar_tag_count;
  logic [1:0] started_any;
  logic       polar_take;
  logic       begin_delayed;
  logic [1:0] ldpc_started_last;
  logic [1:0] ldpc_begun;
  logic       dec_reset_first;
  logic [1:0] discard_raise;
  logic [1:0] polar_tag_raise;
  logic       polar_begin_drop;
  logic       polar_slot_drop;
  logic [1:0] polar_drop;
  logic       polar_dropping;

  // A slot counts as started from its first beat on either port until its
  // entry takes the next slot, so one whose LDPC beats have all left but
  // whose polar beats have not begun is still discarded.
  assign started_any     = ldpc_started | ldpc_begun | polar_started;
  assign dec_reset_first = !core_dec_reset_n && !dec_reset_seen;
  assign discard_raise   = (started_any & entry_valid) | (ldpc_started & ~entry_valid);

  // Polar beats are dropped by slot, not by entry, because a released entry
  // can take the next slot while the polar path still holds the last one. A
  // tag whose entry has moved on belongs to a released slot, which is dropped.
  for (genvar t = 0; t < 2; t++) begin : g_polar_tag
    assign polar_tag_raise[t] = dec_reset_first
                                && ((polar_tag_generation[t] != entry_generation[polar_tag_entry[t]])
                                    || started_any[polar_tag_entry[t]]);
  end

  assign polar_begin_drop = entry_discard[polar_begin_entry]
                            || (dec_reset_first && started_any[polar_begin_entry]);
  assign polar_take       = accum_valid && accum_ready;
  assign polar_dropping   = accum_start ? polar_drop[0] : polar_slot_drop;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ldpc_abort_due <= 1'b1;
      polar_abort_due <= 1'b1;
      dec_reset_seen <= 1'b0;
      entry_discard <= 2'b00;
      polar_started <= 2'b00;
      entry_generation <= 2'b00;
      polar_tag_entry <= 2'b00;
      polar_tag_generation <= 2'b00;
      polar_tag_count <= 2'd0;
      begin_delayed <= 1'b0;
      ldpc_started_last <= 2'b00;
      ldpc_begun <= 2'b00;
      polar_slot_drop <= 1'b0;
      polar_drop <= 2'b00;
    end else begin
      dec_reset_seen <= !core_dec_reset_n;
      begin_delayed <= slot_begin;
      ldpc_started_last <= ldpc_started;
      for (int e = 0; e < 2; e++) begin
        if (ldpc_started[e] && !ldpc_started_last[e]) begin
          ldpc_begun[e] <= 1'b1;
        end
      end

      // Decoder-side reset: drop every slot started on either port. A slot
      // already released can still hold LDPC tiles in the corner turn, so
      // its entry is dropped too while those tiles are there. The polar
      // slot being sent has started, so the rest of it is dropped.
      if (dec_reset_first) begin
        entry_discard <= entry_discard | discard_raise;
        polar_slot_drop <= 1'b1;
        ldpc_abort_due <= 1'b1;
        polar_abort_due <= 1'b1;
      end
      polar_drop <= polar_drop | polar_tag_raise;

      // A release ends the discard of a slot that the walkers have dropped,
      // but one raised in the release cycle stays until the entry is reused,
      // because the corner turn may still hold the slot's tiles.
      for (int e = 0; e < 2; e++) begin
        if (entry_release[e] && !(dec_reset_first && discard_raise[e])) begin
          entry_discard[e] <= 1'b0;
        end
      end

      // A start beat marks its entry only while the entry still holds that
      // slot, so a late first beat of an older slot marks nothing.
      if (begin_delayed) begin
        polar_started[write_entry] <= 1'b0;
        ldpc_begun[write_entry] <= 1'b0;
        entry_discard[write_entry] <= 1'b0;
        entry_generation[write_entry] <= !entry_generation[write_entry];
      end
      if (polar_take && accum_start) begin
        polar_slot_drop <= polar_drop[0] || polar_tag_raise[0];
        if (polar_tag_generation[0] == entry_generation[polar_tag_entry[0]]) begin
          polar_started[polar_tag_entry[0]] <= 1'b1;
        end
      end
      case ({polar_begin, polar_take && accum_start})
        2'b10: begin
          polar_tag_entry[polar_tag_count[0]] <= polar_begin_entry;
          polar_tag_generation[polar_tag_count[0]] <= entry_generation[polar_begin_entry];
          polar_drop[polar_tag_count[0]] <= polar_begin_drop;
          polar_tag_count <= polar_tag_count + 2'd1;
        end
        2'b01: begin
          polar_tag_entry[0] <= polar_tag_entry[1];
          polar_tag_generation[0] <= polar_tag_generation[1];
          polar_drop[0] <= polar_drop[1] || polar_tag_raise[1];
          polar_tag_count <= polar_tag_count - 2'd1;
        end
        2'b11: begin
          if (polar_tag_count == 2'd1) begin
            polar_tag_entry[0] <= polar_begin_entry;
            polar_tag_generation[0] <= entry_generation[polar_begin_entry];
            polar_drop[0] <= polar_begin_drop;
          end else begin
            polar_tag_entry[0] <= polar_tag_entry[1];
            polar_tag_generation[0] <= polar_tag_generation[1];
            polar_drop[0] <= polar_drop[1] || polar_tag_raise[1];
            polar_tag_entry[1] <= polar_begin_entry;
            polar_tag_generation[1] <= entry_generation[polar_begin_entry];
            polar_drop[1] <= polar_begin_drop;
          end
        end
        default: begin
        end
      endcase

      if (ldpc_abort_due && core_dec_reset_n && ldpc_write_ready) begin
        ldpc_abort_due <= 1'b0;
      end
      if (polar_cut) begin
        polar_abort_due <= 1'b1;
      end else if (polar_abort_due && core_dec_reset_n && polar_write_ready) begin
        polar_abort_due <= 1'b0;
      end
    end
  end

  assign receive_abort = !core_dmp_reset_n
                         || (writing && dec_reset_first && started_any[write_entry] && entry_valid[write_entry]);

  // --------------------------------------------------------------------------
  // Output FIFOs
  // --------------------------------------------------------------------------
  logic         ldpc_write_valid;
  logic [155:0] ldpc_write_data;
  logic         ldpc_abort_now;
  logic         polar_write_valid;
  logic [203:0] polar_write_data;
  logic         polar_abort_now;

  assign ldpc_abort_now   = ldpc_abort_due && core_dec_reset_n;
  assign ldpc_write_valid = ldpc_abort_now || turn_valid;
  assign turn_ready       = ldpc_write_ready && !ldpc_abort_now;
  assign ldpc_write_data  = ldpc_abort_now ? {1'b1, 155'd0}
                                           : {turn_abort, turn_start, turn_last, turn_count,
                                              turn_position, turn_block, turn_data};

  assign polar_abort_now   = polar_abort_due && core_dec_reset_n;
  assign polar_write_valid = polar_abort_now || (accum_valid && !polar_dropping);
  assign accum_ready       = (polar_write_ready || polar_dropping) && !polar_abort_now;
  assign polar_write_data  = polar_abort_now ? {1'b1, 203'd0}
                                             : {1'b0, accum_start, accum_last, accum_index,
                                                accum_field, accum_data};

  cdc_fifo #(
    .WIDTH      (156),
    .DEPTH      (8),
    .WRITE_PORT (1'b0),
    .READ_PORT  (1'b1),
    .RESET_BITS (28)
  ) u_ldpc_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_reset_n),
    .write_peer_rst_n (core_dec_reset_n),
    .write_valid      (ldpc_write_valid),
    .write_ready      (ldpc_write_ready),
    .write_data       (ldpc_write_data),
    .read_clk         (dec_clk),
    .read_rst_n       (dec_reset_n),
    .read_peer_rst_n  (dec_core_reset_n),
    .read_valid       (ldpc_valid),
    .read_ready       (ldpc_ready),
    .read_data        ({ldpc_abort, ldpc_start, ldpc_last, ldpc_count, ldpc_position, ldpc_block, ldpc_data})
  );

  cdc_fifo #(
    .WIDTH      (204),
    .DEPTH      (8),
    .WRITE_PORT (1'b0),
    .READ_PORT  (1'b1),
    .RESET_BITS (12)
  ) u_polar_fifo (
    .write_clk        (core_clk),
    .write_rst_n      (core_reset_n),
    .write_peer_rst_n (core_dec_reset_n),
    .write_valid      (polar_write_valid),
    .write_ready      (polar_write_ready),
    .write_data       (polar_write_data),
    .read_clk         (dec_clk),
    .read_rst_n       (dec_reset_n),
    .read_peer_rst_n  (dec_core_reset_n),
    .read_valid       (polar_valid),
    .read_ready       (polar_ready),
    .read_data        ({polar_abort, polar_start, polar_last, polar_index, polar_field, polar_data})
  );

  // --------------------------------------------------------------------------
  // Unused
  // --------------------------------------------------------------------------
  logic unused;
  assign unused = ^{scan_in, beat_symbol, beat_symbol_last, slot_written};

endmodule
