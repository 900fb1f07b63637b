top_ir_01: the top's power grid sized from the drop of top_route_01
=====================================================================

The whole sign-off run of top_route_01 read 3.24% of drop on VDD and 3.06% on VSS, both at the
centre of a lower partition, against 2.25%. Each partition draws its own run's 46.8 mW, about 67 mA
a rail, from the top's M7 straps through its M6 supply pins.

Method
------

OpenROAD's ``analyze_power_grid`` on the routed database of top_route_01, with the top's grid
removed and rebuilt from a trial copy of ``flow/pavonite_rce/pdn.tcl``, the kit's sheet and via
resistances, the instance powers of the sign-off run's power analysis, the partitions at
46.76 mW and the bump points of ``bump_sources.tcl``. On the unchanged grid it gave 22.7 mV
(3.24%) on VDD, the sign-off figure. The split by layer comes from the same analysis with one group
of layers made ideal at a time. These figures are estimates: sign-off judges the grid of the next
routed top.

Drop by layer
-------------

VDD, worst point at the centre of ``u_channel_0``:

=============================================== =========== ===========
Layers made ideal                               Old grid    New grid
=============================================== =========== ===========
none                                            3.24%       1.47%
M9                                              2.79%       1.20%
M8                                              2.29%       1.36%
M7                                              2.62%       1.05%
V6, V7, V8                                      2.95%       not run
M1 to M6, V1 to V5 (the partitions' M6 pins)    0.66%       0.20%
=============================================== =========== ===========

Most of the drop lies in the partitions' M6 pins (0.288 um wide, 5.4 um pitch), which carry the
partition's current sideways to the nearest M7 strap, and in M8. M7 had one strap a rail every
10.8 um, and M8 and M9 one 1.6 um strap a rail. Neither M8 nor M9 allows a wire wider than 2 um
(M8.W.5, M9.W.5), so they get more straps, not wider ones.

Change
------

================ ==================================== ==========================================
Layer            Old                                  New
================ ==================================== ==========================================
M7               0.544 um, one a rail each 10.8 um    0.544 um, one a rail each 5.4 um
M8               1.6 um, one a rail each 20 um        two 1.6 um straps 5.2 um apart, each 20 um
M9               1.6 um under each bump column        two 1.6 um straps 5.2 um apart under each
                                                      16 um pad
================ ==================================== ==========================================

The first trial asked for three M8 and four M9 straps 2.6 um apart; pdngen kept every other one,
so the script now asks for the two that it builds (the same shapes, compared box by box).

With the new grid the estimate is 1.47% on VDD and 1.56% on VSS. With the partition's own
0.441% on VDD and 0.453% on VSS (channel_eco_04) the sums are 1.91% and 2.01%, against 3%. The M7 straps take about 20%
of the M7 tracks, twice the old share; M8 and M9 carry no signals.
