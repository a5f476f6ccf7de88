Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. The plan was
then fixed, and each finding below names the test or run that shows the fault
is gone. Later findings from the specification work and from a second reading
of the plan are added at the end in the same form.

Bench runs are named by their ``+test`` plusarg (for example ``workload``) and
are listed in ``designs/pdi_top.json``. Flow runs are recorded in runs/.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each slice had one in-order return queue. At one primitive a cycle
       every port carries 0.75 beat a cycle, but a switch with one queue per
       input saturates near 0.655, so the throughput stops near 0.87.
     - serious
     - A slice holds up to six decoded primitives (three in the first
       plan, see row 63), asks for a port when a tag compares and serves
       whichever primitive is granted first. The bend grants three
       consecutive beat cycles per port.
     - bench ``workload`` with each hit's slices drawn at random (figure
       ``prims_per_kcycle``) and ``xbar``, in which two slices' oldest
       primitives target one port while another port is idle
   * - 2
     - A beat that lost return arbitration at the bend had nowhere to wait,
       because the stop reached the slice after all three beats had left.
     - serious
     - Beats leave a slice only in cycles granted in advance.
     - bench ``xbar``: back-to-back hits from one port to different vertex
       slices, every beat and the consecutive-beat rule checked
   * - 3
     - Valid bits in the tag SRAM survived a core reset between the data
       writes and the tag write of a fill, so a later hit returned the new
       block's data under the old tag.
     - serious
     - Valid bits are flops, cleared by reset and invalidate in one cycle.
       An invalidate during a fill stops that fill's valid write.
     - bench ``fill``: a core reset and an invalidate each in mid-fill, then
       a hit on the replaced block, which must miss
   * - 4
     - An L2 response from before a core reset was written as the fill of a
       new miss with the same ID.
     - serious
     - The L2 side is in the core reset domain. Beats during reset, or for an
       ID with no miss outstanding, are dropped and flagged.
     - bench ``fill``: a core reset with a fill outstanding, and a stray
       response after reset, which must be dropped and set ``STRAY_FILL``
   * - 5
     - The AHB handshake spanned two reset domains. A core reset could leave
       ``ahb_hreadyout`` low for the whole reset, repeat an access, or let a
       fabric reset complete the next access falsely.
     - serious
     - The fabric side sees a synchronized copy of the core reset and answers
       ERROR. A request is raised only while the synchronized acknowledge is
       low, and the core acts only after it has seen the request low once.
     - bench ``reset_core``, ``reset_fab`` and ``reset_sweep``
   * - 6
     - Slice 3's clock ran about 250 um on bare M7 and reached about 85 ps of
       slew against the kit's 60 ps limit.
     - serious
     - The channels hold the clock buffers and repeaters for the slice above.
     - the clock slew at every slice clock pin (``make -f
       flow/pdi_top/Makefile clock-pins`` on ``top-route-1``): 18 and 35 ps
       at slices 1 and 0, but 322 ps at slice 2 and 162 ps at slice 3 at
       typical, because the tree left their channels without buffers; open
       (signoff/pending, runs/top_route.rst)
   * - 7
     - The slice did not fit 110 x 95 um at 54%, because 26,000 cells at
       0.10 um2 each leave no room for the 4,000 scan flops.
     - serious
     - The slice is sized from 0.14 um2 a cell, about 112 x 110 um.
     - runs ``slice-synth-1`` and ``slice-place-2``: the slice came out at
       43,742 cells, so it is 112 x 157.7 um at 53.8%; ``make
       check-utilization`` on ``slice-route-1``: 53.84% placed, 59.22% routed
       with 8,674 hold buffers
   * - 8
     - The static drop split (2% top, 1% slice) was the wrong way round for a
       block fed from bumps 50 um apart.
     - serious
     - 0.5% inside a slice and 2.5% in the top, bumps about 40 um apart per
       rail.
     - sign-off ``ir`` at both levels: ``signoff-slice-2`` reads 1.28%
       against 0.5% at the west tag SRAM and ``signoff-top-1`` 4.00% against
       2.5% at the bend, fed at 69 bumps a rail; both open (signoff/pending)
   * - 9
     - A register behind a clock gate whose enable is low during reset never
       takes its reset value.
     - minor
     - The synchronized reset is part of every gated register's enable.
     - bench ``reset_core`` (mid-traffic reset, then traffic to every slice)
       and the synthesis check that the synchronized reset opens the gate of
       every register that it clears (``flow/common/check_gated_reset.py``);
       the four-state reset simulation is not written yet
   * - 10
     - A malformed vertex block with a count of 12 at b = 16 let indices 6 to
       11 read past the block buffer.
     - minor
     - An index is checked against the smaller of the count and the capacity,
       and a width outside 8 to 16 is flagged at commit and at use.
     - bench ``errors``: count above capacity, widths 7 and 17
   * - 11
     - Chains stitched by location mixed fabric and core registers at the
       short leg's end.
     - minor
     - One clock domain to a chain.
     - the floorplan and scan check of the placed top (chains 8 and 9 each on
       one clock); the scan shift simulation is not written yet
   * - 12
     - One slice's miss stalls the whole injector, because ports and redirect
       queues are in order.
     - minor
     - None in hardware: per-destination queues would cost over 2,000 flops
       at the bend. The stall is specified as intended.
     - bench ``miss``: every other slice resumes after the fill and nothing is
       lost
   * - 13
     - With two lanes the latency margin is gone, because beat 0 waits for the
       third vertex.
     - minor
     - The latency is counted again for the settled ``LANES``.
     - bench ``latency`` for every port, index slice and vertex slice
   * - 14
     - Mirroring slice 2 reversed its pin order, which needed about 300 jogs
       across the channel under it.
     - minor
     - Slices 1, 2 and 3 are all R0, and the nets of slices 2 and 3 take
       alternate M7 tracks over slice 1.
     - route guides of ``top-place-3`` and ``top-cts-3``
       (``scripts/guide_channels.py``): no guide on M1 to M6 inside a slice,
       so every wire over a slice is on M7; the channel under slice 2 carries
       9,401 um of horizontal M4 and M6 once the channel repeaters are
       aligned under their pins (runs/top_route.rst)

