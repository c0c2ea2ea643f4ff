Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, the change made to the
plan or the reason for none, and the test or run that covers it. Findings
DR12 to DR16 come from a second reading of the plan, DR17 and DR18 from
the reference model's long run, DR19 from a reading of the routed top, and
DR20 to DR25 from the review of release 1.1's false-lock step, whose cases
were worked through the reference model and a simulation of the patched
partition. Bench runs are named by
their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With both FIFO pointers at 3, a converter reset alone returns the write
       pointer to 0 and the core sees 13 stale words. A core reset alone at
       read level 290 streams 222 stale rows, and a detector reset alone makes
       300 rows look pending.
     - high
     - Each side of every crossing sees the other side's reset through a reset
       exchange, both pointers or levels clear together, the FIFO accepts
       nothing and ``det_valid`` stays low while either side is held.
     - bench runs ``core_reset``, ``adc_reset``, ``fmt_reset``
   * - DR2
     - A coefficient load of tap k is overwritten by the delayed LMS updates
       read before it, so about 80% of loaded taps are lost at D = 8.
     - high
     - Loads enter at the LMS write-back stage, win there, and cancel that
       track's updates of the two frames in flight.
     - bench run ``turnaround`` (saved set read back and compared)
   * - DR3
     - A detector stall of 2.1 us fills the leading track's rows, a per-track
       full check drops its symbols while others write, and every later row
       mixes times. A 9-bit level wraps after 4.7 us.
     - high
     - Overflow is decided per row, the level stops and whole rows are dropped
       until the buffer drains, then all tracks restart at one common row
       (DR13). Levels are 16 bits and compared modulo 2^16.
     - bench runs ``stall``, ``adc_reset``
   * - DR4
     - Enabling a track stopped at row 120 while the others are at 400 drops
       the level by 280 in one cycle, and the read side sees 237 stale rows.
     - high
     - The level register moves at most one row a cycle and never falls, and
       a joining or re-offset track joins only at or above the level.
     - bench runs ``tracks``, ``axi_reset``
   * - DR5
     - At 135 MS/s 80% of slots hold a baud event that needs two interpolants,
       and for mu below 0.625 the earlier point needs a fifth sample.
     - high
     - Two Horner chains in the same stages and a five-sample history per
       track, counted before ``EQ_TAPS`` is set.
     - model self-test, bench run ``workload``, first synthesis count
   * - DR6
     - M7 is vertical, so it adds no east-west capacity. The south-third band
       loses about 55 of 307 M6 tracks to partition straps, and a stock
       abstract blocks all of M6.
     - high
     - No partition M6 shape in the band, the south third fed through M5, M6
       obstructions written shape by shape, velocity and deskew level buses in
       the band, coefficient and configuration buses south of the row.
     - floorplan check in CI, the partition abstract, the top's global route
   * - DR7
     - Gain and phase can move between the equalizer and the gain and timing
       loops, so LMS noise walks them until taps clip.
     - medium
     - The main tap is fixed, and the difference of its two neighbours holds
       its loaded value.
     - model long run, bench run ``workload``
   * - DR8
     - A word dropped on the converter side moves no Gray pointer, and a binary
       count sampled across clocks can be misread.
     - medium
     - A 4-bit saturating lost-word count travels in the next accepted FIFO
       word.
     - bench run ``core_reset`` (lost count read over AXI)
   * - DR9
     - ``fakeram_256x64`` has no write mask, so an AXI write is a read then a
       write, and a turnaround save in between is undone.
     - medium
     - Atomic read-modify-write that waits while a turnaround runs.
     - bench run ``turnaround`` (AXI writes during the turnaround)
   * - DR10
     - About 370 hold buffers at the coefficient SRAM, 800 for scan shift,
       700 at the partition boundary and 1,096 at the deskew write pins give
       8.9% of the top's cell area.
     - medium
     - Offsets only late, top boundary registers clocked from their
       partition's branch, balance checked at FF, hold buffers counted from the
       first tree.
     - hold-buffer script at both levels, first full pass
   * - DR11
     - The top at about 75 mW over 508 by 127 um reads 2.0 to 2.7% of static
       drop with sparse bump sources, against its 2% share.
     - medium
     - Not a new split. The partition gives up its M6 straps in the band, and
       the top meets 2% with a dense M8 and M9 mesh fed at the bump sites.
     - ``signoff`` ir at both levels, the sum check of both drops
   * - DR12
     - Track 0 has offset 0 and the others 12 or more. Disabled at count 1000
       and re-enabled at 1100, it is re-based to the level 1112 and writes its
       sample of row 1100 there, so every later row carries it 12 symbols off.
     - high
     - A disabled or re-offset track keeps its count running, drops its writes
       and stays out of the level until its row reaches the level. A converter
       reset sets the group's alignment-lost flag.
     - bench run ``tracks`` (re-enables track 0, the lowest offset)
   * - DR13
     - After a 1 ms detector stall the levels run on to row 108,000 and the
       reader sends the 256 stored rows again and again as valid new rows.
     - high
     - At the first suppressed row the level stops and whole rows are dropped.
       Once the buffer drains, all tracks restart at one common row that none
       has reached, renumbered to follow the last stored row, and the number
       dropped is reported.
     - bench run ``stall``
   * - DR14
     - An AXI write waiting in the coefficient store is forgotten by a core
       reset alone, so BVALID never rises. After ``aresetn`` alone, an old
       completion can answer the first new read.
     - high
     - The core reset state reaches ``aclk`` through the exchange. While it is
       active no AXI transfer is accepted and accepted ones end with SLVERR.
       After ``aresetn``, completions of earlier requests are discarded before
       a new access is accepted.
     - bench runs ``core_reset``, ``axi_reset`` (access in the first cycle
       after each reset)
   * - DR15
     - A reset synchronizer's output falls at any point in the cycle, so
       functional flops with a synchronous reset can see it late, early or
       metastable, and a coefficient write can half-survive ``aresetn``.
     - high
     - Every reset synchronizer is followed by two flops without an
       asynchronous clear, and every functional synchronous reset comes from
       the second.
     - structure of ``rdch_reset_sync``, ``signoff`` crossings
   * - DR16
     - A core reset of 10 cycles ends before the converter side has seen it,
       so the core reads stale words, and the FIFO later appears to hold 14 or
       15 words.
     - high
     - A reset exchange on each crossing: the side in reset holds its crossing
       cleared until the other side confirms that it has cleared too.
     - bench run ``core_reset`` (10-cycle reset)
   * - DR17
     - The LMS update as first planned floored each step, which pulls every tap
       down by half a step per event, and let the main tap's two neighbours
       share one update, whose common value trades gain with the gain control.
       Over 200,000 frames the gain walked from 4,450 to 39,022 and lock was
       lost at frame 12,161.
     - high
     - The update rounds to nearest, and the main tap and both its neighbours
       keep their loaded values.
     - ``model/long_run.py`` (gain 4,218 to 4,936 over 200,000 frames, lock
       held), ``model/long_run.py --floor-lms`` and ``--adapt-neighbours``
       as the failing inputs
   * - DR18
     - Advancing the group phase by 0.1 symbol in every cycle gave track t a
       phase t times 0.1 symbol ahead of track 0, although the eight samples
       of a frame are taken at one instant. The skew register then had to hold
       about half a symbol of false skew, and some starts settled with their
       errors wrapped across a symbol.
     - medium
     - The phase and skew advance once a frame, at the end of slot 5, between
       the phase reads of track 7 and track 0.
     - model self-test, bench run ``workload`` (bit-exact against the model)
   * - DR19
     - The top's ECO clocked the velocity estimator's input rank
       (``skew_five_in``, ``freq_five_in``, 168 registers) about 45 ps late.
       Those registers take the partitions' words straight from their pins,
       through a multiply by five, so they are partition interface registers,
       which may carry no scheduled offset. Flat timing missed hold by 6.3 ps
       at SS and 6.2 ps at FF from the partitions' ``vel_group_skew``
       registers, while the top read +3.3 ps from the timing views (r08).
     - high
     - The input rank takes the words at the mean arrival with nothing in
       front of it, and the multiply by five moves into the carry-save stage
       behind it (85 times the sum as the terms x, 4x, 16x and 64x), so the
       loop stays at six cycles and the results are unchanged. No offset is
       scheduled, and the skew schedule check fails an offset on any top
       register at a partition pin. Registers that take a partition output
       get 10 ps more hold in the top's repair.
     - random comparison against the previous estimator (200,000 cycles),
       signoff bench, model self-test, skew schedule check and its bad case
       ``skew_schedule_interface_register``, flat timing of r09
   * - DR20
     - Seed 12 start 1 locks at frame 42. With the noise tripled on frames
       1,000 to 1,479, the first form of the step (after any 10 windows in a
       row without lock) stepped at frame 1,402 and cleared ``S``, which then
       ran to 515,000. The group relocked with track t t symbols ahead of
       track 0. Over the survey's 64 starts with that burst, 7 ended locked
       and aligned against 43 in release 1.0.
     - high
     - The step is armed only until the first window with lock since reset or
       since the loop was closed, so a locked group rides through a fade as in
       release 1.0.
     - model self-test ``no_step_after_lock``, which fails on the first form
   * - DR21
     - Seed 16 start 5 with the noise doubled holds the true phase in release
       1.0 with 12 misses a window and lock in 79% of windows. The first form
       of the step moved it half a symbol 9 times in 4,000 frames.
     - medium
     - Covered by the fix of DR20 once the group has locked. A group that never
       reaches a window with lock still steps every 10 windows, because the
       lock detector cannot tell a noisy true phase from a false lock.
     - model self-test ``no_step_after_lock``; the remaining case is a known
       limitation in the plan
   * - DR22
     - Seed 216 start 7 is converging at frame 402 (83, 48 and then 26 misses a
       window in release 1.0, lock at frame 522). The step at frame 402 delays
       its lock past frame 2,000. 19 of 640 starts of seeds 200 to 239 lock
       more than 25% later.
     - medium
     - None. The count of 10 windows stays as chosen on the survey's seeds. The
       held-out seeds show the same cost (seed 301 start 7), and the plan lists
       it.
     - ``make survey-acquisition`` (held-out seeds), a listed miss
   * - DR23
     - The survey counted the lock flag only. On its seeds release 1.1 has 64
       of 64 starts locked but only 56 with every track aligned. The starts of
       the skew type slip whole symbols between tracks while ``S`` wanders,
       before the step.
     - medium
     - The survey reports alignment (``survey_locked_aligned``), and the plan
       states the slip as a cost of the step.
     - ``model/lock_survey.py``
   * - DR24
     - ``unlocked_count`` runs on the gated clock. With the converter held in
       reset, CONTROL bit 0 low for 20 core cycles leaves the count as it was,
       and the step lands two windows after the converter returns.
     - low
     - None. The plan and the interface notes state it.
     - none
   * - DR25
     - With the velocity feedback on, ``F`` and ``R`` do not steer the phase,
       yet the step cleared them, and a stepped group's ``F`` then pulled the
       top's average.
     - low
     - The step clears ``F`` and ``R`` only with the velocity feedback off.
     - model self-test ``step_keeps_velocity_words``
