Yamdrok-PDI specification
=========================

The primitive decode injector (PDI) sits between the ray traversal unit and the
shader launcher of a ray-tracing cluster. For every ray hit it receives a
reference to a primitive in compressed geometry, and it returns the three
vertices of that primitive as FP32 positions and normals, one 208-bit beat per
vertex. There is one injector per cluster.

Geometry lives in L2 as 64-byte compressed blocks. Four identical decode
slices each cache a quarter of the blocks, chosen by the low two bits of the
block address. A hit first visits the slice that owns its index block, which
decodes the primitive's three vertex indices and the address of the vertex
block that holds them. The hit is then redirected to the slice that owns that
vertex block, which unpacks and dequantizes the three vertices and sends them
back through the return crossbar. The top level holds the crossbars, the
descriptor table, the L2 port and the AHB-Lite control interface, and sits at
the bend of an L-shaped outline.

The ports, formats, registers and reset behaviour are in the interface
document. This document covers the structure, the clocks, the floorplan and
the budgets behind them.

Levels and names
----------------

============== ================= ==============================================
item           name              notes
============== ================= ==============================================
top level      ``pdi_top``       L-shaped, routes on M1 to M7
hardened block ``pdi_slice``     ``u_slice0`` to ``u_slice3``, routes on M1 to M6
core clock     ``core_clk``      1.0 GHz, every core register and all 18 SRAMs
fabric clock   ``fab_clk``       400 MHz, asynchronous, the AHB-Lite slave only
resets         ``core_rst_n``,   active low, ``core_rst_n`` synchronized in each
               ``fab_rst_n``     domain, ``fab_rst_n`` released synchronously
modes          ``func``,         ``shift`` runs both clocks at 100 MHz with
               ``shift``         ``scan_en`` and ``test_mode`` at 1
sizing         ``LANES``         dequantize lanes per slice, in ``pdi_pkg``
============== ================= ==============================================

``LANES`` is a package constant rather than a module parameter, because the
slice is hardened and is instantiated four times without parameter overrides.
The top reads the same constant for its return grant spacing.

Operation
---------

A hit moves through these steps when both of its blocks are resident.

1. The port's two-entry skid buffer takes the record. ``hitp_ready`` is the
   registered "not full" of that buffer.
2. The request crossbar picks, for each slice, one port head that targets it,
   in round-robin order, when the slice's request queue has a credit.
3. The index slice reads both tag ways of the set, compares, and reads the
   256-bit half row that ``prim_index[3]`` names from the matching way. It
   decodes the header and the record, and sends a redirect record to the bend.
4. Each redirect queue offers its oldest record whose vertex slice has a
   command credit. The redirect stage takes one offer in round-robin order,
   from the queues with four or fewer free entries first, reads the mesh's
   descriptor and puts the redirect command on the broadcast command bus
   with the valid bit of the vertex slice.
5. The vertex slice looks up the vertex block and asks the bend for the hit's
   port as soon as the tag compares. As the two half rows leave the data
   macros, it cuts out the primitive's three vertices, splits their position
   codes by width and keeps them, with the normals still octahedral-coded, in
   one of six primitive buffers. When the grant returns, it sends the three
   vertices, one a cycle, into its dequantize lanes, and each lane decodes
   the normal component of its axis.
6. The return crossbar passes each beat to its port's output register.

A miss in either slice stops the slice's bank. The slice sends the block
address to the L2 port, which takes one request a cycle from the slices in
round-robin order. The two response beats come back on the command bus, which
gives them priority over redirects, and are written into the victim way. The
tag and the valid bit are written last, and the lookup that missed is made
again.

Index lookups and vertex fetches wait in separate queues in the slice. Vertex
fetches have priority at the bank, so a slice never waits for its own redirect
output. Ports are served in order. A redirect queue lets a record pass older
ones whose vertex slice has no command credit, but the records for a stalled
slice stay in the queue and take its entries. One miss can therefore hold the
whole injector for the length of a fill, as the interface document states.

Units
-----

