Integration notes
=================

``rdch_top`` is the block that you place in the drive controller. It contains
its four ``rdch_group`` partitions, the eight deskew SRAMs and the coefficient
SRAM. You instantiate it alone and connect the ports listed in the interface
document. The die is 586.87 by 151.2 um in ASAP7, with signals routed to M7 and
power on M8 and M9.

Release 1.0.1 passed signoff and its release bars at both levels in run
r21. Its partition is release 1.0's, whose figures r21 repeats, and its top
was laid out again for two mends of the top's RTL. Each table names the run
whose figures it gives. The remaining figures are in the run records and the
README's table of targets.
Every figure that involves the deskew SRAMs rests on their abstract views and
is an estimate.

Hand-off views
--------------

``make handoff`` copies or writes the views of each level into
``build/handoff/rdch_top/`` and ``build/handoff/rdch_group/``. No flow stage
runs there. The views are taken from the level's final database, which for the
top is the database of its ECO stage.

======================= ==================== ==================================================
view                    file                 use
======================= ==================== ==================================================
layout                  6_final.gds          the top's GDS holds the partitions' layout
abstract                LEVEL.lef            pins, supply pins and obstructions as drawn
timing, per corner      LEVEL_ss.lib,        one Liberty library per corner (SS, TT, FF)
                        LEVEL_tt.lib,
                        LEVEL_ff.lib
netlist for timing      6_final.v            partitions and SRAMs as instances of their views
netlist for LVS         6_final_lvs.v        with supply connections and physical cells
parasitics              6_final.spef         one file for every corner
constraints             LEVEL_func.sdc,      functional mode and scan shift
                        LEVEL_shift.sdc
skew schedule           skew_schedule.csv    each scheduled clock offset with its target and reason
manifest                MANIFEST.txt         commit, source results, signoff verdict and a SHA-256
                                             of every file
======================= ==================== ==================================================

Read the Liberty of a hardened level one corner at a time, with only that
corner's cell libraries in the session. The views were written that way,
because with several corners loaded in one session every view takes the slow
clock-to-output. The same SPEF serves SS, TT and FF, because the kit's
extraction rules hold one RC corner.

The Liberty views were written from the routed database with propagated clocks
and no source latency. The insertion of the block's own tree from each clock
pin is therefore inside the views' arcs, and you must not add it again as
latency. A tree builder that reads a macro's insertion from its timing view,
as the top's own tree does for the partitions, balances your tree to the
block's registers rather than to its clock pin. The constraints in the views'
sessions have no ``set_driving_cell``, which would otherwise be counted into
every arc. Because the committed SDC files call Tcl helpers of the project's
signoff tool, the hand-off also holds ``LEVEL_func.resolved.sdc`` and
``LEVEL_shift.resolved.sdc``, which give the same constraints as read at TT on
the routed tree, with every port delay as a number and, where the level has
registers on the port's clock, a ``-reference_pin`` at the register nearest
their mean arrival.

Use the ``rdch_top`` set to place and time the block. The ``rdch_group`` set is
there for flat analysis, since the top's netlist and SPEF hold each partition
as an instance of its view. Its LEF and Liberty are the abstract that the top
was built and signed off with.

The deskew SRAM ``sram_128x64_2clk`` has only the project's own LEF, Liberty
and model. It has no GDS, and the top's GDS holds no layout for its eight
instances. The coefficient SRAM is the kit's ``fakeram_256x64``, whose timing
view is typical only and is derated by 10% each way in both SDC files. Until
real macros replace them, the block's area, timing and power around the SRAMs
are estimates.

Clocks
------

=========== ================ ============ ================================== ===============
clock       pin              frequency    relation                           reset
=========== ================ ============ ================================== ===============
clk_core    south, centre    1.125 GHz    chip PLL                           core_rst_n
aclk        south            562.5 MHz    from clk_core's source at half     aresetn
                                          rate, rising edges aligned
adc_clkN    north, above     135 MHz      converter group N, asynchronous    adc_rst_nN
            partition N      at most
fmt_clk     south            625 MHz      detector block, asynchronous       fmt_rst_n
=========== ================ ============ ================================== ===============

``clk_core`` and ``aclk`` are timed as one synchronous pair. Both SDC files
define them at their pins on one time base, with nothing between their edges
beyond the common uncertainty (27 ps setup, 8 ps hold). You must therefore
deliver the two clocks to the pins with their rising edges aligned, and balance
their chip trees to each other. Inside the block, ``aclk`` is delayed at its
root by a chain of buffers (12 in r21) until its registers' mean arrival is
close to that of the top's ``clk_core`` registers, because the tree builder
balances each clock alone.

