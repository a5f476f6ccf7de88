Interface of pdi_top
====================

This document gives everything that is seen at the ports and registers of
``pdi_top``. A testbench can be written from it alone. All times are counted in
rising edges of the named clock. A transfer on a valid/ready pair takes place at
a rising edge of ``core_clk`` where both are high.

Ports
-----

``p`` runs from 0 to 3. Every port except the clocks and ``core_rst_n`` is
synchronous to the clock given in the table. ``fab_rst_n`` is synchronous only
on its release and may fall at any time.

===================== ===== ====== ============ ===========================================
port                  dir   width  clock        function
===================== ===== ====== ============ ===========================================
core_clk              in    1                   core clock, 1.0 GHz
core_rst_n            in    1      async        core reset, active low
fab_clk               in    1                   fabric clock, 400 MHz, asynchronous
fab_rst_n             in    1      fab_clk      fabric reset, active low (HRESETn)
hitp_valid            in    4      core_clk     hit record valid, one bit per port
hitp_data             in    4x64   core_clk     hit record, port p in bits 64p+63:64p
hitp_ready            out   4      core_clk     hit record accepted, one bit per port
vtxp_valid            out   4      core_clk     vertex beat valid
vtxp_beat             out   4x2    core_clk     beat number 0, 1, 2, port p in 2p+1:2p
vtxp_data             out   4x208  core_clk     vertex beat, port p in 208p+207:208p
l2_req_valid          out   1      core_clk     block read request
l2_req_ready          in    1      core_clk     request taken
l2_req_addr           out   36     core_clk     block address
l2_req_id             out   2      core_clk     request ID, the number of the slice
l2_rsp_valid          in    1      core_clk     response beat
l2_rsp_id             in    2      core_clk     ID of the request answered
l2_rsp_beat           in    1      core_clk     0 for bytes 0 to 31, 1 for bytes 32 to 63
l2_rsp_data           in    256    core_clk     response data, byte 0 in bits 7:0
ahb_hsel              in    1      fab_clk      AHB-Lite slave select
ahb_haddr             in    16     fab_clk      byte address
ahb_htrans            in    2      fab_clk      transfer type
ahb_hwrite            in    1      fab_clk      write
ahb_hsize             in    3      fab_clk      transfer size
ahb_hwdata            in    32     fab_clk      write data
ahb_hready            in    1      fab_clk      bus ready
ahb_hreadyout         out   1      fab_clk      slave ready
ahb_hresp             out   1      fab_clk      0 OKAY, 1 ERROR
ahb_hrdata            out   32     fab_clk      read data
scan_en               in    1      both         scan shift enable, 0 in function
test_mode             in    1      both         test mode, 0 in function
scan_in               in    10     both         scan chain inputs
scan_out              out   10     both         scan chain outputs
===================== ===== ====== ============ ===========================================

The data outputs ``vtxp_beat``, ``vtxp_data``, ``l2_req_addr``, ``l2_req_id``
and ``ahb_hrdata`` carry a defined value only in a cycle in which their valid
(``vtxp_valid`` of the port, ``l2_req_valid``, or the data phase of an AHB read)
is high. In other cycles, and from reset until their first transfer, they can
hold any value, unknown in simulation included. Every other output has a known
value from the first edge after each reset has acted.

Scan chains 0 to 7 run through the slices (two a slice, chain 2k and 2k+1 in
slice k), chain 8 through the core registers of the top and chain 9 through the
fabric registers. In function ``scan_en`` and ``test_mode`` are held at 0 and
``scan_out`` is 0.

Data formats
------------

Bits are numbered from 0 at the least significant end. A byte address has 42
bits, and a block address is its bits 41 to 6. Byte ``n`` of a block is held in
bits ``8n+7:8n`` of its 512-bit value, so response beat 0 carries bits 255:0 and
beat 1 bits 511:256.

Hit record
~~~~~~~~~~

========== ======= ================================================
field      bits    meaning
========== ======= ================================================
block_addr 35:0    address of the index block
prim_index 39:36   primitive within the index block, 0 to 15
mesh_id    47:40   entry of the descriptor table
ray_tag    63:48   returned unchanged in every beat
========== ======= ================================================

``block_addr[1:0]`` selects the slice that owns the block, ``block_addr[7:2]``
the set in that slice's bank and ``block_addr[35:8]`` is the tag.

