#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cycle_model.py : cycle model of the bank walkers and polar path
# ----------------------------------------------------------------------------

import argparse
import copy
import math
import sys
from collections import deque
from dataclasses import dataclass, field

# ============================================================================
# Constants
# ============================================================================

SYMBOLS = 14
LANES = 16
BANKS = 16
RING_ROWS = 4096
SLOT_LIMIT = 4600

DMP_PERIOD = 9.0 / 8.0           # CLK_DMP period in CLK_CORE cycles
DEC_PERIOD = 1105.92 / 1000.0    # CLK_DEC period in CLK_CORE cycles

INPUT_DEPTH = 16
OUTPUT_DEPTH = 16

# Pipeline latencies in CLK_CORE cycles are estimates until the RTL gives
# its own.
INPUT_SYNC = 3                   # dmp pin to core side of the input FIFO
WRITE_PIPE = 2                   # FIFO read to bank write
CONFIG_LATENCY = 64              # beat 1 to walker tables ready
READ_PIPE = 2                    # bank read to fetch register
STEP_PIPE = 1                    # response to accumulation step ready
OUTPUT_SYNC_DEC = 2              # DEC cycles from FIFO write to visible read
CORE_SEES_POP = 2                # core cycles from a pop to free space seen

DRAIN_CYCLES = 64
TILE_BUFFERS = 2                 # 16 x 32 LLR tiles, one gathering, one stepping


# ============================================================================
# Slot configuration
# ============================================================================

@dataclass
class SlotConfig:
    name: str
    qm: int
    prbs: int
    dmrs: tuple
    blocks: int
    o_ack: int
    g_ack: int
    g_ack_rvd: int
    o_csi1: int
    g_csi1: int
    o_csi2: int
    g_csi2: int


def workload_kinds():
    # workload kinds, 51 PRBs at 256QAM
    typical = SlotConfig("typical", 8, 51, (2, 11), 6,
                         20, 2048, 0, 60, 3072, 300, 6144)
    late = SlotConfig("late HARQ-ACK", 8, 51, (3, 11), 6,
                      20, 2048, 0, 60, 3072, 300, 8192)
    heaviest = SlotConfig("heaviest UCI", 8, 51, (2, 11), 3,
                          20, 8192, 0, 400, 16384, 400, 16384)
    return [typical, late, heaviest]


def largest_uci_kind():
    # HARQ-ACK in two segments as well, the legal maximum of 49,152 UCI LLRs
    return SlotConfig("largest legal UCI", 8, 51, (2, 11), 2,
                      400, 16384, 0, 400, 16384, 400, 16384)


# ============================================================================
# TS 38.212 section 6.2.7 allocation (N_L = 1, no hopping, no CG-UCI)
# ============================================================================

