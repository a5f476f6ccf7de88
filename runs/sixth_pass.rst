Sixth pass
==========

Runs ``signoff-top-4`` onward: the sign-off of the top rebuilt on the signed-off
slice (``top-route-8``), and the top's ECO on its routed database.

Sign-off of top-route-8 (signoff-top-4)
---------------------------------------

``signoff run signoff/pdi_top.toml -j 8`` on ``top-route-8`` (the flow of
commit ``427a122``, on the views and GDS of ``slice-eco-7``) ends SIGNOFF
FAIL, 23 checks passed. Routing, DRC and levels failed only on their stale
rows of signoff/pending, which nothing failed under any more: the router's
short of ``top-route-6`` is gone, the deck finds no violation in the 372
windows that it ran, and the slice is read as signed off. The rows were
removed. The record check failed on the setup figure of runs/signoff.csv,
which was that of ``signoff-top-3``. Three checks stay open::

    fail setup/func/SS: -0.073181 ns, u_redirect/cmd_data[264]$_SDFFCE_PP0P_/QN to u_slice3/cmd_data[264]; 112 of 13420 endpoints miss, by 1.829 ns in all
    fail hold/func/FF: -0.038955 ns, u_ret_xbar/vtxp_data[197]$_DFFE_PP_/QN to u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_/SI; 206 of 13385 endpoints miss
    fail setup/shift/SS: -0.053013 ns, u_ahb_slave/word_hold[4]$_DFFE_PP_/QN to u_csr/cnt_errors[11]$_SDFFE_PP0P_/D; 106 of 13420 endpoints miss
    fail slew/func/SS: 451 pins over; worst wire14229/A 1.647 ns (at most 0.32), u_slice2/cmd_data[264] 1.493 ns
    fail capacitance/func/SS: 1 pins over; worst place11244/Y 92.44 fF (at most 92.16)
    fail port_skew/func/SS/core_clk: 0.062303 ns (at most 0.05), u_ret_xbar/vtxp_valid[3]$_SDFF_PN0_/CLK at 0.5742, mean 0.5119; 4 of 1572 port registers over
    fail slew/func/TT: 69.971 ps (at most 60), u_ret_xbar/g_offer[2].hold[0]$_SDFFE_PP0P_/CLK; 2 of 5841 pins over

The flow's own final report of ``top-route-8`` gave the same setup figure
(-73.18 ps) and 451 slew pins, and the ECO's first timing, on the flow's
extraction, the same hold figure (-38.95 ps), so the routed database's own
parasitics serve the top's repair. Static drop, LVS, the macro check,
equivalence, crossings, gate-level simulation, coverage and mutants pass.

The top's ECO: repair on the routed parasitics, then a full route
-----------------------------------------------------------------

The incremental ECO of the fifth pass did not route at the top
(``top-eco-6``): its incremental global route is FastRoute's, and the nets it
took up came back as short M6 jogs over slice 1. The top's ECO stage is now
two sessions on the routed database of the base variant, and then the
flow's own global and detailed route of the whole top:

1. ``flow/pdi_top/eco_edits.tcl`` (named ``eco_clocks.tcl`` in
   ``top-eco-8``) reads the routed top with its extracted parasitics and
   moves single clock sinks: a flop whose clock pin slew
   exceeds 62 ps at SS to the nearest leaf of its own tree whose flops see
   its arrival within 20 ps (or, without one, behind a buffer of its
   driver's size fed from the driver's input net), and a port register more
   than 55 ps from the port registers' mean arrival to a leaf within 80 um
   whose flops' mean arrival lies within 40 ps of that mean. Buffers left
   without loads are removed. From ``top-eco-9`` on it also puts the
   waypoint buffers described below.
