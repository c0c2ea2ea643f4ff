jacaranda-rdch plan
===================

jacaranda-rdch is the read channel front end of a 32-track tape drive. It takes
8-bit converter samples at 1.25 times the baud rate, recovers timing on each
track with an interpolated loop, equalizes toward a PR4 target, and writes the
equalized samples into a deskew buffer that the sequence detector reads as
aligned 256-bit rows. The design is implemented in ASAP7 at 1.125 GHz with
OpenROAD-flow-scripts, as four hardened 8-track partitions and a top.

This document is the specification of the design. The ports, registers and
reset behaviour that you need to verify the design are in the interface
document. Every figure marked as an estimate rests on the abstract view of the
deskew SRAM.

Levels
------

============= ============ ======================== =========================
level         module       instances                planned cells
============= ============ ======================== =========================
partition     rdch_group   u_group0 to u_group3     26,000 each
top           rdch_top     one                      33,254 of its own
============= ============ ======================== =========================

The top's figure is its measured size (see Sizes and margins), which replaces
the 14,000 cells first planned. ``rdch_group`` is hardened once and placed four
times. Partition ``g`` serves tracks ``8g`` to ``8g+7``. Every path between the
levels is flop to flop, because the partition registers each of its ports on
both sides.

Clocks and resets
-----------------

=========== ================================= ========== =========== ==============
clock       source                            period     level       reset
=========== ================================= ========== =========== ==============
clk_core    chip PLL, one root per partition   0.8889 ns  both        core_rst_n
            and one for the top
aclk        chip clock unit, 2:1 with          1.7778 ns  top         aresetn
            clk_core, rising edges aligned
adc_clkN    converter group N, asynchronous    7.407 ns   partition   adc_rst_nN
fmt_clk     detector block, asynchronous       1.6 ns     top         fmt_rst_n
=========== ================================= ========== =========== ==============

In scan shift mode every clock port is driven at 5.0 ns (200 MHz). Setup
uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

Each reset is asserted asynchronously and released through ``rdch_reset_sync``
in its own domain: two flops with an asynchronous clear, followed by two flops
without one. Every functional flop takes its synchronous reset from the last of
these, so that a reset assertion reaches the logic on a clock edge and no
functional flop sees a metastable reset. The core reset is synchronized once at
the top and sent to the four partitions as a registered reset, so all four
leave reset in the same cycle.

``aclk`` and ``clk_core`` are one synchronous pair and are timed together. The
``aclk`` side flips a toggle register on every ``aclk`` edge, and core logic
finds the ``aclk`` edges from it, so core logic never needs the phase of
``aclk``.

Clock-domain crossings are exactly these:

* the sample FIFO in each partition (``adc_clk`` to ``clk_core``), with Gray
  pointers;
* the deskew SRAMs (written on ``clk_core``, read on ``fmt_clk``), with the
  write level brought to ``fmt_clk`` as a Gray count and the read level
  brought back the same way;
* the reset handshake of each of these crossings;
* the reset synchronizers.

Every synchronizer, clock gate and SRAM sits behind a wrapper: ``rdch_sync``,
``rdch_reset_sync``, ``rdch_clock_gate``, ``rdch_ram_deskew`` and
``rdch_ram_coef``.

Reset handshake
~~~~~~~~~~~~~~~

Each side of a crossing holds its crossing logic cleared until the other side
has confirmed that it has cleared too, so a short reset on one side can never
leave stale pointers on the other. Each side X keeps a request flag ``req_X``,
set while X is in reset. The other side Y brings ``req_X`` into its own domain
through ``rdch_sync`` as ``ack_Y``. X clears ``req_X`` once X is out of reset
and sees ``ack_Y`` high. Each side holds its crossing logic cleared while its
own ``req`` is high, while its ``ack`` is high, or while it still sees the
other side's ``ack`` high. Transfers restart only when all three are low on
both sides. Between ``aclk`` and ``clk_core`` the same exchange is made with
plain registers, since the two clocks are synchronous.

Partition
---------

Eight tracks share one datapath. The sample FIFO delivers one 64-bit word per
converter cycle, and track ``t`` is byte ``t`` of the word
(``adc_data[8t+7:8t]``). The de-interleaver issues the word as a frame of eight
core cycles, one track per cycle in the order 0 to 7.

The datapath runs only while it has a frame. At the end of each frame, or in
any idle cycle, it starts the next frame if the FIFO holds a word, and
otherwise stops. While stopped, the datapath clock is gated off by
``rdch_clock_gate``, so every pipeline and state register holds. All cycle
counts below are run cycles, in which the datapath clock is on. Because the
converter delivers at most 135 M words/s and the datapath takes 140.6 M frames/s,
the FIFO never overflows with a running core, and the result depends only on
the sequence of words, never on when they arrive.

