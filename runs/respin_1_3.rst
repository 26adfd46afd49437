============================================
Release 1.3: angle gate and APB across reset
============================================

1. Change from the release 1.2 layouts
======================================

Release 1.3 repairs two functions (specification, section 19) and lays both
levels out again with the release 1.2 flow, floorplans, pins, grids, spare
cells and constraints. The layouts' changes from release 1.2 are these.

* The partition's lanes test the normal angle as 256 dot >= k 16 \|a\|, with
  16 \|a\| from a 48-entry table and k = 16 c \|m\| computed for each query at
  the top (``pce_angle_scale``) and carried in the query packet.
* The APB bridge holds ``pready`` low from the fall of ``rst_n`` and releases
  it through a pclk synchronizer of its own.
* The partition's ECO stage takes hold cells off late paths from its spine
  inputs down to a 10 ps margin, plus 3 ps kept at every corner
  (``flow/hold_trim.tcl`` with ``hold_trim_ports``). Elsewhere it keeps its
  25 ps margin.
* The scan stitch finds the port gates behind buffers of ``scan_mode``,
  which the top's synthesis now adds.

2. Area of the angle test
=========================

The partition's outline is frozen at 24,080 um2 for 62% at the first
synthesis, and the floorplan check holds the placed partition within 3
points of that. The forms of the angle test below were synthesized at
``LANES`` = 4 (synthesis area of standard cells, release 1.2's partition
3,135 um2) and the first and last placed.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Form
     - Cells
     - Area
     - Placed utilization
   * - dot^2 >= q aa in every lane, q = c^2 mm for each query slot in the
       partition, products split over a fifth lane stage
     - 31,811
     - 4,537 um2
     - 68.5%, check fails
   * - the same, with q times aa in one stage and no fifth stage
     - 31,277
     - 4,328 um2
     - about 67.5% by the factor of 1.16
   * - the same, without the per-slot unit (its share: 283 um2)
     - 29,506
     - 4,045 um2
     - about 66.4%
   * - 256 dot >= k 16 \|a\|, k from the top, 16 \|a\| from a table
     - 26,581
     - 3,725 um2
     - 64.5%, check passes

Synthesis at a relaxed clock of 1,100 ps still gave 957 um2 for the second
exact form against release 1.2's partition there, so the products
themselves, not the clock, set its cost. Synthesis at high and maximum
effort took 84 and 103 um2 off it, too little to close the gap. The
table form lets the threshold move by the floors that the specification
bounds, which lie at the resolution of the inputs.

3. Runs
=======

The runs below decided something. Figures are in ps; "flow" is the flow's
own last report and "sign-off" the sign-off command's ``slack`` check.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Result
     - Fix that followed
   * - ``exact_place``
     - Partition with the exact angle test, placed: 68.5% utilization,
       outside the floorplan check's 62 +- 3%
     - the table form and k from the top (section 2)
   * - ``top_stitch``
     - Top placement stopped in the scan stitch: ``scan_out[32]``'s gate
       read a buffered copy of ``scan_mode``, which synthesis now adds
     - the stitch follows buffers of ``scan_mode``, as the top's floorplan
       check already did
   * - ``sector_a``
     - Partition whole run: sign-off setup +7.9 at SS on ``sq_type[0]`` to
       ``write_valid``, behind four hold cells that the 25 ps margin put
       there, with +25.3 of hold at FF; the bench failed only where it
       expected revision 2
     - hold cells off the late spine input paths down to 10 ps plus 3 ps
       (``hold_trim_ports``): 7 and 80 cells in the two passes
   * - ``sector_b``
     - Partition after the trim: sign-off setup +19.2 at SS, hold +13.3 at
       FF; the worst setup path is the lanes' angle compare
     - kept
   * - ``apb_first``
     - Bench ``apb_reset`` on the bridge that sampled ``rst_n`` through a
       plain synchronizer beside the port's own term: 237 of 486 accesses
       raised ``pready`` at the first pclk edge after a minimum reset, on
       an acknowledge from before it, and 100 reads returned 0x1234
     - a reset synchronizer that ``rst_n`` clears at once, whose two flops
       stay off the chains; the run then passed all 486 accesses
   * - ``bridge_first``
     - Top with the first bridge repair: flow +16.8 setup, +12.3 hold; the
       bench's ``apb_reset`` run then failed on it (``apb_first``)
     - laid out again with the reset synchronizer

4. Sign-off
===========

Both levels' whole sign-off runs were made in this checkout with
``SIGNOFF_ARGS=--record``, which writes the runs' main figures to
``runs/signoff.csv`` in place of comparing them, since the new logic moved
all of them. The partition's run gave SIGNOFF PASS with 28 checks passed and
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record``
not applicable. Its main figures against release 1.2's are these.

=========================  ==============  ==============
Figure (partition)         Release 1.2     Release 1.3
=========================  ==============  ==============
setup at SS, every mode    +15.2 ps        +19.2 ps
hold at SS and FF          +24.6 ps        +13.3 ps (FF)
synthesized cells          21,692          26,573
cell area                  4,072.7 um2     4,727.5 um2
power at virus             95.95 mW        99.79 mW
IR drop, VDD and VSS       0.24%, 0.26%    0.26%, 0.55%
throughput (workload)      949             951
mutants, all and control   29, 17          27, 17
=========================  ==============  ==============

