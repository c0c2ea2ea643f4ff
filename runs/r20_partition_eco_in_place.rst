r20: the patch routed in place, with every other wire of the partition kept
===========================================================================

Release 1.1's partition ECO, routed on the released wiring, on the release
1.0 databases of r16 in the build folder. The stages ran from ``make
eco-acquisition-rdch_group`` (8 threads). No ``signoff`` run was made on this
form yet; the figures below are the flow's own.

How the patch is routed
-----------------------

``flow/eco_route.tcl`` routes only these nets:

- the patch's nets, from ``eco_patch.txt``;
- every net on a new or resized cell, including the clock leaf nets of the
  seven new flops;
- every released net with a wire on M1 or M2 within 0.1 um of a new or
  resized cell.

Every other net keeps its wire. During routing, each held net gets a copy of
its shapes as special wiring, which the detailed router keeps as fixed
shapes and never rips up. The net's own wire is detached, and its guides are
set aside. After routing, the wire is attached again and checked against its
entry and shape counts, and the guides are put back. The top's wires over
the partition (``scripts/eco_top_blockages.py``, now also those within 40 nm
outside the outline) are routing blockages during routing only, and are
removed afterwards. The stage fails if any held net's wire has changed, if
any routed net has no wire, or if the router writes no violation report.

Forms that failed
-----------------

Each of these was a run of the ``acq_eco`` stage (or a test on a copy of its
database), and each fix is in the script with the form's number:

1. First form: the router crashed as it wrote its result (signal 11 in
   ``dbITerm::setAccessPoint``). The released database's access points are
   now removed before routing, as in a database read from DEF.
2. A test on a copy: the router removed the wires of every special net as it
   wrote its result (40,131 nets lost their wires). Held wires are now
   detached during routing.
3. Second form: the wire check compared a pointer, which the Tcl binding
   returns for ``getLength``, so it reported a false change. It now compares
   entry and shape counts.
4. Third form: incremental global routing gave guides only to nets whose
   cells had moved, which left 17 nets between new cells with no guides and
   no wires. A second round of routing on the held nets in the violations
   (21 nets) stopped with DRT-0218 on their guides. The global router now
   routes once, with every other net held, and there is only one round.
5. Fourth and fifth forms: the second round's own guides, then guides over
   each net's pin box, stopped the router with DRT-0218. The fifth form then
   ran out of memory (47 GB) and was killed. The rounds were removed.
6. Sixth form: routed 806 nets and left 30 violations, all between the
   patch's wires and released M1 or M2 wires at the new cells' pins. The
   released nets beside the new cells are now routed as well.

Result
------

============================= ======== =============================================
stage                         time     result
============================= ======== =============================================
placement, in-place route     684 s    463 new cells legalized; 1,592 nets routed
                                       (806 of the patch, 786 released nets beside
                                       new cells); 38,556 nets held with 567,124
                                       shapes; 1,912 blockages; 0 violations after
                                       6 iterations (1,163, 278, 206, 64, 42, 42, 12,
                                       6, 6, 0 by iteration)
repair round (Vt swaps only)  66 s     setup -67.6 ps before, -8.3 ps after 19 swaps,
                                       on the flow's extraction; hold +16.8 ps
repair round (sizing, Vt)     247 s    setup +16.0 ps after 10 changes, their 56
                                       nets routed in place, 0 violations
final report, GDS             94 s
============================= ======== =============================================

For comparison, r19's flow reroute touched all 15,693 nets and left setup at
-1.8 ps after Vt swaps (-62.9 ps before).

This form routes 1,592 nets where r19 rerouted all 15,693, and keeps every
other wire of release 1.0, including the clock tree's and those along the
partition's edges. A Vt swap round alone no longer closes setup.

The repair round now runs setup and hold repair with sizing and buffering.
Released buffers are kept. New and resized cells are legalized, and their
nets are routed in place the same way (``flow/rdch_group/eco_repair.tcl``).

Its first run followed the stage again from the refactored in-place route
(0 violations, 464 s). It read setup -67.6 ps and hold +16.8 ps before
repair, then crashed at the first Vt swap: signal 11 in the global router's
callback (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``),
because the router's incremental mode had not been started. The round now
starts that mode and routes again the nets of every cell whose master
changed, Vt swaps included, since in that mode a swap removes the wires of
its nets. Its second run stopped in setup repair with RSZ-0074 (rebuffering
the velocity enable's net, as in r18), so setup repair now only sizes cells
up, swaps pins and swaps Vt.

The third run passed (``acq_repair`` 247 s, ``acq_final`` 85 s):

- setup -67.6 ps before repair, +16.0 ps after it;
- hold +16.8 ps before and after;
- 10 cells changed (7 sized up, 3 swapped to another Vt);
- their 56 nets routed in place with 0 violations, and 40,090 nets held.

These slacks are the repair stage's own. After repair they rest on
estimated parasitics for the 56 routed nets, and they are not signoff's.
The partition's views, the top's ECO and the signoff runs were not made
before the session ended.

The top
-------

``flow/rdch_top/eco_views.tcl`` no longer reads the top again from DEF. It
reads the new partition LEF as a library of its own and swaps each partition
instance to the new master in release 1.0's routed top database. It then
removes the released master and its library, so that a lookup by name finds
the new master. A test on the release 1.0 top gave 4 instances swapped,
36,658 wired nets before and after, and the new master's 44,950
obstructions. The top's ECO stage and signoff have not run on this form yet.

Release 1.0 rebuilt
-------------------

On a clean checkout of 8e6ca07 with an empty build folder, ``make
final-rdch_group``, ``make group-final`` and ``make top-flow`` rebuilt release
1.0's databases with the machine shared with the runs above:

- partition flow: 1,459 s;
- partition ECO and views: 20 min;
- top flow and ECO: 85 min.

The final netlists and DEFs of both levels (``eco/6_final.v`` and
``eco/6_final.def``) are byte for byte those of r16. The 1.1 part of ``make
signoff`` was not run.
