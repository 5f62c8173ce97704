# FLOORPLAN
# West column 844.32 um, the four partitions stacked at one x with 56.70 um channels, east
# strip 270.48 um, margins of 139.86 um for the supply buses. No rows in the margins.
set die_area  {0.0 0.0 4002.00 2491.02}
set core_area {7.68 139.86 3994.08 2351.16}
set utilization_basis rows                      ;# cells over the rows
set utilization_limits {30.0 70.0}              ;# placed design, percent

# MACROS
# Partitions north to south. The delay SRAMs stand upright in two columns with their pins
# facing the band between them, one pair at each end of the column.
set macro_places {
  {u_part0           R0    844.32 1840.86}
  {u_part1           R0    844.32 1273.86}
  {u_part2           R0    844.32  706.86}
  {u_part3           R0    844.32  139.86}
  {*g_sram?0?.*      R90     7.68 1648.33}
  {*g_sram?1?.*      R270  292.80 1648.33}
  {*g_sram?2?.*      R90     7.68  139.86}
  {*g_sram?3?.*      R270  292.80  139.86}
}
set macro_halo {12.0 3.78}                      ;# keep-out in x and y
set macro_band {vertical 218.72}                ;# every SRAM pin edge faces this line

# The channels next to the middle one carry only power, so nothing is placed there and they
# have no rows. The middle one is kept for the clock branch's repeaters, so placement only
# avoids it.
set placement_blockages {
  {844.32 1784.16 3731.52 1840.86 hard}
  {844.32 1217.16 3731.52 1273.86 soft}
  {844.32  650.16 3731.52  706.86 hard}
}

# PINS
set pin_layers {Metal3 {Metal2 Metal4}}         ;# horizontal, vertical
set pin_groups {
  {left   {adc_* core_rst_n} 1056.0 1436.0}
  {top    {reg_* test_mode scan_en mbist_en scan_in* scan_out* mbist_done mbist_fail} 20.0 824.0}
  {top    {evt_in*} 3754.0 3984.0}
  {bottom {evt_out*} 3754.0 3984.0}
  {right  {sum_*} 1106.0 1386.0}
}
set clock_pin {core_clk left 1245.72 Metal3}    ;# level with the middle channel

# POWER GRID
# TopMetal1 straps over the column and the strip, and TopMetal2 straps over every TopMetal1
# strap of the same net, partitions included, at the partitions' pitch. Rotated SRAMs have
# their Metal4 supply pins across the TopMetal1 straps.
set rail_width 0.44
set supply_strap {TopMetal1 6.0 30.0 -}         ;# offset taken from the partitions' pins
set rail_via_columns 3
set sram_strap {}
set top_strap {TopMetal2 8.0}
set lateral_tie {Metal5 2.0 15.12 1.89}         ;# layer, width, pitch, offset: every fourth row

# Each margin holds one net on TopMetal2 along the die's edge and the other on TopMetal1
# nearer the core, so no strap crosses a bus of the other net on its own layer. Straps of the
# outer net run on to their bus; straps of the inner net end on theirs.
set margin_buses {
  {north VDD VSS}
  {south VSS VDD}
}
# The inner bus is the wider one, since TopMetal1 has 1.45 times the sheet resistance of
# TopMetal2. The outer bus takes the rest of the margin.
set inner_bus {5.0 55.0}                        ;# gap from the core, width
set outer_bus_gap 7.0

# Three taps north and two south for each net, all on TopMetal2. They sit west of an even
# spacing, because the west column draws the most current for its width. The outer bus is cut
# under each tap of the inner net, clear of it on both sides, and bridged on TopMetal1 with
# TopVia2 arrays on each end.
set tap_width 60.0
set tap_clearance 5.0
set bridge_overlap 20.0

# Buses, bridges and stubs are split into stripes of at most 28 um with 3 um between them, so
# that no top metal shape is wide enough to need slits.
set wide_metal {28.0 3.0}
set taps {
  {north VDD {470.0 1790.0 3110.0}}
  {north VSS {550.0 1870.0 3190.0}}
  {south VSS {700.0 2620.0}}
  {south VDD {780.0 2700.0}}
}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal2
set supply_pin_layers {TopMetal1 TopMetal2}

# The west column runs wide buses north and south past macros that block Metal1 to Metal4,
# so Metal2 keeps more of its tracks for global routing than in the partition.
set route_adjustments {Metal2 0.5 Metal3 0.5 Metal4-TopMetal2 0.1}

# The density rules are judged on the whole die, so decap cells take the free sites of the
# rows ahead of plain fill for their Activ and GatPoly.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# ANTENNAS
# Each partition input gets a diode beside it at the top (see the routing stage).
set block_input_diodes 1

