Clock trunk width after routing
===============================

The trunk width check (``make check-trunk``) failed on both levels as the flow
of commit 08ffa78 builds them, with every trunk net on its double-width rule
and routed on Metal3 and above::

    core_clk                  pin      Metal5 0.20/0.42, Metal4 0.20/0.42, Metal3 0.20/0.42  2 segments under twice the minimum width
    clock_delay_net_42610687  level 2  Metal4 0.40/0.42, Metal3 0.20/0.42                    1 segments under twice the minimum width
    trunk width lira_part FAIL: 2 of 9 trunk nets
    trunk width lira_acc FAIL: 2 of 15 trunk nets

The narrow shapes are written ``TAPER`` in the DEF. The detailed router gives
the default width to any segment of a rule's net that ends in a small box
around a pin, whatever the segment's length. Beside the partition's clock pin
that made a 10.5 um Metal4 run at 0.20 um; at the buffers it left Metal3 runs
of 1.0 to 1.5 um, just past the 1 um that the check allows for pin access.

Fix
---

The finish stage re-encodes every tapered segment on the trunk's layers that
reaches further than 1 um from its net's pins, with the width of the net's
rule, and keeps the short ways into pins as they are (``flow/trunk_taper.tcl``).
The first version stopped there. Its whole sign-off run of the partition
found the wider segments too close to other nets' wires:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition sign-off
     - Widened only
     - Widened, then routed again
   * - routing
     - 16 Metal3 and 2 Metal4 spacing faults
     - pass
   * - drc
     - 13 M3.b, 3 M4.b, 1 M4.e
     - pass, 0 markers
   * - trunk width
     - 9 of 9 nets pass
     - 9 of 9 nets pass
   * - verdict
     - FAIL (routing, drc)
     - PASS, 28 checks

The router now runs again after the widening. On the partition it found 11
faults, mended them in one pass and ended with none; on the top it widened 11
segments and ended with none. Both levels then pass the trunk check, 9 of 9
and 15 of 15 nets.

The top is placed again whenever the partition's views change. Its placed
slow-corner WNS moved with them: -0.15 ns on the views of 08ffa78, -0.40 ns on
those of the widened-only partition and +0.11 ns on those of 4381a69. The
worst placed path each time is the recovery of the east strip's region reset
release registers, whose reset comes from the synchronizer's test-mode select
in the west column, 3 mm away along the middle channel. Placement repair
strings weak buffers along it; after routing the top is at +0.13 ns.

Partition sign-off
------------------

``signoff run --record signoff/lira_part.toml`` on the partition of commit
4381a69 passed every check (summary in ``runs/lira_part_signoff.txt``). The
run on the layout before the fix, of commit 08ffa78, had passed every check
but ``record``, whose figures were still those of the layout of 5bdf723.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Layout of 5bdf723
     - Layout of 4381a69
   * - setup, slow corner (ns)
     - +0.013
     - +0.172 (func and bist)
   * - hold, fast corner (ns)
     - +0.100
     - +0.083
   * - IR drop
     - 0.124%
     - 0.138%
   * - power (mW)
     - 109.3
     - 110.5
   * - clock arrival, skew (ns)
     - 2.22, 0.54
     - 2.28, 0.54

The negative run of the trunk check (``make check-negative``) narrows the
first Metal5 segment of ``clock_root_net`` and sees the check fail on it.
