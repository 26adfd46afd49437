===========
Release 1.0
===========

1. Runs
=======

Release 1.0 is the design of commit "Remove the top's V4 spacing row from the
pending list". Its layouts differ from those of the previous clean-checkout
run (record "Sign-off from a clean checkout, virus") only in the top's
routing, which now blocks V4 over the partitions (record "Top level: V4
spacing at the partitions' pins").

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of that
commit with an empty build folder. It built both levels from the RTL,
ran the whole sign-off run of each (``clean_sector3`` and ``clean_top3``),
the equivalence checks, the hand-off set and the project's own checks. The
rebuilt DEF, GDS and final netlists of both levels equal those of the
working build, byte for byte. Then ``make release-pce_sector`` and ``make
release-pce_top`` ran in the same clone, each into its own folder
(``release_sector`` and ``release_top``). The partition's release run was
started while ``make signoff`` was still running the partition's whole run,
with six jobs in place of eight, since both read the same finished layout.

The partition's slack figures in ``signoff.csv`` were older than its
layout; they were recorded again in the same clone from the release layout
(``--only slack --record``, run ``record_sector``), so that the file holds
the figures of the released layouts of both levels.

2. Verdicts
===========

The verdict lines of the four runs are given below::

  clean_sector3   SIGNOFF PASS pce_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clean_top3      SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  release_sector  SIGNOFF PASS pce_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release_top     SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's DRC deck, which failed the previous run, now passes in both runs of
the top::

  clean_top3    PASS  drc          3 of 3 items passed, 4467 s
  release_top   PASS  drc          3 of 3 items passed, 4126 s

The equivalence checks of both levels (synthesized and routed netlists
against the RTL) pass, and the damaged netlist fails as it must. ``make
handoff`` builds both hand-off sets with every view check passing. The
project's own checks give::

  bench_fourstate: PASS (12 of 12)
  clock_skew: PASS (12 of 12)
  clock_slew: PASS (1 of 1)
  flat_timing: PASS (6 of 6)
  floorplan: PASS (2 of 2)
  reset_xcheck: PASS (1 of 1)
  scan_shift: PASS (2 of 2)
  slvt_share: PASS (2 of 2)

Flat timing of the top with all eight partitions, from the hand-off
netlists, SPEF and SDC, gives +7.1 ps of setup at SS and +7.3 ps of hold at
SS (+7.1 ps at FF), with a partition skew of 24.1 ps at SS and 26.5 ps at FF
(limit 60) and a level skew of 57.1 ps at SS and 57.9 ps at FF (limit 120).
SLVT cells are 12.9% of the partition and 8.9% of the top (limit 32%). The
scan shift check passes the partition's 4 chains of 969 or 970 and the top's
48 chains, the longest 1,366, 1.24 times the mean.

3. Figures against the targets
==============================

The figures below come from the release runs. The whole runs of ``make
signoff`` gave the same figures, since they judged the same layouts.

===================================  =================  =================  =================
Figure                               Target             release_sector     release_top
===================================  =================  =================  =================
setup slack at SS, every mode        0                  +15.2 ps           +14.0 ps
hold slack at SS, TT and FF          0                  +25.0 ps           +5.5 ps
clock skew                           60 ps / 120 ps     27.0 ps            36.1 ps
clock slew at the sinks              60 ps              28.8 ps            27.6 ps
power at virus                       95 mW / 790 mW     95.78 mW           856.2 mW
                                     (plan, DR-10)
IR drop VDD at virus power           0.6% / 1.8%        0.33% (2.29 mV)    1.34% (9.37 mV)
IR drop VSS at virus power           0.6% / 1.8%        0.30% (2.07 mV)    1.45% (10.17 mV)
DRC, LVS, router violations          none               none               none
throughput (bench ``workload``)      900 per 1,000      949                949
coverage, lines and branches         90%                100%, 100%         100%, 100%
mutants, general and control         26 of 30,          29 of 30,          28 of 30,
                                     14 of 20           17 of 20           19 of 20
die area                             24,081 /           24,080 um2         302,253 um2
                                     302,254 um2
===================================  =================  =================  =================

The top's worst hold path runs from the input ``res_ready`` to an output
FIFO register of the result merge; the flow's ECO stage read +12.3 ps there
on its own extraction. The power is at the typical corner and rests on the
SRAM's typical-only views, and each partition counts at the 95.78 mW of its
own virus run, every one at its full rate (review row DR-20).

4. Time
=======

``make signoff`` took 106 minutes, from 14:38 to 16:23 UTC. Its checks
took 22 minutes in the partition's whole run and 75 in the top's, whose DRC
deck ended last. The partition's release run took 27 minutes beside it, and
the top's release run 69, from 16:33 to 17:42 UTC, after ``make signoff``
had ended. The release runs gave the same 173 figures as the whole runs,
but for the simulation's own run time. The partition's slack record took 5
minutes.

5. Not run or not judged
========================

The sign-off command judges no antenna rule on this kit, freezes nothing and
plants no fault of the project's own, so those checks are not applicable.
The DRC deck ran on a fifth of the 10 um windows, 619 of 3,094 at the top
and 52 of 260 at the partition, as the command samples a die of this size,
and the markers of the rules that stock blocks break too are not judged.
ASAP7 has no LVS deck: the metal and vias of the GDS were traced to the
cells' pins, with no device extracted, and the partitions were traced to
their pins at the top, not inside. The partitions are timed at the top by
their own timing views, and flat only by the project's own check. Power and
IR rest on the typical-only SRAM views. The virus keeps six of the eight
partitions at their full rate, which is all that the engine can do (DR-20).
