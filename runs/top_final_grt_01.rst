top_final_grt_01: the final top on the signed-off final partition, through global route
========================================================================================

The top of revision ``final`` from synthesis to global route, built by the committed rules on the
views of the signed-off final partition (channel_final_eco_01), at commit 3820c9c with the tree of
commit 8e33677::

    make top-global-route REV=final

Figures
-------

The base column is top_route_04, the base top on the same flow.

=============================== ============================ ============================
Stage                           base (top_route_04)          final
=============================== ============================ ============================
placed cells                    38,467, 26.4%                40,054, 27.6%
placed setup (ideal clocks)     0.0 ps                       0.0 ps
partition register mean behind  213.0 ps SS, 133.1 ps FF     243.2 ps SS, 150.2 ps FF
its clock pin (views)
builder's tree                  381.2 to 572.6 ps, mean      355.1 to 521.5 ps, mean
                                430.7 ps                     390.5 ps
after tuning (estimate)         490.3 to 531.5 ps, mean      481.2 to 548.7 ps, mean
                                509.8 ps, 995 buffers        517.2 ps, 2,174 buffers
branch loop                     settled in 8 rounds, 18.2 ps settled in 2 rounds, 11.8 ps
hold at the tree                9,628 endpoints before       6,342 endpoints before
                                repair, -41.3 ps left        repair
global route                    0 overflow, setup +0.02 ps,  0 overflow, setup +0.66 ps,
                                490 hold endpoints, 652      564 hold endpoints, 318
                                hold buffers                 hold buffers
flat window at global route     87.5 ps SS, 78.4 ps FF       100.2 ps SS, 71.4 ps FF
(make metrics-clock-stage)
=============================== ============================ ============================

The final partition clocks its registers 30 ps later behind its pin than base's, so the top's
groups are tuned to a later target and take more than twice the tuning buffers. The flat window at
SS::

    top           10787 sinks, arrival   434.9 to   522.6 ps
    u_channel_0    2880 sinks, arrival   457.4 to   535.1 ps
    u_channel_2    2880 sinks, arrival   440.2 to   516.4 ps
    SRAMs            27 sinks, arrival   440.2 to   490.6 ps
    corner slow: insertion max 535.1 ps, min 434.9 ps (limit 595), skew 100.2 ps (limit 100)

The final partition's own registers spread over 78 ps at SS (base: 64 ps), and the four partition
branches ended 266.3 to 285.8 ps against their 274.0 ps target, since a branch within 20 ps that
would undo its last change keeps it. The window misses by 0.2 ps on estimates; the branches of
``u_channel_0`` and ``u_channel_1`` (11.8 and 9.4 ps late) are the first to tighten.

Comparison with base
--------------------

``make compare-layout COMPARE_LEVELS=pavonite_rce COMPARE_STAGE=5_1_grt``::

    pass outline/die: 0.000 0.000 292.464 311.040 um in both
    pass pins: 1137 pins with 3769 shapes identical in name, layer and rectangle
    pass macros: 3 SRAMs identical in name, master, location, orientation and status (FIRM)
    pass partitions: 4 partitions identical in name, master, location, orientation and status (FIRM)
    COMPARE PASS

Not run
-------

Detailed route, ECO stage, final stage and sign-off of the final top, for the same reason as
top_route_04's: one top-sized router at a time fits in the machine's memory.
