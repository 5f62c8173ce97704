Release 1.4 run
===============

Release 1.4 was built from a clean clone of commit bc575b9 with an empty
``build/`` and every tool on four threads: ``make signoff`` (116 minutes),
then ``make extra-drc`` (40 minutes) beside ``make handoff``. Both levels gave
SIGNOFF PASS, the partition on 29 checks and the top on 30. Three of the
project's own checks failed in that run, and were mended in commits 6cd51c8
and dca5330, which change no input of the layouts or of sign-off:

- The negative run of ``flat-wires`` still failed on its broken SPEF, but with
  a new message: the SPEF join now stops at the pin that has lost its top net.
  Its expected message was changed.
- The negative run of ``check-stage-timing`` named the worst endpoint of
  release 1.2 (``u_accum.sum[63]``). The new netlist moved it to
  ``u_filter.rounded[16]``, where the run still failed as meant. The expected
  message no longer names the endpoint.
- ``make handoff`` stopped in the models' flat reference, on 1,480 drivers
  without wires inside the partitions: the open outputs of the 370 spare cells
  of each copy. That count now takes only drivers with loads, as flat timing
  does.

Those two negative runs failed as meant at 6cd51c8 in the same build folder. The
hand-off then stopped at its manifest, which refuses an empty file, on the
models' SPEF warning lists, now empty. Commit dca5330 writes such a list only
when it holds a warning, and ``make handoff`` then passed in 13 minutes. The sign-off summaries are ``lira_part_signoff.txt`` and
``lira_acc_signoff.txt`` beside this record, and the recorded figures are in
``signoff.csv``.

The sources
-----------

The RTL, bench and model are release 1.3's patched copy. Against the copy in
release 1.3's build (``build/eco/src``) the diff of ``rtl``, ``tb``, ``model``
and ``tests/model`` is empty but for the scenario generator, which moved from
``eco/`` to ``model/``::

    $ for d in rtl tb model; do diff -r $d .../build/eco/src/$d; done; diff -r tests/model .../build/eco/src/tests/model
    Only in model: gen_saturation.py

The scenarios of ``tests/cases`` equal the copy's line for line below their
first line, which names the generator.

