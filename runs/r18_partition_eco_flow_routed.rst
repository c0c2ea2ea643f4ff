r18: the partition's ECO routed by the flow passes timing and LVS, and misses equivalence on 18 registers
=======================================================================================================

The partition's release 1.1 ECO with the reviewed step (armed only until the
first lock), routed by the flow's own global and detailed routing from an
unrouted database, clear of the top's wires over the partition. It ran on the
release 1.0 databases of r16 in the build folder, stage by stage, with a
whole signoff run of ``signoff/rdch_group_acquisition.toml`` on its result.

Patch and routing
-----------------

``scripts/eco_patch.py`` found 57 registers with a new next state and 7 new
flops (``unlocked_count``, ``acquired``, ``hop_s13``, ``hop_s14``), copied
439 logic cells, swept 192 and stitched the new flops into the chains
(``make scan-shift-acquisition-rdch_group``: 5 of 5 chains pass, 4,963 scan
flops). ``scripts/eco_top_blockages.py`` turned the top's wires over the
partition into 1,750 routing blockages on M1 to M6, leaving out 1,111 shapes
at the partition's signal pins. The flow's detailed routing took 1,300 s and
ended with 0 violations.

Timing repair
-------------

Extracted in the ECO's own session, the routed patch missed setup by
62.9 ps at SS on 28 endpoints, from ``enable_q[3]`` (the velocity enable)
through its 43-pin buffer net to ``u_loop_filter/theta[19]``::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -62.940 | -1639.7 | -734.9 | 28 | u_loop_filter/theta\[19\]$_SDFF_PP0_/D

Three attempts at a repair round failed before one held:

- ``repair_timing`` with its default moves stopped with RSZ-0074 on that
  buffer net (``found route to 1 pins, expected 43``), also after a new
  ``global_route``, and also with buffering skipped.
- Sizing, pin swaps and Vt swaps reached +10.2 ps, but detailed routing of
  the changed cells' nets on the routed database ended with 833,431
  violations and broken nets.
- Vt swaps alone reached +3.0 ps on 11 cells, but ``swapMaster`` with the
  global router's callback removed the wires of 29 nets on those cells, which
  signoff's LVS found open.

The repair round now lists the Vt swaps in its session and applies them to
the routed database in a session of its own (``scripts/eco_swap_masters.py``),
which fails if any net loses its wires.

Signoff
-------

``signoff run signoff/rdch_group_acquisition.toml --record`` (5 jobs):
frozen (6 of 6), LVS (7 of 7), slack (36 of 36), corners, parasitics and
electrical passed. Equivalence did not::

    FAIL  equiv        4 of 5 items passed, 235 s
            fail registers: 18 of 4967 registers' next states differ from the synthesised netlist: u_loop_filter.skew_rate[0], ...

The 18 are ``skew_rate[15:0]`` and ``unlocked_count[3:2]``. The patch had
compared nets by their values on 4,096 uniform random patterns, and reused
routed nets that agree there but differ where a wide compare or a saturation
test is true, which uniform patterns almost never make. With a quarter of the
patterns at 7/8 ones and a quarter at 1/8 ones (65,536 in all), the same
comparison finds exactly these 18 registers different in r18's database, so
it fails on this bad input as it must. The patch also checks every register
of the patched database against the new netlist before it writes it. r19
makes the patch again.
