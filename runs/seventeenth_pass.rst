Seventeenth pass
================

A hit on a quiet index slice could wait for as long as the other index
slices stayed busy. This pass mends that in the top's RTL, adds the bench
runs and a formal proof for it, and starts the layout of both levels again
from an empty build folder, since the databases of the earlier passes were
gone.

The bounded wait
----------------

The redirect stage offered its arbiter only the queues with four or fewer
free entries whenever one of them had an offer. Under a steady load from
other index slices to one vertex slice, the crowded queues hold records for
the same vertex slice, so they are eligible in exactly the cycles in which a
lone record in a quiet queue is, and the lone record was never picked. The
return crossbar had the same preferred class (the slice with the most
primitives waiting for a port) with an open turn after a grant that passed
a slice over, but the open turn shared the round-robin pointer with the
preferred turns. Two slices granted in turn then moved the pointer past a
third every time.

Both now use ``pdi_turn_arbiter`` (``55faabf``): the preferred class first,
an open turn among all requests after each grant that passed one over, and a
separate pointer for the open turn. The formal proof (``make formal``,
k-induction at depth 4 in about a second) shows that a request that stays up
is passed over by at most 16 advances, and its self-test finds the shared
pointer's loop (requests 0, 1 and 2 with 1 and 2 preferred, grants 1, 2, 1,
2) and a counterexample at a bound of 16.

Bench runs ``starve_redirect`` and ``starve_return`` join the ``xbar`` group.
Waits from acceptance to the first beat, single runs of each test::

    case                                             before 55faabf       after
    redirect, load from three index slices (4)       not within 1,000     35 to 79
                                                     (1,102 to 1,144 once
                                                     the load stopped)
    redirect, load from two index slices (4)         not within 1,000     34 to 59
    return crossbar, quiet slice behind two (4)      481 to 501           25 to 33

In ``bench-10`` (every run on ``1209379``) the group reports at most 74 and
30 cycles. The earlier ``xbar`` starvation case (quiet slice 2 behind slices
1 and 3 on port 0) passes on the RTL before the mend as well, so it does not
show the shared pointer's fault.

Throughput and latency
----------------------

``bench-9``: the ``workload`` run on ``55faabf`` with ``+seed`` 1 to 12,
30,000 cycles each::

    seed          1       2       3       4       5       6
    primitives    30,001  29,997  29,996  29,997  30,000  29,995
    seed          7       8       9       10      11      12
    primitives    30,003  29,987  29,997  29,999  30,000  29,993

The worst is seed 8, at 0.9996 primitive a cycle. The run without a seed
gives 29,994, and the latency is 24 cycles for all 64 port and slice pairs.

Mutants
-------

``mutants-7`` (``signoff run --only mutants`` on ``1209379``): the top
catches 29 of 30 and 17 of 20 control mutants, the slice 30 of 30 and 19 of
20. The top's new survivor inverts the preferred flag of slice 3 on port 0
of the return crossbar, which changes only which slice the port serves
first. The bench run ``longest_first`` checks on every port and vertex slice
that a slice with twelve primitives waiting gets the port before a slice
with one, within the open turn's allowance. It fails on that mutant, and on
the same mutant at each of the 16 ports and slices, in a copy of the RTL.
The control survivors are those of ``mutants-6`` (top 100, 102 and 110,
slice 90). ``mutants-8`` on ``74f42a0``, with ``longest_first`` in the
bench, catches 30 of 30 and 17 of 20 at the top.

The slice again (slice-route-13, slice-eco-13)
----------------------------------------------

``make -f flow/pdi_slice/Makefile views NUM_CORES=8`` at ``eb03be6``, from
an empty build folder, on the slice's RTL, which this pass does not change.
It repeats ``slice-route-12`` and ``slice-eco-12``: the flow's final report
gives +8.55 ps after the route (seven passes, 15,737 to 0 violations) and
+3.56 ps after the ECO (five passes, 1,457, 576, 548, 4 and 0), with 0
violations. The ECO's detailed route took about 80 minutes beside the bench and
mutant runs.

``signoff run signoff/pdi_slice.toml -j 2`` on it (``signoff-slice-19``)
passed lock, design, size, structure, lvs, crossings, grid, equiv, routing,
placement, power, rtl, parasitics, slack, corners, exceptions, constrained,
clocks and sdc (rebuilt, frozen and antenna do not apply) in 83 minutes,
with none failed. It was stopped before electrical, ir, drc, gatesim,
macros, bench, coverage, mutants, levels, goals, faults and record had
reported, so it has no verdict, and ``signoff-slice-18`` stays the slice's
sign-off.

The top on this RTL (top-route-13)
----------------------------------

The clock ECO's taps name nets of ``top-eco-22``'s tree, so the flow now
runs that stage without taps unless a layout is given its own
(``78927d1``). ``make -f flow/pdi_top/Makefile eco5 NUM_CORES=12`` started
at ``1209379`` on ``slice-eco-13``'s views. Synthesis to placement took 23 minutes,
the clock tree 25 and global route 7. The flow's reports (rows
``top-route-13`` in the run list)::

    placed (report_placed)   slow setup -2.5 ps on 2 endpoints, hold -2.6 ps
                             fast hold -24.1 ps; 34,948 logic cells
    clock tree               wns -399.7 ps
    global route             wns -439.2 ps, tns -37,467 ps; 13,472 of wire overflow

The two placed endpoints are clock gate enables in the return crossbar
(``token_port[1]`` to a gate's ``ENA``); those paths were not read
further. The global route's overflow is that of ``top-route-12`` (13,492),
and its estimate after repair is 407 ps better than that run's -846.4 ps;
the worst path is the AHB crossing into ``u_csr/table_write``. The detailed
route had not finished when this record was written, and stops with the
session.

Not run in this pass: the top's layout past the stages above, its sign-off,
flat timing, the slice port budgets and the netlist checks on a routed top.
