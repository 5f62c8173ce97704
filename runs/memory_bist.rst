Memory BIST with planted SRAM faults
====================================

Every BIST run of the bench ended on fault-free SRAMs, so ``mbist_fail`` never
rose. The March engines' mismatch branch was excluded from coverage at both
levels, and the interface let ``mbist_done`` rise anywhere within 3,000
cycles, so six mutants of the BIST logic survived (part 1, 4 and 101, top 22,
92 and 102 in `mutants`_).

Fix
---

The RTL is unchanged. The bench now simulates the three SRAM macros with its
own models in ``tb/sram``, which keep the macros' pins and wrap the PDK's
behavioural cores. Each model enrols its instance path in a package at time 0.
A BIST command of a scenario can name one SRAM by kind, partition and macro,
with an address, a bit and a stuck value, and the bench plants the fault for
that run only, after checking that exactly one of the 28 enrolled models
matches. The simulator's model list and sign-off's ``[[macro]]`` entries of
both levels take these models, so the same faults run on RTL and on
netlists.

The BIST section of the interface now derives the edge at which each output
rises, and the bench checks both outputs at every edge of every BIST run. The
new run ``mbist_faults`` (commit 92a0e37) plants the faults below one at a
time, with ``mbist_en`` low for the seven edges that the interface asks
between runs and no core reset, then ends with a core reset and the engine
ready. The run ``mbist`` checks a fault-free end at edge 2,569.

.. list-table::
   :header-rows: 1
   :widths: 8 34 26 16 16

   * - Run
     - SRAM
     - Fault
     - ``mbist_fail``
     - ``mbist_done``
   * - 1
     - ``u_part0``, coefficient SRAM 0
     - bit 21 of address 37 at 0
     - 2,569
     - 2,569
   * - 2
     - ``u_part1``, sum SRAM of lane pair 0, even cycles
     - bit 50 of address 200 at 0
     - 2,569
     - 2,569
   * - 3
     - delay SRAM 2
     - bit 14 of address 93 at 1
     - 448
     - 2,569
   * - 4
     - delay SRAM 1
     - bit 30 of address 5 at 0
     - 784
     - 2,569
   * - 5
     - none
     -
     - stays low
     - 2,569

The partition faults sit where three survivors were: one ``done`` bit of
``u_part0`` (top 22), and engines that skip the r1 reads in ``u_part0``'s
coefficient SRAM 0 (part 1) and ``u_part1``'s first sum SRAM (top 92). A bit
stuck at 0 shows only to r1 reads, so those engines miss it.

Runs
----

On RTL, ``make sim`` passes all 12 runs in the simulator (14 s), and
``signoff run --only design,bench,coverage,mutants`` passes at both levels in
sign-off's simulator (``build/bist/so-part``, ``build/bist/so-top``). The log
of ``mbist_faults`` names each planted SRAM::

  fault: bit 21 of address 37 stuck at 0 in lira_acc_tb.dut.u_part0.u_coef_store.u_coef0.u_macro
  fault: bit 50 of address 200 stuck at 0 in lira_acc_tb.dut.u_part1.u_accum.u_accum_p0_e.u_macro
  fault: bit 14 of address 93 stuck at 1 in lira_acc_tb.dut.u_delay_buffer.g_sram[2].u_sram.u_macro
  fault: bit 30 of address 5 stuck at 0 in lira_acc_tb.dut.u_delay_buffer.g_sram[1].u_sram.u_macro

On netlists we ran sign-off's gate-level check alone at each level, which
runs all 12 bench runs on the synthesized and the final netlist from three
random starts and from all ones, with the SRAMs simulated by the same models:

.. code-block:: text

   signoff run -j 4 signoff/lira_part.toml --only gatesim --out build/bist/so-part-gates
   signoff run -j 4 signoff/lira_acc.toml --only gatesim --out build/bist/so-top-gates

The partition's run replaces all four partitions by their netlist, and the
planted SRAMs then appear as ``lira_acc_tb.dut.u_part0.u_u_coef_store.u_coef0.u_macro``
and so on. Its report gives::

  PASS  gatesim      24 of 24 items passed, 337 s
  final/test=mbist_faults pass passes from seed1, seed2, seed3, ones

The top's run keeps the partitions as RTL around the top's netlist
(``lira_acc_tb.dut.u_u_delay_buffer.g_sram[2].u_sram.u_macro``), and gives::

  PASS  gatesim      24 of 24 items passed, 179 s
  final/test=mbist_faults pass passes from seed1, seed2, seed3, ones

Neither of these runs both final netlists at once, so we also ran ``mbist``
and ``mbist_faults`` in the simulator of ``tools/tools.mk``, four-state from
unknown values, on ``build/layout/lira_acc/final.v`` with
``build/layout/lira_part/final.v`` for all four partitions, the simulator's
model list, the package ``rtl/common/lira_pkg.sv`` and the bench
(``build/bist/flat/files.f``). Both passed, in 11 s and 13 s, with the same
four faults planted in the netlists' macros, and ``mbist_faults`` with its
first fault left out failed there as below. This flat run has no make target
yet.

Sign-off's macro check, run alone at each level (``build/bist/so-part-macros``,
``build/bist/so-top-macros``), passes with the new models, whose pins show 0
differences from each macro's LEF.

Each check was run once on a broken input, written under
``build/bist/negative``, and failed as it should, in both simulators:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Broken input
     - Bench message
   * - ``mbist``, end expected at edge 2,568
     - ``mbist_done 0 at edge 2568 of the BIST run, expected to rise at edge 2568``
   * - ``mbist``, end expected at edge 2,570
     - ``mbist_done 1 at edge 2569 of the BIST run, expected to rise at edge 2570``
   * - ``mbist_faults``, first fault not planted
     - ``mbist_fail 0 at edge 2569 of the BIST run, expected to rise at edge 2569``
   * - ``mbist_faults``, run 3 expected at edge 447
     - ``mbist_fail 0 at edge 447 of the BIST run, expected to rise at edge 447``
   * - ``mbist_faults``, first fault named in a partition 7, which does not exist
     - ``0 SRAM models match u_part7 and u_coef0 of 28 enrolled``

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After (92a0e37)
   * - ``mbist_done`` at the ports
     - within 3,000 cycles
     - edge 2,569 exactly
   * - Coverage exclusions
     - mismatch branch, at both levels
     - none
   * - Lines and branches, partition
     - 100%, 2 of 113 points left out
     - 202 of 202, 74 of 74
   * - Lines and branches, top
     - 100%, 2 of 608 points left out
     - 1,097 of 1,097, 440 of 440
   * - Mutants, partition
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - Mutants, top
     - 29 of 30, 15 of 20
     - 30 of 30, 17 of 20
   * - Bench runs
     - 11
     - 12

Not checked
-----------

- A fault is a stuck-at bit in the read data of one address. Coupling,
  transition and address decoder faults are not planted.
- A fault in a partition raises ``mbist_fail`` only with ``mbist_done``, so
  for those SRAMs the bench sees that the fault was found, not which read
  found it.
- No fault is planted where only the descending elements or the last
  ascending r0 would find it, and the interface gives no edge for that case.
- The netlist runs have no delays. That BIST runs at ``core_clk`` speed rests
  on sign-off's timing of the ``bist`` mode.
- The four-state and scan shift scripts keep the PDK's own SRAM models.
- No whole sign-off run has been made with the new bench. Of its checks that
  read the bench, design, bench, coverage, mutants, gatesim and macros were
  run as above, and power was not.

.. _mutants: mutants.rst
