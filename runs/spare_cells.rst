Spare cells
===========

Both levels now carry islands of spare cells for a metal-only fix, placed by
``flow/spares.tcl`` from ``flow/place.tcl`` as the plan's "Spare cells"
describes. We built both levels to GDS with ``make finish-part views-part
finish-top`` on the synthesized netlists of commit 8e2b52e's RTL, ran the
project's own checks on the result and sign-off subsets on the finished
layouts. Release 1.2's build (commit 422e9ba, the same flow and RTL without
spares) is the comparison.

First run
---------

The first layout with islands passed the floorplan check, but sign-off's
structure check on the partition found the spare flops' clock pins open::

    FAIL  structure    5 of 6 items passed, 21 s
            fail undriven: 40 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_sdfrbpq_1_0.CLK, ...

The script connected only pins of signal type, and a clock pin is of type
clock. With the pins open the tree builder never saw the flops. We fixed the
script, so every spare flop is now a leaf of the clock tree, and added a miss
to the floorplan check for an open spare clock pin, which reported all 40 on
that layout. We also took ``sg13g2_buf_2`` as the spare buffer, which can
drive a long net. The same first run gave the top a sign-off recovery miss of
-0.070 ns from ``u_test_ctrl.u_core_reset.release_q`` to
``u_test_ctrl.region_rst_q[5]``, the path across the die that release 1.2
signed off at +0.186 ns. Its clock arrived 0.21 ns later at the launch flop
and the repeated wire ran 0.2 ns longer. The second run below passes it, with
no change aimed at it, so this path's margin depends on placement and stays a
weakness.

Second run
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lira_part``
     - ``lira_acc``
   * - Islands (grid, dense, gaps)
     - 40 (20, 10, 10)
     - 49 (22, 8, 19)
   * - Spare cells, and tie cells
     - 400 and 160
     - 490 and 196
   * - Share of the synthesized cells
     - 1.52% of 26,389
     - 1.48% of 33,154
   * - Share of the placed cells
     - 1.24% of 32,370
     - 1.01% of 48,500
   * - Farthest row position from a whole island
     - 197.7 um (limit 200)
     - 247.2 um (limit 250)

``make check-floorplan`` printed::

    spares: 400 cells in 40 islands, 40 of them whole, 1.24% of 32370 cells
    spares: 197.7 um at most from a row position to a whole island, limit 200.0 um
    floorplan check of lira_part: passed
    spares: 490 cells in 49 islands, 49 of them whole, 1.01% of 48500 cells
    spares: 247.2 um at most from a row position to a whole island, limit 250.0 um
    floorplan check of lira_acc: passed

and its negative run, which takes the partition's nine islands between
x = 1,000 and 1,700 um out of the placed DEF::

    negative floorplan-spares: failed as expected (MISS: 31 spare cells of kind sg13g2_sdfrbpq_1, the plan gives 40; MISS: row position 1246.60 88.83 is 527.3 um from the nearest whole spare island, over the limit of 200.0 um)

Timing and utilization against release 1.2's build, flow figures from each
stage's summary and sign-off figures from the slack check:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``lira_part`` without
     - ``lira_part`` with
     - ``lira_acc`` without
     - ``lira_acc`` with
   * - Placed WNS (ns)
     - +0.43
     - +0.48
     - +0.38
     - +0.30
   * - Clock tree WNS, hold (ns)
     - +0.35, +0.10
     - +0.36, +0.10
     - -0.78, +0.10
     - -0.01, +0.10
   * - Routed WNS, hold (ns)
     - +0.31, +0.10
     - +0.36, +0.11
     - +0.27, +0.09 (timing ECO)
     - +0.28, +0.08 (timing ECO)
   * - Sign-off setup, slow corner (ns)
     - +0.157
     - +0.311
     - +0.274
     - +0.285
   * - Sign-off recovery, slow corner (ns)
     - +0.457
     - +0.759
     - +0.186
     - +0.272 (shift)
   * - Sign-off hold, fast corner (ns)
     - +0.095
     - +0.076
     - +0.107
     - +0.117
   * - Static IR drop, VDD / VSS
     - 0.107% / 0.108%
     - 0.126% / 0.119%
     - 0.554% / 0.833%
     - 0.480% / 0.764% (estimate, see below)
   * - Power at the workload (mW)
     - 104.6
     - 104.3
     - 545.9
     - 131.0 (estimate, see below)
   * - Utilization planned, placed, final
     - 62.0%, 66.1%, 69.3%
     - 62.0%, 66.6%, 69.6%
     - rows: 40.6%, 42.4%
     - rows: 41.4%, 43.2%

The partition's worst setup path moved from the sum adder (+0.157 ns) to the
input port ``smp_data[23]`` (+0.311 ns), and its worst hold is again a scan
hop into a filter lane, 0.019 ns lower. The top ends with about 2,000 more
placed cells than release 1.2, of which 686 are spares and their ties.

Checks run
----------

On the second run's layouts, each passed:

- ``make check-floorplan check-route scan-check check-util``: 0 router
  violations at both levels, 4 chains in the partition and 21 at the top.
- ``make equiv`` with both final netlists, as CI runs it: both proved
  equivalent.
- ``make check-four-state`` with both final netlists: RTL and netlists of
  both levels pass.
- ``make check-negative NEGATIVE_CHECKS=floorplan``: both floorplan runs fail
  as expected.
- ``signoff run -j 4 signoff/lira_part.toml --only
  structure,equiv,rtl,gatesim,lvs,power,ir,slack,electrical,placement,routing,parasitics,clocks,antenna
  --out build/so-part-spares``: 14 checks passed, SIGNOFF PARTIAL.
- ``signoff run -j 4 signoff/lira_acc.toml --only
  slack,electrical,structure,equiv,clocks,placement,parasitics,power,lvs,gatesim,rtl,ir
  --out build/so-top-spares``: 11 checks passed, and lvs ended in ERROR on one
  item. Its comparison of the top passed (171,137 instances, 53,294 nets, 586
  ports, 0 opens, 0 shorts), and the error is ``inside/lira_part: nothing shows
  that this macro is clean``, because the partition has no whole sign-off run
  recorded on this GDS. In the same subset the top's power and IR took the
  partition's power from its Liberty alone, as sign-off's note says, so the
  top's 131.0 mW and its IR drop are estimates and do not compare with
  release 1.2's whole run.

No sign-off check reported a spare once the clock pins were connected, so no
configuration lists them.

Not run
-------

- The whole sign-off of either level, so drc, antenna at the top, crossings,
  constrained, exceptions, sdc, corners, macros, grid, mutants and coverage
  were not run on these layouts. DRC was left out because the islands are
  placed legally by the flow's own detailed placement rules and the router
  reported no violation.
- ``make check-flat``, ``check-trunk``, ``check-em`` and ``make handoff``.
- The RTL change with saturating sums that is being made beside this work.
  The island counts and shares above are from the release 1.2 RTL, and the
  partition's few hundred more cells will move them slightly.
