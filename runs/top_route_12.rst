top_route_12: the base top through global route with leaf buffers beside their registers
=========================================================================================

``make top-global-route`` on the base partition rebuilt on this machine (the same stages as
channel_rebuild_05; ECO stage 3,798 s), RTL of commit 99dbd27, flow of commit a86b858, 6 threads.
Not detailed-routed: the route takes about 2 h 30 min and did not fit in the session.

Why
---

A clean ``make signoff`` of commit da3af99 ended the base top with SIGNOFF FAIL on items that
``signoff/pending`` did not cover::

    slack:setup/func/SS   -0.000737 ns, m_axi_wready to u_engine.u_writer.read_select[7][1]; 3 of 23203 endpoints miss
    clocks:slew/func/TT   130.58 ps (at most 60), u_desc_queue.head_fields_q[108]/CLK; 24 of 10760 pins over
    clocks:slew/shift/TT  the same
    record:exceptions 34 (30 recorded), excepted_endpoints 2556 (2552), max_delays_ns 4.2 (3)

Cause of the clock slew, read on a probe
----------------------------------------

A probe top, built in a separate worktree from the partition's global-route views with flow of
commit da3af99, was read with an STA session of the typical libraries on the tree stage's
database (placement estimates, clock on M5). 54 clock pins were over 50 ps, all behind the
descriptor queue's head clock gate. The worst was 125.4 ps on ``clknet_4_15__leaf_u_desc_queue.head_clk``.
That leaf buffer stood at (106.1, 151.2) um, in the channel west of the queue's SRAM
(117.1 to 150.3 um in x). Its 16 registers lay along the SRAM's east edge (x 152.4 to 156.7 um,
y 103.1 to 113.9 um), some 90 um of wire away. The tree builder's own database
(``4_0_built.odb``) had it there too. ``clkbuf_4_14__f`` was the same, with 12 registers.

The tree stage's long-leaf step copies a buffer beside registers more than 40 um away. It matched
only names ``clkbuf_leaf_*``, and the builder names the leaves of a gated clock after their level
(``clkbuf_4_15__f_...``), so it passed these by. The probe's ECO stage (flow of da3af99 with the
hold repair change below) read the leaf at 182.8 ps of slew at SS on the routed extraction. Its
split step then moved 8 of the 16 sinks to a copy and left the other 8 on the far driver::

    [INFO FLW-0945] leaf clkbuf_4_15__f_u_desc_queue.head_clk at 182.8 ps of clock slew split: 8 of 16 sinks
    [INFO FLW-0945] leaf clkbuf_4_13__f_u_desc_queue.head_clk at 104.4 ps of clock slew split: 6 of 12 sinks
    [INFO FLW-0945] leaf clkbuf_4_14__f_u_desc_queue.head_clk at 91.5 ps of clock slew split: 6 of 12 sinks

That fits the 24 pins over at TT in the clean run.

Change (commit 2cdec84): every tree buffer that clocks registers counts in the long-leaf step,
whatever its name. A buffer whose loads are all far (dummy loads aside) moves beside them, since a
copy would leave it driving nothing. On the same probe placement the tree stage then copied 39
leaves and moved 6. The clock pins over 50 ps at TT fell from 54 to 0, and the tree's range at
global route was 569.1 to 617.5 ps against 569.3 to 619.2 ps.

On this top::

    [INFO FLW-0945] 28 leaf buffers copied beside registers more than 40 um away, 9 moved beside them
    clock at global route, round 4: 10335 sinks from 503.3 to 576.9 ps, mean 542.1 ps

The same STA reading of the global route database (placement estimates, typical libraries, the
partition's typical view) finds 22 clock pins over 50 ps and one over 60 ps:
``u_control.vol_req_index[2]`` at 79.6 ps on ``clknet_leaf_21_fab_clk``, a ``fab_clk`` leaf. The
ECO stage's split step looks only at ``core_clk`` registers, so it will not split that leaf. This
is a miss of the current flow, not yet mended.

Setup on the input paths
------------------------

The ECO stage repaired setup with a 30 ps margin and then hold with the repair's default setup
margin of 0, with every input read 10 ps earlier. Change (commit a86b858): the top's hold repair
leaves 20 ps of setup slack (``ECO_HOLD_SETUP_MARGIN``). The partitions keep 0.

On the probe's ECO stage, after the repairs and on estimates::

    [INFO RSZ-0046] Found 1949 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 721 hold buffers.
    eco repaired, on estimates
    worst slack max 29.1
    worst slack min 15.0

So the setup margin left the hold repair its full 15 ps margin on that probe. The probe's
``m_axi_wready`` paths at its global route had no hold buffer and 12.3 ps of setup slack, through
a BUFx2 and an AO21x1 that drive the writer's wide fanout. So the clean run's -0.74 ps may come
from the hold buffers or from the extraction after the route. The probe stage was stopped in its
route to free the machine, so its extracted figures after the route were not read. This top has
not been through the ECO stage.

This top at global route
------------------------

After the stage's repairs::

    worst slack max -1.6
    tns max -1.6
    worst slack min 8.8
    [INFO FLW-0973] core reset stages meet setup (4.6 ps): not moved
    Total overflow 0 / 0 / 0, wirelength 668,417 um, 2,029 hold buffers inserted

Setup is 1.6 ps short at one endpoint on global route estimates, and hold is 1.2 ps inside its
10 ps margin. The ECO stage repairs both on the extraction. Stage times: global place 194 s,
place 93 s, tree 1,046 s, global route 1,422 s.

Not run: the detailed route, the ECO stage, the final stage, the sign-off run, the own checks
and the hand-off set. The record items stay in ``signoff/pending`` until a whole run of the top
of the current RTL is recorded.