=========== ======================= ==========================================================
level       unit                    function
=========== ======================= ==========================================================
top         ingress                 two-entry skid buffer per port
top         request crossbar        per slice, round-robin among port heads, with credits
top         redirect queues         twelve records per slice, the oldest with a command credit
                                    offered
top         redirect stage          round-robin among the four queues' offers, nearly full
                                    queues first with an open turn after each pick that passed
                                    a queue over, one descriptor read a cycle (two
                                    ``fakeram_256x128``)
top         command bus             one bus to all slices with a valid per slice, carrying a
                                    redirect with its descriptor or an L2 fill beat
top         return crossbar         per port, grants of three consecutive beat cycles, the slice
                                    with the most primitives waiting for the port first with
                                    an open turn after each grant that passed a slice over,
                                    and a second round for ports left over
top         L2 port                 round-robin over the slices' misses, responses by ID
top         AHB slave and CDC       fabric registers near the pins, one request and acknowledge
                                    handshake with held data into the core domain
top         control and status      staging and commit, invalidate, error flags, counters
slice       queues                  request and command queues sized by the credits
slice       bank                    two ``fakeram_256x128`` give a 256-bit row at
                                    ``{set, way, half}``; two ``fakeram7_64x28`` hold one way
                                    of tags each
slice       lookup                  tag read of both ways, compare, way select into the data
                                    address; valid and LRU bits in flops
slice       fill                    victim choice, two data writes, then tag and valid
slice       index unpack            header and one record from a half row, delta decode
slice       vertex unpack           vertex cut-out and width split from the half rows, six
                                    primitive buffers, one vertex a cycle into the lanes
slice       dequantize array        ``LANES`` lanes, each with the normal decode of its axis,
                                    and the beat assembly
=========== ======================= ==========================================================

Memories, clock gates and synchronizers are used only through wrappers
(``pdi_sram_256x128``, ``pdi_sram_64x28``, ``pdi_sync``, ``pdi_reset_sync``).
The SRAM models give read data in the cycle after the read and unknown data
after a cycle without a read, so every read result is captured at once.

Slice interface
---------------

Every slice output comes straight from a register, and every slice input goes
straight into one. A hop between the bend and a slice is therefore one cycle
for every slice, and the port budgets are the same in all four contexts.

============== ===== ======= ==================================================================
port           dir   width   function
============== ===== ======= ==================================================================
core_clk       in    1       core clock
core_rst_n     in    1       synchronous reset from the bend, registered once more inside
scan_en        in    1       scan shift enable
test_mode      in    1       test mode
scan_in        in    2       scan chain inputs
scan_out       out   2       scan chain outputs, 0 in the RTL, the last flop once stitched
req_valid      in    1       hit for an index lookup
req_port       in    2       port that took the hit
req_hit        in    64      hit record
req_credit     out   1       one request queue entry freed
rdr_valid      out   1       redirect record
rdr_data       out   76      redirect record (``rdr_t``)
rdr_credit     in    1       one entry of this slice's redirect queue at the bend freed
cmd_valid      in    1       command for this slice
cmd_fill       in    1       the command is a fill beat
cmd_data       in    265     redirect command (``cmd_rdr_t``) or fill beat (``cmd_fill_t``)
cmd_credit     out   1       one command queue entry freed
miss_valid     out   1       a miss, one cycle
miss_addr      out   36      block address of the miss
ret_req_valid  out   1       one primitive ready to return
ret_req_port   out   2       its port
gnt_valid      in    1       grant of three beat cycles
gnt_port       in    2       the granted port
ret_valid      out   1       vertex beat
ret_port       out   2       its port
ret_beat       out   2       its number
ret_err        out   3       error classes of its hit
ret_data       out   208     the beat
inval          in    1       invalidate every valid bit
============== ===== ======= ==================================================================

The rules of the interface:

* Credits start at the queue depth in ``pdi_pkg`` after reset. The bend sends a
  request or a redirect command only with a credit, and the slice sends a
  redirect record only with one. A credit pulse returns one.
* A fill beat (``cmd_fill``) needs no credit and is taken in any cycle. The
  bend sends fill beats only to a slice with a miss outstanding.
