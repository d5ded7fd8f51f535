# ----------------------------------------------------------------------------
# route_eco.tcl      Setup, hold and slew repair on the routed database
# ----------------------------------------------------------------------------
# Runs in the flow's environment of the routed variant (make route-eco) and
# writes 5_eco_repaired.odb (the repaired netlist, for the logic checks) and
# 5_eco_groute.odb (with the changed nets' global route) of the variant
# ECO_VARIANT; flow/route_eco_drt.tcl then routes it in detail and writes
# 5_route.odb, which the flow's finish stage fills, reports and streams.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set out_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_VARIANT)]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# Repair works on the sign-off run's extracted wires, so that it sees what
# sign-off sees. The flow's own estimate of the routed wires is not used.
# Nets that repair adds or changes have no extracted wires until they are
# routed, so setup is repaired to ECO_SETUP_MARGIN (make route-eco).
#
# Clock tree synthesis names the nets and buffers of a gated clock after
# the gate's escaped name, with a backslash before each '/' (clknet_0_u_sched_a
# \/u_decode\/d2_clock), and the sign-off extraction writes those names
# without it, so that read_spef found none of them (STA-1650): in run r18
# repair saw the gated trees of both schedulers' issue records, decode
# stages and parameter registers on placement estimates, and the hold that
# sign-off then measured at u_compare/record_a_first (-10.4 ps at FF) was not
# seen. Repair therefore reads copies of the files in which those names are
# the database's again (scripts/spef_escape.py). Renaming the database's
# objects instead does not help: OpenSTA keeps the names it read at load.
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

# Each signal net's pins and their cells' places, so that the nets whose
# pins were changed or moved by repair lose their wires and are routed again.
# A cell is named by its footprint, the master without its threshold voltage
# (R, L, SL): the kit's three libraries draw each cell alike and differ only
# in the implant layers, so that a threshold voltage swap keeps the cell's
# place and its nets' wires. Until run r25 such a swap made every net of the
# cell a changed net: in run r25's second pass, swaps on loads of four nets
# of 13 to 93 loads on B's bank state path put those nets on placement
# estimates, and repair read +10.3 ps where the route read -67.9 ps.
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

# Repair estimates the nets that it changes at their cells' places; the
# global route is made once repair has ended (below). Until run r19 an
# incremental global route ran from here on, and setup repair stopped at
# its first move with GRT-0703 ("No segment was found in the routing that
# connects to the pin position") in three of five starts, twice after a
# legalization and once at the start.
remove_fillers

# Repair takes the cells that every flow stage takes (DONT_USE_CELLS).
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

# Gated clock subtrees whose buffers stand far from their gate and registers
# are re-placed and balanced first, then leaf buffers far from their
# registers move to them (flow/clock_eco.tcl), so that repair sees the new
# arrivals. Their cells stay free in legalization.
source flow/clock_eco.tcl
set clock_cells [::clock_eco_subtrees]
lappend clock_cells {*}[::clock_eco_leaves $clock_cells]

# Nets without extracted wires get placement estimates, and every other net
# takes sign-off's wires back: the subtree's and the moved leaves' renewed
# nets now, and the nets that repair adds or changes as repair makes them.
# Without this, those nets had no wire at all in repair's view; in run r16
# the record subtree's capture clock then arrived early by the wire that
# routing added (hold -13.9 ps at FF in sign-off against +5.0 ps here), and
# the nets that slew repair had cut stood at up to 0.42 ns. The sign-off
# files still name the nets that the clock step replaced, which read_spef
# reports as not found.
estimate_parasitics -placement
foreach {corner spef} $::eco_spefs {
  read_spef -corner $corner $spef
}
::eco_summary clock

