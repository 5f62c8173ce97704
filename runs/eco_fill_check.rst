ECO fill and layer comparison on the release 1.4 top
====================================================

A metal-only ECO of the top reconnects spare cells and re-routes a few tens of
nets, so its streamed GDS differs from release 1.4 only on metal and via
layers, in a few small areas. We keep the release's fill and redo it only
where new wires need it, because a full refill would move fill over the whole
die and make every layer's mask differ from release 1.4.

``flow/eco_fill.py`` takes the drawn shapes and the hierarchy from the ECO's
GDS and the fill from the release's GDS. For each metal of ``flow/fill.json``
it finds the new wires as the ECO's drawn shapes less the release's, flattened
in tiles. Release fill that overlaps a new wire grown by the rule's space is
removed. The boxes of the removed shapes, grown by 2 um, are filled again with
the rule's rectangles, largest first, on the grid that ``flow/fill.py`` uses
from the die's corner, clear of every drawn shape by the space and of the kept
fill by the gap. Activ fill is copied as it is, and the script stops if any
cell placement differs. It then checks, in the changed areas or on the whole
die (``check=die``), that no fill is within space of a drawn shape on its
layer and no two fill shapes are within the gap. Away from the new wires and
the refilled windows, the result holds the release's fill and drawn shapes, so
the changed areas are the only places where the result can differ from the
release.

``scripts/gds_layers.py`` compares two GDS files layer by layer. It reads the
layer names from the kit's ``sg13g2.lyp`` at run time. A layer is XORed flat,
in 250 um tiles on four threads, only if some cell's own shapes on it differ
or a changed placement holds it. Otherwise it is equal by the hierarchy.
``flatten=all`` XORs every layer flat. The script exits 1 when a layer given
in ``fixed`` differs, and 2 when an input or the layer names can't be read.

Synthetic ECO
-------------

No ECO database had been streamed yet, so we tested on a synthetic one. The
release 1.4 GDS was copied into the build folder.
``tests/cases/eco_fill/synthetic_eco.py`` removed the fill datatypes from the
copy, added the shapes below in the top cell and cut a segment out of one
wire. The west column at (60, 1200) is where top-level Metal2 and Metal3 and
their fill are densest.

======  ========================================  =======================
Layer   Shape (um)                                Change
======  ========================================  =======================
Metal2  (70.0, 1200.0) to (70.2, 1230.0)          new vertical wire
Metal3  (60.0, 1215.0) to (90.0, 1215.2)          new horizontal wire
Via2    (70.005, 1215.005) to (70.195, 1215.195)  new via at the crossing
Metal2  (510.0, 2075.0) to (530.0, 2075.2)        new stub
Metal3  (312.94, 1329.62) to (313.94, 1329.82)    cut out of a wire
======  ========================================  =======================

The commands, run from the worktree with the scripts of commit 40b0023::

    klayout -zz -r tests/cases/eco_fill/synthetic_eco.py -rd release=build/eco_fill/rel14_final.gds \
        -rd out=build/eco_fill/eco_streamed.gds -rd rule_file=flow/fill.json
    klayout -zz -r flow/eco_fill.py -rd old=build/eco_fill/rel14_final.gds -rd new=build/eco_fill/eco_streamed.gds \
        -rd rule_file=flow/fill.json -rd out=build/eco_fill/eco_final.gds -rd threads=4
    klayout -zz -r scripts/gds_layers.py -rd old=build/eco_fill/rel14_final.gds -rd new=build/eco_fill/eco_final.gds \
        -rd threads=4 -rd labels="1.4 ECO" -rd report=build/eco_fill/record/layers.rst \
        -rd fixed="Activ.drawing Activ.filler GatPoly.drawing Cont.drawing NWell.drawing pSD.drawing nSD.drawing Metal1.filler Metal4.filler Metal5.filler"

``eco_fill.py`` printed this (the last two columns are its own check, fill
within space of a drawn shape and fill within the gap of other fill)::

    layer     wire +um2  wire -um2     kept  removed    added  fill -um2  fill +um2  space  gap
    Activ                             43036        0        0        0.0        0.0
    Metal1          0.0        0.0   216575        0        0        0.0        0.0      0    0
    Metal2          8.5        0.0   473161       11        4       23.0        4.0      0    0
    Metal3          4.4        0.2   325581        5        4       11.0        4.0      0    0
    Metal4          0.0        0.0   553256        0        0        0.0        0.0      0    0
    Metal5          0.0        0.0   295819        0        0        0.0        0.0      0    0
    wrote build/eco_fill/eco_final.gds, checked the changed areas, 169 s on 4 threads
    eco fill PASS

