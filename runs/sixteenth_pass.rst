Sixteenth pass
==============

The top on the RTL of the fourteenth pass, on the views of ``slice-eco-12``,
from its second ECO stage (``top-eco-21``) through the touch-up stage, a new
clock ECO stage and sign-off. Flow runs of the top use 12 threads.

Sign-off's timing on the second ECO stage (signoff-top-9)
---------------------------------------------------------

``signoff run signoff/pdi_top.toml -D variant=eco2 --only timing -j 3``,
started while the touch-up stage ran, to find what the flow's own report
does not show. Slack and electrical matched the flow's final report of
``top-eco-21`` (setup -130.6 ps at SS on 15 endpoints in func, 80 slew pins
at SS; hold -1.7 ps at FF on one scan hop; setup -25.1 ps on the AHB
crossing in shift; 11 output ports with logic and no buffer). Two checks
failed that the flow does not judge:

- ``clocks``: port register skew 123.0 ps at SS against 50 ps
  (111.2 ps at TT, 104.7 ps at FF), 18 of 1,572 port registers over, all
  in the L2 port at the short leg's end (``u_l2_port/l2_req_valid`` at
  659.3 ps, mean 536.3 ps).
- ``exceptions``: the two shift-mode bounds on the test controls
  (``set_max_delay 10000 -from`` one clock ``-through {scan_en test_mode}
  -to`` the other) were reported to match no path in any mode.

The L2 port's late clock
~~~~~~~~~~~~~~~~~~~~~~~~

The L2 port's registers hang on six leaves at x = 284 to 291 um, at the
short leg's end, fed by two long branches of the register tree:

- leaves 60 to 63 through ``wire19906`` at (224, 146) um, fed from
  ``clkbuf_3_7_0_core_clk_regs`` at (143, 148): about 620 ps at the leaf
  buffers' outputs;
- leaves 64 and 65 through ``wire19903`` at (212, 134), fed from
  ``max_length19904`` beside ``clkbuf_3_3_0_core_clk_regs`` at (103, 104):
  about 700 ps at the leaf buffers' outputs

(late arrival at SS on ``top-eco-21``'s extraction, scratch query
``up.tcl``). Leaves 64 and 65 come off the tree's south-west quadrant, 51 um
west of the root buffer, and the wire back east to ``wire19903`` has 69 ps
of delay and 208.7 ps of slew at its end. The flow's second ECO stage moves a
late port register only to another leaf within 80 um, and every leaf there
is as late, so it left them (FLW-0966 for 77 registers in its session).

Each branch's input was moved to a tap higher up the tree, one at a time,
and timed in a fresh session at SS alone on ``top-eco-21``'s database and
extraction, the two changed nets estimated from their placement (scratch
query ``try.tcl``). Offsets from the mean of every register of core_clk,
midway between early and late, as sign-off reads them::

    branch                tap              leaves 64, 65   leaves 60 to 63   other port registers
    as routed             --               +123.0          +47.3             -38.4 earliest
    wire19903             clkbuf_2_1_0     +55.2           +46.9
    wire19903             clkbuf_1_0_0     -7.1            +46.7             +51.5 (u_ret_xbar/vtxp_valid[2])
    wire19903             clkbuf_0         -65.6           +58.8
    wire19906             clkbuf_2_3_0     +123.0          +26.9
    wire19906             clkbuf_1_1_0     +122.4          -5.4
    wire19906             clkbuf_0         +135.5          -68.8

(leaves 60 to 63 by ``l2_req_addr[6]``). The clock ECO stage (variant
``eco4``, flow/pdi_top/eco_clock.tcl, commit ``9bd9c28``) takes
``wire19903`` from ``clknet_1_0_0_core_clk_regs`` and ``wire19906`` from
``clknet_1_1_0_core_clk_regs`` (``CLOCK_ECO_TAPS``), each buffer in its
place, repairs setup and hold in both modes with 10 ps of margin, and takes
up the wires of the changed nets only.

A first version searched the taps itself in the flow's session. It read the
L2 port's registers up to 90 ps earlier after each edit than the fresh
sessions did: ``wire19903`` from ``clkbuf_3_3_0`` gave +17.4 ps there and
+104.6 ps in a fresh session. The same edits timed in a fresh session with
the two corners of the flow (slow and fast, each with its Liberty, the same
estimate and extraction; scratch query ``mc_noinc.tcl``) read -56 ps where
the single-corner session read -7 ps, and reading the extraction with
``-increment`` changed nothing. So in a session with two corners the nets
estimated from their placement come out short, and every ECO stage of the
top reads them so (``eco_read_parasitics``): a likely cause of the ECO
stages' estimates lying above their routed results (``top-eco-21``: +8.9 ps
in the session, -130.6 ps routed). The ECO stages are not changed for it
in this pass. The taps of the clock ECO are therefore fixed from the fresh
sessions, and the flow's session reports its own figures only.