The converter clocks and ``fmt_clk`` are asynchronous to each other and to
``clk_core``, and every crossing between them is inside the block. The top adds
no buffer on ``adc_clkN``: the pin drives the partition's own clock pin, and the
partition's tree starts there. ``fmt_clk`` clocks the deskew read side and the
``det_`` port registers.

The table gives the mean arrival of each clock at its registers, measured from
the clock pin named, midway between the early and the late arrival. For
``aclk``, ``fmt_clk`` and the partition's clocks it is the mean over their port
registers, as ``signoff`` reports it.

=========== ==================================== ========= ========= ========= =====
clock       registers, from                      SS        TT        FF        run
=========== ==================================== ========= ========= ========= =====
clk_core    top's own, from the top pin          424.5 ps  314.7 ps  251.8 ps  r21
aclk        top's own, from the top pin          431.8 ps  319.5 ps  253.5 ps  r21
fmt_clk     top's own, from the top pin          250.5 ps  192.9 ps  160.2 ps  r21
clk_core    partition's, from the partition pin  238.8 ps  177.5 ps  142.4 ps  r21
adc_clk     partition's, from the partition pin  119.4 ps  88.9 ps   71.7 ps   r21
=========== ==================================== ========= ========= ========= =====

From the top's ``clk_core`` pin, the latest arrival at any register, those in
the partitions included, is 523.4 ps at SS, and the skew through the hierarchy
is 87.8 ps (r21, against limits of 595 ps and 100 ps).

Modes and scan
--------------

The block has two modes. In functional mode ``scan_en`` and ``test_mode`` are
low. In scan shift both are high, every clock port is driven at 5.0 ns
(200 MHz) with ``aclk`` still aligned to ``clk_core``, and the tester holds
the resets inactive. The block ties neither pin, and your test controller must
hold both low in functional operation. ``test_mode`` forces every clock gate
open, and ``scan_en`` selects the scan input of every scan flop. A capture
cycle with ``test_mode`` high and ``scan_en`` low is timed by neither SDC.

Each chain stays in one clock domain and needs no lockup latch. The top brings
out chain ``k`` of partition ``g`` as its chain ``5g+k``.

=========================== ============ ===================================== =====
chains                      clock        flops per chain                       run
=========================== ============ ===================================== =====
5g, 5g+1, 5g+2, 5g+3        clk_core     1,080, 1,081, 1,081, 1,081            r21
5g+4                        adc_clkg     633                                   r21
20, 21                      clk_core     2,046, 2,047                          r21
22                          aclk         531                                   r21
23                          fmt_clk      601                                   r21
=========================== ============ ===================================== =====

The 24 chains hold 25,049 flops, and the scan shift simulation of the routed
r21 top passed all of them. Chains are stitched by location after placement,
and their lengths change from run to run. Each link runs from a flop's ``QN``
to the next flop's ``SI``, and a bit leaves ``scan_out`` inverted once for each
flop it passed. The reset synchronizers stay out of scan: four flops in each
of ``u_core_reset``, ``u_axi_reset`` and ``u_fmt_reset`` at the top, and four in
``u_adc_reset`` of each partition. No chain ends on a synchronizer's first
stage.

Ports
-----

Port budgets come from ``constraints/rdch_top_func.sdc`` and
``constraints/rdch_top_shift.sdc``. Each is the share of the cycle that your
side takes, counted from the clock edge as it reaches the block's registers
(the mean arrival of that clock at them), not from the clock pin. Every
minimum delay is 0.

======================== ============== ============ ============= ============
ports                    clock          input delay  output delay  shift mode
======================== ============== ============ ============= ============
adc_dataN                adc_clkN       3.0 ns                     1.0 ns
s_axi_*                  aclk           0.89 ns      0.89 ns       1.0 ns
det_ready                fmt_clk        0.72 ns                    1.0 ns
det_valid, det_data      fmt_clk                     0.72 ns       1.0 ns
scan_in[k], scan_out[k]  of chain k     0.2 ns       0.2 ns        1.0 ns
======================== ============== ============ ============= ============

The resets are asynchronous inputs and have no hold check. Each must reach its
synchronizer within one cycle of its receiving clock: 888.9 ps for
``core_rst_n``, 1,777.8 ps for ``aresetn``, 1,600 ps for ``fmt_rst_n`` and
7,407 ps for ``adc_rst_nN``, and 5.0 ns in shift mode.

Both modes assume that a ``BUFx4_ASAP7_75t_L`` drives each input, clock pins
included, and that each output drives 10 fF. No port meets logic without a
buffer between (r21).

Pins are 0.024 by 0.240 um on M5, on the M5 track grid, along the north and
south edges.

