===========================
Ormer-PCE integration notes
===========================

Ormer-PCE is delivered as one hard block, ``pce_top``, which holds eight
hardened copies of the partition ``pce_sector``. The SoC sees only the ports of
``pce_top``. Their behaviour is given in the interface document, and the
function, budgets and derivations in the specification. These notes list what
the block expects from the chip around it.

Every measured figure below stands in a table with the run that gave it, named
as in the run list. They come from the release runs of release 1.0,
``release_sector`` and ``release_top``, made from a clean checkout of commit
"Remove the top's V4 spacing row from the pending list", and from the
hand-off set built in the same clone. Section 13 tells the releases apart
and gives release 1.1's figures beside release 1.0's.

1. Placement and pins
=====================

1.1 Outline
-----------

The outline is 1,183.356 um by 255.420 um (4.6:1, long axis east-west), as
the specification, section 12.2, derives it and the delivered LEF states it.
The block is meant to sit between the fabric's router column to the north and
the camera pipeline to the south. The eight partitions stand in one row
against the south edge, four on each side of a center block (x from 531.7 to
651.7 um) that holds the top's own logic. A corridor about 55 um high runs
along the whole north edge above them and carries the spine.

1.2 Pins
--------

The stream and APB pins sit on the north edge above the center block, and the
TAP and scan pins on the west edge, level with the corridor. Every signal pin
is a shape of 0.024 um by 0.084 um that touches the edge on its track. The
pins of the delivered LEF are grouped by interface in the following table,
from west to east along the north edge and from south to north along the west
edge. The span gives the range of the pin centres.

=========================  ===========  =======  =====  ========  =====================
Group                      Pins         Edge     Layer  Pitch     Span (um)
=========================  ===========  =======  =====  ========  =====================
``qry_*``                  98           north    M5     0.24 um   x 536.700 to 559.980
``ref_*``                  130          north    M5     0.24 um   x 560.220 to 591.180
``rst_n``                  1            north    M5     single    x 591.420
``clk``                    1            north    M5     single    x 591.660
``pclk``                   1            north    M5     single    x 591.900
``presetn``                1            north    M5     single    x 592.140
APB (``paddr``, ``psel``,  81           north    M5     0.24 um   x 592.380 to 611.580
``penable``, ``pwrite``,
``pwdata``, ``prdata``,
``pready``, ``pslverr``)
``res_*``                  162          north    M5     0.24 um   x 611.820 to 650.460
``scan_out[47:0]``         48           west     M4     0.48 um   y 203.340 (bit 47) to
                                                                  225.900 (bit 0)
``scan_in[47:0]``          48           west     M4     0.48 um   y 226.380 (bit 47) to
                                                                  248.940 (bit 0)
``scan_en``                1            west     M4     single    y 249.420
``scan_mode``              1            west     M4     single    y 249.900
TAP (``tdo``, ``tdi``,     5            west     M4     0.48 um   y 250.380 to 252.300
``tms``, ``trst_n``,
``tck``)
``VDD``                    236 straps   whole    M9     5 um      x 3.864 to 1,178.864,
                                        outline                   y 1.071 to 254.349
``VSS``                    237 straps   whole    M9     5 um      x 1.364 to 1,181.364,
                                        outline                   y 1.071 to 254.349
=========================  ===========  =======  =====  ========  =====================

The 475 north pins form one row at 0.24 um from 536.700 to 650.460 um, inside
the center block and the middle third of the edge (394.5 to 788.9 um), with
``clk`` at the middle of the die. The 103 west pins form one column at
0.48 um from 203.340 to 252.300 um, inside the corridor (200.2 to 255.4 um).
The supply straps are 1.5 um wide, and the two nets alternate every 2.5 um
across the whole width.

1.3 Layers and keep-outs
------------------------

The top routes its signals on M2 to M7 and the partitions on M1 to M6, so
every signal of the block ends at M7. M8 and M9 carry the block's power mesh
only, and its M9 straps are the supply pins. The rules for the SoC are as
follows.

* No SoC signal may be routed over the block on any layer. The LEF's
  obstructions on M1 to M8 follow the block's own shapes and leave gaps, so
  the SoC must place a routing blockage over the whole outline.
