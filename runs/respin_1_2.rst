===========================================
Release 1.2: re-spin of both levels
===========================================

1. Change from the release 1.1 layouts
======================================

Release 1.2 lays both levels out again from the release 1.1 sources: the
event counters are in the top's RTL, and the partition's RTL is that of
release 1.0. Both levels run the released floorplans, pins, grids,
constraints and flow, with the changes below. Each was made where a report
of the runs in section 2 called for it.

* Spare cells (specification, section 18): 24 groups in the partition and
  96 at the top, placed by a query at the start of the placement stage
  (``flow/spares.tcl``).
* The top chooses its port budgets' reference register once the clock
  tree's wires are estimated or extracted, as sign-off does
  (``port_budgets_on_wires``, review row DR-44). The partition keeps the
  released order (DR-46).
* At the top's ECO stage, hold cells on paths under 30 ps of setup slack are
  taken off where every hold path through them keeps the margin and 3 ps,
  before and after the repair rounds (``flow/hold_trim.tcl``, DR-45).
* The top's hold margin is 12 ps and its last repair aims 16 ps past zero
  (specification, section 17.2, and DR-47).
* The flow's last report reads each corner's own extraction with the
  constraints read on it, so that its figures are those that sign-off
  times.

2. Runs that decided something
==============================

The runs below were made on the way, the partition's first and then the
top's, each on the flow of its day at four threads unless named. Figures are
in ps; "flow" is the flow's own last report and "sign-off" the sign-off
command's ``slack`` check of the same layout. Up to ``respin_i`` the flow's
last report timed the ports against a reference register chosen on a tree
without wires (DR-44), and from ``respin_l`` on against the one that
sign-off chooses.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Result
     - Fix that followed
   * - ``respin_a``
     - Top at eight threads: flow setup -75.9 on ``res_ready`` to the
       output FIFO, behind six hold cells on the port net
     - layouts at make's four threads only (DR-48)
   * - ``respin_b``
     - Top at four threads with the spare cells: flow +1.9, sign-off
       -7.8 at ``qry_data[73]``, whose path holds nine hold cells while its
       hold at FF has 37 ps to spare at sign-off
     - hold margin from the measured gap; the cause of the gap looked for
   * - ``respin_e``
     - No hold margin at the clock tree stage, so that routed hold decides:
       flow +5.0, hold +2.9
     - not kept
   * - ``respin_f``
     - Hold margin 12: flow +10.6, sign-off -6.4 at ``qry_data[8]``; the
       stream inputs hold 7 to 10 hold cells with 27 to 45 ps of hold to
       spare at FF
     - surplus hold cells taken off (DR-45)
   * - ``respin_i``, ``respin_j``
     - Hold cells taken off after the repair: sign-off -4.7 and then +0.3,
       now on ``res_ready``; with the constraints read on the extracted
       tree the flow reads ``res_data_17`` at -3.9 against sign-off's -4.7,
       where it read +11.5 before
     - port budgets chosen on the wired tree (DR-44)
   * - ``respin_l``
     - Wired port budgets at both levels and hold cells taken off at the
       top: top sign-off +14.0, hold +11.6; partition sign-off +5.7 on the
       ``sq_type`` inputs, padded for its 25 ps hold margin
     - the partition keeps the released order (DR-46)
   * - ``respin_3``
     - Partition in the released order, top wired, last repair at 10:
       flow +12.3, sign-off +8.2 on the credits to the spine query gates
     - higher margin of the last repair
   * - ``respin_m``
     - Last repair at 16: flow +15.6, sign-off +9.0 on the same paths, read
       6.6 ps slower by the sign-off extraction than by the flow's
     - hold cells taken off ahead of the repair too
   * - ``respin_o``
     - Hold cells taken off before and after the repair, last repair at 16:
       flow +15.6, sign-off +11.8 on the credit to ``g_spine_0``'s query
       gate, hold +11.7 at FF
     - kept (the release layout)
   * - ``respin_p``, ``respin_q``, ``respin_r``
     - The same with the repair at 20, with its level pass, and with every
       gain taken: flow +15.6, +15.6 and +16.4
     - not kept: the flow's worst stays within 1 ps
   * - ``respin_s``, ``respin_t``
     - Setup margin of 16 at the clock tree and route stages too, and with
       the level pass: flow +13.7 and +6.4
     - not kept

