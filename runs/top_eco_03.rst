top_eco_03: the ECO stage on top_route_04, with the tree's nets annotated
=========================================================================

``make top-eco`` on the routed top_route_04 (commit 3c05387), 12 threads, started again after the
cause below was found in the first minutes of the run; then ``make top-final``, the whole sign-off
run ``signoff run signoff/pavonite_rce.toml -j 12 --record`` and the own checks (``make
metrics-clock metrics-flat-timing metrics-slvt-top scan-sim-top reset-sim``). Layout picture:
``images/top_eco_03.png``.

The extraction that the ECO stage read back was incomplete
----------------------------------------------------------

top_eco_01 missed hold at sign-off by up to 105.5 ps at SS at the completion queue SRAM's inputs,
where the stage had delayed that SRAM's clock by 8 buffers, and top_eco_02 read -66.7 ps of setup
and -59.8 ps of hold before repair on a top whose global route had closed at +0.02 ps. The flat
clock check on top_route_04's routed database (an own extraction of 5_route.odb with the
project's clock script, ``flow/check/clock_insertion.tcl``) put the three top SRAMs at 462 to 498
ps at SS with derates, the ECO stage at 335 to 388 ps. A trace of each SRAM's branch in both
sessions, stage by stage, showed the cause: in the ECO session every stage of the SRAM branches
added a constant 17.2 ps, the delay of a buffer without wire::

    flat:  u_completion_queue.u_sram.u_macro/clk   497.9 ps (14 branch buffers)
    ECO:   u_completion_queue.u_sram.u_macro/clk   352.0 ps
    flat:  u_desc_queue.u_sram.u_macro/clk         492.4 ps
    ECO:   u_desc_queue.u_sram.u_macro/clk         388.3 ps
    flat:  u_volume_table.u_sram.u_macro/clk       462.1 ps
    ECO:   u_volume_table.u_sram.u_macro/clk       334.8 ps
    both:  u_desc_queue.input_fields_q[26]/CLK     557.5 and 556.6 ps

The tree stage names each branch and delay buffer after the net that it drives. With 1,860
instances named as nets, the extracted wires that the stage writes and reads back left 1,794
drivers partly without parasitics (``report_parasitic_annotation``), the branches of the three SRAMs
among them. The final stage renames such instances (``flow/common/unique_names.tcl``)
before it writes the netlist, so the sign-off saw the real wires and the ECO did not.

Fix (commit 3c05387): on the top the ECO stage renames them before its first extraction, and the
SRAM delay buffers that it adds before its last one. The same probe with the renaming::

    [INFO FLW-0950] 1860 instances that shared a net's name renamed
    Found 0 partially unannotated drivers.
    u_completion_queue.u_sram.u_macro/clk 497.9, u_desc_queue 492.4, u_volume_table 462.1 ps

The 1,128 drivers that stay without parasitics drive no load (the tree's dummy loads, unread SRAM
outputs and partition outputs, unread input ports). The partition's ECO path is unchanged.

The routed top before the ECO stage
-----------------------------------

The flat clock window of top_route_04 as routed (own extraction, the project's clock script)::

    corner slow: insertion max 530.9 ps, min 422.9 ps (limit 595), skew 108.0 ps (limit 100)
    corner fast: insertion max 355.5 ps, min 246.6 ps (limit 595), skew 108.9 ps (limit 100)

At SS the earliest sink is the volume table SRAM (422.9 ps), then the partitions' accumulator
SRAMs (435.1 ps); at FF the partitions' accumulator SRAMs (246.6 ps). At both corners the latest
are the descriptor queue's ``input_fields_q`` registers (530.9 and 355.5 ps), one leaf behind two
tuning buffers.

Clock slew at TT on the same extraction (own STA session, the typical libraries): 6 clock pins over
60 ps, worst ``u_desc_queue.head_fields_q[11]`` at 65.5 ps and ``u_engine.u_slots.label[43]`` at
65.0 ps. Their leaf nets are driven by BUFx12f with 13 to 14 ps of slew at the driver and 15.8 and
11.8 fF of wire to 6 and 13 sinks, so the slew is the wire's, not the driver's.

The stage
---------

Its extraction before repair, both corners::

    worst slack max -1.1
    tns max -3.0
    worst slack min -17.9
    eco before: 12 slew and 0 capacitance violations

against -66.7 ps, -1,117.6 ps and -59.8 ps in top_eco_02 on the same database. The SRAM clock
step::

    u_completion_queue.u_sram.u_macro clock 497.9 to 497.9 ps through 0 delay buffers, registers' mean 501.5 ps
    u_desc_queue.u_sram.u_macro clock 492.4 to 492.4 ps through 0 delay buffers, registers' mean 501.5 ps
    u_volume_table.u_sram.u_macro clock 462.1 to 481.7 ps through 2 delay buffers, registers' mean 501.5 ps

(top_eco_02: 7, 4 and 8 delay buffers.)

The repairs, on the placement estimates of the changed nets, with the stage's margins (setup 30
ps, hold 15 ps)::

    [INFO RSZ-0034] Found 76 slew violations.
    [INFO RSZ-0038] Inserted 49 buffers in 69 nets.
    [INFO RSZ-0094] Found 86 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 48 buffers.
    [INFO RSZ-0051] Resized 56 instances: 9 up, 0 up match, 0 down, 47 VT
    [INFO RSZ-0046] Found 1544 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1851 hold buffers.
    [INFO FLW-0931] 1950 cells added, 62 resized
    [INFO FLW-0935] 2060 changed nets marked and 1950 new nets made again for the incremental global route

