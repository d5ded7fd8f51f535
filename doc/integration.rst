=====================================
sched_pair Integration Notes
=====================================

1 Design
========

sched_pair is the lockstep DDR5 sub-channel scheduler pair of one memory channel, and the SoC
places one copy in each channel. The fabric lies to the west and the PHY abuts the east edge. The
fabric's receiving logic and the safety island lie beyond the south edge, and the ring ports face
north. The block is a hard macro in ASAP7 that uses every layer up to M7, so the top routes over it
only above M7. Its supply pins are M7 straps, and its south-west corner is left
free for the thermal and process monitor, which the top places there.

The figures in these notes come from run r26 unless another source is named. Run r26 built the
base revision from a clean checkout through the routed repair, and the full sign-off run of its
hand-off variant ``closure`` is recorded in runs/r26_signoff.rst. The hand-off views of section 11
are built from that variant.

2 Outline and pins
==================

2.1 Outline
-----------

The die was sized once from run r2 and is fixed since then (sched_pair Specification, section
7.2). The block is drawn unrotated, with the PHY to its east. Coordinates are in um from the die's
south-west corner, and the boxes are listed below.

==========  ========  ========  =========  =========  ====================================
Box         x0        y0        x1         y1         Size
==========  ========  ========  =========  =========  ====================================
Die         0         0         132.432    158.486    132.432 x 158.486 um, 20,988.6 um2
Core        0.54      1.08      131.868    157.14     131.328 x 156.06 um, aspect 1.188
Keep-out    0         0         15.0       15.0       15 x 15 um (section 4)
Channel     5.94      76.95     131.868    82.35      5.40 um high, between regions A and B
==========  ========  ========  =========  =========  ====================================

Region A lies north of the channel and region B south of it. Each scheduler drives the DFI pins of
its own half of the east edge.

2.2 Signal pins
---------------

The pin placer puts the pins on the ASAP7 platform's pin layers, M4 on the west and east edges and
M5 on the north and south edges, at least two tracks apart. Each group stays inside the span given
below, which was computed from the current floorplan. An ordered group takes its pins in the order
listed, each bus from bit 0 to its top bit, and the direction along the edge will be read from the
LEF. The edges follow the sched_pair Interface, section 2.1.

=====  ===================================================  ====================  =====  =======
Edge   Ports                                                Span (um)             Layer  Order
=====  ===================================================  ====================  =====  =======
West   core_clk, core_rst_n                                 y 79.150 to 80.150    M4     free
West   req_valid, req_ready, req_data[63:0]                 y 71.814 to 79.150    M4     ordered
West   req_data[127:64], req_ecc[8:0]                       y 80.150 to 88.158    M4     ordered
East   dfi_a_address[55:0], dfi_a_cs[3:0],                  y 82.350 to 158.486   M4     ordered
       dfi_a_wrdata_en[3:0], dfi_a_rddata_en[3:0]           (north half)
East   dfi_b_address[55:0], dfi_b_cs[3:0],                  y 0 to 76.950         M4     ordered
       dfi_b_wrdata_en[3:0], dfi_b_rddata_en[3:0]           (south half)
South  thermal_throttle                                     x 15.500 to 18.000    M5     free
South  issue_valid, issue_write, issue_tid[47:0],           x 59.594 to 105.946   M5     ordered
       issue_wbptr[15:0], issue_deadline[40:0],
       issue_poison, fault_flag, fault_flag_n
South  scan_en, scan_in[23:0], scan_out[23:0]               x 108.594 to 128.459  M5     free
North  ring_clk, ring_rst_n, ring_in, ring_out,             x 1.040 to 5.940      M5     free
       ring_shift, ring_update, ring_ready
=====  ===================================================  ====================  =====  =======

The request channel is centred on the channel, where core_clk enters and the codeword register
sits in the west strip. The DFI spans run from the channel to the die's corners, so sub-channel
A's pins stand north of the channel and B's south of it. The ring pins stand above the west strip,
which holds the ring.

2.3 Supply pins
---------------

The M7 straps are the block's supply pins (sched_pair Specification, section 7.4). They run
vertically over the core's height in VDD and VSS pairs, with the figures below.

