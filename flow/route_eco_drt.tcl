# ----------------------------------------------------------------------------
# route_eco_drt.tcl  Detailed route of the routed repair, one start a process
# ----------------------------------------------------------------------------
# The incremental route can stop with DRT-1231 (a pin without an access
# point) on a net that repair did not touch, and a second route in the same
# process stalls. The pins are read from the captured messages, their
# cells' nets lose their wires, and the database is written as
# 5_eco_restart_<start>.odb for make to start again in a new process, at
# most ECO_ROUTE_RESTARTS times.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_VARIANT)]
load_design ../$::env(ECO_VARIANT)/$::env(ECO_ROUTE_FROM) ../$::env(ECO_VARIANT)/5_route.sdc
set block [ord::get_db_block]
set start $::env(ECO_ROUTE_START)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc_$::env(ECO_VARIANT).rpt -verbose 1]
utl::teeStringBegin
set failed_run [catch {detailed_route {*}$route_args} message]
set text [utl::teeStringEnd]
if {$failed_run} {
  if {$start >= $::env(ECO_ROUTE_RESTARTS) || ![regexp {DRT-1231} $message]} {
    utl::error FLW 983 "Incremental detailed route failed: $message"
  }
  set cleared 0
  foreach {- pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  if {$cleared == 0} {
    utl::error FLW 984 "DRT-1231 named no cell with routed nets in the route's messages."
  }
  set restart 5_eco_restart_$start.odb
  write_db $eco_dir/$restart
  set file [open $eco_dir/5_eco_restart w]
  puts $file $restart
  close $file
  utl::warn FLW 985 "DRT-1231: $cleared more nets lose their wires; the route starts again from $restart."
  exit
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_dir/5_route.odb
