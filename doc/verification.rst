===========================
Ormer-PCE verification plan
===========================

1. Testbench
============

The engine is verified at the top level by one self-checking testbench,
``pce_tb``, which instantiates ``pce_top`` as ``dut`` and drives every port of
it: the three streams on clk, APB on pclk and the TAP on tck. The partition
``pce_sector`` is tested where it stands, as ``dut.u_sector0`` to
``dut.u_sector7``, by the same runs. The testbench does not look inside the
design. Everything it checks is seen at the ports of ``pce_top``, except for
two probes of the APB crossing in the ``apb_reset`` run and the assertion
``bank_read_same_word`` on each partition's bank arbiter, which are compiled
only with the define ``PCE_TB_PROBES``. The sign-off runs leave it out,
because a netlist has none of these names; the project's four-state runs of
the testbench (``make own-bench_fourstate``) set it.

Expected results come from a reference model, ``pce_model_pkg``, written from
the specification alone as a package of functions. It covers the decode of the
octahedral normal, the pose transform, both CORDICs and the ring mapping, the
origin and outside tests, the window and the dispatch with straddle and the
1023-to-0 wrap, the bank map, the gate and its 16-bit key, the four best of
each partition half, the merge of the two halves by key and global index, the
result packing and the spine packets. The model holds the reference image that
is in force in the engine. Its projection and results were compared with an
independent flat implementation of the specification on 30,000 random
queries, with random poses, thresholds and images, and agreed on every one.
The cosine gate of release 1.3 was compared with the real cosine on
1,000,000 random query normals, pixel codes and thresholds, a fifth of them
parallel. No parallel normal failed, no normal inside a positive threshold
was rejected, and none passed or failed beyond the bound of the
specification, section 2.8.

The clocks run at the periods given in the specification, with clk taken from
the ``+period_ns`` argument, and start with phases that are not multiples of
one another.

2. Checks
=========

2.1 Results
-----------

Every query is checked when it is accepted: the model computes its result with
the image, pose and thresholds in force at that cycle, and the result is stored
under the query's ID. Every result is looked up by its ID and compared on all
160 bits (ID and the four entries with index and key). A result with an ID that
is not outstanding fails, which catches a lost reset, a repeated result or a
wrong ID, and every run ends by draining the engine and failing on any query
without a result. IDs are unique within a run, so order is free.

A query accepted during the CMD write of a commit may be served with either
pose, since the boundary lies between the start of the write and its
completion. Both results are computed, and at the end the queries of that window,
in acceptance order, must be served with the old pose up to some point and
with the new one after it.

2.2 Ports
---------

The checks made in every cycle of every run are listed below.

====================================  ==========================================
Port                                  Check
====================================  ==========================================
``res_valid``, ``res_data``           held unchanged until ``res_ready``
``qry_ready``                         low while the engine is not loaded, and
                                      from the second cycle of a load request
                                      until the load has ended
``ref_ready``                         high only during a load's own transfers,
                                      high in every cycle from the first
                                      transfer to the 16,384th, low in the
                                      cycle after it
``qry_ready``, ``ref_ready``,         low from the fourth clk edge of
``res_valid``                         ``rst_n`` low until ``rst_n`` rises, and
                                      never unknown out of reset
``pready``                            within 8 pclk cycles, the setup phase's
                                      cycle counted as the first, for reads and
                                      for writes that cannot be held, unless
                                      clk was in reset
``prdata``, ``pslverr``               as the register map gives, with unused
                                      bits 0, on every read
``tdo``                               low outside Shift-IR and Shift-DR, from a
                                      model of the TAP controller's states
``scan_out``                          0 while ``scan_mode`` is low
====================================  ==========================================

The scan ports are also checked once, in the ``apb`` run, before the power-on
reset. With ``scan_mode`` low every ``scan_out`` must stay 0 under random
``scan_in`` values. With ``scan_mode`` and ``scan_en`` high, a random bit
stream is shifted into each of the 48 chains, and each ``scan_out`` must
repeat its own ``scan_in`` stream after a fixed delay. The delay is found by
matching a 48-bit window of the stream and then confirmed over 64 more bits.
In the RTL a chain holds no register, so the delay is 0. In a stitched
netlist it is the chain's length, searched up to 12,000 bits.

The testbench follows the handshake rules as a user must: valid is never
withdrawn before its transfer and never waits for ready, and ``res_ready``
never waits for an operation.

2.3 Assertions in the design
----------------------------

The top level carries two assertions on the APB crossing, which the
simulator checks in every run at the clk edges. The access that raises the
register file's acknowledge must use held address, direction and write data
that were unchanged at the two clk edges before it
(``held_settled_at_access``), and the held data must not change while the
bridge's request or the acknowledge is high (``held_stable_in_request``). Both
are off while the ``rst_n`` port is low, so that a random start state before
the first reset is never judged. A failed assertion fails the run. Each is seen to fail on a damaged copy of the design
in the project's own check cases, the first with a one-flop request path, in
which every data check still passes, and the second with a bridge that loads
the held data one pclk cycle after its request.

2.4 Watchdog
------------

Each run has a time limit, and an APB access fails after 20,000 pclk cycles
without ``pready``. A run that stops early fails.

3. Runs
=======

3.1 List
--------

The runs are listed below, each with what it drives and what it checks beyond
the checks of section 2. DR numbers refer to the design review.

