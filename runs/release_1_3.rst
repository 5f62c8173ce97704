Release 1.3 run
===============

Release 1.3 is release 1.2 with the saturating-sums ECO. It was built by one
``make eco-signoff``, one ``make eco-handoff`` and one ``make eco-images`` on
a clean clone of commit cd845ec, with ``build/`` an empty folder outside the
checkout and every tool on four threads. ``make eco-signoff`` synthesized and
laid out release 1.2 as ``make signoff`` does, synthesized the patched copy,
took the cones of each level, ran the ECO on release 1.2's finished databases
(the partition, its views, then the top and its fill), ran the whole sign-off
of both levels under ``signoff/lira_part.eco.toml`` and
``signoff/lira_acc.eco.toml`` (``signoff run -j 4 --record``) and every own
check of the ECO, and exited 0 after 125 minutes.
``make eco-handoff`` then wrote the 146 files of the hand-off in 12 minutes
and exited 0: its timing models are within +0.014 ns optimistic and -0.134 ns
pessimistic of flat timing in every mode and corner, and its abstract matches
the GDS (586 of 586 pins). ``make eco-images`` drew the partition's 1,442 added
cells. The hand-off's manifest names the commit "with local changes": the
one change is ``runs/signoff.csv``, which ``--record`` rewrote.

Release 1.2's own sign-off was not rerun in this clone. Its layouts were
rebuilt as they were: release 1.2's final DEFs and netlists of both levels
equalled those of release 1.2's clean run byte for byte, and its GDS files
record for record but for the dates in their library and structure headers.

The commits after cd845ec change only documents, run records and the picture.
CI (``.ci/run`` with an empty HOME) passed on a clean clone of cd845ec in 38
minutes, and on 8b7313e in 35.

The ECO
-------

The patch's changed endpoints are named: at the partition the 256 data pins of
the four accumulation SRAMs, at the top the read register of ``STATUS`` bit 6.
The registers that the RTL adds are found by name. Random patterns (4,096 per
endpoint) on the release's and the patched netlist showed exactly those 256
data pins differing in function at the partition and that one register input
at the top, and the cone step fails on any other (its negative run gives the
step no endpoints). Each cone is copied from the patched netlist; a net of the
release's netlist is reused only where its driver keeps its name in the routed
database and its function there matches.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off's frozen check, unless named)
     - ``lira_part``
     - ``lira_acc``
   * - Cells in the copied cones (``build/eco/cones``)
     - 608, 12 of them registers
     - 143, 3 of them registers
   * - Cells added, with the repairs' buffers
     - 1,442 (goal: at most 1,824, three times the cones)
     - 195 (goal: at most 429)
   * - Cells removed
     - 547: buffers of the old sum-to-SRAM write path left without load
     - 28: the old logic of ``STATUS`` bit 6's read
   * - Cells resized
     - 0
     - 0
   * - Cells of the start moved
     - 0 (goal 0)
     - 0 (goal 0)
   * - Nets rerouted
     - 3,139
     - 601
   * - Router violations after the ECO
     - 0
     - 0
   * - New registers on scan chains
     - 12, in chain 2 (732 registers)
     - 3, in chain 3
   * - Setup, slow corner, before / after (ns)
     - +0.157 / +0.156
     - +0.274 / +0.270
   * - Hold, fast corner, before / after (ns)
     - +0.095 / +0.075
     - +0.107 / +0.107

The stage's own log counts 1,496 cells created at the partition; 54 of them
were buffers that its later repairs removed again, so the final layout holds
the 1,442 that sign-off counts.

