# ----------------------------------------------------------------------------
# scan_insert.tcl      Scan flop swap and chain stitching
# ----------------------------------------------------------------------------
# The flow's scan replacement fails on this kit, so every plain flop is swapped
# for its SDFH twin here and the chains are stitched in placement order.
# Every SDFH cell drives only QN, so each stage inverts: a bit that enters
# scan_in[i] leaves scan_out[i] after L shift clocks, inverted when the chain
# length L is odd.

source flow/regions.tcl

set start_time [clock milliseconds]
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set max_chain_length 700
set chain_balance    1.10

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Clock port that reaches a clock pin through buffers and clock gates
proc ::scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Instances behind a net, through inverters and buffers
proc ::scan_loads_through {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[::scan_loads_through [$output getNet]]
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc ::scan_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Serpentine order over placement rows, upwards or downwards
proc ::scan_serpentine {units direction row_height} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(floor($y / $row_height))}]
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $across $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 {*}[expr {$direction eq "down" ? "-decreasing" : ""}] $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# ----------------------------------------------------------------------------
# Flops by clock and region
# ----------------------------------------------------------------------------

set area_before [::scan_cell_area]

set origins [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set origins [$inst getName] [$inst getLocation]
  }
}

# Core clock groups come first, so the ring clock's chains take the last ports.
set flop_groups [dict create]
set flop_key    [dict create]
foreach clock {core_clk ring_clk} {
  foreach region {a b shared} {
    dict set flop_groups "$clock $region" {}
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [::scan_clock_root [$inst findITerm CLK]]
  if {$clock ni {core_clk ring_clk}} {
    utl::error FLW 940 "Flop $name is clocked from '$clock', which no chain serves."
  }
  if {[regexp {^u_sched_a/} $name]} {
    set region a
  } elseif {[regexp {^u_sched_b/} $name]} {
    set region b
  } else {
    set region shared
  }
  dict lappend flop_groups "$clock $region" $name
  dict set flop_key $name "$clock $region"
}
dict for {key names} $flop_groups {
  if {[llength $names] == 0} {
    dict unset flop_groups $key
  }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A first stage is followed in its chain by its own second stage, so that its
# output reaches nothing else, and the pair stays away from both chain ends.

set second_stage [dict create]
foreach name [dict keys $flop_key] {
  if {![regexp {/first_stage(\\?\[[0-9]+\\?\])?\$} $name]} {
    continue
  }
  set inst [$block findInst $name]
  set flops {}
  foreach load [::scan_loads_through [[$inst findITerm QN] getNet]] {
    lassign $load other pin
    if {$pin eq "D" && [dict exists $flop_key [$other getName]]} {
      lappend flops [$other getName]
    }
  }
  if {[llength $flops] != 1 || [dict get $flop_key [lindex $flops 0]] ne [dict get $flop_key $name]} {
    utl::error FLW 941 "Synchronizer stage $name has no single second stage in its own chain group."
  }
  dict set second_stage $name [lindex $flops 0]
}
set followers [dict values $second_stage]

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
# The longest allowed length sets each group's chain count. It is lowered from
# the limit until every chain is within the balance of every other and the
# chains fill the design's scan ports. (A plan of fewer chains can balance
# first: with the ring group at 412 flops, 448 flops a chain gave 22 chains
# for 24 ports.)

set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  incr port_count
}

set counts [lmap names [dict values $flop_groups] {llength $names}]
set plan {}
for {set limit $max_chain_length} {$limit > 0 && $plan eq ""} {incr limit -1} {
  set numbers  [lmap count $counts {expr {($count + $limit - 1) / $limit}}]
  set shortest [tcl::mathfunc::min {*}[lmap count $counts number $numbers {expr {$count / $number}}]]
  set longest  [tcl::mathfunc::max {*}[lmap count $counts number $numbers {expr {($count + $number - 1) / $number}}]]
  if {$longest <= $chain_balance * $shortest && [tcl::mathop::+ {*}$numbers] == $port_count} {
    set plan $numbers
  }
}
set chain_count [tcl::mathop::+ {*}$plan]
foreach key [dict keys $flop_groups] count $counts number $plan {
  utl::info FLW 942 "Scan group $key: $count flops in $number chains."
}
if {$port_count != $chain_count} {
  utl::error FLW 943 "The design has $port_count scan chain ports, and the chain plan needs $chain_count."
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each group is cut into vertical stripes of equal flop count. A chain climbs
# the west half of its stripe and comes down the east half, so both of its
# ends lie at the foot of the stripe.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
foreach key [dict keys $flop_groups] number $plan {
  set units {}
  foreach name [dict get $flop_groups $key] {
    if {$name in $followers} {
      continue
    }
    lassign [dict get $origins $name] x y
    set members [list $name]
    if {[dict exists $second_stage $name]} {
      lappend members [dict get $second_stage $name]
    }
    lappend units [list $x $y $members]
  }
  set units [lsort -integer -index 0 $units]

  set total [llength [dict get $flop_groups $key]]
  set filled 0
  set stripe {}
  set stripes {}
  foreach unit $units {
    lappend stripe $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= round(double([llength $stripes] + 1) * $total / $number)} {
      lappend stripes $stripe
      set stripe {}
    }
  }

  foreach stripe $stripes {
    set half   [expr {[llength $stripe] / 2}]
    set ordered [concat [::scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] up $row_height] \
                        [::scan_serpentine [lrange $stripe $half end] down $row_height]]

    # Synchronizer pairs off both ends
    foreach index [list 0 [expr {[llength $ordered] - 1}]] step {1 -1} {
      set other $index
      while {[llength [lindex $ordered $other 2]] > 1} {
        incr other $step
      }
      set unit [lindex $ordered $index]
      lset ordered $index [lindex $ordered $other]
      lset ordered $other $unit
    }

    lappend chains [list $key [concat {*}[lmap unit $ordered {lindex $unit 2}]]]
  }
}
if {[llength $chains] != $chain_count} {
  utl::error FLW 951 "The stripes gave [llength $chains] chains for a plan of $chain_count."
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same flavour and keeps its name, place and
# group. The twin is wider, so legalization follows the stitch.

foreach name [dict keys $flop_key] {
  set old    [$block findInst $name]
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$old getMaster] getName] -> drive flavour
  set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set new    [odb::dbInst_create $block $master "${name}_scan" 0 [$old getModule]]

  $new setOrient [$old getOrient]
  $new setLocation {*}[$old getLocation]
  $new setPlacementStatus PLACED
  if {[$old getGroup] ne "NULL"} {
    [$old getGroup] addInst $new
  }

  foreach pin {D CLK QN} {
    set net [[$old findITerm $pin] getNet]
    [$old findITerm $pin] disconnect
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_$pin"]
    }
    [$new findITerm $pin] connect $net
  }
  odb::dbInst_destroy $old
  $new rename $name
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# buffer_ports gave scan_en an input buffer for the clock gates' test enables.
# The scan enables join that buffer's output, so the port drives one buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads [lmap iterm [$scan_enable getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
if {[llength $enable_loads] == 1 && [regexp {^BUF} [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
} else {
  utl::error FLW 952 "scan_en drives [llength $enable_loads] pins, not its input buffer alone."
}

# Each scan enable buffer serves at most 24 flops of one region in one tile
# of 12 x 12 um. Run r2's repair gave single BUFx24 drivers 120 enables over
# up to 50 x 40 um, which passed on global-route parasitics and reached a
# 0.6 ns slew once routed (runs/r2_route.rst).
set tile      [expr {12 * $dbu}]
set tile_size 24
set tiles [dict create]
foreach name [dict keys $flop_key] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set region [lindex [dict get $flop_key $name] 1]
  dict lappend tiles [list $region [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $name]
}
set enable_master [$db findMaster BUFx4_ASAP7_75t_R]
set enable_index 0
foreach key [lsort [dict keys $tiles]] {
  set members [lsort -integer -index 0 [dict get $tiles $key]]
  for {set first 0} {$first < [llength $members]} {incr first $tile_size} {
    set names [lmap member [lrange $members $first [expr {$first + $tile_size - 1}]] {lindex $member 1}]
    set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_$enable_index"]
    set net    [odb::dbNet_create $block "scan_enable_$enable_index"]
    set sum_x 0
    set sum_y 0
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm SE] connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
    $buffer setPlacementStatus PLACED
    set group [[$block findInst [lindex $names 0]] getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    incr enable_index
  }
}
utl::info FLW 953 "$enable_index scan enable buffers, at most $tile_size flops each."

set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/scan"}]
set chain_file [open "$results_dir/scan_chains.txt" w]
puts $chain_file "# chain clock region length first last"

set out_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $chains {
  lassign $chain key flops

  # Input port to the first flop, through an input buffer by the port
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  set in_box   [[lindex [$in_bterm getBPins] 0] getBBox]
  set core     [$block getCoreArea]
  set in_buffer [odb::dbInst_create $block $out_master "scan_in_buffer_$index"]
  $in_buffer setLocation \
    [expr {min(max([$in_box xMin], [$core xMin]), [$core xMax] - [$out_master getWidth])}] \
    [expr {min(max([$in_box yMin], [$core yMin]), [$core yMax] - [$out_master getHeight])}]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [$in_bterm getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm Y] connect $net
  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Last flop to the output port
  # A buffer keeps the wire to the south edge off the functional net.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![regexp {^TIE(LO|HI)x} [[$tie getMaster] getName]]} {
      utl::error FLW 950 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set last   [$block findInst [lindex $flops end]]
  set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$index"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  if {[$last getGroup] ne "NULL"} {
    [$last getGroup] addInst $buffer
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  puts $chain_file [format "%-3d %-9s %-7s %4d %s %s" $index {*}$key [llength $flops] [lindex $flops 0] [lindex $flops end]]
  utl::info FLW 944 [format "Scan chain %2d: %-8s %-6s %4d flops" $index {*}$key [llength $flops]]
  incr index
}
close $chain_file

set lengths [lmap chain $chains {llength [lindex $chain 1]}]
utl::info FLW 945 "[llength $chains] scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops."

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# scan_en now reaches every flop, and each QN also drives the next SI. The
# repair skips nets that case analysis holds constant, so a case value on
# scan_en is lifted while it runs and set again afterwards.

set stitch_time [clock milliseconds]
set enable_port [get_ports scan_en]
set enable_case [sta::pin_case_logic_value [sta::get_port_pin $enable_port]]
if {$enable_case ne "X"} {
  unset_case_analysis $enable_port
}
estimate_parasitics -placement
repair_design
if {$enable_case ne "X"} {
  set_case_analysis $enable_case $enable_port
}

set repair_time [clock milliseconds]
detailed_placement
check_placement
estimate_parasitics -placement
set legalize_time [clock milliseconds]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set outside 0
foreach group [list [$block findGroup group_a] [$block findGroup group_b]] {
  set boxes [::region_boxes $group]
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set inside 0
    foreach target $boxes {
      lassign $target x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
}
utl::info FLW 946 "$outside grouped standard cells lie outside their region."

set moved 0
set total_move 0.0
set flop_move 0.0
set largest 0.0
dict for {name origin} $origins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $origin x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$distance > 0} {
    incr moved
    set total_move [expr {$total_move + $distance}]
    set largest [expr {max($largest, $distance)}]
    if {[dict exists $flop_key $name]} {
      set flop_move [expr {$flop_move + $distance}]
    }
  }
}
utl::info FLW 947 [format "Legalization moved %d of %d cells: %.1f um in all, %.1f um of it flops, %.2f um at most." \
  $moved [dict size $origins] $total_move $flop_move $largest]

set area_after [::scan_cell_area]
utl::info FLW 948 [format "Cell area %.1f um2 before scan and %.1f um2 after (%+.1f%%)." \
  $area_before $area_after [expr {100.0 * ($area_after - $area_before) / $area_before}]]
utl::info FLW 949 [format "Scan insertion took %.1f s: %.1f s swap and stitch, %.1f s repair, %.1f s legalization." \
  [expr {([clock milliseconds] - $start_time) / 1000.0}] [expr {($stitch_time - $start_time) / 1000.0}] \
  [expr {($repair_time - $stitch_time) / 1000.0}] [expr {($legalize_time - $repair_time) / 1000.0}]]
