Physical checks, first run
==========================

The four slices are hardened blocks inside ``pdi_top``, and each level is
signed off with the other level's views. Nothing in that judges the whole chip
at once: the top is timed with the slice's Liberty, the slice with its own
port budgets, and nothing asks whether the budgets fit together. The checks in
``mk/phys_checks.mk`` fill that gap, and add the area and threshold-voltage
figures of the specification. This first run was made on the placed and
clock-tree databases, since no level has been routed yet.

Checks
------

Every check prints its figures and one line ``CHECK <name> PASS|FAIL
<figure>``, and exits non-zero on a miss or when it cannot run. Each has a
self-test that edits a copy of a level under ``build/physcheck/selftest`` and
passes only when the check fails on that copy for the expected reason.

====================== ========================================== ================================ ======================
target                 judges                                     limit                            self-test fault
====================== ========================================== ================================ ======================
check-flat-timing      setup and hold slack, TNS, annotation,     no negative slack, every loaded  net left out of the
                       clocked registers and the timer's          net annotated, every register    top's SPEF; net with
                       warnings, flat, per mode and corner        clocked on its active edge, no   100 kOhm resistors
                                                                  warning
check-port-budgets     outside part of every slice pin, in each   550 ps at most, 0 ps at least,   net with 100 kOhm
                       of the four placed contexts                from the slice's constraints     resistors into
                                                                                                   ``u_slice1``
check-slvt             share of SLVT cells at each level          32% at most                      40% of cells swapped
                                                                                                   to their SLVT twins
check-utilization      slice cells, taps and macros over the      54.0% at most, placed            4% of the core added
                       core, placed and final                                                      as buffers
check-channels         gaps between slices 1, 2 and 3 on the      0 to 12 um                       slice 2 moved 1.08 um
                       long leg                                                                    and 12.96 um south
====================== ========================================== ================================ ======================

Commands, from the project root::

    make check-flat-timing          make check-flat-timing-selftest
    make check-port-budgets         make check-port-budgets-selftest
    make check-slvt                 make check-slvt-selftest
    make check-utilization          make check-utilization-selftest
    make check-channels             make check-channels-selftest
    make phys-checks                every check, each run even when another fails

The timing checks read the sign-off runs ``build/signoff/pdi_slice`` and
``build/signoff/pdi_top`` (``PHYS_SLICE_OUT``, ``PHYS_TOP_OUT``): each level's
``layout/final.v`` and ``parasitics/slow.spef`` and ``fast.spef``. SLVT and
channels read the final databases (``6_final.odb``), utilization the placed and
the final slice. Every path is a Make variable, so the development runs below
differ from the final ones only in paths.

Flat timing
-----------

One OpenSTA session runs for each mode (func, shift) and corner (slow, fast),
three at a time. It reads the corner's ASAP7 Liberty as the flow sets it
(slow: ``WC_NLDM_LIB_FILES``, fast: ``BC_NLDM_LIB_FILES``, with LVT, RVT and
SLVT) and the two SRAM views, the top netlist and the slice netlist, and links
``pdi_top`` with the slices as netlists. It then reads the top's SPEF, the
slice's SPEF once for each instance with ``-path u_sliceN``, and the top's
constraints of the mode with ``::clock_tree_built`` set and ``SIGNOFF_MODE``
set to the mode, so that case analysis holds ``scan_en`` and ``test_mode``.
The SPEF goes in before the constraints, because ``at_mean_arrival`` measures
the clock tree while the constraints are read.

Two things differ from the top's own sign-off:

- The top's constraints derate only ``fakeram_256x128``, so the session adds
  the slice constraints' 10% on ``fakeram7_64x28``.
- ``at_mean_arrival`` sees every register of the chip when the top's
  constraints are read flat, so the top's own port budgets count from a
  register near the mean of all registers, most of them inside the slices.
  The top alone counts from its own registers.

The Liberty warnings of ASAP7 about timing groups on output pins (STA-1212)
are expected. Any other warning of a session, such as a cell the link could
not find or a SPEF name that matches nothing, fails the check.

A driver counts as unannotated only when its net has a load. The CTS dummy
loads (``clkload*``, 2,677 of them) and the unused input ``ahb_htrans[0]``
drive nothing and are reported apart.

Port budgets
------------

