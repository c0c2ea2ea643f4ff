r12: the ECO databases routed by the flow; the partition signed off again
=========================================================================

``make signoff`` on the build folder of r11, whose stages up to each level's
final report were up to date (the stage runner skips a stage whose inputs'
hash is unchanged; r11 built them from an empty folder). The run was to get
the partition's ECO database routed, to give the top's ECO stage a narrower
reroute set, and to measure the top's third attempts at port skew and data
slew in a signoff run.

The partition's ECO routing
---------------------------

The ECO's hold repair (10 ps margin, on the routed partition's extracted
parasitics) inserted the same 36 buffers as in r09 and r11, taking hold from
-1.0 ps to +10.6 ps. Every new buffer lies at the south edge (y below
13.5 um), on input port and scan paths of the configuration and request
registers there.

Detailed routing on the routed database stopped twice more, in its second
pass, on the pin that stopped it in r09 and r11::

    [INFO DRT-0199]   Number of violations = 605.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_equalizer.group_s5\[23\]$_DFF_P_/SI does not have access point

The pin belongs to a scan flop at (80.35, 36.99) um, 22 um from the nearest
new cell; its net was not among those rerouted. The first attempt rerouted
the nets of the changed cells and every net of fewer than 9 pins on the cells
within 3 um of them (2,778 nets; r11's set of 3,031 had held the scan enable
and reset trees). The second also kept the wires of nets whose pins span more
than 10 um, after a probe of the reroute set showed nets from the south edge's
registers up to the equalizer's rows 27 um away (2,589 nets). Both stopped at
the same pin in the same pass, so the cause is not the reroute set, and it was
not found in the router.

Fix: the partition's ECO database is routed by the flow's own routing, which
routed the same cells clean in r09 and r11. ``flow/eco.tcl`` removes every
wire after the ECO's legalization and writes the variant ``eco``'s clock tree
database; the new stage ``eco_route`` runs the flow's global route (no repair
there), detailed route, fill and final steps on it (commit 47fab65). The top
keeps the routing on its routed database, with the narrower reroute set.

Result: global route without overflow (0 in the final congestion report) and
with no antenna violation; detailed route in five passes, with 9,063, 912,
500, 7 and 0 violations (2,361 s; the base route of r11 went 8,741, 866, 559,
11, 0); 2,767 s for the whole stage. Hold on the flow's extraction was
+5.9 ps at ``vel_group_skew[9]/SI`` (from ``scan_in[1]``): the new routing
took 4.7 ps of the ECO's 10 ps margin.

Partition signoff
-----------------