Every run drives ``rst_n``, ``presetn`` and ``trst_n`` low at time zero, before
any clock edge, because a gate-level simulation starts from a random state and
the design's assertions are disabled only while ``rst_n`` is low. The ``apb``
run checks the scan ports while the resets are still low and then applies the
power-on reset. Every other run starts with the power-on reset.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Drives and checks
     - Covers
   * - ``workload``
     - Loads an image of vertices about 8 m out with noise in every
       coordinate, so that every window pixel passes with varied keys. Sets
       CTRL bit 0 and commits it, then streams queries at full rate for 20,000
       cycles, each group of eight covering all eight sectors, with
       ``res_ready`` high. Prints ``FIGURE queries_per_kcycle`` over the
       window and the load's length.
     - Throughput goal, DR-4, DR-5
   * - ``virus``
     - Loads an image whose vertices lie 400 to 560 LSB off a surface 1.5 m
       out, on a side that changes from one slot group to the next, with
       normals facing out or in with the side. Sets CTRL bit 0, a distance
       threshold of 0x000FFFFF and a normal threshold of 0xF000 (a cosine of
       -0.25) and commits them, then streams windows inside sectors 0 to 5
       in turn at one query a cycle, with ``res_ready`` high. Prints the
       bounds of a 20,000-cycle window and each partition's walk and
       bank-read shares in it, and fails when a busy partition falls short
       (section 3.3).
     - Power virus
   * - ``directed``
     - Loads an image with far and back-facing pixels, sparse bands and
       regions of nearly equal vertices across every sector edge at rings 0,
       16 and 31. Streams a mix of straddling and wrapping queries aimed at
       those regions, queries at rings 0 and 31, at the origin, above and below
       the rings, far from the image and with random data, with long stretches
       of ``res_ready`` low. Repeats under tight, closed and open thresholds
       and under a pose that saturates p' and m, each set committed in the
       stream. Ends with two straddling queries at every sector edge, sent one
       at a time to the idle engine, whose four best pixels lie in one half
       (the lower sector in one, the upper in the other) while every other
       window pixel passes with a larger key, and the fourth key has bit 6
       clear. Fails if any case of section 3.2 or any of these results was
       not reached.
     - DR-3, rings 0 and 31, empty and short results, ``res_ready`` low,
       result taken whole from the stored half
   * - ``lanes``
     - Loads an image whose vertices lie near 8 m, with each coordinate of
       about half the pixels moved by 1 to 4 m or 12 to 30 m in either
       direction, and whose normals are drawn from the whole code space,
       favouring folded codes, u or v of -128 or 0, and codes on the fold
       (\|u\| + \|v\| near 127). Queries carry such normals too, lie at
       the surface, 1 to 4 m off it or 11 to 27 m beyond it, and a third of
       them aim at sector edges. Five threshold sets are committed in the
       stream: a distance gate that keeps every key below saturation with a
       normal threshold within 0.25 of the median cosine, which is 0, both
       gates open with a normal threshold from -2.0 to -1.0, a distance gate
       of 2\ :sup:`22` to 2\ :sup:`27` with a normal threshold drawn from
       the whole code space, the first set again, and a distance gate of
       2\ :sup:`17` to 2\ :sup:`20` with a normal threshold within 0.1 of 0.
       CTRL bit 0 changes with every commit, and each set runs with
       ``res_ready`` stalls.
     - Normal decode and fold, normal gate at its threshold, high bytes of
       the squared distance, key order, column clipping at sector edges
       (far straddling queries order by index), CTRL bit 0 both ways
   * - ``normal_angle``
     - Loads an image in which each query's window holds one pixel 0.02 m
       from the query point and every other pixel lies 12 m or more away,
       with the reset pose and distance threshold. Sends twelve queries of
       each case below, one inside each sector and four straddling edges
       0-1, 2-3, 5-6 and 7-0, at the reset threshold and at the cosines of
       50, 40, 60 and 70 degrees and 1.0, each committed on the idle engine.
       Every result is checked against the model and against the table
       below, and a case at a wider angle must never pass where one at a
       narrower angle fails.
     - Normal gate as a cosine, both signs of dot, threshold clamp at 1.0
   * - ``normal_boundary``
     - Loads an image of 128 windows, 16 in each sector, each holding four
       pixels within 0.04 m of the query point, one in each lane, with every
       other pixel 12 m or more away. The four pixels of a window share one
       normal code. The codes cover the 44 rows of the length table that a
       decoded normal reaches, from the upper half of each row's chord
       (y[7:0] of 128 or more where the row reaches it). At the cosines of
       20, 35, 50, 65, 115 and 140 degrees, each committed on the idle
       engine, the testbench searches the query normal codes near the cone
       at the threshold's angle around the pixel normal and sends two
       queries a window. In one, 256 dot - k len(aa) is the smallest value
       at or above zero that it finds, and in the other the largest value
       below zero, both as the model computes them. Each must lie within
       2 LSBs of len(aa) of the boundary (\|256 dot - k len(aa)\| below
       2 \|k\|), and the model's gate must pass the four pixels for the
       first query and fail them for the second. Every result is checked
       against the model and must hold the four pixels or none.
     - Normal gate at its boundary in every lane, every row of the length
       table
   * - ``sort_bits``
     - Loads an image of 192 windows, 24 in each sector, in which only the
       pixels of the first two groups lie within 1 m of the query point. The
       first group fills the sorter. In the second, the candidate of one
       rank, 0 to 3, has a key 1 LSB above, 1 LSB below or equal to that of
       the lowest stored entry, at keys 0x100, 0x200, 0x1FF and 0x2FF, and
       every other key of the two groups lies 1 to 7 LSBs from it. The
       equal-key windows lie at ring 1, with the candidate at ring 0, and at
       ring 30, with both pixels at ring 31 and the candidate one column to
       the right. Before the load the testbench takes each compare of a
       candidate of rank j with a stored entry of rank i, with i + j at most
       3, from the model's gate, and finds the bits of the candidate's sort
       value that turn it when a clear bit is set or a set bit is cleared.
       It fails unless bits 7 to 19 (the ring bits of the local index and
       the low byte of the key) each turn one, both ways, at every rank in
       every partition. Every result must hold four entries.
     - Sorter compares on the low bits of the sort value, at every rank
   * - ``apb_reset``
     - With both clocks steady and ``presetn`` and ``trst_n`` high, writes
       0x2345 to R00 over 0x0123, or reads 0x1234 from it, while ``rst_n``
       falls 0 to 16 ns after the pclk edge that samples the setup phase, in
       steps of 200 ps, and stays low for 8 clk cycles or for 6.5 ns. A
       third pair of sweeps moves the fall by a random part of a clk cycle.
       ``pready`` must stay low from the fall until the clk domain has left
       reset (the second clk edge that samples ``rst_n`` high) and two pclk
       edges have followed the rise. A write whose ``pready`` rose after the
       fall must read back 0x2345, and one that rose before it 0x4000. A
       read returns 0x4000 and 0x1234 in the same cases. Every access must
       complete within 8 pclk cycles of its setup phase or of the end of
       that hold, whichever is later. With the probes,
       the register file's held read data must also be unchanged at the
       pclk edge that raises ``pready`` and the two before it. Prints the
       counts of each sweep.
     - APB access across ``rst_n``, read data held for its capture
   * - ``load_traffic``
     - Starts a load during full-rate traffic and checks that no query is
       taken after the first cycle of the request, that earlier queries are
       served on the old image and later ones on the new, and that the load
       takes 16,384 cycles plus the drain. Starts another load with
       ``res_ready`` held low and releases it without waiting.
     - DR-5, DR-6, DR-12
   * - ``commit``
     - Writes a new pose and thresholds during traffic, commits with
       ``res_ready`` held low and writes a shadow register right behind the
       commit while releasing ``res_ready`` without waiting. Commits during a
       load and checks that a shadow write waits for the load's end. Requests
       a commit and a load together while results are held back and checks
       from STATUS that the load does not run while the commit is pending.
       Reads back both register sets.
     - DR-7, DR-11, DR-12, DR-13
   * - ``mbist``
     - Requests MBIST over APB in mid-traffic with ``res_ready`` held low for
       a while, checks earlier queries on the old image, STATUS and
       MBIST_STATUS after the run, and that ``qry_ready`` stays low. Times one
       run and a request made during a run, which must add a run, checks that
       done is set and every fail bit clear after the two, and that a clk
       reset then clears STATUS and MBIST_STATUS. Requests
       MBIST over the TAP and APB and a commit during a load, with a second
       load waiting: the requests join one run, which must fit between the
       loads, and the engine is loaded only after the second load.
     - DR-2, DR-12, DR-13
   * - ``mbist_fault``
     - Runs with one faulty bank in some partitions (section 4). The top's
       run puts a different fault into bank S of each partition S from 0 to
       6, and the partition's run puts a stuck cell into bank 7 of partition
       0. Requests MBIST over APB on an idle engine, then over the TAP, then
       over APB after a load. Each run must clear done when it starts, take
       at least 2,560 cycles and end with STATUS done and fail set and, of
       bits 8 to 15, the bits of the faulty partitions and no other.
       MBIST_STATUS must show done, fail and the same partition bits. Checks
       that STATUS holds for 1,500 idle cycles and through the load, and that
       a clk reset clears both registers. Sends no queries, since the
       specification does not say what a partition with a faulty bank
       returns.
     - MBIST miscompare in every March element that reads, read compare of
       each bank, fail bit of each partition
   * - ``reset_clk``
     - Resets clk alone in mid-traffic and requests a load and reads a
       register in the first cycle after it. Resets clk again while a shadow
       write waits for a commit that waits for a load. Makes APB writes and
       reads while clk is in reset, which must wait for its end and then act
       on the reset values.
     - rst_n alone, APB during clk reset
   * - ``reset_pclk_tck``
     - Reads IDCODE, the IR capture, BYPASS, an unused code and MBIST_STATUS,
       shifts IR and DR through the Pause states, and updates MBIST_CTRL
       straight from Capture-DR, which must request nothing. Goes from
       Capture-IR straight to Update-IR, after which the captured 0101 must
       act as BYPASS. Resets pclk in
       the middle of APB writes and trst_n in the middle of DR shifts, with an
       access in the first cycle after each, while queries keep running
       unaffected.
     - presetn and trst_n alone, TAP
   * - ``reset_min``
     - Starts from a random state (part of a load, an APB write and a TAP
       shift in flight) and applies all three resets at their minimum
       lengths. Applies rst_n, presetn and both at their minimum lengths in
       every clk cycle of an APB write, and rst_n, trst_n and both in every
       clk cycle and then every tck cycle of a TAP MBIST request. After each,
       the register holds an allowed value, a crossing request is never
       performed after a clk reset, and a new request works. Checks that a
       reset of any one domain never starts an MBIST run. Holds a second
       MBIST_CTRL update in Pause-DR and releases it from one tck cycle
       before to five after a clk reset ends, where a run must never follow
       both updates made in reset, must follow at the last offset, and once
       it follows must follow at every later offset. Then resets all three
       together and accesses every port at once.
     - Minimum reset lengths, resets across the crossings
   * - ``apb``
     - Checks the scan ports before the power-on reset (section 2.2).
       Reads every register's reset value, writes random values to every
       shadow and checks that the active set changes only with a commit.
       Checks ``pslverr`` for unlisted addresses, read-only registers and a CMD
       write with both bits set, and that these and a CMD write of 0 change
       nothing. Commits with a shadow write queued behind the commit, and runs
       MBIST with no image.
     - Register map, scan ports

