top_route_03: the top rebuilt on the rebuilt partition, routed to zero violations
==================================================================================

The top from synthesis at commit 699dce0 (the flow of top_route_02), on views of the rebuilt
partition (channel_rebuild_01) written from its global route, since the routed partition was not
ready when the top started::

    VIEW_SOURCE=5_1_grt VIEW_DIR=build/views/channel_grt ... flow/stripe_channel/views.tcl
    make top-global-route TOP_VIEWS=build/views/channel_grt TOP_VIEW_TARGET=
    make top-route TOP_VIEWS=build/views/channel_grt TOP_VIEW_TARGET= TOP_ROUTE_CORES=12

These views put the partition's registers at 211.0 ps behind its clock pin at SS (213.0 ps in the
routed views) and its SRAMs at 134.2 ps, before the partition's ECO stage retimes them.

Stages
------

======================== ==================================== ====================================
Stage                    top_route_02                         top_route_03
======================== ==================================== ====================================
placement                WNS 0.0 ps, 38,457 cells, 26.4%      +11.8 ps, 38,376 cells, 26.4%
builder's tree           380 to 560 ps, mean 429 ps           373.4 to 522.1 ps, mean 421.5 ps
after tuning (estimate)  435.8 to 532.2 ps, 1,041 buffers     456.9 to 524.5 ps, 1,155 buffers
hold repair at the tree  221 (stopped at -39.4 ps)            1,115, +1.0% area, 9,339 endpoints
                                                              and -88.0 ns TNS before repair
global route             0 overflow, setup +1.5 ps            0 overflow, setup +0.1 ps, hold
                                                              +10.0 ps, 451 hold buffers
detailed route           first pass 72 min, 15,871            first pass 42 min, 16,190; 0 after
                         violations, stopped                  18 passes, 2 h 45 min
======================== ==================================== ====================================

Detailed route by pass (violations)::

    0: 16190  1: 2034  2: 1400  3: 50  4: 10  5: 10  6 to 16: 2 to 4  17: 0

The route took 2 h 45 min at 12 threads with a peak of 28.2 GB, sharing the machine with the
partition's ECO stage and the final partition's route, so the threads averaged 605% of a core.
The first five passes took 37, 46, 37, 25 and 13 minutes, and the later ones about 3 minutes in
all.

A first attempt at 8 threads was killed by the kernel for memory in its second pass, at 25.7 GB,
while the partition's ECO stage (10.4 GB) and the final partition's route ran beside it::

    Out of memory: Killed process 22123 (openroad.bin) total-vm:26335472kB, anon-rss:25621784kB

The top's route now runs at 12 threads (commit 8ebcf29), and the flow runs it after the partition.

Route time
----------

While the route ran, the threads were sampled every 20 s: 700 to 800% of the 8 threads most of
the time, with a single thread for one to two minutes at the end of some batches. The time is the
work itself and not an idle tail. In 20 um bins the spine holds 7,000 to 9,600 cell pins a bin
(17 to 24 pins per square micron, power pins included) and its cells fill 50 to 80% of the spine's
10 um bins, 97% in the bottom row. M1 and M2 carry 364,600 of the 506,200 route guides. The first
pass was faster than top_route_02's on the same flow (42 and 72 min), which ran beside other jobs,
so its pass time is not a measure of the grid change.

Hold at the tree
----------------

9,339 endpoints missed hold before the tree stage's repair, most of them scan inputs and the
launcher's skid registers. One path read at FF on the tree before repair: the launching register
sits on a group branch of 17 BUFx4f delay buffers from the port (240.8 ps) and the capturing one
below the builder's tree, whose wires carry about 170 ps of the delay (447.3 ps). Delay buffers
speed up at FF and the wires hardly do, so groups tuned to one target at SS part at FF. A trial of
the tree stage with the builder's buffers at most 50 um apart gave 7,961 endpoints and -62.3 ns
before repair and the same +0.9% area of hold cells, so that alone does not remove it.

Timing of the routed database
-----------------------------

An own quick look, not the sign-off's: the routed database before the ECO stage, extracted with
the platform's rules, the rebuilt partition's routed views, ``func``::

    SS  worst slack max 55.7   tns max 0.0   worst slack min -75.0   tns min -5700.9
    FF  worst slack max 250.4  tns max 0.0   worst slack min -56.2   tns min -11090.2

Setup holds at both corners with no slew violator. Hold misses on scan inputs and on the
completion unit's B-channel registers behind the AXI input ports.

ECO stage
---------

``make top-final TOP_VIEWS=build/views/channel_grt TOP_VIEW_TARGET= TOP_ROUTE_CORES=12``, the
first run of the shared ECO script on a routed top, stopped in its setup repair::

    [INFO FLW-0934] u_completion_queue.u_sram.u_macro clock 338.4 to 478.2 ps through 8 delay buffers, registers' mean 496.0 ps
    [INFO RSZ-0038] Inserted 60 buffers in 71 nets.
    [INFO FLW-0933] 21 launching registers upsized: ...
         170* |       2 |      60 |       17 |      0 |     3 |    +0.0% |   15.896 | ...
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 203 GRT-0703

The setup repair works toward its 30 ps margin (+15.9 ps reached, 102 endpoints below it) and
reads its changes with global-route parasitics. One of its changes left a pin that the global
route data of the routed top does not reach. Which pin, and why the partition's runs of the same
script never met it, is not yet found, so the top has no ECO database, final stage or sign-off run
from this layout.

.. image:: images/top_route_03.png
   :width: 320

Not run
-------

The final stage, the sign-off run, the flat timing and clock scripts and the IR analysis on this
layout, since the ECO stage stopped. The top was built from views taken at the partition's global route, so it
is not the top built from the signed-off partition that the sign-off needs.
