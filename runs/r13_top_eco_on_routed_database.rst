r13: the top's ECO routed on its routed database; the top misses only on the partition's LEF
==========================================================================================

The build folder of r12 was still on the machine. The top's final stage
(on the r12 partition) and the partition's results were up to date, so r13
ran only the top's ECO stage again, at commit 06d95f0, and a whole signoff
run on its result. The run was to keep the ECO's repair through routing, and
to make a fourth attempt at the core clock's port skew.

What r12 left
-------------

Two signoff runs of the top's base routing (the final stage's result, before
its ECO), each with its own output folder:

- ``signoff run signoff/rdch_top.toml --only slack -D variant=base --out
  build/signoff/rdch_top_base_probe`` (6 jobs): setup +46.5 ps at SS func and
  hold -1.2 ps at FF (3 endpoints, ``u_deskew_rd/head_data[27]`` to
  ``spare_data[27]/SI``). These are the figures that the ECO stage reads on
  the flow's own extraction of the same routing (+46.5 ps and -1.2 ps), so
  the ECO's timing view agrees with signoff's.
- ``--only clocks,electrical -D variant=base --out
  build/signoff/rdch_top_base_probe2`` (8 jobs): data slew 388.7 ps at
  ``place4648/Y`` (8 pins over 320 ps at SS), and port skew 65.9 ps at SS
  and 49.2 ps at TT on ``u_deskew_wr0/write_lane[6]``, which the tree clocks
  before the mean (331.2 ps against 397.1 ps at SS).

So r12's whole reroute had not made the port skew miss; the branch that the
clock tree stage gave this register (its third attempt) already clocked it
early on the base routing. What the reroute did change was setup: signoff's
slack at ``u_deskew_lvl/level_raw_value[12]`` was +51.8 ps on the base
routing and -19.7 ps on the rerouted one, with the capture clock 95 ps ahead
of the launch. The clock tree's wires had moved.

Changes (commit 06d95f0)
------------------------

- The top's ECO routes on its routed database again, and only the changed
  cells' nets lose their wires (``RDCH_ECO_REROUTE_PINS=0``: 88 nets, against
  6,947 in r12). The clock tree keeps its wires.
- When the router stops on a pin without an access point (DRT-1231), that
  pin's own net loses its wires too before the next attempt, whatever its
  size.
- ``flow/rdch_top/eco_port_skew.tcl``, run by the ECO before its repair:
  each core clock port register that the routed tree clocks more than 10 ps
  before the mean of all core clock registers gets ``BUFx4`` delay buffers
  at its clock pin, one at a time. Arrivals are taken as signoff takes them:
  at one corner, midway between the early and late arrival, by the SDC's own
  procedures. A first version took the session's early arrival, which is the
  fast corner's, and read every port register 64 to 74 ps earlier than
  signoff does; it was stopped in its first routing pass. The port registers are found by tracing from the
  ports through buffers and inverters only: four on the core clock, as
  signoff counts.

The ECO stage
-------------

``make -o abstract-rdch_group eco-rdch_top`` (12 threads), log in
``build/flow/rdch_top/logs/asap7/rdch_top/base/eco.log``::

    ECO: mean clock arrival of clk_core's registers 397.1 ps at SS
    ECO: port register u_deskew_wr0/write_lane[6]$_SDFFE_PP0P_ 4.3 ps from the mean at SS, was -65.9, 3 delay buffers
    ECO: port register u_deskew_wr3/write_byte[2]$_DFFE_PP_ 2.7 ps from the mean at SS, was -14.8, 1 delay buffers
    worst slack max 51.8
    worst slack min 10.1
    ECO: 76 new or resized cells
    ECO: wires of 88 nets removed on 5665 cells

Slew repair resized 16 cells and added 16 buffers (61 pins were over the
limit less 20%), and hold repair added 40 buffers, as in r11 and r12.

Detailed routing left 574 violations after its first pass and 93 after its
second, and then stopped at the start of its third, at the pin of r12::

    [ERROR DRT-1231] Pin u_deskew_rd/spare_data\[156\]$_DFFE_PP_/SE does not have access point

A copy of the ECO up to its legalization, written aside, shows no cell
added, moved or resized in a 20 x 5.5 um window around that flop, nor in its
row and the two rows on either side across the die, except one hold buffer
160 um away; so the stop does not come from the ECO's cells. With the scan enable net's wires removed, the
second attempt passed that point: 693, 191, 189 and 94 violations after its
first four passes, then 92 to the end of its 64 passes (48 minutes). Of the
92, 76 involve a clock tree net (the ``aclk`` delay chain and the upper nets
of ``clk_core``, ``fmt_clk`` and ``aclk``), 43 of them as spacing to a supply
rail on M1 or M2, and 7 are shorts between data nets near the ECO's new
buffers. Signoff's routing check, which runs the router's checker afresh with
the technology LEF's rules and leaves out false markers at its tiles' edges,
found no violation and no short on this database (below). The stage took
6,634 s, about 55 minutes of it in the first, stopped attempt; the final
report and GDS 371 s.

The top's signoff run
---------------------

``signoff run signoff/rdch_top.toml --record --out build/signoff/rdch_top
-j 12`` (40 minutes)::

    FAIL  macros       14 of 15 items passed, 560 s
            fail lef/rdch_group: 11 differences from the LEF that the layout was made with:
            the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN,
            the obstructions on RVTP, the obstructions on SLVTN and 6 more
    FAIL  lvs          6 of 7 items passed, 1000 s
            fail shorts: 1 shorts: coef_resp_data[16] to net4807
    PASS  drc          3 of 3 items passed, 2409 s
    SIGNOFF FAIL rdch_top (not signed off): 27 passed; failed: macros, lvs;
    not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, the timing, clock, electrical, IR, routing and DRC
