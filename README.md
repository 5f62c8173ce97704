# Lira-ACC

Lira-ACC is the lock-mass drift-corrected summing engine of a Q-TOF acquisition
chip, in IHP SG13G2 at 155 MHz. It takes 16 lanes of 8-bit converter samples
per cycle, measures up to four reference-ion peaks in the first 1,024 bins of
each transient, fits time scale and offset, resamples the transient through an
8,192-bin polyphase fractional-delay filter with that correction, and adds it
into a spectrum held in SRAM. After a set number of pushes the spectrum drains
on a 64-bit valid/ready stream. The block is a top (`lira_acc`) with four
placed copies of one hardened partition (`lira_part`), about 139,000 synthesized cells and
28 SRAMs.

![The routed top: west column, four partitions, east strip](doc/images/lira_acc.png)

## Release 1.0

Release 1.0 is the design and flow of commit b2346a9. The commits after it
change only documents, run records and the list of pending items. Its figures
come from one `make signoff` and one `make handoff` on a clean checkout of that commit with an
empty `build/`, recorded in [runs/release_1_0.rst](runs/release_1_0.rst), with the
sign-off summaries in [runs/lira_part_signoff.txt](runs/lira_part_signoff.txt)
and [runs/lira_acc_signoff.txt](runs/lira_acc_signoff.txt) and the recorded
figures in [runs/signoff.csv](runs/signoff.csv). The release note is
[doc/release.rst](doc/release.rst), and the chip owner's notes for the hard
block are [doc/integration.rst](doc/integration.rst).

Both levels give SIGNOFF PASS: the partition on 28 checks and the top on
29. The design is nevertheless not signed off against its
specification, because two of the project's own checks still miss. Both stand
in `signoff/pending` with their figures and causes:

- Current density on the top's VDD Metal1 reaches 1.16 times the derated
  limit on six segments. Each lies in a cell's pin tab at a node where the IR
  solver's current table does not balance, and none carries a current that
  goes on at both ends of that table. Three attempts (Metal5 ties in the
  solver alone, then in the flow, and Metal2 over the middle channel's rails,
  which was not kept) did not bring the figure under the limit
  ([runs/current_density.rst](runs/current_density.rst)).
- SRAM clock to capture flops reaches 0.163 ns at the slow corner against
  the plan's 0.1 ns, at the partitions' accumulation SRAMs. Each SRAM's clock
  pins sit at the mean arrival of its capture flops, and the spread of those
  flops sets the figure ([runs/clock_balance.rst](runs/clock_balance.rst)).

## Targets and results

From the release run of commit b2346a9.

| Target | Limit | `lira_part` | `lira_acc` | Source |
|---|---|---|---|---|
| Setup and recovery at the slow corner, every mode | >= 0 ns | +0.120 ns (func, bist), +0.394 ns (shift) | +0.015 ns (func, bist), +0.600 ns (shift) | sign-off of both levels |
| Hold at the fast corner, every mode | >= 0 ns | +0.097 ns | +0.098 ns | same |
| Static IR drop at the workload | 0.48% / 1.12% | 0.115% (VDD), 0.105% (VSS) | 0.569% (VDD), 0.660% (VSS), fed at five taps a net | same |
| Current density at 1.25 times the workload | 0.42 of the LEF DC limit | 0.77 of it at most (Metal1) | 1.16 of it on VDD Metal1, six segments in cells' pin tabs; VSS Metal1 0.97; every other layer within | `make check-em`, `signoff/pending` |
| Clock trunk at double width and spacing, Metal3 up | every trunk net | 9 of 9 nets | 14 of 14 nets | `make check-trunk` |
| Insertion delay | 5.1 ns | | 3.26 ns flat, slow corner | `make check-flat` |
| Skew across the hierarchy | 0.8 ns | | 0.716 ns flat, slow corner | `make check-flat` |
| SRAM clock to capture flops (plan) | 0.1 ns | | 0.163 ns slow, 0.091 ns fast | `make check-flat`, `signoff/pending` |
| Flat setup and hold, every mode | >= 0 ns | | +0.015 ns setup (slow), +0.064 ns hold (fast) | `make check-flat` |
| Cycles per push, back to back | 512 | 512 | | bench run `workload` |
| Cycles per drain, `sum_ready` high | 4,096 | 4,096 | | bench run `workload` |
| Last reference sample to the estimate register | 48 cycles | 47 cycles | | RTL assertion |
| Cells at synthesis | about 27,000 (partition), 33,000 (top) | 26,383 | 33,146 | sign-off size check |
| Partition utilization at the start | 62% | 62.0% planned, 66.1% placed, 70.3% final | | [doc/plan.rst](doc/plan.rst), `make check-util` |
| Channels between partitions | 60 um | | 56.70 um | [doc/plan.rst](doc/plan.rst) |
| Outline near 1.6:1 | | 2,887.20 x 510.30 um | 4,002.00 x 2,491.02 um (1.61:1) | [doc/plan.rst](doc/plan.rst) |
| Power at the workload, typical corner | | 112.2 mW | 575.1 mW | sign-off power check |
| DRC and LVS | no marker | 0 and clean | 0 and clean | sign-off of both levels |
| Router violations | 0 | 0 | 0 | `make check-route` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 30 of 30, 17 of 20 | sign-off, [runs/mutants.rst](runs/mutants.rst) |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage check |
| Equivalence of the flow's last netlist | proved | proved | proved | `make equiv` |
| Scan shift through every chain | no mismatch | 4 chains pass | 21 chains pass | `make scan-check` |

