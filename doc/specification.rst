=====================================
sched_pair Specification
=====================================

1 Design
========

sched_pair is the DDR5 sub-channel scheduler pair of one memory channel of a safety compute SoC.
It accepts SEC-DED protected requests from the fabric on a 128-bit valid/ready channel and
schedules them in two identical scheduler instances. Instance A (``u_sched_a``) drives the DFI 5.0
command and data-enable signals of sub-channel A, and instance B (``u_sched_b``) those of
sub-channel B, both at a 1:4 DFI frequency ratio to the PHY on the east side. B receives every
input exactly two core cycles after A. A lockstep comparator checks the two instances every
cycle and drives the dual-rail fault pair to the safety island. Timing parameters and the error
log are held in a serial register ring on its own clock.

The block is implemented flat in ASAP7 as one level named ``sched_pair``. The two instances are
kept apart by placement regions.

1.1 Conventions
---------------

Cycle ``c`` is the core clock period that starts at rising edge ``c``. A register "loaded at the
end of cycle c" holds its new value in cycle ``c+1``. Unless stated otherwise, cycle numbers are
those of instance A. Every event of instance B happens exactly two cycles after the same event
of A. All timing parameters are in DFI cycles (one DFI cycle is one core cycle, 1.111 ns, and
four DRAM clocks at DDR5-7200).

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed in the table below.

=========  =====  =================  ==========  =================  ============================
Clock      Port   Functional period  Shift       Uncertainty        Domain
=========  =====  =================  ==========  =================  ============================
core_clk   west   1.111 ns           10 ns       35 ps setup, 8 ps  schedulers, ingress, skew,
                                                 hold               comparator, refresh timers
ring_clk   north  20 ns              10 ns       100 ps setup,      register ring
                                                 8 ps hold
=========  =====  =================  ==========  =================  ============================

core_clk and ring_clk are asynchronous to each other. In scan shift both clocks run at 10 ns with
100 ps setup and 8 ps hold uncertainty. The ring-clock and shift uncertainties are larger than the
core clock's because these clocks come from slower, less controlled sources, and their periods
leave ample slack.

2.2 Modes
---------

There are two modes. ``func`` is the functional mode with ``scan_en`` held at 0. ``shift`` is
scan shift with ``scan_en`` held at 1, in which every clock gate passes its clock through its
test enable. At-speed capture is timed by ``func``.

2.3 Resets
----------

Each domain has its own active-low reset input (``core_rst_n``, ``ring_rst_n``). Both are
asynchronous inputs. Each enters through a ``reset_sync`` of two flip-flops followed by one
delay flip-flop, and every register of the domain is reset synchronously from the delay
flip-flop. With ``s`` the output of the second synchronizer stage:

- the domain's ready output (``req_ready``, ``ring_ready``) is a register whose next value
  includes ``s``, so it falls one edge before the logic enters reset and can rise at the earliest
  one edge before the logic leaves it;
- the logic enters reset one edge after the ready output has fallen, so no transfer is accepted
  while the logic behind the port is in reset.

A's core reset is the delay flip-flop's output. B's core reset is A's delayed by two cycles in
``skew_delay``, on both edges.

Each reset acts at edges of its own clock, which must run while the reset is held. The outputs
take their reset values within four edges after the input falls, and B's outputs (``dfi_b_*`` and
``issue_*``) within six. A reset must be held low for at least two cycles of its clock.

**Core reset alone.** The queues and every request in flight are lost. The schedulers assume that
the DRAM may have open banks and a refresh in progress. After the reset ends the shared core logic
holds a reload request to the ring domain (the request register resets to 1, section 5.4). The
resulting apply pulse loads the parameter shadows of A, the refresh interval copies and, two
cycles later, B. From the apply, each scheduler waits ``t_rfc`` cycles, grants a precharge-all,
waits ``t_rp`` cycles and only then lets ``req_ready`` rise (section 3.9). Once released,
``core_rst_n`` must stay high for at least two ring cycles before it falls again. A shorter high
time can lose the reload request, and ``req_ready`` then stays 0. The register ring keeps its
contents. The error log and the fault pair are core-domain registers and are cleared, so the
safety island reads the log before it resets the core.

**Ring reset alone.** The ring returns to its reset values. No apply pulse is generated, so the
parameter shadows and traffic are not disturbed. ``ring_ready`` stays low until the ring can
shift. An apply handshake in progress is abandoned and the core side finishes it alone.

**Both resets.** Both domains reset. The core's reload request is served once the ring leaves
reset, with the ring's reset values. At power-up both resets must be held low together for at
least four ring cycles, so that the ring's request register is defined before the core samples
it.

Synchronizer flip-flops (``sync_2ff``), the data delay registers of ``skew_delay`` and of the
comparator, and the log copy's request, held copy and snapshot (section 5.5) have no reset. Every
other register is reset.

3 Scheduler
===========

3.1 Request channel and field map
---------------------------------

A beat is transferred at the end of every cycle in which ``req_valid`` and ``req_ready`` are both
1. The codeword is ``{req_ecc[8:0], req_data[127:0]}``. The request fields are listed below.

===================  ===========  =====================================================
Field                Bits         Meaning
===================  ===========  =====================================================
op                   [0]          0 read, 1 write
bank                 [5:1]        bank[4:2] bank group, bank[1:0] bank in group
row                  [23:6]       row address R17..R0
column               [34:24]      column address C10..C0
tid                  [82:35]      transaction ID
budget               [110:83]     QoS latency budget in core cycles
wbptr                [126:111]    write-buffer pointer
poison               [127]        poison
===================  ===========  =====================================================

3.2 Request SEC-DED code
------------------------

The request code is a (137,128) extended Hamming code. Hamming positions 1 to 136 hold the
check bits ``c0`` to ``c7`` at positions 1, 2, 4, ... 128 and the data bits ``d0`` to ``d127`` in
increasing order at the remaining positions (3, 5, 6, 7, 9, ...). ``ci`` is the XOR of the data
bits whose position has bit ``i`` set. ``req_ecc[7:0]`` = ``c7..c0`` and ``req_ecc[8]`` is the XOR
of all 128 data bits and the eight check bits (even overall parity).

On decode, ``s`` is the 8-bit syndrome and ``p`` the XOR of all 137 received bits.

- ``s`` = 0 and ``p`` = 0: no error.
- ``p`` = 1 and ``s`` = 0: the overall parity bit is wrong; the data is used as received.
- ``p`` = 1 and 1 <= ``s`` <= 136: the bit at position ``s`` is inverted (data or check bit).
- ``p`` = 1 and ``s`` > 136, or ``p`` = 0 and ``s`` != 0: uncorrectable.

An uncorrectable request is discarded before allocation in both schedulers. It is never
allocated, produces no DRAM command and no sideband event, and raises the fault pair and the
error log (section 5). The fabric retires the transaction by its own time-out.

The payload code (46,39) is built the same way with positions 1 to 45: check bits at 1, 2, 4, 8,
16, 32 and data bits ``d0`` to ``d38``. A stored word is ``{p, c5..c0, d38..d0}``.

3.3 Ingress and decode pipeline
-------------------------------

``u_ingress`` registers the raw 137-bit codeword at the pins, once, for both instances, and
captures the accepted-beat condition in two separate registers, one for A and one for B's skew
path. One upset in either valid register therefore makes the instances diverge, and one upset in
the codeword register is corrected by both decoders.

For a beat transferred at the end of cycle ``a``:

=========  ==================================================================================
Cycle      Action in A
=========  ==================================================================================
a+1        syndrome and parity of the codeword register (stage D1), registered
a+2        correction and error class (stage D2), registered
a+3        deadline = (T + budget) mod 2^41 with the timebase T of this cycle, row-hit bit
           from the next-state open rows, allocation into the lowest-numbered free entry of
           the read or write queue at the end of the cycle (stage D3)
=========  ==================================================================================

The timebase T is a 41-bit counter per scheduler. It is 0 in the first cycle after the
scheduler's reset and counts every cycle.

3.4 Flow control
----------------

``req_ready`` is a register. With ``occ_r(c)`` and ``occ_w(c)`` the numbers of valid read and
write entries of A in cycle c and ``n(c)`` the number of beats transferred at the ends of cycles
c-3, c-2, c-1 and c, ``req_ready`` is 1 in cycle c+1 if and only if, in cycle c, A's core logic
is out of reset, A's ``init_done`` is 1, ``s`` of the core reset synchronizer is 1,
``occ_r(c) + n(c) <= READ_DEPTH - 1`` and ``occ_w(c) + n(c) <= 15``. A beat of either kind counts
against both queues because its op bit is known only after correction. An uncorrectable beat
counts until its D3 cycle.

3.5 Queues
----------

The read queue holds ``READ_DEPTH`` entries (20 to 32, set to 20 in section 7.1) and the write
queue 16. Each entry holds valid, bank, row and the row-hit bit in flip-flops, and its 117-bit
payload in three payload macros (section 3.10). Each queue has an age matrix: ``older(i,j)`` is 1
when entry i was allocated before entry j. The oldest entry of a set is the one older than every
other member.

