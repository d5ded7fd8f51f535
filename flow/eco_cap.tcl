# ----------------------------------------------------------------------------
# eco_cap.tcl      Read starvation cap ECO on the base database
# ----------------------------------------------------------------------------
# Runs in the flow's environment of the base variant (make eco-cap) and
# applies the patch that scripts/eco_cap_patch.py computes.

source $::env(SCRIPTS_DIR)/load.tcl
set start_name $::env(ECO_START)
load_design $start_name [file rootname $start_name].sdc

set start_time [clock milliseconds]
set block   [ord::get_db_block]
set db      [ord::get_db]
set out_dir $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set work    $::env(ECO_WORK)
file mkdir $out_dir $reports $work

source flow/eco_cap_netlist.tcl
source flow/path_groups.tcl

proc ::eco_timing {label} {
  estimate_parasitics -placement
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$label eq "before"} {
    set ::eco_start_setup $setup
  }
  utl::info FLW 1001 [format "%-6s worst setup %+7.1f ps, worst hold %+7.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set channel [open $::env(ECO_REPORTS)/eco_cap_slack_$label.txt w]
  puts $channel [format "%-22s %14s  worst setup %+7.1f ps, worst hold %+7.1f ps" all "" $setup $hold]
  ::report_endpoint_groups $channel
  close $channel
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# A routed start is routed again incrementally, so fill leaves first and the
# router keeps its wires and guides for every net that the patch does not
# touch. A globally routed start keeps its guides in the same way.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
  if {[llength [$net getGuides]] > 0} {
    set guided 1
  }
  if {$routed && $guided} {
    break
  }
}
if {$routed} {
  remove_fillers
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

::eco_timing before

set ::origins [dict create]
foreach inst [$block getInsts] {
  dict set ::origins [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

proc ::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName] [$inst getOrient]]
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    set pins_before([$net getName]) [::net_pins $net]
  }
}

if {$routed || $guided} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

::eco_write_netlist $work/start.net
set patch_command [list $::env(ECO_PYTHON) scripts/eco_cap_patch.py \
  --base $::env(ECO_BASE_NETLIST) --rev2 $::env(ECO_REV2_NETLIST) --start $work/start.net \
  --liberty {*}$::env(LIB_FILES) --chains $::env(RESULTS_DIR)/scan_chains.txt \
  --report $reports/eco_cap_diff.txt --patch $work/eco_cap_patch.txt \
  --chains-out $out_dir/scan_chains.txt]
if {[catch {exec {*}$patch_command 2>@1} message]} {
  utl::error FLW 1002 "Patch failed: $message"
}
utl::info FLW 1003 [lindex [split $message "\n"] end]

proc ::eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1004 "The patch names a missing cell $name."
  }
  return $inst
}
proc ::eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1005 "The patch names a missing net $name."
  }
  return $net
}

