# jacaranda-rdch

jacaranda-rdch is the read channel front end of a 32-track tape drive. Each
of its four 8-track partitions (`rdch_group`) recovers timing on every track
with an interpolated Mueller-Muller loop, equalizes toward PR4 with a
constrained LMS equalizer and gain control, and the top (`rdch_top`) averages
the head velocity, deskews the 32 tracks through eight two-clock SRAMs into
aligned 256-bit rows for the sequence detector, keeps the forward and reverse
coefficient sets, and holds the AXI4-Lite registers. It is implemented in
ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![A 40 x 20 um window of rdch_top (r15): the south edge of the partition u_group1 across the middle, with the top's own cell rows below it. Gate, active, M1 and M2 are drawn.](runs/images/r15_rdch_top_final.png)

**Release 1.0** is commit 829f595 (tag `v1.0`), whose build gives run r15:
both levels pass `signoff run --record` and `signoff run --release` (SIGNOFF
PASS, 30 checks passed at the top and 28 at the partition), and every own
check passes. `signoff/pending` is empty. Later commits change only records
and documents.

| level | run | commit | verdict | open |
|---|---|---|---|---|
| rdch_group | r06 | 0f7017a | SIGNOFF PASS | none |
| rdch_group, clean rebuild | r09 | 47c2a8f | SIGNOFF PASS | none (lock not applicable in the clone) |
| rdch_top, on the r06 partition | r10 | 58c0bfb | SIGNOFF FAIL | data slew on 3 pins, port skew on 1 register, the r06 partition report older than the top-only RTL change |
| both levels, rebuilt from an empty `build/` | r11 | 19fe3fc | no signoff run | the partition's ECO stage stops with DRT-1231 on scan inputs it did not change and was still routing; the top's ECO stage and both signoff runs did not run |
| rdch_group, ECO routed by the flow | r12 | 96b96aa | SIGNOFF PASS, and PASS with `--release` | none |
| rdch_top, ECO routed by the flow | r12 | 96b96aa | SIGNOFF FAIL in a run of slack, electrical and clocks only | routing the whole top again undid the ECO's repair: setup -19.7 ps, hold -7.9 ps, slew 358.9 ps on 5 pins; port skew 68.4 ps early on `u_deskew_wr0/write_lane[6]` |
| rdch_group, ECO hold margin 20 ps | r14 | a944bbf | SIGNOFF PASS | none; the top on its views had not finished routing |
| rdch_top, ECO routed on its routed database, on the r12 partition | r13 | 06d95f0 | SIGNOFF FAIL (27 passed) | the partition's LEF differs from the one the top was made with; one LVS short at `u_group1`'s pins; own checks: flat-timing hold -3.3 ps at FF inside `u_group0`, hierarchy skew 110.6 ps |
| both levels, release 1.0: the top on the r14 partition's final views, a buffer at each partition clock pin | r15 | 829f595 | SIGNOFF PASS, and PASS with `--release`, at both levels | none |

r10 is the top after the review finding DR19: the velocity estimator's input
rank takes the partitions' words at the mean clock arrival, no offset is
scheduled, and the clock tree is balanced after it is built. It meets setup
and hold in both modes at every corner, in `signoff` and in flat timing with
both levels' netlists and SPEFs, and misses data slew and port skew.

r11 rebuilt both levels on a new machine with an empty `build/`, in the order
that `make signoff` takes, with the third attempts at the top's port skew (a
clock branch of its own for a late port register) and data slew (repair to
20% inside the limit). The top was routed clean, but neither level's ECO stage
was routed.

r12 routes each level's ECO database with the flow's own global and detailed
routing, since the router stopped with DRT-1231 on an untouched scan pin,
in its second pass, when it routed the partition's ECO on its routed database
(r09, r11 and r12) and the top's (r12; the top's of r10 had routed clean). The
partition so rebuilt passes `signoff` whole and its release bars. At the
top, routing the whole ECO database again undid the ECO's repair (setup at
-19.7 ps, hold at -7.9 ps).

