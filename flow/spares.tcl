# Runs in place.tcl after the first global placement, with the ports, the scan chains and the
# registers beside pins in place. The level sets spare_kinds, spare_pitch, spare_dense,
# spare_clearance, spare_distance_limit and spare_sample_step.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

proc spare_box {object} {
  set box [$object getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# KEEP-OUTS
# Macros and placement blockages, widened by the clearance, so that no island stands in a
# channel beside a macro, where Metal1 to Metal4 are blocked and an ECO's wires cannot reach it.
set spare_keep_outs {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [spare_box $inst] x0 y0 x1 y1
    lappend spare_keep_outs [list [expr {$x0 - $spare_clearance}] [expr {$y0 - $spare_clearance}] \
      [expr {$x1 + $spare_clearance}] [expr {$y1 + $spare_clearance}]]
  } elseif {[$inst isFixed]} {
    lappend spare_keep_outs [spare_box $inst]
  }
}
set spare_blockages {}
foreach blockage $placement_blockages {
  lassign $blockage x0 y0 x1 y1
  lappend spare_blockages [list $x0 $y0 $x1 $y1]
  lappend spare_keep_outs [list [expr {$x0 - $spare_clearance}] [expr {$y0 - $spare_clearance}] \
    [expr {$x1 + $spare_clearance}] [expr {$y1 + $spare_clearance}]]
}

# ROWS
set spare_rows {}
foreach row [$spare_block getRows] {
  lassign [spare_box $row] x0 y0 x1 y1
  lappend spare_rows [list $x0 $y0 $x1 $y1 [$row getOrient] [expr {[[$row getSite] getWidth] / 1000.0}]]
}

# ISLAND
# One of each kind, with tie cells of at most eight loads each. The reset is tied off and every
# other input low.
set spare_width 0.0
foreach kind $spare_kinds {
  set spare_width [expr {$spare_width + [[$spare_db findMaster $kind] getWidth] / 1000.0}]
}
set spare_low_pins 0
foreach kind $spare_kinds {
  foreach mterm [[$spare_db findMaster $kind] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK RESET_B}} {
      incr spare_low_pins
    }
  }
}
set spare_ties [concat sg13g2_tiehi [lrepeat [expr {($spare_low_pins + 7) / 8}] sg13g2_tielo]]
foreach tie $spare_ties {
  set spare_width [expr {$spare_width + [[$spare_db findMaster $tie] getWidth] / 1000.0}]
}

# The free stretches of a row that the island fits, left of the island's x.
proc spare_spots {row} {
  global spare_keep_outs spare_width
  lassign $row rx0 ry0 rx1 ry1 orient site
  set taken {}
  foreach box $spare_keep_outs {
    lassign $box x0 y0 x1 y1
    if {$y0 < $ry1 - 1e-3 && $y1 > $ry0 + 1e-3 && $x0 < $rx1 && $x1 > $rx0} {
      lappend taken [list $x0 $x1]
    }
  }
  set free {}
  set from $rx0
  foreach span [lsort -real -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 - $from >= $spare_width} {
      lappend free [list $from [expr {$x0 - $spare_width}]]
    }
    set from [expr {max($from, $x1)}]
  }
  if {$rx1 - $from >= $spare_width} {
    lappend free [list $from [expr {$rx1 - $spare_width}]]
  }
  return $free
}

# The nearest place on the site grid for an island centred near x y, within the search radius.
proc spare_place {x y} {
  global spare_rows spare_width spare_search
  set best {}
  set best_cost $spare_search
  set ordered [lsort -real -index 0 [lmap row $spare_rows {
    list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $y)}] $row
  }]]
  foreach entry $ordered {
    set row [lindex $entry 1]
    lassign $row rx0 ry0 rx1 ry1 orient site
    set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {$dy > $best_cost} {
      break
    }
    foreach span [spare_spots $row] {
      lassign $span a b
      set left [expr {min(max($x - $spare_width / 2, $a), $b)}]
      set snapped [expr {$rx0 + ceil(($left - $rx0) / $site - 1e-6) * $site}]
      if {$snapped > $b + 1e-6} {
        set snapped [expr {$rx0 + floor(($left - $rx0) / $site + 1e-6) * $site}]
      }
      if {$snapped < $a - 1e-6} {
        continue
      }
      set left $snapped
      set cost [expr {abs($left + $spare_width / 2 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $left $ry0 $orient]
      }
    }
  }
  return $best
}

set spare_islands {}
set spare_clock [[$spare_block findBTerm [lindex $clock_trunk 0 2]] getNet]

