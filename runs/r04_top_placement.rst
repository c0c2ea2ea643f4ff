r04: top on the 8-tap partition
===============================

``rdch_top`` with the final RTL of this pass, the partition read as the
abstract of the placed 8-tap partition of r03 (one Liberty view per corner,
each written in its own session), the eight deskew SRAMs and the coefficient
SRAM, taken through floorplan, power grid, scan stitching and placement.
Slack is from the flow's report after detailed placement, with ideal clocks.

.. image:: images/r04_rdch_top_place.png

================================ ============== ==============
figure                           r02            r04
================================ ============== ==============
partition abstract from          r01 (12 taps)  r03 (8 taps)
synthesized cells                34,337         34,486
die                              673.3 x 167.1  586.9 x 151.2 um
channels                         11.88 um       11.88 um
utilization at floorplan, placed 54%, 54%       54%, 55%
setup WNS / TNS (SS)             0 / 0          0 / 0
setup worst slack                not recorded   +21.95 ps
hold endpoints failing (FF)      not recorded   598
================================ ============== ==============

The die shrank with the partition, from 673 to 587 um wide, and the core is
set by the row of four partitions and three channels. The worst hold path
starts at ``scan_en``, which the flow's own SDC leaves free with a multicycle
so that shift paths get repaired. Hold is repaired after the clock tree, so
these counts come before any hold repair.

Every figure here rests on the project's abstract SRAM views and on an
abstract of an unrouted partition with ideal clocks, so it is an estimate.
The ``adc_rst_nN`` pins of the partitions show as unconstrained endpoints in
``check_setup`` at the top, as in r02.
