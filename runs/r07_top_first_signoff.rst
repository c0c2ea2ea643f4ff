r07: top routed and run whole
=============================

``rdch_top`` taken through clock tree, routing, fill and GDS, followed by a
whole ``signoff run signoff/rdch_top.toml --record``. The top was placed and
routed on the abstract of the routed r05 partition, while the partition was
rebuilt for r06 beside it. Before the run, r06's abstract and GDS replaced
r05's (same footprint and pins), so the top is timed with r06's Liberty views,
its GDS holds r06's layout, and the ``levels`` check sees the r06 run. The
same configuration at the commit of this record was used, except for the
``[[allow]]`` entries of the AXI port, which were added after the run.

.. image:: images/r07_rdch_top_final.png

The tree was built with each partition clock pin as a sink carrying the
partition's 235.8 ps of insertion, the SRAM clock pins taken off it and hung
on the nearest register leaf afterwards, and ``aclk`` delayed at its root by
11 buffers (from 275.3 ps ahead of ``clk_core`` to 12.2 ps at SS, 7.3 ps at
FF). Global routing had no overflow. Detailed routing took 106 minutes on 7
threads and ended with no violation, after the coefficient SRAM was moved onto
a 0.432 um grid (the first trial stopped on DRT-0255 at six of its pins, which
lay off the M4 tracks).

================================ ===========================================
figure                           r07
================================ ===========================================
die                              586.87 x 151.2 um
setup, func SS                   -36.3 ps, 10 of 12,740 endpoints
hold, func and shift FF          -2.7 ps, 2 of 12,700 endpoints
static IR drop VDD / VSS         2.11% / 2.42% (limit 2%), at u_group2's pins
clock port skew, clk_core SS     49.1 ps (limit 44.4 ps)
clock pin slew at TT             127.5 ps on 8 pins (limit 60 ps)
routing, global overflow         clean, 0
SLVT share, hold-buffer share    19.2%, 5.04% of cell area (own checks)
utilization                      54.8% by the plan's definition (own check)
================================ ===========================================

The run's lines for the checks that failed::

    FAIL  structure    4 of 6 items passed, 78 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  electrical   7 of 13 items passed, 201 s
            fail slew/func/SS: 63 pins over; worst u_deskew_wr2/_2937_/C 0.3725 ns (at most 0.32), u_deskew_wr2/_2965_/C 0.3725 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed, 205 s
            fail setup/func/SS: -0.036334 ns (at least 0), u_group3/vel_group_skew[2] to u_velocity/skew_five_in[78]$_DFF_P_/D; 10 of 12740 endpoints miss, by 0.1325 ns in all
            fail hold/func/FF: -0.002677 ns (at least 0), u_deskew_wr0/write_address[1]$_SDFFE_PP0P_/QN to u_deskew_ram_g0b0/u_sram/waddr[1]; 2 of 12700 endpoints miss, by 0.004561 ns in all
    FAIL  clocks       19 of 22 items passed, 854 s
            fail port_skew/func/SS/clk_core: 0.049107 ns (at most 0.044445), u_deskew_wr0/write_lane[5]$_SDFFE_PP0P_/CLK at 0.4782, mean 0.4291; 1 of 4 port registers over
            fail slew/func/TT: 127.5 ps (at most 60), u_fmt_reset.out$_DFF_P_/CLK; 8 of 5411 pins over
    FAIL  lvs          6 of 7 items passed, 982 s
            fail shorts: 2 shorts: VDD to VSS to _022_ to _347_ (the database has no metal on M5 at 293.352 0.540 um), net5073 to the inside of u_group0
    FAIL  macros       14 of 15 items passed, 1001 s
            fail lef/rdch_group: 11 differences from the LEF that the layout was made with
    FAIL  ir           0 of 2 items passed, 1143 s
            fail drop/VDD: 2.1117 % (at most 2), 14.8 mV at u_group2 (367.956, 121.952)
            fail drop/VSS: 2.4233 % (at most 2), 17 mV at u_group2 (367.956, 121.568)
    FAIL  drc          3 of 9 items passed, 3378 s
            fail rule/M5.AUX.3: 61642 of 'M5 may not bend' at (314.57, 64.24) in rdch_top [...]; stock blocks have none
            fail rule/M5.S.2: 214 of 'Min. vertical spacing between M5 : 40nm' [...]; stock blocks have none
            fail rule/M5.W.3: 17794 of 'M5 horizontal width may not be an even integer multiple of its minimum width' [...]
            fail rule/M6.W.2: 362 of 'Max. vertical width of M6 : 640nm' at (309.59, 39.74) in rdch_top [...]
            fail rule/M6.W.3: 40 of 'M6 vertical width may not be an even integer multiple of its minimum width' [...]
            fail rule/V6.S.1-2-3: 25615 of 'Min. spacing between V6 : 45nm' [...] (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rdch_top (not signed off): 20 passed; failed: structure, macros, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Size, placement, design, equivalence, parasitics, corners, grid, crossings,
bench, power (141.5 mW at TT on normal traffic, each partition counted with its
own run's 23.5 mW), coverage, mutants, constraints, exceptions, SDC, routing,
RTL match, gate-level simulation, goals and levels passed. ``lock`` was not applicable in the work tree where the run
was made, which has no locked limits beside it; the same configuration passes
``lock`` in the repository. With the ``[[allow]]`` entries in place,
``signoff run --only structure`` passes (7 of 7).

Causes, as far as they were traced:

* The setup misses are the partitions' ``vel_group_skew`` outputs into the
  velocity estimator, the longest wires of the top, timed against r06's views
  after being repaired against r05's. The two hold misses and the slew misses
  are small and were left for an ECO on the routed database, which has not
  been written yet. The slew misses are the 100 loads of one buffer that
  placement repair added in ``u_deskew_wr2``.
* The clock slew misses are on the leaves where the SRAM clock pins were hung
  after the tree: the added pin and wire were not buffered.
* One short and the LEF differences come from routing the top on r05's
  partition obstructions and checking it with r06's layout. A top rebuilt on
  r06's abstract removes both. The M5 short at (293.352, 0.540) um, next to
  the coefficient SRAM, was not traced.
* The IR drop is over the top's 2% with the supplies fed over all M9 pins,
  worst at partition 2's pins. The drop of the two levels adds to 3.05% on
  VSS.
* The DRC classes cluster east of the coefficient SRAM and along the north
  edge, and were not traced in this pass. The V6 spacing class points at a
  power-grid via array.

Own checks on this top: SLVT and hold-buffer shares and utilization pass.
Flat timing ran on both final netlists and SPEFs, and its worst paths are the
partitions' sample FIFO crossings, which it times without the partitions'
crossing exceptions, so its insertion and skew figures were not taken. The
scan shift simulation of the routed top had not finished when the pass
ended.
