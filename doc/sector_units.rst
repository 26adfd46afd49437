4. Partition units
==================

The partition ``pce_sector`` takes query, reference write and configuration
packets on its query bus, walks each query's window over its eight banks,
gates ``LANES`` pixels a cycle and returns the four best candidates of each
query on its result bus, in the order in which the queries arrived. Every unit
runs on ``clk``. The RTL is in ``rtl/sector``, one module a unit, listed
below in data-flow order.

=========================  ==================================================
Module                     Unit
=========================  ==================================================
``pce_spine_receive``      spine input register, packet decode, configuration
                           registers, write pointer
``pce_query_queue``        4-entry query queue and ``sq_credit``
``pce_window_walk``        window address generator and the two query slots
``pce_bank_arbiter``       bank access select and macro input registers
``pce_bank``               wrapper of the macro ``fakeram_256x128``
``pce_crossbar``           one-hot selects and the bank-to-lane select
``pce_gating_lane``        one gating lane, instantiated ``LANES`` times
``pce_presort``            sort of the candidates of one cycle
``pce_sorter``             four-best sorter loop
``pce_result_send``        result register, result credits, walk admission
``pce_mbist``              March C- controller
``pce_scan_gate``          scan port gate
=========================  ==================================================

4.1 Pipeline
------------

A query is walked as ceil(24 / ``LANES``) slot groups, one a cycle. A group
holds the next ``LANES`` slots of the window, and every group passes the same
fixed stages without a stall. The stages are given below, with cycle 0 as the
cycle in which the group leaves the window walk. A stage's work ends at the
clock edge at the end of its cycle.

=====  ================  ====================================================
Cycle  Stage             Work
=====  ================  ====================================================
0      walk              slot positions from the walk registers, clipping,
                         bank and word of each slot, bank select
1      address           macro address, enable and write registers drive the
                         banks, one-hot crossbar selects are formed
2      read              macro data through the crossbar into lane stage 0
3      lane stage 0      \|p' - v\| of each axis, octahedral decode
4      lane stage 1      partial squares, normal products, aa
5      lane stage 2      d2, dot and 16 \|a\|
6      lane stage 3      threshold compares, key, candidate
7      candidate         pre-sort of the ``LANES`` candidates
8      pre-sorted        sorter loop
9      sorter            finished result handed to the result register
10     result            ``sr_valid`` and ``sr_data`` at the ports
=====  ================  ====================================================

Cycles 9 and 10 apply to the last group of a query. A query packet seen on
``sq_valid`` in cycle p of an idle partition gives ``sq_credit`` in cycle
p + 3, its first group leaves the walk in cycle p + 3, and its result is on
``sr_valid`` in cycle p + ceil(24 / ``LANES``) + 12 (p + 20 at ``LANES`` = 3)
when a result credit is held. The next query's first group follows the last
group of the one before in the next cycle, so at ``LANES`` = 3 a query is
taken every 8 cycles while queries are queued and the admission rule of
section 4.8 holds.

4.2 Spine receive and configuration
-----------------------------------

The query bus is registered at the ports. The packet type is decoded from
``sq_valid`` and ``sq_type`` ahead of that register, which is reset from the
``rst_n`` pin itself, so a packet sent in the first cycle after ``rst_n``
rises is taken. Type 3 packets are ignored, and the unused bits of every
packet are ignored.

A configuration packet writes both configuration registers, and with bit 49
set it also clears the write pointer. Its fields are used from the cycle
after the packet register, by every group that reaches the threshold compare
later. The normal gate's threshold comes with each query instead (section
2.8). The registers are listed below.

==================  ============  ===========  ===============================
Register            Packet bits   Reset        Use
==================  ============  ===========  ===============================
``dist_threshold``  [31:0]        0x00010000   d2 compare
``gates_open``      [48]          0            force_open of every clock gate
write pointer       [49] clears   0            reference write position
==================  ============  ===========  ===============================

