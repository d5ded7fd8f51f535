# ----------------------------------------------------------------------------
# flow.sdc      Constraints of the physical flow
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.
#
# The functional constraints with scan_en left free. Sign-off times each mode
# with its own case value (func.sdc holds scan_en at 0, shift.sdc at 1). The
# flow repairs both modes in one pass: with scan_en free, the shift paths from
# each QN to the next SI are timed at the functional clock, so their hold is
# repaired with the functional paths.

source constraints/func.sdc

unset_case_analysis [get_ports scan_en]

# scan_en changes only while the clocks are stopped, between shift and
# capture, so it is timed against no clock edge. The shift mode gives it half
# of the 10 ns shift period (shift.sdc); its tree to the 9,500 scan flops and
# the clock gates' test enables is held to 4 ns, which leaves that budget a
# margin for the clock latency. With no clock, it has no hold check.
set_max_delay 4000 -from [get_ports scan_en]
