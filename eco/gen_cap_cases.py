#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cap_cases.py      Revision 2 testbench cases from the reference model
# ----------------------------------------------------------------------------

import argparse
import copy
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases as base  # noqa: E402
from model.sched_pair_model import RING_PERIOD, RING_PHASE, SchedPairModel  # noqa: E402
from model.scheduler import ACT, PRE, RD, READ, REFAB, RFMAB, WRITE  # noqa: E402
from model.secded import payload_decode  # noqa: E402

GENERATOR = "eco/gen_cap_cases.py"
CASES = os.path.join(ROOT, "tests", "cases")
LIMIT_LSB = 154
PARAM_MASK = (1 << LIMIT_LSB) - 1
WAIT_MAX = 63
PERIOD_NS = 1.111
TID_MASK = (1 << 48) - 1

# Reads that become the oldest within this many cycles of the run's end are not judged
END_MARGIN = 200


require = base.require


def image(limit, params=None, control=0):
    return base.ring_vector(params, control) | limit << LIMIT_LSB


def service_time(params):
    # X of the specification's wait bound, from the clamped parameters
    m_pre = max(params.t_ras, params.t_rtp, params.t_wr)
    m_act = max(params.t_rc, params.t_rrd_l, params.t_rrd_s, params.t_faw)
    m_rd = max(params.t_ccd_l, params.t_wtr_l, params.t_ccd_s, params.t_wtr_s, params.t_throttle)
    reopen = max(max(m_pre, 3) + max(params.t_rp, 3), m_act)
    return max(reopen + max(params.t_rcd, 3), m_rd)


# ----------------------------------------------------------------------------
# Trace of scheduler A: the oldest read, its wait and the bound's terms
# ----------------------------------------------------------------------------

class Read:
    def __init__(self, tid, bank, row, epoch):
        self.tid = tid
        self.bank = bank
        self.row = row
        self.epoch = epoch
        self.allocated = None
        self.oldest = None
        self.starved = None
        self.granted = None
        self.precharges = []
        self.activates = []
        self.bypass = []
        self.lost = False


class Monitor:
    def __init__(self, model):
        self.model = model
        self.reads = {}
        self.order = []
        self.epoch = 0
        self.active = []
        self.limit = []
        self.mode = []
        self.occupancy = []
        self.params = []
        self.grants = []
        self.last_apply = []
        self.last_write = []
        self.last_refresh = []
        self.errors = []
        self.apply_cycles = []
        self.refresh_cycles = []
        self.apply_seen = None
        self.write_seen = None
        self.refresh_seen = None
        self.refresh_rfc = 0
        self.by_tid = {}
        self.starved_grants = {}

    def read_of(self, index):
        # Reads are told apart by allocation, because a beat can be taken twice when the
        # stimulus is replayed on the base revision
        a = self.model.a
        key = (self.epoch, a.entry_age[READ][index])
        read = self.reads.get(key)
        if read is None:
            payload = 0
            for number, word in enumerate(a.entry_payload[READ][index]):
                payload |= payload_decode(word)[0] << (39 * number)
            read = Read(payload >> 11 & TID_MASK, a.entry_bank[READ][index],
                        a.entry_row[READ][index], self.epoch)
            self.reads[key] = read
            self.by_tid.setdefault(read.tid, read)
            self.order.append(read)
        return read

    def before(self, k):
        model = self.model
        a = model.a
        active = a.known and model.delay == 1
        self.active.append(active)
        self.state = None
        if not active:
            # Core reset loses every read in the queue
            if model.delay == 0:
                for read in self.order:
                    if read.granted is None:
                        read.lost = True
                self.epoch += 1
            self.limit.append(a.limit)
            self.mode.append(READ)
            self.occupancy.append((0, 0))
            self.params.append(a.params)
            self.grants.append(None)
            self.close(k)
            return
        for index in a.members[READ]:
            read = self.read_of(index)
            if read.allocated is None:
                read.allocated = k
        oldest = a.oldest_read()
        if oldest is not None:
            read = self.read_of(oldest)
            if read.oldest is None:
                read.oldest = k
            expected = min(k - read.oldest, WAIT_MAX)
            if a.cap and a.wait != expected:
                self.errors.append("cycle %d: wait %d of the oldest read, %d cycles as the "
                                   "oldest" % (k, a.wait, k - read.oldest))
            if a.starved() and read.starved is None:
                read.starved = k
        if k - 2 in self.starved_grants:
            self.starved_grants[k - 2] = self.ready_follower(k)
        self.state = (a.params, a.limit, oldest)
        self.limit.append(a.limit)
        self.mode.append(a.mode)
        self.occupancy.append(a.occupancy())
        self.params.append(a.params)
        if a.mode == WRITE:
            self.write_seen = k
        self.applying = model.apply

    def after(self, k):
        a = self.model.a
        if self.state is None:
            return
        params, limit, oldest = self.state
        grant = a.grant_q
        self.grants.append(grant)
        if self.applying:
            self.apply_cycles.append(k)
            if (a.params, a.limit) != (params, limit):
                self.apply_seen = k
        if grant is not None:
            kind, bank, queue, index, _ = grant
            if kind in (REFAB, RFMAB):
                self.refresh_seen = k
                self.refresh_rfc = a.params.t_rfc
                self.refresh_cycles.append((k, kind))
            elif queue == READ and kind in (RD, PRE, ACT):
                read = self.read_of(index)
                if kind == RD:
                    read.granted = k
                    if read.starved is not None and index == oldest:
                        self.starved_grants[k] = None
                elif kind == ACT:
                    read.activates.append(k)
                else:
                    read.precharges.append(k)
                    younger = [i for i in a.members[READ]
                               if i != index and a.entry_bank[READ][i] == bank
                               and a.entry_hit[READ][i]]
                    if younger:
                        read.bypass.append(k)
        self.close(k)

    def ready_follower(self, k):
        # A read whose RD the pick of cycle k may grant two cycles after a starved RD: a hit
        # in another bank group, valid in cycle k-1, with its timers run out by cycle k
        a = self.model.a
        if a.mode != READ or a.pending or max(a.raa) >= a.params.raaimt:
            return None
        starved_bank = self.grants[k - 2][1]
        for index in sorted(a.members[READ]):
            bank = a.entry_bank[READ][index]
            read = self.read_of(index)
            if read.allocated is None or read.allocated >= k or not a.entry_hit[READ][index]:
                continue
            if bank >> 2 == starved_bank >> 2:
                continue
            if max(a.bank_col[bank], a.group_rd[bank >> 2], a.rank_rd) <= k:
                return read.tid
        return None

    def close(self, k):
        self.last_apply.append(self.apply_seen)
        self.last_write.append(self.write_seen)
        self.last_refresh.append((self.refresh_seen, self.refresh_rfc))
        if len(self.grants) < len(self.active):
            self.grants.append(None)

    # ------------------------------------------------------------------
    # Wait bound of each read that became the oldest
    # ------------------------------------------------------------------

    def bound(self, read, limits=None, at=None):
        t = read.granted if at is None else at
        limit = (limits or self.limit)[t]
        if limit == 0:
            return None
        terms = {"s + L": read.oldest + limit}
        apply = self.last_apply[t - 1]
        if apply is not None:
            terms["P + 1"] = apply + 1
        write = self.last_write[t - 1]
        if write is not None:
            terms["d + 1"] = write + 1
        refresh, rfc = self.last_refresh[t - 1]
        if refresh is not None:
            terms["r + t_rfc"] = refresh + rfc
        start = max(terms.values())
        term = [name for name, value in terms.items() if value == start][0]
        return start + service_time(self.params[t]), term

    def judged(self, end, limits=None):
        # Every read that became the oldest, with its limit, wait and bound. A read still
        # waiting at the end is judged as if granted in the last cycle.
        results = []
        for read in self.order:
            if read.oldest is None or read.lost:
                continue
            last = read.granted
            if last is None:
                last = end - 1
                if read.oldest >= end - END_MARGIN:
                    continue
            limit = (limits or self.limit)[last]
            bound = self.bound(read, limits, last)
            wait = last - read.oldest
            results.append((read, limit, wait, bound))
            if bound is not None and last > bound[0] or read.granted is None:
                self.errors.append("read %x oldest from cycle %d %s in cycle %d, bound %s" % (
                    read.tid, read.oldest, "waiting" if read.granted is None else "granted",
                    last, bound and "%d (%s)" % bound))
        return results


