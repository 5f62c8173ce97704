TopMetal2 slots of the supply
=============================

The kit's rule TM2.bR (the layout rules, table 5.25) asks for 5.0 um between
TopMetal2 lines where one of them is wider than 5.0 um and they run side by
side for more than 50.0 um. Release 1.4's margin buses and the stubs of its
supply taps are TopMetal2 stripes 3 um apart (the plan, "Power grid and IR
budget"), and release 1.4's top breaks the rule at 14 slots:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slots
     - Net
     - Run (um)
     - Count
   * - Between the three stubs of each north tap, x = 550, 1,870 and 3,190 um
     - VSS
     - 112.56
     - 6
   * - Between the three stubs of each south tap, x = 780 and 2,700 um
     - VDD
     - 112.58
     - 4
   * - The north bus's two slots, x = 820 to 872 um and 3,700 to 3,752 um,
       beside the partitions' west and east edges, where one strap of the 30 um
       pattern is absent
     - VDD
     - 52.00
     - 4

No other space of TopMetal2 breaks the rule (the own deck below). Each of the
14 lies inside one merged shape, between two stripes that the tap or the
straps join elsewhere.

Release 1.5's metal ECO bridges them (``flow/eco_supply.tcl``, commit
1d7c8a2): it finds every slot between TopMetal2 shapes of one supply net
that breaks the rule, from the database's special wires, and crosses each
run longer than 50 um with 8 um bridges on the same net, 1 um into the stripe
on each side, so that no run is left longer than 40 um. It stops on a slot
between VDD and VSS, which no bridge can mend. There is none. Sign-off's drc
judges the rule with an own deck, ``scripts/topmetal2_space.drc``, from
commit dadef9b on, in the ECO's configuration.

.. image:: ../doc/images/lira_acc_1_5_supply.png
   :width: 600
   :alt: TopMetal2 of the north VSS tap at x = 550 um and the north bus up to x = 900 um, with the ECO's bridges in red

The picture shows TopMetal2 from x = 500 to 900 um at the north edge, with
TopMetal1 hatched and the ECO's bridges in red: four across the stubs of the
VSS tap at x = 550 um, and one across each slot of the VDD bus at x = 846 um
(``make eco-images``, from commit f06632b on).

Run
---

``make signoff`` on a clean clone of dadef9b with an empty ``build/`` and
every tool on four threads (192 minutes, exit 0). It rebuilt both levels and
the ECO from the sources, signed all three off and ran every own check. Then
``make eco-handoff`` ran in the same clone, and beside it the command of
``make eco-extra-drc`` (``signoff run -j 4 signoff/lira_acc.eco_extra.toml
--only drc --out build/signoff/lira_acc-eco-extra``), started by hand so that
make's stamps were not read by two calls at once. The partition's extra DRC
run was not repeated, since no input of the partition changed after commit
a019d93, whose run passed it. The routed DEFs of both levels and of the ECO
are byte-equal to those of a second build from the same sources in another
folder. After the run, a commit that changes only comments shortened
those of ``flow/eco_supply.tcl`` and ``scripts/topmetal2_space.drc``. The
ECO's stage, run again in the second build, then wrote a byte-equal DEF, and
the deck again found 14 and 0 markers.

::

    SIGNOFF PASS lira_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lira_acc: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS lira_acc-eco: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed

The ECO's stage::

    eco: 14 TopMetal2 slot runs bridged by 24 bridges
    eco: 27 nets to route

Sign-off's drc of the ECO's configuration::

    own/topmetal2_space  pass  1 rules ran
    deck                 pass  ran 590 KLayout rules, density

The hand-off (15.6 minutes) wrote release 1.5's views with the same
figures as before the change::

    most optimistic +0.014 ns (func slow, reg_rdata[9] hold: flat +0.814 ns, model +0.829 ns); limit 0.020 ns
    most pessimistic -0.152 ns (shift slow, scan_en setup: flat +19.898 ns, model +19.745 ns); limit 0.500 ns
    abstract against GDS PASS: outline, 586 of 586 pins and 7 routing layers
    the top's abstract of release 1.5 equals release 1.4's

