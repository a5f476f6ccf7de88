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
the global-route congestion of the top on the signed-off slice
(`top-route-10`, 8,725 of overflow) in
[doc/images/pdi_top_congestion.png](doc/images/pdi_top_congestion.png). The
routed slice on this commit's RTL after its ECO (`slice-eco-12`) is in
[doc/images/pdi_slice_routed.png](doc/images/pdi_slice_routed.png), with its
placement and clock cells in
[doc/images/pdi_slice_placement.png](doc/images/pdi_slice_placement.png)
(both from `make pictures`), and the drop map of the slice before the
repairs (`signoff-slice-14`) in
[doc/images/pdi_slice_drop.png](doc/images/pdi_slice_drop.png).

The design is **not signed off**. The RTL of this commit repairs the
throughput under hits with random slices (six primitive buffers per slice,
redirect queues that let a record pass older ones for a full slice and that
go first when nearly full, request queues of four, and a return crossbar
that serves the slice with the most primitives waiting and gives a port left
over to another slice in the same cycle), bounds the wait of a hit on a
quiet slice (an open turn with a pointer of its own in the redirect stage
and the return crossbar), keeps the slice within its utilization (normals
decoded in the dequantize lanes), takes `fab_rst_n` as the AHB slave's
HRESETn, and times every gated register and the `scan_en` tree in shift.
With random slices the bench measures 29,987 to 30,003 primitives in 30,000
cycles over seeds 1 to 12, the worst on seed 8 (`bench-9`).

This RTL is laid out only in part. The slice, whose RTL the bounded wait
does not touch, is routed, taken through its ECO and signed off
(`slice-eco-12`, `signoff-slice-18`: SIGNOFF PASS), and signed off again
when rebuilt from an empty build folder (`slice-eco-14`, `signoff-slice-20`).
The top on this RTL is routed (`top-route-14`) and through its first ECO
stage, but has not finished its ECO stages or sign-off (see State). The last finished and signed-off
layout of the top is of the RTL of commit `25afd06`, which has none of the
repairs above: the top routed on the slice before it and taken through its
three ECO stages (`signoff-top-8`: setup +17.0 ps, hold +4.0 ps, DRC, LVS,
routing, levels, drop and 21 further checks pass, and 14 pins stay over the
slew limit). Every open item, the repairs that are not laid out among them,
stands in [signoff/pending](signoff/pending) with its figure.

## Targets and results

Each figure names the run that made it; the State section gives the
commit of each run's flow. The RTL figures and the slice's are of this
commit's RTL, as are the netlist checks, SLVT share and channels of the
routed top before its ECO stages (`top-route-14`); the top's sign-off
figures are of the design before the repairs (RTL of `25afd06`), on the
slice of the first split (`slice-eco-7`).

