# ----------------------------------------------------------------------------
# scan_restitch.tcl      Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------
# flow/scan_insert.tcl stitches the chains in placement order before the tree
# exists, so neighbours in a chain often hang on clock leaves far apart in
# arrival, and every such step needs hold buffers. After the tree, each chain
# keeps its flops, ports and ends, and its flops are reordered so that those
# of one leaf follow each other: a leaf's group takes the place of its first
# member, and keeps its members' order. A synchronizer's first stage and its
# second stage stay together, and no chain starts or ends on the pair.
#
# Sourced from flow/clock_repair.tcl before timing repair. Writes the chain
# list again and reports the number of leaf changes along the chains.

set block [ord::get_db_block]

proc ::restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The flop that drives a scan input, through any buffers
proc ::restitch_source_flop {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [::restitch_driver $net]
    if {$inst eq "NULL"} {
      return NULL
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The flop whose scan input a net reaches, directly or through buffers
proc ::restitch_next_si {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return NULL
}

# Flops of chain i, in order, from the scan input's buffer
proc ::restitch_walk {block index} {
  set net [$block findNet "scan_in_buffered_$index"]
  if {$net eq "NULL"} {
    utl::error FLW 960 "Chain $index has no net scan_in_buffered_$index."
  }
  set flops {}
  set seen {}
  while {1} {
    set next [::restitch_next_si $net]
    if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

set changes_before 0
set changes_after  0
set orders {}
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [::restitch_walk $block $index]
  if {[llength $flops] < 2} {
    utl::error FLW 961 "Chain $index has [llength $flops] flops."
  }

  # Units: a flop, or a synchronizer pair, with the leaf net of its first flop
  set units {}
  set skip {}
  foreach flop $flops {
    if {[dict exists $skip [$flop getName]]} {
      continue
    }
    set members [list $flop]
    if {[regexp {/first_stage(\\?\[[0-9]+\\?\])?\$} [$flop getName]]} {
      set position [lsearch -exact $flops $flop]
      set second [lindex $flops [expr {$position + 1}]]
      lappend members $second
      dict set skip [$second getName] 1
    }
    lappend units [list [[[$flop findITerm CLK] getNet] getName] $members]
  }

  # Leaf groups in the order of their first member
  set group_order {}
  set groups {}
  foreach unit $units {
    lassign $unit leaf members
    if {![dict exists $groups $leaf]} {
      lappend group_order $leaf
    }
    dict lappend groups $leaf $members
  }
  set ordered {}
  foreach leaf $group_order {
    lappend ordered {*}[lmap members [dict get $groups $leaf] {list $leaf $members}]
  }

  # No pair at either end
  foreach end [list 0 [expr {[llength $ordered] - 1}]] step {1 -1} {
    set other $end
    while {[llength [lindex $ordered $other 1]] > 1} {
      incr other $step
    }
    set unit [lindex $ordered $end]
    lset ordered $end [lindex $ordered $other]
    lset ordered $other $unit
  }

  set new_flops [concat {*}[lmap unit $ordered {lindex $unit 1}]]
  if {[llength $new_flops] != [llength $flops]} {
    utl::error FLW 962 "Chain $index changed length in the reorder."
  }
  foreach list [list $flops $new_flops] counter {changes_before changes_after} {
    set previous ""
    foreach flop $list {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }
  dict set orders $index [list $flops $new_flops]
}

# Rewire: every SI leaves its old net, buffers left without loads go, and the
# chain is stitched again in the new order.
set removed 0
dict for {index pair} $orders {
  lassign $pair flops new_flops
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set out_buffer [$block findInst "scan_out_buffer_$index"]
  set out_input  [$out_buffer findITerm A]
  lappend old_nets [$out_input getNet]
  $out_input disconnect

  set net [$block findNet "scan_in_buffered_$index"]
  foreach flop $new_flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_input connect $net

  # Buffers that only fed the old scan inputs
  set changed 1
  while {$changed} {
    set changed 0
    foreach old $old_nets {
      set driver [::restitch_driver $old]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
      }
      set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        lappend old_nets $input_net
        incr removed
        set changed 1
        break
      }
    }
  }
}

# Chain list with the new ends
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/scan"}]
set lines {}
set chain_file [open "$results_dir/scan_chains.txt" r]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)} $line -> index clock region length]} {
    set new_flops [lindex [dict get $orders $index] 1]
    lappend lines [format "%-3d %-9s %-7s %4d %s %s" $index $clock $region $length \
      [[lindex $new_flops 0] getName] [[lindex $new_flops end] getName]]
  } elseif {$line ne ""} {
    lappend lines $line
  }
}
close $chain_file
set chain_file [open "$results_dir/scan_chains.txt" w]
puts $chain_file [join $lines "\n"]
close $chain_file

utl::info FLW 963 "Scan chains reordered by clock leaf: $changes_before leaf changes before, $changes_after after; $removed buffers removed."