# TIMING ECO
# The reset release from the core synchronizer to the east strip's region register crosses
# the die through about 40 repeaters, and sign-off read it 0.13 ns later than the route stage
# did (commit adda356). The ECO sizes up the small buffers on recovery paths under 0.3 ns.
set eco_setup_margin 0.3
set eco_small_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set eco_buffer sg13g2_buf_8

# SCAN
# Chains by clock, each with the scan port bits it drives.
set scan_chains {{core_clk {16 17 18 19}} {reg_clk {20}}}

# Bands stacked in y run from the west column out to the east strip and back, so every chain
# starts and ends beside its ports. Stacked in x, one band takes the east strip and its chain
# would end 3 mm from its port, where one core_clk period cannot reach.
set scan_stacking {0}

# PLACEMENT
set place_density 0.62

# Setup repair moved the first flop of the reg_clk reset synchronizer onto the reg_rst_n pin
# itself, past the pin's buffer, to shorten the reset bypass. The inputs' nets are held.
set hold_input_nets 1

# Every tied pin gets a tie cell of its own beside it. With one tie cell for the whole top,
# its buffered net ran through the middle channel to reset pins all over the west column.
set tie_separation 1.0

# The east strip holds the drain, the sum stream, the event stages and the partitions' drain
# port and receiver registers, with the release registers of their resets. The west column
# holds the rest. Only a few control wires cross between them.
set fence_regions {
  {west {7.68 139.86 832.32 2351.16}}
  {east {3743.52 139.86 3994.08 2351.16}}
}
set fence_members {
  {east {u_drain_ctrl.* u_sum_out.* u_evt_pipe.* part_drn_req* part_drn_addr* drn_rvalid_in* drn_rdata_in*
         {u_test_ctrl.region_rst_q\[[345]\]*}}}
}
set fence_default west

# Each region's reset leaves its release register through a bypass multiplexer that synthesis
# names, and reaches up to 1,500 reset pins. Left to repair, the east strip's nets became strings
# of a dozen buffers, and their recovery slack moved by half a nanosecond with each partition view.
set tree_release_registers {u_test_ctrl.region_rst_q*}

# SPARE CELLS
# Islands of one cell of each kind for a metal-only fix, on a grid over the west column and the
# east strip and denser over the settings and status logic. The flop is the scan twin of the
# design's registers.
set spare_kinds {
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1
}
set spare_pitch {250.0 250.0}                   ;# x y
set spare_dense {u_settings.*}
set spare_dense_pitch {150.0 150.0}
set spare_dense_cells 40                        ;# cells of the named logic in a bin
set spare_clearance 20.0                        ;# beyond macros and placement blockages
set spare_distance_limit 250.0                  ;# Manhattan, row position to a whole island
set spare_sample_step 10.0
set spare_islands_planned 45                     ;# at least; dense bins and gaps vary with placement

# CLOCK TREE
# A root buffer beside the clock pin feeds a spine buffer on the west column's east side, at
# the middle channel's height. The spine drives a north and a south buffer, each midway
# between the clock pins of two partitions, so all four partition pins are equally far from
# the root. The spine also feeds four taps across the west column and a branch that runs east
# along the middle channel with a repeater every 600 um to three taps in the east strip.
# Each entry is a name, a cell, the driver, a place in um and the loads it takes.
set clock_trunk {
  {root     sg13g2_buf_16 core_clk   14.00 1245.72 none}
  {spine    sg13g2_buf_16 root      824.00 1245.72 none}
  {north    sg13g2_buf_16 spine     824.00 1812.72 blocks}
  {south    sg13g2_buf_16 spine     824.00  678.72 blocks}
  {west_0   sg13g2_buf_16 spine     400.00 2075.00 cells}
  {west_1   sg13g2_buf_16 spine     400.00 1520.00 cells}
  {west_2   sg13g2_buf_16 spine     400.00  970.00 cells}
  {west_3   sg13g2_buf_16 spine     400.00  415.00 cells}
  {branch_0 sg13g2_buf_16 spine    1424.00 1245.72 none}
  {branch_1 sg13g2_buf_16 branch_0 2024.00 1245.72 none}
  {branch_2 sg13g2_buf_16 branch_1 2624.00 1245.72 none}
  {branch_3 sg13g2_buf_16 branch_2 3224.00 1245.72 none}
  {east_0   sg13g2_buf_16 branch_3 3869.00 1890.00 cells}
  {east_1   sg13g2_buf_16 branch_3 3869.00 1245.72 cells}
  {east_2   sg13g2_buf_16 branch_3 3869.00  600.00 cells}
}
set trunk_layers {Metal3 Metal5}                ;# double width and spacing
set clock_skew 0.25

# Sign-off reads hold from the west column's registers into the delay SRAMs' inputs up to
# 0.04 ns below the flow, and routing takes about 0.02 ns more, so the clock tree stage keeps
# this much more hold slack in hand there.
set sram_hold_margin 0.07

# FINISH
# The top's Activ and metal fill goes into the GDS in a step of its own, after this stage.
set metal_fill ""