Where the clamp sits. The limit flags and operand signs are registered beside
the sum, and the clamp is on the sum-to-SRAM write path, as the plan places
them. The capture-to-sum path stays the partition's worst, at +0.156 ns
(``u_accum.g_capture[1].captured[0]`` to ``u_accum.sum[31]``) against +0.157 ns
before: the flags' compare reads the capture flops, which gives each capture
output one more load, and the path kept its slack within 1 ps. The
partition's worst hold is now on the new write path into the SRAMs
(``u_accum.sum[84]`` to ``u_accum_p1_o``'s ``A_DIN[20]`` through the clamp),
+0.075 ns at the fast corner, where release 1.2's was +0.095 ns on scan hops
between filter lanes.

At the top, the worst setup path is now the ECO's own: the read of the new
bit, ``cfg_rvalid_in[3]`` to ``u_settings.acc_rdata[6]``, at +0.270 ns, where
release 1.2's worst was the delay SRAM's read at +0.274 ns. The top's worst
recovery, +0.185 ns to the east strip's region register, and its hold,
+0.107 ns, are release 1.2's paths.

How the new paths were closed
-----------------------------

Each step below is a development run of the ECO on release 1.2's databases,
judged by sign-off, with the partition's slow-corner setup:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - ECO
     - Setup (ns)
     - Finding
   * - First: cones reused by name alone, each new register at the centre of
       its neighbours, its clock from the first register of its module
     - -0.095
     - 12 registers' next states differed from the patched RTL (equiv, rtl,
       gatesim): the release's repairs had rebuffered some named nets with
       inverters, so a name kept its driver but not its polarity. 12 new
       registers on one clock leaf of fan-out 19, and 36 nets left unrouted,
       since new cells had been named with unescaped brackets.
   * - Reuse checked by function, names escaped, clock leaves with room under
       the fan-out limit of 8
     - -0.058
     - Equivalence, parasitics and fan-out passed. A limit register sat 2 mm
       east of the capture flops that feed it.
   * - 0.4 ns more uncertainty at the new paths' capture pins for setup
       repair, placed and routed, with the start's cells held
     - -0.010
     - The flow read that path at +0.7 ns: the cone spanned the partition.
   * - New registers at the centre of the registers that feed them, logic
       cells settled at the centre of their neighbours
     - +0.097
     - Whole sign-off passed at both levels in a clean run of c248072, but
       flat timing read 1.445 ns of clock skew across the hierarchy against
       0.8: a new register had taken its clock from a clock gate's pin on a
       trunk net, a nanosecond before the leaves.
   * - Clock and reset taken from flip-flops only (cd845ec)
     - +0.156
     - All 12 new registers on the tree's leaves.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lira_part-eco``
     - ``lira_acc-eco``
   * - Verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - Setup, slow corner (ns)
     - +0.156 (func, bist)
     - +0.270 (func, bist)
   * - Recovery, slow corner (ns)
     - +1.131 (func, bist), +0.401 (shift)
     - +0.185 ns func, bist; +0.306 ns shift
   * - Hold, fast corner (ns)
     - +0.075
     - +0.107
   * - Static IR drop at the workload, VDD / VSS
     - 0.113% at most (limit 0.48%)
     - 0.561% VDD, 0.842% VSS (limit 1.12%)
   * - Power at the workload, typical corner (mW)
     - 106.4
     - 553.1
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - Mutants caught
     - 28 of 30, 18 of 20
     - 30 of 30, 17 of 20

The summaries are ``runs/lira_part_eco_signoff.txt`` and
``runs/lira_acc_eco_signoff.txt``.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Figure
     - Result
   * - ``make eco-verify``
     - every endpoint of both final netlists against the patched RTL's
       netlist on 4,096 random patterns: 10,509 at the partition and 22,169
       at the top, none differing or missing
     - PASS
   * - ``make eco-negative``
     - the release's final netlist fails eco_verify (256 endpoints differ, 36
       missing); the cone step with no endpoints given fails (256 endpoints
       differ in function)
     - PASS
   * - ``make eco-equiv``
     - both levels' final netlists against the patched RTL, scan_en held at 0
     - PASS, proved
   * - ``make eco-scan``
     - 4 chains of the partition (0:721, 1:721, 2:732, 3:721) and 21 at the
       top, with the partitions' chains at their scan bits
     - PASS
   * - ``make eco-four-state-netlists``
     - both final netlists from X, the top's with the partition's
     - PASS
   * - ``make check-flat`` on the ECO's runs
     - setup +0.156 ns slow, hold +0.075 ns fast, insertion 3.161 ns, skew
       0.527 ns, SRAM to capture flops 0.038 ns slow and 0.022 ns fast, every
       mode
     - PASS
   * - ``make check-trunk`` on the ECO's layouts
     - 9 of 9 partition trunk nets, 14 of 14 at the top
     - PASS
   * - ``make check-em`` on the ECO's runs
     - solve against sign-off 0.00082 mV at most; worst of the limit 0.710
       partition Metal1, 0.633 top Metal1, 0.484 top TopMetal2
     - PASS
   * - ``make check-util`` on the ECO's final layouts
     - partition 69.96% (limit 72%), fill left out
     - PASS

Not run for release 1.3
-----------------------

- ``make check-route`` reads the release flow's route and finish stage logs,
  which the ECO does not write. The ECO stage's router violations (0 at both
  levels) are in its logs, and sign-off's routing, parasitics and DRC checks
  judged the ECO's layouts.
- ``make check-negative`` ran on release 1.2's outputs in that release's run
  and in CI, and was not rerun on the ECO's: the checks that it breaks are
  unchanged. The ECO's own tests have their negative runs in
  ``make eco-negative``.
- The kit's extra DRC rules were not run on the ECO's GDS.
- ``make eco-handoff`` runs the release's hand-off steps with the ECO's
  layouts through make variables, and make warns that the ECO's rules
  override the release's group of layout targets for those files; the ECO's
  files are marked as made and nothing of the release's flow ran.
