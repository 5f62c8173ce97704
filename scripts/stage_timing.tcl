source flow/common.tcl

# SESSION
# The flow's own set-up: its checkpoint, both repair corners in one session, its constraints
# after the tree and its extraction rules. The flow times only its own mode. Sign-off's other
# modes are read from the same constraints under the mode's name, which sets their period and
# case analysis and leaves the rest of the session as the flow has it.
set mode $::env(MODE)
if {$mode ne "func"} {
  set ::env(SIGNOFF_MODE) $mode
}
read_checkpoint $::env(STAGE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_timing_at_signoff
extract_routed_parasitics $platform_dir/rcx_patterns.rules

# ENDPOINTS
# Each line of the list is a corner, a side (max or min) and a pin or port.
set endpoints [open $::env(ENDPOINTS)]
set results [open $::env(RESULTS) w]
set read 0
while {[gets $endpoints line] >= 0} {
  lassign [split $line \t] corner side name
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $pattern]
  if {$object eq ""} {
    set object [get_ports -quiet $pattern]
  }
  if {$object eq ""} {
    puts $results [join [list $corner $side $name missing - -] \t]
    continue
  }
  set ends [find_timing_paths -to $object -path_delay $side -corner $corner -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $results [join [list $corner $side $name unconstrained - -] \t]
    continue
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  puts $results [join [list $corner $side $name read [format %.4f [get_property $end slack]] $start] \t]
  incr read
}
close $endpoints
close $results
puts "stage timing: $read endpoints read in mode $mode"
