# ----------------------------------------------------------------------------
# regions.tcl      New cells join their scheduler's region
# ----------------------------------------------------------------------------
# Port buffering, repair and the clock tree add cells outside every group,
# and the legalizer keeps ungrouped cells out of the fences. Before global
# placement and before each legalization, a cell named inside a scheduler joins
# its group. A new top-level cell joins a scheduler's group when all its
# grouped neighbours belong to it or, with no grouped neighbour, when it serves
# a port whose pin faces that region. Every other cell is shared, and one left
# inside a fence moves out to the strip or the channel.

source flow/geometry.tcl

# Group of the region that a port's pin faces, or NULL
proc ::pin_group {bterm} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach group [list [$block findGroup group_a] [$block findGroup group_b]] {
      foreach region_box [[$group getRegion] getBoundaries] {
        if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
          return $group
        }
      }
    }
  }
  return NULL
}

# Move a placed cell to the nearest spot inside one of the boxes, given in
# database units. The legalizer searches only a short distance from where a
# cell starts, so a cell on the wrong side of a fence must be brought over.
proc ::move_into {inst boxes} {
  if {![$inst isPlaced] || [$inst isFixed]} {
    return 0
  }
  set box    [$inst getBBox]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set best {}
  foreach target $boxes {
    lassign $target x0 y0 x1 y1
    set x [expr {min(max([$box xMin], $x0), $x1 - $width)}]
    set y [expr {min(max([$box yMin], $y0), $y1 - $height)}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {[lindex $best 0] == 0} {
    return 0
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  return 1
}

proc ::region_boxes {group} {
  return [lmap box [[$group getRegion] getBoundaries] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

proc ::join_group {group inst} {
  $group addInst $inst
  ::move_into $inst [::region_boxes $group]
}

# Cells that join no group here, by name: the routed repair's clock step
# (flow/clock_eco.tcl) lists the leaf buffers and dummy loads that it moves
# out of a region to their shared registers. Without it, a moved leaf whose
# input comes from a buffer in region B joined region B again at the next
# legalization and went back to its old site (runs r18 and r19). Every flow
# stage leaves it empty.
if {![info exists ::group_exempt]} {
  set ::group_exempt [dict create]
}

proc ::join_scheduler_groups {} {
  set block [ord::get_db_block]

  set group_a [$block findGroup group_a]
  set group_b [$block findGroup group_b]

  set joined 0
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $::group_exempt $name]} {
      continue
    }
    if {[regexp {^u_sched_a[/.]} $name]} {
      ::join_group $group_a $inst
      incr joined
    } elseif {[regexp {^u_sched_b[/.]} $name]} {
      ::join_group $group_b $inst
      incr joined
    } elseif {![regexp {[/.]} $name]} {
      lappend candidates $inst
    }
  }

  # Repeat so that a chain of buffers joins from the grouped end outwards.
  set changed 1
  while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      set groups {}
      set pin_groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict set groups [$group getName] $group
          }
        }
        foreach bterm [$net getBTerms] {
          set group [::pin_group $bterm]
          if {$group ne "NULL"} {
            dict set pin_groups [$group getName] $group
          }
        }
      }
      if {[dict size $groups] == 0} {
        set groups $pin_groups
      }
      if {[dict size $groups] == 1} {
        ::join_group [lindex [dict values $groups] 0] $inst
        incr joined
        set changed 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  utl::info FLW 931 "$joined new cells joined a scheduler group."

  # Shared cells that global placement left inside a fence move out to the
  # strip or the channel.
  set dbu [$block getDbUnitsPerMicron]
  set shared_boxes {}
  foreach name {shared_strip channel} {
    lappend shared_boxes [lmap value $::floorplan($name) {expr {round($value * $dbu)}}]
  }
  set fenced [concat [::region_boxes $group_a] [::region_boxes $group_b]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fenced {
      lassign $fence x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        incr moved [::move_into $inst $shared_boxes]
        break
      }
    }
  }
  utl::info FLW 932 "$moved shared cells moved out of the scheduler regions."

  # Grouped cells that global placement spread past their fence move back in,
  # because the legalizer searches only near where a cell starts.
  set returned 0
  foreach group [list $group_a $group_b] {
    set boxes [::region_boxes $group]
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} {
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
        incr returned [::move_into $inst $boxes]
      }
    }
  }
  utl::info FLW 933 "$returned grouped cells moved back into their regions."
}

# ----------------------------------------------------------------------------
# Wrappers
# ----------------------------------------------------------------------------

# Each flow stage runs in a fresh session, so the wrappers are installed once
# per session.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    ::join_scheduler_groups
    # Repair buffers come without supply connections until this runs
    global_connect
    ::stock_detailed_placement {*}$args
  }

  rename ::buffer_ports ::stock_buffer_ports
  proc ::buffer_ports {args} {
    ::stock_buffer_ports {*}$args
    ::join_scheduler_groups
  }
}

::join_scheduler_groups
