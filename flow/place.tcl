source flow/common.tcl

read_checkpoint pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# TIE CELLS
if {[info exists tie_separation]} {
  repair_tie_fanout -separation $tie_separation
}

# REGIONS
if {[info exists fence_regions]} {
  source flow/fences.tcl
}

# PINS
# A first placement without the pins lets them settle next to their cells.
global_placement -skip_io -density $place_density
place_ports

# SCAN CHAINS
source flow/scan_stitch.tcl

# REGISTERS BESIDE PINS
# Port registers, the registers on a hardened block's pins and the capture flops of every SRAM
# output are put beside their pins and held there. The port budgets and the SRAM read paths
# leave no time for wire.
proc is_register {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc registers_after {source} {
  set found {}
  foreach pin [get_fanout -from $source -endpoints_only -flat] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "D" && [is_register $inst]} {
      lappend found [get_full_name $inst]
    }
  }
  return $found
}

proc registers_before {sink} {
  set found {}
  foreach pin [get_fanin -to $sink -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend found [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return $found
}

# Lower-left corner for a cell of width w and height h beside a pin box on an owner's edge,
# inside the owner (the die) or outside it (a block), a gap {x y} away.
proc beside {box owner w h inside gap} {
  lassign $box x0 y0 x1 y1
  lassign $owner ox0 oy0 ox1 oy1
  lassign $gap gx gy
  set px [expr {($x0 + $x1) / 2}]
  set py [expr {($y0 + $y1) / 2}]
  set side [lindex [lsort -real -index 1 [list \
    [list left [expr {abs($px - $ox0)}]] [list right [expr {abs($px - $ox1)}]] \
    [list bottom [expr {abs($py - $oy0)}]] [list top [expr {abs($py - $oy1)}]]]] 0 0]
  switch $side {
    left   { return [list [expr {$inside ? $ox0 + $gx : $ox0 - $gx - $w}] [expr {$py - $h / 2}]] }
    right  { return [list [expr {$inside ? $ox1 - $gx - $w : $ox1 + $gx}] [expr {$py - $h / 2}]] }
    bottom { return [list [expr {$px - $w / 2}] [expr {$inside ? $oy0 + $gy : $oy0 - $gy - $h}]] }
    top    { return [list [expr {$px - $w / 2}] [expr {$inside ? $oy1 - $gy - $h : $oy1 + $gy}]] }
  }
}

proc box_um {rect} {
  return [list [expr {[$rect xMin] / 1000.0}] [expr {[$rect yMin] / 1000.0}] \
    [expr {[$rect xMax] / 1000.0}] [expr {[$rect yMax] / 1000.0}]]
}

set block [ord::get_db_block]
set anchored {}
proc anchor {names box owner inside gap} {
  global block anchored
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set w [expr {[$master getWidth] / 1000.0}]
    set h [expr {[$master getHeight] / 1000.0}]
    lassign [beside $box $owner $w $h $inside $gap] x y
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    lappend anchored $inst
  }
}

set core [box_um [$block getCoreArea]]
foreach port [get_ports * -filter "direction == input"] {
  set registers [registers_after $port]
  if {[llength $registers] <= 2} {
    anchor $registers [box_um [[$block findBTerm [get_name $port]] getBBox]] $core 1 {0 0}
  }
}
# A scan output's last flop stays where its chain ends.
foreach port [get_ports * -filter "direction == output"] {
  if {[string match scan_out* [get_name $port]]} {
    continue
  }
  anchor [registers_before $port] [box_um [[$block findBTerm [get_name $port]] getBBox]] $core 1 {0 0}
}

# SRAM inputs have time to spare, so only their outputs get registers beside them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram [string match RM_IHPSG13_* [[$inst getMaster] getName]]
  set owner [box_um [$inst getBBox]]
  foreach iterm [$inst getITerms] {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set registers [registers_after $pin]
    } elseif {[$iterm isInputSignal] && !$sram} {
      set registers [registers_before $pin]
    } else {
      continue
    }
    if {[llength $registers] <= 2} {
      anchor $registers [box_um [$iterm getBBox]] $owner 0 $macro_halo
    }
  }
}
detailed_placement
foreach inst $anchored {
  $inst setPlacementStatus FIRM
}
puts "[llength $anchored] registers placed beside their pins"

