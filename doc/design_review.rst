=====================================
sched_pair Design Review
=====================================

The plan was reviewed against the requirements before design work began, and the revised plan was
reviewed again. Rows M1 to M3 were found later by the protocol models, and row M4 by the reference
model. Rows C1 to C15 come from the
review of the read starvation cap's section against the requirements, row V1 from a surviving
mutant, and row V2 from a one-line fault that every test of the test command passed. Each failing case is listed in the table below with its severity, the fix or the reason for
none, and the test or run that covers it. Section numbers refer to the sched_pair Specification
unless the sched_pair Interface is named.

===  ==============================================  ========  =============================================  ==============================
ID   Failing case                                    Severity  Fix or reason for none                         Covered by
===  ==============================================  ========  =============================================  ==============================
R1   With the bank state updated from the pick in    high      The loop ends at the grant register. State     ``pick_pipeline``,
     the same edge, the loop holds about 29 gate               follows from the registered grant one edge     ``random``, placed
     levels, near 1,390 ps in LVT at SS against a              later, and two kill masks cover the lag        timing runs at SS
     1,111 ps period.                                          (section 3.9).
R2   A read of bank 5's open row is allocated in     high      A request allocated while a grant is in        ``alloc``,
     the cycle in which a PRE to bank 5 is granted.            flight takes its row-hit bit from the          ``pick_pipeline``
     It takes a stale hit and both copies later                next-state open rows (sections 3.3 and 3.5).
     send a RD to a closed bank.
R3   With the read queue full, a granted entry is    high      An entry is freed only after the edge that     ``fullq``
     reused at the edge that reads its payload, so             reads its payload, and the macro model flags
     both copies issue the RD with another                     a read and a write of one row in one edge.
     request's column and tid.
R4   A core reset alone right after an ACT           high      A reload through the apply path, then a wait   ``core_reset``
     restarts both schedulers with every bank                  of t_rfc, a PREab and a wait of t_rp before
     closed. The first ACT after the reset can meet            ``req_ready`` rises (sections 2.3 and 3.9).
     an open bank or a refresh in progress.                    Lost requests and write data are stated in
                                                               the sched_pair Interface, section 8.7.
R5   The ring leaves reset two edges after           high      A registered ``ring_ready``, low while the     ``ring_reset``
     ``ring_rst_n`` rises. A master that shifts at             ring is in reset. The ring ignores shift and
     once lands every field two places off, and                update while it is low.
     both shadows load the same wrong values.
R6   With decode and the deadline adder shared       high      Each scheduler decodes the raw codeword and    ``tests/fault_inject``
     after the pins, one upset reaches both copies             stamps the deadline from its own timebase,
     alike. A stuck voted refresh tick stops                   and votes the three refresh ticks itself.
     refresh on both sub-channels unseen.
R7   28.8 GB/s is one column command every two       medium    The figure is taken over a refresh-free        ``workload``
     cycles, and each refresh costs about 300 of               window of row hits in three or more bank
     3,510 cycles, so a window with a refresh                  groups. The bandwidth with refresh is printed
     reads about 26.4 GB/s.                                    beside it.
R8   One OR tree, one sticky register and one pin    medium    Duplicated compare trees and sticky            ``selftest``,
     carry every compare result, and a stuck-at-0              registers drive a dual-rail pair, and a ring   ``tests/fault_inject``
     there hides every later mismatch.                         control bit forces a mismatch for a boot
                                                               test.
R9   All three tREFI timers reload from one          medium    Each timer has its own interval copy, loaded   ``tests/fault_inject``
     interval register. An upset in its bit 12                 by the apply and scrubbed by a 2-of-3 vote
     halves the refresh rate on both sub-channels.             (section 5.2).
R10  ``req_ready`` shares the logic's synchronized   medium    ``req_ready`` takes the first synchronizer     ``reset_edges``
     reset, so a beat offered in the first cycle               stage and falls one edge before the logic
     of reset is accepted and dropped.                         enters reset (section 2.3).
R11  A starvation override inside the pick adds a    medium    The cap acts in the eligibility stage, and     placed timing runs of
     gate level to a loop closed near zero slack,              the base keeps about 40 ps of reserve on       the base and the ECO
     and rebuilding its cone moves far more than               eligibility paths and whitespace near each     revision
     300 frozen cells.                                         pick unit.
R12  In a core about 135 um tall, region B is        medium    The macro stacks stand east of the keep-out    ``scripts/check_floorplan.py``
     63.5 um and cannot hold the 15 um keep-out                in both regions, so B's start at the south
     and three 16.8 um macros above it.                        edge and A's mirror them.
S1   A WR of another bank group is granted two       high      The second mask kills column candidates of     ``drain``,
     cycles after a RD, inside tRTW, and a REFab               the other direction after a column grant.      ``refresh``,
     is granted one or two cycles after an ACT                 All-bank grants kill every candidate and are   ``pick_pipeline``
     with the bank still open. The kill masks                  killed while a grant is in flight
     passed both.                                              (section 3.9).
