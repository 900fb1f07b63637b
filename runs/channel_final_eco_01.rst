channel_final_eco_01: the final partition's ECO stage, final stage and sign-off
===============================================================================

The partition of revision ``final`` from its routed database (channel_final_grt_01) through the
ECO stage, the final stage, its views and a whole sign-off run::

    make channel-views REV=final
    signoff run signoff/stripe_channel.toml -D rev=final -j 3

ECO stage
---------

Four attempts:

1. The run of the previous session ended with the session, in its router's third pass.
2. The first attempt of this session stopped at the end of its script::

       [ERROR STA-0341] incomplete command at end of file.

   The ECO script was edited while the run was reading it; OpenROAD reads a script as it goes, so
   the run saw half of the old file and half of the new. No flow script is edited while a run uses
   it.
3. The second attempt stopped in the router's third pass, about 45 minutes in::

       [ERROR DRT-1231] Pin u_delta_q.delta_data\[171\]$_DFF_P_/SI does not have access point

   The net of that pin was not among those the ECO changed: the stage's new cells beside it took
   the pin's access. Since commit 8e33677 the stage takes out the wires of every net on such a
   pin's cell and routes again, up to five times.
4. The third attempt met the same error at the same pin, and went on::

       [INFO FLW-0937] DRT-1231 on u_delta_q.delta_data\[171\]$_DFF_P_/SI: wires of 5 nets taken out, route attempt 2

The third attempt took 2 h 35 min (``eco: 9293 s``) at 6 threads beside the top's runs.

=========================== ===================== =====================
Figure (the stage's own     before the repairs    after the route
extraction, SS and FF)
=========================== ===================== =====================
setup WNS, SS               -51.4 ps              +17.1 ps
setup TNS                   -1,677.7 ps           0
hold WNS                    -2.3 ps               +13.8 ps
slew violations             34                    0
=========================== ===================== =====================

The repairs added 1,023 cells (969 of them hold buffers for 869 endpoints, 42 slew buffers) and
resized 20, and four launching registers were upsized. The SRAM clocks were brought to 222 to 237
ps before and 256 to 272 ps after, against a register mean of 290.8 ps at SS.

Route
-----

The route did not converge. From 7,411 violations after its first pass it came down to 1,079 by
the twelfth and stayed there to the last of its 64 passes::

    [INFO DRT-0199]   Number of violations = 1079.

The markers (``6_1_eco_drc.rpt``) are 432 shorts, 378 end-of-line keep-outs, 142 metal spacings,
77 end-of-line spacings, 34 cut spacings and 14 cut shorts (506 on M2, 338 on M3, 114 on M4, 72 on
M5), and 1,078 of the 1,079 lie within x = 20 to 80 um, the datapath between the two SRAM columns. That is
where the final partition's added CRC cells and the ECO's hold buffers sit, at 57.5% placed
against the base's 48.0%, whose ECO stage with 1,030 added cells routed clean.

The sign-off's routing check (connectivity) passed on this database; its DRC check judges the
markers' shapes.

Sign-off
--------

The first whole run failed two checks: structure, on the base's two [[allow]] entries for the
unread CRC enable bit and the constant ``sts_crc``, which match no finding in ``final`` (moved to a
file for base alone, commit 0af2d9f), and record, since ``runs/signoff.csv`` had no row for the
final partition. The second whole run, with ``--record``::

    signoff run signoff/stripe_channel.toml -D rev=final -j 4 --record
    SIGNOFF PASS stripe_channel-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================== ================== ==================
Figure (sign-off)                    base               final
                                     (channel_eco_05)   (this run)
==================================== ================== ==================
setup slack, SS                      +21.8 ps           +17.1 ps
hold slack, FF                       +8.8 ps            +10.7 ps
power                                46.85 mW           48.01 mW
IR drop VDD, VSS (limit 0.75%)       0.566%, 0.512%     0.541%, 0.649%
cell area                            3,074.3 um2        3,648.9 um2
wire length                          261,923 um         286,096 um
cells at synthesis                   19,890             24,526
mutants, all and control (own bench) see its record     93.3%, 90.0%
coverage, lines and branches         see its record     100.0%, 100.0%
==================================== ================== ==================

Power and IR rest on the SRAMs' typical-only views and are estimates.

The DRC check ran its deck on 36 of the die's 165 windows, as it draws them, and passed. The
router's 1,079 markers in the datapath column are therefore not all judged by the deck, and the
routing check (connectivity) passed. The markers stand as a weakness of this database: a run of
the deck on every window, or a route that converges, is still to come.

Own checks on this database: SLVT 0.00% (``make metrics-slvt-channel REV=final``), scan shift
through 4 chains of 718 and 719 flops (``make scan-sim-channel REV=final``), utilization 57.49%
placed against the window of 52 to 56% (``make metrics-utilization-channel REV=final``, fails, in
``signoff/pending``). ``make compare-layout COMPARE_LEVELS=stripe_channel`` on the final
databases::

    pass outline/die: 0.000 0.000 105.408 146.880 um in both
    pass pins: 635 pins with 687 shapes identical in name, layer and rectangle
    pass macros: 6 SRAMs identical in name, master, location, orientation and status (FIRM)
    info cells: base 24318 of 24318 standard cells placed, final 29014 of 29014 (+4696 placed), fill and decap not counted
    COMPARE PASS

.. image:: images/channel_final_eco_01.png
   :width: 320

The final partition after its ECO and final stages (``flow/common/place_image.tcl`` on
``6_final.odb``): the SRAM columns on the left and right, the datapath between them, the spine
edge on the west. The column between x = 20 and 80 um carries the router's remaining markers.
