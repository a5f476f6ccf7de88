Flat timing, fourth pass
========================

``make check-flat-timing`` on the routed slice of ``slice-route-8`` in the
routed top of ``top-route-6``, both as netlists with sign-off's extracted
parasitics (``signoff-slice-9``, ``signoff-top-3``), one session for each
mode and corner. Each endpoint's worst path counts once, and it crosses a
slice boundary when one of its pins lies in another level than its
startpoint.

=========== ========== ========== ========== ======================================
session     setup WNS  hold WNS   setup TNS  endpoints across a slice boundary
            (ps)       (ps)       (ps)       (setup, failing of them)
=========== ========== ========== ========== ======================================
func_slow   -354.4     -12.9      -672.1     3,485 of 65,607, 6
func_fast   -36.6      -52.3      -36.6      3,477 of 65,607, 1
shift_slow  13.6       -12.9      0.0        3,493 of 65,617, 0
shift_fast  421.5      -52.3      0.0        3,485 of 65,617, 0
=========== ========== ========== ========== ======================================

Ten worst setup paths, func at SS::

      -354.4  u_redirect/cmd_data[165]$_DFFE_PP_ -> u_slice3/cmd_data_q[165]$_DFFE_PP_
      -200.8  u_redirect/cmd_data[165]$_DFFE_PP_ -> u_slice2/cmd_data_q[165]$_DFFE_PP_
       -62.9  u_redirect/cmd_data[148]$_DFFE_PP_ -> u_slice3/cmd_data_q[148]$_DFFE_PP_
       -42.7  u_redirect/cmd_data[190]$_DFFE_PP_ -> u_slice3/cmd_data_q[190]$_DFFE_PP_
        -9.6  u_redirect/cmd_data[148]$_DFFE_PP_ -> u_slice2/cmd_data_q[148]$_DFFE_PP_
        -1.8  u_redirect/cmd_data[136]$_DFFE_PP_ -> u_slice3/cmd_data_q[136]$_DFFE_PP_
         3.0  l2_req_ready -> u_l2_port/u_arbiter/mask[2]$_SDFFE_PN1P_
         8.5  u_ret_xbar/token_port[1]$_DFFE_PP_ -> u_ret_xbar/_7348_
        13.6  u_ahb_slave/word_hold[4]$_DFFE_PP_ -> u_csr/cnt_errors[11]$_SDFFE_PP0P_
        14.3  u_ahb_slave/word_hold[4]$_DFFE_PP_ -> u_csr/cnt_prims[30]$_SDFFE_PP0P_

Ten worst hold paths, func at FF::

       -52.3  u_slice1/u_vertex_unpack/ret_req_port[0]$_DFFE_PP_ -> u_ret_xbar/token_port[2]$_DFFE_PP_
       -50.3  u_redirect/fill_data_q[129]$_DFFE_PP_ -> u_ret_xbar/token_port[1]$_DFFE_PP_
       -45.4  u_csr/table_wdata[166]$_SDFFE_PN0P_ -> u_redirect/u_table_high/u_ram
       -45.3  u_csr/table_wdata[200]$_SDFFE_PN0P_ -> u_redirect/u_table_high/u_ram
       -41.3  u_csr/table_wdata[159]$_SDFFE_PN0P_ -> u_redirect/u_table_high/u_ram
       -41.2  u_ret_xbar/vtxp_data[269]$_DFFE_PP_ -> u_ret_xbar/prim_fault[3]$_SDFF_PN0_
       -40.5  u_csr/table_wdata[152]$_SDFFE_PN0P_ -> u_redirect/u_table_high/u_ram
       -40.4  u_csr/table_wdata[221]$_SDFFE_PN0P_ -> u_redirect/u_table_high/u_ram
       -40.2  u_slice1/u_vertex_unpack/ret_req_port[1]$_DFFE_PP_ -> u_ret_xbar/token_port[3]$_DFFE_PP_
       -39.8  u_csr/table_wdata[197]$_SDFFE_PN0P_ -> u_redirect/u_table_high/u_ram

The setup misses are the command bus nets to slices 2 and 3, above all
``cmd_data[165]``, which runs from a BUFx5 in the bend over slices 1 and 2
without a repeater in their channels. The hold misses are the return
requests of slice 1 into the return crossbar, a scan path of the crossbar,
and the descriptor table's write data, whose registers clock early against
the table's clock pin. The flat session reads the worst setup path 80.1 ps slower than
``signoff-top-3`` with the slice's timing view (-354.4 against -274.3 ps);
where the two part was not examined.
