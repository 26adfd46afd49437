===================
Ormer-PCE interface
===================

``pce_top`` is the block that the SoC instantiates. Its ports are three streams
on clk, an APB slave on pclk, a TAP on tck, and the scan ports. ``pce_sector``
is the partition, instantiated eight times inside ``pce_top``, and its ports
are seen only by the top. The arithmetic behind every result, the packet
formats and the reset lengths are given in the specification. This document
gives what is seen at the ports and registers of both levels, and the outcome
wherever two requests can meet.

1. Ports of pce_top
===================

The ports of the top level are listed below. Every input and output of a
stream is sampled or driven on the rising edge of its clock.

==============  ====  =====  ======  ===========================================
Port            Dir   Width  Clock   Description
==============  ====  =====  ======  ===========================================
``clk``         in    1              1.35 GHz functional and MBIST clock,
                                     100 MHz scan shift clock
``rst_n``       in    1      clk     clk domain reset, active low, synchronized
                                     inside the block
``pclk``        in    1              APB clock, 200 MHz
``presetn``     in    1      pclk    APB bridge reset, active low
``tck``         in    1              TAP clock, 50 MHz
``trst_n``      in    1      tck     TAP reset, active low
``qry_valid``   in    1      clk     query valid
``qry_ready``   out   1      clk     query ready
``qry_data``    in    96     clk     query ID, point and normal
``res_valid``   out   1      clk     result valid
``res_ready``   in    1      clk     result ready
``res_data``    out   160    clk     query ID and four entries
``ref_valid``   in    1      clk     reference pixel pair valid
``ref_ready``   out   1      clk     reference pixel pair ready
``ref_data``    in    128    clk     reference pixel pair
``paddr``       in    12     pclk    byte address
``psel``        in    1      pclk    select
``penable``     in    1      pclk    access phase
``pwrite``      in    1      pclk    write
``pwdata``      in    32     pclk    write data
``prdata``      out   32     pclk    read data
``pready``      out   1      pclk    access complete
``pslverr``     out   1      pclk    access error
``tms``         in    1      tck     test mode select
``tdi``         in    1      tck     test data in
``tdo``         out   1      tck     test data out, changes on the falling edge
``scan_mode``   in    1      static  scan mode, 1 in test only
``scan_en``     in    1      clk     scan shift enable
``scan_in``     in    48     clk     chain inputs, chain k on bit k
``scan_out``    out   48     clk     chain outputs, chain k on bit k
==============  ====  =====  ======  ===========================================

The field layouts of ``qry_data``, ``res_data`` and ``ref_data`` are given in
the specification, section 6 (Streams). The port budgets are 333 ps input and
output delay for the streams, 2.5 ns for APB, and 40% of the clock period for
the TAP and scan ports.

2. Ports of pce_sector
======================

The ports of the partition are listed below. All of them are on clk.

===============  ====  =====  ================================================
Port             Dir   Width  Description
===============  ====  =====  ================================================
``clk``          in    1      clock
``rst_n``        in    1      synchronous reset, active low, from the top's
                              spine stage
``sq_valid``     in    1      query bus packet valid
``sq_type``      in    2      packet type
``sq_data``      in    128    packet
``sq_credit``    out   1      query credit, one cycle per freed queue entry
``sr_valid``     out   1      result packet valid
``sr_data``      out   128    result packet
``sr_credit``    in    1      result credit, one cycle per freed landing
                              buffer entry
``mbist_en``     in    1      gives MBIST the banks
``mbist_start``  in    1      one-cycle MBIST start
``mbist_done``   out   1      MBIST run ended
``mbist_fail``   out   1      MBIST miscompare seen
``scan_mode``    in    1      scan mode (static)
``scan_en``      in    1      scan shift enable
``scan_in``      in    4      chain inputs
``scan_out``     out   4      chain outputs
===============  ====  =====  ================================================

3. Streams
==========

3.1 Handshake
-------------

A stream transfer takes place on a rising clk edge at which valid and ready are
both high. Once the source raises valid it must hold valid and data unchanged
until the transfer. The block follows this rule on ``res_*``, and the user must
follow it on ``qry_*`` and ``ref_*``. Valid must not wait for ready. The block's
ready outputs may rise and fall while valid is low. The block drives
``qry_ready``, ``ref_ready`` and ``res_valid`` from registers, and ``res_data``
from its output buffer.

3.2 Query input
---------------

``qry_ready`` is high only while the engine is loaded and no operation is
requested or running (specification, section 9). It also falls while the
transform and dispatch stages are full, which happens when the partitions that
the waiting queries need have no query credit, or when all 64 tags or all 8
merge slots are in use. Every accepted query gets
exactly one result. The query ID is returned unchanged and is not interpreted,
so IDs need not be unique, although results with the same ID cannot be told
apart.

