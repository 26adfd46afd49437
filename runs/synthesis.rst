=======================================
First synthesis of both levels
=======================================

1. Run
======

Both levels were synthesized from the first complete RTL, with ``LANES`` = 4,
at the slow corner on the LVT, RVT and SLVT libraries, against the functional
constraints at 740.7 ps. The partition is a black box at the top. The scan
clock mux was still written as ``?:`` in this RTL. The netlists are
``build/pce_sector/synth.v`` and ``build/pce_top/synth.v``, from
``make build/pce_sector/synth.v build/pce_top/synth.v``.

2. Cell counts
==============

The counts of each netlist are given below. Buffers and ties are counted
apart from the logic cells, as the sign-off figure ``logic_cells`` does.
Synthesis leaves buffer trees to layout, so the buffer count is low.

==========================  ============  ============
Figure                      pce_sector    pce_top
==========================  ============  ============
cells                       21,700        56,459
logic cells                 21,692        56,242
buffers                     7             215
ties                        1             2
registers                   3,879         20,360
clock gates (ICGx1)         29            149
bank macros                 8             0
partitions (black boxes)    0             8
SLVT share of cells         12.3%         8.6%
planned size (limits)       72,000        60,000
==========================  ============  ============

The partition's registers are all LVT DFFHQN, and the top's are too but for
the 61 TAP registers (DFFASRHQNx1 on ``trst_n``). No DFFHQx4 was used. Every
register of the RTL that is read kept its cell and name; 177 registers of the
top that nothing reads (low bits of the last CORDIC stages) were removed. The
report's summary lines are these::

  === pce_sector ===
      21700    14142.024 cells
       3848     1122.077   DFFHQNx1_ASAP7_75t_L
         29        7.611   ICGx1_ASAP7_75t_R
          8    11007.528   fakeram_256x128

  === pce_top ===
      56459     9594.923 cells
         61       23.124   DFFASRHQNx1_ASAP7_75t_L
      20237     5901.109   DFFHQNx1_ASAP7_75t_L
        149       39.104   ICGx1_ASAP7_75t_R
          8        0.000   pce_sector

3. Timing
=========

The synthesis estimate of the layout (wires, buffers, ideal clocks) gives the
following.

===========  ==================================================================
Level        estimate
===========  ==================================================================
pce_sector   clock of 741 ps met with 10 ps to spare
pce_top      clk missed by 12 ps with the tree estimate, pclk by 29 ps (see
             below)
===========  ==================================================================

The worst paths of the estimate are listed below, in ps.

===========  ===============================================================  =======
Level        Path                                                             Slack
===========  ===============================================================  =======
pce_sector   ``u_presort.sorted`` to ``u_sorter.best`` (sorter loop)          +9.6
pce_sector   ``u_sorter.best`` to ``u_sorter.best``                           +10.7
pce_sector   ``g_lane[3].u_lane.magnitude_1`` to ``cross_2``                  +10.8
pce_sector   ``u_result_send.result_entry`` to ``sr_data`` (output)           +120.2
pce_top      ``presetn`` to ``u_apb_bridge.u_ack_sync.stage1``                -23.0
pce_top      ``u_transform.s0_point`` to ``s1_high`` (rotation products)      -6.3
pce_top      ``u_transform.s0_normal`` to ``s1_normal``                       -4.1
pce_top      ``u_projection.offset_q`` to ``product_high_q``                  -3.0
pce_top      ``u_result_merge.m2_slot`` to ``m3_first_wins``                  -2.2
pce_top      ``u_result_merge.u_output_fifo.read_pointer`` to ``res_data``    +7.8
===========  ===============================================================  =======

The ``presetn`` path is no real miss. Synthesis gives each pin one required
time, so the one-period bound of the acknowledge crossing, which ends at the
same synchronizer stage, is laid on the reset's path too. Without that bound
the path meets, and OpenSTA times it against pclk with over 2 ns to spare.
The clk misses of the top are within the 3% by which layouts part from the
estimate, in the first stage of the pose transform and in the projection.

The synthesis tool's own timer (ideal clocks, wires by fan-out and no
buffering) gives -50.6 ps at the partition (``g_lane[0].u_lane.product_2``) and
-231 ps at the top (``u_id_table.slot_free``, through one OAI21 that drives 65
loads unbuffered). Those nets get their buffers in layout.

4. Fixes during the run
=======================

A trial run of the top timed the APB registers at clk as well as at pclk and
reported the clock out of reach by 1.8 ns on the APB inputs. Synthesis carries
clk through the scan clock mux whatever the case analysis holds. The synthesis
script now stops clk at the registers that pclk reaches. The mux itself came
out as an OA222 with a consensus term, which passes clk to the APB registers
in OpenSTA too: ``presetn`` to ``u_apb_bridge.prdata`` then failed the
one-period crossing bound by about 2 ns. With the mux instantiated as an
inverter and an AO22 of the kit, the case analysis cuts clk, and the same path
is timed at pclk and meets. The scan clock mux wrapper must be changed so.

Port paths first missed by the estimate of the clock tree (about 130 ps at
the partition and 210 ps at the top), because synthesis counts port delays from
the clock source. The script now gives every clock a latency of 0, as the
port budgets count from the mean register arrival. The results before and
after are given below.

=====================================  ================  ================
Figure (estimate, worst slack)         before            after
=====================================  ================  ================
pce_sector, ``sr_data`` outputs        -8 ps             +120 ps
pce_top, ``res_data`` outputs          -87 ps            +8 ps
pce_top, clk with the tree estimate    -166 ps           -12 ps
=====================================  ================  ================

The partition's ``mbist_en`` first went through seven levels of logic to the
bank address registers, 112 ps short of the 60% input budget. The RTL now
registers it at the port, and the path has over 180 ps to spare.

5. Checks
=========

The equivalence checker proved both netlists equal to their RTL, with the
synthesis stages as hints and the partitions and macros as boxes. The top
needed unknown values of the RTL taken as free, because
``u_result_merge.u_output_fifo`` reads past the end of its five entries. The
settings stand in tools/. The early sign-off runs of both levels
passed the constrained, exceptions and sdc checks, on a copy with design
descriptions of its own, since the project's ``designs/`` folder was still
empty. They were not run on the project itself. Hold, slew and the views of
the partition at the top were not judged.
