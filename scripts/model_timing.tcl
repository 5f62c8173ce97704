set view $::env(VIEW)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set top_netlist $::env(TOP_NETLIST)
set stem $out_dir/${mode}_$corner
set parts {u_part0 u_part1 u_part2 u_part3}

proc fail {message} {
  puts "model timing $::view $::mode $::corner FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] spef_stitch.tcl]

# CORNER
# Standard cells come from the flow platform's Liberty, which the layout flow writes the models
# with and sign-off times with. The kit's own copy gives input pins a range of capacitance, and
# read here it made the flat run up to 0.14 ns slower than the model on the register port.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "no corner $corner (slow, typ or fast)"
  }
}
set inputs [list $top_netlist]
if {$view eq "flat"} {
  lappend inputs $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $::env(TOP_SDC)
} elseif {$view eq "model"} {
  lappend inputs $::env(MODEL) $stem.ports.sdc
} else {
  fail "no view $view (flat or model)"
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path, or it is empty"
  }
}
set cell_library $cell_libraries/sg13g2_stdcell_$cell_corner.lib
if {![file readable $cell_library]} {
  fail "cannot read $cell_library"
}
read_liberty $cell_library

# FLAT
# Both levels' netlists with the hand-off SPEF of each. The port delays are taken against the
# clock edge at the block's pins, as a model can only take them, so the constraints are read
# before any clock is propagated.
if {$view eq "flat"} {
  foreach master {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
  } {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  read_verilog $::env(PART_NETLIST)
  read_verilog $top_netlist
  if {![link_design lira_acc]} {
    fail "lira_acc does not link"
  }
  set spef_warnings {}
  foreach part $parts {
    if {[llength [get_cells -quiet $part/*]] == 0} {
      fail "$part holds no cells, so the partition is not linked as its netlist"
    }
    if {[catch {read_spef_warnings -path $part $::env(PART_SPEF)} warnings]} {
      fail "$::env(PART_SPEF) for $part: $warnings"
    }
    lappend spef_warnings {*}$warnings
  }

  # A net that crosses a partition's edge has its wires in both SPEF files, each without the
  # other side's driver or loads, and the timer then leaves the whole net without wires. Such
  # nets are read from a copy of the top's SPEF in which each holds both sides.
  set stitched $stem.stitched.spef
  if {[catch {stitch_spef $::env(TOP_SPEF) $::env(PART_SPEF) $parts $stitched} stitch]} {
    fail $stitch
  }
  set joined [dict get $stitch pins]
  if {$joined == 0} {
    fail "no net of $::env(TOP_SPEF) reaches a partition pin"
  }
  puts "model timing: $joined partition pins joined to the top's nets in $stitched"
  puts "model timing: [dict get $stitch coupling] coupling ends renamed to their joined nets"
  if {[catch {read_spef_warnings $stitched} warnings]} {
    fail "$stitched: $warnings"
  }
  lappend spef_warnings {*}$warnings
  file delete $stitched

  # The reader drops the capacitance at any node that it cannot find, so every warning fails
  puts "model timing: [llength $spef_warnings] SPEF reader warnings"
  if {[llength $spef_warnings] > 0} {
    set report [open $stem.spef_warnings.txt w]
    foreach warning $spef_warnings {
      puts $report $warning
    }
    close $report
    fail "[llength $spef_warnings] SPEF reader warnings, the first: [lindex $spef_warnings 0]; see $stem.spef_warnings.txt"
  }
  # A driver with no load, such as a spare cell's open output, has no wires to read
  report_parasitic_annotation -report_unannotated > $stem.annotation.txt
  set report [open $stem.annotation.txt]
  set unannotated 0
  foreach name [regexp -all -line -inline {^\s+u_part\d+/\S+} [read $report]] {
    set pin [get_pins -quiet [string map {\\ {}} [string trim $name]]]
    if {$pin eq ""} {
      fail "cannot find the unannotated driver [string trim $name]"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr unannotated
    }
  }
  close $report
  if {$unannotated > 0} {
    fail "$unannotated pins inside the partitions are on nets without wires, see $stem.annotation.txt"
  }
  if {[catch {read_sdc $::env(TOP_SDC)} message]} {
    fail "$::env(TOP_SDC): $message"
  }
  set_propagated_clock [all_clocks]

  # The model run gets every constraint that names only ports and clocks. Those on registers
  # inside the block have no object there.
  write_sdc -no_timestamp $stem.flat.sdc
  set source [open $stem.flat.sdc]
  set target [open $stem.ports.sdc w]
  set command ""
  set kept 0
  foreach line [split [read $source] "\n"] {
    append command [string trimright $line "\\"] " "
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    set command [string trim $command]
    if {$command ne "" && ![string match "#*" $command] && ![string match "current_design *" $command]
        && ![regexp {get_cells|get_pins|get_nets|all_registers} $command]} {
      puts $target $command
      incr kept
    }
    set command ""
  }
  close $source
  close $target
  if {$kept == 0} {
    fail "no port constraint left in $stem.ports.sdc"
  }
}

# MODEL
# A context holds one instance of the model, with ports of the top's names and widths.
if {$view eq "model"} {
  read_liberty $::env(MODEL)
  set netlist [open $top_netlist]
  set declarations {}
  set ports {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend ports $name
    } elseif {[llength $ports] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $ports] == 0} {
    fail "no port declarations in $top_netlist"
  }
  set context [open $stem.context.v w]
  puts $context "module lira_acc_context ([join $ports {, }]);"
  puts $context [join $declarations "\n"]
  puts $context "  lira_acc u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $context "endmodule"
  close $context
  read_verilog $stem.context.v
  if {![link_design lira_acc_context]} {
    fail "the context of the model does not link"
  }
  if {[catch {read_sdc $stem.ports.sdc} message]} {
    fail "$stem.ports.sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # The model's arcs carry the block's derates already, so its instance takes none again
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
}

# PORT SLACK
# The worst setup and hold slack of the paths through each port; a port with no timed path
# gets a dash.
set ordered {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni {core_clk reg_clk}} {
    lappend ordered [list $name $port]
  }
}
set rows 0
set table [open $stem.$view.tsv w]
puts $table "port\tdirection\tsetup_ns\thold_ns"
foreach entry [lsort -dictionary -index 0 $ordered] {
  lassign $entry name port
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend values [expr {![string is double -strict $slack] || abs($slack) > 1e20 ? "-" : [format %.4f $slack]}]
  }
  puts $table [join [list $name [get_property $port direction] {*}$values] "\t"]
  incr rows
}
close $table
if {$rows == 0} {
  fail "no port was timed"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $stem.$view.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $stem.$view.hold.rpt
puts "model timing $view $mode $corner: $rows ports in $stem.$view.tsv"