The design files list at most twelve runs, so two entries chain tests,
``+test=lanes,normal_angle,normal_boundary,sort_bits`` and
``+test=reset_clk,apb_reset``. Each test of a chain starts from its own
power-on reset.

The ``normal_angle`` cases are given in the following table. The normals are
decoded as in the specification, section 2.2, and the pose is the identity.

====  ===================  ===================  ========  ===========
Case  Query normal         Near pixel normal    Angle     Dot product
====  ===================  ===================  ========  ===========
a     0x2A2A (42, 42, 43)  0x2A2A (42, 42, 43)  0.0 deg   5,377
b     0x2A2A (42, 42, 43)  0x0000 (0, 0, 127)   54.1 deg  5,461
c     0x7F00 (127, 0, 0)   0x403F (64, 63, 0)   44.5 deg  8,128
====  ===================  ===================  ========  ===========

The thresholds and the cases that return the near pixel at each are given
below. The other cases return an empty result.

===========  ==============================  ============
NORM_THR     Cosine                          Passing
===========  ==============================  ============
0x8000       -2.0, acting as -1.0 (reset)    a, b, c
0x2923       cos 50 degrees                  a, c
0x3107       cos 40 degrees                  a
0x2000       cos 60 degrees                  a, b, c
0x15E4       cos 70 degrees                  a, b, c
0x4000       1.0                             a
===========  ==============================  ============

3.2 Cases
---------

The cases that the ``directed`` run must reach are listed below. Each run prints
how often it reached them.

==============================  ================================================
Case                            Query
==============================  ================================================
origin                          x' = 0 and y' = 0 after the transform
outside                         e below 0 or q above 31
straddle                        window in two sectors
wrap                            window in sectors 7 and 0
ring 0, ring 31                 window clipped at a ring edge
ties across halves              equal keys chosen from both halves
ties                            equal keys among the chosen entries
counts 0 to 4                   each result length, including 1 to 3
no pass                         a projected query with no passing pixel
==============================  ================================================

3.3 Power virus
---------------

The ``virus`` run supplies the activity for the power and IR analysis of both
levels. At ``LANES`` = 4 the eight partitions could walk 8 / 6 query halves a
cycle, but the top takes at most one query a cycle at ``qry_*`` and its merge
arbiter grants one landing buffer a cycle, so the engine walks at most one
half a cycle. At most six partitions can therefore walk in every cycle, and
the run keeps sectors 0 to 5 busy and leaves 6 and 7 idle. Partition 0 is
among the busy ones because the partition's own analysis takes the activity
of ``u_sector0``. Spread over all eight sectors, the same stream gives each
partition 747 permille. A straddling query also holds one of the 8 merge
slots until its second half is merged, and its two halves read the banks in
at most 7 of their 12 walk cycles, so the run sends no straddling queries. A
mix with one straddle after each window inside a sector was measured at 516
queries per 1,000 cycles, with 577 permille of walk cycles and 417 of
bank-read cycles in each partition.

The lanes' operands change sign in every group. Slot k of a window with first
column f and ring r holds column f + k / 3 and ring r - 1 + k mod 3, so
3 column + ring equals 3f + r - 1 + k. Every query's ring is chosen so that
3f + r - 1 is 0 modulo 8, and each pixel lies on the positive side of the
surface when 3 column + ring modulo 8 is below 4. A lane, which steps 4
slots a group, then sees p' - v change sign in every group and from the end
of one query's window to the start of the next. The offset exceeds every
coordinate of the surface, so the vertex coordinates change sign as well, and
so does the decoded normal. The sign of each query's z and normal changes
from one query of a partition to the next. A pixel's normal lies within 55
degrees of the query's normal on the query's side and of its opposite on the
other side, so the normal threshold of -0.25 passes exactly the pixels on the
query's side, and the pass bit of each lane changes from one group to the
next. In the run every coordinate difference lies on its pixel's side, 500
permille of the pixels pass both gates with keys below saturation, and every
result has four entries.

