=====================================
Ormer-PCE top level floorplan
=====================================

1. Design
=========

The top level ``pce_top`` holds the eight hardened partitions ``u_sector0``
to ``u_sector7`` in one row against the south edge, four on each side of a
center block that holds the top's own logic (about 85,500 cells). A corridor
runs along the whole north edge above the partitions. It carries the spine
(one query bus and one result bus per partition) on M4 and M6, with its
pipeline registers and repeaters, the clock trunk and the reset, scan and
MBIST wiring. The stream and APB pins sit on the north edge directly above
the center block, so that their wires end in the center block and never run
along the corridor. The TAP and scan pins sit on the west edge, level with
the corridor.

Every partition is placed in the orientation it was built in, with its ports
on its north edge facing the corridor. All eight therefore share one abstract
and one set of timing views.

The layout scripts find the partitions by their master and order them by
the number in their instance name. They derive every size below from the
partition's abstract, so the die follows the partition outline when it
changes.

2. Die
======

The die is derived from the partition outline as the following table shows.
Positions are rounded to the M5 track pitch (0.048 um) across the row, so
that the partitions' north pins lie on the top's tracks, and the height is
rounded up to whole rows (0.27 um). The first column is the plan's outline,
the second the outline of the partition's first layout.

===========================  ===============================  ====================  ====================
Item                         Derivation                       Plan                  First layout
===========================  ===============================  ====================  ====================
Partition outline            abstract of ``pce_sector``       135 x 203.04 um       126.684 x 190.08 um
Channel                      neighbours, center block         5 um (limit 10 um)    5 um
Center block                 top logic, pins above it         120 um                120 um
Margin                       west, east and south edges       5 um                  5 um
Corridor                     section 3                        55 um                 55 um
Width                        2 x 5 + 8 x outline + 8 x 5      1,250.100 um          1,183.356 um
                             + 120
Height                       5 + outline + 5 + 55             268.380 um            255.420 um
Aspect ratio                 width over height                4.66 : 1              4.63 : 1
Core                         die less 0.864 um (x) and        1,248.372 x           1,181.628 x
                             1.08 um (y)                      266.220 um            253.260 um
Utilization at placement     cells, taps and partitions       68%                   69.5%
===========================  ===============================  ====================  ====================

The rows are cut with a halo of one channel around every partition, so no
cell sits in the channels or in the margins beside the partitions. Cells
sit only in the center block, full height, and in the corridor, full width.
Row pieces under 14 um are removed, since they would get no tap.

3. Corridor
===========

The corridor is sized at the cut beside the center block, where the spine of
all four partitions of one side passes. The wires at that cut are listed in
the following table.

=====================  ===========================================  =======
Group                  Wires                                        Count
=====================  ===========================================  =======
Spine                  4 x (132 query + 130 result)                 1,048
Scan                   4 x 8 partition chain ends, 8 top chain      40
                       ends
MBIST                  4 x 4                                        16
Resets                 one per partition                            4
TAP                    ``tck``, ``tms``, ``tdi``, ``tdo``,          5
                       ``trst_n``
Enables and clock      ``scan_mode``, ``scan_en``, clock trunk      3
Total                                                               1,116
=====================  ===========================================  =======

M4 has 20.8 and M6 15.6 tracks per micron of corridor height, 36.5 together.
At 60% of the tracks the 1,116 wires need 1,860 tracks, or 51.0 um. The M6
supply straps of section 5 cross the corridor six times as pairs and take 72
M6 tracks, about 2 um. A 55 um corridor has 2,005 tracks, which leaves 73
tracks beyond the 60% fill and the straps.

The spine registers of each partition are held, during global placement, at
their share of the run from the center block to that partition's bus pins:
stage k of a spine of depth d, counted from the center block, sits at
(k + 1) / (d + 1) of the way, so that every cycle of the spine covers the
same length of wire. The placer weighs wire length only, which is the same
wherever the stages of a pipeline sit on the line between its ends. Left
free in a trial placement it packed every stage of the farthest spine within
80 um of the center block, and its last stage then drove about 430 um to its
partition in one cycle. Each stage is placed as a cluster 16 um wide in a
band of the corridor's height that follows the partition's distance from
the center block, the nearest partition lowest, so that no spine run crosses
another. The registers are released for repair and legalisation, and a
placement region is not used because it would also keep the repeaters and
clock buffers that join no region out of the corridor.

4. Pins
=======