* The LEF obstructs M9 over the whole mesh. The SoC reaches the block's M9
  supply pins only through its bumps (section 10.1).
* Signals reach the block only at the pins of section 1.2, from the north on
  M5 and from the west on M4.
* Inside the block, every partition has a halo of 5 um, so the channels
  between partitions and the 5 um margins on the west, east and south edges
  hold no cell. These channels belong to the block and are not routing space
  for the SoC.

2. Clocks
=========

2.1 Clocks
----------

The block takes three clocks, which are asynchronous to each other. The clocks
are listed below.

=======  =====================================  ================================
Clock    Frequency                              Use
=======  =====================================  ================================
clk      1.35 GHz in functional use and MBIST,  datapath, registers, MBIST and
         100 MHz while scan shifts              scan
pclk     200 MHz                                APB bridge
tck      50 MHz                                 TAP
=======  =====================================  ================================

The block's constraints reserve 22 ps of setup and 8 ps of hold uncertainty on
every clock, and the SoC's clock sources must fit their jitter into it.
In scan mode the pclk registers run on clk, so pclk may stop. tck may stop
whenever the TAP is not used. The clock crossings limit the ratios of the
clocks, as the specification gives in section 10.1.

2.2 Insertion delay
-------------------

The block's clock trees start at its ``clk``, ``pclk`` and ``tck`` pins. The
SoC balances its own clock to the latency at each pin, so that its registers
at the block's ports see the clock when the block's port registers do. The
mean clock arrival at the block's port registers at each corner, as sign-off
measures it in the functional mode, is given below in ps.

=======  ==========  ==========  ==========  ===================  ============
Clock    SS          TT          FF          Port registers       Run
=======  ==========  ==========  ==========  ===================  ============
clk      622.9       458.3       361.7       418, within 7.9 ps   release_top
                                             of the mean at SS
pclk     155.1       111.5       86.5        84, within 2.4 ps    release_top
tck      387.6       292.1       234.0       9, within 2.8 ps     release_top
=======  ==========  ==========  ==========  ===================  ============

The clk figures hold in ``func`` and ``mbist`` and, within 0.1 ps, in
``shift``. Sign-off measures a clock skew of 36.1 ps at the top
(``release_top``).

A Liberty view carries the latency of each clock pin as a minimum and a
maximum clock tree path, tabulated against the slew at the pin, and the SoC's
timer takes the latency from the view that it reads. The values for the
rising edge at zero slew are given below in ps. They were read from the
hand-off views of the functional mode (``pce_top_func_CORNER.lib``) built
from the released layout.

=======  ==============  ==============  ==============  ====================
Clock    SS              TT              FF              Layout checked by
=======  ==============  ==============  ==============  ====================
clk      564.1 to 637.2  411.3 to 478.3  319.8 to 386.9  release_top
pclk     140.8 to 148.8  101.8 to 108.6  79.2 to 85.3    release_top
tck      367.3 to 380.5  277.5 to 287.9  222.7 to 231.4  release_top
=======  ==============  ==============  ==============  ====================

The two tables are different measures. Sign-off gives the mean over the port
registers, with the port driver of the block's constraints on the clock pin,
while the view gives the range over the clock pins for a given slew at the
pin. They have not been reconciled, and pclk and tck at SS lie above the
view's range at zero slew. ``tck`` also has a falling-edge range, since
``tdo`` is launched on the falling edge.

2.3 Port budgets
----------------

The port budgets are listed below. Each is the share of the clock period left
to the SoC outside the block, on the input and on the output side alike, and
the minimum delay outside is 0 on every port.

====================================  ===========  ==========  ================
Ports                                 Clock        Budget      Share of period
====================================  ===========  ==========  ================
``qry_*``, ``res_*``, ``ref_*``       clk          333 ps      45% of 740.7 ps
APB and ``presetn``                   pclk         2.5 ns      50% of 5 ns
``tms``, ``tdi``, ``tdo``             tck          8 ns        40% of 20 ns
``scan_*``, and the stream and APB    clk (shift)  4 ns        40% of 10 ns
ports in ``shift``
====================================  ===========  ==========  ================

