==========================================
Ormer-PCE projective correspondence engine
==========================================

1. Design
=========

1.1 Function
------------

Ormer-PCE finds, for each lidar point, the four nearest pixels of a keyframe's
reference range image that pass a distance gate and a normal-angle gate. The
engine is time-shared by the vehicle's lidars. The reference image has 32 rings
and 1,024 columns of 64-bit pixels. It is split by azimuth into eight sectors of
128 columns, and each sector is held by one hardened partition,
``pce_sector``, instantiated eight times (``u_sector0`` to ``u_sector7``) in the
top level, ``pce_top``. The two levels are the only hardened levels.

A query enters at the top, is transformed into the keyframe frame, projected to
a ring and a column, and dispatched to the partition that owns the column. A
query whose 3-ring by 8-column window crosses a sector edge is sent to both
partitions, including the wrap between sector 7 and sector 0. Each partition
walks its part of the window, gates every pixel and keeps the four best. The top
merges the two halves of a straddling query and returns the result with the
query's ID. Result order is free.

Three operations change what queries see: a reference load, an MBIST run and a
commit of the pose and gate thresholds. Each one drains the engine before it
begins (section 9), so that a query always sees the image, pose and thresholds
that were in force when it was accepted. The ports of both levels are listed in
the interface document, sections 1 and 2.

1.2 Sizing and throughput
-------------------------

The number of gating lanes in each partition is the package constant
``LANES`` (planned 3, accepted range 1 to 4). A partition takes a new query
every ceil(24 / ``LANES``) cycles, which is 8 cycles at ``LANES`` = 3 and 6 at
``LANES`` = 4. With azimuths evenly spread over the eight sectors the engine
then sustains nearly one query a cycle. The throughput goal is 900 queries per
1,000 cycles, measured by the workload of section 15.

The estimates are about 36,000 cells for a partition and about 30,000 for the
top's own logic, about 320,000 cells and 64 SRAM macros in all. The first
synthesis gave 17,440 cells for a partition at ``LANES`` = 3 and 21,700 at
``LANES`` = 4, so ``LANES`` is set to 4, which comes nearest the estimate. The
top's own logic gave 56,459 cells. The figures are in the run record "First
synthesis of both levels". At RTL freeze the partition has 21,700 cells and the
top's own logic 85,301, mostly registers of the transform, projection, spine
and landing buffers. These are the corrected planned sizes, about 259,000
cells in all with the eight partitions.

1.3 Targets
-----------

The targets below are the specification's limits. They are held in the sign-off
limits of each level and are never relaxed.

==============================  ==============================================
Item                            Target
==============================  ==============================================
clk                             1.35 GHz at SS, 0.63 V, 100 C, 5% OCV
Setup and hold                  setup at SS, hold at SS and FF, every mode
Clock uncertainty               setup 22 ps, hold 8 ps
SLVT cells                      at most 32% of cells (LVT unrestricted)
Clock skew                      60 ps in a partition, 120 ps across levels
Static IR drop                  3% per rail at 1.25 times power-virus power
Partition utilization           62%
Channels between partitions     at most 10 um
Stream port budget              333 ps input and output delay
APB port budget                 2.5 ns input and output delay
TAP and scan port budget        40% of the port's clock period
Throughput                      at least 900 queries per 1,000 cycles
==============================  ==============================================

2. Function
===========

2.1 Number formats
------------------

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic
shift right, which rounds towards minus infinity. ``sat(N, x)`` clamps x to the
signed N-bit range.

2.2 Coordinates and normals
---------------------------

A coordinate is a signed 16-bit number with an LSB of 1/256 m (range about
plus or minus 128 m). A normal is stored in octahedral form as 16 bits, ``u`` in
bits 15 to 8 and ``v`` in bits 7 to 0, both signed 8-bit. It is decoded to a
vector of three signed 9-bit components as follows.

.. code-block:: text

   a = |u|, b = |v|, w = 127 - a - b
   if w >= 0:  n = (u, v, w)
   else:       n = (sgn(u) * (127 - b), sgn(v) * (127 - a), w)
   sgn(0) = +1

Every decoded vector has an L1 norm of about 127, but its length runs from
73.3 (code 0x2A2A, (42, 42, 43)) to 127 (code 0x7F00, (127, 0, 0)), and the
rotated query normal of section 2.5 keeps neither. The normal gate of
section 2.8 therefore compares the cosine of the angle, with both lengths
taken into the threshold. aa = \|a\|^2 lies between 5,377 and 16,643 for every
code.

2.3 Pixels and pixel pairs
--------------------------

A pixel is 64 bits. A memory word holds a pixel pair, the even column in bits
63 to 0 and the odd column in bits 127 to 64. The pixel fields are given in the
following table.

========  ============================
Bits      Field
========  ============================
63:48     vertex x
47:32     vertex y
31:16     vertex z
15:0      normal (octahedral)
========  ============================

2.4 Pixel index
---------------

The global index of pixel (ring, column) is ring * 1024 + column, a 15-bit
number. Inside a partition the local index is {ring[4:0], local column[6:0]}, a
12-bit number. The global index of a local one from sector s is
ring * 1024 + s * 128 + local column, so both orders agree inside a sector.

2.5 Pose transform
------------------

The pose is a rotation r (nine signed 16-bit entries, LSB 2^-14) and a
translation t (three coordinates). A query point p and its decoded normal n
are transformed as follows.

.. code-block:: text

   p'[i] = sat(16, ((r[i][0]*p[0] + r[i][1]*p[1] + r[i][2]*p[2]) >>> 14) + t[i])
   m[i]  = sat(10,  (r[i][0]*n[0] + r[i][1]*n[1] + r[i][2]*n[2]) >>> 14)

Index 0 is x, 1 is y and 2 is z. The sums are exact before the shift.

2.6 Projection
--------------

A transformed point with x' = 0 and y' = 0 is at the origin and gets an empty
result. Otherwise the azimuth and the elevation are found by two vectoring
CORDICs of 12 iterations each, on 20-bit signed values, with angles in units of
2^-16 of a turn.

The angle table T[i] for i = 0 to 11 is 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5 (atan(2^-i) in 2^-16 turn, rounded).

