Top, fourth pass
================

Runs ``top-cts-12`` to ``top-cts-15`` were made from the placement of
``top-route-5``'s flow with the slice views of ``slice-route-6``, each ended
at global route, and were judged there with the global routes' parasitics
(``estimate_parasitics -global_routing``). ``top-cts-12`` still had the RTL
of ``top-route-5``; the others have the fill register of commit b03c211.

Clock gates on a tree of their own (top-cts-12, -13)
----------------------------------------------------

The worst setup and hold paths of ``signoff-top-2`` started or ended under
one clock gate of the return crossbar, ``u_ret_xbar/_7307_``, whose clock
pin arrived 300 ps after those of its neighbours::

    0.3314 ^ clkbuf_leaf_22_core_clk/Y (BUFx12_ASAP7_75t_L)
    0.3504 ^ u_ret_xbar/max_length17598/Y (BUFx12f_ASAP7_75t_SL)
    0.4348 ^ u_ret_xbar/wire17597/Y (BUFx12f_ASAP7_75t_SL)
    0.7072 ^ u_ret_xbar/_7307_/GCLK (ICGx1_ASAP7_75t_L)

The tree builder treats the 95 clock gates as macros and builds them a tree
of their own, clustered four at a time over up to 272 um::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 95 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 272.2 um.

So the gate hung 160 um from ``clkbuf_leaf_22`` at (275, 97), and the tree's
own repair put two buffers on that wire. The post-tree hook then hung the low
descriptor table's clock pin on the nearest "flop" on the ungated tree, which
was this gate, adding 130 um of wire to the gate's input. Three fixes:

* The gates are clustered like the registers, over 25 um at most
  (``-macro_clustering_max_diameter`` in ``CTS_ARGS``).
* ``clock_leaves.tcl`` moves any sink still more than 30 um from its driver
  to a near net of its own tree whose arrival lies within 25 ps of the old
  driver's, or gives far flops a buffer fed from their driver's input net.
* The table's clock pins go to a flop's leaf, never to a clock gate's net,
  and the slew repair after the tree leaves the clock nets alone
  (``setDoNotTouch`` during ``repair_design_helper``).

``top-cts-12`` had only the last two and still moved sinks up to 76 ps away in
arrival, since the gate tree's far sinks had no near net of the same latency.

Leaf size (top-cts-14, -15)
---------------------------

With the gates clustered, the slowest clock pins sat on leaves of 16 sinks
spanning up to 74 um, 165 ps of slew at SS with the global routes
(``top-cts-13``). Clusters of 12 sinks over 25 um brought the worst to
98 ps (``top-cts-14``). Splitting every leaf net by place as well, as the
slice does, added skew and was taken back (``top-cts-15``).

====================== ========== ========== ========= ======= ======== ==========
run                    tree setup tree hold  hold      GR      GR hold  GR
                       (ps)       (ps)       buffers   setup            overflow
====================== ========== ========== ========= ======= ======== ==========
top-cts-11 (before)    -3.1       +14.5      11,925    -240.9  --       3,343
top-cts-12             -10.3      -11.1      6,698     -346.4  -68.7    9,679
top-cts-13             -13.9      -13.4      7,804     -81.0   -43.3    5,365
top-cts-14             -5.7       -29.1      11,074    -63.0   -41.3    5,281
top-cts-15             -5.4       -28.9      7,137     -103.1  -80.4    5,444
====================== ========== ========== ========= ======= ======== ==========

``top-cts-12`` is the only run of the table without the fill register, so its
worst global-route paths are still the fill path into the command bus
register (-346.4 ps, ``u_redirect`` clock gate enable). With the register
(``top-cts-13`` on), the global-route setup TNS fell from -52,021.6 ps to
-2,305.4 ps, and to -356.9 ps with the smaller leaves (``top-cts-14``).
The worst setup paths left at global route are the command bus to slice 3,
the descriptor table address and the return crossbar's accept arbiter clock
gate enable. The worst hold paths are scan inputs of slices 2 and 3 and scan
paths of the return crossbar.

Routed top (top-route-6)
------------------------

``top-route-6`` ran the whole top flow from synthesis on the views of
``slice-route-7``, at 8 threads. Its tree matched the slice pins within
9.4 ps (282.5 to 291.8 ps at placement, FLW-0993), with the registers'
mean at 534.1 ps and 8,957 hold buffers, and left +10.8 ps of setup and
-2.6 ps of hold in the placement estimate. Global route overflowed by 5,795
and read -76.1 ps on the command bus to slice 3 but for one net,
``cmd_data[165]``, at -356.2 ps. The detailed route took 74 minutes and
stopped at one short on M6, between ``u_redirect/net13936`` and slice 0's
edge::

    [INFO DRT-0199]   Number of violations = 1.
    violation type: Short
        srcs: inst:u_slice0 net:u_redirect/net13936
        bbox = (137.9410, 68.0320) - (138.0270, 68.0640) on Layer M6

