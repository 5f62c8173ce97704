Current density at the top's rails and the partition feed
==========================================================

``scripts/current_density.py`` on both levels' whole sign-off runs of the
layouts of commit 4381a69 found 70 Metal1 rail segments of the top above 0.42
of the LEF DC limit at 1.25 times the workload: 1.58 times it on VDD (31
segments) and 1.57 on VSS (39). Every other layer and via of both levels was
within it. The same runs fed the partition at its whole TopMetal1 pin shapes,
so its TopMetal1 straps carried no current in the partition's analysis.

Cause
-----

The map put the worst segments in the west column, for example VDD at
(277.4, 990.1) between the two SRAM pairs, and VSS at (456.1, 971.3). The cells
there draw little: the largest cell on that rail within 20 um of the VDD
segment is an ``sg13g2_xnor2_1`` of 0.42 uW, and the rail's stacks at x = 276
and 306 take 15 and 26 uA at the workload. The rail current comes from one
strap and goes to the next. Every supply strap of the top above Metal1 ran north-south (TopMetal1, and
TopMetal2 turned for the grid), so the Metal1 rails were the only east-west
conductors between the margin buses. Wherever neighbouring straps stood at
different voltages, as in the column's densest logic between and beside the
SRAMs, the rails carried the difference.

Fix
---

The top's grid now has Metal5 ties of 2 um running east-west, midway between
two rails, one for each net every fourth row (15.12 um), each joined to every
TopMetal1 strap of its net that it crosses (``lateral_tie`` in
``flow/lira_acc.tcl``, commit 01a32e0). They carry the lateral current above
the rails. The ties take 22% of the top's Metal5 routing resource, where
global routing used only 7% before.

Before the flow was run, the ties were tried in the solver alone, added to the
old layout's database with TopVia1 arrays of three cuts instead of the grid's
six.
VDD fell from 1.58 to 1.10 and VSS from 1.57 to 1.52, with 8 segments left over,
all of them at the east end of the middle channel except one.

The partition's ir run is fed at the top's TopVia2 cuts over it:
``scripts/partition_feed.tcl`` reads them from the top's grid
(``make partition-feed``) into ``signoff/lira_part.feed.toml`` (commit
bca7a90). It fails when the layout has no supply net, and when one copy's cuts
differ from the others' (both were tried, on the floorplan's DEF and on a copy
of the grid with one array over ``u_part3`` changed).

Runs
----

- Top: ``make finish-top`` with the ties, then
  ``signoff run -j 4 signoff/lira_acc.toml --only ir --out build/so-top-ir``
  (PASS, 958 s).
- Partition: ``signoff run -j 4 signoff/lira_part.toml --only ir --out
  build/so-part-ir`` on the partition's layout of 4381a69 with the feed (PASS,
  602 s).
- ``scripts/current_density.py --level lira_part=build/so-part-ir --level
  lira_acc=build/so-top-ir --out build/em-after``, with the supply shapes of
  both runs' layouts, which fails::

    lira_part  VDD  TopMetal1     7980     0.000     0.000   6.300 mA/um       0.00  241.7 395.7          ok
    lira_acc   VDD  Metal1      728681     0.183     0.704   0.420 mA/um       1.68  864.6 1224.5         44 over
    lira_acc   VDD  Metal5       11876     0.672     0.336   0.840 mA/um       0.40  860.2 693.6          ok
    lira_acc   VSS  Metal1      880757     0.270     0.965   0.420 mA/um       2.30  817.2 1243.6         46 over
    lira_acc   VSS  Metal5       12785     1.152     0.576   0.840 mA/um       0.69  845.2 701.2          ok
    lira_acc   VSS  static drop 8.42 mV, 0.70% of 1.2 V (sign-off judges it at its own load)
    current density FAIL: 2 misses or unreadable inputs

