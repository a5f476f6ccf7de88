Fifth pass
==========

Runs ``slice-eco-6`` to ``signoff-top-4``. The slice of ``slice-route-8``
missed sign-off on clock pin slew and on slew at 52 pins, and the top of
``top-route-6`` on setup, hold, slew and clock slew, and was routed on the
views of an older slice.

Slice: one SRAM a clock leaf (slice-eco-6)
------------------------------------------

The four flops at 76.5 ps of clock pin slew (``signoff-slice-9``) sit on
``clknet_leaf_1_core_clk_regs``. The SRAM hookup after the tree had hung the
clock pins of both SRAMs of bank half 0 on that leaf, since it was the
nearest to each, and each pin is 25 fF::

    Net clknet_leaf_1_core_clk_regs
     Pin capacitance: 55.4031-57.3939
     Wire capacitance: 6.6336-6.6336
     Number of loads: 18
    driver clkbuf_leaf_1_core_clk_regs/Y slew 82.599678      (SS)

The ECO stage now runs an edit of the level before its repair. The slice's
edit (``flow/pdi_slice/eco_sram_clocks.tcl``) leaves the nearer SRAM on such
a leaf and moves every other one to the nearest leaf of the same tree that
has none::

    [INFO FLW-0982] u_bank/g_tag\[0\].u_tag/u_ram clock moved from clknet_leaf_1_core_clk_regs to clknet_leaf_2_core_clk_regs, 28.03 um from its driver

The edit runs inside the incremental global route, so that both leaves get
new guides. A first attempt ran it before the incremental route started,
and the router was left with the old guides of both nets. That run was
stopped before detailed routing.

Slice: slew of the window and index nets (slice-eco-6, slice-eco-7)
-------------------------------------------------------------------

The 52 window pins are the loads of one net, a BUFx10 with 107 loads that
the placement repair made. The routed net has 20.7 fF of wire, and its far
loads see 121 ps of wire delay::

    u_vertex_unpack/g_window[2].u_window/place5340/Y  (BUFx10_ASAP7_75t_L)   67.5 ps
    u_vertex_unpack/g_window[2].u_window/_3068_/C                          362.6 ps   (121.1 ps of wire)

Read again with the flow's own parasitics (``6_final.spef``), the worst pin
gives 379.2 ps, exactly sign-off's figure, so the fourth record's note that
the flow's extraction keeps these pins inside the limit was wrong. The ECO
stage's ``repair_design`` now aims 10% under the limit (``ECO_SLEW_MARGIN``)
and split the window net with one buffer. ``slice-eco-6`` routed to 0
violations in 35 minutes, and its sign-off (``signoff-slice-10``) passed
the clocks (slew at typical and port register skew) but found a second such
net at FF::

    fail slew/func/FF: 14 pins over; worst u_index_unpack/_2928_/C 0.3264 ns (at most 0.32)

That net has 111 loads behind a BUFx10. ``repair_design`` saw it and did not
buffer it, since in the ECO it judges its own buffers by wire load models
(``EST-0027``). After ``repair_design``, the ECO stage now splits the loads
of any net still over the limit in two across its longer side and gives the
half away from the driver a buffer of the driver's size::

    [INFO FLW-0984] u_index_unpack/net5264: 56 of 111 loads at 327.4 ps split off behind eco_split_0 at 40.115 51.613

Top: where the routed wires went (top-route-6)
----------------------------------------------

Reading the routed top of ``top-route-6`` net by net gave three causes for
the misses of ``signoff-top-3``.

*The fill path climbs over slice 0.* The L2 pins were spread down the whole
east edge of the short leg's end, beside slice 0, which blocks M1 to M6 from
1 to 133 um. Every fill bit had to climb to the spine and come back down into
the bend. Two of the fill repeater nets::

    net14104  wire14105 (276.6, 25.5) -> wire14104 (117.3, 25.5)  494.6 um routed, HPWL 159.2  (M3 283, M4 141)
    net14108  wire14109 (275.9, 34.7) -> wire14108 (117.3, 33.9)  480.3 um routed, HPWL 159.4  (M3 291, M4 142)

