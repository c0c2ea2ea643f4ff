# jacaranda-rdch

jacaranda-rdch is the read channel front end of a 32-track tape drive. Each
of its four 8-track partitions (`rdch_group`) recovers timing on every track
with an interpolated Mueller-Muller loop, equalizes toward PR4 with a
constrained LMS equalizer and gain control, and the top (`rdch_top`) averages
the head velocity, deskews the 32 tracks through eight two-clock SRAMs into
aligned 256-bit rows for the sequence detector, keeps the forward and reverse
coefficient sets, and holds the AXI4-Lite registers. It is implemented in
ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![The whole rdch_top die of r16: the four rdch_group partitions, the nine SRAMs and the density of the top's own cells, drawn by make die-picture (scripts/layout_picture.py).](runs/images/r16_rdch_top_die.png)

## Releases

| release | commit | signed off by | what changed |
|---|---|---|---|
| 1.0 | 829f595 | r15 (`signoff --record` and `--release` at both levels); r16 rebuilt it from an empty build folder at 9a8ac0d | first release |
| 1.1 | not released | not yet signed off: r19 is the latest signoff run, r20 the latest ECO route (see Status) | the timing loop's false-lock step, as a functional ECO on release 1.0's routed databases (`eco/acquisition/rtl.patch`) |

## Status

**Release 1.0** is commit 829f595. Both levels pass `signoff run --record`
and `signoff run --release` (SIGNOFF PASS), every own check passes, and
`make signoff-1.0` rebuilds it. Run r16 rebuilt it from an empty `build/`
on a clean checkout of commit 9a8ac0d in 2 h 37 min on 15 cores, with the
same figures as r15. Its RTL was frozen at commit 0f7017a; the only RTL change
after that, in `rdch_velocity`, answers the review finding DR19.

**Release 1.1** adds a false-lock step to each partition's timing loop: until
a group has first locked, 10 lock windows in a row without lock step its head
phase by half a symbol and clear its skew, frequency and skew rate
integrators (the plan's false-lock step). On the model's acquisition survey
it locks all 64 start phases of the survey's seeds (release 1.0: 42) and 63
of 64 on four held-out seeds (release 1.0: 41). `rtl/` and release 1.0's
flow and sign-off configurations are unchanged; the RTL change is a patch
in `eco/acquisition/`, and the ECO runs on release 1.0's routed databases.
Release 1.1 is **not signed off**. Its latest signoff run, r19, made the ECO on
release 1.0's databases of r16 stage by stage:

| check | rdch_group (r19) | rdch_top (r19) |
|---|---|---|
| bench, 12 runs with `acquisition` | PASS; FIGURE `acquisition_locked` 8 | PASS |
| equivalence, frozen | PASS, PASS (pins, outline, placement, clock tree) | PASS, PASS (netlist, logic, placement, base layers, pins, outline) |
| setup and hold, every mode and corner | setup -1.8 ps at SS on one endpoint (`theta[22]` from the velocity enable); hold +16.5 ps at FF | PASS (42 of 42) on the new partition views |
| partition views (macros), clocks | | PASS, PASS |
| LVS | PASS | 6 M2 shapes of the database missing from the GDS |
| routing | 1 M5 spacing violation of `adc_data[8]` against a blockage made from the top's wire of the same net | 5 of 27 rule items pass; hundreds of spacing violations, in the top's own logic as well as at the partitions' edges |
| scan shift (own check) | 5 of 5 chains | 24 of 24 chains, 25,077 scan flops |
| four-state reset simulation of the patched RTL | PASS | |

The latest form, r20, routes only the patch on the released partition:
1,592 nets (the patch's 806, and 786 released nets beside the new cells).
Every other wire of release 1.0 is kept, and the router leaves 0 violations.
On the flow's extraction, Vt swaps alone leave setup at -8.3 ps. A repair
round sizes cells up, swaps pins and swaps Vt, and routes the changed
cells' nets the same way. In r20 it took setup from -67.6 ps to +16.0 ps on
its own timing, with hold at +16.8 ps, 10 changed cells and 0 router
violations. The top now takes the new
partition master in its routed database, without the DEF round trip that
caused r19's violations. No `signoff` run has been made on r20's form at
either level. The record of r20 lists the forms that failed. In r20, release
1.0's databases, rebuilt from an empty build folder, came out byte for byte
equal to r16's.

## Targets and results

This table is release 1.0's. Release 1.1's figures so far are in the Status
section and in the record of r19.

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

Known limitations of the function, in the integration notes:

- Acquisition from reset (release 1.1). A true lock slower than 10 windows
  can be interrupted by the step (one held-out start, locked at frame 683 in
  release 1.0, is not locked at frame 2,000), and 7 of the 22 starts that the
  step recovers on the survey's seeds lock with tracks that slipped whole
  symbols, which the lock flag does not show.
- A group whose converter stays in reset for more than 256 rows cannot rejoin
  by itself.

Open items of the layout:

- The partitions' clock pins are clocked 30 to 40 ps apart after routing (the
  outer ones late), most of the 86.4 ps hierarchy skew of release 1.0. The
  balance after the clock tree stops within half a BUFx4 delay, and the
  extracted M4 feeds of the outer partitions are about 25 ps slower than their
  estimate (r16 record).
- `signoff`'s DRC runs the deck on a sample of the die's windows, and the
  SRAMs, which have no layout, are black boxes in DRC and LVS.
- Release 1.1 is not signed off. r20's partition has had no signoff run
  yet, and the top's ECO has not run on the new master swap (r20 record).
- `make signoff` now waits for the top's flow before the partition's ECO, so
  it takes longer than r16's 2 h 37 min. A whole run from an empty build
  folder has not been made for release 1.1 yet. Release 1.0's part took
  2 h 10 min in r20, on a machine shared with other runs.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the mutant proofs, the partition through global placement with the floorplan and scan checks, `signoff --early` on both levels, and the four-state reset simulation with its failure on a bad input |
| `make mutant-proofs` | equivalence proofs, each beside a control that must fail, of the mutants of `signoff`'s draws that no bench run can catch: top 13, 91 and 95, and partition 29 (`tests/mutant_proofs/prove.py`) |
| `make signoff` | release 1.0's databases from RTL to GDS at both levels, then release 1.1's ECO at both levels, a whole `signoff --record` run of each ECO configuration, and every own check on the ECO databases (scan shift, four-state reset simulation, flat timing and the other checks below, the acquisition survey). The partition's ECO follows the top's flow, because the top's wires over the partition become its routing blockages. `build/signoff/times` gets each part's wall time; the target fails at the end if anything missed |
| `make signoff-1.0` | release 1.0's sign-off as it was: both levels to GDS, a whole `signoff --record` run of `signoff/rdch_group.toml` and `signoff/rdch_top.toml`, and the own checks on release 1.0's databases |
| `make release`, `make release-acquisition` | `signoff --release` on both levels of release 1.0, or of release 1.1, each in its own folder under `build/signoff/`; nothing may be open, and the figures are compared with the record |
| `make eco-acquisition` | release 1.1's ECO alone: `eco/acquisition/rtl.patch` applied to a copy of `rtl/` (`make eco-rtl`), the changed modules synthesized, the patch copied into the partition's released database (`scripts/eco_patch.py`), placed and repaired, and routed in place. Only the patch's nets, the nets of new and resized cells and the released nets beside them are routed; every other wire is kept, and the top's wires over the partition are blockages (`flow/eco_route.tcl`). Then a repair round on the extracted parasitics, routed the same way, the new partition views, and the top's routed database with the new partition master, its netlist, placement and routing kept |
| `make survey-acquisition`, `make survey-acquisition-bad` | the model's acquisition survey of release 1.1 on the survey's and the held-out seeds, and its check failing on release 1.0's loop |
| `python3 scripts/acquisition_mutants.py` | the own mutants of the false-lock step (`tests/cases/acquisition_mutants/`), each of which the acquisition run must catch (about 12 minutes on 2 jobs) |
| `make final-rdch_group`, `make final-rdch_top` | the flow to GDS, each stage rerun only when its inputs change |
| `make eco-rdch_group`, `make eco-rdch_top` | a level's ECO stage on its routed database: at the top, delay buffers first at any core clock port register that the routed tree clocks more than 10 ps before the mean; then slew, setup and hold repair on the extracted parasitics, and new and resized cells legalized with a free site on each side. At the top, only the changed cells' nets are routed again, on the routed database, so the clock tree keeps its wires; the partition is routed again whole by the flow's own global and detailed routing (stage `eco_route`), since routing on its routed database stopped on an untouched pin in r09, r11 and r12. Then the final report and GDS of the variant `eco`, which `signoff`, the own checks and the hand-off read |
| `make handoff` | the views of both levels for chip integration, release 1.0's in `build/handoff/LEVEL/` and release 1.1's in `build/handoff/release_1.1/LEVEL/` (GDS, LEF, Liberty at SS, TT and FF, netlists for timing and LVS, SPEF, SDC as committed and resolved, skew schedule), each with a manifest of checksums, commit and the verdict of that level's release run |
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