set added {}
set added_flops {}
set removed 0
set emptied {}
set patch_file [open $work/eco_cap_patch.txt r]
foreach line [split [read $patch_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell - flop {
      lassign $fields kind name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 1006 "The patch names a missing master $master_name."
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
      if {$kind eq "flop"} {
        lappend added_flops $inst
      }
    }
    connect {
      lassign $fields - inst_name pin net_name
      [[::eco_find_inst $inst_name] findITerm $pin] connect [::eco_find_net $net_name]
    }
    disconnect {
      lassign $fields - inst_name pin
      [[::eco_find_inst $inst_name] findITerm $pin] disconnect
    }
    remove {
      set inst [::eco_find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend emptied [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      utl::error FLW 1007 "Unknown patch line: $line"
    }
  }
}
close $patch_file

set nets_removed 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
utl::info FLW 1008 "Patch: [llength $added] cells added, [llength $added_flops] of them flops, $removed cells and $nets_removed nets removed."

# Inputs left open would read as floating in timing and simulation.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1009 "Pin [$inst getName]/[[$iterm getMTerm] getName] of a new cell is open."
    }
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# New cells named inside a scheduler join its group here, and regions.tcl
# wraps detailed_placement so that repair buffers join later.
source flow/regions.tcl
global_connect

# Only combinational cells of the patched modules may move, since their gates
# are the ones that the patch replaces.
proc ::eco_movable {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach pattern $::env(ECO_MOVABLE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set existing {}
foreach inst [$block getInsts] {
  if {[dict exists $::origins [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst
  }
}
set existing_names [lmap inst $existing {$inst getName}]

# The existing cells are looked up by name again after each repair. In a
# trial on run r21's global-route database the ECO stopped after its last
# repair pass with a Tcl error ("ambiguous command name") on a handle of this
# list, kept from before repair; the cause was not found. Looked up by name,
# every listed cell was found in the next trial, which ran through. A cell
# that repair takes out (rebuffering on a new cell's net, which
# -skip_buffer_removal does not skip) is named in the moved cells' report
# and counts against the budget.
set ::removed_existing [dict create]
proc ::eco_existing_now {names} {
  set block [ord::get_db_block]
  set present {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict set ::removed_existing $name 1
    } else {
      lappend present $inst
    }
  }
  return $present
}

# Existing cells are locked around each placement step. Cells that repair
# resized are left free, since they may no longer fit where they stand.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# A locked cell cannot move into a fence, so a shared one stays shared: the
# region hook (flow/regions.tcl) would otherwise add it to a scheduler's group
# once the patch or repair has left it only that group's cells as neighbours,
# and the region check would find it outside the fence (as in the routed
# repair's first start of run r22, flow/route_eco.tcl).
proc ::eco_lock {existing free} {
  foreach inst $existing {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      if {[$inst getGroup] eq "NULL"} {
        dict set ::group_exempt [$inst getName] 1
      }
    }
  }
}
proc ::eco_unlock {existing} {
  foreach inst $existing {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# When the legalizer finds no room for some new cells within its stock
# reach (27 um), it runs again with a reach of 100 um: shared cells may only
# go to the strip and the channel, which are full in places. Should that fail
# too, the combinational cells of the patched modules nearest to each of them
# are freed as well, a few more each round, while the count of freed cells
# stays within the budget.
proc ::eco_legalize {existing free} {
  set report $::env(ECO_WORK)/eco_cap_legalize.rpt
  set candidates {}
  foreach inst $existing {
    if {[::eco_movable $inst] && ![dict exists $free [$inst getName]]} {
      lappend candidates $inst
    }
  }
  set budget [expr {$::env(ECO_MAX_MOVED) - [dict size $free]}]
  for {set round 1} {1} {incr round} {
    ::eco_lock $existing $free
    file delete -force $report
    set reach [expr {$round == 1 ? {} : {-max_displacement {100 100}}}]
    set failed [catch {detailed_placement {*}$reach -report_file_name $report} message]
    ::eco_unlock $existing
    if {!$failed} {
      return $free
    }
    set failing {}
    if {[file exists $report]} {
      set channel [open $report r]
      set text [read $channel]
      close $channel
      # The report is JSON, which escapes backslashes and slashes.
      foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set quoted "\"[string map {\\ \\\\ / \\/} $name]\""
        if {![dict exists $::origins $name] && [string first $quoted $text] >= 0} {
          lappend failing $inst
        }
      }
    }
    if {[llength $failing] == 0 || $round > 4 || $budget <= 0} {
      write_db $::env(ECO_WORK)/eco_cap-failed.odb
      utl::error FLW 1010 "Legalization of the new cells failed: $message"
    }
    if {$round == 1} {
      utl::warn FLW 1023 "Legalization found no room for [llength $failing] new cells nearby; it runs again with a longer reach."
      continue
    }
    set share [expr {max(1, min(8 * $round, $budget / [llength $failing]))}]
    foreach inst $failing {
      lassign [$inst getLocation] x y
      set nearest [lsort -integer -index 0 [lmap other $candidates {
        if {[dict exists $free [$other getName]]} {
          continue
        }
        lassign [$other getLocation] ox oy
        list [expr {abs($ox - $x) + abs($oy - $y)}] $other
      }]]
      foreach item [lrange $nearest 0 [expr {$share - 1}]] {
        if {$budget > 0} {
          dict set free [[lindex $item 1] getName] 1
          incr budget -1
        }
      }
    }
    utl::warn FLW 1022 "Legalization round $round left [llength $failing] new cells without room; [dict size $free] existing cells freed."
  }
}

# The new cells are placed among the locked ones by incremental global
# placement, which starts them at the centre of their region and spreads
# them by their connections. The patch's own places only seed the group.
::eco_lock $existing {}
foreach inst $added {
  $inst setPlacementStatus NONE
}
global_placement -incremental -skip_io -density $::env(PLACE_DENSITY)
set placed_free [::eco_legalize $existing [dict create]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair may change only the new cells and their neighbours, the cells on
# the new cells' nets. Every other existing cell is dont_touch, as is every
# net with a pin on one. A neighbour outside the patched modules that repair
# resized keeps its new master only where it still fits in its place;
# otherwise it gets its master back and is held in the next pass, which
# buffers its loads instead.
set free [dict create]
foreach inst $added {
  dict set free [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      dict set free [[$other getInst] getName] 1
    }
  }
}

# Existing cells by row, to tell whether a resized cell still fits where it
# stands. New cells are left out, since they are legalized around it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [dict exists $::origins [$inst getName]]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      lappend row_cells($y) [list [$box xMin] [$box xMax] $inst]
    }
  }
}
proc ::eco_fits {inst} {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    if {![info exists ::row_cells($y)]} {
      continue
    }
    foreach item $::row_cells($y) {
      lassign $item x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        return 0
      }
    }
  }
  return 1
}

