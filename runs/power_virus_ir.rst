=========================================
Power virus and IR closure of both levels
=========================================

1. Activity
===========

The power and IR figures of the signed-off layouts came from the workload
run, whose evenly spread queries keep a partition busy in about 75% of its
cycles over a smooth image (review row DR-19). The virus run of the
specification, section 15.2, replaced it as the activity of both levels, over
its measured window of 20,000 cycles::

  FIGURE virus_from_ns 13829
  FIGURE virus_to_ns 28628
  FIGURE virus_walk_permille_s0 996
  FIGURE virus_bank_read_permille_s0 996
  ...
  FIGURE virus_walk_permille_s5 997
  FIGURE virus_walk_permille_s6 0

The first mix, one straddling query after each window inside a sector,
was measured with the testbench before the run was written as it stands. It
did not saturate the partitions, because the result merge grants one landing
buffer a cycle and a straddling query holds a merge slot until its second
half arrives (review row DR-20). The measurements were as follows.

============================  ============  ============  ===============
Mix                           Queries per   Walk share    Bank-read share
                              1,000 cycles  per mille     per mille
============================  ============  ============  ===============
spread over 8, no straddle    1,000         747           747
spread over 8, 30% straddle   767           about 747     not printed
spread over 8, 50% straddle   516           577           417
sectors 0 to 5, no straddle   1,000         996 to 997    996 to 997
============================  ============  ============  ===============

The run keeps sectors 0 to 5 busy. The partition's power comes from
``u_sector0``, one of them, and the top counts every partition with that
power::

  note: activity is counted from 13829 to 28628 ns of the run's 28712.6
  note: each pce_sector counts with the 95.78 mW of its own run

2. Partition
============

The partition's layout is unchanged. Its whole run on the virus activity
(``build/signoff/pce_sector``) passed every check but the record, which still
held the workload's power, and ``sector_record`` then recorded the new
figures. The figures are given below.

======================  ======================  ======================
Figure                  Workload (before)       Virus (after)
======================  ======================  ======================
power                   82.65 mW                95.78 mW (plan 95 mW)
IR drop VDD             0.224%                  0.33% (limit 0.6%)
IR drop VSS             0.206%                  0.30% (limit 0.6%)
setup slack at SS       +15.2 ps                +15.2 ps
hold slack              +25.0 ps                +25.0 ps
======================  ======================  ======================

The partition keeps 0.27 points of margin on VDD and 0.30 on VSS, so its
grid is left as it is.

3. Top
======

The layout that had passed at 723.0 mW failed on the virus activity
(``top_before``, commit "Describe the power-virus run and why it keeps six
partitions busy", with the earlier layout)::

  ir/VDD.log  Percentage drop  : 2.14 %
  ir/VSS.log  Percentage drop  : 2.25 %
  FAIL  ir    worst 15.72 mV against 12.6 mV (1.8%)

The worst drop lay in the corridor east of the center block, at x = 750 to
760 um and y = 228 to 240 um, on the clock root buffers and the output
registers of the spines of partitions 6 and 7, where every cell hangs from
M1 and M2 rails between M5 straps 10.864 um apart. The partitions themselves
dropped 4.3 to 8.6 mV, mostly in the spreading from the bumps through the M8
and M9 mesh, which already has the densest pitch its spacing rules allow.
The top's own logic had risen from about 62 to 90 mW with the virus.

The map of that run is ``pce_top_ir_VSS_before_m5.png``, drawn from
``top_before`` by the project's map script.

The M5 pitch was halved to 5.432 um (commit "Halve the top's M5 strap pitch
to 5.432 um"), in the same layout as the 16 top scan chains of review row
DR-22. The straps take vertical tracks only, 5.7% of M5, and the spine's
M4 and M6 tracks are unchanged. The global route of that layout has 238 gcell
edges over the adjusted capacity, against 1,770 before, and it routed with no
violation. The two changes came in one layout, so the route figure is not
attributed to either. The figures before and after are given below.

======================  =======================  =======================
Figure                  Before (``top_before``)  After (``top_after``,
                                                 ``top_timing``)
======================  =======================  =======================
power                   856.9 mW                 856.6 mW (plan 790 mW)
IR drop VDD             2.14%                    1.34% (limit 1.8%)
IR drop VSS             2.25%                    1.45% (limit 1.8%)
setup WNS at SS         +3.3 ps                  +14.5 ps
setup TNS               0                        0
hold at SS / FF         +24.5 / +10.7 ps         +28.6 / +12.1 ps
clock skew (sign-off)   not measured             35.5 ps
ECO stage slack         +10.0 / +12.2 ps         +12.2 / +12.2 ps
======================  =======================  =======================

The before column's timing comes from the earlier layout's whole run at
723.0 mW, since timing does not depend on the activity. The top keeps 0.46
points of margin on VDD and 0.35 on VSS. With the partition's own drop the
worst path from the bumps to a cell drops 1.34% + 0.33% = 1.67% on VDD and
1.45% + 0.30% = 1.75% on VSS, within the 2.4% that the specification allows
at virus power, so 1.25 times that power stays within 3% per rail.

The die's 856.6 mW is 8% over the plan's 790 mW (review row DR-10), 766.2 mW
of it in the partitions (8 x 95.78 mW) and 90.3 mW in the top's own logic,
against 30 mW planned. That figure counts all eight partitions at their full
rate, which the engine can't reach together (DR-20).

4. Not run
==========

The grid of the top was changed once, and no other grid variant was tried.
The maps in ``runs/`` are drawn from ``top_after`` and from the partition's
whole run.
