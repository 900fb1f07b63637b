top_route_07: the base top of the changed RTL through global route
===================================================================

The top's RTL changed in this session (commits 5bfb6b7 to 211bbee): W beats no longer wait for
their AW, the core and fab resets are each resolved by a second flop before any other register
uses them, the counts are held across a core reset, and each handshake pin has its own reset gate.
The base top was built from it on the rebuilt base partition (channel_rebuild_04) with the
committed flow, up to global route::

    make top-global-route

The tree stage has one change since top_route_06 (commit f9990c1): a partition's clock branch
settles within 6 ps of its target, or 12 ps against its last change, where it settled within 10
and 20 ps.

First attempt
-------------

The placement check stopped the first build: the constraints named the count hold flag
``count_hold_q``, while synthesis names its flop after the module's output, ``count_hold``::

    check: [WARNING STA-0349] instance 'u_control.u_core.count_hold_q*' not found.
    [ERROR FLW-0940] 2 faults in the placed design

With the name mended (commit fa9c08f), the second build reached global route with no overflow but
missed setup at the handshake pins:

======================================== ========= =========================================
Path                                     Slack     Cause
======================================== ========= =========================================
``core_rst_n`` to ``cpl_valid``          -178.4 ps raw reset through a gate shared by the
                                                   seven pins, placed between the edges
``core_rst_n`` to ``m_axi_wvalid``       -130.9 ps the same gate
``core_rst_n`` to ``desc_ready``         -108.2 ps the same gate
``core_rst_stage1_n`` to ``cpl_valid``   -62.3 ps  the same gate
======================================== ========= =========================================

Synthesis had merged the reset terms of the seven pins into one gate (an OR3 and its buffer tree),
which drives both the west pins and the south pins, so the placement step that moves each west
pin's output cone beside its pin left it where the placer put it, between the two edges. Each pin
now has a kit AND4 of its own for its open value and the three reset terms (commit 211bbee), which
synthesis cannot share. That run was stopped in its detailed route.

Second attempt
--------------

The tree stage's tuning gave 64 register groups a branch of their own (29 in the first attempt)
and its branch loop did not settle in its 16 rounds::

    [INFO FLW-0946] branch round 15: 6 branches rebuilt, worst error 30.5 ps, mean 520.5 ps
    [INFO FLW-0936] u_channel_0 clocked at 305.8 ps behind 6 delay buffers, target 307.4 ps
    [INFO FLW-0936] u_channel_1 clocked at 315.1 ps behind 6 delay buffers, target 307.4 ps
    [INFO FLW-0936] u_channel_2 clocked at 322.6 ps behind 1 delay buffers, target 307.4 ps
    [INFO FLW-0936] u_channel_3 clocked at 309.5 ps behind 1 delay buffers, target 307.4 ps
    [INFO FLW-0939] registers 488.8 to 543.2 ps, mean 520.4 ps, 644 tuning buffers

``u_channel_2`` is 15.2 ps late on its shortest branch, one delay buffer, so the new rule could not
pull it in. The rule also cannot act below half a delay buffer: each BUFx4f of a branch adds about
20 ps, so a branch 6 to 10 ps off keeps its count. Finer steps on the partition branches are the
change that the next tree run needs. In the first attempt, where the loop settled after 6 rounds, the four partition
branches were 0.9 to 4.6 ps from their target. The tree stage then found 10,156 hold endpoints.

At global route:

=============================== ================== ==================
Figure                          top_route_06       top_route_07
=============================== ================== ==================
overflow                        0                  0
setup WNS at SS, after repair   +0.17 ps           +0.33 ps
hold endpoints before repair    510                3,120
flat window, SS (limit 100 ps)  87.5 ps            98.6 ps
flat window, FF                 78.4 ps            91.7 ps
insertion max, SS (limit 595)   not read           531.1 ps
=============================== ================== ==================

The flat window is from ``make metrics-clock-stage CLOCK_STAGE=5_1_grt`` on the flow's estimates.
Its latest sinks are the writer's W skid registers (334.2 ps at FF) and its earliest the descriptor
queue's SRAM (242.5 ps). The window passes, with 1.4 ps to spare at SS. The cause of the larger
window and of the six times as many hold endpoints is the unsettled branch loop: its groups were
still swinging by up to 30 ps when it stopped.

``make rebuild-report``::

    pavonite_rce place              78 s
    pavonite_rce cts               649 s
    pavonite_rce global_route     1779 s
    pavonite_rce total            2830 s (0 h 47 min)
    pavonite_rce peak memory       2.3 GB

Global route took 30 minutes against about 10 in top_route_06, 20 of them in hold repair.

Not run: detailed route, the ECO stage, the sign-off run and the own checks. No layout picture is
committed, because the picture script draws wires and this run has none.
