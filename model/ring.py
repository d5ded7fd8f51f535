# ----------------------------------------------------------------------------
# ring.py      Register ring and its side of the apply handshake
# ----------------------------------------------------------------------------

from .params import PARAM_BITS, RESET_VECTOR

RING_BITS = 202
TOP_BIT = RING_BITS - 1
PARAM_MASK = (1 << PARAM_BITS) - 1
LIMIT_MASK = 0x3F << PARAM_BITS
CONTROL_LSB = 160
CONTROL_MASK = 0x7
LOG_LSB = 163
LOG_MASK = ((1 << RING_BITS) - 1) ^ ((1 << LOG_LSB) - 1)
RESET_SHIFT = RESET_VECTOR


class Ring:
    def __init__(self, starvation_cap=False):
        # Revision 2 gives the starvation limit an update stage beside the
        # parameters, and the schedulers find it above their 154 bits.
        self.update_mask = PARAM_MASK
        if starvation_cap:
            self.update_mask |= LIMIT_MASK

        # Reset synchronizer, unknown until it has sampled the input
        self.sync1 = None
        self.sync2 = None
        self.delay = None
        self.ready = None
        self.known = False

        # Synchronizers from the core
        # Synchronizer flops carry no reset, as in the sync_2ff wrapper.
        self.reload_sync1 = 0
        self.reload_sync2 = 0
        self.ack_sync1 = 0
        self.ack_sync2 = 0
        self.log_request_sync1 = 0
        self.log_request_sync2 = 0

        # The log copy is a data register without reset; the model starts it
        # at 0 where the RTL starts it unknown.
        self.log_snapshot = 0
        self.log_acknowledge = 0

        self.reset()

    def reset(self):
        self.shift = RESET_SHIFT
        self.update_params = RESET_VECTOR
        self.update_control = 0
        self.request = 0
        self.pending = 0
        self.reload_prev = 0

    def edge(self, rst_n, shift, update, bit_in, reload, ack, log_request, log_held):
        delay = self.delay
        ready = self.ready
        reload_sync2 = self.reload_sync2
        ack_sync2 = self.ack_sync2

        # Log copy: taken from the core's held copy at the first edge at which
        # the synchronized request differs from the acknowledge, and only
        # while ring_ready is 1. An update at that edge reads the held copy.
        log_take = ready == 1 and self.log_request_sync2 != self.log_acknowledge
        log_copy = log_held if log_take else self.log_snapshot
        if log_take:
            self.log_snapshot = log_held
        if delay == 0:
            self.log_acknowledge = 0
        elif delay == 1:
            self.log_acknowledge = self.log_request_sync2

        if delay == 0:
            self.reset()
            self.known = True
        elif delay == 1:
            # Shift or update, only while ring_ready is 1
            updated = False
            if ready == 1:
                if shift:
                    self.shift = self.shift >> 1 | (bit_in & 1) << TOP_BIT
                elif update:
                    updated = True
                    self.update_params = self.shift & self.update_mask
                    self.update_control = self.shift >> CONTROL_LSB & CONTROL_MASK
                    self.shift = (self.shift & ~LOG_MASK) | log_copy << LOG_LSB

            # Apply request, raised at the update edge itself
            # The reload edge is taken from a register behind the second
            # synchronizer stage (reload_prev).
            rising = reload_sync2 and not self.reload_prev
            self.reload_prev = reload_sync2
            event = updated or rising
            if self.request and ack_sync2:
                self.request = 0
                self.pending = self.pending or event
            elif not self.request and not ack_sync2 and (event or self.pending):
                self.request = 1
                self.pending = 0
            else:
                self.pending = self.pending or event

        # Synchronizers
        self.reload_sync2 = self.reload_sync1
        self.reload_sync1 = reload
        self.ack_sync2 = self.ack_sync1
        self.ack_sync1 = ack
        self.log_request_sync2 = self.log_request_sync1
        self.log_request_sync1 = log_request

        # ring_ready follows s alone, so it rises one edge before the first
        # functional edge.
        self.ready = self.sync2
        self.delay = self.sync2
        self.sync2 = self.sync1
        self.sync1 = rst_n

    def outputs(self):
        if self.ready is None or not self.known:
            return None
        return dict(ready=self.ready, out=self.shift & 1)