Per-track state is held in flops as 8-deep rotating registers, so a stage reads
the state of the track in its slot without a multiplexer.

===================== =================== ===========================================
unit                  module              function
===================== =================== ===========================================
sample FIFO           rdch_sample_fifo    8 words of 64 sample bits and a 4-bit lost-word count
interpolator          rdch_interp         cubic Farrow, two Horner chains side by side
equalizer             rdch_equalizer      T/2-spaced FIR, ``EQ_TAPS`` taps, constrained LMS
gain control          rdch_agc            per-track gain, LMS on the amplitude error
timing detector       rdch_ted            PR4 slicer and Mueller-Muller detector
loop filter           rdch_loop_filter    group phase, frequency, skew, skew rate, track offsets
===================== =================== ===========================================

``EQ_TAPS`` is 8. The specification plans 12 and accepts 8 to 16, and the
value is the one whose partition cell count is nearest 26,000. The first
synthesis at 12 taps gave 47,731 cells (run r01), about 2,400 cells a tap, so
8 taps is the nearest value in the accepted range. The count at 8 taps is
given under Sizes and margins.

Pipeline and loop latency
~~~~~~~~~~~~~~~~~~~~~~~~~

Stage ``Sn`` of the event of track ``t`` in frame ``f`` is run cycle
``c0 + n``, where ``c0 = 8f + t``. A value "in cycle c" is the output of its
register during cycle c.

===== =================================================================
stage register contents
===== =================================================================
S0    de-interleave register: sample ``x[f]``, phase ``phi``, history
S1    interpolation fractions and Farrow coefficients of both chains
S2    first Horner step
S3    second Horner step
S4    interpolants ``z_on`` and ``z_half``; the equalizer delay line
S5    equalizer partial products
S6    partial sums
S7    partial sums
S8    sum
S9    equalizer output ``y_eq``
S10   gain product
S11   gained output ``y_g``
S12   slicer decision and timing error ``e``
S13   loop filter products, first step
S14   loop filter products, second step; group accumulators updated at its end
S15   phase sum, first step (for the track at S0 two cycles later)
S16   phase sum, second step
===== =================================================================

The per-track timing loop runs from the interpolator input register (S0) back
to the interpolation phase register in 17 cycles. The specification allows
18.

===================================================== ======
stages                                                cycles
===================================================== ======
de-interleave register, interpolator                  5
equalizer products and adder tree                     5
gain                                                  2
slicer and Mueller-Muller detector                    1
loop filter products                                  2
phase sum                                             2
===================================================== ======

The event of frame ``f`` first moves the phase of every track whose S0 is at
or after cycle ``c0 + 17``, which for its own track is frame ``f+3``.

The group phase accumulator is a one-cycle recurrence. The LMS coefficient
update is not in the timing loop. The coefficients are read at S4, and the
update of frame ``f`` is written back in time for frame ``f+2``, one symbol
late (delayed LMS).

Datapath arithmetic
~~~~~~~~~~~~~~~~~~~

All values are two's complement unless named unsigned. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity), ``sat_n`` saturates to
an n-bit signed range, and ``clamp`` to the given unsigned range. A shift
amount comes from a configuration port and is 0 to 31.

*Phase.* The group keeps these registers, all cleared by reset.

========= ====== ===================== =================================
register  bits   unit                  update at the end of each run cycle c
========= ====== ===================== =================================
Theta     24 u   2^-20 symbol          ``Theta + step + dTheta`` modulo 2^24
F         20     2^-24 symbol/cycle    ``sat20(F + dF)``
S         20     2^-20 symbol          ``sat20(S + skew_step + dS)``
R         16     2^-24 symbol/cycle    ``sat16(R + dR)``
O[t]      16     2^-20 symbol          ``sat16(O[t] + dO)`` for the track of the event
========= ====== ===================== =================================

The phase and the skew advance once a frame, at the end of the run cycle in
slot 5 (``c mod 8 = 5``), with ``step = 838,864 + (Fsel >>> 1)`` and
``skew_step = Rsel >>> 1``, and by 0 in the other slots. 838,864 is 0.8 symbol,
one frame at 1.25 samples per symbol. That edge falls between the phase reads
of track 7 and track 0, so all eight tracks of a frame, whose samples were
taken at the same instant, see the same step. ``Fsel`` is ``vel_head_freq``
when the velocity feedback is enabled and ``F`` otherwise, and ``Rsel`` is
``vel_head_skew`` or ``R`` alike.
The correction terms ``dTheta``, ``dF``, ``dS``, ``dR`` and ``dO`` are the
registered products of the event whose S14 is cycle c, and zero in other
cycles or with the loop disabled. With ``w = 2t - 7`` the position of the
track across the head and ``e`` the event's timing error:

