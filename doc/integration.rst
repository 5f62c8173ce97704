Lira-ACC integration notes
==========================

Lira-ACC is handed to chip integration as one hard block, ``lira_acc``, with
its four partitions and 28 SRAMs inside. These notes give what the chip owner
needs to place it, feed it, clock it, time it and test it. The ports and
registers themselves are specified in the Lira-ACC interface document.

The figures come from the run of release 1.2 (commit 422e9ba), except where
a release below gives its own: the layouts that its flow builds from a clean
checkout, the whole sign-off run of each level on them, and ``make handoff``
on the same layouts.

Release 1.5
-----------

Release 1.5 is release 1.4's base masks with changed metal in the top. Only
the top's GDS, netlist, SPEF and timing models change; the partition's views
are release 1.4's. ``make eco-handoff`` writes the views to
``build/eco/handoff`` with the steps, files and checks of release 1.4's
hand-off. For the chip owner:

- ``ERROR[1]`` is ``push_dropped``, RW1C, and ``ID`` reads 0x4C524132.
- The top's abstract (LEF) is release 1.4's byte for byte, which the hand-off
  checks with ``cmp``, and so are its pins and outline.
- Scan chain 18 (``scan_in[18]`` to ``scan_out[18]``) holds 1,651 flops, one
  more than in release 1.4. The other 20 chains keep their lengths.
- Power is release 1.4's to the figure given (581.4 mW). The supply's
  TopMetal2 gains 24 bridges across slots between stripes of one net, for the
  kit's rule TM2.bR: between the stubs of each inner-net tap and in the north
  VDD bus beside the partitions' edges. Static drop is 0.600% on VDD and
  0.852% on VSS (release 1.4: 0.611% and 0.846%), and current density reaches
  0.746 of the derated limit on TopMetal2 at the north VSS tap at
  x = 3,190 um (release 1.4: 0.628, on Metal1).
- The top's timing models differ from flat timing by +0.014 ns optimistic at
  most (hold of ``reg_rdata[9]``), and the abstract matches the GDS on 586 of
  586 pins.

Mask layers that differ from release 1.4, from ``make eco-layers``, a
layer-by-layer comparison of the two GDS files. Sign-off's frozen check holds
the base layers and every cell in place, so this list leaves them out; no
layer below Metal1 differs, and the comparison fails on any change to Activ,
GatPoly, Cont, NWell, pSD, nSD or the Activ fill.

.. list-table::
   :header-rows: 1
   :widths: 24 12 24 40

   * - Layer
     - GDS
     - XOR (um2)
     - Extent (um)
   * - Metal2, and its fill
     - 10/0, 10/22
     - 149.4, 110.0
     - (470.8, 1162.0) to (796.4, 1691.1)
   * - Via1
     - 19/0
     - 0.7
     - (616.7, 1297.7) to (676.9, 1443.2)
   * - Via2
     - 29/0
     - 5.7
     - (470.8, 1162.0) to (796.4, 1691.0)
   * - Metal3, and its fill
     - 30/0, 30/22
     - 196.8, 183.0
     - (469.3, 1162.0) to (797.5, 1691.0)
   * - Via3
     - 49/0
     - 1.8
     - (472.7, 1162.0) to (796.4, 1691.0)
   * - Metal4, and its fill
     - 50/0, 50/22
     - 124.1, 38.0
     - (472.7, 1162.0) to (796.4, 1691.1)
   * - Via4
     - 66/0
     - 0.4
     - (532.7, 1303.2) to (796.4, 1680.1)
   * - Metal5, and its fill
     - 67/0, 67/22
     - 41.1, 178.0
     - (532.7, 1303.2) to (796.5, 1680.1)
   * - TopMetal2
     - 134/0
     - 576.0
     - (538.0, 54.5) to (3730.0, 2468.7)

Metal1 gained seven shapes that lie inside existing Metal1, so its mask does
not change (XOR 0). TopMetal2 gains the 24 supply bridges. TopMetal1, TopVia1
and TopVia2 do not change.

The picture shows the 27 rerouted nets and every cell on them, over the
area that they span (``make eco-images``).

.. image:: images/lira_acc_1_5_eco.png
   :width: 300
   :alt: The metal ECO's rerouted nets and the cells on them