Only 8 of the 16 removed shapes came back. The fill grid has a pitch of
1.5 um for the 1 um squares, and the new Metal2 wire at x = 70 um leaves
neither grid column beside it (69 and 70.5 um) clear by 0.45 um.
``flow/fill.py`` would leave the same holes. The same run with ``check=die``
checked every fill shape of the die and printed the same table, with zero in
both check columns.

``gds_layers.py`` listed exactly the three layers that were changed, and the
fill datatypes of the two metals where fill changed. It exited 0, since none
of the fixed layers differs.

==============  =====  ==========  ==========  =======  =================================
layer           GDS    shapes 1.4  shapes ECO  XOR um2  extent of the XOR (um)
==============  =====  ==========  ==========  =======  =================================
Metal2.drawing  10/0   6746802     6746804     8.458    (70.0, 1200.0) to (530.0, 2075.2)
Metal2.filler   10/22  473172      473165      19.000   (69.0, 1206.0) to (524.5, 2078.5)
Via2.drawing    29/0   2609472     2609473     0.036    (70.0, 1215.0) to (70.2, 1215.2)
Metal3.drawing  30/0   3131412     3131414     4.617    (60.0, 1215.0) to (313.9, 1329.8)
Metal3.filler   30/22  325586      325585      15.000   (63.0, 1213.5) to (88.0, 1216.0)
==============  =====  ==========  ==========  =======  =================================

Its flat run of every layer (``flatten=all``) gave the same table, which
supports the hierarchical shortcut on this case.

Run times
---------

Every run used 4 threads, on a machine shared with sign-off runs (load about
7 to 9).

===========================================  ========  ===========
Run                                          Wall (s)  Peak memory
===========================================  ========  ===========
``eco_fill.py``, check of the changed areas  172       1.5 GB
``eco_fill.py``, ``check=die``               222       1.5 GB
``gds_layers.py``, 5 of 44 layers flattened  95        1.6 GB
``gds_layers.py``, ``flatten=all``           301       1.6 GB
===========================================  ========  ===========

Most of the ECO fill's time goes into the flat difference of the five metals
of both files, which a real ECO needs as well, because its vias are placed
cells that hold two metals each.

Negative runs
-------------

Each script was seen to fail on a bad input. The logs stay in the build
folder (``build/eco_fill/record``) and are not committed.

================================  ===============================================================  ====
Run                               Bad input and what the script printed                            Exit
================================  ===============================================================  ====
``gds_layers.py``, fixed layer    ``fixed`` lists Metal3.drawing, which the ECO changed            1
                                  (``gds layers FAIL: fixed layers differ: Metal3.drawing 30/0``)
``gds_layers.py``, unreadable     the ECO's GDS cut after 50 MB (``head -c 50000000``)             2
                                  (``cannot read ... Unexpected end-of-file``)
``eco_fill.py``, fill in the ECO  the release's GDS given as the ECO's                             1
                                  (``already has fill on Activ (1/22)``)
``eco_fill.py``, unreadable       the same cut GDS as the ECO's                                    2
``eco_fill.py``, own check        a release copy with one Metal2 fill square on a wire and one     1
                                  0.2 um beside other fill, ``check=die``
                                  (``Metal2: 2 fill within space of drawn, 2 fill within gap``)
================================  ===============================================================  ====

The fill on a wire and the fill beside fill were placed by
``tests/cases/eco_fill/misplaced_fill.py`` into a copy of the release. Each
square is within space of a wire and within the gap of another fill shape, so
the check counted two of each.

Not checked
-----------

- The kit's DRC and density rules were not run on the result. Sign-off runs
  them on the ECO's own configuration.
- A removed wire segment is not filled again, because only removed fill
  opens windows. On the synthetic case that left 0.2 um2 on Metal3 without
  fill.
- The synthetic wires belong to no net and may short to neighbours. That is
  harmless to the fill but makes the GDS useless for LVS.
- The ECO's own streamed GDS has not been through these scripts yet.