* ``dTheta = (e * 1024) >>> kp``
* ``dF = (e * 1024) >>> ki``
* ``dS = (e * w * 1024) >>> ks``
* ``dR = (e * w * 1024) >>> kr``
* ``dO = (e * 1024) >>> ko``

The phase of track ``t`` at S0 of frame ``f`` is formed from the registers in
cycle ``c0 - 2`` (registers before the first run cycle read as their reset
value)::

    phi = (Theta + S * w + O[t]) modulo 2^24

*Event.* The integer part ``phi[23:20]`` is kept per track. Frame ``f`` holds a
baud event of track ``t`` when it differs from the integer part of the same
track in frame ``f-1`` (which reads 0 after reset). At most one event falls in
a frame, since the phase moves about 0.8 symbol a frame.

*Interpolation fractions.* With ``q = phi[19:10]`` (unsigned), the time from
the symbol instant back to sample ``f-1`` in units of 2^-10 sample is
``u = q + (q >> 2)``, which is 0 to 1,278. The on-time point is ``e_on = u``
and the point half a symbol earlier is ``e_half = u + 640``. For each point,
the window is ``wnd = (e >= 1024)`` and the fraction is
``d = (e - 1024 * wnd) >> 2``, 8 bits unsigned.

*Farrow.* Window 0 takes ``(a, b, c, dd) = (x[f], x[f-1], x[f-2], x[f-3])`` and
window 1 takes ``(x[f-1], x[f-2], x[f-3], x[f-4])``, so five samples of history
serve both points. The history of a track is cleared by reset. Each chain
computes the cubic Lagrange interpolant at ``d`` sixths, scaled by 6::

    C0 = 6b
    C1 = -2a - 3b + 6c - dd
    C2 = 3a - 6b + 3c
    C3 = -a + 3b - 3c + dd
    H2 = C2 + ((C3 * d) >>> 8)
    H1 = C1 + ((H2 * d) >>> 8)
    H0 = C0 + ((H1 * d) >>> 8)
    z  = sat10(H0 >>> 1)

The coefficients fit 12 bits and the Horner values 14 bits.

*Equalizer.* Each track has a delay line ``s[0..EQ_TAPS-1]`` of 10-bit values,
cleared by reset. On an event it becomes ``{z_on, z_half, s[0], ...,
s[EQ_TAPS-3]}``, newest first, so even positions are on-time samples. The
output uses the new line::

    y_eq = sat10((sum of W[i] * s[i]) >>> 14)

``W[i]`` are 16-bit coefficients with 1.0 at 16,384. The main tap is
``m = 2 * (EQ_TAPS / 4)`` (4 for 8 taps). Reset sets ``W[m]`` to 16,384 and
every other coefficient to 0.

*Gain and slicer.* Each track has a 16-bit unsigned gain ``G`` with 1.0 at
4,096, set to 4,096 by reset. With ``A`` the target level
(``cfg_target``, unsigned)::

    y_g = sat10((y_eq * G) >>> 12)
    a   = +1 if 2 * y_g > A, -1 if 2 * y_g < -A, else 0
    err = y_g - a * A

With the gain control enabled and ``a`` not zero, the gain of frame ``f+1``
is ``clamp(G + (((A - |y_g|) * 16) >>> agc_shift), 0, 65535)``.

*Timing error.* Each track keeps ``y_prev`` and ``a_prev`` from its previous
event, cleared by reset. The Mueller-Muller error of the event is::

    e = y_prev * a - y_g * a_prev

after which ``y_prev = y_g`` and ``a_prev = a``.

*LMS.* With the LMS enabled, the event of frame ``f`` gives::

    g[i] = (-(err * s[i]) + 2^(lms_shift-1)) >>> lms_shift

which rounds to nearest (with a shift of 0 nothing is added). The main tap and
its two neighbours take no update, so they keep their loaded values. Gain then
belongs to the gain control and phase to the timing loop. Every other tap
takes its own ``g[i]``. The coefficients used in frame ``f+2`` are those of
frame ``f+1`` plus this update, each saturated to 16 bits.

*Output.* Each event sends ``eq_data = sat8(y_g)`` with its track number on
the ``eq_`` port. The cycle order of events between tracks is not part of the
function.

*Lock.* The group counts its events in windows of 256. An event whose
``|err|`` exceeds ``A / 4`` is a miss. At the end of a window the lock flag is
set if the window had fewer than 16 misses and cleared otherwise. Reset clears
it.

