Flat timing, seventh pass
=========================

``make check-flat-timing`` on the routed slice of ``slice-eco-7`` in the
routed top after its last ECO, ``top-eco-11``, both as netlists with
sign-off's extracted parasitics (``signoff-slice-12``, ``signoff-top-6``),
one session for each mode and corner (run own-checks-7). Each endpoint's
worst path counts once, and it crosses a slice boundary when one of its pins
lies in another level than its startpoint. The check passes::

    CHECK flat-timing PASS setup WNS 2.0 ps, hold WNS 2.2 ps over 4 sessions, all nets annotated

=========== ========== ========== ========== ======================================
session     setup WNS  hold WNS   setup TNS  endpoints across a slice boundary
            (ps)       (ps)       (ps)       (setup, failing of them)
=========== ========== ========== ========== ======================================
func_slow   +2.0       +25.7      0.0        3,491 of 65,607, 0
func_fast   +195.9     +2.2       0.0        3,488 of 65,607, 0
shift_slow  +65.1      +25.7      0.0        3,499 of 65,617, 0
shift_fast  +479.7     +2.2       0.0        3,496 of 65,617, 0
=========== ========== ========== ========== ======================================

No hold endpoint whose worst path crosses a slice boundary fails; the worst
of them has +3.4 ps at FF and +46.3 ps at SS.

Ten worst setup paths, func at SS::

         2.0  u_redirect/g_queue[1].u_queue/_1496_ -> u_redirect/u_table_high/u_ram
         9.6  u_ret_xbar/token_new[2]$_SDFF_PN0_ -> u_ret_xbar/g_accept[0].u_arbiter/_58_
        16.1  u_ret_xbar/token_port[0]$_DFFE_PP_ -> u_ret_xbar/g_accept[1].u_arbiter/_58_
        16.9  u_redirect/g_queue[1].u_queue/_1496_ -> u_redirect/u_table_high/u_ram
        20.1  u_redirect/g_queue[1].u_queue/_1496_ -> u_redirect/u_table_high/u_ram
        20.6  u_slice0/u_dequant.g_lane[1].u_lane/u_fmul/out_result[24]$_SDFFCE_PP1P_ -> u_slice0/u_dequant.g_lane[1].u_lane/u_fadd/sum_value[27]$_DFFE_PP_
        20.6  u_slice1/u_dequant.g_lane[1].u_lane/u_fmul/out_result[24]$_SDFFCE_PP1P_ -> u_slice1/u_dequant.g_lane[1].u_lane/u_fadd/sum_value[27]$_DFFE_PP_
        20.6  u_slice2/u_dequant.g_lane[1].u_lane/u_fmul/out_result[24]$_SDFFCE_PP1P_ -> u_slice2/u_dequant.g_lane[1].u_lane/u_fadd/sum_value[27]$_DFFE_PP_
        20.6  u_slice3/u_dequant.g_lane[1].u_lane/u_fmul/out_result[24]$_SDFFCE_PP1P_ -> u_slice3/u_dequant.g_lane[1].u_lane/u_fadd/sum_value[27]$_DFFE_PP_
        21.2  l2_req_ready -> u_l2_port/l2_req_addr[4]$_DFFE_PP_

Ten worst hold paths, func at FF::

         2.2  u_ret_xbar/vtxp_data[197]$_DFFE_PP_ -> u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_
         3.0  u_slice0/u_bank/valid[37]$_SDFF_PP0_ -> u_slice0/u_bank/valid[33]$_SDFF_PP0_
         3.0  u_slice1/u_bank/valid[37]$_SDFF_PP0_ -> u_slice1/u_bank/valid[33]$_SDFF_PP0_
         3.0  u_slice2/u_bank/valid[37]$_SDFF_PP0_ -> u_slice2/u_bank/valid[33]$_SDFF_PP0_
         3.0  u_slice3/u_bank/valid[37]$_SDFF_PP0_ -> u_slice3/u_bank/valid[33]$_SDFF_PP0_
         3.2  u_redirect/g_queue[3].u_queue/entry[1][23]$_DFFE_PP_ -> u_redirect/u_table_high/u_ram
         3.4  u_slice1/u_cmd_queue/credit$_SDFF_PN0_ -> u_redirect/credit_back[1]$_SDFF_PN0_
         3.5  u_csr/table_wdata[98]$_SDFFE_PN0P_ -> u_redirect/u_table_low/u_ram
         3.7  u_redirect/g_queue[3].u_queue/entry[1][21]$_DFFE_PP_ -> u_redirect/u_table_high/u_ram
         4.2  u_csr/table_wdata[16]$_SDFFE_PN0P_ -> u_redirect/u_table_low/u_ram

The command bus legs to slices 2 and 3, whose detours gave the setup misses
of ``top-eco-9`` (-233.1 ps, runs/flat_timing_sixth.rst), are off the list:
the last ECO buffered them at their drivers and routed them again from their
pins. The worst setup path is the descriptor queue into the table's address,
and the worst hold path the return crossbar's scan input of ``vtxp_valid[1]``,
the register whose clock the last ECO moved. The slices' own worst paths
(+20.6 ps setup, +3.0 ps hold) read the same here as in the slice alone.
