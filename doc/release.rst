Lira-ACC releases
=================

Release 1.5
-----------

Release 1.5 of Lira-ACC is release 1.4's base masks with changed metal. It
adds the sticky flag ``ERROR.push_dropped`` and reads ``ID`` as 0x4C524132
(the Lira-ACC interface, registers), made as a metal-only ECO of release
1.4's routed top from the spare cells already placed there. The same ECO
bridges the slots of the supply's TopMetal2 stripes that break the kit's
rule TM2.bR in release 1.4. The partition and its views are release 1.4's.
Its figures come from one clean run at commit dadef9b, whose record is
"TopMetal2 slots of the supply" among the run records; the first release run
is "Release 1.5 run". The
partition and release 1.4's top give SIGNOFF PASS, the ECO's top gives
SIGNOFF PASS on 31 checks, the kit's extra DRC rules pass on the ECO's GDS,
and nothing stands in ``signoff/pending``.

What changed since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The change is a patch in ``eco/`` (RTL, model, bench and scenarios) that
  make applies to a copy. The sources at head stay release 1.4's, so make
  still rebuilds release 1.4 first. The bench keeps twelve runs: the flag's
  scenario follows ``reg_reset`` in one run. Its 14 mutants, the patched
  bench in both simulators, the model's tests and the four-state run are in
  ``make check`` and CI. Design review rows 27 to 30 hold the change's
  hazards.
- ``flow/eco_spares.tcl`` makes the change on release 1.4's routed top with
  eight spare cells and two tie cells of islands 6 and 7, reroutes 27 nets,
  and stitches the new register into scan chain 18, which grows to 1,651
  flops (the plan, "Metal ECO of release 1.5"). No cell is added, removed,
  moved or resized, which sign-off's frozen check and goals hold.
- ``flow/eco_supply.tcl`` bridges every slot between TopMetal2 shapes of one
  supply net that breaks TM2.bR: 14 runs of 52.0 to 112.6 um in release 1.4,
  crossed by 24 bridges of 8 um on the same nets (576 um2), so that no run is
  left longer than 40 um. Sign-off's drc judges the rule within one shape
  with the own deck ``scripts/topmetal2_space.drc`` in the ECO's
  configuration, since the kit's deck finds none of these slots. The deck
  finds the 14 in release 1.4's top, in the ECO's negative runs.
- The release's metal fill is kept and made again only around the new
  wires. Metal2 to Metal5, Via1 to Via4, their fill and TopMetal2 differ
  from release 1.4 (the integration notes list them). No base layer differs.
- ``make signoff`` ends with ``make eco-signoff``, and the ECO's stage,
  routing check, function check and scan shift run in CI.
- Sign-off verifies the ``bist`` mode's reset crossings under the reset
  scheme at the top and in the ECO's configuration, and times ``scan_en`` in
  the ``shift`` mode at both levels against its 16 ns budget. ``shift`` alone
  keeps its reset bypass under scheme ``other``, now at the partition too.
  The constraints' flow mode is unchanged, and so are the layouts.
- The power rise of release 1.4 was split by group (record "Power of
  releases 1.3 and 1.4 by group"): it is the partition's clock trees below
  the clock gates, built with skew on purpose, not the spare cells.

Targets and results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README gives them, from the run of commit dadef9b. The release 1.5 run's
record compares them with release 1.4: every figure it lists is unchanged
but the count of timed endpoints, which ``scan_en`` raised. The bridges moved
the supply's figures, which the record "TopMetal2 slots of the supply"
compares: static drop 0.600% on VDD and 0.852% on VSS (release 1.4: 0.611%
and 0.846%), and current density on TopMetal2 0.746 of the limit at the north
VSS tap at x = 3,190 um (release 1.4: 0.512).

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's gated clock trees draw about 7 mW more than a balanced
  build would, by the power split's estimate. The fix (``-max_skew`` 0 on
  those trees) changes the base masks, so it waits for the next full build
  of the layout.