Each budget counts from the clock's mean arrival at the block's registers,
not from the clock pin. The delivered SDC states this on every port delay
with a ``-reference_pin``, which names the register clock pin nearest the mean
arrival of section 2.2. The ``tdo`` budget counts against the rising edge of
``tck`` outside. ``rst_n`` and ``trst_n`` are asynchronous. The block times
the wire from ``rst_n`` to its synchronizer at one clk period and the wire
from ``trst_n`` to the TAP registers at 8 ns, and neither has a hold
relation.

3. Resets
=========

Each clock has its own active-low reset, and each reset works alone. No order
is required between them. The minimum lengths below hold with the reset's own
clock running.

=========  ==============  ===================================================
Reset      Minimum         Notes
=========  ==============  ===================================================
rst_n      8 clk cycles    synchronized inside the block, so it may be
                           asserted and released asynchronously
presetn    4 pclk cycles   released synchronously to pclk, as APB requires
trst_n     2 tck cycles    IEEE 1149.1 test reset
=========  ==============  ===================================================

At power-up all three are asserted with their clocks running and released in
any order. APB may be used as soon as ``presetn`` is released, since an access
waits until the clk domain is out of reset. ``rst_n`` alone clears the image,
the registers and every query and result in flight, and no result is returned
for a query accepted before it. The effect of each reset and the port states
are given in the specification, section 10.3, and the interface document,
section 9.

4. Start-up and operation
=========================

After ``rst_n`` the engine holds no image and accepts no query. The usual
order of work is as follows.

#. Write ELEV_BASE and ELEV_SCALE if the lidar's rings differ from the reset
   values (32 rings over 40 degrees, starting at -25 degrees).
#. Write the pose (R00 to R22, TX to TZ), DIST_THR and NORM_THR, and CTRL if
   the clock gates are to be forced open, then write CMD bit 0 to commit all of
   them.
#. Load the keyframe's reference image with 16,384 transfers on ``ref_*``.
#. Stream queries on ``qry_*`` and take results on ``res_*``.

A new keyframe needs a new load, and a new pose or threshold needs a commit.
Each operation first drains the engine, so ``qry_ready`` stays low for the
drain (tens of cycles) and the operation itself. A load takes 16,384 cycles
plus the spine latency, about 12.1 us. A commit takes a few cycles. An MBIST
run clears the image and must be followed by a load.

5. The res_ready rule
=====================

The user must keep accepting results. ``res_ready`` may be low for any length
of time, but it must never wait for a load, a commit or an MBIST run to begin
or to end. These operations wait for every accepted query's result to leave
the partitions, and a partition whose result cannot move on holds up the
drain, so a ``res_ready`` that waits for the operation deadlocks the engine.

The same applies through APB. While a commit is pending, a write to a shadow
register or to CMD is held with ``pready`` low until the commit ends, which
needs the results to flow. A master that is held in such a write must not be
the agent that keeps ``res_ready`` high. A held write can last as long as a
load, about 12 us, if the commit waits for one, so the SoC's APB time-out must
be longer than that, or software must read STATUS bits 1 and 2 before writing
the pose.

6. Streams and APB
==================

The three streams are valid and ready handshakes on clk, with 128-bit,
96-bit and 160-bit data. The block drives its ready and valid outputs from
registers. Their port budgets are given in section 2.3. The throughput goal
is 900 queries per 1,000 cycles with azimuths evenly spread over the eight
sectors, and results may leave in any order. The APB slave has a 12-bit byte
address and 32-bit data, and every access has wait states.

7. TAP
======

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its reset
instruction is IDCODE (0x30CE8001 from release 1.3, 0x20CE8001 in releases
1.1 and 1.2, 0x10CE8001 in release 1.0), and it holds BYPASS and the MBIST control
and status registers. The block has no pads and no boundary-scan register,
which belongs to the SoC. ``tdo`` is never tristated. It is low outside the
Shift-IR and Shift-DR states and changes on the falling edge of ``tck``, so the
SoC can place the block's TAP in a daisy chain or behind its TAP selector. The
TAP ports have 40% of the tck period, 8 ns, on each side.

8. Scan
=======

