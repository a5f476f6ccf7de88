# Yamdrok-PDI

Yamdrok-PDI is the compressed-geometry primitive decode injector of a mobile
ray-tracing GPU, in ASAP7 at 1.0 GHz. For every ray hit it turns a primitive
reference into the primitive's three vertices, as FP32 positions and normals,
before shader launch. The top level `pdi_top` is an L-shaped partition around
four hardened decode slices `pdi_slice`, with 18 SRAM macros in all.

![pdi_top routed, run top-eco-11](doc/images/pdi_top_routed.png)

The routed top after its last ECO (run `top-eco-11`): slices 1 to 3 on the long leg with the
11.88 um channels between them, the wires to slices 2 and 3 on M7 over the
slices below, slice 0 mirrored on the short leg under the spine, the bend
with the descriptor table, and the L2 port at the short leg's end. Its
placement with the clock cells is in
[doc/images/pdi_top_placement.png](doc/images/pdi_top_placement.png), its
drop map (`signoff-top-6`) in
[doc/images/pdi_top_drop.png](doc/images/pdi_top_drop.png), and
the global-route congestion of an earlier run (`top-cts-4`) in
[doc/images/pdi_top_congestion.png](doc/images/pdi_top_congestion.png). The
routed slice after its ECO (`slice-eco-7`) is in
[doc/images/pdi_slice_routed.png](doc/images/pdi_slice_routed.png), with its
placement and clock cells in
[doc/images/pdi_slice_placement.png](doc/images/pdi_slice_placement.png), and
its drop map (`signoff-slice-12`) in
[doc/images/pdi_slice_drop.png](doc/images/pdi_slice_drop.png).

The design is **not signed off**. The slice is signed off: after its ECO
stage, `signoff-slice-12` ends SIGNOFF PASS. The top, rebuilt on the signed-off
slice (`top-route-8`) and taken through its two ECO stages (`top-eco-9`, a
repair and a full route, then `top-eco-11`, which keeps every global route
it need not change), passes setup (+2.0 ps), hold (+2.2 ps), DRC, LVS,
routing, levels, drop and 21 further checks in `signoff-top-6`. It stays open
on 77 pins over the slew limit, on ten `scan_out` ports driven without a
buffer, and on one clock pin at 63.0 ps of slew. Flat timing of both levels
passes; the slice port budgets fail on the split of the period. Every open
item stands in [signoff/pending](signoff/pending) with its figure.

## Targets and results

Figures come from the commit that holds this README, run by run. Where this
pass has no newer figure, the first full pass's (`signoff-top-1`,
`top-route-1`) is kept and says so.

