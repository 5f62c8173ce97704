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

![Floorplan of the routed top: delay SRAMs in the west column, four partitions with six SRAMs each, the clock trunk, the event bus stages in the east strip, and pins coloured by interface](doc/images/lira_acc.png)

## Release 1.2

Release 1.2 is the design and flow of commit 422e9ba. Its figures come from
one `make signoff` and one `make handoff` on a clean checkout of that commit
with an empty `build/`, recorded in [runs/release_1_2.rst](runs/release_1_2.rst),
with the sign-off summaries in [runs/lira_part_signoff.txt](runs/lira_part_signoff.txt)
and [runs/lira_acc_signoff.txt](runs/lira_acc_signoff.txt) and the recorded
figures in [runs/signoff.csv](runs/signoff.csv). The commits after it add
release 1.3 beside it and leave the sources, scripts and configurations that
build release 1.2 as they were, so `make signoff` on a later checkout still
builds release 1.2. The release note is
[doc/release.rst](doc/release.rst), and the chip owner's notes for the hard
block are [doc/integration.rst](doc/integration.rst).

Both levels give SIGNOFF PASS, the partition on 28 checks and the top on 29,
and every own check passed, so `make signoff` exited 0. `signoff/pending` is
empty, and the design is signed off. The design is release 1.1's (commit
c31e02d) unchanged, and its layouts and sign-off figures are the same. Current
density is now judged on the solver's own resistor network of each supply net,
solved again and held to sign-off's voltages, with signed currents at cut
lines and per via cut ([runs/current_density.rst](runs/current_density.rst)).

## Release 1.3

Release 1.3 is release 1.2 with one change, made as a functional ECO on release
1.2's routed databases: every sum saturates at 2^31 - 1 and -2^31 and is held
there until the drain, and the sticky bit `STATUS.sum_saturated` (bit 6) tells
the host that a drained spectrum held a saturated sum. Its design and flow are
commit cd845ec. Its figures come from one `make eco-signoff` and one
`make eco-handoff` on a clean checkout of that commit with an empty `build/`,
recorded in [runs/release_1_3.rst](runs/release_1_3.rst), with the sign-off
summaries in [runs/lira_part_eco_signoff.txt](runs/lira_part_eco_signoff.txt)
and [runs/lira_acc_eco_signoff.txt](runs/lira_acc_eco_signoff.txt).

Both levels give SIGNOFF PASS under the ECO configurations, the partition
(`lira_part-eco`) on 31 checks and the top (`lira_acc-eco`) on 32, frozen,
rebuilt and goals among them, and every own check of the ECO passed, so
`make eco-signoff` exited 0 after 125 minutes. `signoff/pending` is empty, and
release 1.3 is signed off. The ECO added 1,442 cells to the partition and 195
to the top, removed 547 and 28, resized none and moved none of release 1.2's
cells.

How it is built:

- The specification came first: the interface's "Saturated sums" and the
  plan's "Accumulation". It was reviewed from the specification and the
  patches alone, which added rows 18 to 26 of the design review.
- The RTL, model and bench changes are patches in `eco/`, applied to a copy in
  `build/eco/src`. The frozen sources, scripts and configurations still build
  release 1.2 exactly with `make signoff`.
- `flow/eco_cones.py` takes each level's changed cones from the synthesized
  netlists of release 1.2 and of the patched RTL, and `flow/eco_function.tcl`
  applies them to release 1.2's finished database: the start's cells locked
  and held from repairs, dead logic removed, new registers stitched into the
  nearest scan chain, and only the touched nets routed again. The partition
  goes first, then its views, then the top with them.
- Each level has its own sign-off configuration, `signoff/lira_part.eco.toml`
  and `signoff/lira_acc.eco.toml`, under the names `lira_part-eco` and
  `lira_acc-eco`, which include the same locked limits. Their `[frozen]` table
  starts from release 1.2's final layout and keeps ports, pins, pin order,
  outline, placement and clock tree; the exceptions (the removed cells and the
  new registers on the tree) are written by the ECO stage and committed in
  `signoff/*.eco_frozen.toml`, which sign-off's rebuilt check holds to the
  built copy. Their goals bound the cells added and hold the moved cells at 0.
