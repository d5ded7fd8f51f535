# ----------------------------------------------------------------------------
# clock_eco.tcl      Gated clock subtrees re-placed on the routed database
# ----------------------------------------------------------------------------
# Legalization can leave a gated subtree's buffers far from the gate
# (an ICGx1 then drives a long wire with a slew near 190 ps) and its leaves
# far from their registers. A gate whose only load is a tree buffer more
# than CLOCK_ECO_REACH_UM away gets its subtree re-placed: the root beside
# the gate, each leaf at the mean place of its registers. The subtree then
# arrives early, so buffers of the tree's own cell go between gate and root
# until the registers' mean arrival nears that of the other registers of
# their region. flow/route_eco.tcl legalizes the returned cells and routes
# their nets again.

set ::clock_eco_reach_um  50.0
set ::clock_eco_buffer    BUFx12_ASAP7_75t_L
set ::clock_eco_max_delay 6

proc ::clock_eco_center {net} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clkload* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr n
  }
  if {$n == 0} {
    return ""
  }
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc ::clock_eco_distance_um {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Mean rising arrival in ps (the SDC's unit) of the clock pins of a list of
# instances, the latest of the loaded corners, on the current parasitics
proc ::clock_eco_mean_arrival {insts} {
  set sum 0.0
  set n 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {CLK}} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e6} {
        continue
      }
      set sum [expr {$sum + $arrival}]
      incr n
    }
  }
  if {$n == 0} {
    return ""
  }
  return [expr {$sum / $n}]
}

# Each net of a re-placed subtree is replaced by a new one with the same
# pins and no wires, so that its extracted parasitics, which the old wires
# gave, go with the old net. Until it is routed it has no wire load, which
# puts the subtree's arrival a few ps early (its pin loads only).
proc ::clock_eco_renew {net} {
  set block [ord::get_db_block]
  set name [string map {/ _ \\ {}} [$net getName]]
  set new [odb::dbNet_create $block "${name}_eco"]
  $new setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $new setNonDefaultRule $rule
  }
  foreach iterm [$net getITerms] {
    $iterm connect $new
  }
  odb::dbNet_destroy $net
  return $new
}

proc ::clock_eco_sinks {root} {
  set sinks {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkbuf* [$inst getName]]} {
      lappend sinks {*}[::clock_eco_sinks $inst]
    } elseif {![string match clkload* [$inst getName]]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

# Re-places the subtrees and returns the names of the moved and added cells
proc ::clock_eco_subtrees {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_eco_buffer]
  set changed {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$gclk getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match clkbuf* [[lindex $loads 0] getName]]} {
      continue
    }
    set root [lindex $loads 0]
    set reach [::clock_eco_distance_um $gate $root]
    if {$reach <= $::clock_eco_reach_um} {
      continue
    }
    set sinks [::clock_eco_sinks $root]
    set group [$gate getGroup]
    set before [::clock_eco_mean_arrival $sinks]

    # Root beside the gate, each leaf at the mean place of its registers
    set nets [list $gclk [[$root findITerm Y] getNet]]
    lassign [$gate getLocation] gx gy
    $root setLocation $gx $gy
    $root setPlacementStatus PLACED
    lappend changed [$root getName]
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      set leaf [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$leaf getName]]} {
        continue
      }
      set center [::clock_eco_center [[$leaf findITerm Y] getNet]]
      if {$center ne ""} {
        $leaf setLocation {*}$center
        $leaf setPlacementStatus PLACED
        lappend changed [$leaf getName]
        lappend nets [[$leaf findITerm Y] getNet]
      }
    }
    foreach net $nets {
      ::clock_eco_renew $net
    }
    set gclk [[$gate findITerm GCLK] getNet]
    sta::delays_invalid

    # The region's other registers give the arrival to balance to.
    set others {}
    if {$group ne "NULL"} {
      array unset in_tree
      foreach sink $sinks {
        set in_tree([$sink getName]) 1
      }
      foreach inst [$group getInsts] {
        if {![info exists in_tree([$inst getName])] && [string match SDF* [[$inst getMaster] getName]]} {
          lappend others $inst
        }
      }
    }
    set target [::clock_eco_mean_arrival $others]
    set moved [::clock_eco_mean_arrival $sinks]

    # Delay buffers between gate and root, while one more brings the
    # subtree's mean arrival nearer the target
    set added 0
    set head_net $gclk
    while {$target ne "" && $added < $::clock_eco_max_delay} {
      set now [::clock_eco_mean_arrival $sinks]
      set name "clkbuf_eco_${added}_[string map {/ _} [$gate getName]]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "clknet_eco_${added}_[string map {/ _} [$gate getName]]"]
      $net setSigType CLOCK
      $buffer setLocation $gx $gy
      $buffer setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $buffer
      }
      # gate -> head_net -> new buffer -> net -> root
      [$root findITerm A] disconnect
      [$buffer findITerm A] connect $head_net
      [$buffer findITerm Y] connect $net
      [$root findITerm A] connect $net
      sta::delays_invalid
      set next [::clock_eco_mean_arrival $sinks]
      if {abs($next - $target) >= abs($now - $target)} {
        # One more buffer overshoots: take it out again.
        [$root findITerm A] disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        [$root findITerm A] connect $head_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        sta::delays_invalid
        break
      }
      lappend changed $name
      set head_net $net
      incr added
    }
    set after [::clock_eco_mean_arrival $sinks]
    utl::info FLW 990 [format "%s: root %.1f um from its gate, %d registers, mean arrival %.1f ps, re-placed %.1f ps, with %d delay buffers %.1f ps, region %.1f ps" \
      [$gate getName] $reach [llength $sinks] $before $moved $added \
      $after [expr {$target eq "" ? 0.0 : $target}]]
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Leaf buffers far from their registers, and leaves that span too far
# ----------------------------------------------------------------------------

