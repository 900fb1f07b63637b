top_final_grt_03: the final top of the changed RTL through global route
=======================================================================

The final top was built from the changed RTL (commits 5bfb6b7 to 211bbee, with the kit AND4 on
each handshake pin) on the rebuilt final partition (channel_rebuild_04), up to global route::

    make top-global-route REV=final

Its tree stage's branch loop settled after 5 rounds, but three partition branches stayed 8 to 11
ps late, one delay buffer (about 20 ps) being the step of the rule that settles them::

    [INFO FLW-0946] branch round 4: 0 branches rebuilt, worst error 11.4 ps, mean 522.9 ps
    [INFO FLW-0936] u_channel_0 clocked at 291.2 ps behind 7 delay buffers, target 279.8 ps
    [INFO FLW-0936] u_channel_1 clocked at 288.7 ps behind 7 delay buffers, target 279.8 ps
    [INFO FLW-0936] u_channel_2 clocked at 272.8 ps behind 1 delay buffers, target 279.8 ps
    [INFO FLW-0936] u_channel_3 clocked at 287.8 ps behind 2 delay buffers, target 279.8 ps
    [INFO FLW-0939] registers 494.9 to 553.4 ps, mean 522.9 ps, 1304 tuning buffers

At global route:

=============================== ================== ==================
Figure                          top_final_grt_02   top_final_grt_03
=============================== ================== ==================
overflow                        0                  0
setup WNS at SS, after repair   +0.71 ps           -31.5 ps
hold endpoints before repair    695                2,872
flat window, SS (limit 100 ps)  100.2 ps           94.5 ps
flat window, FF                 71.4 ps            72.5 ps
=============================== ================== ==================

The two setup misses are the reset stages to ``desc_ready``, on the flow's estimates::

    core_rst_stage2_n$_DFF_P_ to desc_ready   -32.6 ps
    core_rst_stage1_n$_DFF_P_ to desc_ready   -31.2 ps

Stage 2 is clocked at 540.5 ps, and its path crosses about 190 ps of wire and buffers to the
``u_desc_ready_gate`` AND4x1 beside the west pin, which adds 89 ps. The raw reset's path to the
same pin now meets its bound with 110.1 ps to spare, where the shared gate of top_route_07's
first attempt missed it by 108.2 ps. The base top met these paths at global route (top_route_07),
so the reset stages' placement between the west and south pins is the margin: the stages are
placed by timing alone, and the final top's larger spine logic moves them.

``make rebuild-report REV=final``::

    pavonite_rce cts               362 s
    pavonite_rce global_route     1571 s
    pavonite_rce total            2332 s (0 h 38 min)
    pavonite_rce peak memory       2.4 GB

The flat window is from ``make metrics-clock-stage CLOCK_STAGE=5_1_grt REV=final`` on the flow's
estimates, with the insertion at most 540.2 ps at SS and 328.7 ps at FF. It is 5.7 ps narrower
than top_final_grt_02's, whose three late partition branches were 7.7 to 11.8 ps behind.

Not run: detailed route, the ECO stage, the sign-off run and the own checks. No layout picture is
committed, because the picture script draws wires and this run has none.
