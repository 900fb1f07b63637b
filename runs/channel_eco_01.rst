channel_eco_01: stripe_channel repair on the routed database
=============================================================

The first ECO stage (``make channel-eco``, ``flow/stripe_channel/eco.tcl``) on the routed partition
of channel_route_01, followed by ``make channel-final channel-views`` and the whole ``signoff run``
on the result.

The stage reads ``5_route.odb``, extracts the wires at both corners, removes the fillers, adds the
missing ``scan_out`` port buffer, repairs slew, capacitance, setup and hold, legalizes only the new
and resized cells, reroutes the changed nets, fills, extracts again, and writes ``6_1_fill.odb``,
where the flow's own fill step would write it. ``channel-final`` then runs only the final report
and the GDS.

Extraction in OpenROAD rewrites every net's wires in place. The first try routed on the rewritten
wires and met about 500,000 router violations, so the script now extracts a detached copy of each
wire and puts the original back.

Result
------

====================== ======================== ========================
Figure                 channel_route_01         channel_eco_01
====================== ======================== ========================
setup WNS at SS        -18.1 ps, 68 endpoints   -8.5 ps, 34 endpoints
setup TNS at SS        -753.7 ps                -129.4 ps
hold at FF (sign-off)  +2.9 ps                  +3.5 ps
slew over 0.32 ns      3 pins                   0
scan_out port buffer   missing on scan_out[1]   added
router violations      0                        0
cells added            -                        89 (34 slew, 54 hold, 1 port buffer)
IR drop (estimate)     0.536%                   0.536% VSS, 0.451% VDD
stage time             -                        72 min, 65 of them in detailed route
====================== ======================== ========================

Sign-off excerpt::

    slack        open  setup/func/SS -0.008471 ns (at least 0), u_realigner.fine_beat[1]$_DFF_P_/QN
                       to u_delta_q.q_term[149]$_DFF_P_/D; 34 of 6993 endpoints miss, by 0.1294 ns in all
    electrical   fail  slew/func/SS 0 pins over; worst _32606_/A2 0.2697 ns (at most 0.32)
    clocks       pass  port_skew/func/SS/core_clk 0.014833 ns (at most 0.05)
    ir           pass  drop/VSS 0.536 % (at most 0.75)
    drc          pass  lvs pass  routing pass

``electrical`` failed only because three rows of ``signoff/pending`` (slew in both modes, the port
buffer) no longer matched a miss; they were taken out. 26 checks passed.

With a 10 ps setup margin the session read +10.3 ps after repair and the extracted layout -8.5 ps,
because the repaired nets are judged on placement estimates until the next extraction. The
remaining paths run from ``u_realigner.fine_beat[1]`` and ``[2]`` through a BUFx6f with a fanout of
57 to the Q term registers, launched 55 ps later than they are captured. The next round of the
stage repairs with a 30 ps margin.
