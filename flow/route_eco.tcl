# ----------------------------------------------------------------------------
# route_eco.tcl      Setup, hold and slew repair on the routed database
# ----------------------------------------------------------------------------
# Writes 5_eco_repaired.odb (the repaired netlist, for the logic checks) and
# 5_eco_groute.odb (changed nets globally routed) of ECO_VARIANT;
# flow/route_eco_drt.tcl routes the latter in detail.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set out_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_VARIANT)]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# Repair reads the sign-off run's extracted wires, not the flow's estimate.
# The extraction writes the tree builder's escaped names (clknet_0_u_sched_a
# \/u_decode\/d2_clock) without the backslash, so read_spef would miss every
# gated clock net (STA-1650) and leave those trees on estimates. Repair
# reads copies in which those names are the database's again
# (scripts/spef_escape.py). Renaming the database's objects does not help,
# since OpenSTA keeps the names that it read at load.
proc ::escaped_spefs {out_dir} {
  set block [ord::get_db_block]
  set list $out_dir/escaped_names.txt
  set file [open $list w]
  set count 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
      puts $file $name
      incr count
    }
  }
  close $file
  utl::info FLW 977 "$count nets and cells have an escaped '/' in their names."
  set spefs {}
  foreach {corner spef} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
    if {![file exists $spef]} {
      utl::error FLW 980 "Sign-off parasitics $spef are missing; run the full sign-off on the routed variant first."
    }
    set copy $out_dir/[file tail $spef]
    utl::info FLW 976 [exec python3 scripts/spef_escape.py --names $list --in $spef --out $copy]
    lappend spefs $corner $copy
  }
  return $spefs
}
set ::eco_spefs [::escaped_spefs $out_dir]

foreach {corner spef} $::eco_spefs {
  read_spef -corner $corner $spef
}

proc ::eco_summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  utl::info FLW 981 [format "%-7s setup %+7.1f ps, hold %+7.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slews $caps]
}
::eco_summary before

# ----------------------------------------------------------------------------
# Pin record
# ----------------------------------------------------------------------------

# Nets whose pins or cells' places change lose their wires and are routed
# again. A cell is named by its footprint (the master without _R, _L or
# _SL): the kit draws the three threshold voltage flavours of a cell alike
# apart from the implant layers, so a swap keeps the cell's place and the
# wires of its nets.
proc ::footprint {master} {
  regsub {_(R|L|SL)$} $master {} base
  return $base
}
proc ::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [::footprint [[$inst getMaster] getName]] [$inst getOrient]]
  }
  return [lsort $pins]
}

array set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins_before([$net getName]) [::net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The global route is made once repair has ended. An incremental global
# route open through repair stops setup repair with GRT-0703 after a
# legalization.
remove_fillers

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Existing cells stay where they are. Repair adds and resizes cells, and
# only those are legalized.
array set ::master_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set ::master_before([$inst getName]) [[$inst getMaster] getName]
  }
}

source flow/regions.tcl

# Gated clock subtrees and far leaf buffers (flow/clock_eco.tcl)
source flow/clock_eco.tcl
set clock_cells [::clock_eco_subtrees]
lappend clock_cells {*}[::clock_eco_leaves $clock_cells]

# The renewed clock nets have no extracted wires and are estimated at their
# cells' places; every other net takes sign-off's wires back. read_spef
# reports the nets that the clock step replaced as not found.
estimate_parasitics -placement
foreach {corner spef} $::eco_spefs {
  read_spef -corner $corner $spef
}
::eco_summary clock

# Changed nets are estimated at their cells' places, and the kit's signal
# wire RC (setRC.tcl) reads below their routed, extracted wires, the more
# so the more loads a net has (runs/r25_closure.rst). At the slow corner
# the estimate is therefore scaled up, so that setup repair sees a changed
# net no faster than its route: the resistance 1.5 and the capacitance
# 1.15 times the kit's for nets of up to ten loads, and 2 and 1.25 for
# larger nets and for repair's own estimates. At the fast corner the
# kit's RC stays, because a scaled estimate there reads a changed net
# slower than its route and hides hold misses from hold repair.
proc ::scale_signal_wire_rc {r_scale c_scale} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text - r c]} {
    utl::error FLW 1026 "No signal wire RC (set_wire_rc -signal) in $::env(PLATFORM_DIR)/setRC.tcl."
  }
  set r_scaled [expr {$r * $r_scale}]
  set c_scaled [expr {$c * $c_scale}]
  set_wire_rc -corner slow -signal -resistance $r_scaled -capacitance $c_scaled
  set_wire_rc -corner fast -signal -resistance $r -capacitance $c
  utl::info FLW 1025 [format "Estimates take signal wire RC %.5g and %.5g at the slow corner (%.2f and %.2f times the kit's), the kit's at the fast corner." \
    $r_scaled $c_scaled $r_scale $c_scale]
}
::scale_signal_wire_rc 2 1.25

