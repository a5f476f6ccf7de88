Eighth pass
===========

Runs ``top-eco-12`` onward: a touch-up ECO of the top (variant ``eco3``) on
the routed top of ``top-eco-11``, for the three items that ``signoff-top-6``
left open: 77 slew pins, ten ``scan_out`` ports without a buffer, and one
clock pin at 63.0 ps of slew.

Why the slew pins stayed
------------------------

We read the 64 nets behind the 77 pins on ``top-eco-11``'s routed database
(scratch queries ``slewnets``, ``netpath``). All but a few are legs that
cross slice 1, between the last rows of the bend (y = 188 to 194 um) and
the channel over slice 1 (y = 328 to 333 um), 136 to 160 um apart. Their
routes are 1.5 to 2.2 times that, and the extra length lies on M2 to M5,
whose resistance is 1.5 to 3.7 times M7's. ``net26573`` runs from its
driver in the channel east along M4 to x = 137 um, down M7 at the slice's
east edge, west and down through the bend on M6, M3 and M4 to y = 126 um,
and up M3 to its four loads in the redirect queue, 422 um for 155 um. Some nets are straight but lie on M5 in
the 1.9 um strip beside the slice (``net29823``, 191 um at x = 137.6 um).

The guides are the cause, not the detailed router. In the guides that the
routed database keeps, CUGR's and eco2's FastRoute's alike, these nets cross
the slice in M7 at x = 0 to 6 um or at x = 137 um, or on M3 and M5 in the
strips beside the slice, which are open on every layer; the region
adjustments that close M2 to M6 over the slices cover the slices only. A
FastRoute probe on the same database (``frprobe``, eight nets buffered as
eco2 does, seven of them across slice 1) put five of the seven in M7 at
x = 0 to 6 um or in the strips. Closing M7 within 8 um of the slice's edges
and M2 to M6 in the strips left five and then six of them there (probes B
and C), since FastRoute may overflow a closed gcell when
``-allow_congestion`` is set.

eco2's repair could not mend the nets either: ``repair_design`` judges a
net by its extracted slew but rebuffers it along the estimated tree, which
is straight, so it left 49 of the 128 violators of its input as they were
(``ECO final after design repair: 49 slew``).

The touch-up ECO (variant eco3)
-------------------------------

``flow/pdi_top/eco_touchup.tcl`` reads the routed top of ``eco2`` and its
extraction and, in one session:

1. buffers at its driver every net that has a pin over the slew limit there
   (63 nets), so that the net that crosses the slice is new;
2. puts a buffer between each output port and the logic gate that drives it
   (``scan_out[0]`` to ``[9]``), and the port's net keeps the port's name;
   ties and registers that drive ports are left as they are;
3. gives a register clock pin over 72 ps in the session (about 57 ps at
   typical) and more than 50 um from its leaf driver a buffer of its own
   beside that driver (``vtxp_valid[1]``: 79.2 ps, 77.0 um; its arrival went
   from 561.7 to 581.0 ps in the session);
4. repairs slew and capacitance 5% under the limits, setup 10 ps beyond the
   limit in func, and hold 10 ps beyond it in func and shift (35 ps at the
   far sink), on the extracted parasitics of every unchanged net;