The top's flow placed and routed again on the new grid: global routing ended
at one track of overflow as before, the router at 0 violations, and the routed
timing at +0.35 ns setup (before +0.13) and +0.05 ns hold (before +0.10).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Layout of 4381a69
     - New layout, ties left out
     - New layout, ties
   * - Top Metal1, VDD, of limit
     - 1.58 (31 over)
     - 2.04 (98 over)
     - 1.68 (44 over)
   * - Top Metal1, VSS, of limit
     - 1.57 (39 over)
     - 3.06 (213 over)
     - 2.30 (46 over)
   * - Top Metal5, worst net, of limit
     - 0.05
     -
     - 0.69
   * - Top drop, VDD / VSS
     - 0.660% / 0.726%
     - 0.60% / 0.69%
     - 0.513% / 0.561%
   * - Partition drop, VDD / VSS
     - 0.138% / 0.105% (pins)
     -
     - 0.138% / 0.105% (TopVia2 cuts)
   * - Partition TopMetal1, of limit
     - 0.00
     -
     - 0.00

The middle column was taken in the solver alone, with the ties removed from
the new layout's database, to tell the effect of the ties from that of the new
placement. The drops add to 0.699% at most (0.561% and 0.138%), within 1.6% at
the workload's power.

What is still open
------------------

- The current density check fails. On the new layout the west column keeps
  three segments just over the limit (at most 1.08, VSS at (216.6, 986.4)),
  and the ends of the middle channel are well over: the west end beside
  ``clock_spine`` and the clock tree's buffers (VSS 2.30 in a pin of
  ``clock_spine`` at (817.2, 1243.6), and 0.29 mA on a rail at x = 946), and
  the east end beside the branch's last buffers (VSS 1.40). The channel's
  rows have TopMetal1 straps only 50 um long between the partitions, and the
  next step is a closer stack pitch in those rows or keeping cells off the
  channel's ends. Neither was tried.
- Most segments over the limit lie in cells' pin shapes, where the solver's
  current table does not always balance: on the layout of 4381a69, 0.153 mA
  reaches the node at (271.81, 990.36) on VDD, whose only other segment
  carries 0.05 uA. We could not tell whether these figures are real, so they
  stand as found.
- The partition is fed over 508.5 um of each 510.3 um strap, because the top
  joins the straps along their length. Its TopMetal1 straps carry almost no
  current in its analysis, which is what the top's grid makes of them. The
  top's analysis does count current along the partition's TopMetal1 pins, at
  most 1.7 mA on a 6 um pin (0.05 of the limit).
- No whole sign-off run was made on the new top layout at the time. The
  release run later checked it in full (see below).

Metal2 over the middle channel's rails
--------------------------------------

The layout of commit 851d933, which has the ties, the reset trees and the
fitted clock chains, was checked again with ``signoff run --only ir`` on the
top (PASS, 406 s) and ``scripts/current_density.py``. Its Metal1 reached
1.57 of the limit on VDD (11 segments) and 1.43 on VSS (48). Most VSS misses
lay on the first rail of the middle channel (y = 1220.94) between x = 757 and
889, at 0.19 to 0.25 mA each, next to the west column, whose VSS sits about
3 mV above the channel's in the drop map.

As a third attempt we laid Metal2 over the 16 rails of the middle channel
from x = 650 to 1040 um, 0.44 um wide and joined to each rail by 1 x 3 Via1
arrays every 7.5 um between the stacks. The layout routed with 0 router
violations and +0.11 ns setup and +0.06 ns hold after routing. The solver's
table then gave the Metal2 at most 0.07 mA and its Via1 arrays a few uA, while
the Metal1 figures rose to 2.12 (VDD, 41 segments) and 2.22 (VSS, 50). The
rail straps were therefore not kept.

Reading the table segment by segment showed why. On the channel's first row
every ``sg13g2_decap_8`` carries exactly 0.2012 mA (before the 1.25 factor) on
the two short segments of its VSS pin tab, and nanoamps on the rail beside
it, so the figure repeats every 3.36 um, which is the decap's width::

    Metal1,834.6750,1221.3250,Metal1,835.0350,1220.9400,2.012e-04
    Metal1,835.0350,1220.9400,Metal1,835.3750,1220.9400,2.012e-04
    Metal1,835.3750,1220.9400,Metal1,835.7200,1221.3250,1.318e-06
    Metal1,835.7200,1221.3250,Metal1,836.0100,1220.9400,3.286e-09