Release 1.3 against 1.4
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (cd845ec)
     - Release 1.4 (bc575b9)
   * - Synthesized cells, partition and top
     - 26,984 and 33,191 (the patched copy)
     - 26,984 and 33,191
   * - Spare islands, partition and top
     - none
     - 37 and 49
   * - Spare cells by kind, partition (top)
     - none
     - ``inv_1`` 74 (98); ``buf_2``, ``nand2_1``, ``nor2_1``, ``xnor2_1``,
       ``mux2_1``, ``a21oi_1``, ``o21ai_1`` and ``sdfrbpq_1`` 37 each (49);
       with four tie cells an island
   * - Spare cells as a share of the synthesized cells
     - 
     - 1.37% and 1.48%
   * - Partition utilization, start, placed, final
     - 62.0%, 66.1%, 69.96%
     - 62.0%, 67.16%, 71.33% (limit 72%)
   * - Top rows filled, placed and final
     - 40.6%, 42.40%
     - 40.93%, 42.64%
   * - Partition setup (slow) and hold (fast)
     - +0.156 ns, +0.075 ns
     - +0.218 ns, +0.097 ns
   * - Top setup, recovery (slow) and hold (fast)
     - +0.270 ns, +0.185 ns, +0.107 ns
     - +0.270 ns, +1.367 ns (func; +1.232 ns in shift), +0.106 ns
   * - Flat insertion and skew, slow corner
     - 3.161 ns, 0.527 ns
     - 3.400 ns, 0.626 ns (limits 5.1 and 0.8 ns)
   * - Static IR drop, partition
     - 0.113%
     - 0.110% VDD, 0.120% VSS
   * - Static IR drop, top
     - 0.561% VDD, 0.842% VSS
     - 0.611% VDD, 0.846% VSS
   * - Current density at 1.25 times the workload, worst of the limit
     - 0.710 (partition Metal1), 0.633 (top Metal1), 0.484 (TopMetal2)
     - 0.561 (partition Metal1), 0.628 (top Metal1), 0.512 (TopMetal2)
   * - Power at the workload, typical corner
     - 106.4 mW and 553.1 mW
     - 113.3 mW and 581.4 mW
   * - Router violations
     - 0 and 0 (the ECO stage's log)
     - 0 and 0 (``make check-route``)
   * - SPEF reader warnings in flat timing
     - 1,160 a read
     - 0

The partition's setup and hold gained because the flow now reads vias at the
technology LEF's resistance, as sign-off does (the "Flow against sign-off
timing" record). The partition's worst setup path is
``u_filter.g_lane[0].group_sum[0][8]`` to ``u_filter.rounded[16]``, and its
worst hold the sum register into the SRAM write data (``sum[65]`` to
``A_DIN[1]``). The top's recovery rose from +0.185 to +1.367 ns. Flat skew
rose by 0.1 ns, to 0.626 ns, from the partition's later registers (3.400 ns
latest against the top's 3.035 ns). Power rose by 7 mW a partition and 28 mW
at the top. The split by group made after this release (record "Power of
releases 1.3 and 1.4 by group") puts all of it in the partition's clock
trees below the clock gates, which the tree builder built with skew on
purpose, and 0.25 mW on the spare cells.

Sign-off
--------

::

    SIGNOFF PASS lira_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lira_acc: 30 passed; not applicable: frozen, rebuilt, faults, record

The spare cells were read by every check. No configuration lists them, since
no check reported them: LVS compared 130,907 instances in the partition and
166,998 at the top with no fault, equivalence and the rtl check proved both
levels, and the bench's twelve runs passed on both netlists.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Check
     - Figure
     - Result
   * - ``make equiv``
     - both final netlists proved equal to the RTL
     - PASS
   * - ``make check-floorplan`` (in ``make all``)
     - 37 and 49 whole islands (at least 36 and 45); 197.7 um and 247.2 um
       at most from a row position to a whole island (limits 200 and 250 um)
     - PASS
   * - ``make check-flat``
     - every mode and corner; 0 SPEF reader warnings, 9,436 coupling ends
       renamed; setup +0.218 ns, hold +0.097 ns
     - PASS
   * - ``make check-em``
     - solve against sign-off 0.00066 mV at most
     - PASS
   * - ``make check-trunk``, ``check-util``, ``scan-check``,
       ``check-four-state``, ``check-route``
     - 4 and 21 chains shift; 0 router violations
     - PASS
   * - ``make check-stage-timing``
     - 240 endpoints a level; flow minus sign-off +0.110 ns at most in the
       partition (func, slow setup), +0.063 ns at the top (shift, slow setup)
     - PASS
   * - ``make check-negative``
     - every run failed as meant but ``flat-wires`` and ``stage-timing``,
       which failed for another reason; both failed as meant at 6cd51c8
     - FAIL at bc575b9, PASS at 6cd51c8
   * - ``make extra-drc``
     - partition 1,300 s, top 2,378 s, no marker
     - PASS
   * - ``make handoff`` (at dca5330)
     - 146 files; models against flat timing +0.014 ns optimistic at most
       (hold of ``reg_rdata[9]``, limit 0.020 ns), -0.133 ns pessimistic at
       most; abstract against GDS 0 misses, 586 of 586 pins
     - PASS

The kit's extra rules passed at both levels::

    PASS  drc          3 of 3 items passed, 1300 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 2378 s
            note: black boxes, not checked inside: lira_part (passed in .../signoff/lira_part/report.json)

Not run or weak
---------------

- The partition's extra DRC run does not check density; the top's does.
- Flow against sign-off timing: in the partition the flow reads 13 of the 20
  worst slow setup endpoints more than 50 ps better than sign-off (+0.110 ns
  at most), from the flow's nominal extraction against sign-off's 1.12 times
  capacitance at the slow corner. Its setup repair keeps 0.3 ns for that.
- The models' flat reference was changed after the release's sign-off ran; it
  reads only its own outputs, and its figures are from the second hand-off run.
