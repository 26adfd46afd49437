===========
Release 1.1
===========

1. Runs
=======

Release 1.1 is the design of commit "Bring the release 1.1 record to the
release run's 27 passed checks": the release 1.0 levels, unchanged, and the
ECO of the top that adds the four event counters (record "Top level:
release 1.1 event counters as ECO"). Its layout is that
of commit "Drive the counters' leaves from strong copies a third of the way
to their groups"; the later commits change documents and records only.

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of that commit with an
empty build folder. Its layout steps (``pce_sector-final``, the partition's
views, ``pce_top-final``, ``views-pce_top``, the ECO's GDS and views) were
first run by themselves, in the order that ``make signoff`` runs them, from
03:07 to 03:16 UTC, while the working build's release run of the ECO used
the memory; ``make signoff`` then ran whole from 04:02, found those results
up to date and went on. It ran the whole sign-off run of each level
(``clean_sector4``, ``clean_top4`` and ``clean_eco1``), the equivalence
checks, the hand-off sets and the project's own checks of both releases.
The rebuilt DEF, GDS and final netlists of all three layouts equal those of
the working build, byte for byte.

``make release-pce_top_eco1`` then ran in the same clone into its own folder
(``release_1_1``). It was first started at 06:22 UTC, while ``make
signoff`` was in the ECO's whole run, and a memory guard on the machine
stopped it three minutes later, when the two runs together left 3.3 GB
free. It was started again at 06:42, once the whole run had reached its DRC
deck, and ran to its end beside that run and the rest of ``make signoff``;
both read the same finished layout.

An earlier release run of the ECO in the working build (``release_eco1``)
passed 30 checks and failed ``levels``, since that build folder still held
a partition run from before the virus activity (record "Top level: release
1.1 event counters as ECO", section 6).

2. Verdicts
===========

The verdict lines of the four runs are given below::

  clean_sector4  SIGNOFF PASS pce_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clean_top4     SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  clean_eco1     SIGNOFF PASS pce_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
  release_1_1    SIGNOFF PASS pce_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's configuration passes the ``frozen``, ``levels`` and ``goals``
checks, which the 1.0 configurations do not have or do not judge::

  clean_eco1     PASS  frozen       4 of 4 items passed, 276 s
  clean_eco1     PASS  drc          3 of 3 items passed, 4777 s
  clean_eco1     PASS  levels       1 of 1 items passed, 0 s
  clean_eco1     PASS  goals        6 of 6 items passed, 0 s
  clean_eco1     PASS  record       37 of 37 items passed, 0 s
  release_1_1    PASS  frozen       4 of 4 items passed, 324 s
  release_1_1    PASS  drc          3 of 3 items passed, 4804 s
  release_1_1    PASS  levels       1 of 1 items passed, 0 s
  release_1_1    PASS  goals        6 of 6 items passed, 0 s
  release_1_1    PASS  record       37 of 37 items passed, 0 s

The equivalence checks of both 1.0 levels and of the ECO (synthesized and
final netlists against the RTL, the ECO's against the patched RTL) pass,
and the damaged netlist fails as it must. ``make handoff`` builds the hand-off
sets of both 1.0 levels and of the ECO top with every view check passing;
the ECO's abstract has the same 580 pins, the same size and the same pin
shapes as the 1.0 top's (``handoff_lef_pins``), and its IR maps are drawn
again from ``clean_eco1`` (``pce_top_eco1_ir_VDD.png`` and
``pce_top_eco1_ir_VSS.png`` in this folder). The project's own checks
give, for the 1.0 levels and for the ECO top::

  1.0 levels                          ECO top
  bench_fourstate: PASS (12 of 12)    bench_fourstate: PASS (12 of 12)
  clock_skew: PASS (12 of 12)         clock_skew: PASS (6 of 6)
  clock_slew: PASS (1 of 1)           clock_slew: PASS (1 of 1)
  flat_timing: PASS (6 of 6)          flat_timing: PASS (6 of 6)
  floorplan: PASS (2 of 2)            floorplan: PASS (1 of 1)
                                      floorplan_top: PASS (1 of 1)
  reset_xcheck: PASS (1 of 1)         reset_xcheck: PASS (1 of 1)
  scan_shift: PASS (2 of 2)           scan_shift: PASS (1 of 1)
  slvt_share: PASS (2 of 2)           slvt_share: PASS (1 of 1)

Flat timing of the ECO top with all eight partitions, from its hand-off
netlist, SPEF and SDC, gives +7.1 ps of setup and +9.4 ps of hold at SS
(+7.3 ps at FF), with a partition skew of 24.1 ps at SS and 26.5 ps at FF
(limit 60) and a level skew of 57.1 ps at SS and 57.9 ps at FF (limit 120),
as at release 1.0. SLVT cells are 9.2% of the ECO top's cells (limit 32%).
The scan shift check passes its 48 chains, the longest 1,413 (chain 35),
1.28 times the mean of 1,104.5.

3. Figures against the targets
==============================

The figures below come from the release runs: ``release_top`` for release
1.0 (record "Release 1.0") and ``release_1_1`` for the ECO. The whole runs
``clean_top4`` and ``clean_eco1`` gave the same figures, since they judged
the same layouts, and so did the working build's ``release_eco1``.

===================================  =================  =================  =================
Figure                               Target             release_top (1.0)  release_1_1
===================================  =================  =================  =================
setup slack at SS, every mode        0, and no lower    +14.0 ps           +10.4 ps
                                     than 1.0 unless
                                     a record shows
                                     why
hold slack at SS, TT and FF          0, as above        +5.5 ps            +6.5 ps
clock skew, one level                120 ps             36.1 ps            36.3 ps
clock skew across the hierarchy      120 ps             57.9 ps            57.9 ps
(own ``clock_skew``, FF)
clock slew at the sinks              60 ps              27.6 ps            42.2 ps
power at virus                       790 mW (plan)      856.2 mW           856.8 mW
IR drop VDD at virus power           1.8%               1.34% (9.37 mV)    1.34% (9.38 mV)
IR drop VSS at virus power           1.8%               1.45% (10.17 mV)   1.45% (10.17 mV)
DRC, LVS, router violations          none               none               none
cells moved, added, removed          0, 1,900, 720      --                 0, 1,653, 431
nets rerouted                        7,600              --                 4,016
throughput (bench ``workload``)      900 per 1,000      949                949
coverage, lines and branches         90%                100%, 100%         100%, 100%
mutants, general and control         26 of 30,          28 of 30,          28 of 30,
                                     14 of 20           19 of 20           19 of 20
die area                             302,254 um2        302,253 um2        302,253 um2
===================================  =================  =================  =================

The partition's figures are those of release 1.0, whose layout the release
1.1 run rebuilt byte for byte. Setup at SS fell below release 1.0's
+14.0 ps; the record "Top level: release 1.1 event counters as ECO"
(section 4) gives the path and why it moved, and it stays positive. The
slew at the sinks rose from 27.6 to 42.2 ps at the counters' leaf buffers,
within the 60 ps limit. The bounds on cells and nets are the
specification's (section 16.3).

4. Time
=======

``make signoff`` took 184 minutes, from 04:01 to 07:05 UTC, its layout steps
having been run before it (03:07 to 03:16). Its checks took 22 minutes in
the partition's whole run, 73 in the top's and 80 in the ECO's, whose DRC
deck ended last in each top run; the equivalence checks, the hand-off sets
and the project's own checks took the last 8. The ECO's release run took 81 minutes, from
06:42 to 08:03 UTC, beside the end of ``make signoff``; it gave the same
178 figures as ``clean_eco1``, but for the simulation's own run time.

The test command of the README, ``.ci/run`` (``make ci``), ran in another
fresh clone of the release commit with an empty build folder and an empty
home folder, from 07:43 to 08:14 UTC, beside the end of the release run:
it passed in 30 minutes 33 seconds.

5. Not run or not judged
========================

Everything that the record "Release 1.0" lists as not run or not judged
holds for release 1.1 too: no antenna rule on this kit, no fault of the
project's own, the DRC deck on the windows that the sign-off command
samples, no device extraction in LVS, the partitions timed flat only by the
project's own check, power and IR on the typical-only SRAM views, and six of
the eight partitions at their full rate in the virus (DR-20). The ECO's
figures for the counters' events in the virus run come from the patched
testbench, in which the transfer counters count.
