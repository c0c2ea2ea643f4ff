r17: the functional ECO routed in place on the released partition stops with 183 violations
=============================================================================================

The first run of release 1.1's ECO on the partition's released database
(``eco/6_final.odb`` of r16, kept in the build folder). The netlist was the
first form of the false-lock step, before its design review, and the ECO
routed only the nets that the patch touched, on the routed database.

Patch
-----

``scripts/eco_patch.py`` compared the ECO netlist with the routed database by
simulating both on 4,096 random leaf patterns. 57 registers had a new next
state (``theta[19]``, ``freq``, ``skew`` and ``skew_rate``) and 6 were new.
A whole synthesis of the patched RTL had changed the fan-in cones of 2,424
registers, and the netlist made of release 1.0's synthesis with only the
changed modules replaced still changed 486 structurally. Compared by value,
429 of those are unchanged. The patch copied 453 logic cells, reused routed
nets wherever one had the same value, and swept 212 cells.

Route
-----

Repair on release 1.0's SPEF found 4 setup endpoints below the 5 ps margin
(worst +0.2 ps) and no hold miss. The wires of 349 nets went, the clock leaf
nets of the new flops among them. Detailed routing then ran as follows::

    [INFO DRT-0199]   Number of violations = 1028.
    [INFO DRT-0199]   Number of violations = 187.
    [ERROR DRT-1231] Pin u_loop_filter/d_skew\[23\]$_SDFF_PP0_/SE does not have access point

The script then removed the wires of every net on that flop, its scan enable
net included, and routed again. That run started at 1,209 violations and
stayed at 183 through 60 iterations. The report had 61 shorts, 57 spacing, 48
end-of-line keep-out and 9 end-of-line violations on M1 to M4, and 56 of them
were clock wires (``clknet_0_adc_clk``, ``delaynet_1_clk_core``,
``clk_core_regs``) against the VDD and VSS rails on M1 and M2. This is what
release 1.0's records saw in r11 when clock wires were routed again from the
guides.

Fix
---

The partition's patch is now routed by the flow's own global and detailed
routing from an unrouted database, as release 1.0's partition ECO was, and
the clock nets keep their wires in any later repair round. The partition's
pins and outline stay, but its wires inside move, and the top's wires over
the partition (1,750 shapes on M1 to M6) become routing blockages so that the
new wires keep clear of them. The design review, which ran beside this run,
changed the step itself (the plan's findings DR20 to DR25), so r18 starts
from a new patch.