The window of 20,000 cycles starts 600 cycles after the first query is taken
and ends before the stream stops. The run prints its bounds in ns as
``FIGURE virus_from_ns`` and ``FIGURE virus_to_ns``. For each partition it
counts the halves taken at ``qry_*`` inside the window whose result left
``res_data`` inside it. A walk takes exactly 6 cycles and the walks of one
partition never overlap, so 6 times that count is a lower bound on the
partition's walk cycles. A walk cycle reads the banks when one of its slots
is unclipped, which gives the bank-read cycles in the same way. The shares
are printed in permille as ``FIGURE virus_walk_permille_s<k>`` and
``FIGURE virus_bank_read_permille_s<k>``. The run fails when a busy
partition walks less than 980 permille, or reads the banks less than 98% of
the ceiling of the mix, which is 1,000 permille for windows inside a sector.
For a mix with a share x of straddling queries at first column offsets 121
and 127 the ceiling is (6 + x) / (6 (1 + x)), 722 permille at x = 1/2,
because a straddling half always walks groups whose slots are all clipped.

The argument ``+virus_sectors=N`` spreads the windows over sectors 0 to
N - 1, and with N = 8 ``+virus_straddle_pct=P`` makes P% of the queries
straddle, each at the upper edge of the sector whose window came before it.
With ``+virus_sectors=8`` the run must fail on the walk share, and the
project's check cases run it so.

4. Running
==========

Each run is selected by ``+test=NAME``, or by a list of names separated by
commas, and may take ``+seed=N``. A passing run ends with the line ``BENCH
PASS``. A failing run prints ``BENCH FAIL`` and ends with ``$error``, after
listing each mismatch with its query, the query's projection and dispatch,
and the expected and actual result.

The testbench is built with Verilator (``--binary --timing``) and also runs in
the four-state simulator named in tools/. A run on the RTL may define
``PCE_TB_PROBES`` to add the probes of the ``apb_reset`` run and the
assertion on the bank arbiter's inputs. Behavioural
models of the kit cells used in the RTL and of ``fakeram_256x128`` are in
``tb/models``. None of them is listed in the design files. The sign-off
configuration of each level names the SRAM model as the macro's model, so the
sign-off command simulates every bank with it, and supplies its own models of
the kit cells.

The ``mbist_fault`` run needs ``+bank_faults=LIST``, a comma-separated list of
entries ``S:KIND`` or ``S.B:KIND`` that names some of the partitions 0 to 7,
each once, and it fails without the list or when the list names all eight. An
entry ``S:KIND`` puts the fault KIND into all eight macros of partition S, and
``S.B:KIND`` puts it into bank B (0 to 7) of partition S alone. Without the
argument every cell reads as written. An unknown kind, a malformed entry, a
bank above 7 or a partition listed twice stops the simulation.

Each macro finds its partition and bank in its own instance path, which is
matched as text so that the fault stays in place when a partition or the top
is a netlist. A netlist names each instance that it flattens by one escaped
name, made of the hierarchical name with ``u_`` in front, and both simulators
print that name without the backslash. The paths of bank B of partition S are
listed below.

======================  ======================================================
View                    Instance path
======================  ======================================================
RTL                     ``pce_tb.dut.u_sector<S>.g_bank[<B>].u_bank.u_macro``
partition, synthesized  ``pce_tb.dut.u_sector<S>.u_g_bank[<B>].u_bank.u_macro``
partition, final        ``pce_tb.dut.u_sector<S>.u_g_bank_<B>__u_bank_u_macro``
top netlist             ``pce_tb.dut.u_u_sector<S>.g_bank[<B>].u_bank.u_macro``
======================  ======================================================

The top's netlist holds each partition as an instance of ``pce_sector``, which
the gate-level simulation takes from the RTL. A macro matches partition S when
its path contains ``.u_sector<S>`` or ``.u_u_sector<S>``, and bank B when one
of the three bank forms follows that name after a dot. Either match must end
at a dot or at the end of the path, so partition 1 never matches
``u_sector10``, bank 1 never matches bank 10, and a partition number is never
read out of a bank name. The trailing dot is allowed because Verilator adds the
scope of the block that reads the path (``.unnamedblk5`` in the present
model), where the four-state simulator adds none.

The kinds are listed below with the March C- elements that find them. The
elements were read from a simulation that printed every miscompare with its
element and address.

==========  ===============================================  ====================
Kind        Fault                                            Found in
==========  ===============================================  ====================
stuck1      bit 0 of word 0xFF reads as 1                    up(r0, w1),
                                                             down(r0, w1), up(r0)
stuck0      bit 127 of word 0x00 reads as 0                  up(r1, w0),
                                                             down(r1, w0)
rise        bit 77 of word 0x3C can't change from 0 to 1     up(r1, w0),
                                                             down(r1, w0)
fall        bit 127 of word 0xC3 can't change from 1 to 0    down(r0, w1), up(r0)
cf_down     a write of 1 to bit 77 of word 0xA5 while it     down(r0, w1)
            holds 0 sets bit 77 of word 0x5A
cf_up       a write of 1 to bit 0 of word 0x1E while it      up(r0, w1)
            holds 0 sets bit 0 of word 0xE1
address     a write to word 0x96 also writes word 0x69       down(r0, w1),
                                                             down(r1, w0)
==========  ===============================================  ====================

The fall fault is also found in up(r0, w1) when its cell holds 1 as the run
starts, which is the case after an earlier run and may be at power-up. The
coupling faults act only when the aggressor bit rises. In up(r0, w1) word 0x5A
already holds 1 when word 0xA5 is written, so cf_down is found only in
down(r0, w1), where word 0xA5 is written first and word 0x5A is then read with
0 expected. cf_up is the mirror case. Word 0xE1 is read in up(r0, w1) after
word 0x1E has risen, and in down(r0, w1) it holds 1 already when word 0x1E
rises. Each aggressor is kept off the first word of the elements that write it
(0xA5 below 0xFF, 0x1E above 0x00), because an element that stopped after its
first word would otherwise still set the victim, and a later read would find
it. The address fault's second word lies below the first, so only the
descending elements find it.

The top's design file runs
``+bank_faults=0.0:stuck1,1.1:stuck0,2.2:rise,3.3:fall,4.4:cf_up,5.5:cf_down,6.6:address``,
which puts each kind into a different bank and leaves partition 7 fault-free.
The partition's design file runs ``+bank_faults=0.7:stuck1``. Every bank index
from 0 to 7 therefore holds a fault in one of the two runs, and a read compare
that ignored one bank would leave that partition's fail bit clear. Bank 7 is
faulty only in the partition's run. The fault cf_down stays in partition 5,
because the top's mutation draw puts an early end of the descending elements
into that partition's controller, and only a fault that the descending
elements alone find can show it. The partition's gate-level simulation
replaces all eight partitions with the partition's netlist, and its run takes
the fault in bank 7 of partition 0 through that netlist. Coverage counts the
eight partitions as one.

