source flow/common.tcl

# FUNCTIONAL ECO
# Starts from the release's finished database and applies the cones that flow/eco_cones.py
# took from the changed RTL's netlist. Cells of the release keep their places: they are locked
# while the new cells are legalized, and the run fails if any of them moved. New registers join
# the scan chain nearest to them, and only the nets whose pins changed are routed again.
# START_DB, START_CHAINS (the start's scan_chains.txt) and PATCH name the inputs; OUT_DIR receives eco.odb and the reports.
read_db $::env(START_DB)
read_timing_views
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
aim_timing_at_signoff

set db [ord::get_db]
set block [ord::get_db_block]

# Margins of the new logic's repairs. Setup repair keeps below the start's worst slack as the
# flow reads it (+0.27 ns at the partition and the top), so that it works on the new paths
# alone; hold keeps the routing stage's margin.
set eco_setup_margin 0.2
set eco_hold_margin 0.1
set eco_clock_uncertainty 0.2                 ;# setup, as the constraints give it
set eco_new_path_margin 0.4
set dbu [$block getDbUnitsPerMicron]

# Timing of the start, on extracted wires, for the record
proc eco_timing_summary {file} {
  global platform_dir
  extract_routed_parasitics $platform_dir/rcx_patterns.rules
  report_worst_slack -max -digits 3 > $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -digits 3 >> $file
}
eco_timing_summary $out_dir/eco_start_slack.txt

remove_fillers
global_route -start_incremental

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}

# A source is {new NET}, {pin CELL PIN} or {port NAME}
set touched_nets {}
proc eco_source_net {source} {
  global block touched_nets
  lassign $source kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set iterm [[eco_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: cell $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {\\ {} . _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net $name"
      }
      set net [$bterm getNet]
    }
    default {
      error "eco: unknown source $source"
    }
  }
  dict set touched_nets [$net getName] 1
  return $net
}

proc eco_connect {inst_name pin net} {
  global touched_nets
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: cell $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  # Clock and scan nets may be held from repairs; the hold is lifted for the connection only.
  set held {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach other $held {
    $other setDoNotTouch 1
  }
  return $old
}

# PATCH
source $::env(PATCH)
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no library cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name is already in the database"
  }
  odb::dbInst_create $block $master $name
  lappend added $name
}
foreach entry $eco_pins {
  lassign $entry name pin source
  eco_connect $name $pin [eco_source_net $source]
}
set released {}
foreach entry $eco_rewires {
  lassign $entry name pin source
  set old [eco_connect $name $pin [eco_source_net $source]]
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
}
puts "eco: [llength $added] cells added, [llength $eco_rewires] pins rewired"

# DEAD LOGIC
# Logic that fed only the rewired pins is removed, back to registers, macros and ports.
proc eco_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc eco_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" &&
                [$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE] eq "NULL"}]
}

set removed {}
set candidates $released
while {[llength $candidates] > 0} {
  set candidates [lassign $candidates name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [eco_has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![eco_is_logic $driver]} {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [eco_has_loads $other]} {
      set dead 0
    }
    if {[$iterm isInputSignal] && [$other getSigType] eq "SIGNAL"} {
      lappend inputs [$other getName]
    }
  }
  if {!$dead} {
    continue
  }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched_nets [$output getName]
      odb::dbNet_destroy $output
    }
  }
  lappend candidates {*}$inputs
}
puts "eco: [llength $removed] cells of dead logic removed"