3.3 Result output
-----------------

``res_valid`` stays high with ``res_data`` unchanged until ``res_ready`` takes
the result. Results leave in any order. ``res_ready`` may be low for any length
of time, during which the engine backs up and ``qry_ready`` falls. It must not
wait for a load, a commit or an MBIST run to begin or end, because these wait
for every accepted query's result to leave the partitions (specification,
section 9.6).

3.4 Reference load
------------------

A load is requested by raising ``ref_valid``. ``ref_ready`` rises once the
engine has drained and every operation requested ahead of the load has ended,
and it then stays high until the load's 16,384th transfer, after which it
falls. ``ref_valid`` may be low in some cycles of the load, which only makes
the load longer. The user must supply exactly 16,384 pixel pairs in the order
that the specification, section 6.3, gives. A ``ref_valid`` after the last
transfer requests a new load.

4. APB
======

4.1 Protocol
------------

The slave follows the AMBA APB protocol with ``pready`` and ``pslverr``. An
access has a setup phase (``psel`` high, ``penable`` low) and an access phase
(``penable`` high) that lasts until ``pready`` is high. ``prdata`` and
``pslverr`` are valid in the cycle in which ``pready`` is high, and
``pslverr`` is low at any other time. Addresses are byte addresses, and
every register lies at a word-aligned address.

4.2 Wait states
---------------

The registers are held in the clk domain, so every access waits with
``pready`` low while the request crosses to clk and the answer crosses back.
The number of wait states depends on the phase of the two clocks, and the
master must accept any number. An access that waits for neither a reset nor a
commit completes within 8 pclk cycles, the setup phase's cycle counted as the
first. An access also waits in two cases.

* While clk is in reset, an access waits until the clk domain is out of reset,
  then completes on the reset register values. A write then takes effect on
  top of them. ``pready`` stays low from the moment ``rst_n`` falls until two
  pclk edges after it rises.
* While a commit is pending, a write to a shadow register or to CMD waits
  until the commit has ended.

The second wait lasts as long as the drain and the commit, and longer still if
the commit itself waits for a load (up to about 16,400 clk cycles, or 12 us).

4.3 Errors
----------

An access to an address not listed or not word-aligned, a write to a
read-only register, or a CMD write with both bits set completes with
``pslverr`` high and changes nothing.
Reads of CMD return 0. A CMD write with neither bit set completes normally and
changes nothing. Unused register bits read as 0 and ignore writes.

5. Register map
===============

5.1 Registers
-------------

The register file is reached over APB (32-bit data, ``paddr[11:0]``, byte
addresses, word aligned) and held in the clk domain. The registers are listed
below. The pose and threshold registers are shadows, copied to the active set by
a commit. The active set is readable at the shadow address plus 0x100.
ELEV_BASE and ELEV_SCALE are shadowed in the same way.

=======  ============  ====  ============  ====================================
Address  Name          Type  Reset         Bits
=======  ============  ====  ============  ====================================
0x000    INFO          RO    see bits      [7:0] LANES, [15:8] 8, [31:16] 2
0x004    CTRL          RW    0             [0] clock gates forced open
0x008    CMD           WO    0             [0] commit, [1] MBIST start
0x00C    STATUS        RO    0             [0] loaded, [1] load busy, [2]
                                           commit pending, [3] MBIST busy,
                                           [4] MBIST done, [5] MBIST fail,
                                           [15:8] fail of each partition
0x010    R00 to R22    RW    identity      [15:0] r[i][j] at 0x010 + 4(3i+j),
                                           0x4000 on the diagonal
0x034    TX, TY, TZ    RW    0             [15:0] t[0] to t[2]
0x040    DIST_THR      RW    0x00010000    [31:0]
0x044    NORM_THR      RW    0x8000        [15:0], signed, cosine of the widest
                                           angle passed, LSB 2^-14
0x048    ELEV_BASE     RW    0xEE39        [15:0], signed (-4551, that is
                                           -25 degrees)
0x04C    ELEV_SCALE    RW    288           [15:0], unsigned (32 rings over
                                           40 degrees)
0x050    QUERY_COUNT   RW    0             [31:0] event counter, section 5.4
0x054    RESULT_COUNT  RW    0             [31:0] event counter, section 5.4
0x058    QUERY_STALL   RW    0             [31:0] event counter, section 5.4
0x05C    RESULT_STALL  RW    0             [31:0] event counter, section 5.4
=======  ============  ====  ============  ====================================

