# ----------------------------------------------------------------------------
# pdn.tcl      Power grid of sched_pair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 straps are the block's supply pins. At a 10.8 um pitch the keep-out cut
# the straps nearest B's first read macro short, and that macro's supply
# dropped 3.5% (run r2), so the pitch is 5.4 um and a pair runs over each
# west stack.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4   -offset 2.0   -spacing 0.48

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, and the rule deck wants 45 nm, so the cut
# pitch is set to the 32 nm cut plus that space.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The payload macros bring their supplies as horizontal M4 bars. M5 straps over
# each macro reach every bar and join the core grid's M6 straps above.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary

add_pdn_stripe -grid payload -layer M5 -width 0.12 -pitch 1.2 -offset 0.4 -spacing 0.48

add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