# PLACEMENT
# Each new cell starts at the centre of the placed cells and ports that it connects to, in
# rounds, so that cells among new cells follow their neighbours. Cells of the start are locked
# while the legalizer finds the new cells' rows.
proc eco_pin_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 ||
        [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lappend points [$neighbour getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

# New registers start at the centre of the registers that feed them, since their own cones
# run between those and their loads.
foreach entry $eco_anchors {
  lassign $entry name registers
  set x 0
  set y 0
  foreach register $registers {
    lassign [eco_center [eco_inst $register]] rx ry
    set x [expr {$x + $rx}]
    set y [expr {$y + $ry}]
  }
  if {[llength $registers] > 0} {
    set inst [eco_inst $name]
    $inst setLocation [expr {round($x / [llength $registers])}] [expr {round($y / [llength $registers])}]
    $inst setPlacementStatus PLACED
  }
}
set unplaced {}
foreach name $added {
  if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
  }
}
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set next {}
  set placed_now {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set points [eco_pin_points $inst]
    if {[llength $points] == 0} {
      lappend next $name
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend placed_now $inst [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
  }
  foreach {inst x y} $placed_now {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $next
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to nothing placed, such as [lindex $unplaced 0]"
}
# Then each new logic cell moves to the centre of all its neighbours, new ones included, over
# some rounds, which shortens the nets between new cells.
set anchored {}
foreach entry $eco_anchors {
  lappend anchored [lindex $entry 0]
}
for {set round 0} {$round < 20} {incr round} {
  set moves {}
  foreach name $added {
    if {[lsearch -exact $anchored $name] >= 0} {
      continue
    }
    set inst [$block findInst $name]
    set points [eco_pin_points $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend moves $inst [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
  }
  foreach {inst x y} $moves {
    $inst setLocation $x $y
  }
}

proc eco_lock_start {status} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
eco_lock_start LOCKED
detailed_placement
eco_lock_start PLACED

# CLOCK AND RESET OF NEW REGISTERS
# Each takes the net that the same pin has on the nearest register of the same clock or reset
# whose net drives fewer loads than the library's fan-out limit.
set eco_max_fanout 8
proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
foreach entry $eco_borrowed {
  lassign $entry name pin references
  set here [eco_center [eco_inst $name]]
  set best ""
  foreach reference $references {
    set net [[[eco_inst $reference] findITerm $pin] getNet]
    if {$net eq "NULL" || [eco_loads $net] >= $eco_max_fanout} {
      continue
    }
    set distance [eco_distance [eco_center [eco_inst $reference]] $here]
    if {$best eq "" || $distance < $best_distance} {
      set best $reference
      set best_distance $distance
      set best_net $net
    }
  }
  if {$best eq ""} {
    error "eco: no register's $pin net has room for $name"
  }
  dict set touched_nets [$best_net getName] 1
  eco_connect $name $pin $best_net
}

# SCAN
# New registers go into the chain at the register of the start nearest to their centre, in
# the order of a nearest-neighbour walk from it. The scan enable is that register's.
set start_chains {}
set chain_text [open $::env(START_CHAINS)]
set header ""
set flops {}
foreach line [split [read $chain_text] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    if {$header ne ""} {
      lappend start_chains [list $header $flops]
    }
    set header [lrange $line 0 2]
    set flops {}
  } else {
    lappend flops [string trim $line]
  }
}
close $chain_text
if {$header ne ""} {
  lappend start_chains [list $header $flops]
}
set new_flops {}
foreach name $added {
  set inst [$block findInst $name]
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}
set chains_out $start_chains
if {[llength $new_flops] > 0} {
  set cx 0
  set cy 0
  foreach inst $new_flops {
    lassign [eco_center $inst] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set centre [list [expr {$cx / [llength $new_flops]}] [expr {$cy / [llength $new_flops]}]]
  # The link from a register to the next one in its chain, nearest to the centre. A chain's
  # last register drives the scan output port and is not taken.
  set best ""
  set best_distance 0
  set chain_index 0
  foreach chain $start_chains {
    lassign $chain header flops
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
      set name [lindex $flops $i]
      if {[string match *.meta* $name]} {
        continue
      }
      set inst [eco_inst $name]
      set distance [eco_distance [eco_center $inst] $centre]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain_index $i]
        set best_distance $distance
      }
    }
    incr chain_index
  }
  lassign $best chain_index position
  lassign [lindex $start_chains $chain_index] header flops
  set from [eco_inst [lindex $flops $position]]
  set to [eco_inst [lindex $flops [expr {$position + 1}]]]
  # Walk
  set order {}
  set here [eco_center $from]
  set left $new_flops
  while {[llength $left] > 0} {
    set pick 0
    set pick_distance -1
    for {set i 0} {$i < [llength $left]} {incr i} {
      set distance [eco_distance [eco_center [lindex $left $i]] $here]
      if {$pick_distance < 0 || $distance < $pick_distance} {
        set pick $i
        set pick_distance $distance
      }
    }
    set inst [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order $inst
    set here [eco_center $inst]
  }
  # Stitch: the next register's scan input net feeds the first new register, and the last new
  # register feeds the next register.
  set scan_enable [[$from findITerm SCE] getNet]
  set chain_in [[$to findITerm SCD] getNet]
  dict set touched_nets [$chain_in getName] 1
  dict set touched_nets [$scan_enable getName] 1
  set previous $chain_in
  set names {}
  foreach inst $order {
    eco_connect [$inst getName] SCE $scan_enable
    eco_connect [$inst getName] SCD $previous
    set previous [eco_source_net [list pin [$inst getName] Q]]
    lappend names [$inst getName]
  }
  eco_connect [$to getName] SCD $previous
  set flops [linsert $flops [expr {$position + 1}] {*}$names]
  set chains_out [lreplace $start_chains $chain_index $chain_index [list $header $flops]]
  puts "eco: [llength $names] registers put into chain $chain_index after [$from getName]"
}
set chain_file [open $out_dir/scan_chains.txt w]
foreach chain $chains_out {
  lassign $chain header flops
  lassign $header word bit clock
  puts $chain_file "chain $bit $clock [llength $flops]"
  foreach flop $flops {
    puts $chain_file [string map {\\ {}} $flop]
  }
}
close $chain_file

# REPAIR
# The copied cones come from a netlist sized by fan-out alone, and some hang many loads on a
# net of the start. Repairs buffer and size the new logic; cells of the start are held from
# them, so that none is resized, moved or removed.
proc eco_hold_start {flag} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}
eco_lock_start LOCKED
eco_hold_start 1
estimate_parasitics -placement
set_max_transition $flow_max_slew [current_design]
repair_design
detailed_placement
estimate_parasitics -placement
# Sign-off read the new paths up to 0.37 ns slower than the flow does, and the cells of the
# start on them are held, so the new paths' capture clock pins get that much more uncertainty
# for setup repair alone.
set eco_capture_pins {}
foreach name $added {
  set iterm [[$block findInst $name] findITerm CLK]
  if {$iterm ne "NULL"} {
    lappend eco_capture_pins [$iterm getName /]
  }
}
foreach entry $eco_rewires {
  set inst [eco_inst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      lappend eco_capture_pins [$iterm getName /]
    }
  }
}
set eco_capture_pins [lsort -unique $eco_capture_pins]
set_clock_uncertainty -setup [expr {$eco_clock_uncertainty + $eco_new_path_margin}] [get_pins $eco_capture_pins]
repair_timing -setup -setup_margin $eco_setup_margin
unset_clock_uncertainty -setup [get_pins $eco_capture_pins]
read_sdc $::env(SDC)
detailed_placement
estimate_parasitics -placement
repair_hold $eco_hold_margin
detailed_placement
eco_hold_start 0
eco_lock_start PLACED
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [$inst getName] ni $added &&
      [[$inst getMaster] getType] eq "CORE"} {
    lappend added [$inst getName]
  }
}
puts "eco: [llength $added] cells added with repairs"