With ``LANES`` = 4, INFO reads 0x00030804. Bits [31:16] of INFO give the
block's revision, which is 3 from release 1.3 on, where NORM_THR holds a
cosine. Releases 1.1 and 1.2 read 2 and compare NORM_THR with the raw dot
product, and release 1.0 reads 1 and has no counters, so 0x050 to 0x05C are
errors there. TX, TY and TZ lie at 0x034, 0x038
and 0x03C. STATUS bit 8 + s is the MBIST fail bit of ``u_sector<s>``.

5.2 Active set
--------------

The active registers are read-only and have the reset values of their shadows.
Their addresses are listed below.

=============  ==========================  ====================================
Address        Active copy of              Note
=============  ==========================  ====================================
0x110-0x130    R00 to R22                  r[i][j] at 0x110 + 4(3i+j)
0x134-0x13C    TX, TY, TZ
0x140          DIST_THR
0x144          NORM_THR
0x148          ELEV_BASE
0x14C          ELEV_SCALE
=============  ==========================  ====================================

CTRL is not shadowed. Its bit 0 acts on the top's own clock gates at once and
reaches the partitions with the next configuration packet, that is with the
next commit or load.

5.3 Commands and status
-----------------------

A CMD write of bit 0 requests a commit, and a write of bit 1 requests an MBIST
run. STATUS bit 2 is high from the commit request until the active set has
been copied and the configuration packets sent. STATUS bit 1 is high from the
load request until the last pair is written. STATUS bit 0 is high from the end
of a load until the next load begins, a reset or an MBIST run. STATUS bits 3 to
5 and 8 to 15 follow the MBIST control, with done and fail held until the next
run starts.

5.4 Event counters
------------------

The four counters measure the load on the streams and their stalls. Each one
is 32 bits wide, counts one in each clk cycle in which its event occurs, and
wraps from 0xFFFFFFFF to 0. The events are listed below.

=======  ============  ====================================================
Address  Counter       Event in a clk cycle
=======  ============  ====================================================
0x050    QUERY_COUNT   ``qry_valid`` and ``qry_ready`` high (a query
                       transfer)
0x054    RESULT_COUNT  ``res_valid`` and ``res_ready`` high (a result
                       transfer)
0x058    QUERY_STALL   ``qry_valid`` high and ``qry_ready`` low
0x05C    RESULT_STALL  ``res_valid`` high and ``res_ready`` low
=======  ============  ====================================================

An event is sampled at the rising clk edge that ends its cycle and is counted
at the next edge, so a counter lags its ports by two edges. The register file
performs an APB access at one clk edge (the edge that raises its acknowledge
to the APB side). A read returns the value that the counter holds just before
that edge, which counts every event sampled up to two edges earlier. A write
loads the written value at that edge. An event that would have been counted
at the same edge is lost, and events sampled at that edge and later count on
from the written value.

``rst_n`` clears the counters and their event flops. The first event counted
after a reset is the one sampled at the first clk edge at which the clk
domain is out of reset. An access that was pending while the clk domain was
in reset is performed after it and returns the events counted since the
reset ended, not 0. With ``qry_valid`` held high across the reset,
``qry_ready`` stays low after it, so QUERY_STALL then reads from 1 to 3. An
access that starts after the reset has ended counts on from there like any
other read. The counters are cleared by nothing else, and ``presetn`` leaves
them alone.

6. TAP
======

6.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0101. The instructions are listed below. Every other code selects BYPASS.

=======  ============  =====================================================
Code     Instruction   Data register
=======  ============  =====================================================
0001     IDCODE        32 bits, 0x30CE8001 (version 3, part 0x0CE8); the
                       reset instruction
1000     MBIST_CTRL    1 bit; Update-DR with 1 requests an MBIST run, as the
                       CMD bit does
1001     MBIST_STATUS  11 bits, captured: [0] busy, [1] done, [2] fail,
                       [10:3] fail of each partition
1111     BYPASS        1 bit, captures 0
=======  ============  =====================================================

6.2 Behaviour
-------------

Data is shifted in at ``tdi`` and out at ``tdo`` with bit 0 first. ``tdi`` and
``tms`` are sampled on the rising edge of ``tck``, and ``tdo`` changes on the
falling edge. ``tdo`` is low outside the Shift-IR and Shift-DR states, since
the block has no pads and the SoC drives its own test data out. MBIST_CTRL
captures 0. An Update-DR of MBIST_STATUS changes nothing. MBIST_STATUS is a
snapshot of synchronized copies of the clk domain's bits, so it can lag the
clk domain by a few cycles of each clock.