5. Status
=========

The run times on the RTL in Verilator, one thread each, are given below. They
come from a function run of the top (lock, design, bench and coverage, with
four jobs) at commit "Add one-half straddle cases to the directed run".

=================  ==========
Run                Seconds
=================  ==========
workload           2.3
directed           1.1
lanes              2.8
load_traffic       2.3
commit             3.0
mbist              2.1
mbist_fault        0.8
reset_clk          1.9
reset_pclk_tck     1.8
reset_min          3.6
apb                0.3
total              22.1
=================  ==========

All eleven runs pass on the RTL at both levels, in Verilator as the sign-off
command builds the testbench (with random initial values), and on the
synthesized and final netlists of both levels from three random starts and
from all ones, in the whole sign-off runs ``pce_sector`` and ``pce_top`` of
commit "Match the SRAM model's faults in flattened netlists, and hold every
reset low from time zero", with the fault lists of section 4 and the
assertions of section 2.3. All eleven also pass in the four-state simulator
from an all-X start, as the project's own check runs them
(``make own-bench_fourstate``), and the partition's ``mbist_fault`` run passes
there as well. The workload gives 949 queries per 1,000 cycles against the
goal of 900, and a load on an idle engine takes 16,388 cycles from the request
to ``qry_ready`` (16,471 during full-rate traffic). In Verilator the top's
runs took 19.2 s together, of which the ``mbist_fault`` run took 0.8 s, and
the partition's took 25.1 s, on a machine shared with a larger job. Each kind
fails its partition's MBIST from its one bank.

A copy of the SRAM model that printed the path of each faulty macro, and
counted the accesses that its fault changed, showed the seven named banks in
the top's run and bank 7 of partition 0 in the partition's, in both
simulators, and no change in any other macro. The run fails, as it must, with
a copy of the model that leaves out the fault of partition 6 or adds one to
bank 7 of partition 7. It still passes with an extra fault in bank 5 of
partition 0, since the expected result is per partition. A copy of the MBIST
controller whose compare ignores bank 3 passes the run with the earlier list,
in which every bank of partition 3 held the fall fault, and fails it with the
present list. The final netlist's names were checked in a small simulation of
macros named as in that netlist and in the synthesized one, where an entry for
bank 1 of partition 1 selected neither bank 10 nor partitions 10 and 11.
The sign-off command's gate-level runs of both levels place the faults in
the flattened netlists, whose names differ again (section 4).

The ``virus`` run was added after those runs. With it, all twelve runs pass
the bench check of the sign-off command at both levels, in 19.9 s together
for the top and 22.3 s for the partition, of which the ``virus`` run took
2.3 s and 2.4 s. It also passes in the four-state simulator. In the whole
runs of both levels from a clean checkout (run record "Sign-off from a clean
checkout, virus") all twelve runs pass on the RTL, and on the synthesized and
final netlists from three random starts and from all ones, coverage stays at
100% of lines and branches at both levels, and the mutation check catches 29
and 17 at the partition and 28 and 19 at the top.

Coverage of the RTL by all runs is 100% of the lines and branches at both
levels, as the sign-off command measures it in the same whole runs. The
partition reaches 366 of 366 lines and 127 of 127 branches with no exclusion.
The top reaches 1,236 of 1,236 lines and 497 of 497 branches, with
exclusions for three state machines' default arms and for the transform's
normal saturation, which a decoded normal never reaches. They leave out 7 of
its 718 points, and each has its reason in the sign-off configuration. The
MBIST miscompare arm is reached by the ``mbist_fault`` run.

The mutation check of the sign-off command gives the results below for the
release 1.3 RTL, with all twelve entries of the design files and the
testbench that runs ``sort_bits``. The partition's figures come from its
release run ``release_pce_sector`` and the top's from its whole run
``top_whole13`` (run list, section 2). The earlier whole runs
``sector_clean13`` and ``top_clean13``, on the testbench before
``sort_bits`` and, for the top, before ``normal_boundary``, caught 28 and 17
at the partition and 27 and 19 at the top, with the same draws, since the
RTL is the same. Each remaining survivor is listed in section 6.

=========  ===============  ======
Level      Draw             Caught
=========  ===============  ======
partition  general (30)     28
partition  control (20)     17
top        general (30)     29
top        control (20)     19
=========  ===============  ======

The ``normal_angle`` and ``apb_reset`` runs and the cosine thresholds of the
other runs came with release 1.3. On the RTL of release 1.2, which compares
the raw dot product with NORM_THR and completes an APB access on an
acknowledge from before a reset of clk, the ``directed``,
``lanes,normal_angle``, ``commit``, ``mbist`` and ``reset_clk,apb_reset``
runs fail at both levels. The ``apb_reset`` run also failed on a first form
of the bridge's repair, which sampled ``rst_n`` through a plain
synchronizer: at the first pclk edge after a minimum reset, 237 of 486
accesses raised ``pready`` inside the hold and 100 reads returned 0x1234,
and ``read_data_stable_at_load`` failed. The results on the release 1.3 RTL
are those of its sign-off runs (run record "Release 1.3").

The ``normal_boundary`` run was added to the chain ``lanes,normal_angle``
after those runs. On the RTL the chain passes in the four-state simulator
with the source order of either design file, and in Verilator built with
``--binary --timing``, where it takes 5.4 s against 2.9 s without the new
run. Of its 1,536 queries, 1,535 lie less than 1 LSB of len(aa)
from the boundary, and the other 1.07 LSBs. The sign-off command's bench
and mutation checks ran it in ``sector_clean13``, ``mutants_top_a`` and the
later runs.

The ``sort_bits`` run was added to the same chain after that. On the RTL the
chain passes in the four-state simulator with the source order of either
design file, and in Verilator built with ``--binary --timing`` and random
initial values, where it takes 7.8 s against 5.1 s without the new run
(``sort_bits`` alone takes 1.1 s). The run prints the bits that turn a
compare at each rank, which are the same in every partition:

.. code-block:: text

   sort_bits: bits that decide a compare, raised by rank fffff80 fffff80
   fffff80 fffff80, cleared by rank 03fffbe 03fffde 03fffee 03fffae

Set, every bit from 7 up turns a compare at every rank. Cleared, bits 7 to
21 do, and of the column bits each of 1 to 6 at one rank or more. The run's
own check fails, as it must, on a copy of the testbench with the equal-key
windows moved from ring 1 to ring 28, where bits 7, 8, 10 and 11 set turn no
compare (``sort value bits 0000d80 decide no compare``). The sign-off
command's bench and mutation checks ran it in ``mutants_top_b``,
``release_pce_sector`` and ``top_whole13``.

6. Limits
=========

The testbench has the following limits. The order of a commit and an MBIST run
that wait together is not observed, since nothing at the ports tells which
began first, so only the end state is checked. ``qry_ready`` falling for a
full queue or for exhausted tags is not checked cycle by cycle, only that
queries keep flowing in every stream phase. The reset checks take the
interface's rule of two synchronizer stages, and allow ports four clk edges
after ``rst_n`` falls before they must be idle.

The mutation check of release 1.3 left one mutant in the new logic alive:
bit 3 of the length table's step inverted in lane 3 (``root_mantissa``, in
the product of the step and y[7:0]). It moves 16 \|a\| by up to 8 LSBs for
codes with a large y[7:0], which changes a gate decision only for a pixel
whose cosine lies within about 7 x 10^-3 of the threshold, and none of the
earlier runs places its pixels there. The ``normal_boundary`` run does. It
was tried on copies of the RTL in which one gating lane of a partition
calls a copy of ``root_mantissa`` with that bit of the step inverted. The
results are given below, with the chain of ``lanes`` and ``normal_angle``
as before and with ``normal_boundary`` added.

