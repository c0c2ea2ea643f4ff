jacaranda-rdch interface
========================

This document gives what you see at the ports and registers of both levels,
fully enough to verify the design from it. The arithmetic of the datapath and
the deskew rules are in the plan, which this document does not repeat.

Top ports
---------

All buses are little-endian (bit 0 is the least significant). A signal named
with ``N`` exists once for each partition, N = 0 to 3.

=================== ===== ====== ========== ===============================================
port                dir   width  clock      function
=================== ===== ====== ========== ===============================================
adc_clkN            in    1      (clock)    converter clock of partition N, 135 MHz at most
adc_rst_nN          in    1      async      converter reset of partition N, active low
adc_dataN           in    64     adc_clkN   one sample of each of tracks 8N to 8N+7, byte t is track 8N+t
clk_core            in    1      (clock)    core clock, 1.125 GHz
core_rst_n          in    1      async      core reset, active low
aclk                in    1      (clock)    AXI4-Lite clock, 562.5 MHz, 2:1 with clk_core
aresetn             in    1      async      AXI4-Lite reset, active low
s_axi_awvalid       in    1      aclk       write address valid
s_axi_awready       out   1      aclk       write address ready
s_axi_awaddr        in    12     aclk       write byte address
s_axi_wvalid        in    1      aclk       write data valid
s_axi_wready        out   1      aclk       write data ready
s_axi_wdata         in    32     aclk       write data
s_axi_wstrb         in    4      aclk       byte strobes
s_axi_bvalid        out   1      aclk       write response valid
s_axi_bready        in    1      aclk       write response ready
s_axi_bresp         out   2      aclk       OKAY (0) or SLVERR (2)
s_axi_arvalid       in    1      aclk       read address valid
s_axi_arready       out   1      aclk       read address ready
s_axi_araddr        in    12     aclk       read byte address
s_axi_rvalid        out   1      aclk       read data valid
s_axi_rready        in    1      aclk       read data ready
s_axi_rdata         out   32     aclk       read data
s_axi_rresp         out   2      aclk       OKAY (0) or SLVERR (2)
fmt_clk             in    1      (clock)    detector clock, 625 MHz
fmt_rst_n           in    1      async      detector-side reset, active low
det_data            out   256    fmt_clk    one deskewed row, bits 8T+7:8T are track T
det_valid           out   1      fmt_clk    row valid
det_ready           in    1      fmt_clk    detector takes the row
scan_en             in    1      (static)   scan shift enable
test_mode           in    1      (static)   test mode, forces clock gates on
scan_in             in    24     (scan)     chain inputs
scan_out            out   24     (scan)     chain outputs
=================== ===== ====== ========== ===============================================

The sample ports sit on the north edge above their partition. Everything else
leaves on the south edge, with ``det_data[64N+63:64N]`` below column N and the
core clock and reset at the centre.

The ``det_`` port is a valid/ready stream. A row is transferred on a
``fmt_clk`` edge with ``det_valid`` and ``det_ready`` both high, and
``det_data`` is stable while ``det_valid`` is high and ``det_ready`` low. The
first row after a restart of the row numbering is simply the next row, and
rows always come in row order.

The AXI4-Lite slave has no PROT signals. It serves one access at a time. A
write is accepted when both its address and its data have arrived, in either
order, and answered on B. When a complete write and a read are pending in the
same cycle, the write is served first. Address bits 1:0 are ignored, and
the byte strobes select the bytes that a write changes, in every writable
register and in the coefficient window. An unmapped address reads 0 and
ignores writes, with OKAY.

Partition ports
---------------

Each port is registered inside the partition. ``core_rst_n`` of the partition
is a synchronous reset, already synchronized by the top.

================== ===== ====== ======== ================================================
port               dir   width  clock    function
================== ===== ====== ======== ================================================
adc_clk            in    1      (clock)  converter clock
adc_rst_n          in    1      async    converter reset, active low
adc_data           in    64     adc_clk  samples, byte t is track t
clk_core           in    1      (clock)  core clock
core_rst_n         in    1      clk_core registered core reset, active low
eq_valid           out   1      clk_core one equalized sample this cycle
eq_track           out   3      clk_core its track
eq_data            out   8      clk_core its value, ``sat8(y_g)``
vel_group_freq     out   20     clk_core group frequency ``F``
vel_group_skew     out   16     clk_core group skew rate ``R``
vel_head_freq      in    20     clk_core head frequency, used for ``Fsel``
vel_head_skew      in    16     clk_core head skew rate, used for ``Rsel``
coef_req_valid     in    1      clk_core one-cycle request; at most one outstanding
coef_req_write     in    1      clk_core 1 load, 0 read
coef_req_track     in    3      clk_core track
coef_req_tap       in    4      clk_core tap, below ``EQ_TAPS``
coef_req_data      in    16     clk_core coefficient to load
coef_resp_valid    out   1      clk_core one-cycle response
coef_resp_error    out   1      clk_core converter side in reset, nothing done
coef_resp_data     out   16     clk_core coefficient read
cfg_enable         in    4      clk_core loop, LMS, gain control, velocity feedback (bits 0 to 3)
cfg_kp, cfg_ki     in    5      clk_core loop filter shifts
cfg_ks, cfg_kr     in    5      clk_core
cfg_ko             in    5      clk_core
cfg_lms_shift      in    5      clk_core
cfg_agc_shift      in    5      clk_core
cfg_target         in    8      clk_core target level ``A``
sts_lock           out   1      clk_core lock flag
sts_adc_reset      out   1      clk_core converter side in reset or in its reset exchange
sts_lost_words     out   16     clk_core lost converter words, saturating
scan_en            in    1      (static) scan shift enable
test_mode          in    1      (static) test mode
scan_in            in    5      (scan)   chains 0 to 3 on clk_core, 4 on adc_clk
scan_out           out   5      (scan)   chain outputs
================== ===== ====== ======== ================================================

