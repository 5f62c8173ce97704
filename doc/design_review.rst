Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case that they worked through by hand. A later reading of the plan
added rows 11 and 12. The margin plan for release 1.1, in which every supply
tap is on TopMetal2, was reviewed the same way and added rows 13 to 17. The
release 1.3 change to saturating sums was reviewed the same way, by a reader
given only the specification and the patches, and added rows 18 to 26. Rows
27 to 30 hold the hazards of the release 1.5 change, the sticky flag
``ERROR.push_dropped``: its set and clear meeting in one cycle, each reset
alone, the first access after each reset, and the new flop in scan and in the
four-state run. The table keeps the fix and the test or run that covers each case. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Back-to-back pushes with the offset rising 8 samples per push from -48. A five-word resample window at a fixed delay runs dry at the 7th or 8th push and covers only about +/-21 of the +/-52 shift.
     - serious
     - A ten-word register window at a fixed read delay covers every shift in +/-52 at delays of 128 and 129. No per-push step clamp.
     - Bench run ``offset_sweep``, checked bin by bin against the model
   * - 2
     - Pushes 513 cycles apart. Window n writes word 255 of the even macros at T+513 while window n+1 reads word 0 of the same macros, and 32 bins of each transient are lost.
     - serious
     - Windows start on an even cycle of a free-running parity (delay 128 or 129), so window starts are always an even number of cycles apart.
     - Bench run ``push_gaps`` (gaps of 511, 512, 513 and 515)
   * - 3
     - A push 512 cycles after the counting push is accepted, runs under the drain, and is cleared from the next spectrum. ``drain_now`` during a window or the init sweep collides the same way.
     - serious
     - A closing state from the counting push or ``drain_now`` through the flush and the last drain beat. Pushes in it are dropped and counted. The drain starts after the last accumulation write and after the init sweep.
     - Bench run ``closing``
   * - 4
     - A core reset just after the core acknowledged a write erases it while ``reg_ack`` still reaches the host. A reg reset clears the held address while the core is sampling it.
     - serious
     - Held request and read data have no reset. A synchronized core-reset flag withholds ``reg_ack`` and replays an access that overlapped a core reset.
     - Bench runs ``core_reset`` and ``reg_reset``, each with a write in flight and an access in the first cycle after the reset
   * - 5
     - 35 um margins cannot hold a bus for each net, and buses of 14 um drop 8.5 to 9.8 mV of the top's 13 mV share.
     - serious
     - Margins of about 100 um, one net's bus on TopMetal2 and the other's on TopMetal1, bus widths from the tap currents, IR split of 1.12% for the top and 0.48% for a partition.
     - Sign-off ``ir`` at both levels fed at the five taps per rail, and the current density script
   * - 6
     - SRAM clock to output of 5.23 ns leaves about 0.44 ns. A 0.3 ns skew or a gate on the output fails the read path.
     - minor
     - Every SRAM output goes straight into a capture flop beside the pins, with a clock gate where the flop must hold. Skew between an SRAM and its capture flops within 0.1 ns, with no intended offset: the clock tree stage brings each SRAM's clock pins to the mean arrival of its capture flops. Accumulation writes at t+3.
     - Placed and routed slow-corner timing of every SRAM read path (run records), and the flat run's SRAM to capture figure, which is not yet within 0.1 ns (``signoff/pending``, run record "Clock balance across the hierarchy and at the SRAMs")
   * - 7
     - A partition sees the new phase only with the delayed data, so the 48-cycle bound cannot hold at a partition pin.
     - minor
     - The bound is taken at the estimate register, which drives every partition's phase and shift.
     - RTL assertion in the estimate path, and bench run ``peaks`` with the last window ending at bin 1,023
   * - 8
     - 16 lanes of 8 bits fill every bit of the delay SRAMs, so no bit is left for a push tag.
     - minor
     - A register holds the write address of the pending push. At most one push is in flight.
     - Bench runs ``workload`` and ``push_gaps``
   * - 9
     - Threshold 0 and a window at or below the baseline give a valid peak with a zero sum. Two valid peaks on one reference give a zero denominator.
     - minor
     - A peak is valid only with a sum above zero and at least the threshold. Peaks on one reference position update the offset only.
     - Bench run ``peaks``
   * - 10
     - The clock branch to the east strip runs 2,750 um along a channel kept for power, with about 0.7 ns of wire delay and 1.2 ns of slew unbuffered.
     - minor
     - The middle channel carries the repeated clock branch and a few control wires. The floorplan check allows it there.
     - Clock tree run record (slew and insertion delay at the east strip), floorplan check
   * - 11
     - With one peak in use and pushes back to back, the host moves the window start and then the reference in two writes. A push between them measures the peak at 630 against 230, the fit gives an offset of 400, and several transients are summed up to 48 bins off. A reference written just before a push would also need reciprocals that are not ready.
     - serious
     - Staged settings take effect together at the first accepted push after a ``COMMIT`` write. The fit divides directly after the centroids, so no reciprocal table has to be ready.
     - Bench runs ``peaks`` (one peak with pushes back to back while its window and then its reference are moved in two writes and committed) and ``clamps`` (settings changed and committed between pushes)
   * - 12
     - After a reg reset alone, a long coefficient access still runs in the core. The bridge starts the next request because the acknowledge is low, then takes the old access's acknowledge for it, and the new access is lost.
     - serious
     - The core returns a synchronized busy level, high from taking a request until its handshake ends. The bridge starts a request only when busy and acknowledge are low, and after a reg reset it first waits three ``reg_clk`` cycles.
     - Bench run ``reg_reset`` (reset during a write, at seven points of a coefficient read from its request to its acknowledge, and during a coefficient read that the init sweep holds in the core, each followed by a write in the first cycle after the reset and a read of that register)
   * - 13
     - A tap of the inner net needs a cut in the outer bus, bridged on TopMetal1. With 0.2 A through one bridge (1.5 squares of TopMetal1 and two 370-cut arrays, 0.044 ohm) the drop is 8.7 mV, 58% of the top's 15.1 mV share at 1.25 times the load and 1.08 V. The plan gave no tap positions, so no bridge current could be checked.
     - medium
     - The plan gives every tap's x and quotes 0.022 ohm, the resistance that a bridge adds over an uncut bus. Most of a tap's current goes down the straps beside it, so a bridge carries only what runs along the bus past the cut. The current of each bridge is taken from the release run's analysis.
     - Release run, ir check, bridge currents in the integration notes
   * - 14
     - Two or three outer-net straps in each cut lose their margin bus. Over a partition the top has no rails, so, fed from the far margin only through 2,211 um of strap, they would add 3 to 6 mV.
     - medium
     - No change. The Metal5 ties run through every channel and join each strap of their net, so a cut strap over ``u_part0`` or ``u_part3`` is fed from the next channel, 510 um from the margin, and about 1 mA a strap gives under 1 mV. The plan now says so.
     - Release run, ir check (worst drop and its place)
   * - 15
     - The plan said that every margin shape had more than twice the current it needs. The inner bus carries 346.5 mA at the limit against a tap's 200 mA, 1.73 times.
     - low
     - The sentence now uses the busiest tap of release 1.0's analysis, 174 mA at 1.25 times the workload, against which the inner bus has twice its need.
     - Current density check of the release run (TopMetal1 and TopMetal2 of the margins)
   * - 16
     - A 200 um window at the die's edge holds 72.86 um of solid TopMetal2 bus and straps of both nets at 16 um in 30 um, 70.3% against the LEF's 70% maximum.
     - low
     - The buses are now drawn as stripes of at most 28 um with 3 um between them, which the kit's slit rule asks for, and that takes the window to about 67%. The kit's density deck judges the top's GDS at sign-off.
     - Release run, drc check (the density deck)
   * - 17
     - TopMetal2 is a horizontal layer in the LEF and TopMetal1 a vertical one, yet the top's TopMetal2 straps run north-south and the margin buses east-west, which the grid command alone does not lay.
     - low
     - The plan now says that the grid script turns TopMetal2 for the grid and back after, and draws the margin shapes as special wires with their via arrays.
     - Router violation count and drc check of the release run
   * - 18
     - A bin preloaded to 0x7FFFFF9B gains 4,080 and clamps at 0x7FFFFFFF, then loses 4,080 with the centre tap negated and drains as 0x7FFFF00F, 3,980 too low. No drained half is at a limit, so the saturation bit stays clear. The mirror case at -2^31 drains as 0x80000FF0.
     - serious
     - Both limits are held. A limit flag per half is registered at t+2 beside the sign registers, and at t+3 the clamp writes the stored sign's limit when the flag or the overflow is set, off the capture-to-sum adder. The model and the plan's formula take the same rule, and the interface states it.
     - Model test ``test_clamp_then_recede`` at both limits, bench run ``saturation`` (sums that clamp and step back in both halves, and a limit reached exactly then stepped back), mutant ``limit_not_held`` caught
   * - 19
     - Only the model's tests reach the clamp and the bit, so an RTL that drops the result's sign from the overflow test, swaps the limits or flags an untransferred beat passes every test of the patches.
     - serious
     - A bench scenario through the model and the RTL preloads sums near and at the limits. It clamps in every half of both lane pairs in three partitions, reaches each limit exactly, changes sign without a clamp, holds a beat at a limit with ``sum_ready`` low, puts a limit in the last beat of a spectrum closed by ``PUSH_COUNT`` = 1, drains again with all zeros, and clears the bit by ``clear_counters`` and by the core reset. A register reset keeps it.
     - Bench run ``saturation`` in both simulators, eleven mutants of the new logic caught. A clear landing 0 to 3 edges after a limit beat cannot be placed through the register port and is covered by the model alone.
   * - 20
     - A clear one edge after the transfer of the only limit beat leaves the bit set in the RTL, whose two record stages set it at the second edge, but clear in the model, which set it at the transfer.
     - minor
     - The model records the bit through the same two stages, with the set winning over a clear in the same edge, and clears both stages on a core reset. Its STATUS read marks the bit undefined while a record is in flight, so no scenario depends on the exact cycle there.
     - Model test ``test_clear_meets_limit_beat``, a clear at E, E+1, E+2 and E+3 against a limit in the last beat, giving 1, 1, 1 and 0
   * - 21
     - "A beat whose record reaches the bit in the cycle of the clear" names no signal at the pins, so a design that gives the clear priority over a single flag meets the words and ends at 0 where the patch ends at 1.
     - low
     - The interface states it in edges. A clear at edge n clears limit beats up to edge n - 3, and one at n - 2 or later sets the bit again. Unlike a drop against ``DROPPED`` the set wins, and after a clear during a drain the bit covers reliably only the beats sent after ``reg_ack`` rises.
     - Model test ``test_clear_meets_limit_beat``
   * - 22
     - The bit shares ``clear_counters`` with ``DROPPED`` and ``CLAMPED``, so a host that clears it to re-arm it also clears a drop it has not read.
     - minor
     - No separate clear. The change asks for the bit to be cleared by ``clear_counters`` and the core reset, a host keeps the three figures per spectrum together, and a new RW1C field would change the ``ERROR`` map that release 1.2's hosts read. The interface tells the host to read ``DROPPED`` and ``CLAMPED`` just before the clear.
     - Bench run ``saturation``, which reads ``DROPPED`` at 1 with the bit set, clears both with one write and reads both clear
   * - 23
     - With ``PUSH_COUNT`` = 0 a 16-bit ``PUSHES`` reaches 0 at push 65,536. A design that closes when ``PUSHES`` equals the push count, or that takes a new push count when ``PUSHES`` is zero, never lets a sum reach a limit.
     - minor
     - The RTL counts modulo 2^16, never closes at a push count of 0 and takes the push count once per spectrum, so a spectrum reaches 262,144 pushes. The interface now says so.
     - Model test ``test_pushes_wrap_without_limit`` from a counter started near its end. No RTL run of 65,537 pushes, which takes 33.5 million cycles.
   * - 24
     - The claim that the clamp does not lengthen the worst path has no slack behind it. The sign and limit registers load the capture bits that start that path, and each clamp select drives 32 multiplexers whose outputs reach an SRAM in each row.
     - minor
     - Open until the ECO's synthesis and layout. The plan lists what the timing run must measure: the capture-to-sum and result-to-sum slack before and after, the sum-register-to-SRAM data slack with the SRAM's setup, the ``sum_data`` output paths, a tolerance in ps for the capture-to-sum slack, and where the new registers connect.
     - ECO timing run, not yet made
   * - 25
     - The bench's preload waits until an SRAM model takes the word, up to 16 cycles, while the model advances a fixed count, so an odd difference moves every later push to the other window parity.
     - low
     - An idle engine never enables the macros, so the word is taken at the first edge. The bench waits exactly that one cycle, as the model does in every timing variant, and fails if the word was not taken.
     - Bench run ``saturation`` (preloads before pushes, a push on the last beat's edge after a preload), and the bench's preload check seen to fail on an SRAM model that never takes the word
   * - 26
     - The plan's crossing list, scan flop count and ``STATUS.draining`` wording no longer match the change, and the name ``saturated`` can be read as the filter result's saturation.
     - low
     - The limit flag joins the crossing list beside the drain's end, with its repeaters. The plan gives 2,892 scan flops per partition and three more at the top, with restitched chains and new patterns. ``STATUS.draining`` falls two edges after the last transfer, and the bit is named ``sum_saturated``.
     - Floorplan crossing check and scan chain length check of the ECO run, not yet made, and document review
   * - 27
     - A push is dropped in the cycle in which an ``ERROR`` write with bit 1 set takes effect. A flag that gives the clear priority ends at 0, and a host that read the flag, then cleared it, never learns of that drop. A flag set from the counter's registered drop, which leaves out the cycle of a ``clear_counters`` write, misses a drop there that ``DROPPED`` does not count either, so nothing reports it.
     - serious
     - The set wins over the clear, and the flag is set from the drop decision itself, so a drop in the cycle of a ``clear_counters`` write sets it too. The interface states both cases.
     - Bench run ``reg_reset_drop_error`` (the ``drop_error`` part), in both simulators: a sweep of 61 steps puts a dropped push 1 to 61 cycles after the start of a ``clear_counters`` write and 0 to 60 cycles after the start of a clearing ``ERROR`` write posted at the same ``reg_clk`` phase, and in each step the flag must agree with ``DROPPED``, which leaves out a drop in its own clear's cycle. The flag must read 1 after every ``clear_counters`` step. Model test ``test_clears_meet_a_drop``, and mutants ``clear_wins``, ``set_on_drop_event`` and ``set_outside_clear`` caught
   * - 28
     - A register reset alone in a window, with a write in flight and the flag set. A flag cleared with the bridge, or by a core-side reset taken from both domains, loses a drop that the host has not read. A flag that a core reset leaves set reports a drop from before the reset, when every other register is back at its reset value.
     - serious
     - The flag has the core reset only, as every core register has. A register reset alone leaves it, and the core reset clears it.
     - Bench run ``reg_reset_drop_error``: a register reset in a window with a write in flight and the flag set, which reads 1 after it and after the window, and a core reset in a window with a write in flight, after which the flag reads 0 and the replayed write lands. Mutants ``cleared_by_register_reset`` and ``reset_ignored`` caught
   * - 29
     - A host reads ``ERROR`` in the first ``reg_clk`` cycle after a reset ends. After a core reset the flag must already read 0, and after a register reset alone still 1. A flop without a reset would give an unknown ``reg_rdata``, and the new ``ID`` must be read there as well.
     - minor
     - No change to the bridge or the read path. The flag's reset is asynchronous with the core reset, so it is 0 before the first read.
     - Bench run ``reg_reset_drop_error``: ``ERROR`` and ``ID`` read in the first cycle after a core reset (also the run's first core reset, in four states) and after a register reset. Mutants ``reset_ignored`` (read unknown), ``id_unchanged`` and ``id_bit_swapped`` caught
   * - 30
     - The flag is a new ``core_clk`` flop in the top. Left out of scan it is never tested by the patterns. Stitched in, it lengthens one chain, and a shift simulation or pattern set at the old length fails. Without a known value after reset it would leave ``reg_rdata`` unknown in the idle four-state run.
     - minor
     - The layout ECO stitches the flop into the nearest top-level ``core_clk`` chain and gives the chain's new length. The flop has the core reset.
     - ``make eco-scan`` on the ECO's netlist: all 21 chains shift through at their new lengths, the flop in chain 18 at 1,651 flops (release 1.5 run). ``make eco-four-state`` on the patched top and ``make eco-four-state-netlist`` on the ECO's netlist (no control output unknown)