.. code-block:: text

   azimuth:   X = x', Y = y', A = 0                  (A is unsigned 16-bit, modulo 2^16)
              if X < 0: X = -X, Y = -Y, A = 32768
              for i in 0..11:
                if Y >= 0: X, Y, A = X + (Y >>> i), Y - (X >>> i), A + T[i]
                else:      X, Y, A = X - (Y >>> i), Y + (X >>> i), A - T[i]
              column = A[15:6],  R = X

   elevation: Z = z + (z >>> 1) + (z >>> 3) + (z >>> 6) + (z >>> 8) + (z >>> 9)
              X = R, Y = Z, E = 0                    (E is signed)
              for i in 0..11: the same step, with E in place of A

   ring:      e = E - elev_base
              outside if e < 0
              q = (e * elev_scale) >> 16
              outside if q > 31, else ring = q

The scaling of z matches the gain of the first CORDIC (about 1.6468), so
that the elevation is taken against the true horizontal range. A point outside
the ring range gets an empty result and visits no partition. ``elev_base`` and
``elev_scale`` are the active copies of the registers ELEV_BASE and
ELEV_SCALE.

2.7 Window and dispatch
-----------------------

The window is rings ring - 1 to ring + 1 and columns f to f + 7, where
f = (column - 4) mod 1024 is the first column. Rings below 0 or above 31 are
clipped. The first column's sector is s = f[9:7] and its offset o = f[6:0].

* The query goes to sector s with a relative first column o (0 to 127).
* If o >= 121 the window crosses into sector (s + 1) mod 8, and the query also
  goes there with a relative first column o - 128 (-7 to -1). This is a
  straddling query.

Each partition visits the columns of its own sector only, so a relative column
outside 0 to 127 is clipped. For example, a query projected to column 1 has
f = 1021, so sector 7 visits columns 1021 to 1023 and sector 0 visits columns
0 to 4.

2.8 Gating and the distance key
-------------------------------

For each pixel of the window with vertex v and decoded normal a, a lane
computes the following.

.. code-block:: text

   d[i]  = p'[i] - v[i]                         (17-bit signed)
   d2    = d[0]^2 + d[1]^2 + d[2]^2              (35-bit unsigned)
   dot   = m[0]*a[0] + m[1]*a[1] + m[2]*a[2]     (18-bit signed)
   aa    = a[0]^2 + a[1]^2 + a[2]^2              (15-bit unsigned)
   angle = all or (256 * dot >= k * len(aa))
   pass  = (d2 <= dist_thr) and angle
   key   = min(d2 >> 4, 65535)

``dist_thr`` is unsigned 32-bit. Only passing pixels are candidates. The
16-bit key is the only distance that the sorter, the result packet and the
merge use.

k and all are the normal gate's threshold of the query, computed once at the
top from m and ``norm_thr`` (signed 16-bit) and sent with the query:

.. code-block:: text

   c     = min(max(norm_thr, -16384), 16384)    (cosine, LSB 2^-14)
   mm    = m[0]^2 + m[1]^2 + m[2]^2              (20-bit unsigned)
   k     = (c * len(mm)) >>> 14                 (15-bit signed, 16 c |m|)
   all   = (c = -16384)

len(x) is 16 sqrt(x) from a table. For x = 0 it is 0. Otherwise y = x * 4^s
is taken for the one integer s that gives 4,096 <= y < 16,384 (a right shift
by -2s where s < 0), and

.. code-block:: text

   T[j]   = floor(sqrt(65536 * j))               (j = 16 to 64)
   L(y)   = T[y >> 8] + (((T[(y >> 8) + 1] - T[y >> 8]) * (y & 255)) >> 8)
   len(x) = L(y) >> s  if s >= 0,  L(y) << -s  if s < 0

The normal gate passes a pixel where the cosine of the angle between m and
a, dot / (\|m\| \|a\|), is at least c / 16,384. ``norm_thr`` is therefore a
cosine with an LSB of 2^-14 (0x4000 is 1.0, 0x2D41 is cos 45 degrees), and
values outside -1.0 to 1.0 act as the nearer end. At -1.0 the gate passes
every normal, so the reset value, 0x8000, passes every normal. len(x) lies
less than 1.83 x 10^-3 of itself below 16 sqrt(x) (2.1 LSBs where x is
below 16,384), and k is a floor, so the test is exact but for three
floors. With m of unit scale (\|m\| of 73 to 131, as for every
rotation), they move the threshold's cosine by at most 3.7 x 10^-3 of itself
plus 1 / (16 \|m\|). Where c is positive the move is down, so the gate rejects
no normal inside the threshold and may pass one up to about 0.3 degrees
beyond a threshold of 45 degrees, or 1.5 degrees beyond one of 10 degrees.
Where c is negative the bound is the same in either direction. That is of
the order of the resolution of the 8-bit octahedral code and of m's integer
components. A parallel normal passes at every c, and a query normal rotated
to zero (mm = 0) gives k = 0, so the gate then passes where dot >= 0.

The LSB of d2 is 1/65,536 m\ :sup:`2`, so the key has an LSB of 1/4,096
m\ :sup:`2` and saturates at 16 m\ :sup:`2` (a distance of 4 m). The reset
value of ``dist_thr``, 0x00010000, passes pixels within 1 m. No passing pixel
saturates its key while ``dist_thr`` is at most 0x000FFFFF. Above that,
saturated keys are equal and are ordered by index alone.

2.9 Four best and merge
-----------------------

Candidates are ordered by key and then by pixel index, lower first. A partition
keeps the first four of its part of the window by key and local index. The top
merges the two halves of a straddling query by key and global index and keeps
the first four. A result holds between zero and four entries.

Because the local index is {ring, column}, a partition orders equal keys exactly
as the top does. Across the wrap, the pixels of sector 0 have the lower global
index, so they come first on equal keys even though they lie to the right of the
window's first column.

.. include:: top_units.rst

.. include:: sector_units.rst

5. Bank map
===========

Pixel (ring, column) of a sector, with pair = column / 2, lies in bank
{ring[1:0], pair[0]} at word {ring[4:2], pair[5:1]}. Three consecutive rings
fall in three different banks. A column-major walk of the window, ``LANES``
slots a cycle, therefore reads each bank at most once a cycle, or reads the
same word twice (``LANES`` = 4), which is merged into one read.

The window's 24 slots are walked in column-major order: slot k is column
first + k / 3 and ring ring - 1 + k mod 3. A walk always takes
ceil(24 / ``LANES``) cycles, whatever is clipped.

Each bank is one 256-word by 128-bit macro, ``fakeram_256x128``, behind the
wrapper ``pce_bank``. A sector holds 2,048 pixel pairs in its eight banks.

6. Streams
==========

