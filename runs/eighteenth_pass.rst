Eighteenth pass
===============

The build folder of the earlier passes was gone again, so both levels start
from RTL. The top's RTL is that of ``4c52c4f`` (the bounded wait of
``55faabf`` and every repair before it), the slice's that of ``61ab440``.

Laying out both levels side by side
-----------------------------------

Until this pass the top waited for the slice's final views, so a build from
an empty folder spent the slice's whole flow before the top's synthesis
started. The top now takes the views of the slice's clock-tree stage
(``make -f flow/pdi_slice/Makefile early-views``, written from ``4_cts``
with placement-estimated parasitics, one session a corner, into a folder of
their own) for synthesis, placement, clock tree and detailed route. Its
final report, its ECO stages and everything after read the views of the
slice after its ECO. ``make layout`` runs the schedule at pinned thread
counts: the slice at 8 threads, the top at 7 to its detailed route beside
the slice, then the top's ECO stages at 12 (``3023cad``). From an empty build folder the
top's detailed route started 58 minutes after the slice's synthesis, and the
routed top was written 2 hours 48 minutes after it (file times of the
logs and databases).

The top's placement and route carry the slice's master from the early LEF in
their database, so the two LEFs must agree. The top's finish stage fails
when the outline or a pin differs, and prints any change of the
obstruction. On this pass the obstruction grew by 11 nm at both sides
(x = 0.133 to 135.923 um on the final LEF, 0.144 to 135.912 um on the early
one), because the routed slice's ``scan_out[0]`` and ``scan_out[1]`` wires
drop from M5 to M4 at x = 0.156 um and 135.900 um, at the slice's lower
corners. No other wire of the slice comes within 0.3 um of its side edges.
DRC of the merged GDS at the top's sign-off is the check of that corner.

The slice again (slice-route-14, slice-eco-14, signoff-slice-20)
----------------------------------------------------------------

``make -f flow/pdi_slice/Makefile views NUM_CORES=8`` at ``4c52c4f``. Stage
times: synthesis 2.4 minutes, floorplan 2.3, placement 8.4, clock tree 5.2,
global route 9.2, route 52 (of which the detailed route 48), finish 3.4,
ECO 43 and views 1.6, 2 hours 7 minutes in all. The detailed route ran
beside the top's clock tree and detailed route. It repeats ``slice-route-12`` and ``slice-eco-12``
exactly::

    detailed route   15,737  2,074  1,600  40  2  2  0 violations
    final report     worst slack +8.55 ps, no slew, capacitance or hold miss
    ECO route        1,457  576  548  4  0 violations (31.5 minutes)
    ECO report       worst slack +3.56 ps, no slew, capacitance or hold miss

