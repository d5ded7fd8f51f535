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
