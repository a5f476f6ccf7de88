Thirteenth pass
===============

Runs of the repairs to the throughput under random hits, the fabric reset of
the AHB port and the shift constraints, on RTL that differs from the design
laid out in the twelfth pass. Bench runs here are built with Verilator at
``-O0`` (the same sources and runs as ``make bench``), because the bench's one
large function takes about 45 minutes to compile with optimization and three
at ``-O0``.

Throughput with random slices (bench-2 to bench-4)
--------------------------------------------------

The sustained workload sent port p's k-th hit to index slice (p + k) mod 4 and
vertex slice (index slice + k / 4) mod 4, so the four ports never met at a
slice, the redirect stage or a return port. The run now draws every hit
uniformly from the 256 entries of its pool, in which each pair of index and
vertex slice has 16. On the design of the twelfth pass (commit ``25afd06``)
the figure falls to 838 to 856 primitives per 1000 cycles over five seeds
(``bench-2``).

The cause is the number of primitive buffers. A buffer is held from the
vertex fetch's issue until its third vertex has gone to the lanes, at least
eight cycles, so at a quarter of a primitive a cycle about two of a slice's
three buffers are busy before any wait for a port. The return crossbar then
rarely finds a primitive for the port that comes free, the vertex slices fall
behind, their command queues fill, and every redirect queue head waits for a
full slice. Three buffers left about one primitive waiting at the bend, and
counters in the vertex slices during ``bench-2`` showed each fetching only
0.18 to 0.23 primitive a cycle against the 0.25 that the target needs. Six buffers with redirect queues that offer their oldest record
with a credit instead of their head give 974 to 997 on seeds 1 to 4.

Counters added to a copy of the redirect stage (not committed) show where the
rest goes with six buffers and eight-record queues (seed 1, 985): 41 cycles
without a pick inside the window, all in one stretch of about 150 cycles in
which vertex slice 2 had no command credit::

    DBG nc 6431 credit 4 4 0 4 counts 2 6 7 1 has 1011
    DBG nc 6507 credit 6 5 0 2 counts 1 4 8 0 has 1011

The queues of index slices 1 and 2 were full of records for slice 2, those
slices ran out of redirect credits, the ports whose heads waited for them
stopped, and index slices 0 and 3 got too few hits to keep the descriptor port
busy. Giving a slice with four or more primitives waiting the first offer of
every port drains it at its full rate of one primitive in three cycles.

Workload figure over seeds 7 to 18 (``bench-3``):

============================================================ ===============================================
design                                                       primitives per 1000 cycles
============================================================ ===============================================
6 buffers, command queue 6, 8 records in order of credit     987 995 989 986 995 992 993 994 982 988 999 994
the same, with the return priority                           998 992 988 996 1000 999 999 998 993 996 999 996
6 buffers, command queue 4, 12 records, priority             1001 997 994 999 1000 995 998 998 982 994 1000 1000
6 buffers, command queue 4, 16 records, priority             999 999 998 998 997 1000 1000 997 1000 999 997 988
5 buffers, command queue 4, 16 records, priority             981 985 984 996 977 991 995 992 987 995 998 978
============================================================ ===============================================

The slice placed at 57.5% with six buffers and a command queue of six
(``slice-place-11a``, 3,552 buffers, -2.4 ps), over the floorplan's 54%
+- 2 points with its die already at the specification's 18,000 um2. Four
command entries bring it to 55.8% (``slice-route-11``), at a cost that the
twelve-record queues at the bend make up. The design keeps six buffers, four
command entries, twelve records and the priority. A review of these changes
found that the priority let two busy slices starve a third on one port (review
row 67); a port that passed over a slice now gives its next grant in plain
round-robin order. With that change (``bench-4``) the figure is 997 997 993
998 995 996 998 993 992 999 1001 1001 over seeds 7 to 18, latency stays 24
cycles for every pair with a spread of 0, and the review's case (one hit for
slice 2 in a port-0 stream of 300 hits for slices 1 and 3) returns the
victim's first beat after 27 cycles instead of 933.

The target of 1000 is not met with random slices. The descriptor port has no
spare rate, so every idle redirect cycle is lost, and a burst of hits for one
vertex slice still fills the redirect queues and stops the in-order ports.
Closing the rest needs per-destination queues at the ports or more than one
redirect a cycle, which the plan's review (row 12) rejected for their cost.

Redirect queue timing at the bend (top-trial-6)
-----------------------------------------------

``make -f flow/pdi_top/Makefile place NUM_CORES=4`` with the provisional slice
views. With twelve records kept in order by shifting, the pop reached every
entry's data through the choice of the oldest record with a credit and the
round-robin arbiter::

    slow  setup WNS    -91.6 ps
      u_redirect -> u_redirect  10 endpoints, worst -91.6 ps:
        u_redirect/g_credit[1].credit[2]$_SDFFE_PN1P_/QN -> u_redirect/g_queue[1].u_queue/entry[0][35]$_DFFE_PP_/D
    cells: 38438 logic, u_redirect 19447

The queue now writes a record into its lowest free entry, keeps the order in
an age matrix and takes a record by clearing its valid bit, so the pop drives
twelve flops per queue instead of the data of every entry. A random harness
against a model of the queue (200,000 cycles, 63,422 records, scarce credits
in alternate phases) found no difference in the record offered or in the
credits. Placed again::

    slow  setup WNS      2.6 ps  hold WNS   -189.9 ps
    failing setup endpoints at slow: 0
    cells: 32191 logic, u_redirect 12987

Hold is repaired after the clock tree, as in every earlier placement.

