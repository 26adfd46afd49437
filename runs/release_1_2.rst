===========
Release 1.2
===========

1. Runs
=======

Release 1.2 is the re-spin of both levels (record "Release 1.2: re-spin of
both levels"). Its sign-off ran in a clone of the repository with an empty
build folder, from 11:16 UTC. The layouts were built there by ``make
signoff`` at commit "Run the top's floorplan and scan plan check on its
final layout in the own sign-off", and the later commits change records,
documents and the recorded figures only, so the layouts were not built
again. A memory guard stopped that ``make signoff`` in the partition's
whole run, while the top's recording runs were made (record "Release 1.2:
re-spin of both levels", section 8). The clone was then brought to commit
"Record the re-spun top's sign-off figures (runs record_top and
record_power2 of the sign-off command)", and ``make signoff``'s steps ran
there one by one in its order.

====================================  =============  =====================
Step                                  Time (UTC)     Result
====================================  =============  =====================
layouts and views of both levels      11:16 - 11:27  built
``make signoff-pce_sector``           13:31 - 14:06  SIGNOFF PASS, 29
``make signoff-pce_top``              14:20 - 15:46  SIGNOFF PASS, 30
equivalence checks and failing case   14:21 - 14:24  all as expected
``make handoff``                      14:24, 15:54   both sets built
``make own-signoff``                  15:55 - 15:57  every check passes
====================================  =============  =====================

The partition's whole run ran at the earlier commit, whose files differ
from the later one only in the top's recorded figures and in records.

2. Verdicts
===========

The verdict lines of the two whole runs are given below::

  pce_sector  SIGNOFF PASS pce_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pce_top     SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run passes ``levels`` on the partition's whole run beside it and
``record`` on the recorded figures::

  pce_top     PASS  drc          3 of 3 items passed, 5120 s
  pce_top     PASS  levels       1 of 1 items passed, 0 s
  pce_top     PASS  goals        2 of 2 items passed, 0 s
  pce_top     PASS  record       37 of 37 items passed, 0 s

The equivalence checks of both levels (synthesized and final netlists
against the RTL) pass, and the damaged netlist fails as it must. ``make
handoff`` builds both hand-off sets with every view check passing, and the
LEFs' pins equal those of release 1.1 (``make lef-pins-LEVEL``, record
"Release 1.2: re-spin of both levels", section 6). The project's own
checks give::

  bench_fourstate: PASS (12 of 12)
  clock_skew: PASS (12 of 12)
  clock_slew: PASS (1 of 1)
  flat_timing: PASS (6 of 6)
  floorplan: PASS (4 of 4)
  floorplan_top: PASS (1 of 1)
  reset_xcheck: PASS (1 of 1)
  scan_shift: PASS (4 of 4)
  slvt_share: PASS (2 of 2)

3. Figures against the targets
==============================

The figures below come from the two whole runs and the own checks.

===================================  ===================  =================  =================
Figure                               Target               pce_sector         pce_top
===================================  ===================  =================  =================
setup slack at SS, every mode        release 1.0's, or    +15.2 ps           +11.8 ps
                                     +10 ps with a
                                     record
hold slack at SS, TT and FF          +5 ps                +24.6 ps           +11.7 ps
clock skew, one level                60 ps                27.4 ps            35.6 ps
clock skew across the hierarchy      120 ps                                  61.6 ps
(own ``clock_skew``, SS)
clock slew at the sinks              60 ps                29.0 ps            31.0 ps
power at virus                       95 mW / 845 mW       95.95 mW           857.3 mW
                                     (plan)
IR drop VDD at virus power           0.6% / 1.8%          0.24% (1.71 mV)    1.29% (9.02 mV)
IR drop VSS at virus power           0.6% / 1.8%          0.26% (1.83 mV)    1.52% (10.65 mV)
DRC, LVS, router violations          none                 none               none
throughput (bench ``workload``)      900 per 1,000        949                949
coverage, lines and branches         90%                  100%, 100%         100%, 100%
mutants, general and control         26 of 30,            29 of 30,          28 of 30,
                                     14 of 20             17 of 20           19 of 20
longest scan chain against the mean  1.5 times            1.00               1.24
spare groups, farthest register      about 1%, 50 um      24, 23.3 um        96, 25.0 um
die area                             24,081 /             24,080 um2         302,253 um2
                                     302,254 um2
===================================  ===================  =================  =================

Setup at the top stays below release 1.0's +14.0 ps, with the record "Release
1.2: re-spin of both levels" (section 5) giving the paths and the attempts.
The power is at the typical corner and rests on the SRAM's typical-only
views, and each partition counts at the 95.95 mW of its own virus run,
every one at its full rate (review row DR-20).

4. Release runs
===============

``make release-pce_top`` was started at 15:07 UTC beside the top's whole
run and stopped by the memory guard at 15:13, and started again at 15:17.
``make release-pce_sector`` was started at 14:24 and at 15:18 and stopped
by the guard both times, at 15:11 and 15:25, while two top runs were in
their heaviest checks. A third start of the partition's, at 16:00, ran
beside the top's. At 16:47 UTC, when this record was written, neither had
ended: the top's had passed 26 checks and the partition's 21, none had
failed, and the top's DRC deck and the partition's last checks were still
running. Release 1.2 is therefore signed off by the whole runs above and
not yet under the release bars.