*False-lock step (release 1.1).* With the loop enabled, and until the first
window with lock since reset or since the loop was closed, the group counts
the windows in a row that end without lock. When the tenth ends, in the
cycle of the correction of the event that closed it, ``Theta`` takes its
usual update and then has bit 19 inverted, and ``S``, and ``F`` and ``R``
with the velocity feedback off, become 0 in place of their update.
Flipping bit 19 moves the head phase by half a symbol, forward or back, and
leaves the integer part of ``Theta`` as it was. The offsets ``O[t]`` are
kept. A window with lock, an open loop or reset clears the count. Once the
group has had a window with lock it never steps, so a fade or a noise burst
in traffic is ridden through as in release 1.0. Release 1.0 has no such
step.

The step answers a false lock that the acquisition survey
(``model/lock_survey.py``) shows in release 1.0. From reset, without a
preamble, 22 of its 64 start phases are not locked after 2,000 frames. With
``--trace`` the survey prints each of them window by window. In 14 the head
phase settles 0.45 to 0.50 symbol from where the locked starts of the same
group settle, with ``F`` at the right frequency, ``S`` small and the mean
Mueller-Muller error near zero. That point is a stable zero of the detector
for PR4, and the lock detector counts 48 to 93 misses in every window from
the tenth on. In the other 8 the skew integrator ``S`` settles at 84,000 to
247,000 in magnitude (0.08 to 0.24 symbol per unit of track position), so
the tracks sit at different phases, with 16 to 98 misses a window. Neither
state leaves by itself. Clearing ``S`` and ``R`` ends the second, and the
half-symbol step leaves the first.

The count of 10 windows was chosen on the survey's four seeds (12, 16, 10
and 3). Their starts that lock do so within 9 windows, so none of them takes
the step and their first lock is unchanged. With 64 start phases per seed,
the four seeds lock on all 256 starts within 2,000 frames at 10 windows, and
on 255 at 12. The survey also reports whether the locked tracks are aligned,
which means that each track's event count over the last 200 frames stays
within 0.6 of track 0's. A track that is not aligned has slipped whole
symbols against the others, which the lock flag does not show. The table
gives both surveys. Seeds 301 to 304 were run once, after the step had taken
the form above, and nothing was changed after that run.

=============================== ========= ========= ========= ================
survey (16 starts per seed)     release   locked    aligned   first lock,
                                                              frames
=============================== ========= ========= ========= ================
seeds 12, 16, 10, 3             1.0       42 of 64  41        42 to 362
seeds 12, 16, 10, 3             1.1       64 of 64  56        42 to 1,400
seeds 301 to 304 (held out)     1.0       41 of 64  41        81 to 683
seeds 301 to 304 (held out)     1.1       63 of 64  54        81 to 1,439
=============================== ========= ========= ========= ================

The step has these known costs.

* It can interrupt a true lock that is slower than 10 windows. On the
  held-out seeds, seed 301 start 7 locks at frame 683 in release 1.0 and is
  not locked at frame 2,000 in 1.1, and seed 301 start 2 locks at frame
  1,002 instead of 483.
* Of the 22 starts that the step recovers on the survey's seeds, 7 lock with
  tracks that slipped whole symbols while ``S`` wandered before the step. The
  lock flag is set, and the deskew then needs new track offsets. Release 1.0
  has one such start among its 42 (seed 12 start 7, with ``S`` near half a
  symbol per unit of position).
* ``unlocked_count`` runs on the partition's gated clock, so an open loop
  clears it only on run cycles. A CONTROL write that opens and closes the
  loop while the converter is in reset leaves the count as it was.

An earlier form of the step, which stepped whenever 10 windows in a row ended
without lock, was run once on seeds 101 to 104 (64 of 64 locked). The design
review found that it turned a noise burst on a locked group into a lock with
slipped tracks, so the step now stops after the first lock.

The loop filter gains are chosen in the reference model and are the reset
values of the configuration registers. The model shows the taps, the gain and
the phase bounded over a long run with these values.

Coefficient port
~~~~~~~~~~~~~~~~

The top reads and loads one coefficient at a time by track and tap. A load
enters at the LMS write-back stage of its track, wins over the update in that
stage, and cancels the updates of that track still in flight, which are those
of the two frames before. A read returns the coefficient as the track passes
the same stage. A request waits for its track's slot. If the partition's
converter side is in reset, a pending or new request ends at once with
``coef_resp_error`` and changes nothing.

Sample FIFO
~~~~~~~~~~~

``rdch_sample_fifo`` holds eight words of 64 sample bits and a 4-bit count. The
converter side registers ``adc_data`` on every ``adc_clk`` edge. A word that
finds the FIFO full, or the crossing held by the reset handshake, is lost and
counted in a saturating 4-bit count, and the next accepted word carries that
count and clears it. The core side adds the count of every word it issues to
the 16-bit saturating ``sts_lost_words``. A word lost on the converter side
moves no Gray pointer, so this is the only way the core learns of it.

