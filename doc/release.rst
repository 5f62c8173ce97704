Lira-ACC release 1.0
====================

Release 1.0 of Lira-ACC is the top ``lira_acc`` with four placed copies of
the partition ``lira_part``, as the flow of commit b2346a9 builds them from a
clean checkout. Later commits change only documents, run records and the list
of pending items. The block is handed over as one hard block with the views
that ``make handoff`` writes, described in the Lira-ACC integration notes. Its
figures come from one clean run, whose record is "Release 1.0 run" among the
run records.

Both levels give SIGNOFF PASS, the partition on 28 checks and the top on 29.
Two of the project's own checks still miss, so the design is not signed off
against its specification. Both stand in ``signoff/pending``.

What changed since the first full pass
--------------------------------------

The first full pass was the layouts of commit 4381a69, on which both levels
gave SIGNOFF PASS while four of the project's own checks still missed. Since
then:

- Limits. The size ceiling is twice each level's planned count at the check's
  ratio, 27,000 cells at the partition and 33,000 at the top, and each level
  is held to its outline at RTL freeze by a goal on die area.
- Flat timing. The flat run reads the platform's standard-cell Liberty, as
  the layout and sign-off do. The kit's own copy has other capacitance
  ranges, which caused the flat run's setup and hold misses inside the
  partition (see ``runs/flat_timing_arcs.rst``).
- Clocks. Each SRAM's functional and BIST clock pins hang on the same
  delay chain, and the last buffer of each chain is sized to its goal. Skew
  across the hierarchy went from 0.909 ns to 0.716 ns at the slow corner, and
  SRAM clock to capture flops from 0.528 ns to 0.163 ns.
- Resets. Both levels share one shift-mode budget for ``core_rst_n``, and
  placed reset trees with repeaters run from each bypass multiplexer. The
  top's release registers stand among their loads, and a timing ECO on the
  routed top sizes up the small repeaters of the release to the east strip.
- Power grid. The top's TopMetal1 straps are tied east-west by Metal5 ties
  every fourth row, and the partition's ir run is fed at the top's TopVia2
  cuts over it.
- Memory BIST. The bench plants a stuck-at bit in each of the three SRAM
  kinds in turn and checks ``mbist_fail`` and ``mbist_done`` at their exact
  cycles, on RTL and on the final netlists, so coverage excludes nothing.
- Checks. CI fails on router violations and on routed negative slack that
  ``signoff/pending`` does not list. The trunk check bounds a standard cell's
  pin access by the cell's outline and skips minimum-width patches inside
  wider wires of the net. The current density check counts the misses whose
  current goes on at both ends of the solver's table.
- Hand-off. ``make handoff`` writes the merged GDS, the LEF abstract, Liberty
  models by mode and corner, netlists, SPEF, SDC, supply maps and a manifest.

Open items
----------

- Current density on the top's VDD Metal1 is 1.16 times 0.42 of the LEF DC
  limit at 1.25 times the workload, on six segments. Each lies in a cell's pin
  tab at a node where the IR solver's current table does not balance. Every
  other layer and via of both levels is within the limit.
- SRAM clock to capture flops is 0.163 ns at the slow corner against the
  plan's 0.1 ns, at the partitions' accumulation SRAMs (0.091 ns fast).
- Setup slack is thin at both levels: +0.120 ns in the partition and
  +0.015 ns at the top at the slow corner, both on SRAM read paths.
- VSS on the north edge and VDD on the south edge are TopMetal1 taps, where
  the specification asks for TopMetal2.
