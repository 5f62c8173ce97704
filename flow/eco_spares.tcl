source flow/common.tcl

# START
# Release 1.4's finished top. The ECO changes connections and bridges slots of the supply's
# TopMetal2: every cell keeps its master, place and name, and only the nets that it touches
# are routed again.
read_db $::env(START_DB)
read_timing_views
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
restore_cut_resistance
set ::clock_tree_built 1
aim_timing_at_signoff
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set changes [open $out_dir/eco_changes.txt w]
set touched {}
set used {}

# QUERIES
# The database keeps the netlist's escapes in names, and the scan chain list leaves them out.
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Every path through gates alone from a net to a register's pin, as instance and pin pairs
proc paths_to {net target pin {depth 16}} {
  set paths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if {$inst eq $target && $name eq $pin} {
      lappend paths [list [list $inst $name]]
    } elseif {$depth > 0 && [[$inst getMaster] findMTerm CLK] eq "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
      foreach path [paths_to [output_net $inst] $target $pin [expr {$depth - 1}]] {
        lappend paths [concat [list [list $inst $name]] $path]
      }
    }
  }
  return $paths
}

proc inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# The registers whose outputs reach a pin through gates alone
proc fanin_registers {inst pin} {
  set names {}
  set seen {}
  set nets [list [pin_net $inst $pin]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set source [$iterm getInst]
      if {[[$source getMaster] findMTerm CLK] ne "NULL" || [[$source getMaster] getType] eq "BLOCK"} {
        lappend names [plain [$source getName]]
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $names
}

# A tapped signal is taken from the copy of it, behind buffers of its own repair, that has a
# pin nearest the new load, so that the new wire loads no far driver. A first trial took the
# register write from its gate at the bridge, 640 um from the island, and cost the write's
# worst path 0.09 ns at sign-off.
proc nearest_copy {net load} {
  set point [center $load]
  set best ""
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set reach [distance $point [center $inst]]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $current $reach]
      }
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return [lindex $best 0]
}

# SPARE ISLANDS
# An island is whole while none of its cells has an input off its own tie nets and no output
# drives a load. The nearest whole island to a point gives its cells of the kinds asked for.
proc island_cells {index} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match spare_${index}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc island_whole {index} {
  foreach inst [island_cells $index] {
    if {[$inst getName] in $::used} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {![string match spare_${index}_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc island_center {index} {
  return [center [instance spare_${index}_tiehi_0]]
}

proc nearest_island {point} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(\d+)_tiehi_0$} [$inst getName] -> index] || ![island_whole $index]} {
      continue
    }
    set reach [distance $point [island_center $index]]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $index $reach]
    }
  }
  if {$best eq ""} {
    error "no whole spare island is left"
  }
  return [lindex $best 0]
}

proc take {island kind} {
  set inst [instance spare_${island}_$kind]
  $inst setDoNotTouch 0
  lappend ::used [$inst getName]
  puts $::changes "use [$inst getName] [[$inst getMaster] getName] at [center $inst]"
  return $inst
}

# CONNECTIONS
# Every net that gains or loses a pin is routed again.
# Spare cells and their tie nets are held from repairs, which an ECO's own edits set aside.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  puts $::changes "connect [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $name
  return $net
}

# REGISTERS OF THE CHANGE
set read_id [register {u_settings.read_select\[0\]*}]
set read_error [register {u_settings.read_select\[3\]*}]
set read_dropped [register {u_settings.read_select\[6\]*}]
set answer_0 [register {u_settings.acc_rdata\[0\]*}]
set answer_1 [register {u_settings.acc_rdata\[1\]*}]
set drop_event [register {u_settings.drop_event*}]
set write_data_1 [register {u_reg_bridge.acc_wdata\[1\]*}]
set access_valid [register {u_reg_bridge.acc_valid*}]
set access_write [register {u_reg_bridge.acc_write*}]