=======================  ==========================================
Figure                   Value
=======================  ==========================================
Layer and direction      M7, vertical
Nets                     VDD and VSS, one strap of each per pair
Pitch of the pairs       5.4 um
Strap width              0.544 um
Space within a pair      0.48 um
First pair               2.0 um east of the core's west edge
Extent                   core height, y 1.08 to 157.14 um
=======================  ==========================================

The straps that cross the keep-out stop at its edge. The top feeds the straps from the layers above
M7. The grid below them uses M5 and M6 straps at the same 5.4 um pitch and M1 and M2 rails, and
each macro has M5 straps of its own over its M4 supply pins.

3 IR drop
=========

The specification allows a static drop of 2% per rail with 1.5 mW per SRAM macro (sched_pair
Specification, section 7.4). The block's drop and the top's add, and the specification does not
divide the limit between them. The block's share is therefore its measured figure from run r26,
and the top gets the remainder, as listed below.

=====  =======  ==========================  ===============
Rail   Limit    Block share (run r26)       Top share
=====  =======  ==========================  ===============
VDD    2.00%    1.27% (8.9 mV)              0.73%
VSS    2.00%    0.95% (6.6 mV)              1.05%
=====  =======  ==========================  ===============

The block's figure is the sign-off static drop at the workload's power of 95.6 mW at TT, with each
macro taken at 1.5 mW, fed at the M7 straps. The worst point is at scheduler B's second write
macro. The top's share covers its drop from the supply to the block's M7 straps.

4 Thermal and process monitor
=============================

The keep-out is 15 x 15 um at the die's south-west corner, from 0 to 15 um in x and in y. The block
holds a placement blockage and routing obstructions on M1 to M7 there, and no row, cell or supply
shape. Rows resume at the next site and row beyond it, at x = 15.012 um and y = 15.12 um. The top
places the monitor in the keep-out and supplies it, because the block's straps stop at its edge.

The monitor's throttle output drives ``thermal_throttle``. Its pin stands on the south edge, on M5,
0.5 to 3 um east of the keep-out (x = 15.5 to 18.0 um), so the connection stays short. The input is
a level, asynchronous to both clocks. It enters a two-flop synchronizer and reaches scheduler A
and, two cycles later, scheduler B, at the same point of their command sequences (sched_pair
Specification, section 5.2). While it is asserted, column commands are spaced by at least
``t_throttle`` cycles, whose reset value is 4 (sched_pair Specification, section 4). The path from
the pin to the first synchronizer stage is bounded by one core period.

5 Clocks, modes and port budgets
================================

5.1 Clocks
----------

The block has two clocks, listed below (sched_pair Specification, section 2.1). They are
asynchronous to each other, and every crossing is synchronized inside the block. The ring_clk
period must be at least eight core_clk periods. The phases of the two clocks need no relation.
core_clk is also the DFI clock of both sub-channels.

=========  ================  ==========  =========  ===========  ==========================
Clock      Pin               Functional  Frequency  Scan shift   Uncertainty, setup / hold
=========  ================  ==========  =========  ===========  ==========================
core_clk   west, at channel  1.111 ns    900 MHz    10 ns        35 / 8 ps (func),
                                                                 100 / 8 ps (shift)
ring_clk   north, west end   20 ns       50 MHz     10 ns        100 / 8 ps
=========  ================  ==========  =========  ===========  ==========================

ring_clk may stop between ring operations. The reload after a core reset waits until it runs.

5.2 Modes
---------

The block is timed in two modes, listed below (sched_pair Specification, section 2.2, and sched_pair
Interface, section 2.3). At-speed capture is timed by the functional mode.

=======  =========  ==========================================  ===============================
Mode     scan_en    Clocks and clock gates                      Other ports
=======  =========  ==========================================  ===============================
func     held at 0  core_clk at 1.111 ns, ring_clk at 20 ns,    scan_in carry no function
                    gates follow their functional enables
shift    held at 1  both clocks at 10 ns from separate tester   the tester drives and samples
                    sources, every gate open through its test   every port
                    enable