A column-granted entry is freed at the end of cycle t+1 (grant in cycle t). Its payload is read at
that same edge, and the allocator, which sees the entry valid in cycle t+1, can reuse it at the
end of cycle t+2 at the earliest. An entry is therefore never written in the edge that reads it.

Row-hit bits are updated at the end of cycle t+1 from the registered grant of cycle t: an ACT to
bank b row r sets ``hit = (row == r)`` on every valid entry of bank b in both queues, a PRE to
bank b clears the hit bits of bank b, and a PREab clears all. An entry allocated at the end of
cycle t+1 takes its hit bit from the bank state as it is after that edge; one allocated at the
end of cycle t is valid in cycle t+1 and is updated by the broadcast.

3.6 Bank and rank state
-----------------------

Each timer is a down-counter of the cycles until its command is allowed. A value ``v`` in cycle c
means the command is allowed in cycle c when ``v`` = 0. Each cycle ``v`` becomes ``max(v-1, 0)``.
A grant in cycle t of a constraint of ``N`` cycles loads, at the end of cycle t+1,
``v = max(v-1, N-2)``, so the constraint ends exactly at cycle t+N. The loads are:

==========  =========================================================================================
Grant       Loads (bank b, bank group g = b[4:2])
==========  =========================================================================================
ACT         bank.act <- t_rc, bank.col <- t_rcd, bank.pre <- t_ras, group.act <- t_rrd_l,
            rank.act <- t_rrd_s, one free tFAW slot <- t_faw, open[b] <- 1, row[b] <- r,
            raa[b] <- raa[b] + 1 (saturating at 255)
RD          bank.pre <- t_rtp, group.rd <- t_ccd_l, rank.rd <- max(t_ccd_s, thr),
            rank.wr <- max(t_rtw, thr)
WR          bank.pre <- t_wr, group.wr <- t_ccd_l_wr, group.rd <- t_wtr_l,
            rank.wr <- max(t_ccd_s, thr), rank.rd <- max(t_wtr_s, thr)
PRE         bank.act <- t_rp, open[b] <- 0
PREab       every bank.act <- t_rp, every open <- 0; the init precharge also sets every raa to
            raammt
REFab       rank.busy <- t_rfc, refresh pending count - 1, every raa <- max(raa - raaimt, 0)
RFMab       rank.busy <- t_rfc, every raa <- max(raa - raaimt, 0)
==========  =========================================================================================

``thr`` is ``t_throttle`` when the scheduler's synchronized ``thermal_throttle`` is 1 in cycle
t+1 and 0 otherwise. The tFAW tracker has four slots. An ACT takes the lowest-numbered slot whose
value is 0 in cycle t+1. The refresh-management (RAA) counters are 8 bits per bank.

3.7 Eligibility
---------------

Eligibility is computed in cycle c from registered state and registered for the pick of cycle
c+1. A timer is "ready" when its value in cycle c is at most 1. Only entries of the queue in
service (section 3.8) are candidates, and none is a candidate while the all-bank request
``ab_req`` is 1 or ``init_done`` is 0. For a valid entry i of bank b and group g:

- hit: a column candidate (RD or WR). Ready when bank.col, group.rd (group.wr for WR) and
  rank.rd (rank.wr for WR) are ready.
- not hit, bank b open: a PRE candidate. Ready when bank.pre is ready and no valid entry of the
  queue in service has bank b and its hit bit set.
- bank b closed: an ACT candidate. Ready when bank.act, group.act, rank.act and rank.busy are
  ready, a tFAW slot is ready, and raa[b] < raammt.

The all-bank candidate is computed in the same stage. It is absent after reset until the init
precharge is requested. ``ab_req`` is 1 when the init precharge is requested, the refresh pending
count is non-zero, or some raa is at least ``raaimt``. Its kind and
readiness are, in this order:

- init precharge requested: PREab, ready;
- some bank open: PREab, ready when every bank.pre is ready;
- refresh pending: REFab, ready when every bank.act and rank.busy are ready;
- otherwise (raa at threshold): RFMab, ready as for REFab.

Both RAA terms are read from flip-flops. The permission raa[b] < raammt of each bank and the
request term "some raa is at least raaimt" are registered from the counts that the counters load
and from the thresholds that the shadow holds in the next cycle (the new ones on an apply pulse),
so each equals its definition in every cycle. The bank state and rank timers take the granted
bank from a one-hot register beside ``grant_q``.

3.8 Queue in service and write drain
------------------------------------

A mode register selects the queue in service. It is updated at the end of every cycle from the
occupancy of that cycle.

- In read mode, switch to write mode when ``occ_w >= wm_high``, or when ``occ_r = 0`` and
  ``occ_w > 0``.
- In write mode, switch to read mode when ``occ_w = 0``, or when ``occ_w <= wm_low`` and
  ``occ_r > 0``.

Reset selects read mode. Eligibility computed in cycle c uses the mode of cycle c.

3.9 Command pick and kill masks
-------------------------------

The pick is the single-cycle loop of the design. In cycle c it chooses, from the registered
candidates, the all-bank candidate if it is ready and no grant is in flight, else the oldest
ready column candidate after the kill mask, else the oldest ready ACT or PRE candidate after the
kill mask. The result is the grant register. ``grant_q`` holds the grant of cycle c-1 and
``grant_qq`` that of cycle c-2. State is updated from ``grant_q``; eligibility catches up in
cycle c+3, so two kill masks cover cycles c+1 and c+2.

A candidate is killed in cycle c when any of the following holds.

============  ==============================================================================
Mask          Kills
============  ==============================================================================
First         every candidate of the granted bank; every candidate of the granted class
(grant_q)     (column, ACT or PRE); every candidate after an all-bank grant
Second        every candidate of the granted bank; column candidates of the granted group
(grant_qq)    after a column grant; ACT candidates of the granted group after an ACT grant;
              ACT candidates when no tFAW slot is 0 in cycle c; column candidates of the
              other direction after a column grant; every column candidate after a column
              grant whose rank gap ``max(t_ccd_s, thr)`` in cycle c-1 was 3 or more; every
              ACT candidate after an ACT grant when ``t_rrd_s`` in cycle c-1 was 3 or more;
              every candidate after an all-bank grant
Both          the all-bank candidate while grant_q or grant_qq is valid
============  ==============================================================================

Every timing parameter that a grant starts is clamped to at least 2 cycles, so every constraint
covers at least the first mask's cycle. Constraints of three or more cycles are covered in the
second cycle by the second mask. The Murphi pipeline model checks this argument (section 9.2).

**Initialization.** ``init_done`` is 0 after reset. When the first apply pulse after reset reaches
the scheduler in cycle P, a counter waits ``t_rfc`` (as loaded by that apply) and the init
precharge is requested in cycle P + 1 + t_rfc. Later applies do not restart the wait. The DRAM
keeps its RAA counts over a core reset, so the init precharge sets every raa counter to
``raammt`` and RFMab commands follow until every count is below ``raaimt``. An ``raaimt`` of 1
would let every ACT call for an RFMab before its own column command, so it is clamped to 2. Its PREab is granted in cycle g (the first cycle in which its candidate is
registered and not killed). ``init_done`` is 1 from cycle g + t_rp.

**Refresh.** The scheduler votes the three refresh ticks 2-of-3. A voted tick in cycle x adds one
to the refresh pending count (3 bits, saturating at 7) at the end of cycle x. A tick and a REFab
update at the same edge cancel.

**Parameter use.** Every use of a parameter reads the clamped shadow of the cycle in which it is
used. A timer load at the end of cycle t+1 uses the shadow of cycle t+1, and the data-enable
offsets are read in cycle o-1, when the command enters the DFI output register.

3.10 Payload
------------

The payload vector is ``P[116:0] = {poison, wbptr[15:0], deadline[40:0], tid[47:0],
column[10:0]}``. Word k (0 to 2) is ``P[39k+38:39k]`` with its (46,39) code, written into macro k
of the entry's queue at the allocation edge, at the entry's index as address. After a column grant
in cycle t, the macro is read at the end of cycle t+1, each word is corrected in cycle t+2, and an
uncorrectable word sets the command's poison bit and the payload error flag.

