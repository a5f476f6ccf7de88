Top, third pass
===============

Runs ``top-place-6`` to ``top-route-4``, each from synthesis, with the
designed clock distribution of ``top-cts-4`` and the grid by region. The slice
views are those of ``slice-route-3`` up to ``top-place-10`` and of
``slice-route-4`` from ``top-cts-8`` on. Every run ended at global route so
that its paths could be read before a detailed route was started. Setup and
hold below are the flow's own figures at SS and FF; "GR" figures use the
parasitics of the global routes.

======================= ======== ======== ======= ======= ======== ==================================
run                     placed   tree     tree    hold    overflow global route, worst setup
                        setup    setup    hold    buffers
======================= ======== ======== ======= ======= ======== ==================================
top-place-6, -cts-5     +46.3    -61.6    -12.2   9,769   5,566    -131.9 l2_req_ready to a gate enable
top-place-7, -cts-6     -34.2    -31.0    -12.0   11,418  3,428    stopped, RSZ-0074
top-place-8, -cts-7     -4.0     +1.2     +13.1   10,164  2,855    -259.4 at the l2_req_valid output
top-place-10, -cts-8    +14.8    +0.8     +7.2    8,591   5,692    -177.5 l2_rsp_valid to its register
top-place-11, -cts-9    -21.5    -88.8    -7.3    11,482  5,249    -201.5 fill data into the bend
top-place-13, -cts-10   -7.4     -10.0    -4.6    10,967  5,285    -404.4 fill data into the bend
======================= ======== ======== ======= ======= ======== ==================================

L2 ready into clock gates (top-grt-3)
-------------------------------------

``l2_req_ready`` decides in its own cycle whether the request registers and
the arbiter of the L2 port load. Synthesis had put those registers behind
clock gates, and a gate takes its enable about 250 ps before its registers'
clock, while the port's budget counts from the registers' mean clock::

    u_l2_port/_2023_/ENA (ICGx1_ASAP7_75t_L) 1289.89 1421.83 -131.94 (VIOLATED)

Synthesis now leaves the 51 registers in the enable cone of
``l2_req_ready`` ungated (a multiplexer at D), found by a Yosys selection of
the cone, so they take the port's budget against their own clock
(synth.tcl). No other register lost its gate.

Slice 3's miss address (top-place-7)
------------------------------------

The L2 port took each slice's miss address in the cycle of ``miss_valid``,
so the address ran from slice 3 at the end of the long leg to the end of the
short leg in one cycle::

    u_slice3 -> u_l2_port   3 endpoints, worst -34.2 ps: u_slice3/miss_addr[20] -> u_l2_port/miss_block[128]$_DFFE_PP_/D

A slice holds its miss address until the fill ends, so the L2 port now takes
it one cycle later, with its registered copy of ``miss_valid``, which is also
the cycle in which the miss starts to wait for the L2 request. The request
leaves no later than before. The path has two cycles in the constraints, and
an assertion in the L2 port checks in every bench run that the address is
stable whenever it is taken. The bench passes (``function-top-3``) and the
mutant figures are unchanged (``mutants-top-4``: 29 of 30, 17 of 20).

Repair at global route (top-grt-4)
----------------------------------

The route stage's own repair was tried once more, to fix what the global
routes showed. It cannot read CUGR's routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_redirect/g_queue\[0\].u_queue/entry\[1\]\[22\]$_DFFE_PP_/QN' ... found route to 1 pins, expected 2

So the top is repaired after its tree only, and its last misses wait for the
ECO stage.

Transition limit (top-cts-7)
----------------------------

The command bus net of bit 255 ran from a BUFx3 in slice 1's channel straight
to the pins of slices 2 and 3, 330 um of wire, with 697 ps of slew at slice
2's pin already in the placement estimate. The repair never saw it: the
slices' timing views have no transition limit on their pins, and the driver's
own slew was legal. The constraints now set the kit's 320 ps on the whole
design. With it the worst global-route path of the command bus went from
-170.6 ps to passing, and the failing endpoints from over 40 to 16
(``top-grt-6``).

L2 port at the short leg's end (top-place-9, -12, -13)
------------------------------------------------------

In every run global placement drew the L2 port about 180 um west, toward the
slices, so that its port paths crossed the spine: ``l2_req_valid`` missed by
259.4 ps and ``l2_rsp_valid`` by 177.5 ps at global route. An exclusive fence
over the end made global placement diverge::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The cells are now moved into the end after global placement, each keeping its
height and its order from west to east (l2_end.tcl). The first such run
(``top-place-12``) kept the 422 buffers that timing-driven global placement
had put on the port's nets, one of them at x = 35 um, so ``l2_req_addr[9]``
still missed by 162.3 ps. Those buffers are now removed and the repair after
placement buffers the nets again: ``top-place-13`` misses by 7.4 ps on one
endpoint.

