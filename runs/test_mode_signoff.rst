Sign-off of the test modes' constraints
=======================================

Two checks were weaker in the sign-off configurations and constraints of
release 1.5 than the requirements and the locked limits ask:

- Both top configurations listed the ``bist`` mode's reset crossings under
  scheme ``other``, as if ``test_mode`` bypassed the reset synchronizers
  there. The ``bist`` mode holds ``test_mode`` at 0, so sign-off listed those
  crossings with a reason and did not verify them.
- Both levels' constraints held ``scan_en`` constant in every sign-off mode,
  so sign-off timed neither its setup nor its hold. Only the layout's own
  mode bounded it, with a six-period multicycle at nominal wires.

Commit 3e9a106 puts ``bist`` beside ``func`` in the reset entry of
``signoff/lira_acc.toml`` and ``signoff/lira_acc.eco.toml`` and leaves
``scan_en`` free in the ``shift`` mode of both levels' constraints, with
``test_mode`` held at 1. The flow mode of the constraints, which synthesis
and layout read, is unchanged, so the layouts come from the same inputs as
release 1.5's.

Runs
----

A first ``make signoff`` on a clean clone of 3e9a106 was stopped in the
partition's sign-off: with ``scan_en`` free, sign-off searched the
partition's ``shift`` mode for crossings for the first time and failed on
``core_rst_n``, which the partition's ``shift`` constraints leave
asynchronous::

    FAIL  crossings    5 of 6 items passed, 48 s
            fail unlisted/shift: 176 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_part_in.smp_valid_q (core_clk). [...]

That is the reset bypass of the ``shift`` mode, which the top lists under
scheme ``other``. Commit a019d93 lists it the same way in
``signoff/lira_part.toml``, for ``shift`` alone.

The release run is ``make signoff`` on a clean clone of a019d93 with an
empty ``build/`` and every tool on four threads (176 minutes). It rebuilt both
levels from the sources, signed them off, ran the project's own checks and
then ``make eco-signoff``, which rebuilt release 1.5's metal ECO on the
rebuilt top and signed it off. After it, ``make eco-handoff`` and then
``make eco-extra-drc`` ran in the same clone, with ``make extra-drc-part``
beside them. The routed DEFs of both levels
are byte-equal to those of the first clean build of 3e9a106.

::

    SIGNOFF PASS lira_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lira_acc: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS lira_acc-eco: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed

The "before" lines below come from ``signoff run --only crossings,slack``
with the configurations and constraints of commit add9554 (release 1.5), run
on the databases of the first clean build (3e9a106) for both levels and of
the release run for the ECO, whose layout inputs in the flow mode are those
of release 1.5. The "after" lines come from the
release run's reports (``build/signoff/NAME/crossings/crossings.tsv`` and
``build/signoff/NAME/timing/shift/CORNER/sta.tsv``).

Reset crossings of the bist mode
--------------------------------

The top, before (add9554)::

    PASS  crossings    10 of 10 items passed
            note: mode shift only shifts scan chains, and was not searched
            note: listed with a reason, and not verified: other/core_rst_n
    bist  core_rst_n  asynchronous  u_reg_bridge.u_core_flag.meta       reg_clk   other/core_rst_n
    bist  core_rst_n  asynchronous  u_reg_bridge.u_core_flag.release_q  reg_clk   other/core_rst_n
    bist  core_rst_n  asynchronous  u_test_ctrl.u_core_reset.meta       core_clk  other/core_rst_n
    bist  core_rst_n  asynchronous  u_test_ctrl.u_core_reset.release_q  core_clk  other/core_rst_n
    bist  reg_rst_n   asynchronous  u_test_ctrl.u_reg_reset.meta        reg_clk   other/core_rst_n
    bist  reg_rst_n   asynchronous  u_test_ctrl.u_reg_reset.release_q   reg_clk   other/core_rst_n

After (a019d93)::

    PASS  crossings    12 of 12 items passed
            note: listed with a reason, and not verified: other/core_rst_n
    bist  core_rst_n  asynchronous  u_reg_bridge.u_core_flag.meta       reg_clk   reset/core_rst_n
    bist  core_rst_n  asynchronous  u_reg_bridge.u_core_flag.release_q  reg_clk   reset/core_rst_n
    bist  core_rst_n  asynchronous  u_test_ctrl.u_core_reset.meta       core_clk  reset/core_rst_n
    bist  core_rst_n  asynchronous  u_test_ctrl.u_core_reset.release_q  core_clk  reset/core_rst_n
    bist  reg_rst_n   asynchronous  u_test_ctrl.u_reg_reset.meta        reg_clk   reset/core_rst_n
    bist  reg_rst_n   asynchronous  u_test_ctrl.u_reg_reset.release_q   reg_clk   reset/core_rst_n

The six ``bist`` crossings now pass the ``reset`` scheme's structure check,
that the raw reset reaches only its synchronizer chains, as in ``func``. The
``other`` entry now covers ``shift`` alone, where sign-off searched for the
first time and took 1,499 crossings of the reset bypass at the top and 176
at the partition. The ECO's configuration gives the same
lines for ``bist``, and 1,500 ``shift`` crossings of the bypass, one more
for the ECO's flop.