Top
---

================= =============== ========= ==============================================
unit              module          clock     function
================= =============== ========= ==============================================
velocity          rdch_velocity   clk_core  head velocity from the locked groups
deskew write      rdch_deskew_wr  clk_core  one per partition: counts, addresses, masks
deskew level      rdch_deskew_lvl clk_core  write level, overflow, restart, Gray crossing
deskew read       rdch_deskew_rd  fmt_clk   row reads and the ``det_`` stream
coefficient store rdch_coef_store clk_core  turnarounds and the AXI window on the SRAM
registers         rdch_axi_regs   aclk      AXI4-Lite slave
================= =============== ========= ==============================================

Velocity
~~~~~~~~

The velocity estimator averages ``vel_group_freq`` and ``vel_group_skew`` over
the groups that report lock and whose converter is out of reset. With ``n``
such groups and ``sum`` their sum, the average is ``sum`` for one,
``sum >>> 1`` for two, ``(sum * 21845) >>> 16`` for three and ``sum >>> 2``
for four. With none, the outputs hold. The loop from the partition's output
register to its phase accumulator takes 6 cycles: partition output register,
top input register, sum, average and output register, partition input
register, accumulator. The specification allows 10, so up to four wire
pipeline stages can be added along the row.

The top input register takes the group words straight from the partition
pins, at the mean clock arrival. The division by three needs five times the
sum, and that product is formed in the carry-save stage behind the input
register as the terms x, 4x, 16x and 64x of 85 times each word, so no carry
chain sits between a partition pin and its register.

Deskew
~~~~~~

Track ``T`` (0 to 31) writes its equalized samples into a row buffer of 256
rows of 256 bits. Column ``g`` holds the tracks of partition ``g`` in two
``sram_128x64_2clk`` macros, bank ``r[7]``, and row ``r`` is address
``r[6:0]`` of that bank in all four columns. Track ``8g+t`` owns byte lane
``t`` of column ``g``.

Each track keeps a 16-bit symbol count ``cnt``, which counts every sample the
partition sends for it from the core reset on, whether the track is enabled
or not. While a partition's converter is in reset, the counts of its eight
tracks also advance together, by one for each sample that track 0 of the
lowest-numbered running partition sends, because the tape moves on while the
partition sends nothing. Its row is ``cnt + offset - B`` modulo 2^16, where ``offset`` is its
programmed offset and ``B`` is the rebase value. The read level ``RL`` is the
first row not yet read from the SRAMs, and row ``r`` is free while
``r < RL + 256``. Row comparisons are modulo 2^16 and signed.

The write level ``WL`` is the first row that is not yet complete. It is held
in a register that moves at most one row per cycle, never falls, and moves
only while some track has joined and the lowest next row over all enabled
tracks, joined or not, is above it. It reaches the read side as a Gray count.

An enabled track joins with the first sample whose row is at or above ``WL``,
and the row of that sample is its join row. A disabled, re-offset or
re-enabled track leaves at once, keeps its count running and drops its writes
until it joins again by the same rule. Because every enabled track takes part
in the minimum, a track that waits below the level holds the level until its
own row reaches it, so it never misses a row. A track that is ahead of the
level joins at once, and its lane of the rows between the level and its join
row is not written. The join row register tells you where its data starts.
When a group's converter is in reset, its tracks are treated as disabled and
the group's alignment-lost flag is set. After the reset its rows are back
within 16 rows of their place, whatever the length of the reset, and its
tracks join again by the rules above. After a converter reset the join rows
of a group's tracks can differ, while their lanes stay aligned.

A restart renumbers the rows. It happens when a track is enabled while no
track has joined (a converter leaving reset counts as enabling its tracks, and
so does the first cycle after a core reset for every enabled track), at the
end of a reset exchange with the read side, and after an overflow when the
buffer has drained. The level unit waits until 16 cycles have passed with no
enable or offset change, takes ``N0`` as the largest next row of the enabled
tracks plus 2, adds ``N0 - WL`` to ``B`` and makes every track leave, so every
track joins again exactly at its sample for row ``N0``, which is now numbered
``WL``. No track has reached that row, so every lane of every row from ``WL``
on is written. A track renumbered by a restart counts as joined for the
restart rule, so a restart is not repeated while the tracks are on their way
to the restart row.

Overflow is decided per row. The first write to a row that is not free stops
the level and starts dropping every write. Once ``RL`` reaches ``WL``, a
restart follows and ``N0 - WL`` is added to the count of dropped rows. The
detector therefore receives only rows that were fully written, and the lanes
stay aligned across any stall.

