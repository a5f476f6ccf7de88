Fifteenth pass
==============

The top laid out on the RTL of the fourteenth pass, on the views of
``slice-eco-12`` (the slice signed off in ``signoff-slice-18``), through its
detailed route and its first ECO stage, and a bench run for mutant 94. Flow
runs of the top use 12 threads (8 in earlier passes).

A bench run for mutant 94 (function-4, function-5, mutants-6)
-------------------------------------------------------------

Mutant 94 of ``mutants-5`` removes the core reset from the control
registers' ``busy`` flag. The flag then stays set when a core reset's first
synchronized edge meets the cycle in which a commit or load starts, and the
next access is never answered. The mutant without the reset of the whole
control block (``ack``, ``busy``, ``loading``, ``table_en``) goes further:
the table is enabled for one cycle inside the reset and writes the staging
registers, already reset to 0, into entry 0. The reset sweep asserts the
core reset in steps of one nanosecond and starts a commit only at every
fifth step, so it never hits that cycle.

The new run ``reset_commit`` commits one descriptor for each step of a
quarter nanosecond from 0 to 8 ns after the address phase, with the core
reset landing at that step, and then checks the committed entry, entry 0 and
that the commit is not repeated. Built from a copy of the RTL with each
mutant (not committed)::

    mutant                               reset_commit
    busy without reset (mutant 94)       FAIL  AHB transfer to 000c not answered in 64 cycles
    control block without reset          FAIL  descriptor table entry 00 holds 0000...0000, expected 28a7d527...
    RTL as committed                     PASS

Sign-off's bench allows twelve runs, and ``function-4`` failed ``design``
with the new run as a thirteenth. ``reset_commit`` now follows
``reset_core`` in one run (``+test=reset_core,reset_commit``, 51 s on the
loaded machine). ``.ci/run`` on a clean clone of ``b5ed187`` passed 9 of 9
steps with ``JOBS=4`` in 64 minutes. Its function step (``function-5``)
passed bench and coverage on both levels (16 of 16 bench items at the top,
15 of 15 at the slice), and its mutant step (``mutants-6``) gave::

    top    all     30 of 30 caught
    top    control 17 of 20 caught   survivors 100, 102, 110
    slice  all     30 of 30 caught
    slice  control 19 of 20 caught   survivor 90

Top detailed route (top-route-12)
---------------------------------

``make -f flow/pdi_top/Makefile finish NUM_CORES=12`` at ``9e16738``. Every
stage ran again, since the slice's views had changed. Stage times: placement
16 minutes, clock tree 16, global route 5, detailed route 93, finish 7.

The global route reports 13,492 of wire overflow (CUGR's ``Total wire
overflow``) with the bottleneck on M4, and the flow's estimate after its
repair is -846.4 ps. The congestion map of ``top-route-11``'s clock tree
database, whose floorplan is the same, is hottest in the spine just east of
the inner corner and in the bend under slice 1, where slice 1's pins and the
nets to slices 2 and 3 meet the crossbars. The detailed route converged in
seven passes (18,727, 1,956, 1,432, 47, 15, 15, 0 violations), 25.6 GB at its
peak. The flow's final report::

    wns max -784.79      tns max -35000.37
    setup violation count 281     hold violation count 121
    max slew violation count 383  max cap violation count 2

      u_ahb_slave/word_hold[1] -> u_csr/rdata_hold[7]        -784.8  (AHB crossing, 1 ns max delay)
      u_redirect/fill_valid_q -> u_redirect/cmd_data[199]    -620.3

Both paths lose most of their time in single routed wires: on the AHB
crossing a BUFx3 in the slave drives 64.3 fF with 263 ps of wire delay, and
a BUFx6f drives 80.9 fF into ``rdata_hold[7]`` with 427 ps of wire delay and
1,278 ps of slew at the pin.