A reference write goes to the macro input registers in the cycle after its
packet register, at the write pointer p: bank {p[7:6], p[0]} and word {p[10:8], p[5:1]}, which is
ring p[10:6] and pair p[5:0] in the bank map of section 5. The pointer then
advances modulo 2,048. One pair is written a cycle, and writes take no credit.
A reference write in the same cycle as a window group holds the walk for that
cycle, so no read is lost, although the top sends writes only to an idle
partition.

4.3 Query queue and query credits
---------------------------------

The queue holds four query packets, in arrival order. An entry is written in
the cycle after the packet register and is freed when the window walk takes
it. ``sq_credit`` is high for one cycle in the cycle after each freed entry.
The queue does not check for overflow, since the top sends a query only
against a credit. Query credits start at 4 at both ends, and no credit is
returned at the end of a reset.

4.4 Window walk
---------------

The walk takes the queue head when it is idle, or in the cycle of the last
group of the query before, if the admission rule of section 4.8 allows. It
copies the ring and first column into its walk registers, and the tag, point
and rotated normal into one of two query slots, used in turn, with the
normal gate's threshold k and all. Each lane takes the point and normal of
its group's slot into its own registers, the threshold reaches the lanes
through one register that they share, and the sorter takes the tag with the
first group of a query. With
``LANES`` at most 4 a walk takes at least 6 cycles, so a slot is only
rewritten after the last use of its query.

Slot k of the window (k = 0 to 23) is ring ring - 1 + k mod 3 and column
first + k / 3, column-major. Lane l of group c takes slot c * ``LANES`` + l,
so every group uses all ``LANES`` lanes. Each lane keeps its ring offset,
ring and column in registers and steps them by ``LANES`` slots a cycle, so
clipping starts from flops. A slot is read only if its ring is 0 to 31 and
its column 0 to 127 (the relative first column is signed, -7 to 127). A
clipped slot leaves its lane idle for that group, and a walk always takes
ceil(24 / ``LANES``) cycles. A walk waits, without losing its place, in every
cycle with a reference write or with ``mbist_en`` high.

4.5 Bank arbiter, banks and read cycle
--------------------------------------

The bank of a slot is {ring[1:0], column[1]} and its word {ring[4:2],
column[6:2]}. The lanes of one group read distinct banks, or the same word
of one bank (``LANES`` = 4, two columns of one pair), so the arbiter ORs the
words of the lanes that hit a bank and issues one read. Accesses are selected
in this order: MBIST (all eight banks), then a reference write, then the
window reads. The selected enable, write, address and write data are
registered, and these registers drive the macro pins directly. The write data
register is shared by the eight banks.

The macro samples its address at the end of cycle 1, and its data is valid
after the clock-to-output time in cycle 2. The crossbar is a flat AND-OR
select of the 16 pixels (8 banks by 2 halves) into each lane's stage 0
register, with one-hot selects registered at the end of cycle 1. A bank that
was not read has undefined data in cycle 2, but contributes nothing because
its select is 0, and an idle lane's selects are all 0.

4.6 Gating lanes
----------------

Each lane computes the gate of section 2.8 on one pixel a cycle, with the
widths below. The results are exact, so every candidate equals that of the
specification.

=======  ================================================================
Stage    Function
=======  ================================================================
0        \|p'[i] - v[i]\| (16 bits) as p'[i] - v[i] or v[i] - p'[i],
         whichever is not negative, so no negate follows a subtract, and
         the normal decode of section 2.2 to three 9-bit components
1        each square as three 8 by 8 products of its halves h and l,
         (256h + l)^2 = 65536 h^2 + 512 hl + l^2, the three products
         m[i] * a[i] (10 by 9 bits) and aa (15 bits)
