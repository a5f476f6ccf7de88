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