=======  =========  ==========================================  ===============================

``scan_en`` is static in both modes and must settle before the first capture edge.

5.3 Port budgets
----------------

The budgets are external delays in ns, counted from the mean clock arrival at the block's port
registers, and the minimum delay is 0 for every port (sched_pair Interface, section 2.3). The top's
wiring and the neighbour's logic must fit inside them. The figures below are those of the func and
shift constraints.

=====================================  ========  ======================  ====================
Ports                                  Clock     func                    shift
=====================================  ========  ======================  ====================
req_valid, req_data, req_ecc           core_clk  input 0.555             input 5.0
req_ready                              core_clk  output 0.555            output 5.0
``dfi_a_*``, ``dfi_b_*``               core_clk  output 0.390            output 5.0
``issue_*``, fault_flag, fault_flag_n  core_clk  output 0.445            output 5.0
ring_in, ring_shift, ring_update       ring_clk  input 8.0               input 5.0
ring_out, ring_ready                   ring_clk  output 8.0              output 5.0
scan_in[22:0], scan_out[22:0]          core_clk  input and output 0.555  input and output 5.0
scan_in[23], scan_out[23]              ring_clk  input and output 0.555  input and output 5.0
thermal_throttle, core_rst_n           none      maximum delay 1.111     maximum delay 10.0
ring_rst_n                             none      maximum delay 20.0      maximum delay 10.0
scan_en                                none      constant 0              constant 1
=====================================  ========  ======================  ====================

Every input is analysed with a BUFx4_ASAP7_75t_R driver and every output with a 4 fF load, so
each route is expected to be buffered again at the block's edge (sched_pair Interface, section
2.2). Every output leaves a flip-flop through at most one buffer. Because the budgets count from
the block's mean register arrival, the top must account for the block's clock insertion delay,
which the Liberty views carry. The mean register arrival of ``core_clk`` is 412.7 ps at SS,
305.8 ps at TT and 246.1 ps at FF, that of ``ring_clk`` 211.4 ps, 153.3 ps and 121.5 ps.

6 Resets
========

Each clock domain has its own active-low reset input. Both inputs are asynchronous, and each is
synchronized inside the block by two flip-flops and a delay flip-flop (sched_pair Specification,
section 2.3). Each reset acts at edges of its own clock, which must run while the reset is held.
The outputs take their reset values within four edges after the input falls, and B's outputs
(``dfi_b_*`` and ``issue_*``) within six. A reset must be held low for at least two cycles of its
clock. What each reset does alone is listed below.

============  =========  =========================================  ============================
Reset         Domain     Effect of this reset alone                 Port closed during the reset
============  =========  =========================================  ============================
core_rst_n    core_clk   queued requests, requests in decode and    ``req_ready`` is 0
                         write data in flight are lost, the fault
                         pair and the error log are cleared, the
                         ring keeps its contents
ring_rst_n    ring_clk   the ring returns to its reset values, no   ``ring_ready`` is 0
                         apply is made, traffic goes on with the
                         parameters in use
============  =========  =========================================  ============================

No port accepts a transfer while the logic behind it is in reset. A ready output falls one edge
before its logic enters reset and rises at the earliest one edge before the logic leaves it
(sched_pair Specification, section 2.3). Scheduler B enters and leaves reset two cycles after A.

After a core reset alone, the core requests a reload of the parameters through the ring domain.
Each scheduler then waits ``t_rfc`` cycles, issues a PREab and waits ``t_rp`` cycles before
``req_ready`` rises, and a beat offered in the first cycle with ``req_ready`` at 1 is taken
(sched_pair Specification, sections 2.3 and 3.9, and sched_pair Interface, section 8.7). This
recovery needs ``ring_clk`` running and the ring out of reset. The fabric must treat every
outstanding transaction as lost.

After a ring reset alone, an update given shortly before the reset may be lost, and the ring no
longer holds the values in use. The master waits for ``ring_ready`` and writes the whole image again
(sched_pair Interface, section 8.8).

The resets must be ordered as follows:

- At power-up both resets are held low together for at least four ring cycles (sched_pair
  Specification, section 2.3).
