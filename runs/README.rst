Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner (SS, 0.63 V, 100 C) with placement parasitics and ideal
clocks; area is the placed cell area without taps.

===== ============ ========== ============ ========== ======== ======== ======= ==========
run   level        stage      setup WNS    setup TNS  hold     overflow DRC     area
===== ============ ========== ============ ========== ======== ======== ======= ==========
r01   rdch_group   placement  -138.8 ps    -21.5 ns   22 fail  not run  not run 6,623 um2
r02   rdch_top     placement  0            0          not run  not run  not run 60,629 um2
r03   rdch_group   placement  +26.5 ps     0          +4.3 ps  not run  not run 5,010 um2
r04   rdch_top     placement  +21.95 ps    0          598 fail not run  not run 47,819 um2
===== ============ ========== ============ ========== ======== ======== ======= ==========

The top's area counts its own cells, SRAMs and partition footprints, by the
plan's definition of its utilization. No run has reached global routing or
DRC yet.
