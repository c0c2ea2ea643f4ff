r15: the top on the partition's final views, with a buffer at each partition clock pin; release 1.0
=====================================================================================================

The build folder held r14: the partition's ECO stage and views (hold margin
20 ps) and the top through global routing on those views. Commit 4c2d02e
changed the top's clock tree, so the top's flow ran again from its clock tree
stage (``make top-flow``); the signoff runs, own checks and release runs then
ran as the parts of ``make signoff`` and ``make release``, one target at a
time, on the same build folder. The partition's stages were up to date.

The clock tree change
---------------------

r13's flat timing put ``u_group0``'s and ``u_group3``'s registers 30 to 35 ps
later than the middle partitions' and read a hierarchy skew of 110.6 ps at SS
(limit 100). On r14's tree those two partitions' ``clk_core`` pins hung on a
wire buffer 150 um away, with 217 ps of slew at the pin at SS on placement
parasitics, against 26 ps behind a buffer at the pin. Commit 4c2d02e puts a
BUFx4 beside every partition clock pin and a BUFx12 every 100 um of feed;
commit 5615ea4 stops the pin's delay buffers short of overshooting the latest
pin. The clock tree stage log reads 25.3, 24.8, 24.9 and 25.3 ps of slew at the
four pins, and the pins within 12.2 ps of the latest at SS.

Stage times (``build/top_flow_r15.log``)
-----------------------------------------

Clock tree 904 s, global route 268 s (no overflow; setup +26.5 ps, hold
+15.0 ps after repair), detailed route 3,865 s (0 violations), final 364 s,
ECO 3,539 s, ECO final report and GDS 453 s: 2 h 37 min. The ECO read setup
+61.1 ps and hold -10.3 ps on the routed extraction, added one delay buffer at
``u_deskew_wr0/write_lane[2]`` (-19.0 to +4.3 ps from the mean), repaired 41
slew violations (15 resized, 6 buffers) and 45 hold endpoints (51 buffers),
and removed the wires of 81 nets. Its incremental detailed route left 446, 89,
86 and 0 violations in 52 minutes, with no DRT-1231 stop.

Signoff
-------

``signoff run signoff/rdch_group.toml --record`` (4 jobs, 43 min, beside the
top's ECO): SIGNOFF PASS, 27 passed, the same figures as r14.

The top's first ``--record`` run was stopped after 18 minutes: its macros
check failed only because the pending row ``rdch_top:macros:lef/rdch_group``
no longer had a failure under it. Both r13 rows (the LEF and the LVS short)
were removed and the run started again (12 jobs, 35 min)::

    PASS  macros       15 of 15 items passed, 555 s
    PASS  lvs          7 of 7 items passed, 979 s
    PASS  drc          3 of 3 items passed, 2086 s
    SIGNOFF PASS rdch_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

``make release`` (``--release``, each level in its own folder)::

    SIGNOFF PASS rdch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rdch_group: 28 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults

Top figures from the release run:

==================================== =============================================
figure                               rdch_top r15
==================================== =============================================
setup at SS, func and shift          +61.3 ps, +3,213 ps; TNS 0
hold at FF, func and shift           +9.3 ps (TT +12.7, SS +16.1)
clk_core port skew SS / TT / FF      33.8 / 31.9 / 30.8 ps (limit 44.4)
fmt_clk, aclk port skew at SS        39.3 ps (limit 80), 6.5 ps (limit 88.9)
clock slew at TT                     37.9 ps (limit 60)
data slew                            0 pins over; worst 292.7 ps at SS (limit 320)
static IR drop VDD / VSS             0.92% / 0.90% (limit 2%)
power on the workload                142.9 mW
LVS, DRC, router violations          0 shorts, 0, 0
mutants                              29 of 30, 18 of 20 (1 proved equivalent)
coverage lines, branches             99.1%, 96.7%
==================================== =============================================

Own checks
----------

All passed (``build/signoff_chain_r15.log``):

- flat timing: func setup +25.6 ps at SS, hold +16.1 ps at SS and +9.3 ps at
  FF; shift hold +9.3 ps at FF.
- clock tree: hierarchy skew 86.4 / 77.4 / 74.8 ps at SS / TT / FF (r13:
  110.6 / 110.9 / 112.9); insertion from the top root 522.4 ps at SS (limit
  595), in a partition 255.3 ps (350); skew in a partition 21.9 ps (80). The
  partition pins still spread after routing: 209.2, 172.6, 167.1 and 200.7 ps
  at TT for ``u_group0`` to ``u_group3``, the outer ones later, while each
  partition's own insertion is 190 ps.
- skew schedule: no offset; SLVT 17.7% and 21.7%; hold buffers 6.23% and
  4.88% of cell area; utilization 60.1% and 54.6%.
- IR sum: VDD 0.59 + 0.92 = 1.51%, VSS 0.61 + 0.90 = 1.51% (limit 3%).
- scan shift: 5 of 5 chains in the partition and 24 of 24 at the top; the
  four-state reset simulation passed.

Hand-off
--------

``make handoff`` built 13 views of each level from these databases, with the
release reports' verdicts in each manifest. ``doc/skew_schedule.rst`` is
generated from r15's flat timing.

Picture: a 40 x 20 um window of the top's ECO result at x 200 to 240 um,
y 66 to 86 um, with ``u_group1``'s south edge across the middle
(``runs/images/r15_rdch_top_final.png``).

.. image:: images/r15_rdch_top_final.png
