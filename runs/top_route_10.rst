top_route_10: detailed route of the base top of the current RTL
================================================================

The base top of top_route_09 (the RTL of commits 5bfb6b7 to 211bbee and 99dbd27, on the flow of
commit b422f34), routed from its global route database at 12 threads::

    make top-route

Every earlier stage was current (``global_route: up to date``), so the route started from
top_route_09's last try: no overflow, setup +0.78 ps and hold met after the stage's repairs,
flat window at global route 114.7 ps at SS and 88.9 ps at FF.

Detailed route
--------------

From 22:21 UTC, with only light probes (one or two threads) beside it::

    pass         0       1      2      3     4     5     6
    violations   16,359  2,031  1,145  68    9     9     0
    minutes      28.1    42.8   36.9   23.7  1.2   0.2   22.3

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:59:26, elapsed time = 02:35:12, memory = 22239.91 (MB), peak = 26558.77 (MB)

The route ended with 0 violations after 7 passes. The router took 2 h 35 min and peaked at
26.6 GB, and the stage took 9,540 s (2 h 39 min) with fill and its SDC, against 10,285 s for
top_route_08 on an oversubscribed machine and 8,539 s for top_route_06 alone. The last pass
spent 22 minutes on the 9 markers that passes 4 and 5 had left.

The routed database went to the ECO stage as it is (top_eco_07). No layout picture is committed
for this run: the picture of the routed top is drawn from the final stage's database.