The second picture shows TopMetal2 at the north edge from x = 500 to 900 um,
with TopMetal1 hatched and the ECO's supply bridges in red: four across the
stubs of the VSS tap at x = 550 um and one across each slot of the VDD bus
at x = 846 um.

.. image:: images/lira_acc_1_5_supply.png
   :width: 600
   :alt: TopMetal2 of the north VSS tap at x = 550 um and the north bus up to x = 900 um, with the ECO's bridges in red

Spare cells of the top used by the ECO, and those left. Each island keeps its
tie cells in place.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Used
     - Left
   * - ``sg13g2_sdfrbpq_1``, ``sg13g2_nor2_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``
     - 1 each
     - 48 each
   * - ``sg13g2_nand2_1``
     - 2
     - 47
   * - ``sg13g2_inv_1``
     - 1
     - 97
   * - ``sg13g2_buf_2``, ``sg13g2_xnor2_1``
     - 0
     - 49 each
   * - ``sg13g2_tiehi`` as a tie for a new pin
     - 2
     - 47 islands left whole

The partition's 37 islands are untouched.

Release 1.4
-----------

Release 1.4 (commit bc575b9) is the database for tape-out, built by the whole
flow from sources that hold the saturating sums. ``make handoff`` writes its
views to ``build/handoff`` with the steps, files and checks below. For the
chip owner:

- The register map is release 1.3's, with ``STATUS`` bit 6,
  ``sum_saturated``.
- Both levels carry islands of spare cells for a metal-only fix: inverters,
  buffers, NAND2, NOR2, XNOR2, 2:1 muxes, AOI21, OAI21 and scan flops with
  reset, with their inputs tied and outputs open. The spare flops are clocked
  by ``core_clk`` and are on no scan chain. The chains are stitched again
  by the flow, and ``make scan-check`` gives their lengths.
- The block draws 581.4 mW at the typical corner over the dense part of the
  workload, with static drop 0.611% VDD and 0.846% VSS, and current density at
  0.628 of the derated limit at most (Metal1).
- Flat insertion is 3.400 ns and flat skew 0.626 ns at the slow corner.

The rest of these notes gives release 1.2's figures. Release 1.4's own
figures are those listed here and in its run record ("Release 1.4 run").

Release 1.3
-----------

Release 1.3 (commit cd845ec) is release 1.2 with saturating sums and the
sticky bit ``STATUS.sum_saturated``, made as an ECO on release 1.2's routed
databases. ``make eco-handoff`` writes its views to ``build/eco/handoff`` with
the same steps, files and checks as ``make handoff`` below. For the chip owner:

- Ports, pins, pin order, outline, the abstract's layers and the supply taps
  are release 1.2's. The abstract matched the GDS: 0 misses, 586 of 586 pins.
- The register map gains bit 6 of ``STATUS`` (read only); the Lira-ACC
  interface gives its set and clear.
- The timing models of the three modes and three corners are written again
  from the ECO's layouts. Against flat timing they are +0.014 ns optimistic at most (hold of ``scan_out[20]``), -0.134 ns pessimistic at most, every mode and corner.
- The block draws 553.1 mW at the typical corner over the dense part of
  the workload (545.9 mW in release 1.2), with static drop 0.561% VDD, 0.842% VSS, and its
  supply maps and current density come from the ECO's sign-off runs
  (0.633 of the derated limit at most at the top, on Metal1).

