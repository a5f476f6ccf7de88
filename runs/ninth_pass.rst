Ninth pass
==========

Runs ``top-eco-17`` onward: the touch-up ECO of the top (variant ``eco3``)
routed to the end with the fixes of the eighth pass, its sign-off, and the
build's sign-off moved from ``eco2`` to ``eco3``.

Why top-eco-16 did not converge
-------------------------------

The eighth pass put the cause in the M6 jogs of the nets to slice pins. The
guides of the stage's first session at ``95e5d88`` showed a plainer one.
Slice 0 is mirrored (``MX``), so its pins lie on its upper edge, at
y = 132.7 um. The stage moved every slice pin to the gcell row under its
slice, which for slice 0 is y = 1.08 um, so five nets to slice 0 took a
guide on M5 from that row straight up through slice 0 to the pin, and an M7
column over slice 0 from its lower edge::

    touchup_slew_34_net {u_slice0/cmd_data[212]@260.2,132.7} :: M7:258.8,0.6-260.5,133.4 M5:259.9,0.6-260.5,132.8 M6:127.1,132.8-259.9,133.4

The slice's own routing fills M1 to M6 there, so no route can follow the
M5 guide. The session was stopped. A slice pin is now reached from the row
just outside the edge that holds it (commit ``2a8c361``), so the nets to
slice 0 cross no slice and keep FastRoute's guides, as in ``top-eco-14``.
The same commit puts the M7 column of a net to a pin of slice 2 or 3 at
that pin's x, so that its M6 jog lies in the row of its lower pin.

top-eco-17
----------

``make -f flow/pdi_top/Makefile eco3 NUM_CORES=8`` at ``2a8c361``. The
session guided 46 nets (51 in ``top-eco-16``, whose five extra were the
nets to slice 0) and added 122 cells. The detailed route followed
``top-eco-14`` pass for pass:

============ ====== ====== ==== === === === ==
run          1      2      3    4   5   6   7
============ ====== ====== ==== === === === ==
top-eco-14   14,959 1,346  928  39  10  10  0
top-eco-16   20,914 6,809  6,341 (stopped)
top-eco-17   14,842 1,259  886  44  9   9   0
============ ====== ====== ==== === === === ==

The stage took 83 minutes, 75 of them in the detailed route.

signoff-top-8 (on top-eco-17)
-----------------------------

::

    fail slew/func/SS: 14 pins over; worst u_ret_xbar/beat_data[573]$_DFFE_PP_/D 0.5473 ns (at most 0.32), wire14159/A 0.3407 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row pdi_top:clocks: remove the row
    SIGNOFF FAIL pdi_top (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults

========================== ============= ============= =============
item                       signoff-top-6 signoff-top-7 signoff-top-8
                           (eco2)        (top-eco-14)  (top-eco-17)
========================== ============= ============= =============
setup, SS                  +2.0 ps       +16.2 ps      +17.0 ps
hold, FF                   +2.2 ps       -12.8 ps      +4.0 ps
slew pins, SS / TT / FF    77 / 59 / 56  13 / 6 / 6    14 / 3 / 3
worst slew                 779.5 ps      422.2 ps      547.3 ps
port buffers               10 ports fail pass          pass
clock pin slew, TT         63.0 ps       passes        59.2 ps
port register skew, SS     34.5 ps       45.2 ps       40.2 ps
static drop                1.60%         --            1.60%
structure, equivalence     pass          fail, loops   pass
checks passed              26            24            28
========================== ============= ============= =============

Hold, the scan outputs and the clock pins are mended. The clocks check
failed only because its pending row had nothing left under it, so the row
was removed. Sign-off, the views and the hand-off now take ``eco3``
(commit ``ab8a2a1``).

The 14 slew pins
----------------

We timed the 14 pins on ``eco2``'s and ``top-eco-17``'s routed databases
with their own extraction (scratch query ``q17``, slow corner):

========================================= ======== =========== =========
pin                                       eco2     top-eco-17  capacitance
========================================= ======== =========== =========
u_ret_xbar/beat_data[573]$_DFFE_PP_/D     314.1 ps 547.3 ps    new net
wire14159/A                               285.9 ps 340.7 ps    45.0 to 54.9 fF
wire26098/A                               272.3 ps 338.6 ps    36.9 to 46.1 fF
place13343/A                              192.5 ps 333.1 ps    35.3 to 55.1 fF
wire25875/A                               250.1 ps 321.6 ps    38.7 to 47.7 fF
u_ret_xbar/beat_data[54]$_DFFE_PP_/D      316.3 ps 326.0 ps
u_slice0/cmd_data[242]                    317.4 ps 323.0 ps
========================================= ======== =========== =========

Two causes:

- **The repair's own new net.** The session's ``repair_design`` split the
  net to ``beat_data[573]``, and FastRoute took the new net (``net30730``)
  from the channel over slice 1 round the slice on 158 um of M3 and 90 um
  of M2. Only the nets that the stage itself buffers got M7 guides.
- **Capacitance added by the second route.** The stage takes up every wire
  and routes the whole top again on the kept guides. The resistance of the
  unchanged legs stayed within 1% to 9%, but their capacitance rose by up
  to 56%, and pins that ``eco2`` left 3 to 128 ps under the limit went over
  it. Seven of the 14 were within 5% of the limit in ``eco2``. Two of the
  legs share one M7 gcell column over slice 1 (x = 50.2 um) with three of
  the stage's new nets beside it; the others have no new net near, so the
  route's new track order is the larger part.

The next session (``top-eco-18``) therefore guides every new net of the
session that crosses the leg's slices, the repair's too, and takes as slow
nets the pins within the repair's 5% margin of the limit, not only those
over it.

Project checks
--------------

The port-budget check judged two things that no budget governs, and both
were mended in ``983ccbb``:

- In shift the flat session frees ``test_mode``, so that the gated
  registers are timed, and ``test_mode``'s slice pins then showed as a
  timed path, 266.6 ps early at slice 1 in own-checks-7. Shift holds
  ``test_mode`` at 1, so these pins are now recorded as constants before it
  is freed, as func records them at 0.
- In func the slices' ``scan_out`` pins drive only the top's ``test_mode``
  gates, which func holds at 0, so they have no timed path, and the check
  failed on them (four pin sides a slice). They are now recorded as behind
  a held gate and reported apart. In shift they stay timed.

own-checks-8 (on signoff-slice-12 and signoff-top-8)
----------------------------------------------------

``make own-checks PHYS_JOBS=2`` on the sign-off views of ``slice-eco-7`` and
``top-eco-17``:

=================== ======================================================
check               result
=================== ======================================================
scan                pass, 12 chains
reset-x             pass
latency             pass, 24 cycles for all 64 combinations
flat timing         pass, setup +17.0 ps, hold +3.0 ps; 3,489 of 65,607
                    setup endpoints cross a slice boundary, none failing
port budgets        fail, worst -120.4 ps (slice 3's ``miss_valid`` late);
                    early at FF: slice 1 -59.0 ps, slice 0 -39.7 ps,
                    slice 2 -24.4 ps
SLVT                pass, slice 1.5%, top 0.4%
utilization         pass, 53.38% placed, 58.63% routed
channels            pass, 11.88 um
=================== ======================================================

With ``test_mode`` judged as the constant it is in shift, the shift
sessions give the same worst figures as func. In own-checks-7, on ``eco2``,
slice 3's worst late pin was ``ret_valid`` at 742.3 ps outside the slice;
the touch-up's buffers took that leg to 559.9 ps, and ``miss_valid``, at
670.4 ps, is now the worst.
