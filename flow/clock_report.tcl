# ----------------------------------------------------------------------------
# clock_report.tcl      Clock arrival, skew and slack by region
# ----------------------------------------------------------------------------
# Sourced at the end of a stage hook, with the stage's parasitics estimated
# and ::report_stage naming the stage, or run alone on the clock tree. Writes STAGE_clock.txt beside the
# flow's reports. Arrivals are the rising-edge latency at each register clock
# pin, midway between early and late, as for the port budgets.

# Standalone (make run), on the clock tree database with placement wires
if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 4_cts.odb 4_cts.sdc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::report_stage cts
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::report_stage\_clock.txt w]
set corners [sta::scenes]

# {clock corner} -> latency in ps, midway between early and late
proc ::rising_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      dict lappend found [list $clock $corner] $time
    }
    $paths finish
  }
  return [dict map {key times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
  }]
}

proc ::region_of {pin} {
  set group [[sta::sta_to_db_inst [$pin instance]] getGroup]
  return [expr {$group eq "NULL" ? "shared" : [string range [$group getName] end end]}]
}

proc ::stats {values} {
  set count [llength $values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# ----------------------------------------------------------------------------
# Tree separation
# ----------------------------------------------------------------------------

# Regions of the registers and macros below a clock net
proc ::regions_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [lsort -unique [concat $found [::regions_below [$output getNet]]]]
        }
      }
    } else {
      set group [$inst getGroup]
      lappend found [expr {$group eq "NULL" ? "shared" : [string range [$group getName] end end]}]
    }
  }
  return [lsort -unique $found]
}

# Every clock cell below the first split must reach registers of one
# scheduler at most.
proc ::mixed_cells {net} {
  set mixed {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set regions [::regions_below [$output getNet]]
    if {"a" in $regions && "b" in $regions} {
      lappend mixed [$inst getName]
    }
    lappend mixed {*}[::mixed_cells [$output getNet]]
  }
  return $mixed
}

puts $report "Clock tree separation below the first split"
set mixed_total 0
foreach clock {core_clk ring_clk} {
  set net [$block findNet $clock]
  while {[llength [set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]]] == 1} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  set mixed [::mixed_cells $net]
  incr mixed_total [llength $mixed]
  puts $report [format "%-10s split at %-24s %s, %d cells drive registers of both schedulers %s" \
    $clock [$net getName] [expr {[llength $mixed] ? "FAIL" : "PASS"}] [llength $mixed] [lrange $mixed 0 4]]
  puts $report [format "%-10s reaches %s" $clock [::regions_below [$block findNet $clock]]]
}
puts $report ""

# ----------------------------------------------------------------------------
# Arrivals by clock and region
# ----------------------------------------------------------------------------

sta::worst_slack_cmd max
set flop_times  {}
set macro_times {}
set pin_times   {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set region [::region_of $pin]
  dict for {key time} [::rising_latency $pin] {
    lassign $key clock corner
    if {[$master isBlock]} {
      dict lappend macro_times [list $clock $corner [get_full_name $pin] $region] $time
    } else {
      dict lappend flop_times [list $clock $corner $region] $time
      dict lappend flop_times [list $clock $corner all] $time
      dict set pin_times [get_full_name $pin] [list $clock $corner] $time
      dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
    }
  }
}

puts $report "Register clock pins, rising-edge latency in ps"
puts $report [format "%-10s %-6s %-7s %6s %8s %8s %8s %8s" clock corner region pins min max mean spread]
foreach key [lsort [dict keys $flop_times]] {
  lassign $key clock corner region
  lassign [::stats [dict get $flop_times $key]] count low high mean
  puts $report [format "%-10s %-6s %-7s %6d %8.1f %8.1f %8.1f %8.1f" \
    $clock $corner $region $count $low $high $mean [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Payload macro clock pins against their region's registers
# ----------------------------------------------------------------------------

puts $report "\nPayload macro clock pins, latency and offset from the region's mean in ps"
foreach key [lsort [dict keys $macro_times]] {
  lassign $key clock corner pin region
  set mean [lindex [::stats [dict get $flop_times [list $clock $corner $region]]] 3]
  set time [lindex [dict get $macro_times $key] 0]
  puts $report [format "%-50s %-6s %8.1f %+8.1f" $pin $corner $time [expr {$time - $mean}]]
}

# ----------------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------------

# Registers that a functional port reaches, or that reach one, with no
# register between them. The scan ports are left out: scan_en, free in the
# flow's constraints, reaches every flop, and sign-off holds it at 0 in the
# functional mode.
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set port_pins {}
foreach endpoint [get_fanout -from $functional_inputs -endpoints_only] {
  set inst_name [get_full_name [$endpoint instance]]
  if {[dict exists $clock_pin_of $inst_name]} {
    dict set port_pins [dict get $clock_pin_of $inst_name] 1
  }
}
foreach startpoint [get_fanin -to $functional_outputs -startpoints_only] {
  if {[dict exists $pin_times [get_full_name $startpoint]]} {
    dict set port_pins [get_full_name $startpoint] 1
  }
}

puts $report "\nPort registers, largest offset from the clock's mean in ps"
foreach clock {core_clk ring_clk} {
  foreach corner $corners {
    if {![dict exists $flop_times [list $clock $corner all]]} {
      continue
    }
    set mean [lindex [::stats [dict get $flop_times [list $clock $corner all]]] 3]
    set worst {0 none}
    set count 0
    foreach name [dict keys $port_pins] {
      if {![dict exists $pin_times $name [list $clock $corner]]} {
        continue
      }
      incr count
      set offset [expr {[dict get $pin_times $name [list $clock $corner]] - $mean}]
      if {abs($offset) > abs([lindex $worst 0])} {
        set worst [list $offset $name]
      }
    }
    puts $report [format "%-10s %-6s %5d registers, worst %+7.1f at %s" \
      $clock $corner $count {*}$worst]
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts $report "\nSlack in ps"
puts $report [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $report [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $report

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end \
    >> $::env(REPORTS_DIR)/$::report_stage\_clock.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end \
    >> $::env(REPORTS_DIR)/$::report_stage\_clock.txt
  report_clock_skew -setup -scenes $corner >> $::env(REPORTS_DIR)/$::report_stage\_clock.txt
}

if {$mixed_total} {
  utl::error FLW 945 "$mixed_total clock cells below the first split drive registers of both schedulers."
}