The block has 48 scan chains on ``scan_in[47:0]`` and ``scan_out[47:0]``, all
on the west edge. Chain 4s + j (s = 0 to 7, j = 0 to 3) runs through chain j of
``u_sector<s>``, and chains 32 to 47 hold the top's own registers, cut by
location into 16 chains of nearly equal length. The chain lengths, read from
the chain records of both levels, are given in the following table.

=====================  ==========================  ===========  ===============
Chains                 Registers                   Flops each   Run
=====================  ==========================  ===========  ===============
4s (0, 4, ... 28)      ``u_sector<s>`` chain 0     969          release_sector
4s + 1 to 4s + 3       ``u_sector<s>`` chains 1    970          release_sector
                       to 3
32, 35, 38, 41, 44     top's own                   1,365        release_top
33, 34, 36, 37, 39,    top's own                   1,366        release_top
40, 42, 43, 45 to 47
=====================  ==========================  ===========  ===============

The chains hold 52,883 flops, 3,879 in each partition and 21,851 in the top.
The longest chain has 1,366 flops, 1.24 times the mean of 1,102, so a pattern
shifts for 1,366 cycles, 13.7 us at 100 MHz. The hookup is as follows.

* ``scan_mode`` is static. It is held at 1 for the whole scan test and at 0
  in functional use and MBIST. It gates every scan port at each level, so
  ``scan_out`` is 0 while it is low.
* ``scan_en`` is the shift enable. It also holds every clock gate open.
* Every chain is uninverting. Its length in flops, which is its delay in
  shift cycles, is listed in each level's chain record
  (``LEVEL_scan_chains.txt`` among the hand-off views), in the order of the
  flops from ``scan_in``. A chain of odd length ends on an inverter, which
  the record lists after its last flop.
* The shift and capture clock is clk, at up to 100 MHz. Shift and capture
  paths are both timed at 10 ns.
* The scan ports have 40% of the 10 ns shift period, 4 ns, on each side.
* The tck registers (the TAP controller, its instruction register and data
  registers) and, from release 1.2, the spare flops (section 14) are the
  only unscanned logic, and the pattern generator must treat them as
  uncontrolled. The SRAM macros are tested by MBIST, not by scan.

9. MBIST
========

MBIST runs March C- at clk, 1.35 GHz, on all 64 macros in parallel, after the
engine has drained. March C- makes ten operations on each of the 256 words,
one a cycle, so a run takes about 2,600 clk cycles (about 1.9 us). It
overwrites the image, so a load must follow before queries are accepted
again. A run can be started over APB or over the TAP, and requests from both
that meet join one run. During the run ``scan_mode`` and ``scan_en`` are held
at 0, clk runs at its functional rate and ``res_ready`` follows the rule of
section 5, since the run waits for the drain.

9.1 Over APB
------------

A run over APB takes the following steps.

#. Write CMD with bit 1 set and bit 0 clear (0x00000002). A write with both
   bits set completes with ``pslverr`` high and starts nothing. While a
   commit is pending the write waits with ``pready`` low.
#. Read STATUS until bit 3 (MBIST busy) is 0. The bit is high from the
   request until the run ends, so every read after the write sees it high
   until the run has ended.
#. Read the result in STATUS: bit 4 (done) is 1, bit 5 is the fail flag of
   the whole run and bit 8 + s the fail flag of ``u_sector<s>``. Done and the
   fail flags hold until the next run starts.
#. STATUS bit 0 (loaded) is now 0. Load a new image (section 4) before
   streaming queries.

9.2 Over the TAP
----------------

A run over the TAP needs neither APB nor pclk. Data and instructions are
shifted bit 0 first. The steps are as follows.

#. Load the instruction MBIST_CTRL (1000), shifting 0, 0, 0, 1 into ``tdi``.
#. Shift a single 1 into the 1-bit data register and pass through Update-DR.
   The update requests a run, as the CMD bit does.
#. Load the instruction MBIST_STATUS (1001), shifting 1, 0, 0, 1.
#. Wait at least 16 tck cycles after the Update-DR of step 2, for example in
   Run-Test/Idle. MBIST_STATUS is a copy of the clk domain's bits taken
   through a handshake and can lag them by about ten tck cycles.
#. Capture and shift the 11-bit MBIST_STATUS until bit 0 (busy) is 0. Bit 1
   (done) is then 1, bit 2 is the fail flag of the whole run and bit 3 + s the
   fail flag of ``u_sector<s>``.
