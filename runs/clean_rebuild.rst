====================================
Rebuild from a clean checkout
====================================

1. Failure
==========

``make signoff`` was run on a fresh clone of commit "Sign off both levels and
record the passing runs", with an empty build folder and eight threads. It
synthesized the top and stopped before any layout stage::

  make: *** No rule to make target 'build/pce_sector/views/pce_sector.lef',
    needed by 'build/pce_top/floorplan.stamp'.  Stop.

The earlier builds had not shown this, because the partition's layout and
views were always made by a make call of their own before the top's.

2. Cause
========

The ``signoff`` target listed ``views-pce_sector`` and the partition's hand-off
views as prerequisites. Both were reached only through pattern rules, so make
took them for intermediate files. With ``.SECONDARY`` it then never
considered them, went on to ``pce_top-final``, and found no rule for the
partition's LEF, since ``6_final.lef`` did not exist yet and no rule named
it as a product of the final stage.

3. Fix
======

The final stage's side files (netlist, DEF, abstract), the merged GDS, the
hand-off views and ``views-LEVEL`` now have static rules, and ``views-LEVEL``
is phony. ``make signoff`` builds the partition with its views, then the top,
each in a make call of its own, as ``make ci`` does (commit "Build the
partition's views by static rules and sign off in ordered steps").

4. Results
==========

The second attempt, on a fresh clone of that commit, ran ``make signoff``
through every stage of both levels, both whole sign-off runs, the
equivalence checks and the project's own checks. Every file that it built
and that the earlier build had made is byte for byte equal to that build's,
as the table below shows, so the flow repeats exactly with its pinned thread
count.

==================  ==========  ==========
File                Partition   Top
==================  ==========  ==========
``synth.v``         equal       equal
``6_final.v``       equal       equal
``6_final.def``     equal       equal
``6_final.lef``     equal       equal
``6_final.gds``     equal       equal
``6_final_ss.lib``  equal       equal
``6_final_ff.lib``  equal       equal
==================  ==========  ==========

The verdicts of that rebuild are given below.

==============================  ==============================================
Step                            Result
==============================  ==============================================
Partition's whole sign-off run  SIGNOFF PASS, 27 checks passed, record within
                                2% of ``signoff.csv``
Top's whole sign-off run        SIGNOFF PASS, 29 checks passed, with the
                                partition's run as its level check
Equivalence checks              both synthesized and both routed netlists
                                equivalent, the damaged netlist not
Own checks                      all eight pass (flat timing, skew, SLVT,
                                floorplan, scan shift, four-state reset, the
                                ten testbench runs in four states, clock
                                slew)
==============================  ==============================================

The lock check was not applicable in that clone, since the locked limits are
compared only in the project's own checkout, where it passes.