The flow's own extraction of the routed top::

    tns max -286.64
    worst slack max -272.85
    hold violation count 375

ECO (top-eco-5)
---------------

The ECO stage ran on ``top-route-6`` with the route stage's violating net
taken up. With the extracted parasitics its repair found 292 slew misses
(251 buffers), no setup miss after them, and 375 hold endpoints (1,292 hold
buffers). Its incremental FastRoute routed 3,354 nets, and the detailed
route fell to 278 violations in seven passes and then hardly moved, so the
run was stopped after 85 minutes::

    [INFO DRT-0199]   Number of violations = 29394.
    [INFO DRT-0199]   Number of violations = 1692.
    ...
    [INFO DRT-0199]   Number of violations = 278.

Of the 278, 92 are shorts with the obstruction of slice 1 or slice 0 and
101 are shorts between nets. FastRoute's incremental guides put some of the
re-routed nets over the slices on the layers that the slices block, as its
full route did in ``top-grt-1``, and CUGR, which keeps them on M7, crashes
in incremental mode (``top-eco-2``). The top's ECO therefore still does not
route, and ``top-route-6`` is the top's best database.

Sign-off (signoff-top-3)
------------------------

``signoff run signoff/pdi_top.toml`` on ``top-route-6``. By the time it ran,
the slice's views and GDS were those of ``slice-route-8``, whose grid has two
more M6 pairs than the ``slice-route-7`` views that the top was built with,
so ``lvs`` and ``drc`` (the slice "not drawn as in its library") and
``macros`` (pins VDD and VSS differ from the LEF that the layout was made
with) fail for that reason alone; the DRC deck's markers were therefore not
judged. The top must be built again on ``slice-route-8``'s views.
The other checks read the top as it is::

    fail setup/func/SS: -0.27431 ns (at least 0), u_redirect/cmd_data[165]$_DFFE_PP_/QN to u_slice3/cmd_data[165]; 2 of 13420 endpoints miss
    fail hold/func/FF: -0.050329 ns (at least 0), u_redirect/fill_data_q[129]$_DFFE_PP_/QN to u_ret_xbar/token_port[1]$_DFFE_PP_/SI; 377 of 13385 endpoints miss
    fail slew/func/SS: 443 pins over; worst u_slice2/cmd_data[165] 1.597 ns (at most 0.32)
    fail slew/func/TT: 77.041 ps (at most 60), u_req_xbar/req_hit[81]$_DFFE_PP_/CLK; 9 of 5841 pins over
    fail port_skew/func/SS/core_clk: 0.07563 ns (at most 0.05), u_ret_xbar/vtxp_valid[2]$_SDFF_PN0_/CLK at 0.5997, mean 0.5241; 5 of 1572 port registers over
    fail rules/Short/M6: 1 ... inst:u_slice0 and u_redirect/net13936 at 137.984 66.512 um

==================== ===================== =====================
figure               signoff-top-2         signoff-top-3
==================== ===================== =====================
setup, SS            -225.7 ps, 519 ends   -274.3 ps, 2 ends
setup TNS, SS        -34,140 ps            -289 ps
hold, FF             -169.3 ps, 655 ends   -50.3 ps, 377 ends
slew pins over, SS   243                   443
clock pin slew, TT   104.8 ps, 22 pins     77.0 ps, 9 pins
port register skew   51.9 ps               75.6 ps
drop (VDD, VSS)      1.47%, 1.60%          1.49%, 1.64%
==================== ===================== =====================

The clock fixes took the setup misses from 519 endpoints to the two of one
net, ``cmd_data[165]``, which leaves a BUFx5 in the bend for slices 2 and 3
with no repeater in their channels and reaches slice 2's pin at 1.6 ns of
slew. The placement estimate did not see it, and the route stage has no
repair. The hold misses are those that the hold repair left after the tree
at its placement estimate (-2.6 ps there). The slew misses are long nets of
the same kind. The port register skew grew, since the return crossbar's
output registers now clock up to 75.6 ps after the mean, on a gated branch.
All of these are what the ECO stage repairs (292 slew nets, 1,292 hold
buffers in ``top-eco-5``), once it routes.
