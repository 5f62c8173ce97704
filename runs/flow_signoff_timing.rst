Flow timing against sign-off timing
===================================

The flow read release 1.3's first new ECO paths up to 0.7 ns better than
sign-off did, and it read the partition's scan hops between filter lanes
differently from sign-off at the fast corner. We compared the two readings
endpoint by endpoint on both levels and traced each difference above 50 ps.

``make check-stage-timing`` takes sign-off's 20 worst setup and 20 worst hold
endpoints of each mode (func, shift, bist) at each corner (slow, fast) from
``timing/MODE/CORNER/sta.tsv`` of a sign-off run. It reads them again in the
flow's own session on the finished database, which is ``read_checkpoint``, both
repair corners in one session, the constraints after the tree, the repair
tools' aim and the flow's extraction, as ``flow/route.tcl`` has them. The flow
times only its own functional set-up, with ``scan_en`` free. So func is read in
that set-up, and shift and bist from the same constraints under the mode's
name, which gives the mode's period and case analysis. Each level writes
``build/checks/stage_timing/LEVEL/table.txt`` with both slacks and the
difference, and every difference above 50 ps is marked. The check fails when it
cannot read sign-off's timing or an endpoint, and where the flow reads an
endpoint more than 0.15 ns better than sign-off. ``make negative-stage-timing``
lowers the partition's worst func setup slack by 0.5 ns in a copy of sign-off's
timing, and the check then fails::

    stage timing: lira_part: 1 endpoints read more than 150 ps better by the flow than by
    sign-off, worst +0.580 ns at u_accum.sum[63]$_DFF_P_/D (func slow setup)

Cause and fix
-------------

We timed the flow's session once more with sign-off's own SPEF of each corner
read in place of the flow's extraction, and the constraints read after it. The
partition then agreed with sign-off within 10 ps on 79 of 80 func endpoints. This clears the libraries, the SRAM
views, the 5% derates, the uncertainty, the propagated clocks and the two
corners in one session. Sign-off's SRAM views differ from the kit's, which the
flow reads, only in a unit on ``max_capacitance``. The differences come from
extraction.

- **Via resistance, a fault of the flow, fixed.** The platform's ``setRC.tcl``
  sets every via from Via1 to TopVia2 to a tenth of the technology LEF's
  resistance (2 ohm for 20). Sign-off extracts with the LEF's values. In
  the partition's sign-off SPEF a short net's resistors add up to about
  120 ohm, against 12 ohm in the flow's extraction. ``read_checkpoint`` now
  puts the LEF's cut resistance back after ``setRC.tcl``, so every stage's
  estimates, repairs and extraction see sign-off's vias. With it, the
  resistance of the flow's extraction is within 0.5% of sign-off's (median
  ratio of the nets' resistance 0.996).
- **Capacitance by corner, the flow's margin.** The flow extracts both corners
  at the rules' nominal capacitance. Sign-off takes its extraction 12% up at
  the slow corner and 12% down at the fast one (``*C_UNIT 1.12 PF`` and
  ``0.88 PF``). The flow's own extraction reads a median 4.5% more capacitance
  than sign-off's nominal. On the rebuilt partition the flow reads slow
  setup up to 0.058 ns better than sign-off, and the top's shift-mode reset
  paths across the die 0.091 ns worse at the fast corner. On release 1.3's ECO
  database the long new path from ``u_accum.index_d[6][0]`` to
  ``u_accum.stored_limit[1]`` still reads 0.257 ns better with the vias fixed,
  0.082 ns when the flow's extraction is scaled to sign-off's corners. The
  flow keeps 0.3 ns of setup margin in repair, and the ECO 0.4 ns of
  uncertainty on its new paths, for this.
- **Clock trunk width, sign-off's reading, flow pessimistic.** Sign-off's rules
  hold one width for each layer, so they read the double-width clock trunk at
  about 1.4 times the flow's resistance (``clock_root_net`` 1,984 ohm against
  1,389). The far taps' clocks arrive later at sign-off. This and the port
  budgets (below) make the flow read hold at the slow corner at the
  partition's inputs up to 0.18 ns worse than sign-off. No endpoint of the
  rebuilt layouts reads better in the flow for this.
- **Port budgets, the flow's set-up.** The constraints take the register
  nearest the mean clock arrival as the ports' reference when they are read.
  The flow reads them before extraction and sign-off after its SPEF, so the
  reference register can differ. Reading the constraints again after
  extraction moved the partition's input hold by 0.05 ns. The flow's stages
  keep their order, since every such endpoint has 1.6 ns of setup or 0.27 ns
  of hold at sign-off.