Project checks on this netlist (``own-checks-14``, with
``SIM_TOP_NETLIST`` set to the base variant's ``6_final.v`` and the slice's
``slice-eco-12``): ``make check-scan`` passes on all 12 chains,
``make check-reset-x`` passes on the RTL and both netlists, and
``make check-latency`` gives 24 cycles for all 64 combinations, and
``make check-slvt`` gives 1.3% of the top's cells (1.1% of their area) and
2.4% of the slice's. ``make check-channels`` on the routed top passes
(11.88 um between the slices and at the bend, spine 50.76 um).

First ECO stage (top-eco-20)
----------------------------

``make -f flow/pdi_top/Makefile eco2 NUM_CORES=12``, started once
``top-route-12`` had finished. The first stage (variant ``eco``) matched the
slice clock pins on the extracted parasitics, which read 362.2, 304.2,
400.5 and 414.2 ps at SS (slices 0 to 3, mean 370.3 ps), by adding three
delay buffers to slice 1's branch and removing one from slice 2's. Slice 3
has no delay buffer to remove, so it stays 44 ps above the mean. The repair on
the extracted parasitics::

    before repair           331 slew and 2 capacitance violations
    after design repair      14 slew, 0 capacitance
    after timing repair     setup -115.5 ps (estimate), hold +20.0 ps, 13 slew
    5,543 cells added, 221 resized; wires of 52,943 nets taken up for the full route

The full route again took 70 minutes in seven passes (19,691 to 0
violations). The flow's final report of the variant ``eco``::

    wns max -808.32      tns max -37151.81
    setup violation count 192     hold violation count 26
    max slew violation count 236  max cap violation count 2

      u_redirect/fill_valid_q -> u_redirect/cmd_data[199]    -808.3
      u_ahb_slave/wdata_hold[22] -> u_csr/err[3]             -265.0

The worst path's buffer ``u_redirect/place16838`` sees 600 ps of wire
delay at its input. The repair buffered the nets as they were estimated
from their placement, and the routed nets came out longer (the next stage
lists ``table_rdata[156]`` at 603.7 um for 208.6 um between its pins), so
the ECO's timing does not hold once the whole top is routed again.

The routed top of ``top-eco-20`` and its global-route congestion, drawn by
scripts/layout_pictures.tcl (the long leg stands upright, the bend at the
bottom left) are doc/images/pdi_top_eco20_routed.png and
doc/images/pdi_top_eco20_congestion.png. The congestion is highest in the
spine just east of the inner corner, over the full height of the spine, and
in the bend under slice 1, as in ``top-route-11``.

Second ECO stage (top-eco-21)
-----------------------------

The same make command went on with the variant ``eco2`` on ``top-eco-20``'s
routed database and extraction. It listed 77 nets routed more than twice
their span, buffered the detoured ones at their drivers and repaired again::

    before the edits        156 slew and 0 capacitance violations
    after design repair      63 slew
    after timing repair      54 slew; setup +8.9 ps, hold +10.0 ps (estimate)
    321 cells added, 116 resized; wires of 57,143 nets taken up for the detailed route

The detailed route took 75 minutes in seven passes (19,460, 2,123, 1,526,
67, 8, 8, 0 violations). The flow's final report of the variant ``eco2``::

    wns max -130.64      tns max -648.24
    setup violation count 15      hold violation count 1
    max slew violation count 80   max cap violation count 0

      u_resets/u_core_sync/rst_out_n -> u_l2_port/beat_done[1]   -130.6
      u_ahb_slave/wdata_hold[2] -> u_csr/err[3]                   -25.2  (AHB crossing)

The worst path is the synchronized core reset on its way from the bend to
the L2 port at the short leg's end, where a BUFx16f drives a wire with
330.6 ps of delay and 993 ps of slew at its far buffer. This is a net over
the slew limit of the kind that the touch-up stage buffers at its driver.
The figures are those of the flow's own extraction, not of sign-off.

The touch-up stage (variant ``eco3``), the top's sign-off, flat timing and
the port budgets were not run on this RTL.