7. Spine buses
==============

The top drives one query bus into each partition and receives one result bus
from it. The packet formats and the credit rules are given in the
specification, section 7 (Spine protocol). The following rules hold at the
ports of ``pce_sector``.

* A packet is present in every cycle with ``sq_valid`` high, of the type on
  ``sq_type``. The top sends a query packet only while it holds a query credit,
  and reference write and configuration packets only while the partition is
  idle, that is when every query it was sent has been answered.
* ``sq_credit`` is high for one cycle for each freed queue entry.
* A result packet is present in every cycle with ``sr_valid`` high. The
  partition sends one only while it holds a result credit.
* ``sr_credit`` is high for one cycle for each freed landing buffer entry.
* A configuration packet with load start clears the write pointer. Reference
  writes then fill pairs 0 to 2,047 of the sector in the order of the
  specification, section 6.3, and the pointer wraps modulo 2,048.
* Packets of type 3 are ignored.
* The count of a result packet marks its used entries. A used entry can read
  all ones (ring 31, column 127 with a saturated key).

8. MBIST and scan pins
======================

The top raises a partition's ``mbist_en`` before its one-cycle ``mbist_start``
and holds it until ``mbist_done`` is high, and it sends no spine packet while
``mbist_en`` is high. It raises ``mbist_en`` only once every query that it has
sent to the partitions has returned its result, so a partition never sees
``mbist_en`` rise during a walk. ``mbist_done`` rises at the end of the run and stays high
until the next start. ``mbist_fail`` is high from the first miscompare to the
next start.

Every ``scan_in`` and ``scan_out`` is gated with ``scan_mode`` at the ports of
each level, so while ``scan_mode`` is low every ``scan_out`` is 0 and the
chains see 0 at their inputs. While ``scan_mode`` is high, ``scan_en`` high
shifts the chains by one bit on every clk edge. Top chain 4s + j runs through
``u_sector<s>`` chain j, and chains 32 to 47 hold the top's own registers.

9. Reset
========

The reset lengths and the effect of each reset alone are given in the
specification, section 10.3 (Resets). The top's clk logic sees ``rst_n``
through two synchronizer stages, and each partition sees it later again,
through the spine stages. The state of the ports during and after each reset is
given in the following table. A port not listed keeps its behaviour through a
reset of another domain.

================================  ===================  ==========================================
Port                              During the reset     After the reset
================================  ===================  ==========================================
``qry_ready`` (rst_n)             low                  low until a load has ended
``ref_ready`` (rst_n)             low                  low until a load request has been seen and
                                                       the engine has drained
``res_valid`` (rst_n)             low                  low until the first result
``pready`` (rst_n)                low while an access  the waiting access completes on the reset
                                  waits                register values
``pready``, ``pslverr``           low                  idle, ready for a new access
(presetn)
``tdo`` (trst_n)                  low                  low outside Shift-IR and Shift-DR,
                                                       IDCODE selected
``sq_valid``, ``sr_credit``       low                  no packet or credit until the top sends one
(top side, rst_n)
``sq_credit``, ``sr_valid``       low                  no credit is returned at the end of the
(partition, rst_n)                                     reset, since both counters start full
``mbist_done``, ``mbist_fail``    low                  low until a run ends or fails
(partition, rst_n)
``scan_out``                      not affected         0 while ``scan_mode`` is low
================================  ===================  ==========================================

``res_data``, ``prdata`` and ``sr_data`` are not defined while their valid or
``pready`` is low.

10. Requests that meet
======================