- To start with programmed values, ``ring_rst_n`` is released first, the image is written and
  updated, and ``core_rst_n`` is released last (sched_pair Interface, section 8.9).
- Once released, ``core_rst_n`` must stay high for at least two ring cycles before it falls again.
  A shorter high time can lose the reload request, and ``req_ready`` then stays 0 (sched_pair
  Specification, section 2.3).
- The safety island reads the error log through the ring before it resets the core, because a core
  reset clears the log (sched_pair Specification, section 2.3).

7 Fault pair
============

``fault_flag`` and ``fault_flag_n`` form a dual-rail pair, each driven by its own compare tree and
sticky register. The safety island must decode the pair as listed below (sched_pair Interface,
section 6).

==========  ============  =======================================
fault_flag  fault_flag_n  Meaning
==========  ============  =======================================
0           1             no fault
1           0             fault
0           0             fault (one rail is stuck)
1           1             fault (one rail is stuck)
==========  ============  =======================================

The pair is set by a mismatch between the commands or state signatures of the two schedulers and
by an uncorrectable request. It stays set until a core reset or an apply with ``fault_clear``.
The first cause and its compare cycle are held in the error log, which the island reads through the
ring. A refresh-timer disagreement is logged but does not set the pair (sched_pair Specification,
section 5.5).

The requirement is detection within 6 cycles of B's command. A divergent command of B in cycle b
raises the pair in cycle b+1 (sched_pair Specification, section 5.1). The fault-injection testbench
(``make fault-inject``) measured at most 1 cycle over 339 injected faults, none missed (sched_pair
README, section Targets and results). The pair is driven from flip-flops with the 0.445 ns output
budget of section 5.3, and the island's own reaction time is added at the top.

At boot, software checks both rails with an apply that has the self-test bit set. The pair rises in
cycle P+2, where P is the apply cycle, and the log shows the command-record and self-test causes.
A second apply with self-test at 0 and ``fault_clear`` and ``log_clear`` at 1 clears both, and a
third update writes the control bits back to 0 (sched_pair Interface, sections 6 and 7.2).

8 Register ring
===============

The ring is a 202-bit shift register on ``ring_clk`` and can be chained with the rings of other
blocks. The field map is given in the sched_pair Interface, section 7.3, and the parameters'
widths, reset values and clamps in the sched_pair Specification, section 4. The master programs
the ring as follows (sched_pair Interface, section 7.1):

- To write, it shifts the whole image in over 202 shift edges, bit 0 first, and gives one update
  edge.
- To read, it gives an update edge, which captures the log, and then shifts 202 times, sampling
  ``ring_out`` at each shift edge.
- It gives no shift or update while ``ring_ready`` is 0.

Every update requests an apply, which crosses to ``core_clk`` by a request and acknowledge
handshake (sched_pair Specification, section 5.4). Scheduler A loads its parameter shadows in core
cycle P and scheduler B in cycle P+2, so the pair stays in lockstep. The delay from the update edge
to cycle P varies by a few core cycles. An update given during a handshake is applied by one more
handshake, with the values of the last update. The control bits act at every apply in which they
are set, including the reload after a core reset, so the master writes them back to 0 with a
second update. ``t_rddata_en`` and ``t_phy_wrlat`` are changed only while no column command is in
flight (sched_pair Interface, section 8.5).

Field 24, the starvation limit (6 bits at offset 154), is reserved in the base revision. It has a
shift stage only, reads back what was shifted in and has no effect on scheduling. The field keeps
its place in both revisions, so the image stays 202 bits long. Its use as the limit of the read
starvation cap of revision 2 is specified in the sched_pair Specification, section 8, and the
sched_pair Interface, section 7.3.

9 Scan access
=============

Full scan is inserted on the placed design, and every flop is in one of 24 chains (sched_pair
Specification, section 7.6, and sched_pair Interface, section 2.1). No chain mixes clock domains or
scheduler regions, and the chains are listed below.