#. Load a new image before streaming queries.

A request made while clk is in reset is acknowledged but not performed.

10. Power
=========

10.1 Supply and bumps
---------------------

The block has one supply pair, VDD and VSS, at 0.7 V, with no power switch.
Supply enters from bumps over the whole outline, and the block's M9 straps
(section 1.2) are the supply pins that the SoC's bumps land on. The bump map
that the top's IR analysis was fed from (``release_top``) is given below.

==================================  ==========================================
Item                                Value
==================================  ==========================================
pitch                               50 um in x and y
pad                                 16 um square
columns and rows                    23 columns by 5 rows, centred on the die
first bump (south-west), centre     x 41.678 um, y 27.710 um
last bump (north-east), centre      x 1,141.678 um, y 227.710 um
bump in column i, row j             x 41.678 + 50i um, y 27.710 + 50j um
net                                 VDD where i + j is even, VSS where odd
bumps                               115, 58 VDD and 57 VSS
straps under each pad               3 M9 straps of the bump's own net
==================================  ==========================================

The bumps alternate VDD and VSS in both directions, and the first bump is
VDD. The 5 um pitch of each net's straps divides the bump pitch, so every pad
covers exactly three straps of its own net. The SoC's bump array must keep
this grid over the block. Sign-off fed each bump at 30 points along its three
straps under the pad (1,740 VDD and 1,710 VSS points).

10.2 Supply currents
--------------------

The supply currents of the die at power-virus power are given below, for
each rail and each bump, at 0.7 V. Each rail carries the whole current, VDD
to the cells and VSS back. The bump currents are means over the bumps of
each rail. The release 1.3 figures add the partition's run to the top's own
logic from the power table of the top's whole run, and equal the power
check of the run ``top_power``, 892.8 mW, which counted each partition at
its own run's power (README); release 1.2's are from its run
``record_power2``.

==========================  ==========  ==========  ========  ========  ==========
Item                        Power       Each rail   VDD bump  VSS bump  Release
==========================  ==========  ==========  ========  ========  ==========
die at virus power          892.8 mW    1,275.4 mA  22.0 mA   22.4 mA   1.3
die at 1.25 times virus     1,116.0 mW  1,594.3 mA  27.5 mA   28.0 mA   1.3
power
die at virus power          857.3 mW    1,224.7 mA  21.1 mA   21.5 mA   1.2
==========================  ==========  ==========  ========  ========  ==========

The die's current divides between the partitions, which draw theirs from the
top's grid at their M6 pins, and the top's own logic, as follows.

==========================  ==========  ==========  ============================
Item                        Power       Each rail   Run
==========================  ==========  ==========  ============================
one partition               99.79 mW    142.6 mA    partition run, release 1.3
eight partitions            798.3 mW    1,140.4 mA  the same, eight times
top's own logic             94.5 mW     135.0 mA    top run, release 1.3, sum of
                                                    its power table
==========================  ==========  ==========  ============================

The die's figure counts all eight partitions at the power of their own
virus run, that is every partition at its full query rate, and the top's
logic at one query and one result a cycle. That is more than the engine can
draw, since at most six partitions can run at their full rate together
(specification, section 15.2). The power is computed at the typical corner
and rests on estimates (section 12). The specification's plan for the die is
about 845 mW, eight partitions at 95 mW and about 85 mW in the top's own
logic (specification, section 13.2).

10.3 Static IR drop
-------------------

The block's limit is 3% per rail at 1.25 times the power-virus power. Static
drop scales with current, so the block is budgeted at 2.4% at virus power,
shared between the levels as in the specification, section 13.1. The budget
and the measured drops at virus power are given below, from the ``ir``
checks of the partition's whole run and of the top's run ``top_power``,
which had the partition's run beside it and counted each partition at its
power. The top's whole runs of release 1.3 were made without the
partition's run beside them, so their power check counted each partition at
zero and their ``ir`` check drew only the top's own logic (94.5 mW); their
drops, 1.25% and 1.18%, are not the block's.

