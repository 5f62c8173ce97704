Coupling nodes in the joined SPEF
=================================

Flat timing (``make check-flat``) and the models' flat reference join each
net that crosses a partition's edge into one net of the top's SPEF. Every read
of that joined SPEF gave 1,160 reader warnings of this kind, on release 1.2's
sign-off runs, and the capacitance at each such node was dropped::

    Warning 1656: build/checks/flat/func/slow/stitched.spef line 236487, pin cfg_rdata[21] not found.
    Warning 1656: build/checks/flat/func/slow/stitched.spef line 238148, pin drn_rdata[11] not found.

The partition's own SPEF, read once per copy, gave none.

Cause
-----

The partition's SPEF names its ports bare (``cfg_rdata[0]``) and the nodes of
its nets by name map index (``*11:5``). When a port net was copied into its top
net, the join renamed the port and the nodes of that one net, and left every
other node of the line as the partition names it. So a coupling capacitance
between two port nets of one copy kept the other port's bare name, which the
timer looks for as a port of the top and does not find. The warnings named
only ``cfg_rdata``, ``cfg_rvalid``, ``drn_rdata`` and ``drn_rvalid``, the
partition's read-data outputs.

Two other kinds of coupling node were found by the timer but named a node that
no longer exists once the nets are joined: a node of another port net
(``u_part0/cfg_rdata[0]:5``), and a partition pin named in another top net
(``*210986:cfg_addr[7]``). Both now stand in their joined net under other
names.

Fix
---

The join first reads which top net reaches each partition pin and numbers the
nodes of every joined net, then writes each coupling end by its name in the
joined net, on both levels' lines. A node that it cannot place stops the run.
Each flat run and each flat reference run counts the reader's warnings on every
SPEF read and fails on any. The two negative runs ``flat-coupling`` and
``model-coupling`` add one coupling capacitance to the top's net at
``u_part0/drn_rvalid``, with its other node the bare ``drn_rdata[0]``::

    negative flat-coupling: failed as expected (SPEF reader warnings: 2;   Warning 1656: .../stitched.spef line 241102, pin drn_rdata[0] not found.; flat timing func slow FAIL: 1 misses; ...)
    negative model-coupling: failed as expected (model timing flat func slow FAIL: 1 SPEF reader warnings, the first: Warning 1656: .../func_slow.stitched.spef line 241102, pin drn_rdata[0] not found.; ...)

Renamed coupling ends in the slow joined SPEF, 8,494 in all:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Coupling end
     - Count
   * - partition port named bare, which the timer did not find
     - 1,204
   * - node of another port net of the same copy
     - 4,232
   * - partition pin named in another top net
     - 3,058

The 1,204 ends sit on 1,160 capacitances, 240 of them above zero. They add up
to 0.203 pF over 510 nets, at most 4.3 fF on one net
(``u_resample_front.smp_data[4]``) and at most 22% of a net's total
(``_00099_``).

Runs
----

Both before and after read release 1.2's sign-off runs in
``/var/cache/lira/rel12_build``, with ``sta`` on one thread. Before is commit
8e2b52e, whose flat scripts are release 1.2's, run from a copy of it. After is
commit a25f3a3::

    make check-flat CHECK_PART_OUT=/var/cache/lira/rel12_build/signoff/lira_part \
      CHECK_TOP_OUT=/var/cache/lira/rel12_build/signoff/lira_acc
    make check-negative NEGATIVE_CHECKS="flat-coupling model-coupling" \
      CHECK_PART_OUT=/var/cache/lira/rel12_build/signoff/lira_part \
      CHECK_TOP_OUT=/var/cache/lira/rel12_build/signoff/lira_acc

Before, every run gave the figures of the release 1.2 run record, line for
line. After, the last lines of ``func_slow.log`` read::

    partition pins joined to the top's nets: 1048
    coupling ends renamed to their joined nets: 8494
    SPEF reader warnings: 0
    partition pins on nets without wires: 0 of 1048
    flat timing func slow PASS

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Flat timing, release 1.2 runs
     - Before
     - After
   * - SPEF reader warnings, each run (two reads of the joined SPEF)
     - 2,320
     - 0
   * - setup WNS, slow, func and bist (ns)
     - +0.157
     - +0.157
   * - setup WNS, slow, shift (ns)
     - +0.308
     - +0.308
   * - setup WNS, fast, func and bist / shift (ns)
     - +1.894 / +3.704
     - +1.894 / +3.704
   * - hold WNS, slow / fast, every mode (ns)
     - +0.358 / +0.095
     - +0.358 / +0.095
   * - core_clk insertion delay, slow / fast (ns)
     - 3.129 / 1.497
     - 3.129 / 1.497
   * - core_clk skew, slow / fast (ns)
     - 0.495 / 0.356
     - 0.495 / 0.356
   * - SRAM to capture flops, slow / fast (ns)
     - 0.038 / 0.022
     - 0.038 / 0.022

Each mode's setup and hold path reports (20 paths) are the same files before
and after. In a session of our own that loads the design as the flat run does,
func at the slow corner, the worst paths through 130 of the 192 nets that had
lost a capacitance above zero (the other 62 have escaped names, which it did
not look up) read the same slack to 0.1 ps before and after: +3.8047 ns setup at ``drn_rdata_in[129]`` and +0.9605 ns hold at
``u_resample_front.smp_data[72]``. These are registered port paths with wide
margins, and a few fF do not move them.

The models' flat reference was run as ``model_timing`` in ``flow/handoff.mk``
runs it, in every mode at every corner, on release 1.2's hand-off netlists,
SPEF and models in ``/var/cache/lira/rel12_build/handoff``, with output in
``build/model_timing`` (``sta``, 4 threads), and compared by
``scripts/model_compare.py`` with the hand-off's limits. Each run renamed
8,494 coupling ends and gave 0 warnings, against 1,160 in each run of the
release. Every port's setup and hold slack in all nine flat tables is the same
as the release's, and so is the comparison::

    most optimistic +0.014 ns (shift slow, scan_out[20] hold: flat +1.223 ns, model +1.238 ns); limit 0.020 ns
    most pessimistic -0.134 ns (func slow, reg_addr[8] hold: flat +0.281 ns, model +0.147 ns); limit 0.500 ns
    model against flat PASS

Not checked
-----------

- The partition's SPEF, read once per copy, still names the nodes of its port
  nets by its own names (``*24:8``, ``cfg_rdata[21]``) in the coupling lines
  of its inner nets. The timer finds each of them on the right net, since the
  reader gives no warning, but under another name than the joined net's. Only
  crosstalk analysis, which no check runs, would tell the two apart.
- The timer reads coupling capacitance as grounded at its own net's end, so the
  renamed far ends change no figure here.
- Release 1.3's runs and ``make handoff-compare`` itself were not run, nor
  ``check-negative`` with its other checks. The hand-off was run by its
  commands, outside make, on release 1.2's hand-off files.
- The typical corner was read only by the models' flat reference.
