top_cts_02: pavonite_rce clock tree with branches from the port and a tuned register tree
==========================================================================================

The second clock tree of the top, on the placement of top_place_03, with the partition views of
channel_route_01 (``TOP_VIEWS``). It replaces the trunk of top_cts_01, whose registers spread from
281 to 738 ps at SS and took 9,215 hold buffers.

Structure
---------

``cts_pre.tcl`` takes the partition and SRAM clock pins off the net, and the tree builder builds
the tree of the top's own registers and clock gates from the port. ``cts_post.tcl`` then:

- gives each partition and SRAM clock pin a branch of its own from one BUFx24 at the port, BUFx12f
  drivers no more than 80 um apart behind BUFx4f delay buffers;
- groups the top's registers by the clock gate above them, or by their leaf buffer where no gate
  is, and brings each group to one target, the 80th percentile of the builder's arrivals or the
  earliest mean that the partitions' shortest branches allow, whichever is later. Early groups get
  delay buffers ahead of their root; late ones get a branch from the port like a partition;
- times each branch: a partition so that its registers, 244 ps behind its pin in channel_route_01,
  land on the top's mean, an SRAM 35 ps ahead of that mean.

.. image:: images/top_cts_02.png
   :width: 300

The floorplan at this stage: the four partitions (blue) with the 8.64 um middle and north
channels and the 12 um west channel, and the top's three SRAMs (green) in the spine.

Three tries on the way, each read on the tree database before repair (``4_0_tree.odb``):

- Feeding late groups from a net higher up the builder's tree loaded the upper nets and slowed
  every group below them; repeated for three rounds, the spread grew from 58 to 680 ps.
- Balanced at SS alone, the late groups were leaves that the builder reached over 100 um of wire.
  Wire hardly speeds up at FF, so these registers were 554 ps late at FF against 275 for the rest,
  and hold repair ran out of buffers (RSZ-0060 after 9,927).
- With 38 extra branches on a BUFx12f at the port, the partitions' shortest branches arrived 40 ps
  later. The port buffer is a BUFx24, and the target is raised once the branches exist.

Result
------

Arrivals at the top's registers before repair, placement parasitics::

    registers from the builder: 402.4 to 580.2 ps, mean 461.2 ps; target 514.5 ps
    registers 466.6 to 570.2 ps, mean 535.6 ps, 871 tuning buffers

================================ ================== ==================
Figure                           top_cts_01         top_cts_02
================================ ================== ==================
top registers at SS              281 to 738 ps      467 to 570 ps (1st to 99th percentile 517 to 552)
top registers at FF              not read           225 to 315 ps (251 to 303)
partition clock pins at SS       264 to 341 ps      286 to 293 ps
SRAM clock pins at SS            not read           485 to 515 ps
hold endpoints before repair     5,777              9,803 (hold margin 10 ps)
hold buffers                     9,215              6,992, HB delay cells allowed
setup WNS at SS after repair     -119.7 ps          +0.7 ps
================================ ================== ==================

The hold endpoints are mostly scan inputs: adjacent flops of a chain under different branches of
the tree, 50 ps apart at FF after tuning at SS, with 5% derates on both sides of each check. The
top's registers and the partitions' therefore meet on a mean of about 536 ps at SS, which leaves
the flat insertion delay under its 595 ps, but the figures are placement estimates.

Global route
------------

Global route did not converge on this tree, in three tries.

The first met ``scan_en`` as one net of 10,616 pins (GRT-0281). The repairs up to placement read
the functional SDC, where case analysis holds ``scan_en`` and ``test_mode`` constant, so nothing
had buffered them. ``flow/pavonite_rce/global_route_pre.tcl`` now runs ``repair_design`` with the
flow SDC loaded, which inserted 490 buffers in 12 nets.

The second and third ran the 30 extra rounds and then began taking the clock spacing rule off one
net at a time (GRT-0273), as top_cts_01 did. Taking the rule off the 1,706 leaf and delay nets
beforehand did not change that. A separate session on the same database with two rounds read the
overflow by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              664648        152826           22.99%             1 /  0 / 184
    M3              894365        289294           32.35%             0 /  2 / 77
    M4              685148        140633           20.53%             1 /  0 / 188
    M5              692276        188648           27.25%             1 /  3 / 184
    M6              480724        118027           24.55%            12 /  0 / 3299
    M7              481356        103948           21.59%             0 /  1 / 61
    Total          3898517        993376           25.48%            15 /  6 / 3993

Most of it is horizontal overflow over ``u_channel_2``, where the partition's abstract blocks M1 to
M6 and M7, the top's highest signal layer by the specification, runs vertically. It comes from a
few nets that must cross the partition: the placement's long-wire buffers between the west edge
and the spine (``net9481``: ``wire9484`` at (7.6, 254.6) to ``wire9485`` at (120.5, 207.6), and
three more), and ``scan_in[1]`` of ``u_channel_3`` from its west pin. The 8.64 um middle and north
channels that could carry them are full of the descriptor, completion and AHB buses. The rest is
vertical overflow of about 280 in the spine.

What follows from this run: the west-edge nets need a path that the floorplan provides. The next
floorplan places the partition scan ports and the buffers of the west-edge nets so that no net
crosses a partition, or widens the middle and north channels within the 12 um that the plan allows,
and is judged at global route before the tree is tuned again. Nothing at the top has been through
detailed routing or the sign-off run.
