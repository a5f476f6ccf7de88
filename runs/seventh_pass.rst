Seventh pass
============

Runs ``top-grtp-1`` onward: why the full route of the top's ECO takes
command bus legs round the leg, and a last ECO of the top that keeps every
global route it need not change (variant ``eco2``).

Where the detoured nets come from
---------------------------------

``top-eco-9``'s routed database (``signoff-top-5``) has 77 nets whose route
is more than twice the distance between their pins (a scratch query of the
database, ``finalq``); the worst run 540 to 562 um for 143 to 186 um. The
command bus leg ``net11424`` is one of them: its driver ``place11425`` sits
at (128.0, 193.2) um, just under slice 1, and its loads at (127.9, 337.6) um
in the channel over slice 1, but the route goes down to y = 108.7 um in the
bend, west to x = 6.2 um, up M7 to the channel and east along it on M6.
The guide of CUGR already takes that way (``route.guide`` of the variant
``eco``), so the detour is the global router's, not the detailed router's.

M7 over the slices is not full. Counted on the routed database, 992 signal
wires cross the middle of slice 1 on M7 and 636 that of slice 2, of 2,126
tracks across each slice, with 6.5 um of power straps; in every 5.7 um of
width over slice 1 the global route puts 31 to 50 nets on M7, where about 84
tracks lie (``m7cap``). What binds is the row of pins and repeaters under
each slice: the global router's worst gcell lies on M4 at y = 193.8 um, the
last row under slice 1, in ``top-grtp-4``.

Global-route probes on ``top-eco-9``'s placement (``4_cts.odb`` of the
variant ``eco``), CUGR at four threads, each judged by its overflow and by
the nets whose guide is longer than twice their span and 30 um:

============ ================================================= ========= ========
run          change                                            overflow  detoured
============ ================================================= ========= ========
top-grtp-1   none (M2 to M6 at 0.25, M7 at 0.05)               7,311     44
top-grtp-2   M7 at 0                                           6,983     30
top-grtp-3   M2 to M6 at 0.10, M7 at 0                         2,916     29
top-grtp-4   M2, M3 at 0.25, M4 to M6 at 0, M7 at 0            749       28
top-grtp-5   as the flow, with 10% critical nets from timing   7,284     33
top-grtp-6   FastRoute, M2 to M6 closed over the slices        stopped after 25 minutes
============ ================================================= ========= ========

Less reserve cut the overflow tenfold and left as many detoured nets, each
time others; critical nets changed nothing. A change of the global router's
settings is therefore not the fix. A detoured net has to be routed again on
its own, from its pins, with M7 over the slice open to it.

The incremental global route (FastRoute) of an ECO session that starts from
the database routes only the nets that changed, and sees no demand from the
others: its congestion report lists 291 units of demand on the whole top
after a guide file of all nets was read (``rgq``). A net that is changed
there is routed straight, which is what a detoured net needs; what FastRoute
must not do is put it on M2 to M6 over a slice (``top-eco-6``).

The last ECO (variant eco2)
---------------------------

``flow/pdi_top/eco_final.tcl`` reads the routed top of the variant ``eco``
and its extraction, and in one session:

1. finds the detoured nets of two or three pins (33 in ``top-eco-9``) and
   puts a buffer of the driver's master beside each driver, which takes all
   its loads, inside FastRoute's incremental route with M2 to M6 closed
   over each slice, so that the new net is routed from its pins;
2. reads the extraction without those nets, which are estimated from their
   placement as the new ones are (setup -19.0 ps then, against -182.4 ps
   with their detours);
3. moves port registers more than 45 ps from the port registers' mean (in
   that session's terms) to a leaf within 80 um whose flops arrive within
   20 ps of the mean: ``u_ret_xbar/vtxp_valid[1]`` (605.7 ps against
   552.2 ps) and ``u_ingress/head_valid[3]`` (503.6 ps);
