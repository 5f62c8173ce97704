set level $::env(LEVEL)
source flow/$level.tcl

# DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout $::env(DEF)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach lef [glob $sram_dir/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc box {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 1e-3}]
}

# DIE AND CORE
foreach {name expected rect} [list die $die_area [$block getDieArea] core $core_area [$block getCoreArea]] {
  foreach value [box $rect] target $expected {
    if {![near $value $target]} {
      miss "$name is [box $rect], the floorplan gives $expected"
      break
    }
  }
}

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set place {}
  foreach entry $macro_places {
    if {[string match [lindex $entry 0] $name]} {
      lappend place $entry
    }
  }
  if {[llength $place] != 1} {
    miss "macro $name matches [llength $place] places of the floorplan"
    continue
  }
  lassign [lindex $place 0] pattern orient x y
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne $orient || ![near $x0 $x] || ![near $y0 $y]} {
    miss "macro $name is at $x0 $y0 [$inst getOrient], the floorplan gives $x $y $orient"
  }
  lassign $core_area cx0 cy0 cx1 cy1
  if {$x0 < $cx0 - 1e-3 || $y0 < $cy0 - 1e-3 || $x1 > $cx1 + 1e-3 || $y1 > $cy1 + 1e-3} {
    miss "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlaps [box [$a getBBox]] [box [$b getBBox]]]} {
      miss "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# SRAM ORIENTATION
# The signal pins of an SRAM lie along one edge, which must face the band.
lassign $macro_band band_direction band_line
foreach inst $macros {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set px0 $x1
  set py0 $y1
  set px1 $x0
  set py1 $y0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box [$iterm getBBox]] ix0 iy0 ix1 iy1
    set px0 [expr {min($px0, $ix0)}]
    set py0 [expr {min($py0, $iy0)}]
    set px1 [expr {max($px1, $ix1)}]
    set py1 [expr {max($py1, $iy1)}]
  }
  set edge ""
  foreach {side distance} [list bottom [expr {$py1 - $y0}] top [expr {$y1 - $py0}] \
      left [expr {$px1 - $x0}] right [expr {$x1 - $px0}]] {
    if {$distance < 2.0} {
      set edge $side
    }
  }
  if {$band_direction eq "horizontal"} {
    set facing [expr {$y0 >= $band_line ? "bottom" : "top"}]
  } else {
    set facing [expr {$x0 >= $band_line ? "left" : "right"}]
  }
  if {$edge ne $facing} {
    miss "SRAM [$inst getName] has its pins on the [expr {$edge eq {} ? {no single} : $edge}] edge, not the $facing edge that faces the band"
  }
}

# KEEP-OUTS
lassign $macro_halo halo_x halo_y
set keep_outs {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  lappend keep_outs [list [$inst getName] \
    [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]]
}
foreach blockage $placement_blockages {
  if {[lindex $blockage 4] eq "hard"} {
    lappend keep_outs [list "placement blockage" [lrange $blockage 0 3]]
  }
}
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set cell [box [$inst getBBox]]
  foreach keep_out $keep_outs {
    lassign $keep_out owner area
    if {[overlaps $cell $area]} {
      miss "cell [$inst getName] lies in the keep-out of $owner"
    }
  }
}
if {$unplaced > 0} {
  miss "$unplaced cells are not placed"
}

# UTILIZATION
# A flop counts at the size of its scan twin until scan is inserted.
set db [ord::get_db]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL" && $twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$utilization_basis eq "core"} {
  set used $cell_area
  foreach inst $macros {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign $core_area x0 y0 x1 y1
  set available [expr {($x1 - $x0) * ($y1 - $y0)}]
} else {
  set used $cell_area
  set available 0.0
  foreach row [$block getRows] {
    lassign [box [$row getBBox]] x0 y0 x1 y1
    set available [expr {$available + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set utilization [expr {100.0 * $used / $available}]
lassign $utilization_limits least most
puts [format "utilization %.1f%% (%s basis, limits %s to %s)" $utilization $utilization_basis $least $most]
if {$utilization < $least || $utilization > $most} {
  miss [format "utilization %.1f%% is outside %s to %s" $utilization $least $most]
}

# PINS
# Each port lies on the edge of its group and within the group's stretch; the clock pin is
# where the floorplan puts it.
lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
proc pin_place {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] x0 y0 x1 y1
      if {[near $x0 $die_x0]} {
        lappend places [list left [expr {($y0 + $y1) / 2}] [[$shape getTechLayer] getName]]
      } elseif {[near $x1 $die_x1]} {
        lappend places [list right [expr {($y0 + $y1) / 2}] [[$shape getTechLayer] getName]]
      } elseif {[near $y1 $die_y1]} {
        lappend places [list top [expr {($x0 + $x1) / 2}] [[$shape getTechLayer] getName]]
      } elseif {[near $y0 $die_y0]} {
        lappend places [list bottom [expr {($x0 + $x1) / 2}] [[$shape getTechLayer] getName]]
      } else {
        lappend places [list inside 0 [[$shape getTechLayer] getName]]
      }
    }
  }
  return $places
}

set routing_levels [list [[$tech findLayer $min_routing_layer] getRoutingLevel] \
  [[$tech findLayer $max_routing_layer] getRoutingLevel]]
lassign $clock_pin clock_name clock_edge clock_position clock_layer
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set places [pin_place $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach place $places {
      if {[lindex $place 2] ni $supply_pin_layers} {
        miss "supply pin $name is on [lindex $place 2], not on $supply_pin_layers"
      }
    }
    continue
  }
  if {[llength $places] == 0} {
    miss "port $name has no pin"
    continue
  }
  if {$name eq $clock_name} {
    set group [list $clock_edge $clock_name [expr {$clock_position - 1.0}] [expr {$clock_position + 1.0}]]
  } else {
    set group {}
    foreach entry $pin_groups {
      foreach pattern [lindex $entry 1] {
        if {[string match $pattern $name]} {
          set group $entry
        }
      }
    }
  }
  if {$group eq ""} {
    miss "port $name belongs to no pin group"
    continue
  }
  lassign $group edge patterns from to
  foreach place $places {
    lassign $place side position layer
    if {$side ne $edge || $position < $from || $position > $to} {
      miss [format "port %s is on the %s edge at %.2f, not on the %s edge within %s to %s" $name $side $position $edge $from $to]
    }
    set routing_level [[$tech findLayer $layer] getRoutingLevel]
    if {$routing_level < [lindex $routing_levels 0] || $routing_level > [lindex $routing_levels 1]} {
      miss "port $name is on $layer, outside $min_routing_layer to $max_routing_layer"
    }
  }
}