def ceil_div(a, b):
    return -(-a // b)


def place(available, bits_left, qm):
    # frequency step d and RE count of one symbol
    m = len(available)
    if bits_left >= m * qm:
        return 1, m
    return (m * qm) // bits_left, ceil_div(bits_left, qm)


def allocate(cfg):
    qm = cfg.qm
    subcarriers = 12 * cfg.prbs
    data_symbol = [l not in cfg.dmrs for l in range(SYMBOLS)]
    first_csi = next(l for l in range(SYMBOLS) if data_symbol[l])
    first_dmrs = min(cfg.dmrs)
    first_ack = first_dmrs
    while first_ack < SYMBOLS and not data_symbol[first_ack]:
        first_ack += 1
    if first_ack >= SYMBOLS:
        raise ValueError("no data symbol after the first DMRS group")

    uci = [list(range(subcarriers)) if data_symbol[l] else [] for l in range(SYMBOLS)]
    ulsch = [list(range(subcarriers)) if data_symbol[l] else [] for l in range(SYMBOLS)]
    reserved = [[] for _ in range(SYMBOLS)]
    fields = {"ack": [], "csi1": [], "csi2": []}

    def take(sets, chosen, l):
        gone = set(chosen)
        for group in sets:
            group[l] = [k for k in group[l] if k not in gone]

    # step 1: reserved REs for a HARQ-ACK of 0 to 2 bits
    if cfg.o_ack <= 2 and cfg.g_ack_rvd > 0:
        done = 0
        l = first_ack
        while done < cfg.g_ack_rvd:
            if l >= SYMBOLS:
                raise ValueError("reserved REs do not fit")
            if uci[l]:
                step, count = place(uci[l], cfg.g_ack_rvd - done, qm)
                reserved[l] = [uci[l][j * step] for j in range(count)]
                done += count * qm
            l += 1

    # step 2: HARQ-ACK above 2 bits
    if cfg.o_ack > 2:
        done = 0
        l = first_ack
        while done < cfg.g_ack:
            if l >= SYMBOLS:
                raise ValueError("HARQ-ACK does not fit")
            if uci[l]:
                step, count = place(uci[l], cfg.g_ack - done, qm)
                chosen = [uci[l][j * step] for j in range(count)]
                fields["ack"] += [(l, k) for k in chosen]
                take((uci, ulsch), chosen, l)
                done += count * qm
            l += 1

    # step 3: CSI part 1 around the reserved REs, then CSI part 2 over them
    for name, coded, skip_reserved in (("csi1", cfg.g_csi1, True), ("csi2", cfg.g_csi2, False)):
        done = 0
        l = first_csi
        while done < coded:
            if l >= SYMBOLS:
                raise ValueError(name + " does not fit")
            if skip_reserved:
                held = set(reserved[l])
                available = [k for k in uci[l] if k not in held]
            else:
                available = uci[l]
            if available:
                step, count = place(available, coded - done, qm)
                chosen = [available[j * step] for j in range(count)]
                fields[name] += [(l, k) for k in chosen]
                take((uci, ulsch), chosen, l)
                done += count * qm
            l += 1

    # step 4: data on everything left, reserved REs included
    data = [(l, k) for l in range(SYMBOLS) for k in ulsch[l]]

    # step 5: HARQ-ACK of 1 or 2 bits on the reserved REs
    if 0 < cfg.o_ack <= 2:
        done = 0
        l = first_ack
        while done < cfg.g_ack:
            if l >= SYMBOLS:
                raise ValueError("HARQ-ACK does not fit the reserved REs")
            if reserved[l]:
                step, count = place(reserved[l], cfg.g_ack - done, qm)
                fields["ack"] += [(l, reserved[l][j * step]) for j in range(count)]
                done += count * qm
            l += 1

    if len(data) < cfg.blocks:
        raise ValueError("fewer data REs than code blocks")
    return fields, data


# ============================================================================
# Field segmentation and mother code (TS 38.212 sections 5.3.1, 6.3.2)
# ============================================================================

def segment_count(payload, coded):
    if payload >= 1013 or (payload >= 360 and coded >= 1088):
        return 2
    return 1


def crc_length(payload):
    if payload >= 20:
        return 11
    if payload >= 12:
        return 6
    return 0


def polar_length(k, e):
    log_e = math.ceil(math.log2(e))
    if 8 * e <= 9 * (1 << (log_e - 1)) and 16 * k < 9 * e:
        n1 = log_e - 1
    else:
        n1 = log_e
    n2 = math.ceil(math.log2(8 * k))
    return 1 << max(min(n1, n2, 10), 5)


def triangle_size(e):
    t = 0
    while t * (t + 1) // 2 < e:
        t += 1
    return t


@dataclass
class Segment:
    slot: int
    field: str
    index: int
    e: int
    n: int
    k: int
    mode: str
    rows: list                   # slot-relative bank row of each codeword position
    requests: list = None        # per request: (tile, rows)
    steps: list = None           # per request: buffer rows completed by it
    last_row: int = 0
    symbols: set = None


def segment_fields(cfg, fields, symbol_row):
    segments = []
    for name, payload, coded in (("ack", cfg.o_ack, cfg.g_ack),
                                 ("csi1", cfg.o_csi1, cfg.g_csi1),
                                 ("csi2", cfg.o_csi2, cfg.g_csi2)):
        if payload == 0:
            continue
        res = fields[name]
        if payload <= 2:
            count, e = 1, coded
            n = cfg.qm if payload == 1 else 3 * cfg.qm
            modes = ["small"]
            k = payload
        elif payload <= 11:
            count, e, n, k = 1, coded, 32, payload
            modes = ["small"]
        else:
            count = segment_count(payload, coded)
            e = coded // count
            k = ceil_div(payload, count) + crc_length(payload)
            n = polar_length(k, e)
            if e >= n:
                modes = ["repetition"]
            elif 16 * k <= 7 * e:
                modes = ["puncturing"]
            else:
                modes = ["shortening"]
        for index in range(count):
            rows = []
            for p in range(e):
                bit = index * e + p
                l, sc = res[bit // cfg.qm]
                rows.append(symbol_row[l] + (sc * cfg.qm + bit % cfg.qm) // LANES)
            segments.append(Segment(0, name, index, e, n, k, modes[0], rows))
    return segments


def plan_polar_walk(segment, tile_columns):
    # requests of column segments by tiles, and the row steps each completes
    e, n = segment.e, segment.n
    positions = []               # per request: (codeword position, e index, triangle row)
    tiles = []
    if segment.mode == "small":
        for start in range(0, e, LANES):
            span = range(start, min(start + LANES, e))
            positions.append([(p, p, start // LANES) for p in span])
            tiles.append(start // (LANES * tile_columns))
    else:
        t = triangle_size(e)
        starts = [i * t - i * (i - 1) // 2 for i in range(t)]
        column_count = []
        for j in range(t):
            count = 0
            while count < t - j and starts[count] + j < e:
                count += 1
            column_count.append(count)
        column_base = [0] * t
        for j in range(1, t):
            column_base[j] = column_base[j - 1] + column_count[j - 1]
        tile = 0
        for band in range(0, t, LANES):
            columns = [j for j in range(t) if column_count[j] > band]
            for first in range(0, len(columns), tile_columns):
                for j in columns[first:first + tile_columns]:
                    rows = range(band, min(band + LANES, column_count[j]))
                    positions.append([(column_base[j] + i, starts[i] + j, i) for i in rows])
                    tiles.append(tile)
                tile += 1

    # steps: one per buffer row, when the last position of its group arrives
    shift = n - e if segment.mode == "puncturing" else 0
    mother_rows = max(1, n // LANES)
    remaining = {}
    for group in positions:
        for _, k, _ in group:
            key = (k + shift) // LANES if segment.mode != "small" else k // LANES
            remaining[key] = remaining.get(key, 0) + 1
    requests = []
    steps = []
    for tile, group in zip(tiles, positions):
        rows = sorted({segment.rows[p] for p, _, _ in group})
        requests.append((tile, rows))
        done = []
        for _, k, line in group:
            key = (k + shift) // LANES if segment.mode != "small" else k // LANES
            remaining[key] -= 1
            if remaining[key] == 0:
                if segment.mode == "small":
                    span = range(key * LANES, min(key * LANES + LANES, e))
                    done += [(line, row) for row in sorted({(p % n) // LANES for p in span})]
                else:
                    done.append((line, key % mother_rows))
        steps.append(done)
    segment.requests = requests
    segment.steps = steps
    segment.tile_requests = {}
    for tile in tiles:
        segment.tile_requests[tile] = segment.tile_requests.get(tile, 0) + 1


# ============================================================================
# Slot layout
# ============================================================================

@dataclass
class SlotPlan:
    cfg: SlotConfig
    rows: int
    symbol_row: dict
    symbol_rows: int
    data_tiles: list             # per tile: (rows, beats)
    segments: list
    symbol_users: dict           # slot-relative symbol start row -> users
    uci_llrs: int


def block_lengths(cfg, data_count):
    # E_r in REs, TS 38.212 section 5.4.2.1 with N_L = 1
    low = data_count // cfg.blocks
    extra = data_count % cfg.blocks
    return [low if r < cfg.blocks - extra else low + 1 for r in range(cfg.blocks)]


def plan_slot(cfg, tile_columns):
    fields, data = allocate(cfg)
    symbol_rows = ceil_div(12 * cfg.prbs * cfg.qm, LANES)
    symbol_row = {}
    row = 0
    for l in range(SYMBOLS):
        if l not in cfg.dmrs:
            symbol_row[l] = row
            row += symbol_rows

    tiles = []
    first = 0
    for length in block_lengths(cfg, len(data)):
        for start in range(first, first + length, LANES):
            stop = min(start + LANES, first + length)
            rows = set()
            for l, sc in data[start:stop]:
                base = symbol_row[l] + sc * cfg.qm // LANES
                last = symbol_row[l] + (sc * cfg.qm + cfg.qm - 1) // LANES
                rows.update(range(base, last + 1))
            tiles.append((sorted(rows), cfg.qm))
        first += length

    segments = segment_fields(cfg, fields, symbol_row)
    for segment in segments:
        plan_polar_walk(segment, tile_columns)
        segment.last_row = max(segment.rows)
        segment.symbols = {r - r % symbol_rows for r in segment.rows}
    users = {}
    for start in symbol_row.values():
        users[start] = 0
    for rows, _ in tiles:
        for start in {r - r % symbol_rows for r in rows}:
            users[start] += 1
    for segment in segments:
        for start in segment.symbols:
            users[start] += 1
    return SlotPlan(cfg, row, symbol_row, symbol_rows, tiles, segments, users,
                    sum(s.e for s in segments))


# ============================================================================
# Clock-domain FIFO toward a CLK_DEC port
# ============================================================================

class OutputPort:
    def __init__(self):
        self.entries = deque()   # (visible time, slot)
        self.held = 0
        self.releases = deque()  # core cycles at which the core sees a pop
        self.next_edge = 1
        self.exits = {}

    def room(self, cycle):
        while self.releases and self.releases[0] <= cycle:
            self.releases.popleft()
            self.held -= 1
        return self.held < OUTPUT_DEPTH

    def push(self, cycle, slot):
        self.held += 1
        self.entries.append((cycle + 1 + OUTPUT_SYNC_DEC * DEC_PERIOD, slot))

    def advance(self, cycle):
        # one pop per CLK_DEC edge, decoder always ready
        while self.next_edge * DEC_PERIOD <= cycle + 1:
            edge = self.next_edge * DEC_PERIOD
            self.next_edge += 1
            if self.entries and self.entries[0][0] <= edge:
                _, slot = self.entries.popleft()
                self.exits[slot] = edge + DEC_PERIOD
                self.releases.append(math.ceil(edge) + CORE_SEES_POP)


# ============================================================================
# Cycle loop
# ============================================================================

@dataclass
class SlotState:
    plan: SlotPlan
    start: float = None          # first configuration beat at dmp_*, core cycles
    base: int = None             # first bank row
    ready: int = None            # walker tables ready
    written: int = 0
    last_input: float = None
    users: dict = field(default_factory=dict)
    freed: bool = False


class Model:
    def __init__(self, plans, fetch_width, stall_limit=200000):
        self.fetch_width = fetch_width
        self.stall_limit = stall_limit
        self.slots = []
        for index, plan in enumerate(plans):
            state = SlotState(plan, users=dict(plan.symbol_users))
            state.segments = [copy.copy(s) for s in plan.segments]
            for segment in state.segments:
                segment.slot = index
                segment.queued = False
            self.slots.append(state)

        # west stream, beats in order: (slot, kind, row)
        self.stream = []
        for index, plan in enumerate(plans):
            self.stream.append((index, "config0", None))
            self.stream.append((index, "config1", None))
            for row in range(plan.rows):
                self.stream.append((index, "llr", row))
        self.offered = 0
        self.dmp_edge = 0
        self.input_fifo = deque()  # (visible cycle, beat number)
        self.input_stalls = 0

        self.write_row = 0       # next absolute row
        self.write_times = {}
        self.pending_writes = deque()
        self.free_row = 0
        self.free_queue = deque()  # (slot, start row) in order
        self.peak_rows = 0

        self.ldpc = OutputPort()
        self.polar = OutputPort()

        # data walker and corner turn
        self.data_slot = 0
        self.data_tile = 0
        self.data_row = 0
        self.turn = deque()      # [slot, tile, beats left, ready cycle or None]

        # UCI walker and polar unit
        self.segment_queue = []
        self.uci_current = None
        self.uci_request = 0
        self.uci_row = 0
        self.inflight = deque()  # (response cycle, segment, request)
        self.last_response = -1
        self.tile_serial = 0
        self.tile_map = {}
        self.tile_steps = {}     # tile -> steps not yet issued
        self.tile_wait = {}      # tile -> responses still due
        self.tile_gather = {}    # tile -> steps gathered so far
        self.tile_order = deque()  # [ready cycle, tile, segment, groups]
        self.step_left = {}
        self.last_buffer = None
        self.last_op = -2
        self.drains = deque()
        self.drain_active = None
        self.drain_done = {}
        self.segment_serial = 0
        self.polar_rows = {}
        self.polar_busy = {}
        self.parity_bubbles = 0
        self.reads = {"data": 0, "uci": 0}
        self.cycles = 0

    # ------------------------------------------------------------------------
    def row_written(self, state, row, cycle):
        when = self.write_times.get(state.base + row)
        return when is not None and when < cycle

    # ------------------------------------------------------------------------
    def west(self, cycle):
        # demapper offers a beat at every CLK_DMP edge that finds room
        while self.dmp_edge * DMP_PERIOD <= cycle:
            edge = self.dmp_edge * DMP_PERIOD
            self.dmp_edge += 1
            if self.offered >= len(self.stream):
                continue
            if len(self.input_fifo) >= INPUT_DEPTH:
                self.input_stalls += 1
                continue
            slot, kind, _ = self.stream[self.offered]
            if kind == "config0":
                self.slots[slot].start = edge
            if kind == "llr":
                self.slots[slot].last_input = edge
            self.input_fifo.append((math.ceil(edge) + INPUT_SYNC, self.offered))
            self.offered += 1

    def core_input(self, cycle):
        while self.pending_writes and self.pending_writes[0][0] == cycle:
            _, absolute = self.pending_writes.popleft()
            self.write_times[absolute] = cycle
        if not self.input_fifo or self.input_fifo[0][0] > cycle:
            return
        slot, kind, row = self.stream[self.input_fifo[0][1]]
        state = self.slots[slot]
        if kind == "config0":
            # a third slot waits for the oldest to leave the banks
            if slot >= 2 and not self.slots[slot - 2].freed:
                return
        elif kind == "config1":
            state.ready = cycle + CONFIG_LATENCY
            state.base = self.write_row
            for start in state.plan.symbol_row.values():
                self.free_queue.append((slot, start))
        else:
            if self.write_row - self.free_row >= RING_ROWS:
                return
            self.pending_writes.append((cycle + WRITE_PIPE, self.write_row))
            self.write_row += 1
            state.written += 1
        self.input_fifo.popleft()

    def written_bank(self, cycle):
        if self.pending_writes and self.pending_writes[0][0] == cycle:
            return self.pending_writes[0][1] % BANKS
        return None

    # ------------------------------------------------------------------------
    def release_symbol(self, slot, start):
        self.slots[slot].users[start] -= 1

    def advance_free(self):
        while self.free_queue:
            slot, start = self.free_queue[0]
            state = self.slots[slot]
            if state.users[start] > 0:
                return
            end = start + state.plan.symbol_rows
            if state.written < end:
                return
            self.free_queue.popleft()
            self.free_row = state.base + end
            if not any(s == slot for s, _ in self.free_queue):
                state.freed = True

    # ------------------------------------------------------------------------
    def data_walker(self, cycle, used, budget):
        while budget > 0 and self.data_slot < len(self.slots):
            state = self.slots[self.data_slot]
            if state.ready is None or state.ready > cycle:
                return budget
            tiles = state.plan.data_tiles
            if self.data_tile >= len(tiles):
                self.data_slot += 1
                self.data_tile = 0
                self.data_row = 0
                continue
            if self.data_row == 0 and len(self.turn) >= 2:
                return budget
            rows, beats = tiles[self.data_tile]
            row = rows[self.data_row]
            bank = (state.base + row) % BANKS
            if bank in used or not self.row_written(state, row, cycle):
                return budget
            used.add(bank)
            budget -= 1
            self.reads["data"] += 1
            if self.data_row == 0:
                self.turn.append([self.data_slot, self.data_tile, beats, None])
            self.data_row += 1
            if self.data_row == len(rows):
                self.turn[-1][3] = cycle + READ_PIPE
                for start in {r - r % state.plan.symbol_rows for r in rows}:
                    self.release_symbol(self.data_slot, start)
                self.data_tile += 1
                self.data_row = 0
        return budget

    def corner_turn(self, cycle):
        if not self.turn:
            return
        slot, tile, beats, ready = self.turn[0]
        if ready is None or ready > cycle or not self.ldpc.room(cycle):
            return
        self.ldpc.push(cycle, slot)
        self.turn[0][2] -= 1
        if self.turn[0][2] == 0:
            self.turn.popleft()

    # ------------------------------------------------------------------------
    def collect_segments(self, cycle):
        for index, state in enumerate(self.slots):
            if state.ready is None or state.ready > cycle:
                continue
            for segment in state.segments:
                if segment.queued:
                    continue
                if self.row_written(state, segment.last_row, cycle):
                    segment.queued = True
                    self.segment_queue.append(segment)

    def uci_walker(self, cycle, used, budget):
        while budget > 0:
            if self.uci_current is None:
                if not self.segment_queue:
                    return
                self.uci_current = self.segment_queue.pop(0)
                self.uci_current.serial = self.segment_serial
                self.segment_serial += 1
                self.uci_request = 0
                self.uci_row = 0
                self.step_left[self.uci_current.serial] = sum(len(s) for s in self.uci_current.steps)
            segment = self.uci_current
            state = self.slots[segment.slot]
            if self.uci_request >= len(segment.requests):
                self.uci_current = None
                continue
            if len(self.inflight) >= 4:
                return
            tile, rows = segment.requests[self.uci_request]
            key = (segment.serial, tile)
            if key not in self.tile_map:
                # two tile buffers: the tile two back must have retired
                back = self.tile_serial - TILE_BUFFERS
                if back >= 0 and self.tile_steps.get(back, 0) > 0:
                    return
                self.tile_map[key] = self.tile_serial
                self.tile_steps[self.tile_serial] = 0
                self.tile_wait[self.tile_serial] = segment.tile_requests[tile]
                self.tile_gather[self.tile_serial] = []
                self.tile_serial += 1
            row = rows[self.uci_row]
            bank = (state.base + row) % BANKS
            if bank in used:
                return
            used.add(bank)
            budget -= 1
            self.reads["uci"] += 1
            self.uci_row += 1
            if self.uci_row == len(rows):
                response = max(cycle + READ_PIPE, self.last_response + 1)
                self.last_response = response
                self.inflight.append((response, segment, self.uci_request, self.tile_map[key]))
                self.tile_steps[self.tile_map[key]] += len(segment.steps[self.uci_request])
                self.uci_request += 1
                self.uci_row = 0
                if self.uci_request == len(segment.requests):
                    for start in segment.symbols:
                        self.release_symbol(segment.slot, start)

    def polar_unit(self, cycle):
        # a tile steps once every column of it has arrived
        while self.inflight and self.inflight[0][0] <= cycle:
            response, segment, request, tile = self.inflight.popleft()
            self.tile_gather[tile] += segment.steps[request]
            self.tile_wait[tile] -= 1
            self.polar_busy.setdefault(segment.serial, cycle)
            if self.tile_wait[tile] == 0:
                groups = {}
                for line, row in self.tile_gather.pop(tile):
                    groups.setdefault(line, []).append(row)
                ordered = deque(groups[line] for line in sorted(groups))
                self.tile_order.append([response + STEP_PIPE, tile, segment, ordered])

        # drain first, alternating buffers like the steps
        if self.drain_active is None and self.drains and self.drains[0][0] <= cycle:
            _, segment = self.drains.popleft()
            self.drain_active = [segment, 0, max(1, ceil_div(segment.n, LANES))]
        if self.drain_active is not None:
            segment, done, beats = self.drain_active
            if done < beats and not self.polar.room(cycle):
                return
            if done < beats:
                self.polar.push(cycle, segment.slot)
            self.drain_active[1] += 1
            self.last_buffer = done % 2
            self.last_op = cycle
            if self.drain_active[1] >= DRAIN_CYCLES:
                self.drain_done[segment.serial] = cycle + 1
                self.drain_active = None
            return

        # row steps in tile order and triangle-row order, one per cycle, never
        # on the buffer stepped in the cycle before; a row's own steps may swap
        if not self.tile_order:
            return
        ready, tile, segment, groups = self.tile_order[0]
        if ready > cycle:
            return
        if segment.serial >= 2 and self.drain_done.get(segment.serial - 2, math.inf) > cycle:
            return
        group = groups[0]
        choice = None
        for row in group:
            if self.last_op != cycle - 1 or row % 2 != self.last_buffer:
                choice = row
                break
        if choice is None:
            self.parity_bubbles += 1
            return
        group.remove(choice)
        if not group:
            groups.popleft()
        if not groups:
            self.tile_order.popleft()
        buffer = choice % 2
        self.tile_steps[tile] -= 1
        self.last_buffer = buffer
        self.last_op = cycle
        self.step_left[segment.serial] -= 1
        if self.step_left[segment.serial] == 0:
            self.polar_rows[segment.serial] = (segment, self.polar_busy[segment.serial], cycle)
            self.drains.append((cycle + 2, segment))

    # ------------------------------------------------------------------------
    def run(self):
        cycle = 0
        while True:
            self.west(cycle)
            self.core_input(cycle)
            self.advance_free()
            self.collect_segments(cycle)

            used = set()
            bank = self.written_bank(cycle)
            if bank is not None:
                used.add(bank)
            budget = self.fetch_width
            budget = self.data_walker(cycle, used, budget)
            self.uci_walker(cycle, used, budget)

            self.corner_turn(cycle)
            self.polar_unit(cycle)
            self.ldpc.advance(cycle)
            self.polar.advance(cycle)
            self.peak_rows = max(self.peak_rows, self.write_row - self.free_row)

            if self.done():
                self.cycles = cycle + 1
                return cycle
            cycle += 1
            if cycle > self.stall_limit:
                raise RuntimeError("model stalled at cycle %d" % cycle)

    def done(self):
        if self.offered < len(self.stream) or self.input_fifo:
            return False
        if self.data_slot < len(self.slots) or self.turn:
            return False
        if self.uci_current or self.segment_queue or self.inflight or self.tile_order:
            return False
        if self.drains or self.drain_active:
            return False
        return not self.ldpc.entries and not self.polar.entries

    def figures(self):
        rows = []
        for index, state in enumerate(self.slots):
            ldpc_end = self.ldpc.exits.get(index, 0.0)
            polar_end = self.polar.exits.get(index, 0.0)
            end = max(ldpc_end, polar_end)
            rows.append({
                "slot": index,
                "kind": state.plan.cfg.name,
                "figure": end - state.start,
                "ldpc": ldpc_end - state.start,
                "polar": polar_end - state.start if polar_end else 0.0,
                "input": state.last_input - state.start,
            })
        return rows


# ============================================================================
# Reports
# ============================================================================

def sequences(kinds):
    # a rotation of every kind, then each kind alone
    runs = [[kinds[i % len(kinds)] for i in range(3 * len(kinds))]]
    for kind in kinds:
        runs.append([kind] * 4)
    return runs


def measure(kinds, fetch_width, tile_columns):
    cache = {}

    def plan(cfg):
        if cfg.name not in cache:
            cache[cfg.name] = plan_slot(cfg, tile_columns)
        return cache[cfg.name]

    worst = {}
    detail = {}
    peak = 0
    stalls = 0
    for sequence in sequences(kinds):
        plans = [plan(cfg) for cfg in sequence]
        model = Model(plans, fetch_width)
        model.run()
        peak = max(peak, model.peak_rows)
        stalls += model.input_stalls
        for row in model.figures()[1:]:
            if row["figure"] > worst.get(row["kind"], -1):
                worst[row["kind"]] = row["figure"]
                detail[row["kind"]] = row
    return worst, detail, peak, stalls


def scaled(cfg, factor):
    # every coded length scaled, kept a multiple of 2 Qm so segments stay equal
    def length(value):
        return max(2 * cfg.qm, int(value * factor) // (2 * cfg.qm) * 2 * cfg.qm)
    return SlotConfig("%s x%.3f" % (cfg.name, factor), cfg.qm, cfg.prbs, cfg.dmrs, cfg.blocks,
                      cfg.o_ack, length(cfg.g_ack), cfg.g_ack_rvd,
                      cfg.o_csi1, length(cfg.g_csi1), cfg.o_csi2, length(cfg.g_csi2))


def uci_limit(width, tile_columns):
    # largest load in the arrangement of the legal maximum that meets the limit
    top = largest_uci_kind()
    worst, _, _, _ = measure([top], width, tile_columns)
    if worst[top.name] <= SLOT_LIMIT:
        return top, worst[top.name], None
    low, high = 0.5, 1.0
    best = None
    while high - low > 0.005:
        middle = (low + high) / 2
        cfg = scaled(top, middle)
        figure, _, _, _ = measure([cfg], width, tile_columns)
        if figure[cfg.name] <= SLOT_LIMIT:
            low = middle
            best = (cfg, figure[cfg.name])
        else:
            high = middle
    return top, worst[top.name], best


def main():
    parser = argparse.ArgumentParser(description="cycle model of uci_demux")
    parser.add_argument("--fetch-width", type=int, nargs="*", default=[3, 4, 5, 6])
    parser.add_argument("--tile-columns", type=int, default=32)
    args = parser.parse_args()
    kinds = workload_kinds()

    print("Slot figure in CLK_CORE cycles (limit %d), worst slot after the first" % SLOT_LIMIT)
    print("tiles of 16 x %d, %d tile buffers, drain %d cycles, configuration latency %d" %
          (args.tile_columns, TILE_BUFFERS, DRAIN_CYCLES, CONFIG_LATENCY))
    print()
    print("%-6s %-16s %7s %7s %7s %7s %7s" % (
        "fetch", "kind", "figure", "ldpc", "polar", "input", "margin"))
    failing = False
    for width in args.fetch_width:
        worst, detail, peak, stalls = measure(kinds, width, args.tile_columns)
        for kind in kinds:
            row = detail[kind.name]
            margin = SLOT_LIMIT - row["figure"]
            failing = failing or margin < 0
            print("%-6d %-16s %7.0f %7.0f %7.0f %7.0f %7.0f" % (
                width, kind.name, row["figure"], row["ldpc"], row["polar"], row["input"], margin))
        print("%-6s peak bank rows %d of %d, input stall edges %d" % ("", peak, RING_ROWS, stalls))
    print()

    width = args.fetch_width[0]
    print("Polar path of a single slot (FETCH_WIDTH %d)" % width)
    print("%-18s %5s %5s %6s %6s %8s" % ("segment", "E", "N", "steps", "cycles", "per step"))
    for kind in kinds:
        plan = plan_slot(kind, args.tile_columns)
        model = Model([plan], width)
        model.run()
        for serial, (segment, first, last) in sorted(model.polar_rows.items()):
            steps = sum(len(s) for s in segment.steps)
            print("%-18s %5d %5d %6d %6d %8.2f" % (
                "%s %s.%d" % (kind.name.split()[0], segment.field, segment.index),
                segment.e, segment.n, steps, last - first + 1, (last - first + 1) / steps))
        total = model.reads["data"] + model.reads["uci"]
        print("%-18s bank reads per cycle %.2f (data %.2f, UCI %.2f), parity bubbles %d" % (
            "", total / model.cycles, model.reads["data"] / model.cycles,
            model.reads["uci"] / model.cycles, model.parity_bubbles))
    print()

    print("UCI load limit (all fields in two segments, 51 PRBs, 256QAM)")
    for width in args.fetch_width:
        top, figure, best = uci_limit(width, args.tile_columns)
        load = plan_slot(top, args.tile_columns).uci_llrs
        if best is None:
            print("FETCH_WIDTH %d: %d UCI LLRs give %.0f, within the limit" % (width, load, figure))
        else:
            cfg, met = best
            print("FETCH_WIDTH %d: %d UCI LLRs give %.0f; largest load meeting %d is %d LLRs (%.0f)" % (
                width, load, figure, SLOT_LIMIT, plan_slot(cfg, args.tile_columns).uci_llrs, met))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
