.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, formats, registers and ordering rules
.. ----------------------------------------------------------------------

=================================
Insulator-MVR interface datasheet
=================================

Insulator-MVR answers a hit on a displaced micro-triangle with the
shading normal and texture coordinate at the hit point. This datasheet
fixes what is seen at the block's ports and registers. It is the source
for the reference model and the testbench.

1. Ports
========

Every functional bus is a valid/ready channel clocked by ``clk``. A
transfer takes place at a rising edge of ``clk`` at which both valid
and ready are high. A valid, once raised, stays high with its data
unchanged until the transfer, except as section 6 allows during a
reset. A ready may rise and fall at any time.

The block's ports are listed below.

=================  =====  ====  =========  ==========================================
Port               Width  Dir   Clock      Use
=================  =====  ====  =========  ==========================================
clk                1      in    (source)   core clock, 709 ps
axi_clk            1      in    (source)   control clock, 1,418 ps, ``clk`` divided by 2
rst_n              1      in    async      core reset, active low
axi_rst_n          1      in    async      control reset, active low
hit_valid          1      in    clk        hit channel
hit_ready          1      out   clk
hit_data           96     in    clk        section 2.1
fill_valid         1      in    clk        fill channel
fill_ready         1      out   clk
fill_data          160    in    clk        section 2.3
miss_valid         1      out   clk        miss request channel
miss_ready         1      in    clk
miss_data          40     out   clk        section 2.5
res_valid          1      out   clk        result channel
res_ready          1      in    clk
res_data           176    out   clk        section 2.6
s_axi_awvalid      1      in    axi_clk    AXI4-Lite write address
s_axi_awready      1      out   axi_clk
s_axi_awaddr       8      in    axi_clk
s_axi_wvalid       1      in    axi_clk    AXI4-Lite write data
s_axi_wready       1      out   axi_clk
s_axi_wdata        32     in    axi_clk
s_axi_wstrb        4      in    axi_clk
s_axi_bvalid       1      out   axi_clk    AXI4-Lite write response
s_axi_bready       1      in    axi_clk
s_axi_bresp        2      out   axi_clk
s_axi_arvalid      1      in    axi_clk    AXI4-Lite read address
s_axi_arready      1      out   axi_clk
s_axi_araddr       8      in    axi_clk
s_axi_rvalid       1      out   axi_clk    AXI4-Lite read data
s_axi_rready       1      in    axi_clk
s_axi_rdata        32     out   axi_clk
s_axi_rresp        2      out   axi_clk
scan_en            1      in    clk        scan shift enable, 0 in functional mode
scan_in            16     in    clk        scan chain inputs
scan_out           16     out   clk        scan chain outputs
=================  =====  ====  =========  ==========================================

``axi_clk`` rises at every second rising edge of ``clk``. In functional
mode ``scan_en`` is held at 0. In the RTL the scan chains are not yet
stitched and ``scan_out`` is driven low; the chains are added after
synthesis.

2. Formats
==========

All fields are little-endian bit ranges of their bus. Signed fields are
two's complement.

2.1 Hit
-------

The hit input carries the fields below.

=========  =======  ========  ============================================
Field      Bits     Type      Meaning
=========  =======  ========  ============================================
tag        15:0     unsigned  returned unchanged with the result, not
                              used by the block
slot       21:16    unsigned  setup record slot, 0 to 63
triangle   44:22    unsigned  base triangle ID (23 bits)
level      47:45    unsigned  subdivision level n, 0 to 5
i          52:48    unsigned  micro-triangle column
j          57:53    unsigned  micro-triangle row
down       58       flag      0: upward micro-triangle, 1: downward
decimate   61:59    flags     edge decimation, section 3.4
u          77:62    unorm16   barycentric weight of corner B
v          93:78    unorm16   barycentric weight of corner C
reserved   95:94    zero      must be 0, section 5.2
=========  =======  ========  ============================================

