#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py      Testbench scenarios from the reference model
# ----------------------------------------------------------------------------

import argparse
import copy
import os
import random
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.sched_pair_model import SchedPairModel  # noqa: E402
from model.scheduler import ACT as GRANT_ACT  # noqa: E402
from model.scheduler import PRE as GRANT_PRE  # noqa: E402
from model.scheduler import PREAB as GRANT_PREAB  # noqa: E402
from model.scheduler import RD as GRANT_RD  # noqa: E402
from model.scheduler import REFAB as GRANT_REFAB  # noqa: E402
from model.scheduler import WR as GRANT_WR  # noqa: E402

GENERATOR = "tests/gen_cases.py"
READ_DEPTH = 20

# ----------------------------------------------------------------------------
# Request word and its SEC-DED code
# ----------------------------------------------------------------------------

REQUEST_FIELDS = {
    "op":     (0, 1),
    "bank":   (1, 5),
    "row":    (6, 18),
    "column": (24, 11),
    "tid":    (35, 48),
    "budget": (83, 28),
    "wbptr":  (111, 16),
    "poison": (127, 1),
}

DATA_POSITIONS = [p for p in range(1, 137) if p & (p - 1)]


def parity(value):
    return bin(value).count("1") & 1


def request_word(**fields):
    word = 0
    for name, value in fields.items():
        lsb, width = REQUEST_FIELDS[name]
        assert 0 <= value < (1 << width), name
        word |= value << lsb
    return word


def request_code(data):
    check = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            check ^= position
    overall = parity(data) ^ parity(check)
    return (overall << 8) | check


def flip_position(ecc, data, position):
    # Position 0 stands for the overall parity bit
    if position == 0:
        return ecc ^ (1 << 8), data
    if position & (position - 1) == 0:
        return ecc ^ (1 << (position.bit_length() - 1)), data
    return ecc, data ^ (1 << DATA_POSITIONS.index(position))


# ----------------------------------------------------------------------------
# Ring fields and parameter clamps
# ----------------------------------------------------------------------------

PARAMETERS = [
    ("t_rcd", 6, 15), ("t_rp", 6, 15), ("t_ras", 6, 29), ("t_rc", 6, 44),
    ("t_rtp", 6, 7), ("t_wr", 6, 43), ("t_ccd_l", 6, 5), ("t_ccd_l_wr", 6, 18),
    ("t_ccd_s", 6, 2), ("t_rrd_l", 6, 5), ("t_rrd_s", 6, 2), ("t_faw", 6, 10),
    ("t_wtr_l", 6, 25), ("t_wtr_s", 6, 19), ("t_rtw", 6, 3), ("t_rfc", 9, 266),
    ("t_refi", 13, 3510), ("t_rddata_en", 5, 13), ("t_phy_wrlat", 5, 12),
    ("raaimt", 8, 32), ("raammt", 8, 192), ("wm_high", 5, 12), ("wm_low", 5, 4),
    ("t_throttle", 6, 4),
]
DEFAULTS = {name: reset for name, _, reset in PARAMETERS}

RING_BITS = 202
CONTROL_LSB = 160
LOG_VALID_BIT = 163
LOG_CAUSE_LSB = 164
LOG_CYCLE_LSB = 170
SELF_TEST = 1
FAULT_CLEAR = 2
LOG_CLEAR = 4
CAUSE_REQUEST_UNCORRECTABLE = 1 << 2
CAUSE_SELF_TEST = 1 << 4


def ring_vector(params=None, control=0):
    values = dict(DEFAULTS)
    values.update(params or {})
    vector = 0
    lsb = 0
    for name, width, _ in PARAMETERS:
        assert 0 <= values[name] < (1 << width), name
        vector |= values[name] << lsb
        lsb += width
    return vector | (control << CONTROL_LSB)


def ring_parameters(vector):
    values = {}
    lsb = 0
    for name, width, _ in PARAMETERS:
        values[name] = (vector >> lsb) & ((1 << width) - 1)
        lsb += width
    return values


def clamp(values):
    out = dict(values)
    for name, _, _ in PARAMETERS:
        if name.startswith("t_"):
            out[name] = max(out[name], 2)
    out["t_rddata_en"] = max(values["t_rddata_en"], 1)
    out["t_phy_wrlat"] = max(values["t_phy_wrlat"], 1)
    out["raaimt"] = max(values["raaimt"], 2)
    out["raammt"] = max(values["raammt"], out["raaimt"])
    out["wm_high"] = min(max(values["wm_high"], 1), 16)
    out["wm_low"] = min(values["wm_low"], out["wm_high"] - 1)
    return out


def packed_parameters(values):
    return ring_vector(values) & ((1 << 154) - 1)


# ----------------------------------------------------------------------------
# DFI command decode for scenario checks
# ----------------------------------------------------------------------------

def decode_command(cs, address):
    if cs & 1:
        return None
    ca = address & 0x3FFF
    bank = ((ca >> 8) & 7) << 2 | ((ca >> 6) & 3)
    if ca & 3 == 0:
        phase1 = (address >> 14) & 0x3FFF
        row = ((phase1 >> 13) & 1) << 17 | (phase1 & 0x1FFF) << 4 | (ca >> 2) & 0xF
        return ("ACT", bank, row)
    kinds = {0b11101: "RD", 0b01101: "WR", 0b11011: "PRE", 0b01011: "PREAB",
             0b10011: "REFAB", 0b00011: "RFMAB"}
    kind = kinds.get(ca & 0x1F, "?")
    return (kind, bank if kind in ("RD", "WR", "PRE") else None, None)


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

CORE_OUTPUTS = [
    ("req_ready", 1), ("fault_flag", 1), ("fault_flag_n", 1),
    ("a_cs", 4), ("a_wrdata_en", 4), ("a_rddata_en", 4), ("a_address", 56),
    ("b_cs", 4), ("b_wrdata_en", 4), ("b_rddata_en", 4), ("b_address", 56),
    ("issue_valid", 1), ("issue_write", 1), ("issue_poison", 1),
    ("issue_tid", 48), ("issue_wbptr", 16), ("issue_deadline", 41),
]