| target | limit | measured | run |
|---|---|---|---|
| throughput, blocks resident | >= 1000 primitives per 1000 cycles | 1000 | bench `workload` (`signoff-slice-12`, `signoff-top-6`) |
| latency, hit to first beat, RTL | <= 24 cycles, equal for all pairs | 24 for all 64 port and slice pairs | bench `latency` (`signoff-top-6`) |
| latency on the routed netlists | <= 24 cycles, equal for all pairs | 24 for all 64 combinations, so all 16 port and slice pairs | `make check-latency` on `slice-eco-7` in `top-eco-11` (own-checks-7) |
| slice outline | <= 18,000 um2, near square | 136.08 x 131.76 um, 17,930 um2 | `signoff-slice-12` |
| top outline | <= 190,000 um2, outer edges 1.8 to 2.2 | 615.60 x 298.94 um, 184,030 um2 bounding box, 2.06 to 1 | `signoff-top-6` (floorplan of `top-route-8`) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff-slice-12` |
| slice setup, SS, extracted, both modes | >= 0 | +20.6 ps | `signoff-slice-12` |
| slice hold, FF, extracted, both modes | >= 0 | +3.0 ps (+7.9 ps before the ECO, `signoff-slice-9`) | `signoff-slice-12` |
| slice clock pin slew, typical | <= 60 ps | 51.3 ps (76.5 ps in `signoff-slice-9`) | `signoff-slice-12` |
| slice slew, all corners | <= 320 ps | 276.3 ps (379.2 ps on 52 pins in `signoff-slice-9`) | `signoff-slice-12` |
| slice port register skew, SS | <= 50 ps | 24.4 ps | `signoff-slice-12` |
| static drop, slice | <= 0.5% | 0.38% (0.57% with one M6 pair over the tag macros, `signoff-slice-8`) | `signoff-slice-12` |
| top setup, SS, extracted | >= 0 | +2.0 ps (-182.4 ps on 6 endpoints after the first ECO, `signoff-top-5`; -73.2 ps on 112 before it, `signoff-top-4`) | `signoff-top-6` |
| top hold, FF, extracted | >= 0 | +2.2 ps (-41.7 ps on 231 endpoints in `signoff-top-5`) | `signoff-top-6` |
| top slew, all corners | <= 320 ps | 77 pins over at SS, worst 779.5 ps (177 in `signoff-top-5`, 451 in `signoff-top-4`) | `signoff-top-6` |
| top clock pin slew, typical | <= 60 ps | 63.0 ps on one register that the last ECO moved | `signoff-top-6` |
| top port register skew, SS | <= 50 ps | 34.5 ps (52.8 ps in `signoff-top-5`) | `signoff-top-6` |
| slice clock pins, matched at the top | within about 20 ps at SS | 282.8 to 360.1 ps, extracted: slice 0 77.3 ps after slice 1 (282.5 to 291.8 ps in the placement estimate of `top-route-6`) | `make -f flow/pdi_top/Makefile clock-pins` on `top-eco-11` |
| flat timing, both levels | >= 0 | setup +2.0 ps, hold +2.2 ps; 3,491 of 65,607 setup endpoints cross a slice boundary, none failing | `make check-flat-timing` on `slice-eco-7` in `top-eco-11` (own-checks-7) |
| slice port budgets, four contexts | 550 ps late, 0 ps early, outside the slice | slice 3's `ret_valid` at 742.3 ps late, slice 1 at -61.4 ps early, test_mode at -266.6 ps early in shift | `make check-port-budgets` on `slice-eco-7` in `top-eco-11` (own-checks-7) |
| static drop, top | <= 2.5% | 1.42% (VDD), 1.60% (VSS); 4.00% in the first full pass | `signoff-top-6` |
| SLVT share | <= 32% per level | slice 1.5%, top 0.4% | `make check-slvt` on `slice-eco-7`, `top-eco-11` (own-checks-7) |
| slice utilization | 54% | 53.38% placed, 58.63% routed | `make check-utilization` on `slice-route-8` and its ECO `slice-eco-7` |
| channels between slices | <= 12 um | 11.88 um | `make check-channels` on `top-eco-11` (own-checks-7) |
| scan shift through every chain | all chains | 12 chains pass | `make check-scan` on `slice-eco-7` in `top-eco-11` (own-checks-7) |
| no unknown control output after reset | none | none, on the RTL and on the routed netlists | `make check-reset-x` on `slice-eco-7` in `top-eco-11` (own-checks-7) |
| line and branch coverage | >= 90% | slice 100% and 100%, top 100% and 100% | `signoff-slice-12`, `function-top-4` |
| mutants, all and control | >= 26 of 30, >= 14 of 20 | top 29 and 17, slice 29 and 19 | `mutants-top-5`, `signoff-slice-12` |
| slice cells (estimate) | about 26,000 | 43,991 synthesized, 40,562 routed without buffers and ties | `signoff-slice-12` |
| top cells (estimate) | about 16,000 | 19,223 synthesized, 41,222 placed with the tree, hold and ECO buffers (36,608 before the ECOs, `signoff-top-4`) | `signoff-top-6` |

Figures of paths through the SRAMs rest on their typical-only timing views
and are estimates, as are power and drop, which take the SRAMs' power from
the specification's figures.

## State

RTL freeze was declared at commit `8b12fc3`. Two RTL changes followed, each
with its reason in its commit: the L2 port takes a slice's held miss address
one cycle after `miss_valid` (`5bb18c0`, assertion in `b2afe82`), and the
redirect stage registers the L2 port's fill beat and its early flag, since
the fill crossed 450 um from the short leg's end to the bend in one cycle
(`b03c211`). The bench, coverage and mutants were run again on each. The
slice figures come from the flow of commit `584b60f` (`slice-route-8` and its
ECO `slice-eco-7`), the top's from commit `971e999` (the commits since
then add the touch-up stage `eco3`, which `make signoff` does not run yet,
and move `eco2`'s procedures to a file of their own with its commands
unchanged): `top-route-8` (the flow
of `top-route-6` on the views and GDS of `slice-eco-7`, whose stages that
commit finds unchanged), its first ECO `top-eco-9` (commit `3d17fc1`,
unchanged since) and its last ECO `top-eco-11`.

Open, each with its figure in [signoff/pending](signoff/pending) and its
cause in [runs/](runs/runs.rst):

- Slice (`signoff-slice-12`, runs/fifth_pass.rst): signed off. Its ECO
  stage moves an SRAM clock pin that shared a leaf with the other SRAM of
  its bank half (76.5 ps of clock pin slew before) and splits two nets of
  107 and 111 loads (379 ps and 326 ps of slew before). Its hold is +3.0 ps,
  inside the limit but under the few picoseconds by which flat timing can
  read a block worse.
- Top (`signoff-top-6` on `top-eco-11`, runs/seventh_pass.rst): the first
  ECO stage repairs on the routed parasitics and routes the whole top again;
  CUGR then takes 33 nets that cross a slice round the leg (up to 562 um for
  186 um), from the crowded rows of pins and repeaters under the slices, not
  for want of M7 over them. The last ECO stage buffers those nets at their
  drivers and routes them again from their pins, repairs on the extracted
  parasitics of every other net, and keeps every other net's global route
  for one more detailed route. Setup (+2.0 ps), hold (+2.2 ps),
  capacitance and port register skew now pass. Open: 77 slew pins on nets
  that the routers still take 1.5 to 2.2 times their span under the slices,
  which needs room in those rows at the top's placement; ten `scan_out`
  ports driven straight by their `test_mode` gates (failing since
  `signoff-top-4`, not named until now); and one register that the last ECO
  moved for skew, at 63.0 ps of clock pin slew. The slice clock pins,
  matched within 10 ps in the placement estimate, arrive 282.8 to 360.1 ps
  at SS once routed.
- Touch-up ECO of the top (variant `eco3`, runs/eighth_pass.rst), not yet
  part of `make signoff`: the slew misses come from the global routers'
  guides, which take crossing legs over slice 1 at its edges or through the
  strips beside it on M2 to M5. The stage buffers every net over the slew
  limit at its driver and routes the new nets across the slices on M7 guides
  of its own, buffers the ten `scan_out` ports, and gives the far clock sink
  a buffer of its own. Its first complete run (`top-eco-14`,
  `signoff-top-7`) took the slew pins from 77 to 13 (worst 422.2 ps) and
  passed the port buffers and the clock pins, but missed hold by 12.8 ps at
  that register and left the port's name on the gate's net, which made ten
  loops at `scan_out`. Both are fixed in the stage, but its run with the fixes
  (`top-eco-16`), which also guides the nets to slice pins, did not
  converge in detailed routing and was stopped.
- Flat timing of both levels passes (own-checks-7,
  runs/flat_timing_seventh.rst). The slice port budgets fail on the split
  of the period: slice 3's `ret_valid` late, test_mode early in shift, and
  return and command data of slices 0 and 1 early at FF (doc/handoff.rst).
  Latency on the routed netlists is 24 cycles for all 64 combinations.
- Cells are far above the estimates: the slice has about 9,000 hold buffers
  and the top about 9,000 after its tree, mostly on the scan chains and on
  the hops between the top and the slices. The lane count stays at 3
  (runs/slice_synth_lanes.rst).
- The locked limits give 52,000 and 32,000 cells as the planned sizes, twice
  the requirements' 26,000 and 16,000.
- Mutant survivors: top 6, 100, 102, 109 and slice 21 and 90, none of them
  observable at the ports (runs/mutants_second.rst, runs/slice_fourth.rst).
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

rebuilds both levels from RTL to GDS (about six hours of flow on eight
threads; each level's database and views are those of its ECO stages: the
slice's repairs on the routed slice and routes the changed nets again; the
top's first repairs on the routed top and routes the whole top again, about
80 minutes, and its last buffers the nets that that route took round the
leg, repairs again and routes the whole top from the kept global routes,
about 70 minutes; the touch-up ECO after it, `make -f
flow/pdi_top/Makefile eco3`, is not yet part of it), runs `signoff` on each
and then
the project's own checks,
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