Index block
~~~~~~~~~~~

An index block is two independent halves of 256 bits. ``prim_index[3]`` selects
the half (half 0 is bits 255:0) and ``prim_index[2:0]`` the record in it.

=============== ================== ======================================================
field           bits of the half   meaning
=============== ================== ======================================================
vertex_block    35:0               block address of the vertex block for every record
delta_width     38:36              width w of each delta, minus one (w = 1 to 8)
prim_count      42:39              records in the half, 0 to 8
reserved        47:43              ignored
record r        48+r*s+s-1:48+r*s  s = 4 + 2w, r = 0 to 7
=============== ================== ======================================================

A record holds ``first`` in its bits 3:0, ``delta1`` in bits ``4+w-1:4`` and
``delta2`` in bits ``4+2w-1:4+w``. The deltas are w-bit two's complement numbers.
The three vertex indices are ``first``, ``first + delta1`` and ``first +
delta2``, computed without wrap. Bits of the half beyond the last record are
ignored.

Vertex block
~~~~~~~~~~~~

The position width ``b`` (8 to 16) comes from the mesh's descriptor. The stride
of a vertex is ``3b + 24`` bits, and the block can hold ``floor(496 / (3b +
24))`` vertices (10 at b = 8, 8 at b = 12, 6 at b = 16).

================ ============================ =====================================
field            bits of the block            meaning
================ ============================ =====================================
vertex_count     15:0                         vertices present
vertex v         16+v*(3b+24) upward          v = 0 to capacity - 1
================ ============================ =====================================