The long wires now run from the end to the bend instead: the fill data and
its valid into the command bus register. The global routes make these paths
much slower than the placement estimate did (-404.4 ps at
``u_redirect/cmd_data[35]`` against -7.4 ps placed), as they did for the
command bus before the transition limit. The overflow of 5,285 sits in the
spine and the bend, where CUGR detours these nets and assigns them to thin
lower layers; which of the two estimates the routed top follows is measured
by ``top-route-4``.

Detailed route (top-route-4)
----------------------------

``top-route-4`` routed ``top-grt-9`` at 8 threads. It fell from 9,780
violations after the first pass to 76 after the third, 85 minutes in, and
then stood still::

    Viol/Layer          M5     M6
    Metal Spacing        3      0
    Rect Only           69      3
    Short                0      1

Every rect-only marker sat on a wire of the clock distribution
(``clk_slice_root_out``, ``clk_slice_bend_out``, ``clk_slice_trunk1_out``
and so on), where the double-width M5 or M6 meets a via. That is the fault of
``top-route-2`` on M4 again, one layer up, so the run was stopped, and the
distribution is now twice spaced at the normal width on M5 to M7. The route
started again from synthesis (``top-route-5``), since the slice views had
changed to those of ``slice-route-5`` in between.

Routed top (top-route-5)
------------------------

``top-place-14`` (-4.6 ps placed), ``top-cts-11`` (slice pins 279.6 to 289.2
ps, registers 552.3 ps against 536.0 ps, 11,925 hold buffers, -3.1 ps setup
and +14.5 ps hold estimated) and ``top-grt-10`` (overflow 3,343, -240.9 ps on
the fill path at global route) led to ``top-route-5``, which routed to 0
violations in 66 minutes at 8 threads, with the distribution twice spaced at
the normal width. Its GDS holds the slice of ``slice-route-6``.

The flow's own extraction of the routed top confirms the global routes, not
the placement estimate::

    finish report_worst_slack
    worst slack max -225.73
    finish report_tns
    tns max -34139.10

The worst path runs inside the return crossbar, from ``beat_port[0]`` to
``vtxp_data[405]``, and its launch clock is the cause: the gated branch of
``u_ret_xbar`` reaches its clock gate through buffers that the slew repair
after the tree put on the clock wire (``max_length17598``, ``wire17597``,
then 272 ps to the gate's output), so the launching register sees its clock
at 861 ps while the register tree's mean is 552 ps. The same skew between
branches gives the hold misses at FF (-168.0 ps on a scan path of the return
crossbar). Keeping the post-tree repair off the clock nets, and giving the
fill path a register at the bend, are the next fixes.

Sign-off (signoff-top-2)
------------------------

``signoff run signoff/pdi_top.toml`` on ``top-route-5`` with the slice of
``slice-route-6``: 24 checks pass, among them DRC, LVS, routing, the drop
(1.47% VDD, 1.60% VSS, against 4.00% in ``signoff-top-1``), equivalence,
gate-level simulation, coverage and mutants. Open::

    fail setup/func/SS: -0.22573 ns (at least 0), u_ret_xbar/beat_port[0]$_DFFE_PP_/QN to u_ret_xbar/vtxp_data[405]$_DFFE_PP_/D; 519 of 12897 endpoints miss
    fail hold/func/FF: -0.16932 ns (at least 0), u_ret_xbar/beat_data[655]$_DFFE_PP_/QN to u_ret_xbar/beat_data[49]$_DFFE_PP_/SI; 655 of 12862 endpoints miss
    fail slew/func/SS: 243 pins over; worst u_redirect/wire14480/A 1.4 ns (at most 0.32)
    fail slew/func/TT: 104.81 ps (at most 60), u_redirect/g_queue[3].u_queue/entry[3][32]$_DFFE_PP_/CLK; 22 of 5580 pins over
    fail port_skew/func/SS/core_clk: 0.051877 ns (at most 0.05), u_ret_xbar/vtxp_data[652]$_DFFE_PP_/CLK at 0.4945, mean 0.5464; 21 of 1573 port registers over

The run ended SIGNOFF FAIL because the pending row for the drop had nothing
left to cover (the row is removed), and ``levels`` stays open while the slice
is not signed off. The run was made before commit b2afe82, which rewrites the
L2 port's assertion; the netlists do not change with it.