# ISLANDS
# The read logic takes the whole island nearest the gate where the read value meets the read
# stage, and the new register the one nearest the drop counter's event register.
set paths [paths_to [pin_net $read_dropped Q] $answer_1 D]
if {[llength $paths] == 0} {
  error "DROPPED's select does not reach bit 1 of the answer"
}
set merge ""
foreach pair [lindex $paths 0] {
  lassign $pair inst pin
  foreach iterm [$inst getITerms] {
    set other [[$iterm getMTerm] getName]
    if {$other eq $pin || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[lsearch -glob [fanin_registers $inst $other] {u_settings.read_zero*}] >= 0} {
      set merge $pair
      break
    }
  }
  if {$merge ne ""} {
    break
  }
}
if {$merge eq ""} {
  error "no gate on the read path of bit 1 meets the read stage"
}
lassign $merge merge_inst merge_pin
set read_island [nearest_island [center $merge_inst]]
set read_gate [take $read_island a21oi_1_0]
set read_inverter [take $read_island inv_1_0]
set read_join [take $read_island nand2_1_0]
set flag_island [nearest_island [center $drop_event]]
set flag [take $flag_island sdfrbpq_1_0]
set drop_gate [take $flag_island nor2_1_0]
set write_gate [take $flag_island nand2_1_0]
set keep_gate [take $flag_island o21ai_1_0]
set next_mux [take $flag_island mux2_1_0]
puts "eco: read logic from island $read_island, new register from island $flag_island"
puts "eco: bit 1 of the read value joins [$merge_inst getName]/$merge_pin"

global_route -start_incremental

# NEW REGISTER
# ERROR[1] is set by a dropped push, which the drop counter's event gate forms with the clear
# held off, and cleared by a register write to ERROR with bit 1 set. The set wins.
set drop_inputs {}
set event_gate [driver [pin_net $drop_event D]]
if {![string match *nor3* [[$event_gate getMaster] getName]]} {
  error "the drop event's gate [$event_gate getName] is not a three-input NOR"
}
foreach iterm [$event_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  if {[lsearch -glob [fanin_registers $event_gate $pin] {u_reg_bridge.acc_wdata*}] < 0} {
    lappend drop_inputs [$iterm getNet]
  }
}
if {[llength $drop_inputs] != 2} {
  error "the drop event's gate has [llength $drop_inputs] inputs outside the clear"
}

set write_enable ""
foreach iterm [[pin_net $access_valid Q] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match *nand3* [[$inst getMaster] getName]] &&
      [lsearch -exact [lmap other [$inst getITerms] {$other getNet}] [pin_net $access_write Q]] >= 0} {
    set write_enable [output_net $inst]
  }
}
if {$write_enable eq ""} {
  error "no gate forms the register write from acc_valid and acc_write"
}

set flag_net [new_net eco_drop_error]
set drop_net [new_net eco_push_dropped]
set write_net [new_net eco_error_write_n]
set keep_net [new_net eco_drop_error_keep_n]
set next_net [new_net eco_drop_error_next]
rewire $drop_gate A [nearest_copy [lindex $drop_inputs 0] $drop_gate]
rewire $drop_gate B [nearest_copy [lindex $drop_inputs 1] $drop_gate]
rewire $drop_gate Y $drop_net
rewire $write_gate A [nearest_copy [pin_net $write_data_1 Q] $write_gate]
rewire $write_gate B [nearest_copy [pin_net $read_error D] $write_gate]
rewire $write_gate Y $write_net
rewire $keep_gate A1 $write_net
set write_enable [nearest_copy $write_enable $keep_gate]
puts "eco: register write (low) from net [$write_enable getName]"
rewire $keep_gate A2 $write_enable
rewire $keep_gate B1 $flag_net
rewire $keep_gate Y $keep_net
rewire $next_mux A0 [pin_net [instance spare_${flag_island}_tiehi_0] L_HI]
rewire $next_mux A1 $drop_net
rewire $next_mux S $keep_net
rewire $next_mux X $next_net
rewire $flag D $next_net
rewire $flag Q $flag_net
rewire $flag RESET_B [pin_net $drop_event RESET_B]
set registers [open $out_dir/eco_registers.txt w]
puts $registers "[plain [$flag getName]]=u_settings.drop_error"
close $registers

# SCAN
# The register goes into the top core_clk chain ahead of the nearest chain flop, with that
# flop's scan enable.
set chains_in [open $::env(START_CHAINS)]
set chains {}
while {[gets $chains_in line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> bit clock length]} {
    lappend chains [list $bit $clock {}]
  } else {
    lset chains end 2 [concat [lindex $chains end 2] [list $line]]
  }
}
close $chains_in
set best ""
foreach chain $chains {
  lassign $chain bit clock flops
  if {$clock ne "core_clk"} {
    continue
  }
  foreach name $flops {
    set reach [distance [center $flag] [center [instance $name]]]
    if {$best eq "" || $reach < [lindex $best 2]} {
      set best [list $bit $name $reach]
    }
  }
}
lassign $best scan_bit scan_next scan_reach
set next_flop [instance $scan_next]
rewire $flag SCD [pin_net $next_flop SCD]
rewire $flag SCE [pin_net $next_flop SCE]
rewire $next_flop SCD $flag_net
set chains_out [open $out_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain bit clock flops
  if {$bit == $scan_bit} {
    set at [lsearch -exact $flops $scan_next]
    set flops [linsert $flops $at [plain [$flag getName]]]
  }
  puts $chains_out "chain $bit $clock [llength $flops]"
  foreach name $flops {
    puts $chains_out $name
  }
}
close $chains_out
puts [format "eco: scan chain %d takes [$flag getName] ahead of %s, %.1f um away" $scan_bit $scan_next $scan_reach]

