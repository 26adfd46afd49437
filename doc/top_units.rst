3. Top-level units
==================

The top level ``pce_top`` transforms and projects each query, dispatches it to
one or two partitions over the spine, merges the halves of straddling queries
and returns the results. It also holds the register file, the drain control,
the reference load, the MBIST control and the TAP. Every unit runs on ``clk``
except the APB bridge, which runs on ``pclk``, and the TAP, which runs on
``tck``. The RTL is in ``rtl/top``, one module a unit, listed below in
data-flow order.

=========================  ==================================================
Module                     Unit
=========================  ==================================================
``pce_query_input``        ``qry_*`` port register and skid buffer
``pce_transform``          normal decode and pose transform
``pce_projection``         azimuth and elevation CORDICs, ring and range test
``pce_prefix_adder``       parallel-prefix adder of the CORDIC iterations
``pce_dispatch``           dispatch window, query credits, empty results
``pce_id_table``           tag and merge slot allocation, ID table
``pce_spine``              registered buses of one partition, eight instances
``pce_landing_buffer``     4-entry result buffer of one partition
``pce_result_merge``       arbiter, global indices, k-best merge
``pce_output_fifo``        ``res_*`` output FIFO
``pce_ref_load``           ``ref_*`` port register and transfer counter
``pce_op_control``         drain accounting and operation sequencing
``pce_mbist_control``      partition MBIST sequencing and status
``pce_regfile``            registers and the clk side of the APB crossing
``pce_apb_bridge``         APB slave and the pclk side of the crossing
``pce_tap``                IEEE 1149.1 controller and data registers
``pce_top``                partitions, spine depths, scan ports, resets
=========================  ==================================================

3.1 Query pipeline
------------------

The query input, the transform and the projection form one pipeline of 33
stages, one query a stage, that advances as a whole. A query transferred on
``qry_*`` at clock edge 0 is written into the skid buffer at that edge and
passes the stages below, one an edge, when nothing stalls.

=====  =================  ====================================================
Edge   Stage              Work
=====  =================  ====================================================
0      query input        port transfer into the port register
1      transform 0        octahedral decode of the normal
2      transform 1        16 x 4 partial products of the 9 point and 9 normal
                          products
3      transform 2        9 point products and 9 normal products
4      transform 3        row sums with the translation
5      transform 4        shift by 14, saturation: p' and m
6      projection 0       half-plane fold, z prescale, origin test
7-18   projection 1-12    azimuth iterations 0 to 11, one a stage
19-30  projection 13-24   elevation iterations 0 to 11, one a stage, and in
                          the last m[i]^2 of the normal gate
31     projection 25      e = E - elev_base, mm brought to 4,096 to 16,383
32     projection 26      e * elev_scale as two 8 x 16 products, first
                          column, len(mm)
33     projection 27      ring q, range test, k = (c * len(mm)) >>> 14
34     dispatch           entry written into the dispatch window
=====  =================  ====================================================

A point product r * p is formed as the sum of r times each 4-bit digit of p,
the top digit signed, and a normal product r * n as (r * n[8:4]) * 16 +
r * n[3:0], so that no stage holds more than a 16 x 5 multiply. Transform
stage 1 reads a copy of the rotation that is registered one cycle after the
active set. A commit is performed only while the engine is drained, and a
query reaches stage 1 at least two cycles after its transfer, so every query
sees the copy of the pose in force. The translation is added at bit 14
before the arithmetic shift, which gives exactly the result of adding it after
the shift.

The azimuth and elevation iterations run on 20-bit values with the 16-bit
angle A modulo 2^16 and a 16-bit signed E, which cannot overflow since the sum
of the angle table is 18,177. Each iteration adds X and Y in a parallel-prefix
adder and turns by the sign of Y, which is also registered as three separate
copies to keep its fan-out off the adders. ``elev_base`` is taken as signed and
``elev_scale`` as unsigned, both 16 bits wide. The prescaled z is formed in
projection stage 0 and carried with the azimuth iterations.