The read side reads row ``RL`` from the four SRAMs of its bank when ``RL``
differs from the synchronized ``WL`` and the two-entry skid buffer has room,
and sends the rows in order on the ``det_`` stream.

Row ``r`` shares its SRAM address with row ``r - 256``, so a leading track can
write it only once that row has been read and the read has come back to the
writers. From the count register of the last track to write a row to the
free limit that the writers compare with, this round trip passes 12
``clk_core`` registers and 5 ``fmt_clk`` registers, 18.7 ns when each
crossing waits a whole cycle:

* the leaf and the five levels of the minimum tree, ``WL`` and its Gray
  register (``clk_core``)
* two synchronizer stages, the read side's ``WL`` and ``RL`` and the Gray
  register of ``RL`` (``fmt_clk``)
* two synchronizer stages, ``RL`` and the free limit (``clk_core``).

``RL`` moves when a row leaves the SRAMs, so the skid buffer adds nothing
while the detector takes rows. A track writes at most one row per converter
word (7.4 ns at 135 MHz, and 108 M rows/s on average at 1.25 samples per
symbol), so the round trip takes 2.5 rows, rounded up to 3. The rows that the
enabled tracks write at any one time (their offsets plus the differences of
their symbol counts) can therefore spread by at most 256 - 3 = 253. Three
converter words take 22.2 ns, which leaves room for a synchronizer that
resolves a cycle late. A restart does not change the spread, so a larger
spread overflows again after every restart.

Coefficient store
~~~~~~~~~~~~~~~~~

``fakeram_256x64`` holds two coefficient sets, forward and reverse, for all 32
tracks. Word ``{dir, T[4:0], tap[3:2]}`` holds taps ``4j`` to ``4j+3`` of track
``T``, tap ``k`` in bits ``16(k mod 4)`` up. With 8 taps, 128 words are used.

A turnaround saves the coefficients of every track into the set of the current
direction, loads the set of the other direction into the partitions and flips
the direction. It works on the four partitions side by side and loads one tap at
a time, so while it runs a track works with a mix of the two sets. A partition whose
converter is in reset is skipped. Its saved set is left as it was and it loads
nothing. A partition whose converter enters reset during a turnaround stops
there. What it saved and loaded until then stays, the rest is neither saved
nor loaded, and TURN[7:4] marks it skipped. A load-only turnaround skips the
save.

The AXI window reaches the SRAM 32 bits at a time. A write is a
read-modify-write of the 64-bit word, and a read returns half a word. Both wait
while a turnaround runs, so a turnaround never undoes an AXI write and an AXI
write never sees half a turnaround.

Memories
--------

================== ===== ===================================== ================
cell               count ports                                 use
================== ===== ===================================== ================
sram_128x64_2clk   8     write ``clk_core`` with bit mask,     deskew rows
                         read ``fmt_clk``
fakeram_256x64     1     single port, ``clk_core``             coefficients
================== ===== ===================================== ================

``sram_128x64_2clk`` has no view in the kit. Its LEF, Liberty (SS, TT and FF)
and model are generated by the project's own script, with write pins facing
north and read pins facing south, and have no GDS. Every figure that rests on
them is an estimate.

Floorplan
---------

The partition is a 2:1 rectangle at 52% starting utilization. The sample FIFO
sits at the north edge beside the sample pins, the datapath runs north to south
in unit order, and the output, velocity, coefficient and configuration
registers sit along the south edge. The partition routes on M2 to M6. Its
power grid is M1 and M2 rails with M5 and M6 straps. The south third of the
partition carries no M6 shape at all, so the top can use a third of the M6
tracks there for its velocity and deskew level buses, and that third is fed
through the M5 straps. Those are 0.504 um wide every 2.7 um, because the first
routed partition (r05), with 0.12 um straps every 5.4 um, dropped 29 mV in the
south third against 2 mV under the M6 straps.

The top places the four partitions in a row along the north, with plain
channels of at most 12 um and a strip along the north edge for the sample-port
buffers. Column ``g``'s two deskew SRAMs sit directly south of partition
``g``, write pins facing north. The deskew read logic lies south of them beside
the ``det_`` pins, and the coefficient SRAM, the velocity estimator and the
registers lie in the centre near the AXI pins. The top routes to M7, with power
on M8 and M9. Utilization of the top is the area of its cells, SRAMs and
partition footprints over the core area, and starts at 54%.