# Nets that repair adds or changes are estimated from their cells' places,
# and the kit's signal wire RC (setRC.tcl) reads low against their routed,
# extracted wires. In run r24 the first pass repaired to +10.1 ps on those
# estimates and the routed result read -43.8 ps at SS; with its 800 changed
# nets estimated again on the kit's RC, none of the 203 endpoints that the
# route left below 0 ps read below +10 ps, and the estimate was 51.7 ps
# above the routed slack at the median of those endpoints (26.3 ps over
# every endpoint within 80 ps of failing). With the signal wire's resistance
# 1.5 times and its capacitance 1.15 times the kit's, the median over those
# endpoints was 5.4 ps above the routed slack and 112 of the 203 read below
# +10 ps; with 2 and 1.25 it was 18.9 ps below. Per stage the gap grows with
# the fanout: over those 800 nets, at 1.5 and 1.15, nets of 20 or more loads
# read 5.6 ps low at the median and 24.4 ps at the 90th percentile (2 and
# 1.25: 7.0 ps high, 9.5 ps low), nets of one load 0.1 and 8.1 ps low. The
# changed nets of ten or more loads therefore take 2 and 1.25, the others
# 1.5 and 1.15.
#
# Repair itself estimates every net of a cell that it touches, also a net
# that keeps its wires, and its own view is the one that it repairs on; in
# run r25's second pass it swapped threshold voltages on loads of the four
# long nets of B's bank state path, and estimated at 1.5 and 1.15 those four
# nets alone took that path from -65.3 ps to -19.0 ps (their wire
# capacitance 8 to 30% lower, and on the net of 93 loads the slew at the
# farthest load about half). Repair's own estimates
# therefore take 2 and 1.25, and once it ends, the sign-off wires are read
# again for every net that keeps them (::restore_signoff_wires), so that the
# rounds and their figures see the extracted wires again.
proc ::scale_signal_wire_rc {r_scale c_scale} {
  set ::eco_wire_r_scale $r_scale
  set ::eco_wire_c_scale $c_scale
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text - r c]} {
    utl::error FLW 1026 "No signal wire RC (set_wire_rc -signal) in $::env(PLATFORM_DIR)/setRC.tcl."
  }
  set r_scaled [expr {$r * $::eco_wire_r_scale}]
  set c_scaled [expr {$c * $::eco_wire_c_scale}]
  set_wire_rc -signal -resistance $r_scaled -capacitance $c_scaled
  utl::info FLW 1025 [format "Estimates take signal wire RC %.5g and %.5g (%.2f and %.2f times the kit's)." \
    $r_scaled $c_scaled $::eco_wire_r_scale $::eco_wire_c_scale]
}
::scale_signal_wire_rc 2 1.25

# The sign-off wires again for the nets that keep them, placement estimates
# for the changed ones (defined below), and repair's scale again
proc ::restore_signoff_wires {} {
  foreach {corner spef} $::eco_spefs {
    read_spef -corner $corner $spef
  }
  ::estimate_changed_nets
  ::scale_signal_wire_rc 2 1.25
}

# The read eligibility endpoints, which revision 2's starvation cap joins,
# keep ECO_READ_RESERVE of setup slack (specification 7.5). During repair a
# maximum delay of the clock period less the reserve stands on them: OpenSTA
# counts both clock latencies, the uncertainty and the reconvergence
# pessimism into it as into the period's check, so that repair sees those
# endpoints short by the reserve. The exception is removed before the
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

# A new cell outside both schedulers that repair left inside a fence goes to
# the shared area (the strip or the channel) at the point nearest the mean
# place of its shared neighbours, where its wires lead. The region hook would
# otherwise move it to the shared point nearest its own place: in run r14 a
# hold buffer on the net from scan_in[21], at the south edge, to a flop in
# the west strip went to the channel, 75 um north of both.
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

# Existing cells stay where they are: only new, resized and re-placed cells
# are legalized. A resized cell can overlap its neighbours, so it stays free
# to move. Repair may also have removed cells, which are looked up by name.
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
      # A locked cell cannot move into a fence, so a shared one stays
      # shared: the region hook (flow/regions.tcl) would otherwise add it to
      # a scheduler's group once repair has left it only that group's cells
      # as neighbours, where it stands outside the fence (run r22's first
      # start stopped on DPL-0008 after legalization).
      if {[$inst getGroup] eq "NULL"} {
        dict set ::group_exempt $name 1
      }
    }
  }
  utl::info FLW 986 "$resized resized or re-placed cells are legalized with the new ones."
  ::place_shared_cells
  # With every other cell locked, a new cell can find no free site within
  # the legalizer's reach (a trial on the clock tree's database left one hold
  # buffer of u_skew unplaced, DPL-0036). The legalizer names such cells
  # (DPL-0035) only in its messages, which are captured as it runs. The
  # existing cells within 5 um of them are then freed, then within 20 um,
  # and their nets are routed again with the rest. (Until run r18 the names
  # were read back from the run's log file, which the session's buffered
  # output had not reached yet: the fallback found no name and stopped.)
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
  # Grouped cells outside their fence are named, brought inside and
  # legalized once more, so that check_placement's region check
  # (DPL-0008), which names no cell, does not stop the stage.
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

