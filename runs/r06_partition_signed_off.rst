r06: partition signed off
=========================

``rdch_group`` rebuilt from the power grid on, with the fixes that r05 called
for, and run whole through ``signoff run signoff/rdch_group.toml --record``.
The verdict was ``SIGNOFF PASS rdch_group: 26 passed``, with frozen, macros,
antenna, rebuilt, levels, goals, faults and record not applicable (ASAP7 has no
antenna rules, and this run wrote the first row of runs/signoff.csv).

.. image:: images/r06_rdch_group_final.png

================================ ================ ================
figure                           r05              r06
================================ ================ ================
M5 straps                        0.12 every 5.4   0.504 every 2.7
static IR drop VDD / VSS         4.10% / 3.98%    0.58% / 0.63%
setup slack, func SS / FF        +28.5 / +219.3   +27.4 / +207.6 ps
hold slack, func SS / FF         +9.7 / +12.7     +21.4 / +11.2 ps
setup slack, shift SS            +2,727.7 ps      +2,717.1 ps
clk_core mean arrival SS / FF    235.7 / 140.8    238.9 / 142.6 ps
clock skew, port skew            30.1, 22.0 ps    31.6, 24.8 ps
clock pin slew                   19.2 ps          19.0 ps
router violations, DRC           0, 0             0, 0
power (normal traffic, TT)       23.19 mW         23.51 mW
cells placed, cell area          37,404, 5,288    37,554, 5,298 um2
lines / branches covered         99.3% / 93.7%    99.3% / 96.2%
mutants, all / control           22/30, 15/20     28/30, 18/20
verdict                          FAIL (6 checks)  PASS
================================ ================ ================

The wide M5 straps first came with via stacks as wide as the strap, whose M3
and M4 pads closed about 14 M3 tracks under each strap. Detailed routing then
stalled at 47 M3 spacing violations and had grown to 36 GB when it was
stopped. Limiting the rail-to-strap stacks to two cuts (``-max_columns 2``)
brought the first routing pass back to 9,653 violations, and routing ended
clean. The drop is now highest in the south third, which still has no M6::

    PASS  ir           2 of 2 items passed, 1111 s
            note: static, with ideal supplies: VDD over its 9 pin shapes on M6; VSS over its 9 pin shapes on M6

DRC ran on 36 of the die's 98 windows, which the command draws, and found
26,740 markers in 15 rule classes that stock blocks also break. Two mutants of
the all draw survive (a FIFO pointer bit that matters only when the FIFO
fills, and a pending-request register that the top's sequencer holds
steady), as do two of the control draw. The bars are met.