166 of the 443 slew pins lie in ``u_redirect``, most of them on this path,
up to 1.39 ns at ``u_redirect/fill_data_q[71]``. This is also the cause of
the gap between placement estimate and global route that review row 36
records. Moving the pins is judged below (``top-cts-16``).

*A few long nets detour.* The two setup misses are on the command bus leg
from the bend to slice 2's pins, which should run 143 um north on M7 over
slice 1. ``cmd_data[165]``'s leg left the gap under slice 1 southward into
the bend, ran west to the leg's edge and north on M3 at x = 0.945 um, inside
slice 1's outline but outside its obstruction, 497 um in all (M3 245, M4
180, M7 34). Of the 1,253 nets that reach slice 2 or 3, 37 are more than
1.5 times their bounding box and 50 um longer. M7 over slice 1 is not full:
953 signal wires cross its middle, against 2,126 tracks and 6.5 um of M7
straps, and no 10 um column holds more than 81 of its 156 tracks. The
detours start in the gap under slice 1, where the repeaters for slices 2
and 3 sit under the same x as slice 1's own pins.

*Hold is set by the routed tree.* The worst hold path (-50.3 ps at FF) ends
at ``u_ret_xbar/token_port[1]``, whose clock arrives 148 ps after the
launching register's. The capture leaf buffer alone adds 122 ps at FF, on
``clknet_1_0_0_core_clk_regs``, one BUFx8 driving 18 leaf buffers over
85 x 80 um on 348 um of wire. The placement estimate saw far less of it, so
the repair after the tree, aimed 15 ps beyond the limit, left 377 endpoints
short.

Pins at the spine and a larger hold margin (top-route-7, top-cts-16)
--------------------------------------------------------------------

Two changes were tried on the views of ``slice-eco-7``. The L2 and AHB pins
were packed within 64 um of the bend's top edge, so that the fill beat would
run along the spine, and hold was repaired 40 ps beyond the limit instead of
15 ps. ``top-route-7`` had both; ``top-cts-16`` was the same placement with
the hold margin of 15 ps, taken to global route on its own::

    run          hold margin  hold buffers  GR nets  GR overflow  GR setup   GR TNS     GR hold   slew pins
    top-route-6  15 ps        8,957         --       5,795        --         --         --        --
    top-cts-16   15 ps        11,288        38,800   9,531        -163.1 ps  -4,035 ps  -83.0 ps  151
    top-route-7  40 ps        17,353        49,444   16,395       --         --         --        --

The 40 ps margin left 8,525 endpoints to repair and gave up short of it
(``RSZ-0064``). The router of ``top-route-7`` stood at 21,669, 7,268, 7,364
and 4,875 violations after passes 0 to 3, against 14,409, 1,310, 844 and 52
in ``top-route-6``, and was stopped.

The packed pins were judged at global route against ``top-route-8``, which
is the same flow with the pins spread down the edge again, on the same slice
views, read by the same script (``estimate_parasitics -global_routing``)::

    run          pins     GR overflow  GR setup   GR TNS     slew pins  worst setup endpoint
    top-cts-16   packed   9,531        -163.1 ps  -4,035 ps  151        u_l2_port/miss_seen[3]
    top-route-8  spread   6,107        -172.0 ps  -4,108 ps  331        u_slice3/cmd_data[264]

Packing the pins halved the slew pins at global route, as the fill path
stopped climbing, but raised the overflow by half and put the worst setup
paths into the L2 port, whose cells were squeezed into the end of the leg
beside the pins (``u_l2_port/rsp_data[151]`` at -98.1 ps). Setup was the
same. With the route of ``top-route-6`` converging at 5,795 of overflow and
no routed run of the packed pins, both changes were taken back and the top
is built again with the pins and margin of ``top-route-6``
(``top-route-8``). The fill path stays open (review row 46).

