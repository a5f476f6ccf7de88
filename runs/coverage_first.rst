First coverage runs on the RTL
==============================

Runs ``coverage-1`` and ``coverage-2``: ``signoff run signoff/pdi_top.toml
--only coverage`` and the same for ``signoff/pdi_slice.toml``, each with its
own output folder. The sign-off counts line and branch coverage over all
twelve bench runs together and asks for 90% of each on both levels. The slice
is measured where it stands in the top bench, through ``dut.u_slice0``.
``coverage-1`` ran on the RTL and bench of commit 6c05e4d.

Before
------

``coverage-1`` already passed both bars on both levels. Three branches of the
top and one of the slice were never taken::

    rtl/slice/pdi_deq_fadd.sv:261  pdi_deq_fadd   if    end else if (underflow_options[step]) begin
    rtl/top/pdi_ahb_slave.sv:103   pdi_ahb_slave  elsif if (!core_rst_n) begin
    rtl/top/pdi_ahb_slave.sv:131   pdi_ahb_slave  case  default: begin

The first is the adder's flush to zero on its rounding path. It needs a
subtraction whose larger operand has the smallest normal exponent and whose
difference loses exactly one leading place, so that the sum falls below
2^-126. The FP32 corner meshes of the normals run cancel only exactly (a zero
sum) or from a larger exponent, so none of their sums lands there.

The second is a core reset seen by the AHB slave in the first wait state of
an access. The reset sweep started its assertions 1.87 ns before the end of
the address phase at the earliest. The fabric side's synchronizer then shows
the reset one cycle later, when the request has already been raised.

Changes to the bench
--------------------

The normals run now ends with bench-built blocks added to the L2 image: one
b = 8 vertex block in each slice and two index blocks that name them, read
through mesh 0xF4. Its anchors and scales are small multiples of 2^-127
(anchor -2, +2 and -2, scale +3, -3 and +2), so every product and sum is exact
and the bench computes the expected beats with integers. For example, code 1
on x gives 3 - 2 = 1 unit of 2^-127, which is below 2^-126 and returns +0, and
on y it gives -0. The normals of these vertices are decoded by the rules of
the interface document, section Normals, in the same integer way. All 16 hits
run twice, first missing and then resident, on all four ports. The reference
model gives the same beats. To see the new check fail, we built a copy of the
bench that expects +0 for every flushed sum, and its normals run failed at the
first of these hits::

    CHECK FAILED port 0 ray tag 0e77 beat 0 (hit 0000f40000007019, case 1870):
    expected ...3f7fe000000000000000000000000000, got ...3f7fe000000000008000000000000000

The reset sweep now starts its core and fabric assertions at -5 ns instead of
-2 ns, which adds six iterations. At -3 to -5 ns the synchronized core reset
falls at the edge that ends the address phase, and the slave answers ERROR
from its first wait state. The interface allows either answer for an
access in flight, and the sweep already accepts both.

Exclusion
---------

============= ================== ==============================================================
module        text               reason
============= ================== ==============================================================
pdi_ahb_slave ``default: begin`` The state register has six named codes of eight. The fabric
                                 reset loads IDLE and every arm loads a named code, so codes 6
                                 and 7 exist only as a power-up value before the first fabric
                                 reset edge.
============= ================== ==============================================================

The slice needs no exclusion.

After
-----

``coverage-2`` was measured on the RTL of commit 3d34e3d. By then the top
gated the slices' scan outputs with ``test_mode``, which added a branch that
no run takes (below). Without that change the top reached 462 of 462
branches.

=========== ========== =================== ===================== ==========
level       run        lines               branches              excluded
=========== ========== =================== ===================== ==========
pdi_top     coverage-1 99.06% (950 of 959) 99.35% (460 of 463)   none
pdi_top     coverage-2 100% (956 of 956)   99.78% (463 of 464)   1 branch
pdi_slice   coverage-1 99.61% (515 of 517) 99.60% (249 of 250)   none
pdi_slice   coverage-2 100% (517 of 517)   100% (250 of 250)     none
=========== ========== =================== ===================== ==========

Nine points in constant functions or in code that constants switch off are
not counted on either level.

The twelve runs take 6.1 s together in ``make bench`` (9.8 s of RTL
simulation under the sign-off, against 7.9 s before), well inside the
limit of 40 s. The mutant bars still pass on both levels, with the same
survivors as in the bench record:

========= ======================= ======================= =====================
level     all modules             control                 survivors
========= ======================= ======================= =====================
pdi_top   28 of 30 (93.3%)        17 of 20 (85%)          6, 30, 100, 102, 109
pdi_slice 28 of 30 (93.3%)        19 of 20 (95%)          14, 21, 90
========= ======================= ======================= =====================

Left uncovered
--------------

One branch of the top is not taken::

    rtl/top/pdi_top.sv:395  pdi_top  cond_then  assign scan_out[7:0] = test_mode ? slice_scan_out : 8'h00;

Its arm needs ``test_mode`` at 1, and every run holds it at 0, as the
interface document requires in function. It can be reached from the port in
test mode, so it is not excluded. A bench step would raise ``test_mode`` only
while both resets are held, because on the netlists it opens every clock gate
and ``scan_out`` then shows the last flop of each stitched chain. That step is
not written yet.