2. ``flow/pdi_top/eco_reroute.tcl`` keeps every placed cell on its site,
   estimates all nets from their placement and then reads the extraction
   over them, leaving out the nets that step 1 changed. It repairs slew and
   capacitance 20% under the limits, setup 10 ps beyond the limit in func,
   and hold 10 ps beyond it in func and in shift (20 ps from ``top-eco-9``
   on), legalizes only the new and resized cells, and takes up every signal
   and clock wire.
3. The variant ``eco`` then runs the flow's global route (CUGR), detailed
   route, fill, final report and GDS, as the base variant does.

The first attempt, with the placement estimate made after the database
edits, stopped in repair with EST-0104 (inconsistent parasitics state): the
edits must come first. The first full run without the clock moves
(``top-eco-7``) was stopped in its detailed route, once the clock moves were
ready, so that the stage is judged with both. The first run with them
stopped as its detailed route began, with DRT-0222: the port register moves had
left ``clkfar_10`` without loads, and a driver alone on its net gets no
guide. Such buffers are now removed with their nets.

First full run of the ECO (top-eco-8)
-------------------------------------

``top-eco-8`` ran the three steps on ``top-route-8`` at 8 threads, in 77
minutes. The clock step moved eight sinks (two behind new buffers) and
removed ``clkfar_10``. The repair, on the routed parasitics::

    before repair          setup -73.18 ps  TNS -2,104.8 ps  hold -31.03 ps  502 slew pins
    after design repair    setup -49.87 ps  TNS   -275.8 ps                    21 slew pins
    after timing repair    setup +22.49 ps  TNS      0.0 ps  hold +10.00 ps   21 slew pins

It inserted 532 buffers for slew and 25 for hold (458 endpoints), and 954
cells in all. The 21 slew pins left are the inputs of buffers placed on both
sides of a slice, whose wires the placement estimate reads on the lower
layers, while the route can only take M7 over the slice. Global route
overflowed by 6,151 (6,107 in ``top-route-8``), and the router went 13,923
and 1,314 violations after passes 0 and 1 and ended at 0.

The routed top kept its detours, and made others. Sign-off's slack, clocks
and electrical checks on it (``signoff-top-eco-8``, ``--only
parasitics,slack,clocks,electrical``, run on a copy of the configuration
that names its files)::

    fail setup/func/SS: -0.34398 ns, u_redirect/cmd_data[245]$_DFFE_PP_/QN to u_slice3/cmd_data[245]; 8 of 13420 endpoints miss, by 0.744 ns in all
    fail hold/func/FF: -0.035176 ns, u_ret_xbar/vtxp_data[197]$_DFFE_PP_/QN to u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_/SI; 275 of 13385 endpoints miss
    fail slew/func/SS: 242 pins over; worst u_slice2/cmd_data[245] 2.07 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst place11470/Y 102.1 fF (at most 92.16)
    fail port_skew/func/SS/core_clk: 0.054717 ns (at most 0.05), u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_/CLK at 0.5696, mean 0.5149; 1 of 1572 port registers over
    fail slew/func/TT: 70.064 ps (at most 60), u_ret_xbar/vtxp_valid[3]$_SDFF_PN0_/CLK; 1 of 5841 pins over

Against ``signoff-top-4``, the setup misses fell from 112 endpoints to 8
and the slew pins from 451 to 242, but the worst setup path is now -344.0
ps, on a leg that the first route had taken straight: ``net11469``, from
the channel under slice 2 to slice 3, ran 565 um for 147 um between its
pins, down into the bend and north along the die's west edge on M3 and M6,
in the strip of under 1 um between the edge and the slices' obstructions.
Of the long nets, 119 are more than 1.5 times their pin box and 50 um
longer; most are the fill path's new buffer nets, which still climb round
slice 0. Hold went back from +10.0 to -35.2 ps at FF, at the return
crossbar's scan inputs and the descriptor table's write data: the routed
clock and data wires differ from those that the repair read. The clock
moves took the four sinks of ``signoff-top-4`` inside their limits, but one
port register moved to a leaf whose flops arrive 35 ps after the mean came
out 54.7 ps late, and one moved 80 um to an earlier leaf came out at 70.1
ps of clock pin slew.

