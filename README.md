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

## Targets and results

Both levels are signed off on the layouts that the flow of commit 4381a69
builds: `signoff run` gave SIGNOFF PASS for the partition (28 checks) and then
for the top (30 checks), whose summaries are in
[runs/lira_part_signoff.txt](runs/lira_part_signoff.txt) and
[runs/lira_acc_signoff.txt](runs/lira_acc_signoff.txt) and whose figures are in
[runs/signoff.csv](runs/signoff.csv). The top's record is
[runs/top_signoff.rst](runs/top_signoff.rst).

Two of the project's own checks still miss, and these stand in
`signoff/pending` with their figures: current density on the top's Metal1
rails (1.58 times the derated limit), flat timing across the hierarchy (skew
0.909 ns against 0.8 ns, SRAM clock to capture flops up to 0.528 ns against
0.1 ns, and setup and hold misses that the levels' own sign-off runs do not
show), and the locked size limit, which misstates the planned cell count.
The maps of IR drop and current density are in [doc/images/supply](doc/images/supply).

Known weaknesses of the checks, found while running them:

- The four-state run cannot see a missing reset on the partition's control
  outputs, because they are pipelines from inputs that the bench holds at
  zero and settle before the watched cycles. Its negative run uses the top.
- At the partition, sign-off feeds each net at its TopMetal1 pin shapes, so
  the current density check sees no current in the TopMetal1 straps there.
- Flat timing and the levels' own sign-off runs disagree by 0.5 ns on setup
  and 0.09 ns on hold on the same paths inside the partition. Plain OpenSTA on
  the partition alone, with its own netlist, parasitics and constraints,
  gives the flat figure (-0.253 ns), so the gap is between the two timers'
  readings of the cell tables. The flat figures are listed as misses.
- The top's placed slow-corner WNS moves with each new partition view, from
  -0.40 ns to +0.11 ns over this work, on the recovery path of the east
  strip's region resets; after routing it has stayed positive.

RTL freeze: commit 591c5c4. Line and branch coverage is 100% at both levels
with nothing excluded, since the bench plants stuck-at faults in the SRAMs for
the memory BIST ([runs/memory_bist.rst](runs/memory_bist.rst)). From here an RTL change needs a
reason from a report, a review or a failing test.

| Target | Limit | `lira_part` | `lira_acc` | Source |
|---|---|---|---|---|
| Setup at the slow corner, every mode | >= 0 ns | +0.172 ns (func, bist) | +0.115 ns (func, bist), +0.383 ns (shift) | sign-off of both levels |
| Hold at the fast corner, every mode | >= 0 ns | +0.083 ns | +0.084 ns | same |
| Static IR drop at the workload | 0.48% / 1.12% | 0.138% | 0.726% (VSS), 0.660% (VDD), fed at five taps a net | same |
| Current density at 1.25 times the workload | 0.42 of the LEF DC limit | 0.68 of it at most (Metal1) | 1.58 of it on Metal1 rails, 70 segments; every other layer within | `make check-em`, `signoff/pending` |
| Clock trunk at double width and spacing, Metal3 up | every trunk net | 9 of 9 nets | 15 of 15 nets | `make check-trunk` |
| Insertion delay | 5.1 ns | 2.28 ns (partition alone) | 3.45 ns flat, slow corner | `make check-flat` |
| Skew across the hierarchy | 0.8 ns | 0.54 ns (partition alone) | 0.909 ns flat, slow corner | `make check-flat`, `signoff/pending` |
| Cycles per push, back to back | 512 | 512 | | bench run `workload` |
| Cycles per drain, `sum_ready` high | 4,096 | 4,096 | | bench run `workload` |
| Last reference sample to the estimate register | 48 cycles | 47 cycles | | RTL assertion |
| Cells at synthesis | about 27,000 (partition), 33,000 (top) | 26,389 | 33,109 | [runs/first_synthesis.rst](runs/first_synthesis.rst), sign-off size check |
| Partition utilization at the start | 62% | 62.0% planned, 66.1% placed, 70.0% final | | [doc/plan.rst](doc/plan.rst), `make check-util` |
| Channels between partitions | 60 um | | 56.70 um | [doc/plan.rst](doc/plan.rst) |
| Outline near 1.6:1 | | 2,887.20 x 510.30 um | 4,002.00 x 2,491.02 um (1.61:1) | [doc/plan.rst](doc/plan.rst) |
| DRC and LVS | no marker | 0 and clean | 0 and clean | sign-off of both levels |
| Router violations | 0 | 0 | 0 | `make check-route` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 30 of 30, 17 of 20 | `make check`, [runs/mutants.rst](runs/mutants.rst) |
| Equivalence of the flow's last netlist | proved | proved | proved | `make equiv` |
| Scan shift through every chain | no mismatch | 4 chains pass | 21 chains pass | `make scan-check` |

TAPS is 7: at eight taps the partition synthesized to 29,430 cells, at seven to
26,448, nearest the planned 27,000. The top's planned size is 33,000, mostly
for the lock-mass windows and the fit.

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
| `make flow-route` | both levels through detailed routing, the GDS and the partition's views |
| `make equiv` | the last netlists of the flow against the RTL |
| `make early` | early sign-off of each level's constraints on its placed layout |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-route` | both routed levels: router violations, opens, constraints that match nothing, and negative slack that `signoff/pending` does not list |
| `make check-negative` | every own check on an input broken on purpose, passing only when each check fails |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off and the project's own checks |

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
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run
  that decided something
- `signoff/pending`: every check not met yet, with its figure and cause