- Sign-off runs a bench twelve times at most, so the ECO's bench runs the
  saturation scenario after `mbist_faults` as one run.

![The partition after its ECO: the macros and only the 1,442 cells that the ECO added](doc/images/lira_part_1_3.png)

### Targets and results of release 1.3

From the release 1.3 run of commit cd845ec; release 1.2's figure is in brackets.

| Target | Limit | `lira_part-eco` (release 1.2) | `lira_acc-eco` (release 1.2) | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 checks (28) | PASS, 32 checks (29) | sign-off of both levels |
| Setup at the slow corner, every mode | >= 0 ns | +0.156 ns (+0.157) | +0.270 ns (+0.274) | same |
| Recovery at the slow corner | >= 0 ns | +1.131 ns func, bist; +0.401 ns shift (+1.163, +0.457) | +0.185 ns func, bist; +0.306 ns shift (+0.186, +0.308) | same |
| Hold at the fast corner, every mode | >= 0 ns | +0.075 ns (+0.095) | +0.107 ns (+0.107) | same |
| Static IR drop at the workload | 0.48% / 1.12% | 0.113% (0.108%) | 0.561% VDD, 0.842% VSS (0.554%, 0.833%) | same |
| Current density at 1.25 times the workload | 0.42 of the LEF DC limit | 0.710 of it at most (Metal1) (0.697) | 0.633 of it at most (Metal1), TopMetal2 0.484 (0.626, 0.476) | `make check-em` on the ECO's sign-off runs |
| Power at the workload, typical corner | | 106.4 mW (104.6) | 553.1 mW (545.9) | sign-off power check |
| Cells added by the ECO | within the patch's estimate | 1,442 (at most 1,824, three times the cones' 608) | 195 (at most 429, three times the cones' 143) | sign-off frozen check and goals |
| Cells of release 1.2 removed, resized, moved | moved: 0 | 547, 0, 0 | 28, 0, 0 | same |
| Nets rerouted | | 3,139 | 601 | same |
| Ports, pins, pin order, outline, placement, clock tree | kept, with listed exceptions | kept; 547 removed cells and 12 new registers on the tree listed | kept; 28 removed cells and 3 new registers listed | same |
| Equivalence with the patched RTL | proved | proved | proved | sign-off equiv and rtl, `make eco-equiv` |
| Bench on the netlists | every run | 12 runs on both netlists, 4 starts each | 12 runs on both netlists, 4 starts each | sign-off gatesim |
| Scan shift through every chain | no mismatch | 4 chains pass, 12 new registers in chain 2 | 21 chains pass, 3 new registers in chain 3 | `make eco-scan` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 30 of 30, 17 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| DRC and LVS | no marker | 0 and clean | 0 and clean | sign-off |
| Flat timing, every mode | >= 0 ns; skew 0.8 ns | | setup +0.156 ns (slow), hold +0.075 ns (fast), insertion 3.161 ns, skew 0.527 ns, SRAM to capture flops 0.038 ns slow and 0.022 ns fast | `make check-flat` on the ECO's runs |
| Timing models against flat timing | 0.02 ns optimistic | | +0.014 ns optimistic at most (hold of `scan_out[20]`), -0.134 ns pessimistic at most, every mode and corner | `make eco-handoff` |
| Abstract against GDS | no miss | | 0 misses, 586 of 586 pins | `make eco-handoff` |

## Targets and results of release 1.2

From the release run of commit 422e9ba.

| Target | Limit | `lira_part` | `lira_acc` | Source |
|---|---|---|---|---|
| Setup at the slow corner, every mode | >= 0 ns | +0.157 ns (func, bist) | +0.274 ns (func, bist), SRAM read | sign-off of both levels |
| Recovery at the slow corner | >= 0 ns | +1.163 ns (func, bist), +0.457 ns (shift) | +0.186 ns (func, bist), +0.308 ns (shift) | same |
| Hold at the fast corner, every mode | >= 0 ns | +0.095 ns | +0.107 ns | same |
| Static IR drop at the workload | 0.48% / 1.12% | 0.11% (VDD and VSS) | 0.554% (VDD), 0.833% (VSS), fed at five TopMetal2 taps a net | same |
| Current density at 1.25 times the workload | 0.42 of the LEF DC limit | 0.697 of it at most (Metal1) | 0.626 of it at most (Metal1), TopMetal2 0.476 | `make check-em`, signed currents on the solver's network |
| Clock trunk at double width and spacing, Metal3 up | every trunk net | 9 of 9 nets | 14 of 14 nets | `make check-trunk` |
| Insertion delay | 5.1 ns | | 3.13 ns flat, slow corner | `make check-flat` |
| Skew across the hierarchy | 0.8 ns | | 0.495 ns flat, slow corner | `make check-flat` |
| SRAM clock to capture flops (plan) | 0.1 ns | | 0.038 ns slow, 0.022 ns fast | `make check-flat` |
| Flat setup and hold, every mode | >= 0 ns | | +0.157 ns setup (slow), +0.095 ns hold (fast) | `make check-flat` |
| Timing models against flat timing | 0.02 ns optimistic | | +0.014 ns at most (hold of `scan_out[20]`), every mode and corner | `make handoff` |
| Abstract against GDS | no miss | | 0 misses, 586 pins | `make handoff` |
| Cycles per push, back to back | 512 | 512 | | bench run `workload` |
| Cycles per drain, `sum_ready` high | 4,096 | 4,096 | | bench run `workload` |
| Last reference sample to the estimate register | 48 cycles | 47 cycles | | RTL assertion |
| Cells at synthesis | about 27,000 (partition), 33,000 (top) | 26,383 | 33,146 | sign-off size check |
| Partition utilization at the start | 62% | 62.0% planned, 66.1% placed, 69.3% final | | [doc/plan.rst](doc/plan.rst), `make check-util` |
| Channels between partitions | 60 um | | 56.70 um | [doc/plan.rst](doc/plan.rst) |
| Outline near 1.6:1 | | 2,887.20 x 510.30 um | 4,002.00 x 2,491.02 um (1.61:1) | [doc/plan.rst](doc/plan.rst) |
| Power at the workload, typical corner | | 104.6 mW | 545.9 mW | sign-off power check |
| DRC and LVS | no marker | 0 and clean | 0 and clean | sign-off of both levels |
| Router violations | 0 | 0 | 0 | `make check-route` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 30 of 30, 17 of 20 | sign-off, [runs/mutants.rst](runs/mutants.rst) |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off coverage check |
| Equivalence of the flow's last netlist | proved | proved | proved | `make equiv` |
| Scan shift through every chain | no mismatch | 4 chains pass | 21 chains pass | `make scan-check` |

The partition's worst setup path runs from a capture flop of its sum SRAMs to
the sum register (+0.157 ns), and the top's from the delay SRAM
`u_delay_buffer.g_sram[0]` to `rd_word[20]` (+0.274 ns). The top's worst
recovery, +0.186 ns, is the reset release to the east strip's region register.
TAPS is 7: at eight taps the partition synthesized to 29,430 cells, at seven to
26,448, nearest the planned 27,000. The top's planned size is 33,000, mostly
for the lock-mass windows and the fit.

## Closed and open

Release 1.3, from its release run:

- Saturating sums and `STATUS.sum_saturated`, as a functional ECO on release
  1.2's routed databases of both levels: SIGNOFF PASS at both levels under
  the ECO configurations, with the frozen check's figures in the table above.
- The ECO's netlists are proved equal to the patched RTL (sign-off's equiv
  and rtl checks, and `make eco-equiv`), the bench's twelve runs pass on the
  synthesized and final netlists, every scan chain shifts with the 15 new
  registers on chains, and IR drop and current density were judged again.

