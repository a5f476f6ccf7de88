# Yamdrok-PDI

Yamdrok-PDI is the compressed-geometry primitive decode injector of a mobile
ray-tracing GPU, in ASAP7 at 1.0 GHz. For every ray hit it turns a primitive
reference into the primitive's three vertices, as FP32 positions and normals,
before shader launch. The top level `pdi_top` is an L-shaped partition around
four hardened decode slices `pdi_slice`, with 18 SRAM macros in all.

![pdi_top routed, run top-route-5](doc/images/pdi_top_routed.png)

The routed top (run `top-route-5`): slices 1 to 3 on the long leg with the
11.88 um channels between them, the wires to slices 2 and 3 on M7 over the
slices below, slice 0 mirrored on the short leg under the spine, the bend
with the descriptor table, and the L2 port at the short leg's end. Its
placement with the clock cells is in
[doc/images/pdi_top_placement.png](doc/images/pdi_top_placement.png), its
drop map in [doc/images/pdi_top_drop.png](doc/images/pdi_top_drop.png), and
the global-route congestion of an earlier run (`top-cts-4`) in
[doc/images/pdi_top_congestion.png](doc/images/pdi_top_congestion.png). The
routed slice (`slice-route-6`) is in
[doc/images/pdi_slice_routed.png](doc/images/pdi_slice_routed.png), with its
placement and clock cells in
[doc/images/pdi_slice_placement.png](doc/images/pdi_slice_placement.png) and
its drop map in [doc/images/pdi_slice_drop.png](doc/images/pdi_slice_drop.png).

The design is **not signed off**. The slice misses sign-off by 0.9 ps of
setup on one path (`signoff-slice-7`), and the project's placed utilization
(54.35% against 54%). The top is routed to 0 violations and passes LVS, DRC,
the drop and the function checks, but misses setup by 225.7 ps and hold by
169.3 ps, with 243 pins over the slew limit (`signoff-top-2`). Every open
item stands in [signoff/pending](signoff/pending) with its figure.

## Targets and results

Figures come from the commit that holds this README, run by run. Where this
pass has no newer figure, the first full pass's (`signoff-top-1`,
`top-route-1`) is kept and says so.

| target | limit | measured | run |
|---|---|---|---|
| throughput, blocks resident | >= 1000 primitives per 1000 cycles | 1000 | bench `workload` (`signoff-slice-7`, `signoff-top-2`) |
| latency, hit to first beat, RTL | <= 24 cycles, equal for all pairs | 24 for all 64 port and slice pairs | bench `latency` (`signoff-top-2`) |
| latency on the routed netlists | <= 24 cycles, equal for all pairs | 24 for all 64 combinations, so all 16 port and slice pairs | `make check-latency` on `slice-route-6` in `top-route-5` |
| slice outline | <= 18,000 um2, near square | 136.08 x 129.60 um, 17,636 um2 | `signoff-slice-7` |
| top outline | <= 190,000 um2, outer edges 1.8 to 2.2 | 606.96 x 298.94 um, 181,444 um2, 2.03 to 1 | floorplan check |
| slice setup, SS, extracted, both modes | >= 0 | -0.9 ps on 1 of 13,082 endpoints (+5.3 ps in `signoff-slice-6`) | `signoff-slice-7` |
| slice hold, FF, extracted, both modes | >= 0 | +6.1 ps | `signoff-slice-7` |
| slice clock pin slew, typical | <= 60 ps | 44.4 ps (99.0 ps in `signoff-slice-4`) | `signoff-slice-7` |
| slice port register skew, SS | <= 50 ps | 41.4 ps (64.2 and 53.9 ps in `signoff-slice-5` and `-6`) | `signoff-slice-7` |
| static drop, slice | <= 0.5% | 0.39% (VDD), 0.44% (VSS); 0.62% before the M6 pair | `signoff-slice-7` |
| top setup, SS, extracted | >= 0 | -225.7 ps on 519 endpoints (-366 ps in the first full pass) | `signoff-top-2` |
| top hold, FF, extracted | >= 0 | -169.3 ps on 655 endpoints | `signoff-top-2` |
| slice clock pins, matched at the top | within about 20 ps at SS | 279.6 to 289.2 ps, placement estimate | `top-cts-11` |
| flat timing, both levels | >= 0 | setup -225.7 ps, hold -169.3 ps | `make check-flat-timing` on `slice-route-6` in `top-route-5` |
| slice port budgets, four contexts | 550 ps late, 0 ps early, outside the slice | slice 3 at 968.0 ps late, slice 0 at -154.9 ps early | `make check-port-budgets` on `slice-route-6` in `top-route-5` |
| static drop, top | <= 2.5% | 1.47% (VDD), 1.60% (VSS); 4.00% in the first full pass | `signoff-top-2` |
| SLVT share | <= 32% per level | slice 1.4%, top 0.7% | `make check-slvt` on `slice-route-6`, `top-route-5` |
| slice utilization | 54% | 54.35% placed, 59.75% routed | `make check-utilization` on `slice-route-6` |
| channels between slices | <= 12 um | 11.88 um | `make check-channels` on `top-route-5` |
| scan shift through every chain | all chains | 12 chains pass | `make check-scan` on `slice-route-6` in `top-route-5` |
| no unknown control output after reset | none | none, on the RTL and on the routed netlists | `make check-reset-x` on `slice-route-6` in `top-route-5` |
| line and branch coverage | >= 90% | slice 100% and 100%, top 100% and 100% | `signoff-slice-7`, `function-top-3` |
| mutants, all and control | >= 26 of 30, >= 14 of 20 | top 29 and 17, slice 29 and 19 | `mutants-top-4`, `signoff-slice-7` |
| slice cells (estimate) | about 26,000 | 43,991 synthesized, about 40,500 routed without buffers and ties | `signoff-slice-7` |
| top cells (estimate) | about 16,000 | 18,952 synthesized, 26,837 placed | `top-place-14` |

