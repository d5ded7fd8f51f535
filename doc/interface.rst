=====================================
sched_pair Interface
=====================================

1 Design
========

sched_pair takes memory requests from the fabric on its west edge and drives the DFI command and
data-enable signals of two DDR5 sub-channels to the PHY on its east edge. Scheduler A drives
sub-channel A. Scheduler B runs the same request stream two core cycles later and drives sub-channel
B. The column commands of sub-channel B are reported to the fabric on the issue sideband, and the
dual-rail fault pair reports to the safety island, both on the south edge. Timing parameters and the
error log are written and read through a serial register ring on the north edge.

The scheduling rules are given in the sched_pair Specification, which this document cites by
section. Cycle numbers follow its conventions (section 1.1).

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the table below. The reset value is the value that an output holds while the
logic that drives it is in reset. A port whose clock is marked async has no timing relation to any
clock of the block.

==================  =====  ===  =========  ====================  =======  =========================================
Port                Width  Dir  Clock      Edge                  Reset    Description
==================  =====  ===  =========  ====================  =======  =========================================
core_clk            1      in              west, at channel               core clock
core_rst_n          1      in   async      west, at channel               core reset, active low
req_valid           1      in   core_clk   west                           a request beat is offered
req_ready           1      out  core_clk   west                  0        the block can take a beat
req_data            128    in   core_clk   west                           request word
req_ecc             9      in   core_clk   west                           request check bits
dfi_a_address       56     out  core_clk   east, north half      0        sub-channel A command and address,
                                                                          four phases of 14 bits
dfi_a_cs            4      out  core_clk   east, north half      4'b1111  sub-channel A chip select per phase,
                                                                          active low
dfi_a_wrdata_en     4      out  core_clk   east, north half      0        sub-channel A write data enable
dfi_a_rddata_en     4      out  core_clk   east, north half      0        sub-channel A read data enable
dfi_b_address       56     out  core_clk   east, south half      0        as dfi_a_address, sub-channel B
dfi_b_cs            4      out  core_clk   east, south half      4'b1111  as dfi_a_cs, sub-channel B
dfi_b_wrdata_en     4      out  core_clk   east, south half      0        as dfi_a_wrdata_en, sub-channel B
dfi_b_rddata_en     4      out  core_clk   east, south half      0        as dfi_a_rddata_en, sub-channel B
issue_valid         1      out  core_clk   south                 0        B issued a RD or WR in this cycle
issue_write         1      out  core_clk   south                 0        the issued command is a WR
issue_tid           48     out  core_clk   south                 0        transaction ID
issue_wbptr         16     out  core_clk   south                 0        write-buffer pointer
issue_deadline      41     out  core_clk   south                 0        deadline in B's timebase
issue_poison        1      out  core_clk   south                 0        poisoned request or uncorrectable
                                                                          payload
fault_flag          1      out  core_clk   south                 0        1 on a fault
fault_flag_n        1      out  core_clk   south                 1        0 on a fault
thermal_throttle    1      in   async      south, by keep-out             thermal throttle request
ring_clk            1      in              north, west end                ring clock
ring_rst_n          1      in   async      north, west end                ring reset, active low
ring_in             1      in   ring_clk   north, west end                serial data into ring bit 201
ring_out            1      out  ring_clk   north, west end       1        ring bit 0 (bit 0 of t_rcd at reset)
ring_shift          1      in   ring_clk   north, west end                shift the ring one place
ring_update         1      in   ring_clk   north, west end                load the update stages and capture
                                                                          the log
ring_ready          1      out  ring_clk   north, west end       0        the ring takes shift and update
scan_en             1      in              south, east of issue           scan shift enable
scan_in             24     in   shift      south, east of issue           scan chain inputs
scan_out            24     out  shift      south, east of issue  chain    scan chain outputs
==================  =====  ===  =========  ====================  =======  =========================================

The DFI ports of each sub-channel stand on the east edge beside the issue logic of their own
scheduler. The issue sideband is driven from B's issue stage, so its pins stand on the south edge
next to that logic, and the scan ports stand east of it. Every output is driven by a flip-flop
through at most one buffer.

