# Sign-off names the mode. Synthesis and layout read this file without one and get the
# functional clock with scan_en left free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 6.45
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# test_mode is static, so every mode holds it constant. scan_en selects the scan inputs and
# enables every clock gate in test; the tester changes it between the last shift edge and the
# capture edge, so the shift mode leaves it free and sign-off times it there at 40 ns. A pin
# held constant in a mode has no budget in that mode.
switch $mode {
  func {
    # Functional mode holds scan, reset bypass and memory BIST off
    set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]
  }
  shift {
    # Scan shift turns the reset bypass on; scan_en and mbist_en are timed at 40 ns
    set_case_analysis 1 [get_ports test_mode]
  }
  bist {
    # Memory BIST runs March C- at speed with scan and the reset bypass off
    set_case_analysis 1 [get_ports mbist_en]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  flow {
    # Layout holds the static test controls off, which sign-off times in
    # their own modes, and leaves scan_en free so that shift paths get hold repair
    set_case_analysis 0 [get_ports {test_mode mbist_en}]
  }
}

# DRIVERS AND LOADS
# Timing views leave the clock driver out, because the abstract would count it into every arc.
if {![info exists ::env(LIRA_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port is registered at both levels. The top's side of a path (its port register,
# up to 0.6 mm of repeated wire and 0.3 ns of clock skew between the levels) takes 60% of
# the period, 3.9 ns of 6.45. The partition keeps 2.35 ns after 0.2 ns of uncertainty for
# its pin buffer and the register next to the pin. Test ports come straight from the top's
# pins at 40% of the period and cross the top in the same 20%.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set budget [expr {$mode eq "shift" ? 0.6 * $core_period : 3.9}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {$mode ne "shift" || [get_full_name $port] ne "core_rst_n"} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0.0 $outputs

# RESET
# In func and bist core_rst_n comes from the top's release register beside the pin and takes
# the port budget above. In shift both levels' bypasses pass the top's core_rst_n pin straight
# to the reset pins, and the top bounds that path at 6.45 ns. The top's side, from its pin to
# this pin, takes 3.2 ns of it, so this level bounds its side to the reset pins at 3.25 ns.
if {$mode eq "shift"} {
  set_max_delay 3.25 -ignore_clock_latency -from [get_ports core_rst_n]
  # Assertion is asynchronous, so there is no hold relation to any clock
  set_false_path -hold -from [get_ports core_rst_n]
}

# SCAN ENABLE IN LAYOUT
# Layout leaves scan_en free at the functional period, so that shift paths get hold repair.
# scan_en changes only around shift, which runs at 40 ns, so it gets six core_clk periods of
# setup with hold kept at the launch edge. Sign-off times it at 40 ns in the shift mode and
# holds it at 0 in func and bist.
# Scan inputs and outputs keep one period. A scan input meets a scan flop's SCD pin, whose
# setup check sign-off makes in every mode, and the last flop of a chain is functional.
if {$mode eq "flow"} {
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]
}