Registers
---------

Offsets are byte addresses on the AXI4-Lite port. Unlisted bits read 0.

====== ================ ====== ============ =====================================================
offset name             access reset        fields
====== ================ ====== ============ =====================================================
0x000  ID               RO     0x52444331   design identifier
0x004  CONTROL          RW     0x0          [0] loop, [1] LMS, [2] gain control, [3] velocity feedback
0x008  LOOP_SHIFT       RW     see below    [4:0] kp, [12:8] ki, [20:16] ks, [28:24] kr
0x00C  STEP             RW     see below    [4:0] ko, [12:8] lms_shift, [20:16] agc_shift, [31:24] target A
0x010  TRACK_ENABLE     RW     0x0          bit T enables track T in the deskew
0x014  TURN             RW     0x0          write: [0] start a turnaround, [1] load only; read: [0] busy,
                                            [1] direction (0 forward), [7:4] groups skipped by the last one
0x018  GROUP_STATUS     RO/W1C 0x0          byte N: [0] lock, [1] converter side in reset or in its
                                            reset exchange, [2] alignment lost (sticky, write 1 to
                                            clear, no effect while [1] reads 1); reads 0x06 in byte N
                                            while converter N is held in reset
0x01C  LEVEL            RO     0x0          [15:0] write level WL
0x020  REBASE           RO     0x0          [15:0] B, [31:16] the row WL at which the last restart took effect
0x024  ROWS_DROPPED     RO     0x0          rows dropped by overflow, saturating
0x028  HEAD_FREQ        RO     0x0          head frequency, sign-extended
0x02C  HEAD_SKEW        RO     0x0          head skew rate, sign-extended
0x030  LOST_WORDS_N     RO     0x0          at 0x030 + 4N: [15:0] lost converter words of partition N
0x040  GROUP_FREQ_N     RO     0x0          at 0x040 + 4N: group frequency F, sign-extended
0x050  GROUP_SKEW_N     RO     0x0          at 0x050 + 4N: group skew rate R, sign-extended
0x080  TRACK_OFFSET_T   RW     0x0          at 0x080 + 4T: [7:0] row offset of track T
0x100  TRACK_JOIN_T     RO     0x0          at 0x100 + 4T: [15:0] join row, [16] joined
0x800  COEF             RW     (SRAM)       coefficient window, 0x800 to 0xFFF
====== ================ ====== ============ =====================================================

The reset values of LOOP_SHIFT and STEP are the loop gains chosen in the
reference model:

========= ===== ==========================================
field     reset meaning
========= ===== ==========================================
kp        4     phase gain shift
ki        10    frequency gain shift
ks        7     skew gain shift
kr        10    skew rate gain shift
ko        9     track offset gain shift
lms_shift 7     LMS step shift
agc_shift 3     gain control step shift
target A  64    PR4 level
========= ===== ==========================================

In the coefficient window, byte address ``0x800 + 8w + 4h`` reaches half ``h``
(bits ``32h+31:32h``) of SRAM word ``w``, and word ``w = {dir, T, tap[3:2]}``
holds tap ``k`` of track ``T`` for direction ``dir`` in bits
``16(k mod 4)+15:16(k mod 4)``.

Writing TRACK_OFFSET_T or clearing bit T of TRACK_ENABLE makes track T leave
the level. The rows that the enabled tracks write at any one time (their
offsets plus the differences of their symbol counts) must spread by at most
253, and a larger spread overflows the buffer again after every restart, so
almost no row reaches the detector. GROUP_STATUS, LEVEL, REBASE, ROWS_DROPPED,
HEAD_*, LOST_WORDS_N, GROUP_* and TRACK_JOIN_T read core-side values, which
are timed into ``aclk`` as one synchronous pair.

Lock and the false-lock step
----------------------------

Byte N of GROUP_STATUS bit 0 is the lock flag of partition N. The partition
counts its events in windows of 256, which is 32 symbols of each track or
about 0.3 us at a converter rate of 135 MHz. At the end of each window the
flag shows whether that window had fewer than 16 misses. The flag reads 0
while the partition's converter side is in reset.

