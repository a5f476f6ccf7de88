Tenth pass
==========

Runs ``top-eco-18`` onward: the second touch-up of the top, a new split of
each hop between the slice and the bend, and the slice rebuilt on it from
the committed files after the build of the ninth pass was lost with its
machine.

top-eco-18
----------

``make -f flow/pdi_top/Makefile eco3 NUM_CORES=8`` on ``top-eco-17``'s
inputs, with the two fixes that the ninth pass named: every new signal net
of the session that crosses the leg's slices gets the M7 guides, not only
the touch-up buffers' nets, and the slow nets are read with the slew limit
lowered by 5%. Commit ``53fe54b`` keeps both as switches
(``TOUCHUP_GUIDE_NEW``, ``TOUCHUP_READ_MARGIN``) whose defaults give
``top-eco-17``; ``top-eco-18`` ran with 1 and 5. The session read 82 slow
nets, guided 57 nets and added 139 cells. The detailed route:

============ ====== ====== ==== === === === ==
run          1      2      3    4   5   6   7
============ ====== ====== ==== === === === ==
top-eco-17   14,842 1,259  886  44  9   9   0
top-eco-18   14,746 1,275  924  26  9   9   0
============ ====== ====== ==== === === === ==

The stage took 87 minutes at 35.1 GB at its peak. The flow's final report
(its own extraction, slow corner) gave 8 pins over the slew limit, worst
``wire26098/A`` at 341.8 ps, setup +17.4 ps, and hold -5.5 ps at
``vtxp_valid[1]``; ``top-eco-17``'s flow report had given -4.8 ps of hold
where its sign-off gave +4.0 ps. The slice clock pins
(``make -f flow/pdi_top/Makefile clock-pins``) arrived at 283.6 ps
(slice 1) to 358.8 ps (slice 0) at SS, 212.2 to 280.0 ps at typical and
171.4 to 233.3 ps at FF.

The machine that held the build was replaced while the sign-off of
``top-eco-18`` ran, and the build was lost with it, so ``top-eco-18`` has no
sign-off. Its figures above are the flow's, not sign-off's, and the stage's
defaults stay those of ``top-eco-17``, whose sign-off is ``signoff-top-8``.

Slice clock pins: where the estimate goes wrong (top-clock-probe-1)
-------------------------------------------------------------------

The distribution is matched on a placement estimate (M7 at half its
resistance), and in the routed tops of the seventh to ninth passes slice 0
arrived 75 to 77 ps after slice 1. To see which branch the estimate misreads,
the top was taken to global route on views of the slice after its clock tree
(``top-clock-probe-1``, a scratch build outside build/pdi_top), every net but
the distribution's was removed from a copy, and the distribution alone was
routed, extracted and timed at SS:

================================ ======= ======= ======= =======
slice clock pin, arrival         0       1       2       3
================================ ======= ======= ======= =======
placement estimate, as matched   260.3   253.8   252.1   250.8
placement estimate, M7 as drawn  275.6   261.7   269.0   279.3
routed alone, extracted          279.6   246.5   249.5   254.7
================================ ======= ======= ======= =======

Slices 1 to 3, whose branches are trunk buffers a channel apart on M7, come
out within 8 ps of the estimate. Slice 0's branch is one 223 um segment from
the bend to the spine, on M4 to M7, and then seven delay buffers; its first
delay buffer's stage takes 68.2 ps against about 20 ps for the others, and
the pin comes out 19.3 ps later than the estimate. Routed with every other
net, that branch loses more (77.3 ps behind slice 1 in ``top-eco-11``). No
placement estimate tells these apart in advance, so the matching is
finished on the truth: the first ECO, which times the routed top with its
extracted parasitics, now adds or removes delay buffers in front of each
leaf until each pin is nearest the mean of the four (commit ``8821f95``).
On the probe's database it took one buffer from slice 0 and gave one to
slice 1, at 19.1 ps a buffer.

A new split of each hop
-----------------------

The slice kept 450 ps of each hop to the bend and the bend 550 ps. In the
routed top of the ninth pass slice 3's ``miss_valid`` took 670.4 ps outside
the slice (own-checks-8): the hop to slice 3 is about 300 um with cells only
in the channels, while every slice port has its register beside the pin.
Commit ``f0d9f63`` gives the bend 700 ps and the slice 300 ps, in the slice's
constraints of both modes and in its sign-off configuration. The early side
stays at 0 ps: its misses (slice 1 -59.0 ps, slice 0 -39.7 ps at FF) come
from the spread of the slice clock pins, which the top mends, and moving
them into the slice would put hold buffers on every port of all four
slices.

Slice on the new split (slice-route-9, slice-eco-8)
---------------------------------------------------

