top_eco_01: the ECO stage on top_route_03's routed database
============================================================

The top's ECO stage (``flow/common/eco.tcl``) on the routed database of top_route_03, copied to a
scratch folder, with the views that top was built from (the partition's global route views)::

    make --file=$FLOW_HOME/Makefile DESIGN_CONFIG=flow/pavonite_rce/backend.mk WORK_HOME=SCRATCH \
      NUM_CORES=8 CHANNEL_VIEWS=build/views/channel_grt ECO_REPAIR_FIRST=1 \
      run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_1_eco

This is the same command line as ``make top-eco`` (commit d6b5fa9) but for the folder, the views
and the thread count. It is not the top that the sign-off needs (top_route_04 is), and its figures
say what the ECO stage does on a routed top and what the routed top still misses.

GRT-0703
--------

In top_route_03 the stage stopped in its setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 203 GRT-0703

The stage had started the incremental global route, which loads the routed design's global routes,
before its repairs. repair_timing then consults those routes for the nets that it changes, and one
of its changes left a pin that no loaded route segment reaches. Which pin was not found: the
message names none.

Fix (commit d6b5fa9): with ``ECO_REPAIR_FIRST=1``, which ``make top-eco`` sets, every repair runs
first, on Steiner trees and the extracted wires. The incremental global route starts after them,
and each changed net is marked for it by taking one of its pins off and putting it back. The
partition keeps its order, and its ECO, final and views stages were adopted, not rerun.

Repairs and global route, on the same database. The stage's own extraction of the routed database
before its repairs, both corners, with the global route views of the partition::

    eco before
    worst slack max -64.6
    tns max -2170.5
    worst slack min -110.1
    eco before: 12 slew and 0 capacitance violations

and its repairs::

    [INFO RSZ-0034] Found 76 slew violations.
    [INFO RSZ-0038] Inserted 60 buffers in 71 nets.
    [INFO RSZ-0094] Found 102 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 22 buffers.
    [INFO RSZ-0051] Resized 65 instances: 17 up, 0 up match, 0 down, 48 VT
    [INFO RSZ-0046] Found 3488 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2960 hold buffers.
    [INFO FLW-0931] 3630 cells added, 85 resized
    [INFO FLW-0935] 6566 changed nets marked for the incremental global route

The 3,630 added cells are nearly all hold buffers; the hold repair's last pass reports 2,960 of
them. The incremental global route passed, so GRT-0703 is cleared. The setup figure of the stage's
extraction (-64.6 ps, with a 30 ps repair margin) differs from the own quick look of
top_route_03 (+55.7 ps); the two used different parasitics and are not the sign-off's.

Detailed route
--------------

The first attempt with the fix was killed by the kernel for memory in the router's fourth pass::

    Out of memory: Killed process 20030 (openroad.bin) total-vm:29935568kB, anon-rss:28970436kB

It had reached 96 violations from 2,302 after its first pass (about 50 minutes). The final
partition's ECO stage (12 GB) and the top's tree stage ran beside it. The router of an ECO stage
on the top holds the whole top, as the full route does (28.2 GB in top_route_03), so it cannot share
the machine with another top-sized job. The second attempt ran with only the partition's ECO stage
beside it.

The second attempt ran from 04:50 to 07:51, 3 h 0 min at 8 threads, most of it in the router,
whose passes went::

    0: 2916  1: 125  2: 78  3: 15  4: 11  5: 11  6: 8  7: 8  8 to 38: 7  39 to 50: 6

Its first pass took about 50 minutes and its second about 35; passes 6 to 8 (stubborn and guide
tiles) took up to 45 minutes each at 29.8 GB, and the later ones a minute or two. The route ended
with 6 violations after 51 passes, so this database is not clean. The stage's own extraction
afterwards, both corners::

    eco after
    worst slack max 4.2
    tns max 0.0
    worst slack min -17.2
    eco after: 0 slew and 0 capacitance violations

Setup and slew are repaired; hold is 17.2 ps short after 3,630 added cells. The hold repair on a
routed top is the cost of this stage: some 3,500 new cells in the spine, which the router must fit
among the spine's existing wires (17 to 24 pins per square micron, top_route_03). The tree of
top_route_04 is meant to leave far less hold to this stage; its routed hold is not yet known.

Sign-off checks on this database
--------------------------------

The final stage (``do-6_final.sdc do-6_report do-gds``, merged with the routed base partition's
GDS) and the timing, clock, electrical, power and IR checks of the sign-off, not a whole run::

    signoff run signoff/pavonite_rce.toml -j 12 --only parasitics,corners,slack,clocks,electrical,power,ir
    SIGNOFF FAIL pavonite_rce-base (not signed off): 2 passed; failed: ir, parasitics, slack, clocks; open: electrical

======================== ======================================================================
Check                    Result
======================== ======================================================================
parasitics               fail: 3,630 of 55,271 nets without parasitics at SS, TT and FF
slack, setup SS          -21.2 ps on 3 of 23,061 endpoints (reader); output setup -50.2 ps at
                         ``cpl_valid``
slack, hold              -105.5 ps SS, -85.6 ps TT, -74.1 ps FF, on 69 to 82 endpoints at the
                         completion queue SRAM's address and data inputs
electrical, slew         2 pins over 320 ps, worst 334.5 ps (36 in top_route_01)
clocks, clock slew       77.6 ps at 14 of 10,689 clock pins (limit 60 ps)
clocks, port skew FF     passes (51.9 ps in top_route_01)
ir                       VDD 1.79% (12.5 mV), VSS 1.25% (8.7 mV) against 2.25%: passes with the
                         resized grid; the check fails only because the pending rows of
                         top_route_01 are now met
power, corners           pass
======================== ======================================================================

The 3,630 nets without parasitics are as many as the cells that the stage added: with
``ECO_REPAIR_FIRST`` the nets of the new cells were not routed. They were made before the
incremental global route started, and taking a pin off and back did not give them routes. So the
ordering clears GRT-0703 but is not yet a working ECO stage for the top, and the hold and setup
figures above rest on those nets being unrouted. The hold misses at the SRAM inputs follow the
stage's SRAM clock step, which delayed the completion queue SRAM's clock by 8 buffers toward the
registers' mean (338.4 to 478.2 ps).

IR with the partition's own drop (channel_eco_05): VDD 1.79% + 0.566% = 2.36%, VSS 1.25% + 0.512%
= 1.76%, within 3% per rail; estimates on the SRAMs' typical views, and on this scratch layout.

Not run
-------

The whole sign-off run (DRC, LVS, bench and the rest), flat timing and the flat clock scripts on
this database. The pending rows are updated with these figures, and the IR and port skew rows of
top_route_01 are removed, as the check asks.