``scan_out`` carries the last flip-flop of each chain, and its value after reset is that flip-flop's
reset value. Before scan insertion ``scan_in`` is unused and ``scan_out`` is tied to 0. The chain
count of 24 follows from the flip-flop counts. No chain mixes clock domains or scheduler regions,
and the 372 flip-flops of the ring domain form one chain, so the others are cut to within 10% of
that length. Chains 0 to 9 hold scheduler A, chains 10 to 19 scheduler B, chains 20 to 22 the
shared core-clock logic, and chain 23 the register ring, which shifts on ``ring_clk``.

2.2 Drivers and loads
---------------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in analysis, and every output drives 4 fF. The
routes from the fabric, the PHY and the safety island end in repeaters of about this strength at the
block's edge, so the input transitions in analysis are those of a buffered route. The 4 fF load
stands for the input pin of the neighbour's first repeater and a short stub of wire across the
boundary, because every route that leaves the block is buffered again at its edge.

2.3 Port timing budgets
-----------------------

The budgets below are external delays, counted from the mean clock arrival at the port registers.
The minimum delay is 0 for every port, so hold is checked with no credit from outside. Except for
the scan ports, the budgets apply in the functional mode.

=======================  ================  ==============  ===========================================
Ports                    Clock             Budget          Reason
=======================  ================  ==============  ===========================================
req_valid, req_data,     core_clk          input 555 ps    The fabric is distant, and its route takes
req_ecc                                                    half the period. The other half, less the
                                                           uncertainty, carries each pin through a
                                                           buffer to the codeword register in the
                                                           west strip.
req_ready                core_clk          output 555 ps   It returns to the fabric over the same
                                                           distance and leaves a register beside
                                                           the pin.
dfi_a_*, dfi_b_*         core_clk          output 390 ps   The PHY abuts the east edge, and 390 ps
                                                           covers its input wiring and capture at
                                                           the 1:4 ratio. The issue logic stands
                                                           beside the east pins, so the block's
                                                           share holds one flip-flop and a buffer.
issue_*, fault_flag,     core_clk          output 445 ps   The fabric's receiving logic and the
fault_flag_n                                               safety island lie beyond the south edge,
                                                           nearer than the request source.
ring_in, ring_shift,     ring_clk          input and       The ring master and any block chained
ring_update, ring_out,                     output 8 ns     after this one run on the same 50 MHz
ring_ready                                                 clock. 8 ns of the 20 ns period covers the
                                                           chain's wiring and leaves the ring logic
                                                           more than it needs.
thermal_throttle,        none              asynchronous    Each enters a two-stage synchronizer
core_rst_n,                                                (sync_2ff or reset_sync). Its path to the
ring_rst_n                                                 first stage is bounded by a maximum delay
                                                           of one period of the receiving clock, so
                                                           the synchronizer keeps its full
                                                           resolution time.
scan_in, scan_out        chain's clock at  input and       The tester launches and captures at
                         10 ns (shift)     output 5 ns     100 MHz, and half the period on each side
                                                           of the pins is the usual split.
scan_en                  none              static          It is held at 0 in func and at 1 in shift,
                                                           and must settle before the first capture
                                                           edge.
=======================  ================  ==============  ===========================================

In shift a tester drives and samples every port, so each port on either clock gets 5 ns, half the
10 ns period, on each side. The ring ports get 5 ns there instead of 8 ns, because 8 ns would leave
only 2 ns of the shift period inside the block.

3 Request channel
=================

3.1 Transfer rules
------------------

A beat is transferred at a rising ``core_clk`` edge at which ``req_valid`` and ``req_ready`` are
both 1, at most one beat per cycle. ``req_ready`` is a register and does not depend on
``req_valid``. The fabric can raise or drop ``req_valid`` and change ``req_data`` and ``req_ecc`` in
any cycle in which no transfer takes place, and ``req_data`` and ``req_ecc`` are ignored while
``req_valid`` is 0.

``req_ready`` is 1 only when both queues have room for every beat already in the decode pipeline and
one more (specification, section 3.4), so a beat offered while ``req_ready`` is 1 is never refused.
Both queues are counted because the op bit is known only after correction. A full write queue
therefore holds ``req_ready`` at 0 for reads as well, and a full read queue does the same for
writes. ``req_ready`` is 0 from one edge before the core logic enters reset until the recovery
sequence of section 8.7 ends.

3.2 Request word
----------------

