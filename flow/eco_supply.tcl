# SUPPLY SLOTS
# The kit's rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5.0 um over a run
# of more than 50 um. Release 1.4's buses and tap stubs are stripes 3 um apart, and 14 of
# their slots run further than that with no strap across. Each such slot between shapes of
# one net is bridged on that net at the straps' width, 1 um into the stripes, so that no run
# stays longer than slot_run. A slot between the two nets can't be bridged and stops the ECO.
set slot_space 5.0                  ;# the rule's space, width and run, um
set slot_width 5.0
set slot_rule_run 50.0
set slot_run 40.0                   ;# longest run left uncrossed by a bridge
set bridge_width [lindex $top_strap 1]
set bridge_overlap 1.0              ;# into the shapes on both sides of the slot

proc slot_um {value} {
  return [expr {round($value * $::units)}]
}

# TopMetal2 boxes of a net's special wires, vias left out
proc top_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# Slots between two boxes, as {axis low high across_low across_high}: axis x for a slot
# that runs along x (one box above the other), y for one that runs along y. The slot is
# narrower than the rule's space, runs further than the rule's run, and has a box wider than
# the rule's width beside it.
proc box_slots {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set space [slot_um $::slot_space]
  set width [slot_um $::slot_width]
  set run [slot_um $::slot_rule_run]
  set slots {}
  foreach {lower upper} [list $a $b $b $a] {
    lassign $lower lx0 ly0 lx1 ly1
    lassign $upper ux0 uy0 ux1 uy1
    set gap [expr {$uy0 - $ly1}]
    set low [expr {max($lx0, $ux0)}]
    set high [expr {min($lx1, $ux1)}]
    if {$gap > 0 && $gap < $space && $high - $low > $run
        && ($ly1 - $ly0 > $width || $uy1 - $uy0 > $width)} {
      lappend slots [list x $low $high $ly1 $uy0]
    }
    set gap [expr {$ux0 - $lx1}]
    set low [expr {max($ly0, $uy0)}]
    set high [expr {min($ly1, $uy1)}]
    if {$gap > 0 && $gap < $space && $high - $low > $run
        && ($lx1 - $lx0 > $width || $ux1 - $ux0 > $width)} {
      lappend slots [list y $low $high $lx1 $ux0]
    }
  }
  return $slots
}

# Runs of a slot that no box of the net crosses from side to side
proc open_runs {slot boxes} {
  lassign $slot axis low high across_low across_high
  set covered {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
      set spans [expr {$y0 <= $across_low && $y1 >= $across_high}]
      set from $x0
      set to $x1
    } else {
      set spans [expr {$x0 <= $across_low && $x1 >= $across_high}]
      set from $y0
      set to $y1
    }
    if {$spans && $to > $low && $from < $high} {
      lappend covered [list [expr {max($from, $low)}] [expr {min($to, $high)}]]
    }
  }
  set runs {}
  set at $low
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span from to
    if {$from > $at} {
      lappend runs [list $at $from]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $high} {
    lappend runs [list $at $high]
  }
  return $runs
}

set top_layer_db [[ord::get_db_tech] findLayer TopMetal2]
set bridge_count 0
set bridged_slots 0
set supply_boxes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  dict set supply_boxes $name [top_boxes $net]
}

# Slots between the two nets can't be bridged.
foreach a [dict get $supply_boxes VDD] {
  foreach b [dict get $supply_boxes VSS] {
    if {[llength [box_slots $a $b]] > 0} {
      error "a TopMetal2 slot between VDD and VSS breaks the wide-line space at [expr {[lindex $a 0] / double($units)}] [expr {[lindex $a 1] / double($units)}]"
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes [dict get $supply_boxes $name]
  set slots {}
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lappend slots {*}[box_slots [lindex $boxes $i] [lindex $boxes $j]]
    }
  }
  set half [expr {[slot_um $bridge_width] / 2}]
  set overlap [slot_um $bridge_overlap]
  set grid [slot_um 0.01]
  foreach slot [lsort -unique $slots] {
    lassign $slot axis low high across_low across_high
    set across_low [expr {$across_low - $overlap}]
    set across_high [expr {$across_high + $overlap}]
    foreach run [open_runs $slot $boxes] {
      lassign $run from to
      set length [expr {$to - $from}]
      if {$length <= [slot_um $slot_rule_run]} {
        continue
      }
      # Bridges split the run into equal parts no longer than slot_run.
      set bridges [expr {int(ceil(double($length - [slot_um $slot_run]) / ([slot_um $slot_run] + 2 * $half)))}]
      set part [expr {double($length - 2 * $half * $bridges) / ($bridges + 1)}]
      for {set k 1} {$k <= $bridges} {incr k} {
        set middle [expr {round(($from + $k * $part + (2 * $k - 1) * $half) / $grid) * $grid}]
        set swire [odb::dbSWire_create $net ROUTED]
        if {$axis eq "x"} {
          odb::dbSBox_create $swire $top_layer_db [expr {$middle - $half}] $across_low \
            [expr {$middle + $half}] $across_high STRIPE
          set where [format "%.2f %.2f" [expr {$middle / double($units)}] [expr {($across_low + $across_high) / 2.0 / $units}]]
        } else {
          odb::dbSBox_create $swire $top_layer_db $across_low [expr {$middle - $half}] \
            $across_high [expr {$middle + $half}] STRIPE
          set where [format "%.2f %.2f" [expr {($across_low + $across_high) / 2.0 / $units}] [expr {$middle / double($units)}]]
        }
        puts $changes "bridge $name TopMetal2 $where"
        incr bridge_count
      }
      incr bridged_slots
    }
  }
}
puts "eco: $bridged_slots TopMetal2 slot runs bridged by $bridge_count bridges"
