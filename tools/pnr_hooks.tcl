# Steps of the place-and-route tool that plain OpenROAD lacks, under the names that the layout
# scripts call. Another tool needs only its own version of this file.

# Setup and hold by tables, as sign-off reads them
proc aim_timing_at_signoff {} {
  set_signoff_aim -plain
}

# Clock trunk layers
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Repair on extracted wires after detailed routing
proc repair_routed_design {args} {
  repair_routed_timing {*}$args
}

# Extracted wires for the timer
proc extract_routed_parasitics {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Opens and loose ends after routing
proc check_routed_wiring {} {
  check_wiring
}
