Runs
====

====================== ================ ========== ========== ======== ========== ======= ================
Run                    Stage reached    WNS (ps)   TNS (ps)   Hold     Overflow   DRC     Standard cells
====================== ================ ========== ========== ======== ========== ======= ================
channel_place_01       detailed place   +52.9      0          +0.6 ps  not run    -       2,783.9 um2
top_place_01           detailed place   -150.8     -455.3     not read not run    -       6,922.6 um2
channel_cts_01         global route     +2.4       0          met      0          -       not read
top_place_02           detailed place   -143.4     -575.3     not read not run    -       6,932.4 um2
channel_route_01       GDS, sign-off    -18.1      -753.7     +2.9 ps  0          0       3,035.6 um2
top_cts_01             global route     not read   not read   not read overflow   -       not read
top_place_03           detailed place   -33.2      -49.1      not read not run    -       6,922.9 um2
channel_eco_01         GDS, sign-off    -8.5       -129.4     +3.5 ps  0          0       3,004.5 um2
top_cts_02             global route     +0.7       0          +10.0 ps overflow   -       not read
channel_eco_02         GDS, sign-off    -1.7       -1.7       +3.4 ps  0          0       3,004.8 um2
channel_eco_03         ECO route        -6.8       -54.1      +14.5 ps 0          0       not read
channel_eco_04         GDS, sign-off    +21.9      0          +8.3 ps  0          0       3,029.2 um2
top_route_01           GDS, sign-off    -15.1      -58.7      -11.4 ps 0          0       not read
channel_eco_05         GDS, sign-off    +21.8      0          +8.8 ps  0          0       3,074.3 um2
top_route_02           detailed route   +1.5       not read   met      0          15,871  not read
channel_rebuild_01     GDS, sign-off    +21.8      0          +8.8 ps  0          0       3,074.3 um2
channel_final_grt_01   detailed route   +2.2       0          +10.0 ps 0          0       3,377.4 um2
top_route_03           detailed route   +55.7      0          -56.2 ps 0          0       6,751.1 um2
top_route_04           detailed route   +0.02      0          +10.0 ps 0          0       not read
channel_final_eco_01   GDS, sign-off    +17.1      0          +10.7 ps 0          1,079   3,648.9 um2
top_final_grt_01       global route     +0.66      0          +10.0 ps 0          -       not read
top_eco_01             ECO, final       -21.2      -31.4      -74.1 ps 0          6       not read
top_eco_02             ECO route        -66.7      -1,117.6   -59.8 ps 0          stopped not read
top_eco_03             GDS, sign-off    -13.3      -28.9      +3.8 ps  0          301     8,251.2 um2
top_eco_04             GDS, sign-off    +12.8      0          -34.3 ps 0          293     not read
channel_rebuild_02     GDS, sign-off    +21.8      0          +8.8 ps  0          0       3,074.3 um2
top_route_05           detailed route   +0.02      0          +10.0 ps 0          0       not read
top_eco_05             GDS, sign-off    +16.9      0          +3.5 ps  0          0       8,262.1 um2
top_final_route_01     detailed route   +0.66      0          +10.0 ps 0          0       not read
channel_rebuild_03     GDS, sign-off    +21.8      0          +8.8 ps  0          0       3,074.3 um2
top_route_06           detailed route   +0.17      0          +10.0 ps 0          5       not read
top_final_grt_02       global route     +0.71      0          +10.0 ps 0          -       not read
channel_rebuild_04     GDS, sign-off    +21.8      0          +8.8 ps  0          0       3,074.3 um2
top_route_07           global route     +0.33      0          not read 0          -       not read
top_final_grt_03       global route     -31.5      -62.3      not read 0          -       not read
top_final_grt_04       global route     -65.1      -325.5     not read 0          -       not read
top_final_grt_05       global route     -31.5      -62.3      not read 0          -       not read
top_route_08           detailed route   +0.33      0          not read 0          0       not read
top_eco_06             ECO route        +30.1      0          -4.7 ps  0          stopped not read
top_route_09           global route     +0.78      0          +10.0 ps 0          -       not read
top_final_grt_06       global route     -63.0      -246.5     +10.0 ps 0          -       not read
top_route_10           detailed route   -4.3       -4.3       -28.2 ps 0          0       not read
top_eco_07             ECO repairs      +30.4      not read   +9.7 ps  not read   running not read
channel_rebuild_05     GDS, sign-off    +21.8      0          +8.8 ps  0          0       3,074.3 um2
top_route_11           global route     +0.78      0          +10.0 ps 0          running not read
top_final_grt_07       global route     -45.1      -45.1      +10.0 ps 0          -       not read
top_route_12           global route     -1.6       -1.6       +8.8 ps  0          -       not read
top_eco_08             ECO repairs      +30.1      not read   +15.0 ps not read   running not read
====================== ================ ========== ========== ======== ========== ======= ================

