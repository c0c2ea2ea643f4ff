r05: partition routed and signed off whole
==========================================

``rdch_group`` from the 8-tap RTL through clock tree, routing, fill and GDS,
followed by a whole ``signoff run signoff/rdch_group.toml`` on the routed
database. The tree was built on an M5 wire model with a BUFx12/x8/x4 list, and
the SDC was read again after the tree so that the port budgets count from the
registers' mean arrival. Hold was repaired to a 15 ps margin.

.. image:: images/r05_rdch_group_final.png

================================ ==================================
figure                           r05
================================ ==================================
setup slack, func SS / FF        +28.5 ps / +219.3 ps
hold slack, func SS / FF         +9.7 ps / +12.7 ps
setup / hold slack, shift SS     +2,727.7 ps / +9.7 ps
clk_core mean arrival SS / FF    235.7 ps / 140.8 ps
clock skew, port skew            30.1 ps, 22.0 ps
clock pin slew                   19.2 ps
router violations, DRC           0, 0 (12,492 stock markers)
power (workload, TT)             23.19 mW
static IR drop VDD / VSS         4.10% / 3.98% (limit 1.0%)
cells placed, cell area          37,404, 5,288 um2 (58.4%)
lines / branches covered         99.3% / 93.7%
mutants, all / control           22 of 30 / 15 of 20
================================ ==================================

The signoff verdict was FAIL on six checks::

    FAIL  structure    5 of 6 items passed, 45 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": vel_head_freq[0], vel_head_skew[0]
    FAIL  electrical   12 of 13 items passed, 113 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[4], scan_out[1], scan_out[2], scan_out[3]
    FAIL  crossings    1 of 2 items passed, 201 s
            fail unlisted/func: 558 crossings with no [[crossing]] entry
    FAIL  ir           0 of 2 items passed, 978 s
    FAIL  mutants      1 of 2 items passed, 1174 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s

Timing, clocks, routing, DRC, LVS, equivalence, gate-level simulation and
coverage passed. The causes and fixes of the rest:

* The drop is in the south third, which has no M6 by the floorplan and is fed
  only along the M5 straps (0.12 um every 5.4 um). The rails there dropped up
  to 28.7 mV, against 2 mV under the M6 straps of the north two thirds. The M5
  straps are now 0.48 um every 2.7 um.
* Scan ports that had no flow buffer when the chains were stitched are now
  buffered by the stitching script.
* The two unread bits are dropped by the phase and skew steps, which take the
  head velocity shifted right by one, and are listed with that reason. The
  crossings of the sample FIFO are listed by scheme.
* The mutant draw of the partition's own configuration differs from the top's,
  and eight of its mutants survive the bench. They need better tests.
* runs/signoff.csv had no row yet.
