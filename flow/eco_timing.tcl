source flow/common.tcl

# SESSION
# One corner and one mode a session, on the ECO's database with sign-off's scaled wires. The
# mode's name goes to the constraints as sign-off gives it, so the flow's own mode is not read.
set corner $::env(CORNERS)
set timing_mode $::env(MODE)
set ::env(SIGNOFF_MODE) $timing_mode
read_db $out_dir/final.odb
read_timing_views
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_timing_at_signoff
read_spef $out_dir/final_$corner.spef

# REPORTS
# Paths through the ECO's new nets, and the worst of the whole level beside them. A negative run
# writes its reports elsewhere.
set report_dir $out_dir
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
set report $report_dir/eco_timing_${timing_mode}_$corner.rpt
set eco_nets [get_nets eco_*]
report_checks -through $eco_nets -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $report
report_checks -through $eco_nets -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report

set summary {}
foreach side {max min} {
  set ends [find_timing_paths -through $eco_nets -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no $side path runs through the ECO's nets"
  }
  set eco_slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set level_slack [tcl::mathfunc::min {*}[lmap end $worst {get_property $end slack}]]
  lappend summary [format "%s %s %s eco %.3f level %.3f" $timing_mode $corner $side $eco_slack $level_slack]
  if {$eco_slack < 0} {
    puts "eco timing: $side slack through the ECO's nets is [format %.3f $eco_slack] ns in $timing_mode at $corner"
    set failed 1
  }
}
set file [open $report_dir/eco_timing_${timing_mode}_$corner.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
if {[info exists failed]} {
  exit 1
}