Slack is setup at SS in ``func``. Up to detailed placement the clocks are ideal and hold is with
ideal clocks at FF. From the clock tree on the clocks are propagated, global-route figures come
from the flow's own report, and channel_route_01's and the ECO runs' from ``signoff run`` on the extracted layout.
top_cts_02's slack and hold are the flow's figures after repair at the clock tree stage;
channel_eco_03's are the ECO stage's own extraction, with hold at FF.
The DRC column counts the router's markers. Records: ``channel_place_01.rst``, ``top_place_01.rst``,
``channel_cts_01.rst``, ``top_place_02.rst``, ``channel_route_01.rst``, ``top_cts_01.rst``,
``top_place_03.rst``, ``channel_eco_01.rst``, ``top_cts_02.rst``, ``channel_eco_02.rst``,
``channel_eco_03.rst``, ``channel_eco_04.rst``, ``top_route_01.rst``, ``top_ir_01.rst`` (the top's
grid, no layout run), ``channel_eco_05.rst``, ``top_route_02.rst``, ``channel_rebuild_01.rst``,
``channel_final_grt_01.rst``, ``top_route_03.rst``, ``top_route_04.rst``, ``channel_final_eco_01.rst``, ``top_final_grt_01.rst``, ``top_eco_01.rst``, ``top_eco_02.rst``, ``top_eco_03.rst``, ``top_eco_04.rst``, ``channel_rebuild_02.rst``, ``top_route_05.rst``, ``top_eco_05.rst``, ``top_final_route_01.rst``, ``channel_rebuild_03.rst``, ``top_route_06.rst``, ``top_final_grt_02.rst``, ``channel_rebuild_04.rst``, ``top_route_07.rst``, ``top_final_grt_03.rst``, ``top_final_grt_04.rst``, ``top_final_grt_05.rst``, ``top_route_08.rst``, ``top_eco_06.rst``, ``top_route_09.rst``, ``top_final_grt_06.rst``,
``top_route_10.rst``, ``top_eco_07.rst``, ``channel_rebuild_05.rst``, ``top_route_11.rst``,
``top_final_grt_07.rst``, ``top_route_12.rst``, ``top_eco_08.rst``. top_eco_01's slack and hold are the sign-off's
timing checks (hold at FF) on a database with 3,630 unrouted nets. The figures of
top_route_04 and top_final_grt_01 are the flow's at global route, with top_route_04's DRC column
its router's last pass. top_eco_02's slack and hold are its stage's extraction before repair, hold at
FF, read back with 1,794 drivers partly without parasitics (top_eco_03); the stage was stopped in its route.
top_eco_03's slack and hold are its whole sign-off run (hold the worst of all corners), and its
DRC column the ECO router's markers, which the sign-off's routing and DRC checks did not find. top_eco_04's WNS is its stage's extraction after the route, its hold the whole sign-off run's at FF, its DRC column the ECO router's markers; that run was not recorded. channel_rebuild_02's row is the base partition's whole sign-off run on the rebuilt database (its
record gives the final partition's too); top_route_05's figures are the flow's at global route,
with its DRC column its router's last pass, as for top_route_04. top_eco_05's slack and hold are its whole sign-off run (hold the worst of all corners, at FF), and its DRC column the ECO router's last pass. top_final_route_01's figures are the flow's at global route (top_final_grt_01), with its DRC column its router's last pass. channel_final_eco_01's DRC column is the router's markers at the end of its ECO stage;
the sign-off's DRC check passed on the windows that it ran. The WNS and hold of channel_final_grt_01 are
the global route's; top_route_03's are an own quick extraction of the routed database before its
ECO stage, hold at FF, and its cell area is the placed one.
top_route_02's figures are the flow's at global route; its DRC column is the router's first
pass, since the run stopped before it ended. channel_rebuild_03's row is the base partition's
whole sign-off run; its final partition gives channel_final_eco_01's sign-off figures again, with
1,079 markers after its ECO route. The slack and hold of top_route_06 and top_final_grt_02 are the
flow's at global route; top_route_06's DRC column is its router's last pass. channel_rebuild_04's
row is the base partition's whole sign-off run; its final partition routed with 0 markers after its
ECO stage. top_route_07 is the first top of the RTL changed in commits 5bfb6b7 to 211bbee; its
figures are the flow's at global route, after setup repair, and its hold after repair was not read;
top_final_grt_03 is the final top of the same RTL, with figures of the same kind.
top_final_grt_04 tried a placement step for the final top's core reset stages that was not
committed; its figures are the flow's at global route after repair. top_final_grt_05 rebuilt the
final top on the committed flow and repeats top_final_grt_03. top_route_08 is the detailed route
of top_route_07's database: its slack is top_route_07's at global route, and its DRC column its
router's last pass. top_eco_06's slack and hold are its stage's extraction after its repairs,
hold against the stage's stricter requirement; the stage was stopped in its route.
top_route_09 and top_final_grt_06 are the tops of the RTL of commit 99dbd27, with the tree tuned
on global route estimates; their figures are the flow's at global route after repair, hold with
its 10 ps margin.
top_route_10 is the detailed route of top_route_09's database; its slack and hold are the ECO
stage's extraction of the routed database before its changes (hold the worst of both corners),
and its DRC column its router's last pass. top_eco_07's slack and hold are its stage's figures
after its repairs, on placement estimates of the changed nets, hold against the stage's stricter
requirement; its route was in its third attempt when the record was written.
channel_rebuild_05's row is the base partition's whole sign-off run on a replaced machine, whose
record check found every figure equal to ``runs/signoff.csv``; its final partition repeats
channel_rebuild_04's ECO figures. top_route_11 rebuilt top_route_09's global route on the
replaced machine; its figures are the flow's at global route after repair, hold with its 10 ps
margin, and its detailed route was running when the record was written. top_final_grt_07's figures
are the core reset stage step's report at the end of the global route stage, hold with its 10 ps
margin.
top_route_12's figures are the flow's at global route after repair, hold with its 10 ps margin,
on the tree stage of commit 2cdec84; it was not detailed-routed.
top_eco_08 is the detailed route of top_route_12's database (0 violations after 23 passes) and its
ECO stage; its slack and hold are the stage's figures after its repairs, on placement estimates of
the changed nets, hold against the stage's stricter requirement; its route was in its third
attempt when the record was written.
``signoff.csv`` holds the main figures of the last recorded whole sign-off run of each level (top_eco_05 for the
base top); it is written by ``signoff run --record`` and compared by the command's ``record`` check.