The runs from ``respin_f`` to ``respin_j`` had the spare flops' clock pins
on ``clk``, since the timer's ``check_setup`` lists a flop with a tied clock
as unclocked. The sign-off command's ``constrained`` check passed the
partition with the clocks tied (run ``timing_sector``), as the plan gives
them, so from ``respin_l`` on they are tied again.

3. Spare cells
==============

The groups of the built layouts are given below, as the project's own
floorplan check reads them on the final layouts (``floorplan-check`` and
``own-floorplan``).

==========  ======  ===========  ===================  =========================
Level       Groups  Spare cells  Spare logic cells    Farthest register
==========  ======  ===========  ===================  =========================
pce_sector  24      264          216 (1.0% of 21,692  23.3 um, to the centre of
                                 synthesized cells)   ``spare_023``
pce_top     96      1,056        864 (1.0% of 86,089  25.0 um, to the centre of
                                 synthesized cells)   ``spare_080``
==========  ======  ===========  ===================  =========================

The partition's groups stand in its centre column, three columns of eight
at a pitch of 18 by 22 um. The top's stand 28 in the center block, four
columns of seven, and 68 in the corridor, two rows of 34, at a pitch of 34
by 27 um. Every spare flop is off the chains: the partition's 3,879 scan
flops and the top's 21,983 are all on chains, and the checks except 24 and
96 spare flops. The sign-off ``structure`` check needs no allowance for the
spares' open outputs, and the equivalence checks prove the final netlists
with the spares in them.

4. Hold margin and the gap at ``res_ready``
===========================================

The flow's hold at the 173 ``res_ready`` ends was compared with sign-off's
on the release layout (``respin_o``, the same layout as ``record_top``),
end by end, from the flow's final extraction with the constraints read on
it and from a session of the sign-off timer with its own SPEF of each
corner.

======  ============  ============================  =============================
Corner  Ends          Flow less sign-off, ps        Worst end
======  ============  ============================  =============================
FF      173           mean -1.5, from -5.3 to +1.9  ``res_data_19``: flow +12.6,
                                                    sign-off +13.8
SS      173           mean -1.1, from -8.8 to +5.4  ``res_data_158``: flow +18.7,
                                                    sign-off +14.8
======  ============  ============================  =============================

At release 1.0 the gap was 6.8 ps, the flow reading more hold than
sign-off. On the 1.0 top rebuilt from its release commit, the flow reads the
``res_ready`` ends at +13.7 ps at SS with the constraints read on a tree
without wires, and at +7.3 ps once they are read on the extracted tree,
against +5.5 ps at sign-off; the reference register's choice made most of
that gap. The hold margin is 12 ps: the 10 ps that the flow meant, plus the
1.9 ps by which it can still read a ``res_ready`` end above sign-off at FF.
Sign-off then finds +11.7 ps at FF and +14.8 ps at SS at the top.

5. Setup at the top
===================

The top's worst setup at SS is +11.8 ps, below release 1.0's +14.0 ps. The
worst paths run from ``u_dispatch_credit_nonzero_7`` to the enables of the
partitions' spine query gates (``g_spine_0`` +11.8 ps, ``g_spine_2``
+12.2 ps, ``g_spine_1`` +15.6 ps), through twelve cells and two repeaters
across the center block, into an ICG with 65 ps of setup. The stream
inputs follow at +14.7 ps (``qry_data[93]``). The sign-off extraction
reads these paths up to 7 ps slower than the flow's (DR-47), so the flow's
last repair, which reaches about +15.6 ps by its own extraction, leaves
them there. Three attempts were made beyond the released margin, each on
the same routed top: a higher margin of the last repair (16 and 20 ps,
``respin_m`` and ``respin_p``), the repair's level and every-gain passes
(``respin_q``, ``respin_r``), and the setup margin at the clock tree and
route stages as well (``respin_s``, ``respin_t``). None moved the flow's
worst by more than 1 ps, or it fell. The figure stays above the +10 ps
that the specification allows with this record, and is listed as open.