The kit's extra DRC rules on the ECO's GDS (42.6 minutes)::

    PASS  drc          3 of 3 items passed, 2553 s

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
eb590c4 in 24 minutes, and its new step read 0 markers with the deck on the
ECO's GDS.

Release 1.4 against 1.5
-----------------------

The "1.4" column is release 1.4's top as this run rebuilt it, from the same
inputs as at commit a019d93. The "1.5" column is the ECO's top of this run.
Release 1.5 before this change had release 1.4's supply metal, and the
a019d93 run read the same supply figures on both tops.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.4
     - 1.5
   * - Own deck, TM2.bR markers (``make eco-negative`` and sign-off's drc)
     - 14
     - 0
   * - The kit's deck, table ``topmetal2`` with its recommended rules
       (``run_drc.py --table topmetal2``, by hand)
     - 0 markers
     - 0 markers
   * - TopMetal2 shapes, and the XOR (``make eco-layers``)
     - 2,797
     - 2,821, 576.0 um2 from (538.0, 54.5) to (3730.0, 2468.7)
   * - Densest 200 um window of TopMetal2, on the technology LEF's 100 um
       step (``scripts/window_density.py`` of commit f06632b, by hand)
     - 68.81%, at (600, 0)
     - 69.05%, at (600, 0)
   * - The same on a 10 um step within 60 um of the north and south edges
     - 69.11%, at (530, 2291.02)
     - 69.35%, at (530, 2291.02)
   * - Sign-off's ``nets_rerouted``
     - 
     - 29 (27 signal nets, and VDD and VSS)
   * - Static drop (sign-off's ``ir``), VDD and VSS
     - 0.611%, 0.846%
     - 0.600%, 0.852%
   * - Current density, signed reading (``make check-em``), TopMetal2
     - VSS 0.512 at (3169.00, 2426.16), VDD 0.394
     - VSS 0.746 at (3201.25, 2476.80), VDD 0.355
   * - Current density, signed reading, Metal1 (VSS, VDD)
     - 0.628, 0.606
     - 0.629, 0.610
   * - The same TopMetal2 segments summed as magnitudes (VSS)
     - 1.002
     - 1.492
   * - The solver's table at cut lines, TopMetal2 VSS (reported, not a gate)
     - 1.00, 1 line over
     - 1.49, 4 lines over
   * - Setup and hold at sign-off, power
     - +0.270 ns, +0.106 ns, 581.4 mW
     - +0.270 ns, +0.106 ns, 581.4 mW

The kit's deck finds none of the 14 slots. Its TM2.bR step is a two-layer
separation of TopMetal2 against its own wide parts, and each slot lies inside
one shape. The own deck measures every space of the merged layer, within one
shape too, and keeps the spaces that touch a part wider than 5.0 um.

The bridges raised the signed TopMetal2 reading of the north VSS taps. At the
tap at x = 3,190 um the worst cut line moved from the west stub
(3169.00, 2426.16) into the tap itself beside its middle stub, and rose from
0.512 to 0.746 of the limit, within it. Sign-off feeds each tap at one point,
its middle, as ``power.sources`` gives it. With the stubs bridged, the
middle stub under that point takes a larger share of the tap's current. This
cause was read from the change of place, and was not traced in the solver's
network. The magnitudes readings, which are not bounds (record "Current
density of the supply grid"), rose with it. VSS's worst drop, at the south-east
corner, rose by 0.006 points, and VDD's fell by 0.011 points. The VSS bridges
all lie at the north taps, and the rise was not traced further.

Open
----

- Release 1.4's top keeps the 14 slots. Release 1.4's configuration does not
  run the own deck, and its sign-off reads SIGNOFF PASS without this rule.
  The miss is listed in the known issues as ``lira_acc:drc:rule/TM2.bR``.
- The densest TopMetal2 window, 69.35% at a 10 um step, is 0.65 points under
  the technology LEF's 70%. The kit's density deck, which sign-off runs,
  judges TopMetal2 over the whole die, and the window reading is by hand.
- The partition has no TopMetal2 and was not run with the own deck.
