Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS) for setup and the worse of SS and FF for hold, with scan flops, clock
gates, 5% OCV and 30 ps of setup uncertainty, on placement estimates of the
wires. Overflow and DRC counts need a global and a detailed route, which no run
has reached yet. Area is the standard-cell area without the SRAMs.

=================== =========== ============ ========= ========== ======== ===== ============ =================================
run                 level       stage        WNS (ps)  TNS (ps)   hold     over- area (um2)   record
                                                                  (ps)     flow
=================== =========== ============ ========= ========== ======== ===== ============ =================================
slice-synth-1       pdi_slice   synthesis    --        --         --       --    5,727        slice_synth_lanes.rst
slice-place-1       pdi_slice   placed       -86.7     --         --       --    --           slice_place.rst
slice-place-2       pdi_slice   placed       -3.8      -12.5      -10.1    --    6,155        slice_place.rst
slice-cts-1         pdi_slice   clock tree   +1.3      0.0        -5.2     --    7,051        slice_place.rst
top-synth-1         pdi_top     synthesis    --        --         --       --    2,800        slice_synth_lanes.rst
top-place-1         pdi_top     placed       -22.5     --         --       --    --           top_place.rst
top-place-2         pdi_top     placed       +11.8     0.0        -4.9     --    3,570        top_place.rst
top-grt-1           pdi_top     global route --        --         --       431k  3,570        top_place.rst
top-cts-1           pdi_top     clock tree   -2,653    --         -1,520   --    --           top_place.rst
bench-1             pdi_top     RTL bench    --        --         --       --    --           bench_first.rst
mutants-1           pdi_top     RTL mutants  --        --         --       --    --           bench_first.rst
mutants-2           pdi_top     RTL mutants  --        --         --       --    --           bench_first.rst
mutants-slice-1     pdi_slice   RTL mutants  --        --         --       --    --           bench_first.rst
top-place-3         pdi_top     placed       -492.7    -554.7     -28.7    1,848 3,578        top_route.rst
slice-cts-2         pdi_slice   clock tree   +1.3      0.0        +14.8    --    7,051        slice_route.rst
slice-route-1       pdi_slice   routed       -15.5     -430.6     0        0     7,074        slice_route.rst
signoff-slice-1     pdi_slice   sign-off     +5.2      0.0        +5.0     --    7,074        slice_route.rst
signoff-slice-2     pdi_slice   sign-off     +5.2      0.0        +5.0     --    7,074        slice_route.rst
slice-eco-1         pdi_slice   ECO, failed  --        --         --       --    --           slice_route.rst
coverage-1          both        RTL coverage --        --         --       --    --           coverage_first.rst
coverage-2          both        RTL coverage --        --         --       --    --           coverage_first.rst
top-cts-2           pdi_top     clock tree,  --        --         -105.5   --    --           top_route.rst
                                failed
top-cts-3           pdi_top     clock tree   -449.2    --         -15.1    4,798 --           top_route.rst
=================== =========== ============ ========= ========== ======== ===== ============ =================================

The DRC column is left out until a run routes.

Cell counts
-----------

========= ========================= =========== =============================
level     run                       cells       against the estimate
========= ========================= =========== =============================
pdi_slice slice-synth-1             43,987      26,000 (+69%)
pdi_slice slice-place-2 (placed)    43,742      26,000 (+68%)
pdi_top   top-synth-1               18,864      16,000 (+18%)
pdi_top   top-place-2 (placed)      23,261      16,000 (+45%)
as placed four slices and the top   198,229     120,000 (+65%)
========= ========================= =========== =============================

Counts leave out the SRAMs, the slices at the top, taps and end caps.

RTL freeze
----------

Not declared yet.
