# Lira-ACC

Lira-ACC is the lock-mass drift-corrected summing engine of a Q-TOF acquisition
chip, in IHP SG13G2 at 155 MHz. It takes 16 lanes of 8-bit converter samples
per cycle, measures up to four reference-ion peaks in the first 1,024 bins of
each transient, fits time scale and offset, resamples the transient through an
8,192-bin polyphase fractional-delay filter with that correction, and adds it
into a spectrum held in SRAM. Sums saturate at 2^31 - 1 and -2^31, and a
sticky status bit reports it. After a set number of pushes the spectrum drains
on a 64-bit valid/ready stream. The block is a top (`lira_acc`) with four
placed copies of one hardened partition (`lira_part`), about 141,000 synthesized
cells and 28 SRAMs.

<img src="doc/images/lira_acc.png" width="600" alt="The routed top: delay SRAMs in the west column, four partitions with six SRAMs each, the clock trunk, the event bus stages in the east strip, and pins coloured by interface">

## Release 1.4

Release 1.4 is the design and flow of commit bc575b9, the database for
tape-out. Its figures come from one `make signoff`, one `make extra-drc` and
one `make handoff` on a clean checkout of that commit with an empty `build/`,
recorded in [runs/release_1_4.rst](runs/release_1_4.rst). Commits 6cd51c8 and
dca5330 mend three of the project's own checks that failed in that run. They
change no input of the layouts or of sign-off, and the failed checks and the
hand-off were run again with them in the same build.

Both levels give SIGNOFF PASS, the partition on 29 checks and the top on 30,
and the kit's extra DRC rules pass at both. `signoff/pending` is empty, and
release 1.4 is signed off.

Against release 1.3 it changes four things:

- The saturating sums are in the sources. This RTL change after freeze is
  release 1.3's specified and reviewed change (the interface's "Saturated
  sums", review rows 18 to 26). The sources equal release 1.3's patched copy.
- Both levels carry islands of spare cells for metal-only fixes, placed by the
  flow after the first global placement (the plan, "Spare cells").
- The flow reads vias at the technology LEF's resistance, as sign-off does,
  where the platform's settings gave a tenth of it.
- Flat timing joins the SPEFs with every coupling node renamed onto its net.

Releases 1.2 (commit 422e9ba) and 1.3 (commit cd845ec) are built from their
own commits, with `make signoff` and `make eco-signoff`. Their targets and
results, and what changed in each release, are in
[doc/release.rst](doc/release.rst). The chip owner's notes for the hard block
are [doc/integration.rst](doc/integration.rst).

## Targets and results

From the release 1.4 run. The sign-off summaries are
[runs/lira_part_signoff.txt](runs/lira_part_signoff.txt) and
[runs/lira_acc_signoff.txt](runs/lira_acc_signoff.txt).

| Target | Limit | `lira_part` | `lira_acc` | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | sign-off |
| Setup at the slow corner, every mode | >= 0 ns | +0.218 ns | +0.270 ns, SRAM read | sign-off |
| Recovery at the slow corner | >= 0 ns | +0.967 ns (shift) | +1.232 ns (shift) | sign-off |
| Hold at the fast corner, every mode | >= 0 ns | +0.097 ns | +0.106 ns | sign-off |
| Static IR drop at the workload | 0.48% / 1.12% | 0.110% VDD, 0.120% VSS | 0.611% VDD, 0.846% VSS | sign-off |
| Current density at 1.25 times the workload | 0.42 of the LEF DC limit | 0.561 of it at most (Metal1) | 0.628 (Metal1), 0.512 (TopMetal2) | `make check-em` |
| Insertion delay, flat | 5.1 ns | | 3.400 ns, slow corner | `make check-flat` |
| Skew across the hierarchy, flat | 0.8 ns | | 0.626 ns, slow corner | `make check-flat` |
| SRAM clock to capture flops (plan) | 0.1 ns | | 0.039 ns slow, 0.020 ns fast | `make check-flat` |
| Flat setup and hold, every mode | >= 0 ns | | +0.218 ns, +0.097 ns, 0 SPEF warnings | `make check-flat` |
| Timing models against flat timing | 0.02 ns optimistic | | +0.014 ns optimistic at most (hold of `reg_rdata[9]`), -0.133 ns pessimistic at most | `make handoff` |
| Abstract against GDS | no miss | | 0 misses, 586 of 586 pins | `make handoff` |
| Cycles per push, back to back | 512 | 512 | | bench run `workload` |
| Cycles per drain, `sum_ready` high | 4,096 | 4,096 | | bench run `workload` |
| Cells at synthesis | about 27,000 and 33,000 | 26,984 | 33,191 | sign-off size check |
| Spare cells | about 1% to 2% | 37 islands, 370 cells, 1.37% | 49 islands, 490 cells, 1.48% | `make check-floorplan` |
| Farthest row position from a whole island | 200 um, 250 um (plan) | 197.7 um | 247.2 um | `make check-floorplan` |
| Partition utilization | 62% at the start, 72% at most | 62.0% planned, 67.2% placed, 71.3% final | | `make check-util` |
| Power at the workload, typical corner | | 113.3 mW | 581.4 mW | sign-off |
| DRC, with the kit's extra rules, and LVS | no marker | 0 and clean | 0 and clean | sign-off, `make extra-drc` |
| Router violations | 0 | 0 | 0 | `make check-route` |
| Mutants caught | 85%, 70% of control | 28 of 30, 18 of 20 | 30 of 30, 17 of 20 | sign-off |
| Mutants of the saturating sums | every one | 11 of 11 | | `make check-mutants` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| Equivalence of the final netlists | proved | proved | proved | sign-off, `make equiv` |
| Scan shift through every chain | no mismatch | 4 chains pass | 21 chains pass | `make scan-check` |
| Flow against sign-off slack, worst endpoints | 0.15 ns optimistic | +0.110 ns | +0.063 ns | `make check-stage-timing` |