| target | limit | measured | run |
|---|---|---|---|
| throughput, blocks resident, random slices | >= 1000 primitives per 1000 cycles | 1000: 29,987 to 30,003 primitives in 30,000 cycles on seeds 1 to 12, worst seed 8 (838 to 856 before the repairs, `bench-2`) | bench `workload` (`bench-9`) |
| latency, hit to first beat, RTL | <= 24 cycles, equal for all pairs | 24 for all 64 port and slice pairs | bench `latency` (`bench-9`) |
| AHB access in the first `fab_clk` cycle after a fabric release, and a write caught by the fabric reset | served; carried out once or answered with ERROR | met in the RTL; not laid out: on the last finished top (RTL of `25afd06`) 16 of 16 writes at the first or second edge after the release got OKAY and left the register unchanged, and a caught write took the master's reset data | bench `reset_fab_edges` and `reset_fab` (`bench-10`) |
| latency on the routed netlists | <= 24 cycles, equal for all pairs | 24 for all 64 combinations, so all 16 port and slice pairs, on this RTL (the routed top before its ECO stages) | `make check-latency` on `slice-eco-14` in `top-route-14` (own-checks-15) |
| slice outline | <= 18,000 um2, near square | 136.08 x 131.76 um, 17,930 um2 | `signoff-slice-18` |
| top outline | <= 190,000 um2, outer edges 1.8 to 2.2 | 615.60 x 298.94 um, 184,030 um2 bounding box, 2.06 to 1 | `signoff-top-8` (floorplan of `top-route-8`) |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS on this RTL, 29 checks pass, again on the same layout rebuilt from an empty build folder (`signoff-slice-17` on `slice-eco-11` failed clock pin slew, the port buffer of `test_mode` and `record`) | `signoff-slice-18` on `slice-eco-12`, `signoff-slice-20` on `slice-eco-14` |
| slice setup, SS, extracted, both modes | >= 0 | +3.6 ps in func, +4,297 ps in shift (+8.8 ps on the RTL before, `signoff-slice-16`) | `signoff-slice-18` |
| slice hold, FF, extracted, both modes | >= 0 | +4.0 ps (+9.1 ps on the RTL before) | `signoff-slice-18` |
| slice clock pin slew, typical | <= 60 ps | 41.4 ps (70.8 ps before the ECO's SRAM clock buffers, `signoff-slice-17`) | `signoff-slice-18` |
| slice slew, all corners | <= 320 ps | 278.1 ps (275.6 ps on the RTL before) | `signoff-slice-18` |
| slice port register skew, SS | <= 50 ps | 40.8 ps (31.8 ps on the RTL before) | `signoff-slice-18` |
| static drop, slice | <= 0.5% | 0.34% (VDD), 0.38% (VSS) | `signoff-slice-18` |
| top setup, SS, extracted | >= 0 | +17.0 ps (+2.0 ps before the touch-up ECO, `signoff-top-6`; -182.4 ps on 6 endpoints after the first ECO, `signoff-top-5`) | `signoff-top-8` |
| top setup in shift, every gated register and the `scan_en` tree timed | >= 0 | not signed off on this RTL; -25.1 ps on the AHB crossing on the RTL before the bounded wait (`top-eco-21`) | `signoff-top-9` |
| top hold, FF, extracted | >= 0 | +4.0 ps (+2.2 ps in `signoff-top-6`, -41.7 ps on 231 endpoints in `signoff-top-5`) | `signoff-top-8` |
| top slew, all corners | <= 320 ps | 14 pins over at SS (3 at TT and FF), worst 547.3 ps, the other 13 within 21 ps (77 in `signoff-top-6`, 451 in `signoff-top-4`) | `signoff-top-8` |
| top clock pin slew, typical | <= 60 ps | 59.2 ps (63.0 ps on one register in `signoff-top-6`) | `signoff-top-8` |
| top port register skew, SS | <= 50 ps | 40.2 ps (34.5 ps in `signoff-top-6`) | `signoff-top-8` |
| slice clock pins, matched at the top | within about 20 ps at SS | 283.6 to 358.8 ps, extracted: slice 0 75.2 ps after slice 1 (282.8 to 360.1 ps on `top-eco-11`); the first ECO now matches them on the extracted parasitics, not yet run on a routed top | `make -f flow/pdi_top/Makefile clock-pins` on `top-eco-18` |
| flat timing, both levels | >= 0 | setup +17.0 ps, hold +3.0 ps; 3,489 of 65,607 setup endpoints cross a slice boundary, none failing | `make check-flat-timing` on `slice-eco-7` in `top-eco-17` (own-checks-8) |
| slice port budgets, four contexts | 700 ps late, 0 ps early, outside the slice (550 ps late until `f0d9f63`) | not measured on the new split; against the first: slice 3's `miss_valid` at 670.4 ps late, slice 1's `ret_req_valid` at -59.0 ps early at FF | `make check-port-budgets` on `slice-eco-7` in `top-eco-17` (own-checks-8) |
| static drop, top | <= 2.5% | 1.42% (VDD), 1.60% (VSS); 4.00% in the first full pass | `signoff-top-8` |
| SLVT share | <= 32% per level | slice 2.4%, top 1.6% before its ECO stages, on this RTL | `make check-slvt` on `slice-eco-14`, `top-route-14` (own-checks-15) |
| slice utilization | 54% | 53.65% placed, 59.09% routed (55.76% and 61.62% with decoded normals in the buffers, `slice-route-11`) | `make check-utilization` on `slice-route-14` and its ECO `slice-eco-14` (own-checks-15) |
| channels between slices | <= 12 um | 11.88 um | `make check-channels` on `top-route-14` (own-checks-15) |
| scan shift through every chain | all chains | 12 chains pass on this RTL (the routed top before its ECO stages) | `make check-scan` on `slice-eco-14` in `top-route-14` (own-checks-15) |
| no unknown control output after reset | none | none, on this RTL and on its routed netlists (the top before its ECO stages) | `make check-reset-x` on `slice-eco-14` in `top-route-14` (own-checks-15) |
| line and branch coverage | >= 90% | slice 100% and 100%, top 100% and 100% (1,043 lines, 488 branches) | `signoff-slice-17` (slice) and `function-7` (top), on this RTL |
| mutants, all and control | >= 26 of 30, >= 14 of 20 | top 30 and 17, slice 30 and 19 | `mutants-8` (top) and `mutants-7` (slice), `signoff run --only mutants` on this RTL |
| slice cells (estimate) | about 26,000 | 43,454 synthesized (45,113 on the RTL before) | `signoff-slice-18` |
| top cells (estimate) | about 16,000 | 19,223 synthesized, 41,344 placed with the tree, hold and ECO buffers (36,608 before the ECOs, `signoff-top-4`) | `signoff-top-8` |

Figures of paths through the SRAMs rest on their typical-only timing views
and are estimates, as are power and drop, which take the SRAMs' power from
the specification's figures.

## State

The RTL of this commit differs from the last finished layout of the top
(RTL of `25afd06`) by the repairs of runs/thirteenth_pass.rst (commits
`536ffe8` to `a9e6b18`), runs/fourteenth_pass.rst (commits `14cd91f` to
`61ab440`) and runs/seventeenth_pass.rst (`55faabf`): six primitive buffers
per slice that keep the normals coded, four command queue entries and four
request queue entries, redirect queues of twelve records that offer their
oldest record with a command credit and go first when nearly full, a return
crossbar that offers each port to the slice with the most primitives waiting
and gives a port left over to another slice in the same cycle, an open turn
with a pointer of its own after any grant of either that passed a request
over, `fab_rst_n` as the AHB slave's HRESETn, and shift constraints that
time every gated register and the `scan_en` tree. The slice's RTL is the
same as at `61ab440`. On it the slice is routed (`slice-route-12`, 0
violations), taken through its ECO (`slice-eco-12`) and signed off
(`signoff-slice-18`, SIGNOFF PASS). The flow of `3023cad` repeats both
exactly from an empty build folder (`slice-route-14`, `slice-eco-14`: +8.55
ps and +3.56 ps in the flow's reports, 0 violations), and that layout is
signed off again (`signoff-slice-20`, SIGNOFF PASS). The top on this
commit's RTL is routed on that slice (`top-route-14`: -611.1 ps in the
flow's final report, 0 violations) and taken through the first of its five
ECO stages (`top-eco-26`: -674.8 ps, 392 setup endpoints and 2 routing
violations, all of which the later stages route again); its later ECO
stages, sign-off, flat timing and port budgets have not run. The top on the RTL of
`61ab440` was routed (`top-route-12`) and taken through its first three ECO
stages (`top-eco-22`: -17.5 ps on 20 setup endpoints and 1 routing
violation in the flow's final report); its clock ECO stage and sign-off did
not finish. `make layout` lays out both levels side by side: the top is
placed, given its clock tree and routed on the views of the slice's clock
tree stage while the slice is routed, and its final report and ECO stages
read the slice's final views. The top's ECO scripts (flow/pdi_top/eco_*.tcl)
are the stages that it runs after the top's route. The clock ECO stage runs
without taps, since taps name nets of one routed tree; those of
`top-eco-22`'s tree are in the flow's config at `eb03be6`.

The rest of this section is of the design before the repairs (RTL of
`25afd06`). RTL freeze was declared at commit `8b12fc3`. Two RTL changes followed, each
with its reason in its commit: the L2 port takes a slice's held miss address
one cycle after `miss_valid` (`5bb18c0`, assertion in `b2afe82`), and the
redirect stage registers the L2 port's fill beat and its early flag, since
the fill crossed 450 um from the short leg's end to the bend in one cycle
(`b03c211`). The bench, coverage and mutants were run again on each. The
slice figures come from the flow of commit `5d3ca29` (`slice-route-10`, which
repeats `slice-route-9` of `53fe54b` exactly, and its ECO `slice-eco-9`, on
the split of `f0d9f63` and with the ECO's 5 ps of hold margin of `9c8e2c9`),
and those of the slice on the first split from commit `584b60f`
(`slice-route-8`, `slice-eco-7`).
The top's come from commit `2a8c361`, on `slice-eco-7`: `top-route-8` (the
flow of `top-route-6` on the views and GDS of `slice-eco-7`, whose stages
that commit finds unchanged), its ECOs `top-eco-9` (commit `3d17fc1`) and
`top-eco-11` (commit `971e999`, whose procedures later moved to a file of
their own with the commands unchanged), and the touch-up ECO `top-eco-17`.

Open, each with its figure in [signoff/pending](signoff/pending) and its
cause in [runs/](runs/runs.rst):

- The top on this RTL is routed (`top-route-14`, runs/eighteenth_pass.rst)
  and taken through its first ECO stage (`top-eco-26`: -674.8 ps, 392 setup
  endpoints, 309 slew pins and 2 routing violations in the flow's final
  report). The worst path loses 518 ps in one detoured wire, the kind that
  the second stage buffers at its driver. The second ECO stage was stopped
  unfinished, and the later stages and the sign-off have not run. The top on the RTL before the bounded wait
  (`top-route-12` to `top-eco-22`, runs/fifteenth_pass.rst,
  runs/sixteenth_pass.rst) was routed to 0 violations at 12 threads, with
  the flow's final report at -784.8 ps after the route, -130.6 ps after the
  second ECO stage and -17.5 ps (20 setup and 37 hold endpoints, 10 slew
  pins, 1 routing violation) after the touch-up stage. The worst paths lost
  300 to 600 ps each in single wires that the congested bend and spine
  (13,492 of global-route overflow) made longer than their placement
  estimate. Sign-off of its second ECO stage (`signoff-top-9`) failed port
  register skew at 123.0 ps in the L2 port, on two late branches of the
  register tree, and found the shift bounds on the test controls matching no
  path, a fault of the timer's search that `make check-exception-paths`
  stands in for. The ECO stages read the nets that they estimate from
  placement short in a session with two corners, a likely cause of their
  estimates lying above the routed results. The bench releases `fab_rst_n`
  at any point of the cycle in its reset sweep and minimum-length runs,
  which the interface now forbids; zero-delay RTL does not tell the
  difference, a timed netlist would.
- The top on the signed-off slice (`top-route-10`, runs/eleventh_pass.rst,
  runs/twelfth_pass.rst) is routed to 0 violations, with setup at -225.3 ps
  on 168 endpoints, hold at -32.9 ps and 551 slew pins before its ECO stages
  (after global route -191.4 ps with 8,725 of overflow; `top-route-9`:
  -399.1 ps). Its first ECO stopped at its own check on two nets that it
  had made (fixed in the ECO's edit script), and runs again as
  `top-eco-19`; the ECO stages and the sign-off of this top have not
  finished. Its placement misses setup by 6.8 ps at 5
  endpoints of the AHB crossing into the control registers, where
  `top-route-9` missed by 330.7 ps at the L2 port: the L2 port's stale
  buffers were searched for only from the cells moved into the short leg's
  end, and a register already inside it kept a buffer chain that ran 280 um
  west (fixed in `b01c469`, shown by `top-trial-4`). The crossing is
  limited by the select tree of the control registers' read multiplexer,
  driven straight from the held AHB register index, not by its wire
  (`top-trial-5`); the ECO stages have met it on every routed top so far.
- Top (`signoff-top-8` on `top-eco-17`, runs/seventh_pass.rst,
  runs/eighth_pass.rst, runs/ninth_pass.rst): the first ECO stage repairs on
  the routed parasitics and routes the whole top again; the second buffers
  the 33 nets that CUGR took round the leg at their drivers and routes them
  again from their pins. The global routers' guides took the crossing legs
  over slice 1 at its edges or through the strips beside it on M2 to M5, so
  the touch-up stage buffers every net over the slew limit at its driver,
  routes the new nets across the slices on M7 guides of its own, buffers the
  ten `scan_out` ports that logic drove, and gives the far clock sink a
  clock buffer of its own. Setup (+17.0 ps), hold (+4.0 ps), the port
  buffers, the clock pins and port register skew pass. Open: 14 slew pins,
  one at 547.3 ps on a net that the stage's own repair split and FastRoute
  took round slice 1, and 13 within 21 ps of the limit on legs whose
  capacitance rose when the stage routed every net again. A second
  touch-up (`top-eco-18`, with the switches of `53fe54b`) gave 8 slew pins
  in the flow's report, but its sign-off was lost with the build. The slice
  clock pins, matched within 10 ps in the placement estimate, arrived 283.6
  to 358.8 ps at SS once routed (`top-eco-18`): the estimate reads slice 0's
  long branch early (`top-clock-probe-1`), so the first ECO now matches the
  pins on the extracted parasitics (`8821f95`), not yet run on a routed top.
- Flat timing of both levels passes (own-checks-8, on the first split). The
  slice port budgets failed on the first split: slice 3's `miss_valid` late,
  and return and command data of slices 0 and 1 early, from the spread of
  the slice clock pins (doc/handoff.rst); the new split has not been
  measured. Latency on the routed netlists is 24 cycles for all 64
  combinations (own-checks-8).
- Cells are far above the estimates: the slice has about 9,000 hold buffers
  and the top about 9,000 after its tree, mostly on the scan chains and on
  the hops between the top and the slices. The lane count stays at 3
  (runs/slice_synth_lanes.rst).
- The locked limits give 52,000 and 32,000 cells as the planned sizes, twice
  the requirements' 26,000 and 16,000.
- Mutant survivors on this RTL (`mutants-8` and `mutants-7`): top 100, 102 and 110,
  slice 90, of the kinds that earlier draws left, none of them observable at
  the ports (runs/mutants_second.rst, runs/slice_fourth.rst). Mutant 94 of
  `mutants-5` is caught by the bench run `reset_commit`, and the return
  crossbar's survivor of `mutants-7` by `longest_first`. The survivors of `mutants-3` in the return crossbar's error class and
  the buffer release were not drawn again, and have no test either
  (runs/thirteenth_pass.rst).
- Release 1.0 is not made: `signoff run --release` needs every item closed.

The records are in [runs/](runs/runs.rst). The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/handoff.rst](doc/handoff.rst) and the review in
[doc/design_review.rst](doc/design_review.rst).

## Use

The test command, run by CI on every landing:

    make ci

It takes about 50 minutes on 15 cores. It runs the model's tests, the bench
data check, the lane's unit test, the formal proof of the turn arbiter's
bounded wait with its self-test, the sign-off of lock, design description,
bench and coverage on both levels, the mutant check, the slice flow through
global placement with its checks, the early sign-off of both levels and the
floorplan check.

    make signoff

rebuilds both levels from RTL to GDS with `make layout`, runs `signoff` on
each and then the project's own checks. `make layout` takes the slice at 8
threads to its clock tree and writes the views of that stage, then routes
the slice and takes it through its ECO (2 hours 7 minutes from an empty
build folder in `slice-eco-14`) while the top, at 7 threads, is placed,
given its clock tree and routed on those views (ready about 2 hours 50 minutes
after the start in `top-route-14`). The top's five ECO stages then run at 12
threads on the slice's final views, each routing the whole top again in
about 70 to 110 minutes. The own checks cover what the sign-off command does
not make: scan shift, four-state reset,
latency on the routed netlists, flat timing, slice port budgets, SLVT share,
utilization and channel widths. Each of those checks has a `-selftest`
target that feeds it a bad input and passes only if the check fails.
`make handoff` collects the hand-off views of both levels (GDS, LEF, Liberty
at slow, typical and fast, netlist, SPEF, SDC of both modes and the bump map)
in `build/handoff/`, with a manifest of every file. `make pictures` draws
both routed levels off screen into `build/pictures/` (the routed layout, the
placement with its clock cells picked out, and the top's global-route
congestion), at 1,800 pixels on the long side.

Other targets: `make bench` (all bench runs, quickly), and the stage targets
of `flow/pdi_slice/Makefile` and `flow/pdi_top/Makefile`.

## Tools

- `signoff` 1.6, the project's sign-off; only SIGNOFF PASS is signed off.
  Its exceptions item reports the top's two shift bounds on the test
  controls as matching no path, because the timer's search with -through
  finds nothing after a search without it in the same session. That item
  stays open as a 'tool:' row in signoff/pending, and
  `make check-exception-paths` stands in, counting each bound in a session
  of its own.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and
  OpenSTA
- Yosys with `read_slang`, and SymbiYosys with Yices for the formal proof
- Verilator 5 and Icarus Verilog
- Python 3.11 with pytest (installed by `.ci/run`)
- KLayout, for the layout picture