The outcome of every case in which two requests can meet on one address or
resource is given in the following table. Where the order is free, the table
says so, and the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB access while clk is in reset
     - The access waits with ``pready`` low until the clk domain is out of
       reset, then completes on the reset register values. A write takes
       effect after the reset.
   * - APB access performed by the clk domain before ``rst_n`` falls, whose
       ``pready`` has not risen when it falls
     - The access is performed again after the reset, on the reset register
       values, and completes on that repeat. A read returns the reset value,
       and a CMD write requests its operation again.
   * - ``rst_n`` falling at the pclk edge at which ``pready`` would rise
     - Either outcome: ``pready`` rises and the access took effect before the
       reset, or ``pready`` stays low and the access is performed again after
       it. The bridge's request, state and read data follow ``pready``, so
       they agree on which.
   * - ``rst_n`` while an APB write waits for a commit
     - The commit is cleared with the rest of the clk domain. The write
       completes after the reset, on the reset register values.
   * - APB access cut short by ``presetn``
     - It may or may not have taken effect in the clk registers.
   * - Stream transfer while ``rst_n`` is low but before the clk domain has
       entered reset
     - The transfer may be accepted. It is then lost with the reset, and no
       result is returned for such a query.
   * - Access in the first cycle after a reset ends
     - After ``rst_n``: a query is not accepted (not loaded), a reference
       pair is not accepted until the load begins, and an APB access
       completes on the reset values. After ``presetn``: the APB access starts
       normally. After ``trst_n``: the TAP is in Test-Logic-Reset with IDCODE
       selected.
   * - APB read of an event counter pending while the clk domain is in reset
     - The read returns the events counted since the clk domain left reset.
       With ``qry_valid`` held high across the reset, QUERY_STALL reads 1 to
       3.
   * - APB write to an event counter in a cycle with its event
     - The counter holds the written value after the access, and the event
       counted at the write's edge is lost.
   * - ``ref_valid`` and ``qry_valid`` together
     - A query transferred in the first cycle in which ``ref_valid`` is high
       is served on the old image. From the next cycle ``qry_ready`` is low,
       and it rises again only when the load has ended. Every query accepted
       before the load is answered on the old image, every later one on the
       new image.
   * - Commit while queries wait
     - Queries already accepted are answered with the old pose and thresholds.
       ``qry_ready`` is low from the cycle after the clk domain takes the
       commit until the commit ends, and queries accepted after that use the
       new set. The boundary lies between the start of the CMD write and its
       completion. No query sees a mix.
   * - MBIST while queries are queued
     - The queued queries are answered on the old image before the run
       begins. After the run the engine is not loaded, and ``qry_ready`` stays
       low until a new load has ended. Queries waiting at the port keep
       waiting.
   * - Commit or MBIST requested during a load
     - The request waits until the load's last write. ``ref_ready`` stays high
       for the load's remaining transfers. A commit then runs on the new
       image. An MBIST run then clears the loaded state.
   * - Load requested while a commit or MBIST run is pending or running
     - ``ref_ready`` stays low until that operation has ended.
   * - Several operations waiting together
     - They start in the order commit, MBIST, load.
   * - Shadow or CMD write while a commit is pending
     - The write waits with ``pready`` low until the commit has ended, and
       then belongs to the next commit. Reads of every register, and writes to
       CTRL, are not held.
   * - Second commit requested while one is pending
     - The CMD write waits, as above, and then requests a new commit.
   * - MBIST requested while an MBIST run is pending, or from the TAP and APB
       together
     - The requests join one run if the clk domain takes both before the run
       begins (specification, section 9.1).
   * - MBIST requested while a run is in progress
     - A new run follows the current one. A TAP update made before the
       previous TAP request has been acknowledged (the TAP sees the
       acknowledge two tck cycles after its Update-DR) is covered by that
       request's run.
   * - MBIST_CTRL update while clk is in reset
     - The request is acknowledged after the reset but not performed, since
       it may have been performed before the reset.
   * - CMD write with both bits set
     - ``pslverr`` high, nothing changes.
   * - ``res_ready`` low while an operation waits
     - The operation waits until the partitions have sent their last results,
       which needs ``res_ready`` high. ``res_ready`` must not wait for the
       operation (section 3.3).
   * - Result order
     - Free. Each accepted query gets exactly one result with its ID.
   * - Empty result (point at the origin, outside the rings, or no pixel
       passing)
     - All four entries are all ones. A point at the origin or outside the
       rings visits no partition, and its result may overtake earlier ones.
   * - Short result
     - Entries 0 to n - 1 hold the n candidates, best first. The remaining
       entries are all ones.
   * - Point at the origin
     - x' = 0 and y' = 0 after the transform, whatever z' is. Empty result.
   * - Point outside the rings
     - e < 0 or q > 31 (specification, section 2.6). Empty result.
   * - Window at ring 0 or 31
     - Rings outside 0 to 31 are clipped. The walk takes the same number of
       cycles.
   * - Equal keys
     - The entry with the lower global pixel index comes first. A candidate
       beyond the fourth is dropped.
   * - Straddle across the 1023-to-0 wrap
     - A query projected to column 1021 to 1023 or 0 to 3 has its window in
       sectors 7 and 0. For column 1, sector 7 visits columns 1021 to 1023
       and sector 0 visits columns 0 to 4. On equal keys the sector 0 pixel
       comes first, since its global index is lower.
   * - Saturated keys
     - A key of 65535 equals every other saturated key, and the order falls to
       the pixel index.
   * - Reference write reaching pair 2,048 of a sector
     - The write pointer wraps to 0. This is seen at the partition only,
       since the top sends exactly 2,048 pairs to each sector.
