source flow/common.tcl

# A level with a timing ECO finishes its database.
read_checkpoint [expr {[info exists eco_setup_margin] ? "eco" : "route"}]

# TRUNK TAPER ECO
# Narrow ways from pins on the clock trunk's rule keep to within this reach of their pins, as
# the trunk width check allows; longer tapered segments get the rule back.
source flow/trunk_taper.tcl
set trunk_pin_reach 1.0
set db [ord::get_db]
set block [ord::get_db_block]
set taper_level [[[$db getTech] findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set taper_reach [expr {round($trunk_pin_reach * [$block getDbUnitsPerMicron])}]
set widened 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr widened [widen_net_tapers $net $taper_level $taper_reach]
  }
}
puts "trunk taper: $widened segments widened to the trunk rule"

# The wider segments can come within spacing of other nets' wires, which the router mends.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $out_dir/finish_drc.rpt -verbose 1
puts "finish: [detailed_route_num_drvs] router violations"

# CHECKS
check_placement -verbose
check_antennas -report_file $out_dir/final_antennas.rpt
check_routed_wiring

# DATABASE AND NETLIST
# Fill cells have no function, so the netlist leaves them out.
write_checkpoint final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out_dir/final.v

# GDS
# KLayout streams the final DEF with the kit's layer map and puts in the layouts of the cells,
# the SRAMs and any hardened block. The top gets metal fill as it is written.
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