The top's pins are placed as the following table lists, with positions for
the plan's die. ``clk`` sits at the middle of the north edge, over the middle
of the center block. The north pins span 570.1 to 683.9 um, inside the
center block and the middle third of the edge (416.7 to 833.4 um).

==========================  ========================================  =====  ========  =======  ==================
Group                       Ports                                     Edge   Layer     Pitch    Span
==========================  ========================================  =====  ========  =======  ==================
Clock                       ``clk``                                   north  M5        single   591.660 um
West of ``clk``             ``qry_*``, ``ref_*``, ``rst_n``           north  M5        0.24 um  229 pins, 55.0 um
East of ``clk``             ``pclk``, ``presetn``, APB, ``res_*``     north  M5        0.24 um  245 pins, 58.8 um
Test                        TAP, ``scan_mode``, ``scan_en``,          west   M4        0.48 um  103 pins, 49.4 um
                            ``scan_in*``, ``scan_out*``                                         centred on the corridor
==========================  ========================================  =====  ========  =======  ==================

A port that matches no group stops the floorplan, so that a new port gets
its edge by decision.

5. Power grid
=============

5.1 Structure
-------------

The partitions use M1 to M6 and carry their supply pins as M6 straps across
their width. The top's grid crosses them with M7 straps and feeds M7 from an
M8 and M9 mesh, which carries power only. The layers are used as the
following table lists.

=========  ==========  ==========  ============  ==========================================
Layer      Direction   Width       Pair pitch    Use
=========  ==========  ==========  ============  ==========================================
M1, M2     horizontal  0.018 um    0.54 um       rails of the center block and corridor rows
M5         vertical    0.12 um     5.432 um      straps over the rows, fitted to the center block
M6         horizontal  0.288 um    about 10.65   straps over the rows, fitted to the corridor
M7         vertical    0.544 um    2.16 um       whole die, over the partitions' M6 pins
M8         horizontal  1.5 um      5.0 um        mesh, whole die
M9         vertical    1.5 um      5.0 um        mesh and supply pins, whole die
=========  ==========  ==========  ============  ==========================================

The M6 pitch is fitted so that one pair lies just clear of the partitions'
halo at the foot of the corridor and one just under the core's top edge.
The halo takes the straps and their vias out of the channel under the
corridor, and without a pair at the foot the lowest rows hang from the M5
straps alone. In the trial the spine registers packed there then dropped
13 mV. The M5 pitch is fitted the same way to the center block, with a
pair just inside each of its edges. At the kit's 10.8 um the block's last VDD
strap fell into the east partitions' halo, and its last 10.7 um of VDD rails
were fed from one side (1.77% of drop against the top's 1.8%).

Under the power virus the worst drop of the first layout lay in the corridor
east of the center block, at the clock root buffers and the spine registers
of the east partitions, where each rail segment between two M5 straps feeds
a row of heavy cells. The M5 pitch is therefore half the kit's, so that no
cell lies more than about 2.7 um of rail from a strap. The extra straps take
vertical tracks only, 0.312 um in each 5.432 um (5.7% of M5), and leave the
spine's horizontal tracks on M4 and M6 as they were.

M7 is fine because the grid analysis feeds each supply pin of a partition,
a strap across its whole width, at the pin's centre. Every centre then lies
within 1.08 um of a via of its own net, wherever the partition sits. M7 over
the partitions is free of the top's signals, and 50% of M7 remains for
them over the center block and corridor.

The vias between M6 and M7 take a cut pitch of 0.078 um and those between
M8 and M9 one of 0.114 um, since the kit's default arrays break the cut
spacing rules.

5.2 Bumps
---------

The bumps stand on a 50 um grid over the whole outline, centred on the die,
23 columns by 5 rows (x from 41.678 um, y from 27.710 um), alternating VDD
and VSS in both directions: 58 VDD and 57 VSS bumps. Each pad is taken as 16 um
square. The M8 and M9 pitch of 5 um divides the bump pitch, so every pad
covers exactly three M9 straps of its own net. Sign-off is given, for each
bump, points one strap width apart along each of those straps over the
length that the pad covers (30 points a bump). The script
``flow/pce_top/bumps.py`` writes them from the layout's DEF as the
``[power]`` sources of the sign-off configuration.

5.3 Sizing
----------

The specification's plan puts the die at about 845 mW at the power-virus
workload, 95 mW in each partition and about 85 mW in the top's logic. At
0.7 V that is 1.21 A a rail, and 136 mA a rail in each partition, or
4.96 uA/um2 over its outline. Each rail has one bump per 5,000 um2, so a
bump over the partitions carries about 25 mA. The grid was sized from the
first plan, which took the top's logic at 30 mW and the die at about
790 mW. Release 1.0 measured 856.2 mW, 89.9 mW of it in the top's logic,
and its drop stayed within the top's share (integration notes, section
10.3).

