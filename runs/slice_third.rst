Slice, third attempts at the drop and the clock pins
=====================================================

Runs ``slice-place-5`` to ``signoff-slice-6``, on the outline, RTL and
constraints of ``signoff-slice-4``. Two misses of that run were attacked at
their causes: the static drop at the tag macros (0.62% against 0.5%) and the
clock pin slew of two command queue flops (99.0 ps at typical against 60 ps).

Drop at the tag macros
----------------------

The tag macros sit in the top band of the slice, 6 um tall, between two pairs
of the 5.4 um M6 pattern. Their own M5 pairs met only the pair near the top of
the band, and its V5 cuts carried the current of both macros. The grid now has
one more M6 pair across the middle of each tag macro, placed by query from the
macros' position (pdn.tcl), so every M5 pair of the tag grid has two M6 pairs
to feed it. ``signoff-slice-5``::

    pass drop/VDD: 0.39229 % (at most 0.5), 2.75 mV at clksplit_1 (18.171, 123.93)
    pass drop/VSS: 0.43614 % (at most 0.5), 3.05 mV at u_bank/g_tag[1].u_tag/u_ram (127.681, 123.696)

============================== ============= =============
run                            VDD           VSS
============================== ============= =============
signoff-slice-2 (5.4 um M5)    1.28%         1.25%
signoff-slice-4 (tag M5 pairs) 0.58%         0.62%
signoff-slice-5 (M6 pair)      0.39%         0.44%
============================== ============= =============

The new pair is a supply pin like the others, so the top's M7 straps land on
it through the slice grid of the top's power grid.

Long clock leaves
-----------------

The two flops at 99.0 ps were not on a leaf at all. The tree builder had
hung ``u_cmd_queue/entry[2][18]`` and ``entry[1][18]`` on the level-one net
of their gated tree, beside its nine leaf buffers, so each saw the slew of a
trunk that runs 100 um north and south. A survey of the routed
``slice-route-3`` found five more nets with flops more than 70 um apart, the
worst a leaf of ``u_bank`` with two miss address flops 87 um from its
driver and seven more 27 um from it.

clock_leaves.tcl now runs after the SRAM hookup and before any repair. A flop
on a trunk net moves to the nearest leaf buffer of that net, which gives it
the stages of its neighbours. On a leaf net, flops within 15 um of each other
form a group, and a group more than 30 um from the driver gets a BUFx4 at its
centre. ``slice-route-4`` routed to 0 violations in 57 minutes at 6 threads,
and ``signoff-slice-5`` measured 34.9 ps of clock pin slew at typical, with
0 of 6,337 pins over 60 ps.

The extra stage had a price. Three port registers now sat behind one of the
new buffers, 64 ps after the mean at SS against the 50 ps that the port
budgets allow::

    fail port_skew/func/SS/core_clk: 0.064205 ns (at most 0.05), u_vertex_unpack/f1_valid$_SDFF_PN0_/CLK at 0.324, mean 0.2598; 3 of 633 port registers over

The buffers also took four SRAM clock pins, whose hookup had left them on a
leaf more than 30 um away. In ``slice-cts-6`` a far group first looks for a
sibling leaf, driven from the same net and so with the same stages, within
30 um of its centre, and only otherwise gets a buffer; SRAM clock pins are
left out. That moved four groups to siblings (among them ``f1_valid``) and
buffered eight, against sixteen before. ``signoff-slice-6`` still found two
port registers late, the two miss address flops of the south edge::

    fail port_skew/func/SS/core_clk: 0.053863 ns (at most 0.05), u_bank/miss_addr[0]$_DFFE_PP_/CLK at 0.3142, mean 0.2604; 2 of 633 port registers over

Their gated tree has its clock gate at y = 61 um and all four leaf buffers at
y = 90 um, beside the other 34 miss address flops at the tag macros, so the
south pair hung 87 um from its leaf, and no sibling lies within reach. In
``slice-cts-7`` the buffer of such a group is fed from the leaf's parent net,
so it becomes one more sibling leaf, with the stages of the others, instead
of a stage below a leaf.

Results
-------

=================== ========== ========== ============ ========== ==========
run                 setup SS   hold FF    drop         clock slew port skew
                                          VDD / VSS    TT         SS
=================== ========== ========== ============ ========== ==========
signoff-slice-4     +6.4 ps    +9.6 ps    0.58/0.62%   99.0 ps    pass
signoff-slice-5     +13.4 ps   +10.0 ps   0.39/0.44%   34.9 ps    64.2 ps
signoff-slice-6     +5.3 ps    +0.7 ps    0.39/0.44%   47.7 ps    53.9 ps
signoff-slice-7     -0.9 ps    +6.1 ps    0.39/0.44%   44.4 ps    41.4 ps
=================== ========== ========== ============ ========== ==========

``signoff-slice-5`` passed every other check, and failed ``ir`` only because
the pending row for the drop had nothing left to cover. ``signoff-slice-6``
failed only the port skew. Its hold of +0.7 ps is at a data macro's write
enable, which needs 50 ps of hold at every corner. Hold buffers: 10,446 after
the tree and 297 after global routing in ``slice-cts-5``, 8,761 and 305 in
``slice-cts-6``. Placed utilization stays at 54.35%, since the outline is
unchanged.

``signoff-slice-7`` (``slice-route-6``) passes the port skew (41.4 ps) and the
clock pin slew (44.4 ps), so the long leaves are closed after three attempts.
It misses setup by 0.9 ps on one path, from ``u_vertex_unpack/f1_valid`` to
``window[25]``: the clock step moved that register's group to a sibling leaf
after the tree, and the repair that followed left the path just short::

    fail setup/func/SS: -0.000868 ns (at least 0), u_vertex_unpack/f1_valid$_SDFF_PN0_/QN to u_vertex_unpack/window[25]$_DFFE_PP_/D; 1 of 13082 endpoints miss, by 0.000868 ns in all

Apart from that path and the stale pending row for the clocks, every check
passed. The slice's ECO stage repairs slew and hold on the routed database;
a setup pass there is the next step.