A word with one flipped bit, whether a data, check or parity bit, is corrected as section 3.2
describes. The command then carries the written column and its issue record the written fields,
and nothing is flagged or logged. An uncorrectable word is used as read. The command is still
issued, its issue record has poison 1, and the scheduler's payload error flag is 1 in the
command's DFI output cycle. The comparator logs the flag as cause 5 in the compare cycle of that
command (A's flag delayed by two cycles, as its record), and the flag alone does not set the fault
pair. When only one scheduler reads an uncorrectable word, the compared records differ in the
poison bit, so the pair rises as for any record mismatch and the log holds causes 0 and 5.

3.11 DFI and issue outputs
--------------------------

A grant in cycle t appears on the scheduler's DFI outputs in cycle t+4. Every command is issued
on phases 0 and 1 of its DFI cycle. ``dfi_*_cs[p]`` is active low per phase,
``dfi_*_address[14p+13:14p]`` carries phase p. Idle phases carry cs 1 and address 0.

=========  ===================================================  ==================================
Command    Phase 0 CA[13:0] (cs 0)                              Phase 1 CA[13:0] (cs 1)
=========  ===================================================  ==================================
ACT        [1:0]=00, [5:2]=R3..R0, [7:6]=bank[1:0],             [12:0]=R16..R4, [13]=R17
           [10:8]=bank[4:2], [13:11]=0
RD         [4:0]=11101, [5]=1, [7:6]=bank[1:0],                 [8:0]=C10..C2, [9]=1, [10]=1,
           [10:8]=bank[4:2], [13:11]=0                          [11]=1, [12]=1, [13]=0
WR         [4:0]=01101, [5]=1, [7:6]=bank[1:0],                 [0]=1, [8:1]=C10..C3, [9]=1,
           [10:8]=bank[4:2], [13:11]=0                          [10]=1, [11]=1, [12]=1, [13]=0
PRE        [4:0]=11011, [5]=0, [7:6]=bank[1:0],                 idle
           [10:8]=bank[4:2], [13:11]=0
PREab      [4:0]=01011, [13:5]=0                                idle
REFab      [4:0]=10011, [13:5]=0                                idle
RFMab      [4:0]=00011, [13:5]=0                                idle
=========  ===================================================  ==================================

For a RD on the outputs in cycle o, ``dfi_*_rddata_en`` is 4'b1111 in cycles o + t_rddata_en and
o + t_rddata_en + 1, and 0 otherwise. For a WR, ``dfi_*_wrdata_en`` is 4'b1111 in cycles
o + t_phy_wrlat and o + t_phy_wrlat + 1.

The issue record of a scheduler is, in the DFI output cycle of a RD or WR: valid 1, write (1 for
WR), tid, wbptr, deadline and poison of the entry; in every other cycle all zero. B's issue record
drives the ``issue_*`` outputs; A's is compared only.

3.12 Signature
--------------

Each scheduler folds its state into a 32-bit signature every cycle: open flags, open rows, bank,
group and rank timers, tFAW slots, raa counters, refresh pending count, init state, mode, and the
parameter shadows, concatenated in that order from bit 0, zero-padded to a multiple of 32 bits and
XOR-folded in 32-bit words. The result is registered. Every bit that it covers is reset.

4 Parameters
============

The timing parameters, watermarks and control bits are ring fields (section 5.3). Each scheduler
keeps a core-clock shadow of them, loaded by its apply pulse. The shadow clamps each value as
shown. Reset values are those of DDR5-7200 with CL 58, CWL 56, BL16 and a 16 Gb device, in DFI
cycles (DRAM clocks divided by four, rounded up).

==============  =====  =======  ==============  ========================================================
Field           Width  Reset    Clamp           Derivation (DRAM clocks)
==============  =====  =======  ==============  ========================================================
t_rcd           6      15       >= 2            tRCD 16 ns = 58
t_rp            6      15       >= 2            tRP 16 ns = 58
t_ras           6      29       >= 2            tRAS 32 ns = 116
t_rc            6      44       >= 2            tRC = 174
t_rtp           6      7        >= 2            tRTP 7.5 ns = 27
t_wr            6      43       >= 2            WR to PRE, CWL + BL/2 + tWR 30 ns = 172
t_ccd_l         6      5        >= 2            tCCD_L 5 ns = 18
t_ccd_l_wr      6      18       >= 2            tCCD_L_WR 20 ns = 72
t_ccd_s         6      2        >= 2            tCCD_S = 8
t_rrd_l         6      5        >= 2            tRRD_L 5 ns = 18
t_rrd_s         6      2        >= 2            tRRD_S = 8
t_faw           6      10       >= 2            tFAW 10.666 ns = 39
t_wtr_l         6      25       >= 2            WR to RD same group, CWL + BL/2 + tWTR_L 10 ns = 100
t_wtr_s         6      19       >= 2            WR to RD other group, CWL + BL/2 + tWTR_S 2.5 ns = 73
t_rtw           6      3        >= 2            RD to WR, CL + BL/2 + 2 - CWL = 12
t_rfc           9      266      >= 2            tRFC1 295 ns = 1062
t_refi          13     3510     >= 2            tREFI 3.9 us = 14040
t_rddata_en     5      13       >= 1            read command to rddata_en, set by the PHY
t_phy_wrlat     5      12       >= 1            write command to wrdata_en, set by the PHY
raaimt          8      32       >= 2            RAA initial management threshold
raammt          8      192      >= raaimt       RAA maximum management threshold
wm_high         5      12       1 to 16         write-drain start
wm_low          5      4        <= wm_high - 1  write-drain stop
t_throttle      6      4        >= 2            column spacing under thermal throttle
==============  =====  =======  ==============  ========================================================

5 Lockstep, refresh and the register ring
=========================================

5.1 Skew and comparison
-----------------------

``skew_delay`` delays by two cycles, into B: the codeword register, B's accepted-beat register,
the three refresh ticks, the synchronized throttle, the apply pulse and A's core reset.

The compared record of a scheduler in a cycle is its DFI outputs of that cycle, its issue record
and its request-error flag (the D2 result of an uncorrectable request, registered). The comparator
delays A's record and A's signature by two cycles. In compare cycle x it compares B's record and
signature of cycle x with A's of cycle x-2. The compare and its OR tree are built twice, each with
its own sticky register: copy 0 drives ``fault_flag`` (1 on fault) and copy 1 drives
``fault_flag_n`` (0 on fault). Each sticky register is set at the end of a compare cycle with a
mismatch, or with A's (delayed) or B's request-error flag, so a divergence of B's command in cycle
b raises the pair in cycle b+1, within the 6 cycles required. The comparison is disabled while B
is in reset. Core reset clears the sticky registers, as does an apply with ``fault_clear`` at the
end of the apply cycle P. A set in the same cycle wins over the clear.

An apply with ``self-test`` inverts bit 0 of B's compared record in compare cycle P+1, so both
compare trees see a mismatch, the pair rises in cycle P+2 and the log shows causes 0 and 4.

5.2 Refresh timers and throttle
-------------------------------

``u_refresh`` holds three tREFI timers, each with its own 13-bit copy of the interval. Every cycle,
with V the 2-of-3 vote of the timers, timer k becomes ``interval_k - 1`` when V = 0 and ``V - 1``
otherwise, and tick k is 1 in the cycles in which timer k is 0. The interval copies load
``t_refi`` (clamped) on A's apply pulse and otherwise each becomes the 2-of-3 vote of the three
copies. A disagreement among the timers or among the copies is logged. Timers reset to
``t_refi``'s reset value minus 1 and copies to the reset value. The three ticks go to A and, two
cycles later, to B. ``thermal_throttle`` is synchronized by a ``sync_2ff`` and goes to A and, two
cycles later, to B.

5.3 Register ring
-----------------

The ring is a 202-bit shift register on ``ring_clk``. ``ring_out`` is bit 0 and ``ring_in`` enters
at bit 201, so the first bit shifted out is field 0's least significant bit. At a ring edge with
``ring_ready`` 1:

- ``ring_shift`` 1: every bit moves one place toward bit 0, and bit 201 takes ``ring_in``;
- ``ring_shift`` 0 and ``ring_update`` 1: every read-write field's update stage takes its shift
  stage, every read-only field's shift stage takes the ring's copy of the log (section 5.5), and an apply
  is requested.

``ring_shift`` and ``ring_update`` are ignored while ``ring_ready`` is 0. The field order is:

=====  ================  =====  =======  ===========================================
Field  Name              Width  Bits     Access
=====  ================  =====  =======  ===========================================
0-23   the parameters    154    153:0    read-write, in the order of section 4
24     starvation limit  6      159:154  reserved for the read starvation cap
25     control           3      162:160  read-write: [0] self-test, [1] fault_clear,
                                         [2] log_clear; each acts at every apply with
                                         its bit set
26     log_valid         1      163      read-only
27     log_cause         6      169:164  read-only: [0] command record, [1] signature,
                                         [2] request uncorrectable, [3] refresh timers,
                                         [4] self-test, [5] payload uncorrectable
28     log_cycle         32     201:170  read-only
=====  ================  =====  =======  ===========================================

The reserved field has a shift stage only. The shift stages reset to the update stages' reset
values (zeros for the reserved and read-only fields).

5.4 Apply handshake
-------------------

The ring sets a request register after an update, or on a rising edge of the synchronized core
reload request, when its request and the synchronized acknowledge are both 0, and otherwise marks
the apply pending and sets the request once they are. It clears the request when the synchronized
acknowledge is 1. The core side synchronizes the request with a ``sync_2ff``, its acknowledge
register follows the synchronizer output, and a rising edge of the synchronizer output makes the
registered apply pulse of cycle P (one cycle). A's shadows, the refresh interval copies and the
comparator's control actions use that pulse; B's arrives in cycle P+2. The ring's update stages
change only at ring edges, by an update or a ring reset, at most once per ring cycle of 18 core
cycles. An apply follows the ring edge that raised its request by three or four core cycles, so
the stages are stable while A and B load them. The core's reload request is set by core reset and
cleared by the apply pulse.

The reload apply after a core reset is the one exception. Its request can be raised while the core
is still in reset and then stays high, so cycle P follows the release of the reset instead of a
ring edge. An update or a ring reset at a ring edge inside cycles P to P+2 then loads A and B with
different values, and the comparator flags the signature mismatch. The ring master must therefore
allow no update edge, and no ring edge at which the ring logic enters reset (one edge after
``ring_ready`` falls), among the first two ``ring_clk`` edges after ``core_rst_n`` rises.

5.5 Error log
-------------

The log is first-error. When ``log_valid`` is 0 and a cause is present in a compare cycle, the
causes of that cycle, the 32-bit compare-cycle count and ``log_valid`` are captured. The count is
the number of enabled compare cycles since core reset, so it is 0 in B's first cycle out of reset.
A ``log_clear`` apply clears the log at the end of cycle P, and a cause present in compare cycle P
is captured after the clear. A refresh-timer disagreement is logged (cause 3) but does not set the
fault pair, and it is logged whether or not the comparison is enabled.

The log reaches the ring by a two-phase handshake in ``reg_ring``. The core side holds a copy of
``log_valid``, the causes and the count, and loads it from the log only in a cycle in which its
request equals the synchronized acknowledge, toggling the request at the same edge. The ring takes
the held copy into its snapshot at the first edge at which the synchronized request differs from
its acknowledge, and sets the acknowledge to the synchronized request. The held copy is therefore
stable whenever the ring takes it, and an update takes the snapshot, or the held copy itself at an
edge at which the ring takes it. Every capture is one state of the log, as it stood at the end of a
core cycle that ended more than two and at most seven ring cycles before the update edge (at most
five when no synchronizer's first stage resolves late; after a ring reset, see below). A read soon after a clear or a core reset
can therefore return the whole previous log, and a read soon after an error the empty log. Core
reset does not act on the handshake, and the ring takes nothing while ``ring_ready`` is 0. While the
core logic is in reset and the synchronized ``ring_ready`` is 0, the held copy follows the log, so
it is defined by the power-up reset of section 2.3.

A ring reset holds the acknowledge at 0. If the acknowledge was 1, the core side loads its held
copy once more when the 0 reaches it, about one ring cycle after ``ring_ready`` falls. It then keeps
the held copy for the rest of the reset, since its request stays 1. The updates at the first three
ring edges at which ``ring_ready`` is 1 again (four when a synchronizer's first stage resolves late)
therefore capture the log as it stood within two ring cycles of the fall of ``ring_ready`` (three
when a first stage resolves late), or the cleared log if the core logic was in reset meanwhile,
however long the ring reset lasted, and an error logged later in the reset is not yet seen. The first of those edges takes that held copy, and
the core loads the present log when it sees the acknowledge; from the next take on, the bound
above holds.

6 Ports
=======

The ports, their budgets, drivers and loads are given in doc/interface.rst. The budgets follow
from the places of the neighbours. The request channel comes from a distant fabric, so its input
delay of 555 ps leaves 521 ps after the 35 ps uncertainty for the wire from the west pins to the
codeword register in the west strip. ``req_ready`` returns over the same distance and gets the
same 555 ps. The PHY sits beside the east edge, so the DFI outputs get 390 ps outside and 686 ps
inside for the clock-to-output and the wire from the output registers. The sideband and fault
pair leave on the south edge with 445 ps outside. The ring ports run at 20 ns and keep 8 ns on
each side. The scan ports get half of the 10 ns shift period, and so does every other port in
the shift mode, in which a tester drives and samples them.

7 Floorplan and implementation
==============================

7.1 Size
--------

The read-queue depth sets the size. The first synthesis at ``READ_DEPTH`` = 32 gave 89,791 cells
(run s1 in runs/), against the plan's 52,000. At the lowest accepted depth of 20 the synthesis
gives 76,754 cells and placement 73,175 (run p3), so ``READ_DEPTH`` is 20, the depth that comes
nearest the estimate. One scheduler is about 34,000 placed cells rather than 23,000. The excess
is in the per-bank timers with their load-and-hold logic (bank_state, about 7,000 cells), the
per-entry eligibility over 32 banks in both queues, the RAA counters and the signature fold. The
placed count stays under the specification's ceiling of 104,000 cells.

7.2 Outline and areas
---------------------

The die was sized once from run r2's synthesized area of cells and macros at 54% utilization and
an aspect of 1.2, and is fixed since then, so that an RTL change keeps it. It is 132.432 x 158.486
um (20,988.6 um2, under the specification's 21,000 um2). The core is 131.328 x 156.06 um (aspect
1.188). It keeps 1.08 um to the die on the north and south edges and 0.54 um on the west and east
edges, whose pins are on M4, a layer that the core grid does not use. The narrower side margins
hold the starting utilization at 55.6% (``scripts/check_floorplan.py`` on run r21's
placement) after the RTL changes that followed freeze, within the 2 points that the check allows
around 54%. The areas are listed below.

==========  ==================================================  ===========  ======================
Area        Place                                               Area (um2)   Holds
==========  ==================================================  ===========  ======================
West strip  0.54 um < x < 5.94 um, full height                  766.9 (1)    ingress, skew,
                                                                             refresh timers, ring,
                                                                             reset synchronizers
Keep-out    15 x 15 um at the die's south-west corner           203.2 (2)    nothing (placement and
                                                                             routing blockage on M1
                                                                             to M7)
Region A    y > 82.35 um, east of the strip                     9,418.2      u_sched_a only
Channel     76.95 um < y < 82.35 um (5.40 um), east of the      680.0        comparator and shared
            strip                                                            logic
Region B    y < 76.95 um, east of the strip, notched by the     9,426.8      u_sched_b only
            keep-out
==========  ==================================================  ===========  ======================

(1) North of the keep-out's rows. (2) Core area up to the next site and row beyond the keep-out,
which has no rows.

The strip and the channel are sized to the shared logic. After synthesis and port buffering the
shared cells take 718 um2 (4,234 cells after synthesis) and the schedulers 4,604 and 4,569 um2 (run
r11). The rows of the strip and the channel hold 1,447 um2, so the shared logic starts at 50% of its
area. The rows of regions A and B, with the macros and their halos cut out, hold 8,575 and 8,584 um2
(run r21's floorplan), so the schedulers start at 53.7% and 53.2%. The channel keeps 5.4 um, above
the specification's 4 um, because the comparator's two command records and signature registers sit
there between the regions. It lies two rows north of the core's middle, because region B loses the
keep-out's rows, and the two regions then have the same area within 0.2%. Run r7 had a 10.04 um
strip and an 8.10 um channel, which held 7% of the logic on 28% of the free area while the regions
stood at 71%.

Regions A and B are exclusive placement fences built from the instance names. Buffers that repair
adds on an instance's nets join that instance's region before each legalization.

7.3 Macro stacks
----------------

Each scheduler's six macros stand in two stacks of three, the read-queue stack at x = 16.416 um
and the write-queue stack at x = 31.536 um (``flow/geometry.tcl``). Each macro is 6.08 x
16.8 um, and the three of a stack abut, so a stack is 50.4 um tall and fits in region B's height
below the channel. The stacks stand east of the keep-out's 15 um, so B's start at the core's
south edge and A's mirror them at the north edge. Every macro is placed MY, so its M4 pins lie on
its east edge: the read stack's pins face the 9.04 um pin channel between the stacks, and the
write stack's pins face the region's logic. The pins sit on every M4 track (0.096 um) and each
leaves east on its own track, so a soft placement blockage of 2.16 um in front of each stack's
pins is enough for their vias and turns onto M3 and M5. Global placement keeps out of it, and
legalization puts only hold and repair buffers there. The rest of the pin channel takes logic.
Run r7 blocked the whole channel and 4.32 um in front of the write stack. With a channel of
6.48 um and no blockage, run r1's global routing overflowed there on 261 edges.

West of the stacks each region keeps a corridor of 10.48 um to the strip (9.40 um of rows, 474 um2
in A over the stacks' height). Its cells reach the macro pins and the rest of the region only across
the stacks, which obstruct M1 to M4, so their horizontal wires have M6 alone. In run r12 most of
the global-route overflow lay there, and a soft blockage now keeps global placement out of the
corridor over the stacks' height (run r13).

7.4 Power grid and routing
--------------------------

The grid uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7 straps that are the
block's supply pins. Each macro gets M5 straps at a 1.2 um pitch over its M4 supply pins. Signal
routing uses M2 to M7. The IR-drop limit is the specification's 2% per rail with 1.5 mW per macro.

The keep-out cuts every M7 strap that crosses it. With M7 at a 10.8 um pitch, the nearest full
straps stood 3 um east of B's first read macro, whose supply then dropped 3.5% on VDD and 3.2% on
VSS in run r2, against at most 0.7% anywhere else. M7 therefore runs at 5.4 um, which puts a pair
of straps over each west stack.

7.5 Timing at placement and global routing
------------------------------------------

Run r13, at SS with the 5% derates, the 10% macro derate and the 35 ps setup uncertainty, places
with a worst setup slack of -119.9 ps on ideal clocks, reaches +1.2 ps after the tree's repair and
+0.5 ps after repair on global-route parasitics. The groups of endpoints at global routing are
listed below (grt_paths.txt of ``flow/route_report.tcl``).

==================================  ==============
Endpoints                           Worst setup
==================================  ==============
A read eligibility                  +50.7 ps
B read eligibility                  +39.3 ps
A write eligibility                 +98.2 ps
B write eligibility                 +117.7 ps
A pick grant                        +1.0 ps
B pick grant                        +3.9 ps
A bank state                        +2.7 ps
B bank state                        +4.0 ps
==================================  ==============

The read starvation cap joins the read queue's candidate registers (section 8.2), which need a
reserve of 40 ps. The registered RFM request term (section 3.7) took the RAA threshold compares off
these paths, which had held them to +8.5 ps in run r11. The reserve is shown on estimated wires
only, and B's is 0.7 ps short of it. The placed slack of the pick and bank paths moves by more than
100 ps between placements of one floorplan (runs r11 to r13), and the tree's repair recovers it.
SLVT cells are 18.0% of all cells in the test command's placement.

Repair on global-route parasitics works to a setup margin of 30 ps and to 20% below the slew and
capacitance limits (``flow/grt_setup.tcl``; runs to r23 repaired to 0 ps and to the limits),
because routed, extracted wires read slower than global routing's estimate: by 30 to 70 ps on the
pick, bank and eligibility paths in run r13, and in run r21 setup went from -11.1 ps after global
routing to -97.9 ps on the routed base's sign-off parasitics, with 645 slew violations there.
Each such violation is a net that the routed repair (section 7.8) changes and routes again.

7.6 Scan
--------

Full scan is inserted on the legalized placement by ``flow/scan_insert.tcl``. Every flop becomes
its SDFH twin of the same drive and threshold flavour, in the same place. The chains are cut by
clock and region and never mix them: ten chains for A's 4,027 core_clk flops, ten for B's, three
for the 1,263 shared core_clk flops and one for the 412 ring_clk flops, 24 chains of 402 to 421
flops (within 10% of each other, under the 700-flop limit; run r20). Each group's chain count
follows from the longest length, lowered from the limit until the chains balance and fill the 24
scan ports. Each group is cut into vertical stripes
of equal flop count; a chain climbs the west half of its stripe and comes down the east half. A
synchronizer's first stage is followed in its chain by its own second stage, and no chain starts
or ends on the pair. SDFH has only a QN output, so a chain of odd length inverts. ``scan_en``
drives, from the RTL, the test enable of every clock gate, and through buffers every SE pin: the
flops of one region in one 12 x 12 um tile share a BUFx4 per 24 flops (487 buffers in run r20), and the
flow's repair builds the tree above them. Left to the repair alone, single drivers took up to 122
enables over 50 x 40 um and their slew reached 0.60 ns once routed (run r2). A buffer drives each
``scan_out`` port. Chain 23 (the ring) shifts on ring_clk, every other chain on core_clk.

After the tree, ``flow/scan_restitch.tcl`` reorders the flops of each chain so that those on one
clock leaf follow each other; each chain keeps its flops, its ports and its ends, and the
synchronizer pairs stay together and off the ends. In run r2 this took the leaf changes along the
chains from 5,797 to 1,499 and the hold buffers after the tree from run r1's 10,753 to 7,644.

The flow times ``constraints/flow.sdc``: the functional constraints with ``scan_en`` free and held
to 4 ns, so the shift paths from each QN to the next SI are repaired for hold with the functional
paths. Sign-off times each mode with its own case value on ``scan_en`` (0 in func.sdc, 1 in
shift.sdc). ``scripts/scan_shift_sim.py`` loads a pattern into every chain of the final netlist,
shifts it out and compares.

7.7 Clock tree
--------------

``core_clk`` enters on the west edge at the channel. Before the tree is built, three trunk buffers
at the pin split it into ``core_clk_a``, ``core_clk_b`` and ``core_clk_shared``, each carrying the
registers of one region, and the tree builder grows a separate tree below each trunk, so no clock
buffer below the first split drives registers of both schedulers. The tree uses BUFx12 (LVT) with
wires estimated on M5. ``ring_clk`` has its own tree, which reaches the ring's registers only.

The payload macros' clock pins leave the net before the tree is built, since the tree builder
would give them a tree of their own, clocked well before the registers. After the tree,
``flow/clock_repair.tcl`` gives each macro a BUFx4 of its own on a free-running tap of its
scheduler's trunk, chosen so that the macro's clock arrives about 40 ps before the mean of its
region's registers at SS. The arrival is measured and the tap chosen again twice. An early macro
clock shortens the hold padding on the write inputs and gives the read data more time; the write
paths from the payload registers are short.

After the tree the port budgets are set against the mean register arrival (signoff's
``at_mean_arrival``) and setup and hold are repaired at SS and FF together, with a 13 ps hold
margin and 15 ps more at the macro inputs (``constraints/flow_tree.sdc``). Run r7 repaired with
20 ps everywhere and signed off at +7.9 ps worst hold with 7,590 hold buffers, 5,929 of them on
scan steps inside one clock leaf, whose estimated and extracted delays are closest. The macro
clock pins hang on the register tree after it is built, so their arrival is the least certain and
keeps the larger margin. ``flow/clock_report.tcl`` reports the tree's separation, the insertion delay and spread
per clock, corner and region, the macros' offsets and the port registers' offsets from the mean,
after the tree and after global routing.

7.8 Routed repair
-----------------

The routed base variant is repaired on the wires that sign-off extracts from it (``make
route-eco``, ``flow/route_eco.tcl`` and ``flow/route_eco_drt.tcl``) in two passes. The first
repairs the routed base into the variant ``closure_1``. The second repairs ``closure_1`` on its
own extracted wires into the variant ``closure``, the base revision that is signed off and handed
off, and changes only a few nets. The base variant's detailed route stops after its pass 3 with
its last violations left (``ROUTE_LAST_PASS`` in the Makefile), because the router's later passes
over the bank rows' gated clocks take hours on three to five threads, and the first pass's
detailed route, which has no pass limit, routes those windows again.

Each pass reads the sign-off command's parasitics of its start at SS and FF, so that it starts
from sign-off's own slack, slew and clock arrivals. Clock tree synthesis names a gated clock's
nets and buffers after the gate's escaped name, with a backslash before each '/', which the
extraction drops, so the pass reads copies of the files with the database's names restored
(``scripts/spef_escape.py``). A pass then:

- re-places every gated clock subtree whose root buffer stands more than 50 um from its clock gate
  (``flow/clock_eco.tcl``). The root goes beside the gate, each leaf buffer to the mean place of
  its registers, and BUFx12 delay buffers between gate and root bring the subtree's mean register
  arrival to that of the other registers of its region. The subtree's nets are replaced by new
  ones, so that the old wires' parasitics leave with them;
- moves every other leaf clock buffer that stands more than 20 um from the mean place of its
  registers to that place (the macros' clock buffers excepted), and splits a leaf whose registers'
  bounding box has a half perimeter over 30 um and whose clock pins see more than 45 ps at SS. Its
  registers, sorted along the box's longer side, are cut into runs of equal count, one for each
  30 um (at least two registers a run), and a copy of the leaf (same cell, input net and
  non-default rule) stands at the mean place of each run but the first. A moved leaf and each copy
  take the placement group of most of their registers (none for the shared registers), and the
  leaf's dummy loads move with it;
- repairs slew and capacitance, then setup to a 10 ps margin, then hold to a 5 ps margin, with the
  cells that every flow stage takes. While setup and hold are repaired, the 120 read eligibility
  endpoints that revision 2's cap joins (section 7.5) carry a maximum delay of the clock period
  less 40 ps, which OpenSTA checks with both clock latencies, the uncertainty and the
  reconvergence pessimism as it checks the period, so repair keeps their 40 ps reserve. The
  exception is removed before the constraints are written;
- legalizes only the new, resized and re-placed cells, with every other cell locked. A new cell
  outside both schedulers that lands in a region goes to the shared area at the point nearest its
  shared neighbours, and a grouped cell left outside its fence is moved inside and legalized once
  more. Where a cell finds no free site, the existing cells within 5 um, and then within 20 um, are
  freed as well. A cell whose threshold voltage alone changed stays locked, because the kit's R, L
  and SL libraries draw each cell alike apart from the implant layers, so the wires of its nets
  stay;
- repeats the repair and the legalization, up to three rounds, until setup, hold and slew are met
  or a round changes none of them, since legalization moves the changed cells;
- saves the repaired database (``5_eco_repaired.odb``) for the logic checks, removes the wires of
  every net whose pins, cells' footprints or places changed, and runs the router's pin access and
  the global route with the flow's settings (``5_eco_groute.odb``);
- routes it in detail in a process of its own. A route that stops with DRT-1231 (a pin without an
  access point) has the nets of that pin's cell unrouted as well and starts again in a new
  process, at most three times, because a second route in the same process stalls;
- fills the rows and connects the supplies. The flow's finish stage then writes the final report
  and the netlist, and for the second pass the GDS.

Every net that keeps its wires is timed on sign-off's extracted parasitics throughout the pass,
also after repair has touched one of its cells. A changed net has no extracted wires until it is
routed and is estimated at its cells' places. The kit's signal wire RC reads low against the
routed, extracted wires, the more so the more loads a net has (run r25), so the estimates differ
by corner, as the table below gives. The slow corner's scale keeps setup repair from reading a
changed net faster than its route, and the fast corner keeps the kit's values, because a scaled
estimate there reads a changed net slower than its route and hides hold misses.

========================================  ========================  ========================
Changed net                               SS (R, C times the kit)   FF (R, C times the kit)
========================================  ========================  ========================
Fewer than ten loads                      1.5, 1.15                 1, 1
Ten or more loads, and repair's own       2, 1.25                   1, 1
========================================  ========================  ========================

Each pass is kept by a stamp of its scripts, its settings and the routed results that it starts
from (``scripts/eco_stamp.py``), so that ``make signoff`` resumed on a kept build folder does not
repeat it.

8 Read starvation cap (revision 2)
==================================

Revision 2 adds a read starvation cap to both schedulers. Each scheduler counts the core cycles
for which its oldest read has been the oldest. Once that count reaches the starvation limit ``L``,
the read is starved, and while the read queue is in service it is the only read candidate, so it
outranks row hits. ``L`` is held in ring field 24 (bits 159:154, section 5.3). ``L`` = 0 turns the
cap off, and revision 2 then issues exactly the commands of the base revision. The base revision
ships without the cap, and sections 1 to 7 describe it unchanged.

8.1 Wait count
--------------

The oldest read in a cycle is the oldest valid entry of the read queue in that cycle
(section 3.5). Reads allocated later are younger, so the oldest read changes only when it leaves
the queue or when a read is allocated into an empty queue. A read leaves only at the end of cycle
t+1 after its RD grant in cycle t, or by a core reset. No read is forwarded, cancelled or dropped
after allocation: an uncorrectable request is never allocated (section 3.2), and a read with an
uncorrectable payload is still issued (section 3.10).

The requirement counts "the oldest read's wait". Revision 2 counts it from the cycle in which the
read becomes the oldest, not from its allocation, because one counter per scheduler then serves,
where a count from allocation would need one per read entry. The worst case that this reading
allows behind older reads is given in section 8.3.

The wait count ``W`` holds the number of cycles since the oldest read became the oldest,
saturating at 63. A read that becomes the oldest in cycle s has ``W`` = min(c - s, 63) in cycle c.
At the end of every cycle ``W`` is loaded with:

- 0 when the read queue holds no valid entry in that cycle, or when the oldest read leaves at
  that edge (its RD is in ``grant_q``);
- otherwise ``W`` + 1, held at 63.

The count runs in every cycle in which the oldest read waits, whatever the queue in service, the
all-bank request, the throttle level or the limit. A limit written while a read waits therefore
acts on the wait already counted.

The oldest read is starved in cycle c when ``L`` of cycle c is not 0 and ``W`` >= ``L``, that is
from its (L+1)th cycle as the oldest, when its wait has passed ``L`` cycles. At ``L`` = 63 this
is the cycle in which ``W`` reaches 63. Because ``W`` saturates, a starved read stays starved until
it leaves, unless an apply raises or clears ``L``.

8.2 Eligibility
---------------

The cap acts in the eligibility stage (section 3.7). The pick and its kill masks (section 3.9) are
those of the base revision, so the single-cycle loop keeps its length. When the read queue is in
service in cycle c and its oldest read is starved in cycle c, the eligibility of cycle c treats
every other read entry as not valid. Two rules follow:

- no read entry other than the oldest is a candidate;
- the oldest read's PRE candidate waits for no other entry's row hit, because the row-hit banks
  of section 3.7 are then formed from the oldest read alone, which is not a hit when it needs a
  PRE. Its PRE closes a row that younger reads still hit and clears their hit bits
  (section 3.5).

Without the second rule, a starved read behind a row hit of its own bank would never be granted,
because the hit is no longer a candidate either.

In the cycle in which the oldest read's RD is in ``grant_q``, that read leaves at the end of the
cycle. In that cycle the other reads' column and ACT candidates are formed as in the base
revision, and only their PRE candidates stay out. The pick two cycles after the starved read's RD
therefore sees the base revision's column candidates, and a stream of row hits in which each read
is ready when it becomes the oldest keeps one RD every two cycles at every limit. Without this,
the starved read stays the only candidate in the cycle of its RD grant and the next, both masks
kill it, and at ``L`` = 1 such a stream gets at most one RD every three cycles (19.2 GB/s). The
PRE candidates stay out because the row-hit banks of that cycle still leave out the other reads'
hits (section 8.4).

Of the registered candidates, only the read queue's column, ACT and PRE vectors change. The write
queue's candidates, the all-bank candidate and the grant registers are formed as in the base
revision. With one read candidate left, the pick grants the starved read's PRE, ACT and RD as soon
as their timers and the kill masks allow.

The PRE bypass never acts on stale bank state. Eligibility in cycle c reads bank state and hit
bits that include the grants up to cycle c-2, and both kill masks remove every candidate of a bank
that was granted any command in the two previous picks: the first mask through the bank of
``grant_q``, the second in the eligibility stage through the bank of ``grant_q`` one cycle earlier
(section 3.9). A PRE candidate formed in cycle c is granted at the earliest in cycle c+1, and only
if its bank had no grant in cycles c-1 and c, so its timers include every earlier RD, WR and ACT
of the bank. In the same way a younger read's RD to the bank of a PRE granted in cycle p is killed
in the picks of cycles p+1 and p+2, and the PRE clears its hit bit at the end of cycle p+1, also
when an apply ends the starvation in between.

The starved read outranks every other read, not only row hits, so the other reads' ACT and PRE
commands to other banks wait as well. This keeps the cap to a gate per entry
and makes the bound of section 8.3 independent of the other reads. The cost is bandwidth at small
limits. At ``L`` = 1 every read that misses its row is served alone, one RD about every
t_rcd + 2 = 17 cycles when the reads find their banks closed and every t_rp + t_rcd + 3 = 33
cycles when they find another row open, against up to one every two cycles without the cap. A
limit below the wait that an ordinary row miss has as the oldest read (up to X of section 8.3)
starves such reads and serializes them. The limit belongs to the customer's camera traffic QoS
policy, and run ``cap_workload`` measures the bandwidth of a row-miss stream at limits of 1, 32
and 63 (section 9.3).

8.3 Wait bound
--------------

The service time X of a starved read is built from the longest constraints that can hold back
its PRE, its ACT and its RD. Every constraint is counted from the command that starts it, as in
section 4 (t_wr, t_wtr_l and t_wtr_s from the WR command). The terms and their values at the reset
values of section 4 are listed below.

=========  ===========================================================  =====
Term       Definition                                                   Reset
=========  ===========================================================  =====
M_pre      max(t_ras, t_rtp, t_wr) = max(29, 7, 43)                     43
M_act      max(t_rc, t_rrd_l, t_rrd_s, t_faw) = max(44, 5, 2, 10)       44
M_rd       max(t_ccd_l, t_wtr_l, t_ccd_s, t_wtr_s, t_throttle)          25
           = max(5, 25, 2, 19, 4)
X          max(max(max(M_pre, 3) + max(t_rp, 3), M_act)                 73
           + max(t_rcd, 3), M_rd) = max(max(43 + 15, 44) + 15, 25)
=========  ===========================================================  =====

The rank has no rank-to-rank turnaround, since the sub-channel has one rank. t_throttle is below
the other terms of M_rd at the reset values, so X is 73 cycles with and without the throttle.

For ``L`` >= 1, the RD of a read that becomes the oldest in cycle s is granted by cycle T + X,
where T = max(s + L, P + 1, d + 1, r + t_rfc). Here ``L`` is the limit in use at the grant, P the
cycle of the last apply before the grant (section 5.4), d the last cycle before the grant in which
the write queue is in service, and r the last cycle before the grant in which a REFab or RFMab is
granted. A term without such a cycle is left out, and the term P + 1 can be left out when that
apply kept ``L``. Each parameter in X takes its greatest value in use from cycle T - 63 to the
grant, and t_rfc in r + t_rfc the value loaded by that REFab or RFMab, because timers loaded
before an apply run out with their old values. Without applies, drains and refresh the oldest read
is granted at most L + 73 cycles after it became the oldest (136 cycles at ``L`` = 63), and its RD
reaches the DFI four cycles later (section 3.11).

The bound follows from the pipeline. From cycle T on, the read is starved, the read queue is in
service and no all-bank command is requested, since a later request would put a REFab or RFMab
before the RD and so move r. From the pick of cycle T + 1 only the read's own commands are
granted. A constraint started by an earlier grant ends by T + M_pre for its PRE, by T + M_act or
T + t_rp for its ACT, and by T + t_rcd or T + M_rd for its RD. Its own PRE, ACT and RD then follow
each other by the constraint between them, and by at least 3 cycles, because the eligibility stage
sees a bank's new state from cycle t+2 of a grant in cycle t (section 3.9).

A read with k older reads in the queue in its first valid cycle becomes the oldest at most
k(L + X + 2) cycles later, since each older read is granted within L + X cycles of becoming the
oldest and leaves at the end of the next cycle. Without applies, drains and refresh its wait is
therefore at most k(L + X + 2) + L + X cycles. With ``READ_DEPTH`` = 20 (k = 19), ``L`` = 63 and the
reset values this is 2,758 cycles (3.06 us). ``L`` = 0 gives no bound, as in the base revision.

8.4 Registers
-------------

The new registers are listed below. Each scheduler holds its own copy of the first four, which its
core reset clears. The ring domain holds the fifth, which the ring reset clears. Every one is
reset to 0.

================  ==========  ==============================================================
Register          Width       Loaded
================  ==========  ==============================================================
``limit``         6           on the scheduler's apply pulse, with the parameter shadows, from
                              ``limit_update`` without a clamp
``wait_count``    6           every cycle, as ``W`` of section 8.1
``starved``       1           every cycle, with ``limit_next`` != 0 and ``W_next`` >=
                              ``limit_next``, where ``W_next`` is the value that
                              ``wait_count`` loads and ``limit_next`` is ``limit_update`` on
                              the apply pulse and ``limit`` otherwise
``oldest_read``   READ_DEPTH  every cycle, one-hot, with the oldest, by this cycle's age
                              matrix, of the read entries that stay valid (valid, and not the
                              entry whose RD is in ``grant_q``), or with the entry allocated at
                              this edge when none stays, or with 0
``limit_update``  6           at a ring update edge, with field 24's shift stage, on
                              ``ring_clk``
================  ==========  ==============================================================

A read allocated at an edge is younger than every entry that stays valid, so ``oldest_read``
holds the oldest valid read of the next cycle. Its finder reads flip-flops only, and the request
path ends at the allocation as in the base revision (section 3.3). ``oldest_read`` and
``starved`` therefore equal their definitions in the cycle in which they are read.

The eligibility stage reads ``starved`` and ``oldest_read`` from flip-flops. For each read entry,
one gate removes its valid bit from the row-hit banks and from its PRE candidate while another read
is starved, and one gate at the register inputs removes its column and ACT candidates in the same
case unless the leaving term of section 8.2 holds. The leaving term is the AND-OR of
``oldest_read`` with the one-hot entry of ``grant_q``. It joins only at that last gate, so it stays
off the row-hit path of the PRE candidates. The pick is unchanged. A flat trial synthesis of the
patched copy (Yosys and ABC at 1,111 ps on the ASAP7 RVT SS libraries, outside the flow) adds 212
cells to each scheduler, 33 of them flip-flops and most of the rest in the oldest-read finder, and
6 flip-flops in the ring domain.

The ECO changes more cells than that. Synthesis of revision 2 merges the new terms deep into the
candidate cones, and it shapes the parity trees of the signatures and the decode syndromes anew
although their function is unchanged. An equivalence proof cannot match two parity trees of
different shapes, so the patch takes revision 2's whole cone for every register whose function
changes and for every register whose parity cone was reshaped, and it removes the start's gates
that then drive nothing. The remaining start cells keep their masters, and at most 300 of them
may move or be taken out by repair's rebuffering on the new cells' nets, both named in the
ECO's report of moved cells. The patch of a copy of run r13's global-route database is given below by module. It
adds 72 flip-flops and 8,853 gates and removes 7,628 gates. Sign-off's equivalence check proves the
patched netlist equal to revision 2's synthesized netlist.

==========================  ==========  ============  =============
Module (both schedulers)    Flip-flops  Gates added   Gates removed
==========================  ==========  ============  =============
Read queues                 54          4,947         3,799
Signatures                  0           3,572         3,603
Request decode              0           273           226
Parameter shadows           12          24            0
Ring                        6           6             0
Other                       0           31            0
==========================  ==========  ============  =============

``limit`` crosses from the ring domain exactly as the parameters do. Each scheduler loads it on its
own apply pulse (A in cycle P, B in P+2) from the ring's update stage, and ``starved`` takes
``limit_next`` through its compare in the same way as the base revision forms the ACT permission
(raa[b] < raammt, section 3.7) from the next raammt on the apply pulse. Field 24's update stage is
therefore one more update stage of the qualified crossing of section 5.4, with its stability
argument and its exception.

In the base revision field 24 is reserved and has only a shift stage (section 5.3). Revision 2
takes it for the new 6-bit field that the requirement asks for, so that the ring keeps its 202 bits
and every other field keeps its place. It adds the update stage ``limit_update``, which an update
loads like that of every read-write field. As for every field, a read returns the shift stage,
which holds what was last shifted in, and the limit in use cannot be read. Ring field 24 of
revision 2 is given below.

=====  ================  =====  =======  ==========  =====  ===================================
Field  Name              Width  Bits     Access      Reset  Meaning
=====  ================  =====  =======  ==========  =====  ===================================
24     starvation limit  6      159:154  read-write  0      ``L`` in core cycles, where 0 turns
                                                            the cap off
=====  ================  =====  =======  ==========  =====  ===================================

8.5 Drains, refresh and throttle
--------------------------------

The cap does not change the queue in service. A drain starts only at ``wm_high`` or with an empty
read queue (section 3.8), and a starved read is a valid read, so the cap neither starts, ends nor
shortens a drain. While the write queue is in service no read is a candidate, in either revision,
and the count keeps running. A drain therefore adds its full length to the wait, and its writes
can close and reopen the read's bank, which is why d enters the bound. A read that became starved
during a drain is the only read candidate once the read queue returns to service.

A drain ends only by the rules of section 3.8, so writes that arrive as fast as they are drained
can hold it without end. The oldest read then waits without bound, in revision 2 as in the base
revision. The cap bounds the wait against row hits, as the requirement asks, and the bound against
write traffic is left to the customer's QoS policy, through the watermarks of section 4 and the
fabric's write rate.

An all-bank request removes every candidate, the starved read's included, and its PREab closes
the read's bank (section 3.7). Refresh and refresh management are never delayed by the cap. The
count keeps running, and the bound of section 8.3 starts again at the end of the last t_rfc
through its term r + t_rfc. Because t_rfc (266 cycles at the reset values) is longer than any
limit, the oldest read is usually starved when traffic resumes after a REFab or RFMab, and it is
served first. The thermal throttle only spaces column commands (section 3.6), and t_throttle
enters the bound through M_rd.

A starved read is held back only by conditions that end without help from other reads: its bank,
group and rank timers, rank.busy and the tFAW slots, which run out; the all-bank request, which the
all-bank commands serve; and raa[b] < raammt, which an RFMab restores, because a count at
``raammt`` is at least ``raaimt`` and raises the all-bank request (section 3.7). No read waits for
an address compare or for a write (sched_pair Interface, section 8.1). A starved read in a full
read queue therefore cannot lock the block. The full queue holds ``req_ready`` at 0
(section 3.4), so no new write can extend a drain, and the read's RD frees an entry once its
timers and the drain in progress allow.

8.6 Limit changes and resets
----------------------------

An update of field 24 in traffic reaches the schedulers by the apply handshake (section 5.4). A
loads ``limit`` at the end of cycle P and B at the end of cycle P+2, so both instances change the
limit at the same point of their command sequences. ``W`` is not touched. From the next cycle the
new limit acts on the count already reached: a lower limit, or a first non-zero one, can make the
oldest read starved at once, a higher one can end its starvation, and 0 turns the cap off. The
bound of section 8.3 then runs from P + 1 with the new limit.

A core reset alone clears ``limit``, ``wait_count``, ``starved`` and ``oldest_read`` together with
the queues. The reload apply after the reset (section 2.3) loads ``limit`` from the ring's update
stage, which the ring keeps, so the cap returns with its programmed limit before ``req_ready``
rises and before any read is allocated.

A ring reset alone returns both stages of field 24 to 0, as it returns every read-write field to
its reset value (section 5.3). No apply is generated, so the schedulers keep the limit in use and
traffic is not disturbed. The update stages change only at ring edges, so an apply in progress
loads A and B with the same limit, as it loads them with the same parameters, with the one
exception that section 5.4 states. The next apply, including the reload after a later core reset,
loads 0 and turns the cap off, together with the reset values of section 4, until the master
writes the whole image again and updates it (sched_pair Interface, section 8.8). After both resets
the cap is off until then.

8.7 Lockstep
------------

``limit`` enters the signature (section 3.12) after the parameter shadows, as bits 1810:1805 of
the concatenation, where the base revision pads with zeros. The fold keeps its 57 words. A
divergent limit is therefore flagged as a divergent parameter shadow is, whether or not a read is
starved.

``wait_count``, ``starved`` and ``oldest_read`` stay out of the signature, like the queue state.
They act on the commands only through the read candidates, so a divergence among them becomes
visible only as a different grant in one instance. A different grant changes the instance's DFI
command, or, for two reads of one address, the issue record of its RD (tid, wbptr, deadline and
poison), and the compared record holds both (sections 3.11 and 5.1). The comparator then raises
the fault pair in the cycle after B's command, within the 6-cycle target. Two reads of one address
with equal tid, wbptr, deadline and poison give identical records, and their order is not visible
at any port. The same holds for an ACT or PRE granted for another entry of the same bank and row.

A divergence from an upset that changes no grant leaves the bank state alike in both instances
and ends when the oldest read leaves, since ``W`` then clears in both and ``oldest_read`` is
reloaded from the queue every cycle. A stuck-at fault in one of these registers stays latent until
it changes a grant, and the compare flags it then. For example, bit 5 of A's ``wait_count`` stuck
at 0 keeps A's cap from engaging at limits of 32 or more, and the pair rises when B's cap first
grants differently from A.

The reference model's ``starvation_cap`` switch selects revision 2: field 24 gets its update
stage, the schedulers load ``limit``, and the cap acts whenever the limit is not 0. With the limit
at 0 the trace equals the base revision's, which run ``cap_limit_0`` shows (section 9.3).

9 Verification
==============

9.1 Verification clocking
-------------------------

The testbench and the reference model use a ring period of exactly 18 core periods (19.998 ns at
1.111 ns) with the ring's rising edge 9.25 core periods after the core's rising edge of each 18th
cycle, so ring edge r falls inside core cycle 18r+9, and no two edges coincide.

9.2 Protocol models
-------------------

Two Murphi models hold the DDR5 command protocol of sections 3.5 to 3.9. ``make model`` runs them
with rumur on four threads, outside CI.

``ddr5_messages.m`` treats every request, command, refresh tick, throttle level and core reset as
one message, at two banks in two groups, two rows, two read and two write entries, one rank and
one core reset. A state machine per bank flags unexpected commands, an ACT at RAAMMT and any
command inside tRFC. The model checks same-address order, and that every request can complete
and every pending refresh be served.

``pick_pipeline.m`` holds the pipeline cycle by cycle at three banks in two groups. A checker keeps
the remaining cycles of each constraint of section 3.6. Parameters of 2 to 4 cycles and tFAW
windows of 5 to 7 pass, and the R2, R3, turnaround and ACT-then-refresh collisions are reached as
cover points. A weakened pipeline (no opposite-direction kill, an entry freed at the grant edge, a
row-hit bit from the current rows, rank-gap kills only under throttle) is caught in every case.
The largest run has 2.3 million states and takes 78 to 84 s.

The models found three faults in earlier text, now fixed: the second mask's rank-gap kills for
tRRD_S and tCCD_S of three or more, the lower limit of 2 on ``raaimt`` (at 1 every ACT calls for
an RFMab before its own column command and the scheduler livelocks), and the load of the raa
counters at the init precharge (a core reset between refresh management commands would otherwise
let the DRAM's count pass RAAMMT). A read and a write of one address are not ordered by the
block, as doc/interface.rst states.

The models leave out the timers (message model), ingress, payload, lockstep, parameter changes in
traffic, the four-slot tFAW tracker (two slots), and liveness under fairness. A stream of row
hits can hold a row-miss read without limit in the base revision.

For revision 2, ``pick_pipeline.m`` also holds the read starvation cap of section 8
(``CAP_LIMIT``, where 0 leaves it out), with the release of the other reads' column and ACT
candidates while the starved read's RD is in ``grant_q``, and a checker that counts the oldest
read's wait from the cycle in which it became the oldest to its RD grant. An invariant holds that
wait within L + X of section 8.3, computed from the model's parameters. The count starts again
after every cycle of write service and every apply, as the terms d + 1 and P + 1 of the bound do.
One bank and two read entries, with t_rtp of 4 so that the PRE is not ready in the gap between two
hits, are the smallest sizes at which a stream of row hits holds a row-miss read. There the cap
passes at a limit of 2, and the wait reaches the bound of 12 cycles exactly, since a bound one
cycle shorter fails (run ``cap-reaches-bound``). With the cap left out, the oldest read waits more
than 100 cycles past the bound (run ``cap-off``). With the starved read's PRE still waiting for
row hits, nothing is granted and the read also waits more than 100 cycles past the bound (run
``weak-cap-pre``), which is why section 8.2 drops that condition.

At three banks and three read entries, limits of 1 to 3 pass with the parameters of the base runs,
with rank gaps of 3, with mixed parameters, with throttle, and with an apply that switches the
limit between 2 and 0 in any cycle (run ``cap-limit-update``). That run reaches a starved read's
PRE past a row hit of its bank in the cycle after an apply has cleared the limit. Without the
release, no RD follows a starved read's RD two cycles later (run ``weak-cap-relief``). With a first
mask that lets a PRE through to the bank of a column grant, the starved read's PRE is granted
inside tRTP at a limit of 1 (run ``weak-cap-bank-kill``). The same weakening also fails the base
pipeline, where a write drain's PRE can follow a RD, so the PRE bypass rests on the bank kills of
section 3.9 as the base revision does. At three banks with two read and two write entries, the cap
passes with drains (run ``cap-drain``), and a checker that counts through the drains fails (run
``cap-drain-counted``), since a drain adds its length to the wait (section 8.5). That run is the
largest cap run, with 1,293,777 states in 39 s.

The cap runs leave out refresh ticks and refresh management, whose effect section 8.3 states
through the term r + t_rfc, and an apply switches the limit only between ``CAP_LIMIT`` and 0. The
model's count stops at the limit rather than at 63, because larger counts act alike while the limit
is fixed.

9.3 Revision 2 runs
-------------------

The testbench runs of revision 2 are listed below. Each runs the revision 2 RTL against the
reference model with its ``starvation_cap`` switch on, and each bound is taken from section 8.3 at
the run's parameters, with the wait counted from the first cycle in which the read is the oldest
to its RD grant (its DFI cycle less four).

====================  ==========================================================================
Run                   What it must show
====================  ==========================================================================
``cap_limit_0``       With field 24 at 0 in every image, the stimulus of every base revision run
                      gives that run's expected outputs unchanged.
``cap_hit_stream``    A row-miss read behind a stream of row hits to its bank, at ``L`` of 1, 2
                      and 32, is granted within L + X of becoming the oldest, and after each
                      starved RD the next RD follows two cycles later when it is ready.
``cap_limit_63``      At ``L`` = 63 the read is starved from its 64th cycle as the oldest and
                      granted within 136 cycles.
``cap_limit_update``  Applies that set, raise, lower and clear ``L`` while a read waits, one of
                      them in the cycle of the starved read's PRE grant, keep the bound from
                      P + 1, and A and B stay in lockstep.
``cap_core_reset``    A core reset alone in traffic with ``L`` not 0: the reload apply restores
                      ``L`` before ``req_ready`` rises, and a read offered in the first cycle
                      with ``req_ready`` 1 is capped as before the reset.
``cap_ring_reset``    A ring reset alone in traffic: the schedulers keep ``L``, field 24 reads
                      back 0, a shift at the first edge with ``ring_ready`` 1 is taken, an update
                      of an image with field 24 at 0 turns the cap off, and a rewritten image
                      turns it on again.
``cap_drain``         A starved read meets drains whose writes reopen its bank. No read is a
                      candidate during a drain, the drains start and end as in the base
                      revision, and the read is granted within d + 1 + X.
``cap_refresh``       A starved read across a REFab and an RFMab is granted within
                      r + t_rfc + X.
``cap_fault_inject``  Upsets and stuck-at faults in ``limit``, ``wait_count``, ``starved`` and
                      ``oldest_read`` of B, with two queued reads of one address that differ in
                      the tid alone: every fault that changes a grant raises the fault pair by
                      the cycle after B's changed command, and a fault that changes none is
                      listed as latent. ``make rev2-fault`` runs 17 such faults on this case,
                      besides 12 on ``cap_hit_stream``. No single upset can swap the pair,
                      because ``oldest_read`` is loaded anew every cycle. In the swap fault, the
                      younger read's bit of ``oldest_read`` held at 1 from an empty queue on
                      lets B's cap engage while A's is off, B grants the younger read's ACT
                      and RD where A grants the older's, and only ``issue_tid`` differs.
``cap_workload``      The refresh-free window of ``workload``, with read row hits in three or
                      more bank groups, keeps one RD every two cycles at ``L`` = 63 (28.8 GB/s).
                      Writes are limited by t_ccd_l_wr to eight WR per t_ccd_l_wr cycles
                      (25.6 GB/s at the reset values). A row-miss stream at ``L`` of 1, 32 and
                      63 prints its bandwidth and its longest oldest-read wait against the bound.
====================  ==========================================================================