# SUPPLY WIRING
# Grid shapes stay at or below the highest supply pin layer.
set supply_top 0
foreach layer $supply_pin_layers {
  set supply_top [expr {max($supply_top, [[$tech findLayer $layer] getRoutingLevel])}]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getRoutingLevel] > $supply_top} {
        miss "[$net getName] has a shape on [$layer getName], above $supply_pin_layers"
        break
      }
    }
  }
}

# SPARE CELLS
# Islands are named spare_INDEX_ by the placement. Each must hold every kind, stand clear of
# macros and blockages, and have its inputs tied and its outputs open, except the flop's clock.
set islands {}
set spare_cells 0
set kind_counts {}
foreach inst $cells {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict lappend islands $index $inst
  if {![string match sg13g2_tie* $master]} {
    dict incr kind_counts $master
    incr spare_cells
  }
}

set planned_kinds {}
foreach kind $spare_kinds {
  dict incr planned_kinds $kind
}
dict for {kind per_island} $planned_kinds {
  set found [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
  set planned [expr {$per_island * $spare_islands_planned}]
  puts "spare $kind: $found, planned at least $planned"
  if {$found < $planned} {
    miss "$found spare cells of kind $kind, the plan gives at least $planned"
  }
}
dict for {kind found} $kind_counts {
  if {![dict exists $planned_kinds $kind]} {
    miss "$found spare cells of kind $kind, which the plan does not list"
  }
}

set spare_keep_outs {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  lappend spare_keep_outs [list [expr {$x0 - $spare_clearance}] [expr {$y0 - $spare_clearance}] \
    [expr {$x1 + $spare_clearance}] [expr {$y1 + $spare_clearance}]]
}
foreach blockage $placement_blockages {
  lassign $blockage x0 y0 x1 y1
  lappend spare_keep_outs [list [expr {$x0 - $spare_clearance}] [expr {$y0 - $spare_clearance}] \
    [expr {$x1 + $spare_clearance}] [expr {$y1 + $spare_clearance}]]
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set whole {}
dict for {index members} $islands {
  set held {}
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      dict incr held $master
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      miss "spare [$inst getName] is [$inst getPlacementStatus], not held"
    }
    set cell [box [$inst getBBox]]
    foreach keep_out $spare_keep_outs {
      if {[overlaps $cell $keep_out]} {
        miss "spare [$inst getName] lies within $spare_clearance um of a macro or placement blockage"
        break
      }
    }
    lassign $cell cx0 cy0 cx1 cy1
    set x0 [expr {min($x0, $cx0)}]
    set y0 [expr {min($y0, $cy0)}]
    set x1 [expr {max($x1, $cx1)}]
    set y1 [expr {max($y1, $cy1)}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        if {$net eq "NULL" || [tie_driven $net]} {
          miss "spare clock pin [$inst getName]/CLK is not on a clock"
        }
      } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![tie_driven $net])} {
        miss "spare input [$inst getName]/$pin is not tied"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match sg13g2_tie* $master] &&
          [llength [$net getITerms]] > 1} {
        miss "spare output [$inst getName]/$pin drives [expr {[llength [$net getITerms]] - 1}] pins"
      }
    }
  }
  if {[lsort -stride 2 $held] eq [lsort -stride 2 $planned_kinds]} {
    lappend whole [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
puts [format "spares: %d cells in %d islands, %d of them whole, %.2f%% of %d cells" \
  $spare_cells [dict size $islands] [llength $whole] [expr {100.0 * $spare_cells / max(1, [llength $cells])}] [llength $cells]]

# Every row position outside the placement blockages, at the sample step, to the centre of the
# nearest whole island.
set worst 0.0
set worst_at {}
foreach row [$block getRows] {
  lassign [box [$row getBBox]] rx0 ry0 rx1 ry1
  set y [expr {($ry0 + $ry1) / 2}]
  for {set x [expr {$rx0 + $spare_sample_step / 2}]} {$x < $rx1} {set x [expr {$x + $spare_sample_step}]} {
    set blocked 0
    foreach blockage $placement_blockages {
      lassign $blockage bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set nearest 1e9
    foreach island $whole {
      lassign $island ix iy
      set nearest [expr {min($nearest, abs($x - $ix) + abs($y - $iy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
  }
}
puts [format "spares: %.1f um at most from a row position to a whole island, limit %.1f um" $worst $spare_distance_limit]
if {$worst > $spare_distance_limit} {
  miss [format "row position %.2f %.2f is %.1f um from the nearest whole spare island, over the limit of %.1f um" \
    {*}$worst_at $worst $spare_distance_limit]
}

if {$misses > 0} {
  puts "floorplan check of $level: $misses misses"
  exit 1
}
puts "floorplan check of $level: passed"
