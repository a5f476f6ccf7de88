Top clock tree, routing and first sign-off
==========================================

Runs ``top-place-3``, ``top-cts-2``, ``top-cts-3``, ``top-route-1`` and
``signoff-top-1``, made with ``make -f flow/pdi_top/Makefile finish`` at four
threads (six for detailed routing) on the slice views of ``slice-route-1``,
then ``signoff run signoff/pdi_top.toml``.

Wires over the slices
---------------------

``top-grt-1`` had left 431,149 of overflow with FastRoute, nearly all of it on
M3 over the slices and with M7 at 2% use. The router assigns the long vertical
wires to layers after a two-dimensional route and put them on layers that the
slices block. CUGR (``global_route -use_cugr``) keeps them on M7. On the placed
top of ``top-place-2`` it left 6,126, with its worst spot in the channel under
slice 2.

Counting the route guides (``scripts/guide_channels.py``) showed where the
rest came from: 18,760 um of horizontal M4 and M6 in that 11.88 um channel
belonged to nets named ``net*``, the repeaters that the placement repair put
anywhere along the channel. Each needs a jog from its M7 track to the cell and
back. ``flow/pdi_top/align_repeaters.tcl`` now moves every channel cell to the
x of the slice pin that its chain of repeaters serves, after each repair, and
the legalizer takes it from there. The jogs then happen in the bend.

The table gives the overflow and the horizontal M4 and M6 guide length in the
channels under slices 1, 2 and 3, in um.

======================= ======== ========== ========== ==========
run                     overflow slice 1    slice 2    slice 3
======================= ======== ========== ========== ==========
CUGR on top-place-2     6,126    25,116     23,827     8,412
aligned, same placement 2,685    24,066     10,263     1,939
top-place-3 (flow)      1,848    23,728     9,401      1,826
top-cts-3 (flow)        4,798    25,805     12,614     3,014
======================= ======== ========== ========== ==========

No guide lies more than 1.2 um inside a slice on M1 to M6 in any of them, so
every wire over a slice is on M7 (review finding 14). The clock tree and its
5,411 hold buffers took the overflow from 1,848 back to 4,798, most of it at
the inner corner of the L where hit ports 0 and 1 enter and the bend meets the
channel under slice 1.

Clock tree
----------

The slice views of ``slice-route-1`` give an insertion of 195 to 294 ps at SS
and 120 to 203 ps at FF at each slice's clock pin, and the tree builder
balanced the top's registers to them with 113 delay buffers. ``top-cts-2``
stopped in hold repair when the buffer cap was reached (RSZ-0060, 6,074 hold
buffers, hold still 105 ps short on scan inputs). The cap was raised, and
``top-cts-3`` finished with 5,411 hold buffers.

The tree is far from balanced. A session on ``4_cts.odb`` with placement
parasitics reads 493 ps of clock latency at one flop of the L2 port and 638 ps
at its neighbour in the scan chain at FF, and hold is 98 ps short on that scan
input. The top's registers sit on branches that the builder delayed to match
the slices, and the branches differ by up to 145 ps.

Setup after the tree is 449 ps short at SS. The worst 87 endpoints are scan
enables of the AHB slave and the fabric reset synchronizer, which the flow
times from ``scan_en`` at the core period against the one-period crossing
bound. Sign-off holds ``scan_en`` at 0 in func, so those are not paths of
either mode. Of the paths that are, ``l2_req_ready`` into a clock gate's enable
in the L2 port is 147 ps short, and the descriptor queues into the table's
address 18 ps.

Routing
-------

Detailed routing of ``top-route-1`` took 77 minutes at six threads and seven
iterations to reach no violation::

    9789  1267  845  38  5  5  0

The route stage runs without incremental repair, so that the repeaters stay
aligned under the slice pins. The final report then lost ``6_final.def`` to a
fault of the stock script, which deletes every obstruction before writing the
DEF and stops at the system obstructions that the L-shaped die puts over the
notch (ODB-1111). ``flow/pdi_top/final_report.tcl`` keeps those.

Clock at the slice pins
-----------------------