The three streams use valid and ready handshakes on clk. Their timing rules
are given in the interface document, section 3 (Streams).

6.1 Query input
---------------

``qry_data`` holds the query ID in bits 95 to 64, the point x, y and z in bits
63 to 48, 47 to 32 and 31 to 16, and the octahedral normal in bits 15 to 0.
A transfer takes place in a cycle where ``qry_valid`` and ``qry_ready`` are both
high.

6.2 Result output
-----------------

``res_data`` holds the query ID in bits 159 to 128 and four entries, best first.
Entry k lies in bits 32k + 31 to 32k, with the global pixel index in the upper
16 bits and the key in the lower 16. An unused entry is all ones (index 0xFFFF
marks it, since a valid index is below 32768). Every accepted query gets exactly
one result, in any order.

6.3 Reference load
------------------

A load is exactly 16,384 transfers of one pixel pair each, in sector order.
Transfer number n (0 to 16,383) goes to sector n[13:11], and within the sector
pair number p = n[10:0] holds ring p / 64 and pair p mod 64.

7. Spine protocol
=================

7.1 Packets
-----------

Each partition has a query bus (``sq_valid``, ``sq_type``, ``sq_data``, and
``sq_credit`` back) and a result bus (``sr_valid``, ``sr_data``, and
``sr_credit`` back). Each bus carries one 128-bit packet a cycle, and no ready
signal crosses the spine. The query bus packet types are listed below.

=========  ================  =================================================
sq_type    Packet            Contents of sq_data
=========  ================  =================================================
0          query             [112] all, [111:97] k (signed), [96:91] tag,
                             [90:86] ring, [85:78] relative first column
                             (signed), [77:62] x', [61:46] y', [45:30] z',
                             [29:20] m[0], [19:10] m[1], [9:0] m[2]
1          reference write   pixel pair, written at the partition's write
                             pointer, which then advances (modulo 2,048)
2          configuration     [31:0] dist_thr, [48] clock gates forced open,
                             [49] load start (clears the write pointer)
3          reserved          ignored
=========  ================  =================================================

Unused bits are zero. The result packet holds the tag in bits 120 to 115, the
count (0 to 4) in bits 114 to 112, and entry k (best first) in bits 28k + 27 to
28k, with the local index in the upper 12 bits and the key in the lower 16.
Unused entries are all ones. The entries below the count are the used ones. A
used entry can also read all ones (ring 31, column 127 with a saturated key),
so the top takes the count, not the value, to tell them apart. The top turns a
local index into the global one as section 2.4 states.

7.2 Credits
-----------

A query packet takes a query credit. Reference writes and configuration packets
take none, because they are only sent while the partition is idle, and the
partition writes one pixel pair a cycle. ``sq_credit`` is high for one cycle for
each freed queue entry. Query credits start at 4, the queue depth.

The partition sends a result only while it holds a result credit.
``sr_credit`` is high for one cycle for each freed landing buffer entry.
Result credits start at 4, the landing buffer depth. Neither side returns
credits at the end of a reset, since both counters start full.

7.3 Latency
-----------

The spine is registered in the top and takes at most 3 cycles each way. A
credit loop across the farthest partition takes about 9 cycles (3 spine stages
each way, the write, the grant and the credit register). At ``LANES`` = 3 a
partition sends one result every 8 cycles, so four credits on each bus keep
each partition at its full rate for ``LANES`` 1 to 4.

8. Registers
============

The register file is reached over APB (32-bit data, ``paddr[11:0]``, byte
addresses, word aligned) and held in the clk domain. The pose and threshold
registers are shadows, copied to the active set by a commit, and the active set
is readable at the shadow address plus 0x100. ELEV_BASE and ELEV_SCALE are
shadowed in the same way, so the registers from 0x010 to 0x04C take effect
only with a commit. The register map, with addresses, reset values and
fields, is given in the interface document, section 5 (Register map). The APB
protocol and its wait states are given in section 4 of that document.

Release 1.1 adds four 32-bit event counters at 0x050 to 0x05C (QUERY_COUNT,
RESULT_COUNT, QUERY_STALL and RESULT_STALL), so that the SoC's driver can
measure the engine's load and its stalls. Each counts one in each clk cycle in
which its transfer or stall is seen at the stream ports, and the revision in
INFO bits [31:16] and in the IDCODE version field becomes 2. The outcome of a
write and an event at one edge, the edge that a read samples and the value
read after a reset are given in the interface document, section 5.4 (Event
counters). The stall events are registered in one flop beside ``qry_valid``
and one beside ``res_ready``, and a result transfer is taken from a delayed
``res_valid`` and that stall flop, so each of the two port nets gains one
load next to its pin. A query transfer is the port register's existing valid
flag. Release 1.1 made the change as an ECO on the routed 1.0 top
(section 16), and release 1.2 has the counters in the top's RTL and lays
both levels out again (section 17).

9. Operations that drain the engine
===================================

9.1 Drain
---------

A reference load, an MBIST run and a commit change what queries see. Each one
first drains the engine: ``qry_ready`` falls in the first cycle in which the
request is seen, and the operation begins once every accepted query has left
the transform pipeline, the spine and the partitions, that is once each
partition has sent the result of its last query. With nothing to drain, an
operation begins at the second clk edge after the one that takes its request,
so requests taken at that edge or the next wait together (section 9.5). An
engine that is not loaded has ``qry_ready`` low already, and it begins the
operation at the first edge after, so that only requests taken at the same
edge wait together. ``qry_ready`` rises again when the operation ends, if the
engine is then loaded. A query therefore sees the image, pose and thresholds
in force when it was accepted, and never a mix.

``qry_ready`` is high only while the engine is loaded and no operation is
requested or running.

9.2 Commit
----------

A commit is requested by a write of CMD bit 0. Once the engine has drained, the
shadow pose, thresholds and elevation registers are copied to the active set,
and a configuration packet is sent to each partition. The commit is pending
from the write until the configuration packets have been sent.

While a commit is pending, APB writes to the shadow registers and to CMD wait
with ``pready`` low. A pose written after the commit write therefore never
mixes into the one being committed. It completes once the commit has ended,
and it belongs to the next commit. Reads and writes to other registers are
not held.

A configuration packet carries the active thresholds and CTRL bit 0. It is sent
on each commit and at the start of each load, so a change of CTRL bit 0
reaches the partitions with the next commit or load. The top's own clock gates
follow CTRL bit 0 directly.

