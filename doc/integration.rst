===========================
Ormer-PCE integration notes
===========================

Ormer-PCE is delivered as one hard block, ``pce_top``, which holds eight
hardened copies of the partition ``pce_sector``. The SoC sees only the ports of
``pce_top``. Their behaviour is given in the interface document, and the
function, budgets and derivations in the specification. These notes list what
the block expects from the chip around it.

1. Placement and pins
=====================

The outline is 1,183.356 um by 255.420 um (4.6:1, long axis east-west), as
the specification, section 12.2, derives it. The outline is frozen with the
RTL, and the delivered LEF is the reference for the final size. The block is meant to sit between the fabric's router column to the
north and the camera pipeline to the south. Its pins are placed as follows.

==========================================  ==================================
Pins                                        Place
==========================================  ==================================
``qry_*``, ``res_*``, ``ref_*`` and APB     north edge, above the center
(``p*``, ``pclk``, ``presetn``)             block, inside the middle third
``clk``                                     middle of the north edge
TAP (``tck``, ``tms``, ``tdi``, ``tdo``,    west edge
``trst_n``), ``scan_*``
==========================================  ==================================

The delivered LEF gives the exact place of every pin, ``rst_n`` included.

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh
only. The SoC must route no signal across the block.

2. Clocks
=========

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
every clock, and the SoC's clock sources must fit their jitter into it. The
block's clock tree starts at its ``clk`` pin, and its insertion delay is given
in the block's timing views, so the SoC balances its own clock to that pin.
In scan mode the pclk registers run on clk, so pclk may stop. tck may stop
whenever the TAP is not used.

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
registers. The port budgets leave the SoC 333 ps of the clk period on each
side of the stream ports, and 2.5 ns of the pclk period on the APB ports. The
throughput goal is 900 queries per 1,000 cycles with azimuths evenly spread
over the eight sectors, and results may leave in any order. The APB slave
has a 12-bit byte address and 32-bit data, and every access has wait states.

7. TAP
======

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its reset
instruction is IDCODE (0x10CE8001), and it holds BYPASS and the MBIST control
and status registers. The block has no pads and no boundary-scan register,
which belongs to the SoC. ``tdo`` is never tristated. It is low outside the
Shift-IR and Shift-DR states and changes on the falling edge of ``tck``, so the
SoC can place the block's TAP in a daisy chain or behind its TAP selector. The
TAP ports have 40% of the tck period, 8 ns, on each side.

8. Scan
=======

The block has 48 scan chains on ``scan_in[47:0]`` and ``scan_out[47:0]``, all
on the west edge. Chain 4s + j runs through chain j of ``u_sector<s>``, and
chains 32 to 47 hold the top's own registers, cut by location into 16 chains
of nearly equal length. The hookup is as follows.

* ``scan_mode`` is held at 1 for the whole scan test and at 0 in functional
  use and MBIST. It gates every scan port at each level, so ``scan_out`` is 0
  while it is low.
* ``scan_en`` is the shift enable. It also holds every clock gate open.
* Every chain is uninverting. Its length in flops, which is its delay in
  shift cycles, is listed in each level's chain record
  (``LEVEL_scan_chains.txt`` among the hand-off views), in the order of the
  flops from ``scan_in``.
* The shift and capture clock is clk, at up to 100 MHz. Shift and capture
  paths are both timed at 10 ns.
* The scan ports have 40% of the 10 ns shift period, 4 ns, on each side.
* The tck registers (the TAP controller, its instruction register and data
  registers) are the only unscanned logic, and the pattern generator must
  treat them as uncontrolled. The SRAM macros are tested by MBIST, not by scan.

9. MBIST
========

MBIST is started by a write of CMD bit 1 over APB or by the TAP's MBIST_CTRL
register, and read back in STATUS or the TAP's MBIST_STATUS register, with a
fail bit for each partition. It runs March C- at clk, 1.35 GHz, on all 64
macros in parallel, after the engine has drained. March C- makes ten operations
on each of the 256 words, one a cycle, so a run takes about 2,600 clk cycles
(about 1.9 us). It overwrites the image, so a load must follow before queries
are accepted again.

10. Power
=========

The block has one supply pair, VDD and VSS, with no power switch. Supply
enters from bumps at a 50 um pitch over the whole outline, alternating VDD
and VSS, about 115 sites. The block's M9 straps are generated from its outline
to lie under the bumps, so the SoC's bump array must keep that pitch over the
block. The estimates below rest on the typical-only SRAM model.

==================================  ==========================================
Item                                Value
==================================  ==========================================
power-virus power                   about 790 mW, 1.13 A a rail at 0.7 V
partition                           about 95 mW, 136 mA a rail
static IR drop at power-virus       at most 2.4% from the bumps to the cells
power                               (1.8% top, 0.6% partition)
==================================  ==========================================

The 2.4% leaves the block within 3% per rail at 1.25 times the power-virus
power. The drop outside the bumps belongs to the SoC's budget.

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
pins. Section 10 gives the margin that they leave for 1.25 times the power.

The SRAM macros have only a typical timing view, derated by 10%, so every
figure that rests on a macro path is an estimate.
