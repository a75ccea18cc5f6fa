#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# figure_sweep.py : slot figure of random legal slots, back to back
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import csv
import math
import os
import queue
import random
import re
import shlex
import subprocess
import sys

SYMBOLS = 14
MAX_LLRS = 58752
MAX_POLAR_E = 8192
FIGURE_LIMIT = 4600
SLOTS = 4
RUN_SECONDS = 1800

OWNER_NONE = 0
OWNER_DATA = 1
OWNER_ACK = 2
OWNER_CSI1 = 3
OWNER_CSI2 = 4

FIELD_ACK = 0
FIELD_CSI1 = 1
FIELD_CSI2 = 2

BENCH_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "bench.mk")

FIELDS = ["qm", "prbs", "dmrs", "blocks", "o_ack", "g_ack", "g_ack_rvd",
          "o_csi1", "g_csi1", "o_csi2", "g_csi2"]

# Directed slots, each run with three bench seeds
DIRECTED = [
    (8, 51, 0x000C, 3, 697, 12920, 0, 764, 12984, 389, 11760),
    (8, 51, 0x000C, 3, 697, 12920, 0, 764, 12984, 389, 13600),
    (6, 51, 0x0004, 1, 400, 15900, 0, 400, 15900, 400, 15900),
    (8, 51, 0x1040, 2, 400, 16384, 0, 400, 16384, 400, 16384),
    (2, 51, 0x0804, 2, 0, 0, 0, 0, 0, 0, 0),
    (8, 40, 0x2004, 1, 2, 19504, 19504, 8, 18144, 43, 8192),
    (4, 44, 0x054F, 8, 2, 2948, 6260, 805, 3076, 196, 4856),
]
DIRECTED_SEEDS = [1, 2, 3]


# ============================================================================
# Slot layout, TS 38.212 section 6.2.7
# ============================================================================

