# jacaranda-rdch

jacaranda-rdch is the read channel front end of a 32-track tape drive. Each
of its four 8-track partitions (`rdch_group`) recovers timing on every track
with an interpolated Mueller-Muller loop, equalizes toward PR4 with a
constrained LMS equalizer and gain control, and the top (`rdch_top`) averages
the head velocity, deskews the 32 tracks through eight two-clock SRAMs into
aligned 256-bit rows for the sequence detector, keeps the forward and reverse
coefficient sets, and holds the AXI4-Lite registers. It is implemented in
ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![rdch_top after placement](runs/images/r04_rdch_top_place.png)

The design is **not signed off**. It has been taken through placement at both
levels; clock trees, routing, GDS and a whole `signoff` run are still to come.
RTL freeze has not been declared.

## Targets and results

Figures at placement use ideal clocks and placement parasitics, and those of
the top rest on the abstract SRAM views, so they are estimates. "Not run"
marks a target that no run has measured yet.

| target (from the specification) | limit | measured | run |
|---|---|---|---|
| clk_core at SS, 5% OCV, 27 ps uncertainty | 0.8889 ns | partition +26.5 ps, top +21.95 ps setup slack after placement | r03, r04 |
| sustained per-track sample rate | at least 135 MS/s | 135.01 MS/s, no sample lost | bench `workload` |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 15 of 20 with 1 proved equivalent | `signoff` mutants |
| per-track timing loop | at most 18 cycles | 17 cycles | plan, model self-test |
| velocity loop | at most 10 cycles | 6 cycles, by stage count | plan |
| partition size | 26,000 cells planned, `EQ_TAPS` 8 to 16 | 35,839 cells at `EQ_TAPS` = 8 (47,731 at 12) | r03, r01 |
| top's own logic | 14,000 cells planned | 34,473 cells | r04 |
| partition floorplan | 2:1 at 52% | 137.2 x 68.6 um, 51.9% | r03 |
| top floorplan | 54%, channels at most 12 um | 586.9 x 151.2 um, 54.0%, 11.88 um | r04 |
| SLVT share of cells | at most 32% per level | partition 18.6%; top not run | r03 |
| hold at SS and FF | no violation | not run (598 endpoints before hold repair at the top) | r04 |
| insertion delay, skew, scheduled offsets | 350/595 ps, 80/100 ps, 120 ps | not run (no clock tree yet) | |
| hold buffers | under 8% of cell area | not run | |
| static IR drop | 3% per rail (1% partition, 2% top) | not run | |
| DRC, LVS, antennas | none | not run | |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` lock, design, bench and mutants, the partition through global placement with the floorplan and scan checks, and `signoff --early` on both levels |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-test` | model self-test and the long closed-loop run |
| `make place-rdch_group`, `make place-rdch_top` | the flow through placement, each stage rerun only when its inputs change |
| `make bench` | `signoff` lock, design and bench at both levels |

Build outputs go to `build/`. The flow stages skip themselves when the hash of
their inputs is unchanged, so a fresh checkout rebuilds everything and a later
run restarts at the stage that changed.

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
