r02: top, first placement
=========================

``rdch_top`` with its own RTL of the same day, the partition read as the
abstract of the placed 12-tap partition of r01, and the eight deskew SRAMs and
the coefficient SRAM as macros, taken through floorplan, power grid and
placement.

================================ ==========================
figure                           value
================================ ==========================
synthesized cells                34,337, including 9 SRAMs and 4 partitions
die                              673.3 x 167.1 um
partition channels               11.88 um
design area after placement      60,629 um2, 54%
setup WNS / TNS (SS)             0 / 0 (the top's own paths)
================================ ==========================

.. image:: images/r02_rdch_top_place.png

The four partitions sit in a row along the north edge, each column's two
deskew SRAMs directly south of its partition with their write pins facing
north, and the coefficient SRAM in the centre beside the AXI pins. The die is
wider than the plan's 508 um because the partition was 157 um wide at 12 taps.

The slack rests on an abstract of an unrouted partition with ideal clocks,
and on the project's own SRAM views, so it is an estimate. The four
``adc_rst_nN`` ports reach the partition's timing view as a setup check
against ``adc_clk`` and show as unconstrained endpoints at the top in
``check_setup``. That is left for the clock-tree pass, since the top is not
placed in CI.
