Lira-ACC plan
=============

Lira-ACC sums time-of-flight transients from a 2.48 GS/s converter into an
8,192-bin spectrum, and corrects each transient for drift of the flight-time
scale before it is summed. The converter delivers 16 lanes of 8-bit samples
per 155 MHz cycle, so one push fills 8,192 bins in 512 cycles. The top measures
up to four reference-ion peaks in the first 1,024 bins of each transient, fits
scale and offset, and steers a polyphase resampler. Four identical partitions
each resample four lanes and add them into SRAM. After a set number of pushes
the spectrum drains on a 64-bit stream.

The block is built in IHP SG13G2 as a top (``lira_acc``) and one hardened
partition (``lira_part``) placed four times, ``u_part0`` to ``u_part3`` from
north to south. The ports and registers are specified in the Lira-ACC
interface document.

Data flow
---------

Bin ``b`` of a transient is lane ``b % 16`` of the word that arrives ``b / 16``
cycles after the push. Partition ``p`` owns lanes ``4p`` to ``4p+3`` of every
cycle, so it holds 2,048 bins.

Top units, in data-flow order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``adc_in``
     - Input registers for ``adc_data`` and ``adc_push`` at the west pins
   * - ``lockmass``
     - Four centroid windows over the first 1,024 bins, 16 lanes a cycle
   * - ``fit``
     - Four centroid dividers, the least-squares fit and its divider
   * - ``estimate``
     - Blend with gain 2^-g, clamps, clamp count, initial load
   * - ``delay_buffer``
     - Four two-port 256x32 SRAMs, one 128-bit word written and one read each cycle
   * - ``phase_acc``
     - Deviation register stepped once a cycle, giving the sample shift and the phase
   * - ``resample_front``
     - Ten-word register window and pipelined shifter. Its last stage is a register bank beside each partition's west pins, holding the partition's 10 samples, the phase and the window index
   * - ``reg_bridge``
     - Register port in ``reg_clk`` and its handshake crossing into ``core_clk``
   * - ``settings``
     - Registers, push acceptance, spectrum sequencing and coefficient access
   * - ``drain_ctrl``
     - Drain sequencer and response merge
   * - ``sum_out``
     - Output FIFO of ten beats, which covers the drain's ten-cycle credit loop, and the ``sum_`` stream registers
   * - ``evt_pipe``
     - Two register stages of the 129-bit event bus
   * - ``mbist``, ``test_ctrl``
     - BIST of the delay SRAMs, reset synchronizers, scan and test control

Partition units: ``part_in`` (input registers), ``coef_store`` (two 1P 64x64
SRAMs, one coefficient set read each cycle of a window), ``filter`` (28
multipliers and four adder trees), ``accum`` (four 1P 256x64 SRAMs, read,
add and write back), ``drain_port`` (drain reads with clear behind) and
``mbist``.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Range
   * - Sample ``x``
     - 8-bit unsigned
     - 0 to 255
   * - Coefficient ``h``
     - 16-bit signed, 14 fraction bits
     - absolute sum per phase at most 2.0
   * - Filter result ``y``
     - 14-bit signed, 4 fraction bits
     - -8,192 to 8,191
   * - Sum
     - 32-bit signed, 4 fraction bits
     - no overflow within 65,535 pushes, saturating at -2^31 and 2^31 - 1 from release 1.3
   * - Offset ``O`` (``EST_OFFSET``)
     - 24-bit signed, 16 fraction bits
     - clamped to +/-48 samples
   * - Scale deviation ``K`` (``EST_SCALE``)
     - 16-bit signed, 24 fraction bits
     - clamped to +/-2^-11
   * - Reference ``r``
     - 16-bit unsigned, 6 fraction bits
     - 0 to 1,023.98 bins
   * - Centroid ``m``
     - 20-bit unsigned, 10 fraction bits
     - 0 to 1,023.999 bins
   * - Deviation ``dev``
     - 32-bit signed, 24 fraction bits
     - +/-52 samples

Arithmetic
----------

Every step below is exact integer arithmetic, and the reference model and the
RTL agree bit for bit. ``>>>`` is an arithmetic shift (rounding toward minus
infinity) and ``tdiv`` is division rounded toward zero.

Lock-mass measurement
~~~~~~~~~~~~~~~~~~~~~

Window ``i`` covers bins ``S_i`` to ``min(S_i + W_i - 1, 1023)``, with width
``W_i`` from 1 to 128. Each bin contributes ``s = max(x - baseline, 0)``.

- ``A_i = sum(s)`` and ``M_i = sum((b - S_i) * s)``.
- Peak ``i`` is valid when the window is enabled, ``A_i > 0`` and ``A_i`` is at
  least the threshold.
- The centroid is ``m_i = 1024 * S_i + floor(1024 * M_i / A_i)``.

Fit
~~~

With ``R_i = 16 * r_i`` and ``d_i = m_i - R_i`` (both in units of 2^-10 bin),
summed over the ``n`` valid peaks:

