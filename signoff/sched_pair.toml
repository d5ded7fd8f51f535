# ----------------------------------------------------------------------------
# sched_pair.toml      Sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/sched_pair.limits.toml"
design  = "design.json"
patience = 4

# The final database by default. '-D stage=3_place' judges the logic checks
# on the placed database while the layout is being finished.
[vars]
variant = "base"
stage   = "6_final"

[files]
synth = "build/flow/results/asap7/sched_pair/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/sched_pair/$variant/$stage.odb"
gds   = "build/flow/results/asap7/sched_pair/$variant/6_final.gds"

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

# flow/scan_insert.tcl swaps every flop for its scan twin and stitches the
# chains on the placed database. The RTL declares the scan ports, with scan_out
# tied low; the chains take them over.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "full scan is inserted on the placed database (specification 6, scan ports)"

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

[[crossing]]
scheme = "qualified"
from   = ["u_ring.params_ring", "u_ring.control"]
reason = "update stages, held for at least one ring cycle and loaded by the core only on the apply pulse from the synchronized request (specification 5.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.log_held"]
to     = ["u_ring.log_snapshot", "u_ring.log_stage"]
reason = "held copy of the error log, loaded by the core only when its request equals the synchronized acknowledge, or while the core logic is in reset and the synchronized ring_ready is 0, when the ring takes nothing, and taken by the ring only at an edge at which its synchronized request differs from the acknowledge (specification 5.5)"

# ----------------------------------------------------------------------------
# Hand-off abstract
# ----------------------------------------------------------------------------

# make abstract copies the LEF and the Liberty models that make views builds
# from the final database into abstract/base, where they are committed, from
# the variant that is signed off (closure after the routed repair).
[[rebuilt]]
committed = "abstract/base/sched_pair.lef"
built     = "build/views/$variant/sched_pair.lef"

[[rebuilt]]
committed = "abstract/base/sched_pair_*.lib"
built     = "build/views/$variant/sched_pair_*.lib"