def ceil_div(a, b):
    return -(-a // b)


def ceil_log2(x):
    n = 0
    while (1 << n) < x:
        n += 1
    return n


def is_dmrs(cfg, l):
    return (cfg["dmrs"] >> l) & 1 == 1


def first_after_dmrs(cfg):
    l = 0
    while l < SYMBOLS and not is_dmrs(cfg, l):
        l += 1
    while l < SYMBOLS and is_dmrs(cfg, l):
        l += 1
    return l


def data_symbols(cfg):
    return sum(1 for l in range(SYMBOLS) if not is_dmrs(cfg, l))


def segment_count(o, g):
    if o >= 1013 or (o >= 360 and g >= 1088):
        return 2
    return 1


def crc_length(o):
    if o >= 20:
        return 11
    if o >= 12:
        return 6
    return 0


def segment_k(o, g):
    return ceil_div(o, segment_count(o, g)) + crc_length(o)


def polar_n(k, e):
    length = ceil_log2(e)
    if 8 * e <= 9 * (1 << (length - 1)) and 16 * k < 9 * e:
        first = length - 1
    else:
        first = length
    n = min(first, ceil_log2(8 * k), 10)
    return 1 << max(n, 5)


def triangle_size(e):
    t = 0
    while t * (t + 1) // 2 < e:
        t += 1
    return t


def take(count, left, qm):
    """Step d and REs taken from a symbol of count REs, left LLRs to place."""
    if left >= count * qm:
        return 1, count
    return (count * qm) // left, ceil_div(left, qm)


class Layout:
    """RE owners of one slot, as the reference model allocates them."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.owner = []
        self.under = []
        self.reserved = []
        self.field_res = [[], [], []]
        self.data_res = 0

    def fill(self, sets, total, start, owner, exclude=None):
        qm = self.cfg["qm"]
        done = 0
        l = start
        while done < total:
            if l >= SYMBOLS:
                return False
            candidates = sets[l]
            if exclude is not None:
                gone = set(exclude[l])
                candidates = [k for k in candidates if k not in gone]
            if candidates:
                step, count = take(len(candidates), total - done, qm)
                chosen = [candidates[j * step] for j in range(count)]
                owner(l, chosen)
                done += count * qm
            l += 1
        return True

    def allocate(self):
        cfg = self.cfg
        qm = cfg["qm"]
        subcarriers = 12 * cfg["prbs"]
        start = first_after_dmrs(cfg)
        uci_set = []
        ulsch_set = []
        reserved_set = [[] for _ in range(SYMBOLS)]
        for l in range(SYMBOLS):
            width = 0 if is_dmrs(cfg, l) else subcarriers
            self.owner.append([OWNER_NONE] * width)
            self.under.append([OWNER_NONE] * width)
            self.reserved.append([False] * width)
            uci_set.append(list(range(width)))
            ulsch_set.append(list(range(width)))

        def claim(field, who):
            def mark(l, chosen):
                for k in chosen:
                    self.owner[l][k] = who
                    self.field_res[field].append(l)
                gone = set(chosen)
                uci_set[l] = [k for k in uci_set[l] if k not in gone]
                ulsch_set[l] = [k for k in ulsch_set[l] if k not in gone]
            return mark

        def reserve(l, chosen):
            for k in chosen:
                reserved_set[l].append(k)
                self.reserved[l][k] = True

        # reserved REs of a 0 to 2 bit HARQ-ACK
        if cfg["o_ack"] <= 2 and cfg["g_ack_rvd"] > 0:
            if not self.fill(uci_set, cfg["g_ack_rvd"], start, reserve):
                return False

        # HARQ-ACK above 2 bits
        if cfg["o_ack"] > 2:
            if not self.fill(uci_set, cfg["g_ack"], start, claim(FIELD_ACK, OWNER_ACK)):
                return False

        # CSI part 1, reserved REs excluded
        if cfg["o_csi1"] > 0:
            if not self.fill(uci_set, cfg["g_csi1"], 0, claim(FIELD_CSI1, OWNER_CSI1),
                             exclude=reserved_set):
                return False

        # CSI part 2, reserved REs included
        if cfg["o_csi2"] > 0:
            if not self.fill(uci_set, cfg["g_csi2"], 0, claim(FIELD_CSI2, OWNER_CSI2)):
                return False

        # data
        for l in range(SYMBOLS):
            for k in ulsch_set[l]:
                self.owner[l][k] = OWNER_DATA
            self.data_res += len(ulsch_set[l])

        # 1 or 2-bit HARQ-ACK over reserved REs
        if 0 < cfg["o_ack"] <= 2:
            def overwrite(l, chosen):
                for k in chosen:
                    self.under[l][k] = self.owner[l][k]
                    self.owner[l][k] = OWNER_ACK
                    self.field_res[FIELD_ACK].append(l)
            if not self.fill(reserved_set, cfg["g_ack"], start, overwrite):
                return False
        return True


def polar_legal(o, g):
    if o < 12:
        return True
    e = g // segment_count(o, g)
    return e <= MAX_POLAR_E and e > segment_k(o, g)


def legal(cfg):
    """Layout of a legal configuration, or None, by the bench's own rules."""
    qm = cfg["qm"]
    if qm not in (2, 4, 6, 8) or not 1 <= cfg["prbs"] <= 51 or cfg["dmrs"] == 0:
        return None
    if data_symbols(cfg) * 12 * cfg["prbs"] * qm > MAX_LLRS or first_after_dmrs(cfg) >= SYMBOLS:
        return None
    if not 1 <= cfg["blocks"] <= 15:
        return None
    for name in ("o_ack", "o_csi1", "o_csi2"):
        if not 0 <= cfg[name] <= 1706:
            return None
    if cfg["o_csi1"] in (1, 2) or cfg["o_csi2"] in (1, 2):
        return None
    for name in ("g_ack", "g_ack_rvd", "g_csi1", "g_csi2"):
        if not 0 <= cfg[name] <= 65535:
            return None
    if cfg["g_ack"] % qm or cfg["g_csi1"] % qm or cfg["g_csi2"] % qm:
        return None
    if cfg["o_ack"] <= 2 and cfg["g_ack_rvd"] % qm:
        return None
    for o, g in (("o_ack", "g_ack"), ("o_csi1", "g_csi1"), ("o_csi2", "g_csi2")):
        if (cfg[o] == 0) != (cfg[g] == 0):
            return None
        if 3 <= cfg[o] <= 11 and cfg[g] < cfg[o]:
            return None
        if not polar_legal(cfg[o], cfg[g]):
            return None
    if 0 < cfg["o_ack"] <= 2 and cfg["g_ack"] > cfg["g_ack_rvd"]:
        return None
    if cfg["o_csi2"] > 0 and cfg["o_csi1"] == 0:
        return None
    layout = Layout(cfg)
    if not layout.allocate():
        return None
    if layout.data_res * qm < cfg["blocks"] * qm:
        return None
    return layout


# ============================================================================
# Segments and the admission rule
# ============================================================================

RE_GROUPS = {8: 1, 6: 2, 4: 2, 2: 3}
POLAR_FACTOR = {8: 1.3, 6: 2.3, 4: 2.2, 2: 3.3}
MAXIMUM_TAIL = 4450
OTHER_TAIL = 4500
RATE_FACTOR = 3.2

def segments(cfg):
    found = []
    for field, o, g in ((FIELD_ACK, cfg["o_ack"], cfg["g_ack"]),
                        (FIELD_CSI1, cfg["o_csi1"], cfg["g_csi1"]),
                        (FIELD_CSI2, cfg["o_csi2"], cfg["g_csi2"])):
        if o == 0:
            continue
        count = segment_count(o, g) if o >= 12 else 1
        for r in range(count):
            e = g // count
            segment = {"field": field, "e": e, "offset": r * e, "t": 0, "o": o}
            if o == 1:
                segment["n"] = cfg["qm"]
            elif o == 2:
                segment["n"] = 3 * cfg["qm"]
            elif o <= 11:
                segment["n"] = 32
            else:
                segment["n"] = polar_n(segment_k(o, g), e)
                segment["t"] = triangle_size(e)
            found.append(segment)
    return found


def plain_requests(segment):
    left = segment["e"]
    n = segment["n"]
    period = 0
    total = 0
    while left > 0:
        if n >= 16:
            piece = min(16, n - period)
        else:
            piece = 12 if n in (6, 12) else 16
        chunk = min(left, piece)
        if n >= 16:
            period = 0 if period + chunk == n else period + chunk
        left -= chunk
        total += 1
    return total


def column_heights(segment):
    t = segment["t"]
    starts = [i * t - i * (i - 1) // 2 for i in range(t)]
    heights = []
    for j in range(t):
        height = 0
        while height < t - j and starts[height] + j < segment["e"]:
            height += 1
        heights.append(height)
    return heights


def column_segments(segment):
    if segment["t"] == 0:
        return plain_requests(segment)
    return sum(ceil_div(height, 16) for height in column_heights(segment))


def shared_symbols(layout):
    """Symbols where CSI part 2 sits beside REs reserved for a 1-2 bit HARQ-ACK."""
    cfg = layout.cfg
    shared = []
    for l in range(SYMBOLS):
        owners = layout.owner[l]
        csi2 = any(owners[k] == OWNER_CSI2 or layout.under[l][k] == OWNER_CSI2 for k in range(len(owners)))
        reserved = cfg["o_ack"] <= 2 and any(layout.reserved[l])
        shared.append(csi2 and reserved)
    return shared


def shared_cycles(layout, segment, shared):
    """W_reserved of a CSI part 2 segment: m + 2 for each request that reads m REs there."""
    if segment["field"] != FIELD_CSI2:
        return 0
    qm = layout.cfg["qm"]
    requests = []
    if segment["t"] == 0:
        for first in range(0, segment["e"], 16):
            requests.append((first, min(16, segment["e"] - first)))
    else:
        heights = column_heights(segment)
        band = 0
        while 16 * band < heights[0]:
            column_start = 0
            for height in heights:
                if height > 16 * band:
                    requests.append((column_start + 16 * band, min(16, height - 16 * band)))
                column_start += height
            band += 1
    total = 0
    for first, count in requests:
        res = 0
        low = (segment["offset"] + first) // qm
        high = (segment["offset"] + first + count - 1) // qm
        for re_index in range(low, high + 1):
            if shared[layout.field_res[FIELD_CSI2][re_index]]:
                res += 1
        if res:
            total += res + 2
    return total


def block_lengths(cfg, layout):
    q = layout.data_res
    blocks = cfg["blocks"]
    qm = cfg["qm"]
    return [qm * (q // blocks) if r <= blocks - (q % blocks) - 1 else qm * ceil_div(q, blocks)
            for r in range(blocks)]


def admission(cfg, layout, found, shared):
    """Admission rule of the slot figure, maximum slots and others apart."""
    qm = cfg["qm"]
    beats = ceil_div(12 * cfg["prbs"] * qm, 16)
    wait = 56 if 0 < cfg["o_ack"] <= 2 else 0
    input_time = 1.125 * (2 + data_symbols(cfg) * beats) + wait
    walker = 0 if qm == 8 else 9 * sum(ceil_div(e, 16 * qm) for e in block_lengths(cfg, layout))

    # cost of each segment and the cycle its symbol is in
    timed = []
    for segment in found:
        if segment["t"] == 0:
            factor = RE_GROUPS[qm] + 1
        else:
            factor = POLAR_FACTOR[qm]
        cost = factor * column_segments(segment) + 40 + shared_cycles(layout, segment, shared)
        last = layout.field_res[segment["field"]][(segment["offset"] + segment["e"] - 1) // qm]
        before = sum(1 for l in range(last) if not is_dmrs(cfg, l))
        timed.append((1.125 * (2 + (before + 1) * beats) + wait, cost, segment["n"]))
    work = sum(cost for _, cost, _ in timed)

    # segments taken one at a time in order of arrival
    tail = 0.0
    if timed:
        clock = 0.0
        ordered = sorted(timed, key=lambda item: item[0])
        for ready, cost, _ in ordered:
            clock = max(clock, ready) + cost
        tail = clock + 50 + ordered[-1][2] / 16

    if is_maximum(cfg):
        admits = work <= input_time and tail <= MAXIMUM_TAIL
    else:
        admits = (walker <= input_time and work <= input_time and tail <= OTHER_TAIL) \
            or RATE_FACTOR * max(walker, work) <= FIGURE_LIMIT
    return {"rule_s": round(input_time, 1), "rule_d": walker, "rule_w": round(work, 1),
            "rule_tail": round(tail, 1), "rule_admits": "yes" if admits else "no"}


def describe(cfg):
    """Layout columns of one configuration."""
    layout = legal(cfg)
    found = segments(cfg)
    shared = shared_symbols(layout)
    last = -1
    for l in range(SYMBOLS):
        if any(owner >= OWNER_ACK for owner in layout.owner[l]):
            last = l
    csi2_shared = any(shared_cycles(layout, segment, shared) > 0 for segment in found)
    row = {"uci_llrs": cfg["g_ack"] + cfg["g_csi1"] + cfg["g_csi2"], "segments": len(found),
           "last_uci_symbol": last, "reserved_share": "yes" if csi2_shared else "no",
           "maximum_slot": "yes" if is_maximum(cfg) else "no"}
    row.update(admission(cfg, layout, found, shared))
    return row


def is_maximum(cfg):
    return cfg["qm"] == 8 and cfg["prbs"] == 51 and bin(cfg["dmrs"]).count("1") == 2


# ============================================================================
# Random legal configurations
# ============================================================================

ROW_LIMITS = [32744, 37664, 18744, 8288, 4832]


def dmrs_mask(rng, count, late=False):
    while True:
        mask = 0
        for l in rng.sample(range(6 if late else 0, SYMBOLS), count):
            mask |= 1 << l
        if first_after_dmrs({"dmrs": mask}) < SYMBOLS:
            return mask


def draw_polar(rng, qm, g, wide):
    """O for a polar field on g LLRs, 0 when none fits."""
    for _ in range(20):
        if wide and rng.random() < 0.7:
            o = rng.randint(360, 1706)
        else:
            o = int(math.exp(rng.uniform(math.log(12), math.log(1706))))
        if polar_legal(o, g):
            return o
    return 0


def draw_field(rng, qm, g, wide, small=False):
    """(O, G) of one field on about g LLRs."""
    g = max(qm, g - g % qm)
    if small:
        return rng.choice([1, 2]), g
    kind = rng.random()
    if kind < 0.12 and g >= 3:
        return rng.randint(3, min(11, g)), g
    g = min(g, 2 * MAX_POLAR_E - (2 * MAX_POLAR_E) % qm)
    o = draw_polar(rng, qm, g, wide)
    if o:
        return o, g
    return rng.randint(3, 11), max(g, 12 - 12 % qm + qm)


def draw(rng, maximum):
    cfg = {}
    if maximum:
        cfg["qm"] = 8
        cfg["prbs"] = 51
        cfg["dmrs"] = dmrs_mask(rng, 2, rng.random() < 0.4)
    else:
        cfg["qm"] = rng.choice([2, 4, 6, 8])
        cfg["prbs"] = rng.randint(1, 51) if rng.random() < 0.6 else rng.randint(30, 51)
        cfg["dmrs"] = dmrs_mask(rng, rng.randint(1, 4))
    qm = cfg["qm"]
    capacity = data_symbols(cfg) * 12 * cfg["prbs"] * qm
    if maximum:
        load = int(rng.choice(ROW_LIMITS) * rng.uniform(0.7, 1.25))
    else:
        load = int(capacity * rng.uniform(0.02, 0.9))
    load = min(load, int(capacity * 0.92))

    # shares of the load
    ack_kind = rng.random()
    shares = [rng.uniform(0.1, 1.0) for _ in range(3)]
    if rng.random() < 0.2:
        shares[2] = 0.0
    if rng.random() < 0.1:
        shares[1] = shares[2] = 0.0
    if ack_kind < 0.12:
        shares[0] = 0.0
    total = sum(shares) or 1.0
    sizes = [int(load * share / total) for share in shares]

    cfg.update({"o_ack": 0, "g_ack": 0, "g_ack_rvd": 0, "o_csi1": 0, "g_csi1": 0, "o_csi2": 0, "g_csi2": 0})
    if ack_kind < 0.04:
        cfg["g_ack_rvd"] = max(qm, rng.randint(1, max(1, sizes[0] // 4)) * qm)
    elif ack_kind < 0.12:
        pass
    elif ack_kind < 0.42:
        rvd = max(qm, sizes[0] - sizes[0] % qm)
        cfg["o_ack"], cfg["g_ack"] = draw_field(rng, qm, max(qm, int(rvd * rng.uniform(0.05, 1.0))), False, True)
        cfg["g_ack"] = min(cfg["g_ack"], rvd)
        cfg["g_ack_rvd"] = rvd
    elif sizes[0] >= qm:
        cfg["o_ack"], cfg["g_ack"] = draw_field(rng, qm, sizes[0], maximum)
    if sizes[1] >= qm:
        cfg["o_csi1"], cfg["g_csi1"] = draw_field(rng, qm, sizes[1], maximum)
        if sizes[2] >= qm:
            cfg["o_csi2"], cfg["g_csi2"] = draw_field(rng, qm, sizes[2], maximum)

    # code blocks from the data left
    cfg["blocks"] = 1
    layout = legal(cfg)
    if layout is None:
        return None
    cfg["blocks"] = max(1, min(15, ceil_div(layout.data_res * qm, int(rng.uniform(2500, 26000))),
                              layout.data_res))
    return cfg if legal(cfg) is not None else None


def configurations(count, seed):
    rng = random.Random(seed)
    drawn = []
    while len(drawn) < count:
        maximum = len(drawn) % 2 == 0
        cfg = draw(rng, maximum)
        if cfg is not None:
            drawn.append(("maximum" if maximum else "other", cfg, rng.randint(1, 1 << 30)))
    return drawn


# ============================================================================
# Runs
# ============================================================================

SLOT_LINE = re.compile(r"slot (\d+) \(given\): (\d+) CLK_CORE cycles from first configuration beat to last east beat")
LAYOUT_LINE = re.compile(r"slot (\d+) \(given\): (\d+) segments, (\d+) UCI LLRs, last UCI symbol (-?\d+)")
FIGURE_LINE = re.compile(r"^FIGURE slot_cycles (\d+)\s*$", re.M)


def plusargs(cfg, bench_seed):
    values = {name: cfg[name] for name in FIELDS}
    text = "slot_figure" + "".join(
        " +%s=%s" % (name, "%04x" % values[name] if name == "dmrs" else values[name]) for name in FIELDS)
    return text + " +slots=%d +timeout_us=3000 +seed=%d" % (SLOTS, bench_seed)


def run(source, build, cfg, bench_seed):
    test = plusargs(cfg, bench_seed)
    log = os.path.join(build, "bench_sim", ("test=" + test).replace(" +", ",") + ".log")
    if os.path.exists(log):
        os.remove(log)
    command = ["make", "--no-print-directory", "-C", source, "-f", os.path.abspath(BENCH_FILE),
               "bench-sim-one", "BUILD=" + build, "BENCH_SIM_THREADS=1", "TEST=" + test, "PROBE=1",
               "PROBE_BENCH_FILE=+define+PROBE_RUNS tb/uci_demux_probe_tb.sv"]
    result = {"status": "FAIL", "note": "", "log": log}
    try:
        finished = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  universal_newlines=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        result["note"] = "no result within %d s" % RUN_SECONDS
        return result
    if not os.path.exists(log):
        result["note"] = "no log; make exit %d" % finished.returncode
        return result
    with open(log, errors="replace") as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if line.strip()]
    passed = finished.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text

    # per-slot figures and the bench's own layout figures
    slots = {int(number): int(cycles) for number, cycles in SLOT_LINE.findall(text)}
    layouts = {int(match[0]): match[1:] for match in LAYOUT_LINE.findall(text)}
    reported = FIGURE_LINE.findall(text)
    for number in range(SLOTS):
        result["slot_%d" % number] = slots.get(number, "")
    notes = []
    if len(slots) == SLOTS and len(reported) == 1:
        result["figure"] = max(slots[number] for number in range(1, SLOTS))
        result["reported_figure"] = int(reported[0])
        if result["figure"] != result["reported_figure"]:
            notes.append("figure differs from the bench's")
        result["layout"] = layouts.get(1)
    else:
        notes.append("figures not found")
    errors = [line.strip() for line in lines if " ERROR " in line][:2]
    if passed and not notes:
        result["status"] = "PASS"
    elif passed:
        result["status"] = "UNPARSED"
    else:
        notes.append("last line: %s" % (lines[-1].strip() if lines else "none"))
        notes.extend(errors)
    result["note"] = "; ".join(notes)
    return result


def sweep(jobs, source, workers):
    builds = queue.Queue()
    for number in range(workers):
        builds.put(os.path.join(source, "build_%d" % number))

    def one(job):
        build = builds.get()
        try:
            return run(source, build, job[1], job[2])
        finally:
            builds.put(build)

    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(one, job) for job in jobs]
        for index, future in enumerate(futures):
            outcome = future.result()
            print("%4d/%d %-8s %s %s" % (index + 1, len(jobs), outcome["status"], outcome.get("figure", "-"),
                                         plusargs(jobs[index][1], jobs[index][2])), flush=True)
            yield outcome


# ============================================================================
# Main
# ============================================================================

COLUMNS = (["index", "origin"] + FIELDS + ["bench_seed", "uci_llrs", "segments", "last_uci_symbol",
           "reserved_share", "maximum_slot"] + ["slot_%d" % number for number in range(SLOTS)]
           + ["figure", "reported_figure", "bench", "meets_4600", "rule_admits", "rule_s",
              "rule_d", "rule_w", "rule_tail", "note", "log"])
RUN_COLUMNS = ["slot_%d" % number for number in range(SLOTS)] + ["figure", "reported_figure", "bench", "note", "log"]


def open_output(path, source_lines):
    """CSV writer whose first line names the command that wrote the file."""
    handle = open(path, "w", newline="")
    handle.write("# generated by scripts/figure_sweep.py %s\n" % shlex.join(sys.argv[1:]))
    for line in source_lines:
        handle.write("# rescored from: %s\n" % line)
    writer = csv.DictWriter(handle, fieldnames=COLUMNS)
    writer.writeheader()
    return handle, writer


def score(row, cfg):
    """Layout, figure check and admission columns of one finished run."""
    row.update(cfg)
    row["dmrs"] = "%04x" % cfg["dmrs"]
    row.update(describe(cfg))
    figure = row["figure"]
    meets = row["bench"] == "PASS" and isinstance(figure, int) and figure <= FIGURE_LIMIT
    row["meets_4600"] = "yes" if meets else "no"
    return row


def read_runs(path):
    """Comment lines and rows of a CSV written by this script."""
    with open(path, newline="") as handle:
        lines = handle.readlines()
    head = 0
    while head < len(lines) and lines[head].startswith("#"):
        head += 1
    comments = [line[1:].strip() for line in lines[:head]]
    return comments, list(csv.DictReader(lines[head:]))


def rescore(options):
    comments, rows = read_runs(options.rescore)
    kept = [line[len("generated by "):] for line in comments if line.startswith("generated by ")]
    counts = {"maximum": [0, 0, 0, 0], "other": [0, 0, 0, 0]}
    faults = 0
    handle, writer = open_output(options.output, kept)
    with handle:
        for number, source in enumerate(rows):
            try:
                cfg = {name: int(source[name], 16 if name == "dmrs" else 10) for name in FIELDS}
                row = {"index": int(source["index"]), "origin": source["origin"],
                       "bench_seed": int(source["bench_seed"])}
            except (KeyError, TypeError, ValueError):
                sys.exit("figure_sweep: %s: row %d does not parse" % (options.rescore, number + 1))
            if legal(cfg) is None:
                sys.exit("figure_sweep: %s: row %d holds an illegal configuration" % (options.rescore, number + 1))
            for key in RUN_COLUMNS:
                row[key] = source.get(key) or ""
            for key in ["slot_%d" % slot for slot in range(SLOTS)] + ["figure", "reported_figure"]:
                if re.fullmatch(r"\d+", row[key]):
                    row[key] = int(row[key])

            # a pass without its figures is counted as a fault, never as met
            if row["bench"] == "PASS" and not isinstance(row["figure"], int):
                row["bench"] = "UNPARSED"
            if row["bench"] != "PASS":
                faults += 1
            writer.writerow(score(row, cfg))

            tally = counts["maximum" if row["maximum_slot"] == "yes" else "other"]
            tally[0] += 1
            tally[1] += row["meets_4600"] == "yes"
            tally[2] += row["rule_admits"] == "yes"
            tally[3] += row["rule_admits"] == "yes" and row["meets_4600"] == "no"
    for kind in ("maximum", "other"):
        print("figure_sweep: %s slots: %d runs, %d met, %d admitted, %d admitted and missed" % (
            (kind,) + tuple(counts[kind])))
    print("figure_sweep: %d runs without a passing bench" % faults)
    return 0 if faults == 0 and counts["maximum"][3] == counts["other"][3] == 0 else 1


def sweep_runs(options):
    jobs = configurations(options.count, options.seed)
    if options.directed:
        for values in DIRECTED:
            for bench_seed in DIRECTED_SEEDS:
                jobs.append(("directed", dict(zip(FIELDS, values)), bench_seed))
    for origin, cfg, _ in jobs:
        if legal(cfg) is None:
            sys.exit("figure_sweep: illegal %s configuration %s" % (origin, cfg))

    counts = {"PASS": 0, "FAIL": 0, "UNPARSED": 0}
    handle, writer = open_output(options.output, [])
    with handle:
        for index, outcome in enumerate(sweep(jobs, options.source, options.workers)):
            origin, cfg, bench_seed = jobs[index]
            row = {"index": index, "origin": origin, "bench_seed": bench_seed}
            for key in ["slot_%d" % slot for slot in range(SLOTS)] + ["figure", "reported_figure", "log"]:
                row[key] = outcome.get(key, "")
            row["bench"] = outcome["status"]
            row = score(row, cfg)
            seen = outcome.get("layout")
            expected = (str(row["segments"]), str(row["uci_llrs"]), str(row["last_uci_symbol"]))
            note = outcome["note"]
            if seen is not None and tuple(seen) != expected:
                note = "; ".join(filter(None, [note, "bench layout %s/%s/%s" % tuple(seen)]))
            row["note"] = note
            counts[outcome["status"]] += 1
            writer.writerow(row)
            handle.flush()
    print("figure_sweep: %d runs, %d passed, %d failed, %d unparsed" % (
        len(jobs), counts["PASS"], counts["FAIL"], counts["UNPARSED"]))
    return 0 if counts["FAIL"] == counts["UNPARSED"] == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Slot figure of random legal slots, back to back")
    parser.add_argument("--count", type=int, help="random configurations")
    parser.add_argument("--seed", type=int, help="seed of the draw")
    parser.add_argument("--output", required=True, help="CSV file")
    parser.add_argument("--directed", action="store_true", help="also run the directed cases")
    parser.add_argument("--source", default="/var/cache/sweep", help="copy of the sources to run")
    parser.add_argument("--workers", type=int, default=3, choices=[1, 2, 3], help="runs at once")
    parser.add_argument("--rescore", metavar="CSV", help="score the runs of an earlier CSV again, without running")
    options = parser.parse_args()

    if options.rescore:
        if options.count is not None or options.seed is not None or options.directed:
            parser.error("--rescore takes no --count, --seed or --directed")
        return rescore(options)
    if options.count is None or options.seed is None:
        parser.error("--count and --seed are needed to run")
    return sweep_runs(options)


if __name__ == "__main__":
    sys.exit(main())