=========  ========  ====================================
Chains     Clock     Logic
=========  ========  ====================================
0 to 9     core_clk  scheduler A
10 to 19   core_clk  scheduler B
20 to 22   core_clk  shared core logic
23         ring_clk  register ring
=========  ========  ====================================

Each scheduler's chains hold its 4,027 core-clock flops, the shared chains 1,263 and the ring chain
412 (sched_pair Specification, section 7.6). Every chain holds 402 to 421 flops, within 10% of each
other and under the 700-flop limit, and the 24 chains hold 9,729 flops in all.

The chains shift at 100 MHz with ``scan_en`` at 1. Chain k starts at ``scan_in[k]`` and ends at
``scan_out[k]``, whose buffer is driven by the chain's last flop, and every scan port stands on the
south edge east of the issue sideband. Within its group,
each chain climbs the west half of a vertical stripe and comes down the east half. No chain starts
or ends on a synchronizer pair. The scan flops have only an inverting output, so a chain of odd
length inverts.

After the clock tree the flops of each chain are reordered by clock leaf, and each chain keeps its
flops, its ports and its ends. The order and length of each chain are those of the chain list that
the flow writes after the reorder, and the test patterns are built from it. The shift simulation
through every chain passes on the final netlist of ``closure`` (24 chains, 9,729 flops, 858 shift
cycles).
In the RTL, which the top simulates, ``scan_in`` is unused and ``scan_out`` is tied to 0.

10 Estimates from the macro model
=================================

The payload macro (``fakeregfile_32x46``) has a typical Liberty view only. Its delays carry a 10%
early and late derate, twice the cells' 5%, to stand for the slow and fast corners. Every timing
figure through the macros is therefore an estimate, and these are the figures concerned:

- The slack of the paths into and out of the macros. They are part of the sign-off figures of
  +9.4 ps setup at SS and +5.1 ps hold at FF, although the worst setup path runs from B's pick
  grant valid to B's RAA request and passes no macro.
- The macro clock offsets from the region's mean register arrival at SS, from 77.9 ps before it
  to 70.8 ps after it after global routing.
- The macro read path slack of +245 ps at placement (run p3, sched_pair Specification, section
  7.5).
- The block's Liberty views at SS, TT and FF, which will carry the macro's typical data at every
  corner.

The IR drop of section 3 takes each macro at the specification's 1.5 mW rather than at a figure of
its Liberty view. The port budgets do not pass through a macro, because every output leaves a
flip-flop and the request inputs end at the codeword register.

11 Hand-off views
=================

``make views`` builds the views below from the final database of a flow variant into
``build/views/VARIANT/``, and ``make abstract`` copies the LEF and the Liberty files for
committing. The hand-off variant of the base revision is ``closure``, the routed database after
the routed repair (sched_pair Specification, section 7.8). The committed abstract in
``abstract/base`` is made from run r26's views of ``closure``, and sign-off's rebuilt check
compares it with the views of the variant that it signs off.

===========  ================================  ===========================================
View         Corners or modes                  State
===========  ================================  ===========================================
GDS          one                               built by ``make views`` (r26)
LEF          one                               built; r26's committed in ``abstract/base``
Liberty      SS, TT and FF                     built; r26's committed in ``abstract/base``
Netlist      one, with scan                    built by ``make views`` (r26)
SPEF         one                               built by ``make views`` (r26)
SDC          func and shift                    copied from ``constraints/`` by ``make views``
===========  ================================  ===========================================

The kit has one set of extraction rules, so one SPEF serves every corner. Each Liberty model is
written in an OpenROAD session that holds only its own corner's libraries, because with several
corners loaded the fast model took the slow clock-to-output. The models are written from the
functional constraints without a driving cell on the clock ports, since the model would otherwise
count the driver into every arc (10.4 ps at SS on the clock tree database, where the top's own tree
drives the pin). The models carry nominal delays for their corner without the 5% derates, so the
top applies its own OCV to the block's arcs.

The timing and floorplan abstract for the channel integrator is the LEF and the Liberty views, and
these are the views that are committed with each revision. The GDS, the netlist and the SPEF are
built by the Makefile from a checkout and delivered, and are never committed. The read starvation
cap revision will get its own set of views once it is built.
