Integration notes
=================

``pdi_top`` is one L-shaped partition that holds four hardened ``pdi_slice``
blocks and the two descriptor table macros. Chip integration receives the top
as a block with its own views, and the slice views only for flat analysis.
The design is not signed off. The open items are listed at the end and in
signoff/pending, each with its figure and run.

Views
-----

``make handoff`` builds every view from the committed files into
``build/handoff/`` and writes ``MANIFEST.txt``, which gives each file's
checksum, size and the flow stage and commit that wrote it.

=============== =================================================== ===========================================
view            pdi_top                                             pdi_slice
=============== =================================================== ===========================================
GDS             ``6_final.gds``, with the slices' own layout         ``6_final.gds``
LEF             ``pdi_top.lef``, the L outline with the notch        ``pdi_slice.lef``, 136.08 x 131.76 um
                obstructed
Liberty         ``pdi_top_{slow,typical,fast}.lib``                   ``pdi_slice_{slow,typical,fast}.lib``
netlist         ``6_final.v``                                        ``6_final.v``
SPEF            ``6_final.spef``                                     ``6_final.spef``
SDC             ``pdi_top.sdc`` (func), ``pdi_top_shift.sdc``         ``pdi_slice.sdc``, ``pdi_slice_shift.sdc``
supplies        ``pdi_top_bumps.toml``, bump feed points a rail       supply pins on M6
=============== =================================================== ===========================================

Each Liberty view is written in a session of its own corner, from the
extracted parasitics, with the SDC's port environment but without its driving
cell. The kit has one set of RC rules, so one SPEF serves every corner. The
SRAM views are typical only, so every path through an SRAM is an estimate at
the slow and fast corners.

Clocks
------

============ =========== =========================================== ====================================
clock        period      enters                                      serves
============ =========== =========================================== ====================================
``core_clk`` 1.0 ns      bend, south edge, west of the descriptor    every core register, the slices and
                         table                                       all 18 SRAMs
``fab_clk``  2.5 ns      east end of the short leg                   the AHB-Lite slave only
============ =========== =========================================== ====================================

The two clocks are asynchronous. Inside the top, ``core_clk`` reaches the
slices through a fixed distribution, matched so that the four slice clock
pins arrive within about 11 ps of each other (278.7 to 290.1 ps at SS,
placement estimate of ``top-cts-4``), and the top's registers are balanced to
the slices' mean insertion of 247 ps at SS (the middle of 197 and 298 ps in
the slice's view). Integration should treat the top's clock pin as a sink
with the insertion of its Liberty view.

Resets and modes
----------------

Both resets are active low. ``core_rst_n`` is asynchronous and is synchronized
in each clock domain, so both clocks must run while it is low. ``fab_rst_n`` is
the AHB slave's HRESETn. It may fall at any time, is released synchronously to
``fab_clk``, and ``fab_clk`` must run while it is low. Each must be held
for at least 40 ns (40 cycles of ``core_clk``, 16 of ``fab_clk``), alone or
together, in any order. What each reset does alone is given in the interface
document, section Resets.

============ ===================== =================================================
mode         clocks                test controls
============ ===================== =================================================
``func``     1.0 GHz and 400 MHz   ``scan_en`` = 0, ``test_mode`` = 0, ``scan_out`` = 0
``shift``    both at 100 MHz       ``scan_en`` = 1, ``test_mode`` = 1
============ ===================== =================================================

