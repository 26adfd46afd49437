=======================
Ormer-PCE design review
=======================

The plan, that is the specification with its floorplan and clocking, was
reviewed against the requirements before design work began. The review worked
concrete cases through the plan step by step and recomputed its budgets, and
only faults shown by a failing case were kept. Every fault was fixed in the
plan, except where the table gives a reason for none. Later changes to the
architecture are reviewed the same way and are added as new rows.

1. Findings
===========

The findings are listed below. Rows DR-1 to DR-10 come from the review of the
plan, rows DR-11 to DR-14 from cases settled in the plan later, rows DR-15
to DR-18 and DR-23 from faults that the project's own runs found, and rows
DR-19 to DR-22 from a review of the power activity and the scan chains of the
signed-off layouts. Rows DR-24 to DR-30 come from the review of the release
1.1 change before it was made, and rows DR-31 to DR-39 from faults found
while it was made. Rows DR-40 to DR-43 come from the review of the first
release 1.2 plan, a power-recovery re-spin, which they turned into the
re-spin with spare cells of the specification, section 17, and rows DR-44
to DR-48 from faults found while the re-spin was laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Scan ports budgeted at 40% of clk in every mode. In ``func`` a chain
       output of ``u_sector7`` gets 296 ps to reach a west-edge pin about
       1,050 um away, through about 700 ps of repeated wire at SS (slack about
       -380 ps). ``scan_in`` fails the same way, because the scan flop's SI
       setup arc stays timed with ``scan_en`` at 0.
     - serious
     - Every ``scan_in`` and ``scan_out`` is gated with ``scan_mode`` at the
       ports of each level, so they are constant in ``func`` and ``mbist`` and
       timed at 10 ns in ``shift``.
     - Top-level sign-off timing in every mode (no scan port path in ``func``
       or ``mbist``), and the scan shift simulation through every chain.
   * - DR-2
     - MBIST started over APB while ``u_sector2`` is three cycles into a
       window walk with three queries queued. The walk reads March data, every
       word is 0 after March C-, and ``qry_ready`` stays high, so later
       queries are gated against zero vertices and return wrong results with
       no error.
     - serious
     - An MBIST start drains the engine like a load, clears the loaded state,
       and keeps ``qry_ready`` low until a new load has ended.
     - Bench run that requests MBIST in mid-traffic, checks every earlier
       query against the model on the old image, checks that ``qry_ready``
       stays low, then reloads and checks queries again (run ``mbist``).
   * - DR-3
     - A straddling query with left-half distances 0x100, 0x200, 0x310 and
       right-half 0x180, 0x3F0 (lower index). A partition that sorts on the
       full squared distance but sends it shifted right by 8 makes 0x310 and
       0x3F0 equal at the top, which returns 0x3F0 as fourth, while the same
       pixels in one sector return 0x310.
     - moderate
     - Each lane computes one 16-bit key, and the sorter, the result packet
       and the merge all order on it and then on the pixel index. The local
       index is {ring, column}, so local and global orders agree.
     - Bench run of straddling and wrapping queries with equal keys, checked
       against the model, which defines the key (run ``directed``).
   * - DR-4
     - With a one-entry landing buffer a result needs about 9 cycles from
       send to a usable credit, against a query period of 8 at ``LANES`` = 3.
       A partition then sends at most 889 results per 1,000 cycles, about 843
       with straddling queries, below the goal of 900.
     - moderate
     - 4-entry landing buffers for every partition, and result credits in the
       throughput model.
     - The workload run's ``FIGURE queries_per_kcycle`` against the goal
       (run ``workload``).
   * - DR-5
     - A sector's 2,048 pairs go down one query bus, each taking one of four
       credits with a loop of about 10 cycles. That is 0.4 pairs a cycle and
       about 41,000 cycles for an image instead of 16,384.
     - moderate
     - In the drained state, reference write and configuration packets bypass
       the queue and take no credit, and the partition writes one pair a
       cycle.
     - The load's length in cycles, printed as a figure and checked against
       16,384 plus the drain in every run that loads an image (runs
       ``workload`` and ``load_traffic``).
   * - DR-6
     - A load requested under full-rate traffic (about 920 queries per 1,000
       cycles, about 22 always in flight) never finds the engine idle and
       starves. If queries are stopped only at dispatch, a query still in the
       transform pipeline runs against the new image with the old pose.
     - moderate
     - ``qry_ready`` falls in the first cycle in which ``ref_valid`` is seen,
       and the load begins once every accepted query has left the transform
       pipeline, the spine and the partitions.
     - Bench run that starts a load during full-rate traffic and checks every
       result against the model with the image in force when its query was
       accepted (run ``load_traffic``).
   * - DR-7
     - A query reads the rotation in stage 1 before a commit and the
       translation in stage 3 after it, and gets a torn pose. Thresholds
       applied at decode change up to four queued queries, and configuration
       packets that bypass the queue while taking credits stop dispatch after
       four commits.
     - moderate
     - A commit drains the engine like a load, then copies the shadow pose and
       thresholds to the active set. Configuration packets take no credit.
     - Bench run that commits pose and thresholds in mid-stream, with
       ``res_ready`` low for part of the drain, checked against the model
       (run ``commit``).
   * - DR-8
     - Only the TAP controller and its instruction register were kept off the
       chains. BYPASS, IDCODE and the MBIST data registers stay on tck, so a
       chain stitched by location passes from clk flops at 100 MHz into tck
       flops at 50 MHz.
     - moderate
     - Every tck register stays off the chains and is listed as the only
       unscanned logic.
     - The scan shift simulation through every chain, and the clock-domain
       crossing check in ``shift``.
   * - DR-9
     - At the cut beside the center block, 1,116 wires fill 97% of 70% of a
       45 um corridor's M4 and M6 tracks before any strap. Stream and APB pins
       spread over the middle third would add 471 wires along the corridor.
     - moderate
     - The corridor is about 55 um high, and the stream and APB pins sit above
       a 120 um center block inside the middle third.
     - The top's global route with no overflow, and its congestion map in the
       run records.
   * - DR-10
     - The SRAM's Liberty draws 2.69 pJ a cycle (3.63 mW at 1.35 GHz), and the
       5 mW model is added on top. That is 8.6 mW a macro, 73% above 5 mW,
       while the window walk reads a bank about 3 cycles in 8.
     - moderate
     - None to the limit, which is kept as margin. The plan states 95 mW and
       136 mA a rail for a partition, and the straps are sized from them.
       The die's first plan of 790 mW took the top at 30,000 cells and
       30 mW. It is corrected from the top's 85,500 synthesized cells at the
       same 1 mW per 1,000 cells, 8 x 95 + 85 = about 845 mW (DR-41).
     - The power and IR checks at both levels, with the IR maps in the run
       records. On the virus activity a partition draws 95.78 mW and the die
       856.2 mW in release 1.0 and 856.8 mW in release 1.1, 1.3% and 1.4% over
       the corrected plan, with 89.9 mW in the top's own logic in release 1.0,
       and IR stays within the limits (release runs ``release_sector``,
       ``release_top`` and ``release_1_1``, records "Release 1.0" and
       "Release 1.1"). In release 1.2 a partition draws 95.95 mW and the die
       857.3 mW, 1.5% over the corrected plan, with 89.7 mW in the top's own
       logic (runs ``record_power2`` and the partition's whole run, record
       "Release 1.2: re-spin of both levels").
   * - DR-11
     - A pose write made right after the commit write lands in the shadow
       registers while the commit still waits for the drain, and the copy
       takes one entry of the next pose into the committed one.
     - moderate
     - While a commit is pending, APB writes to the shadow registers and to
       CMD wait with ``pready`` low until the commit has ended.
     - Bench run that writes a new pose directly after a commit while
       results are held back, and again while the commit waits for a load,
       checks that the write completes only after the commit, and checks
       every result against the model (run ``commit``).
   * - DR-12
     - The user holds ``res_ready`` low until a requested load has begun. The
       output FIFO and the landing buffers fill, a partition holds a finished
       result without a result credit, the drain never ends and ``ref_ready``
       never rises. The same holds for a commit or an MBIST run.
     - serious
     - ``res_ready`` must not wait for a load, a commit or an MBIST run. The
       rule stands in the specification, the interface and the integration
       notes, and no document promises that an operation completes with
       results stalled.
     - Bench runs that hold ``res_ready`` low across a load, commit or MBIST
       request and release it without waiting for the operation, checking
       that the operation then completes and every result matches the model
       (runs ``load_traffic``, ``commit`` and ``mbist``).
   * - DR-13
     - An MBIST start written in the middle of a load runs March C- over banks
       that reference writes still fill. The load then ends as loaded on a
       corrupted image, or the writes land in March data.
     - moderate
     - One operation runs at a time. An MBIST start or a commit written
       during a load waits for the load's last write, ``ref_ready`` is low
       while another operation is pending or running, and requests waiting
       together start in the order commit, MBIST, load.
     - Bench runs that request a commit during a load and check that it
       waits for the load's end (run ``commit``), and that request MBIST over
       the TAP and APB during a load with a second load waiting and check the
       order and the loaded state (run ``mbist``).
   * - DR-14
     - With ``scan_mode`` and ``scan_en`` both fixed at 1 in ``shift``, the
       capture cycle is never timed. The paths between the pclk registers,
       clocked from clk in scan mode, and the clk registers are asynchronous in
       ``func``, so a capture at 100 MHz over them goes unchecked.
     - moderate
     - ``shift`` fixes only ``scan_mode`` and leaves ``scan_en`` free, so the
       capture paths are timed at 10 ns.
     - Top-level sign-off timing in ``shift``, which reports the capture
       paths between the pclk and clk registers.
   * - DR-15
     - The layout flow times the top in ``func`` alone, with ``scan_mode``
       held at 0. In ``shift`` the pclk registers take clk through the scan
       clock mux about 60 ps after the mean arrival, and an APB input with a
       minimum delay of 0 misses hold at those registers (23.5 ps at SS,
       29.5 ps at FF on the routed top). The flow never repairs it.
     - moderate
     - The top's flow constraints leave ``scan_mode`` and ``scan_en`` free
       and add the APB ports' hold against clk, so hold is repaired on the
       shift and capture paths too.
     - The project's flat timing in every mode, and top-level sign-off
       timing in ``shift``.
   * - DR-16
     - The scan flops shift through QN, so a chain of odd length inverts.
       The partition's 969-flop chain 0 did, and a pattern generator told
       that every chain passes its input unchanged would load every pattern
       on it inverted.
     - minor
     - A chain of odd length ends on an inverter, so every chain is
       uninverting, as the specification and the integration notes state.
     - The testbench's scan pass-through check on the final netlists, and
       the project's scan shift simulation through every chain.
   * - DR-17
     - The partition's abstract bloats the stubs on its pins into one M5
       obstruction along its north edge. Every top-level wire landing on a
       partition pin then shorts to it (120 shorts and 64 spacing markers at
       the top).
     - serious
     - The abstract's signal pins are cut out of its obstructions, grown by
       the layer's widest spacing. Supply pins keep theirs.
     - Routing and DRC checks of the top.
   * - DR-18
     - The register file's decode registers sample the APB bridge's held
       address, direction and write data in every clk cycle, with no enable
       from the request synchronizer. A sample taken while the held data
       changes can go metastable.
     - minor
     - None in the logic. The held data is stable from before the request
       until after the acknowledge, and the decode is read only while the
       synchronized request is high, two clk edges later, so every sample
       taken during a change is replaced before it is read. The crossing is
       listed with that reason, which the sign-off check takes without
       verifying it. Two assertions in ``pce_top`` check the reason in
       simulation: the access that raises the acknowledge uses held data
       that was unchanged at the two clk edges before it
       (``held_settled_at_access``), and the held data never changes while
       the request or the acknowledge is high (``held_stable_in_request``).
       Both are off while the ``rst_n`` port is low. A zero-delay simulation shows the order
       of events, not the metastable window itself, and the assertions are
       not proved.
     - Both assertions in every testbench run, in both simulators, including
       the resets and APB accesses in every cycle of a transfer between
       clocks (run ``reset_min``). Each fails on a damaged copy among the
       project's own check cases: a register file whose request passes one
       flop, and a bridge that loads the held data one pclk cycle late.
   * - DR-19
     - The workload that gave the power activity sends evenly spread queries,
       so a partition gets about 125 halves (119 queries and their second
       halves) per 1,000 cycles against its full rate of 167 and works in
       about 75% of its cycles, and the smooth image changes only the lanes'
       low bits. The power (82.6 mW a partition, 723.0 mW in all) and the IR
       drop at both levels rested on less than the power virus.
     - serious
     - A virus run of its own (specification, section 15.2) keeps its
       partitions at their full rate for 20,000 cycles with every clock gate
       open, an image and query points whose coordinate differences change
       sign in every slot group, and four candidates in every query. It
       prints each partition's walk and bank-read shares as lower bounds from
       the ports, and fails below 980 per mille. Power and IR of both levels
       take the activity of its window.
     - Run ``virus`` at both levels, the sign-off power and IR checks, and
       the check case ``virus_spread``.
   * - DR-20
     - The requirements' virus has every partition at its full rate at once.
       The eight partitions could walk 1.33 query halves a cycle, but the
       input takes one query a cycle and the result merge grants one landing
       buffer a cycle, so at most six partitions can run at their full rate
       together. Straddling queries lower this further, since each holds a
       merge slot until its second half arrives (516 queries per 1,000 cycles
       at one straddle in two).
     - moderate
     - None in the logic, since the throughput goal is met with one query a
       cycle. The virus keeps sectors 0 to 5 busy, including ``u_sector0``,
       whose activity the partition's analysis takes, and the top counts
       every partition at that full-rate power. The top's figure therefore
       covers all eight partitions at their full rate, which is more than
       the engine can draw.
     - Run ``virus`` (walk share 996 to 997 per mille in sectors 0 to 5), and
       its spread form in the check cases (747 per mille).
   * - DR-21
     - A straddling half always walks slot groups that hold no slot inside its
       sector, and a clipped slot reads no bank, so with straddling queries no
       partition reads its banks in every cycle. At one straddle in two the
       ceiling is 722 per mille of the walk cycles.
     - minor
     - None in the logic. The virus sends windows inside one sector only, and
       its banks are then read in every walk cycle.
     - Run ``virus`` (bank-read share 996 to 997 per mille).
   * - DR-22
     - The partition's 3,879 flops are on four chains of 969 or 970, but the
       top's own 21,851 flops were on four chains of about 5,463, so every
       pattern shifted for 3.7 times the mean chain length of the 36 chains.
     - moderate
     - The top's own flops are cut by location into 16 chains of 1,365 or
       1,366, on ports widened to 48 bits. The longest chain is 1.24 times
       the mean of 1,102. The scan shift check fails a chain record over
       1.5 times the mean.
     - Own check ``scan_shift`` at both levels, and the check case
       ``scan_balance``.
   * - DR-23
     - The partition's abstract gives its M5 pin stubs but not its own V4
       cuts under them, so the top's router landed V4 cuts on the stubs
       inside the partitions' outlines, 54 nm from the partition's cut. The
       deck's V4 spacing (33 nm) failed on three pairs at the partitions'
       north edge, and a scratch count of the top's V4 cuts inside the
       outlines found 59.
     - serious
     - The top's route blocks V4 over each partition's outline, so the top
       reaches every pin on M5 and puts no cut inside a partition.
     - The top's sign-off DRC deck (rule V4.S.1-2-3). The scratch count,
       given in the run record and not a project check, finds none.
   * - DR-24
     - With ``qry_valid`` held high across a ``rst_n`` reset, QUERY_STALL
       counts from the first clk edge after the reset while ``qry_ready``
       stays low, so an APB read that waits through the reset returns 1 to
       3, not the reset value that the APB and reset sections promise.
     - moderate
     - The interface's counter section and reset table say that a read
       pending through a reset returns the events counted since the clk
       domain left reset, and which edge samples the first one.
     - Bench run ``apb`` (counter test: QUERY_STALL 1 to 3, the others 0).
   * - DR-25
     - The scan flops shift through QN and the stitch ends each odd-length
       chain on an inverter, so an odd number of new flops on a chain
       inverts it (chain 40: 1,366 flops, plus 33 gives 1,399).
     - serious
     - After stitching, the ECO applies the stitch's end rule to every chain
       it touched: an odd length ends on an inverter ahead of the
       ``scan_mode`` gate, an even length on none (2 inverters added in the
       ECO run).
     - Own checks ``scan_shift`` and ``floorplan_top`` on the ECO layout
       (chain polarity and gate), and the check case
       ``floorplan_top_balance``.
   * - DR-26
     - The 1.0 layout has fill and decap in every free site, so no new cell
       has a site until fill is removed, and fill counts in the frozen
       check's figures.
     - serious
     - Fill gives way to new cells in the router's edit session, and the
       final stage fills again. The sign-off command's figures leave fill,
       decap and tap cells out, so the bounds of the specification
       (section 16.3) count logic cells only.
     - Sign-off ``frozen`` and ``goals`` of ``pce_top-eco1``.
   * - DR-27
     - Timing repair resizes and legalizes, and a wider cell moves its
       neighbours, which breaks ``cells_moved`` at 0.
     - moderate
     - Every 1.0 cell but fill is locked in place. Through the edit the 1.0
       cells and nets are kept from repair, and in the repair rounds a cell
       may change only for one of the same footprint.
     - Sign-off ``frozen`` (``cells_moved`` 0, ``cells_resized`` 0).
   * - DR-28
     - The top's worst hold ends (``res_ready`` to the output FIFO, +5.5 ps
       at sign-off, +12.3 ps in the flow) are hurt by new sinks on their
       clock leaves as much as by new loads on the port.
     - moderate
     - No new flop joins a leaf that clocks a register behind ``qry_valid``
       or ``res_ready``. The counters hang on copies of 1.0 leaf buffers,
       each on a branch of its own, and hold is mended only at ends that
       miss. The port paths' slack and clock arrival are reported before and
       after.
     - Sign-off ``slack``, and the port report of the ECO run record.
   * - DR-29
     - QUERY_STALL needs ``qry_valid`` while ``qry_ready`` is low, which 1.0
       does not register, so it loads the ``qry_valid`` port net as
       RESULT_STALL loads ``res_ready``.
     - minor
     - Each stall is registered in one flop beside its pin (the gate and the
       flop start at the pin), and a result transfer is a delayed
       ``res_valid`` without a stall, so ``res_ready`` gains one load.
     - Port report of the ECO run record, before and after.
   * - DR-30
     - The ECO runs outside CI, so a change that breaks it would be seen only
       at ``make signoff``.
     - moderate
     - CI applies the patches, runs the function checks of the ECO
       configuration, the ECO stage through detailed routing and its final
       stage, and proves the final netlist equal to the patched RTL.
     - CI (``make ci``).
   * - DR-31
     - The layout tool's netlist update, given the patched synthesis, rewired
       90,730 nets, added 42,520 cells and removed 55,497, because the
       resynthesized top maps differently everywhere.
     - serious
     - The ECO copies only the fan-in cones of the new and changed
       registers from the patched netlist and joins them to the 1.0 nets by
       register and port name.
     - Equivalence of the ECO's final netlist with the patched RTL, and
       sign-off ``frozen``.
   * - DR-32
     - The 32-bit counter's increment came out of synthesis as a ripple
       chain of 14 gates, and missed setup by 51 ps after routing.
     - moderate
     - The increment carries into each nibble from the AND of the all-ones
       flags below it.
     - Sign-off ``slack`` of ``pce_top-eco1``, and the bench's carries into
       each nibble.
   * - DR-33
     - New flops joined the nearest free leaf, whose arrivals differ by up
       to 270 ps between neighbours (418 against 687 ps), so counter paths
       missed hold by 130 ps and setup by 51 ps. Copies of leaf buffers that
       shared one branch slowed it, and its leaves arrived 33 ps later.
     - serious
     - The counters take leaf-buffer copies whose flops arrive within 10 ps
       of the read data registers, each on a branch of its own. The 1.0
       flops then arrive at most 8.4 ps later at SS (4.2 ps at FF), 0.6 ps
       on average.
     - Sign-off ``slack`` and ``clocks``, and own ``clock_skew``.
   * - DR-34
     - The flow's hold repair pads every end within reach of its margin once
       any end misses, and put 805 to 950 hold cells on 1.0 paths to mend
       the two event flops. One of them cost the ``ref_valid`` path to
       ``qry_ready`` 29 ps of setup.
     - moderate
     - Hold is mended in the ECO stage at the ends that miss alone, and the
       repair rounds take the same rule.
     - Sign-off ``frozen`` (cells added) and ``slack``.
   * - DR-35
     - Removing a chain-end inverter wired the output gate straight to the
       last flop across the die, past the repair's slew buffers (-330 ps),
       and a new chain-end inverter landed behind the port buffer, after
       the ``scan_mode`` gate, so ``scan_out`` read 1 in functional mode.
     - serious
     - The inverter's loads move to its input net, and the chain's end is
       found by tracing back from the port through buffers to the
       ``scan_mode`` gate.
     - Own ``floorplan_top`` on the ECO layout (gate and polarity of every
       chain), and flat timing.
   * - DR-36
     - New cells packed within 40 um of their connections left 2,252 router
       violations after the edit session.
     - moderate
     - New cells are spread over 10 um bins, each taking at most 25% of its
       fill area, and a pass of the router over the whole layout follows
       any marker that the session leaves.
     - The ECO stage's route (0 violations) and sign-off ``routing`` and
       ``drc``.
   * - DR-37
     - The event gates took ``qry_valid`` and ``res_ready`` from the port
       nets, ahead of the 1.0 input buffers, so logic met the ports with no
       buffer between (sign-off ``electrical``, item ``port_buffers``).
     - moderate
     - New logic joins the inner side of an input's port buffer and the
       driving side of an output's, so each port net keeps its buffer alone.
       The gates still start beside the pin, where the buffer stands.
     - Sign-off ``electrical`` of ``pce_top-eco1``.
   * - DR-38
     - Each leaf-buffer copy stood beside its template, up to 85 um from its
       group of counter flops, and the release run failed the clock slew
       limit at TT (68.1 ps against 60 ps, 33 flops).
     - moderate
     - The copy is at least a BUFx16f and stands 35% of the way from its
       template to its group, and groups span at most 40 um. The worst slew
       of a counter leaf at SS falls from 68.4 to 48.6 ps.
     - Sign-off ``clocks`` of ``pce_top-eco1``.
   * - DR-39
     - The ECO's release run in a build folder whose partition run predated
       the virus activity failed ``levels``: the check reads the partition's
       whole run beside it, and that run's record comparison had failed.
     - minor
     - The release run follows ``make signoff`` in the same build folder,
       which runs the partition's whole run first, as the build table of
       the README gives it. No design change.
     - Sign-off ``levels`` of ``pce_top-eco1`` in ``clean_eco1`` and
       ``release_1_1``.
   * - DR-40
     - The first release 1.2 plan put a clock gate in front of each bank.
       ``pce_clock_gate`` instantiates the kit's ICGx1, which the flow marks
       don't-use, and a gated net with one sink gets no tree buffer. ICGx1 into
       the macro's 25 fF clock pin gives about 357 ps of slew and 170 ps of
       delay at SS, against the 60 ps slew limit and the bank-to-lane read's
       +15.2 ps.
     - serious
     - None needed, since bank clock gating was dropped (DR-41). A later
       gate in front of a macro drives it through a buffer sized for the
       slew limit, and the tree balances the gate and buffer together.
     - Release 1.2 has no bank clock gate. Sign-off ``clocks`` and
       ``slack`` would judge a later one.
   * - DR-41
     - The first release 1.2 plan saved about 16.4 mW a partition by taking
       the bank clock gates out of CTRL bit 0. The saving exists only
       because those gates close in the virus, while the requirements'
       virus holds every clock gate open, so against that virus it is zero.
       An MBIST run with CTRL bit 0 set would also clock all 64 macros in
       every cycle, above that plan's virus.
     - serious
     - Power recovery against the virus is dropped. With every gate open,
       790 mW would need a saving of 22% of all logic power, which nothing
       shown reaches. The 790 mW plan assumed a top of 30,000 cells, and the
       specification (section 13.2) corrects it from the top's synthesized
       size and states the measured figure beside it.
     - The sign-off power and IR checks at both levels, against the
       corrected plan.
   * - DR-42
     - The floorplan checks count every flop with an SI pin as a scan flop
       and need its SE on ``scan_en`` and a place on a chain. A spare scan
       flop with its inputs tied fails both, and the specification named the
       tck registers as the only unscanned logic.
     - moderate
     - Every spare cell's name begins with ``spare_``, and the project's
       floorplan and scan checks except the spare flops by that prefix, with
       their reason, while still failing on any other flop off a chain. The
       specification's list of unscanned logic names them (sections 14.1
       and 18).
     - Own checks ``floorplan`` and ``floorplan_top``, and the scan shift
       simulation through every chain (own ``scan_shift``), on the release
       1.2 layouts.
   * - DR-43
     - The plan named mutants of its own, such as a clock gate tied open.
       The sign-off command draws its mutants from the RTL text, sets aside
       those that change only a power-saving enable, and runs them without
       assertions, so such a mutant is never counted.
     - minor
     - None needed, since the power plan was dropped. Mutant results are
       asked for only as the command draws them.
     - Sign-off ``mutants`` at both levels.
   * - DR-44
     - The flow read the constraints, and so chose the register nearest the
       clock tree's mean arrival as the port budgets' reference, on a tree
       without wires, at the clock tree, route and ECO stages. Sign-off
       chooses it on the extracted tree, so it read the top's stream inputs
       15 to 18 ps later than the flow did (``qry_data[8]`` at +11.2 ps in
       the flow and -6.4 ps at sign-off, run ``respin_f``).
     - serious
     - At the top the constraints are read again once the tree's wires are
       estimated or extracted, and the flow's last report reads each
       corner's own extraction. The flow then read the same path within
       1 ps of sign-off (run ``respin_i``), and the res_ready hold ends
       within 1.9 ps at FF (run ``respin_o``).
     - Sign-off ``slack`` of ``pce_top``, and the gap table of the run
       record of release 1.2.
   * - DR-45
     - Hold cells put on the stream inputs before routing were sized for the
       tree as estimated then. Routed, the inputs carried 7 to 10 hold cells
       with 27 to 45 ps of hold to spare at FF while setup at SS was at
       +2 to +11 ps in the flow (run ``respin_f``).
     - serious
     - At the ECO stage, before and after the repair, a hold cell on a path
       under 30 ps of setup slack is taken off where every hold path through
       it keeps the margin and 3 ps at every corner without it
       (``flow/hold_trim.tcl``). The stream inputs left the worst paths.
     - Sign-off ``slack`` (setup and hold) of ``pce_top``.
   * - DR-46
     - The partition laid out with the port budgets read on its wired tree
       padded the ``sq_type`` inputs for the 25 ps hold margin that its bank
       pins need, and sign-off read +5.7 ps of setup, against +15.2 ps
       (run ``respin_l``).
     - moderate
     - The partition keeps the released order, which gives +15.2 ps with
       the spare cells. Its port budgets are checked by sign-off as before.
     - Sign-off ``slack`` of ``pce_sector``.
   * - DR-47
     - The sign-off extraction reads the top's longest paths up to 7 ps
       slower than the flow's: the credits to the partitions' spine query
       gates were at +15.6 ps in the flow and +9.0 ps at sign-off (run
       ``respin_m``).
     - moderate
     - The top's last repair aims 16 ps past zero, with the hold cells taken
       off ahead of it, and sign-off reads +11.8 ps. Release 1.0's +14.0 ps
       is not reached, and the run record gives the paths and the attempts.
     - Sign-off ``slack`` of ``pce_top``, and the README's open items.
   * - DR-48
     - The same sources and scripts laid out with eight threads gave
       another top, with -75.9 ps of setup in the flow, against +1.9 ps
       with the four of make's default.
     - minor
     - Layouts run at make's default of four threads, and the records name
       no other.
     - The clean-checkout rebuild, byte for byte.
   * - DR-49
     - The normal gate compared the dot of m and the decoded pixel normal
       with NORM_THR, but a decoded normal's length runs from 73.3 to 127
       with its orientation. At the reset pose and NORM_THR = 5,400 a
       parallel pair at 0x2A2A (dot 5,377) failed, while 0x2A2A against
       0x0000 at 54.1 degrees (dot 5,461) and 0x7F00 against 0x403F at
       44.5 degrees (dot 8,128) passed.
     - serious
     - The gate tests the cosine: 256 dot >= k 16 |a|, with k = 16 c |m|
       computed once per query at the top and 16 |a| from a table, and
       NORM_THR is a cosine (specification, section 2.8).
     - Bench ``normal_angle``, with the three cases at thresholds of 40, 50
       and 60 degrees, 1.0 and the reset value.
   * - DR-50
     - An APB write whose acknowledge rose just before a reset of clk alone
       completed 1.9 ns after ``rst_n`` rose, on that acknowledge, and the
       reset had cleared R00 (read 0x4000). A read completed then returned
       the value from before the reset, and the repeat of a read after a
       short reset could reload the held read data at the bridge's capture
       edge.
     - serious
     - The bridge holds ``pready`` low from the fall of ``rst_n`` until two
       pclk edges after its rise, and completes only on an acknowledge
       raised after that, so the access is performed again on the reset
       values and completes on its repeat (specification, section 10.3).
     - Bench ``apb_reset``, which sweeps a minimum ``rst_n`` through a
       write and a read, and the assertion ``read_data_stable_at_load``.
   * - DR-51
     - The trst_n crossing's written reason relied on a release with tms
       high, which no document asks for, and the mbist mode's case
       analysis was said to time the banks' BIST side only, while the
       partition registers ``mbist_en`` first.
     - minor
     - The reasons are restated: a late release only moves the TAP's first
       step, and the mbist mode times both sides of the bank arbiter.
     - Sign-off ``crossings`` prints the reason, and ``slack`` times the
       mbist mode.
   * - DR-52
     - The exact form of the angle test, dot^2 against c^2 mm aa in every
       lane, added 1,190 um2 of cells to the partition and put it at 67.5
       to 68.5% after placement, against the 62% plan of its frozen
       outline with the floorplan check's 3 points.
     - serious
     - The top computes k once per query and the lanes keep one product of
       15 by 12 bits and a 48-entry length table, which places the
       partition at 64.5%. The table's floors move the threshold by at most
       3.7 x 10^-3 of its cosine plus 1 / (16 |m|).
     - Own floorplan check ``utilization`` of ``pce_sector``.