9.3 Reference load
------------------

A load is requested by ``ref_valid`` going high. Once the engine has drained, a
configuration packet with load start is sent to each partition, then
``ref_ready`` rises for the 16,384 transfers. The pixel pairs reach the
partitions as reference write packets on the query buses, at one pair a cycle,
so a full load takes 16,384 cycles plus the spine latency. The engine is loaded
when the last pair is written.

``ref_ready`` is high only during a load's own transfers. It is low at any
other time, and in particular while a commit or an MBIST run that was requested
ahead of the load is pending or running.

9.4 MBIST
---------

An MBIST run is requested by a write of CMD bit 1 or through the TAP's
MBIST_CTRL register. Once the engine has drained, the MBIST control starts the
March C- test of all eight partitions and waits for them. The banks are
overwritten, so the engine is no longer loaded, and ``qry_ready`` stays low
after the run, as after reset, until a new load has ended.

9.5 One operation at a time
---------------------------

Only one operation runs at a time. A load runs to its last write once it has
begun, so an MBIST start or a commit written during a load waits for the load's
last write. Requests that wait together start in the order commit, MBIST, load.
An MBIST request made while an MBIST run is pending joins that run. One made
while a run is in progress requests a new run after it.

9.6 Results during an operation
-------------------------------

A partition that holds a finished result without a result credit cannot drain,
so an operation can begin only once the results ahead of it can move on, and
that needs results to be taken at ``res_*``. The user must keep accepting
results, and ``res_ready`` must not wait for a load, a
commit or an MBIST run to begin or to end. Otherwise the engine deadlocks.
``res_ready`` may still be low for any length of time, which delays the
operation by as much.

10. Clocks, modes and resets
============================

10.1 Clocks
-----------

The clocks are listed below. The three are asynchronous to each other.

=======  ==========================  =========  ==================================
Clock    Frequency                   Period     Domain
=======  ==========================  =========  ==================================
clk      1.35 GHz (func, mbist)      740.7 ps   datapath, register storage,
         100 MHz (shift)             10 ns      MBIST, spine
pclk     200 MHz                     5 ns       APB bridge only
tck      50 MHz                      20 ns      TAP controller and its data
                                                registers
=======  ==========================  =========  ==================================

Setup uncertainty is 22 ps and hold uncertainty 8 ps on every clock. OCV is 5%
early and late. The register file crosses from pclk to clk with a request and
acknowledge handshake whose data is held until it is acknowledged. The TAP's
MBIST request and status cross between tck and clk through synchronizers.
The crossings need clk faster than half the pclk frequency, and tck faster
than 1/36 of the clk frequency (37.5 MHz at 1.35 GHz).

10.2 Modes
----------

The modes are given in the following table.

=======  ======================================  ================================
Mode     Fixed by case analysis                  clk
=======  ======================================  ================================
func     ``scan_mode`` = 0, ``scan_en`` = 0      1.35 GHz
mbist    ``scan_mode`` = 0, ``scan_en`` = 0,     1.35 GHz
         every partition's ``mbist_en`` = 1
shift    ``scan_mode`` = 1                       100 MHz
=======  ======================================  ================================

In ``shift`` only ``scan_mode`` is fixed. ``scan_en`` is left free, so the
mode times both the shift paths and the capture paths at 10 ns, including the
capture paths between the pclk registers and the clk registers. While
``scan_mode`` is high the pclk registers are clocked from clk through the scan
clock mux (``pce_clock_mux``). Every tck register stays on tck in every mode.

10.3 Resets
-----------

Each clock has its own active-low reset: ``rst_n`` for clk, ``presetn`` for
pclk and ``trst_n`` for tck. The clk domain uses synchronous resets, because
the kit's scan flops have no asynchronous reset. ``rst_n`` is synchronized at
the top by two stages and sent to each partition's ``rst_n`` pin through the
same spine stages as its query bus, so a packet sent in the first cycle after
the top leaves reset reaches a partition that has left reset too.

The minimum length of each reset, which clears every pipeline and handshake
behind it, is given below. Each reset must be held for its minimum length with
its clock running. ``trst_n`` acts without ``tck``, as IEEE 1149.1 defines it.

=========  ===================  ==============================================
Reset      Minimum length       Effect alone
=========  ===================  ==============================================
rst_n      8 clk cycles         every clk register with a reset, including the
                                register file (shadow and active sets return
                                to their reset values, the engine is not
                                loaded), the spine, the partitions and MBIST
presetn    4 pclk cycles        the APB bridge returns to idle
trst_n     2 tck cycles         the TAP returns to Test-Logic-Reset with
                                IDCODE selected
=========  ===================  ==============================================

No port accepts a transfer while the logic behind it is in reset. While clk is
in reset, ``qry_ready``, ``ref_ready`` and ``res_valid`` are low, and an APB
access waits with ``pready`` low until the clk domain is out of reset and can
answer. The APB bridge holds ``pready`` low from the moment ``rst_n`` falls
until two pclk edges after it rises, through a reset synchronizer that
``rst_n`` clears at once, and completes an access only on an acknowledge
raised after that. An access that has not completed when
``rst_n`` falls is therefore performed again after the reset, on the reset
register values, and completes on that repeat, so a write whose ``pready``
rises has taken effect. An access cut short by ``presetn`` may or may not
have taken effect in the clk registers.
``tdo`` is low outside the Shift-IR and Shift-DR states.

After ``rst_n`` the engine is not loaded, so ``qry_ready`` stays low until a
load has ended, and ``ref_ready`` stays low until a load request has been
seen. A reset of pclk alone or tck alone leaves the clk domain, its queries and
any operation in progress untouched. The state of the ports during and after
each reset is given in the interface document, section 9 (Reset).

11. Clock tree
==============

The top's tree starts at the ``clk`` pin at the middle of the north edge, above
the center block. A balanced trunk runs from there along the corridor to each
partition's ``clk`` pin at the middle of the partition's north edge. With the
outlines of section 12.2, the farthest pin is about 525 um from the root and
the nearest about 130 um. The taps of the nearer partitions are padded
so that the trunk's arrival plus the partition's own insertion delay, as its
timing view gives it, is equal at all eight. The eight partitions share one
layout, so one insertion delay serves all of them. The top's own registers, the
spine stages in the corridor included, are balanced to the partitions'
registers.

The tree builder takes the partitions' insertion delay from their timing
views and is bounded to 40 ps of skew at the top and 50 ps in a partition,
with buffers up to BUFx24, to leave room for routing and the other corners.
The routed top's latency is about 370 to 660 ps at SS.

