Top: whole sign-off runs
========================

Run: ``signoff run signoff/lira_acc.toml`` (signoff 1.6d) on the top's layout
as the flow of commit cca92cd builds it, with the partition's views and GDS of
the same flow. It took 50 minutes. Verdict: SIGNOFF FAIL. The report was not
recorded (``--record``), since the run did not pass.

What passed
-----------

Every check but the five below: lock, design, bench, coverage, mutants (28 of
30, 15 of 20 control), gatesim on the synthesized and final netlists, equiv and
rtl (88 of 22,158 compare points of the fit's products rest on 64 random runs of
20,000 cycles), structure, crossings, placement, macros, grid, routing (0 of
50,559 nets open, no short, no rule marker), power, corners, parasitics,
clocks, electrical, sdc, constrained, exceptions, levels and goals. Excerpts of
its figures::

    setup_slack_ns=0.479458 (shift, slow)   hold_slack_ns=0.048257 (shift, fast)
    setup func slow 0.4995  typ 1.8070  fast 2.1851
    hold  func slow 0.2892  typ 0.1584  fast 0.0483
    recovery func slow 0.89744 ns, u_test_ctrl.u_core_reset.release_q to region_rst_q[4]
    synth_cells=33146  placed_cells=49555  utilisation_pct=80.74
    power_mw=562.0 (macros 475.5, each lira_part counted with 109.3)
    router_violations=0  wire_length_um=3287130

What failed
-----------

``antenna``
    ``net18075 on Metal4 at u_part2/scan_in[2] (ratio 358.52, at most 200.00)``
    and the same pin of ``u_part3`` (293.23). The partition's abstract gives
    these pins' gate area on Metal5, where the partition's own wire first
    reaches the gate; the router's check counts the gate from Metal5 up and
    found nothing, while sign-off counts it on every layer of the top's wire.

``ir``
    ``2.204 % (at most 1.12), 26.4 mV at clkbuf_leaf_24_clock_east_2_net
    (3970.52, 185.522)``, with the note ``VDD over its 3 pin shapes on
    TopMetal2; VSS over its 2 pin shapes on TopMetal2``. Sign-off feeds a net
    over its pins on their highest layer, so the inner buses' taps on
    TopMetal1 fed nothing.

``drc``
    ``106917 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42
    um'`` and 40,741 of M4Fil.c. The density deck itself found no fault. The
    fill step shrank the free area by half the width in y as well as x, so
    1 x 4 um rectangles on the vertical layers reached over wires.

``lvs``
    1,033 shorts and 92,039 (partition) plus 1,265 (SRAM) faults at the macros'
    edges, from the same fill rectangles lying over wires and pins.

``slack``
    ``min_period -0.03779 ns, u_part0/core_clk; 4 of 4 endpoints miss``. The
    partition's slow view gave ``minimum_period`` 6.48779 ns: its worst path
    in the flow was a recovery path through a string of 37 repair buffers on a
    region reset (-0.03 ns).

Changes made from it
--------------------

- The fill step shrinks the free area by half the width in x and half the
  height in y. Refilled, the same GDS had no fill within 0.42 um of a wire on
  Metal1 to Metal5 (KLayout separation check of fill against drawn metal).
- The partition's three region resets get placed buffer trees. The partition
  then routes at +0.11 ns setup and +0.10 ns hold in the flow, and its slow
  view gives ``minimum_period`` 6.34024 ns.
- The top's routing stage puts an antenna diode beside each of the
  partitions' 628 connected inputs before global routing.
- The configuration feeds each supply net at all five of its taps
  (``[power] sources``).

The rebuilt top (flow of the commit that adds the diodes) routes with no
router violation, at +0.34 ns
setup and +0.08 ns hold in the flow's extraction (placement: -0.15 ns).
``signoff run signoff/lira_acc.toml --only antenna`` on it passes: no net
breaks an antenna rule. It has not been through a whole sign-off run; the partition, rebuilt with its reset
trees, has not been through one again either.

Second whole run
----------------

Run: ``signoff run --record signoff/lira_acc.toml`` on the top as the flow of
commit 4381a69 builds it (reset trees, diodes at the partition inputs, mended
fill, five taps a net, trunk tapers widened and routed again), with the
partition of the same commit after its own passing run. It took 64 minutes.
Verdict: SIGNOFF PASS, 30 checks passed, and its figures are in
``runs/signoff.csv`` (summary in ``runs/lira_acc_signoff.txt``)::

    SIGNOFF PASS lira_acc: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup func slow 0.1145  shift slow 0.3829  bist slow 0.1145 (ns)
    hold  func fast 0.0836  shift fast 0.0836  bist fast 0.0836 (ns)
    drop/VSS 0.72642 % (at most 1.12), 8.72 mV at u_delay_buffer.g_sram[2].u_sram.u_macro
    drop/VDD 0.66008 % (at most 1.12), 7.92 mV at input10053
    routing 0 of 50613 signal nets open, 0 shorts, 0 violations; antenna 0 nets
    lvs compared 167392 instances, 50615 nets and 586 ports; 0 shorts, 0 opens
    power_mw=567.65  clock_latency_ns=2.721  clock_skew_ns=0.409  utilisation_pct=80.75
    mutants 28 of 30 (all), 15 of 20 (control)

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - First run (layout of cca92cd)
     - Second run (layout of 4381a69)
   * - antenna
     - 2 nets over the ratio
     - pass
   * - IR drop, worst net
     - 2.204% (VSS, 2 of 5 taps)
     - 0.726% (VSS, 5 taps)
   * - DRC
     - 147,658 fill markers
     - 0 markers
   * - LVS
     - 1,033 shorts
     - clean
   * - partition minimum period margin
     - -0.038 ns
     - +0.109 ns
   * - worst setup, slow corner
     - +0.479 ns
     - +0.115 ns
   * - worst hold, fast corner
     - +0.048 ns
     - +0.084 ns

Not checked in this run, as its notes say: the kit's extra DRC rules (off in
the configuration for a design of this size), the SRAMs' and the partitions'
insides (the partition has its own passing run on the same GDS), glitch power,
and 88 of 22,158 compare points of the fit's products, which rest on random
simulation rather than a proof. The own checks that read this run's results
(flat timing, current density) are in ``signoff/pending`` with their figures.
