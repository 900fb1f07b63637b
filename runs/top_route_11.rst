top_route_11: the base top of the current RTL rebuilt on a replaced machine
===========================================================================

The build folder was lost with the machine, so the base top was built again from synthesis on the
rebuilt partition (channel_rebuild_05), with the flow of commit 5a815d9::

    make top-route

The flow differs from top_route_09's (commit b422f34) in its comments and in one step: the global
route stage now ends with the core reset stage step (``flow/pavonite_rce/global_route_post.tcl``),
which moves the two stages beside the handshake gates when a path from them misses setup after the
stage's repairs. On this top the paths from the stages met setup, and the step did nothing::

    [INFO FLW-0973] core reset stages meet setup (4.4 ps): not moved

Global route
------------

The top's figures at global route are those of top_route_09 again: no overflow, setup +0.78 ps
(TNS 0) after the stage's repairs, and hold met with its 10 ps margin after 1,074 hold buffers. The
step's own report gives the worst hold slack without the margin, +1.3 ps::

    final |      12 |      16 |        2 |      0 |     0 |    -0.0% |    0.784 |  ...  | u_desc_queue.input_fields_q\[120\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1074 hold buffers.
    worst slack max 0.8
    worst slack min 1.3
    tns max 0.0

The flat window at global route (``make metrics-clock-stage``) is also top_route_09's, 114.7 ps
at SS and 88.9 ps at FF against 100 ps::

    top           10331 sinks, arrival   432.7 to   543.5 ps
    u_channel_0    2706 sinks, arrival   428.7 to   492.3 ps
    SRAMs            27 sinks, arrival   428.7 to   479.2 ps
    corner slow: insertion max 543.5 ps, min 428.7 ps (limit 595), skew 114.7 ps (limit 100)
    corner fast: insertion max 330.1 ps, min 241.2 ps (limit 595), skew 88.9 ps (limit 100)

The slow window is left to the ECO stage's clock step, which bounds each group's lateness at SS.

``make rebuild-report`` up to here::

    pavonite_rce global_place      272 s
    pavonite_rce place              92 s
    pavonite_rce cts              1077 s
    pavonite_rce global_route     1143 s

The tree stage took 1,077 s against 868 s in top_route_09, with both partitions' detailed routes
beside it.

Detailed route
--------------

The detailed route started at 12 threads with the final partition's ECO stage, a CI check and the
final top's build beside it. Its first two passes left the violations of top_route_10, pass for
pass::

    pass         0       1
    violations   16,359  2,031
    minutes      28.1    46.1

It was still running when this record was written. top_route_10 routed the same global route to 0
violations after 7 passes in 2 h 35 min.

Not run: the end of the detailed route, the ECO stage, the final stage, the sign-off run, the own
checks and the hand-off set of this top.
