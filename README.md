# Yamdrok-PDI

Yamdrok-PDI is the compressed-geometry primitive decode injector of a mobile
ray-tracing GPU, in ASAP7 at 1.0 GHz. For every ray hit it turns a primitive
reference into the primitive's three vertices, as FP32 positions and normals,
before shader launch. The top level `pdi_top` is an L-shaped partition around
four hardened decode slices `pdi_slice`, with 18 SRAM macros in all.

![pdi_top routed, run top-route-1](doc/images/pdi_top_routed.png)

The routed top (run `top-route-1`): slices 1 to 3 on the long leg, with the
wires of slices 2 and 3 on M7 over the slices below them, slice 0 mirrored on
the short leg, and the descriptor table and crossbars at the bend. The routed
slice is in [doc/images/pdi_slice_routed.png](doc/images/pdi_slice_routed.png).

The design is **not signed off**. Both levels reach GDS and `signoff` has
judged every check on both; the misses stand in
[signoff/pending](signoff/pending) with their figures.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, blocks resident | >= 1000 primitives per 1000 cycles | 1000 | bench `workload` |
| latency, hit to first beat, RTL | <= 24 cycles, equal for all pairs | 24 for all 64 port and slice pairs | bench `latency` |
| latency on the routed netlists | <= 24 cycles, equal for all pairs | 24 for all 64 pairs | `make check-latency` |
| slice setup, SS, extracted | >= 0 | +5.2 ps | `signoff-slice-2` |
| slice hold, FF, extracted | >= 0 | +5.0 ps | `signoff-slice-2` |
| top setup, SS, extracted | >= 0 | -366 ps (23 endpoints, into slice 3) | `signoff-top-1` |
| top hold, FF, extracted | >= 0 | -26.8 ps (19 endpoints, scan inputs) | `signoff-top-1` |
| flat timing, both levels | >= 0 | setup -402.3 ps at SS, hold -27.7 ps at FF (both modes) | `make check-flat-timing` |
| slice port budgets, four contexts | 550 ps outside the slice | slices 0 and 1 within the late budget (9.6 ps spare), slices 2 and 3 up to 576 ps over; early side up to 219 ps short | `make check-port-budgets` |
| clock slew at the slice clock pins, typical | <= 60 ps | 18 to 35 ps at slices 0 and 1, 162 ps at slice 3, 322 ps at slice 2 | `make -f flow/pdi_top/Makefile clock-pins` |
| static drop, slice | <= 0.5% | 1.28% | `signoff-slice-2` |
| static drop, top | <= 2.5% | 4.00% (VDD), 3.44% (VSS), bumps every 40 um per rail | `signoff-top-1` |
| SLVT share | <= 32% per level | slice 1.3%, top 0.8% | `make check-slvt` |
| slice utilization | 54% | 53.84% placed, 59.22% routed | `make check-utilization` |
| channels between slices | <= 12 um | 11.88 um | `make check-channels` |
| scan shift through every chain | all chains | 12 chains pass (2 slice, 10 top) | `make check-scan` |
| no unknown control output after reset | none | none, on the RTL and on the routed netlists | `make check-reset-x` |
| line and branch coverage | >= 90% | slice 100% and 100%, top 100% and 99.78% | `signoff-slice-2`, `signoff-top-1` |
| mutants, all and control | >= 26 of 30, >= 14 of 20 | top 28 and 17, slice 28 and 19 | `signoff-top-1`, `signoff-slice-2` |
| slice cells (estimate) | about 26,000 | 43,991 synthesized, 54,111 routed | `signoff-slice-2` |
| top cells (estimate) | about 16,000 | 18,872 synthesized, 36,591 routed | `signoff-top-1` |

Figures of paths through the SRAMs rest on their typical-only timing views
and are estimates, as are power and drop, which take the SRAMs' power from
the specification's figures.

## State

RTL freeze is declared at commit `8b12fc3`, the last change to `rtl/`
([runs/runs.rst](runs/runs.rst)).
From then on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

Open, each with its figure in [signoff/pending](signoff/pending) and its
cause in [runs/](runs/runs.rst):

- Slice: static drop 1.28% at the tag SRAMs (needs a denser M5 grid there),
  clock pin slew 61.9 ps on 3 flops at typical, and the slew of the
  `scan_en` branch into the command queue. The ECO stage that buffers it
  stopped in detailed routing (`slice-eco-1`).
- Top: the tree does not buffer the clock wires to slices 2 and 3 in their
  channels, so their clock pins see 322 and 162 ps of slew and the hop to
  slice 3 misses setup by 366 ps. 681 pins exceed the slew limit, mostly long
  repeater nets that the route stage no longer repairs, and 19 scan inputs
  miss hold by up to 27 ps. The static drop is 4.00% against 2.5%, and the
  port registers' clock skew 88 ps against 50.
- The slice is 69% above its cell estimate, and the top more than twice its
  estimate after 5,411 hold buffers. The lane count stays at 3, because 2
  lanes would miss the throughput and latency targets
  (runs/slice_synth_lanes.rst).
- The locked limits give 52,000 and 32,000 cells as the planned sizes, twice
  the requirements' 26,000 and 16,000.
- Mutant survivors without a better test: top 30 (a carry of a lane's
  multiplier adder), slice 14 and 21; top 6, 100, 102, 109 and slice 90 are not
  observable at the ports (runs/bench_first.rst). The branch that passes the
  slices' chain outputs in test mode is not covered.

The records are in [runs/](runs/runs.rst). The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst) and the review of the plan in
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
at slow, typical and fast, netlist, SPEF and SDC) in `build/handoff/`.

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