4. repairs slew and capacitance 5% under the limits, setup 10 ps beyond the
   limit in func, and hold 10 ps beyond it in func and in shift;
5. legalizes only the new and resized cells, takes up every wire, and
   writes ``5_1_grt`` of the variant ``eco2``: every net keeps its CUGR
   guide but the changed ones, which have FastRoute's.

The flow's detailed route, fill, final report and GDS then run in the
variant ``eco2``.

A first version routed only the changed nets again among the wires that
stayed (``top-eco-10``, with the repair 20% under the slew limit): 1,165
cells added and 2,942 nets taken up, of them 541 for wire joints on gcell
lines. Its first pass stood at 41,275 violations at 90%, against 14,590
after the whole first pass of ``top-eco-9``'s route, and it was stopped.

The last ECO's run (top-eco-11)
-------------------------------

``make -f flow/pdi_top/Makefile eco2 NUM_CORES=8`` on commit ``971e999``
(the variant ``eco`` of ``top-eco-9`` unchanged). The session found the same
33 detoured nets, buffered them, and moved the two port registers::

    ECO final before the edits: setup -19.04 ps, hold -41.66 ps, 128 slew and 0 capacitance violations
    ECO final after design repair: 49 slew and 0 capacitance violations   (80 buffers in 137 nets)
    ECO final after timing repair: setup +7.81 ps, hold +10.02 ps         (260 hold endpoints in func, none in shift)
    ECO final: 956 cells added, 7 resized cells released; wires of 39222 nets taken up for the detailed route

Of the 956 cells, 33 are the leg buffers, 80 the design repair's repeaters
and 843 hold buffers (counted by name in the final DEF; the hold repair
reported 187 insertions). The detailed route converged as the whole route
of ``top-eco-9`` did, in 60 minutes at eight threads::

    violations after each pass: 14,461  1,446  954  37  7  7  0

The flow's final report gives setup +2.0 ps, no hold violation, no
capacitance violation and 77 slew pins.

Sign-off of top-eco-11 (signoff-top-6)
--------------------------------------

``signoff run signoff/pdi_top.toml -j 8`` on ``top-eco-11`` (variant
``eco2``) passed 26 checks, DRC, LVS, routing, levels, drop, gate-level
simulation, coverage and mutants among them. Every timing item of the slack
check passes; the check failed only on its pending row, which nothing failed
under any more, and the row was removed. The record check failed on the
moved setup and hold figures. Two checks stay open::

    pass setup/func/SS: 0.002003 ns (at least 0), u_redirect/g_queue[1].u_queue/_1496_/QN to u_redirect/u_table_high/u_ram/addr_in[2]
    pass hold/func/FF: 0.0022 ns (at least 0), u_ret_xbar/vtxp_data[197]$_DFFE_PP_/QN to u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_/SI
    pass setup/shift/SS: 0.065083 ns (at least 0), u_ahb_slave/word_hold[4]$_DFFE_PP_/QN to u_csr/cnt_errors[11]$_SDFFE_PP0P_/D
    pass port_skew/func/SS/core_clk: 0.034542 ns (at most 0.05), u_l2_port/fill_soon$_SDFF_PN0_/CLK at 0.5496, mean 0.5151; 0 of 1572 port registers over
    fail slew/func/TT (clock pins): 63.017 ps (at most 60), u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_/CLK; 1 of 5841 pins over
    fail slew/func/SS: 77 pins over; worst u_redirect/g_queue[2].u_queue/entry[2][49]$_DFFE_PP_/D 0.7795 ns (at most 0.32)
    pass capacitance/func/SS: 0 pins over
    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 5 more
    pass drop/VDD: 1.4209 % (at most 2.5); drop/VSS: 1.6027 %
    SIGNOFF FAIL pdi_top (not signed off): 26 passed; failed: slack, record; open: clocks, electrical