============================================  ======  ===========  ===========  ==============
Level                                         Budget  VDD          VSS          Run
============================================  ======  ===========  ===========  ==============
partition, from its M6 pins to the cells      0.6%    0.26%        0.55%        partition run
                                                      (1.81 mV)    (3.88 mV)
top, from the bumps to the partition pins     1.8%    1.41%        1.27%        ``top_power``
and the top's cells, at 892.8 mW                      (9.87 mV)    (8.91 mV)
total at virus power                          2.4%    1.67%        1.82%        the two above
                                                      (11.68 mV)   (12.79 mV)
total at 1.25 times virus power               3.0%    2.09%        2.28%        the two above
                                                      (14.6 mV)    (16.0 mV)
============================================  ======  ===========  ===========  ==============

The totals add the worst drop of each level, so they bound every path from a
bump to a cell. The drop was computed with ideal supplies at the bumps. At
1.25 times virus power the block therefore leaves 0.91% (6.4 mV) of VDD and
0.72% (5.0 mV) of VSS within 3% for the SoC's grid and package. The budget
itself gives all of the 3% to the block, so an SoC that counts its 3% from
its own supply must fit its drop into that margin. The IR maps of both rails
and the voltage at every cell are among the hand-off views.

11. Hand-off views
==================

``make handoff`` builds the views of both levels from their final layouts and
their sign-off runs, into ``build/handoff/pce_top`` and
``build/handoff/pce_sector``. Only ``pce_top``'s set is needed to integrate the
block, and ``pce_sector``'s is given for the partition's own checks. Each
folder holds the files below, where ``LEVEL`` is the level's name.

===============================  ==============================================
File                             Content and use
===============================  ==============================================
``LEVEL.gds``                    final layout, merged with the SRAM macros and,
                                 at the top, with the partitions
``LEVEL.lef``                    abstract with every signal pin, the VDD and
                                 VSS pins with their shapes, and obstructions
                                 on every layer that the level routes
``LEVEL_func_CORNER.lib``        timing view of the functional mode at each
                                 corner (``ss``, ``tt``, ``ff``)
``LEVEL_shift_CORNER.lib``       timing view of scan shift and capture (clk at
                                 10 ns, ``scan_mode`` held at 1) at each
                                 corner, for the SoC's own scan timing
``LEVEL.v``                      routed netlist
``LEVEL_pg.v``                   routed netlist with supply pins, for the SoC's
                                 LVS
``LEVEL_CORNER.spef``            extracted parasitics of each corner
``LEVEL_MODE.sdc``               stand-alone constraints of each mode
                                 (``func``, ``mbist``, ``shift``)
``LEVEL_scan_chains.txt``        scan chains with their flops in shift order
``LEVEL_activity.tcl``           power-virus toggle rate and static
                                 probability of every port and pin
``LEVEL_power_instances.tsv``    power-virus power of every instance
``LEVEL_RAIL_voltage.csv``       voltage of each rail (``VDD``, ``VSS``) at
                                 every cell's supply pin under power-virus
                                 power
``LEVEL_ir_RAIL.png``            map of each rail's static IR drop
``MANIFEST``                     size and SHA-256 of every file above
===============================  ==============================================

Each timing view is written in a session of its own corner, from the mode's
constraints without their port drivers, because a driver on the clock port
would be counted into every arc. The SPEF files are the extraction that the
views were timed with.

The project's mode constraints take each port budget's reference pin from the
built clock tree (the register nearest the mean clock arrival). In the
delivered SDC every such pin is written out by name. It was resolved with the
SS and FF corners loaded together, so it is the register nearest the mean at
both. The file sources nothing. The build reads it back in a fresh session
with ``LEVEL.v`` and the SPEF files, and requires every reference pin to be a
leaf pin and the arrival and slack of every port to equal those of the
session that wrote it. The LEF abstract is checked against the final DEF for
its pins, supply pins and obstructions. The project's flat timing of the top
with all eight partition copies reads the delivered netlists, SPEF and SDC of
both folders, so the views handed over are the views checked.