The hold repair ended at +11.0 ps against its 15 ps margin, setup at +11.1 ps against 30 ps. The
repairs took 5 minutes; in top_eco_02, on the partly annotated timing, about 80.

Detailed route
--------------

The first attempt went from 3,704 violations to 367 in two passes and stopped in its third on the
same pin as top_eco_02, ``u_lock_table.scan_src_next_q[10]$_DFF_P_/SE``. The stage took out the
wires of that cell's 5 nets and routed again. Its placement after the repairs (a probe of the
stage up to its global route, at 2 threads): a hold buffer of the stage, ``hold19504``, stands two
sites left of the flop, and pin access on that database gives the SE pin one preferred access
point. The second attempt passed that point (4,014 and 671 violations after its first two passes).

Its later passes: 598, 316, 306, 302 and then 301 violations from the 26th of 64 passes on; the
stage ended there (``DETAILED_ROUTE_END_ITERATION``), with no antenna violation. The router's 301
markers: 188 shorts, 58 end-of-line keep-outs, 37 spacing, 18 others, on M2 and M3, most of them
in the spine between 120 and 170 um of x near y = 140 um and at the west edge by the ``desc_data``
ports, where the port and hold buffers of the tree, global route and ECO stages stand in rows.
The stage took 11,189 s (3 h 6 min), 85 minutes of it in the first route attempt; its router peaked at 30.3 GB.

Its extraction after the route, both corners::

    worst slack max -17.9
    tns max -64.1
    worst slack min 2.3
    eco after: 0 slew and 0 capacitance violations

The worst setup path runs from ``desc_data[90]`` through six port and hold buffers (two HB4 of
the earlier stages and four of this one) to ``u_desc_queue.input_fields_q[76]``, whose clock at
485.9 ps (early derate) is the latest leaf of the top.

Sign-off
--------

``signoff run signoff/pavonite_rce.toml -j 12 --record`` on the final database, 24 minutes::

    FAIL  parasitics   3 of 6 items passed      (only the stale pending rows of top_eco_01)
    FAIL  electrical   13 of 15 items passed    (only the stale pending rows)
    FAIL  slack        35 of 43 items passed
    FAIL  clocks       12 of 16 items passed
    PASS  ir, drc, routing, lvs, power, gatesim, bench, equiv, coverage, mutants, macros, ...
    SIGNOFF FAIL pavonite_rce-base (not signed off): 25 passed; failed: parasitics, slack, clocks, electrical

Its misses::

    setup/func/SS   -0.013301 ns (at least 0), desc_data[90] to u_desc_queue.input_fields_q[76]$_DFF_P_/D; 7 of 23061 endpoints miss, by 0.02887 ns in all
    slew/func/TT    64.976 ps (at most 60), u_engine.u_slots.label[43]$_DFF_P_/CLK; 4 of 10689 pins over
    port_skew/func/TT/core_clk  0.050489 ns (at most 0.05), u_desc_queue.input_fields_q[26]$_DFF_P_/CLK at 0.4141, mean 0.3636; 8 of 1198 port registers over
    port_skew/func/FF/core_clk  0.053486 ns (at most 0.05), u_desc_queue.input_fields_q[26]$_DFF_P_/CLK at 0.3517, mean 0.2982; 38 of 1198 port registers over
    slew/shift/TT   the same 4 pins

