channel_rebuild_02: both partitions rebuilt from an empty build folder on a new machine
=======================================================================================

The machine was replaced between sessions, and the build folder with it. Both revisions of the
partition were rebuilt from synthesis with the committed flow at commit 63fad6c, side by side, each
at the pinned 6 threads::

    make channel-views
    make channel-views REV=final

Stage times
-----------

``make rebuild-report`` and ``make rebuild-report REV=final``. The two revisions shared the
machine with each other, and from the base's views on with the base top's tree, global and
detailed route.

============== ========== ==========
Stage          base       final
============== ========== ==========
netlist        40 s       56 s
synthesis      12 s       11 s
floorplan      55 s       57 s
placement      202 s      218 s
clock tree     158 s      213 s
global route   293 s      388 s
detailed route 4,489 s    5,591 s
ECO            2,934 s    9,102 s
final, views   117 s      134 s
total          2 h 18 min 4 h 22 min
peak memory    11.9 GB    12.4 GB
============== ========== ==========

Placement is global and detailed placement together. The base detailed route ended clean in 7
passes (10,802 violations after the first, 14 min; 2,182 after the second, 22 min; 1,738 after the
third, 19 min; then 42, 3, 3 and 0).

The ECO stage's router walks the whole die in its first passes, however few nets the repairs
changed: the base ECO stage's first pass took 13 min at 6 threads for the 1,030 cells that it
added, against 14 min for the first pass of the full route. A probe on the routed base database
(not a flow stage) marked the wire type of every routed net but 118 as fixed and took out those
118 nets' wires: the router's first pass was still on course for about 22 min at 3 threads (30%
after 6.5 min) before it was stopped. Fixed wires do not shorten the pass; its time is the walk
of the die, not the number of nets to route.

Base
----

Every figure of channel_eco_05 and channel_rebuild_01 came back. The ECO stage's own extraction
after its route::

    worst slack max 21.8
    tns max 0.0
    worst slack min 10.1
    eco after: 0 slew and 0 capacitance violations

with the same 1,030 cells added (976 hold buffers) and 5 resized, and the views give the same
register mean of 213.0 ps at SS and first SRAM at 186.7 ps. The whole sign-off run::

    signoff run signoff/stripe_channel.toml -D rev=base -j 3 --out ...
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=19890 ... cell_area_um2=3074.3 wire_length_um=2.6192e+05 power_mw=46.849
      period_ns=1 setup_slack_ns=0.02176 hold_slack_ns=0.008805 timed_endpoints=14580 ...
    SIGNOFF PASS stripe_channel-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 18 minutes at 3 jobs beside the top's detailed route.

Final
-----

Every figure of channel_final_eco_01 came back, its weaknesses with them. The ECO stage stopped
on DRT-1231 at the same pin as before and went on after taking out the wires of its cell's nets::

    [ERROR DRT-1231] Pin u_delta_q.delta_data\[171\]$_DFF_P_/SI does not have access point
    [INFO FLW-0937] DRT-1231 on u_delta_q.delta_data\[171\]$_DFF_P_/SI: wires of 5 nets taken out, route attempt 2

and its route again ended at 1,079 markers after 64 passes (``Number of violations = 1079``), in
the datapath column. Its own extraction after the route::

    worst slack max 17.1
    worst slack min 13.8
    eco after: 0 slew and 0 capacitance violations

with the same 1,023 cells added (969 hold buffers) and 20 resized. The first attempt's two passes
(16 and 17 min) were lost to the error, and the 62 passes after the fourth, at about 1,100
markers, took most of the rest: the ECO stage is 2 h 32 min of the revision's 4 h 22 min.
``make rebuild-report REV=final`` gives 9.9 GB as the peak of the logs that carry a peak line;
the router's own report peaked at 12,711 MB (12.4 GB), which the table gives.

The whole sign-off run::

    signoff run signoff/stripe_channel.toml -D rev=final -j 3 --out ...
    PASS  drc          3 of 3 items passed, 1177 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=24526 ... cell_area_um2=3648.9 wire_length_um=2.861e+05 power_mw=48.01
      period_ns=1 setup_slack_ns=0.017144 hold_slack_ns=0.010701 timed_endpoints=15344 ...
    SIGNOFF PASS stripe_channel-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check now has the row of channel_final_eco_01 to compare with, and every figure
matches it. As there, the DRC deck ran on 36 of the die's 165 windows, so the 1,079 router markers
in the datapath column are still not all judged; they stand as a weakness of this database.

Not run
-------

The own checks of the partitions (utilization, SLVT share, scan shift) were not run on these
databases. Every figure above matches channel_rebuild_01 and channel_final_eco_01, whose own
checks are in those records, but those checks were not repeated here. No hand-off set was built.
