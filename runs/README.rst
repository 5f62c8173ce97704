Runs
====

Each run that decided something has a record beside this table. Slack at
synthesis is by ideal clocks and wire loads by fan-out, before any repair, so
it only ranks netlists. Area is that of the cells and macros, in um2.
Layout rows give the flow's own timing at the stage named, except those at
``sign-off slack`` and ``sign-off``, which give the sign-off command's slack
check or whole run on the routed layout. Overflow counts global-routing tracks over capacity, and the DRC count
is the router's. Rows at ``own timing`` give a timing session of our
own on sign-off's netlist and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 10 10 8 10 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - `first_synthesis`_, ``lira_part``, TAPS 8
     - synthesis
     - -0.86
     - -78.4
     - 
     - 
     - 
     - 876,588
   * - `first_synthesis`_, ``lira_part``, TAPS 7
     - synthesis
     - -0.68
     - -42.7
     - 
     - 
     - 
     - 839,889
   * - `first_synthesis`_, ``lira_acc``, TAPS 7
     - synthesis
     - -0.85
     - -101.2
     - 
     - 
     - 
     - 976,039
   * - `scan_placement`_, ``lira_part``, scan, repair alone
     - placement
     - -2.63
     - -1,177.8
     - 
     - 
     - 
     - 915,714
   * - `scan_placement`_, ``lira_part``, placed trees
     - placement
     - -0.33
     - -10.7
     - 
     - 
     - 
     - 915,901
   * - `partition_clock_tree`_, ``lira_part``
     - clock tree
     - -0.52
     - -121.8
     - 0.08
     - 
     - 
     - 983,732
   * - `partition_route`_, ``lira_part``, first route
     - sign-off slack
     - -0.480
     - -4.79
     - -0.233
     - 0
     - 0
     - 963,585
   * - `partition_route`_, ``lira_part``, margins and test controls
     - sign-off slack
     - -0.403
     - -4.08
     - 0.024
     - 0
     - 0
     - 966,481
   * - `partition_route`_, ``lira_part``, edges under 0.6 ns
     - sign-off slack
     - -0.103
     - -1.79
     - -0.007
     - 0
     - 0
     - 990,637
   * - `partition_signoff`_, ``lira_part``, first whole run
     - sign-off
     - -3.972
     - -355.2
     - -0.007
     - 0
     - 0
     - 990,637
   * - `partition_signoff`_, ``lira_part``, second whole run
     - sign-off
     - -0.805
     - -0.80
     - 0.092
     - 0
     - 0
     - 978,713
   * - `top_first_layout`_, ``lira_acc``
     - placement
     - -3.22
     - -901
     - 
     - 
     - 
     - 7,146,535
   * - `top_first_layout`_, ``lira_acc``
     - global route
     - -2.85
     - 
     - 0.10
     - 31,099
     - 
     - 7,128,351
   * - `top_first_layout`_, ``lira_acc``, second run
     - global route
     - -3.35
     - -205.3
     - 0.10
     - 59,347
     - 
     - 7,111,490
   * - `partition_signoff`_, ``lira_part``, scan inputs at one period
     - sign-off slack
     - -0.049
     - -0.10
     - 0.090
     - 
     - 0
     - 
   * - `partition_signoff`_, ``lira_part``, third whole run, seven taps
     - sign-off
     - 0.013
     - 0
     - 0.100
     - 0
     - 0
     - 996,146
   * - `top_route`_, ``lira_acc``, fenced
     - detailed route
     - -1.39
     - -1.39
     - 0.07
     - 0
     - 0
     - 7,103,089
   * - `top_signoff`_, ``lira_acc``, first whole run (layout of cca92cd)
     - sign-off
     - 0.479
     - 0
     - 0.048
     - 
     - 0
     - 7,117,485
   * - `top_signoff`_, ``lira_acc``, reset trees, diodes, mended fill
     - detailed route
     - 0.34
     - 0
     - 0.08
     - 0
     - 0
     - 7,116,331
   * - `clock_trunk_eco`_, ``lira_part``, trunk widened only
     - sign-off
     - 0.171
     - 0
     - 0.083
     - 
     - 18 (sign-off)
     - 997,189
   * - `clock_trunk_eco`_, ``lira_part``, widened and routed again
     - sign-off
     - 0.172
     - 0
     - 0.083
     - 0
     - 0
     - 997,189
   * - `clock_trunk_eco`_, ``lira_acc``, widened and routed again
     - detailed route
     - 0.13
     - 0
     - 0.10
     - 0
     - 0
     - 7,118,162
   * - `top_signoff`_, ``lira_acc``, second whole run (layout of 4381a69)
     - sign-off
     - 0.115
     - 0
     - 0.084
     - 
     - 0
     - 7,118,162
   * - `flat_timing_arcs`_, ``lira_part`` alone, kit's Liberty (as the flat run)
     - sign-off layout, own timing
     - -0.253
     - -5.89
     - -0.007
     - 
     - 
     - 997,189
   * - `flat_timing_arcs`_, ``lira_part`` alone, platform's Liberty (as sign-off)
     - sign-off layout, own timing
     - 0.172
     - 0
     - 0.083
     - 
     - 
     - 997,189
   * - `current_density`_, ``lira_acc``, Metal5 ties in the grid
     - detailed route
     - 0.35
     - 0
     - 0.05
     - 1
     - 0
     - 7,128,406
   * - `current_density`_, ``lira_acc``, Metal2 over the channel's rails, not kept
     - detailed route
     - 0.11
     - 0
     - 0.06
     - 7
     - 0
     - 7,118,319
   * - `clock_balance`_, ``lira_part``, both SRAM clock pins on the chain
     - detailed route
     - 0.09
     - 0
     - 0.10
     - 
     - 0
     - 
   * - `clock_balance`_, ``lira_part``, fitted chains
     - detailed route
     - 0.21
     - 0
     - 0.10
     - 
     - 0
     - 
   * - `clock_balance`_, ``lira_acc``, both SRAM clock pins on the chain
     - detailed route
     - 0.07
     - 0
     - 0.09
     - 
     - 0
     - 
   * - `clock_balance`_, ``lira_acc``, fitted chains
     - detailed route
     - 0.20
     - 0
     - 0.09
     - 
     - 0
     - 
   * - `reset_paths`_, ``lira_part``, reset trees with repeaters
     - sign-off slack
     - 0.151
     - 0
     - 0.089
     - 
     - 0
     - 996,908
   * - `reset_paths`_, ``lira_acc``, release registers among their loads
     - sign-off slack
     - 0.440
     - 0
     - 0.059
     - 
     - 0
     - 7,114,683
   * - `release_1_0`_, ``lira_part``, first release run (adda356)
     - sign-off
     - 0.120
     - 0
     - 0.097
     - 
     - 0
     - 999,530
   * - `release_1_0`_, ``lira_acc``, first release run (adda356)
     - sign-off
     - -0.013
     - -0.013
     - 0.098
     - 
     - 0
     - 7,123,942
   * - `release_1_0`_, ``lira_acc``, timing ECO on the routed top
     - ECO, detailed route
     - 0.05
     - 0
     - 0.08
     - 
     - 0
     - 7,124,202
   * - `release_1_0`_, ``lira_part``, release run (b2346a9)
     - sign-off
     - 0.120
     - 0
     - 0.097
     - 
     - 0
     - 999,530
   * - `release_1_0`_, ``lira_acc``, release run (b2346a9)
     - sign-off
     - 0.015
     - 0
     - 0.098
     - 
     - 0
     - 7,124,202
   * - `sram_capture_trees`_, ``lira_part``, capture trees (4163c3d)
     - detailed route
     - 0.31
     - 0
     - 0.10
     - 
     - 0
     - 985,093
   * - `sram_capture_trees`_, ``lira_part``, capture trees (4163c3d)
     - sign-off slack
     - 0.157
     - 0
     - 0.095
     - 
     - 0
     - 985,093
   * - `sram_capture_trees`_, ``lira_acc``, capture trees (4163c3d)
     - ECO, detailed route
     - 0.27
     - 0
     - 0.06
     - 
     - 0
     - 7,145,597
   * - `sram_capture_trees`_, ``lira_acc``, capture trees (4163c3d)
     - sign-off slack
     - 0.272
     - 0
     - 0.102
     - 
     - 0
     - 7,145,597
   * - `handoff_models`_, ``lira_acc``, models against flat, 0.007 ns optimistic at most (d49ec7e)
     - hand-off, own timing
     - 
     - 
     - 
     - 
     - 
     - 
   * - `handoff_checks`_, ``lira_acc``, extra DRC rules (b2346a9 layout)
     - sign-off drc
     - 
     - 
     - 
     - 
     - 4
     - 7,124,202
   * - `handoff_checks`_, ``lira_part``, extra DRC rules (b2346a9 layout)
     - sign-off drc
     - 
     - 
     - 
     - 
     - 0
     - 999,530
   * - `supply_taps`_, ``lira_acc``, TopMetal2 taps, first try (f7b1d2d)
     - sign-off drc
     - 
     - 
     - 
     - 
     - 1,680 (TopVia2)
     - 7,120,413
   * - `supply_taps`_, ``lira_acc``, whole sign-off, striped margins (46cbfc6)
     - sign-off
     - 0.186
     - 0
     - 0.107
     - 
     - 0
     - 7,130,607
   * - `handoff_checks`_, ``lira_acc``, extra DRC rules, striped margins (46cbfc6)
     - sign-off drc
     - 
     - 
     - 
     - 
     - 0
     - 7,130,607
   * - `supply_taps`_, ``lira_acc``, solid taps, ir only (c31e02d)
     - sign-off ir
     - 
     - 
     - 
     - 
     - 
     - 7,130,607
   * - `release_1_1`_, ``lira_part``, release run (c31e02d)
     - sign-off
     - 0.157
     - 0
     - 0.095
     - 
     - 0
     - 985,093
   * - `release_1_1`_, ``lira_acc``, release run (c31e02d)
     - sign-off
     - 0.186
     - 0
     - 0.107
     - 
     - 0
     - 7,130,607
   * - `release_1_2`_, ``lira_part``, release run (422e9ba)
     - sign-off
     - 0.157
     - 0
     - 0.095
     - 
     - 0
     - 985,093
   * - `release_1_2`_, ``lira_acc``, release run (422e9ba)
     - sign-off
     - 0.186
     - 0
     - 0.107
     - 
     - 0
     - 7,130,607
   * - `eco_saturation`_, ``lira_acc``, release 1.3 patches (c1115f7)
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release_1_3`_, ``lira_part``, first ECO, cones reused by name alone (development)
     - sign-off
     - -0.095
     - -0.143
     - 
     - 
     - 0
     - 
   * - `release_1_3`_, ``lira_part``, ECO with 0.4 ns more uncertainty at new capture pins (development)
     - sign-off slack
     - -0.010
     - -0.010
     - 0.080
     - 
     - 0
     - 
   * - `release_1_3`_, ``lira_part``, clean run of c248072, flat skew 1.445 ns
     - sign-off
     - 0.097
     - 0
     - 0.080
     - 
     - 0
     - 996,407
   * - `release_1_3`_, ``lira_part``, release run (cd845ec)
     - sign-off
     - 0.156
     - 0
     - 0.075
     - 
     - 0
     - 994,910
   * - `release_1_3`_, ``lira_acc``, release run (cd845ec)
     - sign-off
     - 0.185
     - 0
     - 0.107
     - 
     - 0
     - 7,132,330
   * - `flat_timing_coupling`_, flat, release 1.2 runs, coupling nodes renamed (a25f3a3)
     - sign-off layout, own timing
     - 0.157
     - 0
     - 0.095
     - 
     - 
     - 
   * - `flow_signoff_timing`_, ``lira_part``, LEF via resistance in the flow
     - sign-off slack
     - 0.336
     - 0
     - 0.113
     - 
     - 0
     - 986,564
   * - `flow_signoff_timing`_, ``lira_acc``, LEF via resistance in the flow
     - sign-off slack
     - 0.272
     - 0
     - 0.115
     - 
     - 0
     - 7,121,173
   * - `spare_cells`_, ``lira_part``, 40 spare islands
     - sign-off slack
     - 0.311
     - 0
     - 0.076
     - 
     - 0
     - 990,332
   * - `spare_cells`_, ``lira_acc``, 49 spare islands
     - sign-off slack
     - 0.272
     - 0
     - 0.117
     - 
     - 0
     - 7,154,865
   * - `release_1_4`_, ``lira_part``, release run (bc575b9)
     - sign-off
     - 0.218
     - 0
     - 0.097
     - 
     - 0
     - 1,014,302
   * - `release_1_4`_, ``lira_acc``, release run (bc575b9)
     - sign-off
     - 0.270
     - 0
     - 0.106
     - 
     - 0
     - 7,139,147
   * - `eco_drop_error`_, ``lira_acc``, release 1.5 patches (103d7d2)
     - synthesis
     - -0.770
     - -95.97
     - 
     - 
     - 
     - 964,217
   * - `power_split`_, ``lira_part`` and ``lira_acc``, releases 1.3 and 1.4
     - power split
     - 
     - 
     - 
     - 
     - 
     - 
   * - `eco_fill_check`_, ``lira_acc``, synthetic ECO of release 1.4 (b4a42bf)
     - fill and layers
     - 
     - 
     - 
     - 
     - 
     - 
   * - `eco_metal`_, ``lira_acc``, first metal ECO (3770976)
     - sign-off
     - 0.177
     - 0
     - 0.106
     - 
     - 0
     - 7,139,147
   * - `eco_metal`_, ``lira_acc``, write tapped nearest (d56e78d)
     - own timing
     - 0.239
     - 0
     - 0.097
     - 
     - 0
     - 7,139,147
   * - `release_1_5`_, ``lira_part``, release run (b2f2b44)
     - sign-off
     - 0.218
     - 0
     - 0.097
     - 
     - 0
     - 1,014,302
   * - `release_1_5`_, ``lira_acc``, release 1.4's top rebuilt (b2f2b44)
     - sign-off
     - 0.270
     - 0
     - 0.106
     - 
     - 0
     - 7,139,147
   * - `release_1_5`_, ``lira_acc``, metal ECO (d56e78d)
     - sign-off
     - 0.270
     - 0
     - 0.106
     - 
     - 0
     - 7,139,147
   * - `test_mode_signoff`_, ``lira_part``, scan_en timed in shift (a019d93)
     - sign-off
     - 0.218
     - 0
     - 0.097
     - 
     - 0
     - 1,014,302
   * - `test_mode_signoff`_, ``lira_acc``, bist resets verified (a019d93)
     - sign-off
     - 0.270
     - 0
     - 0.106
     - 
     - 0
     - 7,139,147
   * - `test_mode_signoff`_, ``lira_acc``, metal ECO (a019d93)
     - sign-off
     - 0.270
     - 0
     - 0.106
     - 
     - 0
     - 7,139,147
   * - `topmetal2_slots`_, ``lira_part`` (dadef9b)
     - sign-off
     - 0.218
     - 0
     - 0.097
     - 
     - 0
     - 1,014,302
   * - `topmetal2_slots`_, ``lira_acc``, release 1.4's top (dadef9b)
     - sign-off
     - 0.270
     - 0
     - 0.106
     - 
     - 0
     - 7,139,147
   * - `topmetal2_slots`_, ``lira_acc``, metal ECO with supply bridges (dadef9b)
     - sign-off
     - 0.270
     - 0
     - 0.106
     - 
     - 0
     - 7,139,147

.. _first_synthesis: first_synthesis.rst
.. _scan_placement: scan_placement.rst
.. _partition_clock_tree: partition_clock_tree.rst
.. _partition_route: partition_route.rst
.. _top_first_layout: top_first_layout.rst
.. _partition_signoff: partition_signoff.rst
.. _top_route: top_route.rst
.. _top_signoff: top_signoff.rst
.. _clock_trunk_eco: clock_trunk_eco.rst
.. _flat_timing_arcs: flat_timing_arcs.rst
.. _current_density: current_density.rst
.. _clock_balance: clock_balance.rst
.. _reset_paths: reset_paths.rst
.. _release_1_0: release_1_0.rst
.. _sram_capture_trees: sram_capture_trees.rst
.. _handoff_models: handoff_models.rst
.. _handoff_checks: handoff_checks.rst
.. _supply_taps: supply_taps.rst
.. _release_1_1: release_1_1.rst
.. _release_1_2: release_1_2.rst
.. _eco_saturation: eco_saturation.rst
.. _release_1_3: release_1_3.rst
.. _flow_signoff_timing: flow_signoff_timing.rst
.. _flat_timing_coupling: flat_timing_coupling.rst
.. _spare_cells: spare_cells.rst
.. _release_1_4: release_1_4.rst
.. _eco_drop_error: eco_drop_error.rst
.. _power_split: power_split.rst
.. _eco_fill_check: eco_fill_check.rst
.. _eco_metal: eco_metal.rst
.. _release_1_5: release_1_5.rst
.. _test_mode_signoff: test_mode_signoff.rst
.. _topmetal2_slots: topmetal2_slots.rst
