R04 Flow: global placement checks
=================================

Global placement became a stage of its own (``flow/global_place.tcl``) so that
CI can stop there. The stage ends on a constraint that matches nothing, an
unconstrained endpoint, a macro that is not fixed inside the core, or a supply
pin without a net.

Its first run on the partition (commit 4b669ed RTL, 8 threads) stopped with::

    global_place: supply pin place16321/VDD has no net
    ...
    global_place: 0 constraints match nothing, 0 unconstrained endpoints, 0 illegal macros, 15142 supply faults

The 7,566 buffers that timing-driven placement adds during its own repair had
no supply nets, because the grid's global connections are applied only when
``global_connect`` runs. The stage now runs it after placement, and
``place.tcl`` runs it again after repair.

A second run stopped on ``PSM-0069`` from ``check_power_grid``. Before
legalization the cells do not sit on their rows, so their rails do not touch
the grid. The global stage now checks only that each supply net has a grid,
and ``place.tcl`` runs ``check_power_grid`` after detailed placement.

At the top, the partition's timing view has no arcs on its reset inputs and
its scan outputs are tied low until the chains are stitched, which leaves 24
endpoints unconstrained (``u_portN/core_rst_n``, ``u_portN/port_rst_n``,
``scan_out[15:0]``). The stage lists them and does not count them. They stay
open in ``signoff/pending`` until the chains are stitched and the views carry
the reset arcs.
