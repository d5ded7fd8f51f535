# ----------------------------------------------------------------------------
# sched_pair-eco.toml      Sign-off configuration of revision 2
# ----------------------------------------------------------------------------
# Revision 2 is the base database with the read starvation cap patched in by
# flow/eco_cap.tcl (make eco-cap). make eco-cap-signoff runs it from the
# patched copy (build/rev2/src), whose design.json names the revision 2 RTL
# and testbench, so paths count from the copy's root, two levels below build/.

include  = "signoff/sched_pair.limits.toml"
design   = "design.json"
name     = "sched_pair-eco"
patience = 4

[vars]
variant = "rev2"
base    = "closure"
stage   = "6_final"
flow    = "../../flow/results/asap7/sched_pair"

[files]
synth = "../../flow-rev2/results/asap7/sched_pair/$variant/1_2_yosys.v"
odb   = "$flow/$variant/$stage.odb"
gds   = "$flow/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base database
# ----------------------------------------------------------------------------

# The base revision's signed-off database (variant closure, the routed base
# after its routed repair, flow/route_eco.tcl) is the start. The patch replaces gates
# of the read queues' candidate cones, and the new flops (oldest_read,
# wait_count and starved in the read queues, limit in the parameter shadows,
# limit_ring in the ring) join existing clock leaves as new sinks. The
# signature and decode syndrome cones are replaced by revision 2's, whose
# parity trees synthesis shaped anew. Only combinational cells of the read
# queues, the parameter shadows and the ring may move, at most 300 of them
# (flow/eco_cap.tcl); the replaced gates of all five modules go.
[frozen]
start  = "$flow/$base/6_final.odb"
keep   = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_sched_*.u_read_queue.*", "u_sched_*.u_params.*", "u_ring.*",
          "u_sched_*.u_signature.*", "u_sched_*.u_decode.*"]
reason = "the read starvation cap ECO (sched_pair Specification, section 8) changes the read queues, the parameter shadows and the ring, whose new flops join existing clock leaves, and replaces the gates of the signature and decode syndrome cones with revision 2's, so that the equivalence proof can match their parity trees; replaced gates are removed, and at most 300 existing cells move"

# The ECO's own targets: at most 300 existing cells moved, here, and the new
# flops on start clock leaves and in the chains, with the shift through
# every chain of the ECO netlist, in make eco-cap-checks (flow/eco_cap_check.tcl,
# scripts/scan_shift_sim.py).
[[goal]]
figure = "cells_moved"
max    = 300

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Clocks and ports not held by the locked limits
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name      = "req_ready"
modes     = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name     = "ring_*"
modes    = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

