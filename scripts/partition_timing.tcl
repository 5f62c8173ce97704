set part_out $::env(PART_OUT)
set corner $::env(CORNER)
set library $::env(LIBRARY)
set report_dir $::env(REPORT_DIR)
set tag ${library}_$corner
file mkdir $report_dir

proc fail {message} {
  puts "partition timing $::tag FAIL: $message"
  exit 1
}

# CORNER
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "no corner $corner (slow or fast)"
  }
}

# STANDARD CELLS
# kit is the kit's own Liberty, which gives every input pin a capacitance range, and platform
# the layout flow's copy, which gives one value. kit_single is the kit's with the ranges taken
# out, so that the timer falls back on each pin's single capacitance.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
switch $library {
  kit {
    set cells $kit_cells
  }
  platform {
    set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
  }
  kit_single {
    set cells $report_dir/sg13g2_stdcell_${cell_corner}_single.lib
    set in [open $kit_cells]
    set out [open $cells w]
    set dropped 0
    set wide 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*(rise|fall)_capacitance_range\s*\(\s*([^,\s]+)\s*,\s*([^)\s]+)} $line -> edge low high]} {
        incr dropped
        if {$low != $high} {
          incr wide
        }
        continue
      }
      puts $out $line
    }
    close $in
    close $out
    if {$wide == 0} {
      fail "$kit_cells holds no capacitance range wider than one value"
    }
    puts "capacitance ranges dropped: $dropped, $wide of them wider than one value"
  }
  default {
    fail "no library $library (kit, platform or kit_single)"
  }
}

# LIBRARIES AND NETLIST
foreach path [list $cells $part_out/layout/final.v $part_out/parasitics/$cell_corner.spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
puts "standard cells: $cells"
read_liberty $cells
foreach master {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_verilog $part_out/layout/final.v
if {![link_design lira_part]} {
  fail "lira_part does not link"
}

# PARASITICS AND CONSTRAINTS
# As in the flat run, the SDC measures the mean clock arrival on a built tree, and the
# parasitics are read again after its port loads.
set spef $part_out/parasitics/$cell_corner.spef
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/lira_part.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# SLACK
set fields {slew cap input_pins fanout}
puts [format "partition timing %s setup WNS %.4f hold WNS %.4f" $tag \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields $fields \
  -digits 4 > $report_dir/$tag.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields $fields \
  -digits 4 > $report_dir/$tag.hold.rpt

# CHOSEN PATHS
foreach {variable side label} {SETUP_PATH max setup_path HOLD_PATH min hold_path} {
  if {[info exists ::env($variable)]} {
    lassign $::env($variable) from to
    report_checks -path_delay $side -from [get_pins $from] -to [get_pins $to] \
      -format full_clock_expanded -fields $fields -digits 4 > $report_dir/$tag.$label.rpt
  }
}

# ENDPOINT SLACKS
set out [open $report_dir/$tag.endpoints.tsv w]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [join [list $side [get_full_name [get_property $path_end endpoint]] \
      [format %.4f [get_property $path_end slack]]] \t]
  }
}
close $out
