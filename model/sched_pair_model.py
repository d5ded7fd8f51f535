# ----------------------------------------------------------------------------
# sched_pair_model.py      Cycle-accurate model of sched_pair at its ports
# ----------------------------------------------------------------------------

import warnings

from .params import RESET, clamp, unpack
from .ring import Ring
from .scheduler import Scheduler

WRITE_DEPTH = 16
RING_PERIOD = 18
RING_PHASE = 9
COUNT_MASK = (1 << 32) - 1

# Control field bits
SELF_TEST = 1
FAULT_CLEAR = 2
LOG_CLEAR = 4

# Log causes
CAUSE_RECORD = 1 << 0
CAUSE_SIGNATURE = 1 << 1
CAUSE_REQUEST = 1 << 2
CAUSE_REFRESH = 1 << 3
CAUSE_SELF_TEST = 1 << 4
FAULT_CAUSES = CAUSE_RECORD | CAUSE_SIGNATURE | CAUSE_REQUEST | CAUSE_SELF_TEST


def vote(a, b, c):
    return (a & b) | (a & c) | (b & c)


class SchedPairModel:
    def __init__(self, read_depth=20, strict=False, starvation_cap=False):
        assert 20 <= read_depth <= 32
        self.read_depth = read_depth
        self.strict = strict
        self.cycle = 0
        self.ring = Ring(starvation_cap)
        self.a = Scheduler(read_depth, starvation_cap)
        self.b = Scheduler(read_depth, starvation_cap)
        self.ring_inputs = None
        self.warned = False

        # Core reset synchronizer, unknown until it has sampled the input
        self.sync1 = None
        self.sync2 = None
        self.delay = None
        self.req_ready = None
        self.known = False

        # Synchronizers and delay lines without reset
        # Synchronizer flops carry no reset, as in the sync_2ff wrapper. The skew
        # and record delays are plain pipelines too, because a cleared record
        # delay would flag a false fault after a one-cycle core reset in traffic.
        self.throttle_sync1 = 0
        self.throttle_sync2 = 0
        self.request_sync1 = 0
        self.request_sync2 = 0

        # Log copy toward the ring, core side: request, held copy and the
        # synchronizers of the ring's acknowledge and ring_ready, none reset
        self.log_request = 0
        self.log_held = 0
        self.log_acknowledge_sync1 = 0
        self.log_acknowledge_sync2 = 0
        self.ring_ready_sync1 = 0
        self.ring_ready_sync2 = 0
        self.skew1 = None
        self.skew2 = None
        self.record_delay1 = None
        self.record_delay2 = None
        self.digest_delay1 = None
        self.digest_delay2 = None
        self.transfers = 0

        self.reset_shared()

    def reset_shared(self):
        # Ingress
        self.cw_data = 0
        self.cw_ecc = 0
        self.valid_a = 0
        self.valid_b = 0

        # Refresh timers
        self.timers = [RESET.t_refi - 1] * 3
        self.copies = [RESET.t_refi] * 3

        # Apply handshake, core side
        # The reload request resets to 1, so the ring can see it during the reset.
        self.ack = 0
        self.apply = 0
        self.reload = 1

        # Comparator and log
        # Core reset clears the log too, and the ring's shift stages keep the last copy.
        self.sticky0 = 0
        self.sticky1 = 0
        self.self_test = 0
        self.log_valid = 0
        self.log_cause = 0
        self.log_cycle = 0
        self.compare_count = 0

    # ------------------------------------------------------------------------
    # Interface for the scenario generator
    # ------------------------------------------------------------------------

    def core_outputs(self):
        a = self.a
        b = self.b
        if self.req_ready is None or not (self.known and a.known and b.known):
            return None
        issue = b.issue
        return dict(
            req_ready=self.req_ready,
            fault_flag=self.sticky0,
            fault_flag_n=1 - self.sticky1,
            a_cs=a.cs, a_wrdata_en=a.wrdata_en, a_rddata_en=a.rddata_en, a_address=a.address,
            b_cs=b.cs, b_wrdata_en=b.wrdata_en, b_rddata_en=b.rddata_en, b_address=b.address,
            issue_valid=issue[0], issue_write=issue[1], issue_poison=issue[2],
            issue_tid=issue[3], issue_wbptr=issue[4], issue_deadline=issue[5])

    def set_ring_inputs(self, inputs):
        self.ring_inputs = inputs

    def ring_outputs(self):
        return self.ring.outputs()

    def params_a(self):
        if not self.a.known:
            return None
        return self.a.params._asdict()

    def step(self, inputs):
        if self.cycle % RING_PERIOD == RING_PHASE:
            self.ring_edge()
        self.core_edge(inputs)
        self.cycle += 1

    # ------------------------------------------------------------------------
    # Ring edge inside cycle 18r+9, between core edges
    # ------------------------------------------------------------------------

    def ring_edge(self):
        inputs = self.ring_inputs
        if inputs is None:
            raise RuntimeError("no ring inputs for the ring edge in cycle %d" % self.cycle)
        self.ring_inputs = None
        self.ring.edge(inputs["rst_n"], inputs["shift"], inputs["update"], inputs["in_"],
                       self.reload, self.ack, self.log_request, self.log_held)

    # ------------------------------------------------------------------------
    # Core edge at the end of the current cycle
    # ------------------------------------------------------------------------

    def core_edge(self, inputs):
        cycle = self.cycle
        a = self.a
        b = self.b
        ring = self.ring
        delay = self.delay
        apply = self.apply
        control = ring.update_control

        # Ingress transfer and flow control
        accepted = 1 if inputs["valid"] and self.req_ready == 1 else 0

        # Log copy toward the ring, from this cycle's log. While the core is
        # in reset and the ring not ready, the held copy follows the log.
        log_load = (self.log_request == self.log_acknowledge_sync2
                    or delay == 0 and self.ring_ready_sync2 == 0)
        log_word = self.log_valid | self.log_cause << 1 | self.log_cycle << 7
        window = (self.transfers & 7).bit_count() + accepted
        # Out of reset means that the delay flop reads 1 in this cycle.
        sync2 = self.sync2
        if sync2 == 0 or delay == 0:
            req_ready = 0
        elif sync2 is None or delay is None or not a.known:
            req_ready = None
        else:
            occupied_read, occupied_write = a.occupancy()
            req_ready = int(a.init_done and occupied_read + window <= self.read_depth - 1
                            and occupied_write + window <= WRITE_DEPTH - 1)

        # Scheduler inputs of this cycle
        timers = self.timers
        ticks = int(timers[0] == 0) | int(timers[1] == 0) << 1 | int(timers[2] == 0) << 2
        throttle = self.throttle_sync2
        inputs_a = (delay, self.cw_data, self.cw_ecc, self.valid_a, ticks, throttle, apply)
        valid_b = self.valid_b
        inputs_b = self.skew2

        # Lockstep compare of B's cycle with A's two cycles earlier
        record_a = a.record() if a.known else None
        record_b = b.record() if b.known else None
        digest_a = a.state_digest() if a.known else None
        digest_b = b.state_digest() if b.known else None
        causes = 0
        enabled = inputs_b is not None and inputs_b[0] == 1 and record_b is not None
        if enabled:
            old_record = self.record_delay2
            if record_b != old_record:
                causes |= CAUSE_RECORD
            if digest_b != self.digest_delay2:
                causes |= CAUSE_SIGNATURE
            if record_b[5] or (old_record is not None and old_record[5]):
                causes |= CAUSE_REQUEST
            # The self-test inverts a bit of B's record in compare cycle P+1.
            if self.self_test:
                causes |= CAUSE_RECORD | CAUSE_SELF_TEST
        # A refresh disagreement is only logged, also while the compare is off.
        if len(set(timers)) > 1 or len(set(self.copies)) > 1:
            causes |= CAUSE_REFRESH
        if self.strict and causes & (CAUSE_RECORD | CAUSE_SIGNATURE | CAUSE_REFRESH):
            raise AssertionError("A and B diverge in cycle %d (causes %02x)" % (cycle, causes))

        # Apply path sampling an unknown ring
        if delay == 1 and not ring.known and not self.warned:
            self.warned = True
            warnings.warn("core leaves reset before the ring's reset has acted in cycle %d; "
                          "the apply synchronizer samples an unknown request" % cycle)

        # Schedulers
        a.step(cycle, *inputs_a, ring.update_params)
        if inputs_b is not None:
            b.step(cycle, *inputs_b, ring.update_params)

        # Shared core registers
        if delay == 0:
            self.reset_shared()
            self.known = True
        elif delay == 1:
            # Ingress
            self.cw_data = inputs["data"]
            self.cw_ecc = inputs["ecc"]
            self.valid_a = accepted
            self.valid_b = accepted

            # Refresh timers and interval copies
            voted = vote(*timers)
            copies = self.copies
            if voted == 0:
                self.timers = [copy - 1 for copy in copies]
            else:
                self.timers = [voted - 1] * 3
            if apply:
                self.copies = [clamp(unpack(ring.update_params)).t_refi] * 3
            else:
                self.copies = [vote(*copies)] * 3

            # Self-test force for the next compare cycle
            self.self_test = 1 if apply and control & SELF_TEST else 0

            # Apply handshake
            self.apply = 1 if self.request_sync2 and not self.ack else 0
            self.ack = self.request_sync2
            if apply:
                self.reload = 0

            # Fault pair, set over clear
            fault = enabled and causes & FAULT_CAUSES
            fault_clear = apply and control & FAULT_CLEAR
            if fault:
                self.sticky0 = 1
                self.sticky1 = 1
            elif fault_clear:
                self.sticky0 = 0
                self.sticky1 = 0

            # First-error log, a cause in the clearing cycle is kept
            log_clear = apply and control & LOG_CLEAR
            # The log cycle is the number of enabled compare cycles before this one.
            if causes and not (self.log_valid and not log_clear):
                self.log_valid = 1
                self.log_cause = causes
                self.log_cycle = self.compare_count
            elif log_clear:
                self.log_valid = 0
                self.log_cause = 0
                self.log_cycle = 0
            if enabled:
                self.compare_count = (self.compare_count + 1) & COUNT_MASK

        # Registers without reset
        self.req_ready = req_ready
        self.transfers = (self.transfers << 1 | accepted) & 7
        self.skew2 = self.skew1
        self.skew1 = (delay, inputs_a[1], inputs_a[2], valid_b, ticks, throttle, apply)
        self.record_delay2 = self.record_delay1
        self.record_delay1 = record_a
        self.digest_delay2 = self.digest_delay1
        self.digest_delay1 = digest_a
        self.throttle_sync2 = self.throttle_sync1
        self.throttle_sync1 = inputs["throttle"]
        self.request_sync2 = self.request_sync1
        self.request_sync1 = ring.request
        if log_load:
            self.log_held = log_word
        self.log_request = 1 - self.log_acknowledge_sync2
        self.log_acknowledge_sync2 = self.log_acknowledge_sync1
        self.log_acknowledge_sync1 = ring.log_acknowledge
        self.ring_ready_sync2 = self.ring_ready_sync1
        self.ring_ready_sync1 = ring.ready if ring.ready is not None else 0
        self.delay = sync2
        self.sync2 = self.sync1
        self.sync1 = inputs["rst_n"]
