# Sign-off names the mode. Synthesis and layout read this file without one and get the
# functional clocks with scan_en left free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 40.0
  set reg_period 40.0
} else {
  set core_period 6.45
  set reg_period 50.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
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
    # Scan shift bypasses the reset synchronizers; scan_en and mbist_en are timed at 40 ns
    set_case_analysis 1 [get_ports test_mode]
  }
  bist {
    # Memory BIST runs March C- at speed with scan and the reset bypass off
    set_case_analysis 1 [get_ports mbist_en]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  flow {
    # Layout holds memory BIST off, which sign-off times in its own mode. test_mode and scan_en
    # stay free, so that the reset bypass's paths from the reset pins are repaired against
    # their bound, which sign-off holds in the shift mode too, and shift paths get hold repair
    set_case_analysis 0 [get_ports mbist_en]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {sum_data[*] sum_valid sum_last}]

# PORT BUDGETS
# Scan shift times every functional port at the test ports' share of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]
set core_test [expr {0.4 * $core_period}]
set reg_test [expr {0.4 * $reg_period}]
if {$mode eq "shift"} {
  set adc_budget $core_test
  set sum_budget $core_test
  set evt_budget $core_test
  set reg_budget $reg_test
} else {
  set adc_budget 2.6
  set sum_budget 3.2
  set evt_budget 3.4
  set reg_budget 20.0
}

# converter samples, west
set adc_ports [get_ports {adc_data[*] adc_push}]
set_input_delay {*}$core -max $adc_budget $adc_ports
set_input_delay {*}$core -min 0.0 $adc_ports

# sum stream, east
set sum_outputs [get_ports {sum_data[*] sum_valid sum_last}]
set_input_delay {*}$core -max $sum_budget [get_ports sum_ready]
set_input_delay {*}$core -min 0.0 [get_ports sum_ready]
set_output_delay {*}$core -max $sum_budget $sum_outputs
set_output_delay {*}$core -min 0.0 $sum_outputs

# event bus, north to south
set_input_delay {*}$core -max $evt_budget [get_ports {evt_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {evt_in[*]}]
set_output_delay {*}$core -max $evt_budget [get_ports {evt_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {evt_out[*]}]

# register port, north
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max $reg_budget $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max $reg_budget $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

# test ports, north
# Scan bit 20 is the chain of the reg_clk registers; bits 0 to 19 shift with core_clk.
# The budgets stand where a pin is free: test_mode nowhere, scan_en and mbist_en in shift
# only, the scan data and BIST result pins in every mode.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set test_inputs [get_ports [concat {test_mode scan_en mbist_en} $core_scan_in]]
set test_outputs [get_ports [concat {mbist_done mbist_fail} $core_scan_out]]
set_input_delay {*}$core -max $core_test $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $core_test $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
set_input_delay {*}$reg -max $reg_test [get_ports {scan_in[20]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$reg -max $reg_test [get_ports {scan_out[20]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[20]}]

# RESETS
# Both resets assert asynchronously and are released through reset synchronizers, which
# test_mode bypasses. Bound them to one core_clk period without a hold check. In shift
# core_rst_n also reaches the partitions' reset pins through both levels' bypasses. Of the
# 6.45 ns, the path from the pin to a partition's core_rst_n takes 3.2 ns, and the
# partition's own constraints bound its side at 3.25 ns.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Assertion is asynchronous, so there is no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# reg_clk and core_clk are asynchronous. The register bridge passes its handshake through
# two-flop synchronizers and holds request and read data stable under it, so each crossing
# is bounded to one core_clk period for the skew between its bits. The bounds start at the
# registers of each clock, since scan_en, an input on core_clk, also reaches the scan enables
# of the reg_clk flops and is timed there as a scan input.
set core_registers [all_registers -clock core_clk]
set reg_registers [all_registers -clock reg_clk]
set_max_delay 6.45 -ignore_clock_latency -from $reg_registers -to [get_clocks core_clk]
# The synchronizers take any arrival, so the crossing has no hold relation
set_false_path -hold -from $reg_registers -to [get_clocks core_clk]
# Acknowledge, read data and status towards the register port, bounded like the request
set_max_delay 6.45 -ignore_clock_latency -from $core_registers -to [get_clocks reg_clk]
# The synchronizers take any arrival, so the crossing has no hold relation
set_false_path -hold -from $core_registers -to [get_clocks reg_clk]

# TEST CONTROLS IN LAYOUT
# Layout leaves scan_en and test_mode free at the functional period. Both change only around
# shift, which runs at 40 ns, so they get six core_clk periods of setup with hold kept at the
# launch edge. Sign-off holds test_mode constant in every mode and times scan_en in the shift
# mode at 40 ns. Scan data inputs and outputs keep one period, since the scan flops' data
# checks stand in every mode.
if {$mode eq "flow"} {
  set_multicycle_path -setup 6 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 5 -end -from [get_ports {scan_en test_mode}]
}