Findings of the specification work
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The SRAM model returns unknown data after a cycle without a read. A
       unit that reads the macro output one cycle late, for example after a
       fill beat took the command bus, sees garbage.
     - serious
     - Every read result is captured in the cycle after the read. The
       redirect stage plans the bus conflict with a fill one cycle ahead.
     - every bench run, since the macro model gives unknown data
   * - 16
     - Hits on one port can return in any order, because their vertex slices
       differ. A shader that matched beats by order would take the wrong
       vertices.
     - minor
     - The interface states that the ray tag identifies a hit.
     - bench monitors match by ray tag and check that beats never interleave
   * - 17
     - Right after a core reset is released the fabric side still sees it for
       a few cycles, so an access that starts at once cannot be served.
     - minor
     - The interface allows ERROR for an access whose address phase ends
       within 4 fabric cycles of the release, and requires service after.
     - bench ``reset_core``: an access in the first cycle after the release

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A fabric reset while the core is still reading the held address and
       data of a write cleared them, so the core wrote reset values to the
       wrong address. A core reset cleared read data that the fabric then
       completed with OKAY.
     - serious
     - The held address, write data and read data have no reset. They are
       loaded only when a new access starts with the handshake idle on both
       sides, and their enables stay off during reset.
     - bench ``reset_sweep``: each reset landing in every cycle of a write
       and of a read, with the data checked afterwards
   * - 19
     - The scale of the returned normals was open: code 2047 could mean
       2047.0, 1.0 or 2047/2048, and the code -2048 lay outside the
       octahedron.
     - minor
     - The decode is specified in integers, with -2048 taken as -2047, the
       fold given exactly and the result scaled by 2^-11 through the exponent.
     - model tests, the lane's unit test, and bench ``normals``

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - With 512-bit block buffers, the select, shift and octahedral decode of
       a vertex sat between the grant and the lanes and did not fit the
       cycles of the latency table.
     - minor
     - A slice keeps the primitive's three vertices, cut out of the half rows
       as they leave the data macros and with their normals decoded, in three
       primitive buffers of 252 bits plus the command fields. The buffered
       data is a copy, so an eviction or invalidate after the cut-out does not
       touch it. The count of buffered primitives and the grant protocol are
       unchanged.
     - bench ``workload`` and ``latency``, and ``fill`` for an invalidate
       after a primitive was buffered

Findings of the testbench
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - After a fabric reset the acknowledge synchronizer shows its reset value
       for two cycles. Had the core still held the acknowledge of an access
       that the reset cut off, a new access would have completed at once with
       old read data. The core drops that acknowledge within about 8 ns, well
       inside the 40 ns minimum length of the fabric reset, so only a reset
       shorter than specified reaches the case.
     - minor
     - The fabric side raises a request only once the synchronizer has settled
       and the acknowledge is low, and waits for it rather than answering
       ERROR.
     - no legal stimulus reaches it, so the mutant that removes the
       acknowledge term survives (README); bench ``reset_sweep`` covers the
       settled path

Findings of the first full pass
-------------------------------