The activity, power and IR files are copied from each level's whole sign-off
run, and the build fails if that run lacks one of them. The activity is the
one that the run's power check was computed with. It comes from the
self-checking testbench's power-virus run (``+test=virus``), counted over its
measured window of 20,000 clk cycles (``virus_from_ns`` to ``virus_to_ns``),
in which sectors 0 to 5 walk at their full rate with every clock gate open,
simulated on the level's final netlist. The partition's activity is that of
``u_sector0`` in the top's testbench. The IR files give the static drop at
that power, the top's fed at its bumps and the partition's at its supply
pins. Section 10.3 gives the margin that they leave for 1.25 times the power.

12. Estimates
=============

The SRAM macro ``fakeram_256x128`` has only a typical timing view, and its
Liberty gives only a clock energy of 2.69 pJ a cycle for its power, so some
figures rest on estimates.

* Timing. At the slow and fast corners the macro's typical delays are derated
  by 10% early and late, twice the standard cells' derate. Every slack of a
  path into or out of a macro, the bank-to-lane read among them, is an
  estimate.
* Power. Sign-off adds 5 mW to each macro on top of its Liberty's own clock
  energy. The 5 mW stands for a read in every cycle, more often than the
  window walk reads a bank. The partition's 95.78 mW holds 71.40 mW in its
  eight macros (``release_sector``), so the partition's and the die's power,
  the supply currents of section 10.2 and the IR drops of section 10.3 are
  estimates.
* Activity. The virus activity comes from a simulation without cell delays,
  so glitch power is left out.

13. Releases
============

The block has four releases, 1.0, 1.1, 1.2 and 1.3. Release 1.1 gives the
SoC's driver four event counters for the engine's load and its stalls and
moves the revision to 2, as an ECO on the routed 1.0 top. Release 1.2 lays
both levels out again from the release 1.1 sources, with the counters in
the top's RTL, and adds the spare cells of section 14. Release 1.3 makes the
normal gate an angle test, with NORM_THR a cosine, holds ``pready`` low
across a reset of clk alone, moves the revision to 3 and lays both levels
out again. Nothing else changes at the block's boundary in any of them:
ports, pins, outline, partitions, clocks, port budgets, scan ports and
supplies are those of release 1.0. The releases are compared in the
following table.

=================  ====================  =========================  =====================  =======================
Item               Release 1.0           Release 1.1                Release 1.2            Release 1.3
=================  ====================  =========================  =====================  =======================
INFO bits [31:16]  1 (INFO 0x00010804)   2 (INFO 0x00020804)        2 (INFO 0x00020804)    3 (INFO 0x00030804)
IDCODE             0x10CE8001            0x20CE8001                 0x20CE8001             0x30CE8001
NORM_THR           dot threshold         dot threshold              dot threshold          cosine, LSB 2^-14
0x050 to 0x05C     error (``pslverr``)   QUERY_COUNT,               as release 1.1         as release 1.1
                                         RESULT_COUNT,
                                         QUERY_STALL, RESULT_STALL
Partition layout   ``build/pce_sector``  release 1.0's              ``build/pce_sector``,  ``build/pce_sector``,
                                                                    laid out again         laid out again
Top layout         ``build/pce_top``     ``build/pce_top_eco1``,    ``build/pce_top``,     ``build/pce_top``,
                                         an ECO on the 1.0 layout   laid out again         laid out again
Top hand-off set   ``build/handoff/      ``build/handoff/           ``build/handoff/       ``build/handoff/
                   pce_top``             pce_top_eco1``             pce_top``              pce_top``
Spare cells        none                  none                       in both levels         in both levels
=================  ====================  =========================  =====================  =======================

Releases 1.1 and 1.2 read the same revision, and releases 1.0, 1.2 and 1.3
build their layouts and hand-off sets under the same names. The layouts and
sets are therefore told apart by release: each is built in a checkout of its
release commit, which the README names, with a build folder of its own, and
a hand-off set is known by the sizes and SHA-256 sums in its ``MANIFEST``. A
driver that programs NORM_THR must read INFO first, since a cosine written
to a release that reads 2 or 1 is taken as a dot threshold.

The counters are given in the interface document, section 5.4. A driver
should read INFO first and use the counters only where bits [31:16] read 2
or more. In the release 1.1 checkout ``make handoff`` builds the release 1.1
set beside the 1.0 sets, with the same files under the level name
``pce_top_eco1`` (for example ``pce_top_eco1.lef`` and
``pce_top_eco1_func_ss.lib``). That abstract's pins are checked to equal
those of the 1.0 top. Its activity, power, IR files and maps come from the
ECO's own sign-off run, in whose virus run the transfer counters count.

