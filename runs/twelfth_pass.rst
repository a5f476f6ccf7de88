Twelfth pass
============

Runs after ``top-route-10``'s global route: its detailed route and final
report, and its first ECO stage, which stopped at its own check of the nets
that it had changed.

top-route-10: detailed route and final report
---------------------------------------------

``make -f flow/pdi_top/Makefile eco3 NUM_CORES=8`` at ``2bc72b3`` (no flow
or RTL change since ``b01c469``, whose stages from synthesis to global route
it found unchanged and kept). The detailed route took 2 hours 52 minutes at
8 threads and 22.2 GB at its peak, against 74 minutes for ``top-route-6``
(5,795 of overflow) and 66 minutes for the full route of ``top-eco-9``
(7,518): its passes left 15,213, 1,199 and 584 violations, and 0 after
pass 46. The first pass alone took 55 minutes, on a global route with 8,725
of overflow. The flow's final report on its
own extraction (``reports/.../base/6_finish.rpt``)::

    tns max -5499.56
    wns max -225.28
    max slew violation count 551
    max cap violation count 0
    setup violation count 168
    hold violation count 169

The congestion map of its global route (doc/images/pdi_top_congestion.png,
drawn by scripts/layout_pictures.tcl from the routed database, whose global
route it runs again with the same 8,725 of overflow; the long leg stands
upright in the picture) is hot in one place: the spine north of slice 0, from
the inner corner where it joins the bend to the short leg's end, which
carries the fill path and the L2 port's nets between the bend and the end,
slice 0's own pins and the ECO's waypoint buffers. The inner corner is the
hottest. The bend under slice 1 and the channels between the slices are
moderate. The spine's width is set by the floorplan, which was not changed
in this pass.

The worst setup path is the one of global route: slice 2's ``miss_valid``
to ``u_l2_port/miss_seen[2]``, on which ``u_l2_port/wire28650`` drives a
routed leg of 87.1 fF that takes 460 ps of wire and arrives with 1.38 ns of
slew::

     1   87.09   17.93   42.24  872.04 v u_l2_port/wire28650/Y (BUFx16f_ASAP7_75t_R)
               1384.85  460.31 1332.35 v u_l2_port/wire17809/A (BUFx12f_ASAP7_75t_R)
     1    8.99   65.63  201.91 1534.26 v u_l2_port/wire17809/Y (BUFx12f_ASAP7_75t_R)
                               -225.28   slack (VIOLATED)

The AHB crossing into the control registers misses by 128.3 ps at
``u_csr/rdata_hold[25]`` (-44.2 ps after global route), and hold by
32.9 ps at ``u_csr/table_wdata[48]`` at FF. These are the classes that the
ECO stages repair on the extracted parasitics (the first repairs and routes
the whole top again, the second buffers the detoured nets at their
drivers).

top-eco-19: first ECO stopped, and its fix
------------------------------------------

The first ECO stage matched the slice clock pins on the extracted parasitics
for the first time on a routed top (commit ``8821f95``). The pins read
375.7, 305.5, 319.0 and 336.5 ps at SS (slices 0 to 3, mean 334.2 ps,
21.5 ps a delay buffer), so slice 0 lost two delay buffers and slices 1
and 2 gained one each. The repair session then stopped::

    [INFO FLW-0989] ECO: 62 of 64 changed nets left out of the parasitics read.
    [ERROR FLW-0994] ECO: a changed net was not found in .../base/6_final.spef.

The two nets not found were ``clk_slice_delay1_eco1_out`` and
``clk_slice_delay2_eco1_out``, the outputs of the new delay buffers. The
edit script listed every net whose pins it had touched, including the nets
it had made, and the repair session's check that every listed net is
dropped from the extracted parasitics found these two missing, as it
should: a new net has no parasitics to drop. The edit script now keeps the
nets it makes off the list (``FLW-1023``); the check stays as it was. Run
again as ``top-eco-19`` at the fix's commit::

    [INFO FLW-1023] ECO: 62 changed nets listed, 3 new nets left off.
    [INFO FLW-0989] ECO: 62 of 62 changed nets left out of the parasitics read.

The repair session, on the routed top's extracted parasitics with the
listed nets estimated from their placement (``logs/.../eco/eco.log``)::

    before repair        setup -239.8 ps                    hold -31.9 ps   504 slew pins
    after design repair  setup -128.3 ps                    hold -31.9 ps    52 slew pins
    after setup repair   setup  +21.2 ps (194 endpoints met)
    after hold repair    setup  -17.4 ps  TNS -51.9 ps      hold +20.0 ps    52 slew pins

Setup repair resized 112 cells and inserted 3 buffers; hold repair inserted
120 buffers for 2,772 endpoints, and took back 38.6 ps of setup. The stage
added 3,585 cells in all (the waypoint buffers and repair buffers
included), released 128 to the legalizer and took up the wires of 41,189
nets for the full route. Its global route left 9,677 of overflow (8,725 in
the base route), and its detailed route left 15,575 violations after its
first pass, in 57 minutes (the base route: 15,213 in 55). The route was
running when this record was written; the ECO stages after it, the sign-off
of this top and the project's checks on it have not been run.
