# ----------------------------------------------------------------------------
# clock_repair.tcl      Macro clocks, port budgets and repair after CTS
# ----------------------------------------------------------------------------
# Sourced after the tree is built. The payload macros' clock pins, taken off
# the tree by flow/clock_tree.tcl, join their region's register tree through
# a buffer of their own, on a tap chosen by arrival. Then the port budgets are
# set against the tree and setup and hold are repaired.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro clock pins arrive this much before their region's mean register
# arrival at SS. The write inputs then need less hold padding, and the read
# data leave earlier; the write paths from the payload registers are short.
set macro_lead_ps 40.0
# Estimated latency of the added wire, the delay of the macro's own clock
# buffer, and the reach of the search
set wire_ps_per_um   0.1
set macro_buffer_ps  25.0
set macro_reach_um   60.0

set ::clock_tree_built 1
source $::env(POST_CTS_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising-edge latency in ps at the slow corner, midway between early and late
proc ::slow_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      if {$corner eq "slow" || [llength [sta::scenes]] == 1} {
        lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      }
    }
    $paths finish
  }
  if {$times eq ""} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Region of an instance. The macros belong to no group, since the fences
# hold standard cells only, so theirs follows their scheduler's name.
proc ::region_key {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {[[$inst getMaster] isBlock] && [regexp {^u_sched_(a|b)/} [$inst getName] -> side]} {
    return group_$side
  }
  return shared
}

# Instance name of the nearest clock gate above a clock net, or "free" when
# only buffers lie between the net and the clock port
proc ::clock_gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|CKBUF)} $master]} {
      return other
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Region trunk above a clock net (a, b or shared, after flow/clock_tree.tcl),
# or "none" above the trunks
proc ::trunk_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[regexp {^core_clk_trunk_(\w+)$} [$inst getName] -> side]} {
      return $side
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
}

proc ::box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::measure_clock_sinks {} {
  sta::worst_slack_cmd max
  set ::sink_latency {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    # Macros and clock gates are no sinks of the tree
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set latency [::slow_latency $pin]
    if {$latency ne ""} {
      dict set ::sink_latency [$inst getName] $latency
    }
  }
}

# Taps: clock buffer outputs, keyed by the region trunk and the clock gate
# above them, with their place and arrival. A leaf's arrival is its registers' mean;
# a net higher in the tree takes the arrival at the input of a buffer it
# drives.
proc ::find_taps {} {
  set block [ord::get_db_block]
  set ::taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set times {}
    set buffer_load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [$load getName]
      if {[dict exists $::sink_latency $name]} {
        lappend times [dict get $::sink_latency $name]
      } elseif {$buffer_load eq "" && [regexp {^(BUF|CKBUF)} [[$load getMaster] getName]]} {
        set buffer_load $name
      }
    }
    if {$times ne ""} {
      set latency [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    } elseif {$buffer_load ne ""} {
      set latency [::slow_latency [get_pins $buffer_load/A]]
      if {$latency eq ""} {
        continue
      }
    } else {
      continue
    }
    set key [list [::trunk_above $net] [::clock_gate_above $net]]
    dict lappend ::taps $key [list $net {*}[::box_centre [$inst getBBox]] $latency]
  }
}

# Tap of the key whose estimated arrival at (x, y) is nearest the target
proc ::best_tap {key x y target reach {taken {}} {wire -1}} {
  if {$wire < 0} {
    set wire $::wire_ps_per_um
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  if {![dict exists $::taps $key]} {
    return ""
  }
  foreach tap [dict get $::taps $key] {
    lassign $tap net leaf_x leaf_y latency
    if {[$net getName] in $taken} {
      continue
    }
    set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($latency + $wire * $distance - $target) + 0.02 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net [expr {$latency + $wire * $distance}]]
    }
  }
  return $best
}

set ::wire_ps_per_um $wire_ps_per_um
::measure_clock_sinks
::find_taps

set region_mean {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::sink_latency $name]} {
    dict lappend region_mean [::region_key $inst] [dict get $::sink_latency $name]
  }
}
set region_mean [dict map {key times} $region_mean {
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}]

# ----------------------------------------------------------------------------
# Macro clocks on the register tree
# ----------------------------------------------------------------------------
# The macros were on the free-running clock and stay on it: a tap behind a
# clock gate would gate them with another enable.

