# jacaranda-rdch

jacaranda-rdch is the read channel front end of a 32-track tape drive. Each
of its four 8-track partitions (`rdch_group`) recovers timing on every track
with an interpolated Mueller-Muller loop, equalizes toward PR4 with a
constrained LMS equalizer and gain control, and the top (`rdch_top`) averages
the head velocity, deskews the 32 tracks through eight two-clock SRAMs into
aligned 256-bit rows for the sequence detector, keeps the forward and reverse
coefficient sets, and holds the AXI4-Lite registers. It is implemented in
ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![A 12 x 6 um window of rdch_top (r16) at the corner of a deskew SRAM: cell outlines in black, active, gate and M1.](runs/images/r16_rdch_top_final.png)

## Status

**Release 1.0** is commit 829f595 (tag `v1.0`). Both levels pass `signoff
run --record` and `signoff run --release` (SIGNOFF PASS), every own check
passes, and `signoff/pending` is empty.

Run r16 rebuilt the release from an empty `build/` with one `make signoff`
on a clean checkout of commit 9a8ac0d, which differs from 829f595 only in
records and documents. It took 2 h 37 min on 15 cores with the thread counts
pinned, and gave the same figures as r15, the run that made the release
from the build folder of r14.

| level | run | commit | `signoff --record` | `signoff --release` |
|---|---|---|---|---|
| rdch_group | r16 | 9a8ac0d | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| rdch_top | r16 | 9a8ac0d | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

The runs that led here, failed ones included, are listed in `runs/`. RTL
freeze stands (commit 0f7017a). The only RTL change since, in
`rdch_velocity`, answers the review finding DR19 and is named in its commit.

## Targets and results

Figures are `signoff`'s, on extracted parasitics with propagated clocks,
unless the row says otherwise. They are r16's (the clean rebuild at commit
9a8ac0d), and equal r15's, the run of the release commit 829f595.