# Pin swaps and clones would connect free cells to held nets, so repair
# only sizes and buffers. A repair step that stops leaves the database as it
# stands, and the ECO goes on with the next step; the log keeps the reason.
set skips {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set pinned [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set held {}
  foreach inst $existing {
    if {![dict exists $free [$inst getName]] || [dict exists $pinned [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] && ![dict exists $pinned [$inst getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
        break
      }
    }
  }
  utl::info FLW 1011 "Repair pass $pass: [llength $held] existing cells and [llength $held_nets] nets held."

  estimate_parasitics -placement
  set steps [list \
    {repair_design} \
    [list repair_timing -setup -setup_margin 0 -skip_last_gasp {*}$skips] \
    [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$skips]]
  foreach step $steps {
    if {[catch {{*}$step} message]} {
      utl::warn FLW 1020 "[lindex $step 0] stopped: $message"
    }
  }
  # Held cells are dont_touch, which repair leaves in place.
  set existing [::eco_existing_now $existing_names]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  set restored 0
  foreach inst $existing {
    set name [$inst getName]
    set master [lindex [dict get $::origins $name] 2]
    if {[[$inst getMaster] getName] ne $master && ![::eco_movable $inst] && ![::eco_fits $inst]} {
      $inst swapMaster [$db findMaster $master]
      dict set pinned $name 1
      incr restored
    }
  }
  utl::info FLW 1012 "Repair pass $pass: $restored resized cells outside the patched modules no longer fit and got their masters back."

  # Each pass ends legalized, so that the next one times the cells where
  # they stand.
  set resized [dict create]
  foreach inst $existing {
    if {[::eco_movable $inst] && [[$inst getMaster] getName] ne [lindex [dict get $::origins [$inst getName]] 2]} {
      dict set resized [$inst getName] 1
    }
  }
  ::eco_legalize $existing [dict merge $placed_free $resized]
  estimate_parasitics -placement
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::info FLW 1024 [format "Repair pass %d ends legalized at %+.1f ps worst setup." $pass $worst]
  if {$restored == 0 && $worst >= min(0.0, $::eco_start_setup)} {
    break
  }
}

# A repair move that stops half-way can leave a new cell with no signal
# connection, which would only be a stray cell in the netlist.
set stray 0
foreach inst [$block getInsts] {
  if {[dict exists $::origins [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      set connected 1
      break
    }
  }
  if {!$connected} {
    odb::dbInst_destroy $inst
    incr stray
  }
}
if {$stray} {
  utl::warn FLW 1021 "$stray unconnected cells left by repair removed."
}

# The check names no cell, so the database is kept for check_placement -verbose
if {[catch {check_placement} message]} {
  write_db $::env(ECO_WORK)/eco_cap-failed.odb
  utl::error FLW 1028 "Placement check after repair failed: $message"
}

# ----------------------------------------------------------------------------
# Moved cells
# ----------------------------------------------------------------------------

set max_moved $::env(ECO_MAX_MOVED)
set moved {}
foreach inst $existing {
  set name [$inst getName]
  if {[$inst getLocation] ne [lrange [dict get $::origins $name] 0 1]} {
    lappend moved $name
  }
}
set channel [open $reports/eco_cap_moved.txt w]
puts $channel "# Existing cells moved by the read starvation cap ECO (flow/eco_cap.tcl)"
foreach name [lsort $moved] {
  puts $channel $name
}
foreach name [lsort [dict keys $::removed_existing]] {
  puts $channel "$name removed"
}
close $channel
set channel [open $reports/eco_cap_added_flops.txt w]
puts $channel "# Flops added by the read starvation cap ECO (flow/eco_cap.tcl): name clock_leaf"
foreach inst $added_flops {
  puts $channel "[$inst getName] [[[$inst findITerm CLK] getNet] getName]"
}
close $channel
set moved [concat $moved [dict keys $::removed_existing]]
utl::info FLW 1013 "[llength $moved] existing cells moved or removed ([dict size $::removed_existing] removed by repair), of at most $max_moved."
if {[llength $moved] > $max_moved} {
  utl::error FLW 1014 "The ECO moved or removed [llength $moved] existing cells; at most $max_moved may move."
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and are routed again,
# clock leaves with new flops among them.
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
utl::info FLW 1015 "$touched nets changed by the ECO."

if {$routed || $guided} {
  global_route -end_incremental
}
# An incremental detailed route can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO did not touch. The error itself says
# only DRT-1231, so the pins are read from this run's log, as in
# flow/route_eco.tcl. The nets of their cells then lose their wires as well,
# and the route runs again.
if {$routed} {
  set route_args [list -output_drc $reports/5_eco_cap_drc.rpt -verbose 1]
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set log_seen 0
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {$attempt >= $::env(ECO_ROUTE_RESTARTS) || ![regexp {DRT-1231} $message]} {
      utl::error FLW 1016 "Incremental detailed route failed: $message"
    }
    after 2000
    set channel [open $log_file r]
    seek $channel $log_seen
    set text [read $channel]
    set log_seen [tell $channel]
    close $channel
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
      utl::error FLW 1017 "DRT-1231 named no cell with routed nets in $log_file."
    }
    utl::warn FLW 1018 "DRT-1231: $cleared more nets lose their wires; routing again."
  }
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

::eco_timing after

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# A routed start becomes the variant's 5_route, which the finish stage takes.
set stem [file rootname [file tail $start_name]]
if {$routed} {
  set stem 5_route
}
write_db  $out_dir/$stem.odb
write_sdc $out_dir/$stem.sdc
utl::info FLW 1019 [format "ECO written as %s/%s.odb in %.0f s." $out_dir $stem \
  [expr {([clock milliseconds] - $start_time) / 1000.0}]]