S2   During a write drain a younger write is         high      None in the block. Same-address order stays    ``drain``,
     granted ahead of an older read of the same                with the fabric, which holds the write data.   ``ddr5_messages``
     address, so the read returns the new data.                The fabric holds a write until every earlier
                                                               read of its address has appeared on the
                                                               issue sideband (sched_pair Interface,
                                                               section 8.1).
S3   One register held the accepted-beat             high      Two separate accepted-beat registers, one      ``tests/fault_inject``
     condition for A and for B's skew path. An                 for A and one for B's skew path, so an upset
     upset adds or drops the same beat in both                 makes the instances diverge (section 3.3).
     copies, which then agree.
S4   The plan gave no outcome for an                 high      The request is discarded before allocation     ``ecc``
     uncorrectable request. Allocated with                     in both schedulers, and it raises the fault
     corrupted bank, row or op bits, it would send             pair and the log. The fabric retires it by
     the same wrong command on both sub-channels.              time-out (section 3.2).
S5   After a core reset each scheduler loaded its    medium    The core raises a reload request through the   ``core_reset``
     shadows from the ring outside the apply path.             ring domain, and the shadows load by the
     An update in that window gives A and B                    ordinary apply, A's in cycle P and B's in P+2
     different or unsettled values.                            (sections 2.3 and 5.4).
M1   With t_rrd_s or t_ccd_s programmed to 3, an     high      The second mask kills every ACT candidate      ``pick_pipeline``,
     ACT or column of another bank group is                    after an ACT grant when t_rrd_s is 3 or        ``random``
     registered eligible before the rank timer                 more, and every column candidate after a
     loads and is granted two cycles after the                 column grant when the rank gap is 3 or more
     first, inside tRRD_S or tCCD_S.                           (section 3.9).
M2   With raaimt at 1, every ACT brings its bank     medium    raaimt is clamped to at least 2 (section 4).   ``ddr5_messages``,
     to the threshold, so the all-bank request                                                                ``refresh``
     removes the column candidate, RFMab and ACT
     repeat, and the read never issues.
M3   A core reset clears the RAA counters while      medium    The init precharge sets every RAA counter to   ``ddr5_messages``,
     the DRAM keeps its counts, so after a few                 raammt, so RFMab commands follow until each    ``core_reset``
     resets between refreshes an ACT reaches the               count is below raaimt (section 3.9).
     DRAM at RAAMMT.
M4   A ring update lands in the first ring cycle     medium    The ring master must give no update edge, and  none committed: seen in the
     after ``core_rst_n`` rises. The reload                    no ring edge at which the ring logic enters    reference model at release
     apply's cycle P follows the reset release,                reset, among the first two ring_clk edges      offsets 5 and 6 of 18 ring
     not a ring edge, so A loads the old value and             after core_rst_n rises (section 5.4,           phases
     B the new one, and the fault pair rises.                  sched_pair Interface, section 8.7). The base
                                                               RTL is frozen, so the rule is the fix.
V1   A stored payload bit flips between the          medium    The macro model inverts the stored bits that   ``random`` with its upset list
     allocation write and the column read. With                ``+upsets`` lists. The ``random`` run flips
     the flip term of word 1's correction in A                 every bit of every payload macro of both
     stuck at 0, every run passed, because no run              schedulers once and compares the ports with
     stored an upset.                                          the model's trace for the same upsets
                                                               (section 3.10). Four payloads also flip
                                                               the same two bits in both schedulers,
                                                               and their events must show poison 1,
                                                               the fields as read and no fault.
V2   A register of a scheduler loses its reset       medium    None in the RTL, which resets the register.    power-up check
     (``write_mode``). Both copies hold the same               The power-up check runs every bench run from   (``scripts/power_up_sim.py``,
     value through a reset, since B takes A's                  8 random power-up states, each with its own    ``make power-up``) and its
     inputs and reset two cycles later, and the                seed. Where A and B leave reset with           probe on a copy with that
     service gate waits for the init sequence, so              different values, the first compared           reset removed
     every bench run from zeros passed. From                   signatures differ and the fault pair rises     (``make probe-rtl``)
     unequal power-up values the copies leave                  against the model's trace (sections 2.3 and
     reset in different write modes, and the fault             5.1).
     pair rises at the first signature compare.