def hex_field(value, width):
    return format(value, "0%dx" % ((width + 3) // 4))


class Beat:
    def __init__(self, data, ecc=None):
        self.data = data
        self.ecc = request_code(data) if ecc is None else ecc

    def flipped(self, *positions):
        ecc, data = self.ecc, self.data
        for position in positions:
            ecc, data = flip_position(ecc, data, position)
        return Beat(data, ecc)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = SchedPairModel(read_depth=READ_DEPTH)
        self.cycle = 0
        self.core_rst_n = 0
        self.ring_rst_n = 0
        self.throttle = 0
        self.window = False
        self.unknown_marks = set()
        self.beats = deque()
        self.idle = 0
        self.current = None
        self.sequence = 0
        self.ring_actions = deque()
        self.ring_ready = 0
        self.ring_readback = []
        self.shift_stage = ring_vector()
        self.update_stage = ring_vector()
        self.core_stim = []
        self.core_exp = []
        self.ring_stim = []
        self.ring_exp = []
        self.outputs = []
        self.accepted = []
        self.params = dict(DEFAULTS)
        self.param_lines = [(0, packed_parameters(DEFAULTS))]
        self.notes = []
        self.held = []
        self.written = {}
        self.stored = []
        self.upsets = {}
        self.doubles = []

    # ------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------

    def request(self, op, bank, row, column=None, poison=0):
        self.sequence += 1
        if column is None:
            column = self.rng.randrange(1 << 11)
        data = request_word(
            op=op, bank=bank, row=row, column=column,
            tid=(self.seed << 32) | self.sequence,
            budget=self.rng.randrange(1 << 28),
            wbptr=self.rng.randrange(1 << 16),
            poison=poison)
        return Beat(data)

    def read(self, bank, row, **kwargs):
        return self.request(0, bank, row, **kwargs)

    def write(self, bank, row, **kwargs):
        return self.request(1, bank, row, **kwargs)

    def offer(self, *items):
        for item in items:
            self.beats.append(item)

    def gap(self, cycles):
        self.beats.append(cycles)

    def pending(self):
        return self.current is not None or self.idle > 0 or bool(self.beats)

    # ------------------------------------------------------------------
    # Ring master
    # ------------------------------------------------------------------

    def ring_write(self, vector, update=True):
        for bit in range(RING_BITS):
            self.ring_actions.append(("shift", (vector >> bit) & 1))
        if update:
            self.ring_actions.append(("update", 0))

    def ring_update(self):
        self.ring_actions.append(("update", 0))

    def ring_wait(self, edges):
        for _ in range(edges):
            self.ring_actions.append(("idle", 0))

    def ring_busy(self):
        return bool(self.ring_actions)

    def ring_reset(self, edges):
        self.ring_actions.clear()
        self.ring_actions.extend([("reset", 0)] * edges)

    def ring_edge(self):
        action, bit = self.ring_actions[0] if self.ring_actions else ("idle", 0)
        if action == "reset":
            self.ring_actions.popleft()
            self.ring_rst_n = 0
        else:
            self.ring_rst_n = 1
        shift = int(action == "shift")
        update = int(action == "update")
        taken = self.ring_rst_n and self.ring_ready and action in ("shift", "update")
        if taken or action == "idle" and self.ring_actions:
            self.ring_actions.popleft()
        if not self.ring_rst_n:
            self.shift_stage = ring_vector()
            self.update_stage = ring_vector()
        elif taken and shift:
            self.shift_stage = (self.shift_stage >> 1) | (bit << (RING_BITS - 1))
        elif taken and update:
            self.update_stage = self.shift_stage
        return dict(rst_n=self.ring_rst_n, shift=shift, update=update, in_=bit), taken

    # ------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------

    def step(self):
        k = self.cycle
        out = self.model.core_outputs()
        self.outputs.append(out)
        self.watch_masks(k)

        if self.current is None and self.idle == 0 and self.beats:
            item = self.beats.popleft()
            if isinstance(item, int):
                self.idle = item
            else:
                self.current = item
        valid = int(self.current is not None and self.idle == 0)
        beat = self.current if valid else None
        ecc = beat.ecc if beat else 0
        data = beat.data if beat else 0

        if k > 0 and self.core_rst_n and self.core_stim and self.core_stim[-1][0] == 0:
            self.unknown_marks.add(k + 6)
        mark = int(self.window) | (2 if k in self.unknown_marks else 0)
        self.core_stim.append((self.core_rst_n, self.throttle, valid, ecc, data, mark))
        self.core_exp.append(out)

        ring_edge = k % 18 == 9
        if ring_edge:
            ring_inputs, taken = self.ring_edge()
            self.model.set_ring_inputs(ring_inputs)
            self.ring_stim.append(ring_inputs)

        self.model.step(dict(rst_n=self.core_rst_n, throttle=self.throttle,
                             valid=valid, ecc=ecc, data=data))
        self.track_payloads(k)
        self.apply_upsets(k)

        if ring_edge:
            ring_out = self.model.ring_outputs()
            self.ring_exp.append(ring_out)
            self.ring_ready = int(bool(ring_out and ring_out["ready"]))
            self.ring_readback.append((ring_inputs, taken, ring_out))

        if valid and out is not None and out["req_ready"]:
            self.accepted.append((k, beat))
            self.current = None
        if self.idle > 0:
            self.idle -= 1

        shadow = self.model.params_a()
        if shadow is not None and shadow != self.params:
            self.params_applied(k + 1, shadow)
        self.cycle += 1

    def watch_masks(self, k):
        # Ready candidates of A's pick in this cycle that only a kill mask holds back
        side = self.model.a
        if not side.known:
            return
        first = side.grant_q
        second = side.grant_qq
        if side.ab_ready and side.ab_kind >= GRANT_PREAB:
            for stage, grant in (("first", first), ("second", second)):
                if grant is not None and grant[0] == GRANT_ACT:
                    self.held.append((k, "all-bank after ACT", stage, side.ab_kind))
        columns = (GRANT_RD, GRANT_WR)
        if second is None or second[0] not in columns or side.wide_column_prev:
            return
        if first is not None and first[0] not in (GRANT_ACT, GRANT_PRE):
            return
        blocked = {second[1], first[1] if first else -1}
        for candidate in side.cand_column:
            bank = candidate[2]
            if candidate[3] != second[0] and bank not in blocked and bank >> 2 != second[1] >> 2:
                self.held.append((k, "other direction", second[0], candidate[3]))
                return

    def track_payloads(self, k):
        # Every stored payload as (side, queue, index, write cycle, read cycle)
        for side in ("a", "b"):
            scheduler = getattr(self.model, side)
            for queue, valid in enumerate(scheduler.valid):
                for index, held in enumerate(valid):
                    key = (side, queue, index)
                    if held and key not in self.written:
                        self.written[key] = k
                    elif not held and key in self.written:
                        self.stored.append(key + (self.written.pop(key), k))

    def apply_upsets(self, k):
        # Bit flips in the stored words at the end of cycle k, as the macro model makes them
        for side, queue, word, index, position in self.upsets.get(k, ()):
            payloads = getattr(self.model, side).entry_payload[queue]
            words = list(payloads[index])
            words[word] ^= 1 << position
            payloads[index] = tuple(words)

    def params_applied(self, cycle, shadow):
        model = {name: shadow[name] for name, _, _ in PARAMETERS}
        expected = clamp(ring_parameters(self.update_stage))
        if model == DEFAULTS:
            expected = dict(DEFAULTS)
        if model != expected:
            changed = sorted(n for n in model if model[n] != expected[n])
            self.note("model shadow differs from the clamped ring at cycle %d: %s" % (
                cycle, ", ".join("%s %d/%d" % (n, model[n], expected[n]) for n in changed)))
        self.params = dict(shadow)
        self.param_lines.append((cycle, packed_parameters(expected)))

    def note(self, text):
        self.notes.append(text)
        print("%s: %s" % (self.name, text))

    # ------------------------------------------------------------------
    # Sequencing
    # ------------------------------------------------------------------

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, predicate, limit, what):
        for _ in range(limit):
            if predicate():
                return
            self.step()
        raise RuntimeError("%s: %s not reached by cycle %d" % (self.name, what, self.cycle))

    def run_to(self, cycle):
        self.run(max(cycle - self.cycle, 0))

    def ready(self):
        out = self.outputs[-1] if self.outputs else None
        return bool(out and out["req_ready"])

    def start(self):
        # Both resets low together for four ring cycles
        self.core_rst_n = 0
        self.ring_actions.extend([("reset", 0)] * 4)
        self.run(4 * 18)
        self.core_rst_n = 1
        self.run_until(self.ready, 2000, "req_ready after reset")

        # The init precharge takes every RAA count as raammt, so RFMab commands follow
        self.run_until(self.management_done, 4000, "RFMab after reset")
        self.run(self.model.params_a()["t_rfc"] + 8)

    def management_done(self):
        return all(max(side.raa) < side.params.raaimt for side in (self.model.a, self.model.b))

    def core_reset(self, cycles):
        self.core_rst_n = 0
        self.run(cycles)
        self.core_rst_n = 1
        self.run(6)
        self.run_until(self.ready, 2000, "req_ready after reset")

    def finish(self):
        self.run_until(lambda: not self.ring_busy(), 20000, "ring idle")
        self.run_to(-(-self.cycle // 18) * 18)

    # ------------------------------------------------------------------
    # Output history
    # ------------------------------------------------------------------

    def commands(self, side="a", first=0, last=None):
        found = []
        for cycle, out in enumerate(self.outputs[first:last], first):
            if out is None:
                continue
            command = decode_command(out[side + "_cs"], out[side + "_address"])
            if command:
                found.append((cycle,) + command)
        return found

    def last_command(self, kind):
        out = self.outputs[-1]
        if out is None:
            return False
        command = decode_command(out["a_cs"], out["a_address"])
        return bool(command and command[0] == kind)

    def readback(self, update_edge):
        bits = []
        for ring_inputs, taken, ring_out in self.ring_readback[update_edge:]:
            if len(bits) == 0 or taken and ring_inputs["shift"]:
                bits.append(ring_out["out"])
            if len(bits) == RING_BITS:
                break
        return sum(bit << index for index, bit in enumerate(bits))

    def update_edges(self):
        return [edge for edge, (ring_inputs, taken, _) in enumerate(self.ring_readback)
                if taken and ring_inputs["update"]]

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------

    def save(self, folder):
        assert self.cycle % 18 == 0 and len(self.ring_stim) * 18 == self.cycle
        os.makedirs(folder, exist_ok=True)
        header = "# generated by %s, run %s, seed %d; do not edit\n" % (
            GENERATOR, self.name, self.seed)

        with open(os.path.join(folder, "core.stim"), "w") as f:
            f.write(header)
            f.write("# rst_n throttle valid ecc data mark\n")
            for rst_n, throttle, valid, ecc, data, mark in self.core_stim:
                f.write("%x %x %x %03x %032x %x\n" % (rst_n, throttle, valid, ecc, data, mark))

        with open(os.path.join(folder, "core.exp"), "w") as f:
            f.write(header)
            for text in self.notes:
                f.write("# note: %s\n" % text)
            f.write("# %s\n" % " ".join(name for name, _ in CORE_OUTPUTS))
            for out in self.core_exp:
                if out is None:
                    f.write(" ".join("x" for _ in CORE_OUTPUTS) + "\n")
                else:
                    f.write(" ".join(hex_field(out[name], width)
                                     for name, width in CORE_OUTPUTS) + "\n")

        with open(os.path.join(folder, "ring.stim"), "w") as f:
            f.write(header)
            f.write("# rst_n shift update in\n")
            for line in self.ring_stim:
                f.write("%x %x %x %x\n" % (line["rst_n"], line["shift"], line["update"], line["in_"]))

        with open(os.path.join(folder, "ring.exp"), "w") as f:
            f.write(header)
            f.write("# ring_ready ring_out\n")
            for out in self.ring_exp:
                if out is None:
                    f.write("x x\n")
                else:
                    f.write("%x %x\n" % (out["ready"], out["out"]))

        with open(os.path.join(folder, "params.txt"), "w") as f:
            f.write(header)
            f.write("# cycle, clamped parameters of A from that cycle in ring field order\n")
            for cycle, vector in self.param_lines:
                f.write("%x %039x\n" % (cycle, vector))

        if self.upsets:
            with open(os.path.join(folder, "upsets.txt"), "w") as f:
                f.write(header)
                f.write("# macro model instance, row, bit, cycle at whose end the bit flips\n")
                for cycle in sorted(self.upsets):
                    for side, queue, word, index, position in self.upsets[cycle]:
                        f.write("%s %d %d %d\n" % (macro_instance(side, queue, word), index,
                                                    position, cycle))


# ----------------------------------------------------------------------------
# Traffic helpers
# ----------------------------------------------------------------------------

def random_traffic(case, count, banks=range(32), rows=3, write_share=0.5, gap_share=0.2):
    for _ in range(count):
        bank = case.rng.choice(list(banks))
        row = 0x100 * bank + case.rng.randrange(rows)
        if case.rng.random() < write_share:
            case.offer(case.write(bank, row))
        else:
            case.offer(case.read(bank, row, poison=int(case.rng.random() < 0.05)))
        if case.rng.random() < gap_share:
            case.gap(case.rng.randrange(1, 12))


def stop_traffic(case):
    case.beats.clear()
    case.idle = 0


def require(condition, case, text):
    if not condition:
        raise RuntimeError("%s: %s" % (case.name, text))


def fault_free(case):
    return all(out["fault_flag"] == 0 and out["fault_flag_n"] == 1
               for out in case.outputs if out is not None)


def refresh_spacing(case):
    cycles = [cycle for cycle, kind, _, _ in case.commands("a") if kind == "REFAB"]
    return min((b - a for a, b in zip(cycles, cycles[1:])), default=len(case.outputs))


def raa_peak(case, bank, start, raaimt):
    # A lower bound, since the count before start is taken as 0
    count = peak = 0
    for _, kind, target, _ in case.commands("a", start):
        if kind == "ACT" and target == bank:
            count = min(count + 1, 255)
        elif kind in ("REFAB", "RFMAB"):
            count = max(count - raaimt, 0)
        peak = max(peak, count)
    return peak


def data_enable_sweep(case, settings):
    # Every setting is written back to back, and each gets reads and writes once applied
    for setting in settings:
        case.ring_write(ring_vector(setting))
    starts = []
    for setting in settings:
        expected = clamp(dict(DEFAULTS, **setting))
        case.run_until(lambda: all(case.params[name] == expected[name] for name in setting),
                       5000, "setting %s" % setting)
        starts.append(case.cycle)
        random_traffic(case, 20, rows=2, write_share=0.5, gap_share=0.5)
    case.run_until(lambda: not case.ring_busy() and not case.pending(), 5000, "sweep end")
    case.run(400)
    starts.append(case.cycle)

    # Offsets are read one cycle before the command leaves
    for setting, start, end in zip(settings, starts, starts[1:]):
        kinds = {kind for _, kind, _, _ in case.commands("a", start + 1, end)}
        require({"RD", "WR"} <= kinds, case, "no read or write under %s" % setting)


def queues_empty(case):
    return all(side.known and side.occupancy() == (0, 0) for side in (case.model.a, case.model.b))


def settle(case, limit, what):
    # B allocates a beat 6 cycles after its transfer
    def drained():
        last = case.accepted[-1][0] if case.accepted else -1
        return not case.pending() and case.cycle > last + 6 and queues_empty(case)
    case.run_until(drained, limit, what)
    case.run(8)


def next_tick(case):
    # The voted refresh timer reaches 0 in the tick cycle
    timers = case.model.timers
    value = (timers[0] & timers[1]) | (timers[0] & timers[2]) | (timers[1] & timers[2])
    return case.cycle + value


def transaction(beat):
    return (beat.data >> REQUEST_FIELDS["tid"][0]) & ((1 << 48) - 1)


def accepted_at(case, beat):
    for cycle, taken in case.accepted:
        if taken is beat:
            return cycle
    raise RuntimeError("%s: beat %x never accepted" % (case.name, transaction(beat)))


def issued_at(case, beat, start=0):
    wanted = transaction(beat)
    for cycle, out in enumerate(case.outputs[start:], start):
        if out and out["issue_valid"] and out["issue_tid"] == wanted:
            return cycle
    raise RuntimeError("%s: beat %x never issued" % (case.name, transaction(beat)))


def first_command(case, kind, bank, start):
    for cycle, found, target, _ in case.commands("a", start):
        if found == kind and target == bank:
            return cycle
    raise RuntimeError("%s: no %s to bank %d after cycle %d" % (case.name, kind, bank, start))


def exact_gaps(commands, kinds, gap):
    # Neighbouring commands of the given kinds, in different bank groups, exactly gap apart
    picked = [c for c in commands if c[1] in kinds]
    return [(first[0], second[0]) for first, second in zip(picked, picked[1:])
            if second[0] - first[0] == gap and first[2] >> 2 != second[2] >> 2]


def dram_raa(case, side="a"):
    # Every ACT as (cycle, bank, DRAM count before it), counted as the protocol checker
    # counts, also over core resets
    counts = [0] * 32
    acts = []
    lines = case.param_lines
    for cycle, kind, bank, _ in case.commands(side):
        vector = [value for start, value in lines if start <= cycle - 3][-1]
        raaimt = ring_parameters(vector)["raaimt"]
        if kind == "ACT":
            acts.append((cycle, bank, counts[bank]))
            counts[bank] = min(counts[bank] + 1, 255)
        elif kind in ("REFAB", "RFMAB"):
            counts = [max(count - raaimt, 0) for count in counts]
    return acts


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def workload(case):
    case.start()

    # Row-hit reads over four bank groups
    banks = [0, 4, 9, 13, 18, 22, 27, 31]
    rows = {bank: 0x2000 + 0x111 * bank for bank in banks}
    for _ in range(4000):
        bank = case.rng.choice(banks)
        case.offer(case.read(bank, rows[bank]))
    window_start = case.cycle + 400
    window_end = 3350
    case.run_to(window_start)
    case.window = True
    case.run_to(window_end)
    case.window = False
    window = case.commands("a", window_start, window_end)
    require(all(kind == "RD" for _, kind, _, _ in window), case, "window is not pure row hits")
    groups = {bank >> 2 for _, _, bank, _ in window}
    require(len(groups) >= 3, case, "window spans fewer than three bank groups")

    # Writes, misses and a refresh
    stop_traffic(case)
    random_traffic(case, 700, banks=banks + [2, 7, 16, 25], rows=2, write_share=0.5, gap_share=0.05)
    case.run_to(4400)
    require(any(kind == "REFAB" for _, kind, _, _ in case.commands("a", window_end)),
            case, "no refresh after the window")
    case.finish()


def random_run(case):
    case.start()
    random_traffic(case, 1400, rows=3, write_share=0.45, gap_share=0.25)
    case.run(2700)

    # Rank gaps of three cycles, applied in traffic
    gaps = dict(t_rrd_s=3, t_ccd_s=3)
    case.ring_write(ring_vector(gaps))
    case.run_until(lambda: case.params["t_rrd_s"] == 3, 6000, "rank gap program")
    case.run(200)
    stop_traffic(case)
    settle(case, 3000, "traffic end")

    # Reads to closed banks of groups 0 and 1, released together when tRFC ends, then row hits
    # Without the second mask's rank-gap kills, ACT or column pairs would land 2 cycles apart.
    case.run_until(lambda: case.last_command("REFAB"), 4000, "refresh")
    start = case.cycle
    order = (0, 4, 1, 5, 2, 6, 3, 7)
    for _ in range(4):
        for bank in order:
            case.offer(case.read(bank, 0x3C0 + bank))
    settle(case, 3000, "rank gap reads")
    case.run(20)
    commands = case.commands("a", start)
    activates = exact_gaps(commands, ("ACT",), gaps["t_rrd_s"])
    columns = exact_gaps(commands, ("RD", "WR"), gaps["t_ccd_s"])
    case.note("ACT pairs %d and column pairs %d exactly 3 cycles apart" % (
        len(activates), len(columns)))
    require(activates and columns, case, "no ACT or column pair exactly 3 cycles apart")
    case.finish()


def drain(case):
    case.start()

    # Long read spacing and short write-to-read turnaround, applied after the first parts
    spacing = dict(t_ccd_s=40, t_wtr_s=4)
    case.ring_write(ring_vector(spacing))

    # A read, then a write that starts a drain once the read queue empties
    for delay in range(0, 14, 2):
        case.offer(case.read(3, 0x30), case.read(7, 0x70), delay + 1, case.write(11, 0xB0))
        case.gap(60)
    case.run_until(lambda: not case.pending(), 3000, "read then write")
    case.run(80)

    # Drain above the high watermark with reads waiting
    for _ in range(3):
        for index in range(8):
            case.offer(case.read(index * 4 + 1, 0x41))
        for index in range(14):
            case.offer(case.write(index % 8 * 4 + 2, 0x42))
        for index in range(8):
            case.offer(case.read(index * 4 + 1, 0x41))
        case.gap(120)
    case.run_until(lambda: not case.pending(), 3000, "drain bursts")

    # Late row-miss write, then reads
    for index in range(12):
        case.offer(case.write(index % 4 * 8 + 5, 0x55))
    case.offer(case.write(5, 0x99))
    for index in range(6):
        case.offer(case.read(index * 4 + 6, 0x66))
    case.gap(100)

    # Two writes to one address
    same = dict(bank=12, row=0x1CC, column=0x155)
    first = case.write(**same)
    second = case.write(**same)
    case.offer(first, second, case.read(12, 0x1CC), case.write(12, 0x1CC))
    case.run_until(lambda: not case.pending(), 3000, "same-address writes")
    case.run(150)

    tids = [out["issue_tid"] for out in case.outputs if out and out["issue_valid"] and out["issue_write"]]
    first_tid = (first.data >> 35) & ((1 << 48) - 1)
    second_tid = (second.data >> 35) & ((1 << 48) - 1)
    require(first_tid in tids and second_tid in tids, case, "same-address writes not issued")
    require(tids.index(first_tid) < tids.index(second_tid), case, "same-address writes out of order")

    # A one-write drain right after a read, then a read that must still wait out t_ccd_s
    # The write loads a shorter read gap than the one still running.
    case.run_until(lambda: case.params["t_ccd_s"] == 40, 5000, "spacing program")
    stop_traffic(case)
    start = case.cycle
    for delay in range(0, 16, 2):
        case.offer(case.read(1, 0x11), case.read(9, 0x99), case.read(17, 0x177))
        case.gap(160)
        case.offer(case.read(1, 0x11), case.write(9, 0x99), delay + 1, case.read(17, 0x177))
        case.gap(160)
    case.run_until(lambda: not case.pending(), 6000, "turnaround trials")
    case.run(100)
    reached = 0
    commands = [c for c in case.commands("a", start) if c[1] in ("RD", "WR")]
    for first, write, second in zip(commands, commands[1:], commands[2:]):
        if (first[1], write[1], second[1]) == ("RD", "WR", "RD") and \
                second[0] - first[0] == spacing["t_ccd_s"] and \
                second[0] - write[0] > spacing["t_wtr_s"] + 2:
            reached += 1
    case.note("reads held by t_ccd_s after a write: %d" % reached)
    require(reached > 0, case, "no read held by t_ccd_s after a write")

    # Reset values again, with wm_low 0 so that a drain ends only on an empty write queue
    case.ring_write(ring_vector(dict(wm_low=0)))
    case.run_until(lambda: case.params["wm_low"] == 0, 6000, "drain program")
    settle(case, 2000, "turnaround trials end")
    t_rtw = case.params["t_rtw"]
    t_wtr_s = case.params["t_wtr_s"]
    rows = {bank: 0xD00 + bank for bank in range(32)}
    for bank in (0, 16, 4, 8, 12, 20, 24, 28):
        case.offer(case.read(bank, rows[bank]))
    settle(case, 1000, "rows opened")

    # Row-hit reads, then writes that reach wm_high while reads wait
    # The trials move the mode switch against the RD stream until a WR candidate is ready in
    # the cycle after a RD that only the second mask's opposite-direction kill holds back.
    for trial in range(6):
        start = case.cycle
        for index in range(18):
            bank = (0, 16)[index % 2]
            case.offer(case.read(bank, rows[bank]))
        case.gap(trial)
        for index in range(12):
            bank = (4, 8, 12)[index % 3]
            case.offer(case.write(bank, rows[bank]))
        settle(case, 2000, "watermark drain")
        held = [cycle for cycle, name, _, _ in case.held if cycle > start and name == "other direction"]
        if held:
            break
    commands = [c for c in case.commands("a", start) if c[1] in ("RD", "WR")]
    first_write = next(i for i, c in enumerate(commands) if c[1] == "WR")
    gap = commands[first_write][0] - commands[first_write - 1][0]
    reads_after = sum(1 for c in commands[first_write:] if c[1] == "RD")
    case.note("trial %d: WR held by the opposite-direction kill, first WR of the drain %d cycles "
              "after a RD, %d reads after it" % (trial, gap, reads_after))
    require(held, case, "no WR held by the opposite-direction kill")
    require(commands[first_write - 1][1] == "RD" and gap == t_rtw and reads_after > 0, case,
            "first WR of the drain not at t_rtw after a RD with reads waiting")

    # A drain that ends on a row-miss WR while reads wait, the first RD exactly t_wtr_s later
    start = case.cycle
    miss = case.write(20, rows[20] + 1)
    case.offer(case.write(24, rows[24]), case.write(28, rows[28]), miss)
    case.gap(6)
    waiting = case.read(8, rows[8])
    case.offer(waiting, case.read(20, rows[20]))
    settle(case, 2000, "row-miss drain")
    commands = case.commands("a", start)
    last_write = max(i for i, c in enumerate(commands) if c[1] == "WR")
    first_read = next(i for i, c in enumerate(commands) if c[1] == "RD")
    precharged = [c[1] for c in commands[:last_write] if c[2] == 20]
    gap = commands[first_read][0] - commands[last_write][0]
    case.note("drain ends on a WR after %s to its bank, first RD %d cycles later" % (
        " and ".join(precharged), gap))
    require(commands[last_write][2] == 20 and precharged == ["PRE", "ACT"], case,
            "drain does not end on the row-miss WR")
    require(first_read == last_write + 1 and gap == t_wtr_s, case, "first RD not at t_wtr_s")
    require(accepted_at(case, waiting) < commands[last_write][0] - 4, case, "no read waiting")

    # A read and a younger write of one address during a drain. The block leaves their order
    # free, so the write issues first here, and the fabric keeps same-address order.
    start = case.cycle
    for _ in range(4):
        case.offer(case.write(2, rows[2] + 2))
    case.gap(8)
    same = dict(bank=12, row=rows[12], column=0x2AA)
    older = case.read(**same)
    younger = case.write(**same)
    case.offer(older, younger)
    settle(case, 2000, "same-address drain")
    order = (accepted_at(case, older), accepted_at(case, younger),
             issued_at(case, older, start), issued_at(case, younger, start))
    case.note("same address: read accepted %d, write accepted %d, write issued %d, read issued %d; "
              "the order is free" % (order[0], order[1], order[3], order[2]))
    require(order[0] < order[1] and order[3] < order[2], case, "younger write not issued first")
    case.finish()


def refresh(case):
    case.start()

    # Lower the RAA thresholds through the ring
    case.ring_write(ring_vector(dict(raaimt=4, raammt=7)))

    # Row misses and throttle around the first refresh
    for _ in range(6):
        random_traffic(case, 200, banks=range(0, 32, 3), rows=4, write_share=0.3, gap_share=0.1)
    begin = case.cycle
    case.run_to(begin + 300)
    case.throttle = 1
    case.run_to(begin + 700)
    case.throttle = 0
    case.run_to(3300)
    case.throttle = 1
    case.run_until(lambda: case.last_command("REFAB"), 800, "first refresh")
    case.run(200)
    case.throttle = 0

    # Row misses under the lowered thresholds
    case.run_until(lambda: not case.ring_busy(), 2000, "ring program")
    stop_traffic(case)
    for _ in range(250):
        bank = case.rng.choice([1, 2, 17])
        case.offer(case.read(bank, 0x300 + case.rng.randrange(4)))
    case.run(1300)
    rfm = [c for c in case.commands("a") if c[1] == "RFMAB"]
    require(rfm, case, "no RFMab")

    # Row misses to two banks until their RAA counts pass 128
    stop_traffic(case)
    case.ring_write(ring_vector(dict(t_rcd=3, t_rp=3, t_ras=4, t_rc=7, t_rtp=2,
                                     raaimt=200, raammt=255)))
    case.run_until(lambda: not case.ring_busy(), 5000, "RAA program")
    start = case.cycle
    for index in range(300):
        case.offer(case.read(15, 0x1500 + index), case.read(30, 0x3000 + index))
    case.run_until(lambda: not case.pending(), 8000, "row misses")
    case.run(100)
    for bank in (15, 30):
        peak = raa_peak(case, bank, start, raaimt=200)
        case.note("bank %d RAA count reaches at least %d" % (bank, peak))
        require(peak >= 130, case, "bank %d RAA count stays below 130" % bank)

    # raaimt of 1 clamps to 2, and a short tRFC lets the RFMab run bring the counts down
    # At 1, the ACT of every read would call for an RFMab before its RD, without end.
    case.ring_write(ring_vector(dict(raaimt=1, t_rfc=30)))
    case.run_until(lambda: case.params["raaimt"] == 2, 6000, "raaimt program")
    settle(case, 2000, "row misses end")
    case.run_until(case.management_done, 8000, "RFMab run")
    case.run(60)

    # An ACT granted in the cycle after a refresh tick, with every bank closed
    # The REFab candidate is ready in the next two picks, and only the kill masks hold it.
    tick = next_tick(case)
    if tick - 4 <= case.cycle:
        case.run_until(lambda: case.last_command("REFAB"), 4000, "refresh")
        case.run(60)
        tick = next_tick(case)
    require(case.model.a.open_mask == 0, case, "a bank is open before the tick")
    case.run_to(tick - 4)
    beat = case.read(3, 0x333)
    case.offer(beat)
    case.run(1)
    require(accepted_at(case, beat) == tick - 4, case, "read before the tick not taken")
    settle(case, 1000, "ACT before refresh")
    kills = {(stage, kind) for cycle, name, stage, kind in case.held
             if cycle > tick and name == "all-bank after ACT"}
    case.note("REFab candidate held by an ACT in flight: %s" % sorted(kills))
    require(kills >= {("first", GRANT_REFAB), ("second", GRANT_REFAB)}, case,
            "REFab candidate not held by both kill masks")
    case.run_until(lambda: case.last_command("REFAB"), 4000, "refresh after the ACT")
    case.run(60)

    # A read to a closed bank, then a row miss whose own ACT reaches raaimt
    # Acceptance to ACT grant takes 5 cycles and a grant reaches the DFI 4 cycles later.
    params = case.params
    bounds = (5 + params["t_rcd"] + 4 + 2,
              5 + 2 * (params["t_ras"] + params["t_rp"]) + params["t_rfc"] + params["t_rcd"] + 20)
    for row, bound, managed in zip((0x601, 0x602), bounds, (False, True)):
        beat = case.read(6, row)
        case.offer(beat)
        settle(case, 1000, "read with raaimt at 2")
        accepted = accepted_at(case, beat)
        issued = first_command(case, "RD", 6, accepted)
        latency = issued - accepted
        kinds = {kind for _, kind, _, _ in case.commands("a", accepted, issued)}
        case.note("read of row %x on the DFI %d cycles after acceptance (bound %d)" % (
            row, latency, bound))
        require(latency <= bound, case, "read of row %x late" % row)
        require(("RFMAB" in kinds) == managed, case, "RFMab %s before the read of row %x" % (
            "missing" if managed else "unexpected", row))
    case.finish()


def ecc(case):
    log_power_up(case)

    # Single-bit errors in data, check and parity bits
    positions = [0, 1, 2, 3, 4, 5, 64, 127, 128, 129, 133, 136] + \
        case.rng.sample(DATA_POSITIONS, 12)
    for position in positions:
        bank = case.rng.randrange(32)
        beat = case.request(case.rng.randrange(2), bank, 0x700 + bank)
        case.offer(beat.flipped(position), case.rng.randrange(4))
    case.run_until(lambda: not case.pending(), 2000, "single-bit beats")
    case.run(60)
    require(case.outputs[-1]["fault_flag"] == 0, case, "fault raised by a correctable beat")

    # Double-bit and triple-bit errors are discarded
    case.offer(case.read(6, 0x706).flipped(3, 77))
    case.offer(case.read(6, 0x706))
    case.offer(case.write(8, 0x708).flipped(0, 130))
    case.offer(case.read(9, 0x709).flipped(136, 3, 5))
    case.offer(case.write(9, 0x709))
    case.run_until(lambda: not case.pending(), 500, "uncorrectable beats")
    case.run(150)
    require(case.outputs[-1]["fault_flag"] == 1, case, "fault pair not raised")

    # Log read with fault_clear and log_clear
    random_traffic(case, 150, rows=2, gap_share=0.3)
    updates = len(case.update_edges())
    case.ring_update()
    case.ring_write(ring_vector(control=FAULT_CLEAR | LOG_CLEAR))
    case.run_until(lambda: not case.ring_busy(), 6000, "log read")
    log = case.readback(case.update_edges()[updates])
    require(log >> LOG_VALID_BIT & 1, case, "log not valid")
    cause = log >> LOG_CAUSE_LSB & 0x3F
    require(cause == CAUSE_REQUEST_UNCORRECTABLE, case, "log cause %x" % cause)
    case.note("log read: cause %02x cycle %d" % (cause, log >> LOG_CYCLE_LSB))
    case.run(250)
    require(case.outputs[-1]["fault_flag"] == 0, case, "fault pair not cleared")

    # A new error after the clear
    case.offer(case.write(20, 0x720).flipped(40, 41))
    case.run(120)
    require(case.outputs[-1]["fault_flag"] == 1, case, "fault pair not raised again")
    log_reads(case)


def fullq(case):
    case.start()

    # Reads to few banks with row misses keep the read queue full
    for _ in range(250):
        bank = case.rng.choice([5, 6])
        case.offer(case.read(bank, 0x500 + case.rng.randrange(3)))
    case.run_until(lambda: not case.pending(), 6000, "read flood")
    low = sum(1 for out in case.outputs[500:] if out and not out["req_ready"])
    require(low > 200, case, "req_ready hardly fell")

    # Writes fill the write queue
    for _ in range(80):
        bank = case.rng.choice([10, 11])
        case.offer(case.write(bank, 0x600 + case.rng.randrange(3)))
    for _ in range(60):
        case.offer(case.read(case.rng.randrange(32), 0x42))
    case.run_until(lambda: not case.pending(), 6000, "write flood")
    case.run(200)
    case.finish()


def alloc(case):
    case.start()

    # Requests to a bank arriving around its PRE and ACT grants
    trial = 0
    begin = case.cycle
    while case.cycle < begin + 1900:
        bank = (trial * 5) % 32
        old_row, new_row = 0x40 + trial, 0x80 + trial
        case.offer(case.read(bank, old_row))
        case.gap(50)
        case.offer(case.read(bank, new_row))
        case.gap(trial % 23)
        for _ in range(4):
            case.offer(case.read(bank, case.rng.choice([old_row, new_row])))
        case.run_until(lambda: not case.pending(), 500, "trial")
        case.run(30)
        trial += 1

    # Coverage of allocations beside PRE and ACT grants
    allocations = {}
    for cycle, beat in case.accepted:
        bank = (beat.data >> 1) & 0x1F
        allocations.setdefault(bank, set()).add(cycle + 3)
    hits = {}
    for cycle, kind, bank, _ in case.commands("a"):
        if kind in ("PRE", "ACT"):
            grant = cycle - 4
            for offset in (0, 1):
                if grant + offset in allocations.get(bank, ()):
                    hits[(kind, offset)] = hits.get((kind, offset), 0) + 1
    case.note("allocations beside grants: %s" % sorted(hits.items()))
    require(len(hits) == 4, case, "not every allocation case reached")
    case.finish()


def core_reset(case):
    case.start()
    random_traffic(case, 3000, rows=3, write_share=0.4, gap_share=0.0)

    # An interval other than the reset value, kept by the ring across core resets
    interval = ring_vector(dict(t_refi=3000))
    case.ring_write(interval)
    case.run_until(lambda: not case.ring_busy(), 5000, "t_refi program")

    # Reset right after an ACT, with a request offered at release
    case.run_until(lambda: case.last_command("ACT"), 500, "ACT before reset")
    case.core_reset(4)

    # One-cycle reset, then a log read that must find no refresh timer disagreement
    # A longer reset would let the vote scrub an interval copy that kept its value.
    random_traffic(case, 300, rows=3, write_share=0.4, gap_share=0.2)
    case.run(200)
    case.core_reset(1)
    updates = len(case.update_edges())
    case.ring_update()
    case.ring_write(interval)
    case.run_until(lambda: not case.ring_busy(), 5000, "log read")
    log = case.readback(case.update_edges()[updates])
    require(log >> LOG_VALID_BIT & 1 == 0, case, "log cause %x" % (log >> LOG_CAUSE_LSB & 0x3F))
    require(case.params["t_refi"] == 3000, case, "t_refi not reloaded after reset")

    # Reset inside a refresh
    case.run_until(lambda: case.last_command("REFAB"), 5000, "refresh before reset")
    case.run(20)
    case.core_reset(3)
    case.run(150)

    # Reset one cycle after a second ACT to bank 0 has brought its DRAM count to raaimt
    # The DRAM keeps the count, so the init precharge must take every count as raammt.
    thresholds = dict(t_refi=3000, t_rfc=40, raaimt=2, raammt=3)
    case.ring_write(ring_vector(thresholds))
    case.run_until(lambda: case.params["raammt"] == 3, 6000, "RAA program")
    stop_traffic(case)
    settle(case, 3000, "traffic end")
    case.run_until(case.management_done, 4000, "RFMab run")
    case.run(case.params["t_rfc"] + 8)
    start = case.cycle
    case.offer(case.read(0, 0x10), case.read(0, 0x11))

    def second_activate():
        activates = [c for c in case.commands("a", start) if c[1] == "ACT" and c[2] == 0]
        return len(activates) == 2 and activates[-1][0] == case.cycle - 1
    case.run_until(second_activate, 500, "second ACT to bank 0")
    reset = case.cycle
    case.core_reset(4)
    for index in range(8):
        case.offer(case.read(0, 0x12 + index % 2))
        case.gap(120)
    settle(case, 4000, "row misses after reset")

    acts = dram_raa(case)
    before = [count for cycle, bank, count in acts if bank == 0 and cycle < reset]
    after = [count for cycle, bank, count in acts if bank == 0 and cycle > reset]
    case.note("bank 0 DRAM RAA count %d at the reset, %d ACTs after it, highest count before "
              "an ACT %d" % (before[-1] + 1, len(after), max(after)))
    require(before[-1] + 1 == thresholds["raaimt"], case, "bank 0 count at reset is not raaimt")
    require(len(after) >= 8 and max(after) < thresholds["raammt"], case, "ACT at raammt")
    case.finish()


def ring_reset(case):
    case.start()
    random_traffic(case, 2500, rows=3, gap_share=0.3)

    # Reset in mid-programming, then shift from the first edge after release
    new = ring_vector(dict(t_rcd=18, t_rp=17, t_ccd_l=6, wm_high=10, wm_low=3))
    case.ring_write(new)
    case.run_until(lambda: len(case.ring_actions) <= RING_BITS + 1 - 30, 2000, "partial program")
    case.ring_reset(2)
    case.ring_write(new)
    case.run_until(lambda: not case.ring_busy(), 6000, "program after reset")
    case.run(400)
    require(case.params["t_rcd"] == 18, case, "new parameters not applied")

    # Read offsets 17 to 31 and write offsets 16 to 2
    stop_traffic(case)
    data_enable_sweep(case, [dict(t_rddata_en=value, t_phy_wrlat=33 - value)
                             for value in range(17, 32)])
    require(fault_free(case), case, "fault pair raised")
    case.finish()


def reset_edges(case):
    case.start()

    # Beats offered in every cycle around each core reset
    for length in (1, 2, 3):
        for _ in range(600):
            bank = case.rng.randrange(32)
            case.offer(case.request(case.rng.randrange(2), bank, 0x900 + bank))
        case.run(60 + 7 * length)
        case.core_reset(length)
        case.run(40)
        stop_traffic(case)
    case.run_until(lambda: not case.pending(), 4000, "last beat")
    case.finish()


def selftest(case):
    case.start()
    random_traffic(case, 1200, rows=3, gap_share=0.5)

    # Self-test, log capture, then fault_clear while reading the log
    case.ring_write(ring_vector(control=SELF_TEST))
    case.ring_wait(8)
    case.ring_update()
    case.ring_write(ring_vector(control=FAULT_CLEAR))
    case.run_until(lambda: len(case.update_edges()) >= 1, 5000, "self-test update")
    case.run(60)
    require(case.outputs[-1]["fault_flag"] == 1, case, "self-test raised no fault")
    case.run_until(lambda: not case.ring_busy(), 6000, "log read")
    log = case.readback(case.update_edges()[1])
    cause = log >> LOG_CAUSE_LSB & 0x3F
    require(log >> LOG_VALID_BIT & 1 and cause & CAUSE_SELF_TEST, case, "log cause %x" % cause)
    case.note("log read: cause %02x cycle %d" % (cause, log >> LOG_CYCLE_LSB))
    case.run(200)
    require(case.outputs[-1]["fault_flag"] == 0, case, "fault pair not cleared")
    case.finish()


def params(case):
    case.start()
    random_traffic(case, 2600, rows=3, write_share=0.5, gap_share=0.15)

    # New timings, watermarks and out-of-range values that clamp
    new = dict(t_rcd=20, t_rp=18, t_ras=33, t_rc=51, t_rtp=9, t_wr=40, t_ccd_l=6,
               t_ccd_l_wr=20, t_ccd_s=0, t_rrd_l=7, t_rrd_s=3, t_faw=16, t_wtr_l=22,
               t_wtr_s=17, t_rtw=5, t_rfc=200, t_refi=1500, t_rddata_en=10,
               t_phy_wrlat=8, raaimt=40, raammt=20, wm_high=8, wm_low=9, t_throttle=1)
    case.ring_write(ring_vector(new))
    case.run_until(lambda: not case.ring_busy(), 6000, "program")
    case.run(700)
    applied = {name: case.params[name] for name in DEFAULTS}
    require(applied == clamp(dict(DEFAULTS, **new)), case, "clamped parameters not applied")

    # Read offsets 2 to 16 and write offsets 31 to 17, then 0 and 1
    # The second setting drops t_refi to 1, which clamps to 2. The timers reload with the
    # first setting's long interval before that apply, and the next apply restores it
    # before the interval ends, so no timer ever reloads with the clamped value.
    stop_traffic(case)
    settings = [dict(t_refi=8191, t_rddata_en=value, t_phy_wrlat=33 - value)
                for value in range(2, 17)]
    settings[1]["t_refi"] = 1
    # Zero clamps to one
    settings.append(dict(t_refi=8191, t_rddata_en=0, t_phy_wrlat=1))
    settings.append(dict(t_refi=8191, t_rddata_en=2, t_phy_wrlat=0))
    data_enable_sweep(case, settings)
    require(refresh_spacing(case) > 1000, case, "refresh storm after the t_refi drop")
    require(fault_free(case), case, "fault pair raised")
    case.finish()


# ----------------------------------------------------------------------------
# Stored payload upsets
# ----------------------------------------------------------------------------

UPSET_RUNS = ("random",)
UPSET_MARGIN = 2
CODE_BITS = 46
WORD_BITS = 39
QUEUE_MACROS = ("read", "write")
PAYLOAD_FIELDS = {
    "column":   (0, 11),
    "tid":      (11, 48),
    "deadline": (59, 41),
    "wbptr":    (100, 16),
}

# Double upsets as (queue, word, stored bits)
DOUBLE_UPSETS = (
    (0, 0, (3, 9)),     # column C3 and C9
    (0, 1, (9, 30)),    # tid bit 37 and deadline bit 10
    (0, 2, (22, 45)),   # wbptr bit 0 and the parity bit
    (1, 0, (5, 41)),    # column C5 and check bit c2
)


def macro_instance(side, queue, word):
    return "u_sched_%s.u_payload.u_sram_%s%d.u_macro" % (side, QUEUE_MACROS[queue], word)


def payload_upsets(case):
    # Every bit of every payload macro of both schedulers flips once, each in its own stored
    # payload, spread over the run and at least UPSET_MARGIN cycles from the payload's write
    # and read. One upset per payload keeps every word correctable. A and B take alternate
    # payloads, so an instance that fails to correct also differs from the other one.
    rng = random.Random(case.seed)
    slots = 3 * CODE_BITS
    upsets = {}
    for offset, side in enumerate(("a", "b")):
        for queue in (0, 1):
            stored = [(written, read, index) for owner, kind, index, written, read in case.stored
                      if owner == side and kind == queue and read - written >= 2 * UPSET_MARGIN]
            require(len(stored) >= 2 * slots, case, "%d payloads to upset in %s" % (
                len(stored), macro_instance(side, queue, 0)))
            for slot in range(slots):
                word, position = divmod(slot, CODE_BITS)
                written, read, index = stored[(2 * slot + offset) * len(stored) // (2 * slots)]
                cycle = rng.randint(written + UPSET_MARGIN, read - UPSET_MARGIN)
                upsets.setdefault(cycle, []).append((side, queue, word, index, position))
    return upsets


def double_upsets(case, upsets):
    # Each double upset goes into a payload that no single upset touches, and into both
    # copies of it, B's two cycles after A's, so the schedulers stay alike and the fault
    # pair stays low. Its issue event must carry poison 0 before the upset.
    touched = {(side, queue, index, cycle)
               for cycle, listed in upsets.items() for side, queue, _, index, _ in listed}
    stored = set(case.stored)
    doubles = []
    for number, (queue, word, positions) in enumerate(DOUBLE_UPSETS):
        kind = ("RD", "WR")[queue]
        candidates = sorted((written, read, index)
                            for owner, entry_queue, index, written, read in case.stored
                            if owner == "a" and entry_queue == queue
                            and read - written >= 2 * UPSET_MARGIN
                            and ("b", queue, index, written + 2, read + 2) in stored)
        start = (number + 1) * len(candidates) // (len(DOUBLE_UPSETS) + 1)
        for written, read, index in candidates[start:]:
            clear = not any((side, queue, index, cycle) in touched
                            for side, first in (("a", written), ("b", written + 2))
                            for cycle in range(first, first + read - written + 1))
            command = decode_command(case.core_exp[read + 3]["a_cs"],
                                     case.core_exp[read + 3]["a_address"])
            event = case.core_exp[read + 5]
            if clear and command and command[0] == kind and event["issue_valid"] and \
                    event["issue_write"] == queue and not event["issue_poison"]:
                break
        else:
            raise RuntimeError("%s: no payload for the double upset in %s" % (
                case.name, macro_instance("a", queue, word)))
        cycle = (written + read) // 2
        for side, delay in (("a", 0), ("b", 2)):
            for position in positions:
                upsets.setdefault(cycle + delay, []).append((side, queue, word, index, position))
        doubles.append((queue, word, positions, read))
    return doubles


def poisoned_trace(clean, doubles):
    # The clean trace with each double upset's command and issue event as read, poisoned
    trace = list(clean.core_exp)
    for queue, word, positions, read in doubles:
        flips = sum(1 << (WORD_BITS * word + position) for position in positions
                    if position < WORD_BITS)
        fields = {name: flips >> lsb & ((1 << width) - 1)
                  for name, (lsb, width) in PAYLOAD_FIELDS.items()}
        column = fields["column"]
        if queue == 0:
            address = (column >> 2 & 0x1FF) << 14
        else:
            address = (column >> 3 & 0xFF) << 15

        line = dict(trace[read + 3])
        line["a_address"] ^= address
        trace[read + 3] = line

        line = dict(trace[read + 5])
        line["b_address"] ^= address
        for name in ("tid", "deadline", "wbptr"):
            line["issue_" + name] ^= fields[name]
        line["issue_poison"] = 1
        trace[read + 5] = line
    return trace


def upset_case(clean, scenario):
    # The scenario again with the upsets in the model. A single upset is corrected, so it
    # leaves the trace as it was. A double upset changes only its own command and issue event.
    case = Case(clean.name, clean.seed)
    case.upsets = payload_upsets(clean)
    case.doubles = double_upsets(clean, case.upsets)
    scenario(case)
    for queue, word, _, read in case.doubles:
        require(case.core_exp[read + 5]["issue_poison"] == 1, case,
                "no poison for the double upset in %s" % macro_instance("b", queue, word))
    require(case.core_exp == poisoned_trace(clean, case.doubles), case,
            "the trace with upsets is not the clean one with the double upsets' events as read")
    require(case.ring_exp == clean.ring_exp, case, "an upset changes the ring trace")
    require(fault_free(case), case, "an upset raises the fault pair")
    return case


def log_state(case):
    model = case.model
    return model.log_valid | model.log_cause << 1 | model.log_cycle << 7


def log_field(word):
    return word >> LOG_VALID_BIT & ((1 << (RING_BITS - LOG_VALID_BIT)) - 1)


def log_error(case, bank):
    # A request with two flipped bits is discarded and logged (cause 2)
    case.offer(case.read(bank, 0x100 * bank).flipped(3, 77))
    case.run_until(lambda: not case.pending(), 500, "uncorrectable beat")
    case.run(150)
    require(case.outputs[-1]["fault_flag"] == 1, case, "fault pair not raised")
    state = log_state(case)
    require(state & 1 and state >> 1 & 0x3F == CAUSE_REQUEST_UNCORRECTABLE, case,
            "log %x after the uncorrectable beat" % state)
    return state


def log_read_at(case, what, logged, update_edge):
    # The read must be one state of the log: the cleared log or the whole
    # previous one, never log_valid 1 with other causes or cycle.
    case.run_until(lambda: not case.ring_busy(), 6000, what)
    log = log_field(case.readback(update_edge))
    case.note("%s: log_valid %d cause %02x cycle %d (logged: cause %02x cycle %d)" % (
        what, log & 1, log >> 1 & 0x3F, log >> 7, logged >> 1 & 0x3F, logged >> 7))
    require(log in (0, logged), case, "%s is not one state of the log" % what)
    return log


def log_power_up(case):
    # Reset and start as in Case.start, with a read whose update is at the
    # first ring edge that takes an update after power-up: the ring's copy
    # must already be the cleared log, not unknown.
    case.core_rst_n = 0
    case.ring_actions.extend([("reset", 0)] * 4)
    case.ring_update()
    case.ring_write(ring_vector(), update=False)
    case.run(4 * 18)
    case.core_rst_n = 1
    case.run_until(lambda: len(case.update_edges()) >= 1, 200, "power-up read update")
    case.note("power-up read: update at ring edge %d" % case.update_edges()[0])
    log_read_at(case, "power-up read", 0, case.update_edges()[0])
    case.run_until(case.ready, 2000, "req_ready after reset")
    case.run_until(case.management_done, 4000, "RFMab after reset")
    case.run(case.model.params_a()["t_rfc"] + 8)


def log_reads(case):
    # Reads of the log at the edges where its copy toward the ring matters
    # (specification 5.5), after the run's own traffic

    # Read at the first ring edge after a log_clear apply: the update that
    # clears is followed by an update at the next ring edge and a shift-out.
    logged = log_error(case, 6)
    updates = len(case.update_edges())
    case.ring_write(ring_vector(control=FAULT_CLEAR | LOG_CLEAR))
    case.ring_update()
    case.ring_write(ring_vector(), update=False)
    case.run_until(lambda: len(case.update_edges()) >= updates + 2, 6000,
                   "clear and read updates")
    edges = case.update_edges()
    require(edges[-1] == edges[-2] + 1, case, "the read update does not follow the clear")
    log_read_at(case, "read after the clear", logged, edges[-1])
    require(log_state(case) == 0, case, "log not cleared")

    # Read at an edge at which the ring takes a held copy that differs from
    # its snapshot: the update reads the held copy.
    case.offer(case.read(4, 0x400).flipped(3, 77))
    ring = case.model.ring
    case.run_until(lambda: case.cycle % 18 == 9 and ring.ready == 1
                   and ring.log_request_sync2 != ring.log_acknowledge
                   and case.model.log_held != ring.log_snapshot, 2000, "take of a new copy")
    case.ring_update()
    case.ring_write(ring_vector(), update=False)
    case.run(18)
    logged = case.model.ring.log_snapshot
    require(logged & 1 and logged >> 1 & 0x3F == CAUSE_REQUEST_UNCORRECTABLE, case,
            "copy %x taken at the read update" % logged)
    read = log_read_at(case, "read at a take edge", logged, case.update_edges()[-1])
    require(read == logged, case, "the read at the take edge does not return the new copy")
    case.run(150)
    require(case.outputs[-1]["fault_flag"] == 1, case, "fault pair not raised")

    # Reads at the first and the second ring edge after the core logic enters
    # reset, each with an error logged before the reset
    for offset in (0, 1):
        settle(case, 2000, "traffic before the error")
        logged = log_error(case, 9 + offset)
        updates = len(case.update_edges())
        case.core_rst_n = 0
        case.run_until(lambda: case.model.delay == 0, 10, "core logic in reset")
        entered = case.cycle
        case.ring_wait(offset)
        case.ring_update()
        case.ring_write(ring_vector(), update=False)
        case.run(18 * (offset + 2))
        edges = case.update_edges()
        require(len(edges) == updates + 1, case, "no update during the reset")
        first = -(-(entered - 9) // 18)
        require(edges[-1] == first + offset, case, "update at ring edge %d, not %d" % (
            edges[-1], first + offset))
        case.core_rst_n = 1
        case.run(6)
        case.run_until(case.ready, 2000, "req_ready after reset")
        log_read_at(case, "read at ring edge %d after the reset" % (offset + 1), logged,
                    edges[-1])

    ring_reset_read(case)
    case.finish()


def hidden_take(case, wait):
    # From the cycle at which the log changes: a one-edge ring reset issued
    # WAIT ring edges later, then an update at the first ready ring edge and a
    # shift-out. Returns the update's capture and the one that a ring taking
    # the held copy also while ring_ready is 0 would make.
    ring = case.model.ring
    case.run_until(lambda: case.cycle % 18 == 9, 18, "ring edge")
    case.run(18 * wait)
    case.ring_reset(1)
    ungated = ring.log_snapshot
    in_reset = False
    for _ in range(18 * 12):
        if case.cycle % 18 == 9:
            held = case.model.log_held
            pending = ring.log_request_sync2 != ring.log_acknowledge
            if ring.ready == 0 and not in_reset:
                in_reset = True
                if pending:
                    ungated = held
                case.step()
                require(not case.ring_actions, case, "ring reset longer than one edge")
                case.ring_update()
                case.ring_write(ring_vector(), update=False)
                continue
            if in_reset:
                require(ring.ready == 1, case, "ring reset longer than one edge")
                capture = held if pending else ring.log_snapshot
                capture_ungated = held if pending else ungated
                case.step()
                ring_inputs, taken, _ = case.ring_readback[-1]
                require(taken and ring_inputs["update"], case,
                        "no update at the first ready edge after the ring reset")
                return capture, capture_ungated
            if pending:
                ungated = held
        case.step()
    raise RuntimeError("%s: ring reset not seen" % case.name)


def ring_reset_read(case):
    # Reads of the log after ring resets (specification 5.5).

    # A one-edge ring reset on an edge at which the ring would take a new held
    # copy: the ring takes nothing while ring_ready is 0, so the update at the
    # first ready edge reads the snapshot taken before the reset, one whole
    # state of the log. The reset is placed where a take during the reset
    # would make the read differ.
    settle(case, 2000, "traffic before the error")
    case.offer(case.read(11, 0xB00).flipped(3, 77))
    case.run_until(lambda: case.model.log_valid == 1, 500, "error logged")
    for wait in range(8):
        trial = copy.deepcopy(case)
        found = hidden_take(trial, wait)
        if found[0] != found[1]:
            break
    else:
        require(False, case, "no ring reset hides a take of the new copy")
    updates = len(case.update_edges())
    capture, ungated = hidden_take(case, wait)
    require(len(case.update_edges()) == updates + 1, case, "no update after the ring reset")
    case.note("ring reset %d ring edges after the error: the update reads %x, a take during "
              "the reset would give %x" % (wait, capture, ungated))
    read = log_read_at(case, "read at the first ready ring edge after a ring reset", capture,
                       case.update_edges()[-1])
    require(read == capture, case, "the read after the ring reset is not the snapshot")

    # A ring reset of 20 ring cycles with an error logged during it: the
    # updates at the first three ready edges read the held copy that the core
    # side kept through the reset, from the fourth on the log with the error.
    for ready_edge, fresh in ((3, True), (0, False)):
        case.core_reset(2)
        settle(case, 2000, "traffic before the ring reset")
        before = log_state(case)
        require(before == 0, case, "log %x not cleared by the core reset" % before)
        case.run_until(lambda: case.cycle % 18 == 9, 18, "ring edge")
        case.ring_reset(20)
        ring = case.model.ring
        case.run_until(lambda: ring.ready == 0, 18 * 4, "ring in reset")
        logged = log_error(case, 12)
        case.run_until(lambda: case.cycle % 18 == 9 and ring.ready == 1, 18 * 24, "ring ready")
        first = len(case.ring_readback)
        case.run(18 * ready_edge)
        updates = len(case.update_edges())
        case.ring_update()
        case.ring_write(ring_vector(), update=False)
        case.run(18)
        edges = case.update_edges()
        require(len(edges) == updates + 1 and edges[-1] == first + ready_edge, case,
                "no update at ready edge %d" % (ready_edge + 1))
        read = log_read_at(case, "read at ready edge %d after a ring reset of 20 ring cycles"
                           % (ready_edge + 1), logged, edges[-1])
        require(read == (logged if fresh else before), case,
                "read at ready edge %d after the ring reset" % (ready_edge + 1))


SCENARIOS = [
    ("workload", workload),
    ("random", random_run),
    ("drain", drain),
    ("refresh", refresh),
    ("ecc", ecc),
    ("fullq", fullq),
    ("alloc", alloc),
    ("core_reset", core_reset),
    ("ring_reset", ring_reset),
    ("reset_edges", reset_edges),
    ("selftest", selftest),
    ("params", params),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    for seed, (name, scenario) in enumerate(SCENARIOS, 1):
        if arguments.runs and name not in arguments.runs:
            continue
        case = Case(name, seed)
        scenario(case)
        if name in UPSET_RUNS:
            case = upset_case(case, scenario)
        case.save(os.path.join(arguments.out, name))
        print("%-12s %6d core cycles %5d beats" % (name, case.cycle, len(case.accepted)))
        if case.upsets:
            print("%-12s %6d payload upsets, %d double" % (
                name, sum(map(len, case.upsets.values())), len(case.doubles)))
            for queue, word, positions, read in case.doubles:
                print("%-12s %s word %d bits %d and %d, poisoned %s in cycle %d" % (
                    name, QUEUE_MACROS[queue], word, positions[0], positions[1],
                    ("RD", "WR")[queue], read + 5))


if __name__ == "__main__":
    main()