2        d2 as one sum of the nine partial squares (34 bits, since d2 is
         below 3 * 2^32, so the 35-bit d2 of section 2.8 has a zero top bit),
         dot as the sum of the three products (18 bits), and len(aa) (12
         bits) from the table of section 2.8, with y = aa, or y = aa >> 2
         and the result doubled where aa >= 16,384
3        pass = d2 <= ``dist_thr`` and (all or 256 dot >= k len(aa)), with
         one product of 15 by 12 bits, key = min(d2 >> 4, 65535),
         candidate {key, local index}
=======  ================================================================

The candidate register holds all ones unless its pixel passed, so an idle or
failing lane sorts last. The local index is {ring, column}.

4.7 Four-best sorter
--------------------

Candidates are ordered by the 28-bit value {key, local index}, lower first.
In cycle 7 the ``LANES`` candidates of a group are sorted among themselves by
pairwise compares, with a stable order among equal values, and registered
with their count of passing pixels.

The sorter loop holds four stored entries in order and updates them in one
cycle. Each stored entry is compared with each pre-sorted candidate (4 by
``LANES`` compares of 28 bits). Because both lists are in order, the new place
of a stored entry i is i plus the number of candidates below it, and that of
candidate j is j plus the number of stored entries not above it, and each
place is read off the one change in a row or column of the compare matrix.
Each of the four new entries is then an AND-OR select of its possible
sources. A stored entry goes ahead of an equal candidate. Two passing pixels
never have equal values, since their indices differ, so ties occur only
between all-ones values.

The first group of a query replaces the stored entries by its own candidates,
padded with all ones, and takes the query's tag. The count is the number of
passing pixels of the query, limited to 4. In the cycle after a query's last
group the sorter holds the finished result and hands it to the result
register if that register is free. In the same cycle the first group of the
next query can enter the sorter.

Unused entries are all ones. A passing pixel at ring 31, column 127 with a
saturated key also reads as all ones, so the count, not the value, tells the
used entries.

4.8 Result send and admission
-----------------------------

The result register takes the finished result and drives ``sr_data`` in the
packet format of section 7.1, with the tag in [120:115], the count in
[114:112], entry k as {local index, key} in [28k + 27:28k] and bits [127:121]
at 0. A result is sent when it reaches the register if a result credit is
held, with ``sr_valid`` high in the next cycle. Otherwise it waits in the
register, and ``sr_data`` holds while ``sr_valid`` is high. Result credits
start at 4, and each sent result takes one. ``sr_credit`` is registered at the
port, so a credit seen in cycle c lets a waiting result go with ``sr_valid``
in cycle c + 3.

A finished result can wait in the result register, and one more in the
sorter. The walk therefore starts a query only while every result ahead of it
except the newest is covered by a credit already held:

.. code-block:: text

   start allowed = outstanding <= credits + 1

where outstanding counts the queries that have started their walk and whose
result has not been sent, and credits counts the result credits held. Both
change in the cycle of each send decision. The walk stalls only when two
results are waiting for credits (one in the result register, one held in the
sorter or still in the pipeline), and it resumes when a credit arrives. With
credits returned in time, the rule never stalls a walk.

4.9 MBIST
---------

``mbist_en`` and ``mbist_start`` are registered at the ports. While the
registered ``mbist_en`` is high the walk waits and the banks belong to MBIST.
A start while ``mbist_en`` is high clears ``mbist_done`` and ``mbist_fail``
and runs March C- on the eight banks in parallel, one operation a cycle,
with w0 writing an all-zeros word and w1 an all-ones word. The elements are
listed below.

=======  ============  =========  ==========
Element  Operations    Addresses  Cycles
=======  ============  =========  ==========
1        w0            0 to 255   256
2        r0, w1        0 to 255   512
3        r1, w0        0 to 255   512
4        r0, w1        255 to 0   512
5        r1, w0        255 to 0   512
6        r0            0 to 255   256
=======  ============  =========  ==========

