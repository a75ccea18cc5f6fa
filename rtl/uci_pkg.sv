// ----------------------------------------------------------------------------
// uci_pkg.sv : shared types and constants of uci_demux
// ----------------------------------------------------------------------------

package uci_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LLR_WIDTH      = 8;
  localparam int ROW_LANES      = 16;
  localparam int ROW_WIDTH      = LLR_WIDTH * ROW_LANES;
  localparam int BANK_COUNT     = 16;
  localparam int BANK_DEPTH     = 256;
  localparam int RING_ROWS      = BANK_COUNT * BANK_DEPTH;
  localparam int SYMBOLS        = 14;
  localparam int SUBCARRIER_MAX = 612;
  localparam int SUM_WIDTH      = 10;
  localparam int POLAR_LANE     = 12;

  // --------------------------------------------------------------------------
  // Field codes (polar_field[2:1])
  // --------------------------------------------------------------------------
  localparam logic [1:0] FIELD_ACK  = 2'd0;
  localparam logic [1:0] FIELD_CSI1 = 2'd1;
  localparam logic [1:0] FIELD_CSI2 = 2'd2;

  // --------------------------------------------------------------------------
  // Rate-matching kinds
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    KIND_REPETITION  = 3'd0,
    KIND_PUNCTURING  = 3'd1,
    KIND_SHORTENING  = 3'd2,
    KIND_REED_MULLER = 3'd3,
    KIND_ONE_BIT     = 3'd4,
    KIND_TWO_BITS    = 3'd5
  } kind_t;

  // --------------------------------------------------------------------------
  // Slot parameters for the write path
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]        qm;
    logic [5:0]        prbs;
    logic [13:0]       dmrs_mask;
    logic [30:0]       c_init;
    logic [8:0]        symbol_beats;
    logic              symbol_half;
    logic [1:0]        ack_small;
    logic [13:0][9:0]  ack_step;
    logic [13:0][9:0]  ack_count;
  } write_params_t;

  // --------------------------------------------------------------------------
  // Field descriptor for polar rate recovery
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]        field;
    logic [3:0]        qm;
    kind_t             kind;
    logic [15:0]       e;
    logic [3:0]        n_log2;
    logic [10:0]       n;
    logic [7:0]        t;
    logic [10:0]       k;
    logic [15:0]       offset;
    logic              slot_first;
  } field_desc_t;

  // --------------------------------------------------------------------------
  // Read-side slot parameters
  // --------------------------------------------------------------------------
  // One RE class in the symbols it occupies: whole in every symbol before
  // last, count REs at step in symbol last (step 1 when that one is whole too).
  typedef struct packed {
    logic              present;
    logic [3:0]        last;
    logic [9:0]        step;
    logic [9:0]        count;
    logic [9:0]        recip;
  } re_class_t;

  typedef struct packed {
    logic              present;
    logic              two_segments;
    kind_t             kind;
    logic [15:0]       e;
    logic [3:0]        n_log2;
    logic [10:0]       n;
    logic [7:0]        t;
    logic [10:0]       k;
    logic [3:0]        middle;
  } uci_field_t;

  typedef struct packed {
    logic [3:0]        qm;
    logic [9:0]        subcarriers;
    logic [13:0]       dmrs_mask;
    logic [8:0]        symbol_beats;
    logic [3:0]        first_ack_symbol;
    logic              ack_big;
    logic [1:0]        ack_small;
    re_class_t         ack_region;
    re_class_t         small_ack;
    re_class_t         csi1;
    re_class_t         csi2;
    logic [3:0]        blocks;
    logic [12:0]       block_res;
    logic [3:0]        block_extra;
    uci_field_t        ack;
    uci_field_t        part1;
    uci_field_t        part2;
  } slot_params_t;

  // --------------------------------------------------------------------------
  // Layout of one symbol
  // --------------------------------------------------------------------------
  // Steps of ack_region and small_ack are in subcarriers, csi1 steps in the
  // REs left by ack_region, csi2 steps in the REs left by HARQ-ACK and csi1.
  typedef struct packed {
    logic [9:0]        region_count;
    logic [9:0]        region_step;
    logic [9:0]        small_count;
    logic [9:0]        small_step;
    logic [9:0]        part1_count;
    logic [9:0]        part1_step;
    logic [9:0]        part2_count;
    logic [9:0]        part2_step;
    logic [9:0]        data_count;
  } symbol_layout_t;

  function automatic logic [9:0] class_count(re_class_t re_class, logic [3:0] symbol, logic [9:0] whole);
    if (!re_class.present || (symbol > re_class.last)) begin
      class_count = 10'd0;
    end else if (symbol == re_class.last) begin
      class_count = re_class.count;
    end else begin
      class_count = whole;
    end
  endfunction

  function automatic logic [9:0] class_step(re_class_t re_class, logic [3:0] symbol);
    class_step = (symbol == re_class.last) ? re_class.step : 10'd1;
  endfunction

  function automatic symbol_layout_t symbol_layout(slot_params_t params, logic [3:0] symbol);
    logic       carries;
    logic       ack_area;
    logic [9:0] region;
    logic [9:0] part1;
    logic [9:0] part2;
    carries  = (symbol < 4'd14) && !params.dmrs_mask[symbol];
    ack_area = carries && (symbol >= params.first_ack_symbol);
    region = ack_area ? class_count(params.ack_region, symbol, params.subcarriers) : 10'd0;
    part1  = carries ? class_count(params.csi1, symbol, params.subcarriers - region) : 10'd0;
    part2  = carries ? class_count(params.csi2, symbol,
                                   params.subcarriers - (params.ack_big ? region : 10'd0) - part1) : 10'd0;
    symbol_layout.region_count = region;
    symbol_layout.region_step  = class_step(params.ack_region, symbol);
    symbol_layout.small_count  = ack_area ? class_count(params.small_ack, symbol, region) : 10'd0;
    symbol_layout.small_step   = class_step(params.small_ack, symbol);
    symbol_layout.part1_count  = part1;
    symbol_layout.part1_step   = class_step(params.csi1, symbol);
    symbol_layout.part2_count  = part2;
    symbol_layout.part2_step   = class_step(params.csi2, symbol);
    symbol_layout.data_count   = carries ? (params.subcarriers - (params.ack_big ? region : 10'd0) - part1 - part2)
                                         : 10'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Corner turn commands
  // --------------------------------------------------------------------------
  localparam int TILE_BUFFERS = 3;

  typedef struct packed {
    logic [3:0]        block;
    logic [12:0]       start;
    logic [4:0]        count;
    logic              block_last;
    logic              slot_last;
    logic [12:0]       block_res;
    logic [1:0]        qm_code;
    logic              slot_first;
    logic              entry;
  } tile_info_t;

  typedef struct packed {
    logic              valid;
    logic              cut;
    logic              cut_entry;
    logic [1:0]        qm_code;
    logic [3:0]        offset;
    logic [1:0]        re_valid;
    logic [1:0]        re_zero;
    logic [1:0][3:0]   re_column;
    logic [1:0][1:0]   re_buffer;
    logic [1:0]        re_close;
    tile_info_t [1:0]  info;
  } tile_write_t;

  // --------------------------------------------------------------------------
  // UCI RE groups
  // --------------------------------------------------------------------------
  // Up to three consecutive REs of one field in one symbol. The index of the
  // first in the field's own space is rank * step; an exclusion of reach REs,
  // every (divisor + 1)th from subcarrier 0, is skipped on the way to the
  // subcarrier (divisor 0 puts all of them first).
  localparam logic [1:0] MAP_PLAIN  = 2'd0;
  localparam logic [1:0] MAP_OFFSET = 2'd1;
  localparam logic [1:0] MAP_SPREAD = 2'd2;

  typedef struct packed {
    logic              valid;
    logic [1:0]        mode;
    logic [9:0]        rank;
    logic [9:0]        step;
    logic [9:0]        divisor;
    logic [9:0]        reach;
    logic [9:0]        recip;
    logic [12:0]       row;
    logic [3:0]        qm;
    logic [2:0]        lanes;
    logic [2:0][3:0]   length;
    logic [2:0][3:0]   target;
    logic [2:0]        first_bit;
    logic              tiny;
    logic              zero;
    logic              last;
  } uci_group_t;

  typedef struct packed {
    logic [12:0]       row;
    logic [3:0]        rotation;
    logic [15:0]       mask;
    logic [15:0]       zero;
    logic              last;
  } uci_op_t;

endpackage
