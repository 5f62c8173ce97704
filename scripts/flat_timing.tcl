set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set top_out $::env(TOP_OUT)
set part_out $::env(PART_OUT)
set sdc $::env(TOP_SDC)
set parts {u_part0 u_part1 u_part2 u_part3}
set report_dir [file join $::env(REPORT_DIR) $mode $corner]
file mkdir $report_dir

set insertion_limit 5.1
set skew_limit 0.8
set capture_skew_limit 0.1

proc fail {message} {
  puts "flat timing $::mode $::corner FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] spef_stitch.tcl]

# CORNER
# Standard cells come from the flow platform's Liberty, which the layout flow repairs with and
# sign-off times with. The kit's own copy is a later revision that gives input pins a range of
# capacitance, and read here it moved the worst setup slack by half a nanosecond.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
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
set top_netlist $top_out/layout/final.v
set part_netlist $part_out/layout/final.v
set top_spef $top_out/parasitics/$cell_corner.spef
set part_spef $part_out/parasitics/$cell_corner.spef
foreach path [list $top_netlist $part_netlist $top_spef $part_spef $sdc \
    $cell_libraries/sg13g2_stdcell_$cell_corner.lib] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# VIEWS AND NETLISTS
# The partition is linked as its netlist, so no Liberty view of it is read.
read_liberty $cell_libraries/sg13g2_stdcell_$cell_corner.lib
foreach master {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_verilog $part_netlist
read_verilog $top_netlist
if {![link_design lira_acc]} {
  fail "lira_acc does not link"
}
foreach part $parts {
  if {[get_cells -quiet $part] eq "" || [llength [get_cells -quiet $part/*]] == 0} {
    fail "the top has no $part, or it holds no cells"
  }
}

# PARASITICS
# Each level's SPEF holds only its own side of a net that crosses a partition's edge, and the
# timer then leaves the whole net without wires. The top's nets are read from a copy of its SPEF
# in which every net that reaches a partition pin also holds the partition's wires behind it.
# Every warning of the reader counts as a miss, since it drops the capacitance at a node that it
# cannot find.
set spef_warnings {}
foreach part $parts {
  if {[catch {read_spef_warnings -path $part $part_spef} warnings]} {
    fail "$part_spef for $part: $warnings"
  }
  lappend spef_warnings {*}$warnings
}
set stitched $report_dir/stitched.spef
if {[catch {stitch_spef $top_spef $part_spef $parts $stitched} stitch]} {
  fail $stitch
}
set joined [dict get $stitch pins]
if {$joined == 0} {
  fail "no net of $top_spef reaches a partition pin"
}
if {[catch {read_spef_warnings $stitched} warnings]} {
  fail "$stitched: $warnings"
}
lappend spef_warnings {*}$warnings

# CONSTRAINTS
# The SDC measures the mean clock arrival for its port budgets, which needs a built tree. Its port
# loads come after the first parasitics, so the top's are read again to take them in.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef_warnings $stitched} warnings]} {
  fail "$stitched: $warnings"
}
lappend spef_warnings {*}$warnings
file delete $stitched

# ANNOTATION
# Drivers without parasitics, and those whose parasitics reach only some of their loads. This
# report escapes the brackets in instance names and the net report does not, so both are
# compared without backslashes.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set missing {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq "" || [string match "  *" $line]} {
    continue
  }
  dict set missing [string map {\\ {}} $name] $section
  if {$section ne "none"} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot find the unannotated driver $name"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "no parasitics: $name"
    incr unannotated
  }
}
if {$section eq ""} {
  fail "no annotation report"
}

# PARTITION PINS
# Every partition pin must sit on a net whose driver the parasitics reach in full. An input pin
# is driven on the top's side of the pin and an output pin from the partition's net of the same
# name.
proc drivers {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![$pin is_hierarchical]} {
      lappend found [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    lappend found [get_full_name $port]
  }
  return $found
}
set partition_pins 0
set bare_pins 0
foreach part $parts {
  foreach pin [get_pins $part/*] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set found [drivers $net]
    if {[get_property $pin direction] eq "output"} {
      set inner [get_nets -quiet $name]
      if {$inner eq ""} {
        fail "no net inside $part at its pin $name"
      }
      set found [drivers $inner]
    }
    if {[llength $found] == 0} {
      fail "no driver on the net of partition pin $name"
    }
    incr partition_pins
    foreach driver $found {
      set driver [string map {\\ {}} $driver]
      if {[dict exists $missing $driver]} {
        puts "pin without wires: $name (driver $driver, [dict get $missing $driver])"
        incr bare_pins
        break
      }
    }
  }
}
if {$partition_pins == 0} {
  fail "no partition pin is on a net"
}

# SLACK
set results {}
set misses 0
proc result {item value limit ok} {
  global results misses
  lappend results [list $item $value $limit [expr {$ok ? "ok" : "MISS"}]]
  if {!$ok} {
    incr misses
  }
}
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {$worst > 1e20} {
    fail "no $label path is timed"
  }
  result "$label WNS (ns)" [format %.3f $worst] 0.000 [expr {$worst >= 0.0}]
  result "$label TNS (ns)" [format %.3f $total] 0.000 [expr {$total >= 0.0}]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 3 \
    > $report_dir/$label.rpt
}

# CLOCK ARRIVALS
# The latency of each register's active edge from the core_clk source. The tree holds buffers and
# clock gates, so a register that the rising edge clocks sees it first and the falling edge half a
# period later, whatever its own clock pin's sense.
set clock [lindex [get_clocks core_clk] 0]
lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
set latency {}
foreach {option edge} [list -rise_clock $rise_edge -fall_clock $fall_edge] {
  foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$edge == $rise_edge} {
      set time [expr {min($rise, $fall) - $edge}]
    } else {
      set time [expr {max($rise, $fall) - $edge}]
    }
    dict set latency [get_full_name $pin] $time
  }
}
if {[dict size $latency] == 0} {
  fail "no register is clocked by core_clk"
}

# INSERTION DELAY AND SKEW
set levels {}
dict for {name time} $latency {
  set level top
  foreach part $parts {
    if {[string match $part/* $name]} {
      set level $part
    }
  }
  dict lappend levels $level $time
}
set times [dict values $latency]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
result "core_clk insertion (ns)" [format %.3f $latest] $insertion_limit [expr {$latest <= $insertion_limit}]
result "core_clk skew (ns)" [format %.3f [expr {$latest - $earliest}]] $skew_limit \
  [expr {$latest - $earliest <= $skew_limit}]

# SRAM CAPTURE SKEW
# Capture flops are the registers whose D pin an SRAM output reaches through buffers alone.
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set capture_rows {}
set worst_capture 0.0
foreach cell [all_registers -cells] {
  if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  set sram [get_full_name $cell]
  set flops {}
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    set port [get_property $out lib_pin_name]
    if {![regexp {^([A-Z])_DOUT} $port -> side]} {
      continue
    }
    set sram_clock $sram/${side}_CLK
    set front [list $out]
    while {[llength $front]} {
      set driver [lindex $front 0]
      set front [lrange $front 1 end]
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        set lib_cell [get_lib_cells -quiet -of_objects $load_cell]
        if {$lib_cell eq ""} {
          continue
        }
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend front {*}[get_pins -of_objects $load_cell -filter "direction == output"]
        } elseif {[dict exists $register_cells [get_full_name $load_cell]]} {
          foreach flop_clock [get_pins -of_objects $load_cell -filter "is_clock"] {
            dict set flops [get_full_name $flop_clock] $sram_clock
          }
        }
      }
    }
  }
  if {[dict size $flops] == 0} {
    lappend capture_rows [list $sram 0 - MISS]
    incr misses
    continue
  }
  set worst 0.0
  dict for {flop_clock sram_clock} $flops {
    if {![dict exists $latency $flop_clock] || ![dict exists $latency $sram_clock]} {
      fail "no core_clk arrival at $flop_clock or $sram_clock"
    }
    set worst [expr {max($worst, abs([dict get $latency $flop_clock] - [dict get $latency $sram_clock]))}]
  }
  set worst_capture [expr {max($worst_capture, $worst)}]
  lappend capture_rows [list $sram [dict size $flops] [format %.3f $worst] \
    [expr {$worst <= $capture_skew_limit ? "ok" : "MISS"}]]
}
if {[llength $capture_rows] == 0} {
  fail "no SRAM is clocked by core_clk"
}
result "SRAM to capture skew (ns)" [format %.3f $worst_capture] $capture_skew_limit \
  [expr {$worst_capture <= $capture_skew_limit}]

# REPORT
puts "flat timing, mode $mode, corner $corner ($cell_corner cells, $sram_corner SRAMs)"
puts [format "%-28s %12s %8s  %s" item value limit result]
foreach row $results {
  puts [format "%-28s %12s %8s  %s" {*}$row]
}
puts ""
puts [format "%-10s %9s %9s %9s" level registers earliest latest]
dict for {level values} $levels {
  puts [format "%-10s %9d %9.3f %9.3f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts ""
puts [format "%-52s %6s %9s  %s" SRAM flops skew_ns result]
foreach row [lsort -index 0 $capture_rows] {
  puts [format "%-52s %6s %9s  %s" {*}$row]
}
puts ""
puts "partition pins joined to the top's nets: $joined"
puts "coupling ends renamed to their joined nets: [dict get $stitch coupling]"
puts "SPEF reader warnings: [llength $spef_warnings]"
foreach warning [lrange $spef_warnings 0 9] {
  puts "  $warning"
}
if {[llength $spef_warnings] > 0} {
  incr misses
}
puts "partition pins on nets without wires: $bare_pins of $partition_pins"
if {$bare_pins > 0} {
  incr misses
}
if {$unannotated > 0} {
  puts "drivers with loads and no parasitics: $unannotated"
  incr misses
}
if {$misses > 0} {
  puts "flat timing $mode $corner FAIL: $misses misses; paths in $report_dir"
  exit 1
}
puts "flat timing $mode $corner PASS"