6. Abstracts against release 1.1
================================

Each level's LEF pins were compared once with the LEFs built from the
release 1.1 commit in a worktree of its own (``git worktree add`` of commit
"Bring the release 1.1 record to the release run's 27 passed checks", with
a build folder of its own), whose layouts equal those of release 1.1 byte
for byte. The partition's 1.2 LEF was compared with that build's
partition LEF, and the top's with the LEF of the 1.1 ECO top
(``compare_lef_pins.py``)::

  pce_sector  RESULT handoff_lef_pins read PASS 280 and 280 pins
              RESULT handoff_lef_pins size PASS ('126.684', '190.08') and ('126.684', '190.08')
              RESULT handoff_lef_pins names PASS 0 missing, 0 added
              RESULT handoff_lef_pins shapes PASS 0 pins differ
  pce_top     RESULT handoff_lef_pins read PASS 580 and 580 pins
              RESULT handoff_lef_pins size PASS ('1183.356', '255.42') and ('1183.356', '255.42')
              RESULT handoff_lef_pins names PASS 0 missing, 0 added
              RESULT handoff_lef_pins shapes PASS 0 pins differ

7. Before and after
===================

The figures below compare release 1.2 with release 1.0 at both levels and
with the release 1.1 ECO top, in ps, mW and percent of the supply. Release
1.0's and 1.1's come from their records ("Release 1.0", "Top level:
release 1.1 event counters as ECO") and from their sign-off runs' power
reports of the layouts rebuilt from the release 1.1 commit (``power_10``,
``power_11`` and ``power_s10``). Release 1.2's come from the sign-off runs of
the clean checkout (section 8): ``record_top`` and ``record_power2`` for the
top and the partition's whole run, which judged the same layouts as the
release runs. Flat timing, skew across the hierarchy, the SLVT share,
utilization and the spare cells come from the project's own checks.

The partition first.

=======================================  ====================  ====================
Figure                                   Release 1.0 and 1.1   Release 1.2
=======================================  ====================  ====================
setup at SS, func and mbist (WNS)        +15.2                 +15.2
TNS at SS, every mode                    0                     0
hold at SS / TT / FF, every mode         +25.0 worst           +42.4 / +37.3 / +24.6
clock skew, sign-off (one level)         27.0                  27.4
clock skew, flat in the top, SS / FF     24.1 / 26.5           30.5 / 24.8
clock slew at the sinks, worst           28.8                  29.0
IR drop VDD / VSS                        0.33% / 0.30%         0.24% / 0.26%
power at the virus                       95.78                 95.95
  banks (Liberty, and 40 mW of model)    31.40 + 40.0          31.39 + 40.0
  registers                              9.71                  9.68
  clock tree and gates                   4.08                  4.18
  hold cells                             1.85                  1.80
  other logic                            8.74                  8.90
synthesized and placed cells             21,692, not recorded  21,692 and 29,293
SLVT share of standard cells (own)       12.9%                 16.1%
utilization of the core, final (own)     not recorded          63.9%
wire length                              242,955 um            245,272 um
spare cells (groups, cells)              none                  24, 264
router markers, DRC violations           0, 0                  0, 0
=======================================  ====================  ====================

The top follows.

=======================================  =================  =================  =================
Figure                                   Release 1.0        Release 1.1 (ECO)  Release 1.2
=======================================  =================  =================  =================
setup at SS, func and mbist (WNS)        +13.95             +10.38             +11.83
setup at SS, shift                       +1,525.5           +1,525.3           +1,357.2
TNS at SS, every mode                    0                  0                  0
hold at SS / TT / FF, func and mbist     +5.54 / +9.19 /    +6.46 / +7.70 /    +14.79 / +18.38 /
                                         +6.46              +6.64              +11.68
hold at SS / FF, shift                   +7.53 / +6.00      +7.08 / +6.51      +14.81 / +11.68
flat timing with the partitions,         +7.1 / +7.3        +7.1 / +9.4        +10.6 / +17.9
setup and hold at SS (own)
clock skew, sign-off (one level)         36.1               36.3               35.6
clock skew across the hierarchy,         57.1 / 57.9        57.1 / 57.9        61.6 / 50.1
flat, SS / FF (own ``clock_skew``)
clock slew at the sinks, worst           27.6               42.2               31.0
IR drop VDD / VSS                        1.339% / 1.453%    1.34% / 1.45%      1.29% / 1.52%
power at the virus, die                  856.18             856.79             857.29
  eight partitions                       766.2              766.2              767.6
  top: registers                         45.69              45.98              46.22
  top: clock tree and gates              23.07              23.11              22.43
  top: hold cells                        3.20               3.20               2.55
  top: other logic                       17.98              18.25              18.52
synthesized cells                        85,527             86,089             86,089
placed cells                             115,253            116,475            115,846
SLVT share of standard cells (own)       8.9%               9.2%               13.9%
wire length                              1,259,606 um       1,294,907 um       1,270,425 um
spare cells (groups, cells)              none               none               96, 1,056
router markers, DRC violations           0, 0               0, 0               0, 0
=======================================  =================  =================  =================

Setup at SS stays below release 1.0's, for the reasons of section 5. Hold
rises at every corner, since the hold margin now covers the gap of section
4, and the partition's hold, which its bank pins' 25 ps margin sets, is
unchanged at FF. The slew at the sinks returns from the ECO's 42.2 ps to
31.0 ps, against 27.6 ps at release 1.0, with the counters' flops on the
tree like the others. The SLVT share rises at both levels, within the 32%
limit; at the top the last repair aims 16 ps past zero, and at the
partition, whose flow is release 1.0's but for the spare cells, the cause
was not looked for. The skew across the hierarchy rises to 61.6 ps at SS,
within 120 ps.

8. Sign-off runs of the re-spin
===============================

The sign-off runs were made in a clone of commit "Run the top's floorplan
and scan plan check on its final layout in the own sign-off" with an empty
build folder. ``make signoff`` built both layouts there (11:16 to 11:27 UTC)
and began the partition's whole run, and the top's recording run
(``record_top``, ``--record``) ran beside it. A memory guard on the machine
then stopped ``make signoff``, since the two runs and a test command
together left under 3 GB free, and the recording run went on alone. It
passed every check but ``levels``, since no partition run stood beside it,
and its power (89.7 mW) counted no partition. The partition's whole run
(``make signoff-pce_sector``) then gave SIGNOFF PASS, 29 checks, and the
top's power was recorded again beside it (``record_power2``, 857.3 mW).
Commit "Record the re-spun top's sign-off figures" holds the recorded
figures and was pulled into the clone, and the remaining steps of ``make
signoff`` ran there in its order: the top's whole run, the equivalence
checks (all passing, the damaged copy failing as it must), the hand-off sets
and the project's own checks. The top's whole run gave SIGNOFF PASS, 30
checks, with ``levels`` and ``record`` passing (record "Release 1.2"). The layouts are those that the clone built
first, byte for byte, since no later commit changes a layout input.

9. Not run or not judged
========================

The re-spin's layout runs are not kept, but for ``respin_3``, ``respin_m``,
``respin_o`` and the runs after, whose build folders stood to the end. The
DRC deck ran on the windows that the sign-off command samples, as for
release 1.0. Everything else that the record "Release 1.0" lists as not
run or not judged holds for release 1.2 too.