The unit ``pce_angle_scale`` computes the normal gate's threshold k and all
of section 2.8 from m and the active NORM_THR in the projection's last four
stages, on their clocks and enables, so k reaches the dispatch with the
query. Its length table is the package function ``root_mantissa``, which
the partitions' lanes share.

Every stage has a valid flag on ``clk`` and a data register on a gated clock
that is enabled when the stage loads a query. The pipeline advances unless the
registered stall from dispatch is high. That stall is set at the edge at which
the dispatch window becomes full, so no combinational path runs from the
dispatch decision into the pipeline.

The port register takes ``qry_data`` in every cycle and a valid flag for each
transfer, so no port input fans out into the buffer. While the 2-entry skid
buffer is empty, transform stage 0 takes the query from the port register
directly. Otherwise the query waits in the buffer. ``qry_ready`` is a register
and assumes a transfer in every cycle in which it is high: it is set only if
the buffer count after the edge plus the current ``qry_ready`` is below 2, and
only while the drain control allows queries (section 3.6). A stalled pipeline
therefore stops the port after at most two more queries, and a steady stream
passes at one query a cycle.

3.2 Dispatch
------------

The dispatch window holds 4 projected queries, oldest first. At its entry each
query gets its first column f = (column - 4) mod 1024, its sector f[9:7] as a
one-hot vector, and, if f[6:0] >= 121, the straddle flag and the one-hot
neighbor sector (s + 1) mod 8. In each cycle the oldest entry that can go is
sent, so a query that waits for the credit of a busy partition does not hold
back queries for other partitions. Queries therefore reach the partitions in
any order, which the specification allows since result order is free.

An entry can go under the following conditions.

====================  =======================================================
Entry                 Condition
====================  =======================================================
in range              a tag is free, the sector has a query credit, and for a
                      straddling query the neighbor has a query credit and a
                      merge slot is free
origin or outside     the empty result FIFO (2 entries) has room
====================  =======================================================

One entry leaves a cycle. A query in range is sent as a query packet on its
sector's bus and, if it straddles, on the neighbor's bus in the same cycle.
The packets differ only in the relative first column, f[6:0] in the sector and
f[6:0] - 128 (bit 7 set) in the neighbor. The query's ID, straddle flag and
merge slot are written into the ID table entry of its tag. An origin or
outside query takes no tag, visits no partition and joins the result
arbitration from the empty result FIFO, so its result may overtake results of
earlier queries.

Each partition has a query credit counter that starts at 4, falls by one for
each query packet and rises by one for each ``sq_credit`` pulse returned
through the spine. Reference write and configuration packets take no credit.

The free tags and free merge slots are bit vectors. The tag offered to
dispatch and a spare tag are held in registers, one-hot, both free. A dispatch
takes the offered tag and promotes the spare, and the spare is refilled with
the lowest free tag other than these two, found from the registers of the
cycle before, so the search never waits for the dispatch decision. A tag that
comes back while none is offered is offered two cycles after its release,
which can delay dispatch only while all 64 tags are in use. The next slot is
picked one cycle ahead, one-hot, as the lowest free slot other than the
current pick. A tag is freed when its result leaves the merge slot stage, a
merge slot when the second half of its query is merged.

The ID table entry of a tag, and the FIFO entry of an origin or outside query,
are written one cycle after the query leaves the window, from registers, so
the dispatch decision drives no table or FIFO entry. The drain counts move a
query from the window to its partitions in the same later cycle.

3.3 Spine
---------

Each partition has its own query and result bus, registered in the top with a
number of stages that grows with the partition's distance from the center
block. The same number of stages carries the partition's reset, its
``sq_credit`` and ``sr_credit``, and its MBIST pins. The depths are listed
below.

=========  ===========  ==================================================
Sector     Stages       Distance of the partition pins from the center
=========  ===========  ==================================================
0, 7       3            about 555 um
1, 6       2            about 415 um
2, 5       1            about 275 um
3, 4       1            about 133 um
=========  ===========  ==================================================