and every other row of the top in ``signoff/pending`` (hold at SS, TT and FF, output setup, data
slew, parasitics) had nothing left under it, so those rows are removed. The whole run again with
the renewed rows, on the same database::

    SIGNOFF OPEN pavonite_rce-base (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults
 Hold is met at every
corner and mode (worst +3.8 ps), data slew and capacitance are met, every net has its
parasitics, and::

    ir pass drop/VDD | 1.6209 % (at most 2.25), 11.3 mV at clkbranch_u_desc_queue_u_sram_u_macro_15_cell
    ir pass drop/VSS | 1.5589 % (at most 2.25), 10.9 mV at u_channel_2
    routing: 0 of 54436 signal nets open, 0 shorts, 0 violations
    drc pass deck | ran 258 rules; the deck ran on 192 of the die's 960 windows
    power pass total | 228 mW on the run test=workload, mode func, corner TT

The IR and power figures rest on the SRAMs' typical-only views and are estimates. With the
partition's own drop (channel_eco_05: 0.566% VDD, 0.512% VSS) the sums are 2.19% VDD and 2.07%
VSS, within 3%. The router's 301 markers were not found by the sign-off's routing check, and its
DRC deck ran on a fifth of the die.

All four misses come from two places in the tree: the descriptor queue's ``input_fields`` leaf,
the latest of the top (setup from its ports, port skew at TT and FF), and the leaf nets of two
gated groups whose wire sets the clock slew.

Own checks
----------

==================================== ============================================= =========
Check                                 Figure                                        Verdict
==================================== ============================================= =========
flat window, SS (make metrics-clock)  435.3 to 533.8 ps, skew 98.6 ps (limit 100)   pass
flat window, FF                       246.6 to 357.4 ps, skew 110.7 ps              fail
flat timing, SS func                  setup -12.3 ps (TNS -22.3), hold +16.4 ps     fail
flat timing, SS shift                 setup +71.0 ps, hold +18.0 ps                 pass
flat timing, FF func                  setup +204.4 ps, hold -8.2 ps (TNS -30.9)     fail
flat timing, FF shift                 setup +425.2 ps, hold -8.2 ps (TNS -28.6)     fail
SLVT share (make metrics-slvt-top)    0.00% of 52,662 cells                         pass
scan shift (make scan-sim-top)        all 20 chains on the final netlists           pass
four-state reset (make reset-sim)     both levels, RTL and netlist                  pass
==================================== ============================================= =========

The flat hold misses end at ``u_engine.u_writer.merge_data[2]``, ``[22]``, ``[128]``, ``[11]``
and ``desc_port_stage2_n``; the top's sign-off timing, with the partitions as Liberty views, meets
hold there. The worst of them, traced in a flat session at FF::

    u_channel_0/u_egress.wr_data[2]$_DFF_P_/CLK    252.1 ps
    u_channel_0/output514/Y, _42299_/Y (OR4x1)     329.1 ps data arrival
    u_engine.u_writer.merge_data[2]$_DFF_P_/CLK    332.1 ps, +10.0 uncertainty, -4.8 hold
    slack                                          -8.2 ps

``u_channel_0`` is the earliest partition at FF (246.6 to 293.2 ps against 271.8 to 321.3 ps for
``u_channel_3``), and the writer's leaf lies late. The flat setup misses are the sign-off's setup endpoints.

Against top_route_01, the last whole run of the top: setup -15.1 to -13.3 ps (9 to 7 endpoints),
hold -11.4 ps to met, data slew 36 pins to none, clock slew 176 ps at 2 pins to 65.0 ps at 4, port
skew 51.9 ps at FF to 53.5 ps, IR 3.24% and 3.06% to 1.62% and 1.56%, flat window 207.5 and 160.7
ps to 98.6 and 110.7 ps.

Not run
-------

No second ECO pass: the remaining misses are in the tree, and the next top is built with the
tree changed. The hand-off set of this top was built afterwards (``make handoff-top``, every
view written); it is the set of a top that is not signed off. The ``final`` top was not routed
in this run's session: its detailed route and ECO stage need the machine's memory alone.