The routed levels of the first full pass (``signoff-slice-2``,
``signoff-top-1``) were reviewed against the plan. Each finding names the run
of the closure pass that covers it (runs/slice_closure.rst,
runs/top_closure.rst, runs/top_grid.rst, runs/slice_eco.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The slice grew only in height (112 x 157.7 um), so the L was 719.3 x
       251.4 um, 2.86 to 1, and slice 3 sat 115 um further out.
     - serious
     - The slice is 136.08 x 129.60 um at the same 54%, which gives 606.96 x
       298.94 um, 2.03 to 1, and 181,444 um2 of bounding box. The floorplan
       check holds the outer edges to 1.8 to 2.2.
     - the floorplan check, seen failing on the old outline (2.86 to 1);
       ``signoff-slice-3`` (die 17,636 um2 against the 18,000 um2 goal);
       ``top-place-5``
   * - 23
     - The tree builder left the branches to slices 2 and 3 unbuffered (322
       and 162 ps of slew), with 737 ps of latency, branches 145 ps apart,
       88 ps of port skew and 5,411 hold buffers.
     - serious
     - A fixed distribution from the clock entry with one buffer in each
       channel, matched to 10 ps, on wide wires; the register tree is brought
       to the slices' mean insertion by a delay chain.
     - ``top-cts-4``: slice pins 278.7 to 290.1 ps, registers 528.1 ps against
       530.1 ps (placement estimate, SS), 10,129 hold buffers;
       ``top-cts-11``: pins within 9.6 ps; ``signoff-top-2``: routed, but the
       top's gated branches are late (finding 37, open)
   * - 24
     - The top's drop was 4.00% (VDD) and 3.44% (VSS) against 2.5%, at the
       clock buffers of the inner corner and at the descriptor table.
     - serious
     - The grid is set by region: M5, M6 and M7 dense over the bend, the
       spine and the leg's end, extra M5 pairs at the leg edges, no more M7
       over slices 1 and 2 than before.
     - estimate 1.58% and 1.73% on the placed top (runs/top_grid.rst);
       ``signoff-top-2``: 1.47% (VDD) and 1.60% (VSS), passing
   * - 25
     - The slice's drop was 1.28% against 0.5% at the tag macros, whose M4
       stripes met the 5.4 um M5 grid twice each.
     - serious
     - M5 pairs every 1.08 um over the tag macros, then one more M6 pair
       of each rail across their middle.
     - ``signoff-slice-3``: 0.62%; ``signoff-slice-5``: 0.39% (VDD) and
       0.44% (VSS), passing (runs/slice_third.rst)
   * - 26
     - 681 pins over the slew limit at the top, because the route stage
       skipped repair to keep the channel repeaters aligned; 54 scan enable
       pins at the slice.
     - serious
     - The top repairs slew again after the alignment and repairs the rest
       by ECO. Both levels buffer their test control trees after global
       placement. The long-leg repeaters are not yet a planned, fixed stage.
     - ``slice-eco-4`` and ``signoff-slice-4`` (0 slice pins over); top
       figures in runs/top_closure.rst
   * - 27
     - The ECO stage stopped in detailed routing with DRT-1231.
     - minor
     - The stage also takes up nets whose wire joint lies on a gcell line
       over their own pin, which the router cannot reach from inside a tile.
     - ``slice-eco-4``: 0 router violations; the top's ECO is still open
       (``top-eco-1`` to ``top-eco-5``)
   * - 28
     - The flow left ``scan_en`` and ``test_mode`` free in func, so repair
       chased scan enable paths at 1 GHz that sign-off never times.
     - minor
     - The flow reads sign-off's func constraints unchanged. Hold of the
       shift paths is repaired under the shift constraints after the tree.
     - ``slice-cts-4`` onwards; ``signoff-slice-3`` passes setup and hold in
       both modes at all three corners
   * - 29
     - Setup residues at the top: ``l2_req_ready`` into a clock gate enable of
       the L2 port, the ``l2_req_id`` output, the descriptor queues into the
       table address.
     - minor
     - None in the RTL. With the routed slice's views the placed top has no
       failing setup path (+34.7 ps); the ``l2_req_ready`` miss of 184 ps
       appeared only with the placed slice's ideal clock views.
     - ``top-place-4`` and ``top-place-5``
   * - 30
     - The layout picture was 192 x 517 pixels.
     - minor
     - Pictures at 1,600 pixels or more on the long side, drawn by
       scripts/layout_pictures.tcl and scripts/drop_map.py.
     - doc/images/: the routed slice and its placement, the slice's drop map
       (``signoff-slice-4``), the top's placement and congestion after its
       tree (``top-cts-4``); the routed top and its drop map are open

Findings of the third pass
--------------------------

The slice's remaining misses and the top's global routes of the third pass
were read path by path (runs/slice_third.rst, runs/top_third.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - Two command queue flops hung on a trunk net of their gated tree, 100 um
       long, and a few leaves drove groups of flops 40 to 117 um apart (99.0
       ps of clock pin slew at typical against 60 ps).
     - minor
     - After the tree, such flops move to the nearest leaf of their net, and
       a far group moves to a sibling leaf or gets a buffer of its own.
     - ``signoff-slice-5``: 34.9 ps, but the buffers' extra stage put port
       registers 64.2 ps from the mean; ``signoff-slice-7``: 44.4 ps of slew
       and 41.4 ps of port skew, with the far groups' buffers fed from the
       leaf's parent
   * - 32
     - ``l2_req_ready`` reached the enables of clock gates, which need it
       about 250 ps before their registers' clock (-131.9 ps).
     - minor
     - Synthesis leaves the 51 registers in the ready's enable cone ungated.
     - ``top-grt-5`` onward: no gate enable among the failing paths
   * - 33
     - Slice 3's miss address crossed the whole L in one cycle into the L2
       port (-34.2 ps placed).
     - minor
     - The L2 port takes the held address one cycle after ``miss_valid``;
       a two-cycle path with an assertion on the address.
     - ``function-top-3`` (bench with the assertion), ``mutants-top-4``;
       the path is gone from ``top-place-8`` on
   * - 34
     - The slices' timing views carry no transition limit, so repair left
       330 um of command bus wire to slices 2 and 3 on one BUFx3 (697 ps at
       the pin).
     - serious
     - The kit's 320 ps is set on the whole top in both modes.
     - ``top-grt-6``: command bus paths pass at global route; sign-off
       electrical of the routed top
   * - 35
     - Global placement drew the L2 port 180 um west, so its port paths
       crossed the spine (-259.4 ps at ``l2_req_valid``). A fence made global
       placement diverge (GPL-0304).
     - serious
     - The port's cells are moved into the short leg's end after global
       placement, and the buffers placed on their nets are removed and
       redone.
     - ``top-place-13``: -7.4 ps on one endpoint
   * - 36
     - The global routes make the long nets between the L2 end and the bend
       far slower than the placement estimate (-404.4 ps against -7.4 ps),
       and the route stage's repair cannot read CUGR's routes (RSZ-0074).
     - serious
     - The redirect stage registers the fill beat and its early flag
       (commit b03c211), so the fill has a cycle of its own for the 450 um.
       The route stage's repair stays off; the top's ECO repairs slew, setup
       and hold on the routed database.
     - ``function-top-4``, ``mutants-top-5``; ``top-cts-13``: global-route
       TNS -2,305 ps against -52,022 ps; the top's ECO still does not route
       (``top-eco-5``)
   * - 37
     - The slew repair after the top's tree buffered the clock wires of gated
       branches (``max_length17598``, ``wire17597`` in front of the return
       crossbar's gate), so those registers clock about 300 ps after the
       register mean: setup -225.7 ps, hold -169.3 ps, port register skew
       51.9 ps.
     - serious
     - The buffers came from the tree builder's own repair of a 160 um
       wire: it clusters the clock gates as macros over up to 272 um, and
       the table's clock pin was then hung on the gate's input. Gates are
       now clustered over 25 um, far sinks move to a near net of their own
       tree, the table clocks go only to a flop's leaf, and the slew repair
       after the tree leaves clock nets alone (row 39).
     - ``top-cts-13`` and ``top-cts-14`` (runs/top_fourth.rst),
       ``signoff-top-3``
   * - 38
     - Double-width clock wires on M5 and M6 met their vias with jogs that
       the rect-only rule forbids; the detailed route stalled at 76
       violations.
     - minor
     - The distribution is twice spaced at the normal width.
     - ``top-route-5``: 0 violations

Findings of the fourth pass
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - The tree builder put the top's 95 clock gates on a macro tree,
       clustered four at a time over up to 272 um, so a return crossbar gate
       hung 160 um from its leaf and its registers clocked 300 ps late
       (setup -225.7 ps and hold -169.3 ps in ``signoff-top-2``).
     - serious
     - Gate clusters of 25 um (``-macro_clustering_max_diameter``), leaves of
       12 sinks over 25 um, and clock_leaves.tcl for the sinks still far
       from their driver.
     - ``top-cts-13`` and ``top-cts-14``: global-route setup -63.0 ps and
       TNS -356.9 ps; ``signoff-top-3``: setup misses on 2 endpoints of one
       command bus net, against 519
   * - 40
     - The fill path from the L2 port at the short leg's end crossed 450 um
       into the command bus register in one cycle (-404.4 ps at global
       route).
     - serious
     - A register stage in the redirect stage for the fill beat and its
       early flag; a fill reaches its slice one cycle later.
     - ``function-top-4`` (bench and coverage), ``mutants-top-5``
   * - 41
     - In the slice one row taller, the extra M6 pair across the middle of
       the tag macros fell on a pair of the 5.4 um pattern, so one pair fed
       each tag macro (0.57% of drop against 0.5%).
     - minor
     - Two pairs across the tag macros, at a quarter and three quarters of
       their height.
     - ``signoff-slice-9``: 0.38%
   * - 42
     - The slice was placed at 54.35% against 54%, since the test control
       trees and the slew repair add about 0.6 points to the sizing.
     - minor
     - One more 2.16 um row (136.08 x 131.76 um, 17,930 um2), the sizing
       counting the cells 1% larger.
     - ``make check-utilization`` on ``slice-route-8``: 53.38% placed
   * - 43
     - The route stage left one short on M6 between a top net and slice 0's
       edge, which the router's late passes did not clear.
     - minor
     - The ECO stage routes again every net that the route stage's report
       names.
     - Open: ``top-eco-5`` took the net up, but its route stopped at 278
       violations, where FastRoute's incremental guides cross the slices
       (row 27); ``signoff-top-3`` keeps the short
   * - 44
     - The SRAM hookup after the slice's tree hung both SRAMs of bank half 0
       on the one leaf nearest to each, 62 fF in all, and its flops saw
       76.5 ps of clock pin slew at typical.
     - minor
     - The slice's ECO moves every SRAM clock pin past the first on a leaf
       to the nearest leaf of the same tree that has none.
     - ``signoff-slice-12``: clocks pass
   * - 45
     - Two nets of the slice with 107 and 111 loads behind a BUFx10 reached
       379 ps and 326 ps of slew once routed. The ECO's repair_design judges
       its own buffers by wire load models and left the second.
     - minor
     - The ECO repairs slew 10% under the limit and splits the loads of any
       net still over it in two, the far half behind a buffer of the
       driver's size.
     - ``signoff-slice-12``: electrical pass
   * - 46
     - The L2 pins were spread down the short leg's east edge beside slice
       0, so every fill bit climbed to the spine and back into the bend:
       routes of 495 um between repeaters 159 um apart, up to 1.39 ns of
       slew.
     - serious
     - Open: packing the L2 and AHB pins within 64 um of the bend's top
       edge raised the global-route overflow from 5,795 to 9,531 and moved
       the worst setup into the L2 port (-163.1 ps), so it was taken back.
     - ``top-cts-16``
   * - 47
     - The top's ECO does not route, with or without its hold buffers: the
       router stalls near 450 violations, with short M6 jogs over slice 1
       and shorts at the long leg's east edge.
     - serious
     - The top's ECO repairs on the routed parasitics, then takes up every
       wire and runs the flow's own global (CUGR) and detailed route of the
       whole top again (runs/sixth_pass.rst). A hold margin of 40 ps in the
       flow had instead doubled the hold buffers and the overflow, and the
       router did not converge (``top-route-7``).
     - ``top-eco-8`` and ``top-eco-9``: 0 router violations in 66 to 77
       minutes; their timing misses are rows 48 and 49

Findings of the sixth pass
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - A full route of the repaired top takes other nets round than the
       route that the repair read. In ``top-eco-8`` a command bus leg to
       slice 3 ran up the die's west strip, beside the slices' obstructions,
       565 um for 147 um between its pins (-344.0 ps); in ``top-eco-9``, with
       those strips closed to M2 to M6, six legs from the east end of the
       channel under slice 1 went round through the bend and M7 further
       west (-182.4 ps).
     - serious
     - The strips beside the long leg's slices are closed to M2 to M6 in the
       ECO. The detours are the global router's (row 52); the last ECO
       routes the detoured nets again from their pins.
     - ``signoff-top-6`` on ``top-eco-11``: setup +2.0 ps, the legs pass
   * - 49
     - Nets between the L2 end of the short leg and the bend climb round
       slice 0, which M7, running north and south, cannot cross; the
       repair read them as straight lines and left up to 1.15 ns of slew
       (``top-eco-8``).
     - serious
     - The ECO puts two buffers in the spine on each two-pin net whose pins
       lie on both sides of slice 0 and below the spine (168 on 84 nets).
     - Open: ``top-eco-9`` has 177 slew pins against 242; three waypoint
       nets are still over (up to 348 ps), and fill nets whose driver sits
       in the band over slice 0's pins, just above the filter's bound, are
       not yet taken
   * - 50
     - Four port registers of the return crossbar hung on one far buffer,
       62.3 ps after the port register mean, and one far leaf sink saw
       70.0 ps of clock pin slew at typical (``signoff-top-4``).
     - minor
     - The ECO moves such sinks to better leaves of their own tree, or
       behind a buffer of their driver's size.
     - ``signoff-top-eco-8``: those sinks pass; a moved register came out at
       54.7 ps and another at 70.1 ps of slew. ``signoff-top-5``: clock pin
       slew passes, one moved register at 52.8 ps, so the skew bound of the
       moves (a leaf within 40 ps of the mean) is too loose; open
   * - 51
     - The slice clock pins, matched within 10 ps in the placement estimate,
       arrive 283.7 to 364.2 ps at SS in the routed top; slice 0's registers
       clock 75 ps after slice 1's.
     - serious
     - Open. The route before the ECO spread them by 104.3 ps
       (``top-route-8``), so the routed clock wires of the distribution, not
       the ECO, cause it. Routed alone, the distribution's branches come out
       33.1 ps apart against 9.5 ps in the estimate, slice 0's long branch
       the latest (``top-clock-probe-1``); the first ECO now adds or removes
       delay buffers in front of each leaf on the extracted parasitics
       (commit ``8821f95``).
     - ``make -f flow/pdi_top/Makefile clock-pins`` on ``top-eco-9``;
       own-checks-6; the first ECO of a top routed on the new slice, not yet
       run
   * - 52
     - CUGR takes a few dozen nets that cross a slice round the leg, up M7
       at the die's west edge and back along a channel (33 nets of two or
       three pins, up to 562 um for 186 um), though M7 over slice 1 carries
       992 of its 2,126 tracks. Its worst gcell is on M4 in the last row
       under slice 1. Less reserve on M2 to M7 cut the overflow from 7,311
       to 749 and left 28 to 30 such nets, each time others
       (``top-grtp-1`` to ``top-grtp-5``).
     - serious
     - A last ECO (variant ``eco2``) buffers each such net at its driver,
       routes the new net from its pins with M2 to M6 closed over the
       slices, repairs on the extracted parasitics of every other net, and
       keeps every other net's global route for a full detailed route.
     - ``signoff-top-6`` on ``top-eco-11``: setup +2.0 ps, hold +2.2 ps,
       flat timing passes (own-checks-7); 77 slew pins remain on crossing
       nets that the routers still take 1.5 to 2.2 times their span; open,
       and row 55 gives their cause
   * - 53
     - The ten ``scan_out`` ports of the top are driven straight by the
       ``test_mode`` gates of the chain outputs, with no buffer between:
       the scan stitch puts the gates of chains 8 and 9 in the place of their
       port buffers, and the gates of chains 0 to 7, from the RTL, have none
       either. Sign-off's electrical check failed on it in ``signoff-top-4`` and
       ``signoff-top-5`` too, where the pending row of slew covered it
       without naming it.
     - minor
     - A buffer between each gate and its port, at the top's scan stitch,
       needs the top's flow again from placement. The touch-up ECO (variant
       ``eco3``) puts one between each output port and any logic gate that
       drives it, the ports' nets keeping their names (row 56).
     - ``signoff-top-7`` on ``top-eco-14`` and ``signoff-top-8`` on
       ``top-eco-17``: the port buffer item passes; closed
   * - 54
     - The last ECO moved ``u_ret_xbar/vtxp_valid[1]`` onto a leaf whose
       flops arrive near the port registers' mean; port register skew now
       passes (34.5 ps at SS), but the register hangs at that leaf's far end
       and sees 63.0 ps of clock pin slew at typical. The move bounds the
       leaf's arrival and distance, not its slew.
     - minor
     - The touch-up ECO gives a register clock pin over 72 ps at the slow
       corner in its session (about 57 ps at typical) and more than 50 um
       from its leaf driver a clock buffer of its own beside that driver,
       routed on M6 and M5, and repairs that register's hold 25 ps further.
     - ``signoff-top-7`` on ``top-eco-14``: clock pin slew passes, port
       register skew 45.2 ps at SS, but hold -12.8 ps at that register's
       scan input with the clock net on M2; with the guides and the hold
       margin, ``signoff-top-8`` on ``top-eco-17``: clock pin slew 59.2 ps,
       skew 40.2 ps, hold +4.0 ps; closed
   * - 55
     - The slew misses of ``top-eco-11`` are in the guides: CUGR's, and
       FastRoute's in the ECO, take crossing nets over slice 1 in M7 at its
       east or west edge, or on M3 and M5 in the strips beside it, which are
       open on every layer, so that 140 to 160 um legs get 1.5 to 2.2 times
       that on M2 to M5. Closing M7 near the edges and M2 to M6 in the strips
       to FastRoute moved the nets to other edge columns, since it may
       overflow a closed gcell (``frprobe``). The repair of the ECO judges
       these nets by their extracted slew but rebuffers them along a straight
       estimated tree, and left 49 as they were.
     - serious
     - The touch-up ECO buffers each net over the slew limit at its driver
       and gives each new net across the leg's slices guides of its own: a
       via stack at each pin, or M5 up to a slice's pin, M6 along the pins'
       rows, and M7 straight over the slices in one column clear of the
       straps.
     - ``signoff-top-7`` on ``top-eco-14``: 13 slew pins, worst 422.2 ps
       (77 and 779.5 ps before); ``signoff-top-8`` on ``top-eco-17``: 14,
       worst 547.3 ps, with the causes of rows 57 and 58; open
   * - 56
     - A split that moves a port onto a new net leaves the port's name on
       the driving gate's net; the netlist writer then drives the port from
       the gate and, through an assign, from the buffer that reads it: ten
       combinational loops and nets with fighting drivers at ``scan_out``,
       and 107 registers that the RTL comparison cannot match.
     - serious
     - The touch-up ECO swaps the two nets' names after each port split.
     - ``signoff-top-7`` on ``top-eco-14`` found it; ``signoff-top-8`` on
       ``top-eco-17``: structure, equivalence and the RTL comparison pass;
       closed
   * - 57
     - Slice 0 is mirrored, so its pins lie on its upper edge, but the
       touch-up's guides reached every slice pin from the row under its
       slice: five nets to slice 0 got M5 guides straight through slice 0
       and an M7 column over it, which no route can follow. ``top-eco-16``
       stood at 6,341 violations after three passes.
     - serious
     - A slice pin is reached from the row just outside the edge that holds
       it; a net to a pin of slice 2 or 3 takes its M7 column at that pin
       and jogs in its lower pin's row.
     - ``top-eco-17``: 0 violations after seven passes, pass for pass with
       ``top-eco-14``; closed
   * - 58
     - The touch-up's repair splits nets of its own, which only got
       FastRoute's guides (``net30730`` round slice 1 on M2 and M3, 547.3 ps
       at its load); and the touch-up routes every net again, which raised
       the capacitance of unchanged legs across slice 1 by up to 56%, so
       that pins 3 to 128 ps under the limit in ``eco2`` went over it.
     - serious
     - Every new net of the session that crosses the leg's slices gets the
       M7 guides, and the slow nets are read with the limit lowered by the
       repair's 5% margin (switches of the touch-up stage, commit
       ``53fe54b``).
     - ``top-eco-18``: 8 slew pins in the flow's report, worst 341.8 ps; no
       sign-off, since its build was lost; open
   * - 59
     - The split of each hop gave the bend 550 ps and the slice 450 ps. The
       hop from the bend to slice 3 is about 300 um with cells only in the
       channels, and in the routed top slice 3's ``miss_valid`` took 670.4 ps
       outside the slice (``make check-port-budgets``, own-checks-8), while
       every slice port has its register beside its pin.
     - serious
     - The bend keeps 700 ps of each hop and the slice 300 ps, in the slice's
       constraints of both modes and its sign-off configuration (commit
       ``f0d9f63``). The early side stays at 0 ps.
     - Slice rebuilt on it (``slice-route-10``, ``slice-eco-9``): setup
       +2.9 ps in ``signoff-slice-14``, SIGNOFF PASS; the port budgets on a
       top rebuilt on that slice, not yet run; open
   * - 60
     - The slice ECO repairs hold at 0 ps of margin and then routes the
       changed nets again: in ``slice-eco-8`` a scan hop into
       ``u_bank/valid[58]`` went from inside the limit to -0.011 ps at FF.
     - minor
     - The ECO's hold repair keeps 5 ps of margin (commit ``9c8e2c9``); 1
       endpoint lies under 5 ps and 4 under 10 ps at FF.
     - ``signoff-slice-13`` found it; ``slice-eco-9`` with the margin
       inserted one hold buffer there, and ``signoff-slice-14`` passes hold
       at +7.5 ps; closed
   * - 61
     - The L2 port's stale buffers were searched for only from the cells
       moved into the short leg's end. A register already inside the end
       kept the buffers of global placement on its net, 280 um west, and
       the repair buffered the detour (``l2_req_addr[27]`` -178.9 ps at
       placement in ``top-trial-2``, ``l2_req_addr[16]`` -330.7 ps in
       ``top-route-9``).
     - serious
     - The search starts from every cell of the port and from its pins,
       each buffer is looked up before the removal and counted after it,
       and port buffers move east (commit ``b01c469``).
     - ``top-trial-3``: no cell of an L2 port net west of 275.6 um, setup
       +82.3 ps at placement
   * - 62
     - The top's first ECO listed the nets that its slice clock matching
       made, together with the nets whose pins it changed, as nets whose
       extracted parasitics are to be dropped. A new net has none, so the
       repair session's count of dropped nets fell short and it stopped
       (FLW-0994, 62 of 64, on ``top-route-10``), the first time the
       matching added delay buffers on a routed top.
     - minor
     - The edit script keeps the nets that it makes off the list (commit
       ``2a8a98b``); the repair session's check is unchanged.
     - ``top-eco-19``: 62 of 62 listed nets dropped, repair to -17.4 ps
       setup and +20.0 ps hold in the estimate; its route not finished;
       open
   * - 63
     - The throughput run sent the hits of the four ports to four different
       index and vertex slices in every cycle, so no two hits ever met. With
       each hit's slices drawn at random, three primitive buffers left about
       one primitive waiting at the bend, the vertex slices fetched 0.18 to
       0.23 primitive a cycle each, their command queues filled, every
       redirect queue head then waited for a full slice, and the figure was
       820 to 860 primitives per 1000 cycles (four seeds).
     - serious
     - Six primitive buffers per slice, and four command queue entries
       instead of six to keep the slice at its area. The redirect queues hold
       twelve records and offer the oldest whose vertex slice has a command
       credit. The return crossbar offers each port first to the slice with
       the most primitives waiting for it (row 70). The bench draws each
       hit's slices at random.
     - bench ``workload``; the rest of the shortfall is row 70
   * - 64
     - The fabric reset passed two flops on assertion, so the AHB slave
       went on for two ``fab_clk`` edges after ``fab_rst_n`` fell. A write
       whose data phase the reset cut off was carried out with the data that
       the reset master drove (0xA5 written to DESC_MESH, 12 of 12 cases),
       and a load caught the same way loaded the staging registers.
     - serious
     - ``fab_rst_n`` is the slave's HRESETn: it resets the slave directly and
       is released synchronously to ``fab_clk``, as AHB-Lite requires. The
       request rises one edge after the held data are loaded, so a reset that
       falls near an edge never raises it over stale data.
     - bench ``reset_fab_edges``, inputs A and B; in the RTL only, since
       the last finished top is of the RTL of ``25afd06``; open
   * - 65
     - An access whose address phase ended in the first two ``fab_clk``
       edges after the fabric reset was released got OKAY and had no effect,
       which AHB-Lite does not allow (16 of 16 cases).
     - serious
     - As row 64: the slave leaves reset at the first edge after the release
       and serves the access with wait states.
     - bench ``reset_fab_edges`` and ``reset_fab``, an access at the first
       and at the second edge after the release; in the RTL only, since the
       last finished top is of the RTL of ``25afd06``; open
   * - 66
     - The shift constraints held ``scan_en`` and ``test_mode`` at 1. With a
       clock gate's test enable constant at 1 the timer passes no clock
       edge through the gate, so every gated register went untimed in shift,
       and ``scan_en``, held at 0 in func, was timed in no mode.
     - serious
     - Shift sets no case analysis. ``scan_en`` and ``test_mode`` are timed
       in shift with the budget of the other shift inputs.
     - sign-off ``shift`` mode: the slice passes (``signoff-slice-18``,
       +4,297 ps); the top on the RTL before the bounded wait missed by
       25.1 ps on the AHB crossing (``signoff-top-9`` on ``top-eco-21``),
       and the top on this RTL is not laid out; open
   * - 67
     - The return crossbar's priority for slices with four or more
       primitives waiting let two busy slices starve a third. Port 0 takes
       a stream of hits for vertex slices 1 and 3 with one hit for slice 2
       among them. Slices 1 and 3 keep six primitives each for port 0 and
       take turns on it, so slice 2's primitive waits until the stream ends
       (933 cycles for 300 hits behind it, 3,033 for 1,000).
     - serious
     - A port that passed over a slice with fewer waiting offers its next
       grant to all slices in round-robin order. The victim then waits 27
       cycles in the same case.
     - bench ``xbar``, a port-0 stream of 300 hits for slices 1 and 3 with
       one hit for slice 2, whose beats must come within 60 cycles
   * - 68
     - ``fab_rst_n`` that falls within the setup time of a ``fab_clk`` edge
       may or may not reset the slave at that edge, so the interface's "from
       the first edge after the fall" did not hold for such a fall, and the
       timer checks no fall late in the cycle.
     - minor
     - The interface states that the slave takes the reset at the first
       edge after the fall, or at the second for a fall within the setup
       time of the first. The request rises one edge after the held data are
       loaded, so neither edge can raise it over stale data.
     - interface, section Resets; the cases of row 64 with falls from 100 to
       2,080 ps after an edge
   * - 69
     - The shift constraints still bounded ``fab_rst_n`` as an asynchronous
       pin sampled only by a synchronizer, while it goes to the slave's
       state logic.
     - minor
     - In shift, ``fab_rst_n`` counts from ``fab_clk`` with the other
       fabric inputs.
     - sign-off ``shift`` mode of the top on the new layout (not run on
       this RTL, see row 66); open
   * - 70
     - With the fixes of row 63 the figure with random slices was 992 to
       1001 primitives per 1000 cycles over twelve seeds. Two causes were
       counted in the RTL. A port and a slice that missed each other at the
       return crossbar for one cycle fell out of step with the other pairs,
       so primitives waited longer and the vertex slices' command queues
       filled. And a redirect queue full of records for a slow vertex slice
       stopped its index slice, after which every in-order hit port waited
       for that slice and the other queues ran dry.
     - serious
     - Each free port is offered to the slice with the most primitives
       waiting for it, and a port whose offer was not taken goes in the same
       cycle to a free slice left over that wants it. The counts are compared
       a cycle early, to keep the grant path short. The redirect stage
       takes from queues with four or fewer free entries first. Request
       queues hold four hits instead of six. The descriptor port still idles
       in a few cycles of 30,000, when all four vertex slices are full.
     - bench ``workload`` (30,000 cycles, figure rounded to the nearest
       primitive per 1000 cycles): 1000 in ``bench-8``, ``xbar``, and
       ``longest_first``, which checks on every port and vertex slice that
       the slice with more primitives waiting gets the port first
   * - 71
     - Six primitive buffers put the slice at 55.8% of its core against the
       54% that the floorplan is sized for.
     - serious
     - The buffers keep the normals octahedral-coded, and each dequantize
       lane decodes the normal component of its own axis. The position
       anchor and scale are read from the buffer's descriptor, which stays
       in place until the buffer is issued again, instead of being copied
       with every vertex, and the lanes share two shipment anchor registers
       used in turn.
     - ``make check-utilization``: 53.65% placed on ``slice-route-12``
       (own-checks-12)
   * - 72
     - The redirect stage offered its arbiter only the nearly full queues
       whenever one of them had an offer. Under a steady load from the
       other index slices to one vertex slice, a single hit in a quiet index
       slice's queue was never picked and returned only after the load
       stopped (more than 10,000 cycles). The open turn of row 67 shared
       the round-robin pointer with the preferred turns, so two slices
       granted in turn moved it past a third for ever, in the redirect
       stage and in the return crossbar alike.
     - serious
     - Both use one arbiter (``pdi_turn_arbiter``) with a preferred class
       and an open turn after each grant that passed a request over. The
       open turn has a pointer of its own, so a request that stays up is
       passed over by at most 16 advances. The figure with random slices
       stays at 29,987 to 30,003 primitives in 30,000 cycles on seeds 1 to
       12 (``bench-9``), and the latency at 24 cycles for every pair.
     - formal proof of the turn arbiter (k-induction, with a self-test on
       the shared pointer); bench ``starve_redirect``, eight cases with the
       load from three and from two index slices (1,102 to 1,144 cycles
       before, at most 79 after, limit 1,000), and ``starve_return``, four
       ports each with a quiet vertex slice behind two busy ones (481 to
       501 cycles before, 25 to 33 after, limit 60). The earlier ``xbar``
       case of row 67 passes on the RTL before this change as well, so it
       does not show the shared pointer's fault.
