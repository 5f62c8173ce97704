source flow/common.tcl

read_checkpoint route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_timing_at_signoff

# TIMING ECO
# Sign-off read the reset release from the core synchronizer to the east strip's region
# register, about 40 repeaters across the die, 0.13 ns later than the route stage did. The ECO
# sizes up the small buffers on every recovery path that keeps less than its margin, and
# routes the changed nets again.
remove_fillers
extract_routed_parasitics $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set resized {}
foreach path_end [find_timing_paths -path_group asynchronous -path_delay max -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $eco_small_buffers || [$inst getName] in $resized} {
      continue
    }
    set output [$inst findITerm X]
    if {[[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    replace_cell [$inst getName] $eco_buffer
    lappend resized [$inst getName]
  }
}
puts "eco: [llength $resized] buffers sized up to $eco_buffer"
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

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

# CHECKS
check_antennas -report_file $out_dir/eco_antennas.rpt
check_placement -verbose

# REPORTS
write_checkpoint eco
extract_routed_parasitics $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $out_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  >> $out_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $out_dir/eco_endpoints.rpt
report_tns > $out_dir/eco_summary.rpt
report_worst_slack -max >> $out_dir/eco_summary.rpt
report_worst_slack -min >> $out_dir/eco_summary.rpt
report_design_area >> $out_dir/eco_summary.rpt
puts "eco: [detailed_route_num_drvs] router violations"
