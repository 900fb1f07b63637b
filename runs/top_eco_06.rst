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
branch loop had not settled. The late end of the window has not been traced to its groups; the
names of the extracted file no longer match the database once the stage renames its instances,
so the probe on ``5_route.odb`` with ``6_1_eco_before.spef`` did not load.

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
41 min at a peak of 30.7 GB.
