First simulation checks of the netlists
=======================================

Three checks that the sign-off does not make were run on the placed netlists
of both levels: the scan shift through all chains, the four-state reset of
``pdi_top``, and the latency of all port and slice pairs. No level has a
final netlist yet, so ``make sim-placed-netlists`` wrote both netlists from
copies of the placed databases (``3_place.odb``), without taps, and each check
was run on them through the netlist variables::

    make check-scan SIM_SLICE_NETLIST=build/simcheck/placed/pdi_slice.v SIM_TOP_NETLIST=build/simcheck/placed/pdi_top.v

The placed netlists have scan chains and clock gates but no clock tree. The
cells are zero-delay models that ``scripts/sim/cell_models.py`` builds at run
time from the kit's typical Liberty (flops from their ``ff`` groups, the clock
gate as a latch that is open while the clock is low). The SRAMs use the models
in ``rtl/macro_models``.

=========================== ========================== ========= ============
target                      simulation                 time      result
=========================== ========================== ========= ============
``check-scan``              Verilator, both levels     355 s     pass
``check-scan-selftest``     Verilator, slice           141 s     pass
``check-reset-x``           Icarus, RTL and netlists   127 s     fail
``check-reset-x-selftest``  Icarus, RTL                71 s      pass
``check-latency``           Verilator, bench           473 s     pass
``check-latency-selftest``  logs only                  1 s       pass
=========================== ========================== ========= ============

Almost all of the time goes into building the simulators. The scan check
spends 75 s on the slice and 264 s on the top, whose shift run itself takes
9 s. The latency bench takes 440 s to build and 33 s to run.

Scan shift
----------

The scan flops are ASAP7 ``SDFH`` flops, which have only ``QN``, so each flop
inverts and a chain of odd length returns its input inverted. The check traces
each chain in the netlist from ``scan_out`` back to ``scan_in`` through
buffers, inverters and scan flops, and requires each scan flop to be on
one chain only. It then shifts a pseudo-random pattern through all chains
at once with ``scan_en`` and ``test_mode`` at 1 and both clocks in phase at
100 MHz, for twice the longest chain plus 256 cycles, and compares each
``scan_out`` with its ``scan_in`` delayed by the traced length and inverted by
the traced parity.

In the top, the slice chains are not joined to the top's own chains.
``scan_in[2k]`` and ``scan_in[2k+1]`` are buffered straight into ``u_slicek``,
and its two ``scan_out`` pins are buffered straight to the ports, so chains 0
to 7 of ``pdi_top`` are the slice chains themselves. Chain 8 runs through the
top's core flops and chain 9 through its fabric flops.

========= ========== ========== ====== ====== ========= ======
level     chain      clock      length parity compared  errors
========= ========== ========== ====== ====== ========= ======
pdi_slice 0          core_clk   3,168  0      3,426     0
pdi_slice 1          core_clk   3,169  1      3,425     0
pdi_top   0, 2, 4, 6 core_clk   3,168  0      8,070     0
pdi_top   1, 3, 5, 7 core_clk   3,169  1      8,069     0
pdi_top   8          core_clk   5,491  1      5,747     0
pdi_top   9          fab_clk    84     0      11,154    0
========= ========== ========== ====== ====== ========= ======

The slice has 6,337 scan flops and no other flops. The top has 5,575 scan
flops and five unscanned ones, the first stages of the synchronizers
(``u_resets/u_core_sync``, ``u_resets/u_fab_sync``,
``u_resets/u_fab_core_sync``, ``u_ahb_slave/u_ack_sync`` and
``u_csr/u_req_sync``), as *Yamdrok-PDI specification*, section Test,
allows.

The self-test builds two faulty copies of the slice netlist. In the first, the
middle flop of chain 0 (``u_bank/valid[122]``) has its ``SE`` tied low, so the
trace still finds a whole chain but the flop captures its functional input.
In the second, the flop is bypassed. Both fail::

    pdi_slice      0    3168      0     3426   1668  FAIL from row 3169, output follows no delay of the input
    1 scan flops on no chain, first u_bank/valid[122]$_SDFF_PP0_

Reset from an all-X start
-------------------------

Icarus starts all registers and memories at X. Both resets are held for the
minimum of 40 ns from *Interface of pdi_top* (section Resets) with both clocks
running, then released, and each output is watched at each rising edge of
its clock for 400 core cycles with idle inputs (``scan_en`` and ``test_mode``
at 0). Icarus cannot read the RTL as it stands (packed struct patterns and
variable indices into packed two-dimensional arrays), so Yosys elaborates it
to plain Verilog first (``read_slang``). The ``if`` and ``case`` statements
become ``?:`` multiplexers, which are in general more pessimistic about X than
the source.

