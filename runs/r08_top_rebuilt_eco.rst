r08: top rebuilt on the signed-off partition, with an ECO stage
===============================================================

``rdch_top`` rebuilt from synthesis on the abstract of the r06 partition with
``make eco-rdch_top FLOW_CORES=14``, followed by a whole ``signoff run
signoff/rdch_top.toml --record``. The run answers r07's misses with four
changes to the flow and one new stage.

.. image:: images/r08_rdch_top_final.png

Power grid. Signoff feeds a partition's current into its M6 pins at their
centre, so in r07 every partition's 34 mA came to that column over M7 straps
from an M8 mesh every 16 um, and the drop there was 2.42%. The top's grid now
puts an M9 pair and an M7 pair across each partition's centre and 1.1 um M8
straps beside every pair of its M6 pins (see the plan's floorplan section).
Its own area has the stock M5 and M6 straps and M7 straps every 21.6 um, in
place of r07's M5-to-M8 stacked vias, whose 1.6 um M6 pads and 66 nm V6 cuts
broke M6.W.2 and V6.S.

GDS merge. The partition's ``VIA45_1_2_58_58`` has a 0.504 um M5 pad and the
top's a 0.12 um one, and the merge joined both into one cell. Every M2-to-M5
via stack of the top's grid then bridged its VDD and VSS straps, which was
r07's LVS short at (293.352, 0.540) um and the source of the M5 bend and width
markers. The partition's GDS is now merged from a copy with its via cells
renamed.

Clock tree. Each of the 17 SRAM clock pins gets its own BUFx8 beside it, fed
from the net that feeds the nearest register's leaf buffer. ``aclk`` took 11
root buffers again (275.7 ps ahead before, 12.6 ps left at SS, 7.6 ps at FF).
Repair after the tree ran with a setup margin of 30 ps and inserted 2,957
hold buffers; a hold margin of 25 ps was tried first and stopped, since it
found 5,919 hold endpoints against 1,867.

Routing. Global routing had no overflow (7.1% of the resources used).
Detailed routing took 71 minutes on 14 threads and ended with no violation.
Before the ECO the routed top read, on its own extraction, setup -41.7 ps
(TNS -103.9 ps) at SS and hold -17.9 ps at FF. A sign-off probe of ``ir``
and ``lvs`` on that database passed both: 0.92% on VDD and 0.90% on VSS,
worst at the coefficient SRAM, and no short.

ECO stage. On the routed database and its extraction, the stage delays the
clock of the velocity estimator's input rank (168 registers of
``skew_five_in`` and ``freq_five_in``) by two BUFx4 between each of its 31
leaves and its clock pins, then runs ``repair_design`` and setup and hold
repair with 10 ps margins, legalizes only the 207 new and resized cells, and
reroutes their 141 nets. Before rerouting it estimated setup +11.4 ps and
hold +10.1 ps, with 139 hold buffers. Without the clock offset, setup repair
stopped at -33.0 ps, since the paths were already on SLVT cells.

Sign-off (r07 against r08):

================================ ====================== ======================
figure                           r07                    r08
================================ ====================== ======================
setup, func SS                   -36.3 ps, 10 endpoints +9.2 ps
hold, func and shift FF          -2.7 ps, 2 endpoints   +3.3 ps
static IR drop VDD / VSS         2.11% / 2.42%          0.92% / 0.90%
LVS                              2 shorts               clean
DRC, classes beyond a stock's    6                      0 (115,439 markers in stock classes)
clock port skew, clk_core SS     49.1 ps                54.9 ps (limit 44.4)
clock pin slew at TT             127.5 ps on 8 pins     74.5 ps on 1 pin
data pin slew at SS              372.5 ps on 63 pins    334.6 ps on 3 pins
hold-buffer share, SLVT share    5.04%, 19.2%           4.96%, 19.4%
================================ ====================== ======================

