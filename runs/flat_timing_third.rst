Flat timing of the third pass
=============================

``make check-flat-timing`` on the sign-off outputs of ``signoff-slice-7``
(``slice-route-6``) and ``signoff-top-2`` (``top-route-5``): both netlists
linked, each level's extracted parasitics read for its own instances, four
sessions of one mode and one corner each. It fails:

=========== ============ ============== ============ ==============
session     setup WNS    setup TNS      hold WNS     hold TNS
=========== ============ ============== ============ ==============
func SS     -225.7 ps    -34,203.7 ps   -3.3 ps      -3.3 ps
func FF     +81.9 ps     0.0            -169.3 ps    -55,525.3 ps
shift SS    -16.1 ps     -78.4 ps       -3.3 ps      -3.3 ps
shift FF    +389.2 ps    0.0            -169.3 ps    -55,087.8 ps
=========== ============ ============== ============ ==============

The ten worst setup paths (func, SS) all start at the return crossbar's
``beat_port[0]``, whose gated clock comes late (runs/top_third.rst)::

    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[405]   -225.7
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[262]   -212.9
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[18]    -211.3
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[411]   -210.7
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[276]   -208.8
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[323]   -208.4
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[363]   -207.4
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[407]   -204.0
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[301]   -203.0
    u_ret_xbar/beat_port[0] -> u_ret_xbar/vtxp_data[285]   -196.7

The ten worst hold paths (func, FF): one scan path inside the return
crossbar, then the control registers' write data into the low descriptor
table macro, whose clock pin hangs on a late leaf::

    u_ret_xbar/beat_data[655] -> u_ret_xbar/beat_data[49] (SI)   -169.3
    u_csr/table_wdata[15] -> u_redirect/u_table_low/u_ram        -163.3
    u_csr/table_wdata[28] -> u_redirect/u_table_low/u_ram        -160.5
    u_csr/table_wdata[49] -> u_redirect/u_table_low/u_ram        -159.7
    u_csr/table_wdata[10] -> u_redirect/u_table_low/u_ram        -159.0
    u_csr/table_wdata[33] -> u_redirect/u_table_low/u_ram        -158.7
    u_csr/table_wdata[9] -> u_redirect/u_table_low/u_ram         -158.4
    u_csr/table_wdata[12] -> u_redirect/u_table_low/u_ram        -158.0
    u_csr/table_wdata[80] -> u_redirect/u_table_low/u_ram        -157.6
    u_csr/table_wdata[5] -> u_redirect/u_table_low/u_ram         -157.3

The worst setup and hold equal those of ``signoff-top-2``, which times the
slices by their views, so neither comes from inside a slice. The worst hold
that crosses a slice boundary is -3.3 ps at SS, from slice 1's
``rdr_data[65]`` into the redirect queue; inside the slices, hold stays
positive. The check does not yet count the paths that cross a slice boundary,
so that figure is not given.
