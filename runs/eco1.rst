=============================================
Top level: release 1.1 event counters as ECO
=============================================

1. Change and method
====================

Release 1.1 adds four event counters to the top's register file and moves the
revision to 2 (specification, section 16). The patched RTL is synthesized with
the 1.0 script, and the ECO stage copies the fan-in cones of the 132 new and
35 changed registers from that netlist into the routed 1.0 top: 1,256 cone
cells and 132 flops in, 430 cells of the old cones out. The stage, the flow's
repair rounds and its final stage run in about two and a half minutes on 8
threads (commit "Drive the counters' leaves from strong copies a third of the way to their groups").

2. Runs that decided something
==============================

The runs below were made on the way, each on the routed 1.0 top. Figures are
the flow's own at the stage named, in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Run
     - Result
     - Fix that followed
   * - The layout tool's netlist update with the patched synthesis
     - 90,730 nets rewired, 42,520 cells added and 55,497 removed, since
       resynthesis maps the whole top differently
     - copy of the changed registers' cones only (DR-31)
   * - Cones on the nearest free leaves, packed at their connections
     - setup -496 and hold -130 after routing; the counter increment a
       14-gate ripple chain, and leaves of 418 and 687 ps arrival side by
       side
     - nibble carry in the RTL (DR-32), leaves chosen by arrival (DR-33)
   * - Hold repaired by the flow's rounds
     - 840, 805 and 950 hold cells on 1.0 paths to mend two event flops;
       ``ref_valid`` to ``qry_ready`` lost 29 ps of setup to one of them
     - hold mended at missing ends only (DR-34)
   * - Leaf buffers copied onto one branch, beside their groups
     - that branch's leaves arrived 33 ps later at SS, and 1.0 paths lost up
       to 27 ps of hold
     - one copy a branch, beside its template (DR-33)
   * - Cells packed within 40 um of their connections
     - 2,252 router markers left after the edit session
     - bins of 10 um at 35% of their fill, then 25% (DR-36)
   * - A chain-end inverter removed, one added behind the port buffer
     - setup -330 on the last flop of chain 38; ``scan_out[36]`` and
       ``[37]`` high in functional mode
     - chain ends traced to the ``scan_mode`` gate (DR-35)
   * - First whole sign-off run of the ECO (stopped after its timing
       groups)
     - ``electrical`` failed: ``qry_valid`` and ``res_ready`` met logic with
       no buffer between; ``slack`` and ``frozen`` passed
     - new logic behind the port buffers (DR-37)

The final layout's stage reports read as follows: the edit placed with setup
-1,116 ps (unsized cones), routed with 0 markers at setup -6.7 ps and hold
-18.1 ps, hold mended with 3 cells to +11.8 ps, and after the repair rounds
setup +3.0 ps and hold +11.8 ps, with 0 router markers and 0 wiring faults.
The 132 new flops went into the chains in 11 stretches, and the end rule
added 3 chain-end inverters and removed one. Compared with release 1.0 in the
flow's extraction, the 1.0 flops arrive at most 8.4 ps later at SS (4.2 ps at
FF, 0.6 ps and 0.3 ps on average), and the new flops arrive from 652 to 671 ps
at SS, against 658 ps for the read data registers.

3. Frozen check
===============

The whole run ``clean_eco1`` of the clean-checkout ``make signoff`` and the
release run ``release_1_1`` (record "Release 1.1") compare the final
layout with the 1.0 top as make rebuilt it in the same build folder::

  clean_eco1   PASS  frozen       4 of 4 items passed, 276 s
  release_1_1  PASS  frozen       4 of 4 items passed, 324 s

The check passes its items (``ports``, ``pins``, ``pin_order`` and
``outline``), and the ``goals`` check passes its 6 of 6 items, the
configuration's bounds among them. The figures of both runs equal those of
the partial run ``frozen_eco1`` (``--only frozen,goals``) and are given
below against the specification's bounds, all of which they meet::

  PASS  frozen       4 of 4 items passed, 183 s
  figures: cells_added=1653 cells_removed=431 cells_resized=0 cells_moved=0 nets_rerouted=4016

==============  ======  =================================
Figure          Run     Bound (specification, 16.3)
==============  ======  =================================
cells_added      1,653  1,900
cells_removed      431  720
cells_resized        0  not bounded
cells_moved          0  0
nets_rerouted    4,016  7,600
==============  ======  =================================

