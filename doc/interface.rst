Lira-ACC interface
==================

Lira-ACC takes 16 lanes of 8-bit converter samples per ``core_clk`` cycle,
corrects each transient for drift of the flight-time scale, and adds it into an
8,192-bin spectrum held in SRAM. After a set number of pushes the spectrum
leaves on a 64-bit valid/ready stream. Settings, counters and coefficients are
reached through a request/acknowledge register port in the ``reg_clk`` domain.

This document gives what is seen at the ports and registers, to the level a
testbench needs. Number formats and the arithmetic of the fit and the filter
are in the plan (Lira-ACC plan, sections "Number formats" and "Arithmetic").

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 155 MHz (6.45 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 20 MHz at most, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``adc_data``
     - in
     - 128
     - core_clk
     - Converter word, lane ``l`` in bits ``8l+7:8l``, one word every cycle
   * - ``adc_push``
     - in
     - 1
     - core_clk
     - Push marker: this cycle's word holds bins 0 to 15 of a new transient
   * - ``sum_data``
     - out
     - 64
     - core_clk
     - Drain beat: bin ``2i`` in bits 31:0, bin ``2i+1`` in bits 63:32
   * - ``sum_valid``
     - out
     - 1
     - core_clk
     - Beat valid
   * - ``sum_last``
     - out
     - 1
     - core_clk
     - Last beat (beat 4,095) of a spectrum
   * - ``sum_ready``
     - in
     - 1
     - core_clk
     - Sink ready
   * - ``evt_in``
     - in
     - 129
     - core_clk
     - Event-list bus, north edge
   * - ``evt_out``
     - out
     - 129
     - core_clk
     - Event-list bus, south edge, two cycles after ``evt_in``
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Access request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - Scan shift enable, also the test enable of every clock gate. The tester changes it between the last shift edge and the capture edge, within 40% of the 40 ns shift period
   * - ``scan_in``
     - in
     - 21
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - shift
     - Scan chain outputs
   * - ``mbist_en``
     - in
     - 1
     - static
     - Runs the memory BIST while high
   * - ``mbist_done``
     - out
     - 1
     - core_clk
     - BIST finished on every SRAM
   * - ``mbist_fail``
     - out
     - 1
     - core_clk
     - BIST found a fault in some SRAM, final once ``mbist_done`` is high

Scan chain ``4p+k`` (``p`` from 0 to 3, ``k`` from 0 to 3) is chain ``k`` of
partition ``u_part<p>``. Chains 16 to 19 are the top's own ``core_clk``
chains and chain 20 is its ``reg_clk`` chain.

Normal operation
----------------

Bin ``b`` of a transient is lane ``b % 16`` of the word that arrives ``b / 16``
cycles after the push cycle, so a transient is 512 words.

After a core reset the engine clears every sum (the init sweep) and then sets
``STATUS.ready``, at most 300 cycles after ``core_rst_n`` rises. The host
loads coefficients, writes the staged settings, commits them and sets
``CTRL.enable``. From then on each accepted push starts a window of 512
cycles. The first 1,024 bins feed the lock-mass measurement and the fit,
which updates the running estimate of time scale and offset before the
transient's delayed data reach the filter, so every transient is corrected
with an estimate that includes its own peaks. The filter output is added into
the spectrum.

The spectrum closes at the push that brings ``PUSHES`` to the spectrum's push
count, or at a ``CTRL.drain_now`` write. Once the last window has been added
and the init sweep is over, the spectrum drains as 4,096 beats in bin order,
and each word is cleared behind its read. ``STATUS.busy`` falls 702 cycles
after its push, and the drain's first beat is valid 11 cycles after that. Closing
ends with the transfer of the last beat, and a new spectrum begins with
``PUSHES`` at zero. The push count of a spectrum is taken from ``PUSH_COUNT`` at
its first accepted push, once per spectrum. A later write of ``PUSH_COUNT``
waits for the next spectrum, even when ``PUSHES`` has wrapped to zero.

A push count of 0 never closes a spectrum, so only ``drain_now`` ends it.
``PUSHES`` counts modulo 2^16 and wraps from 65,535 to 0 without any other
effect, so after 65,537 accepted pushes it reads 1 and the spectrum is still
open.

A transient is measured when at least one lock-mass window is enabled. At the
end of each measured transient ``CENTROID_i`` and ``FIT_STATUS`` are updated
one cycle after the estimate register is written (48 cycles after the word
holding the last bin of the last enabled window was at the ``adc_`` pins),
whether or not a fit follows. ``STATUS.draining`` is set from the start of the
drain, also while ``sum_ready`` is low, and falls at the second rising edge of
``core_clk`` after the edge that transfers the last beat.

Coefficients are kept through a core reset, since the init sweep clears only
the sums. The memory BIST overwrites them.

Push acceptance
~~~~~~~~~~~~~~~

A push is judged in the cycle in which ``adc_push`` is high at the pins. The
first row that applies gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - ``CTRL.enable`` = 0
     - Ignored, not counted
   * - ``STATUS.ready`` = 0 (init sweep)
     - Dropped, ``DROPPED`` + 1
   * - An accepted push came fewer than 512 cycles earlier
     - Dropped, ``DROPPED`` + 1
   * - Closing state (from the counting push or ``drain_now`` to the transfer of the last beat)
     - Dropped, ``DROPPED`` + 1
   * - Otherwise
     - Accepted, ``PUSHES`` + 1

Pushes 512 cycles apart are accepted back to back, with no stall. A push
sampled at the same clock edge as the transfer of the last beat, or later, is
accepted. Clearing ``CTRL.enable`` lets the running window finish, keeps the
partial sums and stops accepting pushes.

From release 1.5 every dropped push also sets the sticky flag
``ERROR.push_dropped``, so a host that polls the register port sees lost data
beside ``ERROR.coef_error``. This includes a drop that ``DROPPED`` leaves
uncounted because a ``clear_counters`` write takes effect in its cycle. An
``ERROR`` write with bit 1 set clears the flag, and one with bit 1 clear leaves
it. The core reset clears it, and a register reset alone leaves it.

Sum stream
~~~~~~~~~~

A beat transfers at a rising edge of ``core_clk`` where ``sum_valid`` and
``sum_ready`` are both high. ``sum_valid``, ``sum_data`` and ``sum_last`` come
from registers and hold their values while ``sum_valid`` is high and
``sum_ready`` low. ``sum_ready`` may fall at any beat, and no beat is lost or
repeated. With ``sum_ready`` high the 4,096 beats of a spectrum leave in 4,096
consecutive cycles. Each sum is a signed 32-bit count in units of 1/16 of a
sample code.

From release 1.3 every sum saturates at 2^31 - 1 and at -2^31 instead of
wrapping, and a sum that has reached a limit stays there until the drain.
Release 1.2 wraps. A bin gains at most 8,192 in magnitude per push, so a sum
can reach a limit only after 262,144 pushes, in a spectrum that only
``PUSH_COUNT`` = 0 allows.

Saturated sums
~~~~~~~~~~~~~~

From release 1.3 a sum that would pass 2^31 - 1 or -2^31 is held at that
limit, and later pushes leave it there whatever their sign, until the drain
reads and clears it. A drained value of 0x7FFFFFFF (2^31 - 1) or 0x80000000
(-2^31) therefore marks every sum that reached a limit, and no drained value
between the limits comes from a sum that was ever clamped. A sum that reaches
a limit exactly by addition is held in the same way.

``STATUS.sum_saturated`` tells the host that a drained spectrum held a sum at
a limit. The bit is set by every transferred beat in which either 32-bit half
is 0x7FFFFFFF or 0x80000000. The bit is sticky and is cleared only by a
``CTRL.clear_counters`` write and by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - ``STATUS.sum_saturated``
   * - Every sum of every transferred beat lies strictly between -2^31 and 2^31 - 1
     - Unchanged
   * - A sum is clamped at 2^31 - 1 or -2^31, whatever the pushes after it add, and its beat is transferred
     - Set
   * - A sum reaches 2^31 - 1 or -2^31 exactly, with no clamping, and its beat is transferred
     - Set
   * - A sum at 0x7FFFFFFE or 0x80000001 is transferred
     - Unchanged
   * - ``CTRL.clear_counters`` written
     - Cleared
   * - Register reset alone
     - Unchanged
   * - Core reset
     - Cleared

The bit is set at the second rising edge of ``core_clk`` after the edge that
transfers the beat. For the last beat of a drain this is the edge at which
``STATUS.draining`` falls and ``SPECTRA`` counts the spectrum, so a read that
shows the drain ended also shows the bit for the whole spectrum. A beat held
with ``sum_ready`` low sets nothing until it is transferred. A beat that is
never transferred, because a core reset dropped its drain, sets nothing, and
a core reset in the two cycles after a limit beat's transfer leaves the bit
clear.

``CTRL.clear_counters`` clears the bit together with ``DROPPED`` and
``CLAMPED``. A host that keeps all three per spectrum reads ``DROPPED`` and
``CLAMPED`` just before it writes the clear, since drops between that read
and the clear are lost.

Event bus
~~~~~~~~~

``evt_out`` equals ``evt_in`` of two cycles earlier. Both register stages are
cleared by the core reset, so ``evt_out`` is zero during a core reset and until
data entered after it arrive.

Register port
~~~~~~~~~~~~~

Each access is a four-phase handshake in ``reg_clk``:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable.
#. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host drops ``reg_req``, and the block then drops ``reg_ack``.

The host keeps ``reg_req`` low until ``reg_ack`` has fallen. An access takes
about ten ``reg_clk`` cycles, since the request and the acknowledge each cross
into the other clock domain through a two-flop synchronizer.

Registers
---------

Addresses are word addresses. Unmapped addresses ignore writes and read 0, and
reserved bits read 0. Registers marked "staged" are the host's copy. The
working set that the measurement and the fit use is copied from all staged
registers together at the first accepted push after a ``COMMIT`` write, as
they stand at that push.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C524132
     - Block identifier, 0x4C524131 before release 1.5
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``. [1] ``drain_now``, write 1 to start the closing state, reads 0. [2] ``clear_counters``, write 1 to clear ``DROPPED`` and ``CLAMPED``, and from release 1.3 also ``STATUS.sum_saturated``, reads 0
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - [0] ``ready``, init sweep done. [1] ``busy``, a window is in flight, from its accepted push to its last accumulation. [2] ``closing``. [3] ``draining``. [4] ``commit_pending``. [5] ``coef_error``, a copy of ``ERROR[0]``. [6] ``sum_saturated``, from release 1.3, a transferred beat held a sum at a limit since the last clear
   * - 0x003
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``coef_error``, a coefficient access was rejected. [1] ``push_dropped``, from release 1.5, a push was dropped since the last clear
   * - 0x004
     - ``PUSH_COUNT``
     - RW
     - 1
     - [15:0] pushes per spectrum, taken once, at the first accepted push of each spectrum. 0 means no limit, so only ``drain_now`` closes the spectrum
   * - 0x005
     - ``PUSHES``
     - RO
     - 0
     - [15:0] pushes accepted in the current spectrum, modulo 2^16
   * - 0x006
     - ``DROPPED``
     - RO
     - 0
     - [31:0] pushes dropped, wrapping
   * - 0x007
     - ``CLAMPED``
     - RO
     - 0
     - [31:0] fits whose blended estimate was clamped, wrapping
   * - 0x008
     - ``SPECTRA``
     - RO
     - 0
     - [31:0] spectra whose last beat was sent, wrapping
   * - 0x010
     - ``BASELINE``
     - RW staged
     - 0
     - [7:0] baseline subtracted in the lock-mass windows
   * - 0x011
     - ``THRESHOLD``
     - RW staged
     - 0
     - [15:0] least window sum of a valid peak
   * - 0x012
     - ``GAIN``
     - RW staged
     - 0
     - [3:0] blend gain ``g``, the fit enters with weight 2^-g
   * - 0x013
     - ``INIT_OFFSET``
     - RW staged
     - 0
     - [23:0] initial offset, signed, 2^-16 bin, clamped to +/-48 samples when loaded, not counted in ``CLAMPED``
   * - 0x014
     - ``INIT_SCALE``
     - RW staged
     - 0
     - [15:0] initial scale deviation, signed, 2^-24, clamped to +/-2^-11 when loaded, not counted in ``CLAMPED``
   * - 0x015
     - ``COMMIT``
     - W, RO
     - 0
     - Write: [0] commit the staged set, [1] load the initial estimate with it. A write with [0] clear has no effect. Read: [0] a commit is pending, [1] its load bit, 0 when no commit is pending
   * - 0x018 + 2i
     - ``WINDOW_i``
     - RW staged
     - 0
     - [9:0] start bin, [22:16] width minus one, [31] enable (``i`` from 0 to 3)
   * - 0x019 + 2i
     - ``REFERENCE_i``
     - RW staged
     - 0
     - [15:0] reference position of peak ``i``, 2^-6 bin
   * - 0x020
     - ``EST_OFFSET``
     - RO
     - 0
     - [23:0] running offset, signed, 2^-16 bin
   * - 0x021
     - ``EST_SCALE``
     - RO
     - 0
     - [15:0] running scale deviation, signed, 2^-24
   * - 0x022
     - ``FIT_STATUS``
     - RO
     - 0
     - [3:0] bit ``i`` set when peak ``i`` was valid in the last measured transient. [5:4] kind of the last fit (0 none, 1 offset, 2 scale and offset). [8] the last fit was clamped, 0 when the last measured transient gave no fit
   * - 0x024 + i
     - ``CENTROID_i``
     - RO
     - 0
     - [19:0] measured centroid of window ``i`` in the last measured transient, 2^-10 bin, 0 when the window is disabled or its sum was 0
   * - 0x800 to 0xBFF
     - ``COEF``
     - RW, idle only
     - none
     - Address [9:8] partition read from (writes go to all four), [7:2] phase, [1:0] tap pair. Data [15:0] tap ``2*pair``, [31:16] tap ``2*pair+1``, signed, 14 fraction bits. Tap 7 (bits 31:16 of pair 3) is stored and read back, and the filter does not use it

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Staged setting written while a window runs
     - No effect on that window or on any later one until a commit. After a commit the whole staged set takes effect at the next accepted push
   * - ``COMMIT`` written while a commit is pending
     - The pending commit stays, with the new load bit. Staged writes made before the push are included
   * - Coefficient access while ``enable`` = 1, ``busy`` = 1 or ``closing`` = 1
     - Acknowledged without effect, a read returns 0, and ``ERROR.coef_error`` is set
   * - Push during a window, the init sweep or closing
     - Dropped and counted in ``DROPPED``
   * - Coefficient access during the init sweep
     - Held until the sweep ends, then carried out as at any other idle time
   * - ``drain_now`` while closing
     - Ignored
   * - ``drain_now`` during a window
     - The window finishes and is added, then the spectrum drains. Later pushes are dropped until the last beat
   * - ``drain_now`` during the init sweep
     - The drain starts after the sweep and sends zeros
   * - ``PUSH_COUNT`` written during a spectrum
     - Taken at the first accepted push of the next spectrum
   * - ``mbist_en`` raised during function
     - March C- overwrites every SRAM. Sums, coefficients and the delay buffer are lost, and a core reset is needed before functional use
   * - ``CTRL.clear_counters`` with a drop in the same cycle
     - The counter is cleared, and the drop is not counted. From release 1.5 the drop sets ``ERROR.push_dropped``
   * - ``ERROR`` write with bit 1 set and a drop in the same cycle (from release 1.5)
     - ``ERROR.push_dropped`` stays set, since the set wins. A drop in an earlier cycle is cleared with the flag
   * - ``CTRL.clear_counters`` while a drain sends beats at a limit (from release 1.3)
     - A clear that takes effect at edge n clears ``STATUS.sum_saturated`` for the limit beats transferred up to edge n - 3. A limit beat transferred at edge n - 2 or later sets the bit again, so here the set wins, unlike a drop against ``DROPPED``. The write reaches the core at an edge that the host cannot predict, so after a clear during a drain the bit reliably covers only the beats sent after ``reg_ack`` rises

Resets
------

Each clock domain has its own reset, and no port accepts a transfer while the
logic behind it is in reset.

Core reset alone (``core_rst_n`` low):

- Acquisition stops, a drain in progress is dropped (``sum_valid`` falls at
  once and no further beat of that spectrum is sent), and the sums are lost.
- Every register returns to its reset value (``STATUS.sum_saturated`` and
  ``ERROR.push_dropped`` included), the estimate to zero, and ``evt_out`` to
  zero.
- After release the init sweep runs, and ``STATUS.ready`` rises within 300
  cycles.
- The register port withholds ``reg_ack`` during the reset. An access whose
  handshake overlapped the reset before ``reg_ack`` rose is replayed and lands
  once, after the reset. An access acknowledged before the reset asserts is
  done, and the reset clears it with the registers. It is carried out again
  after the reset only if ``reg_req`` is still high when the port restarts,
  about six ``reg_clk`` cycles after ``core_rst_n`` rises, and ``reg_ack``
  then rises again if ``reg_req`` stays high. An access started in the first
  cycle after the reset ends is carried out normally.

Register reset alone (``reg_rst_n`` low):

- The bridge's handshake is cleared and ``reg_ack`` is low. Acquisition, the
  drain and every core register are unaffected.
- A write in flight at that moment is done once or not at all.
- After release the bridge waits three ``reg_clk`` cycles and until the core
  has finished any access it took, then serves the next request. A request
  waiting at the pins is carried out normally.

Memory BIST
-----------

While ``mbist_en`` is high, March C- runs on all 28 SRAMs in parallel at
``core_clk`` speed, one operation per cycle: ascending w0, ascending r0 w1,
ascending r1 w0, descending r0 w1, descending r1 w0 and ascending r0, so an
SRAM of ``N`` words takes ``10N`` cycles. The four delay SRAMs run in step as
one 128-bit memory. Every read is compared three edges after its issue, after
the SRAM's capture flop.

Raise ``mbist_en`` no earlier than the third rising edge of ``core_clk`` after
``core_rst_n`` rises. Edges are counted from edge 1, the first rising edge of
``core_clk`` at which ``mbist_en`` is high. An output rises at edge ``n`` when
it is low before that edge and high after it. The run ends on the 256-word
sum SRAMs, whose engines start at edge 4 behind the top's test register and
the partition's input register. Their last compare is at edge 2,566, and the partition's result
register and the top's input and result registers follow. ``mbist_fail`` of a
partition is registered together with its ``mbist_done``, so a fault in a
partition's SRAM shows only at the end. The delay SRAMs' engine starts at edge
2, and its fault reaches ``mbist_fail`` through the top's result register
alone, at the first wrong read.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - ``mbist_done`` rises, with or without a fault
     - 2,569
   * - ``mbist_fail`` rises, fault in a coefficient or sum SRAM
     - 2,569
   * - ``mbist_fail`` rises, a bit at address ``a`` of a delay SRAM reads 1 where 0 was written
     - 262 + 2\ ``a``
   * - ``mbist_fail`` rises, a bit at address ``a`` of a delay SRAM reads 0 where 1 was written, and never 1 where 0 was written
     - 774 + 2\ ``a``

Both outputs then stay high while ``mbist_en`` is high. Without a fault
``mbist_fail`` stays low. Lowering ``mbist_en`` ends the test, and both outputs
are low by the seventh edge at which ``mbist_en`` is low. Once ``mbist_en``
has been low for seven edges a new run may start with no core reset between,
and it keeps to the same edges. A run overwrites every SRAM, so a core reset
must follow before functional use.

Latency of the estimate
-----------------------

The fit of a transient starts once the word holding the last bin of its last
enabled window has been summed. The estimate register is written no later than
48 cycles after that word was at the ``adc_`` pins. We take the bound at this
register because every partition's phase and shift derive from it alone. A
partition sees a transient's phase only with its delayed data, 128 cycles after
the push, so no design could show it at a partition pin within 48 cycles of the
last reference sample. For a window ending at bin 1,023 the last sample arrives
in cycle 63, the estimate is written by cycle 111, and the delayed transient
starts in cycle 128.