# Repair estimates every net of a cell that it touches, also one that keeps
# its wires. Once repair ends, every net that keeps its wires takes
# sign-off's wires again and only the changed nets are estimated.
proc ::restore_signoff_wires {} {
  foreach {corner spef} $::eco_spefs {
    read_spef -corner $corner $spef
  }
  ::estimate_changed_nets
  ::scale_signal_wire_rc 2 1.25
}

# The read eligibility endpoints, which revision 2's starvation cap joins,
# keep ECO_READ_RESERVE of setup slack (specification 7.5). A maximum delay
# of the period less the reserve stands on them during repair only. OpenSTA
# counts both clock latencies, the uncertainty and the reconvergence
# pessimism into it as into the period's check. It is removed before the
# constraints are written, and sign-off reads none of it.
source flow/path_groups.tcl
set reserve_pins {}
foreach {label patterns} $::endpoint_groups {
  if {![string match "* read eligibility" $label]} {
    continue
  }
  foreach cell [get_cells $patterns] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend reserve_pins [get_pins [get_full_name $cell]/D]
    }
  }
}
if {[llength $reserve_pins] == 0} {
  utl::error FLW 986 "No read eligibility endpoint found for the setup reserve."
}
set period [get_property [get_clocks core_clk] period]
set_max_delay -to $reserve_pins [expr {$period - $::env(ECO_READ_RESERVE)}]
utl::info FLW 987 [format "%d read eligibility endpoints repaired to a reserve of %s ps" \
  [llength $reserve_pins] $::env(ECO_READ_RESERVE)]
::report_endpoint_groups stdout

repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
::report_endpoint_groups stdout
::eco_summary repaired

# A new shared cell that repair left inside a scheduler's fence goes to the
# shared area (the strip or the channel) at the point nearest the mean place
# of its shared neighbours. The region hook would move it to the shared
# point nearest its own place, which can lie far from every wire it drives.
proc ::place_shared_cells {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set shared_boxes {}
  foreach name {shared_strip channel} {
    lappend shared_boxes [lmap value $::floorplan($name) {expr {round($value * $dbu)}}]
  }
  set fenced {}
  foreach group [list [$block findGroup group_a] [$block findGroup group_b]] {
    lappend fenced {*}[::region_boxes $group]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[info exists ::master_before([$inst getName])] || [$inst getGroup] ne "NULL"
        || [[$inst getMaster] getType] ne "CORE" || [regexp {^u_sched_[ab][/.]} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside 0
    foreach fence $fenced {
      lassign $fence x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell getGroup] eq "NULL" && [$cell isPlaced]} {
          lassign [$cell getLocation] ox oy
          set sx [expr {$sx + $ox}]
          set sy [expr {$sy + $oy}]
          incr n
        }
      }
    }
    if {$n == 0} {
      continue
    }
    $inst setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
    ::move_into $inst $shared_boxes
    incr moved
  }
  utl::info FLW 987 "$moved new shared cells placed beside their shared neighbours."
}

# Only new, resized and re-placed cells are legalized; the rest are locked.
# A resized cell can overlap its neighbours, so it stays free to move.
# Repair may have removed cells, which are looked up by name.
proc ::legalize_changed {clock_cells} {
  set block [ord::get_db_block]
  set locked {}
  set resized 0
  foreach name [array names ::master_before] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[::footprint [[$inst getMaster] getName]] ne [::footprint $::master_before($name)] || $name in $clock_cells} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      # Keep a locked shared cell out of the region hook, which would add it
      # to a scheduler's group while it stands outside the fence (DPL-0008).
      if {[$inst getGroup] eq "NULL"} {
        dict set ::group_exempt $name 1
      }
    }
  }
  utl::info FLW 986 "$resized resized or re-placed cells are legalized with the new ones."
  ::place_shared_cells
  # With every other cell locked, a new cell can find no free site within
  # the legalizer's reach (DPL-0036). The legalizer names such cells
  # (DPL-0035) only in its messages, which are captured as it runs; the
  # existing cells within 5 um of them are freed, then within 20 um, and
  # their nets are routed again with the rest.
  foreach reach_um {5 20 {}} {
    utl::teeStringBegin
    set failed_run [catch {detailed_placement} message]
    set text [utl::teeStringEnd]
    if {!$failed_run} {
      break
    }
    if {$reach_um eq ""} {
      utl::error FLW 979 "Legalization failed with the cells within 20 um freed: $message"
    }
    set failed [::message_names $text {DPL-0035\]\s+(\S+)}]
    utl::warn FLW 989 "Legalization failed ($message) on [llength $failed] cells; existing cells within $reach_um um of them are freed."
    set locked [::unlock_near $locked $failed $reach_um]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # check_placement's region check (DPL-0008) names no cell, so grouped
  # cells outside their fence are named here, moved inside and legalized
  # once more.
  set outside [::grouped_outside]
  if {[llength $outside] > 0} {
    foreach inst $outside {
      lassign [$inst getLocation] x y
      utl::warn FLW 994 [format "%s (%s, %s) stands at (%.3f, %.3f) um outside %s; moved inside." \
        [$inst getName] [[$inst getMaster] getName] \
        [expr {[info exists ::master_before([$inst getName])] ? "existing" : "new"}] \
        [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] [[$inst getGroup] getName]]
      ::move_into $inst [::region_boxes [$inst getGroup]]
    }
    detailed_placement
    set outside [::grouped_outside]
    if {[llength $outside] > 0} {
      utl::error FLW 995 "[llength $outside] grouped cells stay outside their fence: [lmap inst $outside {$inst getName}]"
    }
  }
  check_placement
}

