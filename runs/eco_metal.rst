Metal ECO of the top for release 1.5
====================================

Release 1.5 adds ``ERROR.push_dropped`` and the new ``ID`` to release 1.4's
routed top in metal alone, from its spare cells. We built the ECO stage on a
copy of release 1.4's build folder (the clean run of bc575b9), at the commits
named below, with every tool on four threads. The release run (record
"Release 1.5 run") repeats all of it from a clean checkout.

The stage
---------

``flow/eco_spares.tcl`` found every joining point by walking the netlist from
named registers, and printed::

    eco: read logic from island 7, new register from island 6
    eco: bit 1 of the read value joins _27768_/A1
    eco: register write (low) from net net13644
    eco: scan chain 18 takes spare_6_sdfrbpq_1_0 ahead of u_settings.spectra[13]$_DFFE_PP0P_, 8.6 um away
    eco: ID bit 0 tied at _27662_/C to spare_7_high
    eco: 27 nets to route
    finish: 0 router violations

The first trial tied the wrong pin for ID bit 0. It took the pins of the
worst timing path that ``find_timing_paths -from`` the ID select's clock pin
gave for ``acc_rdata[0]``, and that path did not pass through the select: its
first gate of several inputs was the last gate before the register
(``_27696_/A``). We did not find out why. The stage now walks
the netlist itself, requires exactly one gate of several inputs on every path
and checks after the tie that no path is left. The same trial also found that
the spare cells' ``dont_touch`` refuses a reconnection, so the stage clears it
on the cells and tie nets that it uses.

The whole stage takes about four minutes, the fill three and the timing six
sessions of a minute each. A second run gave the same DEF byte for byte.

Function and scan
-----------------

``make eco-verify`` compares every endpoint of the ECO's netlist with the
changed RTL's synthesis (33,233 cells), the spare flop under the name
``u_settings.drop_error``::

    eco verify lira_acc: 22172 endpoints compared over 65536 patterns, 0 differ, 0 missing

At 4,096 patterns the release 1.4 netlist failed on only three endpoints: the
removed ID term of bit 0 hides behind 20 other read terms of a random
select. At 65,536 patterns it fails on all four (``acc_rdata[0]`` and ``[1]``,
the flag's ``D`` and ``RESET_B``), which is the negative run. Sign-off's equiv
and rtl checks prove the netlist, and its gate simulation reads the new ``ID``.

``make eco-scan`` shifted through all 21 chains at their new lengths, chain 18
at 1,651 flops (6,605 edges, SCAN PASS). The idle four-state run of the ECO's
netlist with the partition's left no control output unknown.

Timing at sign-off's wires
--------------------------

``make eco-timing``, worst slack through the eight new nets and of the whole
level in the same session (ns), after the fix below:

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Mode
     - Corner
     - Setup, ECO
     - Setup, level
     - Hold, ECO
     - Hold, level
   * - func, bist
     - slow
     - +1.997
     - +0.239
     - +0.702
     - +0.304
   * - shift
     - slow
     - +35.547
     - +1.205
     - +0.702
     - +0.305
   * - func, bist
     - fast
     - +4.664
     - +1.953
     - +0.236
     - +0.097
   * - shift
     - fast
     - +38.214
     - +4.200
     - +0.236
     - +0.097

No path through the new nets needed a fix. The level's own figures are the
router's extraction at sign-off's scaling.

Metal, fill and masks
---------------------

Sign-off's frozen check on the ECO's DEF against release 1.4's passed its 7
items: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, and ``nets_rerouted`` 27, which are the stage's own list.

``flow/eco_fill.py`` kept the release's fill and took out the squares near new
wires, on the first layout (commit 3770976; the release run gives the final
figures)::

    layer     wire +um2  wire -um2     kept  removed    added  fill -um2  fill +um2  space  gap
    Activ                             43036        0        0        0.0        0.0
    Metal1          0.0        0.0   216575        0        0        0.0        0.0      0    0
    Metal2        169.3       11.7   473066      106        5      187.0       11.0      0    0
    Metal3        124.7       56.8   325525       61       16      172.0       31.0      0    0
    Metal4        112.0       33.1   553205       51        7      105.0        7.0      0    0
    Metal5         47.1        0.0   295771       48       10      192.0       25.0      0    0
    eco fill PASS

Fewer squares come back than went, because the refill keeps the release's
grid and a new wire leaves no column of it clear beside itself.
``scripts/gds_layers.py`` against release 1.4's GDS listed only metal, via and
metal fill layers, and none of the base layers that it holds fixed. Metal1
gained seven shapes that lie inside existing Metal1, so its mask does not
change (XOR 0 um2).

Sign-off
--------

The development run of ``signoff/lira_acc.eco.toml`` on the first layout
(commit 3770976) passed every check but ``record``, which fails in any run
without ``--record``. Its worst setup, though, was +0.177 ns against release
1.4's +0.270 ns, on ``u_reg_bridge.acc_addr[10]`` to
``u_settings.dropped[21]``::

    setup/func/slow_1p08V_125C  0.17692 ns (at least 0), u_reg_bridge.acc_addr[10]$_DFFE_PP_/Q to u_settings.dropped[21]$_DFFE_PP0P_/D

The stage had tapped the register write at its NAND3 (``_28308_``), which sits
beside the bridge 640 um north of the spare island, so the new wire loaded a
``nand2_1``-sized driver with 0.123 pF and its delay rose to 1.35 ns. The
clear of ``DROPPED`` runs through the same net. The stage now follows every
tapped net through the buffers of its own repair and takes the copy with a pin
nearest the new cell, here ``net13644`` after the last buffer (commit
d56e78d). In the router's reading at sign-off's wires that endpoint went from
+0.068 to +1.390 ns and the level's worst from +0.068 to +0.239 ns. The
release run gives sign-off's figures for the mended layout.

Not done or weak
----------------

- The random-pattern check is no proof, and it needed 65,536 patterns to see
  a term behind a wide OR.
- The refill leaves holes beside new wires where the grid has no clear column.
  Sign-off's density rules judge the result.
- The stage's queries rely on the structure that synthesis gave (a
  three-input NOR forming the drop event, a NAND3 forming the register write).
  Each query fails when the structure is not found, and sign-off's equivalence
  judges the outcome.
