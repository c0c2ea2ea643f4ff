Runs
====

Each run that decided something has a record beside this table. Slack is
setup at the slow corner (SS) and hold at the fast one (FF). Up to r04 it comes
from placement parasitics and ideal clocks; from r05 on it is signoff's, on
extracted parasitics with propagated clocks. Area is the placed cell area.

===== ============ ========== ============ ========== ======== ======== ======= ==========
run   level        stage      setup WNS    setup TNS  hold     overflow DRC     area
===== ============ ========== ============ ========== ======== ======== ======= ==========
r01   rdch_group   placement  -138.8 ps    -21.5 ns   22 fail  not run  not run 6,623 um2
r02   rdch_top     placement  0            0          not run  not run  not run 60,629 um2
r03   rdch_group   placement  +26.5 ps     0          +4.3 ps  not run  not run 5,010 um2
r04   rdch_top     placement  +21.95 ps    0          598 fail not run  not run 47,819 um2
r05   rdch_group   signoff    +28.5 ps     0          +12.7 ps 0        0       5,288 um2
r06   rdch_group   signoff    +27.4 ps     0          +11.2 ps 0        0       5,298 um2
r07   rdch_top     signoff    -36.3 ps     -132.5 ps  -2.7 ps  0        see r07 see r07
r08   rdch_top     signoff    +9.2 ps      0          +3.3 ps  0        0       see r08
r09   rdch_group   signoff    +26.9 ps     0          +10.9 ps 0        0       5,283 um2
r10   rdch_top     signoff    +32.1 ps     0          +0.7 ps  0        0       see r10
r11   both         flow       see r11      see r11    see r11  0        not run see r11
r12   rdch_group   signoff    +25.2 ps     0          +6.2 ps  0        0       5,283 um2
r12   rdch_top     ECO        -19.7 ps     see r12    -7.9 ps  0        not run see r12
r13   rdch_top     signoff    +51.5 ps     0          +10.1 ps 0        0       see r13
r14   rdch_group   signoff    +25.6 ps     0          +17.6 ps 0        0       5,478 um2
r15   rdch_top     release    +61.3 ps     0          +9.3 ps  0        0       see r15
r16   rdch_group   release    +25.6 ps     0          +17.6 ps 0        0       5,478 um2
r16   rdch_top     release    +61.3 ps     0          +9.3 ps  0        0       see r16
r17   rdch_group   ECO route  not run      not run    not run  0        183     see r17
r18   rdch_group   signoff    see r18      0          see r18  0        0       see r18
r19   rdch_group   signoff    -1.8 ps      -1.8 ps    +16.5 ps 0        0       see r19
r19   rdch_top     signoff    see r19      0          see r19  0        see r19 see r19
r20   rdch_group   ECO route  +16.0 ps     see r20    +16.8 ps 0        0       see r20
r21   rdch_group   release    +25.6 ps     0          +17.6 ps 0        0       5,478 um2
r21   rdch_top     release    +59.1 ps     0          +6.3 ps  0        0       see r21
===== ============ ========== ============ ========== ======== ======== ======= ==========

The top's area counts its own cells, SRAMs and partition footprints, by the
plan's definition of its utilization. r06 is the first run with SIGNOFF PASS,
for the partition. r07 is the first whole run of the top, and r08 the first
on the signed-off partition, after the top's ECO stage. r09 rebuilt the
partition from a clean checkout and passed after its new ECO stage. r10 is the
top with the velocity input rank at the mean arrival and the clock tree
balanced after it was built, on the r06 partition.

r11 rebuilt both levels from an empty build folder in the order that ``make
signoff`` now takes, with the top built on the partition's routed views; no
signoff run finished in the session.

r12 routes each level's ECO database with the flow's own routing, after the
router stopped on an untouched scan pin when it routed the partition's ECO on
its routed database (r09, r11, r12) and the top's (r12). The partition passed
signoff and its release bars; at the top, routing the whole database again
undid the ECO's repair (a run of slack, electrical and clocks only).

r13 routes the top's ECO on its routed database again, with only the changed
cells' nets rerouted, and delays the early core clock port register on the
routed parasitics. The top passed every signoff check but two: the
partition's LEF differs from the one the top was made with, and LVS finds one
short at a partition's pins, most likely for the same reason. The top was
routed against the views of the partition's base routing, which the
partition's ECO stage has routed again whole since r12.

r14 runs the partition's ECO with a hold margin of 20 ps, for the hold that
flat timing loses inside a partition, and starts the top on the partition's
final views. The partition passed signoff; the top was in detailed routing
when the session ended.

r15 gives each partition clock pin at the top a buffer of its own, rebuilds
the top on the partition's final views, and is release 1.0: both levels pass
signoff with ``--record`` and with ``--release``, and every own check passes.

r17 to r19 are release 1.1's ECO on release 1.0's databases of r16. r19's
partition is equivalent to the ECO netlist and LVS-clean but misses setup by
1.8 ps and keeps one routing violation, and its top misses LVS and routing
after a DEF round trip; release 1.1 is not signed off.

r20 routes the patch in place: only 1,592 nets are routed, every other wire
of release 1.0 is kept, and the router leaves no violation. Its repair round
(sizing and Vt swaps, routed the same way) reads setup +16.0 ps on its own
timing. The top now takes the new
partition master without a DEF round trip. Neither level has a signoff run
on this form yet. r20 also rebuilt release 1.0's databases byte for byte from
an empty build folder. Its slack figures are the flow's, not signoff's.

r16 rebuilds both levels from an empty build folder with one ``make signoff``
on a clean checkout, in 2 h 37 min on a new machine. Both levels pass signoff
and the release bars, every own check passes, and every figure repeats r14 and
r15.

r21 is release 1.0.1: the top is laid out again for two mends of its RTL
(the counts of a group in converter reset run on, and its lock bit reads 0),
on release 1.0's partition, rebuilt from an empty build folder with the same
figures. Both levels pass signoff and the release bars, and every own check
passes. Release 1.1's ECO is left out of the build from here on.