* ``miss_valid`` is one cycle long. A slice has at most one miss outstanding,
  which ends when both fill beats have arrived.
* ``miss_addr`` holds from the cycle of ``miss_valid`` until the miss ends.
  The L2 port takes it one cycle after ``miss_valid``, so the path from slice
  3 at the end of the long leg has two cycles.
* ``ret_req_valid`` is sent once for each primitive, once its vertex block's
  tag has compared. The bend keeps a count of such requests for each slice and
  port. A grant takes one, and a slice gets at most one grant in any
  ``GRANT_GAP`` cycles.
* A slice launches the three beats of its oldest ready primitive for the
  granted port on three consecutive cycles, a fixed number of cycles after the
  grant was launched. That number is the same in every case, so two grants of
  one port that are ``GRANT_GAP`` or more apart never overlap at the bend.

Latency
-------

Cycle 0 is the edge that accepts a hit, and the latency is the first edge at
which its beat 0 is valid at the port. Every hop between the bend and a slice is
one cycle for every slice, and every unit has a fixed number of stages, so the
latency without contention is equal for all port and slice pairs.

====================================================== ====== =======
stage                                                  cycles total
====================================================== ====== =======
ingress register, request crossbar                     2      2
bend to index slice                                    1      3
tag read, data read, unpack and delta decode           3      6
index slice to bend                                    1      7
redirect choice and descriptor read, command register  2      9
bend to vertex slice                                   1      10
tag read, two data reads, cut-out, buffer complete     4      14
port grant, if not hidden under the data reads         1      15
buffer read, int-to-single, multiply (2), add (2)      6      21
vertex slice to bend                                   1      22
return crossbar and output register                    1      23
====================================================== ====== =======

The totals count the edge that loads each register, so beat 0 is loaded into
the port's output register at edge 23 and is seen valid by the launcher at
edge 24, which is the figure that the interface defines and the testbench
measures. With ``LANES`` = 3 the latency is therefore exactly at the bound of
24, and every port and slice pair gives the same figure. With two
lanes, beat 0 waits two more cycles for the third vertex, so the grant must be
hidden under the data reads and one more cycle saved elsewhere to stay at 24.
With four lanes the beats are assembled in one more register, so the latency
is 25, and the throughput is that of three lanes because a port still takes one
beat a cycle. The measured figures are
in the README with the run that made them.

Throughput
----------

The target is one primitive a cycle in aggregate, with blocks resident and
spread evenly over the slices, and each hit's index and vertex slice drawn
independently and uniformly.

============================ ========================= ===================================
resource                     demand a primitive        load at one primitive a cycle
============================ ========================= ===================================
descriptor table port        1 read                    1.0 of the port, the binding limit
slice bank, data macros      1 index + 2 vertex reads  0.75 per slice
slice bank, tag macros       2 lookups                 0.5 per slice
dequantize lanes (3)         9 lane cycles             0.75 per slice
slice return link            3 beats                   0.75 per slice
vertex port                  3 beats                   0.75 per port
============================ ========================= ===================================

The descriptor port binds, so any idle redirect cycle under full load shows in
the figure. A four-port switch with one queue per input saturates near 0.655 of
its ports, which is below the 0.75 needed. That is why a slice holds several
decoded primitives, asks for a port as soon as a tag compares, and ships
whichever is granted first, and why the bend grants each port three
consecutive beat cycles.

