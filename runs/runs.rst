========
Run list
========

1. Layout runs
==============

Each row below is one run of the layout flow, in the order they were made.
Slack is the flow's own at its last stage, in ps: setup at SS, hold at SS and
FF. Overflow counts gcell edges over their full capacity after global
routing, and markers are the router's own DRC markers. Area is cells and
macros. A run that decided something has a record, named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 20 9 8 9 8 8 9 11 18

   * - Level
     - Run (commit)
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - Markers
     - Area um2
     - Record
   * - partition
     - bank stacks shifted ("Shift the partition's bank stacks")
     - final
     - +22.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - not kept
     - sign-off run ``sector_full1``
   * - top
     - "Keep the slow full adder out of the top's synthesis"
     - route
     - -49.2
     - -1,060
     - -11.3
     - 0
     - 236
     - 210,659
     - Top level: from a dirty route to a clean one
   * - top
     - spine held, tree skew 40 ps
     - route
     - -39.8
     - -3,875
     - -26.1
     - 0
     - 189
     - not kept
     - same record
   * - top
     - BUFx16f and BUFx24 in the tree
     - route
     - -13.4
     - -183
     - +1.5
     - 0
     - 185
     - not kept
     - same record
   * - top
     - partition pins cut out of the abstract, ECO stage ("Route the top
       clean")
     - ECO
     - +0.4
     - 0
     - +10.4
     - 0
     - 0
     - 211,143
     - same record
   * - partition
     - uninverting chains, open pins, ECO stage ("End each odd-length scan
       chain on an inverter" and later)
     - ECO
     - +7.2
     - 0
     - +25.3
     - 0
     - 0
     - 15,365
     - sign-off run ``sector_full3``
   * - top
     - flow constraints with scan mode free ("Give the top's flow its own
       constraints")
     - ECO
     - +1.3
     - 0
     - +12.0
     - 0
     - 0
     - 211,136
     - Top level: first whole sign-off run
   * - top
     - M5 fitted to the center block, ECO aims +10 ps ("Fit the top's M5
       straps to the center block")
     - ECO
     - +10.0
     - 0
     - +12.2
     - 0
     - 0
     - 210,870
     - Top level: first whole sign-off run, section 4
   * - top
     - 16 top scan chains, M5 at 5.432 um ("Halve the top's M5 strap pitch
       to 5.432 um")
     - ECO
     - +12.2
     - 0
     - +12.2
     - 0
     - 0
     - 210,587
     - Power virus and IR closure of both levels
   * - top
     - V4 blocked over the partitions ("Block V4 over each partition in the
       top's route")
     - ECO
     - +10.4
     - 0
     - +12.3
     - 0
     - 0
     - 210,549
     - Top level: V4 spacing at the partitions' pins
   * - top ECO
     - cones on the nearest free leaves, cells at their connections, no
       repair rounds (work in progress, not committed)
     - ECO edit
     - -496
     - -35,860
     - -130
     - 351
     - 0
     - 210,673
     - Top level: release 1.1 event counters as ECO
   * - top ECO
     - nibble carry, leaves by arrival, the flow's repair rounds (work in
       progress, not committed)
     - repair
     - +4.8
     - 0
     - +12.3
     - 0
     - 0
     - 210,774
     - same record
   * - top ECO
     - new logic behind the port buffers ("Keep the port buffers alone on
       their nets, ...")
     - repair
     - +8.5
     - 0
     - +12.3
     - 0
     - 0
     - 210,700
     - same record
   * - top ECO
     - strong leaf copies a third of the way to their groups ("Drive the
       counters' leaves from strong copies ...")
     - repair
     - +3.0
     - 0
     - +11.8
     - 0
     - 0
     - 210,705
     - same record
   * - top
     - ``respin_a``, eight threads
     - final
     - -75.9
     - -11,660
     - +12.0
     - not read
     - not read
     - 210,365
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_b``, spare cells
     - final
     - +1.9 (sign-off -7.8)
     - 0
     - +10.0
     - not read
     - not read
     - 210,541
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_e``, no hold margin at the clock tree
     - final
     - +5.0
     - 0
     - +2.9
     - not read
     - not read
     - 211,399
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_f``, hold margin 12
     - final
     - +10.6 (sign-off -6.4)
     - 0
     - +12.2
     - not read
     - not read
     - 211,200
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_i``, hold cells taken off
     - final
     - +10.6 (sign-off -4.7)
     - 0
     - +12.2
     - not read
     - not read
     - 211,167
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_l``, wired port budgets at both levels
     - final
     - +13.5 (sign-off +14.0)
     - 0
     - +14.2
     - not read
     - not read
     - 211,209
     - Release 1.2: re-spin of both levels
   * - partition
     - ``respin_l``, wired port budgets
     - final
     - +2.8 (sign-off +5.7)
     - 0
     - +25.9
     - not read
     - not read
     - 15,403
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_3``, partition in the released order
     - final
     - +12.3 (sign-off +8.2)
     - 0
     - +11.9
     - 0
     - 0
     - 210,703
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_m``, last repair at 16
     - final
     - +15.6 (sign-off +9.0)
     - 0
     - +11.8
     - 0
     - 0
     - not kept
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_o``, hold cells off before and after the repair
     - final
     - +15.6 (sign-off +11.8)
     - 0
     - +12.2
     - 0
     - 0
     - not kept
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_r``, level and every-gain passes
     - final
     - +16.4
     - 0
     - +12.2
     - 0
     - 0
     - not kept
     - Release 1.2: re-spin of both levels
   * - top
     - ``respin_s``, setup margin at the tree and route
     - final
     - +13.7
     - 0
     - +12.8
     - 0
     - 0
     - not kept
     - Release 1.2: re-spin of both levels
   * - partition
     - ``exact_place``, exact angle test in five lane stages
     - place
     - not read
     - not read
     - not read
     - not read
     - not read
     - 68.5% placed, not kept
     - Release 1.3: angle gate and APB across reset
   * - partition
     - ``table``, table form of the angle test
     - final
     - +6.7
     - 0
     - +24.6
     - 0
     - 0
     - not read
     - Release 1.3: angle gate and APB across reset
   * - partition
     - ``trim``, hold cells off the late spine inputs
     - final
     - +13.7
     - 0
     - +15.2
     - 0
     - 0
     - 16,019
     - Release 1.3: angle gate and APB across reset
   * - top
     - ``bridge_first``, the first bridge repair
     - final
     - +16.8
     - 0
     - +12.3
     - 0
     - 0
     - not read
     - Release 1.3: angle gate and APB across reset
   * - top
     - ``final_1_3``, reset synchronizer with an asynchronous clear
     - final
     - +14.6
     - 0
     - +11.9
     - 0
     - 0
     - 211,747
     - Release 1.3: angle gate and APB across reset

2. Sign-off runs
================

The whole sign-off runs are listed below with their verdicts, in the order
they were made. Every run since ``clean_top`` used the layouts of commit "Fit
the top's M5 straps to the center block", which the later commits left as
they were, byte for byte. The last two were made at commit "Match the SRAM
model's faults in flattened netlists, and hold every reset low from time zero",
the partition's first, into ``build/signoff/pce_sector`` and
``build/signoff/pce_top``. ``top_pass2`` is the first whole run of the top made
after the partition's run of the same configuration, at commit "Record the
last whole runs and the sign-off state", and its IR figures are the top's
valid ones of that configuration. The runs from ``clean_sector3`` to
``release_top`` judged the layouts of release 1.0, in a clean checkout of
commit "Remove the top's V4 spacing row from the pending list". The ECO runs
judged the ECO's layout of their day, and from ``eco1_release2`` on the
final layout of commit "Drive the counters' leaves from strong copies a
third of the way to their groups". The runs from ``clean_sector4`` on were
made in a clean checkout of the release 1.1 commit. ``top_whole13`` and
``release_pce_sector`` were made side by side at commit "Measure the top's
release 1.3 power and IR drop with its partitions", into
``build/signoff/pce_top`` and ``build/signoff/release_pce_sector``, on the
release 1.3 layouts rebuilt from the committed files.

==================  ==========  ============================================  ====================
Run                 Level       Failed checks                                 Record
==================  ==========  ============================================  ====================
sector_full1        partition   none of timing, layout or power               not kept
sector_full2        partition   gatesim (scan pass-through on chain 0)        Scan chain polarity
sector_full3        partition   record (cell area and wire length +2%)        Scan chain polarity
top_full1           top         structure, crossings, slack and others        Top level: first
                                                                              whole sign-off run
sector_pass1        partition   none: SIGNOFF PASS, 28 checks                 ``signoff.csv``
top_pass1           top         none: SIGNOFF PASS, 29 checks                 Top level: first
                                                                              whole sign-off run
clean_sector        partition   none: SIGNOFF PASS, 27 checks                 Rebuild from a
                                                                              clean checkout
clean_top           top         none: SIGNOFF PASS, 29 checks                 Rebuild from a
                                                                              clean checkout
sector_pass2        partition   none: SIGNOFF PASS, 28 checks, with the       superseded
                                faulty-memory run of the stuck-at model
top_stopped         top         no verdict: stopped during the layout         none
                                checks, since the SRAM model was changed
                                while its simulations ran
sector_pass3        partition   none: SIGNOFF PASS, 28 checks (commit         this list
                                "Catch an early end of the descending March
                                elements with a coupling fault")
top_late            top         levels and record: started while              this list
                                ``sector_pass3`` was still going, it read no
                                partition verdict and no partition power
                                (61.8 mW, recorded 723.0); its IR figures
                                rest on that power too
top_recheck         top         none of levels, power and record (722.97 mW)  this list
                                run alone after ``sector_pass3``, into
                                ``pce_top_recheck``: SIGNOFF PARTIAL
top_pass2           top         none: SIGNOFF PASS, 30 checks, after          this list
                                ``sector_pass3``; IR 1.439% (VDD) and
                                1.556% (VSS) at 722.97 mW
sector_full4        partition   gatesim: crossing assertions judged a         Partition: gate-level
                                random start before reset, and the SRAM       runs with the
                                model placed no fault in a netlist            crossing checks
top_stopped2        top         no verdict: stopped in its layout checks      same record
                                after ``sector_full4`` failed
pce_sector          partition   none: SIGNOFF PASS, 28 checks                 this list
pce_top             top         none: SIGNOFF PASS, 30 checks, after          this list
                                ``pce_sector``, setup +3.3 ps, hold
                                +10.7 ps, IR 1.439% (VDD) and 1.556% (VSS)
                                at 723.0 mW
sector_virus        partition   record only (power 95.78 mW, recorded         Power virus and IR
                                82.55): the virus run's first whole run,      closure of both
                                into ``build/signoff/pce_sector``             levels
clean_sector2       partition   none: SIGNOFF PASS, 29 checks, from a         Sign-off from a
                                clean checkout with the virus activity        clean checkout, virus
clean_top2          top         drc: 3 V4 cut pairs 30 nm apart at the        same record
                                partitions' north edge, in 619 of 3,094
                                windows; 29 checks passed
clean_sector3       partition   none: SIGNOFF PASS, 29 checks, from a         Release 1.0
                                clean checkout of the release commit
clean_top3          top         none: SIGNOFF PASS, 30 checks, with V4        same record
                                blocked over the partitions
release_sector      partition   none: SIGNOFF PASS under the release bars,    same record
                                29 checks
release_top         top         none: SIGNOFF PASS under the release bars,    same record
                                30 checks
eco1_first          top ECO     electrical (``port_buffers``: ``qry_valid``   Top level: release
                                and ``res_ready`` meet logic unbuffered);     1.1 event counters
                                stopped after its timing groups, which        as ECO
                                passed with ``frozen``
eco1_release1       top ECO     clocks (slew at TT 68.1 ps against 60 ps,     same record
                                33 counter flops); stopped in its layout
                                checks
eco1_release2       top ECO     no verdict: stopped by the system when two    same record
                                sign-off runs together ran out of memory
release_eco1        top ECO     levels: the working build's partition run     same record
                                was from before the virus activity and had
                                failed; 30 checks passed, DRC and frozen
                                among them (first attempt stopped 86
                                minutes in)
clean_sector4       partition   none: SIGNOFF PASS, 29 checks, from a         Release 1.1
                                clean checkout of the release 1.1 commit
clean_top4          top         none: SIGNOFF PASS, 30 checks                 same record
clean_eco1          top ECO     none: SIGNOFF PASS, 31 checks, frozen and     same record
                                levels among them
release_1_1         top ECO     none: SIGNOFF PASS under the release bars,    same record
                                31 checks
record_top          top         levels (no partition run beside it);          Release 1.2: re-spin
                                figures recorded into ``signoff.csv``         of both levels
pce_sector          partition   none: SIGNOFF PASS, 29 checks (release 1.2)   Release 1.2
pce_top             top         none: SIGNOFF PASS, 30 checks (release 1.2)   Release 1.2
sector_a            partition   bench, coverage, mutants and gatesim on the   Release 1.3: angle
                                expected revision 2, record; setup +7.9 ps    gate and APB across
                                                                              reset
sector_record       partition   none: SIGNOFF PASS, 28 checks, figures        same record
                                written (release 1.3)
top_record          top         none of 20 ended checks; drc, routing, the    same record
                                timing audits and mutants had not ended
top_clean13         top         levels (the partition's own run was not       Release 1.3,
                                there when it was judged); 28 passed, power   section 5
                                and IR with the partitions at zero; figures
                                written into ``signoff.csv``
sector_clean13      partition   none: SIGNOFF PASS, 29 checks, ``record``     same record
                                equal, with ``normal_boundary``
top_whole13         top         none: SIGNOFF PASS, 30 checks, ``levels``     Release 1.3,
                                on ``sector_clean13``, ``record`` equal;      section 6
                                892.8 mW, IR 1.41% (VDD) and 1.27% (VSS),
                                mutants 29 and 19
release_pce_sector  partition   none: SIGNOFF PASS under the release bars,    same record
                                29 checks, ``record`` equal
release_pce_top     top         none: SIGNOFF PASS under the release bars,    same record
                                30 checks passed
==================  ==========  ============================================  ====================

3. Partial runs
===============

The runs below took some checks only (``--only``), each into its own folder.
``top_before`` was run on the earlier top layout with the virus activity.

=============  ==========  ============================================  ====================
Run            Level       Checks and outcome                            Record
=============  ==========  ============================================  ====================
top_timing     top         timing group: PASS, setup +14.5 ps, hold      Power virus and IR
                           +12.1 ps (FF), skew 35.5 ps                   closure of both
                                                                         levels
sector_record  partition   bench and power, recorded into
                           ``signoff.csv``: 95.78 mW                     same record
top_before     top         power and IR: FAIL, IR 2.14% (VDD) and        same record
                           2.25% (VSS) at 856.9 mW
top_after      top         power and IR: PASS, IR 1.34% (VDD) and        same record
                           1.45% (VSS) at 856.6 mW
top_record     top         bench, size, placement, routing, power,       same record
                           slack, constrained and exceptions, recorded
                           into ``signoff.csv``
top_v4         top         layout, timing and LVS groups on the layout   Top level: V4
                           with V4 blocked over the partitions: PASS,    spacing at the
                           setup +14.0 ps, hold +5.5 ps, IR 1.34% and    partitions' pins
                           1.45%, 856.2 mW; recorded into
                           ``signoff.csv``
record_sector  partition   slack of the release layout, recorded into    Release 1.0
                           ``signoff.csv``: setup +15.2 ps, hold
                           +25.0 ps
record_eco1    top ECO     bench, size, placement, routing, power,       Top level: release
                           slack, constrained and exceptions of the      1.1 event counters
                           ECO layout, recorded into ``signoff.csv``:    as ECO
                           setup +10.4 ps, hold +6.5 ps, 856.8 mW
timing_sector  partition   timing group, first spare layout: PASS,       Release 1.2: re-spin
                           setup +15.2 ps, ``constrained`` with the      of both levels
                           spare flops' clocks tied
respin runs    top         slack of the re-spin's layouts, as the        same record
                           record's table gives them
power_10,      top, ECO    power of the 1.0 and 1.1 layouts rebuilt      same record
power_11,      top, and    from the release 1.1 commit, for the power
power_s10      partition   by class
record_power2  top         power beside the partition's whole run,       same record
                           recorded into ``signoff.csv``: 857.3 mW
top_power      top         power, IR and levels beside the partition's   Release 1.3,
                           whole run: PASS, 892.8 mW, IR 1.41% (VDD)     section 5
                           and 1.27% (VSS); recorded into
                           ``signoff.csv``
mutants_top_a  top         bench and mutants with ``normal_boundary``:   same record
                           PASS, 28 of 30 and 19 of 20
mutants_top_b  top         bench and mutants with ``sort_bits``: PASS,   same record
                           29 of 30 and 19 of 20
=============  ==========  ============================================  ====================