# A leaf buffer (one that drives only registers, gates and dummy loads) that
# stands more than CLOCK_ECO_LEAF_REACH_UM from the mean place of its
# registers moves there. The macros' own clock buffers are left alone,
# since flow/clock_repair.tcl places them by arrival. The moved leaves'
# nets, and the nets that feed them, are renewed as above.
#
# Moving alone does not shorten a leaf net whose registers lie along a
# column of the narrow west strip, where the slew is the leaf net's own
# resistance and capacitance. A leaf whose registers' bounding box has a
# half perimeter over CLOCK_ECO_SPLIT_UM, and whose registers' clock pins
# see more than CLOCK_ECO_SPLIT_SLEW_PS on sign-off's parasitics at the slow
# corner (a quarter below sign-off's 60 ps at TT, which a wire-bound slew
# nearly equals at SS), is therefore split: its registers
# are sorted along the box's longer side and cut into as many runs of equal
# count as the half perimeter holds CLOCK_ECO_SPLIT_UM (at least two
# registers a run); the leaf keeps the first run and moves to its mean place,
# and a copy of the leaf (same cell, same input net, same non-default rule)
# stands at the mean place of each other run. Dummy loads stay on the leaf
# and move with it (below). The copies' delay equals the leaf's less the wire
# that the split removes, so those registers' clock arrives earlier; repair
# that follows sees it on the copies' estimated nets.
set ::clock_eco_leaf_reach_um 20.0
set ::clock_eco_split_um      30.0
set ::clock_eco_split_slew_ps 45.0

# A moved leaf, each copy of a split leaf and the leaf's dummy loads take
# the placement group (fence) of the leaf's registers, or none when those
# stand outside both regions. Clock tree synthesis can put a leaf of the
# shared registers into region B's group, and legalization would then put
# the moved leaf back inside the fence. A leaf or dummy load left without
# a group goes into ::group_exempt, so that the region hook
# (flow/regions.tcl) does not add it to the group of its driver. The dummy
# loads (clkload*, inverters that clock tree synthesis hung on a leaf to
# balance its delay) move to the leaf's new place, so that their load stays
# on the leaf without the wire back to the old place.
proc ::clock_eco_regroup {inst loads} {
  set groups {}
  foreach load $loads {
    set group [[[lindex $load 0] getInst] getGroup]
    dict incr groups [expr {$group eq "NULL" ? "" : [$group getName]}]
  }
  set best ""
  set most -1
  dict for {name count} $groups {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  set old [$inst getGroup]
  if {$old ne "NULL" && [$old getName] ne $best} {
    $old removeInst $inst
  }
  if {$best ne "" && ($old eq "NULL" || [$old getName] ne $best)} {
    [[ord::get_db_block] findGroup $best] addInst $inst
  }
  # The region hook (flow/regions.tcl) would put a leaf without a group
  # back into the group of its input's buffer at the next legalization.
  if {$best eq ""} {
    dict set ::group_exempt [$inst getName] 1
  }
}

# Moves the dummy loads of a leaf net to the leaf's place and gives them the
# leaf's group; returns their names
proc ::clock_eco_move_dummies {inst} {
  set moved {}
  set group [$inst getGroup]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkload* [$load getName]]} {
      continue
    }
    $load setLocation {*}[$inst getLocation]
    $load setPlacementStatus PLACED
    set old [$load getGroup]
    if {$old ne "NULL" && $old ne $group} {
      $old removeInst $load
    }
    if {$group ne "NULL" && $old ne $group} {
      $group addInst $load
    }
    if {$group eq "NULL"} {
      dict set ::group_exempt [$load getName] 1
    }
    lappend moved [$load getName]
  }
  return $moved
}