====== =========================================== ================================================
edge   pins                                        place
====== =========================================== ================================================
north  adc_dataN[31:0]                             above partition N, from 10% of its width to
                                                   1 um west of its centre
north  adc_clkN, adc_rst_nN                        at partition N's centre
north  adc_dataN[63:32]                            from 1 um east of partition N's centre to 90% of
                                                   its width
south  det_valid, det_ready, fmt_clk, fmt_rst_n,   from 45 um to 1 um west of the die's centre
       aclk, aresetn, s_axi_aw*, s_axi_w*,
       s_axi_b*
south  clk_core, core_rst_n                        at the die's centre
south  s_axi_ar*, s_axi_r*, scan_en, test_mode,    from 1 um to 45 um east of the die's centre
       scan_in, scan_out
south  det_data[64N+63:64N]                        below column N, outside the central 92 um
====== =========================================== ================================================

The partitions' pitch is 149.04 um, and the first starts 1.296 um from the
west edge of the die.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are its
M9 straps. They run the height of the core, 1.6 um wide in ``VDD`` and
``VSS`` pairs every 16.56 um, which divides the partitions' pitch into nine.
The LEF abstract gives their exact places. Join your grid to all of them,
either by continuing your M9 straps into them at the same places or from the
pad layer above. The block has no other supply pin. Route nothing over it,
because it uses all layers up to M9.

Under the M9 straps, the top's own grid has M8 straps 1.1 um wide every
5.4 um, M7 straps every 21.6 um over its own area, stock M5 and M6 straps, and
M1 and M2 rails. Each partition is joined through M7 straps every 10.8 um that
cross its M6 supply pins, and a ``VDD`` and ``VSS`` pair of M7 and of M9 straps
lies across each partition's centre. The SRAMs' M4 rails are joined to the M5
straps that cross them.

The table gives the power on the workload's normal traffic at TT and the current
at 0.7 V. The activity comes from the workload run without cell delays, so
glitch power is left out.

=============================== ========== ========= =============================
part                            power      current   run
=============================== ========== ========= =============================
one partition                   23.97 mW   34.2 mA   r21
four partitions                 95.88 mW   137.0 mA  r21
top's own cells                 16.21 mW   23.2 mA   r21
nine SRAMs (estimate)           30.72 mW   43.9 mA   r21
whole block                     142.81 mW  204.0 mA  r21
=============================== ========== ========= =============================

