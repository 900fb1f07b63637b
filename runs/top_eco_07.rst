top_eco_07: the ECO stage on the base top of the current RTL (in its third route attempt)
=========================================================================================

``make top-eco`` on the routed database of top_route_10, flow of commit 64fe303, 12 threads, from
01:04 UTC. This record was written while the stage's detailed route was in its third attempt; the
stage had not ended, so there is no final stage, sign-off run or own check of this top yet.

Changes of the stage (commit 64fe303)
-------------------------------------

- The clock step judges a group late when it ends more than 40 ps after the top registers' mean
  at SS (``ECO_CLOCK_LATE_SLOW``), as well as 35 ps at FF. top_route_09's window at global route
  was 114.7 ps at SS with 88.9 ps at FF, so a bound at FF alone left the slow tail.
- Its tuning cells now include the tree stage's newer ones: ``clkgrt_*`` and the BUFx4f delay
  buffers of the branches built from the port (``clkbranch_*``).
- ``flow/pavonite_rce/eco_reset_stages.tcl`` runs first. When a path from the core reset's
  stage 1 or stage 2 misses setup, it moves both flops and their output inverters to the placed
  cell location whose farthest handshake gate is nearest. It then takes out the buffers of their
  nets for the stage's repairs to rebuild, and clocks both flops from a copy of stage 1's leaf
  beside them. On this top the stages met setup and nothing moved. For the final top it was
  tried on top_final_grt_06's database, on placement estimates, followed by the repairs as this
  stage runs them: 4 cells moved to 122.5 219.5 um (farthest gate 207.2 um), 19 buffers came out,
  and the worst of the seven handshake outputs went from -107.1 to +23.8 ps. The stage 1 leaf
  then ended 32.7 ps after the mean at SS and 40.8 ps at FF, and the clock step took out three
  of its tuning cells. top_final_grt_04 had moved the stages at placement instead, where the
  later repairs left 112 ps of unbuffered wire behind the moved inverter (-65.1 ps).

Extraction and repairs
----------------------

The stage's own extraction of the routed database, both corners, before its changes::

    worst slack max -4.3
    tns max -4.3
    worst slack min -28.2
    eco before: 13 slew and 0 capacitance violations

The clock step (arrivals with the source latency and the constraints' derates)::

    [INFO FLW-0973] core reset stages meet setup (2.4 ps): not moved
    [INFO FLW-0940] clock before: 10328 top registers, SS late 495.2 to 589.3 ps (mean 534.9), FF early 260.2 to 330.6 ps (mean 295.0)
    [INFO FLW-0942] 18 tuning buffers taken out above 32 late groups
    [INFO FLW-0943] 25 hold buffers taken out in front of the registers of the 32 moved groups
    [INFO FLW-0946] 12 leaf nets split
    [INFO FLW-0940] clock after: 10328 top registers, SS late 495.2 to 581.1 ps (mean 534.4), FF early 260.2 to 330.6 ps (mean 294.8)

Of the 18 tuning cells taken out, 15 were ``clkgrt_*`` and 3 were branch delay buffers; the step
before this commit would have found none of them. The latest groups left are three leaves of the
writer's head clock gate, 46 ps after the mean at SS and 35 ps at FF, which have no tuning cell
of their own.

The repairs on placement estimates of the changed nets: slew repair inserted 51 buffers,
setup repair took the worst slack from +3.3 to +30.4 ps (its margin 30 ps), and hold repair
inserted 2,118 buffers and ended at +9.7 ps against its 15 ps margin (RSZ-0064), with every input
10 ps earlier. 2,195 cells were added and 26 resized.

Detailed route
--------------

The route stopped twice on DRT-1231, each time on a scan enable pin of the plan queue that the
repairs had not touched, and the stage took out the wires of that cell's nets and started again::

    attempt 1   u_engine.u_plan_queue.gen_entry[7].slot_q[7]/SE    after 13 min of pass 0
    attempt 2   passes 0 and 1: 7,222 and 2,080 violations (31.8 and 31.4 min),
                then u_engine.u_plan_queue.gen_entry[1].slot_q[65]/SE early in pass 2
    attempt 3   running

top_eco_05 routed its ECO from 4,408 violations after pass 0; this stage's 2,195 new cells, most
of them hold buffers, gave 7,222. Both pins are added to ``ECO_ACCESS_PINS_FILE``
(``flow/pavonite_rce/eco_access_pins.txt``) for the stage's next run; the running stage had read
the file at its start. The file is an input of the stage, so the next ``make top-eco`` runs the
stage again from its repairs.

Not run: the end of the route, the stage's extraction after it, ``make top-final``, the sign-off
run, the own checks and the hand-off set of this top.