The partition's worst setup path is now a lane's angle compare, from
``length_3`` through the product of k and 16 \|a\| to ``out_candidate``. Its
worst VSS drop, 3.88 mV, lies at one point of the logic between the bank
stacks, while the rest of its map stays under 2 mV; it is inside the
limit of 0.6%, and its cause was not looked for.

The own checks passed on these layouts (``make own-signoff``): flat timing
of the top with every partition at +13.7 ps setup (SS) and +11.9 ps hold
(FF), level skew 63.4 ps, partition skew 35.1 ps, SLVT 19.2% and 6.3%, scan
chains 1.00 and 1.22 times their mean with every chain shifted, the
floorplan checks (partition utilization 64.5%), the four-state reset run and
the four-state bench. Equivalence of both levels' synthesized and final
netlists to the RTL passed, and both levels' LEF pins equal those of
release 1.2, built in a worktree of its commit.

The top's run (``top_record``) had passed 20 checks with none failed when
the session ended: ``lock``, ``size``, ``design``, ``structure``,
``placement``, ``crossings``, ``equiv``, ``grid``, ``bench``, ``macros``,
``power``, ``electrical``, ``parasitics``, ``slack``, ``corners``,
``coverage``, ``lvs``, ``rtl``, ``ir`` and ``gatesim``. Its DRC had run
115 of its 619 windows, whose markers the check compares with a stock
block's classes only at its end, and ``routing``, ``exceptions``, ``clocks``,
``constrained``, ``sdc``, ``mutants``, ``goals`` and ``record`` had not
ended, so the top is not signed off. Its ended checks give these figures
against release 1.2's.

=========================  ==============  ==============
Figure (top)               Release 1.2     Release 1.3
=========================  ==============  ==============
setup at SS, every mode    +11.8 ps        +15.8 ps
hold at SS and FF          +11.7 ps        +11.2 ps (FF)
IR drop, VDD and VSS       1.29%, 1.52%    1.25%, 1.18% (see below)
top's own logic at virus   89.7 mW         94.5 mW
=========================  ==============  ==============

The top's own logic adds the threshold unit of the projection and the
query packets' 16 bits of k in the dispatch window. The top's setup is
above release 1.0's +14.0 ps again.

5. Sign-off from a clean build
==============================

Both levels were built again from the committed files at commit "Say in the
run record that the top's DRC had run 115 of its windows, not judged them",
in an empty build folder (``make pce_sector-final views-pce_sector``, the
partition's views, ``make pce_top-final views-pce_top``). The own checks
gave the figures of section 4 to the last digit (flat timing +13.7 ps setup
and +11.9 ps hold, level skew 63.4 ps, partition skew 35.1 ps, SLVT 19.2%
and 6.3%, chains 1.00 and 1.22 times their mean), and equivalence of both
levels' synthesized and final netlists to the RTL passed again. The runs
below were made on that build, each sign-off run from a checkout of the
commit that it names.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Run
     - Commit and checks
     - Outcome
   * - ``top_clean13``
     - the layouts' commit; whole run with ``SIGNOFF_ARGS=--record``
     - 28 passed, ``levels`` failed: the partition's own run, which it
       reads, was not there when it was judged. ``drc`` passed on 619 of the
       die's 3,094 windows: their markers all lie in the 16 rules that
       stock blocks break too. The run took 2 hours 51 minutes, partly
       beside the partition's. Setup +15.8 ps, hold +11.2 ps,
       mutants 27 of 30 and 19 of 20. Its figures are written to
       ``signoff.csv``.
   * - ``sector_clean13``
     - "Add the normal_boundary bench run"; whole run
     - SIGNOFF PASS, 29 checks, ``record`` among them with every figure
       equal. Mutants 28 of 30 (the length table's step, change 10, caught
       by ``normal_boundary``) and 17 of 20.
   * - ``mutants_top_a``
     - the same commit; bench and mutants only
     - PASS; 28 of 30, the lower clamp of NORM_THR (change 4) caught by
       ``normal_boundary``, and 19 of 20
   * - ``top_power``
     - "Add the sort_bits bench run"; power, IR and levels only, beside
       ``sector_clean13``, with ``--record``
     - PASS; 892.8 mW with each partition at 99.79 mW, IR drop VDD 1.41%
       and VSS 1.27%, ``levels`` passed; ``power_mw`` written to
       ``signoff.csv``
   * - ``mutants_top_b``
     - "Add the sort_bits bench run"; bench and mutants only
     - PASS; 29 of 30, the sorter compare (change 20) caught by
       ``sort_bits``, and 19 of 20

Without the partition's own run beside it, the top's power check counts
each partition at zero, with a note that says so, and its ``ir`` check then
draws only the top's own logic from the grid: 94.5 mW, for 1.25% of VDD
and 1.18% of VSS in ``top_clean13``. The top rows of section 4 and of the
README's table before this section took those figures for the top's drop
with its partitions, which they are not. With the partition's run beside
it, ``top_power`` counted each partition at 99.79 mW and gave 892.8 mW and
drops of 1.41% (VDD) and 1.27% (VSS), against release 1.2's 1.29% and 1.52%
at 857.3 mW. The top's IR maps in ``runs/`` are drawn from ``top_power``.
No single whole run of the top has yet passed ``levels`` with the rest.

The partition's worst VSS drop, 3.88 mV (0.55%), lies at its clock root
buffer ``clkbuf_0_clk`` (BUFx24, at 65.3, 190.1 um). The ten points above
2 mV all lie in that cell's row within 5 um of it, and every other point of
the partition stays under 2 mV. The rail's connection to the grid at that
row was not examined.

The partition's draw leaves changes 11 and 101 (``gates_open``), 92 and 113
(the window position registers) and 25 (the bank arbiter's gathered read
address) alive. The first four are proved in the verification plan,
section 6; change 25 has a reason there but no proof or assertion yet. The
top's draw leaves changes 17 (the crossbar's ``address_valid`` reset) and
98 (the MBIST compare clear), both proved there.

