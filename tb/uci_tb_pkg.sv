// ----------------------------------------------------------------------------
// uci_tb_pkg.sv : testbench random source, slot records and cases
// ----------------------------------------------------------------------------
package uci_tb_pkg;

  import uci_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PORT_LDPC  = 0;
  localparam int PORT_POLAR = 1;

  // what a slot may do on the east ports
  typedef enum int {
    SLOT_INTACT,      // every expected beat exactly once
    SLOT_AT_RISK,     // intact, absent, or cut and aborted
    SLOT_LOST,        // absent, or cut and aborted
    SLOT_ILLEGAL      // never seen
  } slot_state_t;

  // LLR amplitude of a slot's payload
  localparam int AMPLITUDE_SMALL = 15;
  localparam int AMPLITUDE_FULL  = 127;

  // internal state of the design at one core edge, from the probe wrapper
  typedef struct {
    longint     cycle;          // core_cycles at the edge
    logic [1:0] release_entry;  // entry_release
    logic [1:0] entry_valid;
    bit         reset_first;    // core_dec_reset_n first seen low
    logic [1:0] started;        // started on either port, per entry
    logic [1:0] discard;        // entry_discard
    logic [1:0] polar_drop;
    bit         turn_idle;
    bit         polar_idle;
    bit         drain_active;
    int         polar_fill;     // polar FIFO entries seen by its write side
  } probe_sample_t;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // xorshift32, so that both simulators draw the same stimulus from one seed
  class tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int n);
      int unsigned value;
      if (n <= 1) return 0;
      value = next();
      return int'(value % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction

    // draws in a fixed order, so that every simulator gives the same words
    function logic [127:0] word();
      logic [127:0] w;
      for (int i = 0; i < 4; i++) w[32 * i +: 32] = next();
      return w;
    endfunction
  endclass

  // ==========================================================================
  // Slot configuration helpers
  // ==========================================================================

  function automatic slot_cfg_t make_cfg(int qm, int prbs, bit [13:0] dmrs_mask, bit [30:0] c_init, int blocks,
                                         int o_ack, int g_ack, int g_ack_rvd,
                                         int o_csi1, int g_csi1, int o_csi2, int g_csi2);
    slot_cfg_t c;
    c.qm        = qm;
    c.prbs      = prbs;
    c.dmrs_mask = dmrs_mask;
    c.c_init    = c_init;
    c.blocks    = blocks;
    c.o_ack     = o_ack;
    c.g_ack     = g_ack;
    c.g_ack_rvd = g_ack_rvd;
    c.o_csi1    = o_csi1;
    c.g_csi1    = g_csi1;
    c.o_csi2    = o_csi2;
    c.g_csi2    = g_csi2;
    return c;
  endfunction

  function automatic string cfg_text(slot_cfg_t c);
    return $sformatf("Qm %0d, %0d PRBs, DMRS %04h, C %0d, ACK %0d/%0d/%0d, CSI1 %0d/%0d, CSI2 %0d/%0d",
                     c.qm, c.prbs, c.dmrs_mask, c.blocks, c.o_ack, c.g_ack, c.g_ack_rvd,
                     c.o_csi1, c.g_csi1, c.o_csi2, c.g_csi2);
  endfunction

  // test case tables
  `include "tests/cases/slot_cases.svh"

  // ==========================================================================
  // One west beat
  // ==========================================================================

  typedef struct {
    int           slot;      // index into the slot list
    int           number;    // beat number within the slot
    bit           configuration;
    logic [127:0] data;
  } west_beat_t;

  // ==========================================================================
  // Slot record
  // ==========================================================================

  class slot_record;
    int          id;
    string       name;
    slot_cfg_t   cfg;
    bit          legal;
    slot_state_t state;
    bit          all_or_nothing;   // appears complete on every port or nowhere
    bit          abort_required;   // a port that saw it needs an abort after it
    realtime     no_start_after;   // a start beat later than this is an error
    uci_model    model;

    // west
    west_beat_t  beats[$];
    int          accepted;
    bit          first_seen;
    longint      first_accept_cycle;
    longint      accept_mark;      // west beats accepted in all when its last one went in
    bit          fully_sent;

    // expected
    ldpc_beat_t  ldpc_expect[$];
    int          segment_of[8];    // model.polar index for each polar_field code, -1 absent
    int          polar_fields;

    // east progress, per port
    bit          seen[2];
    bit          done[2];
    bit          aborted[2];
    bit          skipped[2];
    int          beats_received[2];
    longint      last_out_cycle;
    int          ldpc_next;
    int          field_next[8];
    bit          field_done[8];
    int          field_open;
    int          fields_done;

    function new(int id, string name, slot_cfg_t cfg);
      this.id             = id;
      this.name           = name;
      this.cfg            = cfg;
      this.state          = SLOT_INTACT;
      this.all_or_nothing = 0;
      this.abort_required = 0;
      this.no_start_after = 1.0e12;
      this.accepted       = 0;
      this.first_seen     = 0;
      this.first_accept_cycle = 0;
      this.accept_mark    = 0;
      this.fully_sent     = 0;
      this.polar_fields   = 0;
      this.ldpc_next      = 0;
      this.field_open     = -1;
      this.fields_done    = 0;
      this.last_out_cycle = 0;
      for (int p = 0; p < 2; p++) begin
        seen[p]           = 0;
        done[p]           = 0;
        aborted[p]        = 0;
        skipped[p]        = 0;
        beats_received[p] = 0;
      end
      for (int f = 0; f < 8; f++) begin
        segment_of[f] = -1;
        field_next[f] = 0;
        field_done[f] = 0;
      end
    endfunction

    function bit expects(int port);
      if (!legal) return 0;
      if (port == PORT_LDPC) return ldpc_expect.size() > 0;
      return polar_fields > 0;
    endfunction

    function bit finished();
      for (int p = 0; p < 2; p++) begin
        if (expects(p) && !done[p] && !aborted[p]) return 0;
      end
      return 1;
    endfunction

    function string label();
      return $sformatf("slot %0d (%s)", id, name);
    endfunction
  endclass

  // ==========================================================================
  // Slot construction
  // ==========================================================================

  // Builds the west beats of a slot and, for a legal one, its expected east beats.
  // Lanes 8 to 15 of a half beat carry noise, since the block must ignore them.
  function automatic slot_record build_slot(int id, string name, slot_cfg_t cfg, tb_random rng, int amplitude);
    slot_record        s;
    logic signed [7:0] llr[$];
    logic [127:0]      data[$];
    logic [127:0]      beat0;
    logic [127:0]      beat1;
    int                total;
    int                per_symbol;
    int                symbol_beats;
    int                low;
    west_beat_t        w;

    s       = new(id, name, cfg);
    s.model = new();
    s.legal = s.model.legal(cfg);
    if (!s.legal) s.state = SLOT_ILLEGAL;

    // configuration beats
    s.model.config_beats(cfg, beat0, beat1);
    w.slot   = id;
    w.configuration = 1;
    w.number = 0;
    w.data   = beat0;
    s.beats.push_back(w);
    w.number = 1;
    w.data   = beat1;
    s.beats.push_back(w);

    // payload
    low = (amplitude >= 127) ? -127 : -amplitude - 1;
    if (cfg.prbs >= 1 && cfg.prbs <= 51 && (cfg.qm == 2 || cfg.qm == 4 || cfg.qm == 6 || cfg.qm == 8)) begin
      total = s.model.llr_count(cfg);
      for (int i = 0; i < total; i++) llr.push_back(8'(rng.range(low, amplitude)));
      s.model.llr_beats(cfg, llr, data);
      per_symbol   = s.model.symbol_llrs(cfg);
      symbol_beats = s.model.beats_per_symbol(cfg);
      if (per_symbol % 16 != 0) begin
        for (int b = symbol_beats - 1; b < data.size(); b += symbol_beats) begin
          data[b][127:64] = rng.word()[63:0];
        end
      end
    end else begin
      for (int b = 0; b < 40; b++) data.push_back(rng.word());
    end
    foreach (data[b]) begin
      w.configuration = 0;
      w.number = b + 2;
      w.data   = data[b];
      s.beats.push_back(w);
    end

    // expected east beats
    if (s.legal) begin
      s.model.run(cfg, llr);
      s.model.ldpc_expected(cfg, s.ldpc_expect);
      foreach (s.model.polar[i]) begin
        s.segment_of[s.model.polar[i].field] = i;
        s.polar_fields++;
      end
    end
    return s;
  endfunction

  // Configuration beats alone, or any raw beat
  function automatic west_beat_t raw_beat(int id, int number, bit configuration, logic [127:0] data);
    west_beat_t w;
    w.slot   = id;
    w.number = number;
    w.configuration = configuration;
    w.data   = data;
    return w;
  endfunction

endpackage
