=====================================
Ormer-PCE sector partition floorplan
=====================================

1. Design
=========

The sector partition ``pce_sector`` is a block of 126.684 um by 190.08 um in
ASAP7, with its eight ``fakeram_256x128`` banks in two blocks against the west
and east edges and its logic in the centre column between them. All signal
pins lie on M5 along the north edge, where the partition meets the top level's
spine corridor. The supply pins are the M6 straps, which the top joins from M7.
Signals use M1 to M6, so the top can route M7 over the partition.

The layout scripts find every object by query: the banks by their master and
the bank index in their instance name, the pins by their port names, and the
scan flops by their clock.

2. Outline
==========

The core is the whole die. Utilization counts standard cells, taps and macros
over the core, as the sign-off figure does, and the outline is sized for 62% at
a width to height of 2:3. It is derived from the first synthesized netlist of
the partition at LANES = 4 (21,700 cells, 3,879 of them registers) as given in the
following table.

===========================  ==========================================  ============
Item                         Derivation                                  Value
===========================  ==========================================  ============
bank                         16.72 x 84.00 um                            1,404.5 um2
banks                        8 banks                                     11,236 um2
synthesized cells            netlist area less 8 banks' Liberty area     3,135 um2
scan, clock tree, repair     16% of the synthesized cells                502 um2
taps and end caps            1,923 cells of 0.029 um2                    56 um2
core for 62%                 (11,236 + 3,637 + 56) / 0.62                24,079 um2
width at 2:3                 sqrt(24,079 x 2 / 3), 2,346 sites           126.684 um
height                       704 rows of 0.27 um                         190.08 um
core                         126.684 x 190.08 um                         24,080 um2
utilization                  (11,236 + 3,637 + 56) / 24,080              62.0%
===========================  ==========================================  ============

The scan flop swap alone adds 283 um2 (3,879 flops of 0.073 um2 more each).
The outline is frozen at RTL freeze. Release 1.3's normal gate adds 590 um2
of synthesized cells (3,725 um2 in all), and the placed partition is at
64.5% (4,287 um2 of cells and taps), inside the check's band. The floorplan check holds the placed
partition to 62% within 3 points, so a netlist that leaves this band fails it
until the outline is derived again here. The width stays a whole number of
sites and the height a whole number of rows.

3. Bank blocks
==============

Each block is two banks wide and two high. Bank i sits on side i / 4, in column
(i / 2) mod 2 and in row i mod 2, where side 0 is west, column 0 is the outer
one and row 0 is the lower one. Every bank has all its pins on one edge, and
each is mirrored so that this edge faces the centre column. The lower row is
also flipped upside down, so that the read-data pins of both rows meet at the
middle of the stack. The bank placement is given in the following table
(lower left corner of each bank).

=====  ======  ======  =====  ===========  =========  ==========
Bank   Side    Column  Row    Orientation  x (um)     y (um)
=====  ======  ======  =====  ===========  =========  ==========
0      west    outer   lower  R180         0.000      7.848
1      west    outer   upper  MY           0.000      91.920
2      west    inner   lower  R180         20.736     7.848
3      west    inner   upper  MY           20.736     91.920
4      east    outer   lower  MX           109.964    7.848
5      east    outer   upper  R0           109.964    91.920
6      east    inner   lower  MX           89.228     7.848
7      east    inner   upper  R0           89.228     91.920
=====  ======  ======  =====  ===========  =========  ==========

The outer banks are flush with the die edge, so no short row is left beside
them, since rows under 14 um get no tap. The 4.016 um pin channel between a
block's columns takes the outer banks' pins out on M4. From there their wires
cross the inner bank on M6, which the banks do not obstruct. The channel holds
no cells: it carries a placement blockage, and the row pieces in it are too
short for taps and are not made. Rows stop 1.08 um beside and 0.54 um above and
below each bank.

The two rows of a stack are 0.072 um apart. An upright bank's M4 pins lie on
the M4 tracks when its y is a multiple of the 0.048 um pitch, and a flipped
bank's when its y is half a pitch off, so the gap is one and a half pitches.
It also keeps the M4 obstructions of the two rows farther apart than the M4
end-of-line spacing.

