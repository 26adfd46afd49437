===========================================
Release 1.3: angle gate and APB across reset
===========================================

1. Change from the release 1.2 layouts
======================================

Release 1.3 repairs two functions (specification, section 19) and lays both
levels out again with the release 1.2 flow, floorplans, pins, grids, spare
cells and constraints. The layouts' changes from release 1.2 are these.

* The partition's lanes test the normal angle as 256 dot >= k 16 |a|, with
  16 |a| from a 48-entry table and k = 16 c |m| computed for each query at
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
   * - 256 dot >= k 16 |a|, k from the top, 16 |a| from a table
     - 26,581
     - 3,725 um2
     - 64.5%, check passes

Synthesis at a relaxed clock of 1,100 ps still gave 957 um2 for the first
exact form, so the products themselves, not the clock, set its cost. The
table form lets the threshold move by the floors that the specification
bounds, which lie at the resolution of the inputs.

3. Runs
=======