Strips closed, waypoints in the spine (top-eco-9)
-------------------------------------------------

``top-eco-9`` is the ECO stage of commit ``3d17fc1`` on ``top-route-8``, at 8
threads, in 76 minutes. Against ``top-eco-8`` it adds three things:

- The strips beside slices 1 to 3, between the die's west edge and each
  slice's obstruction and between the obstruction and the leg's east edge,
  are closed to M2 to M6 before the full route. The slices' signal pins all
  lie on their south edges, so nothing of theirs uses these strips.
- The 84 two-pin nets whose pins lie on both sides of slice 0 and below the
  spine get two buffers each in the spine, at y = 157.8 um, one above the
  driver and one above the load (168 in all), so that the repair reads
  their three segments as the route will run them.
- Repair aims 20 ps beyond the setup and hold limits instead of 10 ps.

The repair inserted 167 hold buffers for 2,982 endpoints, 3,489 cells in
all. Global route overflowed by 7,518, and the router went 14,590, 1,313,
950, 36, 4, 4 and 0 violations in 66 minutes. The flow's own extraction,
read by the same script as for ``top-eco-8``::

    run          setup       setup TNS   failing   hold       slew pins  detoured nets
    top-route-8  -73.2 ps    -1,828.9    112       -38.9 ps   451        --
    top-eco-8    -344.0 ps   -744.0      8         -35.2 ps   242        119
    top-eco-9    -182.4 ps   -441.8      6         -41.7 ps   177        77

Of the 141 nets with a slew pin, 3 are waypoint nets (up to 348 ps) and a
few are fill nets whose driver sits in the band over slice 0's pins, at
y = 134 um, just above the waypoint filter's bound; the rest are mostly
command bus legs and return beats. The command bus legs still detour. With the strips closed they now take M7 further west:
``net11424``, from the channel under slice 1 at x = 128 um to slice 2's
``cmd_data[230]`` straight above it, went down into the bend, 120 um west,
north on M7 at x = 6 to 19 um and back east along the channel under slice
2, 560 um for 146 um between its pins. The six legs read so all start at a
repeater at x = 112 to 130 um in the channel under slice 1, under the pins
of the slice above, and leave the channel southward. That points at the
way up from the channel's east end to M7, not at M7 over the slice; the
global route's gcells there were not read in this pass.

Sign-off of top-eco-9 (signoff-top-5)
-------------------------------------

``signoff run signoff/pdi_top.toml -j 8`` on ``top-eco-9`` (the variant eco,
commit ``3d17fc1``) passed 26 checks, DRC, LVS, routing, levels, drop,
gate-level simulation and mutants among them, and failed only the record
check, on the moved figures of runs/signoff.csv. Three checks stay open::

    fail setup/func/SS: -0.18237 ns, u_redirect/cmd_data[85]$_DFFE_PP_/QN to u_slice3/cmd_data[85]; 6 of 13420 endpoints miss, by 0.4418 ns in all
    fail hold/func/FF: -0.041659 ns, u_csr/table_wdata[186]$_SDFFE_PN0P_/QN to u_redirect/u_table_high/u_ram/wd_in[58]; 231 of 13385 endpoints miss, by 4.619 ns in all
    fail slew/func/SS: 177 pins over; worst u_slice2/cmd_data[230] 1.458 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst place11425/Y 94.61 fF (at most 92.16)
    fail port_skew/func/SS/core_clk: 0.052791 ns (at most 0.05), u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_/CLK at 0.5692, mean 0.5164; 1 of 1572 port registers over
    pass drop/VDD: 1.4209 % (at most 2.5); drop/VSS: 1.6027 %
    SIGNOFF FAIL pdi_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