The stacks sit as low as the read-data pins allow. These pins must lie in the
middle 80 um of the height (55.0 um to 135.0 um), so that the wires from the
farthest bank to the lane registers stay short, and they lie between 55.3 um
and 128.6 um. The address and control pins are at the outer ends of the
stacks. The strip above the stacks is 14.2 um high and holds the logic under
the ports, and the one below them is 7.8 um high.

The centre column is 48.8 um wide and holds the crossbar, pixel select and
gating lanes.

4. Placement
============

4.1 Logic
---------

No region or fence guides the placement. The ports pull the spine receive
registers, query queue, address generator, sorter and result register up to
the north edge, and the banks' pin edges pull the crossbar and lanes into the
centre column, which is where the plan puts them. A fence would only keep
repair and clock buffers out of the units' groups and cost legalization
moves. The pictures in runs/ show the placement at each level.

4.2 Spare cells
---------------

The spare cell groups of the specification, section 18, 24 in the
partition, stand on a regular grid of 18 by 22 um over the standard-cell
area, which gives three columns of eight in the centre column between the
bank stacks. A grid point over a
bank or a pin channel is not used. The groups are placed by a query at the
start of the placement stage, after the banks, taps and power grid and before
global placement. Each group's cells stand side by side in the free stretch of
a row nearest its grid point, and are fixed, so that the placer, repair and
the clock tree work around them. The pitch is chosen so that every register
lies within about 50 um of a group, which the floorplan check measures. A
group takes 4.59 um of one row, 1.24 um2, so the groups add about 30 um2, 0.1
point of utilization.

5. Pins
=======

Every signal pin lies on M5 at the north edge, at a pitch of 0.384 um (eight
M5 tracks), in the order given in the following table. ``clk`` is at the
middle, 63.324 um from the west corner.

=============  =====  ================================================  ==============
Group          Pins   Ports                                             x (um)
=============  =====  ================================================  ==============
query bus      132    ``sq_credit``, ``sq_data``, ``sq_type``,          9.2 to 59.5
                      ``sq_valid``
other inputs   9      ``mbist_en``, ``mbist_start``, ``rst_n``,         59.9 to 62.9
                      ``scan_en``, ``scan_in``, ``scan_mode``
clock          1      ``clk``                                           63.3
other outputs  6      ``mbist_done``, ``mbist_fail``, ``scan_out``      63.7 to 65.6
result bus     130    ``sr_credit``, ``sr_data``, ``sr_valid``          66.0 to 115.5
=============  =====  ================================================  ==============

Within a group the ports are in dictionary order, with bus bits ascending from
west to east.

6. Power grid
=============

6.1 Straps
----------

The grid carries the partition's supply from the M6 pins down to the cell
rails and the banks' M4 rails. The layers are given in the following table.

=======  ==================  ========  =========  =========  ==================================
Layer    Use                 Width     Spacing    Pitch      Connects
=======  ==================  ========  =========  =========  ==================================
M1, M2   rails on the rows   0.018 um  rows       0.54 um    cell supply pins
M5       straps over cells   0.120 um  0.072 um   2.16 um    M2 rails, M6
M5       straps over banks   0.120 um  0.072 um   2.16 um    bank M4 rails, M6
M6       straps, pins        0.288 um  0.096 um   6.40 um    M5, parent M7
=======  ==================  ========  =========  =========  ==================================

Each pitch holds one VDD and one VSS strap. The M5 pair takes 0.31 um of every
2.16 um, about 17% of the M5 tracks with their clearance, and the M6 pair
takes 0.67 um of every 6.4 um, about 12% of the M6 tracks. The crossbar, which
runs east and west on M4 and M6 and north and south on M5 and M3, keeps more
than 80% of both layers.

6.2 Sizing
----------

A partition draws about 95 mW (the specification, section 13), or 136 mA on each
rail at 0.7 V. The drop inside the partition may be 0.6% of the supply, that is
4.2 mV at 0.7 V, measured from the M6 pins, where the top feeds the partition.
Of the 95 mW, 69 mW goes into the eight banks and about 25 mW into the logic,
most of it in the centre column.