# SPARE CELLS
# Islands for metal-only fixes go in while the rest can still move, held where they stand.
source flow/spares.tcl

# FANOUT TREES
# Inputs that reach hundreds of pins (scan enable, a reset pin) get trees built by
# place: groups of at most 8 loads, then groups of 8 buffers up to one root, each buffer at the
# middle of what it drives. Left to repair, these nets become long strings of buffers that
# miss the port budget, so the trees are kept from it. Clock gates take the input a gate's
# insertion delay earlier than the registers, so their pins get a tree of their own. Pins of
# hardened blocks stay on the port's net for repair to time. Each tree is built before the
# timed placement, which would otherwise buffer the net itself, and built again on the places
# where its loads ended.
proc tree_halves {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -real -index $axis $items]
  set half [expr {[llength $items] / 2}]

  # Loads on both sides of a block are split at the block, so that no group spans it.
  set widest 100000
  for {set i 1} {$i < [llength $items]} {incr i} {
    set gap [expr {[lindex $items $i $axis] - [lindex $items [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set half $i
    }
  }
  return [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]]
}

proc tree_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  lassign [tree_halves $items] first second
  return [concat [tree_groups $first $limit] [tree_groups $second $limit]]
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# Builds the tree under a net's clock gates (kind gates) or its other loads (kind registers).
proc fanout_tree {net_name kind} {
  global block
  set net [$block findNet $net_name]
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] &&
        [is_clock_gate $inst] == ($kind eq "gates")} {
      set box [$inst getBBox]
      lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set level 0
  set created {}
  while {[llength $items] > 1} {
    set groups [tree_groups $items 8]
    set cell [expr {$level == 0 ? "sg13g2_buf_4" : ([llength $groups] == 1 ? "sg13g2_buf_16" : "sg13g2_buf_8")}]
    set master [[ord::get_db] findMaster $cell]
    set next {}
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set name ${net_name}_${kind}_${level}_[llength $next]
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      lappend created $buffer $output
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      if {[info exists ::fence_regions]} {
        fence_join $buffer
      }
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    incr level
  }
  if {$net_name in $::tree_trunk_nets && [llength $items] == 1} {
    lappend created {*}[tree_trunk $net [lindex $items 0] $net_name $kind]
  }
  foreach object $created {
    $object setDoNotTouch 1
  }
  dict set ::fanout_trees [list $net_name $kind] $created
  puts "$net_name: [expr {[llength $created] / 2}] buffers in $level levels to the $kind"
}

# A tree's root lies among its loads, which can be millimetres from a driver beside its pins.
# Repeaters at most tree_repeater_spacing apart then run from the driver to the root, first
# along x and then along y, so that the wire between them is not left to repair. The first
# stands beside the driver, since a small multiplexer cannot drive a whole segment.
set tree_repeater_spacing 400.0
set tree_trunk_nets {}

proc tree_trunk {net root net_name kind} {
  global block tree_repeater_spacing
  lassign $root root_iterm root_x root_y
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return {}
  }
  set box [[$driver getInst] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set run_x [expr {$root_x - $driver_x}]
  set run_y [expr {$root_y - $driver_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set count [expr {int(ceil($length / ($tree_repeater_spacing * 1000.0)))}]
  if {$count < 2} {
    return {}
  }

  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set created {}
  set feed $net
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * ($i - 1) / double($count)}]
    if {$along <= abs($run_x)} {
      set x [expr {$driver_x + ($run_x < 0 ? -$along : $along)}]
      set y $driver_y
    } else {
      set x $root_x
      set rest [expr {$along - abs($run_x)}]
      set y [expr {$driver_y + ($run_y < 0 ? -$rest : $rest)}]
    }
    set name ${net_name}_${kind}_trunk_$i
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    if {[info exists ::fence_regions]} {
      fence_join $buffer
    }
    lappend created $buffer $output
    set feed $output
  }
  $root_iterm disconnect
  $root_iterm connect $feed
  puts "$net_name: repeated $count times over [format %.0f [expr {$length / 1000.0}]] um to the root of the $kind"
  return $created
}