Skew is at most 60 ps among the registers of one partition and 120 ps among
all registers of both levels. That leaves about 60 ps for the trunk and the
top's registers. The project's own script measures both figures on flat
timing across the hierarchy.

12. Floorplan
=============

12.1 Plan sizes
---------------

The plan's sizes are derived below from the estimates. They are recomputed
from the first synthesized cell area (section 12.2), and the outline is frozen
at RTL freeze.

==========================  =============================================  ==================
Item                        Derivation                                     Value
==========================  =============================================  ==================
macro                       16.72 x 84.0 um                                1,404.5 um2
macros per partition        8 x 1,404.5 um2                                11,236 um2
partition cells             36,000 at about 0.14 um2, plus 16% for scan,   about 5,850 um2
                            tree and repair
partition core              (11,236 + 5,850) / 0.62                        about 27,550 um2
partition outline           2:3                                            about 135 x 203 um
corridor wires at the cut   spine 4 x 262, scan 40, MBIST 16, resets 4,    1,116
beside the center block     TAP 5, scan enables and clock trunk 3
spine corridor              1,116 / 0.6 on M4 and M6 (36.5 tracks a um),   about 55 um high
                            51 um, plus a strap reserve
center block                top logic, with the stream and APB pins        about 120 um wide
                            above it
die width                   8 x 135.5 + 120 + 8 channels of 5 + 2 x 5      about 1,254 um
die height                  203 + 55 + 2 x 5                               about 268 um
die                         1,254 x 268 um                                 0.336 mm2, 4.7:1
==========================  =============================================  ==================

A spine bus pair is 262 wires (132 for the query bus and 130 for the result
bus), and four pairs pass the cut on each side of the center block. The scan
wires at the cut are the four chains of each of the four far partitions and the
top's own four, each in and out. Utilization here is standard cells, taps and
macros over the core, as the sign-off figure counts it. A project script
measures it on the placed partition.

12.2 Frozen outlines
--------------------

The outlines below are derived from the ``LANES`` = 4 netlist of 21,700 cells
and are frozen with the RTL. The partition's derivation, bank placement, pins
and grid are given in the sector partition floorplan document, and the die's
in the top-level floorplan document. The die follows from the partition with
the corridor, center block, channels and margins of section 12.1.

==========================  =============================================  ==================
Item                        Derivation                                     Value
==========================  =============================================  ==================
partition outline           from the synthesized area at 62%, 2:3          126.684 x 190.08 um
partition area              126.684 x 190.08 um                            24,080 um2
die width                   8 x 126.684 + 120 + 8 channels of 5 + 2 x 5    1,183.356 um
die height                  190.08 + 55 + 2 x 5, on the row grid           255.420 um
die                         1,183.356 x 255.420 um                         0.302 mm2, 4.6:1
==========================  =============================================  ==================

12.3 RTL freeze
---------------

The RTL is frozen at the commit that declares it in the README, with the
outlines of section 12.2. Every run of the testbench together covers all
lines and branches of the RTL that an input can reach, with each exclusion
reasoned in the sign-off configuration. A later change to the RTL needs a
reason from a report, a review finding or a failing test, and is recorded
with it in the review table.

12.4 Partition
--------------

Each partition has its eight banks in two blocks against its west and east
edges, each block two macros wide and two high. The macros are mirrored so that
their pins face the partition's center, with a pin channel between a block's
outer and inner column, and so that the read-data pins lie in the middle 80 um
of the height. The crossbar and lanes fill the center column between the
blocks, and the query queue, address generator, sorter and result register sit
under the ports on the north edge. Partition pins are on M5, ``sq_*`` on the
west half of the north edge, ``sr_*`` on the east half and ``clk`` at its
middle. Partitions route on M1 to M6.

12.5 Die
--------

The die has the eight partitions in one row against its south edge, four on
each side of a center block that holds the top's logic. The corridor runs along
the north edge above the partitions and carries the spine on M4 and M6, its
pipeline registers and repeaters, the clock trunk and the reset, scan and MBIST
wiring. Stream and APB pins are on the north edge directly above the center
block, inside the middle third, so that their 471 wires end in the center
block and never run along the corridor. TAP and scan pins are on the west edge.
The channels between partitions are 5 um, against a limit of 10 um. The top
routes to M7, and M8 and M9 carry power only.

13. Power grid and IR drop
==========================

13.1 Budget
-----------

The IR limit is 3% per rail (VDD and VSS) at 1.25 times the power-virus power.
Static drop scales with current, so the drop at the power-virus power itself
must be at most 3% / 1.25 = 2.4%. The drops of the two levels add, so the
budget is shared as follows.

=========================================  ============  ==================
Level                                      Share         At 0.7 V nominal
=========================================  ============  ==================
partition, from its M6 pins to the cells   0.6%          4.2 mV
top, from the bumps to the partition pins  1.8%          12.6 mV
total at power-virus power                 2.4%          16.8 mV
=========================================  ============  ==================

13.2 Power estimate
-------------------

Each SRAM is modeled at 5 mW on top of its Liberty's own clock energy of
2.69 pJ a cycle (3.63 mW at 1.35 GHz with the clock free). This counts every
bank as read every cycle, although the window walk reads it about 3 cycles in
8, and the difference is kept as margin. The top's own logic is taken at
about 1 mW for every 1,000 synthesized cells. The estimate is given below.

========================================  ======================================
Item                                      Value
========================================  ======================================
one macro                                 5 + 3.63 = about 8.6 mW
eight macros                              about 69 mW
partition logic                           about 25 mW
partition                                 about 95 mW, 136 mA a rail at 0.7 V
top logic, spine and clock trunk          85,500 cells at 1 mW per 1,000 cells,
                                          about 85 mW
die                                       8 x 95 + 85 = about 845 mW, 1.21 A a
                                          rail
