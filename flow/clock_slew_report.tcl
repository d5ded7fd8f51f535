# ----------------------------------------------------------------------------
# clock_slew_report.tcl      Register clock pins over the slew limit, by driver
# ----------------------------------------------------------------------------
# Reads what a sign-off run left in its folder (CLOCK_SLEW_SIGNOFF, for
# example build/signoff/full): the exported database, the TT Liberty list and
# effective constraints of the func mode, and the TT parasitics. For every
# register clock pin over CLOCK_SLEW_LIMIT_PS (60) it finds the driving cell,
# and prints per driver the pins over, the worst slew, the driver's input
# slew, its loads, their bounding box and the driver's place. Macro clock pins
# are listed too, although sign-off's clock-pin slew check counts flops only.
#
#   openroad -no_splash -exit flow/clock_slew_report.tcl   (CLOCK_SLEW_SIGNOFF set)

set dir   $::env(CLOCK_SLEW_SIGNOFF)
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : 60}]
set timing [file join $dir timing func TT]
foreach file [list $timing/sta.tcl $timing/effective.sdc $dir/layout/final.odb $dir/parasitics/TT.spef] {
  if {![file exists $file]} {
    puts stderr "clock_slew_report: $file is missing"
    exit 1
  }
}
namespace eval ::so {}
set line [lsearch -inline -regexp [split [read [open $timing/sta.tcl]] "\n"] {^set ::so::libs }]
if {$line eq ""} {
  puts stderr "clock_slew_report: no Liberty list in $timing/sta.tcl"
  exit 1
}
eval $line
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $dir/layout/final.odb
read_sdc $timing/effective.sdc
read_spef $dir/parasitics/TT.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {}
array set worst {}
set over 0
set pins 0
foreach pin [all_registers -clock_pins] {
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} {
    continue
  }
  incr over
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set name [get_full_name [get_cells -of_objects $driver]]
  if {![info exists count($name)]} {
    set count($name) 0
    set worst($name) 0
  }
  incr count($name)
  set worst($name) [expr {max($worst($name), $slew)}]
}
puts [format "clock pins over %s ps at TT: %d of %d register clock pins (macros included)" $limit $over $pins]
foreach name [lsort [array names count]] {
  set inst [$block findInst $name]
  set input [get_pins -quiet $name/A]
  set input_slew [expr {$input eq "" ? "n/a" : [format %.1f [get_property $input slew_max]]}]
  set loads 0
  set box {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [[$iterm getInst] getLocation] x y
    if {$box eq ""} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] lx ly
  puts [format "%-40s %-18s %3d over, worst %6.1f ps, input %s ps, %d loads in %.0f x %.0f um from (%.0f, %.0f), driver at (%.0f, %.0f)" \
    $name [[$inst getMaster] getName] $count($name) $worst($name) $input_slew $loads \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
}
