Dropped-push flag for release 1.5, RTL simulation and synthesis
================================================================

Release 1.5 adds the sticky flag ``ERROR.push_dropped`` (bit 1, RW1C) and
reads ``ID`` as 0x4C524132, as the Lira-ACC interface gives them (sections
"Push acceptance", "Registers" and "Requests that meet"). Release 1.4 stays
frozen. The RTL, model and bench changes are patches in ``eco/``, which
``eco/eco.mk`` applies to a copy in ``build/eco/src``. The RTL patch touches
``rtl/top/lira_settings.sv`` alone. These runs are on commit 103d7d2, with the
simulator through the ``simulate`` macro and Verilator 5.046 for the second
build of the bench.

Placing a drop on a clear's cycle
---------------------------------

A write reaches the core at an edge that the host cannot predict, so release
1.3 left its clear-against-limit case to the model. The flag's meeting with a
clear needs the exact cycle, so the bench gains two commands:

- ``WRITE_PHASE`` posts a write and records the time since the last falling
  edge of ``reg_clk``, or checks it against the recorded one. With the bridge
  idle, two writes at one phase reach the core at the same edge after their
  start. 1,000 periods of ``core_clk`` are exactly 129 of ``reg_clk``, so
  the scenario spaces such writes by multiples of 1,000 cycles.
- ``READ_LINKED`` reads one of two values and records which one, or must give
  the same one as the recorded read.

Each step of the sweep posts a ``clear_counters`` write with a dropped push
``k`` cycles after its start, then a clearing ``ERROR`` write 1,000 cycles
later with its push ``k - 1`` cycles after its start. ``DROPPED`` leaves out a
drop in the cycle of its clear, and the flag keeps one, so the two reads of a
step must agree for every ``k``. The engine stays closing through the sweep,
with its drain held by ``sum_ready`` low, so every push is dropped. The first
and last steps lie outside every timing variant of the model and have fixed
values. In this bench the step with ``k`` = 20 is the meeting, which the
mutants ``clear_wins`` (command 5094) and ``set_on_drop_event`` (command 5064)
show.

The model now also leaves a drop in the cycle of a ``clear_counters`` write out
of ``DROPPED``, as the interface has always stated. Written again from the
patched model, the release's fourteen scenario files differ from
``tests/cases`` only in their four ``ID`` reads, which ``eco-src`` does in the
copy.

The new scenario
----------------

``drop_error`` (6,555 lines, 131,515 model cycles, one drain) covers:

- ``ERROR`` and ``ID`` read in the first cycle after a core reset.
- The flag set by a push dropped in a window, read, and absent from ``STATUS``.
- Each bit of ``ERROR`` cleared only by its own bit, beside a rejected
  coefficient access. Writes with bit 1 clear, and writes with bit 1 set to
  ``BASELINE`` and ``INIT_OFFSET``, leave the flag.
- The sweep above, 61 steps from ``k`` = 1 to 61, with the flag read set after
  every ``clear_counters`` step.
- A register reset alone in a window with a write in flight and the flag set,
  then ``ERROR`` and ``ID`` in the first cycle after it. The flag reads 1, and
  again after the window.
- A core reset alone in a window with a write in flight. The flag reads 0,
  and the replayed write lands.
- A core reset alone in a window with the flag set, then ``ERROR``, ``ID`` and
  ``DROPPED`` in the first cycle after it, all at their reset values.

Sign-off runs the bench twelve times at most, so ``eco/eco.mk`` merges
``drop_error`` after ``reg_reset``, the shortest run of one scenario, as
``reg_reset_drop_error``. ``designs/lira_acc_eco.json`` lists the twelve runs.
The mutants run ``drop_error`` alone.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Command
     - Last lines
     - Result
   * - ``make eco-model``
     - ``PASS test_clears_meet_a_drop``, ``18 of 18 passed``
     - pass
   * - ``make eco-cases``
     - ``drop_error: 6555 lines, 131515 cycles, 1 drains, 127 pushes dropped``
     - pass, file unchanged
   * - ``make eco-sim``
     - ``run workload: BENCH PASS`` to ``run mbist_faults_saturation: BENCH PASS``
     - 12 of 12
   * - ``make eco-verilator``
     - the same 12 lines
     - 12 of 12
   * - ``make eco-four-state``
     - ``four-state lira_acc eco_rtl PASS``
     - no control output unknown
   * - ``make eco-mutants``
     - ``14 of 14 mutants caught``
     - 14 of 14
   * - ``make eco-check``, the five above from an empty ``build/eco``
     - exit 0 in 70 s
     - pass
   * - ``make -k check``, with the copy already made
     - exit 0 in 617 s, sign-off's quick checks of both levels included
     - pass
   * - ``make eco-synth``
     - ``[FLOW-040] 33233 cells, 6692 of them registers``
     - netlist in ``build/eco/synth/lira_acc``

``reg_reset_drop_error`` ends with ``checked 12288 beats and 220 register
reads`` in both simulators.