The slice on the new RTL (slice-route-11)
-----------------------------------------

``make -f flow/pdi_slice/Makefile views NUM_CORES=8`` at the RTL with six
buffers and four command entries, and with the shift constraints and flow
read order of this pass. Placement::

    slow        setup WNS     -3.9 ps  TNS      -27.0 ps  hold WNS     -9.6 ps
    utilization 55.8% (cells, taps and macros over the core)
    cells       45094

After the clock tree and global route the repair leaves +10.2 ps of setup and
+14.0 ps of hold in the flow's estimate, with no global-route overflow. The
detailed route took about 50 minutes at 8 threads (18.4 GB at its peak) and
ends with 0 violations. The flow's final report on its own extraction::

    worst slack max 14.06
    max slew violation count 14
    max cap violation count 0
    setup violation count 0
    hold violation count 0

Its ECO stage (``slice-eco-10``) repairs the 14 slew pins and routes the
changed nets again with 0 violations::

    worst slack max 6.92
    max slew violation count 0
    max cap violation count 0
    setup violation count 0
    hold violation count 0

Fabric reset
------------

``fab_rst_n`` passed two flops on assertion, so the AHB slave went on for two
``fab_clk`` edges after it fell, and took write data that the reset master
drove (0xA5 in DESC_MESH in 12 of 12 cases on the design of the twelfth
pass), while an access in the first two edges after the release got OKAY
without effect (16 of 16). ``fab_rst_n`` is now the slave's HRESETn: it
resets the slave directly and is released synchronously to ``fab_clk``, as
AHB-Lite requires, and the request rises one edge after the held data are
loaded.

Shift constraints
-----------------

Both shift SDCs held ``scan_en`` and ``test_mode`` at 1. On the globally
placed slice and the placed top of HEAD, OpenSTA then left 11,124 and 8,734
endpoints unconstrained, every gated register among them, and timed
``scan_en`` in no mode. With no case analysis in shift, and both pins with
their own budget, none is unconstrained, 6,049 and 5,581 gated registers
launch, and ``scan_en`` reaches all 6,337 and 5,836 scan enables on timed
paths (worst +4,522.3 ps setup and +1.9 ps hold in the slice before its
tree). The flow's shift hold repair read the shift SDC after func's case
analysis, which then stayed in force; it now removes it first.

Slice sign-off (signoff-slice-15, signoff-slice-16)
---------------------------------------------------

``signoff run signoff/pdi_slice.toml -j 8`` on ``slice-eco-10`` passed every
check but ``record``, whose figures in runs/signoff.csv were those of
``signoff-slice-14``::

    FAIL  record       12 of 17 items passed
      cell_area_um2 7657.5, recorded as 7137.5 (within 143)
      synth_cells 45113, recorded as 43991 (within 880)
      timed_endpoints 37665, recorded as 26766 (within 535)

The timed endpoints rose by the gated registers that shift now times. The
slice's rows of runs/signoff.csv were set to the run's figures, and the
whole run again (``signoff-slice-16``) ends::

    SIGNOFF PASS pdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +8.8 ps in func and +3,813 ps in shift at SS, hold +9.1 ps at FF,
clock pin slew 45.6 ps, slew 275.6 ps, port register skew 31.8 ps, static
drop 0.33% and 0.38%, and 0 DRC violations.
``make check-utilization`` (own-checks-11) fails at 55.76% placed against
54%.

Not run
-------

No top layout past placement on this RTL, no top sign-off, and of the
project's own checks only utilization on the slice (flat timing, port
budgets, latency on the netlists, scan, reset and SLVT need the routed top).
The bench's reset sweep and minimum-length runs release ``fab_rst_n`` at any
point of the cycle, which the interface now forbids; zero-delay RTL does not
tell the difference.

Bench, coverage and mutants on this RTL (function-1, mutants-3)
----------------------------------------------------------------

``make function JOBS=6`` passes on both levels: bench 16 of 16 items at the
top and 15 of 15 at the slice, 100% of lines and branches at both, workload
997. ``make mutants JOBS=6`` passes its bars: top 29 of 30 and 17 of 20,
slice 29 of 30 and 19 of 20. The survivors::

    survivor 5 (all): rtl/top/pdi_ret_xbar.sv:277: u_ret_xbar.beat_number[7] inverted in
      'beat_number[k] == 2'd2', in the logic of u_ret_xbar.last_class
    survivor 100 (control): rtl/top/pdi_csr.sv:95: ... rst_n stuck at 1, in the logic of u_csr.ack
    survivor 102 (control): rtl/top/pdi_ahb_slave.sv:75: u_ahb_slave.ack_sync stuck at 0 in '~ack_sync'
    survivor 110 (control): rtl/slice/pdi_deq_fmul.sv:156: ...u_fmul.tree_valid stuck at 1
    survivor 25 (all): rtl/slice/pdi_slice_vertex_unpack.sv:276: u_vertex_unpack.ship_last stuck at 1
      in 'shipping && ship_last', in the logic of u_vertex_unpack.buf_valid
    survivor 90 (control): rtl/slice/pdi_slice_vertex_unpack.sv:389: '!shipping' stuck at 1

Survivor 5 takes the error class of a completed primitive from the beats 0
at the bend instead of the beats 2; the bench did not see it, and its effect
on the ERR flags has not been worked through. Survivor 25 frees a buffer at
the first step of its shipment; a new fetch writes the buffer's vertices
three cycles after its issue at the earliest, after the shipment, so no run
can see it. Neither is answered by a test yet.