``make -f flow/pdi_slice/Makefile views NUM_CORES=8`` at ``53fe54b``, from an
empty build: synthesis to views in 4 hours 14 minutes (synthesis 9 minutes,
placement 15, clock tree 8, global route 17, detailed route 108, ECO 91).
The clock tree's repair met the new port budgets (worst slack +0.08 ps after
it). The repair found 165 setup endpoints to mend; the worst path of the
stage's own report, read before the tree's port budgets apply, runs from
``u_bank/miss_addr[27]`` to its pin, which now has 270 ps of the cycle
after the uncertainty, and its register sits 30 ps of wire from the output
buffer. The detailed route ended with 0 violations after seven passes
(16,519, 2,261, 1,534, 25, 1, 1, 0). The flow's final report on the routed
slice: setup +3.06 ps at the ``miss_addr[2]`` output, hold +7.34 ps.

The ECO (``slice-eco-8``) moved one SRAM clock pin to a leaf of its own
(``u_bank/g_tag[1]``, 74.5 um from its driver), split no net, swapped the
threshold of 8 cells and sized up one for 8 setup endpoints, took up the
wires of 103 nets and routed them again to 0 violations in four passes
(1,234, 465, 443, 0). The flow's final report: setup +3.14 ps; the ECO's
own timing after its repair: setup +3.84 ps, hold +3.26 ps.

signoff-slice-13 (on slice-eco-8)
---------------------------------

``signoff run signoff/pdi_slice.toml -j 6`` on the views and GDS of
``slice-eco-8``::

    FAIL  slack        34 of 36 items passed, 1114 s
            fail hold/func/FF: -1.1e-05 ns (at least 0), u_vertex_unpack/buf_vertex[211]$_DFFE_PP_/QN to u_bank/valid[58]$_SDFF_PP0_/SI; 1 of 13082 endpoints miss, by 1.1e-05 ns in all
            fail hold/shift/FF: -1.1e-05 ns (at least 0), u_vertex_unpack/buf_vertex[211]$_DFFE_PP_/QN to u_bank/valid[58]$_SDFF_PP0_/SI; 1 of 13082 endpoints miss, by 1.1e-05 ns in all
    SIGNOFF FAIL pdi_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

========================== ================= =================
item                       signoff-slice-12  signoff-slice-13
                           (first split)     (new split)
========================== ================= =================
setup, SS                  +20.6 ps          +3.1 ps
hold, FF                   +3.0 ps           -0.011 ps, 1 endpoint
slew, worst of corners     276.3 ps          272.2 ps
clock pin slew, TT         51.3 ps           46.6 ps
port register skew, SS     24.4 ps           41.1 ps
static drop, VDD / VSS     0.38% at most     0.33% / 0.38%
cell area                  7,138 um2         7,234 um2
mutants, all / control     29 / 19           29 / 19
coverage, lines / branches 100% / 100%       100% / 100%
checks passed              29                28
========================== ================= =================

The record check passed: every figure lies within 2% of runs/signoff.csv.
The one miss is a scan hop inside the slice, by 0.011 ps. The flow's own
final report of the ECO variant already showed it at -2.10 ps (two corners
in one session), and a session at FF alone on the routed slice with the
flow's extraction gives -0.01 ps, 1 endpoint under 5 ps and 4 under 10 ps
(scratch query ``probe-hold``). The ECO repaired hold at 0 ps of margin and
then routed the changed nets again; its worst hold read +3.26 ps after the
repair. Commit ``9c8e2c9`` gives the ECO's hold repair 5 ps of margin. That
ECO has not been run: it takes about 90 minutes and the sign-off another 35.

The setup slack fell from +20.6 ps to +3.1 ps because the port paths now
have 270 ps instead of 420 ps: the worst path is the ``miss_addr[2]``
output. The port register skew rose to 41.1 ps, inside its 50 ps.

The top on the new slice (top-route-9, in progress)
---------------------------------------------------

``make -f flow/pdi_top/Makefile eco3 NUM_CORES=8`` at ``8821f95`` on the
views of ``slice-eco-8``, from an empty build. Synthesis to global route took
40 minutes. At placement the top misses setup at 7 endpoints, worst
-330.7 ps at the ``l2_req_addr[16]`` output; hold is -14.4 ps at FF. The
distribution's matching on the placement estimate took the slice pins from
194.4 to 324.3 ps (slices 0 to 3) to 332.4, 327.3, 325.7 and 324.1 ps in
seven passes, and five chain buffers brought the top's registers to
528.4 ps against the slice pins' 286.6 ps (after the chain) and the slice's
insertion of 239.0 ps; after legalizing, the pins read 284.6 to 294.1 ps.
After the tree the worst setup slack is -399.1 ps, and the global route
leaves 8,781 of overflow on 9,652 nets (6,107 in ``top-route-8``). The
detailed route had started when this record was written; the run is not
finished, and nothing of it is judged here.

own-checks-9 (utilization alone)
--------------------------------

``make check-utilization`` on ``slice-route-9`` and ``slice-eco-8``::

    CHECK utilization PASS placed 53.41% (at most 54.0%), final 59.18% (+5.77 points)

The other project checks need the routed top and were not run.