proc spare_island {x y} {
  global spare_block spare_db spare_kinds spare_ties spare_islands spare_keep_outs spare_width spare_clock
  set place [spare_place $x $y]
  if {$place eq ""} {
    return 0
  }
  lassign $place left bottom orient
  set index [llength $spare_islands]
  set cells {}
  set count {}
  foreach kind [concat $spare_ties $spare_kinds] {
    set short [string map {sg13g2_ ""} $kind]
    dict incr count $short
    set inst [odb::dbInst_create $spare_block [$spare_db findMaster $kind] spare_${index}_${short}_[expr {[dict get $count $short] - 1}]]
    $inst setOrient $orient
    $inst setLocation [expr {round($left * 1000)}] [expr {round($bottom * 1000)}]
    $inst setPlacementStatus FIRM
    set left [expr {$left + [[$inst getMaster] getWidth] / 1000.0}]
    lappend cells $inst
  }

  # TIES
  set high [odb::dbNet_create $spare_block spare_${index}_high]
  [[lindex $cells 0] findITerm L_HI] connect $high
  set lows {}
  foreach tie [lrange $cells 1 [expr {[llength $spare_ties] - 1}]] {
    set net [odb::dbNet_create $spare_block spare_${index}_low_[llength $lows]]
    [$tie findITerm L_LO] connect $net
    lappend lows $net
  }
  set loads 0
  foreach inst [lrange $cells [llength $spare_ties] end] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getName] {
        CLK     { $iterm connect $spare_clock }
        RESET_B { $iterm connect $high }
        default {
          $iterm connect [lindex $lows [expr {$loads / 8}]]
          incr loads
        }
      }
    }
  }

  # Combinational spares and the ties are held from repair and resizing. The flop stays free,
  # since the tree builder must connect its clock pin.
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $high $lows] {
    $net setDoNotTouch 1
  }
  lassign [spare_box [lindex $cells 0]] x0 y0
  lappend spare_keep_outs [list $x0 $y0 [expr {$x0 + $spare_width}] [expr {$y0 + 3.78}]]
  lappend spare_islands [list [expr {$x0 + $spare_width / 2}] [expr {$y0 + 1.89}]]
  return 1
}

proc spare_near {x y distance} {
  global spare_islands
  foreach island $spare_islands {
    lassign $island ix iy
    if {abs($ix - $x) + abs($iy - $y) < $distance} {
      return 1
    }
  }
  return 0
}

# DENSE REGIONS
# Where late fixes are likeliest, an island goes to the middle of every bin of the dense pitch
# that holds at least spare_dense_cells of the named logic's cells, as global placement left them.
lassign $spare_dense_pitch dense_x dense_y
set spare_search [expr {max($dense_x, $dense_y) / 2}]
foreach pattern $spare_dense {
  set bins {}
  foreach inst [$spare_block getInsts] {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    lassign [spare_box $inst] x0 y0 x1 y1
    set key [list [expr {int($x0 / $dense_x)}] [expr {int($y0 / $dense_y)}]]
    dict lappend bins $key [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set placed 0
  foreach key [lsort [dict keys $bins]] {
    set points [dict get $bins $key]
    if {[llength $points] < $spare_dense_cells} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {![spare_near $x $y [expr {min($dense_x, $dense_y) / 2}]]} {
      incr placed [spare_island $x $y]
    }
  }
  puts "spares: $placed islands over $pattern"
}

proc spare_kept_out {x y} {
  global spare_keep_outs
  foreach box $spare_keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# GRID
# Grid points fall evenly over the core at no more than the pitch. A point in a keep-out, or
# with no free row within half a pitch, gets no island.
lassign $spare_pitch pitch_x pitch_y
set spare_search [expr {min($pitch_x, $pitch_y) / 2}]
set core [$spare_block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / 1000.0}}] cx0 cy0 cx1 cy1
set columns [expr {int(ceil(($cx1 - $cx0) / $pitch_x))}]
set lines [expr {int(ceil(($cy1 - $cy0) / $pitch_y))}]
set placed 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$cx0 + ($i + 0.5) * ($cx1 - $cx0) / $columns}]
    set y [expr {$cy0 + ($j + 0.5) * ($cy1 - $cy0) / $lines}]
    if {![spare_near $x $y [expr {min($pitch_x, $pitch_y) / 2}]] && ![spare_kept_out $x $y]} {
      incr placed [spare_island $x $y]
    }
  }
}
puts "spares: $placed islands on a grid of $columns by $lines"

# GAPS
# Row positions are sampled along every row outside the placement blockages. While the farthest
# one lies beyond the distance limit, an island goes as near it as the keep-outs allow.
set samples {}
foreach row $spare_rows {
  lassign $row rx0 ry0 rx1 ry1
  set y [expr {($ry0 + $ry1) / 2}]
  for {set x [expr {$rx0 + $spare_sample_step / 2}]} {$x < $rx1} {set x [expr {$x + $spare_sample_step}]} {
    set blocked 0
    foreach box $spare_blockages {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend samples [list $x $y]
    }
  }
}
set nearest [lrepeat [llength $samples] 1e9]
proc spare_distances {island} {
  global samples nearest
  lassign $island ix iy
  set nearest [lmap sample $samples distance $nearest {
    expr {min($distance, abs([lindex $sample 0] - $ix) + abs([lindex $sample 1] - $iy))}
  }]
}
foreach island $spare_islands {
  spare_distances $island
}
set spare_search [expr {$spare_distance_limit / 2}]
set placed 0
set unreachable {}
while {1} {
  set worst -1
  set worst_distance 0.0
  set index 0
  foreach distance $nearest {
    if {$distance > $worst_distance && $index ni $unreachable} {
      set worst $index
      set worst_distance $distance
    }
    incr index
  }
  if {$worst_distance <= $spare_distance_limit} {
    break
  }
  lassign [lindex $samples $worst] x y
  if {[spare_island $x $y]} {
    spare_distances [lindex $spare_islands end]
    incr placed
  } else {
    lappend unreachable $worst
  }
}
puts "spares: $placed islands in gaps"

set worst_distance [tcl::mathfunc::max {*}$nearest]
puts [format "spares: %d islands of %d cells and %d ties, %.1f um at most from a row position" \
  [llength $spare_islands] [llength $spare_kinds] [llength $spare_ties] $worst_distance]