The top's power grid carries the stock M5 and M6 straps over its own area,
M7 straps every 21.6 um there, and a mesh of M8 and M9 over the whole die.
M6 straps are kept off the partitions, whose open M6 band carries the top's
buses. Each partition is joined by M7 straps every 10.8 um that cross its M6
pins. The static drop analysis feeds a partition's current into its pins at
their centre, so the drop at the top is set by the path from the M9 straps to
that column. A VSS and VDD pair of M7 straps therefore straddles each
partition's centre, an M9 pair is centred over it (the M9 pitch of 16.56 um
divides the partition pitch), and the M8 straps, 1.1 um wide, lie either side
of each pair of the partition's M6 pins. Straps wider than 1 um need 1 um of
space on M8 and M9. The first routed top (r07) fed the partitions through
M7 straps every 10.8 um from an M8 mesh every 16 um, and dropped 2.42% on VSS
at the partition's centre. Its M5 straps were joined to M8 by stacked vias
whose M6 pads broke the width and spacing rules, which is why the top's own
area now has M6 and M7 straps. M6 to M7 and M8 to M9 vias use a wider cut
pitch than pdngen's default, whose cuts break the deck's spacing rules.

The static IR-drop limit of 3% per rail is shared out as 1% to the partition
and 2% to the top, since the drops of the levels add.

Sizes and margins
-----------------

The figures below are from the placed partition of run r03 and the placed top
of run r04. Every figure at the top rests on the abstract SRAM views and on
an abstract of the unrouted partition, so it is an estimate.

The partition synthesizes to 35,839 cells and 4,725 um2 at ``EQ_TAPS`` = 8,
against the plan's 26,000 cells. At 52% the core needs 9,090 um2, which as a
2:1 rectangle is 134.8 by 67.4 um, and the die with its margins is 137.2 by
68.6 um. Placement and repair take the core to 55%.

Its north edge carries the 66 sample pins, one every 2.1 um, and its south edge
the other 206, one every 0.67 um, which uses one M5 track in 14. The south
third of the partition is a band 22.9 um high with about 357 M6 tracks. The
widest bus across one partition carries the two outer groups' frequency and
skew words and the broadcast head velocity, 108 wires, so the band leaves the
top room to space them.

Routed and signed off (r06), the partition holds 37,554 cells in 5,298 um2,
58.5% of its core, with setup slack of +27.4 ps at SS and hold slack of
+11.2 ps at FF. Its ``clk_core`` registers see the clock 238.9 ps after the
pin at SS with 31.6 ps of skew, its hold buffers take 2.66% of the cell area,
and 17.4% of its cells are SLVT. On the workload's normal traffic it draws
23.5 mW at TT and drops 0.63% of the supply, within its 1% share.

The per-track timing loop takes 17 of its 18 cycles (see Pipeline and loop
latency), and the velocity loop 6 of its 10. The static IR drop of 3% per
rail is shared as 1% to the partition and 2% to the top.

The top's outline comes from its synthesis in r04, 34,473 cells of its own
logic in 4,353 um2 besides the nine SRAMs and four partitions, whose footprints
take 42,997 um2. At 54% by the plan's definition the core needs 87,712 um2. The
width is set by the row, four partitions of 137.2 um and three channels of
11.88 um, so the core is 584.3 by 150.1 um and the die 586.9 by 151.2 um. This
outline was fixed at RTL freeze. The north edge carries the 264 sample pins,
one every 2.2 um, and the south edge the other 422, one every 1.4 um.

Top by unit
~~~~~~~~~~~

The synthesized netlist of commit efec780 holds 33,254 cells of the top's own
logic in 4,193 um2, and this is the top's planned size from here on. Most of
the difference from the 14,000 cells first planned lies in the deskew, whose
per-track counts, join rows and tree leaves are all flops. The only RTL change
since r08 removed the velocity estimator's registers that held five times each
group word, and 1,219 cells with them. In the fixed core the top's cells, SRAMs
and partitions now fill 53.8%.

The table is generated by ``scripts/unit_census.py`` from that netlist. The
synthesis keeps every module above an estimated 1,000 gate equivalents as a
module of its own, and flattens the smaller ones (the AXI bridge, the
coefficient sequencers, the reset exchanges and the synchronizers) into their
parents, where their registers keep hierarchical names. The script gives each
gate to the unit whose registers it feeds, or, for a gate that reaches only
ports, to the unit whose registers feed it. The 253 gates that serve more than
one unit are counted with the module that holds them, 223 of them in the
coefficient store. Areas are the Liberty areas of the cells, the partitions and
SRAMs are left out, and the totals agree with the synthesis report's own count.