===========================  ==========  ==============  ========================
Changed lane                 Simulator   Earlier runs    With ``normal_boundary``
===========================  ==========  ==============  ========================
lane 3 of partition 0        four-state  pass            fail, 192 errors
lane 3 of partition 0        Verilator   pass            fail, 192 errors
lane 3 of every partition    four-state  fail, 1 error   fail, 1,489 errors
lane 3 of every partition    Verilator   pass            fail, 1,488 errors
lane 0 of every partition    four-state  pass            fail, 1,488 errors
===========================  ==========  ==============  ========================

With the change in partition 0 alone, 16 of the 256 results at each
threshold differ from the model, and with it in every partition 124 do. The
one error of the earlier runs in the four-state simulator is a ``lanes``
query in partition 7. The two simulators give different query streams from
one seed (7,844 and 7,896 queries in the earlier runs on the RTL), and in
Verilator the earlier runs pass with the change. The partition's whole run
``sector_clean13`` drew the same change (in lane 3) and caught it with the
chain ``lanes,normal_angle,normal_boundary``.

The top's mutation check, with the testbench as it stood before the
``normal_boundary`` run, left two further changes alive besides those of the
tables below. Each was tried in the four-state simulator on a copy of the
RTL with that change. The mutation check caught the first in
``mutants_top_a`` and both in ``mutants_top_b``, each with the chain that
holds the new run.

The first inverts bit 13 of the lower clamp's constant in
``pce_angle_scale`` (``threshold <= -17'sd16384`` becomes -8,192), so that
NORM_THR from -16,383 to -8,192, cosines from just above -1.0 to -0.5, is
clamped to -1.0 and passes every normal. The chain ``lanes,normal_angle``
passes on that copy. With ``normal_boundary`` the chain fails with 256
errors with the source order of either design file, all at its threshold of
140 degrees (NORM_THR 0xCEF9), where the query of each window that lies just
outside the cone returns the four pixels instead of an empty result:

.. code-block:: text

   normal_boundary: NORM_THR cef9: 256 queries, margins up to 0.55 LSBs,
   256 under 1 LSB, 128 results differ

No other threshold of the chain lies in that range in this simulator at
seed 1, where the ``lanes`` run draws 0x80B5 (below -1.0) for its set with a
threshold from the whole code space. A clamp moved by a few LSBs, to -16,383
say, would be seen only through a normal within about 0.6 degrees of
opposed at such a threshold, which no run aims at.

The second holds bit 16 of the pre-sorted candidate of rank 3 at 1 in the
compares of partition 5's sorter (``sorted[j] < best[i]`` in
``pce_sorter``), not in the stored value. The sort value is {key, local
index} (specification, section 4.7), so bit 16 is bit 4 of the key. Rank 3
holds the highest candidate of its group, which goes into the four best
only ahead of every stored entry, so the change alters a result only where
the group's four pixels all pass, the candidate has bit 4 of its key clear,
and the lowest stored entry lies above it by at most 16 key LSBs. The
stored entry then takes the fourth place in the result. The ``sort_bits``
run places such a group in three windows of each partition. The results are
given below.

==========================  =============================  ============  ===================
Change                      Simulator and source order     Earlier runs  With ``sort_bits``
==========================  =============================  ============  ===================
in partition 5              four-state, top                pass          fail, 3 errors
in partition 5              four-state, partition          not run       fail, 3 errors
in partition 5              Verilator, top                 pass          fail, 3 errors
in every partition          four-state, top                not run       fail, 24 errors
==========================  =============================  ============  ===================

In the four-state simulator the earlier runs are all twelve entries of the
design files, each run on its own, and in Verilator the chain
``lanes,normal_angle,normal_boundary``. The three failing queries are the rank 3 windows with the stored
entry 1 LSB above at keys 0x100 and 0x200 and with an equal key at ring 1,
and with the change in every partition the same three fail in each. In the
first of them the result holds the stored entry (global index 0x0EE8, key
0x101) in place of the candidate (global index 0x12E9, key 0x100).

The lanes' normal gate is checked bit for bit against the model, and against
angles in the ``normal_angle`` run, whose cases lie 4 degrees or more from
each threshold but for the parallel case a at 1.0, which passes at every
threshold. The ``normal_boundary`` run places its pixels within 2 LSBs of
len(aa) of the boundary at thresholds of 20 to 65 and 115 to 140 degrees.
Between about 70 and 110 degrees k is small, and some codes near an axis
allow no query code that close, so those thresholds are not tried. The bound
by which the length table's floors move the threshold (specification, section
2.8) is derived, not swept. The APB bridge's ``pready`` samples ``rst_n``
directly. A zero-delay simulation shows which side of an edge the fall lands
on, never a sample taken as it falls, so the agreement of ``pready``, the
request and the read data in that case rests on the crossing's written
reason. A ``trst_n`` asserted and released while ``tck`` is stopped is not
simulated: the TAP's status synchronizers have a synchronous reset, so a
status request seen before the reset can be taken at the first ``tck`` edge
after it.

The ``sort_bits`` run turns compares with the column bits of the local index
(bits 0 to 6) only when they are cleared. A candidate that goes ahead of a
stored entry of equal key lies at least one ring lower in the same window,
so their values differ by 121 or more, and no bit below 7 set covers that.
Clearing bit 0 gives at most the value of a stored entry, which still goes
ahead. A stored all-ones entry could be passed by setting a column bit only
for a candidate at ring 31 with a saturated key, which no run tries. The
run counts only changes of the candidate's side of a compare, places its
candidates in the first two groups of each window, and is written for ``LANES`` = 4.