The straps are sized by the two paths that carry the most current, with the
kit's wire values: 17.2 Ohm a cut for V1 to V3, 11.8 Ohm for V4 and V5, one
cut where two straps cross, 27.8 Ohm/um for an M1 rail with its M2 rail, and
3.9 Ohm/um for a 0.12 um M5 strap. The logic's 25 mW over the centre column
give 4.4 uA/um2 on average, and the logic path is taken at twice that, since
the cells crowd. The drop of each step of the two paths is given in the
following table.

=============================================  =====================  ==========
Step                                           Current                Drop
=============================================  =====================  ==========
rails between M5 straps 2.16 um apart          4.7 uA/um              0.08 mV
V2 to V4 stack at each rail crossing           10.2 uA a stack        0.47 mV
M5 strap between M6 straps 6.4 um apart        18.8 uA/um             0.38 mV
V5 at each M5 and M6 crossing                  120 uA a cut           1.42 mV
logic path                                                            2.35 mV
V4 at 880 crossings of the bank's M4 rails     12.3 mA a bank         0.16 mV
M5 straps over the bank, 8 of each net         18.3 uA/um             0.37 mV
V5 at 104 crossings over the bank              118 uA a cut           1.40 mV
bank path                                                             1.93 mV
=============================================  =====================  ==========

The logic path reaches 0.34% of the supply and the bank path 0.28%, both
under the limit of 0.6%. With the M5 straps over the cells at 4.32 um, as in
the kit's stock grid, the logic path would reach 4.8 mV, or 0.69%, so the
pitch was halved over the cells and the banks alike.

The layout tool's grid analysis of the first routed layout, with each bank at
8.6 mW, the logic at a toggle rate that gave 28 mW (97 mW in all) and the
sources on the M6 straps, found a worst drop of 3.1 mV on VDD and 3.2 mV on
VSS, 0.50% of the slow corner's 0.63 V. The worst points lie at the west edge
of the centre column beside the inner banks, where the crossbar's drivers
crowd, and the banks' own drop is under 2 mV. These figures are estimates: the
banks' model is typical only, and the drop is judged by sign-off's ir check on
the routed partition. On the power-virus activity that check gives 0.33% on
VDD and 0.30% on VSS (release run ``release_sector``).

7. Layers
=========

The routing layers are given in the following table.

=======  ==================================================
Layer    Use
=======  ==================================================
M1       cell pins and rails
M2       signals, rails
M3, M4   signals; M4 also carries the banks' pins
M5       signals, clock, signal pins, supply straps
M6       signals, clock, supply straps and supply pins
M7 up    not used inside the partition
=======  ==================================================

The clock routes on M4 to M6, and the clock wires are estimated with M5's
resistance and capacitance.

8. Clock tree and scan
======================

The tree is built from the ``clk`` pin with a skew aim of 50 ps, 10 ps under
the partition's limit of 60 ps, so that routing and the fast corner stay within
it. The banks' clock pins stay on the register tree and are balanced with the
lane registers that their read data reaches. Their clock pins lie at the outer
ends of the stacks, far from the leaf buffers of a tree built without them, so
joining them to a leaf after the tree would clock them late, against the
bank-to-lane path.

After the floorplan every flop of ``clk`` is swapped for the SDFH flop of the
same drive and threshold voltage, with its scan enable on ``scan_en``. The
spare flops are SDFH flops already, with every input tied low, and the swap and
the stitch leave them out, so they stay off the chains. After the first global
placement the flops are cut into four slices of equal count from west to east,
one per chain. Each chain runs down the west half of its slice and back up the
east half in rows of 4.32 um, so both of its ends lie near the scan pins. A
chain starts at the gate of ``scan_in[j]`` with ``scan_mode`` and ends at the
data input of the gate of ``scan_out[j]``, and no chain ends on a
synchronizer's first stage. The partition has one clock, so no chain needs a
lockup latch. The 3,879 flops give chains of 969, 970, 970 and 970 flops, and
chain 0, being odd, ends on an inverter so that it does not invert. Repair
buffers the scan enable into a tree.