The slice constraints give every input 550 ps of the 1000 ps hop outside the
slice (``-max 550``, ``-min 0``) and every output the same, counted from the
mean clock arrival at the slice's registers. The shift constraints give 550
and 0 as well, of a 10,000 ps period. The check reads these per pin from
the slice's own constraints (written back by the timer, so that any later
edit is seen) and compares them with the flat run.

For a slice, let *M* be the mean over its registers of the clock arrival
midway between early and late, measured in the flat run (top tree plus slice
tree), *T* the period, and *u* = 30 ps (setup) and 8 ps (hold) the clock
uncertainty, which is the same at both levels. For each pin:

=============== ========================================== ================================================
pin and side    outside part                               taken at
=============== ========================================== ================================================
input, late     A\ :sub:`late` - M, at most 550            latest arrival at the slice's own first loads
input, early    A\ :sub:`early` - M, at least 0            earliest arrival at the top's driver
output, late    T - u\ :sub:`setup` + M - R, at most 550   setup required time R at the top's loads, moved
                                                           back to the slice's driver by the wire delay
output, early   M + u\ :sub:`hold` - H, at least 0         hold required time H at the top's loads
=============== ========================================== ================================================

Written out, the output's late part is *M* - *L*\ :sub:`early`\ (capture) +
*t*\ :sub:`setup` + *D*\ :sub:`late`: the top's path after the pin with its
5% late derate, the setup time of the capturing register, and the offset of
that register's early clock from the slice's mean. The uncertainty drops out,
because the top's required time carries its 30 ps and the slice's own required
time carries the same 30 ps. Likewise the input's late part holds the top's
launching clock latency, clock-to-output and wire, all late-derated. Setup of
the slice's capturing register stays inside the slice's 450 ps, as in the
slice's own timing.

OpenSTA gives no time at a hierarchical pin, so each side is taken where the
wire to the pin makes it pessimistic: the late input at the slice's first
loads (the slice's own stretch of wire counts against the top), the early
input at the top's driver (the wire is left out), and so on. The slice alone
also adds its BUFx4 driving cell after the 550 ps, while the flat figure
holds the real driver, which makes it pessimistic by that cell's delay. Two
differences are not covered this way. The slice alone counts from
its reference register's late arrival for inputs and early arrival for
outputs, the flat run from the midpoint *M*, which leaves outputs optimistic
by half the slice's own early-to-late spread (about 2.5% of the slice's
latency). And the 5% derates on the top's part of the clock tree are not in
*M*. The flat timing check covers both.

Pins held constant by case analysis are listed and not judged. Any other pin
without a timed path fails the check.

Runs
----

All runs read the databases in ``build/pdi_slice`` and ``build/pdi_top``, or
copies of them in ``build/physcheck``. The slice's ``3_place.odb`` and
``4_cts.odb``, written again at 05:33 and 05:40, are byte for byte those of
``slice-place-2`` and ``slice-cts-1``. For the top we used ``top-place-2``
and ``top-cts-1``, and repeated SLVT and channels on the placement written at
05:50 (23,527 cells, no SLVT cell, the same channels). The self-tests of SLVT,
utilization and channels edit copies of the 05:33 slice and the 05:50 top.

=================== ============================================================ =====================
check               inputs                                                       run time
=================== ============================================================ =====================
flat timing, port   netlists and estimated SPEF of ``slice-cts-1`` and           4 to 5 min for the
budgets             ``top-cts-1``, written by ``phys-placed-views``              four sessions at -j 3,
                                                                                 then under 1 s each
SLVT                ``slice-place-2``, ``top-place-2`` (final: not yet built)    2 s
utilization         ``slice-place-2``, and ``slice-cts-1`` standing in for the   2 s
                    final slice
channels            ``top-place-2``                                              5 s
self-tests          flat timing and port budgets on the views above, the others  3 min 10 s and 3 min
                    on the placed levels                                         30 s; 2 to 9 s
=================== ============================================================ =====================

The development runs were made with, for example::

    make phys-placed-views
    make check-flat-timing PHYS_SLICE_OUT=build/physcheck/placed/pdi_slice PHYS_TOP_OUT=build/physcheck/placed/pdi_top
    make check-slvt PHYS_SLICE_FINAL_ODB=build/pdi_slice/results/asap7/pdi_slice/base/3_place.odb \
      PHYS_TOP_FINAL_ODB=build/pdi_top/results/asap7/pdi_top/base/3_place.odb