- ``Sr = sum(R_i)``, ``Sd = sum(d_i)``, ``Srd = sum(R_i * d_i)``,
  ``Srr = sum(R_i^2)``
- ``D = n * Srr - Sr^2`` and ``N = n * Srd - Sr * Sd``

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Fit
   * - ``n = 0``
     - No fit. The estimate is unchanged.
   * - ``n > 0``, ``D = 0``
     - Offset only (one peak, or peaks on one reference). ``F_O = tdiv(64 * Sd, n)``
   * - ``D > 0``
     - ``q = tdiv(2^24 * N, D)`` saturated to +/-65,535, ``F_K = q``, ``F_O = tdiv(2^24 * Sd - q * Sr, 2^18 * n)``

The fit divides directly rather than by a reciprocal table, so a change of the
references needs no precomputation before the next push.

Blend and clamp
~~~~~~~~~~~~~~~

``O = clamp(O + ((F_O - O) >>> g))`` within +/-3,145,728 (48 samples), and for
a fit of scale and offset also ``K = clamp(K + ((F_K - K) >>> g))`` within
+/-8,192 (2^-11). A fit whose result was clamped increments ``CLAMPED``.

Phase accumulator
~~~~~~~~~~~~~~~~~

At the delayed start of each window the accumulator loads ``dev = O << 8`` and
then adds ``K << 4`` every cycle in one 32-bit adder. In window cycle ``c`` the
sample shift is ``shift = dev >>> 24`` (within +/-52) and the phase is
``dev[23:18]``. Lane ``l`` of cycle ``c`` is then taken at input position
``16c + l + shift + phase/64``. The scale is ignored inside one cycle, which
costs at most ``15 * 2^-11`` samples, under half a phase step.

Filter
~~~~~~

For local lane ``j`` of partition ``p`` in window cycle ``c``:

- ``acc = sum over k of h[phase][k] * x[16c + 4p + j + shift - 2 + k]``, for
  ``k`` from 0 to TAPS - 1 (6)
- ``y = saturate((acc + 512) >>> 10)`` to the 14-bit range
- the sum of bin ``16c + 4p + j`` gains ``y``

Input positions outside bins 0 to 8,191 take the converter stream as it
arrived, so the first and last taps of a transient see the neighbouring cycles.

Accumulation
~~~~~~~~~~~~

Each window adds ``y`` into the sum ``s`` of its bin. Release 1.2 wraps the
32-bit sum. From release 1.3 the addition saturates, and a sum at a limit
keeps it until the drain:

- ``s' = s`` when ``s`` is -2^31 or 2^31 - 1
- ``s' = min(max(s + y, -2^31), 2^31 - 1)`` otherwise

Both operands are in range, so the exact sum leaves the range only when ``s``
and ``y`` have one sign and the 32-bit result has the other, and the limit is
then the one of the operands' sign. The RTL tests these three sign bits rather
than forming a 33-bit sum. We hold the limits because a sum that clamped and
then took a negative step (any kernel with a negative lobe beside a steep
edge) would otherwise drain below its limit, wrong and with nothing to show
it.

With a push count of at most 65,535 no sum reaches a limit, since
65,535 x 8,192 is under 2^31. With ``PUSH_COUNT`` = 0 only ``drain_now``
closes the spectrum, and a bin can reach a limit after 262,144 pushes, about
0.87 s of back-to-back pushes.

The host learns of a saturated spectrum from ``STATUS.sum_saturated``. The
partitions' ports stay as in release 1.2, so the top takes the bit from the
drained beats. A transferred beat with a 32-bit half of 0x7FFFFFFF or
0x80000000 sets it. Since the limits are held, every clamped sum drains at its
limit and the test on the beats misses none. A sum that reaches a limit
exactly, with no clamping, is held and sets the bit too, because a drained
value cannot tell the two cases apart.

From release 1.5 a host that polls the register port also learns of lost
pushes from ``ERROR.push_dropped``, and ``ID`` reads 0x4C524132. The flag is
one flop in ``settings`` on the core reset, set at the edge that ends the
cycle in which a push is judged dropped, one edge before ``DROPPED`` counts it.
It is set from the drop decision itself rather than from the counter's
registered copy, which leaves out the cycle of a ``clear_counters`` write, so
that every drop reaches the flag. An ``ERROR`` write with bit 1 set clears it unless a drop
sets it at the same edge. The flag is not in ``STATUS``.

Timing of a transient
---------------------

A transient is accepted in its push cycle ``T`` and written into the delay
buffer. Its first 64 words feed the lock-mass windows. The fit starts when the
last enabled window has been summed and writes the estimate within 48 cycles.
The delayed window starts at ``T + 128``, or ``T + 129`` when ``T`` is odd, so
every window starts on an even cycle of a free-running parity. That keeps the
accumulation SRAMs of the two parities alternating between reads and writes
across back-to-back windows.

