channel_eco_02: second ECO round on the routed stripe_channel
==============================================================

The ECO stage of channel_eco_01 again, from the same routed database (``5_route.odb``), with the
setup repair margin raised from 10 to 30 ps. channel_eco_01 had read +10.3 ps in the session and
-8.5 ps on the extracted layout, because the repaired nets are judged on placement estimates until
the next extraction. The whole ``signoff run`` ran on the result.

Result
------

The stage's own extraction after the route::

    eco after
    worst slack max -1.7
    tns max -1.7
    worst slack min 9.7
    eco after: 0 slew and 0 capacitance violations

Sign-off: 27 checks pass and ``slack`` is open on one endpoint::

    setup/func/SS fail -0.001672 ns (at least 0), u_realigner.fine_beat[1]$_DFF_P_/QN to
        u_delta_q.q_term[102]$_DFF_P_/D; 1 of 6993 endpoints miss, by 0.001672 ns in all
    hold/func/FF pass 0.003441 ns (at least 0), rd_data[249] to u_ingress.data[249]$_DFF_P_/D
    drop/VSS 0.53586 % (at most 0.75), 3.75 mV
    SIGNOFF OPEN stripe_channel-base (not signed off): 27 passed; open: slack

====================== ======================== ========================
Figure                 channel_eco_01           channel_eco_02
====================== ======================== ========================
setup WNS at SS        -8.5 ps, 34 endpoints    -1.7 ps, 1 endpoint
setup TNS at SS        -129.4 ps                -1.7 ps
hold at FF             +3.5 ps                  +3.4 ps
slew, capacitance      0, 0                     0, 0
router violations      0                        0
placed cells           22,026                   22,029
stage time             72 min                   68 min
====================== ======================== ========================

The scan shift simulation passes on the final netlist (4 chains of 675 flops). The layout is that
of channel_route_01 with the ECO's cells added; its picture is in that record.

The one path left is the one that channel_eco_01 named: the fine realigner's beat index drives
57 loads through one buffer and is clocked later than the Q term registers. The next round clones
the beat index flops by hand in the stage, since sizing alone has run out.