The number of primitive buffers follows from the time that one is held. A
buffer is taken when the vertex fetch is issued and freed when the third
vertex has gone to the lanes, at least eight cycles later (the Latency
table, from the vertex slice's tag read to the end of the unpack stage). At a
quarter of a primitive a cycle a slice therefore keeps about two buffers busy
with no wait for a port at all. Six buffers leave about four primitives
waiting, for different ports, so a slice usually has one for whichever port
comes free.

A vertex slice that falls behind fills its command queue (four entries), and
the redirect stage must then find work for the other three. The redirect
queues hold twelve records each and offer the oldest one whose vertex slice
has a credit, so one full slice does not stop the descriptor port while
records for the others wait.

Two more things keep the descriptor port busy. The first is the return
crossbar's choice. Each free port is offered to the slice with the most
primitives waiting for it, and a port whose offer went to a slice that took
another port is given, in the same cycle, to a free slice left over that
wants it. A port and a slice that miss each other for one cycle fall out of
step with the rest, and from then on find partners less often. The second is
the redirect stage's order. A redirect queue that fills with records for a
slow vertex slice stops its index slice, and since every hit port serves its
hits in order, all four ports soon wait for that one slice and the other
queues run dry. The redirect stage therefore takes from queues with four or
fewer free entries first. A queue that is not crowded must still be served
while the others stay crowded, so a pick that passes over an offer gives the
next pick to all queues with an offer, in a round-robin order of its own. For
example, with index slices 0 and 1 sending a steady stream to one vertex
slice and a single hit waiting in slice 3's queue, every second pick is such
an open turn, and slice 3 is served within four of them. In general a queue
with an offer is passed over by at most 16 picks in a row, as "Formal proof
of the turn arbiter" shows. A pointer shared by both kinds of pick would
alternate between slices 0 and 1 for ever. The return crossbar's ports pass
over a slice in the same way and take the same open turn. Short request queues (four entries) help in the same way as the
crowded queues going first, because fewer hits wait at a slice that is slow
to take them.

With blocks resident and random slices, the redirect stage is still idle in
a few cycles of 30,000, when all four vertex slices are full at once. The
figure that the workload measures is therefore one primitive a cycle to
within the primitives in flight at the two ends of its window. Over 30,000
cycles on seeds 1 to 12 it measured 29,987 to 30,003 primitives, 0.9996 to
1.0001 a cycle, the worst on seed 8 (bench run ``bench-9``).

Clocks and resets
-----------------

``core_clk`` enters on the bend's south edge. The slices get a distribution of
their own, built before the top's clock tree is used for timing. A root buffer
at the entry drives two branches. The long leg's branch has a buffer in the
middle of the bend and then one trunk buffer in each channel, so every segment
over a slice runs from one channel to the next (141.6 um). The short leg's
branch turns east at the top of the bend and runs along the spine. A leaf
buffer under each slice's clock pin drives the pin. Delay buffers in front of
the leaves of the earlier slices bring the four pins within 10 ps of the
latest at SS. The distribution's wires are routed at twice the width and twice
the spacing, and its cells are fixed once legalized, so no later stage moves
them.

The tree builder sees only the top's registers. Their mean clock arrival is
then brought to the slices' mean arrival at their pins plus the slices' mean
insertion delay, which is the middle of the clock tree paths in the slice's
timing view, by a chain of buffers between the entry and the register tree's
root. A hop between a top register and a slice register therefore sees about
the same clock at both ends, and the per-slice port budgets hold for every
slice. ``fab_clk`` serves only the end of the short leg.

The core reset is synchronized by two flops and then used synchronously.
ASAP7 scan flops have no asynchronous reset. The synchronized core reset is
registered again at the bend for each slice and once more inside it. The
fabric side also synchronizes ``core_rst_n`` for itself, so that it answers
AHB accesses with ERROR during a core reset. ``fab_rst_n`` is the AHB-Lite
HRESETn of the slave and is released synchronously to ``fab_clk``, so it
resets the slave's registers directly, without a synchronizer. Clock gates
are inserted by synthesis, and the reset is part of every gated register's
enable, so gated registers take their reset values. The L2 request registers
and their arbiter are not gated: ``l2_req_ready`` decides their load in the
cycle it arrives, and a clock gate would need it about 250 ps before the
registers' clock.

The minimum reset length of 40 ns covers, for the core reset, two synchronizer
stages, the two reset registers on the way to a slice and the fabric side's
synchronizer (three fabric cycles, 7.5 ns), with a complete handshake of about
eight fabric cycles (20 ns). It is the same for the fabric reset.

Floorplan
---------

The outline is an L around the traversal unit's corner. The long leg runs north
along the west edge, the short leg runs east along the south edge, and the bend
is the south-west corner.

============== ================= =============================================================
region         size (um)         contents
============== ================= =============================================================
slice          136.08 x 131.76   data macros on the east and west edges with their pins
                                 facing the logic, tag macros beside the address pins, all
                                 slice pins on the south edge on M5
bend           137.81 x 183.60   descriptor table, the crossbars, output registers, clock entry
long leg       137.81 wide       slices 1, 2 and 3 north of the bend, 11.88 um channels between
short leg      50 tall           spine north of slice 0, buffers and wires to the leg's end
short leg end  25 x 183.60       L2 port registers, the AHB slave and ``fab_clk``
============== ================= =============================================================

The slice holds two data macros of 16.72 x 84 um, two tag macros of 14.63 x 6
um (2,985 um2 of macros) and, with ``LANES`` = 3, about 43,600 cells. At the
first synthesis these took 6,186 um2 with every flop counted at its scan twin's
area. At 54% utilization, with the taps and 1% of growth for the test control
trees and the slew repair of placement, that needs a core of about 17,300
um2. We made the slice near square, 133.92 x 129.60 um of core inside a 1.08
um margin, because a slice grown only in height (112 x 157.7 um in the first full pass)
gave an L of 719 x 251 um, 2.9 to 1, and put slice 3 115 um further from the
bend. The square slice gives outer edges of 615.60 x 298.94 um, 2.06 to 1, a
bounding box of 184,030 um2, and its 84 + 2.16 + 6 um macro stacks still fit
its east and west edges. The core height is a whole number of 2.16 um steps
(rows and M4 tracks), and the width a whole number of 0.432 um steps, so the
slices sit on the top's site and M5 grid. Slices 1 to 3 are placed R0 with
their pins to the south, and slice 0 is mirrored (MX) so that its pins face
north into the spine. No slice is rotated.

Wires to slices 2 and 3 run north on M7 over the slices below them, which use
nothing above M6, and drop to the pins in the channel under their slice. The
channel rows run the full width of the leg and take taps, and each holds the
clock buffers and repeaters for the slice above it. Hit ports 0 and 1 enter on
the long leg's notch edge, between the bend and slice 1. Hit ports 2 and 3 enter
on the short leg's notch edge, at the west end of the spine. The vertex outputs
leave on the bend's west edge. The L2 port and the AHB interface are on the east
end of the short leg. Global placement draws the L2 port toward the slices it
serves, so its cells are moved into the leg's end after global placement,
beside their pins. A fill beat then needs a cycle of its own for the 450 um
from the end to the bend, so the redirect stage registers the beat and the
L2 port's early flag before its arbiter and the command bus register. The
flag still leads the beat by one cycle, and a fill reaches its slice one
cycle later than it would from an L2 port beside the bend.

Power
-----

Each slice has M1 and M2 rails and M5 and M6 straps 5.4 um apart for each
rail, with its supply pins on M6. The tag macros draw their current from thin
M4 stripes across a 14.6 um body, so they get M5 pairs of their own every 1.08
um, and two more M6 pairs of each rail cross the tag macros, at a quarter
and three quarters of their height. The top adds M7 straps and an M8 and
M9 mesh that carries power only, fed from bump areas on M9 about 40 um apart
for each rail. The top's grid is set
by region. Over slices 1 and 2 the M7 straps stay sparse, to leave M7 to the
wires of slices 2 and 3, while the bend, the spine and the short leg's end get
denser straps.
The static drop limit of 3% is shared as 0.5% inside a slice and 2.5% in the
top. Macro power is estimated at 4.0 mW for each 256x128 macro and 0.8 mW for
each 64x28 macro.

Test
----

Every register is scanned, the first stages of the synchronizers excepted.
Chains are stitched by location in each level, one clock domain to a chain. A
slice has two chains, and the top has one chain of core registers and one of
fabric registers. All ten chains reach the top's ports. In ``shift`` mode both
clocks run at 100 MHz, and ``scan_en`` and ``test_mode`` open every clock gate.
