# ----------------------------------------------------------------------------
# clock_eco.tcl      Gated clock subtrees re-placed on the routed database
# ----------------------------------------------------------------------------
# Sourced by flow/route_eco.tcl once sign-off's parasitics are read. The tree
# builder grows a subtree below each clock gate, and legalization can leave
# its buffers far from what they drive: in run r13 the root buffer below B's
# issue record gate stood 77 um from the gate, at the west edge of region B,
# so that the gate (ICGx1) drove the long wire with a 188 ps slew, and its
# leaf buffers stood up to 36 um from their registers. Sign-off's clock-pin
# slew and port skew failed on that subtree alone.
#
# Every gate whose only load is a tree buffer more than CLOCK_ECO_REACH_UM
# away gets its subtree re-placed: the root beside the gate, each leaf buffer
# at the mean place of its registers. The subtree then arrives early, so
# buffers of the tree's own cell go between gate and root until the
# registers' mean arrival nears that of the other registers of their region,
# with the subtree's new nets still unrouted (flow/route_eco.tcl routes them). The moved and added cells are returned, so that
# route_eco.tcl legalizes them and routes their nets again.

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
# Leaf buffers far from their registers
# ----------------------------------------------------------------------------

# A leaf buffer (one that drives only registers, gates and dummy loads) that
# stands more than CLOCK_ECO_LEAF_REACH_UM from the mean place of its
# registers moves there. In run r14 the leaves of the shared registers in the
# west strip stood up to 55 um south of their registers, at the region's
# edge, and the ring's log clock leaves up to 40 um from theirs; 88 clock pins
# had more than sign-off's 60 ps of slew at TT. The macros' own clock buffers
# are left alone, since flow/clock_repair.tcl places them by arrival. The
# moved leaves' nets, and the nets that feed them, are renewed as above.
set ::clock_eco_leaf_reach_um 20.0

proc ::clock_eco_leaves {skip} {
  set block [ord::get_db_block]
  set moved {}
  set nets {}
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
    if {!$leaf} {
      continue
    }
    set center [::clock_eco_center [$output getNet]]
    if {$center eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {(abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])) / double($dbu)}]
    if {$reach <= $::clock_eco_leaf_reach_um} {
      continue
    }
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
    lappend moved $name
    dict set nets [[$inst findITerm A] getNet] 1
    dict set nets [$output getNet] 1
    utl::info FLW 991 [format "%s: leaf buffer %.1f um from its registers' mean place, moved there." $name $reach]
  }
  foreach net [dict keys $nets] {
    ::clock_eco_renew $net
  }
  sta::delays_invalid
  utl::info FLW 992 "[llength $moved] leaf buffers moved to their registers."
  return $moved
}
