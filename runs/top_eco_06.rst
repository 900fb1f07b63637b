top_eco_06: the ECO stage on the base top of the changed RTL
============================================================

``make top-eco`` on the routed database of top_route_08 (commit f74ac99, 12 threads), from
12:46 UTC.

Extraction before the stage's changes
-------------------------------------

The stage's own extraction of the routed database, both corners::

    worst slack max -10.6
    tns max -11.5
    worst slack min -42.6

Clock step
----------

The routed tree is much later and wider than the tree stage's estimates (registers 488.8 to
543.2 ps at SS, mean 520.4 ps, in top_route_07)::

    [INFO FLW-0940] clock before: 10328 top registers, SS late 488.6 to 626.0 ps (mean 572.3), FF early 235.1 to 369.2 ps (mean 321.4)
    [INFO FLW-0952] clkbuf_4_7_0_core_clk_regs moved from 86.8 149.8 to 131.5 109.3, 64.8 um of detour between clkbuf_3_3_0_core_clk_regs and wire9374
    [INFO FLW-0942] 15 tuning buffers taken out above 270 late groups
    [INFO FLW-0943] 229 hold buffers taken out in front of the registers of the 270 moved groups
    [INFO FLW-0946] 9 leaf nets split
    [INFO FLW-0940] clock after: 10328 top registers, SS late 488.6 to 615.8 ps (mean 565.0), FF early 235.1 to 354.4 ps (mean 317.9)

top_eco_05's routed tree had its top registers at 485.9 to 557.5 ps at SS (mean 512.3 ps). Here
the top registers alone span 127 ps at SS and 119 ps at FF after the clock step, against a flat
window limit of 100 ps for all registers, partitions included. The tree stage of top_route_07 had
given 64 register groups a branch of their own from the port, where top_route_06 gave 29, and its
branch loop had not settled.

A probe read ``5_route.odb`` with the stage's extraction before its changes
(``6_1_eco_before.spef``, after the stage's renaming of instances, ``flow/common/unique_names.tcl``).
The latest top register at SS is one of the writer's W skid entries, behind five tuning buffers
and its entry's clock gate::

    core_clk (in)                                    65.5
    wire9372, clkbuf_0_core_clk                     193.6   88.6 ps for the second, 12.4 fF
    clkbuf_1_0_0_core_clk                           229.0   47.6 fF
    clkbuf_leaf_15_core_clk                         361.4   132.4 ps, wire from clkbuf_1_0_0
    clktune_251 to clktune_563 (5 x BUFx4f)         460.8
    gen_buffer[0].u_entry_gate.u_icg/GCLK           492.2
    clkbuf_0, clkbuf_1_0__f (54.4 fF), clkbuf_leaf_26 (63.6 ps)   616.8
    u_engine.u_writer.gen_buffer[0].data_q[6]/CLK   626.0

Two of those five tuning buffers (``clktune_562_cell``, ``clktune_563_cell``) are among the 15
that the clock step took out. The gated tree below the clock gate takes 134 ps on the extracted
wires. The group had been tuned to its target with the tree stage's estimates.

The same clock path on top_route_07's global route database, with the flow's global route
estimates (``estimate_parasitics -global_routing``), reaches the register at 604.3 ps at SS:
``clkbuf_leaf_15_core_clk`` 116.2 ps against 132.4 ps extracted, the gated tree 128.9 ps against
133.8 ps. The extracted clock is 21.7 ps later on this path than the global route estimate. The
tree stage tunes its groups on placement estimates, which put every top register at or before
543.2 ps. The larger part of the lateness was therefore visible at global route, after the tree
stage had set its tuning buffers. The flat window of ``make metrics-clock-stage`` at global route
(98.6 ps, top_route_07) is read without the constraints' derates (0.95 early, 1.05 late) and
from the ``core_clk`` pin. The clock step's figures above are read with them, from the clock's
source.

Repairs
-------

Setup (margin 30 ps): 55 endpoints, +30.1 ps after repair. The registers whose clock the step
brought earlier lost 229 hold buffers. Hold (margin 15 ps, with the partitions' early derate of
0.90 and every input 10 ps earlier): 2,243 endpoints at first, -52.6 ps at worst. The repair
stopped at -4.7 ps on ``u_desc_queue.input_fields_q[46]`` (RSZ-0064, unable to repair all hold
checks within margin). It added 153 hold buffers, and the stage added 3,365 cells in all.

Detailed route
--------------

The pin listed in ``flow/pavonite_rce/eco_access_pins.txt`` lost its cell's 5 nets before the
first attempt. The first pass met 11,484 violations, where top_eco_05's met 4,408, and took
41 min at a peak of 30.7 GB. The second left 2,472 violations after 26 min. In the third pass the
router stopped on a pin that the earlier routes had not met::

    [ERROR DRT-1231] Pin u_engine.u_intake.channel_seq\[7\]$_SDFFE_PN0P_/SE does not have access point
    [INFO FLW-0937] DRT-1231 on u_engine.u_intake.channel_seq\[7\]$_SDFFE_PN0P_/SE: wires of 5 nets taken out, route attempt 2

The stage's retry took out the wires of that cell's nets and started the route again from its
first pass, at 14:40 UTC, with a peak of 34.0 GB so far. The second attempt would have ended
after the session's landing time, so it was stopped in its first pass. The stage wrote no
database. The pin is now listed in ``flow/pavonite_rce/eco_access_pins.txt`` for the next run of
this stage on a route where it can be met.

Not run: the end of the ECO route, the final stage, the layout picture, the sign-off run, the own
checks and the hand-off set. The base top of the current RTL is therefore not signed off. The
clock figures above also say that its tree stage needs work before this stage runs again: with
the top registers alone spread over 127 ps at SS after the clock step with the derates (about
121 ps without them), the flat window would miss its 100 ps limit.
