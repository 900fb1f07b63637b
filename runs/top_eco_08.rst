top_eco_08: the base top of the current RTL, detailed route and ECO stage (in its third route attempt)
======================================================================================================

The base top of top_route_12 (RTL of commit 99dbd27, global route on the flow of commit a86b858)
taken on by ``make top-route`` and ``make top-eco``, 12 threads, flow of commit 95582ae, in the
build folder that top_route_12 left. This record was written while the ECO stage's detailed route
was in its third attempt; the stage had not ended, so there is no final stage, sign-off run or own
check of this top yet. The base partition is the one rebuilt
for top_route_12 (its stages as channel_rebuild_05). The tree stage's change of commit 95582ae is
a comment, so its stage, the global route and the route were adopted (``STAGE_ADOPT=1``) and not
run again.

Why
---

A clean ``make signoff`` of commit da3af99 ended the base top with SIGNOFF FAIL on setup at SS
(-0.74 ps at 3 endpoints from ``m_axi_wready``), on clock-pin slew at TT (130.6 ps at 24 pins
behind the descriptor queue's head clock gate) and on the record of the exceptions. Commits
2cdec84 and a86b858 (top_route_12) changed the tree stage's long-leaf step and the ECO stage's
hold repair. At global route one ``fab_clk`` leaf still read 79.6 ps at TT on estimates.

The change of this run (commit e31b344)
---------------------------------------

``clknet_leaf_21_fab_clk`` has two registers on opposite sides of its buffer:
``u_control.phase_word_q[9]`` 64.5 um west and ``u_control.vol_req_index[2]`` 99.7 um east. The
tree stage's long-leaf step found both far and moved the buffer to their mean location, which is
beside neither. The ECO stage's leaf split grouped the registers of ``core_clk`` alone, so it
passed the leaf by. Had it taken the leaf, it would have moved the wrong register: it counted the
builder's dummy load as a sink and chose the half whose middle lay farther along the axis
(64.5 against 64.4 um).

The split now groups the registers of every clock, leaves the dummy loads on the driver, moves the
half that holds the register farthest from the driver, and runs up to three rounds. A probe of
the step on top_route_12's global-route database, on placement estimates: clock pins over 50 ps
at SS fell from 46 to 16, worst 89.9 to 50.9 ps.

Detailed route
--------------

12 threads, 1 h 49 min (6,530 s for the stage), peak 26.9 GB::

    pass         0       1      2    3    4 to 21        22
    violations   10,549  1,333  835  39   12 down to 4   0

Wire length 573,850 um, 526,071 vias.

ECO stage
---------

The stage's extraction of the routed database, both corners, before its changes::

    worst slack max -9.7
    tns max -27.3
    worst slack min -18.5
    eco before: 17 slew and 0 capacitance violations

The clock step::

    [INFO FLW-0973] core reset stages meet setup (33.7 ps): not moved
    [INFO FLW-0940] clock before: 10328 top registers, SS late 509.2 to 619.6 ps (mean 568.7), FF early 252.8 to 359.3 ps (mean 320.5)
    [INFO FLW-0942] 12 tuning buffers taken out above 39 late groups
    [INFO FLW-0943] 86 hold buffers taken out in front of the registers of the 39 moved groups
    [INFO FLW-0945] round 1: leaf clkbuf_leaf_21_fab_clk at 78.4 ps of clock slew split: 1 of 2 registers to clkbuf_leaf_21_fab_clk_split
    [INFO FLW-0945] round 1: leaf clkbuf_leaf_8_u_engine.u_launcher.gen_pair\[1\].data_clk at 55.6 ps of clock slew split: 14 of 28 registers to ..._split
    [INFO FLW-0945] round 1: leaf clkbuf_3_1__f_u_engine.u_slots.label_clk at 57.3 ps of clock slew split: 9 of 18 registers to ..._split
    [INFO FLW-0946] 3 leaf nets split
    [INFO FLW-0940] clock after: 10328 top registers, SS late 509.2 to 613.3 ps (mean 568.0), FF early 252.8 to 359.3 ps (mean 320.1)

The ``fab_clk`` leaf was split in the first round, the register farthest from its buffer moved to
the copy; round 2 found no leaf over 55 ps at SS. The latest groups left are two leaves of the
writer's head clock gate, 44.6 ps after the mean at SS, which have no tuning cell of their own.

The repairs: slew repair inserted 41 buffers in 59 nets and resized 5 cells; setup repair (margin
30 ps) resized 36 cells, removed 12 buffers and inserted 12; hold repair (margin 15 ps, every input 10 ps
earlier, 20 ps of setup slack left on each path) inserted 979 hold buffers for 2,813 endpoints.
2,365 cells were added and 43 resized. On estimates after the repairs::

    eco repaired, on estimates
    worst slack max 30.1
    worst slack min 15.0

The route stopped twice on DRT-1231, each time on a pin of a writer register that the repairs had
not touched, and the stage took out the wires of that cell's nets and started again::

    attempt 1   u_engine.u_writer.gen_buffer[2].data_q[160]/SI and gen_buffer[0].strb_q[18]/SI
                in pass 1, after pass 0 with 4,402 violations
    attempt 2   passes 0 and 1: 4,722 and 646 violations, then u_engine.u_writer.aw_spare_beat[2]/SE
                in pass 2
    attempt 3   running

Each attempt costs about an hour before it reaches the pass where the last one stopped.
``flow/pavonite_rce/eco_access_pins.txt`` is left as it was, so that the stage's result, when it
ends, stays the result of the committed flow. A run of the stage from a clean build of the same
commit is expected to meet the same stops, since the route repeats at its pinned thread count.

Layout picture of the routed database before the ECO stage (``5_route.odb``), the partitions as
their abstracts: ``images/top_eco_08.png``.

.. image:: images/top_eco_08.png
   :width: 320

Not run: the end of the stage's route, its extraction after the route, ``make top-final``, the
sign-off run, the own checks and the hand-off set of this top. The record's figures in
``runs/signoff.csv`` stay top_eco_05's, and the three record rows stay in ``signoff/pending``.
