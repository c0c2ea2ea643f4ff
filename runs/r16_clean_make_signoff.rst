r16: one make signoff from an empty build folder
================================================

A new machine (15 cores, 48 GB) with an empty ``build/`` (a link to a new
folder under ``/var/cache``). ``make signoff`` ran on a clean clone of commit
9a8ac0d, which differs from the release commit 829f595 only in records and
documents, with an empty ``HOME`` and ``TMPDIR=/tmp``. Nothing was run by hand
between its parts. ``make release`` and ``make handoff`` followed on the same
build folder.

Wall time
---------

``build/signoff/times``::

    15:05:22 start partition flow
    15:31:01 end partition flow
    15:53:37 end partition ECO and views
    15:53:37 start top flow and ECO            start signoff rdch_group
    16:09:28                                   end signoff rdch_group
    17:10:41 end top flow and ECO
    17:10:41 start signoff rdch_top, scan shift and four-state simulations, own checks
    17:22:16 end own checks on the flow's results
    17:30:10 end signoff rdch_top
    17:42:29 end scan shift and four-state simulations
    17:42:30 end IR sum
    make signoff: every level passed

2 h 37 min in all, against the five hours allowed. The thread counts were the
Makefile's (8 for the partition's flow, 12 for the top's, 4 and 12 jobs for
the two signoff runs). The critical path is the partition's flow (26 min), its
ECO stage and views (23 min), the top's flow and ECO stage (77 min) and the
top's scan shift simulation (32 min), which outlasts the top's signoff run
(20 min).

================================= ========== ==========
stage                             partition  top
================================= ========== ==========
synthesis                         91 s       64 s
floorplan and grid                48 s       53 s
global placement                  103 s      309 s
placement repair and legalizing   43 s       45 s
clock tree and repair             58 s       450 s
global route and repair           137 s      150 s
detailed route                    942 s      1,680 s
final report and GDS              108 s      257 s
ECO stage, routing included       1,190 s    1,384 s
ECO final report and GDS          84 s       212 s
views for the top                 77 s
================================= ========== ==========

Each figure is the elapsed time in the stage logs, and for the top's ECO
stage the time between its log files. The same stages took 1.6 to 3.3 times
as long on the machine of r11 to r15.

Repeatability
-------------

Every figure repeats r14 (partition) and r15 (top). ``signoff --record``
wrote ``runs/signoff.csv`` unchanged at both levels. The flow's logs read the
same at each step:

- partition base routing: setup +29.4 ps and hold -1.0 ps on the flow's
  extraction; its ECO inserted 540 hold buffers, hold +20.0 ps.
- top clock balance: ``u_group1`` and ``u_group2`` each got 2 delay buffers,
  12 buffers delay the ``aclk`` root; the first detailed route left 12,425
  violations and ended with 0.
- top ECO: setup +61.1 ps and hold -10.3 ps read, one delay buffer at
  ``u_deskew_wr0/write_lane[2]`` (-19.0 to +4.3 ps from the mean), 6 slew
  buffers, 51 hold buffers, wires of 81 nets removed; the incremental
  detailed route left 446, 89, 86 and 0 violations, with no DRT-1231 stop.

Signoff
-------

::

    SIGNOFF PASS rdch_group: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS rdch_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

``make release``::

    SIGNOFF PASS rdch_group: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS rdch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================= ==================== =========================
figure                            rdch_group           rdch_top
================================= ==================== =========================
setup at SS, func and shift       +25.6 ps, +2,739 ps  +61.3 ps, +3,213 ps
setup TNS at SS                   0                    0
hold at FF, func and shift        +17.6 ps, +17.6 ps   +9.3 ps, +9.3 ps
clk_core port skew at SS          15.0 ps              33.8 ps (limit 44.4)
clock slew at TT                  22.4 ps              37.9 ps (limit 60)
data slew, worst at SS            264.3 ps             292.7 ps (limit 320)
static IR drop VDD / VSS          0.59% / 0.61%        0.92% / 0.90%
power on the workload at TT       23.97 mW             142.89 mW
DRC markers judged                0                    0
routing violations, LVS shorts    0, 0                 0, 0
die                               9,406.4 um2          88,735 um2
================================= ==================== =========================

