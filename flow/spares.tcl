# SPARE CELLS
# Each group holds the gates that a hand-written fix of one or two register
# bits needs, a spare scan flop and one tie cell.
set spare_reach 20.0   ;# um, Manhattan, every register to a spare of each kind
set spare_margin 3.0   ;# um of the reach kept for legalization and the group's extent
set spare_group_width 2.2
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
  ao21  AO21x1_ASAP7_75t_R  2
  and3  AND3x1_ASAP7_75t_R  1
  or2   OR2x2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2  NOR2x1_ASAP7_75t_R  1
  inv   INVx1_ASAP7_75t_R   1
  ao22  AO22x1_ASAP7_75t_R  1
  buf   BUFx4f_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_L  1
}

proc spare_is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(SDFH|SDFL|DFF)} $master] && ![string match spare_* [$inst getName]]}
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Boxes no group may touch: the notch widened by the core margin, each macro
# with its halo, and the channel or seam between macros of one row
proc spare_keepouts {} {
  global macro_halo macro_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [notch_box] notch_x notch_y die_x die_y
  set margin [expr {[$core xMin] - [[$block getDieArea] xMin]}]
  set keepouts [list [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_x $die_y]]
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set gap [expr {round(($macro_channel + 1.0) * $dbu)}]
  foreach a $boxes {
    lappend keepouts $a
    foreach b $boxes {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      if {$bx0 > $ax1 && $bx0 - $ax1 <= $gap && $ay0 < $by1 && $by0 < $ay1} {
        lappend keepouts [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      }
    }
  }
  return $keepouts
}

# A group's footprint at (x, y) lies in the core, clear of every keep-out
proc spare_site_free {x y width height keepouts} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 0
  }
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  foreach keepout $keepouts {
    if {[boxes_overlap $box $keepout]} {
      return 0
    }
  }
  return 1
}

# The free site nearest to a point, on the site and row grid, searched in
# rings of two row pitches out to the reach
proc spare_nearest_site {x y width height keepouts offsets} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $::spare_grid site row
  foreach offset $offsets {
    lassign $offset dx dy
    set sx [expr {[$core xMin] + round(($x - $width / 2 + $dx - [$core xMin]) / double($site)) * $site}]
    set sy [expr {[$core yMin] + round(($y - $height / 2 + $dy - [$core yMin]) / double($row)) * $row}]
    if {[spare_site_free $sx $sy $width $height $keepouts]} {
      return [list $sx $sy]
    }
  }
  return {}
}

proc spare_offsets {reach step} {
  set count [expr {int($reach / $step)}]
  set offsets {}
  for {set i -$count} {$i <= $count} {incr i} {
    for {set j -$count} {$j <= $count} {incr j} {
      if {abs($i) + abs($j) <= $count} {
        lappend offsets [list [expr {$i * $step}] [expr {$j * $step}] [expr {abs($i) + abs($j)}]]
      }
    }
  }
  lsort -integer -index 2 $offsets
}

