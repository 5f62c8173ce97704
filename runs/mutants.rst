Mutant survivors
================

The whole sign-off runs of both levels on the layouts of commit 4381a69 left
7 survivors at the partition (26 of 30 and 17 of 20 caught) and 7 at the top
(28 of 30 and 15 of 20). Each was traced from its mutated line to the ports.

One is now caught. Top survivor 28 (``lira_resample_front.sv:137``, one bit of
a lane's sample shift stuck) showed only when the oldest word of the sample
window met the extreme lane positions, and every back-to-back push of the old
``offset_sweep`` had the same cycle parity. The scenario now also passes
offsets -47 and -46 in each half of the sweep, and one idle word at the turn
moves the falling half to the other parity. ``signoff run --only
bench,coverage,mutants`` then gives 29 of 30 and 15 of 20 at the top, with 28
caught by ``test=offset_sweep``; the partition stays at 26 of 30 and 17 of 20.
The bench still has 11 runs, 16 to 18 s together on RTL.

The others change nothing that the specification fixes at the ports, so we
found no test for them:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Survivor
     - Mutation
     - Why no port can tell
   * - part 1
     - ``lira_march.sv:58``, a coefficient engine's ``second_op`` set on every step
     - The engine skips its reads and finishes early on the same all-zero
       contents. ``mbist_done`` waits for the slower accumulation engines.
   * - part 2
     - ``lira_accum.sv:207``, macro 3 also captured after a write
     - A write holds ``A_REN`` low, so ``A_DOUT`` keeps the last read and the
       capture reloads the same value.
   * - part 4, top 22
     - ``lira_part_mbist.sv:83``, ``&done`` inverted
     - ``mbist_fail`` differs only when an engine fails, which needs a faulty
       SRAM (the coverage exclusion says the same).
   * - part 9
     - ``lira_sram_1p_64x64.sv:18``, ``A_REN`` stuck at 1
     - A coefficient write drives the word onto ``A_DOUT``, but no capture
       follows a write and the next read replaces it first.
   * - part 100
     - ``lira_accum.sv:124``, macro 3 read on every drain read
     - Only an extra read. The drain order puts six requests to other
       partitions between a partition's reads, so the read never meets a
       clear.
   * - part 101
     - ``lira_march.sv:47``, element 5 at two cycles an address
     - BIST ends about 256 cycles later, near 2,820 cycles, within the
       3,000 that the interface allows.
   * - part 102
     - ``lira_march.sv:39``, an engine keeps running after it ends
     - It repeats March C- on zeros without failing, and ``mbist_en``
       falling resets it.
   * - top 92
     - ``lira_march.sv:63``, an engine never reads
     - As part 1: it ends early on the same zeros, and the other engines set
       the time of ``mbist_done``.
   * - top 96
     - ``lira_part_in.sv:92``, ``drn_req_q`` never reset
     - Every core reset holds the partition in reset for several edges, at
       each of which the register loads the top's reset 0.
   * - top 99
     - ``lira_test_ctrl.sv:66``, the bridge's core side released one edge late
       in test mode
     - A request that meets the reset is replayed, so only the acknowledge
       moves, by less than one ``reg_clk`` cycle, within "about ten".
   * - top 102
     - ``lira_march.sv:58``, engine state kept when ``mbist_en`` falls
     - A second BIST without a core reset would hang, but the interface
       requires a core reset after BIST.
   * - top 109
     - ``lira_reset_sync.sv:12``, the first stage of the reg_clk reset
       synchronizer never reset
     - The reg_clk side leaves reset one edge earlier. The specification
       fixes neither that release nor the access latency.

Survivors 101, 99 and 109 move timing at the ports within limits that the
interface leaves open; they could be caught only if it gave exact BIST and
access latencies.
