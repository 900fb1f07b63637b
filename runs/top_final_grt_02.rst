top_final_grt_02: the final top rebuilt through global route, with the tree stage's hold repair at the ECO stage's requirement
==============================================================================================================================

The top of revision ``final`` from synthesis to global route on the views of the rebuilt final
partition (channel_rebuild_03), with the flow of commit 415993f, which has the tree stage repair
hold to the ECO stage's requirement (top_route_06)::

    make top-global-route REV=final
    make metrics-clock-stage CLOCK_STAGE=4_cts REV=final
    make metrics-clock-stage CLOCK_STAGE=5_1_grt REV=final

Figures
-------

=============================== ============================ ============================
Stage                           top_final_grt_01             this run
=============================== ============================ ============================
placed cells                    40,054, 27.6%                40,054
builder's tree                  355.1 to 521.5 ps, mean      355.1 to 521.5 ps, mean
                                390.5 ps                     390.5 ps
after tuning (estimate)         481.2 to 548.7 ps, mean      481.2 to 548.7 ps, mean
                                517.2 ps, 2,174 buffers      517.2 ps, 2,174 buffers
branch loop                     settled in 2 rounds, 11.8 ps settled in 2 rounds, 11.8 ps
hold at the tree                6,342 endpoints before       6,353 endpoints before
                                repair                       repair, +8.5 ps left
global route                    0 overflow, setup +0.66 ps,  0 overflow, setup +0.71 ps,
                                564 hold endpoints, 318      695 hold endpoints, 347
                                hold buffers                 hold buffers
flat window at the tree         not measured                 100.2 ps SS, 71.6 ps FF
flat window at global route     100.2 ps SS, 71.4 ps FF      100.2 ps SS, 71.4 ps FF
=============================== ============================ ============================

As at the base top, the hold requirement moved few endpoints before the route (11 at the tree,
131 at global route).

Flat window
-----------

The window at SS is 0.2 ps over the 100 ps target at the tree and at global route, as in
top_final_grt_01 (``make metrics-clock-stage``, FAIL at SS, PASS at FF)::

    top           10787 sinks, arrival   434.9 to   522.6 ps
    u_channel_0    2880 sinks, arrival   457.4 to   535.1 ps
    u_channel_1    2880 sinks, arrival   455.1 to   532.5 ps
    u_channel_2    2880 sinks, arrival   440.2 to   516.4 ps
    u_channel_3    2880 sinks, arrival   454.4 to   531.1 ps
    SRAMs            27 sinks, arrival   440.2 to   490.6 ps
    latest sinks
        535.1 ps  u_channel_0/u_crc.back_count[3]$_SDFFE_PN0P_/CLK
    earliest sinks
        434.9 ps  u_engine.u_writer.gen_buffer[5].data_q[218]$_DFF_P_/CLK
    corner slow: insertion max 535.1 ps, min 434.9 ps (limit 595), skew 100.2 ps (limit 100)

The late end is the partitions' CRC counters, behind the branches of ``u_channel_0``, ``_1`` and
``_3``, which the tree stage left 11.8, 9.4 and 7.7 ps behind their target::

    [INFO FLW-0936] u_channel_0 clocked at 285.8 ps behind 7 delay buffers, target 274.0 ps
    [INFO FLW-0936] u_channel_1 clocked at 283.4 ps behind 7 delay buffers, target 274.0 ps
    [INFO FLW-0936] u_channel_2 clocked at 266.3 ps behind 1 delay buffers, target 274.0 ps
    [INFO FLW-0936] u_channel_3 clocked at 281.7 ps behind 2 delay buffers, target 274.0 ps

The branch loop leaves a branch within 10 ps of its target, and one whose next change would undo
its last while it is within 20 ps; ``u_channel_0`` stayed under the second rule. With the four
partition branches on their target, their latest sinks would come near 524 ps and the window near
89 ps at SS (an estimate from the figures above, not a run). The early end is one group of the writer's
buffer. A tighter rule for the partition branches, which carry 2,880 sinks each, is the next
change of the tree stage; it was not made in this session, since it would also have restarted the
base top's route of top_route_06 (the stage is shared). The ECO stage's clock step (top_eco_05)
works on the top's register groups on the extracted wires and has not been run on this top.

Not run
-------

The detailed route, ECO stage, sign-off run and own checks of this top.