Both corners read the same estimated parasitics, because ASAP7 has one set of
wire models.

Figures
-------

Flat timing (ps):

=========== ========== ============ ========== ============ ================
session     setup WNS  setup TNS    hold WNS   hold TNS     registers
                                                            without clock
=========== ========== ============ ========== ============ ================
func slow   -2,258.8   -2,269,438   -2,121.4   -3,532,993   0 of 30,928
func fast   -1,016.6   -598,164     -1,201.0   -2,123,439   0 of 30,928
shift slow  +662.8     0            -2,018.6   -109,210     29,560 of 30,928
shift fast  +787.1     0            -1,141.6   -66,198      29,560 of 30,928
=========== ========== ============ ========== ============ ================

Every loaded net was annotated in all four sessions. The worst setup path of
func slow runs from the bend into slice 3::

    setup -2258.8 u_redirect/cmd_valid[3]$_SDFF_PN0_/QN -> u_slice3/_966_/ENA
    hold  -2121.4 u_slice2/u_dequant.g_lane[0].u_lane/u_fadd/out_result[4]$_DFFE_PP_/QN
                  -> u_ret_xbar/beat_data[420]$_DFFE_PP_/D

These slacks measure ``top-cts-1``, not the design. That tree was balanced
against slice views written before the slice's own tree and is not used
(runs/top_place.rst). The mean clock arrival at the slices' registers shows
it: 2,282 and 2,390 ps at slices 0 and 1 against 848 and 778 ps at slices 2
and 3 (func, slow).

Port budgets, worst pin of each slice (func, slow):

======== ======================== ========== ========================= ==========
slice    late side                margin     early side                margin
======== ======================== ========== ========================= ==========
u_slice0 input ``cmd_data[261]``  -610.3     output ``cmd_credit``     -769.7
u_slice1 input ``cmd_data[127]``  -514.6     output ``req_credit``     -641.8
u_slice2 input ``cmd_data[127]``  -2,255.6   output ``rdr_data[35]``   -2,192.3
u_slice3 input ``cmd_data[127]``  -2,400.7   output ``miss_addr[6]``   -2,165.8
======== ======================== ========== ========================= ==========

Nearly every pin is over its budget in every context, by about the offset
between the top's registers and the slice's mean, so these figures also
measure ``top-cts-1``. Of each slice's 681 signal pins, 36 ``ret_data``
outputs that synthesis tied off, ``scan_en`` and ``test_mode`` are constant in
both modes and were not judged.

============= ============ ============ =================== ===================
level         SLVT cells   SLVT area    standard cells      left out
============= ============ ============ =================== ===================
pdi_slice     0.8%         0.7%         43,742              4 SRAMs, 1,969 taps
pdi_slice,    1.1%         1.1%         53,820              4 SRAMs, 1,969 taps
clock tree
pdi_top       0.0% (4)     0.0%         23,261              6 macros, 5,595
                                                            taps and end caps
============= ============ ============ =================== ===================

Slice utilization is 53.84% placed (6,155.1 um2 of cells, 57.4 um2 of taps and
2,984.5 um2 of SRAMs over a core of 17,081.7 um2), which passes the 54.0%
limit with 0.16 points to spare. After the clock tree it is 59.09%, 5.25
points more, most of it the 8,674 hold buffers of ``slice-cts-1``. The long
leg's channels are 11.88 um under slices 2 and 3, the gap between the bend and
slice 1 is 11.88 um, and the spine above slice 0 is 50.76 um. The channel
figures come from the floorplan check ``scripts/check_floorplan_top.tcl``,
which already measured them; ``check-channels`` runs it and judges only its
channel, order and spine lines, with 0 um allowed where that check asks for
more than 0.

All five self-tests passed: each check failed on its faulty copy and named
the planted fault. The development inputs of the two timing checks fail
anyway, so their self-tests look for the planted net in the report: one
unannotated driver, setup paths of -4,288 to -6,827 ps from
``u_redirect/cmd_data[132]`` into the four slices (-5,277 ps into
``u_slice1``), and ``u_slice1/cmd_data[132]`` as the slice's worst input at
4,567 ps outside.

Findings
--------

