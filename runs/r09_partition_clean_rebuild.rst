r09: partition rebuilt from a clean checkout
============================================

``rdch_group`` rebuilt from RTL in a fresh clone with an empty ``build/`` and
an empty HOME, with ``make signoff-group`` on 8 flow threads, then its ECO
stage and a whole ``signoff`` run. The run was meant to show that the
committed flow reproduces r06 and to time the partition's part of a clean
``make signoff``.

.. image:: images/r09_rdch_group_final.png

Synthesis. The first clone read every RTL file, as r06 did, and gave a
netlist identical to r06's apart from source paths. The flow then took only
the partition's own modules (``rtl/rdch_group.f``), so that a change to the top's
RTL no longer reruns the partition. With that file list Yosys mapped the same
RTL to 35,512 instances against 35,784, so the clean rebuild is a new
partition and not a copy of r06. The outline is the fixed one (137.16 x 68.58
um, 250 rows) and read 51.7% at the floorplan.

First signoff. The base database failed one item:

::

    FAIL  slack  hold/func/FF  -0.000761 ns (at least 0), coef_req_track[0] to
          req_track_q[0]$_DFF_P_/D; 1 of 9904 endpoints miss

The port register's leaf sat behind a long wire (54.5 ps in its last stage at
FF), so the register was clocked 28 ps after the input's reference register,
and the hold margin of 15 ps that the flow repairs to after global routing
did not last through detailed routing. Every other check passed, with setup
+29.4 ps at SS.

ECO stage. The partition now has the top's ECO stage (``make eco-rdch_group``,
``flow/eco.tcl``): hold repair on the extracted parasitics with a 10 ps
margin took the worst hold from -1.0 ps to +10.6 ps with 36 buffers. Its
detailed routing twice stopped with ``DRT-1231`` on the scan pin of
``u_equalizer.group_s5[23]``, beside one of the new buffers, first with only
the changed nets rerouted and then with the nets of every cell within 3 um
rerouted as well. The stage's fallback then removed every signal wire and
routed the partition again from its global routing guides. New cells are now
padded by a site on each side before legalization, which the top's ECO of
r10 used.

Sign-off of the ECO result (``make signoff-group``, 4 jobs) gave SIGNOFF PASS,
with every check passed and lock not applicable, since the clone has no
locked limits beside it:

::

    PASS  slack        36 of 36 items passed, 490 s
    PASS  drc          3 of 3 items passed, 1797 s
    SIGNOFF PASS rdch_group: 27 passed; not applicable: lock, frozen, macros,
    antenna, rebuilt, levels, faults

================================ ====================== ======================
figure                           r06                    r09
================================ ====================== ======================
cells after synthesis            35,839                 35,567
setup, func SS                   +27.4 ps               +26.9 ps
hold, func and shift FF          +11.2 ps               +10.9 ps
static IR drop VDD / VSS         0.58% / 0.63%          0.57% / 0.59%
clk_core insertion, skew (SS)    238.9 ps, 31.6 ps      238.6 ps, 22.6 ps
clock slew at TT, port skew      19.0 ps, 24.8 ps       21.7 ps, 15.1 ps
utilization (signoff)            58.5%                  58.3%
mutants caught, all and control  28, 18                 28, 18
power on the workload            23.51 mW               23.48 mW
================================ ====================== ======================

Wall time on a machine loaded by the top's flow and CI: the partition from
RTL to GDS took about 58 minutes on 8 threads, its first signoff run 27
minutes at 6 jobs, the ECO stage 2 h 27 min (of which about 50 minutes
stopped while the top's ECO routed, and the rest mostly the full reroute),
and the last signoff run 33 minutes at 4 jobs.

The clone ran at commit 47c2a8f, whose ECO had no padding of new cells yet
and whose bench did not yet carry the new directed checks for the mutants.
The top of r10 was not built on this partition.