# The largest slew (ps) at a clock pin of the given loads, on the parasitics
# read so far
proc ::clock_eco_load_slew {loads} {
  set worst 0.0
  foreach load $loads {
    set iterm [lindex $load 0]
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Registers, gates and other non-dummy sinks of a leaf net, each as
# {iterm x y} with the cell's center in database units
proc ::clock_eco_leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clkload* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $loads
}

proc ::clock_eco_mean_place {loads} {
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load 1]}]
    set sy [expr {$sy + [lindex $load 2]}]
  }
  set n [llength $loads]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# Splits one leaf as described above; returns the names of the copies
proc ::clock_eco_split {inst loads runs} {
  set block  [ord::get_db_block]
  set output [[$inst findITerm Y] getNet]
  set input  [[$inst findITerm A] getNet]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dy >= $dx ? 2 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set count [llength $sorted]
  set rule [$output getNonDefaultRule]
  # Drop the backslash of an escaped name (clkbuf_2_0__f_u_ring\/log_clk)
  # as well, since the SPEF reader stops on it (STA-1670).
  set base [string map {/ _ \\ {}} [$inst getName]]
  set copies {}
  for {set run 0} {$run < $runs} {incr run} {
    set first [expr {($run * $count) / $runs}]
    set last  [expr {(($run + 1) * $count) / $runs - 1}]
    set part  [lrange $sorted $first $last]
    set place [::clock_eco_mean_place $part]
    if {$run == 0} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      ::clock_eco_regroup $inst $part
      continue
    }
    set name "clkbuf_split_${run}_$base"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net  [odb::dbNet_create $block "clknet_split_${run}_$base"]
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}$place
    $copy setPlacementStatus PLACED
    ::clock_eco_regroup $copy $part
    lappend copies $name
  }
  return $copies
}

proc ::clock_eco_leaves {skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set added {}
  set split 0
  set nets {}
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name] || [string match clkbuf_macro* $name] || $name in $skip} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
          && ![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  # Slews are read before any leaf changes.
  set slews {}
  foreach inst $leaves {
    dict set slews [$inst getName] [::clock_eco_load_slew [::clock_eco_leaf_loads [[$inst findITerm Y] getNet]]]
  }
  foreach inst $leaves {
    set name [$inst getName]
    set output [$inst findITerm Y]
    set loads [::clock_eco_leaf_loads [$output getNet]]
    if {[llength $loads] == 0} {
      continue
    }
    set slew [dict get $slews $name]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set runs [expr {min(int(ceil($span / $::clock_eco_split_um)), [llength $loads] / 2)}]
    if {$runs >= 2 && $slew > $::clock_eco_split_slew_ps} {
      set out_net [$output getNet]
      set in_net  [[$inst findITerm A] getNet]
      set copies [::clock_eco_split $inst $loads $runs]
      lappend added {*}$copies {*}[::clock_eco_move_dummies $inst]
      lappend moved $name
      incr split
      dict set nets $in_net 1
      dict set nets $out_net 1
      utl::info FLW 993 [format "%s: %d registers over a half perimeter of %.1f um, clock pins up to %.1f ps, split into %d leaves." \
        $name [llength $loads] $span $slew $runs]
      continue
    }
    set center [::clock_eco_mean_place $loads]
    lassign [$inst getLocation] x y
    set reach [expr {(abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])) / double($dbu)}]
    if {$reach <= $::clock_eco_leaf_reach_um} {
      continue
    }
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
    ::clock_eco_regroup $inst $loads
    lappend moved $name
    lappend added {*}[::clock_eco_move_dummies $inst]
    dict set nets [[$inst findITerm A] getNet] 1
    dict set nets [$output getNet] 1
    utl::info FLW 991 [format "%s: leaf buffer %.1f um from its registers' mean place (clock pins up to %.1f ps), moved there." \
      $name $reach $slew]
  }
  foreach net [dict keys $nets] {
    ::clock_eco_renew $net
  }
  sta::delays_invalid
  utl::info FLW 992 "[expr {[llength $moved] - $split}] leaf buffers moved to their registers, $split leaves split; [llength $added] copies and dummy loads placed with them."
  return [concat $moved $added]
}