The run's lines for the checks that did not pass::

    OPEN  electrical   11 of 13 items passed, 215 s
            fail slew/func/SS: 3 pins over; worst place5083/Y 0.3346 ns (at most 0.32), place4969/Y 0.3326 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst place5083/Y 0.3346 ns (at most 0.32), place4969/Y 0.3326 ns (at most 0.32)
    FAIL  slack        42 of 45 items passed, 216 s
            fail pending/setup/func/SS: nothing fails under the pending row rdch_top:slack:setup/func/SS: remove the row
            fail pending/hold/func/FF: nothing fails under the pending row rdch_top:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row rdch_top:slack:hold/shift/FF: remove the row
    FAIL  macros       15 of 16 items passed, 696 s
            fail pending/lef/rdch_group: nothing fails under the pending row rdch_top:macros:lef/rdch_group: remove the row
    FAIL  clocks       17 of 22 items passed, 809 s
            fail port_skew/func/TT/clk_core: 0.048766 ns (at most 0.044445), u_deskew_wr0/write_lane[2]$_SDFFE_PP0P_/CLK at 0.3706, mean 0.3219; 1 of 4 port registers over
            fail port_skew/func/FF/clk_core: 0.045017 ns (at most 0.044445), u_deskew_wr0/write_lane[2]$_SDFFE_PP0P_/CLK at 0.3031, mean 0.2581; 1 of 4 port registers over
            fail port_skew/func/SS/clk_core: 0.05492 ns (at most 0.044445), u_deskew_wr0/write_lane[2]$_SDFFE_PP0P_/CLK at 0.4897, mean 0.4348; 1 of 4 port registers over
            fail slew/func/TT: 74.51 ps (at most 60), u_deskew_wr0/data0[6]$_DFF_P_/CLK; 1 of 5411 pins over
            fail slew/shift/TT: 74.51 ps (at most 60), u_deskew_wr0/data0[6]$_DFF_P_/CLK; 1 of 5411 pins over
    FAIL  lvs          7 of 8 items passed, 826 s
            fail pending/shorts: nothing fails under the pending row rdch_top:lvs:shorts: remove the row
    FAIL  ir           2 of 3 items passed, 1379 s
            fail pending/*: nothing fails under the pending row rdch_top:ir: remove the row
    FAIL  drc          3 of 4 items passed, 3081 s
            fail pending/*: nothing fails under the pending row rdch_top:drc: remove the row
    SIGNOFF FAIL rdch_top (not signed off): 22 passed; failed: macros, ir, drc, lvs, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run was made with r07's rows still in ``signoff/pending``, so ``slack``,
``macros``, ``lvs``, ``ir`` and ``drc`` fail only on their stale rows
("nothing fails under the pending row"), and ``clocks`` fails on the port skew
at TT and FF, which r07's row (SS only) did not name. The rows were rewritten
after the run, and ``signoff run --only slack,electrical,clocks,macros`` on the
same databases then passed ``slack`` (42 of 42) and ``macros`` and read
``clocks`` and ``electrical`` as OPEN; ``ir``, ``lvs`` and ``drc`` were not run
again. Every other check passed, among them power (141.75 mW at TT on
normal traffic), gate-level simulation, equivalence, crossings, coverage,
mutants (29 of 30 and 17 of 20) and levels. The DRC deck ran on 189 of the
die's 944 windows, as signoff draws them.

Own checks on the same databases: flat timing reads setup +2.3 ps at SS and
hold -6.3 ps at SS and -6.2 ps at FF, on the partitions' ``vel_group_skew``
registers into the rank that the ECO clocks later, where the top reads +3.3
ps from the partitions' timing views. The clock tree gives 531.2 ps of
insertion from the top root and 93.9 ps of skew through the hierarchy at SS
(limits 595 and 100). Of the 168 scheduled registers, 11 lie more than 20 ps
from their +25 ps target (worst 24.0 ps). The scan shift of the routed top
passed all 24 chains (25,223 flops) in 43 minutes of simulation. SLVT share,
hold-buffer share and utilization pass.

Still open after this run: the port register ``u_deskew_wr0/write_lane[2]``,
which is clocked 55 ps after the mean; one clock pin at 74.5 ps of slew; three
placement-repair buffers a few picoseconds over the slew limit; the hold miss
that flat timing sees behind the partitions' views; and the spread of the
scheduled offsets around their target.