At global route the worst hold path of ``top-cts-16`` shows where the
routed tree departs from its estimate. Its capture leaf hangs on
``clknet_1_0_0_core_clk_regs``, one BUFx8 driving 17 leaf buffers across the
bend::

                                    placement estimate   global routes
    clkbuf_1_0_0_core_clk_regs/Y    301.6 ps             300.5 ps
    clkbuf_leaf_11_core_clk_regs/Y  379.9 ps (+78.4)     468.5 ps (+168.0)
    launch clock, fill_slice_q[1]   298.5 ps             312.4 ps
    hold slack, cmd_valid[1]        +17.2 ps             -59.9 ps

The trunk net from that BUFx8 alone adds 90 ps at FF once routed. Building
the tree again with ``-sink_clustering_levels 2``, and with ``-apply_ndr
full`` as the slice has, gave the same tree and the same global-route
figures (``top-cts-17``, not kept), so the trunk must be split by the
post-tree step itself, which is left for the next pass.

Top on the signed-off slice (top-route-8)
-----------------------------------------

``top-route-8`` is the flow of ``top-route-6`` on the views and GDS of
``slice-eco-7``. Global route overflowed by 6,107, and the router went
14,115, 1,208, 955 and 54 violations after passes 0 to 3 and ended at 0
after 67 minutes. The flow's final report, with its own extraction::

    worst slack max -73.18          (u_redirect/cmd_data[264] to slice 3)
    tns max -1828.94
    worst hold path -37.15 ps       (u_ret_xbar/vtxp_valid[1] SI, FF)
    max slew violation count 451

Its full sign-off was not run in this pass. Sign-off of LVS and the macro
check alone (``signoff-top-lvs-8``, ``--only lvs,macros``) passes both, which
failed in ``signoff-top-3`` on the older slice views, and their rows left
signoff/pending::

    FAIL  macros  11 of 12 items passed: nothing fails under the pending row pdi_top:macros: remove the row
    FAIL  lvs     7 of 8 items passed: nothing fails under the pending row pdi_top:lvs: remove the row

The other top figures in signoff/pending are still those of ``signoff-top-3``.

Top ECO without hold repair (top-eco-6)
---------------------------------------

``top-eco-5`` had added 1,292 hold buffers and stopped at 278 violations.
To see whether they were the cause, ``top-eco-6`` repaired slew and setup
only, on a copy of ``top-route-6``: 251 buffers, no setup miss left,
1,002 nets taken up and 505 routed again by FastRoute. The router did no
better::

    pass 0 30,186   pass 1 1,727   pass 2 1,277   pass 3 462   pass 4 458   pass 5 455

After pass 5, 89 shorts were against slice 1, most of them short M6 jogs
over the slice (y = 207 to 294 um), and 108 against the obstructions at the
leg's east edge, beside slice 1. The run was stopped. The hold buffers were
not the cause; the incremental guides of the rerouted nets are. The top's
last misses therefore stay with the flow, and the ECO stage is not part of
the top's build.

``slice-eco-7`` split that net and routed to 0 violations in 37 minutes
(passes 0 to 5: 1,005, 482, 468, 7, 2, 0). Its first sign-off
(``signoff-slice-11``) failed only on the two slice rows of signoff/pending,
which nothing failed under any more. With them removed, ``signoff-slice-12``
ends SIGNOFF PASS::

    pass setup/func/SS: 0.02058 ns (at least 0), u_dequant.g_lane[1].u_lane/u_fmul/out_result[24] to u_fadd/sum_value[27]
    pass hold/func/FF: 0.002973 ns (at least 0), u_bank/valid[37] to u_bank/valid[33]/SI
    pass slew/func/TT: 51.319 ps (at most 60), u_bank/lru[7]$_SDFFE_PN0P_/CLK; 0 of 6337 pins over
    pass port_skew/func/SS/core_clk: 0.024446 ns (at most 0.05); 0 of 633 port registers over
    pass slew/func/SS: 0 pins over; worst u_index_unpack/_2917_/A1 0.2763 ns (at most 0.32)
    pass drop/VDD: 0.33414 % (at most 0.5); drop/VSS: 0.37857 %
    SIGNOFF PASS pdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================= ========== ========= ============ ========== ===========
