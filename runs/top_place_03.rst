top_place_03: pavonite_rce placement after the mapper and completion port changes
==================================================================================

The top was placed again on the floorplan of top_place_02, with the partition views of
channel_route_01, after changes for the two worst paths of top_place_02 and for the paths that
each change uncovered in turn.

Changes
-------

The mapper computed ``length - 1`` straight from the descriptor queue's head register, a 14-gate
ripple chain after a 100 um wire. The decrement now has a cycle of its own in the lookup state,
read from the mapper's own length register, and the byte sums that use it move to the entry state,
still a cycle before the setup state reads them. In the next placement the decrement's borrow chain
still ended in the state register (-55.2 ps), because synthesis shared it with the zero-length
check of the status logic. That check now has its own register, captured with the descriptor.

The completion head's valid flop drove ``cpl_valid`` from 250 um away. A copy beside the pins was
not enough: the ready input then went to the copy through logic that the placer left in the middle
of the die (-301.3 ps). The copy now is the only head valid flop, the SRAM side reads it across the
die with a whole cycle, and ``port_cells.tcl`` moves it with its next-state logic beside the pins.

The completion port's ``port_open`` copy took stage 2 of the reset pipeline through the fanout
tree of every unit's reset (-75.0 ps). The descriptor and completion copies now take stage 2 from
copies of their own.

The bench passes on the changed RTL, and mutants and coverage pass at the top.

Result
------

::

    place: core_clk WNS -33.2 ps, TNS -49.1 ps, 4 failing endpoints
    place: fab_clk WNS 0.0 ps, TNS 0.0 ps, 0 failing endpoints
    Startpoint: u_mapper.length_q[3]$_DFF_P_
    Endpoint: u_mapper.length_minus_one_q[31]$_DFF_P_         -33.2   slack (VIOLATED)
    Startpoint: cpl_ready (input port clocked by core_clk)
    Endpoint: u_completion_queue.port_valid_q$_SDFFE_PN0P_      -8.5   slack (VIOLATED)

======================== ================= =================
Figure                   top_place_02      top_place_03
======================== ================= =================
setup WNS at SS          -143.4 ps         -33.2 ps
setup TNS                -575.3 ps         -49.1 ps
cells placed             41,608            41,473
utilization              27.1%             27.1%
======================== ================= =================

The placed WNS is inside the -50 ps that the plan allows before routing.