``signoff run signoff/pdi_slice.toml -j 8`` on it (``signoff-slice-20``, 23
minutes beside the top's detailed route) gives SIGNOFF PASS: 29 checks
passed, with frozen, antenna, rebuilt, levels and faults not applicable.
Setup +3.6 ps, hold +4.0 ps, cell area 7,218.3 um2, and the record check
finds every figure within its tolerance of runs/signoff.csv.

The top (top-route-14)
----------------------

``make -f flow/pdi_top/Makefile route NUM_CORES=7`` on the early views,
started as soon as they were written, about 20 minutes after the slice's
start. Stage times: synthesis 1.3 minutes, floorplan 1.5, placement 14,
clock tree 16, global route 4.7 and route 111, of which the detailed route
took 107 (seven passes, 18,272, 2,074, 1,421, 63, 23, 23 and 0 violations,
24.6 GB at its peak). The finish stage then ran on the slice's final views
and GDS. The flow's reports::

    placed           slow setup -3.1 ps on 7 endpoints, hold -1.3 ps
                     fast hold -10.2 ps; 34,970 logic cells
    clock tree       wns -388.9 ps
    global route     wns -641.6 ps, tns -105,794 ps; 13,031 of wire overflow
    final report     wns -611.1 ps, tns -104,289 ps
                     setup 469, hold 349, slew 446, capacitance 4 violations

The placed misses are three command credits of the redirect stage (each
credit register to itself) and four token counters of the return crossbar
into a clock gate's ``ENA``, each within 3.1 ps. The worst path after the
route is the AHB crossing (``u_ahb_slave/word_hold[0]`` to
``u_csr/rdata_hold[0]``, 1,617 ps against its 1 ns bound), as on
``top-route-13``. Against ``top-route-12`` (RTL of ``61ab440``: -784.8 ps,
tns -35,000 ps, 281 setup and 121 hold endpoints) the worst slack is better
and the total worse.

Project checks on the routed netlists (own-checks-15)
-----------------------------------------------------

On the netlist of ``top-route-14`` (the base variant's final netlist, before
the top's ECO stages) and that of ``slice-eco-14``, copied aside so that the
running ECO stages could not change them:

=========================== ==================================================
check                       result
=========================== ==================================================
``make check-latency``      24 cycles for all 64 port, index slice and vertex
                            slice combinations, bench pass
``make check-scan``         2 slice chains of 3,262 and 10 top chains (eight of
                            3,262, one of 8,801, one of 83) shift without error
``make check-reset-x``      no unknown control output after reset, on the RTL
                            and on both netlists
``make check-slvt``         slice 2.4% of 54,131 cells, top 1.6% of 50,282
``make check-channels``     11.88 um between slices 1 to 3 and at the bend
``make check-utilization``  slice 53.65% placed, 59.09% after its ECO
=========================== ==================================================

Flat timing and the slice port budgets need the top's sign-off, which has
not run on this RTL.

First ECO stage (top-eco-26)
----------------------------

``make -f flow/pdi_top/Makefile eco5 NUM_CORES=12``, started when
``top-route-14`` had finished, ran the finish stage on the slice's final
views and then the variant ``eco``. The slice clock pins read 373.8, 299.7,
388.7 and 394.2 ps at SS on the extracted parasitics (mean 364.1 ps); the
stage added three delay buffers to slice 1's branch and took one from slice
2's. The repair on the extracted parasitics::

    before repair           -611.1 ps, tns -107,383 ps; 394 slew, 4 capacitance
    after design repair     -96.6 ps; 7 slew, 0 capacitance
    after timing repair     setup -13.1 ps, hold +20.0 ps (estimate), 6 slew
    6,985 cells added, 275 resized; wires of 51,653 nets taken up for the full route

The global route reported 15,976 of overflow. The detailed route took 112
minutes and ended with 2 violations after its 64th pass (19,930, 2,520,
2,117, 115, 28 and 21 in the first six): two shorts on M6 between top nets
(``table_rdata[159]`` and ``net33918``) and slice 0's obstruction at
x = 137.95 um, y = 127.3 um, at the slice's upper corner next to the spine.
The flow's final report of the variant ``eco``::

    wns max -674.84      tns max -32348.85
    setup violation count 392     hold violation count 201
    max slew violation count 309  max cap violation count 4

      u_redirect/g_credit[0].credit[0] -> u_redirect/pending[23]   -674.8
      u_ahb_slave/wdata_hold[13] -> u_csr/err[3]                   -447.5  (AHB crossing)

The worst path has 1.26 ns of logic in the redirect queue's offer, then
a BUFx10 (``u_redirect/place13922``) that drives 91.8 fF with 518 ps of wire
delay and 1,559 ps of slew at its far pin. This is the same kind of
loss as on ``top-eco-20`` (-808.3 ps): the repair buffered the nets as they
were estimated from placement, and the routed nets came out longer. The
second ECO stage buffers such detoured nets at their drivers.

Not finished in this pass
-------------------------

The second ECO stage (``top-eco-27``, variant ``eco2``) started at 20:40 on
``top-eco-26``'s routed database and extraction. Its session found 79 nets
routed more than twice their span (``cmd_data[113]`` at 673.1 um for
120.8 um between its pins, ``table_rdata[151]`` at 611.1 um for 213.6 um),
buffered them at their drivers and repaired again::

    before the edits        229 slew and 0 capacitance violations
    after design repair     126 slew
    after timing repair     52 slew; setup -33.6 ps, hold +10.0 ps (estimate)
    786 cells added, 214 resized; wires of 55,696 nets taken up for the detailed route

It moved no port register: for 189 late ones (136 in the ingress at 525.3
to 528.1 ps, 53 in the L2 port at 534.3 to 538.1 ps) it found no leaf
nearer the port registers' mean of 478.7 ps. The latest arrives 59.4 ps
after the mean in the stage's own timing, and sign-off's port register skew
has not been measured on this layout. The stage's detailed route was stopped
unfinished, so it has no routed result. The touch-up, clock and repair stages, the
top's sign-off in both modes, flat timing, the slice port budgets in four
contexts and the clock pins on the final layout have not run on this RTL.
