r10: top with the velocity rank at the mean and the clocks balanced
==================================================================

``rdch_top`` rebuilt from synthesis with ``make eco-rdch_top
FLOW_GROUP_VARIANT=base`` on 12 threads, on the abstract and GDS of the r06
partition, which is still in the build cache (the partition of r09 is a
different netlist and was not ready when the top started). Then a whole
``signoff run signoff/rdch_top.toml -D group_variant=base --record`` and the
own checks. The run answers r08's misses and the review finding DR19.

.. image:: images/r10_rdch_top_final.png

RTL. The velocity estimator's input rank takes the partitions' words straight
from their pins, and the multiply by five is formed behind it in the
carry-save stage (DR19). The rank's 184 registers went, and the top's own
logic synthesized to 33,254 cells. A 200,000-cycle random comparison with the
previous module, the signoff bench (21 of 21) and the model self-test passed
before the flow started. The ECO no longer delays any clock, so the skew
schedule is empty.

Outline. The die is the locked 586.87 x 151.2 um (88,734.7 um2), 2 nm
narrower than r08's so that it meets the locked 88,735 um2; the top's cells,
SRAMs and partitions fill 53.8% of the fixed core at the floorplan.

Clock tree. Wires are buffered every 60 um. After the tree is built the flow
now:

- delays the middle partitions' clock pins by two BUFx4 each, which brought
  the four pins within 8.2 ps of the latest (they were 66 ps apart at SS on
  placement parasitics);
- delays the register tree by one BUFx4, so that it follows the partitions
  (mean 444.7 ps at SS, from 418.3 ps);
- moves registers more than 40 um from their leaf to the nearest leaf (3 in
  this run; r08's u_deskew_wr0/data0[6] was 93 um away, which gave its 74.5 ps
  clock slew at TT);
- moves each core port register more than 20 ps from the mean to a nearby
  leaf. Five of six came within 20 to 39 ps; ``u_deskew_wr0/write_lane[7]``,
  the first register of scan chain 20, stayed 104 ps after the mean on
  placement parasitics, since every leaf near it hangs off a 134 um branch.

``aclk`` took 10 root buffers (253.4 ps ahead before, 14.2 ps after at SS).
Hold repair after the tree, with 10 ps more hold asked of the 340 registers
that take a partition output, inserted 3,062 buffers.

Routing. After global routing and repair, setup read +22.5 ps and hold +15.0
ps on global-route parasitics, with no overflow. Detailed routing took 103
minutes on 12 threads on a loaded machine and ended with no violation.

ECO stage. On its own extraction the routed top read setup +20.5 ps and hold
-2.7 ps (with the 10 ps extra hold on the registers behind the partitions),
and 17 pins over the slew limit less 10%. A signoff probe of slack,
electrical and clocks on that database passed clocks and failed hold by 2.7
ps at one endpoint and slew on 10 pins at SS (379 ps worst). The ECO inserted
5 buffers for slew and 35 for hold, padded the 40 new cells by a site on each
side, rerouted the nets of the 2,704 cells within 3 um of them, and routed
without stopping.

Sign-off. The whole run ended SIGNOFF FAIL on three checks, with 26 passed:

::

    FAIL  electrical  slew/func/SS: 3 pins over; worst place4599/Y 0.3274 ns
                      (at most 0.32), place4596/Y 0.3254 ns (at most 0.32)
    FAIL  clocks      port_skew/func/SS/clk_core: 0.068506 ns (at most
                      0.044445), u_deskew_wr0/write_lane[7]$_SDFFE_PP0P_/CLK
                      at 0.4659, mean 0.3974; 1 of 4 port registers over
    FAIL  levels      build/signoff/rdch_group/report.json says PASS, but
                      changed since: rtl/rdch_velocity.v

The three are in ``signoff/pending`` with their causes. The run began with an
empty pending list, so it reads FAIL rather than OPEN; ``signoff run --only
levels,clocks,electrical`` was made again with the rows in place
(``build/signoff/r10_pending``) and read all three OPEN.

================================ ====================== ======================
figure                           r08                    r10
================================ ====================== ======================
setup, func SS                   +9.2 ps                +32.1 ps
hold, func and shift FF          +3.3 ps                +0.7 ps
flat timing, setup SS            +2.3 ps                +27.4 ps
flat timing, hold SS / FF        -6.3 ps / -6.2 ps      +27.0 ps / +4.8 ps
top root insertion (flat, SS)    531.2 ps               497.5 ps
skew through the hierarchy       93.9 ps                90.1 ps
clock slew at TT                 74.5 ps                46.9 ps
port skew, clk_core SS           54.9 ps                68.5 ps (limit 44.4)
data slew at SS                  334.6 ps on 3 pins     327.4 ps on 3 pins
scheduled offsets                168 at +25 ps          none
static IR drop VDD / VSS         0.92% / 0.90%          0.91% / 0.90%
hold buffers, SLVT share         4.96%, 19.4%           4.97%, 21.7%
mutants caught, all and control  29, 17                 29, 18
power on the workload            141.75 mW              141.12 mW
================================ ====================== ======================

DRC is clean in the rule classes that signoff judges; LVS, routing, IR, the
bench, gate simulation, coverage (99.1% of lines, 96.7% of branches) and
mutants passed. The own checks passed: flat timing, the clock tree (partition
skew 31.7 ps, hierarchy 90.1 ps), the skew schedule (no offsets, 475 top
registers at partition pins, largest deviation 48.3 ps at SS), SLVT, hold
buffers, utilization (54.6%), the IR sum (1.50% and 1.53%) and the scan shift
through all 24 chains (42 minutes of Icarus).

The partition pins still differ by 16 ps at SS and 24 ps at FF in flat timing
(placement parasitics had them within 8 ps), and the top registers facing
each partition sit 17 to 30 ps before the mean. The port register
``u_deskew_wr0/write_lane[7]`` got worse, since the move to a nearby leaf
found none nearer the mean. The three data-slew pins were not over the limit
less 10% on the flow's extraction when the ECO ran.
