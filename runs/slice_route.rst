Slice routing and first sign-off
================================

Runs ``slice-cts-2``, ``slice-route-1`` and ``signoff-slice-1``. The slice was
taken from its synthesized netlist through floorplan, placement, clock tree,
global and detailed routing, fill, GDS and the hand-off views with
``make -f flow/pdi_slice/Makefile views`` at eight threads, then judged with
``signoff run signoff/pdi_slice.toml -j 6``.

Flow
----

The placement and clock tree repeat ``slice-place-2`` and ``slice-cts-1``
exactly (same netlist, same figures), since the flow runs at a fixed thread
count. Global routing had no overflow on M2 to M6 (M2 38%, M3 43%, M4 15%,
M5 17%, M6 0.3% of their resources). Detailed routing took seven iterations
to go from 14,373 violations to none::

    14373  2128  1577  38  2  2  0

================ ======== ===================================
stage            seconds  result
================ ======== ===================================
floorplan        163
place            659      WNS -3.8 ps, 53.8% utilization
clock tree       406      WNS +1.3 ps, 8,674 hold buffers
global route     846      no overflow, repair at global route
detailed route   3,133    0 violations, 527,272 vias
fill and GDS     209
views            95       three corners, one session each
================ ======== ===================================

The flow's final report shows setup 15.5 ps short at SS. Those paths all start
at ``scan_en`` and end at scan enables of the command queue, which the flow
times at the core period because it leaves ``scan_en`` free for hold repair.
Sign-off holds ``scan_en`` at 0 in func and times it at 10 ns in shift, so they
are not paths of either mode.

The clock insertion that the slice's timing views give, as read by the top::

    corner   min (ps)  max (ps)
    slow     195       294
    typical  147       235
    fast     120       203

The same views written from the globally routed database gave 159/218 ps at
slow and 95/128 ps at fast, so a top balanced to those would have been up to
75 ps off at the fast corner. The top was therefore started only from the
routed views.

Sign-off
--------

``signoff-slice-1`` ended SIGNOFF FAIL with 23 checks passed. The timing of
both modes at all three corners passes with extracted parasitics: setup
+5.2 ps at SS, hold +5.0 ps at FF, clock skew 59 ps, port skew 34 ps. DRC,
LVS (metal traced to the cells' pins, since ASAP7 has no LVS deck), equivalence,
gate-level simulation, crossings, coverage (100% of lines and branches) and
mutants (93.3% and 95%) pass. Power with the workload's activity is 30.3 mW,
21.3 mW of it in the SRAMs.

The sign-off's own lines for the misses::

    fail slew/func/SS: 54 pins over; worst u_cmd_queue/entry[0][218]$_DFFE_PP_/SE 0.3632 ns (at most 0.32)
    fail slew/func/TT: 61.912 ps (at most 60), u_bank/s1[57]$_DFFE_PP_/CLK; 3 of 6337 pins over
    fail drop/VDD: 1.2517 % (at most 0.5), 8.76 mV at u_bank/g_tag[0].u_tag/u_ram (8.395, 152.16)
    fail drop/VSS: 1.2796 % (at most 0.5), 8.96 mV at u_bank/g_tag[0].u_tag/u_ram (8.395, 151.776)

================ =================================================================
check            miss
================ =================================================================
structure        36 outputs are constant: the low 12 fraction bits of the three
                 normals in ``ret_data``. This is by design (a decoded normal has
                 at most 12 significant bits) and they are now listed under
                 ``[[allow]]`` with that reason.
electrical       54 pins over the 320 ps slew limit at SS (75 at FF), all scan
                 enables of ``u_cmd_queue`` behind two buffers of the
                 ``scan_en`` tree. Global-route repair met the limit on its
                 estimates; detailed routing made the two nets longer.
clocks           61.9 ps of clock slew at the typical corner on 3 of 6,337 flop
                 clock pins (``u_bank/s1[57]`` and two more), against 60 ps.
ir               1.25% (VDD) and 1.28% (VSS) of static drop, against 0.5%. The
                 worst point is at the west tag SRAM's corner (8.4, 152.2 um),
                 whose M4 supply pins join the grid only where the 5.4 um M5
                 straps cross them.
record           no row in runs/signoff.csv yet.
================ =================================================================

``signoff-slice-2`` ran again with the constant outputs listed and with
``--record``, which wrote the slice's figures to ``runs/signoff.csv``. It
passed 24 checks, structure among them, and failed ir, clocks and
electrical with the same figures. These three stand in signoff/pending.

ECO
---

``slice-eco-1`` tried to mend both slew misses on the routed database
(``make -f flow/pdi_slice/Makefile eco``, script ``flow/common/eco.tcl``). With
the extracted parasitics read at both corners, the flow's own session found
the same scan enables over their limit (363 ps against 320), buffered the two
nets in question and added 77 hold buffers, then took up the wires of 682 nets
for an incremental route. Detailed routing went from 821 to 388 violations in
two passes and then stopped::

    [ERROR DRT-1231] Pin u_dequant.g_lane\[2\].u_lane/out_normal\[16\]$_DFFE_PP_/SI does not have access point

The pin belongs to a net that the ECO did not touch. The router loses access
to untouched pins next to the new cells. The next attempt destroys the wires
of every net and keeps the guides, which costs a full detailed route (about
50 minutes here). The slice delivered in this pass is therefore
``slice-route-1`` without the ECO, and its two slew misses stand in the
pending list.

Next
----

The drop needs a denser M5 grid over the tag SRAMs, which is a floorplan
change and a new slice run. The ECO is repeated with every wire taken up.