scan_en in the shift mode
-------------------------

Before (add9554), the ``shift`` mode of both levels held ``scan_en`` at 1,
and no endpoint's path started at it::

    lira_part  sdc  set_case_analysis  1  ports:scan_en
    lira_acc   sdc  set_case_analysis  1  ports:scan_en
    (no slack line from scan_en at any corner)

After (a019d93), ``scan_en`` is free in ``shift`` and timed at 40 ns, with an
input delay of 16 ns at the top (40% of the period) and 24 ns at the
partition (the top's 60%). The worst lines of the sign-off reports, setup at
the slow corner and hold at the fast corner::

    lira_part  slack  max  setup  12.423111  u_accum.g_capture[1].u_capture_gate.u_cell/SCE  scan_en
    lira_part  slack  min  hold    0.489972  u_filter.g_lane[3].low_product[3][14]$_DFF_P_/SCE  scan_en
    lira_acc   slack  max  setup  17.054482  u_part3/scan_en  scan_en
    lira_acc   slack  min  hold    0.621701  u_resample_front.s2_data[194]$_DFF_P_/SCE  scan_en
    lira_acc-eco  slack  max  setup  17.054836  u_part3/scan_en  scan_en
    lira_acc-eco  slack  min  hold    0.621640  u_resample_front.s2_data[194]$_DFF_P_/SCE  scan_en

The worst path of 2,915 of the partition's endpoints and 6,696 of the top's
starts at ``scan_en`` (6,697 at the ECO's top): the scan enables of the
flops and the test enables of the clock gates. Sign-off's count of timed
endpoints rose by as much, from 21,319 to 24,234 at the partition, from
48,373 to 55,069 at the top and from 48,382 to 55,079 at the ECO's top.
No other recorded figure changed (``runs/signoff.csv``). The worst slack of
the ``shift`` mode stays in the recovery of the reset bypass, +1.232 ns at
the top and +0.967 ns at the partition, and its hold at +0.106 and
+0.097 ns.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Check
     - Figure
     - Result
   * - ``make equiv``, both levels' final netlists
     - equivalent with ``scan_en`` at 0
     - PASS
   * - ``make check-flat``
     - 6 modes and corners; 3.400 ns insertion and 0.626 ns skew at the
       slow corner, SRAM to capture 0.039 ns
     - PASS
   * - ``make check-trunk``, ``check-util``, ``scan-check``,
       ``check-four-state``, ``check-route``, ``check-stage-timing``
     - 9 and 15 trunk nets; 4 and 21 chains shifted; route check clean;
       stage timing within its 0.15 ns bound
     - PASS
   * - ``make check-em``, run again after SciPy was installed
     - worst 0.561 of the limit at the partition (Metal1), 0.628 at the top
       (Metal1), 0.512 on TopMetal2
     - PASS
   * - ``make check-negative``, run again after SciPy was installed
     - 18 negative runs, each failing or passing as meant, ``em-narrow``
       and ``em-power`` among them
     - PASS
   * - ECO: ``make eco-verify``, ``eco-timing``, ``eco-route``,
       ``eco-scan``, ``eco-four-state``, ``eco-four-state-netlist``,
       ``eco-layers``, ``eco-release-checks``, ``eco-negative``
     - 22,172 endpoints over 65,536 patterns, 0 differ; +1.997 ns setup and
       +0.236 ns hold through the ECO's nets; 21 chains, chain 18 at 1,651;
       no base layer differs; 6 flat runs; 4 negative runs fail as meant
     - PASS
   * - ``make eco-handoff``
     - 146 files; models against flat timing +0.014 ns optimistic at most
       (hold of ``reg_rdata[9]``), -0.152 ns pessimistic at most (setup of
       ``scan_en`` in ``shift``, newly timed; -0.133 ns before); abstract
       against GDS 586 of 586 pins; the top's abstract equal to release
       1.4's
     - PASS
   * - ``make eco-extra-drc``
     - the kit's extra rules on the ECO's GDS, 3 of 3 items, 2288 s
     - PASS
   * - ``make extra-drc-part``
     - the kit's extra rules on the partition's GDS, 3 of 3 items, 1258 s
       (density not checked at this level)
     - PASS

``make signoff`` itself ended with exit status 2: the machine of the run had
no SciPy at first, so ``make check-em`` and two negative runs of the current
density check (``em-narrow``, ``em-power``) stopped at ``import scipy``. The
README names SciPy as a need of ``make check-em``. It was installed with
``python3 -m pip install scipy`` (1.17.1), and both targets ran again in the
same clone on the same build.

Not run or weak
---------------

- The "before" lines were taken on the clean builds of this record, not on
  release 1.5's own databases, which did not survive. Their layouts come from the same
  flow-mode inputs, and every recorded figure of the release run equals
  release 1.5's but the endpoint counts above.
- The crossings check does not search scan paths: it takes ``scan_en`` and
  ``scan_in`` as 0 in every mode, so the new ``shift`` search covers the
  functional paths with the reset bypass on.
