r14: the partition's ECO with a hold margin of 20 ps; the top rebuilt on the final views
====================================================================================

``make signoff`` at commit a944bbf on the build folder of r13. The
partition's stages up to its final report were up to date, so the run started
at the partition's ECO stage, whose hold margin is now 20 ps (r13's flat
timing read hold -3.3 ps at FF inside ``u_group0``, against +6.2 ps for the
partition alone). The top then started from synthesis on the partition's new
final views, beside the partition's signoff run. The session ended with the
top in detailed routing; this record covers the partition.

The partition's ECO
-------------------

On the base routing's extraction the ECO read setup +29.4 ps and hold
-1.0 ps. Hold repair to 20 ps found 2,716 endpoints under the margin and
inserted 540 hold buffers; the ECO counted 2,704 new cells in all, each padded
by a site on either side, and ended at setup +29.4 ps and hold +20.0 ps
(237 s). The flow's routing of the ECO database (``eco_route``, 2,329 s) left
9,045, 814, 425, 13, 1, 1 and 0 violations after its passes, with no
overflow after global routing's extra iterations. Fill 41 s, final report and
GDS 141 s, views 129 s: 48 minutes for the ECO stage and views together
(``build/signoff/times``).

Signoff
-------

``signoff run signoff/rdch_group.toml --record --out build/signoff/rdch_group
-j 4`` (32 minutes, beside the top's synthesis, placement and clock tree)::

    PASS  slack        36 of 36 items passed, 572 s
    PASS  drc          3 of 3 items passed, 1841 s
    SIGNOFF PASS rdch_group: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

================================ ====================== ======================
figure                           r12 (margin 10 ps)     r14 (margin 20 ps)
================================ ====================== ======================
setup, func SS                   +25.2 ps               +25.6 ps
setup, shift SS                  +2,718 ps              +2,740 ps
hold, func and shift FF          +6.2 ps                +17.6 ps
hold, func TT                                           +28.2 ps
static IR drop VDD / VSS         0.57% / 0.59%          0.59% / 0.61%
clk_core insertion, skew (SS)    238.5 ps, 21.7 ps      238.8 ps, 21.9 ps
clock slew at TT, port skew      21.7 ps, 15.0 ps       22.4 ps, 15.0 ps
cell area                        5,283 um2              5,478 um2
utilization (signoff)            58.3%                  60.5%
power on the workload            23.48 mW               23.97 mW
router violations, DRC           0, 0                   0, 0
================================ ====================== ======================

``runs/signoff.csv`` holds the run's 16 partition figures.

Own checks on this database: scan shift 5 of 5 chains (4,956 flops) PASS;
SLVT 17.7%, hold buffers 6.23% of cell area (limit under 8%; r12 2.77%),
utilization 60.1% of the core: PASS. Flat timing needs the top built on these
views, which had not finished routing.

The top on the new views
------------------------

From ``build/make_signoff_r14.log``: synthesis, floorplan, placement and
clock tree (947 s) ran from 03:02 UTC; global routing with its repair took
370 s and left no overflow; detailed routing started at 03:48, and the
session's stop ended the run there. The stages that finished are kept in the
build folder and skip themselves in the next run.

Picture: a 12 x 6 um window of the partition's south edge at x 60 to 72 um,
y 0 to 6 um, on the new final GDS (``runs/images/r14_rdch_group_final.png``).

.. image:: images/r14_rdch_group_final.png