The partition's setup slack of +0.120 ns is on the read path of its sum SRAMs
(`u_accum_p0_e` to its capture flops), and the top's +0.015 ns on the read
path of its delay SRAMs (`u_delay_buffer.rd_word`). Both are thin for a block that will be timed again at chip level.
TAPS is 7: at eight taps the partition synthesized to 29,430 cells, at seven to
26,448, nearest the planned 27,000. The top's planned size is 33,000, mostly
for the lock-mass windows and the fit.

## Closed and open

Closed in this release, each with its figure from the release run:

- Flat timing inside the partition. The flat run had read the kit's own
  standard-cell Liberty, whose capacitance ranges differ from the platform's
  copy that the layout and sign-off read ([runs/flat_timing_arcs.rst](runs/flat_timing_arcs.rst)).
  It now reads the platform's, and flat setup and hold pass in every mode.
- Skew across the hierarchy, 0.716 ns at the slow corner (was 0.909 ns).
- Reset paths. Both levels share one shift-mode budget for `core_rst_n`, placed
  reset trees run from each bypass, the top's release registers stand among
  their loads ([runs/reset_paths.rst](runs/reset_paths.rst)), and a timing ECO
  on the routed top sizes up the small repeaters of the reset release to the
  east strip, whose recovery the release run's first sign-off missed by
  0.013 ns.
- Memory BIST is seen to fail: the bench plants a stuck-at bit in each SRAM
  kind and checks `mbist_fail` and `mbist_done` at their exact cycles, on RTL
  and the final netlists ([runs/memory_bist.rst](runs/memory_bist.rst)).
- CI fails on a router violation and on routed negative slack that
  `signoff/pending` does not list (`make check-route` and its negative runs).
- Hand-off views, the integration notes and this release.

Still open:

- Current density on the top's VDD Metal1, and SRAM clock to capture flops,
  as above.
- The specification asks for TopMetal2 taps. VSS on the north edge and VDD on
  the south edge are TopMetal1 pins, under the other net's TopMetal2 bus.
- The hand-off abstract was not compared with the GDS by any tool.

Known weaknesses of the checks, found while running them:

- The current density check reads the IR solver's current table, which does
  not balance at every node: on the middle channel's first row every
  `sg13g2_decap_8` shows 0.2012 mA on its VSS pin tab. The check counts such
  misses and still fails on them.
- The four-state run cannot see a missing reset on the partition's control
  outputs, because they are pipelines from inputs that the bench holds at
  zero and settle before the watched cycles. Its negative run uses the top.
- The top's share of the shift-mode reset bound (3.2 ns to a partition's
  reset pin) is checked only by the flat run.
- Hold inside the partition reads +0.064 ns in the flat run at the fast
  corner, against +0.097 ns in the partition's own sign-off.
- The top's placed slow-corner WNS, -1.51 ns, is set by the recovery of the
  east strip's region registers from `core_rst_n`, 3 mm from the pin. The route
  stage repairs it and the ECO adds margin, so the placed figure says little
  about the routed one.

RTL freeze: commit 591c5c4. From here an RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels. Other targets:

| Target | What it builds |
|---|---|
| `make sim` | the twelve bench runs in the simulator |
| `make cases` | the bench scenarios, from the reference model |
| `make synth-part synth-top` | the synthesized netlists |
| `make flow` | floorplan, power grid and placement of both levels |
| `make flow-route` | both levels through detailed routing |
| `make finish-part views-part finish-top` | both levels to GDS, with the partition's views and the top's timing ECO |
| `make equiv` | the last netlists of the flow against the RTL |
| `make early` | early sign-off of each level's constraints on its placed layout |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-route` | both routed levels: router violations, opens, constraints that match nothing, and negative slack that `signoff/pending` does not list |
| `make check-negative` | every own check on an input broken on purpose, passing only when each check fails |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make handoff` | the hard block's views for chip integration, from the signed-off layouts, in `build/handoff` |

Results go under `build/`, which should be a link to a folder outside the
checkout.

The project needs the `signoff` command, which is the sign-off of both
levels, and the open tools OpenROAD, Yosys, Verilator and KLayout with the
IHP SG13G2 PDK. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with number formats,
  arithmetic, latencies, floorplan, clocking and the power grid
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  every request that can meet another
- [doc/design_review.rst](doc/design_review.rst): the review findings, fixes
  and the runs that cover them
- [doc/integration.rst](doc/integration.rst): the hard block for the chip
  owner, with its views, pins, supply, clocks, budgets, test access and open
  items
- [doc/release.rst](doc/release.rst): release 1.0 and what changed since the
  first full pass
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run
  that decided something
- `signoff/pending`: every check not met yet, with its figure and cause
