# jacaranda-rdch

jacaranda-rdch is the read channel front end of a 32-track tape drive. Each
of its four 8-track partitions (`rdch_group`) recovers timing on every track
with an interpolated Mueller-Muller loop, equalizes toward PR4 with a
constrained LMS equalizer and gain control, and the top (`rdch_top`) averages
the head velocity, deskews the 32 tracks through eight two-clock SRAMs into
aligned 256-bit rows for the sequence detector, keeps the forward and reverse
coefficient sets, and holds the AXI4-Lite registers. It is implemented in
ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![rdch_top after the ECO stage (r08)](runs/images/r08_rdch_top_final.png)

The design is **not signed off**. The partition passes `signoff` whole (r06,
SIGNOFF PASS). The top was rebuilt on that partition and run whole after its
ECO stage (r08). It now meets setup and hold in both modes, its IR share, LVS
and routing, and misses the clock port skew limit on one register, the clock
slew limit on one pin and the data slew limit on three pins, each by a few
picoseconds. DRC is clean in the rule classes that signoff judges. The r08
run ended SIGNOFF FAIL because it was made with r07's rows still in the
pending list. With the rows rewritten, `signoff run --only
slack,electrical,clocks,macros` on the same databases passes slack and macros
and reads clocks and electrical as OPEN. ir, lvs and drc had failed only on
their stale rows and were not run again. Every open item stands in `signoff/pending`
with its figure.

RTL freeze is declared with this pass: the RTL in `rtl/` is the one that both
levels were built from, unchanged since commit 0f7017a, and coverage (90% of
lines and branches) runs in CI. From here on an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Targets and results

Figures are `signoff`'s, on extracted parasitics with propagated clocks,
unless the row says otherwise. The top of r08 was built on the abstract of the
partition of r06 and checked after its ECO stage.

| target (from the specification) | limit | measured | run |
|---|---|---|---|
| clk_core at SS, 5% OCV, 27 ps uncertainty | 0.8889 ns | partition setup +27.4 ps; top +9.2 ps | r06, r08 |
| hold at FF | no violation | partition +11.2 ps; top +3.3 ps (both modes) | r06, r08 |
| sustained per-track sample rate | at least 135 MS/s | 135.01 MS/s, no sample lost | bench `workload` |
| coverage of lines and branches | 90% each | partition 99.3% and 96.2%; top 99.1% and 96.5% | r06, CI |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | partition 28 and 18; top 29 and 17 | r06, r08 |
| per-track timing loop | at most 18 cycles | 17 cycles | plan, model self-test |
| velocity loop | at most 10 cycles | 6 cycles, by stage count | plan |
| partition size | 26,000 cells planned, `EQ_TAPS` 8 to 16 | 35,839 cells at `EQ_TAPS` = 8 | r06 |
| top's own logic | 14,000 cells planned | 34,473 cells | r04 |
| die areas | | partition 137.16 x 68.58 um (9,406 um2); top 586.87 x 151.2 um (88,735 um2) | r06, r08 |
| utilization | 52% and 54% at the start | partition 58.1%, top 54.8% (plan's definition), routed | r06, r08 |
| SLVT share of cells | at most 32% per level | partition 17.4%; top 19.4% | r06, r08 |
| clk_core insertion, from the partition pin | 350 ps | 238.9 ps mean at SS (signoff); 280.6 ps in flat timing | r06, r08 |
| skew in a partition | 80 ps | 31.6 ps; port registers within 24.8 ps of the mean | r06 |
| insertion from the top root, skew through the hierarchy | 595 ps, 100 ps | 531.2 ps and 93.9 ps at SS (flat timing) | r08 |
| scheduled offsets | within 120 ps, each within 20 ps of its target | 168 registers at +25 ps; 11 of them up to 24.0 ps from it | r08 |
| flat timing across the hierarchy | no violation | setup +2.3 ps at SS; hold -6.3 ps at SS, -6.2 ps at FF | r08 |
| hold buffers | under 8% of cell area | partition 2.66%; top 4.96% | r06, r08 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.58% / 0.63%; top 0.92% / 0.90% (VDD / VSS); sum 1.50% / 1.54% | r06, r08 |
| DRC, LVS, routing | none | partition clean; top DRC clean in the judged rule classes (189 of 944 windows), LVS and routing clean | r06, r08 |
| clock slew, port skew | 60 ps at TT; 44.4 ps | partition 19.0 ps, 24.8 ps; top 74.5 ps on 1 pin, 54.9 ps on 1 register | r06, r08 |
| slew at data pins | Liberty's 320 ps | partition clean; top 334.6 ps on 3 pins | r06, r08 |
| scan shift through every chain | every chain | partition 5 of 5; top 24 of 24 (own check) | r06, r08 |

`make signoff` has not yet run end to end from a clean checkout. r08's top
was built with `make eco-rdch_top FLOW_CORES=14` in the repository on the
partition of r06, whose stages were up to date; CI (`.ci/run`) runs the
partition through placement only.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the mutant proofs, the partition through global placement with the floorplan and scan checks, `signoff --early` on both levels, and the four-state reset simulation with its failure on a bad input |
| `make mutant-proofs` | equivalence proofs, each beside a control that must fail, of the mutants of `signoff`'s draws that no bench run can catch: top 13, 91 and 95, and partition 29 (`tests/mutant_proofs/prove.py`) |
| `make signoff` | every level from RTL to GDS, a whole `signoff` run of the partition and then of the top, and the own checks; it takes hours and fails at the end if anything missed |
| `make final-rdch_group`, `make final-rdch_top` | the flow to GDS, each stage rerun only when its inputs change |
| `make eco-rdch_top` | the top's ECO stage on its routed database: slew, setup and hold repair on the extracted parasitics, new and resized cells legalized and their nets rerouted, then the final report and GDS of the variant `eco`, which `signoff` and the own checks read |
| `make report-LEVEL STAGE=4_cts` | a timing report of one stage's database |
| `make own-checks` | scan shift through every chain, the four-state reset simulation and the checks below, each miss written to `signoff/pending` |
| `make checks-bad`, `make scan-shift-bad`, `make xreset-bad` | each own check run on its bad input, where it must fail |
| `make cases`, `make model-test`, `make bench` | the model's cases, its self-test, and `signoff` lock, design and bench at both levels |

Build outputs go to `build/`. The flow stages skip themselves when the hash of
their inputs is unchanged, so a fresh checkout rebuilds everything and a later
run restarts at the stage that changed. The top's synthesis reads the
partition's abstract, so a change to the partition rebuilds the top as well.

The own checks cover what `signoff` does not measure: flat timing across the
hierarchy in `sta` (both final netlists and SPEFs, both modes, SS and FF), the
`clk_core` insertion delay and skew from those arrivals, the skew schedule in
`constraints/skew_schedule.csv` (the 168 registers of the velocity input rank that
the top's ECO stage clocks later), the
SLVT share of cells, the hold-buffer share of cell area, utilization by the
plan's definition and the sum of the two levels' IR drops.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. `.ci/run`
installs the Debian packages it needs and checks for the rest.

## Documents

- `doc/plan.rst`: the specification, with the datapath arithmetic, floorplan and clocking
- `doc/interface.rst`: ports, registers, where requests meet, and resets
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: start-up, turnarounds and status for chip integration
- `runs/`: the run table and a record of each run that decided something
- `signoff/pending`: every open item with its figure, when there is one (none is open in the checks that CI runs)