The kit has no antenna rules, so ``antenna`` is not applicable. ``drc`` ran
the deck on 36 of the partition's 98 windows of 10 um and on 189 of the top's
944. The markers that it found (26,768 in the partition, 115,971 at the top)
all lie in the 16 and 20 rules that stock blocks break too, and are not
judged. The SRAMs have no layout and are black boxes in DRC and LVS. Other
draws of windows, each a run of ``signoff run --only drc --seed N`` in a
folder of its own, passed too: seeds 2 and 3 in the partition (26,150 and
26,112 stock markers), seeds 2, 3 and 4 at the top (109,113, 106,680 and
109,058). The draws overlap, so together they still leave part of each die
unchecked.

Own checks
----------

All passed:

- flat timing: func setup +25.6 ps at SS, hold +16.1 ps at SS and +9.3 ps at
  FF; shift setup +3,213 ps, hold +9.3 ps at FF.
- clock tree: insertion in a partition 255.3 ps (limit 350), from the top
  root 522.4 ps (595), skew in a partition 21.9 ps (80) and through the
  hierarchy 86.4 / 77.4 / 74.8 ps at SS / TT / FF (100).
- skew schedule: no offset; 475 top registers at partition pins; largest
  unlisted deviation 50.9 ps at SS.
- SLVT 17.7% and 21.7% of cells (limit 32%), hold buffers 6.23% and 4.88%
  of cell area (8%), utilization 60.1% and 54.6%.
- IR sum: VDD 0.59 + 0.92 = 1.51%, VSS 0.61 + 0.90 = 1.51% (3%).
- scan shift through 5 of 5 chains in the partition and 24 of 24 at the top;
  the four-state reset simulation passed.

The partition clock pins
------------------------

The clock tree check reads the partitions' pins at 267.1, 230.7, 225.6 and
257.8 ps at SS, the outer ones 30 to 40 ps later. One OpenROAD session on the
top's final database read the arrival at each stage of the four feeds, first
on placement parasitics (as the clock balance reads them), then on the flow's
SPEF:

============= ============= ========= =========================================
pin           placement     SPEF      feed
============= ============= ========= =========================================
u_group0      252.6 ps      266.5 ps  75.6 um and 75.6 um on M4, two BUFx12
u_group1      241.4 ps      230.2 ps  2 delay buffers beside the pin
u_group2      239.8 ps      225.1 ps  2 delay buffers beside the pin
u_group3      250.7 ps      257.3 ps  74.1 um and 74.6 um on M4, two BUFx12
============= ============= ========= =========================================

The balance stops within half a BUFx4 delay of the latest pin, which leaves 9
to 13 ps. The extraction then puts 0.22 to 0.24 fF/um on the M4 feeds, against
the 0.17 fF/um of the clock wire estimate; the slew at the outer pin buffers
rises from 38 to 71 ps and the outer feeds take 25 ps longer, while the
middle pins' buffers time the same. The spread stays inside the hierarchy
limit and is listed as open with this cause in the integration notes; the
release was not changed for it.

Hand-off
--------

``make handoff HANDOFF_JOBS=4`` built 13 views of each level from this build
folder (21 s and 102 s), each manifest naming commit 9a8ac0d and the release
run's verdict. ``doc/skew_schedule.rst`` was written again from r16's flat
timing and differs from r15's only in the run's name.

=============================== =============== ===============
view                            rdch_group      rdch_top
=============================== =============== ===============
GDS                             46.5 MB         117.3 MB
LEF abstract                    1.8 MB          10.3 MB
Liberty SS, TT, FF (each)       0.21 MB         0.56 MB
netlist for timing, for LVS     5.1 MB, 9.4 MB  6.3 MB, 17.2 MB
SPEF (one RC corner)            48.4 MB         58.3 MB
SDC func, shift as committed    4.1 kB, 3.0 kB  5.1 kB, 4.5 kB
SDC func, shift resolved at TT  128 kB, 118 kB  264 kB, 265 kB
skew schedule                   255 B           255 B
=============================== =============== ===============

Picture: a 12 x 6 um window of the top's ECO result at x 181 to 193 um,
y 45 to 51 um, at the south-west corner of the deskew SRAM
``u_deskew_ram_g1b0``, with cell outlines, active, gate and M1
(``runs/images/r16_rdch_top_final.png``), and the same scale in the partition
at x 60 to 72 um, y 30 to 36 um (``runs/images/r16_rdch_group_final.png``).

.. image:: images/r16_rdch_top_final.png

.. image:: images/r16_rdch_group_final.png