proc remove_fanout_tree {net_name kind} {
  global block
  set net [$block findNet $net_name]
  set created [dict get $::fanout_trees [list $net_name $kind]]
  set buffers [lmap {buffer output} $created {set buffer}]
  foreach {buffer output} $created {
    $buffer setDoNotTouch 0
    $output setDoNotTouch 0
  }
  foreach {buffer output} $created {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ni $buffers} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  foreach {buffer output} $created {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set fanout_trees {}
foreach port [get_ports * -filter "direction == input"] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || [get_name $port] in [lmap clock [all_clocks] {get_name [get_property $clock sources]}]} {
    continue
  }
  if {[llength [$net getITerms]] > 64} {
    fanout_tree [$net getName] registers
    fanout_tree [$net getName] gates
  }
}

# A level may name cells whose outputs get trees too, such as the multiplexers that give each
# region its reset. Their nets reach a thousand reset pins from one cell. A level may also name
# release registers instead, when synthesis names their bypass multiplexers: each multiplexer
# that such a register drives is then a tree driver.
set drivers {}
set release_pairs {}
if {[info exists tree_drivers]} {
  foreach name $tree_drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "tree driver $name is not in the netlist"
    }
    lappend drivers $inst
  }
}
if {[info exists tree_release_registers]} {
  foreach pattern $tree_release_registers {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [string map {\\ ""} [$inst getName]]]} {
        continue
      }
      set output [$inst findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] &&
            [[$iterm getMTerm] getName] in {A0 A1}} {
          lappend drivers [$iterm getInst]
          lappend release_pairs [$iterm getInst] $inst
          incr found
        }
      }
    }
    if {$found == 0} {
      error "no bypass multiplexer after a release register $pattern"
    }
  }
}
foreach inst $drivers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_trunk_nets [[$iterm getNet] getName]
      fanout_tree [[$iterm getNet] getName] registers
      fanout_tree [[$iterm getNet] getName] gates
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach key [dict keys $fanout_trees] {
  remove_fanout_tree {*}$key
}

# A release register named by the level and its bypass multiplexer move to the middle of the
# multiplexer's loads, so that the release never crosses the die. Only the test-mode path from
# the reset pin then runs far, and the layout's constraints time it, so repair buffers it.
foreach {mux register} $release_pairs {
  set net [[$mux findITerm X] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $mux setLocation $x $y
  $register setLocation [expr {$x - [[$register getMaster] getWidth]}] $y
  puts "[$mux getName]: placed with [$register getName] among [llength $xs] loads"
}

foreach key [dict keys $fanout_trees] {
  fanout_tree {*}$key
}
if {[info exists fence_regions]} {
  fence_release
}

# REPAIR
# The port buffers leave out inputs under case analysis, so the held test controls get theirs
# by hand.
set_max_transition $flow_max_slew [current_design]
estimate_parasitics -placement
buffer_ports
foreach name $test_controls {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_name [get_nets -of_objects [get_ports $name]]] \
    -buffer_name ${name}_input -net_name ${name}_buffered
}

# A level may hold the nets between its inputs and their buffers, so that no repair puts a
# load of its own on an input beside the buffer.
if {[info exists hold_input_nets] && $hold_input_nets} {
  set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_name $port] ni $clock_ports} {
      set_dont_touch [get_nets -of_objects $port]
    }
  }
}

repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $out_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $out_dir/place_endpoints.rpt
report_tns > $out_dir/place_summary.rpt
report_worst_slack -max >> $out_dir/place_summary.rpt
report_design_area >> $out_dir/place_summary.rpt

write_checkpoint place
