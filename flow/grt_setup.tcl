# ----------------------------------------------------------------------------
# grt_setup.tcl      Before global routing
# ----------------------------------------------------------------------------
# New cells join their regions (flow/regions.tcl). The stage's script also
# reroutes incrementally after power recovery, without GLOBAL_ROUTE_ARGS, and
# each global_route call sets the router's congestion allowance anew. While
# GLOBAL_ROUTE_ARGS allows congestion, every call here allows it too, so that
# the stage ends with its database and detailed routing takes the overflow on.

source flow/regions.tcl

if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
  }
}
