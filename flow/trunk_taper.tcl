# TRUNK TAPER ECO
# The router narrows a rule's wire to the default width on any segment that ends near a pin,
# however long, which left runs of ten microns on the clock trunk. Such segments that reach
# further than the given reach from every pin of the net get the rule back.

# Boxes of a net's pins, grown by the reach, in database units.
proc taper_pin_boxes {net reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc taper_inside {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

# Rewrites one net's wire; returns the number of segments widened.
proc widen_net_tapers {net lowest_level reach} {
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$rule eq "NULL" || $wire eq "NULL"} {
    return 0
  }
  # Decode every operation first, since the encoder clears the wire it begins on.
  set ops {}
  set at {}
  set current {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_POINT {
        set current [$decoder getPoint]
        dict set at [$decoder getJunctionId] $current
        lappend ops [list point {*}$current [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint_ext]
        set current [lrange $point 0 1]
        dict set at [$decoder getJunctionId] $current
        lappend ops [list point_ext {*}$point [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        dict set at [$decoder getJunctionId] $current
        lappend ops [list via [$decoder getVia] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        dict set at [$decoder getJunctionId] $current
        lappend ops [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        # The patch's four offsets from the current point follow its operation in the wire.
        set id [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}]]
      } $odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } $odb::dbWireDecoder_RULE {
        lappend ops [list rule [$decoder getRule]]
      } default {
        error "trunk taper: $op is an operation of [$net getName]'s wire that this step does not know"
      }
  }

  # Paths: the first operation of each, whether it has a rule, and its points.
  set starts {}
  for {set i 0} {$i < [llength $ops]} {incr i} {
    if {[lindex $ops $i 0] in {path junction short vwire}} {
      lappend starts $i
    }
  }
  lappend starts [llength $ops]
  set boxes [taper_pin_boxes $net $reach]
  set rules {}
  set widen 0
  for {set k 0} {$k < [llength $starts] - 1} {incr k} {
    set first [lindex $starts $k]
    set last [expr {[lindex $starts [expr {$k + 1}]] - 1}]
    set head [lindex $ops $first]
    set layer [lindex $head 1]
    if {[lindex $head 0] eq "vwire"} {
      continue
    }
    set has_rule 0
    set points {}
    if {[lindex $head 0] in {junction short}} {
      lappend points [dict get $at [lindex $head 3]]
    }
    set vias 0
    foreach op [lrange $ops $first $last] {
      switch -- [lindex $op 0] {
        rule {
          set has_rule 1
          dict set rules $first [lindex $op 1]
        }
        point - point_ext {lappend points [lrange $op 1 2]}
        via - tech_via {incr vias}
      }
    }
    # Only a single straight segment on one layer is widened.
    if {$has_rule || $vias || [llength $points] < 2 || [$layer getRoutingLevel] < $lowest_level} {
      continue
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$x0 != $x1 && $y0 != $y1} {
      continue
    }
    if {![taper_inside $boxes $x0 $y0 $x1 $y1]} {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        error "trunk taper: rule [$rule getName] of [$net getName] has no [$layer getName]"
      }
      dict set rules $first $layer_rule
      incr widen
    }
  }
  if {$widen == 0} {
    return 0
  }

  # Encode again, the chosen paths with their layer's rule, and junctions mapped to the new ids.
  set ids {}
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set i 0} {$i < [llength $ops]} {incr i} {
    set op [lindex $ops $i]
    set rule_arg [expr {[dict exists $rules $i] ? [list [dict get $rules $i]] : {}}]
    switch -- [lindex $op 0] {
      path {
        $encoder newPath [lindex $op 1] [lindex $op 2] {*}$rule_arg
      }
      junction {
        $encoder newPath [dict get $ids [lindex $op 3]] [lindex $op 2] {*}$rule_arg
      }
      short {
        $encoder newPathShort [dict get $ids [lindex $op 3]] [lindex $op 1] [lindex $op 2] {*}$rule_arg
      }
      vwire {
        $encoder newPathVirtualWire [dict get $ids [lindex $op 3]] [lindex $op 1] [lindex $op 2]
      }
      point {
        dict set ids [lindex $op 3] [$encoder addPoint [lindex $op 1] [lindex $op 2]]
      }
      point_ext {
        dict set ids [lindex $op 4] [$encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]]
      }
      via {
        dict set ids [lindex $op 2] [$encoder addVia [lindex $op 1]]
      }
      tech_via {
        dict set ids [lindex $op 2] [$encoder addTechVia [lindex $op 1]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        $encoder addITerm [lindex $op 1]
      }
      bterm {
        $encoder addBTerm [lindex $op 1]
      }
      rule {
        # Written with its path's newPath above.
      }
    }
  }
  $encoder end
  return $widen
}
