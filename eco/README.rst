=================================
All-layer ECO on a routed top
=================================

Release 1.1 added the event counters as an ECO on the routed release 1.0
top. Release 1.2 folds that change into the sources and lays both levels
out again, so the ECO's patches, build and configuration are retired. Its
scripts stay as the method for the next all-layer ECO; a metal-only change
on the spare cells is given in the integration notes, section "Spare cells
and metal-only changes".

1. Method
=========

=============================  ==============================================
Script                         Step
=============================  ==============================================
``flow/eco/cone_patch.py``     fan-in cones of the new and changed registers,
                               from the synthesized netlists of the released
                               and the changed RTL, as a list of cells and
                               connections
``flow/eco/function.tcl``      the edit on the routed database: the cones'
                               cells, their clock leaves and scan stitch
                               (``flow/eco/scan_insert.tcl``), placed and
                               routed with every released cell locked
``flow/eco/timing.tcl``        timing repair on the routed edit, with
                               footprint-only sizing of released cells
``flow/eco/eco_picture.py``    the edit's cells drawn over the released
                               layout
``flow/eco/port_report.py``    stream port paths from a sign-off run's timing
                               tables
=============================  ==============================================

The changed RTL was kept as a patch on the released sources and applied to
a copy in the build folder, which the ECO's synthesis, testbench and
sign-off read. The sign-off configuration held a ``[frozen]`` table on the
released layout, with goals on the cells moved, added and removed and the
nets rerouted, from the bounds that the specification derives for the
change.

2. Rebuilding release 1.1
=========================

The make rules, patches and sign-off configuration of the release 1.1 ECO
are those of its release commit, which the README names with the commands
that rebuild it in a worktree and build folder of its own.
