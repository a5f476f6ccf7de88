Flat timing, sixth pass
=======================

``make check-flat-timing`` on the routed slice of ``slice-eco-7`` in the
routed top after its ECO, ``top-eco-9``, both as netlists with sign-off's
extracted parasitics (``signoff-slice-12``, ``signoff-top-5``), one session
for each mode and corner (run own-checks-6). Each endpoint's worst path
counts once, and it crosses a slice boundary when one of its pins lies in
another level than its startpoint.

=========== ========== ========== ========== ======================================
session     setup WNS  hold WNS   setup TNS  endpoints across a slice boundary
            (ps)       (ps)       (ps)       (setup, failing of them)
=========== ========== ========== ========== ======================================
func_slow   -233.1     +14.3      -1,191.6   3,493 of 65,607, 13
func_fast   +100.6     -41.7      0.0        3,484 of 65,607, 0
shift_slow  +63.0      +14.3      0.0        3,501 of 65,617, 0
shift_fast  +486.9     -41.7      0.0        3,492 of 65,617, 0
=========== ========== ========== ========== ======================================

Of the hold endpoints whose worst path crosses a slice boundary, 9 fail at
FF (worst -41.5 ps), and none at SS.

Ten worst setup paths, func at SS::

      -233.1  u_redirect/cmd_data[85]$_DFFE_PP_ -> u_slice3/cmd_data_q[85]$_DFFE_PP_
      -192.1  u_redirect/cmd_data[85]$_DFFE_PP_ -> u_slice2/cmd_data_q[85]$_DFFE_PP_
      -185.3  u_redirect/cmd_data[264]$_SDFFCE_PP0P_ -> u_slice3/cmd_data_q[264]$_DFFE_PP_
      -122.1  u_redirect/cmd_data[264]$_SDFFCE_PP0P_ -> u_slice2/cmd_data_q[264]$_DFFE_PP_
      -105.9  u_redirect/cmd_data[166]$_DFFE_PP_ -> u_slice3/cmd_data_q[166]$_DFFE_PP_
       -97.1  u_redirect/cmd_data[230]$_DFFE_PP_ -> u_slice2/cmd_data_q[230]$_DFFE_PP_
       -89.8  u_redirect/cmd_data[230]$_DFFE_PP_ -> u_slice3/cmd_data_q[230]$_DFFE_PP_
       -47.8  u_redirect/cmd_data[239]$_DFFE_PP_ -> u_slice3/cmd_data_q[239]$_DFFE_PP_
       -31.4  u_redirect/cmd_data[89]$_DFFE_PP_ -> u_slice3/cmd_data_q[89]$_DFFE_PP_
       -30.4  u_redirect/cmd_data[112]$_DFFE_PP_ -> u_slice3/cmd_data_q[112]$_DFFE_PP_

Ten worst hold paths, func at FF::

       -41.7  u_csr/table_wdata[186]$_SDFFE_PN0P_ -> u_redirect/u_table_high/u_ram
       -41.5  u_slice1/u_dequant.tail_valid[4]$_SDFF_PN0_ -> u_ret_xbar/beat_valid[1]$_SDFF_PN0_
       -40.3  u_ret_xbar/beat_data[66]$_DFFE_PP_ -> u_ret_xbar/prim_done[0]$_SDFF_PN0_
       -40.2  u_ret_xbar/g_offer[2].u_arbiter/mask[2]$_SDFFE_PN1P_ -> u_ret_xbar/prim_done[1]$_SDFF_PN0_
       -39.9  u_ret_xbar/g_token_slice[2].g_token_port[0].tokens[0]$_SDFFE_PN0P_ -> u_ret_xbar/prim_done[2]$_SDFF_PN0_
       -39.1  u_ret_xbar/g_accept[2].u_arbiter/mask[2]$_SDFFE_PN1P_ -> u_ret_xbar/prim_done[3]$_SDFF_PN0_
       -38.0  u_ret_xbar/beat_number[6]$_DFFE_PP_ -> u_ret_xbar/prim_done[0]$_SDFF_PN0_
       -35.8  u_ret_xbar/beat_number[2]$_DFFE_PP_ -> u_ret_xbar/prim_done[3]$_SDFF_PN0_
       -32.9  u_ret_xbar/beat_number[1]$_DFFE_PP_ -> u_ret_xbar/prim_done[2]$_SDFF_PN0_
       -32.7  u_ret_xbar/beat_data[52]$_DFFE_PP_ -> u_ret_xbar/prim_fault[0]$_SDFF_PN0_

The setup misses are command bus legs to slices 2 and 3 that the top's route
takes round through the bend (runs/sixth_pass.rst); ``cmd_data[85]`` loses
562.5 ps on one wire of 91 fF. The hold misses are the descriptor table's
write data, slice 1's return into the return crossbar, and scan inputs of
the crossbar, all at the top. None of the ten worst paths of either kind
starts and ends inside one slice. The check does not list the failing paths
inside a slice on their own, so whether the slice's +3.0 ps of hold
(``signoff-slice-12``) holds in every context was not read.