- The refill beside new wires keeps the release's grid and leaves some
  holes; sign-off's density rules passed on the result.
- The bridges raise TopMetal2's signed current density at the north VSS taps
  from 0.512 to 0.746 of the limit, with each tap fed at one point, its
  middle, as sign-off's power sources give it. The cause was not traced in
  the solver's network.
- Release 1.4's open items stand.

Release 1.4
-----------

Release 1.4 of Lira-ACC is the database for tape-out: the top ``lira_acc``
with four placed copies of ``lira_part``, as the flow of commit bc575b9
builds them from a clean checkout, with saturating sums in the sources and
spare cells at both levels. Its figures come from one clean run, whose record
is "Release 1.4 run" among the run records. Both levels give SIGNOFF PASS,
the partition on 29 checks and the top on 30, the kit's extra DRC rules pass
at both, and nothing stands in ``signoff/pending``.

What changed since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The saturating sums are in the RTL, bench and model, which equal release
  1.3's patched copy. This RTL change after freeze is release 1.3's
  specified and reviewed change (the Lira-ACC interface, "Saturated sums",
  and design review rows 18 to 26). The whole flow builds it, so no
  functional ECO stands between the sources and the layout.
- The saturation scenario runs after ``mbist_faults`` as the bench's twelfth
  run, and the model's tests and the eleven mutants of the new logic are in
  ``make check`` and CI.
- The ``eco-*`` targets, the ECO configurations and the ECO's scripts are
  retired at head, since their patches are now in the sources. Release 1.2
  is built by ``make signoff`` at commit 422e9ba and release 1.3 by
  ``make eco-signoff`` at commit cd845ec. The locked limits are unchanged.
- Both levels carry islands of spare cells for metal-only fixes (the plan,
  "Spare cells"): 37 in the partition and 49 at the top, ten cells each with
  their tie cells.
- The flow reads vias at the technology LEF's resistance, as sign-off does,
  where the platform's settings gave a tenth of it. The partition's setup
  rose from +0.156 to +0.218 ns and its hold from +0.075 to +0.097 ns.
- The SPEF join renames every coupling node onto its net, so flat timing and
  the models' flat reference read no SPEF warning. No flat figure moved.
- ``make check-stage-timing`` compares the flow's slack with sign-off's, and
  ``make extra-drc`` runs the kit's extra DRC rules on both levels.

Targets and results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README gives them, from the release 1.4 run, and that run's record
compares them with release 1.3.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The flow reads slow-corner setup up to 0.11 ns better than sign-off, from
  its nominal extraction. Its setup repair keeps 0.3 ns for that.
- The partition's run with the extra rules does not check density.
- ``lira_acc:drc:rule/TM2.bR``: the top breaks the kit's rule at 14 slots of
  its supply's TopMetal2 stripes, 3 um wide over runs of 52.0 to 112.6 um.
  The kit's deck, which sign-off runs, finds none of them, so the top's
  SIGNOFF PASS does not cover this rule. Release 1.5's metal bridges them.
- Release 1.2's weaknesses of the supply solver and the four-state run stand.

Release 1.3
-----------

Release 1.3 of Lira-ACC is release 1.2 with saturating sums, made as a
functional ECO on release 1.2's routed databases by the flow of commit
cd845ec. It is handed over as one hard block with the views that
``make eco-handoff`` writes. Its figures come from one clean run, whose record
is "Release 1.3 run" among the run records.

Both levels give SIGNOFF PASS under their ECO configurations, the partition
on 31 checks and the top on 32, and every own check of the ECO passed, so
``make eco-signoff`` exited 0. Nothing stands in ``signoff/pending``, and
release 1.3 is signed off.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every sum saturates at 2^31 - 1 and -2^31 instead of wrapping, and a sum at
  a limit stays there until the drain. ``STATUS`` bit 6, ``sum_saturated``, is
  set two edges after a transferred sum beat with a 32-bit half at a limit,
  and cleared by ``CTRL.clear_counters`` and the core reset, as the Lira-ACC
  interface gives it (section "Saturated sums").