The func constraints hold ``scan_en`` and ``test_mode`` at 0, so they time
every functional path, the registers behind clock gates included, but neither
test control. The shift constraints hold neither pin (held at 1, ``test_mode``
would stop OpenSTA's clock at every clock gate), and time the chains, every
gated register, the functional paths through the scan flops' data inputs and
both test control trees at 100 MHz. The test controls get the 2 ns of the
other shift ports at the top's pins and 4 ns at a slice's, which leaves the
top 2 ns for its own tree.

Scan chains
-----------

Each chain runs in one clock domain. The lengths are traced in the routed
netlists (``make check-scan`` on ``slice-route-3`` in ``top-route-1``).

========== ========== ====================== ========================== ==========
chain      clock      runs through           ports                      length
========== ========== ====================== ========================== ==========
0, 2, 4, 6 core_clk   slices 0 to 3, first   ``scan_in[2k]``,           3,168
                      chain                  ``scan_out[2k]``
1, 3, 5, 7 core_clk   slices 0 to 3, second  ``scan_in[2k+1]``,         3,169
                      chain                  ``scan_out[2k+1]``
8          core_clk   top core registers     ``scan_in[8]``,            5,491
                                             ``scan_out[8]``
9          fab_clk    top fabric registers   ``scan_in[9]``,            84
                                             ``scan_out[9]``
========== ========== ====================== ========================== ==========

Port budgets
------------

The budgets outside the top are the specification's. Inside, every hop between
the bend and a slice is one cycle, split at the slice's pins: the slice keeps
300 ps of each hop for its own input or output register, which sits beside
the pin, and the bend 700 ps for its register, the wire over the slices below
and the channel repeaters. Early, the bend keeps 0 ps: the slice's inputs
may change at its mean clock arrival, and its outputs hold until then. Both
are set in the slice's SDC against the mean clock arrival of its port
registers (commit ``f0d9f63``). The first split gave the slice 450 ps and the
bend 550 ps; the hop to slice 3 is about 300 um with cells only in the
channels, and slice 3's ``miss_valid`` took 670.4 ps outside the slice in
the routed top (own-checks-8).

============ ========================================================== =====================
group        ports                                                      outside
============ ========================================================== =====================
hit          ``hitp_valid``, ``hitp_data``, ``hitp_ready``              350 ps
vertex       ``vtxp_valid``, ``vtxp_beat``, ``vtxp_data``               450 ps
L2           ``l2_req_*``, ``l2_rsp_*``                                 550 ps
AHB-Lite     ``ahb_*``, on ``fab_clk``                                  1.1 ns
slice, each  command bus, return beats, L2 fill, control                700 ps max, 0 ps min
slice, shift ``scan_en``, ``test_mode``                                 4 ns max, 0 ps min
============ ========================================================== =====================

``make check-port-budgets`` times each slice's pins in its placed context of
the routed top (``slice-eco-7`` in ``top-eco-17``, flat, extracted, run
own-checks-8) and takes the part of each hop outside the slice against the
slice's budgets, which were then the first split's 550 ps late and 0 ps
early. It failed, in func:

======== =================================== ===================================
slice    late, worst of SS and FF            early, worst of SS and FF
======== =================================== ===================================
0        ``rdr_valid``, 346.3 ps (SS)        ``cmd_data[103]``, -39.7 ps (FF)
1        ``cmd_data[75]``, 385.7 ps (SS)     ``ret_req_valid``, -59.0 ps (FF)
2        ``cmd_data[83]``, 499.8 ps (SS)     ``ret_req_port[1]``, -24.4 ps (FF)
3        ``miss_valid``, 670.4 ps (SS)       ``scan_in[0]``, +43.6 ps (FF)
======== =================================== ===================================

Flat timing of both levels passes on the same netlists (setup +17.0 ps,
hold +3.0 ps, own-checks-8), so these are misses of the split of each hop,
not of timing. Slice 3's ``miss_valid`` (5 pins late in func, 37 in shift)
runs through the top's repeater chain to the L2 port; the early misses of
slices 0 and 1 (63 and 142 pins at SS) are at the top's hold buffers by the
slice pins, and slice 0's clock pin arrived about 80 ps after slice 1's at
SS in the routed top of ``top-eco-11``. In shift the same pins miss by the
same figures; the shift constraints then held ``test_mode`` at 1, as func
holds it at 0, so it was not judged.

By port group, the worst margins against the two budgets over the four
sessions (func and shift, SS and FF) are, late and early, in ps:

========= ================ ================ ================ ================
group     slice 0          slice 1          slice 2          slice 3
========= ================ ================ ================ ================
request   +341.6 / -7.5    +175.9 / -25.3   +154.6 / +0.3    -50.5 / +78.5
redirect  +203.7 / -9.2    +168.5 / -38.1   +112.5 / +13.7   -2.9 / +93.4
command   +271.0 / -39.7   +164.3 / -18.0   +50.2 / +25.8    -57.4 / +62.7
miss      +287.0 / +20.4   +221.7 / +64.5   +25.1 / +158.7   -120.4 / +251.8
return    +213.1 / -13.9   +218.5 / -59.0   +120.9 / -24.4   -9.9 / +86.5
control   +389.9 / -13.7   +230.9 / +83.3   +171.1 / +91.2   +69.4 / +158.2
scan      +210.7 / -11.1   +210.4 / +12.6   +151.3 / +38.9   +110.3 / +43.6
========= ================ ================ ================ ================

Slice 3 missed the late budget on every group but control and scan, and
slices 0 and 1 missed the early budget on most of theirs. The late side is
distance: the new split gives the bend 150 ps more, so the same outside
figures would leave slice 3's ``miss_valid`` 29.6 ps inside it (worked out
from own-checks-8, not measured on the new slice). The early side is the
top's clock: slice 0's clock pin arrived about 75 ps after slice 1's, so the
data that the top launches reaches slice 0 early against slice 0's clock,
and slice 1's outputs reach the bend's registers early against theirs. The
early budget is therefore kept at 0 ps, to be met by matching the slice
clock pins and by the top's hold repair, and not moved into the slice as
hold buffers on every port of all four slices. The slice is rebuilt and
signed off on the new split (``signoff-slice-14``, runs/eleventh_pass.rst);
the top's rebuild on it (``top-route-10``) has reached global route only,
so no context has been measured against it.