.. list-table:: Time of each bench run, ms, from the two targets' own lines
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Simulator
     - Verilator
   * - ``workload``
     - 1,157
     - 947
   * - ``offset_sweep``
     - 1,634
     - 527
   * - ``push_gaps``
     - 1,203
     - 315
   * - ``closing``
     - 1,707
     - 965
   * - ``core_reset``
     - 1,152
     - 526
   * - ``reg_reset_drop_error``
     - 2,302
     - 3,699
   * - ``peaks``
     - 1,300
     - 851
   * - ``clamps``
     - 1,272
     - 689
   * - ``ready_random``
     - 860
     - 821
   * - ``coefficients``
     - 1,375
     - 936
   * - ``mbist``
     - 1,124
     - 511
   * - ``mbist_faults_saturation``
     - 2,789
     - 2,156
   * - All twelve
     - 17,875
     - 12,943

The simulator's times include its compile. Verilator's exclude its build,
which took about 12 s, and stay well within sign-off's 40 s for all runs.
The merged run is the longest in Verilator. Run alone on the same build,
``reg_reset`` took 447 ms and ``drop_error`` 2,527 ms, most of it the sweep's
122,000 cycles.

.. list-table:: Mutants on the ECO's patches
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - First failure of the drop_error run
   * - ``set_ignored``
     - ``ERROR`` read 0, expected 2 after a push dropped in a window
   * - ``clear_ignored``
     - ``ERROR`` read 2, expected 0 after an ``ERROR`` write of 3
   * - ``clear_wins``
     - sweep, ``ERROR`` read 0 where its ``DROPPED`` gave 1 (the meeting step)
   * - ``clear_on_bit_0``
     - ``ERROR`` read 0, expected 2 after an ``ERROR`` write of 1
   * - ``clear_without_address``
     - ``ERROR`` read 0, expected 2 after writes of 2 to ``BASELINE`` and ``INIT_OFFSET``
   * - ``cleared_by_clear_counters``
     - sweep, ``ERROR`` read 0, expected 2 after the first ``clear_counters`` step
   * - ``cleared_by_register_reset``
     - ``ERROR`` read 0, expected 2 after the register reset
   * - ``reset_ignored``
     - ``ERROR`` read ``0000000X`` in the first cycle after the first core reset. In Verilator the same mutant fails after the core reset with a write in flight (read 2, expected 0)
   * - ``set_on_drop_event``
     - sweep, ``ERROR`` read 0, expected 2 after the ``clear_counters`` step that meets its drop
   * - ``set_outside_clear``
     - the same read as ``set_on_drop_event``
   * - ``read_wrong_bit``
     - ``ERROR`` read 1, expected 2
   * - ``shown_in_status``
     - ``STATUS`` read ``00000083`` with mask ``ffffffe0``, expected 0
   * - ``id_unchanged``
     - ``ID`` read ``4c524131``, expected ``4c524132``
   * - ``id_bit_swapped``
     - ``ID`` read ``4c524232``, expected ``4c524132``

.. list-table:: Synthesis of the top, the same script and constraints, the partition as a black box
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sources
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ns)
   * - Release 1.4 (``make synth-top``)
     - 33,199
     - 6,691
     - 963,980
     - -0.619
   * - Release 1.5 patched copy (``make eco-synth``)
     - 33,233
     - 6,692
     - 964,217
     - -0.770

The one new register is ``u_settings.drop_error``. Both worst paths run inside
the estimate path, from the lock-mass sums to the fit, far from ``settings``.
The slack is by ideal clocks and wires by fan-out, so it only ranks the two
netlists.

Checks seen to fail
-------------------

- ``make eco-mutants ECO_MUTANTS=eco/cases/comment_only.patch``, a patch that
  changes a comment only, prints ``mutant comment_only survived`` and ``0 of 1
  mutants caught`` and fails. An empty patch file fails in the same way.
- ``make eco-sim ECO_PATCHES="eco/bench.patch eco/model.patch"``, the new
  bench and model on the frozen RTL, fails five runs, the first with
  ``BENCH FAIL read command 4898, address 000: rdata 4c524131, mask ffffffff,
  expected 4c524132``.
- ``drop_error.hex`` with one ``ZEROS`` command of the first sweep step a cycle
  short fails with ``BENCH FAIL write posted 44.739 ns after a reg_clk falling
  edge, the recorded one 1.189 ns, command 4669``.
- The linked read fails on the mutant ``clear_wins`` with ``gives value 0 of
  two, the linked read value 1``.

Not run
-------

- No sign-off run of the ECO. Sign-off's lock, design, bench, coverage and
  mutant checks under an ECO configuration are for the layout side, which
  holds that configuration.
- No layout, timing, equivalence or gate-level run of the patched top, and no
  scan shift simulation. The layout ECO stitches ``drop_error`` into the
  nearest top-level ``core_clk`` chain, and its scan shift run through every
  chain at the new length gives the figure.
- The four-state run covers the top only, since the partition does not change.
- The mutants ran in the simulator alone, except ``reset_ignored``, which was
  also run once in Verilator.