- The partition registers each half's operand signs and a limit flag of the
  stored sum beside the sum register, and clamps on the sum-to-SRAM write path
  (the plan, section "Accumulation"). Ports, pins and pin order of both levels
  are unchanged; the flag is taken at the top from the sum stream's output
  register.
- The ECO added 1,442 cells to the partition and removed 547, and added
  195 cells to the top and removed 28. No cell of release 1.2 moved and none was
  resized; the clock tree is release 1.2's with 12 and 3 new registers on its
  leaves.
- Timing: the partition's worst setup stays the capture-to-sum path, at
  +0.156 ns (+0.157 ns before); its worst hold, +0.075 ns, is now on the new
  write path into the SRAMs. At the top, the worst setup path is now the new bit's read, +0.270 ns (+0.274 ns before, on the delay SRAM's read); recovery (+0.185 ns) and hold (+0.107 ns) are release 1.2's paths.

Targets and results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release 1.3 run of commit cd845ec; release 1.2's figure is in
brackets.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 24 20

   * - Target
     - Limit
     - ``lira_part-eco`` (release 1.2)
     - ``lira_acc-eco`` (release 1.2)
     - Source
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 31 checks (28)
     - PASS, 32 checks (29)
     - sign-off of both levels
   * - Setup at the slow corner, every mode
     - >= 0 ns
     - +0.156 ns (+0.157)
     - +0.270 ns (+0.274)
     - same
   * - Recovery at the slow corner
     - >= 0 ns
     - +1.131 ns func, bist; +0.401 ns shift (+1.163, +0.457)
     - +0.185 ns func, bist; +0.306 ns shift (+0.186, +0.308)
     - same
   * - Hold at the fast corner, every mode
     - >= 0 ns
     - +0.075 ns (+0.095)
     - +0.107 ns (+0.107)
     - same
   * - Static IR drop at the workload
     - 0.48% / 1.12%
     - 0.113% (0.108%)
     - 0.561% VDD, 0.842% VSS (0.554%, 0.833%)
     - same
   * - Current density at 1.25 times the workload
     - 0.42 of the LEF DC limit
     - 0.710 of it at most (Metal1) (0.697)
     - 0.633 of it at most (Metal1), TopMetal2 0.484 (0.626, 0.476)
     - ``make check-em`` on the ECO's sign-off runs
   * - Power at the workload, typical corner
     -
     - 106.4 mW (104.6)
     - 553.1 mW (545.9)
     - sign-off power check
   * - Cells added by the ECO
     - within the patch's estimate
     - 1,442 (at most 1,824, three times the cones' 608)
     - 195 (at most 429, three times the cones' 143)
     - sign-off frozen check and goals
   * - Cells of release 1.2 removed, resized, moved
     - moved: 0
     - 547, 0, 0
     - 28, 0, 0
     - same
   * - Nets rerouted
     -
     - 3,139
     - 601
     - same
   * - Ports, pins, pin order, outline, placement, clock tree
     - kept, with listed exceptions
     - kept; 547 removed cells and 12 new registers on the tree listed
     - kept; 28 removed cells and 3 new registers listed
     - same
   * - Equivalence with the patched RTL
     - proved
     - proved
     - proved
     - sign-off equiv and rtl, ``make eco-equiv``
   * - Bench on the netlists
     - every run
     - 12 runs on both netlists, 4 starts each
     - 12 runs on both netlists, 4 starts each
     - sign-off gatesim
   * - Scan shift through every chain
     - no mismatch
     - 4 chains pass, 12 new registers in chain 2
     - 21 chains pass, 3 new registers in chain 3
     - ``make eco-scan``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 30 of 30, 17 of 20
     - sign-off mutants
   * - Line and branch coverage
     - 90%
     - 100%, 100%
     - 100%, 100%
     - sign-off coverage
   * - DRC and LVS
     - no marker
     - 0 and clean
     - 0 and clean
     - sign-off
   * - Flat timing, every mode
     - >= 0 ns; skew 0.8 ns
     -
     - setup +0.156 ns (slow), hold +0.075 ns (fast), insertion 3.161 ns, skew 0.527 ns, SRAM to capture flops 0.038 ns slow and 0.022 ns fast
     - ``make check-flat`` on the ECO's runs
   * - Timing models against flat timing
     - 0.02 ns optimistic
     -
     - +0.014 ns optimistic at most (hold of ``scan_out[20]``), -0.134 ns pessimistic at most, every mode and corner
     - ``make eco-handoff``
   * - Abstract against GDS
     - no miss
     -
     - 0 misses, 586 of 586 pins
     - ``make eco-handoff``

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make check-route`` reads the release flow's route and finish logs and was
  not run on the ECO; sign-off judged the ECO's routing and its stage log
  counts no router violation.
- The kit's extra DRC rules were not run on release 1.3's GDS.
- The partition's hold is +0.075 ns at the fast corner, now on the clamp's
  write path into the SRAMs.
- Release 1.2's open items stand, but for hold, which moved as above.

Release 1.2
-----------

Release 1.2 of Lira-ACC is the top ``lira_acc`` with four placed copies of
the partition ``lira_part``, as the flow of commit 422e9ba builds them from a
clean checkout. The block is handed over as one hard block with the views that
``make handoff`` writes, described in the Lira-ACC integration notes. Its
figures come from one clean run, whose record is "Release 1.2 run" among the
run records.

Both levels give SIGNOFF PASS, the partition on 28 checks and the top on 29,
and every own check passed, so ``make signoff`` exited 0. Nothing stands in
``signoff/pending``, and the design is signed off.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design is release 1.1's. RTL, constraints, floorplan and flow are
unchanged, and the layouts and sign-off figures are the same. The changes are
in the current density check and the hand-off:

- Current density is judged on the solver's own network. For each supply net
  of both levels, the resistor network of sign-off's ir step is exported from
  the signed-off database with that step's own inputs, solved by the project
  and held to sign-off's voltages at every instance terminal (0.00065 mV at
  most, against 0.1 mV allowed). Each resistor's signed current at 1.25 times
  the workload is judged at cut lines across the wires and per via cut.
- The worst figures are 0.697 of the derated limit on the partition's Metal1
  and 0.626 on the top's, and 0.476 on TopMetal2 in the north VSS tap where
  the table read 0.93.
- The independent model of the supply nets, which disagreed with sign-off's
  drop, is withdrawn. Its two causes were found: it drew a wide cell's power at
  one node where the solver joins the terminal to the whole pin, and it joined
  the top's south VSS stubs to their straps where the solver does not.
- The solver's current table is still read at cut lines and reported, but it
  does not gate, because it leaves out the cells' terminal connections.
- The hand-off's current density and drop maps are the signed reading's.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release run of commit 422e9ba.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 24 20

   * - Target
     - Limit
     - ``lira_part``
     - ``lira_acc``
     - Source
   * - Setup at the slow corner, every mode
     - >= 0 ns
     - +0.157 ns (func, bist)
     - +0.274 ns (func, bist), SRAM read
     - sign-off of both levels
   * - Recovery at the slow corner
     - >= 0 ns
     - +1.163 ns (func, bist), +0.457 ns (shift)
     - +0.186 ns (func, bist), +0.308 ns (shift)
     - same
   * - Hold at the fast corner, every mode
     - >= 0 ns
     - +0.095 ns
     - +0.107 ns
     - same
   * - Static IR drop at the workload
     - 0.48% / 1.12%
     - 0.11% (VDD and VSS)
     - 0.554% (VDD), 0.833% (VSS), fed at five TopMetal2 taps a net
     - same
   * - Current density at 1.25 times the workload
     - 0.42 of the LEF DC limit
     - 0.697 of it at most (Metal1)
     - 0.626 of it at most (Metal1), TopMetal2 0.476
     - ``make check-em``, signed currents on the solver's network
   * - Clock trunk at double width and spacing, Metal3 up
     - every trunk net
     - 9 of 9 nets
     - 14 of 14 nets
     - ``make check-trunk``
   * - Insertion delay
     - 5.1 ns
     -
     - 3.13 ns flat, slow corner
     - ``make check-flat``
   * - Skew across the hierarchy
     - 0.8 ns
     -
     - 0.495 ns flat, slow corner
     - ``make check-flat``
   * - SRAM clock to capture flops (plan)
     - 0.1 ns
     -
     - 0.038 ns slow, 0.022 ns fast
     - ``make check-flat``
   * - Flat setup and hold, every mode
     - >= 0 ns
     -
     - +0.157 ns setup (slow), +0.095 ns hold (fast)
     - ``make check-flat``
   * - Timing models against flat timing
     - 0.02 ns optimistic
     -
     - +0.014 ns at most (hold of ``scan_out[20]``), every mode and corner
     - ``make handoff``
   * - Abstract against GDS
     - no miss
     -
     - 0 misses, 586 pins
     - ``make handoff``
   * - Cycles per push, back to back
     - 512
     - 512
     -
     - bench run ``workload``
   * - Cycles per drain, ``sum_ready`` high
     - 4,096
     - 4,096
     -
     - bench run ``workload``
   * - Last reference sample to the estimate register
     - 48 cycles
     - 47 cycles
     -
     - RTL assertion
   * - Cells at synthesis
     - about 27,000 (partition), 33,000 (top)
     - 26,383
     - 33,146
     - sign-off size check
   * - Partition utilization at the start
     - 62%
     - 62.0% planned, 66.1% placed, 69.3% final
     -
     - the plan, ``make check-util``
   * - Channels between partitions
     - 60 um
     -
     - 56.70 um
     - the plan
   * - Outline near 1.6:1
     -
     - 2,887.20 x 510.30 um
     - 4,002.00 x 2,491.02 um (1.61:1)
     - the plan
   * - Power at the workload, typical corner
     -
     - 104.6 mW
     - 545.9 mW
     - sign-off power check
   * - DRC and LVS
     - no marker
     - 0 and clean
     - 0 and clean
     - sign-off of both levels
   * - Router violations
     - 0
     - 0
     - 0
     - ``make check-route``
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 30 of 30, 17 of 20
     - sign-off, "Mutants" run record
   * - Line and branch coverage
     - 90%
     - 100%, 100%
     - 100%, 100%
     - sign-off coverage check
   * - Equivalence of the flow's last netlist
     - proved
     - proved
     - proved
     - ``make equiv``
   * - Scan shift through every chain
     - no mismatch
     - 4 chains pass
     - 21 chains pass
     - ``make scan-check``

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- In the solver's network each south VSS strap of the top is joined to the
  margin bus through one resistor along its whole length, not at its stub. The
  drop there is therefore pessimistic, and the stubs' lower 140 um are bounded
  at 0.02 of the limit instead of being read.
- Hold inside the partition is +0.095 ns at the fast corner, on scan hops
  between filter lanes.
- No chip-level routing was tried against the abstract.

Earlier releases
----------------

- Release 1.1 (commit c31e02d) moved every tap to TopMetal2, balanced the SRAM
  capture trees and made the timing models conservative. Its current density
  figures came from the table and the independent model, which are no longer
  evidence.
- Release 1.0 (commit b2346a9) gave SIGNOFF PASS at both levels with current
  density on the top's Metal1 and SRAM clock to capture flops open.