One difference was not traced to its end: the output setup of ``scan_out[1]``
at the fast corner of the release 1.2 partition reads 0.10 ns worse in the flow
even on sign-off's SPEF and in func. It has 1.6 ns of slack.

Runs
----

Before: the release 1.2 clean build's finished databases with their sign-off
runs, read with the flow as it was at commit 8e2b52e. After: the flow of this
change, rebuilt with ``make finish-part views-part finish-top`` and read against
``signoff run -j 4 signoff/lira_part.toml --only slack --out build/so-part-slack``
and the same for ``lira_acc`` into ``build/so-top-slack``, both SIGNOFF PARTIAL
with the slack check passed. The comparison of the rebuild was::

    make check-stage-timing STAGE_TIMING_PART_SIGNOFF=build/so-part-slack \
      STAGE_TIMING_TOP_SIGNOFF=build/so-top-slack

and of release 1.2 the same with ``STAGE_TIMING_PART_LAYOUT``,
``STAGE_TIMING_TOP_LAYOUT`` and both sign-off folders pointed at its build.
Largest difference, flow minus sign-off, in ns,
over the 20 endpoints; bist reads as func on both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Level, mode, corner, check
     - Before
     - After
     - Over 50 ps after
     - Cause
   * - ``lira_part`` func slow setup
     - +0.186, +0.074
     - +0.049, -0.005
     - 0 of 20
     - vias (fixed), corner capacitance
   * - ``lira_part`` func slow hold
     - +0.035, -0.235
     - -0.001, -0.181
     - 19 of 20, flow worse
     - port reference, trunk width
   * - ``lira_part`` func fast setup
     - +0.110, -0.147
     - +0.049, -0.044
     - 0 of 20
     - vias (fixed)
   * - ``lira_part`` func fast hold
     - +0.102, +0.004
     - +0.020, -0.007
     - 0 of 20
     - vias (fixed): scan hops between lanes
   * - ``lira_part`` shift slow setup
     - +0.103, +0.094
     - +0.058, +0.053
     - 20 of 20
     - corner capacitance on the reset bypass
   * - ``lira_part`` shift fast setup
     - +0.114, +0.021
     - -0.029, -0.030
     - 0 of 20
     - vias (fixed)
   * - ``lira_acc`` func slow setup
     - +0.112, -0.004
     - +0.004, -0.003
     - 0 of 20
     - vias (fixed)
   * - ``lira_acc`` shift slow setup
     - +0.196, +0.120
     - +0.038, +0.035
     - 0 of 20
     - vias (fixed), corner capacitance
   * - ``lira_acc`` shift fast setup
     - +0.116, -0.001
     - -0.090, -0.091
     - 20 of 20, flow worse
     - corner capacitance on the reset across the die
   * - ``lira_acc`` hold, every mode and corner
     - +0.032, -0.016
     - +0.021, -0.011
     - 0
     -

Before, the check failed on both levels (partition +0.186 ns at
``u_filter.rounded[15]``, top +0.196 ns at ``u_test_ctrl.region_rst_q[5]`` in
shift). After, it passes on both.

With the vias read as sign-off reads them, the repairs work on the real delays:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off slack check, worst (ns)
     - Release 1.2
     - Rebuilt
   * - ``lira_part`` setup, slow
     - +0.157
     - +0.336
   * - ``lira_part`` hold, fast
     - +0.095
     - +0.113
   * - ``lira_part`` recovery, shift slow
     - +0.457
     - +0.581
   * - ``lira_acc`` setup, slow
     - +0.274
     - +0.272
   * - ``lira_acc`` recovery, slow
     - +0.186
     - +2.172
   * - ``lira_acc`` hold, fast
     - +0.107
     - +0.115

Not run
-------

- Only sign-off's slack check ran on the rebuilt layouts. The whole sign-off,
  flat timing, the views against flat timing and the hand-off were not run on
  them.
- The change alters every layout stage, so a later checkout no longer rebuilds
  release 1.2's layouts exactly, and release 1.3's ECO starts from different
  databases. Neither ECO was rebuilt.
- ``flow/eco_function.tcl`` sources ``setRC.tcl`` itself and was left as it
  was, so the ECO's own session still reads the vias at a tenth.
- The ECO trial that read 0.7 ns apart is not kept. We compared the final ECO
  database of release 1.3 instead, where its worst new path read 0.487 ns
  better in the flow before the change.