# The base flow's scan (flow/scan_insert.tcl), which the ECO extends: each
# new flop is an SDFH stitched beside a flop of its clock leaf.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "full scan is inserted on the placed base database and extended by the ECO (sched_pair Specification, section 7.6)"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Every command takes phases 0 and 1 of its DFI cycle, so phases 2 and 3 are
# always idle (cs 1, address 0); phase 1 carries cs 1 for every command; and
# phase 0 carries CA[13:11] = 0 for every command (specification 3.11).
[[allow]]
what   = "constant_output"
names  = ["dfi_a_address[11]", "dfi_a_address[12]", "dfi_a_address[13]", "dfi_a_address[28]",
          "dfi_a_address[29]", "dfi_a_address[30]", "dfi_a_address[31]", "dfi_a_address[32]",
          "dfi_a_address[33]", "dfi_a_address[34]", "dfi_a_address[35]", "dfi_a_address[36]",
          "dfi_a_address[37]", "dfi_a_address[38]", "dfi_a_address[39]", "dfi_a_address[40]",
          "dfi_a_address[41]", "dfi_a_address[42]", "dfi_a_address[43]", "dfi_a_address[44]",
          "dfi_a_address[45]", "dfi_a_address[46]", "dfi_a_address[47]", "dfi_a_address[48]",
          "dfi_a_address[49]", "dfi_a_address[50]", "dfi_a_address[51]", "dfi_a_address[52]",
          "dfi_a_address[53]", "dfi_a_address[54]", "dfi_a_address[55]", "dfi_b_address[11]",
          "dfi_b_address[12]", "dfi_b_address[13]", "dfi_b_address[28]", "dfi_b_address[29]",
          "dfi_b_address[30]", "dfi_b_address[31]", "dfi_b_address[32]", "dfi_b_address[33]",
          "dfi_b_address[34]", "dfi_b_address[35]", "dfi_b_address[36]", "dfi_b_address[37]",
          "dfi_b_address[38]", "dfi_b_address[39]", "dfi_b_address[40]", "dfi_b_address[41]",
          "dfi_b_address[42]", "dfi_b_address[43]", "dfi_b_address[44]", "dfi_b_address[45]",
          "dfi_b_address[46]", "dfi_b_address[47]", "dfi_b_address[48]", "dfi_b_address[49]",
          "dfi_b_address[50]", "dfi_b_address[51]", "dfi_b_address[52]", "dfi_b_address[53]",
          "dfi_b_address[54]", "dfi_b_address[55]", "dfi_a_cs[1]", "dfi_a_cs[2]", "dfi_a_cs[3]",
          "dfi_b_cs[1]", "dfi_b_cs[2]", "dfi_b_cs[3]"]
reason = "fixed by the command encoding of specification 3.11: phases 2 and 3 idle, phase 1 cs 1, phase 0 CA[13:11] 0"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.first_stage"]
reason = "core reset: a level through a two-flop synchronizer and a delay flip-flop, from whose output every register of the domain is reset synchronously (specification 2.3)"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.first_stage"]
reason = "ring reset: a level through a two-flop synchronizer and a delay flip-flop, from whose output every register of the domain is reset synchronously (specification 2.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["thermal_throttle"]
to     = ["u_throttle_sync.first_stage"]
reason = "level input from the thermal sensor, two-flop synchronizer (specification 5.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.acknowledge", "u_ring.reload", "u_ring.request", "u_ring.log_request", "u_ring.log_acknowledge", "u_ring.ring_ready"]
reason = "apply request and acknowledge, core reload request, log copy request and acknowledge, and ring_ready toward the log copy, each a level through a two-flop synchronizer (specification 5.4, 5.5)"

# The starvation limit's update stage is one more update stage of the apply
# crossing, loaded by each scheduler on its apply pulse (specification 8.4).
[[crossing]]
scheme = "qualified"
from   = ["u_ring.params_ring", "u_ring.control", "u_ring.limit_ring"]
reason = "update stages, held for at least one ring cycle and loaded by the core only on the apply pulse from the synchronized request (specification 5.4, 8.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.log_held"]
to     = ["u_ring.log_snapshot", "u_ring.log_stage"]
reason = "held copy of the error log, loaded by the core only when its request equals the synchronized acknowledge, or while the core logic is in reset and the synchronized ring_ready is 0, when the ring takes nothing, and taken by the ring only at an edge at which its synchronized request differs from the acknowledge (specification 5.5)"

# ----------------------------------------------------------------------------
# Hand-off abstract
# ----------------------------------------------------------------------------

# make abstract FLOW_VARIANT=rev2 VIEWS_ABSTRACT=abstract/rev2 copies the LEF
# and the Liberty models that make views builds from revision 2's final
# database into abstract/rev2, where they are committed. Paths count from the
# patched copy's root, three levels below the repository.
[[rebuilt]]
committed = "../../../abstract/rev2/sched_pair.lef"
built     = "../../views/$variant/sched_pair.lef"

[[rebuilt]]
committed = "../../../abstract/rev2/sched_pair_*.lib"
built     = "../../views/$variant/sched_pair_*.lib"