``req_data`` carries the request fields of section 3.1 of the specification (``op``, ``bank``,
``row``, ``column``, ``tid``, ``budget``, ``wbptr`` and ``poison``), and ``req_ecc`` their (137,128)
SEC-DED code of section 3.2. The fabric encodes every beat. A single-bit error anywhere in the 137
bits is corrected in both schedulers and is neither flagged nor logged. An uncorrectable beat is
discarded (section 8.6).

The bank and row fields select the DRAM row, and the column appears on the DFI address with the RD
or WR. The ``tid``, ``wbptr`` and ``poison`` fields are stored with the queue entry and return on
the issue sideband. The budget is a latency in core cycles, which each scheduler adds to its own
timebase at allocation to form the deadline. The block does not interpret ``tid``, ``wbptr``,
``poison`` or the deadline, and none of them changes the order of service. A request with ``poison``
1 is served like any other and reports ``issue_poison`` 1.

A row hit transferred at the end of cycle a can appear on ``dfi_a_*`` at the earliest in cycle a+9,
and on ``dfi_b_*`` and the issue sideband in cycle a+11. These figures follow from sections 3.3, 3.7
and 3.11 of the specification.

4 DFI outputs
=============

``dfi_a_*`` carry the commands of scheduler A and ``dfi_b_*`` those of scheduler B. In normal
operation both sub-channels receive the same command sequence, B's two core cycles after A's. Each
output word is one DFI cycle of four phases at the 1:4 ratio. A command takes phases 0 and 1 of its
DFI cycle. The command encoding, the phase layout of ``dfi_*_address`` and ``dfi_*_cs``, and the
cycles in which ``dfi_*_rddata_en`` and ``dfi_*_wrdata_en`` are asserted are given in section 3.11
of the specification. An idle phase carries cs 1 and address 0, which is also the reset state. The
DFI ports are timed on ``core_clk``, which is the DFI clock of both sub-channels.

The block drives only the command, chip-select and data-enable signals of each sub-channel. The DFI
data, status, update and training interfaces are not part of it. The write data of a WR must reach
the PHY in time for the ``wrdata_en`` cycles of that WR. Sub-channel A's ``wrdata_en`` comes
``t_phy_wrlat`` - 2 cycles after the issue event of its WR (section 5), so the fabric must deliver
the data within that time, and ``t_phy_wrlat`` must be at least 2 more than the fabric's fetch
latency.

5 Issue sideband
================

The issue sideband reports each RD and WR of sub-channel B in the cycle in which it appears on
``dfi_b_*``. Sub-channel A received the same command two cycles earlier, so an issue event marks the
point by which both sub-channels hold the command. ACT, PRE and all-bank commands are not reported.
The fields of an issue event are listed below. In every other cycle all issue outputs are 0.

==============  ==================================================================
Port            Content in an issue event
==============  ==================================================================
issue_valid     1
issue_write     1 for a WR, 0 for a RD
issue_tid       tid of the request
issue_wbptr     wbptr of the request
issue_deadline  deadline stamped at allocation (specification, section 3.3)
issue_poison    poison of the request, or 1 when the stored payload was
                uncorrectable (specification, section 3.10)
==============  ==================================================================

The fabric matches read data by ``issue_tid`` and fetches the data of a WR by ``issue_wbptr``.
``issue_deadline`` is counted in B's timebase, which restarts at 0 after every core reset and wraps
at 2^41.

The payload of a queued request is held in SRAM words with their own SEC-DED code. A word with one
flipped bit is corrected before issue, so the event and the column on ``dfi_*_address`` carry the
values written at allocation, and nothing is flagged. An uncorrectable word still gives its event,
with ``issue_poison`` 1 and the other fields as read from the SRAM, and the error log records cause
bit 169 (payload uncorrectable). That cause alone does not set the fault pair. The pair rises when
only one scheduler reads an uncorrectable word, because the poison bits of the compared records
then differ (specification, section 3.10).

6 Fault pair
============

``fault_flag`` and ``fault_flag_n`` form a dual-rail pair. Without a fault, ``fault_flag`` is 0 and
``fault_flag_n`` is 1. A fault drives ``fault_flag`` to 1 and ``fault_flag_n`` to 0. The safety
island must also treat equal levels on the pair as a fault, because each rail has its own compare
tree and sticky register. A stuck rail then shows as equal levels once the other rail switches.

The pair is set by a mismatch between the compared records or signatures of the two schedulers and
by an uncorrectable request (specification, section 5.1). It stays set until a core reset or an
apply with ``fault_clear``. The first cause and its cycle are held in the error log (section 7.3).