Against ``signoff-top-5`` on ``top-eco-9``: setup from -182.4 ps on six
endpoints to +2.0 ps, hold from -41.7 ps on 231 endpoints to +2.2 ps, slew
pins from 177 to 77, capacitance from one pin to none, and port register
skew from 52.8 ps to 34.5 ps. Placed cells rose from 40,266 to 41,222, cell
area from 5,490 to 5,583 um2, and wire fell from 903,480 to 892,690 um.

- The port buffer item failed in ``signoff-top-4`` and ``signoff-top-5``
  too, under the pending row of slew, which did not name it: the ten
  ``scan_out`` ports are driven straight by their ``test_mode`` gates. It
  is now named in the row (review row 53).
- The clock pin slew miss is the register that this ECO moved for skew:
  the move bounds the leaf's arrival and distance, not its slew (review
  row 54).
- The 77 slew pins lie on nets that cross a slice, most of them behind the
  channel repeaters, which the routers take 1.5 to 2.2 times their span
  (for example 283 um for 137 um, ``u_ret_xbar/net26662``), and on the
  ECO's own repeaters, whose nets FastRoute routed straight and the
  detailed router then took round the crowded rows under the slices; the
  leg buffers' nets are not all straight either (``eco_leg_19_net``,
  272 um for 145 um). Three attempts at the top's slew (``top-eco-8``,
  ``top-eco-9``, ``top-eco-11``) took it from 451 to 77 pins; what remains
  needs room in the rows under the slices, which only a placement of the
  top can give.

The record of runs/signoff.csv was renewed from the same build with
``signoff run signoff/pdi_top.toml --only
parasitics,size,placement,routing,slack,clocks,electrical --record``
(``signoff-top-record-6``).

Slice clock pins in top-eco-11
------------------------------

``make -f flow/pdi_top/Makefile clock-pins`` on ``top-eco-11``, each corner
alone, at SS::

    slow     u_slice0/core_clk  slew rise   20.1 fall   19.1 ps  arrival  360.1 ps
    slow     u_slice1/core_clk  slew rise   24.5 fall   23.0 ps  arrival  282.8 ps
    slow     u_slice2/core_clk  slew rise   24.1 fall   22.9 ps  arrival  307.1 ps
    slow     u_slice3/core_clk  slew rise   23.0 fall   21.8 ps  arrival  318.7 ps

Within 4.1 ps of ``top-eco-9`` at every pin: the last ECO kept the
distribution's global routes, and the spread of 77.3 ps stays open (review
row 51).

Project checks on top-eco-11 (own-checks-7)
-------------------------------------------

``make own-checks`` on ``signoff-slice-12``'s and ``signoff-top-6``'s
netlists and parasitics. Scan shift (12 chains), the four-state reset,
latency (24 cycles for all 64 combinations), flat timing, SLVT (slice 1.5%,
top 0.4%), utilization (53.38% placed, 58.63% final) and channels
(11.88 um) pass; the port budgets fail::

    CHECK flat-timing PASS setup WNS 2.0 ps, hold WNS 2.2 ps over 4 sessions, all nets annotated
    CHECK port-budgets FAIL worst margin -266.6 ps
    CHECK slvt PASS pdi_slice 1.5% of 54499 cells (area 1.4%); pdi_top 0.4% of 41222 cells (area 0.4%), at most 32%
    CHECK utilization PASS placed 53.38% (at most 54.0%), final 58.63% (+5.25 points)
    CHECK channels PASS widest 11.88 um between slices 1 to 3 (at most 12.0), bend 11.88 um, spine 50.76 um

The ten worst flat paths are in runs/flat_timing_seventh.rst and the port
budget table in doc/handoff.rst. The port budgets miss late on slice 3's
``ret_valid`` (742.3 ps outside the slice against 550 ps) and early on
``test_mode`` in shift (up to -266.6 ps at slice 1) and on return and
command data of slices 0 and 1 at FF (down to -61.4 ps). Flat timing passes,
so these are misses of the split of the period between the slice and the
bend, not of timing.