C1   The starved read's PRE no longer waits for row  high      None needed in the cap. Both kill masks        ``cap-limit-1``,
     hits, yet eligibility sees bank state two                 remove every candidate of a bank granted in    ``cap-limit-update``,
     cycles old. A younger hit's RD granted in                 the two previous picks, and the PRE clears     ``weak-cap-bank-kill``,
     cycle T as the read starves, or an apply that             the hit bits at the end of p+1, so the bypass  ``cap_limit_update``
     clears the limit right after the PRE, could               acts on complete state (sections 3.9 and
     put the PRE inside tRTP or a hit's RD on a                8.2).
     closed bank.
C2   A ring reset between A's and B's apply leaves   high      ``limit`` crosses as the parameters do: each   ``cap_ring_reset``,
     A with the new limit and B with 0, and                    scheduler loads the update stage on its own    ``cap_core_reset``
     ``starved`` samples the ring-domain field                 apply pulse, and ``starved`` takes the next
     through a compare.                                        limit as the ACT permission takes the next
                                                               raammt. The stages change only at ring edges
                                                               (sections 5.4, 8.4 and 8.6). The reload apply
                                                               after a core reset is the exception for every
                                                               field, now stated with its rule (section
                                                               5.4).
C3   After a ring reset field 24 reads 0 while both  medium    As for every field: a read returns the shift   ``cap_ring_reset``
     schedulers keep L. A read-modify-write of a               stage, the limit in use cannot be read, and
     timing field then updates 0 into the limit and            after a ring reset the master writes the
     turns the cap off.                                        whole image again (section 8.4, sched_pair
                                                               Interface, sections 7.3 and 8.8).
C4   At L = 1 the starved read stays the only        medium    While the starved read's RD is in              ``weak-cap-relief``,
     candidate in the cycle of its RD and the next,            ``grant_q``, the other reads' column and ACT   ``cap_hit_stream``
     both masks kill it, and a row-hit stream gets             candidates are formed as in the base revision
     one RD every three cycles (19.2 GB/s).                    (section 8.2).
C5   The starved read is the only read candidate,    medium    Kept, because it costs a gate per entry and    ``cap_workload``
     which is more than outranking row hits. At L =            keeps the bound free of the other reads. The
     1 a row-miss stream falls to about one RD per             cost and the useful range of L are stated as
     18 cycles.                                                the customer's QoS decision (section 8.2).
C6   A sustained write stream keeps drains going     medium    The cap neither starts nor ends a drain        ``cap-drain``,
     whose writes reopen the starved read's bank,              (section 3.8). The bound runs from the last    ``cap-drain-counted``,
     so the read is never served; the cap might                cycle of write service, and under sustained    ``cap_drain``
     also start drains itself.                                 writes there is none, in both revisions,
                                                               which is left to the QoS policy (section
                                                               8.5).
C7   A read that leaves without a RD would pass its  medium    None needed: a read leaves only by its RD,     ``cap_drain``,
     count to the next read, and a starved read                and every condition that holds a read ends by  ``cap_hit_stream``
     held by a condition that only a drain clears              itself or by an all-bank command (sections
     would fill the read queue and lock the                    8.1 and 8.5).
     channel.
C8   Two reads of one address: a fault in one        medium    None needed: the compared record holds the     ``cap_fault_inject`` (a
     instance's ``oldest_read`` grants the younger,            issue record with the tid, so the pair rises   stuck-at fault, since no
     the DFI commands agree, and only the order of             in the cycle after B's RD (sections 5.1 and    single upset swaps the
     the returned tids differs.                                8.7).                                          pair)
C9   The wait can be counted from allocation or      medium    Counted from becoming the oldest, one counter  ``cap_limit_63``,
     from becoming the oldest. Counted from the                per scheduler. At ``READ_DEPTH`` 20 the worst  ``cap_workload``
     oldest, a read behind 31 older reads waits                case is 2,758 cycles at L = 63 (sections 8.1
     4,414 cycles at L = 63.                                   and 8.3, sched_pair Interface, section 8.3).
C10  ``oldest_read`` from the next-state valid bits  medium    The finder reads the entries that stay valid   ``cap_hit_stream``, placed
     and age matrix puts the request port in front             and takes the allocated entry only when none   timing runs of the ECO
     of a 32-way finder, and the inputs and size of            stays. Inputs and a trial synthesis's 212      revision
     the new logic are not given.                              cells per scheduler are given (section 8.4).
C11  X = 73 cannot be recomputed: t_wr and t_wtr     low       The terms, their starting commands and their   ``cap-reaches-bound``,
     may count from the WR command or from its                 values at the reset values are listed          ``cap_hit_stream``
     data, and throttle and rank turnaround are not            (section 8.3).
     placed.
C12  A limit change while a read waits breaks the    low       The bound takes the term P + 1 of the last     ``cap-limit-update``,
     stated bound, for example L from 1 to 63 at W             apply (sections 8.3 and 8.6).                  ``cap_limit_update``
     = 60.
C13  A stuck-at fault in ``wait_count`` does not     low       Upsets end when the oldest read leaves. A      the 29 directed cap faults of
     end when the oldest read leaves, as the                   stuck-at fault stays latent until it changes   ``make rev2-fault``, on
     divergence argument claimed.                              a grant, which the compare flags (section      ``cap_hit_stream`` and
                                                               8.7).                                          ``cap_fault_inject``
C14  P names both the apply cycle and the PRE        low       The constraints are M_pre, M_act and M_rd, L   none (wording)
     constraint, the clock of L is not named, and              is in core cycles, and the cap acts while the
     the opening leaves out the queue in service.              read queue is in service (sections 8 and
                                                               8.3).
C15  The model's switch and L = 0 both turn the cap  low       The switch selects revision 2 and the cap      ``cap_limit_0``
     off, so the revision 2 RTL with field 24 set              follows L. With L = 0 the model writes every
     differs from the model with the switch off.               base case byte for byte (section 8.7).
===  ==============================================  ========  =============================================  ==============================