The rest of these notes gives release 1.2's figures. Release 1.3's own
figures are those listed here and in its run record ("Release 1.3 run"); its
hand-off's supply summary and model comparison are in ``build/eco/handoff``.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` from the final routed
top and partition. It refuses to run on a sign-off run that read another
layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``gds/lira_acc.gds``
     - The whole block, with the partitions, the SRAMs and the Activ and Metal1
       to Metal5 fill that sign-off checked. ``gds/lira_acc_contents.txt``
       lists its placements and fill
   * - ``lef/lira_acc.lef``
     - Abstract: outline, signal pins, five supply pins per net, obstructions
   * - ``liberty/lira_acc_MODE_CORNER.lib``
     - Timing model for each mode (``func``, ``shift``, ``bist``) at the slow
       (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
   * - ``netlist/lira_acc.v``, ``netlist/lira_part.v``
     - Final netlists of the top and the partition, without fill cells
   * - ``spef/LEVEL_CORNER.spef``
     - Sign-off's extraction of each level at each corner
   * - ``sdc/LEVEL_MODE.sdc``
     - Constraints of each level in each mode, written out in full. They name
       the level's own register pins, so they apply to its netlist only
   * - ``supply/``
     - IR drop and signed current density maps of both nets at both levels,
       at 1.25 times the workload, and ``summary.txt`` with the worst figure
       per layer and via and the current of each tap
   * - ``timing/model_vs_flat.txt``
     - The timing models against flat timing, port by port
   * - ``abstract_vs_gds.txt``
     - The abstract's outline, pins and obstructions against the GDS, which
       ``make handoff`` requires to match before it writes the manifest
   * - ``MANIFEST``
     - Size and sha256 of every file, and the commit that built them

The models are written one session a corner and mode, so no corner's delays
reach another's model, from sign-off's extraction of each level at that
corner, which ``spef/`` also holds. They are written without the clock ports'
driving cells, which a model would otherwise count into every arc. Each holds
one mode's case analysis, so the chip's analysis of a mode reads that mode's
model.

Each model's delay arcs carry the block's on-chip variation (0.95 early, 1.05
late), as its checks do, so the chip's analysis should not derate the block
again. Every input's hold check carries a guard band of 0.1 ns for a chip
driver that charges the pin's capacitance as one lump. ``core_rst_n`` and
``reg_rst_n`` carry recovery arcs equal to the delay under the block's bound
of one period from the pin, with clock latency ignored. In ``shift`` that
delay includes the partitions' side behind their reset pins. There are no
removal arcs.

The fast corner pairs the cells at -40 C with the SRAMs' only fast view, at
-55 C.

Outline and pins
----------------

The block is 4,002.00 x 2,491.02 um with its origin at the lower left corner.
The partitions stand at x = 844.32 um in one column, with the west column of
the top's logic beside them and a strip of 270.48 um on the east. Signal pins
are on Metal2 and Metal4 on the north and south edges and on Metal3 on the east
and west edges. Positions run along the edge, in um from the origin.

.. list-table::
   :header-rows: 1
   :widths: 32 10 14 22 22

   * - Ports
     - Edge
     - Layers
     - From
     - To
   * - ``adc_data``, ``adc_push``, ``core_rst_n``
     - west
     - Metal3
     - y 1,056.30
     - y 1,435.98
   * - ``core_clk``
     - west
     - Metal3
     - y 1,245.72
     - y 1,245.72
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - north
     - Metal2, Metal4
     - x 693.60
     - x 801.12
   * - ``test_mode``, ``scan_en``, ``mbist_*``, ``scan_in``, ``scan_out``
     - north
     - Metal2, Metal4
     - x 20.64
     - x 823.20
   * - ``evt_in``
     - north
     - Metal2, Metal4
     - x 3,773.28
     - x 3,904.80
   * - ``evt_out``
     - south
     - Metal2, Metal4
     - x 3,782.88
     - x 3,919.20
   * - ``sum_*``
     - east
     - Metal3
     - y 1,128.54
     - y 1,385.58

``reg_clk`` is at x = 754.08 um on Metal2. The ``core_clk`` pin is 1.20 x
0.40 um, the others 0.72 x 0.20 um. ``lef/lira_acc.lef`` gives every pin's
shape.

The block uses every metal from Metal1 to TopMetal2: Metal1 rails, signal
routing on Metal2 to TopMetal2, the top's supply grid on TopMetal1 and
TopMetal2, and TopMetal1 supply buses along the north and south margins. The
abstract therefore obstructs Metal1 to TopMetal2 over the whole outline, and
chip routing may cross the block on no layer. The cut layers carry no
obstruction, but no via can land there without its metals.

Supply
------

Each net is fed at five TopMetal2 taps, three on the north edge and two on
the south, and the chip grid reaches every tap on TopMetal2. A tap is 60 um
wide along the edge and 22.28 um deep, which is the depth of the outer bus's
edge stripe. In each margin the net at the edge has its bus on TopMetal2 and
the other net its bus on TopMetal1, both drawn as stripes of at most 28 um,
because the kit asks for slits in wider top metal. The inner net's taps run
to their bus on TopMetal2 through 70 um cuts in the outer bus, which is
bridged on TopMetal1 under each cut. From release 1.5 no slot between
stripes of one net runs further than 50 um without a TopMetal2 crossing,
since the kit's rule TM2.bR asks for 5.0 um beside a line wider than 5.0 um
over a run of more than 50 um. A chip grid that lands on the taps should keep to
stripes of 30 um or less in the same way, and to that rule.

The currents below are those of sign-off's ir run of the top, at the power of
the dense part of the workload (545.9 mW at the typical corner, 1.20 V), and at
1.25 times it, the load that the power grid is held to.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 16 16 16 16

   * - Net
     - Edge
     - Layer
     - Centre x (um)
     - Workload (mA)
     - 1.25 times (mA)
     - Share
   * - VDD
     - north
     - TopMetal2
     - 470.0
     - 77.8
     - 97.2
     - 17.1%
   * - VDD
     - north
     - TopMetal2
     - 1,790.0
     - 111.7
     - 139.6
     - 24.6%
   * - VDD
     - north
     - TopMetal2
     - 3,110.0
     - 112.0
     - 140.0
     - 24.6%
   * - VDD
     - south
     - TopMetal2
     - 780.0
     - 69.7
     - 87.1
     - 15.3%
   * - VDD
     - south
     - TopMetal2
     - 2,700.0
     - 83.7
     - 104.6
     - 18.4%
   * - VSS
     - north
     - TopMetal2
     - 550.0
     - 92.1
     - 115.1
     - 20.2%
   * - VSS
     - north
     - TopMetal2
     - 1,870.0
     - 135.3
     - 169.1
     - 29.7%
   * - VSS
     - north
     - TopMetal2
     - 3,190.0
     - 135.9
     - 169.9
     - 29.9%
   * - VSS
     - south
     - TopMetal2
     - 700.0
     - 39.8
     - 49.8
     - 8.7%
   * - VSS
     - south
     - TopMetal2
     - 2,620.0
     - 51.6
     - 64.5
     - 11.3%

Each net carries 454.9 mA at the workload and 568.6 mA at 1.25 times it. The
taps were held at the chip's supply voltage, so the chip's own drop up to the
taps comes on top of the block's. The static drop of the top at the workload
is 0.833% on VSS and 0.554% on VDD (sign-off, limit 1.12%), and the partition's
0.11% on each net (limit 0.48%).

Current density is judged at 1.25 times the workload against 0.42 of the LEF
DC limit, which is 70% of the limit after the 0.6 derate for fifteen years at
125 C junction, since the instrument never powers down. The reading is taken on
the solver's own resistor network of each net, exported from the signed-off
database with sign-off's own inputs and solved again, which meets sign-off's
voltages within 0.001 mV. Each resistor's signed current is summed across cut
lines of the wires and divided per cut at the vias. The top reaches at most
0.626 of the derated limit on Metal1, 0.476 on TopMetal2 (north VSS tap at
x = 3,169 um) and 0.434 on Metal4 beside an SRAM, and the partition 0.697 on
Metal1. ``supply/summary.txt`` gives every layer and via of both levels, and
the maps in ``supply/`` are this reading at 1.25 times the workload.

Power
-----

The block draws 545.9 mW at the typical corner over the dense part of the
``workload`` bench run (137,217 to 162,811 ns: back-to-back pushes of
full-scale samples with ``evt_in`` toggling), of which each partition takes
104.6 mW. The partitions and the top's SRAMs together take 456.8 mW. These
are sign-off's figures for the two levels.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 17 17 17 17

   * - Clock
     - Period
     - Insertion slow (ns)
     - Insertion typical (ns)
     - Insertion fast (ns)
     - Mean arrival slow, typical, fast (ns)
   * - ``core_clk``
     - 6.45 ns, 40 ns in ``shift``
     - 2.47 to 2.95
     - 1.56 to 1.98
     - 1.07 to 1.42
     - 2.65, 1.68, 1.15
   * - ``reg_clk``
     - 50 ns, 40 ns in ``shift``
     - 0.13 to 0.15
     - 0.09 to 0.11
     - 0.07 to 0.09
     - 0.25, 0.16, 0.11

Insertion is the models' clock tree path to the top's registers, early to
late, at the smallest input transition of their tables, with the block's
derates of 0.95 and 1.05 in it. The mean arrival is sign-off's, over the top's
registers. Flat timing across both levels, with the partitions' registers and
both levels' wires on every net at a partition pin, gives a latest core_clk
arrival of 3.13 ns slow and 1.50 ns fast and a skew of 0.495 ns at the slow
corner (limit 0.8 ns).

Every port budget is taken against the mean arrival of the block's registers,
not against the edge at the clock pin. The chip's tree must therefore clock the
chip's registers at each interface that much later than the block's clock pin,
at each corner (2.65 ns slow for ``core_clk``). The models carry the clock
tree path, so a chip analysis with propagated clocks balances against it
directly. ``reg_clk`` is asynchronous to ``core_clk`` and the block
synchronizes every crossing, so the two need no balance.

Port budgets
------------

The budgets are the share of the period that the chip may take outside the
block, as input or output delay against the mean arrival. Minimum delays are 0
ns. In ``shift`` every port takes 40% of the 40 ns shift period. A pin that
sign-off holds constant in a mode has no budget there: ``test_mode`` is static
and held in every mode, and ``scan_en`` and ``mbist_en`` are held in ``func``
and ``bist`` and timed in ``shift``, where the tester changes ``scan_en``
between the last shift edge and the capture edge.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - Ports
     - Clock
     - ``func``, ``bist`` (ns)
     - ``shift`` (ns)
   * - ``adc_data``, ``adc_push``
     - core_clk
     - 2.6 in
     - 16 in
   * - ``sum_data``, ``sum_valid``, ``sum_last``, ``sum_ready``
     - core_clk
     - 3.2 in and out
     - 16 in and out
   * - ``evt_in``, ``evt_out``
     - core_clk
     - 3.4 in and out
     - 16 in and out
   * - ``reg_*``
     - reg_clk
     - 20 in and out
     - 16 in and out
   * - ``test_mode``
     - static
     - held constant
     - held constant
   * - ``scan_en``, ``mbist_en``
     - core_clk
     - held constant
     - 16 in
   * - ``mbist_done``, ``mbist_fail``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - core_clk
     - 2.58 in and out
     - 16 in and out
   * - ``scan_in[20]``, ``scan_out[20]``
     - reg_clk
     - 20 in and out
     - 16 in and out

The budgets assume a ``sg13g2_buf_4`` driving every input, a
``sg13g2_buf_8`` driving each clock pin, and loads of 20 fF on every output and
50 fF on ``sum_data``, ``sum_valid`` and ``sum_last``. ``core_rst_n`` and
``reg_rst_n`` are bounded inside the block to one core_clk period (6.45 ns)
from the pin, with clock latency ignored and no hold check.

Resets and start-up
-------------------

Both resets assert asynchronously and need no clock. Each is released through
a two-flop synchronizer in its own clock, and the core reset then through one
release register for each region of the top and for each partition, so
``core_clk`` must run for the core to leave reset and ``reg_clk`` for the
register port.

- Core reset alone (``core_rst_n`` low) stops acquisition, drops any drain in
  progress, clears the sums, the estimate and ``evt_out``, and holds
  ``reg_ack`` low. An access whose handshake overlapped the reset before
  ``reg_ack`` rose is replayed after it and lands once. An access acknowledged
  before the reset asserts is done, and the reset clears it with the
  registers; it is carried out again only if ``reg_req`` is still high when the
  port restarts, about six ``reg_clk`` cycles after ``core_rst_n`` rises.
- Register reset alone (``reg_rst_n`` low) clears the register port's
  handshake. Acquisition, the drain and every core register run on.

After a core reset the block clears every sum and then sets ``STATUS.ready``,
within 300 ``core_clk`` cycles of ``core_rst_n`` rising. Pushes before that
are dropped and counted, and a coefficient access is held until the clearing
ends. A register access started in the first cycle after a core reset ends is
carried out normally. After a register reset the port waits three ``reg_clk``
cycles, and until the core has finished any access that it took, before it
serves the next request.

Test access
-----------

``test_mode`` bypasses the reset synchronizers, so each reset pin reaches its
registers directly. ``scan_en`` selects the scan inputs and is the test enable
of every clock gate. In functional use ``test_mode``, ``scan_en`` and
``mbist_en`` are held low. Scan shift runs at 25 MHz (40 ns) on both clock
pins. Scan is full, with one clock per chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops each
     - Where
   * - 0 to 15
     - core_clk
     - 720 or 721
     - Chain ``4p+k`` is chain ``k`` of partition ``u_part<p>``
   * - 16 to 19
     - core_clk
     - 1,648 or 1,649
     - The top
   * - 20
     - reg_clk
     - 93
     - The top's register port

The chain lengths are those of the scan shift check (``make scan-check``) on
the final netlists of the current build, which shifted a pattern through all
21 chains.

The memory BIST runs March C- on all 28 SRAMs in parallel at ``core_clk``
speed:

#. Hold ``test_mode`` and ``scan_en`` low, run ``core_clk`` at up to 155 MHz,
   and raise ``mbist_en``, no earlier than the third rising edge of
   ``core_clk`` after ``core_rst_n`` rises.
#. Wait for ``mbist_done``. March C- takes ten operations a word, 2,560
   cycles on the 256-word SRAMs, and ``mbist_done`` rises at the 2,569th
   rising edge of ``core_clk`` counted from the first at which ``mbist_en`` is
   high.
#. Read ``mbist_fail`` while ``mbist_done`` is high. A 1 means a fault in some
   SRAM.
#. Lower ``mbist_en`` and apply a core reset before functional use. The test
   overwrites the sums, the coefficients and the delay buffer.

How far the models can be trusted
---------------------------------

``make handoff`` times every port path of the top twice in each mode at the
slow, typical and fast corners: once with the model in a context of its own
and once flat, with both levels' netlists and sign-off's SPEF, joined across
the partitions' edges so that every net at a partition pin has both levels'
wires. Both take the port delays against the edge at the clock pin, since a
model can take them no other way, so the slacks themselves are not
sign-off's. The comparison fails if a port reads more than 0.02 ns more slack
in the model than flat (optimistic), more than 0.5 ns less (pessimistic), or
is timed on one side only. The reset pins are judged like any other port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup, model minus flat (ns)
     - Hold, model minus flat (ns)
   * - ``adc_*``, ``evt_*``, ``sum_*``, ``mbist_*``
     - -0.011 to +0.007
     - -0.116 to 0
   * - ``reg_*``
     - -0.017 to +0.013
     - -0.133 to +0.014
   * - ``scan_in``, ``scan_out``
     - -0.080 to +0.010
     - -0.115 to +0.013
   * - ``scan_en``, timed in ``shift`` only
     - -0.152 to 0
     - -0.084 to 0
   * - ``test_mode``, held in every mode
     - not timed
     - not timed
   * - ``core_rst_n``, ``reg_rst_n``
     - -0.026 to 0
     - not timed

These are the figures of ``make eco-handoff`` in the run of commit a019d93,
the largest difference of each group over every mode at the three corners.
The most optimistic is +0.014 ns (hold of ``reg_rdata[9]`` in ``func``, slow
corner) and the most pessimistic -0.152 ns (setup of ``scan_en`` in
``shift``, slow corner), against limits of 0.02 ns and 0.5 ns.

A positive difference means the model reads more slack than flat timing. Both
runs are timed in OpenSTA, while the models are written by the layout flow's
own timer, so the differences include any gap between the two timers'
readings of the cell tables. Two negative runs show the comparison failing
(``make handoff-compare-negative``): the fast model in place of the slow one,
and the slow model with the setup check of ``reg_req`` lowered by 0.05 ns,
which fails on that port alone. ``make handoff-abstract-negative`` moves a pin
of the abstract and fails the abstract's comparison with the GDS.

The models leave out:

- every path exception with ``-through`` or ``-to``, such as the crossings'
  bounds, which the model writer drops with a warning that the model may be
  too tight;
- every path inside the block, and its power. The models carry only port arcs,
  checks, clock tree paths, pin loads and limits;
- crosstalk. The extracted SPEFs hold coupling capacitances, which the timer
  takes to ground, so no delay or noise from crosstalk is in the views.

Open items
----------

Both levels gave SIGNOFF PASS in the release run, and every own check
passed.

- The solver joins each of the top's south VSS straps to the margin bus
  through one resistor along the strap's whole length, not at its stub. Its
  drop in the south-east is therefore higher than the drawn layout's, and the
  stubs' lower 140 um are bounded at 0.02 of the current density limit rather
  than read.
- The kit's extra DRC rules are not part of sign-off's own run for a design
  of this size. A variant configuration ran them once on the release GDS,
  outside CI, and they passed with the partition checked by its own run.
- No chip-level routing was tried against the abstract.