With N = 2^n, an upward micro-triangle needs i + j <= N - 1 and a
downward one i + j <= N - 2. Levels 6 and 7 and coordinates outside
these ranges must not be presented. Every hit on one triangle carries
the same level until the row cache is invalidated or the core is
reset.

2.2 Micro-vertex grid and row lines
-----------------------------------

Micro-vertex (a, b) of a base triangle at level n has integer
coordinates with a >= 0, b >= 0 and a + b <= N. Row b holds the
vertices a = 0 to N - b. Each row is cut into row lines of nine
vertices: line s of row b holds columns a = 8s to 8s + 8, so
neighbouring lines of one row share one column. Both must hold the
same displacement there; the block takes it from line s, the lower
one, when a hit reads both (section 4.3). Row b has
S(b) = max(1, ceil((N - b) / 8)) lines, so s is 0 to 3.

A row line is identified by (triangle, s, b). It is stored in bank
b mod 8 at set

    set = {b[5:3], s[1:0], 3'b000} XOR triangle[7:0]

and its tag word is {11'b0, valid, triangle[22:3]}. Within one row,
different s give different sets.

2.3 Fill
--------

A fill transfer is a 32-bit header in bits 159:128 and a 128-bit
payload in bits 127:0. Bit 159 selects the kind. The header of a row
fill is laid out as below.

=========  =======  ==================================
Field      Bits     Meaning
=========  =======  ==================================
kind       159      0: row line
triangle   158:136  base triangle ID
s          135:134  line within the row
b          133:128  row
=========  =======  ==================================

The row payload holds the displacement of column 8s + k in bits
11k + 10 to 11k, for k = 0 to 8. Entries beyond the end of the row are
0. Bits 127:99 carry no displacement; they are stored with the line and
are not used.

The header of a setup beat is laid out as below.

=========  =======  ==================================
Field      Bits     Meaning
=========  =======  ==================================
kind       159      1: setup record beat
triangle   158:136  base triangle ID of the record
beat       135:134  beat number, 0 to 3
slot       133:128  slot written
=========  =======  ==================================

Beat k carries bits 128k + 127 to 128k of the 512-bit record of
section 2.4.

2.4 Setup record
----------------

A setup record holds the base triangle's vertices, displacement
directions and texture coordinates. Positions and directions are
signed 20-bit values with 12 fraction bits, in the triangle's local
frame. Texture coordinates are signed 20-bit values with 12 fraction
bits. The record is laid out as below.

=========  =========  ==============================================
Field      Bits       Meaning
=========  =========  ==============================================
P0         59:0       base vertex 0, x in 19:0, y in 39:20, z in 59:40
P1         119:60     base vertex 1, same order
P2         179:120    base vertex 2
D0         239:180    direction at vertex 0, same order
D1         299:240    direction at vertex 1
D2         359:300    direction at vertex 2
T0         399:360    texture coordinate at vertex 0, u in 379:360, v in 399:380
T1         439:400    texture coordinate at vertex 1
T2         479:440    texture coordinate at vertex 2
reserved   511:480    sent as 0, ignored
=========  =========  ==============================================

The block stores the header's triangle ID with the record.

2.5 Miss request
----------------

A miss request names one row line, laid out as below.

=========  =======  ===========================================
Field      Bits     Meaning
=========  =======  ===========================================
b          5:0      row
s          7:6      line within the row
triangle   30:8     base triangle ID
level      33:31    level of the hit that missed
slot       39:34    setup slot of the hit that missed
=========  =======  ===========================================

2.6 Result
----------

A result is laid out as below. The five values are IEEE 754 binary32.

=========  =========  =========================================
Field      Bits       Meaning
=========  =========  =========================================
nx         31:0       shading normal, x
ny         63:32      shading normal, y
nz         95:64      shading normal, z
tu         127:96     texture coordinate, u
tv         159:128    texture coordinate, v
tag        175:160    the hit's tag
=========  =========  =========================================

3. Function
===========

The function below is bit-exact. The reference model implements it
and the testbench compares every result bit.

3.1 The twelve micro-vertices
-----------------------------

The corners of an upward micro-triangle (i, j) are A = (i, j),
B = (i + 1, j) and C = (i, j + 1). The corners of a downward one are
A = (i + 1, j + 1), B = (i, j + 1) and C = (i + 1, j). The weights of
the hit are w for A, u for B and v for C, with w = 65535 - u - v,
computed as a signed 18-bit value.

The six neighbours of a vertex (a, b), in this order, are
N0 = (a+1, b), N1 = (a, b+1), N2 = (a-1, b+1), N3 = (a-1, b),
N4 = (a, b-1) and N5 = (a+1, b-1). The one-rings of the three corners
together with the corners are twelve vertices in rows j - 1 to j + 2.
A neighbour that lies outside the base triangle (a < 0, b < 0 or
a + b > N) is not fetched and takes the position of the corner whose
ring it belongs to.

3.2 Vertex evaluation
---------------------

For a vertex (a, b) at level n and each component, with P1 - P0 and
P2 - P0 formed at full width:

    P(a, b) = P0 + ((P1 - P0) * a + (P2 - P0) * b) >>> n

where >>> is an arithmetic shift, so the result truncates towards minus
infinity. D(a, b) follows from D0, D1 and D2 in the same way. The
vertex's 11-bit displacement d stands for d / 2047 (unorm11), and the
displaced position is

    X(a, b) = P(a, b) + floor((2 * D(a, b) * d + 2047) / 4094)

where floor rounds towards minus infinity, so D(a, b) * d / 2047 is
rounded half up. X is kept as a signed 21-bit value.

3.3 Corner normals
------------------

For a corner V with neighbour positions X0 to X5 (section 3.1):

    E = (X0 - X3) + (X5 - X2)
    F = (X1 - X4) + (X2 - X5)

Each component of E and F is truncated to its low 16 bits and read as
a signed 16-bit value. The corner normal is the cross product
Nc = E x F, each component a signed 33-bit value:
Nc.x = E.y F.z - E.z F.y, Nc.y = E.z F.x - E.x F.z,
Nc.z = E.x F.y - E.y F.x.

3.4 Decimated edges
-------------------

The decimation flags name base edges whose neighbour triangle has half
the resolution. Bit 0 is edge b = 0, bit 1 is edge a + b = N and bit 2
is edge a = 0. Along edge b = 0 a vertex's index is a; along the other
two it is b. A vertex on a flagged edge whose index is odd and lies
strictly between 0 and N is decimated. Its position is the rounded
average of its two neighbours along that edge, each displaced as in
section 3.2:

    X = (XL + XR + 1) >>> 1

The neighbours along edge b = 0 are (a - 1, 0) and (a + 1, 0); along
edge a + b = N they are (a + 1, b - 1) and (a - 1, b + 1); along
edge a = 0 they are (0, b - 1) and (0, b + 1). They are never decimated
themselves. Flags are ignored at level 0.

3.5 Result values
-----------------

The shading normal is interpolated from the three corner normals at
full width, with the hit's weights:

    SN = w * NA + u * NB + v * NC

and each component is returned as SN * 2^-40, rounded to binary32
with round to nearest, ties to even. The normal is not normalized.

The texture coordinate of a corner (a, b) is the base interpolation of
section 3.2 applied to T0, T1 and T2, without displacement. The hit's
texture coordinate is

    ST = w * TA + u * TB + v * TC

returned as ST / (65535 * 4096) in binary32, rounded the same way. Zero
is returned as +0.0.

4. Ordering and throughput
==========================

4.1 Results
-----------

Results leave in dispatch order. A hit whose lines are all resident is
dispatched in acceptance order. A hit that misses is parked and
dispatched when its last line has arrived, so its result can leave
after those of younger hits. The tag identifies every result where the
tags of hits in flight differ. Every accepted hit returns exactly one
result, unless a core reset discards it (section 6).

4.2 Throughput and latency
--------------------------

The block accepts a hit at most every second cycle. Each lane takes
12 cycles per hit, so with ``LANES`` = 3 the sustained rate on
resident rows is one hit every 4 cycles.

A hit qualifies for the gather bound when every row line it needs is
resident when its tags are read, and a lane is free when it reaches
dispatch. Such a hit reaches its lane's input registers 6 cycles after
the edge at which it is accepted, and never more than 7. The lane's
latency is fixed while ``res_ready`` is high, so when no earlier result
is waiting, the result of a qualifying hit is first sampled valid at
the result port at the 50th ``clk`` edge after the one at which the hit
was accepted.

4.3 Row lines and fills
-----------------------

In each row b a hit reads line s = min(floor(lo / 8), S(b) - 1), and
line s + 1 when hi > 8s + 8, where lo and hi are the lowest and highest
columns of the row whose displacement section 3 uses. A decimated
vertex's own displacement is not used. A miss request is sent for every
line of a parked hit that was missing when its tags were read. Requests
are not merged across hits, so two hits that miss one line each request
it. Every request must be answered by exactly one row fill of that
line, in any order and after any delay; the decoder sends no other row
fills.

A row fill is written to its bank in a cycle in which no hit reads
that bank, and every parked hit that waits for the line takes its
window from the same fill. A row fill and a read of its bank never
meet in one cycle, so a read sees the old or the new line, whole.
A hit that reads a line's tag before the fill is written and parks
after it requests the line again and waits for the second fill.

A row fill replaces the line that its bank and set held before, whatever
its tag. Two lines of one bank and set are therefore never resident
together, and a hit that needs the replaced line misses and requests it
again.

A fill that has waited 4 cycles is written in the next cycle; the
block holds ``hit_ready`` low to make room for it.

4.4 Setup slots
---------------

A setup record is sent as beats 0, 1, 2 and 3 of one slot and
triangle, in that order, possibly between row fills. The record is
written to the slot, and the slot is marked valid, when beat 3 is
accepted after beats 0 to 2. A beat that does not continue the
sequence ends it: the beats collected so far are dropped, the setup
sequence error bit is set, and the beat starts a new sequence if it is
beat 0 and is dropped otherwise. A beat other than 0 with no sequence
open is dropped and sets the bit as well.

A slot may be rewritten only after every hit that names it has
returned its result, and a hit may be presented only after the last
beat of its record has been accepted. A lane compares the record's
triangle ID with the hit's; a mismatch is counted and the result is
computed from the record as stored. A hit to a slot that is not
valid is computed from an all-zero record and counted as an invalid
slot only, not as a mismatch.

5. Control registers
====================

5.1 Register map
----------------

The AXI4-Lite port decodes ``s_axi_awaddr`` and ``s_axi_araddr`` bits
7:2. The registers are listed below. Reads of other addresses return 0
with OKAY; writes to addresses other than CONTROL and ERROR return
SLVERR and change nothing. Writes take effect only in the byte lanes
that ``s_axi_wstrb`` enables, and only lane 0 holds writable bits.

=======  ==============  ======  ==========================================
Offset   Name            Access  Content
=======  ==============  ======  ==========================================
0x00     CONTROL         W       bit 0: 1 starts an invalidate; reads 0
0x04     STATUS          R       bit 0: reset sweep running; bit 1:
                                 invalidate running; bit 2: a hit is parked;
                                 bits 11:8: ``LANES``
0x08     ERROR           R/W1C   sticky bits, section 5.2
0x0C     HITS            R       hits accepted
0x10     MISSES          R       miss requests sent
0x14     RESULTS         R       results delivered
0x18     MISMATCHES      R       hits whose record names another triangle
0x1C     INVALID_SLOTS   R       hits to a slot that is not valid
=======  ==============  ======  ==========================================

The counters are 32 bits wide, wrap, and count in the ``clk`` domain.
They are cleared by a core reset only. Writes to CONTROL bits other
than bit 0 are ignored.

A read returns the register as it stands at one ``clk`` edge between
its address handshake and its response. An event or a write that
changes the register while the read is in progress may or may not be
included, so the order of the two is free.

5.2 Error bits
--------------

The ERROR register holds the sticky bits below. Writing 1 to a bit
clears it. The write takes effect at the first ``clk`` edge after the
one at which its ``s_axi_bvalid`` rises. An error raised at the edge at
which its bit is cleared sets the bit again, so no error is lost.
HIT_RESERVED is raised at the edge after the hit is accepted.

===  =================  ==============================================
Bit  Name               Set when
===  =================  ==============================================
0    MISMATCH           a hit's record names another triangle
1    INVALID_SLOT       a hit names a slot that is not valid
2    SETUP_SEQUENCE     a setup beat breaks its sequence (section 4.4)
3    HIT_RESERVED       a hit is accepted with bit 94 or 95 set
===  =================  ==============================================

A hit with a reserved bit set is processed as if the bits were 0.

5.3 Invalidate
--------------

Writing 1 to CONTROL bit 0 invalidates the row cache. The
displacements behind a triangle's row lines may change only while no
hit on that triangle is in the block or offered. The invalidate is
written after the change, and such hits are presented again once
STATUS bit 1 is low.

The write reaches the core as one pulse at the first ``clk`` edge after
the one at which its ``s_axi_bvalid`` rises, as an ERROR clear does,
and no hit is accepted after the edge that follows the pulse. The block
then holds ``hit_ready`` low and keeps accepting fills until no hit is
in the front end, no hit is parked and every miss request has been
answered. It then holds ``fill_ready`` low and clears all tags in 256
cycles. STATUS bit 1 is high from the pulse to the end of the sweep. A
second invalidate written while one runs is merged into it, and one
written during the reset sweep runs after that sweep. Setup slots are
not changed.

6. Resets
=========

Each reset input is synchronized by two flip-flops in its own domain
and then acts synchronously. R0 is the first rising edge of the
domain's clock at which the reset input is sampled low. A control reset
takes effect at R2 and a core reset at R3. The core waits one edge more
so that the AXI4-Lite readies, which change only at ``axi_clk`` edges,
are low by then. Apart from the CONTROL and ERROR writes that a control
reset lets take effect (below), a transfer of the domain whose
handshake completes at or before that edge is discarded. After it,
every ready and valid output of the domain is low until the domain is
ready again.

A core reset (``rst_n``) empties the pipeline, the parked hits, the
lanes and the result path, clears the slot valid bits, the error bits
and the counters, drops an invalidate that waits or sweeps, and clears
every tag in a 256-cycle sweep. The sweep starts at the first edge
after ``rst_n`` is released through its synchronizer. ``hit_ready`` and
``fill_ready`` stay low until the sweep ends, and STATUS bit 0 is high
during it. Miss requests that were sent before the reset may still be
answered; such fills are accepted after the sweep and written as
ordinary fills. While ``rst_n`` is low, ``hit_valid`` and
``fill_valid`` may fall without a transfer. A hit still offered when
``hit_ready`` returns names a slot that is not valid, since no record
can have been written again.

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall at the
first ``axi_clk`` edge after R1 of a core reset, which is R2 or R3,
and stay low until the core's sweep begins. An AXI4-Lite transfer
accepted at or before that edge reaches the core at or before R3 and
is discarded with the rest. Responses already owed are completed.
``hit_ready`` and ``fill_ready`` are first sampled high at the 259th
``clk`` edge after the first one at which ``rst_n`` is sampled high,
once the 256-cycle sweep has ended.

A control reset (``axi_rst_n``) returns the AXI4-Lite port to idle and
drops any transfer in progress. A CONTROL or ERROR write whose
``s_axi_bvalid`` rose before R2 has taken effect, even if the reset
drops its response. One whose ``s_axi_bvalid`` has not risen is dropped
without effect. The control reset does not touch the counters, the
error bits or traffic on the functional channels.