r13 routes the top's ECO on its routed database again, rerouting only the
changed cells' nets, and delays the core clock port register that the routed
tree clocks early. Timing, clocks (port skew 18.5 ps, from 65.9), data slew,
IR, routing and DRC pass at the top; it misses on the partition's LEF, since
the top was routed against the views of the partition's base routing and the
partition's ECO stage routes it again whole, and on one LVS short at a
partition's pins, most likely for the same reason. The top is now built on
the partition's final views, and the partition's ECO repairs hold to 20 ps;
r14 ran both: the partition passed signoff with hold +17.6 ps at FF, and the
top, rebuilt on its final views, was in detailed routing when the session
ended.

r15 puts a buffer beside each partition's clock pin at the top (the outer
partitions' pins had 217 ps of slew at the end of a 150 um feed), which took
the hierarchy skew from 110.6 to 86.4 ps at SS, and rebuilt the top on the
partition's final views: both levels pass signoff and their release bars.
Its signoff runs, own checks and release runs ran as `make signoff`'s and
`make release`'s targets one at a time on the build folder of r14, not as one
`make signoff` from an empty folder.

RTL freeze stands (commit 0f7017a). The only RTL change since, in
`rdch_velocity`, answers DR19 and is named in its commit.

## Targets and results

Figures are `signoff`'s, on extracted parasitics with propagated clocks,
unless the row says otherwise. The partition's figures are from its database of
r14, signed off again with `--record` and `--release` in r15; the top's are
r15's release run (commit 829f595).

| target (from the specification) | limit | partition (r14, r15) | top (r15) |
|---|---|---|---|
| setup at SS, func and shift | 0 | +25.6 ps, +2,740 ps | +61.3 ps, +3,213 ps |
| setup TNS at SS | 0 | 0 | 0 |
| hold at FF, func and shift | 0 | +17.6 ps | +9.3 ps (both modes) |
| flat timing across the hierarchy (own check) | no violation | | setup +25.6 ps at SS; hold +16.1 ps at SS and +9.3 ps at FF (both modes) |
| sustained per-track sample rate | at least 135 MS/s | | 135.01 MS/s (bench `workload`) |
| coverage of lines and branches | 90% each | 99.3%, 96.2% | 99.1%, 96.7% |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | 29, 20 | 29, 18 (with 1 proved equivalent) |
| per-track timing loop, velocity loop | 18, 10 cycles | 17 cycles | 6 cycles, by stage count |
| die | locked outline | 137.16 x 68.58 um (9,406 um2) | 586.87 x 151.2 um (88,734.7 um2) |
| own logic | 26,000 and 14,000 cells planned | 35,567 cells | 33,254 cells (synthesis) |
| SLVT share of cells | at most 32% | 17.7% | 21.7% |
| hold buffers | under 8% of cell area | 6.23% | 4.88% |
| clk_core insertion, from the partition pin | 350 ps | 238.8 ps at SS | 255.3 ps in flat timing at SS |
| insertion from the top root, skew through the hierarchy | 595 ps, 100 ps | | 522.4 ps and 86.4 ps at SS (flat timing) |
| skew in a partition | 80 ps | 21.9 ps | 21.9 ps in flat timing at SS |
| scheduled offsets | within 120 ps, 20 ps of target, none at a partition pin | | none scheduled |
| clock slew at TT | 60 ps | 22.4 ps | 37.9 ps |
| port skew | 44.4 ps (clk_core), 80 ps (fmt_clk) | 15.0 ps | 33.8 ps (clk_core), 39.3 ps (fmt_clk) |
| slew at data pins | Liberty's 320 ps | clean | clean (worst 292.7 ps at SS) |
| static IR drop VDD / VSS | 1% partition, 2% top, 3% sum | 0.59% / 0.61% | 0.92% / 0.90%; sum with the partition 1.51% / 1.51% (own check) |
| DRC, LVS, routing | none | clean | clean |
| partition views | the layout's LEF is the partition's | | the same (signoff macros check) |
| scan shift through every chain (own check) | every chain | 5 of 5 | 24 of 24 (25,049 flops) |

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
- `doc/skew_schedule.rst`: the skew schedule (no offset) and the slack of the paths named for offsets, generated from a run's flat timing (r15)
- `runs/`: the run table and a record of each run that decided something
- `signoff/pending`: every open item with its figure, when there is one (none is open in the checks that CI runs)