run               setup (ps) hold (ps) clock slew   slew pins  drop (VSS)
                                       (ps, TT)     over
================= ========== ========= ============ ========== ===========
signoff-slice-9   +20.8      +7.9      76.5         52         0.38%
signoff-slice-10  +20.6      +3.0      pass         14 (FF)    --
signoff-slice-12  +20.6      +3.0      51.3         0          0.38%
================= ========== ========= ============ ========== ===========

Hold fell from +7.9 to +3.0 ps in both ECO runs, on a path of the valid
bits' scan chain whose flops share the leaves of the moved SRAM. It is inside the limit, but below the 4 to
6 ps by which flat timing can read a block's hold worse than the block
alone.

Project checks on the signed-off slice (own-checks-5)
-----------------------------------------------------

``make own-checks PHYS_TOP_OUT=build/signoff/pdi_top_base`` ran the
project's checks on the slice of ``slice-eco-7`` (``signoff-slice-12``'s
netlist and parasitics) in the top of ``top-route-6`` (``signoff-top-3``'s).
Scan shift (12 chains), the four-state reset, latency (24 cycles for all 64
combinations), SLVT (slice 1.5%, top 0.5%), utilization (53.38% placed) and
channels (11.88 um) pass. Flat timing and the port budgets fail on the top's
misses, as before::

    flat-timing: func_slow   setup WNS    -354.4 TNS      -672.1  hold WNS     -12.8 TNS       -16.5 ps
    flat-timing: func_slow   setup 3485 of 65607 endpoints have their worst path across a slice boundary, 6 failing, worst -354.4
    flat-timing: func_slow   setup    -354.4 u_redirect/cmd_data[165]$_DFFE_PP_/QN -> u_slice3/cmd_data_q[165]$_DFFE_PP_/D
    flat-timing: func_slow   setup    -200.8 u_redirect/cmd_data[165]$_DFFE_PP_/QN -> u_slice2/cmd_data_q[165]$_DFFE_PP_/D
    flat-timing: func_slow   setup     -62.9 u_redirect/cmd_data[148]$_DFFE_PP_/QN -> u_slice3/cmd_data_q[148]$_DFFE_PP_/D
    flat-timing: func_fast   setup WNS     -36.7 TNS       -36.7  hold WNS     -52.4 TNS    -10869.5 ps
    flat-timing: func_fast   hold  3466 of 65122 endpoints have their worst path across a slice boundary, 48 failing, worst -52.4
    flat-timing: func_fast   hold      -52.4 u_slice1/u_vertex_unpack/ret_req_port[0]$_DFFE_PP_/QN -> u_ret_xbar/token_port[2]$_DFFE_PP_/D
    flat-timing: func_fast   hold      -50.3 u_redirect/fill_data_q[129]$_DFFE_PP_/QN -> u_ret_xbar/token_port[1]$_DFFE_PP_/SI
    flat-timing: func_fast   hold      -45.4 u_csr/table_wdata[166]$_SDFFE_PN0P_/QN -> u_redirect/u_table_high/u_ram/wd_in[38]
    CHECK port-budgets FAIL worst margin -527.9 ps

None of the ten worst hold paths of either mode and corner starts and ends
inside one slice. The check does not count the failing paths inside a slice
on their own, so whether the slice's +3.0 ps of hold holds in every context
was not read. The table of the four contexts is in doc/handoff.rst.