Latency, counted from the cycle ``P`` in which the word with the last bin of
the last enabled window is at the ``adc_`` pins:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycles after ``P``
     - Step
   * - 1 to 2
     - Two input registers. The second lets the settings judge a push at the same
       edge as a drain's last beat, which they see one register later
   * - 3 to 6
     - Baseline subtraction, pair sums, window sums (final sums at ``F = P+6``)
   * - ``F`` to ``F+16``
     - Four centroid dividers in parallel, two quotient bits in the first
       cycle and one in each later cycle. Reference sums and weights run beside
       them
   * - ``F+6`` to ``F+21``
     - Denominator and numerator products on one shared multiplier
   * - ``F+23`` to ``F+31``
     - Saturation check and the slope division, radix 4
   * - ``F+32`` to ``F+37``
     - Offset residual and the division by ``n``
   * - ``F+38`` to ``F+40``
     - Blend in three stages (difference, shifted step added to the estimate,
       clamp and write of the estimate register)

The estimate register is written 47 cycles after ``P``, within the 48 that
the requirements allow. An assertion in the estimate path checks the bound.
For a window ending at bin 1,023 the estimate is ready in cycle 110 of the
transient, 18 cycles before its delayed window starts.

The accumulation in a partition reads a word in cycle ``t``, captures it in
``t+1``, adds in ``t+2`` and writes it in ``t+3``, which has the other parity.
Each word is touched once per push, so no bypass is needed.

From release 1.3 the saturating add is split over the last two of these
stages:

- At ``t+2`` the adder writes the wrapped 32-bit sum into the sum register as
  before. Beside it, two sign registers take bit 31 of the captured sum and
  bit 13 of the result, through the same parity select as the adder's
  operand and with no other logic. A third register per half, the limit
  flag, records that the captured sum is 0x7FFFFFFF or 0x80000000 (bits 30
  to 0 all equal and bit 31 the other value).
- At ``t+3``, between the sum register and the SRAM's data pins, the clamp
  compares the sum's sign with the two operand signs. On an overflow, or when
  the limit flag is set, it writes 2^31 - 1 or -2^31, as the stored sign
  gives.

We keep the clamp out of the adder's cycle because the partition's worst
setup path runs from a capture flop of ``u_accum_p0_e`` through the 32-bit
adder into ``u_accum.sum[63]``, at +0.157 ns at the slow corner in the
release 1.1 run. A clamp behind the adder would add an overflow test and a
32-bit multiplexer to that path. The write path has no adder, so the clamp's
few gates stand only ahead of the SRAM's data setup. The sign registers add
one load to bits 31 and 63 of each captured word and to bit 13 of each
result, and the limit flags' compare adds one load to every bit of the
selected operand, at the start of the worst path. Outside window writes the
sum register and its registers beside it read zero, so the init sweep and the
drain's clear still write zero through the clamp.

These loads and the new write path are not yet timed. The ECO's timing run
must give the slow-corner slack, before and after the ECO, of the
capture-to-sum and result-to-sum groups, of the sum-register-to-SRAM data
group with the SRAM's setup from its Liberty (each select of the clamp drives
32 multiplexers, and each output drives an SRAM in both rows across the
257.6 um band), and of the ``sum_data`` output paths at the top. The
capture-to-sum slack after the ECO is accepted if it is no lower than the
latest signed-off value less an agreed tolerance in ps, and the run must also
say where the sign and limit registers connect in the netlist, since
synthesis may have merged the parity select into the adder.

The limit test at the top sits in ``sum_out``, on the ``sum_data`` register.
At every transfer a flag register records whether either half of the beat is
at a limit. ``settings`` registers the flag once more, as it does the drain's
end, and sets ``STATUS.sum_saturated``. The bit is therefore set two edges after
the transfer, and after the last beat at the same edge at which ``draining``
falls. The flag adds one control wire from the east strip to the west column,
beside the drain's end in the middle channel.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 6.45 ns
     - Everything but the register port side of the bridge
   * - ``reg_clk``
     - 50 ns or longer (20 MHz at most)
     - Register port side of ``reg_bridge``, asynchronous to ``core_clk``
   * - Scan shift
     - 40 ns
     - Both clock ports in ``shift`` mode

