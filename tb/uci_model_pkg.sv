// ----------------------------------------------------------------------------
// uci_model_pkg.sv : reference model of UCI demultiplexing and rate recovery
// ----------------------------------------------------------------------------
package uci_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // field type, polar_field[2:1]
  localparam int FIELD_ACK  = 0;
  localparam int FIELD_CSI1 = 1;
  localparam int FIELD_CSI2 = 2;

  // owner of a resource element
  localparam int OWNER_NONE = 0;
  localparam int OWNER_DATA = 1;
  localparam int OWNER_ACK  = 2;
  localparam int OWNER_CSI1 = 3;
  localparam int OWNER_CSI2 = 4;

  // recovery kind of a field segment
  localparam int KIND_REPETITION  = 0;
  localparam int KIND_PUNCTURING  = 1;
  localparam int KIND_SHORTENING  = 2;
  localparam int KIND_REED_MULLER = 3;
  localparam int KIND_ONE_BIT     = 4;
  localparam int KIND_TWO_BIT     = 5;

  localparam int SYMBOLS     = 14;
  localparam int MAX_LLRS    = 58752;
  localparam int MAX_POLAR_E = 8192;
  localparam int SUM_HIGH    = 511;
  localparam int SUM_LOW     = -512;
  localparam int GOLD_OFFSET = 1600;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    int        qm;
    int        prbs;
    bit [13:0] dmrs_mask;
    bit [30:0] c_init;
    int        blocks;
    int        o_ack;
    int        g_ack;
    int        g_ack_rvd;
    int        o_csi1;
    int        g_csi1;
    int        o_csi2;
    int        g_csi2;
  } slot_cfg_t;

  typedef struct {
    int field;
    int n;
    int sum[$];
    bit punctured[$];
    bit shortened[$];
    int kind;
    int e;
    int k;
    int t;
    int offset;
    int count[$];
    int sum_min[$];
    int sum_max[$];
    bit saturated;
  } polar_expect_t;

  typedef struct {
    logic [127:0] data;
    int           block;
    int           position;
    int           count;
    bit           last;
  } ldpc_beat_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class uci_model;

    // results of run()
    int                block_e[$];
    logic signed [7:0] ldpc[$][$];
    polar_expect_t     polar[$];

    // slot layout, filled by legal() and run()
    string             reason;
    int                data_symbols;
    int                g_ulsch;
    int                owner[$][$];
    bit                reserved[$][$];
    bit                ack_overwrite[$][$];
    int                under_owner[$][$];
    int                symbol_base[SYMBOLS];
    logic signed [7:0] descrambled[$];
    bit                gold[$];

    // codeword order of the REs of each field and of data
    int                field_symbol[$][$];
    int                field_subcarrier[$][$];
    int                data_symbol[$];
    int                data_subcarrier[$];

    // ------------------------------------------------------------------------
    // Small arithmetic
    // ------------------------------------------------------------------------

    static function int ceil_div(int a, int b);
      return (a + b - 1) / b;
    endfunction

    static function int ceil_log2(int x);
      int n;
      n = 0;
      while ((1 << n) < x) n++;
      return n;
    endfunction

    static function int saturate(int x);
      if (x > SUM_HIGH) return SUM_HIGH;
      if (x < SUM_LOW) return SUM_LOW;
      return x;
    endfunction

    // -(-128) saturates to +127 because 8 bits cannot hold +128
    static function logic signed [7:0] negate(logic signed [7:0] x);
      if (x == -8'sd128) return 8'sd127;
      return -x;
    endfunction

    static function bit is_dmrs(slot_cfg_t c, int l);
      return c.dmrs_mask[l];
    endfunction

    // first non-DMRS symbol after the first DMRS group, 14 if none
    static function int first_after_dmrs(slot_cfg_t c);
      int l;
      l = 0;
      while (l < SYMBOLS && !c.dmrs_mask[l]) l++;
      while (l < SYMBOLS && c.dmrs_mask[l]) l++;
      return l;
    endfunction

    static function int count_data_symbols(slot_cfg_t c);
      int n;
      n = 0;
      for (int l = 0; l < SYMBOLS; l++) begin
        if (!c.dmrs_mask[l]) n++;
      end
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Stream sizes
    // ------------------------------------------------------------------------

    function int llr_count(slot_cfg_t c);
      return count_data_symbols(c) * 12 * c.prbs * c.qm;
    endfunction

    function int symbol_llrs(slot_cfg_t c);
      return 12 * c.prbs * c.qm;
    endfunction

    function int beats_per_symbol(slot_cfg_t c);
      return ceil_div(symbol_llrs(c), 16);
    endfunction

    function int slot_beats(slot_cfg_t c);
      return count_data_symbols(c) * beats_per_symbol(c);
    endfunction

    // ------------------------------------------------------------------------
    // Field segmentation and mother code
    // ------------------------------------------------------------------------

    static function int segments(int o, int g);
      if (o >= 1013 || (o >= 360 && g >= 1088)) return 2;
      return 1;
    endfunction

    static function int crc_length(int o);
      if (o >= 20) return 11;
      if (o >= 12) return 6;
      return 0;
    endfunction

    static function int segment_k(int o, int g);
      int c;
      c = segments(o, g);
      return ceil_div(o, c) + crc_length(o);
    endfunction

    static function int polar_n(int k, int e);
      int cl;
      int n1;
      int n2;
      int n;
      cl = ceil_log2(e);
      if (8 * e <= 9 * (1 << (cl - 1)) && 16 * k < 9 * e) n1 = cl - 1;
      else n1 = cl;
      n2 = ceil_log2(8 * k);
      n = n1;
      if (n2 < n) n = n2;
      if (n > 10) n = 10;
      if (n < 5) n = 5;
      return 1 << n;
    endfunction

    static function int triangle_size(int e);
      int t;
      t = 0;
      while (t * (t + 1) / 2 < e) t++;
      return t;
    endfunction

    // sub-block interleaver, y_n = d_J(n)
    static function int subblock_j(int n, int size);
      int pattern[32] = '{0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
                          12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31};
      int i;
      i = (32 * n) / size;
      return pattern[i] * (size / 32) + (n % (size / 32));
    endfunction

    // ------------------------------------------------------------------------
    // Configuration checks (Port Interface, section 2)
    // ------------------------------------------------------------------------

    function bit fail(string why);
      reason = why;
      return 0;
    endfunction

    function bit check_polar(int o, int g, string name);
      int c;
      int e;
      int k;
      if (o < 12) return 1;
      c = segments(o, g);
      e = g / c;
      k = segment_k(o, g);
      if (e > MAX_POLAR_E) return fail({name, " segment E above 8192"});
      if (e <= k) return fail({name, " segment E not above K"});
      return 1;
    endfunction

    function bit legal(slot_cfg_t c);
      reason = "";
      if (!(c.qm == 2 || c.qm == 4 || c.qm == 6 || c.qm == 8)) return fail("modulation order");
      if (c.prbs < 1 || c.prbs > 51) return fail("PRBs");
      if (c.dmrs_mask == 0) return fail("no DMRS symbol");
      if (llr_count(c) > MAX_LLRS) return fail("slot above 58752 LLRs");
      if (first_after_dmrs(c) >= SYMBOLS) return fail("no data symbol after the first DMRS group");
      if (c.blocks < 1 || c.blocks > 15) return fail("code blocks");

      if (c.o_ack < 0 || c.o_ack > 1706) return fail("O_ACK range");
      if (c.o_csi1 < 0 || c.o_csi1 > 1706 || c.o_csi1 == 1 || c.o_csi1 == 2) return fail("O_CSI1 range");
      if (c.o_csi2 < 0 || c.o_csi2 > 1706 || c.o_csi2 == 1 || c.o_csi2 == 2) return fail("O_CSI2 range");
      if (c.g_ack < 0 || c.g_ack > 65535) return fail("G_ACK range");
      if (c.g_ack_rvd < 0 || c.g_ack_rvd > 65535) return fail("G_ACK_rvd range");
      if (c.g_csi1 < 0 || c.g_csi1 > 65535) return fail("G_CSI1 range");
      if (c.g_csi2 < 0 || c.g_csi2 > 65535) return fail("G_CSI2 range");

      if (c.g_ack % c.qm != 0) return fail("G_ACK not a multiple of Qm");
      if (c.g_csi1 % c.qm != 0) return fail("G_CSI1 not a multiple of Qm");
      if (c.g_csi2 % c.qm != 0) return fail("G_CSI2 not a multiple of Qm");
      if (c.o_ack <= 2 && c.g_ack_rvd % c.qm != 0) return fail("G_ACK_rvd not a multiple of Qm");

      if ((c.g_ack == 0) != (c.o_ack == 0)) return fail("G_ACK zero differs from O_ACK zero");
      if ((c.g_csi1 == 0) != (c.o_csi1 == 0)) return fail("G_CSI1 zero differs from O_CSI1 zero");
      if ((c.g_csi2 == 0) != (c.o_csi2 == 0)) return fail("G_CSI2 zero differs from O_CSI2 zero");
      if (c.o_ack > 0 && c.o_ack <= 2 && c.g_ack > c.g_ack_rvd) return fail("G_ACK above G_ACK_rvd");
      if (c.o_csi2 > 0 && c.o_csi1 == 0) return fail("CSI part 2 without CSI part 1");

      if (c.o_ack >= 3 && c.o_ack <= 11 && c.g_ack < c.o_ack) return fail("Reed-Muller HARQ-ACK G below O");
      if (c.o_csi1 >= 3 && c.o_csi1 <= 11 && c.g_csi1 < c.o_csi1) return fail("Reed-Muller CSI part 1 G below O");
      if (c.o_csi2 >= 3 && c.o_csi2 <= 11 && c.g_csi2 < c.o_csi2) return fail("Reed-Muller CSI part 2 G below O");
      if (!check_polar(c.o_ack, c.g_ack, "HARQ-ACK")) return 0;
      if (!check_polar(c.o_csi1, c.g_csi1, "CSI part 1")) return 0;
      if (!check_polar(c.o_csi2, c.g_csi2, "CSI part 2")) return 0;

      if (!allocate(c)) return 0;
      if (g_ulsch < c.blocks * c.qm) return fail("G_ULSCH below C x Qm");
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // UCI multiplexing, TS 38.212 6.2.7 without frequency hopping
    // ------------------------------------------------------------------------

    static function void remove_subcarriers(ref int set[$], input int taken[$]);
      int kept[$];
      bit gone[int];
      foreach (taken[i]) gone[taken[i]] = 1;
      foreach (set[i]) begin
        if (!gone.exists(set[i])) kept.push_back(set[i]);
      end
      set = kept;
    endfunction

    function void claim(int l, int k, int who, int field);
      owner[l][k] = who;
      if (field >= 0) begin
        field_symbol[field].push_back(l);
        field_subcarrier[field].push_back(k);
      end
    endfunction

    // Fills owner, reserved, ack_overwrite and the codeword RE lists.
    function bit allocate(slot_cfg_t c);
      int uci_set[$][$];
      int ulsch_set[$][$];
      int rvd_set[$][$];
      int int_row[$];
      bit bit_row[$];
      int taken[$];
      int other[$];
      int qm;
      int sc;
      int l0;
      int l;
      int done;
      int left;
      int m;
      int d;
      int res;
      int base;

      qm = c.qm;
      sc = 12 * c.prbs;
      l0 = first_after_dmrs(c);
      data_symbols = count_data_symbols(c);

      // empty layout
      owner.delete();
      reserved.delete();
      ack_overwrite.delete();
      under_owner.delete();
      base = 0;
      for (int s = 0; s < SYMBOLS; s++) begin
        owner.push_back(int_row);
        reserved.push_back(bit_row);
        ack_overwrite.push_back(bit_row);
        under_owner.push_back(int_row);
        uci_set.push_back(int_row);
        ulsch_set.push_back(int_row);
        rvd_set.push_back(int_row);
        symbol_base[s] = base;
        if (!is_dmrs(c, s)) begin
          for (int k = 0; k < sc; k++) begin
            owner[s].push_back(OWNER_NONE);
            reserved[s].push_back(0);
            ack_overwrite[s].push_back(0);
            under_owner[s].push_back(OWNER_NONE);
            uci_set[s].push_back(k);
            ulsch_set[s].push_back(k);
          end
          base += sc * qm;
        end
      end
      field_symbol.delete();
      field_subcarrier.delete();
      for (int f = 0; f < 3; f++) begin
        field_symbol.push_back(int_row);
        field_subcarrier.push_back(int_row);
      end
      data_symbol.delete();
      data_subcarrier.delete();
      g_ulsch = 0;

      // step 1: reserved REs of a 0 to 2 bit HARQ-ACK
      if (c.o_ack <= 2 && c.g_ack_rvd > 0) begin
        done = 0;
        l = l0;
        while (done < c.g_ack_rvd) begin
          if (l >= SYMBOLS) return fail("reserved HARQ-ACK REs do not fit");
          m = uci_set[l].size();
          if (m > 0) begin
            left = c.g_ack_rvd - done;
            if (left >= m * qm) begin
              d = 1;
              res = m;
            end else begin
              d = (m * qm) / left;
              res = ceil_div(left, qm);
            end
            for (int j = 0; j < res; j++) begin
              rvd_set[l].push_back(uci_set[l][j * d]);
              reserved[l][uci_set[l][j * d]] = 1;
            end
            done += res * qm;
          end
          l++;
        end
      end

      // step 2: HARQ-ACK above 2 bits
      if (c.o_ack > 2) begin
        done = 0;
        l = l0;
        while (done < c.g_ack) begin
          if (l >= SYMBOLS) return fail("HARQ-ACK REs do not fit");
          m = uci_set[l].size();
          if (m > 0) begin
            left = c.g_ack - done;
            if (left >= m * qm) begin
              d = 1;
              res = m;
            end else begin
              d = (m * qm) / left;
              res = ceil_div(left, qm);
            end
            taken.delete();
            for (int j = 0; j < res; j++) begin
              taken.push_back(uci_set[l][j * d]);
              claim(l, uci_set[l][j * d], OWNER_ACK, FIELD_ACK);
            end
            done += res * qm;
            remove_subcarriers(uci_set[l], taken);
            remove_subcarriers(ulsch_set[l], taken);
          end
          l++;
        end
      end

      // step 3: CSI part 1, reserved REs excluded
      if (c.o_csi1 > 0) begin
        done = 0;
        l = 0;
        while (done < c.g_csi1) begin
          if (l >= SYMBOLS) return fail("CSI part 1 REs do not fit");
          other = uci_set[l];
          remove_subcarriers(other, rvd_set[l]);
          m = other.size();
          if (m > 0) begin
            left = c.g_csi1 - done;
            if (left >= m * qm) begin
              d = 1;
              res = m;
            end else begin
              d = (m * qm) / left;
              res = ceil_div(left, qm);
            end
            taken.delete();
            for (int j = 0; j < res; j++) begin
              taken.push_back(other[j * d]);
              claim(l, other[j * d], OWNER_CSI1, FIELD_CSI1);
            end
            done += res * qm;
            remove_subcarriers(uci_set[l], taken);
            remove_subcarriers(ulsch_set[l], taken);
          end
          l++;
        end
      end

      // step 4: CSI part 2, reserved REs included
      if (c.o_csi2 > 0) begin
        done = 0;
        l = 0;
        while (done < c.g_csi2) begin
          if (l >= SYMBOLS) return fail("CSI part 2 REs do not fit");
          m = uci_set[l].size();
          if (m > 0) begin
            left = c.g_csi2 - done;
            if (left >= m * qm) begin
              d = 1;
              res = m;
            end else begin
              d = (m * qm) / left;
              res = ceil_div(left, qm);
            end
            taken.delete();
            for (int j = 0; j < res; j++) begin
              taken.push_back(uci_set[l][j * d]);
              claim(l, uci_set[l][j * d], OWNER_CSI2, FIELD_CSI2);
            end
            done += res * qm;
            remove_subcarriers(uci_set[l], taken);
            remove_subcarriers(ulsch_set[l], taken);
          end
          l++;
        end
      end

      // step 5: data on every remaining RE
      for (int s = 0; s < SYMBOLS; s++) begin
        for (int j = 0; j < ulsch_set[s].size(); j++) begin
          claim(s, ulsch_set[s][j], OWNER_DATA, -1);
          data_symbol.push_back(s);
          data_subcarrier.push_back(ulsch_set[s][j]);
        end
      end
      g_ulsch = data_symbol.size() * qm;

      // step 6: HARQ-ACK of 1 or 2 bits overwrites reserved REs
      if (c.o_ack > 0 && c.o_ack <= 2) begin
        done = 0;
        l = l0;
        while (done < c.g_ack) begin
          if (l >= SYMBOLS) return fail("HARQ-ACK does not fit the reserved REs");
          m = rvd_set[l].size();
          if (m > 0) begin
            left = c.g_ack - done;
            if (left >= m * qm) begin
              d = 1;
              res = m;
            end else begin
              d = (m * qm) / left;
              res = ceil_div(left, qm);
            end
            for (int j = 0; j < res; j++) begin
              under_owner[l][rvd_set[l][j * d]] = owner[l][rvd_set[l][j * d]];
              ack_overwrite[l][rvd_set[l][j * d]] = 1;
              claim(l, rvd_set[l][j * d], OWNER_ACK, FIELD_ACK);
            end
            done += res * qm;
          end
          l++;
        end
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Gold sequence, TS 38.211 5.2.1
    // ------------------------------------------------------------------------

    function void make_gold(bit [30:0] c_init, int length);
      bit x1[];
      bit x2[];
      int total;
      total = length + GOLD_OFFSET + 31;
      x1 = new[total];
      x2 = new[total];
      for (int n = 0; n < 31; n++) begin
        x1[n] = (n == 0);
        x2[n] = c_init[n];
      end
      for (int n = 0; n + 31 < total; n++) begin
        x1[n + 31] = x1[n + 3] ^ x1[n];
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
      end
      gold.delete();
      for (int n = 0; n < length; n++) gold.push_back(x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET]);
    endfunction

    // ------------------------------------------------------------------------
    // Descrambling, TS 38.211 6.3.1.1 with UCI placeholders
    // ------------------------------------------------------------------------

    function void descramble(slot_cfg_t c, logic signed [7:0] llr[$]);
      int i;
      bit small_ack;
      descrambled.delete();
      make_gold(c.c_init, llr_count(c));
      small_ack = (c.o_ack > 0 && c.o_ack <= 2);
      for (int l = 0; l < SYMBOLS; l++) begin
        for (int k = 0; k < owner[l].size(); k++) begin
          for (int v = 0; v < c.qm; v++) begin
            i = symbol_base[l] + k * c.qm + v;
            if (small_ack && owner[l][k] == OWNER_ACK && v >= 2) begin
              descrambled.push_back(8'sd0);
            end else if (small_ack && owner[l][k] == OWNER_ACK && v == 1 && c.o_ack == 1) begin
              descrambled.push_back(gold[i - 1] ? negate(llr[i]) : llr[i]);
            end else begin
              descrambled.push_back(gold[i] ? negate(llr[i]) : llr[i]);
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Data code blocks, TS 38.212 5.4.2.1 and 5.4.2.2
    // ------------------------------------------------------------------------

    function void recover_data(slot_cfg_t c);
      int qm;
      int q;
      int offset;
      int p;
      int l;
      int k;
      int j;
      int v;
      logic signed [7:0] block[$];
      logic signed [7:0] value;

      qm = c.qm;
      q = g_ulsch / qm;
      block_e.delete();
      ldpc.delete();
      for (int r = 0; r < c.blocks; r++) begin
        if (r <= c.blocks - (q % c.blocks) - 1) block_e.push_back(qm * (q / c.blocks));
        else block_e.push_back(qm * ceil_div(q, c.blocks));
      end

      offset = 0;
      for (int r = 0; r < c.blocks; r++) begin
        block.delete();
        for (int e = 0; e < block_e[r]; e++) block.push_back(8'sd0);
        for (int f = 0; f < block_e[r]; f++) begin
          p = offset + f;
          l = data_symbol[p / qm];
          k = data_subcarrier[p / qm];
          j = f / qm;
          v = f % qm;
          if (ack_overwrite[l][k]) value = 8'sd0;
          else value = descrambled[symbol_base[l] + k * qm + v];
          block[v * (block_e[r] / qm) + j] = value;
        end
        ldpc.push_back(block);
        offset += block_e[r];
      end
    endfunction

    // ------------------------------------------------------------------------
    // UCI field segments, TS 38.212 5.3.1, 5.4.1, 5.4.3, 6.3.2
    // ------------------------------------------------------------------------

    function void field_codeword(slot_cfg_t c, int field, ref logic signed [7:0] word[$]);
      int l;
      int k;
      word.delete();
      for (int i = 0; i < field_symbol[field].size(); i++) begin
        l = field_symbol[field][i];
        k = field_subcarrier[field][i];
        for (int v = 0; v < c.qm; v++) begin
          // CSI part 2 under a 1 or 2 bit HARQ-ACK is punctured, so it adds nothing
          if (field != FIELD_ACK && ack_overwrite[l][k]) word.push_back(8'sd0);
          else word.push_back(descrambled[symbol_base[l] + k * c.qm + v]);
        end
      end
    endfunction

    // e index of every channel bit f of a segment, undoing 5.4.1.3
    static function void triangle_order(int e_len, int t, ref int e_of_f[$]);
      int grid[];
      int k;
      grid = new[t * t];
      foreach (grid[i]) grid[i] = -1;
      k = 0;
      for (int i = 0; i < t; i++) begin
        for (int j = 0; j < t - i; j++) begin
          if (k < e_len) grid[i * t + j] = k;
          k++;
        end
      end
      e_of_f.delete();
      for (int j = 0; j < t; j++) begin
        for (int i = 0; i < t - j; i++) begin
          if (grid[i * t + j] >= 0) e_of_f.push_back(grid[i * t + j]);
        end
      end
    endfunction

    function void add_field(slot_cfg_t c, int field, int o, int g);
      logic signed [7:0] word[$];
      logic signed [7:0] channel[$];
      logic signed [7:0] rate_matched[];
      int e_of_f[$];
      int positive[$];
      int negative[$];
      int target[];
      int seg_count;
      polar_expect_t x;
      int pos;
      int raw;

      field_codeword(c, field, word);
      seg_count = (o >= 12) ? segments(o, g) : 1;

      for (int r = 0; r < seg_count; r++) begin
        x.sum.delete();
        x.punctured.delete();
        x.shortened.delete();
        x.count.delete();
        x.sum_min.delete();
        x.sum_max.delete();
        x.t = 0;
        x.saturated = 0;
        x.field = field * 2 + r;
        x.e = g / seg_count;
        x.offset = r * x.e;
        if (o == 1) begin
          x.kind = KIND_ONE_BIT;
          x.n = c.qm;
          x.k = 1;
        end else if (o == 2) begin
          x.kind = KIND_TWO_BIT;
          x.n = 3 * c.qm;
          x.k = 2;
        end else if (o <= 11) begin
          x.kind = KIND_REED_MULLER;
          x.n = 32;
          x.k = o;
        end else begin
          x.k = segment_k(o, g);
          x.n = polar_n(x.k, x.e);
          x.t = triangle_size(x.e);
          if (x.e >= x.n) x.kind = KIND_REPETITION;
          else if (16 * x.k <= 7 * x.e) x.kind = KIND_PUNCTURING;
          else x.kind = KIND_SHORTENING;
        end

        channel.delete();
        for (int f = 0; f < x.e; f++) channel.push_back(word[x.offset + f]);

        // codeword in rate-matching order e_0 .. e_E-1
        rate_matched = new[x.e];
        if (x.kind <= KIND_SHORTENING) begin
          triangle_order(x.e, x.t, e_of_f);
          foreach (e_of_f[f]) rate_matched[e_of_f[f]] = channel[f];
        end else begin
          foreach (channel[f]) rate_matched[f] = channel[f];
        end

        // mother code position of every e index
        target = new[x.e];
        for (int k = 0; k < x.e; k++) begin
          case (x.kind)
            KIND_REPETITION: target[k] = subblock_j(k % x.n, x.n);
            KIND_PUNCTURING: target[k] = subblock_j(k + x.n - x.e, x.n);
            KIND_SHORTENING: target[k] = subblock_j(k, x.n);
            default:         target[k] = k % x.n;
          endcase
        end

        // accumulate in e order with saturation
        for (int p = 0; p < x.n; p++) begin
          x.sum.push_back(0);
          x.count.push_back(0);
          x.punctured.push_back(0);
          x.shortened.push_back(0);
          positive.push_back(0);
          negative.push_back(0);
        end
        for (int k = 0; k < x.e; k++) begin
          pos = target[k];
          raw = x.sum[pos] + int'(rate_matched[k]);
          if (raw != saturate(raw)) x.saturated = 1;
          x.sum[pos] = saturate(raw);
          x.count[pos]++;
          if (rate_matched[k] > 0) positive[pos] += int'(rate_matched[k]);
          else negative[pos] += int'(rate_matched[k]);
        end

        // marks
        if (x.kind == KIND_PUNCTURING) begin
          for (int n = 0; n < x.n - x.e; n++) x.punctured[subblock_j(n, x.n)] = 1;
        end
        if (x.kind == KIND_SHORTENING) begin
          for (int n = x.e; n < x.n; n++) x.shortened[subblock_j(n, x.n)] = 1;
        end
        if (x.kind == KIND_REED_MULLER) begin
          for (int n = x.e; n < x.n; n++) x.punctured[n] = 1;
        end

        // bounds over every order of addition
        for (int p = 0; p < x.n; p++) begin
          x.sum_max.push_back(saturate(saturate(negative[p]) + positive[p]));
          x.sum_min.push_back(saturate(saturate(positive[p]) + negative[p]));
        end

        polar.push_back(x);
        positive.delete();
        negative.delete();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Whole slot
    // ------------------------------------------------------------------------

    function void run(slot_cfg_t c, logic signed [7:0] llr[$]);
      block_e.delete();
      ldpc.delete();
      polar.delete();
      descrambled.delete();
      if (!legal(c)) begin
        $error("uci_model: run on an illegal configuration (%s)", reason);
        return;
      end
      if (llr.size() != llr_count(c)) begin
        $error("uci_model: %0d LLRs given, %0d expected", llr.size(), llr_count(c));
        return;
      end
      descramble(c, llr);
      recover_data(c);
      if (c.o_ack > 0) add_field(c, FIELD_ACK, c.o_ack, c.g_ack);
      if (c.o_csi1 > 0) add_field(c, FIELD_CSI1, c.o_csi1, c.g_csi1);
      if (c.o_csi2 > 0) add_field(c, FIELD_CSI2, c.o_csi2, c.g_csi2);
    endfunction

    // ------------------------------------------------------------------------
    // West port stream
    // ------------------------------------------------------------------------

    function void config_beats(slot_cfg_t c, output logic [127:0] beat0, output logic [127:0] beat1);
      int modulation;
      modulation = c.qm / 2 - 1;
      beat0 = '0;
      beat0[1:0] = 2'd0;
      beat0[3:2] = modulation[1:0];
      beat0[9:4] = c.prbs[5:0];
      beat0[23:10] = c.dmrs_mask;
      beat0[54:24] = c.c_init;
      beat0[58:55] = c.blocks[3:0];
      beat0[69:59] = c.o_ack[10:0];
      beat0[85:70] = c.g_ack[15:0];
      beat0[101:86] = c.g_ack_rvd[15:0];
      beat1 = '0;
      beat1[1:0] = 2'd1;
      beat1[12:2] = c.o_csi1[10:0];
      beat1[28:13] = c.g_csi1[15:0];
      beat1[39:29] = c.o_csi2[10:0];
      beat1[55:40] = c.g_csi2[15:0];
    endfunction

    // Appends the LLR beats of one slot; a symbol's final half beat has zero in lanes 8 to 15.
    function void llr_beats(slot_cfg_t c, logic signed [7:0] llr[$], ref logic [127:0] beats[$]);
      int per_symbol;
      int base;
      int index;
      logic [127:0] beat;
      per_symbol = symbol_llrs(c);
      base = 0;
      for (int s = 0; s < count_data_symbols(c); s++) begin
        for (int b = 0; b < beats_per_symbol(c); b++) begin
          beat = '0;
          for (int lane = 0; lane < 16; lane++) begin
            index = b * 16 + lane;
            if (index < per_symbol) beat[8 * lane +: 8] = llr[base + index];
          end
          beats.push_back(beat);
        end
        base += per_symbol;
      end
    endfunction

    // ------------------------------------------------------------------------
    // East port expectations
    // ------------------------------------------------------------------------

    // LDPC beats in the order of Port Interface section 3: tiles of 16 REs, Qm planes each
    function void ldpc_expected(slot_cfg_t c, ref ldpc_beat_t beats[$]);
      ldpc_beat_t b;
      int res;
      int n;
      beats.delete();
      foreach (block_e[r]) begin
        res = block_e[r] / c.qm;
        for (int j0 = 0; j0 < res; j0 += 16) begin
          n = (res - j0 < 16) ? res - j0 : 16;
          for (int i = 0; i < c.qm; i++) begin
            b.data = '0;
            b.block = r;
            b.position = i * res + j0;
            b.count = n;
            b.last = (j0 + n == res) && (i == c.qm - 1);
            for (int t = 0; t < n; t++) b.data[8 * t +: 8] = ldpc[r][b.position + t];
            beats.push_back(b);
          end
        end
      end
    endfunction

    function int polar_beat_count(int segment);
      return ceil_div(polar[segment].n, 16);
    endfunction

    // Lane t of beat index is mother position 16 x index + t; lanes past N are zero.
    function logic [191:0] polar_beat(int segment, int index);
      logic [191:0] beat;
      logic [9:0] sum;
      int p;
      beat = '0;
      for (int t = 0; t < 16; t++) begin
        p = 16 * index + t;
        if (p < polar[segment].n) begin
          sum = polar[segment].sum[p][9:0];
          beat[12 * t +: 10] = sum;
          beat[12 * t + 10] = polar[segment].punctured[p];
          beat[12 * t + 11] = polar[segment].shortened[p];
        end
      end
      return beat;
    endfunction

    function int find_segment(int field);
      foreach (polar[i]) begin
        if (polar[i].field == field) return i;
      end
      return -1;
    endfunction

    // 1 when some position of the segment can end differently in another order of addition
    function bit order_sensitive(int segment);
      for (int p = 0; p < polar[segment].n; p++) begin
        if (polar[segment].sum_min[p] != polar[segment].sum_max[p]) return 1;
      end
      return 0;
    endfunction

    // Checks one received polar beat: exact where the order of addition cannot matter,
    // within sum_min .. sum_max elsewhere.
    function bit polar_beat_ok(int segment, int index, logic [191:0] beat);
      int p;
      int got;
      logic signed [9:0] lane;
      for (int t = 0; t < 16; t++) begin
        p = 16 * index + t;
        lane = beat[12 * t +: 10];
        got = int'(lane);
        if (p >= polar[segment].n) begin
          if (beat[12 * t +: 12] != 12'd0) return 0;
        end else begin
          if (beat[12 * t + 10] != polar[segment].punctured[p]) return 0;
          if (beat[12 * t + 11] != polar[segment].shortened[p]) return 0;
          if (got < polar[segment].sum_min[p] || got > polar[segment].sum_max[p]) return 0;
        end
      end
      return 1;
    endfunction

  endclass

endpackage