MBIST is tested against the seven faults of section 4 only, in bits 0, 77 and
127 and in one whole word. Each bank index from 0 to 7 is faulty in one of the
two levels' runs, so a read compare that ignored one bank is seen, in the top's
run for banks 0 to 6 and in the partition's run for bank 7. A faulty bank holds
one fault, in one bit or, in bank 6, in a whole word. A compare that ignored
one bit is therefore seen only in the banks whose fault lies in that bit, and
not at all for a bit other than 0, 77 and 127. The expected result is per
partition, so the testbench cannot tell which bank of a partition failed, and
a miscompare in a second bank of a faulty partition would not be seen. Faults
that March C- with a solid background can't find are not modelled: coupling
between cells of one word, which a write of one value to every bit never
excites, data retention faults, which need a pause between write and read, and
read-disturb and other dynamic faults. Stuck-open cells, pattern-sensitive
faults and the other types of address decoder fault are not modelled either.

The surviving changes of both levels are checked by formal proofs on the
units that hold them, with no assumption beyond those given in the tables,
which also say where a proof is missing. The property checks use the open formal tools (SymbiYosys and Yosys),
and the top's merge is also checked by synthesis and the equivalence checker
named in tools/. ``make formal-survivors`` runs every proof, and ``make
formal-survivors-cases`` runs the failing cases, each of which must end in a
counterexample or a difference. The mutants and the damaged copies are
written from the RTL by sed into the build folder, and one whose text differs
from the RTL in any line other than its module line and the changed line
stops the check.

The clock gates are modelled by the ICG's behavioural model, in which the
enable (``enable`` or ``force_open``, or ``test_enable``) is latched while
clk is low and the gated clock is clk and the latch. The solver toggles clk
in every step, so two solver steps make one clk cycle. The proofs in the
partition's table compare two copies of a unit that power up in one
arbitrary state, and need no reset. Every input not named in the table is free in every
step, ``rst_n`` and ``scan_en`` included.

The partition's draw leaves the following changes uncaught. None of them can
be seen at the ports of either level.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Change
     - Reason
     - Proof
   * - ``gates_open`` in ``pce_spine_receive`` (configuration bit 48)
       inverted, or left out of reset
     - Every register behind a partition clock gate has its own load
       condition, or is read only under a valid bit that is not gated. The
       gates therefore save power and change no value, and a forced-open gate
       gives the same results as one that follows its enable. The
       ``workload`` and ``lanes`` runs check every result with CTRL bit 0 at
       1 and at 0, across commits that change it and with ``res_ready``
       stalls. Only the power analysis sees the bit.
     - Proved in two steps. A check of the partition's RTL finds that the bit
       drives only its own hold path and the ``force_open`` inputs of the 29
       clock gates that ``LANES`` = 4 gives (under 1 s). Each of the nine units
       with gates is then proved by k-induction (4 solver steps, 2 clk cycles)
       with one copy's bit at 0 and the other's free, both from one start
       state. The walk, queue, sorter and result send give equal outputs in
       every cycle (2 s, 5 s, 4 s, 1 s). The crossbar gives an equal
       ``lane_valid`` always, and equal pixel and index wherever it is high
       (225 s), given that the walk raises a lane's valid only in an active
       group, which the walk's proof asserts. The presort's outputs are equal
       in every cycle after one with ``group_active`` high, when the sorter
       reads them (1 s), and the sorter is proved with its sorted inputs equal
       only then. The arbiter's write data is equal whenever some bank writes,
       and its other outputs always (2 s). MBIST gives equal outputs (1 s),
       although its valid bits are gated, because they hold 0 on an edge of a
       forced gate. For the gating lanes the two-copy comparison is not proved,
       since the solvers must match the copies' multipliers. k-induction gave
       no answer in 273 s, and property-directed reachability from the state
       after a reset gave none in 600 s. In its place a one-copy check proves
       that each lane stage is read only after a clk edge that loaded it (1 s).
       The banks are taken as equal in both copies, since the arbiter gives
       them equal inputs. The failing cases are damaged copies of each unit
       whose gate misses part of a load, which fail at the unit's outputs
       within 16 solver steps (the lane's by a stage read after an edge that
       did not load it), and the bit added to the crossbar's select enable,
       which the partition check rejects.
   * - Window position registers in ``pce_window_walk`` stepping once more
       at the end of a walk (``!walk_end`` in ``advance`` stuck at 1)
     - The position registers are loaded whole at each walk start, and a walk
       stops only for a hold, which a reference write or MBIST raises. The top
       sends both only while the partition is idle, so an extra step is
       always overwritten before a lane reads it.
     - Proved by k-induction (4 solver steps, 2 s) on the original and the
       mutated ``pce_window_walk`` from one start state, with no assumption.
       The extra step falls in the cycle in which the walk ends, so it needs
       no rule on the hold, and the stated reason is wider than needed. All
       outputs are equal in every cycle, except bank, word, half and index,
       which are equal while ``group_active`` is high, the only time a lane
       takes them. The positions are equal in every cycle of a walk. The
       failing case, a copy that steps during a hold, differs in
       ``lane_half`` after a hold at solver step 1.
   * - Window position registers in ``pce_window_walk`` stepping in every
       cycle (the load condition ``start || advance`` stuck at 1)
     - As above.
     - Not an equivalent change. The specification, sections 4.4 (Window
       walk) and 4.13 (Points beyond the packet rules), has a walk wait
       without losing its place during a reference write or with
       ``mbist_en`` high, and the mutant breaks that. Without a rule on the
       hold it differs in ``lane_half`` at solver step 1, after one cycle of
       hold inside a walk, which is the failing case. It can't be seen at
       the ports only because the top never holds a walk. The proof
       (k-induction, 4 solver steps, 2 s) therefore assumes hold low
       throughout a walk. The interface, section 7 (Spine buses), and the
       specification, section 7.2 (Credits), send reference writes only
       while the partition is idle, and the interface, section 8 (MBIST and
       scan pins), raises ``mbist_en`` only once every query sent to the
       partitions has returned its result, as the top's operation control
       does when it starts a run only from a drained engine. The change is
       therefore unobservable under the interface's rules, and a test of the
       partition alone with a hold inside a walk would catch it.

   * - Bit 0 of the read address that ``pce_bank_arbiter`` has gathered
       from the lanes before one lane's term held at 0, in the OR with that
       lane's word (change 25 of the release 1.3 draw)
     - The lanes of one cycle read distinct banks, or one bank at one word,
       as the arbiter's comment states. Where the lane reads the bank, its
       own word puts back the bit that the change clears; where it does not,
       its term is not taken. The change is therefore seen only if two lanes
       read one bank at different words in one cycle.
     - Proved in two steps by k-induction (4 solver steps, 2 clk cycles
       each). The walk alone, with every input free after a start in reset
       (specification, section 10.3), gives the same word on any two lanes
       whose valid bits are high on one bank, in every cycle from its first
       reset edge on (1 s). The relation of each lane's position to lane 0
       is asserted for the induction. The partition wires these lane outputs
       straight to the arbiter's read inputs. Under that rule the original
       and a mutated ``pce_bank_arbiter`` that clears bit 0 in all 32 lane
       and bank copies of the OR at once give equal outputs in every cycle,
       from one start state and with every other input free (2 s). A single
       copy leaves bit 0 between that mutant's and the original's, so the
       proof covers each copy alone. The failing cases are the mutant with
       free reads, which differs in ``bank_address`` at solver step 1, and a
       walk that inverts bit 0 of the last lane's word, which breaks the rule
       on lanes 0 and 3 at solver step 3 (1 s each). The testbench also
       asserts the rule in ``bank_read_same_word``, which checks the
       arbiter's inputs in all eight partitions at every falling clk edge
       outside reset and scan. It looks inside the design, so it is compiled
       only with ``PCE_TB_PROBES``, which the project's four-state runs of
       all twelve entries set and the sign-off runs leave out. The
       ``workload``, ``virus`` and
       ``lanes,normal_angle,normal_boundary,sort_bits`` runs check 55,588,
       61,984 and 29,328 lane pairs on one bank, and ``make
       own-signoff-cases`` expects the assertion to fail on the same damaged
       walk, from clk edge 18,283 of the ``workload`` run.

