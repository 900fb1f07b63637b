top_route_02: the top rebuilt with the writer, tree, grid and density fixes, to the first pass of detailed route
===============================================================================================================

The top from synthesis at commit 8358056 (grid of commit 1438ffd, the same shapes), on the views of
channel_eco_04 copied to ``build/views/channel_eco_04`` with the clock latency file that the views
step now writes (registers' mean 213.0 ps behind the pin at SS). channel_eco_05 differs from it only
in its SRAM clocks and hold buffers, and the registers' latency is the same, so this run judges the
top's fixes; it is not the top that is to be signed off, which must be built from channel_eco_05's
views (``make top-final`` with the default ``TOP_VIEWS``). Commands::

    make top-global-route TOP_VIEWS=build/views/channel_eco_04 TOP_VIEW_TARGET=
    make metrics-clock-stage CLOCK_STAGE=5_1_grt
    make top-route TOP_VIEWS=build/views/channel_eco_04 TOP_VIEW_TARGET=

Changes against top_route_01
----------------------------

- Writer: one-hot read pointer and buffer-not-empty flag in a copy for each 32-bit slice
  (commit 1fc3298).
- Tree: the partitions' branches timed with the latency of their own views (213.0 ps, where 244 ps
  had been set by hand); a register over 40 um from its leaf gets a copy of the leaf beside it; a
  group fed by a branch of its own is timed by its registers' mean, not by the leaf's input;
  ``-balance_levels``.
- Grid: M7 straps every 5.4 um a rail, two M8 and two M9 straps a rail (top_ir_01).
- Placement density 0.50, for the spine's local density.

Stages
------

======================== ==================================== ====================================
Stage                    top_route_01                         top_route_02
======================== ==================================== ====================================
placement                WNS -15.9 ps at SS, 41,373 cells     WNS 0.0 ps, 38,457 cells, 26.4%
builder's tree           383 to 561 ps, mean 432 ps           380 to 560 ps, mean 429 ps
after tuning (estimate)  438.5 to 596.3 ps, 1,161 buffers     435.8 to 532.2 ps, 1,041 buffers
hold buffers             6,109 at the tree, 208 at global     221 at the tree, 526 at global
                         route                                route
global route             0 overflow, setup +0.9 ps            0 overflow, setup +1.5 ps
detailed route, pass 0   17,478 violations, 54 min            15,871 violations, 72 min
======================== ==================================== ====================================

The tree stage's figures carry the constraints' derates and the tree stage's own wire estimate.
The leaf copies moved 4 groups of far registers, among them the two launcher registers that had
176 ps of clock slew. The tree stage's hold repair stopped at -39.4 ps on a few scan inputs of the
writer's buffer (RSZ-0064), which the global route stage repaired.

Flat clock window at global route
---------------------------------

``make metrics-clock-stage CLOCK_STAGE=5_1_grt``: the top's netlist with wires estimated from
placement, the routed channel_eco_05 inside each partition, derates off. The first version of the
check read the tree's branch nets without parasitics, because their buffers still had the nets'
names, and put the completion queue SRAM 135 ps early; the check now names the buffers as the final
stage does. These are estimates, and on top_route_01 the estimate had not matched the routed
arrivals.

============ ================= ================= =================
Corner       top registers     partition sinks   window
============ ================= ================= =================
SS           398.2 to 508.8 ps 430.2 to 503.1 ps 110.6 ps (limit 100)
FF           222.3 to 316.6 ps 245.2 to 302.9 ps 94.3 ps
============ ================= ================= =================

Late arrivals at SS, 10 ps bins (top, partitions, SRAMs)::

      410 ps     16      0    0
      420 ps     20      0    0
      440 ps     18      0    1
      450 ps     43      0   15
      460 ps    872    894   10
      470 ps   4674   5359    1
      480 ps   4282   3432    0
      490 ps    335   1025    0
      500 ps     71     90    0

The bulk of both levels lies within 460 to 510 ps; 54 of the top's registers, the earliest the
reader's AR registers, lie 20 to 50 ps ahead of it and set the 110.6 ps. Their group is one of those
fed by a branch of its own, which the branch tuning had not brought to its target.

Detailed route
--------------

First pass, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    161      0    117      0    172      0     21      0
    EOL                  0    673      0    161      0     66      0      7      0      3      0      0
    Metal Spacing       38    351      0    816      0    123      0     59      0     18      0     11
    Recheck             16   2764      0   1742      0    447      0    156      0     67      0      1
    Short                0   1457     71    548     10    203      9    165     29    363      2      8
    eolKeepOut           0   4008      0    568      0    358      0     25      0     53      0      4

As in top_route_01, M2 holds most of them (end-of-line keep-out, shorts and rechecks at cell pins),
and the pass advances in uneven batches. In 10 um bins of the spine's lower half, the cells fill 50
to 70% at global route with a few bins of 80 to 90% in the bottom row, against 60 to 90% in
top_route_01's routed database, and the most pins in a bin of a row fell from 1,500 to 1,860 to
1,100 to 1,650. The first pass still met only 9% fewer violations and took a third longer. The new M7 straps, twice as many over the whole die with their V6 via arrays, are the other
change in the router's way; which of the two cost the time has not been separated. The run was
stopped in its second pass, at 30% with 11,692 violations after 21 minutes (top_route_01: 12,712
at 30% after 19 minutes), since it could not end before landing; it has no routed database, and the slack, hold, slew
and IR of this layout are not known.

Open
----

- Detailed route time (issue class 7): not fixed by this attempt. The next trial routes the M2
  pins of the spine: cell padding in the spine's lower half, and the M7 straps at their old pitch
  over the spine with the dense pitch over the partitions only, judged by the first pass alone.
- The reader's AR group and the other branch-fed groups: tune each branch by its registers until
  they settle, or feed them from the builder's tree.
- The top built from channel_eco_05's views, its ECO stage and its whole sign-off run.
