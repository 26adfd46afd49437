==============================================
Top level: V4 spacing at the partitions' pins
==============================================

1. Failing run
==============

The clean-checkout sign-off run of the top (``clean_top2``, commit "Record
the top's figures on its new layout and the virus activity") failed one rule
of the DRC deck, on 619 of the die's 3,094 windows::

  FAIL  drc  3 of 4 items passed, 5134 s
        fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (457.16, 195.15) in pce_top,
             (1093.12, 195.15) in pce_top, (179.24, 195.15) in pce_top; stock blocks have none

2. Cause
========

Each marker lies at the north edge of a partition. The partition reaches its
bus pins by M5 stubs with its own VIA45 under their ends (for example
``sq_data[86]`` of ``u_sector1`` at 42.588, 189.996 um in the partition). The
partition's abstract gives the M5 pin shape but not the V4 cut under it, so
the top's router saw nothing against landing its own VIA45 on the same stub,
54 nm above the partition's cut, and the two cuts stand 30 nm apart. A
scratch count on the top's DEF (a Python reading of the routed nets, not a
project check) found 59 of the top's V4 cuts inside the partitions' outlines,
all on their north pin band.

3. Fix
======

The top's route (commit "Block V4 over each partition in the top's route")
places a V4 obstruction over each partition's outline before global routing,
taken from the level's setting ``partition_cut_blockages``. The top then
reaches every partition pin on M5, from the corridor or the channel, and puts
no cut inside a partition. The obstruction stays in the database, so the ECO
stage's incremental routing keeps to it. The partition's layout is unchanged.

4. Figures before and after
===========================

"Before" is the layout of commit "Record the top's figures on its new layout
and the virus activity" with its sign-off runs ``top_timing``, ``top_after``
and ``clean_top2``; "after" is the layout of commit "Block V4 over each
partition in the top's route" with the sign-off run ``top_v4`` (the layout,
timing and LVS groups, recorded into ``signoff.csv``). The flow's figures
come from its ECO stage report.

=========================================  ===================  ===================
Figure                                     Before               After
=========================================  ===================  ===================
top V4 cuts inside a partition (scratch)   59                   0
gcell edges over the adjusted capacity,    238                  241
final global route (congestion map)
router markers after detailed route        0                    0
flow setup / hold at the ECO stage         +12.2 / +12.2 ps     +10.4 / +12.3 ps
sign-off setup at SS                       +14.5 ps             +14.0 ps
sign-off hold, worst of SS, TT, FF         +12.1 ps             +5.5 ps
IR drop VDD / VSS at virus power           1.34% / 1.45%        1.34% / 1.45%
power at virus                             856.6 mW             856.2 mW
cell area                                  17,710 um2           17,672 um2
wire length                                1,258,750 um         1,259,610 um
=========================================  ===================  ===================

The worst hold path of ``top_v4`` runs from the input ``res_ready`` to
``u_result_merge_u_output_fifo_res_data_148___DFFE_PP_/D`` at SS (+5.5 ps);
at FF the worst is +6.5 ps, to ``u_result_merge_occupancy_0___DFF_P_/D``. The
flow's ECO stage read +12.3 ps of hold on its own extraction, so the sign-off
extraction takes about 7 ps more from these input paths than the flow does.
Setup's worst path is unchanged (``ref_data[18]`` to its load register).

The drop is within 0.01 points of the earlier figures on both rails, at the
same places (the clock root buffers in the corridor), since the grid did not
change. The DRC result of the new layout comes from the clean-checkout run
in ``signoff.rst``.