# Placed grouped standard cells outside every box of their region
proc ::grouped_outside {} {
  set outside {}
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    set boxes [::region_boxes $group]
    foreach inst [$group getInsts] {
      # The macros stand across region B's boxes, and the region check
      # reads standard cells only.
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set inside 0
      foreach fence $boxes {
        lassign $fence x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend outside $inst
      }
    }
  }
  return $outside
}

# First group of every match of a pattern in captured messages
proc ::message_names {text pattern} {
  set names {}
  foreach {- name} [regexp -all -inline $pattern $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

# Free the locked cells within reach_um of a named cell; return the rest
proc ::unlock_near {locked names reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set centers {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend centers [$inst getLocation]
    }
  }
  if {[llength $centers] == 0} {
    utl::error FLW 978 "Legalization failed, and the log names no cell that it could not place."
  }
  set kept {}
  set freed 0
  foreach inst $locked {
    lassign [$inst getLocation] x y
    set near 0
    foreach center $centers {
      lassign $center cx cy
      if {abs($x - $cx) <= $reach && abs($y - $cy) <= $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      $inst setPlacementStatus PLACED
      incr freed
    } else {
      lappend kept $inst
    }
  }
  utl::info FLW 989 "$freed existing cells freed for legalization."
  return $kept
}
::legalize_changed $clock_cells

# Changed nets (pins or cells' places differ from the routed database's)
# estimated again at their legalized places, with the scales above
proc ::estimate_changed_nets {} {
  set count 0
  set small {}
  set large {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[info exists ::pins_before($name)] && $::pins_before($name) eq [::net_pins $net]} {
      continue
    }
    set sta_net [get_nets -quiet $name]
    if {$sta_net ne ""} {
      if {[llength [$net getITerms]] > 10} {
        lappend large $sta_net
      } else {
        lappend small $sta_net
      }
      incr count
    }
  }
  ::scale_signal_wire_rc 1.5 1.15
  foreach sta_net $small {
    est::estimate_parasitic_net $sta_net
  }
  ::scale_signal_wire_rc 2 1.25
  foreach sta_net $large {
    est::estimate_parasitic_net $sta_net
  }
  utl::info FLW 1027 "[llength $large] changed nets with ten or more loads are estimated with the larger scale."
  sta::delays_invalid
  utl::info FLW 988 "$count nets changed by repair estimated at their cells' places."
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Legalization moves the changed cells and can cost tens of ps of setup, so
# each round repairs slew and capacitance (with a 10% margin, as estimates
# read low), setup and hold, then legalizes again. The rounds end when
# setup, hold and slew are met, when a round changes no figure, or after
# three rounds.
::restore_signoff_wires
::eco_summary "placed (changed nets estimated)"
set last_state {}
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set state [list [format %.1f $setup] [format %.1f $hold] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  if {$setup >= 0 && $hold >= 0 && [lindex $state 2] == 0 && [lindex $state 3] == 0} {
    break
  }
  if {$state eq $last_state} {
    utl::info FLW 996 "Round [expr {$round - 1}] left setup, hold and the violation counts unchanged; the rounds end."
    break
  }
  set last_state $state
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
  ::eco_summary "placed (round $round repaired)"
  ::legalize_changed $clock_cells
  ::restore_signoff_wires
  ::eco_summary "placed (round $round legalized)"
}
::report_endpoint_groups stdout
unset_path_exceptions -to $reserve_pins

# Saved before routing, so that the logic checks can run beside the route
write_db $out_dir/5_eco_repaired.odb

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [::net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 982 "$touched nets changed by repair lose their wires."

# Pin access and global route as in the flow's stage. The nets that kept
# their wires keep them in the detailed route.
set access_args {}
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend access_args -db_process_node $::env(dbProcessNode)
}
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_$::env(ECO_VARIANT).rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# The detailed route runs in processes of its own (flow/route_eco_drt.tcl).
# A second route in this process after a DRT-1231 stop keeps the router's
# stale design and stalls.
write_db $out_dir/5_eco_groute.odb
write_sdc $out_dir/5_route.sdc