An apply with the self-test bit set forces a mismatch in B's compared record. Boot software uses it
to see both rails switch and the self-test cause in the log, and then clears the pair and the log
with a second apply.

7 Register ring
===============

7.1 Shift and update
--------------------

The ring is a 202-bit shift register on ``ring_clk``, and it can be chained with the rings of other
blocks. The ring master drives ``ring_in``, ``ring_shift`` and ``ring_update`` and samples
``ring_out`` and ``ring_ready`` at rising ``ring_clk`` edges. The action at an edge is given in the
table below.

==========  ==========  ===========  =============================================================
ring_ready  ring_shift  ring_update  Action at the edge
==========  ==========  ===========  =============================================================
0           any         any          none
1           1           any          Shift. Every bit moves one place toward bit 0, and bit 201
                                     takes ring_in.
1           0           1            Update. Every read-write field loads its update stage from
                                     its shift stage, every read-only field captures the log, and
                                     an apply is requested.
1           0           0            none
==========  ==========  ===========  =============================================================

``ring_out`` shows bit 0, and a field is shifted least significant bit first, starting with field 0.
To write, the master shifts the whole image in over 202 shift edges, bit 0 first, and then gives one
update edge. To read, it gives an update edge, which captures the log, and then shifts 202 times,
sampling ``ring_out`` at each shift edge. The next image can be shifted in during the read. Because
every update also loads the read-write fields from their shift stages, those stages must hold the
intended values when a read begins, which they do after a write. The shift stages of the read-write
fields keep what was shifted in, so a read returns the values last written.

``ring_ready`` is 0 while the ring logic is in reset, and it falls one edge before the logic enters
reset (specification, section 2.3). The master must wait for ``ring_ready`` before the first shift after a ring
reset.

7.2 Apply
---------

An update requests an apply, which crosses to ``core_clk`` by a handshake (specification, section
5.4). In core cycle P the apply pulse loads scheduler A's parameter shadows and the refresh interval
copies, and carries out the control actions. Scheduler B loads its shadows in cycle P+2. The delay from the
update edge to cycle P varies by a few cycles because the clocks are asynchronous. An update given
while a handshake is in progress is applied by one more handshake once the first completes, with the
values of the last update.

The control bits act at every apply in which they are set, including the reload apply after a core
reset. The master must therefore write them back to 0 with a second update. A self-test bit left at
1 raises the fault pair after every core reset, and a ``fault_clear`` bit left at 1 clears a real
fault at the next update.

7.3 Field map
-------------

The ring holds the fields listed below. Offset is the bit position of the field's least significant
bit in the ring, and section numbers refer to the specification. Every shift stage resets to its
update stage's reset value, and a field without an update stage resets to 0.

=====  ================  ======  =====  ==========  ==========  ===========================================
Field  Name              Offset  Width  Reset       Access      Meaning
=====  ================  ======  =====  ==========  ==========  ===========================================
0 to   parameters        0       154    section 4   read-write  timing parameters, watermarks and throttle
23                                                              spacing (table below)
24     starvation limit  154     6      0           read-write  limit L of the read starvation cap of
                                                                revision 2 in core cycles
                                                                (specification, section 8), 0 turns the
                                                                cap off. The base revision reserves the
                                                                field and keeps only its shift stage.
                                                                Revision 2 adds its update stage. In
                                                                both a read returns the shift stage,
                                                                and the limit in use cannot be read.
                                                                After a ring reset the field holds 0,
                                                                so the master writes it with the whole
                                                                image before the next update
                                                                (section 8.8).
25     control           160     3      0           read-write  bit 160 self-test, bit 161 fault_clear,
                                                                bit 162 log_clear
26     log_valid         163     1      0           read-only   1 when an error is logged
27     log_cause         164     6      0           read-only   bit 164 command record, 165 signature,
                                                                166 request uncorrectable, 167 refresh
                                                                timers, 168 self-test, 169 payload
                                                                uncorrectable
28     log_cycle         170     32     0           read-only   compare cycle of the logged error
=====  ================  ======  =====  ==========  ==========  ===========================================

