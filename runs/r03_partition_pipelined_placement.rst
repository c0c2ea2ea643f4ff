r03: partition, pipelined datapath at 8 taps
============================================

``rdch_group`` after the changes that r01 called for: the equalizer spread
over five stages (timing loop 17 cycles), the LMS gradient and Horner steps
split, ports driven from registers, and ``EQ_TAPS`` = 8. The flow is that of
r01, with the scan enable given five core cycles in the flow's own SDC, since
it settles over a 5.0 ns shift cycle; signoff holds it by case analysis in each
mode. Slack is from OpenSTA on ``3_place.odb`` at the slow corner with
placement parasitics and ideal clocks, before clock tree and timing repair.

.. image:: images/r03_rdch_group_place.png

================================ ============== ==============
figure                           r01            r03
================================ ============== ==============
``EQ_TAPS``                      12             8
timing loop                      16 cycles      17 cycles
synthesized cells                47,731         35,839
synthesized area                 6,243 um2      4,725 um2
die                              158.8 x 79.4   137.2 x 68.6 um
placed cells (taps aside)        46,598         34,817
utilization at floorplan, placed 52%, 60%       52%, 55%
SLVT share of cells              16.1%          18.6%
setup WNS / TNS (SS)             -138.8 / -21.5 +26.5 ps / 0
hold worst (SS)                  22 failing     +4.3 ps
================================ ============== ==============

Worst setup endpoints::

    u_equalizer.group_s5[17]   slack 26.49 ps
    u_equalizer.group_s5[42]   slack 33.89 ps
    u_equalizer.group_s5[18]   slack 35.39 ps

The worst path is now the first equalizer partial sum. The sample ports keep
4.0 ns of slack against their 3.3 ns budget.

The floorplan check passes every item on this database: 66 pins north and 206
south, 0 M6 shapes in the south third, 51.9% at the floorplan, and five scan
chains (four of 1,080 or 1,081 flops on ``clk_core``, one of 633 on
``adc_clk``).

At 8 taps the partition is still 1.4 times the plan's 26,000 cells. 8 is the
lowest value the specification accepts, so the count stands as measured and
the floorplan is sized from it.

Not run: clock tree, routing, extraction and the sign-off timing of both
modes, so these figures use the flow's SDC and ideal clocks.