6. Both levels signed off
=========================

The layouts were built again from the committed files at commit "Measure
the top's release 1.3 power and IR drop with its partitions". The content
stamps found every layout stage up to date, so only the timing views and
merged GDS files were written again, and the partition's DEF, GDS and
synthesized netlist equal, byte for byte, those that ``sector_clean13``
read. Two runs were then made side by side at that commit: the top's whole
run (``make signoff-pce_top SIGNOFF_JOBS=8``, into
``build/signoff/pce_top``, named ``top_whole13`` in the run list) and the
partition's release run (``make release-pce_sector SIGNOFF_JOBS=5``). The
top's ``levels`` check read the partition's whole run ``sector_clean13``,
made on the same GDS and RTL, and its power and IR checks counted each
partition at that run's 99.79 mW.

.. code-block:: text

   top_whole13         SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release_pce_sector  SIGNOFF PASS pce_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_whole13         PASS  ir      2 of 2 items passed, 7816 s
                       drop/VDD pass 1.41 % (at most 1.8), 9.87 mV at clkbuf_0__023372_ (791.208, 240.57)
                       drop/VSS pass 1.2731 % (at most 1.8), 8.91 mV at clkbuf_leaf_1__023490_ (567.702, 164.16)
   top_whole13         PASS  drc     3 of 3 items passed, 13989 s
                       note: the deck ran on 619 of the die's 3094 windows; --seed draws others
   top_whole13         PASS  levels  1 of 1 items passed, 0 s
   top_whole13         PASS  record  37 of 37 items passed, 0 s

The top's run took 3 hours 54 minutes (15:37 to 19:31 UTC), most of it in
the DRC deck, and the partition's release run 2 hours 51 minutes. Every
main figure equals the record: setup +15.8 ps and hold +11.2 ps at the top,
+19.2 ps and +13.3 ps in the partition, 892.8 mW and 99.79 mW, and IR drops
of 1.41% (VDD) and 1.27% (VSS) at the top and 0.26% and 0.55% in the
partition. The mutation checks caught 29 of 30 and 19 of 20 at the top
(survivors 17 and 98) and 28 of 30 and 17 of 20 in the partition. The top's
IR maps in ``runs/`` are drawn again from ``top_whole13``, and its hand-off
set (``make handoff-pce_top``) from the same run.

The partition's change 25, which had a reason and a testbench assertion but
no proof, now has a formal proof in two steps (verification plan, section
6). The window walk gives one word to every pair of lanes that read one
bank in one cycle, and under that rule the arbiter with bit 0 cleared in all
32 copies of its read OR equals the original (1 s and 2 s by k-induction).
Both failing cases end in a counterexample.

The partition's worst VSS drop lies in the core's top row. Between x = 8
and 117 um only one M5 strap in eight reaches the VSS rail on top of that
row, the others ending at the VSS rail below it, so that rail takes vias to
M5 every 17.28 um there, at x = 22.75, 40.03, 57.31, 74.59, 91.87 and
109.15 um. The clock root buffer ``clkbuf_0_clk`` lies at x = 65.3 um,
midway between two of them, and the drop falls from 3.88 mV at the buffer
to 1.6 mV 6 um away. The grid was read from the partition's final database
and not changed.

``make own-signoff-cases`` failed at first in this build: the damaged bridge
of the ``held_stable_in_request`` case was still release 1.2's, which has no
``clk_rst_n`` port, so the top did not compile and the case failed without
its assertion. The damaged bridge and register file are now written from
the release 1.3 sources, each with only its damage, and every failing case
fails on its own assertion or message again. The own checks, equivalence
and the formal proofs with their failing cases passed in the same build.

The top's release run (``make release-pce_top``) was first started at
18:29 UTC with 5 jobs beside the whole run. It had passed 7 checks with
none failed after 87 minutes, and was stopped, since at that pace it would
not have ended the same day. It was started again at 19:56 UTC with 14 jobs.
It ended at 22:26 UTC, after 2 hours 30 minutes:

.. code-block:: text

   release_pce_top     SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
