Integration notes
=================

``rdch_top`` is the block that you place in the drive controller. It contains
its four ``rdch_group`` partitions, so you instantiate it alone and connect the
ports listed in the interface document.

Clocks
------

Drive ``clk_core`` from the chip PLL at 1.125 GHz and ``aclk`` from the clock
unit at half that rate, with rising edges aligned. The two are timed as one
synchronous pair, so their trees must be balanced to each other at the chip
level as they are inside the block. ``adc_clk0`` to ``adc_clk3`` come from the
four converter groups and ``fmt_clk`` from the detector block. These five are
asynchronous to each other and to ``clk_core``, and every crossing between
them is inside the block.

In scan shift mode every clock port runs at 200 MHz. Hold ``scan_en`` and
``test_mode`` low in functional mode.

Start-up
--------

Each reset can be asserted and released in any order. A simple start-up is:

1. Hold every reset low while the clocks start.
2. Release ``core_rst_n``, ``aresetn`` and ``fmt_rst_n``.
3. Write the coefficient sets into the coefficient window and start a
   load-only turnaround (TURN = 0x3). Wait until TURN reads not busy.
4. Write the track offsets, CONTROL, and then TRACK_ENABLE.
5. Release ``adc_rst_n0`` to ``adc_rst_n3``.

Rows appear on the ``det_`` port once every enabled track has written them.
Read REBASE to find which symbol of each track a row holds: row ``n`` carries
symbol ``n + B - offset`` of each track.

Turnarounds
-----------

At each wrap turnaround, write TURN = 0x1. The block saves the coefficients of
the current direction and loads those of the other direction, for all 32
tracks, in about 3 us. Accesses to the coefficient window wait until it ends.
TURN[7:4] shows the partitions that were skipped because their converter was
in reset.

Status
------

GROUP_STATUS reports lock, converter reset and alignment loss for each group.
After a converter reset, that group's lanes are written again from the join
rows that TRACK_JOIN reports, but its samples no longer line up with those of
the other groups until you re-offset its tracks. Write 1 to the
alignment-lost bit once you have done so.

A group whose converter stays in reset for more than about 2 us falls more
than 256 rows behind the others. Its enabled tracks then hold the level and
every later row overflows, so disable that group's tracks in TRACK_ENABLE
while its converter is in reset and re-offset them before you enable them
again.

The timing loop acquires from reset without a preamble. With the reference
model's stimulus, 42 of 64 start phases reach lock within 2,000 frames
(``model/lock_survey.py``), and
the others settle in a false lock near half a symbol, so watch the lock bits
and restart a group that does not lock.

ROWS_DROPPED counts rows lost to detector stalls. After a stall the rows are
renumbered, so the detector sees consecutive rows with a gap in time, never a
repeated or partly written row.

Physical views
--------------

The hand-off contains the GDS, LEF and Liberty of ``rdch_top``, its netlist and
SPEF, and the SDC of both modes, built by ``make handoff``. The deskew SRAMs
have only the project's abstract views, so the SRAM area and timing inside the
block are estimates until real macros replace them.