5. routes the changed nets with FastRoute, and gives each new net whose pins
   lie below and above the leg's slices its own guides: a via stack at each
   pin (M5 from the row under the slice to a slice's pin), M6 along each
   pin's row, and M7 straight over the slices in one column at the x of its
   pin below them, clear of the M7 straps; the far sink's new clock net gets
   M6 along its driver's row and M5 down to the sink;
6. takes up every wire, and every other net keeps its global route for the
   flow's detailed route, fill, final report and GDS.

The procedures that eco2 and eco3 share moved to ``flow/pdi_top/eco_procs.tcl``;
eco2 runs the same commands as before.

Steps 3 to 5 were not all there from the start. The runs that led to
them:

============ ======= ============================================================
run          commit  what it showed
============ ======= ============================================================
top-eco-12   71aaab4 FastRoute alone for the new nets: 17 of the 63 got guides
                     more than 1.3 times their span and 20 um (``touchup_slew_8_net``
                     267 um for 165 um, down M7 at x = 136.8 um); the detailed
                     route stood at 39 violations after eleven passes (15,377
                     1,576 1,053 113 94 84 84 46 46 39 39) and was stopped
top-eco-13   599e9f2 M7 guides for the 43 crossing nets without a slice pin:
                     14,959 1,346 928 39 10 10 in five passes; killed by the
                     kernel for memory in its sixth, beside ``top-eco-12``
                     (29 and 19 GB of 47)
top-eco-14   599e9f2 the same route alone: 0 violations after six passes, 71
                     minutes, 34.2 GB at its peak
signoff-top-7        on ``top-eco-14``, below
top-eco-15   3843446 slice pins in the guides, the clock net's guides and the
                     far sink's hold; stopped in its first pass once
                     ``signoff-top-7`` showed the port nets' names
top-eco-16   efb1fdd the stage as committed, below
============ ======= ============================================================

``top-eco-14``'s database was written by a session of commit ``599e9f2`` and
is byte for byte the one that ``make -f flow/pdi_top/Makefile eco3
NUM_CORES=8`` writes at that commit (checked with ``md5sum``), so its
detailed route, at eight threads, is the stage's.

signoff-top-7 (on top-eco-14)
-----------------------------

The touch-up did what it aimed at, and broke two things::

    fail slew/func/SS: 13 pins over; worst u_slice2/cmd_data[169] 0.4222 ns (at most 0.32), place11237/A 0.4218 ns
    pass port_buffers: 0 ports meet logic with no buffer or pad between
    pass port_skew/func/SS/core_clk: 0.045186 ns (at most 0.05), u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_/CLK at 0.5603, mean 0.5152
    fail pending/*: nothing fails under the pending row pdi_top:clocks: remove the row
    pass setup/func/SS: 0.016237 ns (at least 0), u_ret_xbar/token_port[3]$_DFFE_PP_/QN to u_ret_xbar/g_accept[0].u_arbiter/_58_/ENA
    fail hold/func/FF: -0.012831 ns (at least 0), u_ret_xbar/vtxp_data[197]$_DFFE_PP_/QN to u_ret_xbar/vtxp_valid[1]$_SDFF_PN0_/SI
    fail loop: 10 combinational loops not listed under [[allow]] what = "loop": (_01_), (_02_), (_03_), (_04_), (_05_) and 5 more
    fail drivers: 10 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], ...
    SIGNOFF FAIL pdi_top (not signed off): 24 passed; failed: equiv, rtl, structure, slack, clocks; open: electrical

========================== ======================== ========================
item                       signoff-top-6 (eco2)     signoff-top-7 (eco3)
========================== ======================== ========================
setup, SS                  +2.0 ps                  +16.2 ps
hold, FF                   +2.2 ps                  -12.8 ps, one endpoint
slew pins, SS / TT / FF    77 / 59 / 56             13 / 6 / 6
worst slew                 779.5 ps                 422.2 ps
port buffers               10 ports fail            pass
clock pin slew, TT         63.0 ps                  passes
port register skew, SS     34.5 ps                  45.2 ps
structure, equivalence     pass                     fail, scan_out loops
checks passed              26                       24
========================== ======================== ========================

Slew fell from 77 pins to 13 at SS (6 at TT and FF), and the worst from
779.5 to 422.2 ps. The port buffers and the clock pin slew pass; the
clocks check failed only on its pending row. The two new faults:

- **Loops at the scan outputs.** The split moved the port onto the new net,
  which took the buffer's name, and left the port's name on the gate's net.
  The netlist writer then drove ``scan_out[0]`` from the gate and, through an
  ``assign``, from the buffer that reads it. Structure, equivalence and the
  RTL comparison (107 registers and 28 macro inputs unmatched) failed on
  that. The session now swaps the two nets' names after the split.
- **Hold at the moved port register.** FastRoute put the far sink's new
  clock net on M2 for 70 um, under the clock's lowest layer, M4; the session
  had read at least 10.1 ps of hold on ``vtxp_valid[1]``'s scan input after
  repair and the route gave -12.4 ps in the flow's report and -12.8 ps at
  sign-off. The clock net now has its own guides on M6 and M5, and that
  register's hold is repaired 25 ps further, through a hold uncertainty of
  33 ps on its clock pin during the session's hold repair.

Of the 13 slew pins, the two worst are slice pins of command bus legs
(``u_slice2/cmd_data[169]``, ``u_slice3/cmd_data[138]``), whose nets the
first guides left to FastRoute; the guides now reach slice pins on M5.

top-eco-16 and the state of the build
-------------------------------------

``top-eco-16`` runs the stage as committed. Its session guided 51 crossing
nets (43 before) and added 122 cells; the far sink's hold uncertainty added
one hold buffer::

    ECO touch-up: 63 nets, 10 ports and 1 clock sinks buffered.
    ECO touch-up after timing repair: 0 slew and 0 capacitance violations.   (worst slack max 13.23, min 10.10)
    ECO touch-up: 51 new nets across the leg's slices guided on M7 in one column.
    ECO touch-up: 122 cells added, 2 resized cells released; wires of 42467 nets taken up for the detailed route.

Its detailed route did not converge: 20,914, 6,809 and 6,341 violations
after its first three passes, against 14,959, 1,346 and 928 in
``top-eco-14``, with 207 spacing and 123 end-of-line violations on M7 and
591 shorts on M6 after the second pass, where ``top-eco-14`` had 2, none and
14. It was stopped in its fourth pass. Shared columns are not the
difference: 19 of the 51 guided nets share a gcell column with another, and
17 of the 43 in ``top-eco-14``. What is new are the eight nets to slice
pins, whose M6 guide runs along the gcell row just under the slice's pins,
where the other legs drop from M7 to those pins; the column of such a net
belongs at its slice pin's x, with the jog in the row of its lower pin.
This is read from the guides and the router's counts, not yet from its
markers.

No sign-off of ``top-eco-16`` was made. Sign-off, the clock-pin report, the views and the hand-off
therefore stay on the variant ``eco2`` (``signoff-top-6``), and
``make -f flow/pdi_top/Makefile eco3`` builds the touch-up stage on its own.

Next
----

- Put the M7 column of a net to a slice pin at that pin's x, run the stage
  again, read its slew, hold and loops at sign-off, and take it into
  ``make signoff`` once it signs off better than ``eco2``.
- Read the 13 remaining slew pins of ``signoff-top-7``: all but the two
  slice pins are FastRoute nets or nets that the detailed route left off
  their guides.
