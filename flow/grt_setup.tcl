# ----------------------------------------------------------------------------
# grt_setup.tcl      Before global routing
# ----------------------------------------------------------------------------
# New cells join their regions (flow/regions.tcl).
#
# While GLOBAL_ROUTE_ARGS allows congestion, the stage must end with its
# database so that detailed routing takes the overflow on. The stage's script
# reroutes incrementally around power recovery, without GLOBAL_ROUTE_ARGS. An
# incremental reroute that ends with congestion leaves no routes for the
# parasitics estimate (EST-0005), and with repair skipped and no power
# recovery nothing changes between its start and its end, so those two calls
# are left out. Every other call allows congestion as GLOBAL_ROUTE_ARGS does.
#
# The stage's repair works on global routing's parasitics, which read faster
# than the routed, extracted wires: on the pick, bank and eligibility paths by
# 30 to 70 ps in run r13, and in run r21 setup went from -11.1 ps after this
# stage to -97.9 ps on the routed base's sign-off parasitics, with 645 slew
# violations there against none after this stage's repair. Every such
# violation is a net that the routed repair changes and routes again. The
# stage therefore repairs setup to a margin of 30 ps (the low end of r13's
# difference) and slew and capacitance to 20% below their limits. The margins
# are set here, in the stage's own process, since the flow reads
# SETUP_SLACK_MARGIN in the floorplan and clock tree stages as well.

set ::env(SETUP_SLACK_MARGIN) 30
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

source flow/regions.tcl

if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    set allow [expr {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)}]
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$allow && $incremental && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)} {
      utl::info FLW 970 "global_route $args left out: nothing changes between the incremental calls."
      return
    }
    if {$allow && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
  }
}
