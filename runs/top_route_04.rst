top_route_04: the top on the routed partition's views, with a settled tree
==========================================================================

The top built by the committed rules from the views of the routed, signed-off partition
(channel_rebuild_01's database, views written one corner a session), through global route::

    make top-global-route

This is the build that class 10 of the closure asks for: no view directory is named on the
command line. The first pass of the tree stage (commit d6b5fa9's flow) was judged at global route
and then redone with the tree fix below (commit 8e33677).

The branch loop did not settle
------------------------------

The tree stage gives each partition, each SRAM and each late group of registers a branch of its
own from the clock port, with BUFx4f delay buffers that bring it to the registers' mean. On the
first pass, its report after the last of its 8 rounds::

    [INFO FLW-0936] group_20 clocked at 406.7 ps behind 14 delay buffers, target 455.9 ps
    [INFO FLW-0936] group_28 clocked at 475.4 ps behind 16 delay buffers, target 447.5 ps
    [INFO FLW-0936] group_36 clocked at 417.1 ps behind 16 delay buffers, target 454.8 ps
    [INFO FLW-0939] registers 458.0 to 544.1 ps, mean 508.1 ps, 1060 tuning buffers

and the group tuning ahead of it changed 35 groups in each of its last four rounds. A trial of the
stage with the round count raised to 16 and each round reported showed why: the worst branch
error went 35.9, 35.0, 66.0, 76.4, 97.2, 46.5 ps from round 2 on, and single branches swung
between two counts, for example::

    branch-debug round 4 group_17 delays 18 -> 17 arrival 457.9 target 446.5
    branch-debug round 5 group_17 delays 17 -> 18 arrival 421.3 target 446.5

One delay buffer less moved that branch by 36.6 ps where one buffer is worth about 15 ps. All
delay buffers of a branch were placed within 2% of its length from the port, so some 650 of them
stood within 9 um of the clock port (mean 8.6 um, measured on the tree database), and each
rebuild's legalization laid a branch's chain out anew in that crowd.

Fix (commit 8e33677): the delay buffers stand 3 um apart along the branch from the port end; a
branch within 10 ps of its target stays, and so does one that would undo its last change while
within 20 ps; up to 16 rounds. The group tuning keeps a change that it would undo within 22 ps of
the target. The trials, each from the same placed database:

========================================= =============== ================= =====================
Tree stage                                 branch rounds   worst error       top registers, SS
========================================= =============== ================= =====================
first pass (8 rounds)                      8, unsettled    20 to 50 ps       458.0 to 544.1 ps
16 rounds, no other change                 16, unsettled   37.8 ps at the    401.0 to 578.1 ps
                                                           end, up to 97.2
buffers 3 um apart                         16, unsettled   27.6 ps           401.0 to 531.5 ps
buffers 3 um apart, band and no reversal   8, settled      18.2 ps           490.3 to 531.5 ps
========================================= =============== ================= =====================

The 401.0 ps of the middle trials was a group that the first form of the reversal rule froze far
from its target; the committed rule applies only within 22 ps.

Tree and global route
---------------------

=============================== ============================ ============================
Stage                           first pass                   with the fix
=============================== ============================ ============================
tree stage: top registers, SS   458.0 to 544.1 ps, mean      490.3 to 531.5 ps, mean
(estimate)                      508.1 ps, 1,060 tuning       509.8 ps, 995 tuning buffers
                                buffers
hold at the tree                9,581 endpoints before       9,628 endpoints before
                                repair                       repair, +1.0% area, -41.3 ps
                                                             left (RSZ-0064)
global route                    0 overflow, setup +1.8 ps,   0 overflow, setup +0.02 ps,
                                623 hold endpoints, 773      490 hold endpoints, 652 hold
                                hold buffers                 buffers
flat window at global route     102.7 ps SS, 86.8 ps FF      87.5 ps SS, 78.4 ps FF
(make metrics-clock-stage)
=============================== ============================ ============================

The flat window on the estimates of the stage (``make metrics-clock-stage``, the routed partition
with its extracted wires inside)::

    top           10334 sinks, arrival   421.8 to   506.7 ps
    u_channel_0    2706 sinks, arrival   441.3 to   505.7 ps
    ...
    SRAMs            27 sinks, arrival   421.8 to   475.3 ps
    corner slow: insertion max 509.3 ps, min 421.8 ps (limit 595), skew 87.5 ps (limit 100)
    corner fast: insertion max 321.4 ps, min 243.0 ps (limit 595), skew 78.4 ps (limit 100)

The early end is the top's SRAMs, which the tree clocks ahead of the registers on purpose; the
registers of top and partitions lie within 460 to 510 ps at SS. These are estimates of the tree
stage's design and not the check of the routed design.

The hold left at the tree (-41.3 ps on a scan input of the writer's buffer, launched from a group
branch of 18 delay buffers and captured below the builder's tree) is the cross-corner parting of
top_route_03: delay buffers speed up at FF more than the builder's wires do.

Detailed route
--------------

``make top-route`` on the global route above (commit 9537d28's rules; only the ECO script differs
from commit 8e33677, and the route does not read it), 12 threads, with only single- and three-thread probes of the ECO script beside it::

    pass         0       1      2     3    4    5    6
    violations   15,633  1,846  1,071 52   9    9    0
    minutes      26      37     30    20   6    1    13

The router ended clean after 7 passes, in 2 h 14 min and 28.1 GB at its peak (stage 8,238 s with
fill). top_route_03 needed 18 passes and 2 h 45 min at the same thread count on a shared machine,
top_route_01 3 h 45 min at 8 threads. The first pass meets about as many violations as before
(16,190 in top_route_03), but they are cleared in 7 passes instead of 18.

Not run
-------

The ECO stage, final stage and sign-off of this top follow in top_eco_02.