Within a vertex, from bit 0 upward: position codes x, y and z (unsigned, b bits
each), then the normal codes x and y (12-bit two's complement each).

Descriptor
~~~~~~~~~~

A descriptor is 256 bits, eight 32-bit words, held in the descriptor table at
the entry ``mesh_id``.

====== ====================================================================
word   content
====== ====================================================================
0 to 2 anchor x, y, z (FP32)
3 to 5 scale x, y, z (FP32)
6      bits 4:0 position width b, bits 31:5 reserved
7      reserved
====== ====================================================================

The table is a memory without reset. Its contents after power-up are unknown,
and neither reset changes them, so software commits every descriptor that its
hits use.

Vertex beat
~~~~~~~~~~~

========= ========= =================================
field     bits      content
========= ========= =================================
px        31:0      position x (FP32)
py        63:32     position y
pz        95:64     position z
nx        127:96    normal x
ny        159:128   normal y
nz        191:160   normal z
ray_tag   207:192   ray tag of the hit
========= ========= =================================

Beat 0 carries the vertex named by ``first``, beat 1 by ``first + delta1`` and
beat 2 by ``first + delta2``.

Decode
------

Positions
~~~~~~~~~

Each position code is converted to single precision exactly (the integer-to-
single conversion of "Implementation of the RBF neural chip with the
back-propagation algorithm for on-line learning", section 3.4.4), multiplied by
the scale and then added to the anchor of its axis::

    p = anchor + scale * float(code)

The multiply and the add are each rounded to nearest, ties to even. The number
classes are those of Table I of that paper, with these rules:

* A denormal operand (exponent 0, fraction not 0) is read as a zero of its sign.
* A result is rounded to 24 significant bits with an unbounded exponent. If its
  magnitude is then below 2^-126, it is returned as a zero of its sign. If it is
  2^128 or more, it is returned as an infinity of its sign.
* An exact zero sum is +0, except (-0) + (-0), which is -0.
* Any NaN operand, infinity times zero and the sum of opposite infinities give
  the quiet NaN 0x7FC00000. Every NaN result is exactly that pattern.

Normals
~~~~~~~

The two codes x and y are 12-bit two's complement. The decode is done in
integers and then scaled by 2^-11:

1. A code of -2048 is taken as -2047, so every code lies in -2047 to 2047.
2. ``z = 2047 - |x| - |y|``.
3. If z < 0, the octant is folded: ``x' = s(x) * (2047 - |y|)`` and
   ``y' = s(y) * (2047 - |x|)``, where s(v) is +1 for v >= 0 and -1 otherwise.
   z is kept. Otherwise x' = x and y' = y.
4. Each of x', y' and z is converted to single precision exactly and multiplied
   by 2^-11, which only lowers the exponent. A zero gives +0.

For example, x = 2047, y = 0 gives (0.99951171875, 0, 0). The normal is not
renormalized, so its length lies between about 0.577 and 1.

Errors
~~~~~~

A hit is in error when any of these holds:

========================= ===============================================================
error                     condition
========================= ===============================================================
primitive index           ``prim_index[2:0]`` is not below the half's ``prim_count``
                          (a count above 8 is taken as 8)
vertex index              an index is negative, or not below the smaller of the vertex
                          block's ``vertex_count`` and its capacity for b
position width            the descriptor's b is outside 8 to 16
========================= ===============================================================

The three conditions are judged independently, so one hit can raise several.
The record at ``prim_index[2:0]`` is decoded even when it lies beyond the
count, and its indices are checked as usual. With a position width outside 8
to 16 there is no capacity, and an index raises the vertex index error only if
it is negative or above 15.

A hit in error still returns its three beats, in the same way as any other
hit. Each beat carries the ray tag and 0x7FC00000 in all six components. The
vertex block that the half names is read as usual, and may be filled from L2.
The error sets its flag in ``ERR`` and counts in ``CNT_ERRORS``.

Hit and vertex ports
--------------------

Each hit port takes one record per cycle while ``hitp_ready`` is high.
``hitp_ready`` comes from a register. Once ``hitp_valid`` is raised, the record
must be held until it is taken.

Every accepted hit returns exactly three beats on the port that took it, on
three consecutive cycles, with ``vtxp_beat`` 0, 1 and 2. There is no ready on
the vertex port. Beats of different hits do not interleave. Hits on one port
may return in any order, so the ray tag identifies them.

The latency of a hit is the number of rising edges from the edge that accepts
it to the first edge at which its beat 0 is valid. Without contention and with
both blocks resident, the latency is the same for every port, index slice and
vertex slice. The figures for each ``LANES`` value are in the specification.

L2 port
-------

A request is held on ``l2_req_*`` until ``l2_req_ready`` is high. The ID is the
number of the slice that missed, and each ID has at most one request
outstanding. The L2 answers each request with two response beats on
``l2_rsp_*``, beat 0 and beat 1 in either order and with any gap, no earlier
than the cycle after the request is taken. Beats of different IDs may
interleave. A response cannot be refused.

The L2 side belongs to the core reset domain. It never delivers, after
``core_rst_n`` is released, a response to a request taken before the
release. A response beat that arrives during core reset is dropped. One that
arrives for an ID with no request outstanding is dropped, and sets
``ERR.STRAY_FILL``.

AHB-Lite slave
--------------

The slave decodes the 16-bit address space alone (``ahb_hsel`` selects it).
Only word transfers (``ahb_hsize`` = 2) to word-aligned addresses in the map
below are served. Any other NONSEQ or SEQ transfer gets an ERROR response.
IDLE and BUSY transfers get a zero-wait OKAY. Every served access takes
several wait states, because it is carried out in the core clock domain. An
ERROR response takes two cycles, as the AHB-Lite protocol requires.

Register map
~~~~~~~~~~~~

All registers are 32 bits and reset to 0 with ``core_rst_n``, except ``ID``.

========== ============ ====== ================================================================
offset     name         access content
========== ============ ====== ================================================================
0x00       ID           RO     0x50444901
0x04       CTRL         WO     bit 0 INVALIDATE, bit 1 CLEAR_COUNTERS; a write of 1 acts once,
                               and reads return 0
0x08       ERR          RW1C   bit 0 PRIM_INDEX, bit 1 VERTEX_INDEX, bit 2 POS_WIDTH,
                               bit 3 COMMIT_WIDTH, bit 4 STRAY_FILL
0x0C       DESC_MESH    RW     bits 7:0, the table entry for DESC_CMD
0x10       DESC_CMD     WO     1 commits DESC_STAGE0 to 7 to the entry, 2 loads the entry
                               into DESC_STAGE0 to 7; other values do nothing, reads return 0
0x14       STATUS       RO     bits 3:0, slice k has a miss outstanding
0x20-0x3C  DESC_STAGE   RW     descriptor words 0 to 7
0x40       CNT_HITS     RO     hits accepted at all ports
0x44       CNT_PRIMS    RO     primitives returned (beat 2 sent)
0x48       CNT_MISSES   RO     L2 requests taken
0x4C       CNT_ERRORS   RO     primitives returned in error
========== ============ ====== ================================================================

A write to a read-only register gets OKAY and has no effect. Bits that the map
does not name read as 0 and are ignored on write.

The counters wrap at 2^32. A counter or ``ERR`` flag changes within two cycles
of ``core_clk`` after the event that it records. A commit whose word 6 holds a
width outside 8 to 16 still writes the entry, and sets ``COMMIT_WIDTH``.
``INVALIDATE`` clears every valid bit of every slice in one cycle.

Requests that meet on one address or resource
---------------------------------------------

Two hits on one block
    Both are served with the block's data. The first lookup misses and fills,
    the slice stalls, and the second lookup is made after the fill and hits. A
    block is never filled twice at once.

A descriptor commit during hits on that mesh
    Each primitive reads the table once and uses one descriptor for all its
    vertices, the old or the new one. Every hit accepted after the commit's
    response has completed uses the new one. For hits accepted before, the
    order is free.

An invalidate during a fill
    A fill lasts from the lookup that misses to its second response beat.
    The fill writes its data but does not set its valid bit. The hit that
    missed then misses again and fills again. Every hit accepted after the
    invalidate's response has completed misses on every block that was
    resident.

AHB access against redirects on the descriptor table
    A commit or load takes the table port for one cycle and the redirect stage
    waits for that cycle. Which of the two goes first is free.

A miss in one slice
    The slice stops its bank until the fill has ended. Ports are served in
    order, and the redirect queues fill with records for that slice, so
    traffic behind a hit for it waits too, and after a few tens of cycles the
    whole injector can wait for the fill. This is intended. Nothing is lost
    or repeated.

Resets
------

``core_rst_n`` is an asynchronous input. It is synchronized by two flops in each
clock domain, on assertion as on release, so both clocks must run while it is
low. ``fab_rst_n`` is the AHB-Lite HRESETn of the slave and reaches it without a
synchronizer. It may be asserted at any time and must be released synchronously
to ``fab_clk``, after a rising edge, with the timing of the other AHB inputs
(1.1 ns of the 2.5 ns cycle outside the block). Each reset must be held low for
at least 40 ns, which is 40 cycles of ``core_clk`` and 16 cycles of ``fab_clk``.
The two may be asserted and released in any order.

================ ==============================================================
item             from the fourth core_clk edge after core_rst_n falls
================ ==============================================================
hitp_ready       low, and stays low for a few cycles after the release
vtxp_valid       low
l2_req_valid     low
l2_rsp           every beat dropped
AHB              an access whose address phase ends at the third edge of
                 ``fab_clk`` after the fall or later gets an ERROR response, and
                 an access in flight gets either its normal response or ERROR
cache            every valid bit cleared, and the descriptor table kept
registers        cleared to their reset values
================ ==============================================================

At the first three edges a hit can still be accepted, a vertex beat sent and an
L2 request taken. They are lost with the rest of the work in flight. A hit
accepted then returns no beats, and a primitive can stop after one or two of
its beats.

The core logic works normally from the third edge of ``core_clk`` after
``core_rst_n`` rises, and a port takes no transfer before that. ``hitp_ready``
rises within 8 cycles of ``core_clk`` after the release. The fabric side needs
up to 4 cycles of ``fab_clk`` to see the release. An access whose address phase
ends within those 4 cycles gets either ERROR or its normal response, and every
later one is served.

The slave takes the reset at the first ``fab_clk`` edge after ``fab_rst_n``
falls, or at the second if the fall comes within the setup time of the first.
From then until the release, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY
and no transfer is taken. An access whose data phase has not completed when
the slave takes the reset is carried out once with the data that the master
drove before the reset, or not at all. The slave
leaves reset at the first ``fab_clk`` edge after the release, so an access may
start in the first cycle and is served normally, with wait states as needed.
The core domain goes on working, and the descriptor table and every core
register keep their values.

``fab_clk`` may stop while no AHB access is in progress and ``fab_rst_n`` is
high, and the core domain goes on working.

An access caught by either reset is carried out once or answered with ERROR,
and never carried out twice. The AHB address, write data and read data are
held in registers that no reset clears. They are loaded only when a new access
starts with the handshake idle on both sides, so a reset of one side never
changes what the other side is still reading.