============== ======= =========== =========== =====================================
output         kind    RTL         netlists    note
============== ======= =========== =========== =====================================
hitp_ready     control pass        pass
vtxp_valid     control pass        pass
vtxp_beat      control **X**       **X**       no reset, loaded only with a beat
l2_req_valid   control pass        pass
ahb_hreadyout  control pass        pass
ahb_hresp      control pass        pass
scan_out       control pass        **X**       the last flop of each chain
vtxp_data      data    **X**       **X**       no reset, loaded only with a beat
l2_req_addr    data    **X**       **X**       no reset, loaded only with a request
l2_req_id      data    **X**       **X**       no reset, loaded only with a request
ahb_hrdata     data    X, allowed  X, allowed  not cleared by either reset
============== ======= =========== =========== =====================================

Only ``ahb_hrdata`` is allowed to be X while it carries no read data, because
*Interface of pdi_top* (section Resets) states that no reset clears the AHB
read data register. Neither that document nor the specification says that
``vtxp_beat``, ``vtxp_data``, ``l2_req_addr`` or ``l2_req_id`` may be unknown
while their valid is low, so the check fails them. The RTL is unchanged.
Either these registers take a reset, or the interface declares them
don't-care while their valid is low and ``SIM_RESET_X_DONT_CARE`` names them.

On the netlists ``scan_out`` is X at all edges. Scan stitching connects the
last flop of each chain to the port buffer in place of the RTL's tie cell, so
in function mode the port shows that flop, while *Interface of pdi_top*
(section Ports) says that ``scan_out`` is 0 in function. The bench checks the
same rule and fails on the netlists for it (next section), so the sign-off's
gate-level runs are expected to fail too until the flow gates ``scan_out`` with
``test_mode`` or the rule changes.

The self-test deletes the reset of ``hit_ready`` in a copy of the ingress.
``hitp_ready`` then shows X for three core edges after the release, and the
check fails on it::

    rtl    hitp_ready     control    400     3        3  FAIL, X from 40.50 ns

Latency
-------

The bench's latency run was built with Verilator against the two netlists and
run with ``+test=latency``. It prints one figure for each port, index slice and
vertex slice. All 64 figures are 24 cycles, which is the specification's
bound (*Yamdrok-PDI specification*, section Latency), and the spread is 0.
The table is written to ``build/simcheck/latency.txt``::

    port  index slice    vertex 0  vertex 1  vertex 2  vertex 3
    0     0                    24        24        24        24
    ...
    3     3                    24        24        24        24
    64 figures, lowest 24, highest 24, bound 24

The same run ends in ``BENCH FAIL latency: scan_out 200 in function``. The
check lets the bench run on past its failures so that the figures are printed,
and lists them: all 5,502 are the ``scan_out`` rule above, and no beat was
wrong. The self-test feeds the table four faulty copies of a clean log (one
pair changed, a port missing, every figure above the bound, a short line), and
each fails.

Misses and open points
----------------------

* ``check-reset-x`` fails on ``vtxp_beat``, ``vtxp_data``, ``l2_req_addr`` and
  ``l2_req_id`` in the RTL and the netlists, and on ``scan_out`` in the
  netlists.
* The bench fails on the netlists because ``scan_out`` is not 0 in function.
* All runs used placed netlists, without clock tree, hold buffers or fill.
  The checks must be run again on the final netlists (the default paths).
  The chain trace follows buffers and inverters only, so a hold buffer of
  another kind in a chain would show as a broken chain.
* The models have no delays, so these runs say nothing about timing. Scan
  shift and latency run in Verilator, which has no X, and only the reset check
  is four-state. The reset check sees the RTL as Yosys elaborates it, not as
  written.
* The latency self-test works on bench logs and not on a faulty netlist.

Routed netlists
---------------

The three checks were run again with their default inputs, the routed
netlists of ``slice-route-1`` and ``top-route-1`` (``6_final.v`` of each
level), as ``make signoff`` runs them.

================== ============================================== ====== ==========
target             result                                         time   verdict
================== ============================================== ====== ==========
``check-scan``     all 12 chains shift with their traced length   443 s  pass
                   and parity, 0 errors; 5 unscanned flops in the
                   top, the synchronizers' first stages
``check-reset-x``  no control output unknown after reset, RTL and 156 s  pass
                   gates
``check-latency``  24 cycles for all 64 port and slice pairs      442 s  pass
================== ============================================== ====== ==========

Two changes came before these runs. The top's chain outputs now pass an AND
with ``test_mode`` (in the RTL for chains 0 to 7, in the flow for chains 8 and
9), so that ``scan_out`` reads 0 in function on the netlists as in the RTL,
and the chain trace follows that gate. The interface now states that
``vtxp_beat``, ``vtxp_data``, ``l2_req_addr``, ``l2_req_id`` and
``ahb_hrdata`` are defined only while their valid is high, so the reset check
holds them to that and every other output to a known value.