# ROUTING
# The nets whose pins changed lose their wires and are routed again with the new cells' nets.
set rerouted 0
dict for {name _} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

# ROUTED REPAIR
# The new paths again on extracted wires, with the same extra uncertainty at their capture
# pins and the start's cells held and locked, as the release's routing stage repairs.
eco_lock_start LOCKED
eco_hold_start 1
set_max_transition $flow_max_slew [current_design]
set_clock_uncertainty -setup [expr {$eco_clock_uncertainty + $eco_new_path_margin}] [get_pins $eco_capture_pins]
repair_routed_design -setup_margin $eco_setup_margin -hold_margin 0.05 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $out_dir/eco_drc.rpt]
unset_clock_uncertainty -setup [get_pins $eco_capture_pins]
read_sdc $::env(SDC)
eco_hold_start 0
eco_lock_start PLACED
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [$inst getName] ni $added &&
      [[$inst getMaster] getType] eq "CORE"} {
    lappend added [$inst getName]
  }
}
puts "eco: [llength $added] cells added after routed repair"

# MOVED CELLS
# No cell of the start may have moved; resized cells keep their origin.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] cells of the start moved, such as [lrange $moved 0 4]"
}

# FILL
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
if {[info exists decap_cells]} {
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
} else {
  filler_placement $fill_cells
  global_connect
}

# CHECKS AND RECORD
check_antennas -report_file $out_dir/eco_antennas.rpt
check_placement -verbose
set record [open $out_dir/eco_changes.txt w]
puts $record "cells_added [llength $added]"
puts $record "cells_removed [llength $removed]"
puts $record "pins_rewired [llength $eco_rewires]"
puts $record "nets_rerouted $rerouted"
foreach name $removed {
  puts $record "removed $name"
}
close $record

# The exceptions of sign-off's frozen check: the removed cells of the start, and the new
# registers that join the clock tree. The level's ECO configuration includes a committed copy.
set except [open $out_dir/eco_frozen.toml w]
puts $except "# Generated by flow/eco_function.tcl from the $level ECO; do not edit."
puts $except "# Cells of the start that the ECO removed, and new registers on the clock tree."
puts $except "\[frozen\]"
puts $except "except = \["
foreach name [lsort $removed] {
  puts $except "  \"[string map {\\ {}} $name]\","
}
foreach inst $new_flops {
  puts $except "  \"[string map {\\ {}} [$inst getName]]\","
}
puts $except "\]"
close $except
write_checkpoint eco
eco_timing_summary $out_dir/eco_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $out_dir/eco_endpoints.rpt
puts "eco: [detailed_route_num_drvs] router violations"

# FINAL DATABASE, NETLIST AND GDS
# As the release's finish writes them, without fill cells in the netlist.
write_checkpoint final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out_dir/final.v
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set cells [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
  lappend cells $sram_dir/gds/$master.gds
}
lappend lefs {*}[block_views lef]
lappend cells {*}[block_views gds]
exec klayout -zz -r flow/stream.py \
  -rd design=$out_dir/final.def -rd out=$out_dir/final.gds \
  -rd tech=$platform_dir/sg13g2.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -rd lefs=$lefs -rd gds=$cells -rd fill=$metal_fill >@ stdout 2>@ stderr
