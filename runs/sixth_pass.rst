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