checks included:

================================= ====================== ======================
figure                            r10 (r06 partition)    r13 (r12 partition)
================================= ====================== ======================
setup, func SS                    +32.1 ps               +51.5 ps
setup, shift SS                   +3,266 ps              +3,243 ps
hold, func and shift FF           +0.7 ps                +10.1 ps
hold, func TT                                            +15.6 ps
data slew, worst at SS            327.4 ps (3 over)      292.3 ps (none over)
clock slew at TT                  46.9 ps                42.0 ps
clk_core port skew, SS / TT / FF  68.5 ps (over)         18.5 / 12.9 / 9.2 ps
fmt_clk port skew at SS                                  30.4 ps (limit 80)
static IR drop VDD / VSS          0.91% / 0.90%          0.91% / 0.90%
router violations, DRC            0, 0                   0, 0
LVS                               clean                  1 short
power on the workload             141.12 mW              140.95 mW
utilization (signoff)                                    54.8%
mutants, all and control          29 of 30, 18 of 20     29 of 30, 18 of 20
================================= ====================== ======================

``runs/signoff.csv`` holds the run's 16 top figures.

The two misses have one cause. The top was built from synthesis to routing on
the views of the partition's routed base result, so that it could start
while the partition's ECO stage ran; its ECO stage then repaired against the
final views. Since r12 that ECO stage routes the partition again whole, and
the abstract's obstructions are written as drawn, so the final LEF differs
from the one the top was placed and routed against. The short lies between
two nets at ``u_group1``'s pins: ``coef_resp_data[16]`` (its output
``coef_resp_data[0]``) and ``net4807`` (a ``cfg_ko`` input of ``u_group0``
and ``u_group1``, driven from ``place4808`` at (253.9, 74.5) um). That the
top's routing there met the partition's new wiring is the likely cause; it
has not been traced shape by shape.

Own checks (``make own-checks-flow``, beside the signoff run):

- flat timing (both final netlists and SPEFs): func setup +22.9 ps at SS,
  hold +19.9 ps at SS and **-3.3 ps at FF**, inside ``u_group0``
  (``u_equalizer.u_older.g_entry[1].value[41]`` to ``answer_data[8]``); the
  partition alone reads +6.2 ps there. Shift mode: setup +3,243 ps, hold
  +10.1 ps at FF. FAIL.
- clock tree from the flat arrivals: insertion from the top root 515.7 ps at
  SS (limit 595), partition insertion 289.4 ps (limit 350), skew in a
  partition 21.7 ps (limit 80), **hierarchy skew 110.6 ps at SS, 110.9 at
  TT and 112.9 at FF** (limit 100). The partitions' mean arrivals sit from
  -18.5 ps (``u_group2``) to +48.2 ps (``u_group0``) from the mean of all
  registers at FF. FAIL.
- skew schedule: no offsets, 475 top registers at partition pins, PASS.
- SLVT 21.7%, hold buffers 5.02% of cell area, utilization 54.6%: PASS.
- IR sum with the r12 partition: 1.48% on ``VDD`` and 1.49% on ``VSS``
  (limit 3%): PASS.
- scan shift (``make scan-shift-rdch_top``, Icarus on the final netlists,
  40 minutes): 24 of 24 chains, 25,049 scan flops in chains and none outside:
  PASS.

Both misses went to ``signoff/pending`` by the checks themselves, and the two
signoff misses by hand, with their cause.

Hand-off and skew schedule from this database
---------------------------------------------

The top is not signed off, so these come from its best routed database, this
one, with the partition of r12:

- ``make handoff`` (2 jobs) built both levels' 13 views and manifests in 46 s
  (``rdch_group``) and 326 s (``rdch_top``): GDS, LEF, Liberty at SS, TT and
  FF each from a session with one corner, the netlists for timing and for
  LVS, SPEF, both modes' SDC as committed and resolved, and the skew
  schedule. The top's manifest names its signoff verdict, FAIL, and the
  checkout's commit (a944bbf), which differs from the commit that built the
  database (06d95f0) only in records, ``Makefile`` and ``flow/flow.mk``.
- ``make skew-schedule-doc RUN=r13`` wrote ``doc/skew_schedule.rst``: no
  offset is scheduled; the unscheduled ``clk_core`` register farthest from
  the mean is 58.3 ps away at SS; the paths that the specification names for
  offsets have setup slack from +31.4 ps (into the phase accumulator) to
  +170.6 ps at SS and hold slack from +10.1 ps to +45.2 ps at FF, without
  one.

Changes after the run (not yet run)
-----------------------------------

- The top is built on the partition's final views (``flow/flow.mk``), so
  ``make signoff`` builds the partition through its ECO stage and views
  first, then the top beside the partition's signoff run. The stage that
  wrote the views of the partition's routed base result is gone.
- The partition's ECO repairs hold to 20 ps instead of 10 ps: flat timing
  read hold inside ``u_group0`` 9.5 ps worse than the partition alone, and
  the partition's routing by the flow takes up to 4.7 ps of the margin.

A ``make signoff`` on this build folder was started with both changes; the
partition's ECO stage was routing when this record was written.

Picture: a 40 x 20 um window of the top's ECO result at x 240 to 280 um,
y 66 to 86 um, with ``u_group1``'s south edge across the middle and the top's
own rows below (``runs/images/r13_rdch_top_final.png``).

.. image:: images/r13_rdch_top_final.png