proc spare_nearest {point centers} {
  lassign $point x y
  set best {}
  foreach center $centers {
    lassign $center cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![llength $best] || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# GROUP SITES
# Groups sit on a staggered lattice, rows one step apart and two steps along
# a row, whose points lie within one step of every point of the plane. The
# step is the reach less the margin, and the lattice is laid 1 um tighter so
# that snapping sites to the grid keeps that. Points over the core's box and
# one step beyond are moved to the nearest free site. A register that no
# site reaches within the step gets a group at the free site nearest to it.
# Groups that every register they reach can do without are then dropped,
# fewest registers first.
proc spare_sites {width height} {
  global spare_reach spare_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {round(($spare_reach - $spare_margin) * $dbu)}]
  set pitch [expr {$step - $dbu}]
  set keepouts [spare_keepouts]
  set offsets [lmap offset [spare_offsets $::spare_reach 0.54] {
    lmap value [lrange $offset 0 1] {expr {round($value * $dbu)}}
  }]

  set registers {}
  foreach inst [$block getInsts] {
    if {[spare_is_register $inst]} {
      lappend registers [spare_center $inst]
    }
  }
  if {![llength $registers]} {
    error "no register to place spare cells by"
  }

  set sites {}
  set centers {}
  for {set k 0; set y [expr {[$core yMin] - $pitch}]} {$y <= [$core yMax] + $pitch} {incr k; incr y $pitch} {
    for {set x [expr {[$core xMin] - 2 * $pitch + ($k % 2) * $pitch}]} {$x <= [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
      set site [spare_nearest_site $x $y $width $height $keepouts $offsets]
      if {![llength $site]} continue
      set center [list [expr {[lindex $site 0] + $width / 2}] [expr {[lindex $site 1] + $height / 2}]]
      if {[llength $centers] && [spare_nearest $center $centers] < $step / 2} continue
      lappend sites $site
      lappend centers $center
    }
  }
  set lattice [llength $sites]

  # A register in a bank channel may lie beyond the step from every free
  # site. It keeps a group within 1 um of the nearest reach it can have.
  foreach register $registers {
    if {[spare_nearest $register $centers] <= $step} continue
    lassign $register x y
    set site [spare_nearest_site $x $y $width $height $keepouts $offsets]
    if {![llength $site]} {
      error [format "no free site for spare cells within %.1f um of the register at (%.2f, %.2f) um" \
        $::spare_reach [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set center [list [expr {[lindex $site 0] + $width / 2}] [expr {[lindex $site 1] + $height / 2}]]
    if {[spare_nearest $register $centers] <= [spare_nearest $register [list $center]] + $dbu} continue
    lappend sites $site
    lappend centers $center
  }
  set filled [expr {[llength $sites] - $lattice}]

  # Each register counts the groups within its radius: the step, or 1 um
  # beyond the nearest group where none is that close
  set reached [lrepeat [llength $centers] {}]
  set counts {}
  set index 0
  foreach register $registers {
    lassign $register x y
    set radius [expr {max($step, [spare_nearest $register $centers] + $dbu)}]
    set count 0
    set group 0
    foreach center $centers {
      lassign $center cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $radius} {
        lset reached $group [concat [lindex $reached $group] $index]
        incr count
      }
      incr group
    }
    lappend counts $count
    incr index
  }
  set order {}
  set group 0
  foreach members $reached {
    lappend order [list $group [llength $members]]
    incr group
  }
  set dropped {}
  foreach entry [lsort -integer -index 1 $order] {
    set group [lindex $entry 0]
    set members [lindex $reached $group]
    set needed 0
    foreach index $members {
      if {[lindex $counts $index] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} continue
    foreach index $members {
      lset counts $index [expr {[lindex $counts $index] - 1}]
    }
    lappend dropped $group
  }
  set kept {}
  set group 0
  foreach site $sites {
    if {$group ni $dropped} {
      lappend kept $site
    }
    incr group
  }
  puts "Spare sites: $lattice on the lattice, $filled added at registers, [llength $dropped] dropped, [llength $kept] kept"
  return $kept
}

# PLACE SPARES
# Gates are dont_touch, so that repair neither sizes nor removes them. The
# flop is not: the tree builder skips a dont_touch sink (ODB-0370). Its D is
# tied, clock and scan enable join the ports' nets, and SI and QN are left
# for the scan stitch.
proc place_spares {} {
  global spare_mix spare_tie spare_group_width
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set row [[$first_row getSite] getHeight]
  set ::spare_grid [list $site $row]
  set orients {}
  foreach each [$block getRows] {
    dict set orients [lindex [$each getOrigin] 1] [$each getOrient]
  }

  # Cells of a group left to right, one site apart, in rows of the group width
  set cells [list [list tie $spare_tie]]
  foreach {kind master count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $kind$i $master]
    }
  }
  set limit [expr {round($spare_group_width * $dbu)}]
  set layout {}
  set x 0
  set y 0
  set width 0
  foreach cell $cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for spare cells"
    }
    if {$x > 0 && $x + [$master getWidth] > $limit} {
      set x 0
      incr y $row
    }
    lappend layout $name $master $x $y
    set width [expr {max($width, $x + [$master getWidth])}]
    incr x [expr {[$master getWidth] + $site}]
  }
  set height [expr {$y + $row}]

  set clock [[$block findBTerm clk] getNet]
  set enable [[$block findBTerm scan_en] getNet]
  set group 0
  set added 0
  set untouchable {}
  foreach origin [spare_sites $width $height] {
    lassign $origin group_x group_y
    set tie_net [odb::dbNet_create $block spare_g${group}_tie_net]
    foreach {name master x y} $layout {
      set inst [odb::dbInst_create $block $master spare_g${group}_$name]
      set inst_y [expr {$group_y + $y}]
      $inst setOrient [dict get $orients $inst_y]
      $inst setLocation [expr {$group_x + $x}] $inst_y
      $inst setPlacementStatus PLACED
      incr added
      if {$name eq "tie"} {
        [$inst findITerm L] connect $tie_net
        lappend untouchable $inst
      } elseif {[string match flop* $name]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $enable
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend untouchable $inst
      }
    }
    lappend untouchable $tie_net
    incr group
  }

  # Supplies first: global_connect skips dont_touch cells, and a dont_touch
  # net takes no new pin
  global_connect
  foreach object $untouchable {
    $object setDoNotTouch 1
  }
  puts [format "Spare cells: %d groups, %d cells with their tie cells, group %.2f x %.2f um" \
    $group $added [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  return $group
}