The release 1.1 top is signed off by its release run ``release_1_1`` (run
record "Release 1.1"). Its figures at the block's boundary against release
1.0's are given below. The supplies, bumps and port budgets are unchanged.

=============================  ===================  ===================
Figure                         Release 1.0          Release 1.1
=============================  ===================  ===================
setup slack at SS              +14.0 ps             +10.4 ps
hold slack, worst corner       +5.5 ps (SS)         +6.5 ps (SS)
die power at virus (TT)        856.2 mW             856.8 mW
static IR drop VDD / VSS       1.34% / 1.45%        1.34% / 1.45%
=============================  ===================  ===================

Release 1.2's new layouts give new timing views, insertion delays, power and
IR drops at the same boundary. Until its release runs have passed, the
measured figures of these notes are those of releases 1.0 and 1.1.

14. Spare cells and metal-only changes
======================================

14.1 Spare cells
----------------

From release 1.2 both levels hold groups of spare cells, given in the
specification, section 18. Each group has two inverters, a buffer, a NAND2,
a NOR2, an AOI22, an OAI22, an AO22 that forms a two-input mux with one of
the inverters, a scan flop, and a tie-low and a tie-high cell, and the
groups are spread over each level's standard-cell area. Their inputs are
tied and their outputs left open, and every spare cell's name begins with
``spare_``. For the SoC they are ordinary cells of the block's netlists,
layouts and power figures. The spare flops are off the scan chains
(section 8).

The groups of release 1.2 are placed as the following table gives. Each
group's cells stand side by side in one row, 4.59 um wide, and the positions
are the groups' centres in the level's own coordinates.

==========  ======  ====================================  =====================
Level       Groups  Region                                Centres (um)
==========  ======  ====================================  =====================
pce_sector  24      centre column between the bank        x 45, 63 and 81; y 18
                    stacks, 3 columns of 8                to 172 every 22
pce_top     28      center block, 4 columns of 7 below    x 540, 574, 608 and
                    the corridor                          642; y 19 to 181
                                                          every 27
pce_top     68      corridor, 2 rows of 34 over the       x 30 to 1,152 every
                    partitions                            34; y 208 and 235
==========  ======  ====================================  =====================

Each level thus holds 216 (partition) and 864 (top) spare logic cells, with
24 and 96 spare flops, and every register lies within 25 um of a group's
centre, as the project's own floorplan check measures.

14.2 Metal-only changes
-----------------------

A change that the spare cells can carry is made in metal only, on the
released layout of the level, in the following steps.

#. Find the spare cells by a query on the prefix ``spare_``, and choose the
   group nearest to the edit that holds the cells it needs.
#. Disconnect each chosen spare's inputs from its tie net, and connect them
   and its output to the edit's nets. A mux takes the group's AO22 and its
   second inverter together (specification, section 18.1).
#. Keep every cell, fill cell and placement where it is. No cell is added,
   moved, resized or removed, and the tie cells stay, even where they lose
   loads.
#. Route only the changed nets, on the metal and via layers.
#. Prove the new netlist equal to the changed RTL, and sign the change off
   with the sign-off command's ``frozen`` check. Its start is the released
   layout, and it keeps ``base_layers`` (the same cells in the same places,
   fill too) together with ``ports``, ``pins`` and ``outline``.

As for the all-layer ECO of release 1.1 (specification, section 16), the
released sources stay as they are, so that make rebuilds the released
layout, and the RTL change is a patch that make applies to a copy, with a
sign-off configuration of its own that holds the level's limits and the
frozen check.

A spare flop used as a functional register takes its clock from a leaf net of
the tree near it, and its SI and SE stay on the tie-low net. It stays off the
scan chains unless the change also restitches a chain in metal. A restitch
changes the scan chain lists (``LEVEL_scan_chains.txt``), and the scan shift
simulation must then be run again on the changed layout. A change that needs
more cells than the groups near it hold, or a cell that they lack, is made as
an all-layer ECO by the method of the specification, section 16.