The test controls' bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds do match paths. In one session on ``top-eco-21``'s database
(scratch query ``q3.tcl``)::

    1  -from core_clk -through {scan_en test_mode} -to fab_clk   87 endpoints
    2  -from core_clk -to fab_clk                                121
    3  -from core_clk -through {scan_en test_mode} -to fab_clk   0
    4  -from fab_clk -through {scan_en test_mode} -to core_clk   0
    5  -through {scan_en test_mode} -to fab_clk                  261
    6  -from core_clk -through {scan_en test_mode} -to fab_clk   87

The timer's search with ``-through`` finds nothing when it follows a search
without ``-through`` in the same session, and sign-off counts each
exception's paths after the crossing bounds' searches. A copy of its audit
with other searches put between the two counts found 0 and 17,834. The
item stays open as a 'tool:' row in signoff/pending, and
``make check-exception-paths`` stands in: each bound is counted alone in a
session of its own (87 and 8,917 endpoints on ``signoff-top-9``'s layout,
every one under the path-delay bound). Its self-test bounds ``fab_rst_n``,
which reaches neither clock's registers from the other clock, and both
searches fail.

Touch-up stage (top-eco-22)
---------------------------

``make -f flow/pdi_top/Makefile eco3 NUM_CORES=12`` at ``ef98cef``, on
``top-eco-21``'s routed database and extraction (every earlier stage kept,
its inputs unchanged). The session::

    before the edits        80 slew violations; 66 nets over the slew limit,
                            10 output ports driven by logic, 2 far clock sinks
    after the edits         0 slew; setup -46.9 ps, hold -22.9 ps (estimate)
    after timing repair     setup +2.1 ps, hold +10.0 ps, 0 slew (estimate)
    2,005 cells added, 28 resized; wires of 53,019 nets taken up for the detailed route

The detailed route took 103 minutes (19,923, 2,157, 1,525, 60, 22, 20, 20
violations, then 1 from the eighth pass to the 64th, where it stops;
29.7 GB at its peak). The one left is an M2 spacing violation of net
``net40645`` against a pin obstruction at (137.80, 328.13) um, on the long
leg's edge. The flow's final report of the variant ``eco3``::

    wns max -17.54       tns max -127.55
    setup violation count 20      hold violation count 37
    max slew violation count 10   max cap violation count 0

      l2_req_ready -> u_l2_port/requested[3]                 -17.5
      u_ret_xbar/beat_data[66] -> u_ret_xbar/vtxp_data[66]   -16.1

The input ``l2_req_ready`` reaches the L2 port's late leaf through 15 hold
buffers (about 400 ps), put there by the repairs of every earlier stage for
the leaf's 122 ps of lateness, so the clock ECO makes this path 130 ps
worse and its repair has to take them out.

Clock ECO stage (top-eco-23 to top-eco-25)
------------------------------------------

``make -f flow/pdi_top/Makefile eco5 NUM_CORES=12``, on ``top-eco-22``'s
routed database and extraction.

- ``top-eco-23`` (``9bd9c28``, one stage with taps and repair) stopped with
  RSZ-0074 inside the incremental global route that the resizer keeps up
  to date during repair. The stage was split (``e1e3de6``): ``eco4`` moves
  the taps only, and ``eco5`` repairs on ``eco4``'s extraction. Both take
  their guides from a global route of the whole top after the edits.
- ``top-eco-24`` (``e1e3de6``) was stopped at its detailed route, since the
  global route had routed no net and left the four changed clock nets on
  their old guides. The global route routes only nets without wires, so
  the changed nets now lose their wires before it (``eb03be6``).
- ``top-eco-25`` (``eb03be6``): the ``eco4`` session read +122.1 ps of port
  register skew before the edits and -45.0 ps after them (single corner,
  placement estimate of the changed nets), kept the wires of 60,924 nets
  and took up those of 4, and the global route routed the 4 nets
  (595 um). Its detailed route and the ``eco5`` stage did not finish in
  that session, and the build folder with its databases was gone when
  work went on, so the stage has no routed result.

The sign-off of the touch-up stage (``signoff-top-10``, ``-D variant=eco3``)
had passed lock, design, size, structure, equiv, placement, lvs and
crossings when it was lost in the same way. It has no verdict, and its
timing items were not reached.

Not run in this pass: the top's full sign-off on this RTL, flat timing,
port budgets and the netlist checks on a routed top after its ECO stages.