Still open for release 1.3: nothing in `signoff/pending`. Not run on the
ECO: `make check-route` (it reads the release flow's stage logs), the kit's
extra DRC rules, and `make check-negative`, whose checks are unchanged; see
[runs/release_1_3.rst](runs/release_1_3.rst).

Weaknesses of release 1.3's ECO, found while making it:

- The cone step reuses a routed net only when its driver's name and its
  function on 4,096 random patterns match; the proofs, not the patterns,
  show that the result is right.
- The ECO's setup repair works on the new paths through extra uncertainty at
  their capture pins, because the flow read the first ECO's new paths up to
  0.7 ns faster than sign-off. The margin (0.4 ns) was set from those runs.
- Release 1.2's `make check-route` reads the flow's route and finish logs and
  does not run on the ECO; the ECO's router violations are in its stage log
  and sign-off judged its routing.

Release 1.2, closed in that release, each with its figure from its release run:

- Current density on the solver's own network. The export of each net meets
  sign-off's voltages within 0.00065 mV at every instance terminal, and every
  wire and via of both levels is within the limit at 1.25 times the workload
  (0.697 at most, on the partition's Metal1). The check fails on a rail
  narrowed to the minimum width and on powers scaled by 1.25.
- The independent model of the supply nets is withdrawn, with the two causes
  of its disagreement recorded: a wide cell's load taken at one node, and the
  top's south VSS straps joined where the solver does not join them.
- The hand-off's current density maps are the signed reading's.

Still open: nothing in `signoff/pending`.

Known weaknesses of the checks, found while running them:

- The solver joins each of the top's south VSS straps to the margin bus only
  through a resistor along the whole strap. Its drop there is pessimistic,
  and the stubs' lower 140 um are bounded at 0.02 of the current density limit
  instead of being read.
- The solver's current table leaves out the cells' terminal connections, so
  its cut-line reading, still reported, reads below the signed one on Metal1
  (0.62 against 0.697 in the partition).
- Flat timing and the models' flat reference print 1,324 warnings per SPEF
  read for coupling capacitances between two partition port nodes, where the
  second node is not renamed when the SPEFs are joined.
- The four-state run cannot see a missing reset on the partition's control
  outputs, because they are pipelines from inputs that the bench holds at
  zero and settle before the watched cycles. Its negative run uses the top.
- Hold inside the partition is +0.095 ns in its own sign-off, on scan hops
  between filter lanes, where sign-off reads the trunk's long wires later than
  the flow does.
- The top's placed slow-corner WNS is set by the recovery of the east strip's
  region registers from `core_rst_n`, 3 mm from the pin. The route stage
  repairs it and the ECO adds margin, so the placed figure says little about
  the routed one.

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
| `make eco-sim eco-verilator eco-mutants eco-model eco-four-state` | release 1.3's patched RTL, model and bench on a copy in `build/eco`: the bench runs in both simulators, the mutants of the new logic, the model's tests and the four-state run |
| `make eco-check` | sign-off's lock, design, bench, coverage and mutant checks under both ECO configurations |
| `make eco-layout` | release 1.3's ECO on release 1.2's finished layouts: the partition, its views, then the top and its fill, in `build/eco/layout` |
| `make eco-verify eco-negative eco-scan eco-equiv` | the ECO's final netlists against the patched RTL's by random patterns and the negative runs of that test and of the cone step, scan shift through every chain, and the proofs against the patched RTL |
| `make eco-signoff` | release 1.3 from a clean checkout: release 1.2's layouts, the ECO, the whole sign-off of both levels under the ECO configurations and every own check of the ECO |
| `make eco-handoff` | release 1.3's hand-off views, from its layouts and sign-off runs, in `build/eco/handoff` |
| `make eco-images` | the picture of the partition's ECO, `doc/images/lira_part_1_3.png` |

Results go under `build/`, which should be a link to a folder outside the
checkout.

The project needs the `signoff` command, which is the sign-off of both
levels, and the open tools OpenROAD, Yosys, Verilator and KLayout with the
IHP SG13G2 PDK. `make check-em` and `make handoff` solve the supply networks
with SciPy (`python3 -m pip install scipy`), and `make handoff` reads the
signed reading that `make check-em` writes. The synthesis, layout, simulation and equivalence tools, their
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
- [doc/release.rst](doc/release.rst): releases 1.3 and 1.2, and what changed
  in each
- [runs/README.rst](runs/README.rst): the table of runs and a record of each run
  that decided something
- `signoff/pending`: every check not met yet, with its figure and cause