Figures of paths through the SRAMs rest on their typical-only timing views
and are estimates, as are power and drop, which take the SRAMs' power from
the specification's figures.

## State

RTL freeze was declared at commit `8b12fc3`. One RTL change followed, in
this pass: the L2 port takes a slice's held miss address one cycle after
`miss_valid`, so that the path from slice 3 has two cycles (commit `5bb18c0`,
with its assertion rewritten in `b2afe82`, runs/top_third.rst). The bench,
coverage and mutants were run again on it. The routed figures below come from
the flow of commit `4dc960c` with the RTL of `5bb18c0`; `b2afe82` changes an
assertion and a check script only.

Open, each with its figure in [signoff/pending](signoff/pending) and its
cause in [runs/](runs/runs.rst):

- Slice (`signoff-slice-7`): setup -0.9 ps on one path, after the clock step
  that closed the clock pin slew (44.4 ps) and the port register skew (41.4
  ps) in three attempts (runs/slice_third.rst). The drop passes at 0.44%
  after one more M6 pair over the tag macros. Placed utilization 54.35%
  against 54% needs one more row of height.
- Top (`signoff-top-2`): routed to 0 violations, LVS, the drop (1.60%),
  equivalence, gate-level simulation, coverage and mutants pass. Setup misses
  by 225.7 ps and hold by 169.3 ps, with 243 pins over the slew limit, 22
  clock pins over 60 ps and port register skew of 51.9 ps. The slew repair
  after the tree put buffers on clock wires of gated branches, which makes
  those branches late, and the long nets between the short leg's end, the
  bend and the long leg route slower than the placement estimate; the route
  stage's repair cannot read CUGR's routes (runs/top_third.rst).
- Flat timing and the slice port budgets fail with the top's timing
  (runs/flat_timing_third.rst, doc/handoff.rst). Latency on the routed
  netlists is 24 cycles for all 64 combinations.
- The ECO stage routes the slice cleanly (`slice-eco-4`), but not yet the top
  (`top-eco-1` to `top-eco-4`). The long-leg repeaters are aligned after
  repair, not yet a planned and fixed stage.
- Cells are far above the estimates: the slice has about 9,000 hold buffers
  and the top about 12,000 after its tree, mostly on the scan chains and on
  the hops between the top and the slices. The lane count stays at 3
  (runs/slice_synth_lanes.rst).
- The locked limits give 52,000 and 32,000 cells as the planned sizes, twice
  the requirements' 26,000 and 16,000.
- Mutant survivors: top 6, 100, 102, 109 and slice 21 and 90, none of them
  observable at the ports (runs/mutants_second.rst).
- Release 1.0 is not made: `signoff run --release` needs every item closed.

The records are in [runs/](runs/runs.rst). The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/handoff.rst](doc/handoff.rst) and the review in
[doc/design_review.rst](doc/design_review.rst).

## Use

The test command, run by CI on every landing:

    make ci

It takes about 40 minutes on 15 cores. It runs the model's tests, the bench
data check, the lane's unit test, the sign-off of lock, design description,
bench and coverage on both levels, the mutant check, the slice flow through
global placement with its checks, the early sign-off of both levels and the
floorplan check.

    make signoff

rebuilds both levels from RTL to GDS (about three and a half hours of flow on
eight threads), runs `signoff` on each and then the project's own checks,
which the sign-off command does not make: scan shift, four-state reset,
latency on the routed netlists, flat timing, slice port budgets, SLVT share,
utilization and channel widths. Each of those checks has a `-selftest`
target that feeds it a bad input and passes only if the check fails.
`make handoff` collects the hand-off views of both levels (GDS, LEF, Liberty
at slow, typical and fast, netlist, SPEF, SDC of both modes and the bump map)
in `build/handoff/`, with a manifest of every file.

Other targets: `make bench` (all bench runs, quickly), and the stage targets
of `flow/pdi_slice/Makefile` and `flow/pdi_top/Makefile`.

## Tools

- `signoff` 1.6, the project's sign-off; only SIGNOFF PASS is signed off
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and
  OpenSTA
- Yosys with `read_slang`
- Verilator 5 and Icarus Verilog
- Python 3.11 with pytest (installed by `.ci/run`)
- KLayout, for the layout picture
