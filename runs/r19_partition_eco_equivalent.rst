r19: the partition's ECO is equivalent and LVS-clean, and misses setup by 1.8 ps
=================================================================================

r18's flow with the patch made again on biased patterns, on the release 1.0
databases of r16 in the build folder. The stages ran one after another from
``make eco-abstract-rdch_group``, then ``signoff run
signoff/rdch_group_acquisition.toml --record`` (8 jobs) and the top's ECO
stage.

Stages
------

============================= ======== =============================================
stage                         time     result
============================= ======== =============================================
patch (``eco_patch.py``)      about    57 registers with a new next state, 7 new flops,
                              30 s     456 logic cells copied, 162 swept; every register
                                       of the patched database checked on 65,536
                                       patterns
placement and repair          75 s     463 new cells legalized; 1,751 routing blockages
                                       under the top's wires
flow routing and fill         1,668 s  1 M5 spacing violation left at the last iteration
                                       (1,300 s in r18, with the machine shared)
repair round (Vt swaps)       74 s     14 cells swapped; setup -62.9 ps before, -1.8 ps
                                       after, on the flow's extraction
final report, GDS, views      193 s
============================= ======== =============================================

Signoff of the partition
------------------------

Equivalence passes now (5 of 5), with LVS (7 of 7), frozen (6 of 6: pins,
pin order, outline, placement with the 162 swept gates listed, and the
clock tree with the seven new flops listed), crossings, clocks, corners,
parasitics and electrical. Setup misses on one endpoint::

    FAIL  slack        35 of 36 items passed, 73 s
            fail setup/func/SS: -0.001761 ns (at least 0), enable_q[3]$_DFF_P_/QN to u_loop_filter/theta[22]$_SDFF_PP0_/D; 1 of 9930 endpoints miss, by 0.001761 ns in all

The run ended ``SIGNOFF FAIL rdch_group_acquisition (not signed off): 26
passed; failed: routing, slack``. The routing miss is one M5 spacing
violation of ``adc_data[8]`` at 27.655, 68.432 um, against a blockage made
from the top's wire of the same net beside its pin, which the blockage
script keeps only when the wire overlaps the pin itself.

============================== ==================== ======================
figure                         release 1.0 (r16)    release 1.1 (r19)
============================== ==================== ======================
setup at SS, func              +25.6 ps             -1.8 ps
hold at FF                     +17.6 ps             +16.5 ps
IR drop                        0.59% / 0.61%        0.61%
power                          23.97 mW             24.07 mW
bench_acquisition_locked       (no such run)        8 of 8
mutants, control mutants       29, 20 of 30, 20     100%, 95%
frozen: cells added, removed,  \-                   463, 162, 12, 0
resized, moved
frozen: nets rerouted          \-                   15,693 (all: the flow
                                                    routes the partition
                                                    again)
============================== ==================== ======================

Bench, coverage, mutants, gate-level simulation, RTL comparison, DRC on
the sampled windows, IR and the goals (``bench_acquisition_locked`` at least
8, ``bench_track_msps`` 135.01) passed.

Cause
-----

The flow's routing of the whole partition moves the clock tree's wires and
the velocity enable's 43-pin net, so paths that release 1.0 met by +25.6 ps
(``theta[22]`` from ``enable_q[3]``) now miss before repair, and the repair
round's Vt swaps alone leave 1.8 ps. The same reroute changes the partition's
timing views, so the top must be timed on them again.

Scan shift on the ECO partition passed (5 of 5 chains, 4,963 scan flops), and
the top's scan shift on release 1.0's top netlist with this partition
passed too (24 of 24 chains, 25,077 scan flops, 28 more than release 1.0's:
seven in each partition). The four-state reset simulation of the patched RTL passed.

The top
-------

``make eco-acquisition-rdch_top`` read release 1.0's top from its DEF
against the new partition LEF, since the database keeps the master it was
routed with and that master's obstructions cannot be edited (odb holds it
frozen). The ECO stage's own timing read hold -25.8 ps at
``u_deskew_ram_g2b1/u_sram/wen`` on the flow's constraints. ``signoff run
signoff/rdch_top_acquisition.toml`` (10 jobs) then passed slack (42 of 42),
frozen (9 of 9), equivalence, macros (the LEF matches now), clocks, bench,
coverage, gate-level simulation, power and IR, and failed:

- LVS: 6 wires, vias or pins of the database missing from the GDS, on M2 in
  the top's own logic (for example at 348.276, 27.495 um).
- Routing: 5 of 27 rule items passed, with 351 corner spacing violations on
  M2, others on M4 to M6 in the top's own logic, and 243 M4 spacing
  violations between top wires and ``u_group0`` along its upper edge.

Release 1.0's top passed both checks (r16). The violations in the top's own
logic point at the DEF round trip; those at the partition's edge are top
wires within spacing of the partition's new wires just inside its outline,
which the blockages, cut at the outline, do not cover.

What is next
------------

- Route only the patch's nets on the released partition, with the clock
  nets keeping their wires and the new flops' clock pins joined to their
  leaf nets, so that the released timing and edge wiring stand outside the
  patch. r17 shows the two faults such a route must get past (DRT-1231 on an
  untouched scan enable pin, and clock wires against the rails).
- Failing that, extend the blockages a spacing beyond the outline, drop a
  blockage made from a top wire of the net of the pin beside it, and give the
  top the new LEF without a DEF round trip (a renamed master, say).