Clock pin slew passes. The six setup endpoints are four command bus legs to
slice 3 (``cmd_data[85]``, ``[264]``, ``[166]``, ``[230]``) and two clock gate
enables of the return crossbar. Placed cells rose from 36,608 to 40,266 with
the ECO's buffers, cell area from 5,113 to 5,490 um2, and wire from 892,690
to 903,480 um (``signoff-top-4`` against ``signoff-top-5``).

Slice clock pins in the routed top
----------------------------------

``make -f flow/pdi_top/Makefile clock-pins`` on ``top-eco-9``, each corner
alone::

    slow     u_slice0/core_clk  slew rise   20.1 fall   19.1 ps  arrival  364.2 ps
    slow     u_slice1/core_clk  slew rise   24.5 fall   23.0 ps  arrival  283.7 ps
    slow     u_slice2/core_clk  slew rise   24.3 fall   23.1 ps  arrival  308.8 ps
    slow     u_slice3/core_clk  slew rise   23.0 fall   21.8 ps  arrival  319.8 ps
    fast     u_slice0/core_clk  slew rise   11.3 fall   10.8 ps  arrival  237.8 ps
    fast     u_slice1/core_clk  slew rise   14.7 fall   14.2 ps  arrival  171.6 ps

The planned distribution matched the four pins within 10 ps in the
placement estimate (282.5 to 291.8 ps at SS, ``top-route-6``). Routed and
extracted, slice 0's pin arrives 80.5 ps after slice 1's, and the flat
sessions put slice 0's registers 75 ps after slice 1's (mean arrival 582.0
against 507.1 ps at SS). This adds to the early misses at slices 0 and 1 in
the port budgets. The same report on ``top-route-8``, at SS only, gives 285.0,
352.1, 374.0 and 389.3 ps for slices 1, 0, 2 and 3, a spread of 104.3 ps, so
the spread comes from the routed clock wires of the first route, not from
the ECO::

    slow     u_slice0/core_clk  slew rise   20.3 fall   19.3 ps  arrival  352.1 ps
    slow     u_slice1/core_clk  slew rise   24.1 fall   22.7 ps  arrival  285.0 ps
    slow     u_slice2/core_clk  slew rise   24.7 fall   23.6 ps  arrival  374.0 ps
    slow     u_slice3/core_clk  slew rise   23.0 fall   21.8 ps  arrival  389.3 ps

Project checks on top-eco-9 (own-checks-6)
------------------------------------------

``make -k own-checks`` on ``signoff-slice-12``'s and ``signoff-top-5``'s
netlists and parasitics. Scan shift (12 chains), the four-state reset,
latency (24 cycles for all 64 combinations), SLVT (slice 1.5%, top 0.4%),
utilization (53.38% placed, 58.63% final) and channels (11.88 um) pass.
Flat timing fails with setup -233.1 ps and hold -41.7 ps
(runs/flat_timing_sixth.rst), and the port budgets with a worst margin of
-442.9 ps (doc/handoff.rst)::

    CHECK flat-timing FAIL setup WNS -233.1 ps, hold WNS -41.7 ps; func_slow setup -233.1 ps; func_fast hold -41.7 ps; shift_fast hold -41.7 ps
    CHECK port-budgets FAIL worst margin -442.9 ps
    CHECK slvt PASS pdi_slice 1.5% of 54499 cells (area 1.4%); pdi_top 0.4% of 40266 cells (area 0.4%), at most 32%
    CHECK utilization PASS placed 53.38% (at most 54.0%), final 58.63% (+5.25 points)
    CHECK channels PASS widest 11.88 um between slices 1 to 3 (at most 12.0), bend 11.88 um, spine 50.76 um

The same two checks on ``top-eco-8`` (its partial sign-off's netlist and
parasitics) gave setup -391.4 ps and hold -35.6 ps, and a worst port budget
margin of -656.9 ps.

The record of runs/signoff.csv was renewed from the same build with
``signoff run signoff/pdi_top.toml --only parasitics,size,placement,routing,slack
--record`` (``signoff-top-record-5``): cell area, wire length, setup and hold
of the top.