``make -f flow/pdi_top/Makefile clock-pins`` reads the routed top with its
extracted parasitics, one corner a session (review finding 6)::

    corner   pin                 slew (ps)   arrival (ps)
    slow     u_slice0/core_clk     40          422
    slow     u_slice1/core_clk     24          429
    slow     u_slice2/core_clk    333          559
    slow     u_slice3/core_clk    176          500
    typical  u_slice0/core_clk     35          325
    typical  u_slice1/core_clk     18          330
    typical  u_slice2/core_clk    322          477
    typical  u_slice3/core_clk    162          420
    fast     u_slice2/core_clk    319          431
    fast     u_slice3/core_clk    157          375

Slices 0 and 1 are well inside the 60 ps limit. The tree builder drove slices
2 and 3 from buffers in the bend over the whole M7 wire, which is exactly the
case of review finding 6, and their pins see 322 and 162 ps at typical. The
fix is a clock buffer of our own in each channel under the slice's clock pin,
placed before the tree is built, as the plan asks. It was not made in this
pass.

Sign-off
--------

``signoff-top-1`` ended SIGNOFF FAIL with 22 checks passed, the slices judged
by their views of ``slice-route-1``. DRC (375 windows, 41 minutes of the
run), LVS, routing (no opens, shorts or wires outside the L), equivalence,
gate-level simulation, coverage, mutants and power (147 mW, 135 mW of it in
the slices and SRAMs) pass.

================ =================================================================
check            miss
================ =================================================================
structure        ``ahb_htrans[0]`` is never read and 144 constant vertex bits were
                 listed without it. The slave serves NONSEQ and SEQ alike, so it
                 is now listed with that reason.
crossings        no ``[[crossing]]`` entries; the handshake synchronizers, both
                 resets and the held data are now listed. A run of only these
                 two checks (``build/signoff/top_cross_check``) passes both.
slack            setup -366 ps at SS on 23 endpoints, the worst from
                 ``u_redirect/cmd_data[121]`` into ``u_slice3``, and -13.6 ps at
                 the ``l2_req_id[1]`` output; hold -26.8 ps at FF on 19 scan
                 inputs
clocks           clock slew 122 ps at typical on 11 of 5,580 pins, and the port
                 registers' skew 88 ps against 50 ps; clock skew over all
                 registers 228 ps, latency 737 ps
electrical       681 pins over the slew limit at SS, worst 1.68 ns, and 4 over
                 their capacitance limit
ir               4.00% on VDD and 3.44% on VSS against 2.5%, fed at 69 bumps a
                 rail
levels           the slice is not signed off
================ =================================================================

The sign-off's own lines for timing and drop::

    fail setup/func/SS: -0.36627 ns (at least 0), u_redirect/cmd_data[121]$_DFFE_PP_/QN to u_slice3/cmd_data[121]; 23 of 12899 endpoints miss, by 2.215 ns in all
    fail hold/func/FF: -0.02675 ns (at least 0), u_req_xbar/req_hit[176]$_DFFE_PP_/QN to u_req_xbar/g_slice[1].pick_hit[9]$_DFFE_PP_/SI; 19 of 12864 endpoints miss, by 0.1471 ns in all
    fail port_skew/func/SS/core_clk: 0.088432 ns (at most 0.05), u_ret_xbar/vtxp_data[78]$_DFFE_PP_/CLK at 0.6487, mean 0.7372; 350 of 1569 port registers over
    fail drop/VDD: 4.0029 % (at most 2.5), 28 mV at delaybuf_80_core_clk (112.644, 219.51)
    fail drop/VSS: 3.4394 % (at most 2.5), 24.1 mV at u_redirect/u_table_low/u_ram (104.696, 44.064)

The worst setup paths and the hold misses trace back to the clock tree. The tree
builder balanced the top's registers to the slices' insertion with delay
buffers but left the wires to slices 2 and 3 unbuffered, so their clock
arrives late and slow, and a latency of 737 ps leaves the bend's registers
far apart. The next pass builds the clock entry of each slice as its own
buffer in the channel under the slice's clock pin, before the tree, and
repairs the routed top by the ECO stage. The drop is worst at a clock delay
buffer by the inner corner and at the descriptor table, where the sparse M7
straps meet the bend's dense logic.
