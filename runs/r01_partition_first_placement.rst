r01: partition, first synthesis and placement
==============================================

The first full-size synthesis of ``rdch_group`` with ``EQ_TAPS`` = 12, taken
through floorplan, power grid, scan swap and stitching, and placement at
888.9 ps with both corners loaded. Slack is from OpenSTA on ``3_place.odb``
at the slow corner with placement parasitics, before any timing repair.

Results
-------

================================ ==========================
figure                           value
================================ ==========================
synthesized cells                47,731
synthesized area                 6,243 um2
die                              158.8 x 79.4 um (2:1)
placed design area               7,330 um2, 60%
setup WNS / TNS (SS)             -138.8 ps / -21.5 ns
setup endpoints failing          945
hold endpoints failing           22
================================ ==========================

Worst slack by register group::

    -138.8 u_equalizer.g_tap[*].g_used.g_step.gradient_s12[*]
    -136.1 u_equalizer.g_tap[*].g_used.product_s5[*]
    -114.9 u_equalizer.u_line.g_entry[*].value[*]
     -97.9 coef_resp_data[*]
     -90.0 u_equalizer.partial_s6[*]
     -74.9 u_interp/g_chain[*].h1_s3[*]
     -53.7 u_interp/g_chain[*].h2_s2[*]

Diagnosis
---------

Every failing group is a multiply or a multi-operand add done in one stage.
The mapped adders come out as carry chains of 20 to 30 AO21, OA211 and MAJ
cells in series, behind a scan flop whose clock to QN is 60 to 90 ps, so a
16 x 10 product or a four-operand 28-bit sum does not fit one 888.9 ps cycle
at SS. The coefficient response port was driven through logic after its
register.

Fix
---

The equalizer takes one of the two reserve cycles of the timing loop, which
is now 17 cycles against the limit of 18, and its products and sums are
spread over five stages. The LMS gradient multiply, which is outside the loop,
and the Horner steps are split so that no stage holds a full multiply and a
multi-operand add, and the status and coefficient ports are driven straight
from registers. The reference model and cases follow the 17-cycle loop.

The synthesized count is 1.8 times the plan's 26,000 at 12 taps, so
``EQ_TAPS`` is set to 8, the value in the accepted range whose count is
nearest 26,000 (run r03).
