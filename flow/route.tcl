source flow/common.tcl

read_checkpoint cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_timing_at_signoff

# DIODES AT HARDENED BLOCKS
# A block's abstract puts each input's gate area on the layer where the block's own wires
# first reach that gate. The router's repair counts it from that layer only, while the
# sign-off antenna check counts it on every layer of the top's wire, so a top wire that stays
# on lower layers can be judged over the ratio after repair finds nothing. A level may put a
# diode beside each input of its hardened blocks, outside the block's halo, before routing.
if {[info exists block_input_diodes] && $block_input_diodes} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set block [ord::get_db_block]
  set diodes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $sram_masters} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gap [expr {round([lindex $macro_halo 0] * 1000)}]
      if {$x - [$outline xMin] < [$outline xMax] - $x} {
        set x [expr {[$outline xMin] - $gap - [$diode getWidth]}]
      } else {
        set x [expr {[$outline xMax] + $gap}]
      }
      # A held input net takes its diode too, and stays held.
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set cell [odb::dbInst_create $block $diode [$inst getName]_diode_$diodes]
      [$cell findITerm A] connect $net
      $net setDoNotTouch $held
      $cell setLocation $x [expr {$y - [$diode getHeight] / 2}]
      $cell setPlacementStatus PLACED
      incr diodes
    }
  }
  global_connect
  detailed_placement
  puts "$diodes diodes beside the inputs of hardened blocks"
}

# GLOBAL ROUTE
# Metal2 carries most pin access on this kit, so it gives up the most capacity. The router
# then spends far less time on crowded Metal2. A level may set its own adjustments.
if {![info exists route_adjustments]} {
  set route_adjustments [list Metal2 0.65 Metal3 0.5 Metal4-$max_routing_layer 0.15]
}
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out_dir/route_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_worst_slack -max > $out_dir/route_global.rpt
report_tns >> $out_dir/route_global.rpt
report_worst_slack -min >> $out_dir/route_global.rpt
set_max_transition $flow_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# Diodes and bridges keep a margin below the ratios, since the sign-off deck counts more
# strictly than the router.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement

# DETAILED ROUTE
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

# ROUTED REPAIR
# Timing on extracted wires, with the test controls held as in the constraints.
set_max_transition $flow_max_slew [current_design]
repair_routed_design -setup_margin $setup_margin -hold_margin 0.05 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $out_dir/route_drc.rpt]

# FILL
# Plain fill, since the kit's decap cells break rule M1.b beside some wires when they come
# after routing. A level that needs more Activ and GatPoly for the density rules takes decap
# cells first, and the router then mends its wires around them.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
if {[info exists decap_cells]} {
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
} else {
  filler_placement $fill_cells
  global_connect
}

# CHECKS
check_antennas -report_file $out_dir/route_antennas.rpt
check_placement -verbose

# REPORTS
write_checkpoint route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $out_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  >> $out_dir/route_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $out_dir/route_endpoints.rpt
report_tns > $out_dir/route_summary.rpt
report_worst_slack -max >> $out_dir/route_summary.rpt
report_worst_slack -min >> $out_dir/route_summary.rpt
report_design_area >> $out_dir/route_summary.rpt
puts "route: [detailed_route_num_drvs] router violations"
