# FLOORPLAN
# Core sized for 62% utilization of the synthesized cells (scan flops at 63.5 um2) and the
# six SRAMs, with the width and height chosen so that the stacked top comes out near 1.6:1.
set die_area  {0.0 0.0 2887.20 510.30}
set core_area {7.68 7.56 2879.52 502.74}
set utilization_target 62.0
set utilization_basis core                      ;# cells and macros over the core
set utilization_limits {60.0 72.0}              ;# placed design, percent

# MACROS
# Two rows of three, centred with 20.16 um slots. The north row is flush with the core's top
# and keeps its pins on the south edge. The south row is mirrored, so that both pin edges face
# the logic band along the middle.
set macro_places {
  {*accum_p0_e*  R0  246.72 383.96}
  {*coef0*       R0 1051.68 438.38}
  {*accum_p1_e*  R0 1856.64 383.96}
  {*accum_p0_o*  MX  246.72   7.56}
  {*coef1*       MX 1051.68   7.56}
  {*accum_p1_o*  MX 1856.64   7.56}
}
set macro_halo {10.0 12.0}                      ;# keep-out in x and y
set macro_band {horizontal 255.15}              ;# every pin edge faces this line
set placement_blockages {}

# PINS
# Edge, ports, then the stretch of the edge in um. Partition pins stay within the logic band.
set pin_layers {Metal3 Metal2}                  ;# horizontal, vertical
set pin_groups {
  {left  {smp_* cfg_* core_rst_n test_mode scan_en mbist_en scan_in* scan_out* mbist_done mbist_fail} 145.0 365.0}
  {right {drn_*} 145.0 365.0}
}
set clock_pin {core_clk left 255.36 Metal3}

# POWER GRID
# TopMetal1 straps are the supply pins, and Metal1 rails reach them through narrow stacks.
# Metal5 straps cross the SRAMs' Metal4 supply pins.
set rail_width 0.44
set supply_strap {TopMetal1 6.0 30.0 9.0}       ;# layer, width, pitch, offset from the core
set rail_via_columns 3
set sram_strap {Metal5 2.0 8.0 2.0}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layers {TopMetal1}

# SCAN
# Chains by clock, each with the scan port bits it drives.
set scan_chains {{core_clk {0 1 2 3}}}

# PLACEMENT
set place_density 0.68

# The reset of each third of the partition leaves its release register through a kit
# multiplexer and reaches about 960 reset pins. Left to repair, each net became a string of
# some 37 buffers, and its recovery path missed by 0.03 ns after routing; the partition's
# timing view then asked for a 6.488 ns period at the top.
set tree_drivers {u_part_in.u_west_bypass u_part_in.u_middle_bypass u_part_in.u_east_bypass}

# SPARE CELLS
# Islands of one cell of each kind for a metal-only fix, on a grid over every row and denser
# over the accumulation and drain logic. The flop is the scan twin of the design's registers.
set spare_kinds {
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1
  sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_sdfrbpq_1
}
set spare_pitch {160.0 170.0}                   ;# x y, one line along the logic band
set spare_dense {u_accum.* u_drain_port.*}
set spare_dense_pitch {120.0 120.0}
set spare_dense_cells 20                        ;# cells of the named logic in a bin
set spare_clearance 20.0                        ;# beyond macros and placement blockages
set spare_distance_limit 200.0                  ;# Manhattan, row position to a whole island
set spare_sample_step 10.0
set spare_islands_planned 36                     ;# at least; dense bins and gaps vary with placement

# CLOCK TREE
# A root buffer beside the clock pin drives seven taps along the central band, 402.48 um apart,
# and each tap takes the clock pins nearest to it. Taps 1, 3 and 5 lie on the x of the SRAM
# columns' clock pins. Each SRAM and its capture flops then hang on one buffer beside the SRAM
# below the nearest tap, so that reconvergence credit takes all but the last 0.8 ns of the
# clock path off their read path, which has only about 0.4 ns to spare. The tree builder grows
# the rest below the taps.
# Each entry is a name, a cell, the driver (the clock port or another entry), a place in um
# and the loads it takes (cells, blocks or none).
set clock_trunk {
  {root  sg13g2_buf_16 core_clk   14.00 255.36 none}
  {tap_0 sg13g2_buf_16 root      230.77 255.36 cells}
  {tap_1 sg13g2_buf_16 root      633.25 255.36 cells}
  {tap_2 sg13g2_buf_16 root     1035.73 255.36 cells}
  {tap_3 sg13g2_buf_16 root     1438.21 255.36 cells}
  {tap_4 sg13g2_buf_16 root     1840.69 255.36 cells}
  {tap_5 sg13g2_buf_16 root     2243.17 255.36 cells}
  {tap_6 sg13g2_buf_16 root     2645.65 255.36 cells}
}
set trunk_layers {Metal3 Metal5}                ;# double width and spacing
set clock_skew 0.25                             ;# of the 0.3 ns inside a partition
set sram_hold_margin 0.0                        ;# more hold slack into the SRAMs at the tree

# FINISH
set metal_fill ""                               ;# density is judged at the top