The top's draw leaves the following changes uncaught.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Change
     - Reason
     - Proof
   * - Reset of ``address_valid`` in ``pce_crossbar`` removed (``rst_n``
       stuck at 1 in the condition, which takes the reset off
       ``lane_valid`` as well)
     - The register loads the walk's valid in every cycle, and the walk is
       idle in reset, so it is 0 from the second reset cycle on, and
       ``lane_valid`` from the third.
     - Proved by k-induction (16 solver steps, 8 clk cycles, 6 s) on
       ``pce_window_walk`` driving the original and the mutated crossbar,
       under a reset of at least 8 cycles (specification, section 10.3).
       The walk's lane valid is 0 in every reset cycle after the first.
       After the reset, both crossbars give the same ``lane_valid`` in every
       cycle, and the same pixel and index wherever it is high. Pixel and
       index are not compared where it is low, because the unreset selects
       of the two copies power up apart, so the proof relies on the lanes
       using them only with their valid bit. For the same reason the
       equivalence checker finds the walk and crossbar alone different
       from the mutant at ``lane_pixel`` while ``lane_valid`` is low. A
       check of the whole partition, with the mutated crossbar synthesized
       and an 8-cycle reset, gave no answer within its 900 s budget. The
       failing case, a reset of 2 cycles, gives a different ``lane_valid``
       in the first cycle after it (solver step 3).
   * - Start term of the compare pipeline clear in ``pce_mbist`` stuck at 0
     - The pipeline is empty at every start, since it empties in the cycle
       in which the partition raises done, and the top starts a run only
       after every partition's done. The ``mbist_fault`` run passes with
       this mutant, also when repeated with the stuck cell or the coupling
       fault in the mutated partition.
     - Proved by property-directed reachability (4 s) on the original and
       the mutated ``pce_mbist``, under a reset of at least 8 cycles
       (specification, section 10.3), ``mbist_en`` high from the cycle
       before the start until done (interface, section 8), and a start only
       before the first run after a reset or while done is high
       (specification, section 9.5). The sequencer is stopped
       (``running`` low) and ``read_pending``, ``end_pending`` and
       ``compare_valid`` are 0 in every cycle with a start, and the six
       outputs of both copies are equal in every cycle after the first reset
       edge. The mutant shifts ``read_expect`` at a start, where the
       original holds it, but that value is never compared. Without the last
       assumption the pipeline property fails at solver step 17 (1 s), and
       with that property left out ``mbist_fail`` of the two copies differs
       at step 541 (25 s).
   * - Bit 6 of the stored half's fourth entry stuck at 1 in the best-four
       select of ``pce_result_merge``, on the OR that forms the third
       output entry
     - The OR's result is used only when that entry's rank is 2. Its rank is
       3 plus the number of entries of the other half that come before it,
       so it is never below 3 and the change can't be seen. The ``directed``
       run's one-half cases put the entry at rank 3 with bit 6 clear. The
       same stuck bit on the OR of the fourth output entry, added by hand to
       the mutated design, fails 8 of their 16 queries, one at each sector
       edge.
     - Proved equivalent to the original ``pce_result_merge``, register for
       register, with no assumption on its inputs (12 s). The rank is the
       entry's position plus four one-bit terms, at most 7, so the three-bit
       sum never wraps, and the result format needs no assumption. The
       synthesized mutant is also proved equivalent to the merge's RTL by
       the equivalence checker after an 8-cycle reset (7 s). With the stuck
       bit on the OR of the fourth entry, bit 6 of that entry is left
       unproven, and the checker finds the synthesized copy different.

Review findings DR-1, DR-8 and DR-14 are covered by timing and by the scan
shift simulation, and DR-9 and DR-10 by the layout, power and IR checks, not by
this testbench.

7. Release 1.1 counters
=======================

The counter checks came in release 1.1 as a patch of the testbench. The
testbench of release 1.2 holds them, so they run in every function check
of the top.

The testbench counts the four port events itself in every clk cycle
and keeps a model of each counter: the last written or reset value and the
events counted since. Every run ends with a read of the four counters against
that model, and the workload run also checks QUERY_COUNT and RESULT_COUNT
against the scoreboard's totals (19,010 each way at seed 1, with 991 query
stalls). The ``apb`` run, after its own checks and a new power-on reset, runs
the counter test, which is listed below.

* INFO and IDCODE read the release 1.3 values (0x00030804, 0x30CE8001).
* ``res_ready`` is held low for 20 to 59 cycles while one result waits, and
  ``qry_valid`` is held against a full input. The stall counters must match
  the bench's counts exactly.
* Each counter is written and then counts on from the written value.
* A write meets an event at its edge, with stall events in every cycle and
  with queries streaming at full rate, and the following read must show
  exactly one lost event. Every counter has at least one such write.
* Writes of 0xFFFFFFFE are followed by single events (0xFFFFFFFF, 0, 1), and
  a carry enters each of nibbles 1 to 7.
* ``rst_n`` alone in mid-count: a read pending through the reset with
  ``qry_valid`` held returns QUERY_STALL from 1 to 3 and 0 in the other
  counters, and reads in the first pclk cycle after the reset return 0 with
  results waiting.
* ``presetn``, a load and a commit leave the counters alone.

The testbench cannot see from the ports at which clk edge the register file
performs an access. It finds that edge once with a read of a counter whose
event occurs in every cycle, and starts later accesses at the same clk phase,
so the two-edge lag of section 5.4 of the interface is checked only against
writes, under that assumption. After a reset the bench allows four edges of
slack, as for the other reset checks, and checks only the range of 1 to 3.
Hand-made changes of the counters and event flops were run against the
bench of release 1.1 besides the sign-off draw, and three of them are not caught:
the reset of ``query_stall_event`` left out (QUERY_STALL then reads 2
instead of 1, inside the range), and the resets of ``result_stall_event`` and
``result_valid_delay`` left out, which sample a low ``res_valid`` through any
reset of the minimum length and cannot be seen at the ports.
