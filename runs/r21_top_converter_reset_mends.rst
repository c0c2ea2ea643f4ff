r21: the top laid out again for the converter reset mends (release 1.0.1)
=========================================================================

Two faults of the top's RTL, found in simulation of release 1.0, are mended
in ``rdch_deskew_wr`` and ``rdch_top``, and the top is laid out again from
its RTL on release 1.0's partition:

- A group whose converter stayed in reset longer than the 256-row buffer
  lasts never joined again. Its tracks' counts had stopped with its
  partition, so its rows lay hundreds of rows below the write level, which
  it then held while the other groups filled the buffer. Each overflow
  restart kept the lag. The counts of a stopped group now advance, all eight
  together, with every sample of track 0 of the lowest-numbered running
  partition.
- GROUP_STATUS read 0x07 for a locked group held in converter reset, since
  the partition keeps its lock flag while stopped. The lock is now
  registered as ``sts_lock & ~sts_adc_reset``.

The machine was new and the build folder empty. The partition's stages were
built by ``make group-final`` on the working tree that became commit
2079595 (its sources are release 1.0's), and the top's by ``make top-flow``
on that commit's sources. The top's signoff run, both release runs and
the own checks ran at commit 23c160e, which differs from 2079595 in the
bench's plusargs, the mutant proofs' list, the build's targets and the
documents. The partition's signoff run ran beside the top's flow on the
sources of 2079595, with the bench's earlier plusargs (``+groups=01``).

Bench
-----

The ``adc_reset`` runs check the group's GROUP_STATUS byte during the reset
(0x06), a 3.7 us reset of converter 2, the rejoin of all eight tracks, one
equal advance of the group's counts, its place within 16 rows, and rows with
nothing dropped and no restart. On release 1.0's RTL both runs fail::

    ERROR GROUP_STATUS 00070101 150 ns into the reset of converter 2: byte 2 reads 07, expected 06 for a group locked before the reset
    ERROR track 16 has not joined again 3075 ns after a 3700.0 ns reset of converter 2: TRACK_JOIN_16 00000000 (00010000 before the reset), LEVEL 865, ROWS_DROPPED 260
    ERROR group 2 has no place after a 3700.0 ns reset of converter 2: 0 of 8 tracks joined again, the place without the stop is 888 to 891
    ERROR ROWS_DROPPED went from 0 to 520 over the reset of converter 2
    ERROR group 1 came back with R 482 to 483 after a 400.0 ns reset of converter 1, the place without the stop is 517 to 520

On the mended RTL all 12 runs pass. The group's next row R against its place
without the stop, with the plusargs ``+groups=01`` and ``+groups=32``:

========= ====== ============ ===== ========== ============
reset     group  level back   R     place      R - place
========= ====== ============ ===== ========== ============
2.5 ns    0      124 to 130   120   112 to 118 +2 to +8
400 ns    1      504 to 507   525   520 to 523 +2 to +5
7.4 ns    3      116 to 119   140   137 to 140 0 to +3
3.7 us    2      862 to 865   892   888 to 891 +1 to +4
========= ====== ============ ===== ========== ============

The mutant draw on the new RTL left mutant 4 (``u_deskew_wr3.adc_reset``
stuck at 0 in the running count) alive, since group 3 had only a 7.4 ns
reset. The first ``adc_reset`` run now resets converters 0 and 3
(``+groups=03``), and its 400 ns reset of group 3 catches it: the group comes
back at R 488 against a place of 525 to 527. The other survivors (14, 91 and
95) are the ones that the mutant proofs answer, renumbered from 13, 91 and
95. Group 1 then gets no converter reset in the bench. CI's function part
then read 99.0% of lines, 96.5% of branches, 29 of 30
mutants and 18 of 20 in control logic.

A probe with ``+groups=12`` fails the join-row check for group 1 after a
7.4 ns reset: track 11 (offset 37) joins at row 155, one row above the
advance that fits the other seven (row 133 for track 8, offset 16). Release
1.0's RTL gives the same pattern two rows lower (153 against 131), so the
mend does not cause it. Its cause is not analysed, and no bench run
covers that case.

Wall time
---------

``build/signoff/times`` (``make group-final`` covers the partition's flow as
well as its ECO stage and views, since it was started before the top's RTL
was final)::

    23:01:21 start partition flow, ECO and views
    23:51:33 end partition flow, ECO and views
    23:51:37 start signoff rdch_group             start top flow and ECO
    00:10:35 end signoff rdch_group
    01:15:16 end top flow and ECO
    01:15:23 start signoff rdch_top, scan shift and four-state simulations, own checks
    01:29:03 end own checks on the flow's results
    01:37:25 end signoff rdch_top
    01:48:08 end scan shift and four-state simulations
    01:48:09 end IR sum

The threads were the Makefile's (8 for the partition's flow, 12 for the
top's, 4 and 12 jobs for the signoff runs). The machine also ran the bench,
coverage and mutant runs of this change and a local CI run beside the flow.

================================= ========== ==========
stage                             partition  top
================================= ========== ==========
synthesis                         97 s       73 s
floorplan and grid                53 s       62 s
global placement                  107 s      284 s
placement repair and legalizing   44 s       52 s
clock tree and repair             62 s       481 s
global route and repair           153 s      206 s
detailed route                    955 s      2,035 s
final report and GDS              99 s       250 s
ECO stage, routing included       1,249 s    1,341 s
ECO final report and GDS          105 s      217 s
views for the top                 87 s
================================= ========== ==========

Layout
------

The top's synthesis gives 33,220 cells (release 1.0: 33,254). The running
count replaces the shared incrementer of each partition's counts by one per
track, and adds no flop. Global routing ended with no overflow, and the
first detailed route went from 8,081 violations to 0. The top's ECO stage
delayed two early core clock port registers (``u_deskew_wr0/write_byte[1]``
by one buffer, from -22.0 to +1.0 ps of the mean, and
``u_deskew_wr3/write_byte[3]`` by two, from -35.2 to +12.8 ps), inserted 6
slew buffers and 17 hold buffers, resized 11 cells, removed the wires of 47
nets and routed them again with 413, 101, 88, 2, 2 and 0 violations. The
clock balance gave ``u_group1`` and ``u_group2`` two delay buffers each, and
12 buffers delay the ``aclk`` root, as in r16.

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

``make handoff HANDOFF_JOBS=4`` then built 13 views of each level from this
build folder in 2 min, each manifest naming commit 23c160e (marked dirty, because
this record and the documents were not yet committed) and its level's
release verdict.

The partition's 16 recorded figures came out equal to r16's, so
``runs/signoff.csv`` did not change for it. The top's changed:

================================= ==================== ====================
figure                            rdch_top r16         rdch_top r21
================================= ==================== ====================
setup at SS, func and shift       +61.3 ps, +3,213 ps  +59.1 ps, +3,331 ps
hold at FF, func and shift        +9.3 ps, +9.3 ps     +6.3 ps, +6.3 ps
clk_core port skew at SS          33.8 ps              24.8 ps (limit 44.4)
clock slew at TT                  37.9 ps              45.7 ps (limit 60)
data slew, worst at SS            292.7 ps             315.3 ps (limit 320)
static IR drop VDD / VSS          0.92% / 0.90%        0.92% / 0.90%
power on the workload at TT       142.89 mW            142.81 mW
cell area                         4,865.1 um2          4,938.0 um2
wire length                       335,832 um           340,112 um
synthesized cells                 33,254               33,220
routing violations, LVS, DRC      0, clean, 0          0, clean, 0
================================= ==================== ====================

The worst setup path runs from ``u_deskew_lvl/level_raw_value[8]`` to
``u_deskew_wr2/write_address[1]``, and the worst hold from
``u_deskew_wr3/write_byte[4]`` to the scan input of ``write_byte[3]``. The
DRC deck ran on 189 of the top's 944 windows and 36 of the partition's 98;
the markers it found lie in the rules that stock blocks break too. The data
slew margin is 4.7 ps at ``place4843/Y``.

Own checks
----------

- flat timing: func setup +25.6 ps at SS, hold +16.6 ps at SS and +6.3 ps at
  FF; shift setup +3,330.9 ps, hold +6.3 ps at FF.
- clock tree: insertion in a partition 255.4 ps (limit 350), from the top
  root 523.4 ps (595), skew in a partition 21.9 ps (80) and through the
  hierarchy 87.8 / 79.6 / 77.6 ps at SS / TT / FF (100). The partitions'
  pins are clocked at 268.0, 228.2, 227.8 and 250.6 ps at SS.
- skew schedule: no offset; 475 top registers at partition pins; largest
  unlisted deviation 50.5 ps at SS.
- SLVT 17.7% and 19.7% of cells (limit 32%), hold buffers 6.23% and 4.87%
  of cell area (8%), utilization 60.1% and 54.7%.
- IR sum: VDD 0.59 + 0.92 = 1.51%, VSS 0.61 + 0.90 = 1.51% (3%).
- scan shift through 5 of 5 chains in the partition and 24 of 24 at the top
  (25,049 flops, chain lengths as in r16); the four-state reset simulation
  passed (30 control outputs).

Picture
-------

The whole top die (``make die-picture RUN=r21``). The partition's layout is
r16's, whose picture stands in the record of r16.

.. image:: images/r21_rdch_top_die.png
