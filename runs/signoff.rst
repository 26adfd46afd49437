=====================================
Sign-off from a clean checkout, virus
=====================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
"Bring the interface, unit and floorplan documents to the 48 chains, the west
pins and the bump grid of the layout", with an empty build folder. While the
partition's sign-off run went on, the clone was fast-forwarded to commit
"Record the top's figures on its new layout and the virus activity", which
changed only ``runs/signoff.csv``, so that the top's record check compared
its figures with those of its own layout. The rebuilt synthesized netlists,
DEF files, final netlists and timing views of both levels equal those of the
working build, byte for byte.

2. Verdicts
===========

The partition is signed off. The top passes every check but the DRC deck,
which finds three pairs of V4 cuts 30 nm apart, against 33 nm, at the north
edge of partitions 1, 3 and 7. In each pair one cut is the partition's own,
under the end of an M5 pin stub (for example ``sq_data[86]`` of ``u_sector1``
at 42.588, 189.996 um in the partition), and the other is the top router's,
placed on the same stub 54 nm higher. The partition's abstract shows the pin
but not its cut, so the top's router sees no conflict. The deck ran on 619 of
the 3,094 windows. A scratch count on the two DEF files, not a project
check, of the top's V4 cuts inside the partitions' outlines against the
partition's own V4 cuts finds 11 pairs with the same 54 nm pitch, on
partitions 1, 2, 3, 5 and 7, the three above among them. The miss
stands in ``signoff/pending``, with the fix to be made (a V4 blockage over the
partitions' pin band in the top's route, so that every pin is reached on M5).

The verdict lines are given below::

  SIGNOFF PASS pce_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL pce_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
  FAIL  drc  3 of 4 items passed, 5134 s
        fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (457.16, 195.15) in pce_top,
             (1093.12, 195.15) in pce_top, (179.24, 195.15) in pce_top; stock blocks have none
        note: the deck ran on 619 of the die's 3094 windows; --seed draws others

The equivalence checks of both levels (synthesized and routed netlists
against the RTL, and the failing case) pass, ``make handoff`` builds both
hand-off sets with every view check passing, and the project's own checks
give::

  bench_fourstate: PASS (12 of 12)
  clock_skew: PASS (12 of 12)
  clock_slew: PASS (1 of 1)
  flat_timing: PASS (6 of 6)
  floorplan: PASS (2 of 2)
  reset_xcheck: PASS (1 of 1)
  scan_shift: PASS (2 of 2)
  slvt_share: PASS (2 of 2)

Flat timing of the top with all eight partitions, from the hand-off
netlists, SPEF and SDC, gives +7.1 ps of setup at SS and +28.6 ps of hold at
SS, with a partition skew of 24.1 ps (limit 60) and a level skew of 59.5 ps
(limit 120). SLVT cells are 12.9% of the partition and 10.1% of the top (limit
32%). The scan shift check passes 4 chains of 969 or 970 at the partition
and 48 chains at the top, the longest 1,366, 1.24 times the mean.

3. Figures
==========

The main figures of both runs are given below.

=================================  ==================  ==================
Figure                             pce_sector          pce_top
=================================  ==================  ==================
setup slack at SS                  +15.2 ps            +14.5 ps
hold slack at SS and FF            +25.0 ps            +12.1 ps
clock skew                         27.0 ps             35.5 ps
power at virus                     95.78 mW            856.6 mW
IR drop, worst rail                0.327% (2.29 mV)    1.449% (10.14 mV)
coverage, lines and branches       100%, 100%          100%, 100%
mutants, general and control       29 of 30, 17 of 20  28 of 30, 19 of 20
die area                           24,080 um2          302,253 um2
=================================  ==================  ==================

4. Time
=======

The partition's whole run took 28 minutes and the top's 86, and the whole
``make signoff`` up to the top's verdict 120 minutes. The equivalence checks,
the hand-off set and the project's own checks were then run in the same clone
by hand, since make stops at the failed run; they took 5 minutes.

A trial layout of the top, not committed, blocked V4 over every partition's
outline before global routing, so that the top reaches each pin on M5. It
routed with no router violation and 241 gcell edges over the adjusted
capacity, the ECO stage ended at +10.4 ps of setup and +12.3 ps of hold, and
the same count found no top V4 cut inside a partition. Its DRC deck was not
run.

5. Not run or not judged
========================

The release bars (``make release``) were not run at this commit. The sign-off
command judges no antenna rule on this kit, freezes nothing and plants no
fault of the project's own. Power and IR rest on the typical-only SRAM views.
