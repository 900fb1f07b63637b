channel_eco_04: fourth ECO round on the routed stripe_channel, signed off
==========================================================================

The ECO stage of channel_eco_03, from the same routed database (``5_route.odb``), with the register
selection widened: the launching register of every path within 10 ps of failing becomes an SDFHx4,
not only that of the worst path into each endpoint. Hold is repaired to 15 ps, as in
channel_eco_03. The whole ``signoff run`` ran on the result.

Stage::

    [INFO FLW-0933] 4 launching registers upsized: {u_realigner.fine_beat\[2\]$_DFF_P_} {u_realigner.fine_beat\[1\]$_DFF_P_} {u_realigner.fine_beat\[0\]$_DFF_P_} {u_stripe_cache.data_from_odd$_DFFE_PP_}
    [INFO RSZ-0032] Inserted 381 hold buffers.
    [INFO FLW-0931] 420 cells added, 5 resized
    eco after
    worst slack max 21.9
    tns max 0.0
    worst slack min 14.3

The beat index register's clock to output went from 120.8 ps (SDFHx1) to 92.3 ps (SDFHx4) at the
same load, and the buffer behind it from 54.2 to 47.4 ps on the sharper edge.

Sign-off (``signoff run signoff/stripe_channel.toml -j 6 --record``)::

    setup/func/SS pass 0.021916 ns (at least 0), u_realigner.fine_beat[1]$_DFF_P_/QN to u_delta_q.q_term[45]$_DFF_P_/D
    hold/func/FF pass 0.008334 ns (at least 0), rd_data[243] to u_ingress.data[243]$_DFF_P_/D
    drop/VDD pass 0.44114 % (at most 0.75), 3.09 mV
    drop/VSS pass 0.453 % (at most 0.75), 3.17 mV
    slew/func/TT pass 34.358 ps (at most 60)
    port_skew/func/SS/core_clk pass 0.014732 ns (at most 0.05)
    routing rules pass 0 violations
    lvs opens pass 0 of 24066 nets open
    SIGNOFF PASS stripe_channel-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first sign-off run on this layout failed only because the pending row of the setup miss still
stood ("nothing fails under the pending row ... remove the row"); the row was removed and the
whole run repeated, with the result above.

====================== ======================== ========================
Figure                 channel_eco_02           channel_eco_04
====================== ======================== ========================
setup WNS at SS        -1.7 ps, 1 endpoint      +21.9 ps
hold at FF (sign-off)  +3.4 ps                  +8.3 ps
IR drop, worst rail    0.536%                   0.453%
power                  46.7 mW                  46.8 mW
cell area              3,004.8 um2              3,029.2 um2
stage time             68 min                   80 min
verdict                SIGNOFF OPEN             SIGNOFF PASS
====================== ======================== ========================

Power and IR drop rest on the typical-only SRAM views and are estimates. The scan shift simulation
passes on the final netlist (``make scan-sim-channel SCAN_STAGE=6_final``, 4 chains of 675 flops).
The layout is that of channel_route_01 with the ECO's cells added; its picture is in that record.
