top_route_09: the base top of the mended fab front end, with its tree tuned on global route estimates
======================================================================================================

The RTL of commit 99dbd27 (the AHB front end holds an address phase taken at the first edge after
a fab reset, and drops a write whose data phase meets a one-edge fab reset) changes only the top.
The base top was built again from synthesis, 6 threads a stage, beside the final top::

    make top-global-route

The partition's stages were up to date: its netlist content is unchanged.

Tree stage
----------

top_eco_06 found the routed clock much later and wider than the tree stage's placement estimates.
A probe of top_route_07's global route database put the top registers at up to 645.6 ps at SS
(with the clock's 65.5 ps of source latency) against 543.2 ps on those estimates. The worst were
the group branches into the west channel between the left partitions (645.0 and 630.6 ps, each
tuned to about 472 ps) and the writer's entry groups, each behind five tuning buffers (589 to
605 ps). The tree stage now ends with ``flow/pavonite_rce/clock_grt.tcl``. It routes the design
globally and then, on global route estimates:

1. brings the leaves below each clock gate towards the gate's latest leaf;
2. brings the middle of each unit's range to the units' median, a unit being the registers below
   one clock gate or one free leaf, a partition's pin or an SRAM's pin; a unit is made later by
   BUFx4f buffers at the start of its own delay chain, and earlier by taking out delay buffers
   that feed it alone, or, where it has none, by a branch of its own from the port.

The tries that led to it, each judged by the stage's log or at global route:

============================== ======================================= ==========================
Try                            Result                                  Cause, change
============================== ======================================= ==========================
units, in the global route     repair_design stopped, EST-0104         the step's incremental
stage's own hook                                                       routes; moved to the end
                                                                       of the tree stage
units, buffers in front of     a unit at 1,670 ps (a trial on          a root that shares its net
the root                       top_route_07's tree)                    moved every load of that
                                                                       net; only the root moves
units, at the end of the tree  top 504.0 to 582.9 ps at SS; flat       the descriptor queue's
stage                          window at global route 112.9 ps at SS   head gate spans 94 ps
                                                                       below the gate
leaves, latest leaf measured   leaves to 739.1 ps                      a BUFx4f overshot and set
again each round                                                       the next round's
                                                                       reference; fixed
                                                                       reference, counts rounded
                                                                       towards zero
leaves, a buffer that drives   the writer's head gate 537.0 to 635.9   its 13 leaves moved with
buffers taken as a leaf        ps                                      it; such buffers are no
                                                                       leaves (the builder's
                                                                       dummy loads aside)
a branch from the port for a   top 507.8 to 583.0 ps; flat window      the partitions' registers
late unit with nothing to give 110.0 ps at SS, 71.9 ps at FF           27 ps after the top's
up                                                                     middle;
                                                                       CHANNEL_CLOCK_PIN_LAG
============================== ======================================= ==========================

The flat window of the last try, at global route (``make metrics-clock-stage
CLOCK_STAGE=5_1_grt``, no derates, from the ``core_clk`` pin)::

    top           10331 sinks, arrival   432.7 to   523.6 ps
    u_channel_0    2706 sinks, arrival   477.5 to   542.7 ps
    u_channel_1    2706 sinks, arrival   464.1 to   530.0 ps
    SRAMs            27 sinks, arrival   449.6 to   508.7 ps
    corner slow: insertion max 542.7 ps, min 432.7 ps (limit 595), skew 110.0 ps (limit 100)

Most top registers arrive at 460 to 490 ps and most partition registers at 500 to 530 ps. The
tuning timed each partition by its pin arrival and CHANNEL_CLOCK_LATENCY, the partition's own
register mean from its views (213.0 ps), and aligned it with the top's units, but flat the middle
of the partitions' registers came 27 ps after the middle of the top's. The partitions' pin
arrivals were not read. ``flow/pavonite_rce/backend.mk`` now adds CHANNEL_CLOCK_PIN_LAG (30 ps)
to the partitions' offset in the tuning. The global route stage of this try left setup at
+0.08 ps and hold at -27.0 ps on a scan input of the plan queue (RSZ-0064, unable to repair all
hold checks within margin), with 208 hold buffers, and no overflow. The tree stage took 1,074 s
and the global route stage 2,205 s.

Last try, with CHANNEL_CLOCK_PIN_LAG
------------------------------------

The committed flow (commit b422f34) from the tree stage on: tree stage 868 s, global route stage
1,042 s, no overflow, setup +0.78 ps and hold met with its 10 ps margin after 1,074 hold buffers.
The flat window at global route::

    top           10331 sinks, arrival   432.7 to   543.5 ps
    u_channel_0    2706 sinks, arrival   428.7 to   492.3 ps
    u_channel_3    2706 sinks, arrival   440.6 to   503.8 ps
    SRAMs            27 sinks, arrival   428.7 to   479.2 ps
    corner slow: insertion max 543.5 ps, min 428.7 ps (limit 595), skew 114.7 ps (limit 100)
    corner fast: insertion max 330.1 ps, min 241.2 ps (limit 595), skew 88.9 ps (limit 100)

The bulk now agrees: most top registers and most partition registers arrive at 460 to 500 ps at
SS. The window is set by its tails. The latest sinks are the descriptor queue's head fields
(up to 543.5 ps), the group that the tuning gave a branch from the port, which it had put at
539.4 to 581.4 ps with the source latency (about 474 to 516 ps from the pin) before the global
route stage's repairs and route. The earliest are the accumulator SRAMs of ``u_channel_0``
(428.7 ps), which the partition clocks ahead of its registers. Without the 624 top sinks after
510 ps the window would be about 81 ps. The next step is that branch: a tuning step after the
global route stage's repairs, or a branch that its route cannot lengthen.

Not run: detailed route, the ECO stage, the sign-off run, the own checks on the routed top and the
hand-off set.
