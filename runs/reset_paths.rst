Reset paths across the levels
=============================

The flat run on the whole sign-off runs of commit 4381a69 missed by 1.289 ns
in ``shift`` on the test-mode reset path::

   core_rst_n (in)                                          0.060
   u_test_ctrl.g_part_reset[3].u_bypass/X (sg13g2_mux2_1)   2.347
   u_part3/u_part_in.u_east_bypass/X (sg13g2_mux2_1)        3.439
   u_part3/load_slew10511 ... load_slew10542 (25 buffers)    7.010
   u_part3/u_mbist.g_accum[2].u_march.fail/RESET_B          7.512
   max_delay 6.45, recovery 0.227                           slack -1.289

The levels did not agree on this path. The top bounds every path from
``core_rst_n`` at 6.45 ns in every mode, while the partition gave its
``core_rst_n`` input 60% of the period, which is 24 ns in ``shift``, so the
partition's own sign-off passed the path with 10.25 ns to spare. Inside the
partition, the east bypass multiplexer stands beside the west pins and its
tree's root 2.4 mm away among the loads, and repair strung 25 weak buffers
along the wire between them.

The top's placed slow-corner WNS also moved with each new partition view
(-0.40 ns to +0.11 ns), on the recovery of the east strip's event stage
registers. Their test-mode reset ran from the ``core_rst_n`` pin through 25
repair buffers to the bypass multiplexer and then through 13 more to the
loads, since synthesis names the top's bypass multiplexers and the flow built
no tree for them.

Fix
---

- The reset budget is written in the specification (section "Clocks, resets
  and test") and stated in both constraint files. In ``shift`` the top's side,
  from its pin to a partition's ``core_rst_n``, takes 3.2 ns of the 6.45 ns,
  and the partition bounds its side with ``set_max_delay 3.25`` from
  ``core_rst_n`` and no hold check, as the top does. In ``func`` and ``bist``
  the port budget stands unchanged. No bound was widened.
- Placement runs repeaters (``sg13g2_buf_16``, at most 400 um apart, the
  first beside the driver) from a tree driver to its tree's root. They are
  held from repair like the tree.
- The top names its region release registers, and placement takes each one's
  bypass multiplexer as a tree driver. After the first global placement the
  register and its multiplexer move to the middle of the multiplexer's loads,
  so only the test-mode path from the ``core_rst_n`` pin crosses the die, and
  the layout's constraints time it.

Results
-------

Before is the layout of commit 4381a69, with its whole sign-off runs and the
flat run on them. After is the flow of commit 4612802
(``make finish-part views-part finish-top``) with ``signoff run --only
timing`` at both levels and ``make check-flat`` on those runs.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - Flat, ``shift``, slow, setup WNS (ns)
     - -1.289, reset path into ``u_part3``
     - +1.035, reset path into the event stages
   * - Flat, ``shift``, slow, reset path into a partition (ns)
     - -1.289
     - +1.779
   * - Partition sign-off, ``shift``, reset path (ns)
     - +10.253 (24 ns input delay)
     - +0.453 (against 3.25 ns)
   * - Top placed WNS (ns)
     - +0.111, reset recovery
     - +0.380, ``u_delay_buffer.rd_word[37]``
   * - Top placed, test-mode reset recovery (ns)
     - +0.111
     - +0.961
   * - Top sign-off, ``shift``, reset path (ns)
     - +0.383
     - +1.067
   * - Top sign-off, region release recovery, ``func`` (ns)
     - +1.187 (front end)
     - +0.986 (synchronizer to an east release register)
   * - Partition routed WNS / hold, flow (ns)
     - +0.11 / +0.10
     - +0.08 / +0.10
   * - Top routed WNS / hold, flow (ns)
     - +0.13 / +0.10
     - +0.44 / +0.08
   * - Partition sign-off setup / hold (ns)
     - +0.172 / +0.083
     - +0.151 / +0.089
   * - Top sign-off setup / hold (ns)
     - +0.115 / +0.084
     - +0.440 / +0.059
   * - Router violations, both levels
     - 0
     - 0

The worst placed path at the top is now a delay buffer read path. The
test-mode reset reaches the east strip's multiplexer at 4.75 ns and its loads
at 5.25 ns through a tree of three levels. Moving the release registers into
the east strip lengthened the synchronized reset's way to them, whose
recovery is the region figure in the table. Every path after a release
register is now local, and none of them is among the worst in the report.

A first run put the first repeater a whole segment from the multiplexer, and
repair again buffered that wire (0.59 ns in four buffers), leaving the
partition's reset path at +0.044 ns. The same run's partition clock tree came
out with 2.06 ns of skew, which the flat run read as 2.258 ns, so its layout
was not kept.

Not met or not run
------------------

- The flat run still fails on the misses that ``signoff/pending`` lists, none
  of them on a reset path, and these moved with the new layouts. Skew across
  the hierarchy is 1.097 ns (was 0.909), since the top's earliest register now
  sees the clock at 2.356 ns (was 2.540). SRAM clock to capture flops is
  0.560 ns slow and 0.251 ns fast (was 0.528 and 0.257). Setup in ``func`` and
  ``bist`` is -0.282 ns (was -0.253) and hold at the fast corner -0.024 ns (was
  -0.007), both inside the partitions' filter.
- The top's 3.2 ns share is held only by the flat run, where the path leaves
  the top's bypass for ``u_part3`` 1.748 ns after the pin. The top's own sign-off times the
  partition pin against the timing view, which the layout's constraints write
  with ``test_mode`` held low, so the view has no test-mode arc through the
  partition's bypasses.
- Only the timing group of sign-off ran on this layout, so the whole sign-off
  of either level was not run on it. On the same flow's layouts, equivalence
  of both final netlists with the RTL (``make equiv``), the scan shift through
  all 4 and 21 chains (``make scan-check``) and the floorplan check passed.

Later
-----

The first release run (commit adda356) missed recovery at the slow corner by
0.013 ns on the top's release from the core synchronizer to the east strip's
``region_rst_q[5]``, which the route stage had read at +0.12 ns. A timing ECO
on the routed top now sizes up the small repeaters on such paths, and the
release run (commit b2346a9) gives +0.399 ns for the top's worst recovery in
``func`` and +0.600 ns in ``shift``. See the record "Release 1.0 run".