| target (from the specification) | limit | partition (r16) | top (r16) |
|---|---|---|---|
| setup at SS, func and shift | 0 | +25.6 ps, +2,739 ps | +61.3 ps, +3,213 ps |
| setup TNS at SS | 0 | 0 | 0 |
| hold at FF, func and shift | 0 | +17.6 ps (both modes) | +9.3 ps (both modes) |
| flat timing across the hierarchy (own check) | no violation | | setup +25.6 ps at SS; hold +16.1 ps at SS and +9.3 ps at FF (both modes) |
| sustained per-track sample rate | at least 135 MS/s | | 135.01 MS/s (bench `workload`) |
| coverage of lines and branches | 90% each | 99.3%, 96.2% | 99.1%, 96.7% |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | 29, 20 | 29, 18 (with 1 proved equivalent) |
| per-track timing loop, velocity loop | 18, 10 cycles | 17 cycles | 6 cycles, by stage count |
| die | locked outline | 137.16 x 68.58 um (9,406 um2) | 586.87 x 151.2 um (88,734.7 um2) |
| own logic | 26,000 and 14,000 cells planned | 35,567 cells | 33,254 cells (synthesis) |
| SLVT share of cells | at most 32% | 17.7% | 21.7% |
| hold buffers | under 8% of cell area | 6.23% | 4.88% |
| clk_core insertion, from the partition pin | 350 ps | 238.8 ps at SS (port registers' mean) | 255.3 ps in flat timing at SS |
| insertion from the top root, skew through the hierarchy | 595 ps, 100 ps | | 522.4 ps and 86.4 ps at SS (flat timing) |
| skew in a partition | 80 ps | 21.9 ps | 21.9 ps in flat timing at SS |
| scheduled offsets | within 120 ps, 20 ps of target, none at a partition pin | | none scheduled |
| clock slew at TT | 60 ps | 22.4 ps | 37.9 ps |
| port skew | 44.4 ps (clk_core), 80 ps (fmt_clk) | 15.0 ps | 33.8 ps (clk_core), 39.3 ps (fmt_clk) |
| slew at data pins | Liberty's 320 ps | clean | clean (worst 292.7 ps at SS) |
| static IR drop VDD / VSS | 1% partition, 2% top, 3% sum | 0.59% / 0.61% | 0.92% / 0.90%; sum with the partition 1.51% / 1.51% (own check) |
| DRC, LVS, routing | none | clean (DRC on 36 of 98 windows, by `signoff`'s sampling) | clean (DRC on 189 of 944 windows; the SRAMs are black boxes) |
| partition views | the layout's LEF is the partition's | | the same (signoff macros check) |
| scan shift through every chain (own check) | every chain | 5 of 5 | 24 of 24 (25,049 flops) |

## Open items

No target of the specification is open, and `signoff/pending` is empty. The
integration notes list the known limitations of the function (acquisition
from reset, the long converter reset) and these open items of the layout:

- The partitions' clock pins are clocked 30 to 40 ps apart after routing (the
  outer ones late), most of the 86.4 ps hierarchy skew. The balance after the
  clock tree stops within half a BUFx4 delay, and the extracted M4 feeds of
  the outer partitions are about 25 ps slower than their estimate (r16
  record).
- `signoff`'s DRC runs the deck on a sample of the die's windows, and the
  SRAMs, which have no layout, are black boxes in DRC and LVS.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the mutant proofs, the partition through global placement with the floorplan and scan checks, `signoff --early` on both levels, and the four-state reset simulation with its failure on a bad input |
| `make mutant-proofs` | equivalence proofs, each beside a control that must fail, of the mutants of `signoff`'s draws that no bench run can catch: top 13, 91 and 95, and partition 29 (`tests/mutant_proofs/prove.py`) |
| `make signoff` | every level from RTL to GDS and a whole `signoff --record` run of each, with the own checks. The partition goes through its ECO stage and final views first; the top is built on those views, beside the partition's signoff run; the scan shift simulations and the own checks on the flow's results go beside the top's signoff run. `build/signoff/times` gets each part's wall time; the target fails at the end if anything missed |
| `make release` | `signoff --release` on both levels after `make signoff`, each in its own folder under `build/signoff/`; nothing may be open, and the figures are compared with the record that `make signoff` wrote |
| `make final-rdch_group`, `make final-rdch_top` | the flow to GDS, each stage rerun only when its inputs change |
| `make eco-rdch_group`, `make eco-rdch_top` | a level's ECO stage on its routed database: at the top, delay buffers first at any core clock port register that the routed tree clocks more than 10 ps before the mean; then slew, setup and hold repair on the extracted parasitics, and new and resized cells legalized with a free site on each side. At the top, only the changed cells' nets are routed again, on the routed database, so the clock tree keeps its wires; the partition is routed again whole by the flow's own global and detailed routing (stage `eco_route`), since routing on its routed database stopped on an untouched pin in r09, r11 and r12. Then the final report and GDS of the variant `eco`, which `signoff`, the own checks and the hand-off read |
| `make handoff` | the views of both levels for chip integration in `build/handoff/LEVEL/` (GDS, LEF, Liberty at SS, TT and FF, netlists for timing and LVS, SPEF, SDC as committed and resolved, skew schedule) with a manifest of checksums, commit and the verdict of each level's release run (`make release`) |
| `make skew-schedule-doc RUN=rNN` | `doc/skew_schedule.rst` from the skew schedule and the flat timing of a run |
| `make report-LEVEL STAGE=4_cts` | a timing report of one stage's database |
| `make own-checks` | scan shift through every chain, the four-state reset simulation and the checks below, each miss written to `signoff/pending` |
| `make checks-bad`, `make scan-shift-bad`, `make xreset-bad` | each own check run on its bad input, where it must fail |
| `make cases`, `make model-test`, `make bench` | the model's cases, its self-test, and `signoff` lock, design and bench at both levels |

Build outputs go to `build/`. The flow stages skip themselves when the hash of
their inputs is unchanged, so a fresh checkout rebuilds everything and a later
run restarts at the stage that changed. The top's synthesis reads the
partition's abstract, so a change to the partition rebuilds the top as well.

The own checks cover what `signoff` does not measure: flat timing across the
hierarchy in `sta` (both final netlists and SPEFs, both modes, SS and FF, with
clock arrivals at TT too), the `clk_core` insertion delay and skew from those
arrivals with a table for each partition and the top registers that face it,
the skew schedule in `constraints/skew_schedule.csv` (empty, and no offset may
sit on a register at a partition pin), the SLVT share of cells, the
hold-buffer share of cell area, utilization by the plan's definition and the
sum of the two levels' IR drops. `make mutant-proofs` proves equivalent the
mutants that no bench run can catch.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `.ci/run`
installs the Debian packages it needs and checks for the rest.

## Documents

- `doc/plan.rst`: the specification, with the datapath arithmetic, floorplan and clocking
- `doc/interface.rst`: ports, registers, where requests meet, and resets
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: the hand-off views, clocks, modes, power, resets and known limitations, for chip integration
- `doc/skew_schedule.rst`: the skew schedule (no offset) and the slack of the paths named for offsets, generated from a run's flat timing (r16)
- `runs/`: the run table and a record of each run that decided something
- `signoff/pending`: every open item with its figure, when there is one (none is open in the checks that CI runs)