# ----------------------------------------------------------------------------
# Case with the cap switched on
# ----------------------------------------------------------------------------

class CapCase(base.Case):
    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.model = SchedPairModel(read_depth=base.READ_DEPTH, starvation_cap=True)
        self.monitor = Monitor(self.model)
        self.base_windows = []
        self.episodes = []

    def step(self):
        k = self.cycle
        self.monitor.before(k)
        super().step()
        self.monitor.after(k)

        # params.txt carries the limit in force in ring field 24's place
        limit = self.model.a.limit
        cycle, vector = self.param_lines[-1]
        if cycle == k + 1 or vector >> LIMIT_LSB != limit:
            line = (k + 1, vector & PARAM_MASK | limit << LIMIT_LSB)
            if cycle == k + 1:
                self.param_lines[-1] = line
            else:
                self.param_lines.append(line)

    def program(self, limit, params=None, control=0):
        vector = image(limit, params, control)
        applies = len(self.monitor.apply_cycles)
        self.ring_write(vector)
        self.run_until(lambda: not self.ring_busy(), 6000, "limit %d program" % limit)
        require(self.model.ring.update_params == vector & (PARAM_MASK | 0x3F << LIMIT_LSB), self,
                "ring update stages differ from the image of limit %d" % limit)
        self.run_until(lambda: len(self.monitor.apply_cycles) > applies, 60,
                       "apply of limit %d" % limit)
        self.run(3)
        require(self.model.a.limit == limit and self.model.b.limit == limit, self,
                "limit %d not in both schedulers" % limit)

    def save(self, folder):
        # episodes.txt places the directed faults of the fault-injection testbench
        super().save(folder)
        if not self.episodes:
            return
        with open(os.path.join(folder, "episodes.txt"), "w") as handle:
            handle.write("# generated by %s, run %s, seed %d; do not edit\n" % (
                GENERATOR, self.name, self.seed))
            handle.write("# episode limit start oldest starved granted entries, cycles of A\n")
            for name, limit, start, oldest, starved, granted, entries in self.episodes:
                handle.write("%s %d %d %d %s %d %s\n" % (
                    name, limit, start, oldest, "-" if starved is None else starved, granted,
                    ",".join(str(entry) for entry in entries)))

    def quiet(self, length):
        # Run on to the end of the next REFab's tRFC when the next tick would come within length
        tick = base.next_tick(self)
        if tick < self.cycle + length:
            self.run_until(lambda: self.last_command("REFAB"), tick - self.cycle + 400,
                           "refresh before a quiet stretch")
            self.run(self.params["t_rfc"] + 10)


