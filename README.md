# jacaranda-rdch

jacaranda-rdch is the read channel front end of a 32-track tape drive. Each
of its four 8-track partitions (`rdch_group`) recovers timing on every track
with an interpolated Mueller-Muller loop, equalizes toward PR4 with a
constrained LMS equalizer and gain control, and the top (`rdch_top`) averages
the head velocity, deskews the 32 tracks through eight two-clock SRAMs into
aligned 256-bit rows for the sequence detector, keeps the forward and reverse
coefficient sets, and holds the AXI4-Lite registers. It is implemented in
ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![The whole rdch_top die of r21: the four rdch_group partitions, the nine SRAMs and the density of the top's own cells, drawn by make die-picture (scripts/layout_picture.py).](runs/images/r21_rdch_top_die.png)

## Releases

| release | commit | signed off by | what changed |
|---|---|---|---|
| 1.0 | 829f595 | r15 (`signoff --record` and `--release` at both levels); r16 rebuilt it from an empty build folder at 9a8ac0d | first release |
| 1.0.1 | 23c160e | r21 (`signoff --record` and `--release` at both levels, from a build folder started empty) | two mends in the top's RTL, with the top laid out again: a group's symbol counts run on while its converter is in reset, so it rejoins after a reset of any length, and the lock bit of GROUP_STATUS reads 0 while its converter is in reset. The partition is release 1.0's, rebuilt from unchanged sources with the same figures |
| 1.1 | not released | not signed off (r19 is its latest signoff run, r20 its latest ECO route) | the timing loop's false-lock step, as a functional ECO on release 1.0's routed databases. It is left out of the build and CI (see Status) |

## Status

**Release 1.0.1** is the current design. Both levels pass `signoff run
--record` and `signoff run --release` (SIGNOFF PASS) in run r21, and every
own check passes. The partition's sources, flow and figures are release
1.0's. The top's RTL has two mends, each with a check in the testbench's
`adc_reset` runs that fails on release 1.0's RTL and passes on the mended one:

- A converter reset longer than the 256-row buffer lasts (about 2.4 us) left
  the group unable to rejoin, and no further row reached the detector. The
  symbol counts of a stopped group now run on with those of the first running
  group, and after a 3.7 us reset its tracks join again within 16 rows of
  their place, with no row dropped.
- GROUP_STATUS read 0x07 for a locked group whose converter is held in
  reset. It now reads 0x06.

Run r21 built both levels from an empty build folder on a new machine, the
partition in 50 min (flow, ECO stage and views) and the top in 84 min (flow
and ECO stage). The top's signoff run, both release runs and the own checks
ran at commit 23c160e, and the partition's signoff run beside the top's flow
on the sources of commit 2079595 (the record of r21 gives the difference).
The partition's sources are unchanged, and its 16 recorded figures equal
r16's. The top's setup slack is +59.1 ps at SS and its hold slack +6.3 ps at
FF (release 1.0: +61.3 ps and +9.3 ps). The record of r21 gives the figures
before and after. The build was not run as one `make signoff` command: the
partition's stages ran by `make group-final`, the top's by `make top-flow`,
and the signoff runs and own checks by the targets that `make signoff` calls,
in its order. `make handoff` then built 13 views of each level from the same build folder,
each manifest naming commit 23c160e (marked dirty, because the records and
the documents were not yet committed) and its level's release verdict.

**Release 1.1** (the false-lock step of the partition's timing loop) is a
patch in `eco/acquisition/` with an ECO on release 1.0's routed databases.
It is not signed off, and its ECO was made for release 1.0's top. Its
scripts (`eco/eco.mk`, `flow/eco_functional.tcl`, `flow/eco_route.tcl`,
`flow/rdch_group/eco_repair.tcl`, `flow/rdch_top/eco_views.tcl`,
`flow/rdch_top/eco_acquisition.tcl`, `scripts/eco_patch.py`,
`scripts/eco_compose_netlist.py`, `scripts/eco_top_blockages.py`,
`scripts/acquisition_mutants.py`) and its configurations
(`signoff/*_acquisition.toml`) stay in the tree, outside the build and CI.
They run at commit 83a0aac, where `make eco-acquisition` builds the ECO and
the records of r17 to r20 give its state. On its held-out seeds 301 to 304
its survey locks 63 of 64 starts (seed 301 start 7 does not lock).

## Targets and results

Figures are `signoff`'s, on extracted parasitics with propagated clocks,
unless the row says otherwise. They are r21's, release 1.0.1's run. The
partition's equal r16's (release 1.0), figure for figure.

| target (from the specification) | limit | partition (r21) | top (r21) |
|---|---|---|---|
| setup at SS, func and shift | 0 | +25.6 ps, +2,739 ps | +59.1 ps, +3,331 ps |
| setup TNS at SS | 0 | 0 | 0 |
| hold at FF, func and shift | 0 | +17.6 ps (both modes) | +6.3 ps (both modes) |
| flat timing across the hierarchy (own check) | no violation | | setup +25.6 ps at SS; hold +16.6 ps at SS and +6.3 ps at FF (both modes) |
| sustained per-track sample rate | at least 135 MS/s | | 135.01 MS/s (bench `workload`) |
| coverage of lines and branches | 90% each | 99.3%, 96.2% | 99.0%, 96.5% |
| mutants caught by the bench | 26 of 30, 14 of 20 in control logic | 29, 20 | 29, 18 (with 1 proved equivalent) |
| per-track timing loop, velocity loop | 18, 10 cycles | 17 cycles | 6 cycles, by stage count |
| die | locked outline | 137.16 x 68.58 um (9,406 um2) | 586.87 x 151.2 um (88,734.7 um2) |
| own logic | 26,000 and 14,000 cells planned | 35,567 cells | 33,220 cells (synthesis) |
| SLVT share of cells | at most 32% | 17.7% | 19.7% |
| hold buffers | under 8% of cell area | 6.23% | 4.87% |
| clk_core insertion, from the partition pin | 350 ps | 238.8 ps at SS (port registers' mean) | 255.4 ps in flat timing at SS |
| insertion from the top root, skew through the hierarchy | 595 ps, 100 ps | | 523.4 ps and 87.8 ps at SS (flat timing) |
| skew in a partition | 80 ps | 21.9 ps | 21.9 ps in flat timing at SS |
| scheduled offsets | within 120 ps, 20 ps of target, none at a partition pin | | none scheduled |
| clock slew at TT | 60 ps | 22.4 ps | 45.7 ps |
| port skew at SS | 44.4 ps (clk_core), 80 ps (fmt_clk) | 15.0 ps | 24.8 ps (clk_core), 32.5 ps (fmt_clk) |
| slew at data pins | Liberty's 320 ps | clean | clean (worst 315.3 ps at SS) |
| static IR drop VDD / VSS | 1% partition, 2% top, 3% sum | 0.59% / 0.61% | 0.92% / 0.90%; sum with the partition 1.51% / 1.51% (own check) |
| DRC, LVS, routing | none | clean (DRC on 36 of 98 windows, by `signoff`'s sampling) | clean (DRC on 189 of 944 windows; the SRAMs are black boxes) |
| partition views | the layout's LEF is the partition's | | the same (signoff macros check) |
| scan shift through every chain (own check) | every chain | 5 of 5 | 24 of 24 (25,049 flops) |

## Open items

Known limitations of the function, in the integration notes:

- Acquisition from reset: 42 of the 64 start phases of the model's survey
  lock, and the others settle in a false lock that only a core reset clears.
  The release 1.1 patch that answers it is not laid out (see Status).

Open items of the testbench:

- The `adc_reset` runs compare the lanes of the rows before each converter
  reset, not those of the reset group's rows after it; its return is judged
  from its join rows, its place and the rows that keep coming.
- The join-row check asks every track of the group that joins above the level
  to join at the row of one equal advance of the group's counts, or one row
  lower. The plan's join rule also lets such a track join one row higher, and
  a run with `+test=adc_reset +groups=12` fails the check so: after a 7.4 ns
  reset of converter 1, track 11 joins at row 155, one above that advance. No
  run in the bench's list covers that case.

Open items of the layout:

- The partitions' clock pins are clocked 23 to 40 ps apart after routing (the
  outer ones late), most of the hierarchy skew. The balance after the clock
  tree stops within half a BUFx4 delay, and the extracted M4 feeds of the
  outer partitions are slower than their estimate (r16 record).
- `signoff`'s DRC runs the deck on a sample of the die's windows, and the
  SRAMs, which have no layout, are black boxes in DRC and LVS.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the mutant proofs, the partition through global placement with the floorplan and scan checks, `signoff --early` on both levels, and the four-state reset simulation with its failure on a bad input |
| `make mutant-proofs` | equivalence proofs, each beside a control that must fail, of the mutants of `signoff`'s draws that no bench run can catch: top 14, 91 and 95, and partition 29 (`tests/mutant_proofs/prove.py`) |
| `make signoff` | both levels from RTL to GDS, a whole `signoff --record` run of `signoff/rdch_group.toml` and `signoff/rdch_top.toml`, and every own check on the final databases (scan shift, four-state reset simulation, flat timing and the other checks below). The partition's signoff run goes beside the top's flow. `build/signoff/times` gets each part's wall time; the target fails at the end if anything missed |
| `make release` | `signoff --release` on both levels, each in its own folder under `build/signoff/`; nothing may be open, and the figures are compared with the record |
| `make final-rdch_group`, `make final-rdch_top` | the flow to GDS, each stage rerun only when its inputs change |
| `make eco-rdch_group`, `make eco-rdch_top` | a level's ECO stage on its routed database: at the top, delay buffers first at any core clock port register that the routed tree clocks more than 10 ps before the mean; then slew, setup and hold repair on the extracted parasitics, and new and resized cells legalized with a free site on each side. At the top, only the changed cells' nets are routed again, on the routed database, so the clock tree keeps its wires; the partition is routed again whole by the flow's own global and detailed routing (stage `eco_route`), since routing on its routed database stopped on an untouched pin in r09, r11 and r12. Then the final report and GDS of the variant `eco`, which `signoff`, the own checks and the hand-off read |
| `make handoff` | the views of both levels for chip integration in `build/handoff/LEVEL/` (GDS, LEF, Liberty at SS, TT and FF, netlists for timing and LVS, SPEF, SDC as committed and resolved, skew schedule), each with a manifest of checksums, commit and the verdict of that level's release run |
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