With the release 1.1 patch, which the laid-out design does not contain, a
partition whose loop is closed (CONTROL bit 0) and that
has not yet had a window with lock steps its head phase by half a symbol when
10 windows in a row have ended without lock. The step clears its skew S, and
its frequency F and skew rate R too unless the velocity feedback is on. A
partition that never locks therefore steps about every 3 us. No register
counts the steps and no status bit shows them. After a step, GROUP_SKEW_N
and (with the feedback off) GROUP_FREQ_N read 0 and then follow the loop
again, and the lock flag can set from the next window on. Once a window has
ended with lock, the partition no longer steps until a core reset or until
the loop is opened and closed again, so a partition that loses lock in
traffic behaves as in release 1.0. Release 1.0 never steps.

The lock flag does not show whether the tracks of a group are aligned. A
group that locks after a step can have tracks that slipped whole symbols
against each other while its skew wandered, and then needs new track offsets
(see the plan's acquisition survey).

=============================================== =================================================
event during acquisition                        effect on the step
=============================================== =================================================
a window ends with lock                         the count clears and no step is taken until
                                                core_rst_n or a new closing of the loop
CONTROL write that clears bit 0                 the count clears and the step is armed again,
                                                but only on run cycles: while the partition is
                                                stopped by adc_rst_nN the write changes nothing
CONTROL write that sets bit 0                   the count starts from 0
LOOP_SHIFT or STEP write                        the count is kept; a new target A changes what
                                                counts as a miss from the next event on
velocity feedback on (CONTROL bit 3)            the step moves the phase and clears S, and F and
                                                R are not cleared and take the event's correction
                                                as usual
core_rst_n                                      the count clears and the step is armed
adc_rst_nN                                      partition N stops and keeps its count
=============================================== =================================================

Where requests meet
-------------------

==================================================== =========================================================
requests                                             outcome
==================================================== =========================================================
AXI window access during a turnaround                the access waits until the turnaround has ended
turnaround start during an AXI window access         the turnaround starts after the access has ended
turnaround start during a turnaround                 the TURN write waits, and a second turnaround starts
                                                     when the first has ended
LMS update and a load of one coefficient             the load wins and the track's in-flight updates are dropped
LMS update and a read of one coefficient             the read returns the value after that stage's update
deskew write and read of one row                     cannot meet: a row is read only below WL and written only
                                                     while free
AXI write to a register the core is using            takes effect in one core cycle, order free; an offset or
                                                     enable change makes the track rejoin
AXI read and write pending together                  the write is served first
overflow and a restart                               a restart never starts before the buffer has drained
==================================================== =========================================================

Resets
------

Each reset can be asserted alone at any time. The reset synchronizer sets its
first two flops at once and passes the reset through two more on the clock, so
the logic of the domain is cleared on the third clock edge after the reset is
asserted. A transfer that completes before then is a normal transfer, except
on the converter port, which takes and counts no word after ``adc_rst_nN``
falls. A row that the ``det_`` port transfers on the third edge itself still
completes, as a row of the old numbering. From then on no port accepts a
transfer while the logic behind it is in reset or in its reset exchange, and
an access in the first cycle after a reset ends waits until the exchange is
over.

A converter word that arrives while its converter side is still in reset is
neither taken nor counted. One that arrives while that side is out of reset
but held by the exchange is lost and counted in LOST_WORDS_N.

============ ==============================================================================
reset        effect
============ ==============================================================================
core_rst_n   Every core register of both levels returns to its reset value, which clears
             loops, coefficients, counts, levels, B and the dropped-row count. The SRAMs keep
             their contents. Each converter side and the detector side hold their crossings
             cleared through the exchange, so no stale word or row appears. Words lost on the
             converter side are counted. Every group's symbol counts restart with its own
             converter side, so the reset sets the alignment-lost flag of every group, and
             byte N of GROUP_STATUS reads 0x06 until converter side N has left the exchange
             that the reset starts. AXI accepts no transfer, and an access to the coefficient
             store already accepted ends with SLVERR. That access may or may not have been
             made, and a window write leaves the other half of its 64-bit word unchanged.
             Configuration registers keep their values.
aresetn      The AXI registers return to their reset values, so every track is disabled and
             the deskew level holds. The core side drops any AXI access in flight and its
             completion, and the slave accepts no transfer until the exchange is over. A
             dropped access may or may not have been made, and a window write leaves the
             other half of its 64-bit word unchanged. A turnaround already running
             completes.
adc_rst_nN   The converter side of partition N clears and its FIFO accepts no word through
             the exchange. Partition N stops, reports ``sts_adc_reset``, ends coefficient
             requests with an error and keeps its loop state. The top leaves it out of the
             velocity average, treats its tracks as disabled and sets its alignment-lost flag.
             The symbol counts of its tracks run on with those of the first running
             partition, so after a reset of any length its tracks join again within 16 rows
             of their place.
fmt_rst_n    The read side clears its level and skid buffer and holds ``det_valid`` low. The
             core side clears its write level and restarts, so rows are numbered again and
             every lane keeps its alignment.
============ ==============================================================================
