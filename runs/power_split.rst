Power of releases 1.3 and 1.4 by group
======================================

Sign-off's power rose from release 1.3 to 1.4 by 6.9 mW in ``lira_part``
(106.4 to 113.3 mW) and by 28.3 mW in ``lira_acc`` (553.1 to 581.4 mW). We
split both releases by group to find where. The figures are those of the
sign-off power checks of the release runs: ``lira_part-eco`` and
``lira_acc-eco`` of commit cd845ec for release 1.3, ``lira_part`` and
``lira_acc`` of commit bc575b9 for release 1.4. Both are at the typical corner
(``typ_1p20V_25C``), mode ``func``, on the bench's ``workload`` run from
137,217 to 162,811 ns with ``core_clk`` at 6.45 ns, and both annotate 100% of
the pins, so they compare like with like.

The split is made by ``scripts/power_split.py --trees`` on the four sign-off
folders. It reads each run's per-instance table, the clock-network and register
lists that the run's clock session printed, and the run's figures, and it fails
unless its groups add up to sign-off's to 0.1 uW. The spare cells
(``spare_<island>_*``) are taken out of their groups. At the top each
partition reads zero in the table and sign-off adds the partition's own run, so
that row is sign-off's macro figure less the SRAMs. The flow's layout stages
report no power, so there is no flow figure to split.

Split by group
--------------

In mW, from the sign-off power checks named above. Registers leave out the
SRAMs and the spare flops.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - ``lira_part`` 1.3
     - ``lira_part`` 1.4
     - Change
     - ``lira_acc`` 1.3
     - ``lira_acc`` 1.4
     - Change
   * - Clock network
     - 17.624
     - 25.067
     - +7.443
     - 17.820
     - 17.958
     - +0.138
   * - Registers
     - 24.344
     - 24.579
     - +0.235
     - 56.789
     - 56.773
     - -0.016
   * - Combinational
     - 22.197
     - 21.209
     - -0.988
     - 14.580
     - 14.695
     - +0.115
   * - SRAMs
     - 42.247
     - 42.247
     - 0.000
     - 38.263
     - 38.264
     - +0.001
   * - Four partitions
     -
     -
     -
     - 425.643
     - 453.400
     - +27.757
   * - Spare cells
     - 0
     - 0.247
     - +0.247
     - 0
     - 0.327
     - +0.327
   * - Total
     - 106.411
     - 113.350
     - +6.939
     - 553.096
     - 581.416
     - +28.320

The partition's clock network holds the whole rise. At the top, 27.76 mW of
the 28.32 mW is four times the partition's rise, and the top's own logic adds
0.56 mW, of which 0.33 mW is its spare cells. The top's own clock tree was
built balanced in both releases.

The partition's clock network by tree, from the same runs and the netlist
that sign-off timed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - Release 1.3, cells and mW
     - Release 1.4, cells and mW
     - Change (mW)
   * - Below the 20 clock gates
     - 582, 13.993
     - 1,228, 21.081
     - +7.088
   * - Below the trunk taps, ungated
     - 220, 2.653
     - 261, 3.049
     - +0.396
   * - SRAM capture trees
     - 48, 0.386
     - 49, 0.368
     - -0.018
   * - Trunk (root and seven taps)
     - 8, 0.367
     - 8, 0.353
     - -0.014
   * - Clock gates
     - 20, 0.225
     - 20, 0.217
     - -0.008

Cause
-----

The trees below the clock gates were built with skew on purpose in release
1.4 and balanced in release 1.3. The 14 gated nets have the same sink counts
in both releases (32 to 280 each), yet the tree builder created 871 buffers on
them against 465, and their skew is 113 to 218 ps against 3 to 22 ps. The
clock tree stage's log of release 1.4 reports that the tree has skew on
purpose, planned within 174 ps, with hold left to the later repair. That of
release 1.3 reports that the trees built with skew on purpose did not pay in
its trial repair, so it kept them balanced. The flow gives the tree builder
``-max_skew`` 0.25 ns (``clock_skew`` in the partition's settings), which it
takes as room for skew on purpose as well as a bound on balance. The added
buffers are mostly leaves (``buf_8`` 74 to 304, ``inv_8`` 15 to 124, ``buf_1``
0 to 103). The filter's and coefficient capture gates are enabled for 99.8%
of the window, so most of those buffers toggle at the clock's rate. The
accumulation capture gates pass every other cycle, and the two read-data
gates stay off.

We ran the clock tree stage alone on copies of the placed databases, with the
flow of bc575b9 on four threads (``build/power_trial/``). The release 1.4 run
was reproduced exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Placement and setting
     - Gated-tree buffers
     - All tree buffers
     - Setup at the stage (ns, slow)
     - Area after the stage (um2)
   * - Release 1.4, as released
     - 871
     - 1,008
     - +0.34
     - 1,005,096
   * - Release 1.4, vias at the platform's tenth
     - 871
     - 1,008
     - +0.34
     - 1,005,096
   * - Release 1.4, ``-max_skew`` 0
     - 443
     - 572
     - +0.14
     - 989,300
   * - Release 1.3's start (release 1.2), as released
     - 465
     - 600
     - +0.35
     - 979,726

The via resistance fix does not decide it at the tree stage, and release 1.3's
placement stays balanced under release 1.4's tree stage. The trigger is the
release 1.4 placement, which is a full rebuild with the saturation logic from
synthesis, the spare islands and the via resistance in placement's own
repairs. We did not split those three.

What did not cause it:

- Activity. The 20 clock gates' outputs carry the same toggle rates in both
  annotations, and ``core_clk`` toggles 3.101e8 times a second in both.
- The spare cells. The partition's 518 spare cells draw 0.247 mW, all internal
  power in the clock pins of the 37 flops (6.7 uW each). Their switching power
  is zero, since every input is tied. Their clock pins hang on leaves below the
  trunk, which grew by 41 cells and 0.40 mW in all.
- Netlist size and repair. The synthesized count is 26,984 cells in both, and
  the combinational group fell by 0.99 mW.

Decision
--------

The rise is real power of the release 1.4 layout, and sign-off's inputs are
right. It is not a consequence of the design change either: the tree builder
traded about 7 mW a partition for setup slack, which the flow's setting allows
and no requirement asks for. We count it as a fault of the flow.

The fix, for the next full build of the layout, is ``-max_skew 0`` on the
gated nets' ``clock_tree_synthesis`` call. By the trial above it takes the gated trees back to 443 buffers and the
area down by 15,796 um2, and it costs the stage's setup 0.2 ns (+0.34 to
+0.14 ns, by the flow's estimate). We expect the partition's clock network to
return near release 1.3's 17.6 mW, about 7 mW a partition and 28 mW at the
top. That is an estimate: the trial was neither routed nor signed off. Release
1.4 keeps its layout, since the metal-only ECO is built on it. Its IR drop and
current density were judged at 113.3 and 581.4 mW, so they already hold this
power.

Not done or weak
----------------

- The spare flops' share of the clock leaves' switching power is not separated
  from the trees. It lies within the 0.40 mW by which the ungated trees grew.
- Which of the three placement changes turns on skew on purpose is not known.
  Placement was not rerun.
- Sign-off's power was not rerun, because its per-instance table gave every
  group. The power after the fix is not measured.
- The negative runs of the split, on copies of the release 1.4 partition's
  folder in ``build/power_split/negative``, failed as meant: without the
  instance table, without the ``clock_power_mw`` figure, and with one clock
  buffer left out of the table.
