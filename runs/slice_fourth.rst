Slice, fourth pass
==================

Runs ``slice-route-7`` to ``signoff-slice-9``. The slice of
``signoff-slice-7`` missed by 0.9 ps of setup on one path and by its placed
utilization (54.35% against 54%).

One row taller, and a setup margin (slice-route-7)
--------------------------------------------------

The die grew by one 2.16 um row to 136.08 x 131.76 um (17,930 um2, under the
18,000 um2 goal). ``make size`` now counts the cells 1% larger than synthesis
gives them, for the test control trees and the slew repair of placement,
which had put the core sized without that growth 0.65 points over its
estimate. The repair after the tree aims 10 ps beyond the setup limit, since
the clock leaf step and routing had taken 0.9 ps from a path left at the
limit. ``slice-route-7`` routed to 0 violations at 6 threads, and sign-off
of it (``signoff-slice-8``) passed every check but the drop::

    pass setup, worst +25.7 ps at SS; hold +8.0 ps at FF
    pass clocks: clock pin slew 45.1 ps at typical, port register skew 22.7 ps
    fail drop/VDD: 0.53443 % (at most 0.5), 3.74 mV at u_bank/g_tag[1].u_tag/u_ram (127.681, 126.24)
    fail drop/VSS: 0.56857 % (at most 0.5), 3.98 mV at u_bank/g_tag[1].u_tag/u_ram (127.681, 125.856)

Tag macro grid (slice-route-8)
------------------------------

The tag macros are 6 um tall and sit in the slice's top band, 123.12 to
129.12 um. The grid's extra M6 pair was placed across their middle, at
126.12 um, which in the taller slice is exactly where a pair of the 5.4 um
pattern already runs (VSS at 125.79 um), so only one pair crossed each tag
macro, as in ``signoff-slice-4`` (0.62%). The grid now puts two pairs across
them, at a quarter and three quarters of their height, which with the
pattern pair gives three (VSS at 124.28, 125.79 and 127.28 um).

``slice-route-8`` routed to 0 violations. Sign-off of it
(``signoff-slice-9``)::

    pass drop/VDD and drop/VSS: 0.379 % at most (0.57 % in signoff-slice-8)
    pass setup +20.8 ps at SS, hold +7.9 ps at FF, port register skew 24.1 ps
    fail slew/func/TT: 76.456 ps (at most 60), u_bank/lru[7]$_SDFFE_PN0P_/CLK; 4 of 6337 pins over
    fail slew/func/SS: 52 pins over; worst u_vertex_unpack/g_window[2].u_window/_3068_/C 0.3792 ns (at most 0.32)

``make check-utilization`` on it: placed 53.38% (at most 54%), final 58.63%.

================= =========== =========== ============ ========== ==========
run               drop (VSS)  setup (ps)  clock slew   slew pins  placed
                                          (ps, TT)     over       util.
================= =========== =========== ============ ========== ==========
signoff-slice-7   0.44%       -0.9        44.4         0          54.35%
signoff-slice-8   0.57%       +25.7       45.1         0          --
signoff-slice-9   0.38%       +20.8       76.5         52         53.38%
================= =========== =========== ============ ========== ==========

The two new misses come with the new placement, not with the grid: the
flow and its settings are those of ``slice-route-7`` apart from the two M6
pairs, and ``slice-route-7`` passed both checks. Four flops of ``u_bank``
(``lru``) sit on one leaf that the clock leaf step did not split. The ECO's
repair found 3 nets at 20% under the limit (``slice-eco-5``, stopped, not
kept). This record first said that the flow's own extraction keeps the
window's pins under 0.32 ns; read again in the fifth pass, the flow's
parasitics give the same 379.2 ps as sign-off's (runs/fifth_pass.rst). Both
stay open in signoff/pending. No further slice run fitted in this pass, since each
slice run is followed by a top run on its views.

Bench run buffers (bench-buffers, mutants-slice-buffers)
--------------------------------------------------------

Mutant 21 of the slice (``ship_last`` held at 1 in the release of a block
buffer) survived every run. The new run ``buffers`` keeps one vertex slice's
three block buffers full of primitives that their ports have not yet taken,
while fetches of other blocks wait for a buffer: port 0 sends three hits on
one block and then one for another slice that competes for its grants,
ports 2 and 3 add single hits on the slice's other blocks, and a second
phase sends all four ports onto one block at a time. Up to 49 and 56 hits
are outstanding on the slice's blocks. Sign-off allows 12 bench runs, so
``buffers`` follows ``xbar`` in one simulation (``+test=xbar,buffers``).

Both benches pass (``bench-buffers``: 16 of 16 items on the top,
``bench-buffers-slice``: 15 of 15 on the slice), but the mutant survives
(``mutants-slice-buffers``: 29 of 30 and 19 of 20, as before). Applied by
hand, the mutant frees a buffer one cycle early, during the last shipping
step. A waiting fetch then takes the buffer one cycle sooner, which writes
only the buffer's descriptor, already latched by the lanes at the grant. In
``buffers`` this happened 234 times on slice 0 and in ``workload`` 418
times, with every beat correct; only the cycle of some later beats moved,
and the specification leaves beat timing under contention free. Mutant 90
is never activated inside the top, since the bend grants no slice that is
still shipping. Both stay listed as not observable at the ports.
