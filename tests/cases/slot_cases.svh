// ----------------------------------------------------------------------------
// slot_cases.svh : slot configurations of the directed testbench runs
// ----------------------------------------------------------------------------
// Arguments of make_cfg: Qm, PRBs, DMRS mask, c_init, code blocks C,
// O_ACK, G_ACK, G_ACK_rvd, O_CSI1, G_CSI1, O_CSI2, G_CSI2.

typedef struct {
  string     name;
  slot_cfg_t cfg;
} slot_case_t;

function automatic slot_case_t slot_case(string name, slot_cfg_t cfg);
  slot_case_t c;
  c.name = name;
  c.cfg  = cfg;
  return c;
endfunction

// ============================================================================
// Sustained workload kinds
// ============================================================================

// G_ACK_rvd is sized for 2 bits at the same beta offset as the 20-bit field:
// 20 bits with an 11-bit CRC take 256 REs, so 2 bits take ceil(2 x 256 / 31) = 17 REs.
// It is unused at 20 bits. The heaviest kind leaves 17,792 LLRs to data (3 code blocks).
function automatic slot_cfg_t workload_typical(bit [30:0] c_init);
  return make_cfg(8, 51, 14'h0804, c_init, 6, 20, 2048, 136, 60, 3072, 300, 6144);
endfunction

function automatic slot_cfg_t workload_late_ack(bit [30:0] c_init);
  return make_cfg(8, 51, 14'h0808, c_init, 6, 20, 2048, 136, 60, 3072, 300, 8192);
endfunction

function automatic slot_cfg_t workload_heaviest(bit [30:0] c_init);
  return make_cfg(8, 51, 14'h0804, c_init, 3, 20, 8192, 536, 400, 16384, 400, 16384);
endfunction

// ============================================================================
// Modulation orders and PRB counts
// ============================================================================

// Odd PRB counts at Qm 2 and 6 end every symbol on a half beat.
function automatic void modulation_cases(ref slot_case_t list[$]);
  list.push_back(slot_case("qm2_1prb",   make_cfg(2,  1, 14'h0804, 31'h0000_1001,  1,  4,   16, 0,   0,    0,   0,   0)));
  list.push_back(slot_case("qm2_51prb",  make_cfg(2, 51, 14'h0804, 31'h2b3c_4d5e,  3, 12,  400, 0,  20,  600,   0,   0)));
  list.push_back(slot_case("qm2_17prb",  make_cfg(2, 17, 14'h0004, 31'h0123_4567,  2,  0,    0, 0,  40,  800,   0,   0)));
  list.push_back(slot_case("qm4_1prb",   make_cfg(4,  1, 14'h0804, 31'h7654_3210,  1,  3,   12, 0,   0,    0,   0,   0)));
  list.push_back(slot_case("qm4_30prb",  make_cfg(4, 30, 14'h0404, 31'h1357_9bdf,  4, 11,   64, 0,  24,  480, 100, 800)));
  list.push_back(slot_case("qm6_51prb",  make_cfg(6, 51, 14'h0804, 31'h0246_8ace,  5, 30, 1200, 0,   0,    0,   0,   0)));
  list.push_back(slot_case("qm6_5prb",   make_cfg(6,  5, 14'h0804, 31'h3a5a_5a5a,  1,  5,   36, 0,  16,  120,   0,   0)));
  list.push_back(slot_case("qm6_1prb",   make_cfg(6,  1, 14'h0001, 31'h0000_0001,  1,  0,    0, 0,   3,   24,   0,   0)));
  list.push_back(slot_case("qm8_51prb",  make_cfg(8, 51, 14'h0924, 31'h6edc_ba98,  6, 20, 2048, 0,  60, 3000,   0,   0)));
  list.push_back(slot_case("qm8_13prb",  make_cfg(8, 13, 14'h1004, 31'h5555_0000,  2,  8,   64, 0,  15,  160,   0,   0)));
endfunction

// ============================================================================
// HARQ-ACK of 1 and 2 bits on reserved REs
// ============================================================================

// The first case has one bit on 23 REs and 45 reserved (every 13th RE of symbol 3)
// with no CSI part 1, so REs taken from G_ACK alone would be wrong. The second
// reserves REs with no HARQ-ACK and lets CSI part 1 reach the reserved symbol.
function automatic void small_ack_cases(ref slot_case_t list[$]);
  list.push_back(slot_case("ack1_qm8_rvd45",   make_cfg(8, 51, 14'h0804, 31'h1234_5678, 4, 1, 184, 360,   0,     0,   0,   0)));
  list.push_back(slot_case("ack0_qm8_rvd",     make_cfg(8, 51, 14'h0804, 31'h0765_4321, 3, 0,   0, 360, 400, 12000,   0,   0)));
  list.push_back(slot_case("ack1_qm2",         make_cfg(2, 10, 14'h0804, 31'h0000_abcd, 2, 1,  20,  48,  20,   600,  10, 400)));
  list.push_back(slot_case("ack2_qm4",         make_cfg(4,  6, 14'h0804, 31'h00ff_00ff, 1, 2,  24,  48,   6,   640,   0,   0)));
  list.push_back(slot_case("ack1_qm6",         make_cfg(6,  7, 14'h0804, 31'h1f0f_0f0f, 2, 1,  30,  66,  12,   600,  20, 600)));
  list.push_back(slot_case("ack2_qm6",         make_cfg(6,  3, 14'h0804, 31'h2000_0002, 1, 2,  36,  72,   0,     0,   0,   0)));
  list.push_back(slot_case("ack2_qm8",         make_cfg(8,  4, 14'h0804, 31'h3000_0003, 1, 2,  16,  64,   4,    64,  20, 800)));
  list.push_back(slot_case("ack2_qm2",         make_cfg(2, 51, 14'h0804, 31'h4000_0004, 2, 2,  12,  20,  12,   600,   0,   0)));
  list.push_back(slot_case("ack1_qm4_dmrs0",   make_cfg(4,  2, 14'h0081, 31'h5000_0005, 1, 1,   4,  12,   0,     0,   0,   0)));
  list.push_back(slot_case("ack1_qm4_equal",   make_cfg(4, 12, 14'h0804, 31'h6000_0006, 2, 1,  40,  40,  20,   800,   0,   0)));
  list.push_back(slot_case("ack1_qm8_csi2",    make_cfg(8, 20, 14'h0804, 31'h7000_0007, 2, 1,  64, 160,  20,  1200, 100, 3200)));
  // long fields: over 56 repeats of each position
  list.push_back(slot_case("ack1_qm6_long",    make_cfg(6, 16, 14'h0081, 31'h0800_0008, 4, 1, 660, 672,   0,     0,   0,   0)));
  list.push_back(slot_case("ack2_qm8_long",    make_cfg(8, 16, 14'h0081, 31'h0900_0009, 4, 2, 800, 832,  20,   800,   0,   0)));
endfunction

// ============================================================================
// Field kinds
// ============================================================================

function automatic void field_cases(ref slot_case_t list[$]);
  // Reed-Muller, with E below 32 on HARQ-ACK and CSI part 2
  list.push_back(slot_case("reed_muller",      make_cfg(4, 20, 14'h0804, 31'h0a0a_0a0a,  2,    7,   24,   0,    3,   200,  11,    28)));
  // polar puncturing, shortening and repetition
  list.push_back(slot_case("punct_short_rep",  make_cfg(4, 20, 14'h0804, 31'h0b0b_0b0b,  3,   20,  200,   0,   60,   152,  30,  2000)));
  // T = 64, T = 128 and a segmented CSI part 2
  list.push_back(slot_case("triangles_seg",    make_cfg(8, 51, 14'h0804, 31'h0c0c_0c0c,  5,   20, 2048,   0,  100,  8192, 400,  4000)));
  // segmentation by payload and by length, fifteen code blocks, half beats
  list.push_back(slot_case("segments_c15",     make_cfg(6, 45, 14'h0804, 31'h0d0d_0d0d, 15,    0,    0,   0, 1013,  8004, 360,  1092)));
endfunction

// Full-range LLRs over 32 and 16 repetitions, so that sums saturate
function automatic void saturation_cases(ref slot_case_t list[$]);
  list.push_back(slot_case("saturating",       make_cfg(8, 51, 14'h0804, 31'h0e0e_0e0e,  2,   20, 8192,   0,   12,  4096,   0,     0)));
endfunction

// ============================================================================
// Moderate slots for traffic around resets and back-pressure
// ============================================================================

function automatic slot_cfg_t moderate_uci(bit [30:0] c_init);
  return make_cfg(6, 24, 14'h0804, c_init, 3, 20, 600, 0, 30, 1200, 60, 3000);
endfunction

function automatic slot_cfg_t moderate_data(bit [30:0] c_init);
  return make_cfg(8, 20, 14'h0804, c_init, 4, 0, 0, 0, 0, 0, 0, 0);
endfunction

function automatic slot_cfg_t small_slot(bit [30:0] c_init);
  return make_cfg(4, 8, 14'h0804, c_init, 2, 6, 128, 0, 30, 512, 0, 0);
endfunction

// ============================================================================
// Slots whose last UCI field outlasts their reading
// ============================================================================

// QPSK on 4 PRBs gives 48 REs a symbol and 576 in all. CSI part 1 takes 500
// of them and finishes in symbol 12, so its mother code (N = 1,024, 64 beats)
// is still accumulating when the slot has been read out of the banks. Data
// takes the 76 REs left, 10 LDPC beats.
function automatic slot_cfg_t polar_tail(bit [30:0] c_init);
  return make_cfg(2, 4, 14'h0804, c_init, 1, 0, 0, 0, 60, 1000, 0, 0);
endfunction

// The same with HARQ-ACK (N = 256) on symbols 3 to 5, which leaves first
function automatic slot_cfg_t polar_tail_ack(bit [30:0] c_init);
  return make_cfg(2, 4, 14'h0804, c_init, 1, 20, 200, 0, 60, 800, 0, 0);
endfunction

// Data alone, 864 REs at 256QAM in two code blocks (432 LDPC beats)
function automatic slot_cfg_t data_tail(bit [30:0] c_init);
  return make_cfg(8, 6, 14'h0804, c_init, 2, 0, 0, 0, 0, 0, 0, 0);
endfunction

// ============================================================================
// CSI part 2 on the last reserved symbol
// ============================================================================

// In each slot the last symbol with REs reserved for a 1 or 2-bit HARQ-ACK
// also holds CSI part 1 and CSI part 2. Counts and steps d are those of that
// symbol.
function automatic void reserved_symbol_cases(ref slot_case_t list[$]);
  // 138 of 612 reserved at d 4, CSI part 1 150 at d 3, HARQ-ACK 50 at d 2
  list.push_back(slot_case("reserved_spread_qm8",        make_cfg(8, 51, 14'h0801, 31'h0, 3,    2,  400,  1104,   60,  1200, 100, 6000)));
  // 175 of 612 reserved at d 3, CSI part 1 150 at d 2, HARQ-ACK ends in symbol 3
  list.push_back(slot_case("reserved_spread_no_ack_qm4", make_cfg(4, 51, 14'h0804, 31'h0, 4,    1,  400,  3148,  200,  5496, 150, 4696)));
  // subcarriers 0 to 449 reserved, CSI part 1 60 of the other 162 at d 2
  list.push_back(slot_case("reserved_step_one_qm2",      make_cfg(2, 51, 14'h0208, 31'h0, 2,    2,  300,   900,  100,  3792,  40, 1304)));
  // one PRB, 4 reserved at d 3, CSI part 1 7 of the other 8 at d 1
  list.push_back(slot_case("reserved_csi1_step_one_qm6", make_cfg(6,  1, 14'h0401, 31'h0, 1,    1,   12,    24,   12,    42,   5,   90)));
  // one PRB, 5 reserved at d 2, CSI part 1 on the other 7, CSI part 2 on the reserved 5
  list.push_back(slot_case("reserved_csi1_whole_qm4",    make_cfg(4,  1, 14'h0004, 31'h0, 1,    2,   12,    20,   20,   124,   4,   44)));
  // 200 of 612 reserved at d 3, CSI part 1 150 at d 2, CSI part 2 ends with 134 at d 3
  list.push_back(slot_case("reserved_csi2_spread_qm6",   make_cfg(6, 51, 14'h0402, 31'h0, 5,    2,  600,  1200,  300,  4572,  60,  804)));
  // 150 of 612 reserved at d 4, CSI part 1 200 at d 2, CSI part 2 ends with 150 at d 2, HARQ-ACK ends in symbol 1
  list.push_back(slot_case("reserved_no_ack_spread_qm2", make_cfg(2, 51, 14'h0801, 31'h0, 2,    1,  200,  1524,  100,   400, 100, 1524)));
  // one reserved RE and one CSI part 1 RE in 612, CSI part 2 ends with 2 at d 305
  list.push_back(slot_case("reserved_single_qm8",        make_cfg(8, 51, 14'h0801, 31'h0, 2,    1,    8,     8,    3,     8,   3,   16)));
  // one PRB, HARQ-ACK on all 4 reserved REs, CSI part 2 ends with 3 at d 3
  list.push_back(slot_case("reserved_ack_every_qm8",     make_cfg(8,  1, 14'h0002, 31'h0, 1,    2,   32,    32,   12,   120,   6,   24)));
endfunction

// ============================================================================
// Slot figure beyond the workload kinds
// ============================================================================

// Back-to-back slots beyond the workload kinds
function automatic void figure_cases(ref slot_case_t list[$]);
  list.push_back(slot_case("typical",          workload_typical(31'h0)));
  list.push_back(slot_case("late_ack",         workload_late_ack(31'h0)));
  list.push_back(slot_case("heaviest",         workload_heaviest(31'h0)));
  // six segments of 6,460 to 6,800 LLRs, 39,504 UCI LLRs
  list.push_back(slot_case("six_segments",     make_cfg(8, 51, 14'h000c, 31'h0, 3,  697, 12920, 0,  764, 12984, 389, 13600)));
  // every field in two segments of 8,192, 49,152 UCI LLRs
  list.push_back(slot_case("three_400",        make_cfg(8, 51, 14'h0804, 31'h0, 2,  400, 16384, 0,  400, 16384, 400, 16384)));
  // the same behind DMRS on symbols 6 and 12, last segment in symbol 13
  list.push_back(slot_case("three_400_late",   make_cfg(8, 51, 14'h1040, 31'h0, 2,  400, 16384, 0,  400, 16384, 400, 16384)));
  // HARQ-ACK alone in symbol 13, behind DMRS on symbols 11 and 12
  list.push_back(slot_case("ack_last_symbol",  make_cfg(8, 51, 14'h1800, 31'h0, 1,   20,  4896, 0,    0,     0,   0,     0)));
  // 64QAM, one DMRS symbol, six segments of 7,950 LLRs
  list.push_back(slot_case("qm6_most_uci",     make_cfg(6, 51, 14'h0004, 31'h0, 1,  400, 15900, 0,  400, 15900, 400, 15900)));
  // QPSK data alone, two walker REs a cycle against 16 LLRs a beat
  list.push_back(slot_case("qm2_data",         make_cfg(2, 51, 14'h0804, 31'h0, 2,    0,     0, 0,    0,     0,   0,     0)));
  // CSI part 2 in two segments, sharing symbol 1 with HARQ-ACK and CSI part 1
  list.push_back(slot_case("slow_shared",        make_cfg(8, 51, 14'h0801, 31'h0,  6,   20,  1024,     0,   60,  1024, 400, 16384)));
  // eleven code blocks, sent ahead of slow_pair_second
  list.push_back(slot_case("slow_pair_first",    make_cfg(8, 51, 14'h000c, 31'h0, 11,   10,  6840,     0,  321,  6248,   9,  2144)));
  // HARQ-ACK and CSI part 1 in two segments, CSI part 2 beside both
  list.push_back(slot_case("slow_pair_second",   make_cfg(8, 51, 14'h0804, 31'h0, 13,  811,  9824,     0,  672, 11200,  83,  7776)));
  // CSI part 2 on symbols reserved whole for a 2-bit HARQ-ACK
  list.push_back(slot_case("reserved_wide",      make_cfg(8, 40, 14'h2004, 31'h0,  1,    2, 19504, 19504,    8, 18144,  43,  8192)));
  // 16QAM behind seven DMRS symbols, CSI part 2 among reserved REs
  list.push_back(slot_case("reserved_qm4",       make_cfg(4, 44, 14'h054f, 31'h0,  8,    2,  2948,  6260,  805,  3076, 196,  4856)));
  // six segments of 5,880 to 6,492 LLRs, 37,664 UCI LLRs
  list.push_back(slot_case("six_segments_limit", make_cfg(8, 51, 14'h000c, 31'h0,  3,  697, 12920,     0,  764, 12984, 389, 11760)));
  // a 1-bit HARQ-ACK at QPSK on 4,940 reserved LLRs, on every third subcarrier
  // of symbol 4: the bench's segment check holds it to 255 cycles, where
  // section 4.2 of the Specification gives 331
  list.push_back(slot_case("reserved_qpsk_ack",  make_cfg(2, 50, 14'h1208, 31'h0,  1,    1,   400,  4940,    3,   730,   0,     0)));
  reserved_symbol_cases(list);
endfunction

// ============================================================================
// Illegal configurations
// ============================================================================

function automatic void illegal_cases(ref slot_case_t list[$]);
  list.push_back(slot_case("prbs_zero",        make_cfg(4,  0, 14'h0804, 31'h1, 1,  0,    0,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("prbs_52",          make_cfg(2, 52, 14'h0804, 31'h2, 1,  0,    0,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("too_many_llrs",    make_cfg(8, 51, 14'h0004, 31'h3, 2,  0,    0,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("no_dmrs",          make_cfg(4,  4, 14'h0000, 31'h4, 1,  0,    0,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("dmrs_last_only",   make_cfg(4,  4, 14'h2000, 31'h5, 1,  0,    0,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("blocks_zero",      make_cfg(4,  4, 14'h0804, 31'h6, 0,  0,    0,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("g_not_qm",         make_cfg(6,  8, 14'h0804, 31'h7, 1,  6,   64,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("g_without_o",      make_cfg(4,  8, 14'h0804, 31'h8, 1,  0,   32,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("ack_above_rvd",    make_cfg(4,  8, 14'h0804, 31'h9, 1,  1,   48,  40,   0,    0,   0,   0)));
  list.push_back(slot_case("csi2_alone",       make_cfg(4,  8, 14'h0804, 31'ha, 1,  0,    0,   0,   0,    0,  20, 400)));
  list.push_back(slot_case("csi1_two_bits",    make_cfg(4,  8, 14'h0804, 31'hb, 1,  0,    0,   0,   2,   40,   0,   0)));
  list.push_back(slot_case("polar_e_8196",     make_cfg(4, 51, 14'h0804, 31'hc, 2,  0,    0,   0, 100, 8196,   0,   0)));
  list.push_back(slot_case("polar_e_below_k",  make_cfg(4,  8, 14'h0804, 31'hd, 1, 40,   48,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("rm_g_below_o",     make_cfg(2,  8, 14'h0804, 31'he, 1,  9,    8,   0,   0,    0,   0,   0)));
  list.push_back(slot_case("uci_overflow",     make_cfg(2,  4, 14'h0804, 31'hf, 1,  0,    0,   0, 100, 1200,   0,   0)));
  list.push_back(slot_case("no_room_for_data", make_cfg(2,  2, 14'h0804, 31'h10, 5, 0,    0,   0,  20,  568,   0,   0)));
  list.push_back(slot_case("ack_1707",         make_cfg(8, 51, 14'h0804, 31'h11, 2, 1707, 8000, 0,  0,    0,   0,   0)));
endfunction
