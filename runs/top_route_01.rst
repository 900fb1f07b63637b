top_route_01: pavonite_rce placed, clocked, routed and through the whole sign-off run
======================================================================================

The top from synthesis to GDS on the floorplan of commit 3fec0f8, with the partition views of
channel_eco_02 copied to ``build/views/channel_eco_02`` (``TOP_VIEWS``, ``TOP_VIEW_TARGET=``), so
that the partition's later ECO rounds did not restart the top. The top's GDS merges the routed
partition's from the partition results (channel_eco_04), and the sign-off run reads that
partition's views. Commands::

    make top-route TOP_VIEWS=build/views/channel_eco_02 TOP_VIEW_TARGET=
    make top-final TOP_VIEWS=build/views/channel_eco_02 TOP_VIEW_TARGET=
    signoff run signoff/pavonite_rce.toml -j 6 --record

Floorplan change
----------------

The completion queue SRAM moved from the middle of the spine, against the right partitions, to its
north end against the left partitions. In the middle it left a 20 um gap beside the descriptor
queue for every vertical bus between the partition pairs, and global route of top_cts_02 kept about
80 vertical overflow there (x 145 to 190 um, y 125 to 145 um; nets ``ch_wr_data``, ``ch_rd_data``,
``u_completion_queue.sram_rdata``). The V6 cuts of the M6 to M7 connections now stand 0.34 by
0.08 um apart.

Stages
------

======================== ============================================================
Stage                    Result
======================== ============================================================
placement                setup WNS -15.9 ps, TNS -15.9 ps at SS (was -33.2, top_place_03);
                         41,373 cells, utilization 27.1%
clock tree               registers 438.5 to 596.3 ps at SS, mean 524.4 ps, 1,161 tuning
                         buffers; partition clock pins 277.5 to 284.4 ps; SRAMs 474.6 to
                         495.1 ps; 6,109 hold buffers; setup after repair +2.2 ps
global route             0 overflow after 4 extra rounds (3,993 in top_cts_02); setup +0.9
                         ps after repair; 208 more hold buffers
detailed route           17,478, 2,187, 1,401, 46, 11, 11, 0 violations; 3 h 45 min at
                         8 threads, 24.7 GB peak
final                    GDS with the partition merged; 1,528 clock tree instances renamed
======================== ============================================================

.. image:: images/top_route_01.png
   :width: 400

The routed top: the four partitions (their abstracts, blue, with their M6 pins), the spine with the
descriptor queue in the middle and the volume table and completion queue at the north end (green),
the west channel and the middle and north channels with the ``desc_``, ``cpl_`` and AHB wires.

Global route, layer by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              665296        166949           25.09%             0 /  0 /  0
    M3              895245        294262           32.87%             0 /  0 /  0
    M4              685506        121910           17.78%             0 /  0 /  0
    M5              692441        186582           26.95%             0 /  0 /  0
    M6              480724        117298           24.40%             0 /  0 /  0
    M7              481356         74433           15.46%             0 /  0 /  0
    Total          3900568        961434           24.65%             0 /  0 /  0

Sign-off
--------

The whole run's failures (report excerpts)::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 20 constant outputs not listed under [[allow]]
            fail unread_input: 136 unread inputs not listed under [[allow]]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1090 crossings with no [[crossing]] entry
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 36 pins over; worst _64494_/Y 0.3788 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.015118 ns, u_engine.u_writer.buffer_read[0]$_SDFFE_PN0P_/QN to
                u_engine.u_writer.m_axi_wdata[56]$_DFFE_PP_/D; 9 of 22905 endpoints miss
            fail hold/func/FF: -0.0114 ns, m_axi_wready to u_engine.u_writer.buffer_count[0]$_SDFF_PN0_/D;
                83 of 22669 endpoints miss
    FAIL  clocks       13 of 16 items passed
            fail slew/func/TT: 176.38 ps (at most 60), u_engine.u_launcher.gen_pair[1].data_q[20]$_DFF_P_/CLK; 2 of 10611 pins over
            fail port_skew/func/FF/core_clk: 0.051901 ns (at most 0.05); 14 of 1120 port registers over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.2414 % (at most 2.25), 22.7 mV at u_channel_0 (64.368, 71.637)
            fail drop/VSS: 3.0581 % (at most 2.25), 21.4 mV at u_channel_1 (239.76, 71.253)
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  design, equiv, coverage, parasitics, corners, macros, exceptions, constrained, sdc, rtl

The run's drc check (the kit's deck on the merged GDS) had not finished when these records were
written, an hour into the run; mutants passed. So the run's verdict line is not recorded here.

The structure and crossings failures were missing configuration: the top's configuration had no
[[allow]] and no [[crossing]] entries. They were written after the run from the interface
specification (reserved descriptor fields, response bits, AHB-Lite fields that a subordinate
ignores, aligned addresses and fixed IDs; the synchronisers, the core reset state and the held
volume table request of the register crossing), and ``signoff run --only structure`` and
``--only crossings`` (own --out folders) then pass: 7 of 7 items each, with the qualified
crossings verified (781 and 256 crossings). The whole run has not been repeated with them.

The slew, setup and hold misses are the top's open timing items. The IR drop peaks inside the
lower partitions, which each draw their own sign-off run's power (46.8 mW) from the top's M7
straps over their M6 pins; M8 and M9 have not yet been sized from this analysis, as the plan asks. The hold misses start at input
ports (``m_axi_wready``, ``desc_data``) whose registers sit on the late end of the top's tree;
the setup misses are W data paths of the writer. The top has no ECO stage on its routed database
yet; that is the next step, as for the partition.

Own checks on the routed top
----------------------------

========================= ================================================================
Check                     Result
========================= ================================================================
scan shift, 20 chains     pass (``make scan-sim-top SCAN_STAGE=6_final``), 21,411 scan flops
SLVT share                0.00% of 53,505 cells (LVT 4,960)
flat insertion, SS        max 574.7 ps (limit 595), min 367.2 ps: pass
flat skew                 207.5 ps at SS, 160.7 ps at FF (limit 100): fail
flat timing, SS func      setup WNS -15.1 ps (TNS -67.9), hold -13.7 ps: fail
flat timing, SS shift     setup +76.7 ps, hold -9.8 ps: fail
flat timing, FF func      setup +174.1 ps, hold -31.6 ps (TNS -2,843 ps): fail
========================= ================================================================

Flat arrivals at SS (derates off, as the budgets are nominal): the top's registers 408.4 to
574.7 ps, the partitions' sinks, SRAMs included, 367.2 to 496.0 ps. So the top's own registers
spread 166 ps, and the partitions' latest sink is 79 ps ahead of the top's latest register. The
partitions' branches were timed with the 244 ps that channel_route_01 had behind their pins. Both
are open items of the top's tree.
