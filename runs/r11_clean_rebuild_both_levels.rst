r11: both levels rebuilt from an empty build folder
===================================================

Both levels rebuilt from RTL on a new machine, with an empty ``build/`` (a
link to a new folder under ``/var/cache``), in the order that ``make
signoff`` now takes. The run was to time a clean ``make signoff``, to clear
the top's ``levels`` item by rebuilding the partition and the top together,
and to make the third attempts at the top's port skew and data slew.

It did not get to a signoff verdict at either level in the session. What ran,
what stopped it, and what it showed:

Order and wall time
-------------------

``make signoff`` was started at commit 8455398 and, after a stop at the top's
synthesis (below), its parts were run by hand with the same make targets at
the commits named. Each stage's wall time, on 8 threads for the partition
and 12 for the top, with the two levels side by side from the partition's
routing on:

========================= ========== ==========
stage                     partition  top
========================= ========== ==========
synthesis                 162 s      129 s
floorplan and grid        76 s       114 s
global placement          180 s      722 s
placement repair          82 s       102 s
clock tree and repair     145 s      720 s
global route and repair   350 s      446 s
detailed route            2,273 s    5,478 s
final report and GDS      189 s      486 s
views for the top         139 s
========================= ========== ==========

The partition took 60 minutes from RTL to its routed views; the top's flow
then took 2 h 19 min to its final stage. Detailed routing is the largest part
at both levels: the top's first pass left 12,497 violations and took 91
minutes in all, on a machine shared with the partition's ECO stage.

Partition
---------

The routed base result repeats r09 exactly: setup +29.4 ps and hold -1.0 ps
on the flow's extraction at the same endpoint, and the ECO stage again
inserted 36 hold buffers, which took hold to +10.6 ps. Its detailed routing
stopped each time with ``DRT-1231`` on ``u_equalizer.group_s5[23]/SI``, as in
r09:

- The scan net on that pin has no new cell: its driver is the flop beside it,
  and no new buffer stands within 2 um. The pin lost its access point between
  the untouched wires around it during the router's second pass.
- The stage's fallback then routed every net again from its guides. The
  clock root nets (``clk_core_regs``, ``delaynet_*``, ``clknet_0_adc_clk``)
  ended with 99 spacing violations to VSS on M1 and M2 after 60 passes, where
  r09 had ended clean.
- With the clock wires kept and only the data nets routed again, 96
  violations stayed after 60 passes (52 metal spacing, 16 end-of-line
  keep-out, 7 shorts, among them clock nets against VDD and VSS).
- That run's database was not written: the ECO script was edited while it ran,
  and OpenROAD reads a script as it goes, so the run stopped at an unknown
  command at its end. Scripts of a running stage are now left alone.

The ECO stage now reads the pin that the router names from its log, removes
the wires of every net within 3 um of that pin's cell and routes again, at most
twice, before the whole-design fallback (the closing notes report that this
served for 40 hold buffers). It also routes again around every cell on a
changed net, not only around the changed cells.

With that change (commit 19fe3fc) the router stopped again on the same pin
in its second pass; after the wires of 291 nets around it were removed, it
went on from 2,551 violations to 275 and stopped on another scan input,
``u_equalizer.sum_s6[23]/SI``, where 256 nets were removed for a third
attempt. The third attempt went from 2,804 violations to 374 and stopped on
the scan enable of ``u_equalizer.u_coef.g_entry[1].value[118]``, and the
stage fell back to routing every data net again, which had ended with 96
violations before. All three pins are scan pins of SDFH flops whose nets the
ECO did not change, so the retry around the named pin does not reach the
cause. The fallback was still routing when the session's results were
written, so the partition has no ECO database and no signoff run in r11; r09 remains its last signed-off build (SIGNOFF PASS). r11's base result
gives r09's slack figures at the same endpoints, but the two netlists were
not compared.

Top
---

Synthesis stopped at first: the top's configuration fixed the folder of the
partition views, so the stage runner's choice of the routed base views did not
reach it, and the ORFS make asked for the final views, which did not exist yet.
The folder is now a default that the runner overrides (commit 4f555a2); the
top then ran from synthesis to its final stage on the partition's routed base
views.

Clock tree. The four partition pins came within 8.0 ps of the latest at SS on
placement parasitics (two BUFx4 each at the middle pins), the register tree
followed them by one BUFx4 (mean 443.3 ps, from 416.9), and ``aclk`` took 10
root buffers (13.0 ps left at SS). Thirteen registers more than 40 um from
their leaf moved to the nearest one. Of the core port registers, five came
within 24.8 to 29.3 ps of the mean on nearby leaves. The sixth,
``u_deskew_wr0/write_lane[6]``, was 86.2 ps late on its leaf; the new branch
search tried the six tree nets within 150 um that lead the mean by 10 ps or
more (all of them leaf-feeding nets 125 to 150 um away) and kept one at 47.8
ps. Widening the search to nets up to 150 ps ahead found no other: the upper
levels of the tree are further away. On r10's ratio between placement
estimates and signoff (104 ps estimated, 68.5 ps measured) that is about 31
ps against the limit of 44.4 ps, but it was not measured.

Hold repair after the tree inserted 3,091 buffers. Global routing had no
overflow and read setup +12.2 ps against the 30 ps repair margin, with 184
more hold buffers. Detailed routing ended with no violation after 91 minutes.

ECO stage. On its own extraction, with the final views of the partition's
first ECO attempt, the routed top read setup +46.5 ps and hold -1.2 ps, and
61 pins over the slew limit less 20%. Repair resized 16 cells, inserted 40
hold buffers (hold +10.1 ps, setup +51.8 ps) and padded the 56 new cells.
Rerouting around every cell on a changed net took in 18,642 nets, since the
changed cells sit on wide nets such as the scan enable, and the router's first
pass was still at 70% after 26 minutes. The stage was stopped there, since its
views were about to be replaced by the partition's second ECO attempt, and no
signoff run of the top could finish in the session. Rerouting around the cells
on every changed net is too wide for the top: it should stop at nets of few
pins.

.. image:: images/r11_rdch_top_route.png

The picture is a 40 x 20 um window of the top's routed base result (GDS of
the final stage, gate, active, M1 and M2).

What stays open
---------------

- The top has no signoff run on this rebuild. Its last measured figures are
  r10's, with port skew 68.5 ps on one register and data slew 327.4 ps on
  three pins; the third attempts at both (a branch of its own for a late port
  register, slew margin 20%) are in the flow but unmeasured.
- ``make signoff`` has not run end to end in one go. The stage times above
  put the partition at about 1 h, the top's flow at about 2 h 20 min after it,
  its ECO at 30 to 60 minutes and its signoff run at about an hour.
- The partition's ECO stage hits ``DRT-1231`` on the same pin in every
  rebuild; its cause in the router was not found.
- Two pairs of repeated lines were found before commit and left as they are,
  since changing the files would rerun stages whose results this record
  describes: the box search around a cell in ``flow/eco.tcl`` (the first
  reroute and the retry after ``DRT-1231``), and the branch buffer insertion
  in ``flow/rdch_top/sinks_cts.tcl`` (trial and final).
