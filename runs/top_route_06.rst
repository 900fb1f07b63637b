top_route_06: the base top rebuilt on a new machine, with the tree stage's hold repair at the ECO stage's requirement
=====================================================================================================================

The base top from synthesis through detailed route, on the views of the rebuilt base partition
(channel_rebuild_03), with the flow of commit 415993f::

    make top-route

Why
---

The ECO stage repairs hold with the partitions' early cell delays derated to 0.90 and, since
commit c39ec8b, every input read 10 ps earlier: the requirement that flat timing of both netlists
sets. The repair after the tree read the constraints alone. On the routed database the ECO stage
then found 1,567 endpoints short of its requirement in top_eco_05 and 2,070 in the final top's
first ECO attempt (ended with the machine), and placed 2,244 and 3,084 hold buffers among the
routed wires; its router met 4,408 and 8,027 violations in its first pass, and that route is most
of the stage's time. Commit f1feeec has the tree stage's repair read the same requirement
(``eco_port_hold.tcl`` and ``ECO_HOLD_BLOCK_DERATE``, now set in ``backend.mk`` for both stages),
so that the buffers it needs are placed before the route and wired by the full route.

The first tree stage with that change derated all seven macro instances, the three SRAMs with the
four partitions, and set them back to 0.95 after the repair, which replaced the constraints' early
derate of 0.90 on the SRAMs in the stage's SDC. Commit 415993f derates the partitions alone; the
tree and global route were run again. The ECO stage's own code had the same set-back on the SRAMs
(``flow/common/eco.tcl``), in top_eco_01 to top_eco_05: it changed only that stage's reports after
its hold repair and its written SDC, which the sign-off does not read. Commit 240dd3b derates the
partitions alone there too; the partitions' ECO stages set no derate, so their stamps were
adopted.

Tree and global route
---------------------

The builder's tree and the tuning came out as in top_route_04: registers 381.2 to 572.6 ps from the
builder, 490.3 to 531.5 ps after tuning (mean 509.8 ps, 995 tuning buffers), branches settled in 8
rounds to 18.2 ps. The log of the hold repair::

    [INFO FLW-0960] input hold requirement: min input delay -10 ps on 613 inputs (apply)
    [INFO FLW-0961] tree stage hold repair: early derate 0.90 on 4 partition instances
    [INFO RSZ-0046] Found 9646 endpoints with hold violations.
        final |       0 |     111 |            0 |    +1.0% | -41.346 | -41.346 | u_engine.u_writer.gen_buffer[3].data_q[167]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0960] input hold requirement: min input delay 0 ps on 613 inputs (restore)

=============================== ============================ ============================
Figure                          top_route_04                 this run
=============================== ============================ ============================
hold endpoints at the tree      9,628, -41.3 ps left         9,646, -41.3 ps left
hold cells at the tree          +1.0% area                   +1.0% area
global route                    0 overflow, setup +0.02 ps,  0 overflow, setup +0.17 ps,
                                490 hold endpoints, 652      510 hold endpoints, 618
                                hold buffers                 hold buffers
flat window at the tree         not measured                 87.5 ps SS, 78.5 ps FF
flat window at global route     87.5 ps SS, 78.4 ps FF       87.5 ps SS, 78.4 ps FF
(make metrics-clock-stage)
=============================== ============================ ============================

Before the route, the requirement moved 18 endpoints at the tree and 20 at global route: almost
all of the endpoints that the ECO stage repairs are not short of it on placement estimates. What
the ECO stage finds on this database is not yet measured (its stage was not run).

Stage times (``make rebuild-report``), beside the final partition's ECO stage::

    pavonite_rce netlist            58 s
    pavonite_rce place              61 s
    pavonite_rce cts               435 s
    pavonite_rce global_route      651 s
    pavonite_rce total            1448 s (0 h 24 min)

Detailed route
--------------

At 12 threads, from 18:03 UTC, beside the final partition's ECO stage (6 threads) until 19:05,
the final top's stages to global route and a CI run of 8 jobs for about 20 minutes::

    pass         0       1      2     3     4     5     6     7     8 to 33    34
    violations   15,616  1,877  991   53    8     6     5     5     5 to 2     0
    minutes      27.4    31.2   29.4  19.2  6.6   2.5   2.4   2.6   about 17   

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 17:22:48, elapsed time = 02:18:55, memory = 22431.60 (MB), peak = 26783.1

The route ended with 0 violations after 35 passes; the router took 2 h 18 min 55 s and peaked at
26.8 GB, and the stage (with fill and its SDC) 8,539 s. top_route_04 and top_route_05, with the
tree stage's former hold repair, had met 15,633 violations in their first pass and 0 after their
seventh (2 h 14 min and 2 h 31 min); this route took 27 more passes over the last 5 to 2
violations, about 17 minutes.

.. image:: images/top_route_06.png
   :width: 320

The routed base top before its ECO stage (``flow/common/place_image.tcl`` on ``5_route.odb``): the
four partitions and the spine between them with its SRAMs and wires.

Not run
-------

The ECO stage, final stage, sign-off run and own checks of this top.
