top_route_08: detailed route of the base top of the changed RTL
================================================================

The base top of top_route_07 (commit f74ac99: the RTL of commits 5bfb6b7 to 211bbee on the flow of
commit f9990c1 and after), routed from its global route database::

    make top-route

Every earlier stage was current (``global_route: up to date``), so the route started from
top_route_07's global route: 0 overflow, setup +0.33 ps after repair, flat window 98.6 ps at SS.

Detailed route
--------------

At 12 threads, from 09:52 UTC. For its first 85 minutes the final top's stages from global
placement to global route ran beside it (6 threads), with three placement variants of
top_final_grt_04 (3 threads each). The machine was then oversubscribed: up to 27 threads on 15
cores. The first four passes took 156 minutes against 107 in top_route_06::

    pass         0       1      2      3     4     5 to 25   26
    violations   15,945  1,868  1,270  59    12    7 to 2    0
    minutes      34.3    54.7   42.1   24.9  8.7   about 5

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 22:06:01, elapsed time = 02:48:22, memory = 23975.72 (MB), peak = 28402.74 (MB)

The route ended with 0 violations after 27 passes. The router took 2 h 48 min and peaked at
28.4 GB, and the stage took 10,285 s (2 h 51 min) with fill and its SDC. top_route_06 took
8,539 s for the same stage on a machine without other runs.

The routed database went to the ECO stage as it is (top_eco_06). That record gives the routed
clock, which is later and wider than this top's tree stage estimated, and why that stage was
stopped. No layout picture is committed for this run: the stage after it wrote no database, and
the picture of the routed top is drawn from the final stage's.