================================= ================================================ ====== ========= ==========
unit                              instance                                          cells registers area (um2)
================================= ================================================ ====== ========= ==========
velocity estimator                u_velocity                                        3,667       361        482
deskew write, partition 0         u_deskew_wr0                                      2,472       410        299
deskew write, partition 1         u_deskew_wr1                                      2,472       410        299
deskew write, partition 2         u_deskew_wr2                                      2,472       410        299
deskew write, partition 3         u_deskew_wr3                                      2,472       410        299
deskew tree                       u_deskew_lvl/u_tree                               5,414     1,077        790
deskew level                      u_deskew_lvl                                      1,661       238        218
deskew read                       u_deskew_rd                                       3,368       564        413
coefficient store                 u_coef_store                                      1,395       200        164
coefficient sequencers            u_coef_store/g_sequencer[0..3].u_sequencer        2,473       392        308
AXI registers                     u_axi_regs                                        4,731       528        524
AXI bridge                        u_axi_bridge                                        274        72         36
reset exchanges and synchronizers u_*_reset, u_exchange, u_read_sync, u_level_sync    145        92         30
partition status and core reset   rdch_top                                            238        73         32
total                                                                              33,254     5,237      4,193
================================= ================================================ ====== ========= ==========

The deskew takes 61% of the cells: 9,888 in the four writers, 5,414 in the
tree, 3,368 in the read side and 1,661 in the level unit. Each writer keeps a
16-bit symbol count and a 16-bit join row for every one of its eight tracks.
These 256 registers each need a load enable and a reset, and with their
incrementer and enables they account for 1,318 of the writer's 2,472 cells.
The rest of the writer carries each sample through four stages that add the
offset and compare the row with the free limit, the rebase value and the level,
all 16 bits wide. The tree adds count and offset for all 32 tracks into 544
leaf registers (1,867 cells), then picks the lowest or highest row through five
registered levels of 16-bit comparisons, 1,077 registers in all. The read side
holds two whole 256-bit rows in its skid buffer, 512 registers behind a
256-bit bank multiplexer.

The AXI registers come next with 4,731 cells. Their read multiplexer over the
32 join rows, the 32 offsets and the status words takes 2,134 cells, and the
256 offset registers with their write decoding 1,249. Most of the velocity
estimator's 3,667 cells are the final additions and the division by the group
count (1,692 cells behind the two output registers) and the carry-save
reduction of 85 times the group sum (927). The coefficient sequencers are
four copies of a small state machine, each with a 64-bit word buffer. To break
a unit down by the registers that its gates feed, run
``scripts/unit_census.py --detail`` with the instance path (for example
``u_deskew_wr0``).

Clock trees
-----------

=============================================== ======== ========
figure                                          limit    plan
=============================================== ======== ========
clk_core insertion in a partition, from its pin 350 ps   280 ps
clk_core insertion from the top root            595 ps   about 480 ps
skew in a partition                             80 ps    40 ps
skew through the hierarchy                      100 ps   60 ps
scheduled offsets                               120 ps   none
=============================================== ======== ========

The top's tree treats each partition clock pin as a sink with the partition's
own insertion delay, which the tree builder reads from the partition's timing
view. SRAM clock pins are taken off the tree before it is built. Afterwards each
one gets a buffer of its own beside the pin, fed from the net that feeds the
leaf buffer of the nearest register, so that it arrives with that leaf. In r07
the pins were hung on the leaf itself and slowed its edge to 127 ps. The tree builder
balances each clock alone, so ``aclk`` is then delayed at its root by buffers
until its registers' mean arrival is within 15 ps of the ``clk_core``
registers' at SS. After the tree is built, delay buffers bring the four
partition clock pins within 10 ps of the latest, and the register tree is
delayed by as much. A register more than 40 um from its leaf moves to the
nearest leaf, and a port register more than 20 ps from the mean moves to a
nearby leaf or gets a delay buffer.

No offset is scheduled, and ``constraints/skew_schedule.csv`` holds only its
header. An earlier build clocked the velocity input rank 45 ps late, which
put an offset on registers at the partition pins (design review DR19). The
top's registers that talk to partition ``g`` are meant to be clocked from the
branch that feeds its clock pin. The flow does not build that branch, and the
own clock check reports, for each partition, the spread of the top registers
that face it. Hold buffers must stay under 8% of the cell area at each level.

Scan
----

Chains never cross a clock domain. A partition has four chains on ``clk_core``
(``scan_in[3:0]``) and one on ``adc_clk`` (``scan_in[4]``). The top brings
chain ``k`` of partition ``g`` out as its chain ``5g + k`` and has its own
chains 20 and 21 on ``clk_core``, 22 on ``aclk`` and 23 on ``fmt_clk``. Clock
gates take ``scan_en`` or ``test_mode`` on their test enable. Only the reset
synchronizers stay out of scan, and no chain ends on a synchronizer's first
stage.