The SRAMs count with 3 mW each, as the specification sets for the drop
analysis, plus the little that their Liberty views give.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add: 1% to the partition and 2% to the top. Each level's analysis
holds its own supply pins at the ideal supply (the partition's M6 pins, the
top's M9 straps) and feeds each partition's current into its pins at their
centre.

=========== ====== ======== ======== ========================= =====
level       share  VDD      VSS      worst at                  run
=========== ====== ======== ======== ========================= =====
partition   1%     0.59%    0.61%    the south-east corner     r21
top         2%     0.92%    0.90%    the coefficient SRAM      r21
=========== ====== ======== ======== ========================= =====

Added up, the two levels drop 1.51% on ``VDD`` and 1.51% on ``VSS`` (r21,
by the own check that adds them). Your own drop to the M9 straps comes on top
of that.

Start-up and resets
-------------------

Each reset can be asserted and released in any order, and the block keeps both
sides of every crossing consistent. A simple start-up is:

1. Hold every reset low while the clocks start.
2. Release ``core_rst_n``, ``aresetn`` and ``fmt_rst_n``.
3. Release ``adc_rst_n0`` to ``adc_rst_n3``, and wait until bit 1 of every
   byte of GROUP_STATUS reads 0.
4. Write the coefficient sets into the coefficient window and start a
   load-only turnaround (TURN = 0x3). Wait until TURN reads not busy. The
   direction is forward after reset, so this load brings in the reverse set
   and leaves the direction at reverse (TURN reads 0x2).
5. Write the track offsets, CONTROL, and then TRACK_ENABLE.

Rows appear on the ``det_`` port once every enabled track has written them.
Read REBASE to find which symbol of each track a row holds: row ``n`` carries
symbol ``n + B - offset`` of each track.

A reset alone does the following. The interface document, section Resets,
gives the full rules.

============ =============================================================================
reset        effect
============ =============================================================================
core_rst_n   Clears the loops, coefficients in the partitions, counts, levels, B and the
             dropped-row count. The SRAMs and the AXI registers keep their contents.
             An access to the coefficient store already accepted ends with SLVERR.
aresetn      Returns the AXI registers to their reset values. This disables all tracks and
             the deskew level holds. A turnaround already running completes.
adc_rst_nN   Stops partition N, which keeps its loop state. The top leaves the group out of
             the velocity average, treats its tracks as disabled and sets its
             alignment-lost flag. Its tracks join again after the reset, within 16 rows
             of their place.
fmt_rst_n    Clears the read side and holds ``det_valid`` low. The core side restarts the
             row numbering, and every lane keeps its alignment.
============ =============================================================================

No port accepts a transfer while the logic behind it is in reset or in its
reset exchange.

Turnarounds and status
----------------------

At each wrap turnaround, write TURN = 0x1. The block saves the coefficients of
the current direction and loads those of the other direction for all 32
tracks. This took about 1.2 us in the testbench's turnaround run (r10).
Accesses to the coefficient window wait until it ends. TURN[7:4] shows the
partitions that were skipped because their converter was in reset.

GROUP_STATUS reports lock, converter reset and alignment loss for each group.
After a converter reset of any length, that group's tracks join again by
themselves, and its lanes are written again from the join rows that
TRACK_JOIN reports. While the converter is in reset, the group's symbol counts
run on with those of the first running group, so its samples come back within
16 rows of their place. Check the group's alignment
in the deskewed rows, re-offset its tracks where needed, and then write 1 to
the alignment-lost bit.

ROWS_DROPPED counts the rows lost to overflow, after a detector stall or when
the rows that the enabled tracks write at any one time (their offsets plus the
differences of their symbol counts) spread by more than 253. Keep that spread
within 253 rows. A restart does not change it, so a larger spread overflows
again after every restart and almost no row reaches the detector. After an
overflow the rows are renumbered, so the detector sees consecutive rows with a
gap in time, never a repeated or partly written row.

Known limitations
-----------------

The timing loop acquires from reset without a preamble. In release 1.0, 42
of the 64 start phases of the reference model's acquisition survey are locked
after 2,000 frames (``model/lock_survey.py``), and the others settle in a
Mueller-Muller false lock near half a symbol or with a wrong skew, which only
a core reset of all four groups clears. The release 1.1 patch of the
partition, which is written and tested but not laid out, steps a group that has
not yet locked by half a symbol after 10 lock windows without lock, about
3 us at 135 MHz (the plan's false-lock step). On the survey's seeds all 64
starts then lock, and on the four held-out seeds 63 of 64. The step has costs
that you should know of:

* A true lock that takes longer than 10 windows can be interrupted and come
  later (one held-out start, locked at frame 683 in release 1.0, is not
  locked at frame 2,000).
* A group that locks after a step can have tracks that slipped whole symbols
  against each other (7 of the 22 recovered starts on the survey's seeds).
  The lock flag does not show it, so check the deskewed rows before you trust
  a group's track offsets.
* Once a group has locked, it never steps again until a core reset or until
  you open and close its loop (CONTROL bit 0), so a group that loses lock in
  traffic behaves as in release 1.0.

The velocity feedback (CONTROL bit 3) averages the groups' words in whatever
core cycle they arrive, and the groups run on independent converter clocks.
With the feedback on, the result therefore depends on the arrival timing across
groups and not only on the samples. The testbench's bit-exact cases run with it
off. Its velocity run turns the feedback on, checks the head velocity against
the group words, and from then on no longer compares the lanes with the
reference model.

Open items
----------

None of the specification's targets is open at either level: both levels pass
``signoff`` with ``--release`` (r21), and flat timing (hold +6.3 ps at FF),
the hierarchy skew (87.8 ps at SS, limit 100) and the other own checks pass. What remains is listed under
Known limitations, and:

* The partitions' clock pins spread after routing. At SS, ``u_group0`` to
  ``u_group3`` are clocked at 268.0, 228.2, 227.8 and 250.6 ps from the top
  pin (r21), so the outer partitions' registers run 23 to 40 ps late, and
  this is most of the 87.8 ps hierarchy skew. Part of the spread is left by the clock
  balance after the tree is built, because it adds whole BUFx4 delays of
  about 40 ps and stops within half of one (9 to 13 ps on placement
  parasitics, 10.9 and 12.2 ps in r21). The rest comes from the outer
  partitions' feeds, two M4 runs of about 75 um each. As measured on r16's
  layout, extracted, they carry 0.22 to 0.24 fF/um against the
  0.17 fF/um that the balance step estimates, and the slew at the pin buffer
  is 71 ps instead of 38 ps, which adds about 25 ps. Balancing on global-route
  parasitics with a finer delay cell would remove most of it.
* ``signoff`` runs the DRC deck on a sample of 10 um windows (36 of 98 in the
  partition, 189 of 944 at the top), so these figures do not cover the whole
  die. The SRAMs have no layout and are checked as black boxes by their LEF
  pins in DRC and LVS.