power density                             about 2.8 W/mm2 (2.5 W/mm2 on the
                                          plan's die)
========================================  ======================================

The first plan took the requirements' estimate of a top of 30,000 cells at
the same rate, 30 mW, and gave the die about 790 mW. The top came out at
about 85,500 synthesized cells (85,527 in release 1.0), and the plan above
is corrected from that size. The requirements' power virus holds every clock
gate open, so clock gating of the registers cannot lower the virus power,
and gating the bank clocks would not count either. The plan is therefore
restated, not recovered by a power saving (review table, rows DR-10 and
DR-41).

The measured virus power of the die is 856.2 mW in release 1.0, 856.8 mW
in release 1.1 and 857.3 mW in release 1.2, 1.3% to 1.5% over the plan,
with 95.78 mW in each partition and 89.9 mW in the top's own logic in
release 1.0, and 95.95 mW and 89.7 mW in release 1.2. Release 1.3's normal
gate raises a partition to 99.79 mW and the top's own logic to 94.5 mW, so
the die draws about 892.8 mW, 5.7% over the plan. All these
figures rest on the typical-only SRAM model and are estimates. The straps of
both levels were sized from the first plan, and sign-off holds both levels
within their shares of section 13.1 at the measured power (integration
notes, section 10.3).

13.3 Grid
---------

Partitions carry their supply pins on M6. The top's grid is M7 straps over the
partitions' M6 pins, with an M8 and M9 mesh fed from bumps at a 50 um pitch
over the whole outline, alternating VDD and VSS. On the die of section 12.2
that gives about 115 bump sites, about 57 a rail, or about 21 mA a bump. Each
bump is given to sign-off as feed points on the M9 straps under its pad,
generated by a script from the outline. The hot spots are over the SRAM blocks,
the center lanes and the clock root. Their straps must leave the spine and
crossbar tracks on M4 to M7 free, and IR fixes must land with no setup or hold
regression.

14. Test
========

14.1 Scan
---------

Full scan uses the kit's SDFH flops, swapped after the floorplan and stitched
by location after global placement. There are 48 chains, four in each
partition and 16 for the top's own registers, and all of them end on
top-level pins on the west edge. Top chain 4s + j (s = 0 to 7, j = 0 to 3) runs
through ``u_sector<s>`` chain j, and chains 32 to 47 hold the top's own clk
registers, among them the pclk registers, which are clocked from clk while
``scan_mode`` is high.

A pattern shifts for as many cycles as the longest chain has flops, so the
chains are kept within 1.5 times their mean length. A partition has 3,879 scan
flops on four chains of 969 or 970. The top's own 21,851 flops on 16 chains
give about 1,366 each, against a mean over all 48 chains of
(32 x 970 + 21,851) / 48 = about 1,100, so the longest chain is about 1.24
times the mean. The earlier four top chains of about 5,460 were 3.7 times
the mean of 1,469 over 36 chains. The package constants
``SECTOR_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS`` hold the counts, and the scan
shift check fails any chain record over the 1.5 bound. From release 1.2 the
flops of the event counters (section 8) are stitched by location with the
top's other registers, and the run record gives the built chain lengths.

Each level gates every ``scan_in`` and ``scan_out`` with ``scan_mode`` at its
ports, so in ``func`` and ``mbist`` these ports are constant and no path runs
through the long chain wires at 1.35 GHz. In ``shift`` they are timed at
10 ns. In the RTL each scan output equals its scan input while ``scan_mode`` is
high, and the chains are stitched between the two gates after placement. The
scan flops shift through their inverting output, so a chain of odd length ends
on an inverter, and every chain passes its input to its output uninverted
after as many clk edges as it has flops.

Every tck register (the TAP controller, its instruction register, BYPASS,
IDCODE and the MBIST data registers) stays off the chains, because the chains
shift on clk and IEEE 1149.1 needs the TAP working in every mode. The spare
flops of section 18 stay off the chains too, since they serve no function
until a later change wires them in. So do the two flops of the APB
bridge's reset synchronizer (section 10.3), which ``rst_n`` clears at once,
since no scan flop of the kit has an asynchronous clear. These tck
registers, the two synchronizer flops and the spare flops are the only
unscanned logic. Clock gates are the kit's ICG behind
the wrapper ``pce_clock_gate``, with the test enable on ``scan_en``, so the
gates are open while the chains shift.

14.2 MBIST
----------

Each partition runs March C- on its eight banks in parallel at clk, with an
all-zeros and an all-ones background:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
``mbist_en`` gives MBIST the banks, ``mbist_start`` (one cycle) starts it,
``mbist_done`` rises at the end and stays high until the next start, and
``mbist_fail`` is high from the first miscompare to the next start.
The top's MBIST control starts all partitions and collects their done and fail
bits, which are readable in STATUS and through the TAP.

14.3 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It holds
IDCODE, BYPASS and the two MBIST data registers. The block has no pads, so its
boundary-scan register belongs to the SoC. The instructions and data registers
are given in the interface document, section 6 (TAP).

15. Workload and power virus
============================

15.1 Workload
-------------

The workload run of the self-checking testbench measures throughput. It loads
a reference image, forces every clock gate open (CTRL bit 0, written before
the load or followed by a commit, so that the partitions receive it), and then
streams at least 20,000 cycles of queries whose azimuths are evenly spread,
each group of eight consecutive queries covering all eight sectors, with
``res_ready`` held high. The run prints ``FIGURE queries_per_kcycle N`` over
that window, and the goal is at least 900. At ``LANES`` = 3 a model of the
dispatch and query credits gave about 920 with a four-entry queue, and the
ceiling with 7 in 128 queries straddling is 948. At ``LANES`` = 4 a partition
takes a query every 6 cycles, so the partitions could take about 1,260
queries per 1,000 cycles with the same straddling, and the ceiling becomes the
top's one query a cycle. The 4-entry landing buffers keep the result credits
off that figure.

Evenly spread queries give each partition about 1 in 8 of the input, about
125 halves (119 queries and their second halves) per 1,000 cycles at the
measured 949, against its full rate of 167. The workload therefore keeps a
partition busy in only about 75% of its cycles, and its activity is not the
power virus.

15.2 Power virus
----------------

The virus run gives the activity for the power and IR analysis of both
levels. Every busy partition runs at its full query rate with its queue never
empty, every clock gate is open (CTRL bit 0), ``res_ready`` stays high, and
the image and query points toggle the gating lanes. The run prints no
throughput figure.

The eight partitions could walk 8 / 6 = 1.33 query halves a cycle, but the
input takes at most one query a cycle and the result merge grants one landing
buffer a cycle, so the engine walks at most one half a cycle. At most six
partitions can therefore run at their full rate at the same time, and no
input stream brings all eight there. A straddling query makes this worse,
since it holds one of the eight merge slots until its second half arrives,
and its two halves read the banks in at most 7 of their 12 walk cycles,
because a clipped slot reads no bank. The virus therefore sends one query a cycle
with no straddling window, to sectors 0 to 5 in turn, and leaves sectors 6
and 7 idle. Sector 0 is among the busy ones because the partition's own
analysis takes the activity of ``u_sector0``. The top's analysis counts every
partition with the power of that analysis, so its figure holds all eight
partitions at their full rate, which is more than the engine can draw, and
the top's own logic at one query and one result a cycle.

The vertices, normals and query points are chosen so that each lane's
coordinate differences change sign, and so most of their bits, from one slot
group to the next and from one query to the next, while most pixels pass
the distance gate (``dist_thr`` 0x000FFFFF) and half of them, those that
face the query, the normal gate (``norm_thr`` 0xF000, a cosine of -0.25),
which then decides on every other pixel. Every query still has four
candidates, so the sorter, the result send and the merge work on every
query.

The run measures a window of 20,000 cycles that begins 600 cycles after the
first query is taken, and prints its bounds as ``FIGURE virus_from_ns`` and
``FIGURE virus_to_ns``. For each partition k it prints, in per mille of the
window's cycles, a lower bound on the cycles with an active walk
(``virus_walk_permille_s<k>``, six cycles for each half taken and returned
within the window) and on the cycles that read banks
(``virus_bank_read_permille_s<k>``, the walk cycles of those halves with an
unclipped slot). The run fails if a busy partition walks less than 980 per
mille or reads its banks in less than 98% of the ceiling of the mix, which is
1,000 per mille for windows inside a sector.

16. Release 1.1 ECO
===================

16.1 Change
-----------

Release 1.2 folds this change into the sources and lays both levels out
again (section 17), so this section is the history of release 1.1. Its
method, in sections 16.2 to 16.4, stays as the method of a later all-layer
ECO, and a change in metal only uses the spare cells of section 18.

Release 1.1 added the four event counters of section 8 and moved the
revision to 2. It was made as an ECO on the routed 1.0 top, which kept the
top's pins, outline and partitions and every placed 1.0 cell in its place.
The 1.0 RTL, testbench, model, scripts and constraints stayed as they were,
so make rebuilt the 1.0 layouts of both levels exactly. The RTL, testbench
and model changes were patches that make applied to a copy, and the ECO had
a sign-off configuration of its own (``pce_top-eco1``) with the 1.0 top's
limits. Release 1.2 retires the patches, the ECO's build and its
configuration, which the release 1.1 commit keeps.

16.2 Method
-----------

The patched top is synthesized with the 1.0 script. Resynthesis maps the whole
top differently, so the ECO takes from the new netlist only the fan-in cones
of the registers that the change adds or alters, down to registers, clock
gates, partitions and ports. The altered 1.0 registers are the 32 read data
registers and the error flag of the register file and the two IDCODE bits of
the TAP's data register that the revision changes. The cones are built in the
routed 1.0 database, joined to the 1.0 nets by register and port name, and
the old cones that lose their last load are removed. The layout tool's own
netlist update is not used, because on the resynthesized top it rewired
90,730 nets.

Every 1.0 cell but fill is locked in place and kept from repair, and so is
every net that joins 1.0 cells alone. New cells start at the mean place of
their connections and are spread over 10 um bins so that they take at most
25% of a bin's fill area. The register file's 129 new flops are cut by place
into eight groups of 16 or 17 that span at most 40 um, and each group gets a
leaf buffer of its own. It copies the nearest 1.0 leaf buffer whose flops
arrive within 10 ps of the read data registers, on that buffer's input net,
is at least a BUFx16f, and stands 35% of the way from its template to its
group, so that the leaf keeps its clock slew and the branch gains little
wire. No two copies share an input net, and the 1.0 leaves keep their loads.
The three event flops join 1.0 leaves that do not clock a register behind
``qry_valid`` or ``res_ready``, one flop a leaf. New logic joins a stream
port behind its port buffer, which stays alone on the port's net.

Each clock group is stitched into the 1.0 chain of the nearest flop of its
template leaf, as one stretch behind that flop and ahead of the hold buffers
that led to the next entry. A chain of odd length then ends on an inverter
and one of even length on none, as the 1.0 stitch does, so no chain inverts.
The edit is placed and routed in the router's edit session, the new cones
are sized and buffered for setup, and hold is mended only at ends that miss
the margin. The flow's repair rounds on extracted wires follow with the
ECO's bounds: the 1.0 cells stay locked in place, a cell may change only for
one of the same footprint (a threshold-voltage swap for a 1.0 cell), no pin
is swapped, no buffer removed and no logic rebuilt, and hold cells go only
to ends that miss. The flow's final stage then lays fill again in the free
sites.

16.3 Bounds of the frozen check
-------------------------------

The bounds below are derived from the size of the change. The cones of the
new and changed registers hold 1,256 cells and 132 flops in the patched
netlist. The 1.0 top grew from 85,535 synthesized cells to 115,253 placed
logic cells (clock tree, buffers and hold cells), a factor of 1.35, and new
logic is taken to grow by the same factor. The sign-off command's figures
leave fill, decap and tap cells out, so the bounds hold logic cells alone.

=================  ===================================================  =======
Figure             Derivation                                           Bound
=================  ===================================================  =======
cells_added        1.35 x (1,388 cone cells and flops + 8 leaf          1,900
                   buffers), plus one chain-end inverter for each of
                   the 16 chains
cells_removed      1.35 x 520 cells of the 35 changed registers' cones    720
                   in the 1.0 netlist, plus 16 chain-end inverters
cells_moved        every 1.0 cell stays in place                            0
nets_rerouted      the new cells' nets (1,900), the 1.0 nets that       7,600
                   the cones join (804), the inputs of removed cells
                   (720), the scan and clock nets of the new flops
                   (3 x 132), all doubled for neighbours that the
                   router rips up and routes again
=================  ===================================================  =======

16.4 Timing
-----------

The ECO closes timing in every mode at SS and FF with no slack below the
worst of release 1.0 (setup +14.0 ps, hold +5.5 ps), unless the run record
shows why a path moved and it stays positive. The stream ports' paths and the
clock arrival of their endpoints are reported before and after the ECO.

17. Release 1.2 re-spin
=======================

17.1 Change
-----------

Release 1.2 lays both levels out again, each as a whole, from the release
1.1 sources, with the released flow, floorplans, pins, outlines, power grids
and constraints. The event counters of section 8 are in the top's RTL, and
the partition's RTL is that of release 1.0. The function is that of release
1.1, so the revision in INFO bits [31:16] and in the IDCODE version field
stays 2 (IDCODE 0x20CE8001), and the layouts of releases 1.1 and 1.2 are
told apart by release, not by a register. Both levels gain the spare cells
of section 18.

A whole layout of the top removes what the ECO cost. Setup no longer loses
on the ``ref_valid`` paths whose nets the router moved beside the edit, the
counters' flops hang on the clock tree like any other, without the strong
leaf copies whose slew rose to 42.2 ps, and they are stitched by location
with the top's other registers.

17.2 Timing
-----------

Setup at SS is at least +14 ps at the top and +15 ps in the partition, the
worst of release 1.0, unless the run record shows why a path moved, and it
then stays at least +10 ps. Hold at SS and FF is at least +5 ps in every
mode, and the flow's hold margin covers the difference between its own
extraction and sign-off's. Flat timing, the SLVT share, skew, slew, IR drop,
scan balance, coverage, mutants, throughput, cell counts, die areas, DRC and
LVS are held as at release 1.1.

The top's flow takes three settings from the re-spin's runs, which the
following table derives. The partition keeps the margins of release 1.0.

=========================  ========  ==================================================
Setting                    Value     Derivation
=========================  ========  ==================================================
hold margin                12 ps     10 ps kept at sign-off, plus the 1.9 ps by which
                                     the flow reads a ``res_ready`` hold end above
                                     sign-off at FF, rounded up
last repair's setup        16 ps     14 ps, plus the longest paths' 7 ps of slower
margin                               extraction at sign-off, less what the repair
                                     reaches (about 15.6 ps)
hold cells taken off       under     every hold path through the cell keeps the hold
                           30 ps     margin and 3 ps at each corner without it
=========================  ========  ==================================================

The port budgets' reference register, the one nearest the clock tree's mean
arrival, is chosen at the top once the tree's wires are estimated or
extracted, as sign-off chooses it. Chosen on a tree without wires, it gave
the top's stream inputs 15 to 18 ps of setup that sign-off did not find. It
also made most of release 1.0's gap in hold at ``res_ready``: on the 1.0
top the flow reads those ends at +13.7 ps at SS with the reference chosen
without wires and at +7.3 ps with it chosen on the extracted tree, against
+5.5 ps at sign-off.

18. Spare cells
===============

18.1 Groups
-----------

Each level holds groups of spare cells, so that a later change can be made
in metal only, as the integration notes give in section 14. A group has the
11 cells listed in the following table. Each is named
``spare_<NNN>_<kind>``, where ``<NNN>`` is the group's number in three digits
and ``<kind>`` the kind in the table, and the group's tie nets are
``spare_<NNN>_lo`` and ``spare_<NNN>_hi``. Checks and later changes find
the spare cells by the prefix ``spare_`` at the start of the name, and no
other cell or net of either level may begin with it.

======  ======================  ==============================================
Kind    Master                  Inputs
======  ======================  ==============================================
inv0    INVx2_ASAP7_75t_L       ``spare_<NNN>_lo``
inv1    INVx2_ASAP7_75t_L       ``spare_<NNN>_lo``
buf     BUFx2_ASAP7_75t_L       ``spare_<NNN>_lo``
nand2   NAND2x1_ASAP7_75t_L     ``spare_<NNN>_hi``
nor2    NOR2x1_ASAP7_75t_L      ``spare_<NNN>_lo``
aoi22   AOI22x1_ASAP7_75t_L     ``spare_<NNN>_hi``
oai22   OAI22x1_ASAP7_75t_L     ``spare_<NNN>_lo``
mux     AO22x1_ASAP7_75t_L      ``spare_<NNN>_lo``
flop    SDFHx1_ASAP7_75t_L      ``spare_<NNN>_lo`` on D, SI, SE and CLK
tielo   TIELOx1_ASAP7_75t_L     none, drives ``spare_<NNN>_lo``
tiehi   TIEHIx1_ASAP7_75t_L     none, drives ``spare_<NNN>_hi``
======  ======================  ==============================================

Every input of a spare cell is tied, and every output but those of the tie
cells is left unconnected. The kit has no two-input mux cell, so a mux is
formed from the AO22 and inv1. The select drives one input of the first AND
pair and the input of inv1, inv1's output drives one input of the second
pair, and the data inputs for a high and a low select take the other input
of the first and the second pair. The masters are LVT, like the design's
flops.

18.2 Size and placement
-----------------------

The nine logic cells of a group, all but the tie cells, make the spare
logic. Each level's spare logic is about 1% of its logic cells, which
gives the planned figures below.

==========  =====================  ======================  ==================
Level       Synthesized cells      Spare logic cells       Groups of nine
==========  =====================  ======================  ==================
partition   about 21,700           about 217               about 24
top         about 85,500           about 855               about 95
==========  =====================  ======================  ==================

The groups stand on a regular grid over the level's standard-cell area, with
a pitch that puts every register within about 50 um of a group. The exact
counts and the grid come from the layout, and the run record gives the
built counts. The groups are placed by a query after the macros, taps and
power grid and before the standard-cell placement, fixed in place and
marked don't-touch, so that placement, repair and the clock tree leave them
as they are. The floorplan documents give each level's grid.

18.3 Test and checks
--------------------

The spare flops are off the scan chains (section 14.1). The project's own
floorplan and scan checks except them by the prefix, with that reason, and
still fail on any other flop that is left off a chain. The floorplan check
also measures the distance from every register to its nearest group and
fails above 50 um. A spare flop that a later change uses as a functional
register stays off the chains unless the change also restitches a chain in
metal.

Sign-off treats the spare cells as ordinary cells in equivalence, LVS, DRC,
power and IR drop.

19. Release 1.3
===============

Release 1.3 repairs two functions and lays both levels out again, each as a
whole, with the release 1.2 flow, floorplans, pins, outlines, power grids,
spare cells and constraints.

* The normal gate tests the angle (section 2.8). ``norm_thr`` is a cosine,
  the top computes each query's threshold k and sends it in bits [112:97] of
  the query packet (section 7.1), and the configuration packet no longer
  carries ``norm_thr``.
* The APB bridge holds ``pready`` low from the fall of ``rst_n`` and
  completes an access only on an acknowledge raised after the clk domain
  left reset (section 10.3).

NORM_THR's format changes for software, so the revision in INFO bits
[31:16] and in the IDCODE version field becomes 3 (IDCODE 0x30CE8001). The
timing, power and layout targets are those of section 17.2.