# ----------------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------------

HIT_BANK = 0
HIT_ROW = 0x0A0
MISS_ROW = 0x0B0
SIDE_BANK = 4
SIDE_ROW = 0x4C0


def hit_stream(case, hits):
    # A read of the hit row opens the bank, the row-miss read follows, and row hits of its
    # bank and of a bank in the next group keep coming behind it
    case.offer(case.read(HIT_BANK, HIT_ROW), case.read(SIDE_BANK, SIDE_ROW))
    miss = case.read(HIT_BANK, MISS_ROW)
    case.offer(miss)
    for _ in range(hits):
        case.offer(case.read(HIT_BANK, HIT_ROW), case.read(SIDE_BANK, SIDE_ROW))
    return miss


# ----------------------------------------------------------------------------
# Replay of the written stimulus
# ----------------------------------------------------------------------------

def replay(case, starvation_cap):
    model = SchedPairModel(read_depth=base.READ_DEPTH, starvation_cap=starvation_cap)
    monitor = Monitor(model)
    outputs = []
    ring = []
    for k, (rst_n, throttle, valid, ecc, data, _) in enumerate(case.core_stim):
        outputs.append(model.core_outputs())
        ring_edge = k % RING_PERIOD == RING_PHASE
        if ring_edge:
            model.set_ring_inputs(case.ring_stim[k // RING_PERIOD])
        monitor.before(k)
        model.step(dict(rst_n=rst_n, throttle=throttle, valid=valid, ecc=ecc, data=data))
        monitor.after(k)
        if ring_edge:
            ring.append(model.ring_outputs())
    return outputs, ring, monitor


# ----------------------------------------------------------------------------
# Checks of the situation that a run must reach
# ----------------------------------------------------------------------------

def read_record(case, beat):
    return case.monitor.by_tid[base.transaction(beat)]


def starved_read(case, read, what):
    # The read starved, and its RD came within the bound of its own trace
    require(read.starved is not None and read.granted is not None, case,
            "%s: read %x never starved or never granted" % (what, read.tid))
    bound, term = case.monitor.bound(read)
    require(read.granted <= bound, case, "%s: read %x granted in cycle %d, bound %d" % (
        what, read.tid, read.granted, bound))
    case.note("%s: read oldest in cycle %d, starved in %d, RD granted in %d, wait %d, "
              "bound %d from %s" % (what, read.oldest, read.starved, read.granted,
                                    read.granted - read.oldest, bound - read.oldest, term))
    return read


def behind_hits(case, read, what):
    # Row hits of its bank passed it, and its PRE went past a younger row hit of that bank
    monitor = case.monitor
    passed = [k for k in range(read.allocated, read.precharges[0] if read.precharges else
                               read.granted)
              if monitor.grants[k] and monitor.grants[k][0] == RD and
              monitor.grants[k][1] == read.bank]
    require(passed and read.bypass, case, "%s: %d row hits passed, PRE past a hit in %s" % (
        what, len(passed), read.bypass))
    return len(passed)


def followers(case, first, last, what):
    # After a starved RD, a ready RD two cycles later
    monitor = case.monitor
    ready = [t for t, tid in monitor.starved_grants.items()
             if first <= t < last and tid is not None]
    late = [t for t in ready if not (monitor.grants[t + 2] and monitor.grants[t + 2][0] == RD)]
    require(ready and not late, case, "%s: %d starved RDs with a ready follower, late after %s"
            % (what, len(ready), late[:4]))
    return len(ready)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def cap_hit_stream(case):
    case.start()
    for limit in (1, 2, 32):
        case.program(limit)
        case.quiet(1500)
        start = case.cycle
        miss = hit_stream(case, 120)
        base.settle(case, 3000, "hit stream at limit %d" % limit)
        what = "limit %d" % limit
        read = starved_read(case, read_record(case, miss), what)
        passed = behind_hits(case, read, what)
        followed = followers(case, start, case.cycle, what)
        case.note("%s: %d row hits of its bank passed it, %d starved RDs each followed by a "
                  "RD two cycles later" % (what, passed, followed))
    case.finish()
    return case


def cap_limit_63(case):
    case.start()
    case.program(WAIT_MAX)
    case.quiet(1500)
    miss = hit_stream(case, 150)
    base.settle(case, 3000, "hit stream at limit 63")
    read = starved_read(case, read_record(case, miss), "limit 63")
    behind_hits(case, read, "limit 63")
    require(read.starved - read.oldest == WAIT_MAX, case, "starved in its %dth cycle as the "
            "oldest" % (read.starved - read.oldest + 1))
    longest = WAIT_MAX + service_time(case.monitor.params[read.granted])
    require(read.granted - read.oldest <= longest, case, "wait over %d cycles" % longest)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Limit changes
# ----------------------------------------------------------------------------

def aligned(case, episode, condition, what, offsets=range(36)):
    # The episode's traffic slides against a fixed apply cycle until the condition holds
    for offset in offsets:
        trial = copy.deepcopy(case)
        read, apply = episode(trial, offset)
        if read.granted is not None and condition(trial, read, apply):
            trial.note("%s: apply in cycle %d with the traffic %d cycles later" % (
                what, apply, offset))
            return trial, read, apply
    raise RuntimeError("%s: %s not reached at any offset" % (case.name, what))


def limit_episode(delay, limit):
    # A row-miss read behind row hits, and an update of the shifted image `delay` cycles
    # after the episode starts
    def episode(case, offset):
        start = case.cycle
        case.gap(offset + 1)
        miss = hit_stream(case, 150)
        case.run_to(start + delay)
        case.ring_update()
        case.run_until(lambda: case.model.a.limit == limit, 40, "apply of limit %d" % limit)
        base.settle(case, 4000, "episode at limit %d" % limit)
        applies = [cycle for cycle in case.monitor.apply_cycles if cycle > start]
        return read_record(case, miss), applies[0]
    return episode


def hits_between(case, read, first):
    # Row hits of the read's bank granted from cycle first until the read's PRE
    last = read.precharges[0] if read.precharges else read.granted
    return [k for k in range(first, last) if case.monitor.grants[k]
            and case.monitor.grants[k][0] == RD and case.monitor.grants[k][1] == read.bank]


def cap_limit_update(case):
    case.start()
    steps = [
        # Set: the read has waited past 63 cycles with the cap off
        ("set 0 to 40", 40, 200, lambda case, read, p: read.oldest + WAIT_MAX < p
         and read.starved == p + 1),
        # Raise: starved at 40, and row hits of its bank pass it again after the apply
        ("raise 40 to 63", 63, 70, lambda case, read, p: read.starved is not None
         and read.starved <= p < read.oldest + 60 and hits_between(case, read, p + 1)),
        # Lower: waiting for more than 10 cycles and fewer than 63
        ("lower 63 to 10", 10, 80, lambda case, read, p: read.oldest + 10 < p < read.oldest + 50
         and read.starved == p + 1),
        # Clear in the cycle of the starved read's PRE grant
        ("clear 10 to 0", 0, 40, lambda case, read, p: read.starved is not None
         and p in read.precharges),
    ]
    for what, limit, delay, condition in steps:
        case.ring_write(image(limit), update=False)
        case.run_until(lambda: not case.ring_busy(), 6000, "image of limit %d" % limit)
        case.quiet(1500)
        case, read, apply = aligned(case, limit_episode(delay, limit), condition, what)
        if limit:
            bound, term = case.monitor.bound(read)
            require(term == "P + 1" or limit == 63, case, "%s: bound from %s" % (what, term))
            case.note("%s: read oldest in cycle %d, RD granted in %d, wait %d, bound %d from %s"
                      % (what, read.oldest, read.granted, read.granted - read.oldest,
                         bound - read.oldest, term))
        else:
            case.note("%s: read oldest in cycle %d, starved in %d, PRE in %s, RD granted in %d"
                      % (what, read.oldest, read.starved, read.precharges, read.granted))
    require(base.fault_free(case), case, "fault pair raised")
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def pending_starved(case, beat):
    read = case.monitor.by_tid.get(base.transaction(beat))
    return read is not None and read.starved is not None and read.granted is None \
        and read.starved + 4 < case.cycle


def cap_core_reset(case):
    limit = 16
    case.start()
    case.program(limit)

    # Core reset with a starved read pending
    case.quiet(1500)
    lost = hit_stream(case, 150)
    case.run_until(lambda: pending_starved(case, lost), 600, "starved read before the reset")
    base.stop_traffic(case)
    case.current = None
    reset = case.cycle

    # A read to a closed bank offered from the reset on, so that it is taken in the first
    # cycle with req_ready 1, and reads to other groups behind it
    first = case.read(1, 0x111)
    case.offer(first)
    for bank in (8, 12, 16, 20, 24, 28):
        case.offer(case.read(bank, 0x100 + bank))
    case.core_reset(4)
    ready = case.cycle - 1
    require(read_record(case, lost).lost, case, "starved read survived the reset")
    require(base.accepted_at(case, first) == ready, case, "first read not taken in the first "
            "cycle with req_ready 1")
    require(case.monitor.limit[ready] == limit and case.model.b.limit == limit, case,
            "limit %d when req_ready rises" % case.monitor.limit[ready])
    case.note("core reset in cycle %d with a starved read pending, req_ready 1 in cycle %d "
              "with the limit at %d" % (reset, ready, case.monitor.limit[ready]))
    base.settle(case, 4000, "reads after the reset")

    # The first read starves in the refresh management after the reset and is served alone
    read = starved_read(case, read_record(case, first), "first read after the reset")
    activates = [k for k in range(read.starved, read.granted)
                 if case.monitor.grants[k] and case.monitor.grants[k][0] == ACT]
    require(len(activates) == 1, case, "ACTs of other reads granted before the starved RD")
    case.base_windows.append(("first read after the reset", activates[0] + 4, read.granted + 4))

    # Row hits after the reset with the programmed limit
    case.quiet(1500)
    miss = hit_stream(case, 150)
    base.settle(case, 3000, "hit stream after the reset")
    read = starved_read(case, read_record(case, miss), "after the reset")
    behind_hits(case, read, "after the reset")
    case.finish()
    return case


def ring_bits(case, first_edge):
    # ring_out at each taken shift edge from first_edge on
    bits = []
    for ring_inputs, taken, ring_out in case.ring_readback[first_edge:]:
        if taken and ring_inputs["shift"]:
            bits.append(ring_out["out"])
    return bits


def cap_ring_reset(case):
    limit = 24
    case.start()
    case.program(limit)

    # Ring reset with a starved read pending, and an image with field 24 at 0 shifted in from
    # the first edge with ring_ready 1, which reads field 24 back
    case.quiet(1500)
    miss = hit_stream(case, 150)
    case.run_until(lambda: pending_starved(case, miss), 600, "starved read before the reset")
    edge = len(case.ring_readback)
    case.ring_reset(2)
    # ring_ready falls two edges after ring_rst_n, so a shift given right after the reset
    # pulse would be taken and then lost as the logic enters reset
    case.ring_wait(3)
    case.ring_write(image(0), update=False)
    case.run(3 * 18)
    base.settle(case, 3000, "hit stream across the ring reset")
    starved_read(case, read_record(case, miss), "across the ring reset")
    require(case.model.a.limit == limit and case.model.b.limit == limit, case,
            "limit lost at the ring reset")

    # The schedulers keep the limit
    case.quiet(1500)
    miss = hit_stream(case, 150)
    base.settle(case, 3000, "hit stream after the ring reset")
    read = starved_read(case, read_record(case, miss), "after the ring reset")
    behind_hits(case, read, "after the ring reset")
    require(case.model.a.limit == limit, case, "limit lost after the ring reset")

    # The first shift after the reset is taken, and field 24 reads back 0
    case.run_until(lambda: not case.ring_busy(), 6000, "image with the limit at 0")
    require(case.model.ring.shift == image(0), case, "image with the limit at 0 not shifted in")
    seen = [out["ready"] if out else 0 for _, _, out in case.ring_readback]
    ready = next(index for index in range(edge + 1, len(seen))
                 if seen[index - 2] == 0 and seen[index - 1] == 1)
    first_input, first_taken, _ = case.ring_readback[ready]
    require(first_taken and first_input["shift"], case, "shift at the first edge with "
            "ring_ready 1 not taken")
    bits = ring_bits(case, edge)
    field = sum(bit << index for index, bit in enumerate(bits[LIMIT_LSB:LIMIT_LSB + 6]))
    require(len(bits) >= base.RING_BITS and field == 0, case, "field 24 reads back %d" % field)
    case.note("ring reset at ring edge %d, first shift taken at edge %d, field 24 read back "
              "as %d" % (edge, ready, field))

    # The update of that image turns the cap off
    case.ring_update()
    case.run_until(lambda: case.model.b.limit == 0, 60, "limit 0 applied")

    # Cap off: the row-miss read waits out the row hits
    case.quiet(1500)
    miss = hit_stream(case, 150)
    base.settle(case, 3000, "hit stream with the cap off")
    read = read_record(case, miss)
    longest = limit + service_time(case.monitor.params[read.granted])
    require(read.starved is None and read.granted - read.oldest > longest, case,
            "read capped with the limit at 0")
    case.note("cap off: read waited %d cycles as the oldest" % (read.granted - read.oldest))

    # The rewritten image turns the cap on again
    case.program(limit)
    case.quiet(1500)
    miss = hit_stream(case, 150)
    base.settle(case, 3000, "hit stream with the rewritten image")
    read = starved_read(case, read_record(case, miss), "rewritten image")
    behind_hits(case, read, "rewritten image")
    require(base.fault_free(case), case, "fault pair raised")
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Drains and refresh
# ----------------------------------------------------------------------------

def mode_rule(case, first, last):
    # Every mode change follows the watermark rules from the occupancy of its cycle
    monitor = case.monitor
    for k in range(first, last):
        if not (monitor.active[k] and monitor.active[k + 1]):
            continue
        reads, writes = monitor.occupancy[k]
        params = monitor.params[k]
        mode = monitor.mode[k]
        if mode == READ:
            after = WRITE if writes >= params.wm_high or (reads == 0 and writes > 0) else READ
        else:
            after = READ if writes == 0 or (writes <= params.wm_low and reads > 0) else WRITE
        require(monitor.mode[k + 1] == after, case, "mode in cycle %d against the watermark "
                "rules" % (k + 1))
        grant = monitor.grants[k + 1]
        require(not (mode == WRITE and grant and grant[0] == RD), case,
                "RD granted in cycle %d from write service" % (k + 1))


def drain_episode(case, offset):
    # Row hits offered slower than they are served, so that the writes enter while the
    # starved read waits; offset places the writes in the stream
    start = case.cycle
    miss = hit_stream(case, 0)
    for pair in range(40):
        if pair == offset // 6:
            case.gap(offset % 6 + 1)
            for _ in range(case.params["wm_high"]):
                case.offer(case.write(HIT_BANK, HIT_ROW))
        case.offer(case.read(HIT_BANK, HIT_ROW), case.read(SIDE_BANK, SIDE_ROW))
        case.gap(4)
    base.settle(case, 4000, "drain episode")
    return read_record(case, miss), start


def reopened(case, read):
    # Drain cycles in the read's wait in which its bank gets another row for a write
    monitor = case.monitor
    cycles = []
    for k in range(read.starved, read.granted):
        grant = monitor.grants[k]
        if grant and grant[0] == ACT and grant[1] == read.bank and grant[2] == WRITE:
            cycles.append(k)
    return cycles


def cap_drain(case):
    limit = 8
    case.start()
    case.program(limit)
    case.quiet(2500)
    for offset in range(90):
        trial = copy.deepcopy(case)
        read, start = drain_episode(trial, offset)
        if read.starved is None or read.granted is None:
            continue
        drains = reopened(trial, read)
        bound, term = trial.monitor.bound(read)
        own = [k for k in read.activates if k < (drains[0] if drains else 0)]
        if drains and own and term == "d + 1":
            break
    else:
        raise RuntimeError("%s: no drain reopens the starved read's bank" % case.name)
    case = trial
    mode_rule(case, start, case.cycle - 1)
    read = starved_read(case, read, "drain")
    case.note("drain: the read's own PRE in %s and ACT in %s, ACTs for writes to its bank in "
              "%s" % (read.precharges, read.activates, reopened(case, read)))
    case.finish()
    return case


def cap_refresh(case):
    limit = 16
    case.start()
    case.program(limit)

    # A starved read when the refresh tick comes
    for offset in range(0, 60, 4):
        trial = copy.deepcopy(case)
        tick = base.next_tick(trial)
        if tick - trial.cycle < 300:
            trial.run_until(lambda: trial.last_command("REFAB"), 1000, "refresh")
            trial.run(trial.params["t_rfc"] + 10)
            tick = base.next_tick(trial)
        trial.run_to(tick - 80 - limit + offset)
        miss = hit_stream(trial, 150)
        base.settle(trial, 4000, "hit stream across a refresh")
        read = read_record(trial, miss)
        if read.starved is not None and read.granted is not None:
            bound, term = trial.monitor.bound(read)
            if term == "r + t_rfc" and read.starved < trial.monitor.last_refresh[read.granted][0]:
                break
    else:
        raise RuntimeError("%s: no starved read across a REFab" % case.name)
    case = trial
    starved_read(case, read_record(case, miss), "across a REFab")

    # Refresh management: with raaimt at 2, the starved read's own ACT calls for an RFMab
    managed = dict(raaimt=2)
    case.ring_write(image(limit, managed))
    case.run_until(lambda: case.params["raaimt"] == 2, 6000, "raaimt program")
    base.settle(case, 3000, "traffic end")
    case.run_until(case.management_done, 4000, "RFMab run")
    case.run(case.params["t_rfc"] + 10)
    case.quiet(2000)
    miss = hit_stream(case, 150)
    base.settle(case, 6000, "hit stream across an RFMab")
    read = starved_read(case, read_record(case, miss), "across an RFMab")
    refresh = case.monitor.last_refresh[read.granted]
    kinds = [kind for cycle, kind in case.monitor.refresh_cycles
             if read.starved < cycle < read.granted]
    require(RFMAB in kinds and case.monitor.bound(read)[1] == "r + t_rfc", case,
            "no RFMab while the read was starved")
    case.note("RFMab in cycle %d while the read was starved" % refresh[0])
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------

WORKLOAD_BANKS = [0, 4, 9, 13, 18, 22, 27, 31]
MISS_BANKS = [0, 4, 9, 13]


def cap_workload(case):
    case.start()
    case.program(WAIT_MAX)

    # Row-hit reads over four bank groups, as the base workload, in a refresh-free window
    case.run_until(lambda: case.last_command("REFAB"), 4000, "refresh")
    case.run(case.params["t_rfc"] + 10)
    rows = {bank: 0x2000 + 0x111 * bank for bank in WORKLOAD_BANKS}
    for _ in range(1600):
        bank = case.rng.choice(WORKLOAD_BANKS)
        case.offer(case.read(bank, rows[bank]))
    window_start = case.cycle + 400
    window_end = base.next_tick(case) - 20
    case.run_to(window_start)
    case.window = True
    case.run_to(window_end)
    case.window = False
    window = case.commands("a", window_start, window_end)
    require(all(kind == "RD" for _, kind, _, _ in window), case, "window is not pure row hits")
    require(len({bank >> 2 for _, _, bank, _ in window}) >= 3, case, "window spans fewer "
            "than three bank groups")
    span = window[-1][0] - window[0][0]
    gbps = (len(window) - 1) * 64.0 / (span * PERIOD_NS)
    require(gbps >= 28.8, case, "window at %.3f GB/s" % gbps)
    case.note("row-hit window at limit 63: %d RDs in cycles %d to %d, %.3f GB/s" % (
        len(window), window[0][0], window[-1][0], gbps))
    base.stop_traffic(case)
    base.settle(case, 4000, "row-hit stream end")

    # Row-miss streams, each at a limit of its own apply
    for limit in (1, 32, WAIT_MAX):
        case.program(limit)
        start = case.cycle
        # Three reads in four go to the open row, so that misses wait behind hits
        for _ in range(200):
            bank = case.rng.choice(MISS_BANKS)
            row = 0x2000 + 0x111 * bank
            if case.rng.random() < 0.25:
                row += case.rng.randrange(1, 4)
            case.offer(case.read(bank, row))
        base.settle(case, 12000, "row-miss stream at limit %d" % limit)
        reads = [c for c in case.commands("a", start) if c[1] == "RD"]
        gbps = (len(reads) - 1) * 64.0 / ((reads[-1][0] - reads[0][0]) * PERIOD_NS)
        judged = [(read.granted - read.oldest, read) for read in case.monitor.order
                  if read.oldest is not None and read.oldest >= start and read.granted]
        wait, read = max(judged, key=lambda item: item[0])
        bound, term = case.monitor.bound(read)
        starved = sum(1 for _, other in judged if other.starved is not None
                      and other.starved < other.granted)
        case.note("row-miss stream at limit %d: %d RDs, %.3f GB/s, %d of %d reads starved, "
                  "longest wait %d against %d from %s" % (limit, len(reads), gbps, starved,
                                                          len(judged), wait,
                                                          bound - read.oldest, term))
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Fault injection: two queued reads of one address
# ----------------------------------------------------------------------------

PAIR_BANK = 8
PAIR_ROW = 0x0C0
PAIR_COLUMN = 0x155
SWAP_ROWS = (0x0D0, 0x0D1)
DRAIN_BANKS = (12, 16, 20, 24, 28, 13, 17, 21)
SWAP_IDLE = 120
PAIR_LIMIT = 48
PAYLOAD_TID = TID_MASK << 11


def same_address(case, bank, row):
    # The second read differs in its tid alone. Its budget is one less, since it is
    # allocated one cycle later, so that both get one deadline.
    first = case.read(bank, row, column=PAIR_COLUMN)
    tid_lsb = base.REQUEST_FIELDS["tid"][0]
    budget_lsb, budget_width = base.REQUEST_FIELDS["budget"]
    budget = first.data >> budget_lsb & ((1 << budget_width) - 1)
    require(budget > 0, case, "pair budget of 0")
    case.sequence += 1
    data = first.data & ~(TID_MASK << tid_lsb) & ~(((1 << budget_width) - 1) << budget_lsb)
    data |= ((case.seed << 32) | case.sequence) << tid_lsb | (budget - 1) << budget_lsb
    return first, base.Beat(data)


def queued_entries(case, beats, what):
    # Read queue entries of A that hold the beats, once all of them are allocated
    wanted = [base.transaction(beat) for beat in beats]

    def entries():
        a = case.model.a
        if not a.known:
            return None
        held = {case.monitor.read_of(index).tid: index for index in a.members[READ]}
        return [held[tid] for tid in wanted] if all(tid in held for tid in wanted) else None

    case.run_until(lambda: entries() is not None, 400, what)
    found = entries()
    payloads = []
    for index in found[-2:]:
        payload = 0
        for number, word in enumerate(case.model.a.entry_payload[READ][index]):
            payload |= payload_decode(word)[0] << (39 * number)
        payloads.append(payload)
    require((payloads[0] ^ payloads[1]) & ~PAYLOAD_TID == 0, case,
            "%s: the pair's payloads differ outside the tid" % what)
    return found


def read_grants(case, first):
    return [(k, grant) for k, grant in enumerate(case.monitor.grants[first:], first)
            if grant and grant[2] == READ and grant[0] in (PRE, ACT, RD)]


def swap_episode(case):
    # Bank 0 is opened by a read that leaves, and the read queue stays empty for
    # SWAP_IDLE cycles. Writes to closed banks then start a drain, and the row-miss
    # read and the pair arrive behind them. All three are valid when the read queue
    # returns to service, so that the younger read can take each command of the older
    # one in the same cycle.
    case.quiet(2000)
    case.offer(case.read(HIT_BANK, SWAP_ROWS[0]))
    base.settle(case, 2000, "bank 0 opened")
    idle = case.cycle
    case.run(SWAP_IDLE)
    for bank in DRAIN_BANKS:
        case.offer(case.write(bank, 0x300 + bank))
    miss = case.read(HIT_BANK, SWAP_ROWS[1])
    older, younger = same_address(case, PAIR_BANK, PAIR_ROW)
    case.offer(miss, older, younger)
    entries = queued_entries(case, (miss, older, younger), "swap episode reads")
    base.settle(case, 3000, "swap episode")

    monitor = case.monitor
    miss_read, older_read, younger_read = (read_record(case, beat)
                                           for beat in (miss, older, younger))
    require(all(monitor.occupancy[k][0] == 0 for k in range(idle, miss_read.allocated)),
            case, "swap episode: a read queued in the idle stretch")
    require(entries == [0, 1, 2], case, "swap episode: entries %s" % entries)
    grants = read_grants(case, miss_read.allocated)
    require(grants[0][0] > younger_read.allocated, case,
            "swap episode: read command in cycle %d before the pair was valid in %d" % (
                grants[0][0], younger_read.allocated))
    require(older_read.granted < younger_read.granted < miss_read.granted, case,
            "swap episode: RDs of the miss in %d and the pair in %d and %d" % (
                miss_read.granted, older_read.granted, younger_read.granted))
    require(miss_read.starved is None or miss_read.starved > older_read.granted, case,
            "swap episode: the row-miss read starved before the pair's first RD")
    case.note("swap episode: read queue empty from cycle %d, reads allocated in %d to %d, "
              "first read command in %d, the pair's RDs in %d and %d, the row-miss RD in %d"
              % (idle, miss_read.allocated, younger_read.allocated, grants[0][0],
                 older_read.granted, younger_read.granted, miss_read.granted))
    case.episodes.append(("swap", monitor.limit[older_read.granted], idle, miss_read.oldest,
                          miss_read.starved, miss_read.granted, entries))


def starved_episode(case):
    # The row-miss read behind row hits of its bank, with the pair behind it in the
    # same row, so that the pair waits while the read is starved and follows its RD
    case.quiet(2000)
    start = case.cycle
    case.offer(case.read(HIT_BANK, HIT_ROW), case.read(SIDE_BANK, SIDE_ROW))
    miss = case.read(HIT_BANK, MISS_ROW)
    older, younger = same_address(case, HIT_BANK, MISS_ROW)
    require(miss.data >> base.REQUEST_FIELDS["column"][0] & 0x7FF != PAIR_COLUMN, case,
            "starved episode: the row-miss read has the pair's column")
    case.offer(miss, older, younger)
    for _ in range(80):
        case.offer(case.read(HIT_BANK, HIT_ROW), case.read(SIDE_BANK, SIDE_ROW))
    entries = queued_entries(case, (miss, older, younger), "starved episode reads")
    base.settle(case, 4000, "starved episode")

    read = starved_read(case, read_record(case, miss), "starved episode")
    behind_hits(case, read, "starved episode")
    older_read, younger_read = read_record(case, older), read_record(case, younger)
    require(younger_read.allocated < read.starved and read.granted < older_read.granted
            < younger_read.granted, case,
            "starved episode: the pair was not queued while the read was starved")
    case.note("starved episode: the pair allocated in %d and %d, its RDs in %d and %d" % (
        older_read.allocated, younger_read.allocated, older_read.granted,
        younger_read.granted))
    case.episodes.append(("starved", case.monitor.limit[read.granted], start, read.oldest,
                          read.starved, read.granted, entries))


def cap_fault_inject(case):
    # One limit for both episodes, high enough that A's cap stays off until the
    # pair's first RD in the swap episode
    case.start()
    case.program(PAIR_LIMIT)
    swap_episode(case)
    starved_episode(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Case checks, base revision comparison and files
# ----------------------------------------------------------------------------

RUNS = [
    ("cap_hit_stream", cap_hit_stream),
    ("cap_limit_63", cap_limit_63),
    ("cap_limit_update", cap_limit_update),
    ("cap_core_reset", cap_core_reset),
    ("cap_ring_reset", cap_ring_reset),
    ("cap_drain", cap_drain),
    ("cap_refresh", cap_refresh),
    ("cap_workload", cap_workload),
    ("cap_fault_inject", cap_fault_inject),
]
FIRST_SEED = 21


def summary(results):
    # Per limit: reads judged, reads starved, the longest wait with its bound, least margin
    lines = []
    for limit in sorted({limit for _, limit, _, _ in results}):
        chosen = [(wait, bound, read) for read, value, wait, bound in results if value == limit]
        starved = sum(1 for _, _, read in chosen if read.starved is not None
                      and (read.granted is None or read.starved < read.granted))
        wait, bound, read = max(chosen, key=lambda item: item[0])
        text = "limit %2d: %4d reads as the oldest, %4d starved, longest wait %d" % (
            limit, len(chosen), starved, wait)
        if bound is not None:
            margin = min(b[0] - r.oldest - w for w, b, r in chosen)
            text += " (bound %d from %s), least margin %d" % (bound[0] - read.oldest, bound[1],
                                                              margin)
        lines.append(text)
    return lines


def build(name, scenario, seed):
    case = scenario(CapCase(name, seed))
    monitor = case.monitor
    results = monitor.judged(case.cycle)
    require(not monitor.errors, case, "; ".join(monitor.errors[:3]))
    for line in summary(results):
        case.note(line)

    # The written stimulus gives the same trace
    outputs, ring, _ = replay(case, True)
    require(outputs == case.core_exp and ring == case.ring_exp, case,
            "the replayed stimulus gives another trace")

    # The base revision on the same stimulus
    outputs, ring, base_monitor = replay(case, False)
    base_results = base_monitor.judged(case.cycle, monitor.limit)
    first = next((k for k, (old, new) in enumerate(zip(outputs, case.core_exp)) if old != new),
                 None)
    over = [(read, wait, bound) for read, _, wait, bound in base_results
            if bound is not None and read.oldest + wait > bound[0]]
    case.note("base revision: trace differs from cycle %s, %d reads over the bound%s" % (
        first, len(over), "".join(", read oldest in cycle %d waits %d against %d" % (
            read.oldest, wait, bound[0] - read.oldest) for read, wait, bound in over[:4])))
    require(first is not None and over, case, "the base revision meets every bound")
    for what, begin, end in case.base_windows:
        require(outputs[begin:end] != case.core_exp[begin:end], case,
                "%s: the base revision gives the same outputs in cycles %d to %d" % (
                    what, begin, end))
    return case


class ZeroLimitModel(SchedPairModel):
    def step(self, inputs):
        super().step(inputs)
        if self.a.limit or self.b.limit:
            raise RuntimeError("limit %d in A, %d in B in cycle %d" % (
                self.a.limit, self.b.limit, self.cycle))


def limit_zero(folder):
    # cap_limit_0: every base case again from its own scenario, with the cap switched on,
    # must hold the limit at 0 and give the committed files byte for byte
    base.SchedPairModel = lambda read_depth: ZeroLimitModel(read_depth=read_depth,
                                                            starvation_cap=True)
    failed = 0
    for seed, (name, scenario) in enumerate(base.SCENARIOS, 1):
        case = base.Case(name, seed)
        scenario(case)
        if name in base.UPSET_RUNS:
            case = base.upset_case(case, scenario)
        case.save(os.path.join(folder, name))
        names = sorted(os.listdir(os.path.join(CASES, name)))
        differ = [file for file in names if open(os.path.join(CASES, name, file)).read()
                  != open(os.path.join(folder, name, file)).read()]
        if sorted(os.listdir(os.path.join(folder, name))) != names:
            differ.append("file list")
        failed += bool(differ)
        print("cap_limit_0 %-12s %6d core cycles, %s" % (
            name, case.cycle, "differs in " + ", ".join(differ) if differ else "same files"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write the revision 2 testbench cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    parser.add_argument("--out", default=os.path.join(CASES, "rev2"))
    parser.add_argument("--limit-0", metavar="FOLDER",
                        help="write the base cases with the cap on into FOLDER and compare")
    arguments = parser.parse_args()
    if arguments.limit_0:
        return limit_zero(arguments.limit_0)

    base.GENERATOR = GENERATOR
    for seed, (name, scenario) in enumerate(RUNS, FIRST_SEED):
        if arguments.runs and name not in arguments.runs:
            continue
        case = build(name, scenario, seed)
        case.save(os.path.join(arguments.out, name))
        print("%-16s %6d core cycles %5d beats" % (name, case.cycle, len(case.accepted)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