An update captures the causes of the first logged error, its compare cycle and ``log_valid`` into
the read-only fields, or zeros when nothing is logged. The capture is the log as it stood at the
end of a core cycle that ended more than two and at most seven ring cycles before the update edge
(after a ring reset, see below), and always one state of the log (specification, section 5.5). A read must therefore follow the rise
of the fault pair by at least seven ring cycles, and a read within seven ring cycles after a clear
or a core reset can return the whole previous log. ``log_clear`` clears the log at its apply, after
the update has captured it, so a read and a clear can be done with one update. A fault logged in
the seven ring cycles before that update edge or between the edge and its apply can be cleared
unread, and with ``fault_clear`` set in the same update the pair is cleared as well.
``fault_clear`` and ``log_clear`` are therefore meant for boot and for recovery after a reported
fault.

After a ring reset, an update at one of the first three ring edges at which ``ring_ready`` is 1
(four when a synchronizer's first stage resolves late) captures the log as it stood within two ring
cycles of the fall of ``ring_ready`` (specification, section 5.5), so a read after a ring reset
gives its update at the fifth ready edge or later.

The parameters occupy the first 154 bits in the order of section 4 of the specification, which gives
their widths, reset values and clamps, all in DFI cycles. Their offsets and meanings are listed
below. Every parameter is read-write.

============  ======  ===============================================================
Field         Offset  Meaning
============  ======  ===============================================================
t_rcd         0       ACT to RD or WR of the same bank
t_rp          6       PRE to ACT of the same bank, and PREab to any ACT or REFab
t_ras         12      ACT to PRE of the same bank
t_rc          18      ACT to ACT of the same bank
t_rtp         24      RD to PRE of the same bank
t_wr          30      WR to PRE of the same bank
t_ccd_l       36      RD to RD in the same bank group
t_ccd_l_wr    42      WR to WR in the same bank group
t_ccd_s       48      RD to RD and WR to WR in any bank group
t_rrd_l       54      ACT to ACT in the same bank group
t_rrd_s       60      ACT to ACT in any bank group
t_faw         66      window for four ACTs
t_wtr_l       72      WR to RD in the same bank group
t_wtr_s       78      WR to RD in any bank group
t_rtw         84      RD to WR in any bank group
t_rfc         90      REFab or RFMab to the next ACT or all-bank command, and the
                      wait after a reset
t_refi        99      refresh interval
t_rddata_en   112     RD on the DFI to dfi_*_rddata_en
t_phy_wrlat   117     WR on the DFI to dfi_*_wrdata_en
raaimt        122     RAA count of a bank that requests RFMab
raammt        130     RAA count of a bank at which its ACTs stop
wm_high       138     write count that starts a write drain
wm_low        143     write count at or below which a drain stops while reads wait
t_throttle    148     column command spacing while thermal_throttle is asserted
============  ======  ===============================================================

8 Collisions and resets
=======================

Requests can meet on one address or on one resource of the block. The outcome of each case is given
below, or the statement that the order is free.

8.1 Read and write of one address
---------------------------------

The block reorders requests and does not compare addresses. A read is never forwarded from a queued
write. Reads are served ahead of writes in read mode, and a write drain (specification, section 3.8)
serves writes ahead of older reads. The order of a read and a write of one address (bank, row and
column) is therefore free in both directions, and the fabric must keep it.

- A read that meets an outstanding write of its address (transferred and not yet on the issue
  sideband) is served from the fabric's write buffer.
- Because a drain can pass older reads, the fabric must hold a write until every earlier read of its
  address has appeared on the issue sideband. A write sent earlier can reach the DRAM first, and the
  read would then return the new data.

8.2 Two writes of one address
-----------------------------

Two writes of one address are issued in arrival order, so the younger write's data remains. Both
stand in the write queue with the same bank and row, so they are row hits in the same cycles and the
age matrix grants the older one first.

8.3 Other requests
------------------

Requests to different addresses, and two reads of one address, are served in any order that the
rules of section 3 of the specification produce. Reads can return out of arrival order, and the
fabric matches their data by ``issue_tid``. Row hits are served first, so in the base revision a
request that misses an open row can wait without limit behind a stream of hits to that bank.

In revision 2 a read that has been the oldest read for L cycles, L being the starvation limit of
field 24, is served ahead of every other read, row hits included (specification, section 8). The
count starts when the read becomes the oldest, not when it is transferred, so a read behind older
reads waits for each of them first. Without drains, refresh and limit changes, a read with k older
reads at its allocation is granted within k(L + 75) + L + 73 cycles at the reset values of the
timing parameters, which is 2,758 cycles at L = 63 behind 19 older reads. Writes keep the base
revision's order, and writes that arrive as fast as they are drained can extend the wait without
limit in both revisions.

8.4 Refresh against traffic
---------------------------

A voted refresh tick, or a bank's RAA count at ``raaimt``, raises the all-bank request. From then on
no queue entry is a candidate. Open banks are closed by PREab, and REFab or RFMab is granted once
every bank allows it and no grant is in flight. Queued requests wait and none is lost, and the
channel keeps taking beats while the queues have room. Traffic resumes ``t_rfc`` cycles after the
REFab or RFMab, with every row closed.

While ``thermal_throttle`` is asserted, column commands are spaced by at least ``t_throttle``
cycles. A change of ``thermal_throttle`` reaches A and B at the same point of their command
sequences.

8.5 Ring update against traffic
-------------------------------

The apply reaches A in cycle P and B two cycles later, at the same point of its command sequence, so
the pair stays in lockstep. Commands granted before the apply are timed with the old values, and
timers already loaded run out with them. A new ``t_refi`` is taken by the interval copies in cycle P
and takes effect when the current interval ends. New watermarks act on the next mode decision.

A change of ``t_rddata_en`` or ``t_phy_wrlat`` moves the data enables of later commands only. It
must be made while no column command is in flight, to avoid overlapping data-enable windows.

8.6 Uncorrectable request
-------------------------

An uncorrectable beat is discarded in both schedulers before allocation. It produces no DRAM command
and no issue event, so the fabric retires the transaction by its own time-out. It raises the fault
pair and logs the request-uncorrectable cause. Until its decode ends it counts against the room that
``req_ready`` reports.

8.7 Core reset
--------------

A core reset alone loses every queued request and every request in the decode pipeline. When
``core_rst_n`` falls, ``req_ready`` falls one edge before the core logic enters reset, so no beat is
taken by logic in reset. Scheduler B enters and leaves reset two cycles after A. The outputs take
their reset values, so a WR whose data-enable cycles have not both been driven leaves its column
undefined, and a RD in the same state returns no data. The fabric must treat every outstanding
transaction as lost, including the write data in flight. The fault pair and the error log are
core-domain registers and are cleared, so the safety island must read the log before it resets the
core. The ring keeps its contents.

Each scheduler then assumes that the DRAM may have open banks and a refresh in progress, and
recovers as follows:

- After ``core_rst_n`` rises, the core requests a reload of the parameters through the ring domain.
- The apply loads the shadows from the ring's update stages, A's in cycle P and B's in P+2.
- Each scheduler waits ``t_rfc`` cycles, grants PREab and waits ``t_rp`` cycles.
- ``req_ready`` then rises, and a beat offered in its first cycle at 1 is taken normally.

The recovery needs ``ring_clk`` running and the ring out of reset. Once released, ``core_rst_n``
must stay high for at least two ring cycles before it falls again. A shorter high time can lose
the reload request, and ``req_ready`` then stays 0. The ring master must allow no update edge, and
no ring edge at which the ring logic enters reset (one edge after ``ring_ready`` falls), among the
first two ``ring_clk`` edges after ``core_rst_n`` rises, because the reload apply can then load A
and B with different values, which raises the fault pair (specification, section 5.4). The exact
cycles are given in sections 2.3 and 3.9 of the specification.

8.8 Ring reset
--------------

A ring reset alone has no effect on traffic. The ring's shift and update stages return to their
reset values and ``ring_ready`` falls. No apply is generated, so the shadows and the refresh
intervals keep the values in use, and the error log is kept; a read of it waits for the fifth
ring edge with ``ring_ready`` at 1 (section 7.3). An update given shortly before the
reset may or may not be applied, and the master must repeat it. After the reset the ring no longer
holds the values in use, and the next apply, including the reload after a core reset, loads the
reset values of section 4 of the specification. The master must therefore write the whole image
again once ``ring_ready`` is 1. A shift at the first edge with ``ring_ready`` 1 is taken.

8.9 Both resets
---------------

With both resets, both domains restart. The core's reload request is served once the ring leaves
reset, with the ring's reset values, and the recovery of section 8.7 follows. To start with
programmed values, ``ring_rst_n`` is released first and the image is written and updated before
``core_rst_n`` is released.