The drop from the bumps to the partition pins must stay within 1.8% of the
supply (12.6 mV), the top's share of the 2.4% that the workload's own power
allows. The mesh is as dense as its spacing rules allow (1 um between straps
wider than 1 um, 30% of each layer for each rail). The fine M7 and the
pitch of M5 and M6 keep the vertical path and the top's rows small against
the spreading from the bumps.

The static drop was estimated with the grid analysis on the trial
placements of section 8, with each partition drawing 95 mW at its pins and
the first plan's 30 mW spread over the top's cells, at the sign-off
resistances of the kit. The figures are estimates, on views of the
partition made before its sign-off.

=====================================================  ===========  ===========
Case                                                   VDD          VSS
=====================================================  ===========  ===========
First layout's abstract, 16 um pads                    8.5 mV       8.2 mV
                                                       (1.21%)      (1.18%)
Plan's abstract, 16 um pads                            13.5 mV      13.2 mV
                                                       (1.93%)      (1.88%)
Plan's abstract, 20 um pads                            11.8 mV      11.9 mV
                                                       (1.69%)      (1.70%)
Plan's abstract, 16 um pads, M7 0.416 um at 1.08 um    12.2 mV      11.8 mV
                                                       (1.74%)      (1.69%)
=====================================================  ===========  ===========

The worst drop lies at the partitions in the middle of each half, and most
of it is the spreading through the mesh from the pads. The top's own rows
stay under 8 mV. The two abstracts differ in where the analysis feeds a
partition: the plan's abstract has one pin shape on each M6 strap, fed at
the strap's centre, while the first layout's abstract also has a short pin
shape at each end of every strap, which spreads the partition's current
over three points a strap. The drop therefore rests on the abstract as
written, and is to be measured again on each new one.

6. Layers
=========

The top routes signals on M2 to M7 and its clock on M4 to M7, estimated on
M6, along which the clock trunk runs. M8 and M9 carry power only. The
partitions end at M6, so the top crosses them on M7 alone.

7. Spare cells
==============

The spare cell groups of the specification, section 18, 96 at the top,
stand on a regular grid of 34 by 27 um over the top's standard-cell area,
which is the center block, full height, and the corridor, full width. The
grid gives 28 groups in the center block, four columns of seven, and 68 in
the corridor, two rows of 34. The groups are placed by a
query at the start of the placement stage, after the partitions, taps and
power grid and before global placement. Each group's cells stand side by side
in the free stretch of a row nearest its grid point, and are fixed, so that
the spine register clusters of section 3, the placer, repair and the clock
tree work around them. The pitch is chosen so that every register lies within
about 50 um of a group, which the top's floorplan check measures. A group
takes 1.24 um2, so the groups add about 120 um2.

8. Trial placements
===================

The scripts were run on two sets of inputs. The first is a provisional
abstract of the partition made from the plan (outline 135 x 203.04 um, all
signal pins on M5 on the north edge, M6 supply straps 0.288 um wide at
6.4 um, obstructions on M1 to M6), a Liberty view with port capacitance
only, and a stand-in netlist of the top's size (32,000 cells) with spine
depths of 3, 2, 1, 1, 1, 1, 2 and 3. Paths into and out of the partitions
are not timed there. The second is the synthesized top (80,500 cells) with
the abstract and slow and fast views of the partition's first layout. The
results after placement are listed in the following table. Slack is at the
slow corner with ideal clocks, and the scan chains are not stitched.

========================================  ======================  ======================
Figure                                    Plan's abstract         First layout's views,
                                          and stand-in netlist    synthesized top
========================================  ======================  ======================
Utilization (cells, taps and partitions)  68%                     69.5%
Worst setup slack                         +20.8 ps                +19.6 ps
Worst hold slack                          +15.1 ps                +7.0 ps
SLVT share                                10.6%                   3.8%
Spine registers held                      3,654                   3,626
Global route overflow                     3 tracks (M2)           24 tracks (M4 14,
                                                                  M2 6, M6 4)
M4 and M6 use over the die                17.5% and 20.2%         21.5% and 23.3%
========================================  ======================  ======================