# Placed grouped standard cells whose box lies inside none of their region's boxes
proc ::grouped_outside {} {
  set outside {}
  foreach group [[ord::get_db_block] getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    set boxes [::region_boxes $group]
    foreach inst [$group getInsts] {
      # The macros stand across the boxes of region B, and the region check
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

# The first group of every match of a pattern in captured messages
proc ::message_names {text pattern} {
  set names {}
  foreach {- name} [regexp -all -inline $pattern $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

# Frees the locked cells that stand within reach_um of one of the named
# cells, and returns the cells that stay locked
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


# Repair estimated the nets that it added or changed where it put their
# cells, before legalization moved them. Once they have their places, those
# nets (every net whose pins or cells' places differ from the routed
# database's) are estimated again, and slew and capacitance are repaired
# again with a 10% margin, since estimates read lower than extracted routed
# wires: in run r14 two hold buffers (HB1xp67) that repair had given long
# nets reached 0.46 and 0.69 ns of slew. Every other net keeps sign-off's
# wires; until run r16 this step estimated every net, and the hold that it
# left (-11.6 ps on those estimates) was not repaired. Hold is repaired once
# more on the same parasitics, and the new cells are legalized in the same
# way.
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
#
# Legalization itself moves the changed cells: in run r22 it took setup from
# -1.8 ps to -43.0 ps on the changed nets' estimates. It moved 51 cells by
# more than 5 um, the farthest (up to 86 um) being new shared buffers of the
# comparator, the skew monitor and the ring that repair had left inside a
# region, which went to the channel and the strip. The round therefore
# repeats, until setup, hold and slew hold
# or three rounds have run, and each round repairs slew and capacitance,
# setup to ECO_SETUP_MARGIN and hold, then legalizes the changed cells again.
# (Until run r22 the rounds left setup alone: in run r18 setup repair after
# a legalization stopped at its first move with GRT-0703, while an
# incremental global route ran through repair, which it no longer does. In a
# trial on r21's routed base with r22's repair, setup repair after the
# rounds took setup from -43.6 ps to +10.7 ps, and the next legalization
# kept it.)
::restore_signoff_wires
::eco_summary "placed (changed nets estimated)"
# A round that leaves setup, hold and the slew and capacitance counts as
# they were ends the rounds: in run r19 slew repair left the same two pins
# each round, and rounds 2 and 3 changed no figure.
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

# The repaired netlist is saved before routing, so that the logic checks
# (gate-level simulation among them) can run on it while the route runs.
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

# As in the flow's own global route stage: the router's pin access, then
# the global route with the flow's settings, which gives every net its
# guides. The nets that kept their wires keep them in the detailed route.
set access_args {}
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend access_args -db_process_node $::env(dbProcessNode)
}
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion_$::env(ECO_VARIANT).rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# The detailed route runs in processes of its own (flow/route_eco_drt.tcl,
# make route-eco), which read this database with its global route guides.
# Until run r18 it ran here and, after a DRT-1231 stop, again in the same
# process: the router then kept its design from the stopped run (it neither
# read the database again nor rebuilt its shape query), and it ended after
# 64 passes with 1,775 markers, mostly clock nets against the supply rails.
# The router's own check (check_drc) on the database that it wrote found 23
# and 50 markers in the two areas where it had reported 195 and 365, the
# same count as on the routed base (22 and 46).
write_db $out_dir/5_eco_groute.odb
write_sdc $out_dir/5_route.sdc