# READ VALUE
# ERROR[1] and the new ID's bit 1 join bit 1 of the read value at the gate where it meets the
# read stage: the join is an OR of the value and not (id or error and flag).
set value_net [pin_net $merge_inst $merge_pin]
set term_net [new_net eco_read_term_n]
set value_low_net [new_net eco_read_value_n]
set joined_net [new_net eco_read_value]
rewire $read_gate A1 [nearest_copy [pin_net $read_error Q] $read_gate]
rewire $read_gate A2 $flag_net
rewire $read_gate B1 [nearest_copy [pin_net $read_id Q] $read_gate]
rewire $read_gate Y $term_net
rewire $read_inverter A $value_net
rewire $read_inverter Y $value_low_net
rewire $read_join A $value_low_net
rewire $read_join B $term_net
rewire $read_join Y $joined_net
rewire $merge_inst $merge_pin $joined_net

# ID BIT 0
# The ID select reaches bit 0 through buffers and inverters to the first gate with more inputs.
# That pin is tied to the level it has while the select is low, which takes the term away.
set tie_points {}
foreach path [paths_to [pin_net $read_id Q] $answer_0 D] {
  set inverted 0
  foreach pair $path {
    lassign $pair inst pin
    if {[inputs $inst] > 1} {
      lappend tie_points [list $inst $pin $inverted]
      break
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
  }
}
set tie_points [lsort -unique $tie_points]
if {[llength $tie_points] != 1} {
  error "the ID select reaches bit 0 through [llength $tie_points] gates of several inputs"
}
lassign [lindex $tie_points 0] tie_inst tie_pin inverted
if {$inverted} {
  set tie_net [pin_net [instance spare_${read_island}_tiehi_0] L_HI]
} else {
  set tie_net [pin_net [instance spare_${read_island}_tielo_0] L_LO]
}
rewire $tie_inst $tie_pin $tie_net
if {[llength [paths_to [pin_net $read_id Q] $answer_0 D]] > 0} {
  error "the ID select still reaches bit 0"
}
puts "eco: ID bit 0 tied at [$tie_inst getName]/$tie_pin to [$tie_net getName]"

# SUPPLY SLOTS
source flow/eco_supply.tcl

# ROUTING
# The touched nets lose their wires and are routed again. Every other wire, the fill cells and
# the supply stay.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changes "route $name"
}
close $changes
puts "eco: [llength $touched] nets to route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -end_incremental
detailed_route -output_drc $out_dir/finish_drc.rpt -verbose 1
puts "finish: [detailed_route_num_drvs] router violations"

# CHECKS
check_placement -verbose
check_antennas -report_file $out_dir/final_antennas.rpt
check_routed_wiring

# DATABASE AND NETLIST
write_checkpoint final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out_dir/final.v

# PARASITICS
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one.
# The ECO reads its timing the same way, from copies of the nominal SPEF with the unit scaled.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
set nominal [open $out_dir/final.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" copy]
  if {$scaled != 1} {
    error "the SPEF has no capacitance unit line of 1 PF"
  }
  set file [open $out_dir/final_$corner.spef w]
  puts -nonewline $file $copy
  close $file
}

# REPORTS
# The flow's own reading at nominal wires, as the release's stages report theirs.
read_spef $out_dir/final.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $out_dir/finish_timing.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  >> $out_dir/finish_timing.rpt
report_tns > $out_dir/finish_summary.rpt
report_worst_slack -max >> $out_dir/finish_summary.rpt
report_worst_slack -min >> $out_dir/finish_summary.rpt
report_design_area >> $out_dir/finish_summary.rpt

# GDS
# The routed database is streamed without fill. The release's fill is merged in afterwards and
# made again only where the new wires need it.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set cells [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
  lappend cells $sram_dir/gds/$master.gds
}
lappend lefs {*}[block_views lef]
lappend cells {*}[block_views gds]
exec klayout -zz -r flow/stream.py \
  -rd design=$out_dir/final.def -rd out=$out_dir/drawn.gds \
  -rd tech=$platform_dir/sg13g2.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -rd lefs=$lefs -rd gds=$cells -rd fill= >@ stdout 2>@ stderr
