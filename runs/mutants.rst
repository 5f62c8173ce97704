Mutant survivors
================

The whole sign-off runs of both levels on the layouts of commit 4381a69
left 7 survivors at the partition (26 of 30 and 17 of 20 caught) and 7 at the
top (28 of 30 and 15 of 20). Each was traced from its mutated line to the ports.

Top survivor 28 (``lira_resample_front.sv:137``, one bit of a lane's sample
shift stuck) showed only when the oldest word of the sample window met the
extreme lane positions, and every back-to-back push of the old
``offset_sweep`` had the same cycle parity. The scenario now also passes
offsets -47 and -46 in each half of the sweep, and one idle word at the turn
moves the falling half to the other parity, which catches it.

Planted SRAM faults
-------------------

Six survivors were in the memory BIST, where every run ended on fault-free
SRAMs and the interface gave only an upper bound for ``mbist_done``. The bench
now simulates the SRAM macros with its own models, which can return one
stuck-at bit at one address of one SRAM, and the interface gives the exact
edges of ``mbist_done`` and ``mbist_fail``, which every BIST run checks at
every edge. The run ``mbist_faults`` plants four faults one at a time, in runs
back to back with no core reset between. The record of that work is
`memory_bist`_.

``signoff run --only design,bench,coverage,mutants`` at both levels on
commit 92a0e37 (``build/bist/so-part`` and ``build/bist/so-top`` of the
worktree) gives 28 of 30 and 18 of 20 at the partition and 30 of 30 and 17 of
20 at the top, with one more set aside there as before. The bench has 12 runs.
They take 9.5 s together in sign-off's simulator at the top, 0.4 s of it for
``mbist_faults`` (``build/bist/so-top-bench``).

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - Mutant
     - Mutation
     - Caught by
     - How
   * - part 1
     - ``lira_march.sv:58``, coefficient engine 0 skips every r1 read
     - ``mbist_faults``
     - The bit of coefficient SRAM 0 stuck at 0 is never seen
   * - part 4
     - ``lira_part_mbist.sv:83``, ``&done`` inverted
     - ``mbist_faults``
     - ``mbist_fail`` rises long before edge 2,569
   * - part 101
     - ``lira_march.sv:47``, element 5 at two cycles an address
     - ``mbist``
     - ``mbist_done`` rises 256 edges late
   * - top 22
     - ``lira_part_mbist.sv:83``, one ``done`` bit of ``u_part0`` inverted
     - ``mbist_faults``
     - The fault in ``u_part0`` never reaches ``mbist_fail``
   * - top 92
     - ``lira_march.sv:63``, the engine of ``u_part1``'s sum SRAM 0 never reads
       in elements 1 to 4
     - ``mbist_faults``
     - The bit of that SRAM stuck at 0 is never seen
   * - top 102
     - ``lira_march.sv:58``, engine state kept when ``mbist_en`` falls
     - ``mbist_faults``
     - The second run never ends

Survivors
---------

The survivors below change nothing that the specification fixes at the ports,
so we found no test for them:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Survivor
     - Mutation
     - Why no port can tell
   * - part 2
     - ``lira_accum.sv:207``, macro 3 also captured after a write
     - A write holds ``A_REN`` low, so ``A_DOUT`` keeps the last read and the
       capture reloads the same value.
   * - part 9
     - ``lira_sram_1p_64x64.sv:18``, ``A_REN`` stuck at 1
     - A coefficient write drives the word onto ``A_DOUT``, but no capture
       follows a write and the next read replaces it first.
   * - part 100
     - ``lira_accum.sv:124``, macro 3 read on every drain read
     - Only an extra read. The drain order puts six requests to other
       partitions between a partition's reads, so the read never meets a
       clear.
   * - part 102
     - ``lira_march.sv:39``, an engine keeps running after it ends
     - It starts March C- again after its last read. ``done`` and ``fail`` of
       the engine only ever rise, and the first pass has already found every
       stuck-at bit, so the repeat moves only the SRAM's pins. ``mbist_en``
       falling resets the engine, so a run that follows starts as usual.
   * - top 96
     - ``lira_part_in.sv:92``, ``drn_req_q`` of ``u_part2`` never reset
     - The register loads ``drn_req`` at every edge, and ``drn_req`` comes from
       a register of the top's east region that a core reset clears at once.
       In ``func`` the reset synchronizer holds both regions in reset for at
       least three edges after ``core_rst_n`` rises, so ``drn_req_q`` holds 0
       before its region is released, as with its reset. Until that edge its
       only load, the drain port, is in reset itself.
   * - top 99
     - ``lira_test_ctrl.sv:66``, ``test_mode`` stuck at 0 in the bypass of the
       top's control region reset
     - In ``test_mode`` the control region, which holds the settings and the
       register bridge's core side, is released one edge after ``core_rst_n``
       rises instead of at it, as in ``func``. Assertion is unchanged. The
       bridge's request synchronizer is in the same region, so a request
       takes at least two edges after the release to reach the core side,
       and ``CTRL.enable`` is clear after every core reset, so no push is
       taken then. At the ports only ``reg_ack`` and ``STATUS.ready`` can
       move, by one core cycle, and the interface fixes neither to the cycle.
   * - top 109
     - ``lira_reset_sync.sv:12``, the first stage of the ``reg_clk`` reset
       synchronizer never reset
     - The stage loads 1 at every ``reg_clk`` edge and holds it through a
       reset, so the bridge's ``reg_clk`` side is released one edge after
       ``reg_rst_n`` rises instead of two. It still asserts with the pin, and
       the interface fixes neither that release nor the access latency. What
       is lost is the second stage's filtering of a release close to a clock
       edge, which a simulation without delays cannot show.

The arguments for top 96 and top 99 rest on a core reset that holds
``core_rst_n`` low across at least one rising edge of ``core_clk`` in
``test_mode``. The interface gives no shortest reset, so a pulse between two
edges in ``test_mode`` is outside what the bench drives.

.. _memory_bist: memory_bist.rst