A read is compared in its read cycle, straight from the macro data, against
the expected word in all eight banks, and the mismatch of each bank is
registered and collected into ``mbist_fail`` in the next cycle. A
``mbist_start`` in cycle s clears ``mbist_done`` and ``mbist_fail`` from
cycle s + 2, and ``mbist_done`` rises in cycle s + 2,565, together with the
final ``mbist_fail``. ``mbist_fail`` can rise earlier, from the first
miscompare. Both hold until the next start or reset. A start while ``mbist_en``
is low is ignored, and a start during a run begins a new run. If ``mbist_en``
falls during a run, the run stops, ``mbist_done`` stays low and the banks are
released. After a full run every word of every bank is 0.

4.10 Clock gates
----------------

Every clock gate is a ``pce_clock_gate``, with its test enable on ``scan_en``
and its force open on ``gates_open``. Registers behind a gate that must hold
their value also keep their own load enable, so the logic is unchanged when
the gates are forced open. The gates are listed below.

=========================  ======  ==========================================
Register group             Gates   Enable
=========================  ======  ==========================================
queue entries              4       write of that entry
query slots                2       load of that slot
bank write data            1       reference write or MBIST operation
crossbar address stage     1       group leaving the walk
crossbar selects           1       a lane valid in the address stage
lane stages 0 to 3         4 each  that lane valid in the stage before
pre-sorted register        1       group in the candidate stage
sorter entries             1       group in the pre-sorted stage
result register            1       result handed over
MBIST controller           1       run, start, compare pipeline or reset
=========================  ======  ==========================================

At ``LANES`` = 3 the partition holds 25 clock gates. Control registers, the
walk, the macro input registers, the stage valids and the candidate registers
run on ``clk`` without a gate.

4.11 Reset
----------

``rst_n`` is registered once inside the partition and that copy resets the
control state: the spine decode flags, configuration registers and write
pointer, queue pointers, walk, macro enables, stage valids, sorter and result
state, credit counters and MBIST controller. Data registers (packet data,
queue entries, query slots, macro addresses and write data, lane data,
sorted and stored entries, result register) have no reset. The banks keep
their contents through a reset.

Because of the internal register, the spine packet register, ``sq_credit``,
``sr_valid``, ``mbist_done`` and ``mbist_fail`` are reset from the pin. These
outputs are low from the second cycle in which ``rst_n`` is low. A reset of 8
cycles clears every pipeline stage, and after it the partition holds 4 query
credits and 4 result credits, has an empty queue and sorter, and is ready
for a packet in the first cycle with ``rst_n`` high. ``sr_data`` is not
defined until the first result.

4.12 Scan ports
---------------

Each chain j (0 to 3) has two ``pce_scan_gate`` instances, an AND with
``scan_mode``: ``g_scan[j].u_scan_in_gate`` gives ``scan_in_gated[j]``, and
``g_scan[j].u_scan_out_gate`` drives ``scan_out[j]``. In the RTL the output
gate takes ``scan_in_gated[j]``, so ``scan_out[j]`` is ``scan_in[j]`` while
``scan_mode`` is high and 0 otherwise. The chain is stitched between the two
gates after placement, and both gates must be kept through synthesis.

4.13 Points beyond the packet rules
-----------------------------------

The following behaviour is fixed by the RTL where the packet rules leave it
open. The top never sends such traffic, so a testbench of the top does not see
it.

==========================================  =================================
Case                                        Behaviour
==========================================  =================================
query packet without a query credit         overwrites a queue entry, the
                                            queue is then corrupt
reference write while queries are walked    the walk waits for the write
                                            cycle, reads of that query are
                                            not affected
configuration packet while queries are      thresholds change for every
walked                                      group not yet past the compare
``mbist_en`` high while queries are walked  the walk waits, and groups
                                            already issued finish on the data
                                            read before the first MBIST
                                            operation
``sr_credit`` beyond 7 credits held         the 3-bit credit counter wraps
==========================================  =================================