Latency
-------

``make check-latency`` drives one hit at a time through every combination of
hit port, index slice and vertex slice on the routed netlists and counts core
cycles from the accepting edge to the first beat. All 64 combinations take 24
cycles, so each of the 16 port and slice pairs measures 24 cycles, within the
bound of 24 (routed slice ``slice-eco-7`` in the routed top ``top-eco-17``,
run own-checks-8).

==== ============ ======== ======== ======== ========
port index slice  vertex 0 vertex 1 vertex 2 vertex 3
==== ============ ======== ======== ======== ========
0-3  0-3          24       24       24       24
==== ============ ======== ======== ======== ========

Power and drop
--------------

The slice draws 30.2 mW at the workload, about 21 mW of it in its four SRAMs
(``signoff-slice-14``), and the whole block drew 147 mW in the first full pass
(``signoff-top-1``). SRAM power is the specification's estimate: 4.0 mW for
each 256x128 macro and 0.8 mW for each 64x28 macro. The static drop limit of
3% is split as 0.5% inside a slice, which feeds from its own M6 pins, and 2.5%
in the top, which is fed from bump areas on M9 about 40 um apart for each rail
(61 for VDD and 76 for VSS on this outline). The slice drops 0.38% at most,
at the east tag macro (``signoff-slice-18``), and the top 1.42% (VDD)
and 1.60% (VSS) (``signoff-top-8``).

Cell counts
-----------

============= ============ ============== ========================================
level         estimate     this pass      reason
============= ============ ============== ========================================
``pdi_slice`` 26,000       43,454 synth,  three dequantize lanes (about 6,100 cells
                           54,131 placed  each) and about 9,000 hold buffers on the
                           and routed     chains (``signoff-slice-18``)
``pdi_top``   16,000       19,223 synth,  the crossbars of an 832-bit return bus,
                           41,344 placed  about 9,000 hold buffers after the tree,
                                          3,489 cells of the first ECO, 956 of
                                          the second and 122 of the touch-up
                                          (``signoff-top-8``)
============= ============ ============== ========================================

Open items
----------

Each item stands in signoff/pending with its figure and run.

- The RTL that is handed off has six primitive buffers per slice, redirect
  queues of twelve records, request queues of four, the return crossbar's
  choice of the slice with the most primitives waiting and its second round,
  an open turn with a pointer of its own in the redirect stage and the
  return crossbar, and ``fab_rst_n`` as the AHB slave's HRESETn. The slice
  is laid out on it (``slice-route-12`` and its ECO ``slice-eco-12``) and
  signed off on it (``signoff-slice-18``: setup +3.6 ps, hold +4.0 ps, and
  again on the same layout rebuilt as ``slice-eco-14`` in
  ``signoff-slice-20``), at 53.65% placed utilization. The top on it is
  routed (``top-route-14``) and taken through the first of its five ECO
  stages (``top-eco-26``, -674.8 ps in the flow's final report), and is not
  signed off, so its views are not yet part of the hand-off. The top's figures below are
  of the last finished top, whose RTL is that of ``25afd06``, on the slice
  of the first split (``signoff-slice-12``, on ``slice-eco-7``).
- Throughput with random slices is 1000 primitives per 1000 cycles in the
  bench (29,987 to 30,003 primitives in 30,000 cycles on seeds 1 to 12,
  ``bench-9``). The descriptor port still idles in a few cycles of 30,000,
  when all four vertex slices are full at once.
- Top (``signoff-top-8``, on ``top-eco-17``, the touch-up ECO of variant
  ``eco3``): setup (+17.0 ps), hold (+4.0 ps), capacitance, the port
  buffers, the clock pins, port register skew and drop pass. 14 pins are
  over the slew limit: one at 547.3 ps on a net that the touch-up's own
  repair split and FastRoute took round slice 1, and 13 within 21 ps of the
  limit on legs across slice 1 whose capacitance rose when the touch-up
  routed every net again (runs/ninth_pass.rst).
- The slice clock pins arrive 283.6 to 358.8 ps at SS in the routed top
  (``make -f flow/pdi_top/Makefile clock-pins`` on ``top-eco-18``), against
  about 20 ps of spread planned. The first ECO now matches them on the
  extracted parasitics: on ``top-route-10`` they read 305.5 to 375.7 ps,
  and ``top-eco-19`` moved whole delay buffers to bring each nearest the
  mean of 334.2 ps; its route has not finished. On this RTL they read
  299.7 to 394.2 ps at SS on ``top-route-14``, and ``top-eco-26`` added
  three delay buffers to slice 1's branch and took one from slice 2's; the
  pins have not been measured on its routed result.
- Flat timing passes on the first split; the slice port budgets failed on
  it (the table above) and have not been measured on the new split.
