Release 1.0 run
===============

Release 1.0 was built by one ``make signoff`` and one ``make handoff`` on a
clean clone of commit b2346a9, with ``build/`` an empty folder outside the
checkout. ``make signoff`` synthesized and laid out both levels, ran the whole
sign-off of each (``signoff run -j 4 --record``) and every own check, and
ended with exit status 2 because two own checks miss. ``make handoff`` then
wrote the views and exited 0. With every tool on four threads, ``make
signoff`` took 85 minutes and ``make handoff`` 7. CI (``.ci/run`` with an empty
HOME) passed on a separate clean clone of the same commit in 18 minutes.

How the release commit was reached
----------------------------------

Two clean runs came before it, and each found a miss that the earlier
worktree runs had not shown.

- CI on a clean checkout of 851d933 failed the trunk check at both levels:
  four small delay buffers on trunk nets took their input on Metal2 with a
  jog of 1.2 to 1.6 um, past the 1.0 um allowed around a pin, and two Metal5
  patches of minimum width lay wholly inside 0.4 um wires of the partition's
  root clock net. Commit 706b06d bounds a standard cell's pin access by the
  cell's outline grown by 1.0 um and skips a narrow shape inside a wide enough
  wire of the net. Its negative run lowers a 378 um Metal5 segment to Metal2
  and tapers another, and fails on both.
- The first release run, of adda356, gave SIGNOFF PASS for the partition and
  SIGNOFF FAIL for the top on one recovery path at the slow corner::

    fail recovery/func/slow_1p08V_125C: -0.012899 ns (at least 0),
      u_test_ctrl.u_core_reset.release_q$_DFF_PN0_/Q to
      u_test_ctrl.region_rst_q[5]$_DFF_PP0_/RESET_B; 1 of 1483 endpoints miss

  The path runs from the core reset synchronizer through the test-mode
  multiplexer and 36 repeaters across the die to the east strip's region
  register, and 13 of those repeaters were ``sg13g2_buf_2``. The route
  stage had read it at +0.12 ns. Commit b2346a9 adds a timing ECO stage on the
  routed top, which sizes up every ``sg13g2_buf_1``, ``_2`` and ``_4`` on a
  recovery path under 0.3 ns by the flow's timer, and routes the changed nets
  again. It sized 18 buffers, with 0 router violations. In the release run
  the path to ``region_rst_q[5]`` no longer sets the worst recovery, which is
  now +0.399 ns to ``u_test_ctrl.part_rst_q[3]``.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lira_part``
     - ``lira_acc``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, slow corner (ns)
     - +0.120 (func, bist), +0.394 (shift)
     - +0.015 ns (func, bist), +0.600 ns (shift)
   * - Recovery, slow corner (ns)
     - +1.220 (func, bist), +0.394 (shift)
     - +0.399 (func, bist), +0.600 (shift)
   * - Hold, fast corner (ns)
     - +0.097
     - +0.098 ns
   * - Static IR drop at the workload, VDD / VSS
     - 0.115% / 0.105% (limit 0.48%)
     - 0.569% (VDD), 0.660% (VSS) (limit 1.12%)
   * - Power at the workload, typical corner (mW)
     - 112.2
     - 575.1
   * - Port skew, slow corner (ns)
     - 0.110 (limit 0.5)
     - 0.140 (limit 0.5)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 17 of 20
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The summaries are ``runs/lira_part_signoff.txt`` and
``runs/lira_acc_signoff.txt``, and ``--record`` wrote the figures to
``runs/signoff.csv``. The top's last lines read::

    PASS  slack        69 of 69 items passed, 557 s
    PASS  ir           2 of 2 items passed, 1578 s
    PASS  drc          3 of 3 items passed, 2114 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lira_acc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The worst setup paths of both levels are SRAM read paths: the partition's
sum SRAM ``u_accum_p0_e`` to ``g_capture[0].captured[16]`` (+0.120 ns) and the
top's delay SRAM ``g_sram[0]`` to ``rd_word[4]`` (+0.015 ns).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Figure
     - Result
   * - ``make equiv``
     - both levels' final netlists against the RTL
     - PASS
   * - ``make check-flat``
     - setup +0.015 ns slow, hold +0.064 ns fast, insertion 3.261 ns, skew 0.716 ns; SRAM to capture flops 0.163 ns slow (limit 0.1), 0.091 ns fast
     - FAIL
   * - ``make check-trunk``
     - 9 of 9 partition trunk nets, 14 of 14 at the top
     - PASS
   * - ``make check-em``
     - partition within the limit on every layer (Metal1 0.77 at most); top VDD Metal1 1.16 on six segments, none of which goes on at both ends of the solver's table; top VSS Metal1 0.97; every other layer and via within
     - FAIL
   * - ``make check-util``
     - partition 66.08% placed (limit 72%), top 80.32% of its core
     - PASS
   * - ``make scan-check``
     - 21 chains at the top, 4 in the partition
     - PASS
   * - ``make check-four-state``
     - RTL and final netlists of both levels, no control output unknown
     - PASS
   * - ``make check-route``
     - 0 router violations and 0 opens at both levels; routed setup +0.07 and +0.05 ns, hold +0.10 and +0.08 ns (partition, top after the ECO)
     - PASS
   * - ``make check-negative``
     - every own check fails on its broken input
     - PASS

Hand-off
--------

``make handoff`` wrote 106 files to ``build/handoff``, listed with
their sizes and checksums in its ``MANIFEST``. The manifest names commit
b2346a9 "with local changes": these are ``runs/signoff.csv``, which
``--record`` rewrites, and the two layout pictures, which ``make signoff``
draws into ``doc/images``. The model against flat timing passed, with a
largest judged difference of -0.404 ns (the model reads less slack than flat timing), on the setup check of ``scan_out[14]`` at the slow corner, against the limit of 0.5 ns.

What was not run
----------------

- The stricter antenna deck that counts only diodes was not run on the top's
  GDS.
- The abstract was not compared with the GDS, and no chip-level routing was
  tried against it.
