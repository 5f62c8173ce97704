Lira-ACC releases
=================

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