Every crossing between the clocks goes through a two-flop synchronizer
wrapper, with data held stable under a synchronized request. ``core_rst_n`` and
``reg_rst_n`` assert asynchronously and are released through synchronizers.
The synchronized core reset is released one cycle later by a register for each
region of the top (estimate path, front end and delay buffer, settings and the
bridge's core side, drain and sum stream, each event stage), so no release
register drives more than about 1,500 reset pins across a few hundred um. Each
partition gets its reset from a register beside its pins, so the partition's
``core_rst_n`` is a timed input, and inside the partition three release
registers (west, middle and east) drive its reset pins.

The reset path to a partition's reset pins is shared between the levels as
below. In ``func`` and ``bist`` it starts at the top's release register beside
the partition and takes the port budget. In ``shift`` both levels' bypasses
pass the ``core_rst_n`` pin straight to the reset pins, and the top bounds the
whole path at one ``core_clk`` period, 6.45 ns, in every mode. The partition's
side includes the recovery time of its reset pins.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Mode
     - Top's share
     - Partition's share
     - Top's constraint
     - Partition's constraint
   * - ``func``, ``bist``
     - 3.9 ns from its release register to the partition pin
     - 2.35 ns after 0.2 ns of uncertainty
     - clocked path into the partition's timing view
     - input delay of 3.9 ns on ``core_rst_n``
   * - ``shift``
     - 3.2 ns from the ``core_rst_n`` pin to the partition pin
     - 3.25 ns
     - ``set_max_delay 6.45`` from ``core_rst_n``
     - ``set_max_delay 3.25`` from ``core_rst_n``, no hold check

Each bypass multiplexer drives its region's reset pins through a buffer tree
that placement builds among the loads, and the wire from the multiplexer to
the tree's root is repeated at most every 400 um. At the top each region's
release register and bypass multiplexer are placed in the middle of the
region's reset pins, so that only the test-mode path from the ``core_rst_n``
pin crosses the die.

Modes:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Constants
   * - ``func``
     - ``test_mode = scan_en = mbist_en = 0``
   * - ``shift``
     - ``test_mode = 1``; ``scan_en`` is timed at the 40 ns shift period
   * - ``bist``
     - ``mbist_en = 1``, ``test_mode = scan_en = 0``

Scan is full, with one clock domain per chain, and no chain starts on a
synchronizer's first stage. Each partition has four chains, which the top
brings to its own scan ports. In ``test_mode`` the reset synchronizers are
bypassed and each partition's reset follows the ``core_rst_n`` pin. Clock gates
are ``sg13g2_slgcp_1`` cells behind a wrapper, with the test enable tied to
``scan_en``. Memory BIST runs March C- on every SRAM in parallel.

SRAM read paths
---------------

SRAM clock to output is 5.15 to 5.40 ns at the slow corner, which leaves about
0.4 ns of the period after setup, uncertainty and derate. Every SRAM output is
therefore captured in a flop beside the pins with nothing on its D path (a
clock gate, not a mux, where a capture flop must hold), and the clock skew
between an SRAM and its capture flops is kept within 0.1 ns.

Size
----

The partition was planned at about 27,000 cells and the top at about 33,000.
The first synthesis set the taps per phase (see the run record "First
synthesis"):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - TAPS
     - Cells
     - Against the plan
   * - ``lira_part``
     - 7
     - 26,448
     - 2% under
   * - ``lira_part``
     - 8
     - 29,430
     - 9% over
   * - ``lira_acc``
     - 7
     - 34,284
     - 4% over

Seven taps come nearest the partition's planned size. The top was first
planned at 27,000 cells like the partition. Its lock-mass windows and fit
(together about 16,500 cells) made it larger, so its planned size was
corrected to 33,000, which the synthesis of TAPS = 7 with kept registers meets
at 33,109 cells. TAPS does not change the top's size. The floorplan gives the
top a wider west column for the same reason.

Sign-off's size check allows 1.5 times the limit's cell count. The limits set
that count so that the check's ceiling is twice each level's planned size,
which is 54,000 cells at the partition and 66,000 at the top.

Floorplan
---------

The floorplan follows the data. Samples enter on the west, flow east through
the partitions, and leave on the east. The register port and the test pins are
on the north edge over the west column, and the event bus runs north to south
through the east strip.

::

      north: reg_ and test pins over the west column, evt_in over the east strip
     +-------------+------------------------------------+--------+
     | WEST COLUMN |  u_part0                           | EAST   |
     | adc_in      +------------------------------------+ STRIP  |
     | delay SRAMs |  u_part1                           | drain  |
     | lockmass    +------------------------------------+ merge  |
     | fit, phase  |  u_part2                           | FIFO   |
     | front end   +------------------------------------+ evt    |
     | settings    |  u_part3                           | stages |
     +-------------+------------------------------------+--------+
      south: evt_out under the east strip

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core holds its synthesized cells, its scan flops and its six
SRAMs at 62% utilization:

- cells 366,189 um2, plus 2,880 scan flops at 14.5 um2 more each (41,760 um2)
- SRAMs 473,700 um2 (four 784.48 x 118.78 um and two 784.48 x 64.36 um)
- core area 881,649 / 0.62 = 1,422,016 um2

A core of 131 rows (495.18 um) by 2,871.84 um gives 62.0%. With insets of
7.68 um in x and 7.56 um in y the partition is 2,887.20 x 510.30 um. Three
SRAMs stand in each row, at 20.16 um apart. The north row (even accumulation
SRAM of lane pair 0, coefficient SRAM 0, even SRAM of pair 1) is placed R0 with
its pins on its south edge, and the south row (the odd ones and coefficient
SRAM 1) is flipped, so every pin edge faces the central logic band of
257.6 um. The multipliers sit in the band beside the coefficient SRAMs. The
sample and coefficient ports are on the west edge and the drain ports on the
east edge, and ``core_clk`` enters at mid-height of the west edge.

From release 1.3 the accumulator adds twelve flops to each partition (the
four sign registers and two limit flags of each lane pair), so it holds 2,892
scan flops, and the top adds three (the limit flag in ``sum_out``, its copy in
``settings`` and the sticky bit). The ECO restitches the scan chains of both
levels and regenerates the scan patterns. The area and utilization after the
change come from the ECO's synthesis, which has not run yet.

Release 1.5 adds one flop to the top, ``drop_error`` in ``settings``, and
leaves the partition as it is. Its metal-only ECO stitches the flop into the
nearest top-level ``core_clk`` chain, which grows by one. The patched top
synthesizes to 33,233 cells with 6,692 registers, against 33,199 and 6,691 for
the release 1.4 sources with the same script (run record "Dropped-push flag for
release 1.5").

Top outline
~~~~~~~~~~~

The four partitions are stacked at one x, and the top's units stand in two
regions beside them. The west column holds the four delay SRAMs (702.83 x
136.97 um each), rotated in two columns at its west side with their pin edges
facing a band between them, and all the top's logic but the drain and the event
stages. The east strip holds the drain sequencer, the sum FIFO and output, the
event stages and the partitions' drain port and receiver registers. Placement
fences each unit into its region, registers by name and gates with the
registers of their cones, so that only the drain's start and end, the resets,
the scan chains and the clock cross between the regions. From release 1.3 the
limit flag from ``sum_out`` to ``settings`` crosses as well. It runs about
2.9 mm in one cycle beside the drain's end in the middle channel and takes the
same repeaters and constraints.

The regions are sized by their routing, not by their cells:

- East strip, 270.48 um. The 129-bit event bus runs its whole height, and the
  drain data of the two partitions on each side (64 bits each) converge on the
  FIFO at mid-height, so about 260 wires cross the strip's middle rows. At
  150 um, with the fences in place, global routing still ran 8,600 tracks over
  in the strip, and at 270 um none is over.
- West column, 844.32 um. The band between the SRAM columns is 148 um wide for
  the pins of the two SRAMs that face it (about 370 each, most of them the
  write and BIST ports), and 390 um east of the SRAMs take the logic and the
  buses from the resample front to the four partitions' sample ports. At
  796 um the band and the tracks next to the partitions' pins still ran over,
  and at 844 um they do not. The column's logic then fills 41% of its rows
  at placement.
- Channels, 56.70 um, the largest whole number of rows under the 60 um limit,
  so that the middle one holds the repeated clock branch and the control wires
  between the regions.

The width is then 844.32 + 2,887.20 + 270.48 = 4,002.00 um, and 1.6:1 asks for
about 2,501 um of height. The partitions and channels take 2,211.30 um, so the
north and south margins for the power buses are 139.86 um (37 rows) each, and
the die is 4,002.00 x 2,491.02 um (1.607:1), with the partitions at
x = 844.32 um and y = 139.86, 706.86, 1,273.86 and 1,840.86 um.

The outer two channels carry only power and have hard placement blockages,
with no rows under them. The middle channel, between ``u_part1`` and
``u_part2``, carries the repeated clock branch to the east strip and a few
control wires between the column and the strip, and has a soft blockage. The
scan chains run in bands stacked north to south, each from the west column out
to the east strip and back, so that every chain starts and ends beside its
ports.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides. The top's port register, up
to 0.6 mm of repeated wire and 0.3 ns of clock skew between the levels take
40% of the period, so every partition input and output is given 3.9 ns (60% of
6.45 ns) in ``func`` and ``bist``, and 24 ns in ``shift``. The partition keeps
2.35 ns after the 0.2 ns uncertainty for its pin buffer and the register next
to the pin.

Spare cells
-----------

Each level carries islands of spare cells so that a late fix can be made in
the metal layers alone. We sized the islands from the fixes that such an ECO
is likely to need:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fix
     - Cells it takes
   * - A condition inverted, or two inputs swapped
     - An inverter, an XNOR (inversion under a control), a 2:1 mux
   * - A gate added in a control or status cone
     - NAND2, NOR2, AOI21 or OAI21, with an inverter for the other polarity
   * - A register added, or its reset value changed
     - The scan flop with reset that the registers use, and two inverters, on
       D and Q, for a register that must reset to one
   * - A delay on a hold path
     - A buffer, or the two inverters in series
   * - A buffer on a long net
     - The buffer

An island therefore holds two ``sg13g2_inv_1`` and one each of
``sg13g2_buf_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xnor2_1``,
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` and
``sg13g2_sdfrbpq_1``, ten cells in 47.0 um of one row with its four tie
cells. Synthesis maps every register of both levels to ``sg13g2_dfrbpq_1``
or ``_2``, and scan swaps them for ``sg13g2_sdfrbpq_*``, so the spare flop is
the scan twin that a new register would get.

Connections:

- Every input is tied low through ``sg13g2_tielo`` cells of at most eight
  loads, the limit of the kit's Liberty. The flop's ``RESET_B`` is tied high
  through a ``sg13g2_tiehi``, so the flop is out of reset and its state is
  defined after the first clock.
- Every output is open.
- The flop's clock pin is on ``core_clk``, so the clock tree reaches it and
  balances it with the registers around it. A new register then needs no
  clock wiring, which an ECO could not balance in metal alone.
- The flop's ``SCE`` and ``SCD`` are tied low and the flop is on no scan
  chain. A chain through a spare would shift an unused bit in every pattern,
  and an ECO that uses the flop rewires one link of the nearest chain in
  metal.
- The combinational spares and the tie cells are held from repair and
  resizing. The flop cannot be held, because the tree builder must connect
  its clock pin, but it is not resized either, since scan flops are barred
  from repair.

Islands are placed after the first global placement, fixed where they stand,
so that the timed placement and every later stage flow around them. Each
level's settings give the grid, the dense logic and the limits below:

- A grid over the core at no more than the level's pitch. A grid point in a
  keep-out gets no island.
- An extra island at the middle of every bin of the dense pitch that holds at
  least a set number of the named logic's cells: the accumulation and drain
  logic of the partition (``u_accum``, ``u_drain_port``), and the settings
  and status logic of the top (``u_settings``).
- More islands, each as near the farthest row position as the keep-outs
  allow, until no row position outside the placement blockages is farther
  from a whole island than the distance limit (Manhattan, to the island's
  centre).
- No island within 20 um of a macro or a placement blockage. The channels
  beside the SRAMs and the partitions block Metal1 to Metal4, so an ECO's
  wires could not reach a spare there. The top's middle channel holds only
  the clock branch's repeaters, and its rows are left out of the distance.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Setting or result
     - ``lira_part``
     - ``lira_acc``
   * - Grid pitch (x by y)
     - 160 by 170 um, one line along the logic band
     - 250 by 250 um
   * - Dense bins
     - 120 um, 20 cells or more
     - 150 um, 40 cells or more
   * - Distance limit
     - 200 um
     - 250 um
   * - Islands required, at least
     - 36
     - 45
   * - Islands in the release 1.4 run
     - 37
     - 49
   * - Spare cells, and tie cells
     - 370 and 148
     - 490 and 196
   * - Share of the synthesized cells
     - 1.4% of 26,984
     - 1.5% of 33,191
   * - Farthest row position from a whole island
     - 197.7 um
     - 247.2 um

The top's limit is wider because its rows cover about twice the partition's
area with only a quarter more cells, so at the same share of cells its
islands stand farther apart.

The spares add about 6,500 um2 (0.5 points) to the partition's cells. The
core is not resized, so utilization at the start stays at the planned 62.0%
of the synthesized cells and macros. In the release 1.4 run the partition was
at 67.2% placed and 71.3% finished, and the top's logic filled 40.9% and 42.6%
of its rows. The run records "Spare cells" and "Release 1.4 run" give the
timing beside them.

The dense bins and the gap islands follow the placement, so the count moves by
a few islands from one netlist to the next. The floorplan check holds each
level to at least the required count, kind by kind, and to the distance limit, and fails an island that is not whole, not fixed,
within the clearance, with an input that no tie cell drives, a driven output,
or a flop's clock pin open.

Metal ECO of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the top is release 1.4's base masks with changed metal. The
change (``ERROR.push_dropped`` and the new ``ID``) is made by
``flow/eco_spares.tcl`` on release 1.4's routed top from two whole islands
planned over ``u_settings``. The partition, its views and its sign-off are
release 1.4's. No cell is added, removed, moved or resized, and the fill and
decap cells stay where they are.

The stage finds every point by walking the netlist from registers that keep
their RTL names, so the same script would find them in a rebuilt layout:

- The read value's bit 1 meets the read stage at the first gate on the path
  from ``read_select[6]`` to ``acc_rdata[1]`` whose other input depends on
  ``read_zero``. The island nearest that gate gives an ``a21oi``, which is low
  while the ID select or the ERROR select with the flag is high, an inverter
  on the old value and a ``nand2`` that joins the two into their OR.
- The ID select reaches bit 0 through inverters to one gate of several
  inputs. That pin is tied to the level it has while the select is low, from
  the same island's tie-high cell. The check that no path is left from the
  select to bit 0 runs in the stage.
- The flag takes the island nearest the drop counter's event register: its
  flop, a ``nor2`` of the two inputs of the event gate that are not the clear
  (the drop decision), a ``nand2`` of ``acc_wdata[1]`` and the ERROR address
  decode, an ``o21ai`` with the register write (low) and the flag, and the
  ``mux2`` that sets the flag on a drop and keeps it otherwise. The flop's
  ``RESET_B`` moves from its tie to the event register's core reset.
- The flop goes into the top's ``core_clk`` chain ahead of the nearest chain
  flop, with that flop's scan enable, and the chain list is written again.
  The flop was a leaf of the clock tree from the start, so the tree does not
  change.

Each signal that the new cells read is taken from the copy of it, behind the
buffers of its own repair, that has a pin nearest the new cell. Taken at its
driver, the register write would have loaded a small gate 640 um away and cost
its worst path 0.09 ns. Every net that gains or loses a pin loses its wires and
is routed again (27 nets), and no other wire changes. The release's fill is kept, taken out only
where a new wire comes within a rule's space of it, and made again in those
windows with the release's rules (``flow/eco_fill.py``). The ECO has no repair
margin of its own, so its timing is read in every mode at both corners with
sign-off's 1.12 and 0.88 times the nominal capacitance (``make eco-timing``).
A violation through the new nets would be fixed in the same stage with spare
cells only. None was found.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Kind
     - Used (island)
     - Left at the top
   * - ``sg13g2_sdfrbpq_1``
     - 1 (6)
     - 48
   * - ``sg13g2_nand2_1``
     - 2 (6, 7)
     - 47
   * - ``sg13g2_nor2_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``
     - 1 each (6)
     - 48 each
   * - ``sg13g2_a21oi_1``
     - 1 (7)
     - 48
   * - ``sg13g2_inv_1``
     - 1 (7)
     - 97
   * - ``sg13g2_buf_2``, ``sg13g2_xnor2_1``
     - none
     - 49 each
   * - ``sg13g2_tiehi`` (as a tie for a new pin)
     - 2 (6, 7)
     - 47 whole islands' ties

Eight of the top's 490 spare cells are used and 47 of its 49 islands are left
whole. The scan chain of bit 18 grows from 1,650 to 1,651 flops.

The ECO also bridges slots of the supply's TopMetal2 (``flow/eco_supply.tcl``).
The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one is
wider than 5.0 um and they run side by side for more than 50 um, and release
1.4's margin shapes are stripes 3 um apart. The outer net's straps cross the
bus slots every 30 um, but each inner-net tap's stubs have two slots that
nothing crosses over 112.6 um, and each slot of the north bus has a 52 um run
beside each partition edge, where one strap of the 30 um pattern is
absent. That is 14 runs in
release 1.4. The stage finds every slot between TopMetal2 shapes of one
supply net that breaks the rule and bridges it on that net's TopMetal2: 8 um
bridges, the straps' width, reaching 1 um into the stripe on each side, so
that no run stays longer than 40 um. A slot between the two nets would stop
the stage, since no bridge can mend it. There is none. Release 1.4 gets 24
bridges, 576 um2 of TopMetal2. The shapes stay narrower than the kit's 30 um
limit for a shape without slits, as at each strap, and the densest 200 um
window of TopMetal2 at the die's edge rises from 68.81% to 69.05%, under the
technology LEF's 70%. Sign-off's drc judges the rule with an own deck,
``scripts/topmetal2_space.drc``, since the kit's deck gives no marker at these
slots, each of which lies inside one shape.

Clock trunk
-----------

``core_clk`` enters on the west edge at the height of the middle channel. A
root buffer drives a balanced trunk north and south along the west column's
east side to each partition's clock pin, at mid-height of its west edge, and a
repeated branch east along the middle channel to the east strip. Inside each
partition the first two buffer levels run east along the central band. Every
trunk net is routed at double width and double spacing on Metal3 and above.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - Limit
     - Planned
   * - Pin to a partition's clock pin
     -
     - 1.5 ns
   * - Inside a partition
     -
     - 3.0 ns
   * - Insertion delay
     - 5.1 ns
     - 4.5 ns
   * - Skew inside a partition
     -
     - 0.3 ns
   * - Skew between levels
     -
     - 0.3 ns
   * - Skew across the hierarchy
     - 0.8 ns
     - 0.6 ns
   * - SRAM to its capture flops
     - 0.1 ns
     - 0.1 ns

Power grid and IR budget
------------------------

Partitions have Metal1 rails, Metal5 straps over the SRAMs (which cross the
SRAMs' Metal4 supply pins), and TopMetal1 straps of 6 um at a 30 um pitch per
net, which are the partition's supply pins. Over the partitions the top has
only TopMetal2 straps of 8 um, each over a partition TopMetal1 strap of the
same net and joined to it along the overlap. In each margin one net has a
TopMetal2 bus and the other a TopMetal1 bus (north: VDD on TopMetal2 at the
edge, VSS on TopMetal1 nearer the core; south the reverse), so no strap crosses
a bus of the other net on its own layer. The top's supply pins are five
TopMetal2 taps per rail, three north and two south, 60 um square at the die's
edge. They stand west of even spacing because the west column draws the most
current.

The kit asks for slits in top metal wider than 30 um, so every wide margin
shape is drawn as parallel stripes of at most 28 um with 3 um between them,
running the way its current flows. The inner bus is two stripes of 26 um and
the outer bus three of 22.28 to 22.30 um. Each tap is 60 um wide and as deep as
the outer bus's edge stripe. The outer net's taps are that stripe itself.
For each tap of the inner net the outer bus is cut over 70 um (the tap and
5 um either side), and the inner net runs three TopMetal2 stubs of 18 um from
the edge across the cut to its own bus, joined to each of the bus's stripes by
a TopVia2 array. The two ends of each cut stripe are bridged on TopMetal1, with
a bridge of the stripe's width that overlaps each end by 20 um with a TopVia2
array there. Straps that would meet a cut or a stub end at the core's edge and
reach their bus through the grid below. In release 1.4 some of the 3 um slots
between stripes run further than the kit's rule TM2.bR allows, and release
1.5's metal ECO bridges them ("Metal ECO of release 1.5").

.. list-table:: Margin buses and taps, one margin
   :header-rows: 1
   :widths: 36 16 22 26

   * - Shape
     - Layer
     - Size (um)
     - At 1.25 times the load
   * - Inner bus
     - TopMetal1
     - 2 x 26 wide
     - 328 mA at 0.42 of the limit
   * - Outer bus
     - TopMetal2
     - 3 x 22.28 wide
     - 449 mA
   * - Bridges over a cut
     - TopMetal1
     - 3 x 22.28 by 110
     - 421 mA
   * - TopVia2 arrays at each bridge end
     - TopVia2
     - 3 x 110 cuts
     - 1.39 A
   * - Inner net's tap stubs
     - TopMetal2
     - 3 x 18 wide
     - 363 mA
   * - TopVia2 arrays from stubs to inner bus
     - TopVia2
     - 6 x 117 cuts
     - 2.95 A

The last column is the current that each shape carries at 0.42 of its LEF DC
limit. The busiest tap carried 174 mA at 1.25 times the workload in release
1.0's analysis (VSS at x = 1,870 um, 29% of its net), so the inner bus has
nearly twice the current it needs and every other shape more than twice. The
bridges add 0.024 ohm over an uncut bus (1.6 squares of TopMetal1 and two sets
of arrays, against 1.6 squares of TopMetal2). They carry only the part of a
tap's current that runs along the bus past the cut, since most of it goes down
the straps beside the tap. The integration notes give each bridge's current
from the release run.

The taps are at x = 470, 1790 and 3110 um (VDD) and 550, 1870 and 3190 um
(VSS) on the north edge, and 780 and 2700 um (VDD) and 700 and 2620 um (VSS)
on the south edge. Two or three outer-net straps end at the core's edge in
each cut, most of them over ``u_part0`` or ``u_part3``. They keep their feed
through the channel next to that partition, where the Metal5 ties join every
strap of the net, 510 um from the margin.

The top's TopMetal2 straps run north-south against the layer's preferred
direction, so the grid script turns the layer for the grid and turns it back
after. The margin shapes are drawn as special wires with their via arrays.
The striped buses keep the TopMetal2 density in a 200 um window at the die's
edge under the kit's 70%, and the kit's density deck judges it at sign-off.

Every strap above the rails runs north-south, so the top also has Metal5 ties
of 2 um running east-west. Each lies midway between two rails, clear of the
rails' via stacks, one for each net every fourth row (15.12 um), and joins
every TopMetal1 strap of its net that it crosses. Without them only the Metal1
rails carry current between neighbouring straps, and in the west column that
current took rails beyond the current density limit. The ties stop at the
partitions.

The power-grid load is 1.25 times the power of a dense full-scale transient
with ``evt_in`` toggling. Static drop is linear in that load, so the 2% limit at
1.25 times is 1.6% at the workload's power. We give 1.12% to the top and 0.48%
to each partition, because the top carries all the current from five taps
across the die while a partition is fed along the whole length of its
TopMetal1 pins. Current density on every wire and via, at 1.25 times the
workload's currents, must stay under 0.42 of the LEF DC limit (70% after the
0.6 derate).

Each level's analysis covers one part of the path from a tap to a rail, and
the two drops add:

- The top's analysis begins at the five taps of each net and takes in the
  margin buses, the TopMetal1 and TopMetal2 straps, the Metal5 ties, the top's
  own rails and the TopVia2 cuts over each partition. It ends on the
  partition's TopMetal1 pins, where the abstract draws the partition's
  current.
- The partition's analysis begins at the top's TopVia2 cuts over it, on its
  TopMetal1 straps, and takes in those straps, the TopVia1 stacks, the Metal5
  straps and the Metal1 rails. ``scripts/partition_feed.tcl`` reads the cuts
  from the top's grid and writes them as sign-off's feed points into
  ``signoff/lira_part.feed.toml`` (``make partition-feed``). Sign-off holds a
  square of the strap's width at each point. The script fails unless all four
  copies have the same cuts.

The top joins each partition strap over 508.5 um of its 510.3 um, so the fed
squares cover nearly the whole strap and almost no current runs along the
straps in the partition's analysis. The top's analysis counts the current
along the partition's TopMetal1 pins as the abstract gives them. The top's
worst drop and the partition's worst drop must add to at most 1.6% at the
workload's power, which is 2% at 1.25 times.
