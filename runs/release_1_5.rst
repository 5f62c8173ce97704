Release 1.5 run
===============

Release 1.5 was built from a clean clone of commit b2f2b44 with an empty
``build/`` and every tool on four threads. ``make signoff`` there rebuilt
release 1.4 and its sign-off (123 minutes). The clone was then brought to
commit d56e78d, which adds the ECO's targets and changes no input of release
1.4's layouts, and ran ``make check-route`` (release 1.4's levels, with the
route check's new reading of a metal ECO), ``make eco-signoff`` (92 minutes),
then ``make eco-extra-drc`` beside ``make eco-handoff``, and
``make eco-images``. From commit d56e78d on, ``make signoff`` runs
``make eco-signoff`` at its end, so one call makes the same run. The
sign-off summaries are ``lira_part_signoff.txt``, ``lira_acc_signoff.txt`` and
``lira_acc_eco_signoff.txt`` beside this record, and the recorded figures are
in ``signoff.csv``.

Release 1.4's levels gave the same figures as in their own release run: not
one of the 34 recorded figures of ``lira_part`` and ``lira_acc`` changed, and
every own check of ``make signoff`` passed.

Sign-off
--------

::

    SIGNOFF PASS lira_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lira_acc: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS lira_acc-eco: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed

The kit's extra DRC rules on the ECO's GDS (``make eco-extra-drc``, 52
minutes)::

    PASS  drc          3 of 3 items passed, 3111 s

The ECO's configuration judged the changed RTL and bench (``eco/`` applied to
a copy) on the ECO's layout, with the same locked limits. Its equivalence and
rtl checks proved the spare-cell netlist against the changed RTL, its gate
simulation ran the patched bench's twelve runs on it, and LVS, DRC, IR drop
and every timing check ran on the ECO's database. Its frozen check compared
the ECO's DEF with release 1.4's routed top: ports, pins, pin order,
outline, placement, clock tree and base layers equal, and the goals
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` all
0, with ``nets_rerouted`` 27.

Release 1.4 against 1.5
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (b2f2b44)
     - Release 1.5 (d56e78d)
   * - Change's cells by kind
     - 
     - ``sdfrbpq_1``, ``nor2_1``, ``o21ai_1``, ``mux2_1``, ``a21oi_1``,
       ``inv_1`` 1 each, ``nand2_1`` 2, with 2 ``tiehi`` as ties; none added
   * - Spare cells left at the top
     - 490, in 49 whole islands
     - 482, in 47 whole islands
   * - Nets rerouted
     - 
     - 27 (sign-off's frozen check), 0 router violations
   * - Mask layers changed
     - 
     - Metal2 to Metal5, Via1 to Via4, and fill of Metal2 to Metal5
   * - Scan chain 18
     - 1,650 flops
     - 1,651 flops; 21 chains pass ``make eco-scan``
   * - Top setup, slow corner, func / shift / bist
     - +0.270 / +1.232 / +0.270 ns
     - +0.270 / +1.232 / +0.270 ns
   * - Top recovery, slow corner, func / shift
     - +1.367 / +1.232 ns
     - +1.367 / +1.232 ns
   * - Top hold, fast corner, func / shift / bist
     - +0.106 / +0.106 / +0.106 ns
     - +0.106 / +0.106 / +0.106 ns
   * - Top setup and hold, typical corner, func
     - +1.441 ns, +0.187 ns
     - +1.441 ns, +0.187 ns
   * - Paths through the ECO's nets at sign-off's wires, the router's reading
     - 
     - setup +1.997 ns slow, hold +0.236 ns fast
   * - Flat insertion and skew, slow corner
     - 3.400 ns, 0.626 ns
     - 3.400 ns, 0.626 ns
   * - Static IR drop, top
     - 0.611% VDD, 0.846% VSS
     - 0.611% VDD, 0.846% VSS
   * - Current density at 1.25 times the workload, worst of the limit
     - 0.561 (partition Metal1), 0.628 (top Metal1), 0.512 (TopMetal2)
     - 0.561, 0.628, 0.512
   * - Power at the workload, typical corner
     - 581.42 mW
     - 581.42 mW (+0.001 mW)
   * - Router violations, DRC markers with the extra rules
     - 0, 0
     - 0, 0 (``make eco-route``, ``make eco-extra-drc``)

The top's worst setup path stays in the delay buffer's SRAM read
(``B_DOUT[14]`` to ``rd_word[46]``) at +0.270 ns. A first layout of the ECO
had cost the register write's path 0.09 ns (record "Metal ECO of the top for
release 1.5"). The flag's register and gates take 1 uW, which the power
figure does not show at two decimals.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Check
     - Figure
     - Result
   * - ``make check-route``, release 1.4's levels
     - 0 router violations, slack reports clean
     - PASS
   * - ``make eco-verify``
     - 22,172 endpoints over 65,536 patterns, 0 differ
     - PASS
   * - ``make eco-timing``
     - every mode at both corners, no negative slack through the new nets
     - PASS
   * - ``make eco-route``
     - 0 router violations, 0 opens, +0.38 ns setup and +0.17 ns hold at
       nominal wires
     - PASS
   * - ``make eco-scan``
     - 21 chains, 6,605 edges, chain 18 at 1,651
     - PASS
   * - ``make eco-four-state``, ``eco-four-state-netlist``
     - no control output unknown, patched RTL and ECO netlist
     - PASS
   * - ``make eco-layers``
     - no base layer differs
     - PASS
   * - ``make eco-release-checks``
     - flat timing in 6 modes and corners, trunk width at both levels,
       signed current density
     - PASS
   * - ``make eco-negative``
     - the release's netlist, a 2 ns clock, a GDS with fill and a fixed
       Metal2 each fail as meant
     - PASS
   * - ``make eco-handoff``
     - 146 files; models against flat timing +0.014 ns optimistic at most
       (``reg_rdata[9]`` hold); abstract against GDS 586 of 586 pins; the
       top's LEF equal to release 1.4's (``cmp``)
     - PASS

Not run or weak
---------------

- Own equivalence of the ECO's netlist (``make equiv``'s tool) was not run;
  sign-off's equiv and rtl checks proved it.
- The partition's gated clock trees keep release 1.4's extra power (record
  "Power of releases 1.3 and 1.4 by group").
- ``make eco-extra-drc`` and ``make eco-handoff`` ran side by side, and both
  computed the patched copy's stamps when they started. The extra DRC run
  printed ``mv: cannot stat 'build/stamps/eco-src.next'`` (and the same for
  the simulation stamp) and went on with the stamps that the hand-off wrote;
  the copy's content did not change. The stamps are not written for
  concurrent calls of make.
- The hand-off's manifest names the commit "with local changes", which are
  the figures that ``--record`` wrote into ``runs/signoff.csv``.