# Each tap takes one macro at most, so no buffer drives several long macro
# wires.
set taken {}
set pins_by_macro {}
foreach pin $::macro_clock_pins {
  dict lappend pins_by_macro [lindex $pin 0] [lindex $pin 1]
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Tap for a macro: the free-running tap of its scheduler's trunk whose
# arrival, plus the delay that the macro's buffer and wire add, is nearest the
# macro's target
# With wire 0, added is a measured delay that already holds the wire.
proc ::macro_tap {inst_name added taken {wire -1}} {
  set block  [ord::get_db_block]
  set inst   [$block findInst $inst_name]
  set region [::region_key $inst]
  set side   [expr {$region eq "shared" ? "shared" : [string index $region end]}]
  set target [expr {[dict get $::region_mean $region] - $::macro_lead_ps - $added}]
  lassign [::box_centre [[$inst findITerm [lindex [dict get $::pins_by_macro $inst_name] 0]] getBBox]] x y
  set best [::best_tap [list $side free] $x $y $target $::macro_reach_um $taken $wire]
  if {$best eq ""} {
    utl::error FLW 947 "No free-running clock tap of trunk $side within $::macro_reach_um um of $inst_name."
  }
  return [lindex $best 1]
}

# The buffer stands by the tap's driver, so the tap's own wire grows little,
# and drives the long wire to the macro's pins.
proc ::hang_macro_buffer {buffer tap} {
  set driver [[$tap getFirstOutput] getInst]
  set input  [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tap
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  if {[$buffer getGroup] ne "NULL"} {
    [$buffer getGroup] removeInst $buffer
  }
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst $buffer
  }
}

set ::region_mean    $region_mean
set ::macro_lead_ps  $macro_lead_ps
set ::macro_reach_um $macro_reach_um
set ::pins_by_macro  $pins_by_macro

# First pass: the buffer and wire are estimated.
set macro_buffers {}
set index 0
dict for {inst_name pin_names} $pins_by_macro {
  set inst   [$block findInst $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  set tap [::macro_tap $inst_name $macro_buffer_ps $taken]
  lappend taken [$tap getName]
  ::hang_macro_buffer $buffer $tap
  dict set macro_buffers $inst_name [list $buffer $tap]
  incr index
}
global_connect

# Second and third passes: the delay from the tap to the macro pin is
# measured, and a tap that leaves the pin more than 8 ps off its target is
# replaced by one that fits the measured delay.
foreach pass {2 3} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set changed 0
  dict for {inst_name entry} $macro_buffers {
    lassign $entry buffer tap
    set inst   [$block findInst $inst_name]
    set region [::region_key $inst]
    set target [expr {[dict get $region_mean $region] - $macro_lead_ps}]
    set pin    [get_pins $inst_name/[lindex [dict get $pins_by_macro $inst_name] 0]]
    set actual [::slow_latency $pin]
    set tap_latency [::slow_latency [get_pins [$buffer getName]/A]]
    utl::info FLW 943 [format "Pass %d: %s clocked through %s from %s at %.1f ps, target %.1f ps." \
      [expr {$pass - 1}] $inst_name [$buffer getName] [$tap getName] $actual $target]
    if {abs($actual - $target) <= 8.0} {
      continue
    }
    set others [lsearch -all -inline -not -exact $taken [$tap getName]]
    set new_tap [::macro_tap $inst_name [expr {$actual - $tap_latency}] $others 0]
    if {$new_tap ne $tap} {
      set taken [concat $others [list [$new_tap getName]]]
      ::hang_macro_buffer $buffer $new_tap
      dict set macro_buffers $inst_name [list $buffer $new_tap]
      incr changed
    }
  }
  utl::info FLW 952 "Pass $pass moved $changed macro buffers to another tap."
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {inst_name entry} $macro_buffers {
  set pin [get_pins $inst_name/[lindex [dict get $pins_by_macro $inst_name] 0]]
  utl::info FLW 943 [format "%s clocked at %.1f ps, region mean %.1f ps." $inst_name \
    [::slow_latency $pin] [dict get $region_mean [::region_key [$block findInst $inst_name]]]]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# In run r1, 9,287 of the 10,753 hold buffers after the tree sat between one
# flop's QN and the next flop's SI, on chain steps between leaves up to 80 ps
# apart. The chains are reordered by leaf before repair (runs/r1_route.rst).

source flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

source $::env(POST_CTS_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