Stage k (k = 0 nearest the center) of a spine is reset by the copy of the
reset that has passed k registers, so each stage's reset travels with it along
the corridor. Only the first outbound stage holds its data, on a gated clock
enabled by a valid packet. The later stages copy it every cycle, so the bus
data changes only with a new packet. While CTRL bit 0 forces the gates open,
the first stage loads in every cycle, which changes ``sq_data`` only in cycles
with ``sq_valid`` low.

With d the spine depth of a partition, the following latencies hold. Each is
counted from the clock edge that registers the event to the edge that
registers it at the end of the path.

=================================================  ==========================
Path                                               Edges
=================================================  ==========================
``qry_*`` transfer to the packet on ``sq_*``       34 + d
reference transfer to the packet on ``sq_*``       d
``sq_credit`` to the top's credit counter          d + 1
landing buffer read to ``sr_credit``               d - 1
``sr_valid`` to the landing buffer                 d + 1
``sr_valid`` to ``res_valid``, no wait             d + 5
=================================================  ==========================

3.4 Result merge and output
---------------------------

Each partition's result bus ends in a landing buffer of 4 entries of 121 bits
(the result packet's tag, count and entries). Every entry read returns one
``sr_credit`` pulse. A round-robin arbiter takes one result a cycle from the
eight landing buffers and the empty result FIFO. It grants only while the
output FIFO has room for every result already in the merge stages, that is
while the FIFO count plus the valid merge stages is below 5, so the merge
stages never stall.

The merge stages are listed below, numbered from the edge at which the grant
reads the landing buffer.

=====  ==================  ==================================================
Edge   Stage               Work
=====  ==================  ==================================================
0      granted packet      packet, sector and empty flag registered
1      ID lookup           ID, straddle flag and merge slot from the ID table
                           by a one-hot tag decoded in stage 0,
                           local index {ring, column} to global index
                           {0, ring, sector, column}, entries beyond the count
                           set to all ones, merge slot read
2      merge slot          first half of a straddling query stored in its
                           slot, or the stored half taken, 16 comparisons on
                           {key, global index}
3      select              rank of every entry, best four into the output
                           FIFO
=====  ==================  ==================================================

A result that does not straddle is merged against an all-ones list, so every
result takes the same stages. The rank of each entry of one list is its
position plus the number of entries of the other list that come before it, and
ties, which occur only between unused entries, go to the stored half. The slot
read in stage 1 forwards a first half that stage 2 stores in the same cycle,
so a second half one cycle behind its first half sees it.

The output FIFO holds 5 results, the oldest in the output register that drives
``res_valid`` and ``res_data`` and the others in a 4-entry store. The output
register is loaded from the store, or directly from the select stage while the
store is empty. Its data select is taken from registers, so ``res_ready``
enters only the load enable, the valid flag and the FIFO pointers. An occupancy counter
of the merge stages and the FIFO, raised by each grant and lowered by each
result taken at ``res_*`` and by each stored first half, gives the grant
limit from a register. At one result a cycle with ``res_ready`` high, the FIFO
holds one result and the merge stages three, so the limit of 5 never holds
back a grant.

3.5 Reference load
------------------

``ref_ready`` is a register, set by the start of a load (section 3.6) and
cleared at the edge of the 16,384th transfer. Each transfer is registered with
its sector, n[13:11] of a 14-bit transfer counter, and in the next cycle it is
sent as a reference write packet on that sector's query bus. A pair therefore
reaches its partition's pins d edges after its transfer, one pair a cycle at
full rate.

3.6 Drain control and operation order
-------------------------------------

The drain control counts the queries in flight in two places: a 6-bit count of
queries accepted at ``qry_*`` and not yet sent from the dispatch window, and a
5-bit count per partition of query packets sent and not yet answered by a
result packet arriving at the landing buffer. A query is counted from the port
register, one cycle after its transfer. The engine is drained when all counts
are zero in a cycle in which ``qry_ready`` is low, so a query accepted in the
cycle in which a request is seen is counted before the flag is used.

Requests are held in three flags. A commit request is set by a CMD write of
bit 0, an MBIST request by a CMD write of bit 1 or by the TAP, and a load
request by ``ref_valid`` high while no load is starting or running. The
operations run one at a time, in the following states.

================  ===========================================================
State             Action
================  ===========================================================
idle              when drained, start the first waiting request in the
                  order commit, MBIST, load
commit            active set copied from the shadows at the edge that enters
                  this state, configuration packet to every partition, commit
                  request cleared
load start        configuration packet with load start to every partition,
                  ``ref_ready`` set
load              transfers until the 16,384th, then loaded
MBIST             MBIST control runs (section 3.10), loaded cleared at entry
================  ===========================================================

Requests made while an operation runs wait for it, and a load, once started,
runs to its last transfer. An MBIST request made while one is pending joins
it. One made during a run sets the request again, so a new run follows.

``qry_ready`` is registered from the next values of the loaded flag, the
state and the request flags, and is high only while the engine is loaded, the
state is idle and no request is waiting. It is therefore low in the cycle after
the first cycle with ``ref_valid`` high, and in the cycle after the edge at
which a CMD write is performed. A query transferred in that first cycle is
accepted before the operation and answered under the old image, pose and
thresholds.

When the engine is already drained, an operation starts one edge after its
request is registered. ``ref_ready`` is then set at the second edge after the
first edge that sees ``ref_valid`` high, and a commit copies the active set one
edge after the CMD write is performed and registers its configuration packets
into the spine one edge later. ``qry_ready`` is set again at the edge of the
last reference transfer, or at the edge that leaves the commit state, if no
other request waits.

The STATUS bits are driven as follows: loaded from the loaded flag, load busy
while the load request is set or a load is starting or running, commit
pending from the commit request flag, and MBIST busy while the MBIST request
is set or a run is in progress. MBIST done, fail and the per-partition fail
bits come from the MBIST control.

3.7 APB bridge and crossing
---------------------------

The APB bridge runs on ``pclk``, or on ``clk`` through the scan clock mux while
``scan_mode`` is high, with the synchronous reset ``presetn``. It crosses to
the register file with a four-phase request and acknowledge handshake. Each
direction is one control bit through a ``pce_sync`` two-stage synchronizer,
and the data is held on the sending side.

An access proceeds as follows.

1. When ``psel`` is high and the bridge is idle with the synchronized
   acknowledge low, the bridge registers ``paddr``, ``pwrite`` and
   ``pwdata`` into its held registers and raises the request at the same edge.
2. The register file sees the synchronized request, performs the access,
   registers the read data and error flag into its held registers and raises
   the acknowledge at the same edge.
3. The bridge sees the synchronized acknowledge, registers ``prdata`` and
   ``pslverr`` from the held registers, raises ``pready`` for one cycle and
   drops the request.
4. The register file sees the request low and drops the acknowledge. The
   bridge takes no new access until it sees the acknowledge low.

The access is taken from ``psel`` in its setup phase, and ``pready`` is high
only in an access phase, since the crossing takes longer than one pclk cycle.
A read with no wait completes 5 pclk cycles after its setup phase in
simulation, within the 8 cycles that the interface allows. ``pslverr`` is high
only in the cycle with ``pready``.

The handshake tolerates a reset of either side alone. The held address, data
and read data have no reset, so a reset never changes them while the other
side may sample them.

* ``presetn`` alone drops the request. The register file either has performed
  the access and then closes its side, or never performs it. Because
  ``presetn`` lasts at least 4 pclk cycles, about 27 clk cycles, the
  acknowledge has fallen before the bridge leaves reset, and the next access
  starts normally.
* ``rst_n`` alone clears the acknowledge and the request synchronizer. A
  request still high after the reset is then performed on the reset register
  values, so an access waiting during the reset completes after it. An access
  that was performed just before the reset, but whose acknowledge the bridge
  had not yet seen, is performed again after the reset. The bridge samples the
  held read data at most one pclk period after the acknowledge falls, and the
  register file writes it again no earlier than the 8-cycle reset and the
  synchronizer later, about 3 ns after that.

3.8 Register file
-----------------

The register file holds CTRL, the shadow set and the active set in ``clk``
registers with synchronous reset, at the addresses and reset values of the
interface document, section 5. The sixteen words from 0x010 to 0x04C are one
shadow block and the words from 0x110 to 0x14C its active copy. Every word is
16 bits wide except DIST_THR. A commit copies the whole block at the edge that
enters the commit state.

The decode of the held address is registered in every cycle. The held address
is stable for at least one clk edge before the synchronized request rises, so
the registered decode is settled when the access is performed, and it costs
no extra cycle. An address outside INFO, CTRL, CMD,
STATUS and the two blocks, an address with bits 1:0 not zero, a write to INFO,
STATUS or the active block, and a CMD write with both bits set give
``pslverr`` and change nothing. A write to the shadow block or to CMD is not
performed, and so not acknowledged, while the commit request is set. A CMD
write gives a one-cycle commit or MBIST request at the edge at which it is
performed. Reads of CMD, and the read data of every write and every error,
return 0. CTRL bit 0 drives the force-open input of every clock gate of the
top directly, and the partitions receive it with the next configuration
packet.

3.9 TAP
-------

The TAP runs on ``tck`` with the asynchronous reset ``trst_n``, which puts the
controller in Test-Logic-Reset and selects IDCODE. Its registers are off the
scan chains. The 16-state controller, the 4-bit instruction register and the
data registers follow IEEE 1149.1. The instruction shift register captures
0101, and the instruction is updated on the falling edge of ``tck`` in
Update-IR, or set to IDCODE in Test-Logic-Reset. One 32-bit shift register
serves every data register, with its length taken from the instruction. It
captures 0x30CE8001 for IDCODE, the synchronized MBIST status for
MBIST_STATUS, and 0 otherwise. ``tdo`` is a register on the falling edge of
``tck``: the shift register's bit 0 in Shift-IR and Shift-DR, and 0 in every
other state.

An Update-DR of MBIST_CTRL with bit 0 set raises the MBIST request on the
falling edge of ``tck`` in Update-DR, where the standard updates a data
register. The request falls when its synchronized
acknowledge is seen. An update while the request is still unacknowledged joins
it. An update after the acknowledge, while the handshake closes, is kept and
raised once the acknowledge has fallen, so it requests a new run.

The synchronizers on ``tck`` have the synchronous reset of ``pce_sync``, so
they are reset by a copy of ``trst_n`` that is asserted at once and released
after two ``tck`` edges.

3.10 MBIST control
------------------

An MBIST run raises ``mbist_en`` of every partition, raises ``mbist_start``
for one cycle four cycles later, and then waits for the ``mbist_done`` of all
eight partitions. Both pins pass the spine stages, so the partition sees the
same spacing. The done bits are ignored for the first 16 cycles after the
start, by which time every partition's done from an earlier run has fallen and
come back through its spine. When all eight are high the control registers
the eight fail bits, sets done and clears ``mbist_en``. Done and fail hold
until the next run starts.

A TAP request crosses from ``tck`` through a ``pce_sync``, and the
acknowledge is the synchronized request registered once. A rising request is
taken as one MBIST request. The synchronizer resets to 1, and after a reset of
the clk domain a request must be seen low through it before one is taken, so a
request that was high through the reset is acknowledged but not performed.

The MBIST status crosses to ``tck`` as an 11-bit held word, {fail of each
partition, fail, done, busy}, offered with its own four-phase handshake. The
word is copied into the held register whenever the handshake is idle, so the
TAP's copy is refreshed about every 6 ``tck`` cycles and lags the clk domain
by at most one such round. After a reset of the clk domain the first copy
waits 64 clk cycles, longer than ``tck`` needs to finish with a word offered
before the reset.

3.11 Clocks, resets and test
----------------------------

``rst_n`` is synchronized by ``u_reset_sync``, a ``pce_sync`` whose data input
is ``rst_n``, and its output resets the top's clk registers synchronously. Each
partition's ``rst_n`` pin is that output delayed by the partition's spine
depth. A query packet sent in the first cycle after the top leaves reset
therefore reaches its partition in the cycle in which the partition leaves
reset. Because of the synchronizer the clk domain enters and leaves reset two
or three edges after ``rst_n`` changes, and until then the ports keep their
state. The effect of each reset alone is given below.

=========  ==================================================================
Reset      Effect alone
=========  ==================================================================
rst_n      every clk control register: queries in flight, dispatch, tags,
           merge slots, landing buffers, output FIFO, spine valids and
           credits, drain control and operation requests, loaded flag, the
           register file with its shadow and active sets, MBIST control,
           and the clk side of both crossings. Data registers keep their
           contents but are never used without a valid.
presetn    the APB bridge: idle, request, ``pready``, ``pslverr`` and
           ``prdata`` cleared
trst_n     the TAP controller, instruction, data shift register, ``tdo``,
           MBIST request and the TAP's copy of the MBIST status
=========  ==================================================================

The minimum length of ``rst_n``, 8 cycles, also covers the partitions, since
a partition enters reset at most 3 edges after the top, and any result or
credit that it sends before then has returned through its spine before the
top leaves reset.

The pclk registers are clocked from ``clk`` while ``scan_mode`` is high, through
``u_apb_clock_mux`` (``pce_clock_mux``). The clock gates are ``pce_clock_gate``
instances with their test enable on ``scan_en`` and their force-open input on
CTRL bit 0. Every register behind a gate also loads only on the gate's
enable, so forcing the gates open changes no state, only the clock activity.
The one exception is the first outbound spine stage (section 3.3). The groups
are listed below.

===========================  ======  =========================================
Register group               Gates   Enable
===========================  ======  =========================================
transform stages             4       stage loads a query
projection stages            28      stage loads a query
ID table entries             64      tag allocated at dispatch
merge slots                  8       first half stored
landing buffer entries       32      entry written
output FIFO store entries    4       entry written
output register              1       result loaded
first outbound spine stage   8       packet sent
===========================  ======  =========================================

Every ``scan_in`` and ``scan_out`` bit passes a ``pce_scan_gate`` at the top's
ports (``g_scan[k].u_scan_in_gate`` and ``g_scan[k].u_scan_out_gate``). Top
chain 4s + j feeds ``u_sector<s>`` ``scan_in[j]`` from its gated input and
takes its output from that partition's ``scan_out[j]``. Chains 32 to 47 connect
the gated input to the output gate directly. They are stitched through the
top's own registers between the two gates after placement, and both gates must
be kept through synthesis. While ``scan_mode`` is low every ``scan_out`` is 0.

3.12 Points fixed by the implementation
---------------------------------------

The following behaviour is fixed by the RTL where the specification and the
interface document leave it open.

============================================  ===============================
Case                                          Behaviour
============================================  ===============================
ports in the first cycles of ``rst_n``        unchanged until the
                                              synchronizer has passed the
                                              reset, two or three edges
queries for different partitions              sent oldest-ready first, so a
                                              partition may receive its
                                              queries in another order than
                                              they were accepted
APB ``penable``                               not used, the access starts on
                                              ``psel``
APB access performed just before ``rst_n``    performed again after the reset
MBIST done from the partitions                ignored for 16 cycles after the
                                              start, so a partition must drop
                                              its old done within 10 cycles of
                                              ``mbist_start`` at its pin
MBIST_CTRL update                             request raised on the falling
                                              edge in Update-DR
MBIST_STATUS as read through the TAP          up to one refresh round (about
                                              6 ``tck`` cycles) behind STATUS
============================================  ===============================
