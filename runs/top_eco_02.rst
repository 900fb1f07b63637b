top_eco_02: the ECO stage on top_route_04's routed database (stopped)
=====================================================================

``make top-eco`` on the routed top_route_04 (commit 9537d28), 12 threads. The stage was stopped in
its detailed route when the session's time ran out, so it has no result database, no final stage
and no sign-off run.

The fix for top_eco_01's unrouted nets
--------------------------------------

The incremental global router knows only the nets that exist when it starts. With the repairs
ahead of it, the nets of the new cells got no guides, and taking a pin off and back did not give
them any. A probe on top_route_03's routed database, with 20 buffers inserted before the
incremental global route, showed it: marked as before, the 20 new nets had no guides; made again
under their own names after ``global_route -start_incremental``, each had 2 to 5. A second
incremental round in the same session also gave guides to nets left without them.

Fix (commit 9537d28): every changed net without guides is made again under its name once the
incremental global route has started; any changed net still without guides after it gets a second
round, and the stage stops if one remains. The stage's repairs and global route on top_route_03's
database, stopped before the detailed route::

    [INFO FLW-0935] 2936 changed nets marked and 3630 new nets made again for the incremental global route
    eco test: 0 of 6566 changed nets without guides

A first form that chose the nets by name left 3 port nets (``m_axi_araddr[35]``, ``[37]``,
``[39]``) without guides, so the guides decide.

On top_route_04
---------------

The stage's own extraction of the routed database before its repairs, both corners, partition
views of the routed partition. These figures, the SRAM clock step and the repair counts below rest
on an extraction that was read back with 1,794 drivers partly without parasitics, the SRAM branches
among them (cause and fix in top_eco_03), and do not describe this top::

    worst slack max -66.7
    tns max -1117.6
    worst slack min -59.8
    eco before: 12 slew and 0 capacitance violations

and its steps::

    u_completion_queue.u_sram.u_macro clock 352.0 to 474.6 ps through 7 delay buffers, registers' mean 493.5 ps
    u_desc_queue.u_sram.u_macro clock 388.3 to 459.1 ps through 4 delay buffers, registers' mean 493.5 ps
    u_volume_table.u_sram.u_macro clock 334.8 to 474.6 ps through 8 delay buffers, registers' mean 493.5 ps
    [INFO RSZ-0094] Found 116 endpoints with setup violations.
    [INFO RSZ-0046] Found 2487 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1539 hold buffers.
    [INFO FLW-0931] 2985 cells added, 110 resized
    [INFO FLW-0935] 2857 changed nets marked and 2985 new nets made again for the incremental global route

Against top_eco_01 on top_route_03 this is 2,985 added cells instead of 3,630 and 1,539 hold
buffers instead of 2,960. The router's first attempt went from 5,988 violations to 589 in two
passes and then stopped on DRT-1231 at ``u_lock_table.scan_src_next_q[10]$_DFF_P_/SE``; the
stage took out the wires of that cell's 5 nets and started a second attempt, which was stopped.

Not run
-------

The rest of the detailed route, the final stage, the sign-off run, flat timing and the flat clock
scripts on this top. ``make top-eco`` must be run again; nothing of it was kept.