## Closed and open

Closed in release 1.4, each with its figure in the table above:

- Saturating sums in the sources, with the saturation scenario in the
  bench's twelfth run, the model's tests and the eleven mutants of the new
  logic in `make check` and CI.
- Spare cell islands at both levels, held by the floorplan check, which fails
  on a layout with islands removed.
- The flow reads vias as sign-off does, and `make check-stage-timing`
  compares its slack with sign-off's on the worst 20 setup and 20 hold
  endpoints of each mode and corner
  ([runs/flow_signoff_timing.rst](runs/flow_signoff_timing.rst)).
- Flat timing and the models' flat reference read the joined SPEFs with no
  warning, and fail on any
  ([runs/flat_timing_coupling.rst](runs/flat_timing_coupling.rst)).
- The kit's extra DRC rules and `make check-route` ran in the release run.

Still open: nothing in `signoff/pending`. Known weaknesses:

- The flow extracts both corners at nominal capacitance, where sign-off takes
  1.12 and 0.88 times it, so it reads slow-corner setup up to 0.11 ns better
  than sign-off. Its setup repair keeps 0.3 ns for that.
- The partition's extra DRC run does not check density; the top's does.
- The solver joins each of the top's south VSS straps to the margin bus only
  through a resistor along the whole strap, so its drop there is
  pessimistic.
- The four-state run cannot see a missing reset on the partition's control
  outputs, which settle before the watched cycles. Its negative run uses the
  top.
- The count of spare islands follows placement, so the floorplan check holds
  each level to a least count and to the distance limit, not to an exact
  figure.

RTL freeze: commit 591c5c4. From there an RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command, which CI runs, is

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the reference model's tests and the mutants of the saturating
sums. On release 1.5's patched copy (`eco/eco.mk`) it also runs the patched
model's tests, the twelve bench runs in the simulator and in Verilator, the
idle four-state run of the top and the mutants of the dropped-push flag. Other
targets:

| Target | What it builds |
|---|---|
| `make sim` | the twelve bench runs in the simulator |
| `make cases` | the bench scenarios, from the reference model |
| `make synth-part synth-top` | the synthesized netlists |
| `make flow` | floorplan, power grid, spare islands and placement of both levels |
| `make finish-part views-part finish-top` | both levels to GDS, with the partition's views and the top's timing ECO |
| `make equiv` | the last netlists of the flow against the RTL |
| `make early` | early sign-off of each level's constraints on its placed layout |
| `make check-floorplan` | the placed design against the floorplan, scan and spare cell targets |
| `make check-route` | both routed levels: router violations, opens, constraints that match nothing, and negative slack that `signoff/pending` does not list |
| `make check-stage-timing` | the flow's slack against sign-off's on sign-off's worst endpoints of each mode and corner |
| `make check-negative` | every own check on an input broken on purpose, passing only when each check fails |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make extra-drc` | the kit's extra DRC rules on both levels' GDS, after `make signoff` |
| `make handoff` | the hard block's views for chip integration, in `build/handoff` |

Results go under `build/`, which should be a link to a folder outside the
checkout.

The project needs the `signoff` command, which is the sign-off of both
levels, and the open tools OpenROAD, Yosys, Verilator and KLayout with the
IHP SG13G2 PDK. `make check-em` and `make handoff` solve the supply networks
with SciPy (`python3 -m pip install scipy`). The synthesis, layout, simulation
and equivalence tools, their versions and the step each runs are in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with number formats,
  arithmetic, latencies, floorplan, spare cells, clocking and the power grid
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of
  every request that can meet another
- [doc/design_review.rst](doc/design_review.rst): the review findings, fixes
  and the runs that cover them
- [doc/integration.rst](doc/integration.rst): the hard block for the chip owner
- [doc/release.rst](doc/release.rst): every release, its targets and what
  changed in it
- [runs/README.rst](runs/README.rst): the table of runs and a record of each
  run that decided something
- `signoff/pending`: every check not met yet, with its figure and cause