The added cells are the 1,388 cone cells and flops, 8 leaf buffers, the
chain-end inverters and the sizing, repair and hold buffers. The removed
cells are the 430 cells of the old cones and the chain-end inverters that
the end rule took off (``eco_removed.txt`` in the build folder lists the
cones' cells). Fill, decap and tap cells are not counted by the check.

4. Before and after
===================

"Before" is release 1.0's top (``release_top``), "after" the ECO's
release run ``release_1_1`` (record "Release 1.1"), whose figures equal
those of the recording run ``record_eco1`` and of the whole run
``clean_eco1``. Skew across the hierarchy and the SLVT share come from the
project's own checks of each layout.

The figures below are in ps, mW and percent of the supply.

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1 (ECO)
=====================================  ===================  ===================
setup at SS, func and mbist            +13.95               +10.38
setup at SS, shift                     +1,525.5             +1,525.3
TNS at SS, every mode                  0                    0
hold at SS / TT / FF, func and mbist   +5.54 / +9.19 /      +6.46 / +7.70 /
                                       +6.46                +6.64
hold at SS / FF, shift                 +7.53 / +6.00        +7.08 / +6.51
clock skew, sign-off (one level)       36.1                 36.3
clock skew across the hierarchy,       57.1 / 57.9          57.1 / 57.9
flat, SS / FF (own ``clock_skew``)
clock slew at the sinks, worst         27.6                 42.2
SLVT share of logic cells (own)        8.9%                 9.2%
power at the virus                     856.18 mW            856.79 mW
IR drop VDD / VSS                      1.339% / 1.453%      1.34% / 1.45%
placed logic cells                     115,253              116,475
wire length                            1,259,606 um         1,294,907 um
router markers, DRC violations         0, 0                 0, 0
=====================================  ===================  ===================

Setup at SS fell below release 1.0's worst (+13.95 ps). The ECO's worst setup path is ``ref_valid`` to ``u_query_input_qry_ready`` at +10.38 ps (release 1.0: +23.21 ps), followed by ``ref_valid`` to ``u_op_control_state_1`` at +12.28 ps (+28.35 ps). It moved because the router
re-routed 1.0 nets beside the edit: on the ``ref_valid`` path to
``u_op_control_state_1``, the net of ``_111465_`` grew from 8.8 to 12.0 fF in
the flow's extraction, and the 1.0 cells stay locked. It stays positive.

5. Stream port paths
====================

The worst paths from the two ports whose nets the change loads, from the
timing tables of each sign-off run (``make port-report-LEVEL``), in ps. The
clock column is the endpoint's clock arrival.

================  ======  =====  ===============================  ===============================
Port, check       Corner  Kind   Release 1.0                      Release 1.1
================  ======  =====  ===============================  ===============================
``qry_valid``     SS      setup  +31.8 at port_valid, 629.4       +20.0 at port_valid, 632.4
                  FF      setup  +207.2 at port_valid, 373.4      +200.7 at port_valid, 375.0
                  SS      hold   +114.1 at port_valid, 629.4      +61.4 at query_stall_event,
                                                                  623.8
                  FF      hold   +33.5 at port_valid, 373.4       +10.0 at query_stall_event,
                                                                  367.0
``res_ready``     SS      setup  +20.1 at res_data[125],          +18.7 at res_data[125],
                                 630.4                            630.6
                  FF      setup  +173.9 at res_data[125],         +173.2 at res_data[125],
                                 364.7                            364.8
                  SS      hold   +5.5 at res_data[148], 628.3     +6.5 at res_data[148], 628.4
                  FF      hold   +6.5 at occupancy[0], 367.2      +6.6 at result_stall_event,
                                                                  367.0; +7.1 at occupancy[0]
================  ======  =====  ===============================  ===============================

``port_valid`` is ``u_query_input_port_valid``, and ``res_data`` and
``occupancy`` are the output FIFO's registers in ``u_result_merge``. The
``qry_valid`` port path to ``port_valid`` lost 11.8 ps of setup at SS, since
the new gate beside the pin loads the net behind the port buffer, and it
keeps 20.0 ps. The worst hold ends of release 1.0 behind ``res_ready`` gained
0.9 ps at SS and 0.6 ps at FF: no new flop joined their clock leaves, whose
arrival moved by 0.1 ps, and the new RESULT_STALL flop is the new worst FF
end at +6.6 ps, above release 1.0's +5.5 ps worst.

6. Release runs
===============

The first release run in the working build, ``release_eco1``, was stopped
86 minutes in, with 27 checks passed, when the machine's runs were ended.
Run again on the same layout, it passed 30 checks and failed one::

  SIGNOFF FAIL pce_top-eco1 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
  FAIL  levels       0 of 1 items passed, 0 s
          fail pce_sector: build/signoff/pce_sector/report.json says FAIL

The ``levels`` check reads the partition's whole run in the same build
folder, and the working build still held a partition run from before the
virus activity, whose record comparison had failed. The ECO's own checks,
``drc`` among them (3 of 3 items, 4,936 s), passed. The clean-checkout
``make signoff`` of release 1.1 then ran every level's whole run in one
build folder, and the ECO's release run followed it there; both are given in
the record "Release 1.1".

The clock slew and skew items pass in ``release_eco1``, ``clean_eco1`` and
``release_1_1``, so the slew fault of ``eco1_release1`` (DR-38) is closed: the worst slew at the sinks is
42.2 ps against 60 ps, and the one-level skew 36.3 ps. The IR analysis logs
read a worst drop of 9.38 mV (1.34%) on VDD and 10.2 mV (1.45%) on VSS.

7. Not checked
==============

The DRC deck ran on the windows that the sign-off command samples, as for
release 1.0 (record "Release 1.0", section 5). Everything else that the
record "Release 1.0" lists as not run or not judged holds for the ECO top
too.