**Shift-mode clocks stop at the clock gates.** In shift, 29,560 of the
30,928 registers get no rising clock, so they launch and capture nothing and
the shift timing covers only the 1,368 registers without a clock gate. The
ASAP7 clock gate (``ICGx1``) holds its rising ``CLK`` to ``GCLK`` arc in an
unconditional timing group, beside falling arcs with ``when`` conditions. Once
case analysis sets ``SE`` to 1, the condition ``(ENA) + (!ENA * SE)`` is true,
and as far as we can tell OpenSTA then treats the unconditional group as a
default arc and drops it, rise and all: the gated registers' clock pins have
a falling arrival and no rising one. The slice alone shows
the same (288 of 6,337 registers clocked), so the sign-off's shift timing of
either level is likely as thin. The check fails on it, and so does the port
budget check, which finds no timed path on 627 of each slice's pins in shift.

**The scan pins carry the top's port budget.** Each slice's ``scan_in`` and
``scan_out`` pins are wired through repeaters to the top's scan ports. The
top gives those ports 550 ps in func and 2,000 ps in shift, so the outside
part of a slice scan pin is that budget plus the channel wire, above the
slice's 550 ps (2,196 ps at ``u_slice0/scan_in[0]`` in shift, slow). This
holds in func too, because OpenSTA keeps the setup check at a scan flop's
``SI`` with ``scan_en`` held at 0 (the slice alone times ``scan_in[0]`` to
``gnt_port_q[0]/SI`` in func). The two levels' constraints have to agree on
these pins before the check can pass, whatever the clock trees.

Not checked
-----------

- No figure here is on a sign-off run. The timing figures rest on estimated
  parasitics and on the discarded top clock tree, and say nothing about the
  design. The checks must be run again on ``build/signoff/pdi_slice`` and
  ``build/signoff/pdi_top``.
- ``6_final.odb`` exists at neither level, so ``check-slvt``,
  ``check-utilization`` and ``check-channels`` fail with their default paths
  (they cannot run). The final utilization figure above is the clock tree's.
- In shift the latency helper finds 288 registers per slice, so *M* in shift
  is their mean (4 ps from the func figure).
- Hold inside a slice is expected to read a few ps worse flat than alone.
  With the discarded top tree in the flat run we did not compare the two.
- The electrical reports (slew and capacitance) of each session are written
  to ``electrical.rpt`` but not judged.
- The flat self-tests plant their faults at one pin, ``u_slice1/cmd_data[132]``,
  in the func mode at the slow corner.

Routed levels
-------------

The five checks were run again on the routed levels, with their default
inputs: the databases of ``slice-route-1`` and ``top-route-1`` and the
netlists and parasitics that ``signoff-slice-2`` and ``signoff-top-1`` wrote.
Every net that has a load is annotated in all four flat sessions, and all
30,928 registers get a clock in shift too.

==================== =========================================================== ==========
target               result                                                      verdict
==================== =========================================================== ==========
check-flat-timing    func SS setup -402.3 ps (``u_req_xbar/req_hit[192]`` into   fail
                     ``u_slice3``), TNS -3,705 ps; hold -24.5 ps at SS and
                     -27.7 ps at FF on scan inputs of the request crossbar;
                     shift setup +42.4 ps, hold as in func
check-port-budgets   late side: slices 0 and 1 within 550 ps (9.6 ps spare),     fail
                     slices 2 and 3 up to 1,126 ps outside; early side: outputs
                     of slices 0 and 1 into the L2 port up to 219 ps short of 0
check-slvt           slice 1.3% of 54,111 cells, top 0.8% of 36,591              pass
check-utilization    53.84% placed, 59.22% routed (+5.38 points)                 pass
check-channels       11.88 um between slices 1, 2 and 3; the top's floorplan     pass
                     check passes all 60 items on the routed top
==================== =========================================================== ==========

The flat figures agree with sign-off's own timing of the top by the slices'
views (setup -366 ps, hold -26.8 ps), and both failures come from the top's
clock tree. The tree drives slices 2 and 3 over the whole M7 wire from the
bend, so their clock pins see 320 ps and 160 ps of slew and late arrivals,
and the L2 port's registers are clocked after the slices that feed them. The
port budgets of slices 0 and 1 hold on the late side, which shows the 550 ps
split itself is workable where the clock arrives balanced.