A decap draws no DC current, and the currents at those nodes do not add to
zero. Summed over all nodes, the table leaves 3.4 A unbalanced on VSS, where
the five sources and every cell together account for at most 0.21 A (the top
draws 105 mA). The check now
counts, for each layer over the limit, the segments whose current goes on at
both ends in the table. On the layout of 851d933 these are 2 of the 11 VDD
misses and 4 of the 48 VSS misses, all of them 0.25 um pin tabs of small cells
(``sg13g2_buf_1``, ``sg13g2_tiehi``) with 0.11 to 0.13 mA, which such a cell
cannot draw. No 0.44 um rail segment whose current goes on at both ends is
over the limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout of 851d933
     - Same, Metal2 over the channel's rails
   * - Top Metal1, VDD, of limit
     - 1.57 (11 over, 2 go on at both ends)
     - 2.12 (41 over, 1)
   * - Top Metal1, VSS, of limit
     - 1.43 (48 over, 4)
     - 2.22 (50 over, 5)
   * - Top drop, VDD / VSS, at 1.25 times
     - 0.62% / 0.70%
     - 0.61% / 0.70%

The check still fails, and the item stays open. Three attempts (the ties in
the solver alone, the ties in the flow, the Metal2 rail straps) have not
brought the figures under the limit, and the last one shows that the worst
figures come from the solver's table and not from the grid. Judging the grid
needs a current table that balances at every node, which the sign-off
command's ir run does not give on this layout. Until then the figures stand
as found.

The release run
---------------

The runs above were ``signoff run --only ir``. The whole sign-off run of the
release (commit b2346a9) gives other currents on nearly the same top layout (the release's ECO sized
18 buffers): at
1.25 times the load the top's drop is 0.71% on VDD and 0.83% on VSS, against
0.62% and 0.70% in the ``--only ir`` run of 851d933. We did not find out why
the two differ. On the whole run the check gives:

.. code-block:: text

    lira_part  VDD  Metal1      179166     0.068     0.261   0.420 mA/um       0.62  1026.7 253.4         ok
    lira_part  VDD  TopVia1       8057     0.059     0.020   0.588 mA/cut      0.03  61.3 291.1           ok
    lira_part  VDD  static drop 1.73 mV, 0.14% of 1.2 V (sign-off judges it at its own load)
    lira_part  VSS  Metal1      175685     0.081     0.325   0.420 mA/um       0.77  72.5 242.0           ok
    lira_part  VSS  TopVia1       8144     0.052     0.017   0.588 mA/cut      0.03  46.3 239.6           ok
    lira_part  VSS  static drop 1.58 mV, 0.13% of 1.2 V (sign-off judges it at its own load)
    lira_acc   VDD  Metal1      732853     0.127     0.487   0.420 mA/um       1.16  262.8 1436.1         6 over
    lira_acc   VDD  Metal1     0 of the 6 segments over the limit carry a current that goes on at both ends in the solver's table
    lira_acc   VDD  TopVia1      22317     0.138     0.035   0.588 mA/cut      0.06  96.9 2341.5          ok
    lira_acc   VDD  TopMetal2    53207    23.663     2.958   6.720 mA/um       0.44  3126.0 2419.9        ok
    lira_acc   VDD  static drop 8.53 mV, 0.71% of 1.2 V (sign-off judges it at its own load)
    lira_acc   VSS  Metal1      880904     0.065     0.408   0.420 mA/um       0.97  357.0 1092.7         ok
    lira_acc   VSS  TopVia1      23533     0.444     0.148   0.588 mA/cut      0.25  680.0 140.8          ok
    lira_acc   VSS  TopMetal2    54172    34.737     4.342   6.720 mA/um       0.65  2631.0 138.1         ok
    lira_acc   VSS  static drop 9.91 mV, 0.83% of 1.2 V (sign-off judges it at its own load)
    current density FAIL: 1 misses or unreadable inputs

The top's VSS Metal1 is within the limit (0.97), and its VDD Metal1 reaches
1.16 on six segments, none of which carries a current that goes on at both
ends of the solver's table. Every other layer and via of both levels is
within the limit. The drops add to 0.78% at the workload (0.66% at the top,
0.12% in a partition), within 1.6%.