``signoff run signoff/rdch_group.toml --record`` (4 jobs, 36 minutes, beside
the top's final and ECO stages)::

    PASS  slack        36 of 36 items passed, 393 s
    PASS  drc          3 of 3 items passed, 2075 s
    SIGNOFF PASS rdch_group: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

================================ ====================== ======================
figure                           r09                    r12
================================ ====================== ======================
setup, func SS                   +26.9 ps               +25.2 ps
hold, func and shift FF          +10.9 ps               +6.2 ps
static IR drop                   0.57% / 0.59%          0.59% (worst rail)
clk_core skew (SS)               22.6 ps                21.7 ps
clock slew at TT, port skew      21.7 ps, 15.1 ps       21.7 ps, 15.0 ps
utilization (signoff)            58.3%                  58.3%
power on the workload            23.48 mW               23.48 mW
router violations, DRC           0, 0                   0, 0
================================ ====================== ======================

The release bars on the same database (``make release-rdch_group``, 3 jobs,
50 minutes beside the top's ECO stage), which also compare every figure with
the record that the run above wrote to ``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdch_group: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

Own checks on the partition's final database: the scan shift simulation
passed all 5 chains (1,080, 1,081, 1,081, 1,081 and 633 flops, 4,956 in all),
the four-state reset simulation of the RTL passed its 30 control outputs,
SLVT share 19.0% (limit 32%),
hold buffers 2.77% of cell area (2,010 ``BUFx2``, limit 8%), utilization 58.0%
of the core. ``make handoff-rdch_group`` with no top report to name built its
13 views and manifest in 53 s (the commit there reads ``-dirty``, since this
record was not yet committed).

Picture: a 12 x 6 um window of the partition's south edge, where the ECO's
buffers stand (``runs/images/r12_rdch_group_final.png``).

.. image:: images/r12_rdch_group_final.png

The top's ECO stage
-------------------

The top's final stage ran again on the partition's new GDS, and its ECO stage
on the partition's new views (``make eco-rdch_top``, 12 threads, beside the
partition's signoff run). On the flow's extraction it read setup +46.5 ps,
hold -1.2 ps and 61 pins over the slew limit less 20%, and it reached setup
+51.8 ps and hold +10.1 ps with 16 resized cells, 16 buffers for slew and 40
for hold, the figures of r11.

With the narrower reroute set (changed cells' nets, and the short nets of
fewer than 9 pins on the cells within 3 um), 6,947 nets were routed again,
against 18,642 in r11. Detailed routing left 2,888 violations after its
first pass (about 20 minutes) and then stopped in its second, as at the
partition::

    [ERROR DRT-1231] Pin u_deskew_rd/spare_data\[156\]$_DFFE_PP_/SE does not have access point

So the top's ECO database was routed by the flow's own routing too (commit
96b96aa), in stages of their own (``eco_route``, ``eco_fill``) so that a stop
after the detailed route keeps it. Global route had no overflow; detailed
route left 12,727 violations after its first pass (the base route's left
12,497) and ended with 0, in about 80 minutes; fill took 60 s and the final
report and GDS 430 s.

A signoff run of three groups on it (``signoff run signoff/rdch_top.toml
--only slack,electrical,clocks --out build/signoff/rdch_top_probe_r12``,
10 jobs, 11 minutes) failed all three::

    fail setup/func/SS: -0.0197 ns (at least 0), u_axi_bridge.offset_event_value[17]$_SDFF_PP0_/QN
         to u_deskew_lvl/level_raw_value[12]$_SDFFE_PP0P_/D; 13 of 12392 endpoints miss
    fail hold/func/FF: -0.007936 ns (at least 0), u_deskew_lvl/u_tree/leaves[243]$_DFF_P_/QN
         to u_deskew_lvl/u_tree/leaves[242]$_DFF_P_/SI; 13 of 12352 endpoints miss
    fail hold/func/TT: -0.001206 ns, scan_in[22] to u_axi_regs/track_offset_value[125]$_SDFFE_PP0P_/SI
    fail slew/func/SS: 5 pins over; worst place4723/Y 0.3589 ns (at most 0.32)
    fail port_skew/func/SS/clk_core: 0.06839 ns (at most 0.044445),
         u_deskew_wr0/write_lane[6]$_SDFFE_PP0P_/CLK at 0.3329, mean 0.4012
    fail port_skew/func/TT/clk_core: 0.051311 ns (at most 0.044445)

Clock slew and the other 20 clock items passed. The own flat timing check on
the r12 pair, run beside it, read setup -19.7 ps and hold +4.2 ps at SS and
hold -1.2 ps at TT in functional mode before this record was written.

Diagnosis:

- Routing the whole top again undid the ECO's repair. The ECO repaired setup,
  hold and slew on the parasitics of the base routing (to +51.8 ps and
  +10.1 ps), and a new routing moves every net's parasitics: the worst setup
  slack fell to -19.7 ps and the worst hold to -7.9 ps. A repair on a routed
  database only holds if its routing keeps the other wires, and routing that
  way stops with DRT-1231 in this version of the router. Rerouting the whole
  database is therefore no fix for the top, where margins are small; at the
  partition, where setup has 25 ps and the ECO's hold margin is 10 ps, it
  held.
- Port skew, third attempt: the branch that the clock tree stage gave
  ``u_deskew_wr0/write_lane[6]`` (86.2 ps late at placement) now clocks it
  68.4 ps before the mean at SS. The branch overshot; the estimate at
  placement (47.8 ps late) was far from the routed figure. Three attempts
  have now missed this target (r08 moved the register to a nearby leaf, r10
  balanced the tree after it was built, r11 gave it a branch of its own).

Next: route the top's ECO on its routed database again, with only the changed
cells' nets rerouted, so that the router's passes end before the second one,
where it stopped; and put the port skew miss in ``signoff/pending`` with its
best figure (54.9 ps, r08) and cause once a whole signoff run of the top has
measured it.

Picture: a 40 x 20 um window of the top's ECO result, with the south edge of
a partition at the top and the top's own rows below
(``runs/images/r12_rdch_top_final.png``).

.. image:: images/r12_rdch_top_final.png

Wall time
---------

From ``build/signoff/times`` and the stage logs, on 15 cores:

=============================================== ===========
part                                            wall time
=============================================== ===========
partition ECO repair and legalization           118 s
partition ECO routing by the flow (eco_route)   2,767 s
partition final report, GDS and views           346 s
partition signoff run (4 jobs)                  36 min
partition release run (3 jobs)                  50 min
top final stage on the new partition GDS        about 8 min
top ECO to its stop in detailed routing         about 75 min
top ECO repair, legalization and wire removal   301 s
top ECO routing by the flow (eco_route)         about 90 min
top fill and final report                       490 s
=============================================== ===========

``make signoff`` was stopped once the partition's signoff run had started,
since its top's ECO stage would have waited for that run; its parts were then
run by hand with the same targets (commit d82288e puts the two side by side
in ``make signoff``).
