channel_eco_03: third ECO round on the routed stripe_channel, hold margin raised
=================================================================================

The ECO stage of channel_eco_02 again, from the same routed database (``5_route.odb``), with two
changes in ``flow/stripe_channel/eco.tcl``:

- hold is repaired to 15 ps instead of 10 (``HOLD_SLACK_MARGIN``), since hold inside a block reads
  a few picoseconds worse in flat timing than in the block alone, and channel_eco_02 had +3.4 ps
  at FF in sign-off;
- before setup repair, the launching register of each path within 10 ps of failing becomes an
  SDFHx4, since repair_timing resizes no register. The selection took only the worst path of the
  200 worst endpoints.

Result, from the stage's own extraction after the route::

    [INFO FLW-0933] 2 launching registers upsized: {u_realigner.fine_beat\[2\]$_DFF_P_} {u_stripe_cache.data_from_odd$_DFFE_PP_}
    [INFO RSZ-0032] Inserted 378 hold buffers.
    [INFO FLW-0931] 416 cells added, 15 resized
    eco after
    worst slack max -6.8
    tns max -54.1
    worst slack min 14.5

============================== ======================== ========================
Figure (stage's extraction)    channel_eco_02           channel_eco_03
============================== ======================== ========================
setup WNS at SS                -1.7 ps, 1 endpoint      -6.8 ps, 3 endpoints
setup TNS at SS                -1.7 ps                  -54.1 ps
hold at FF                     +9.7 ps                  +14.5 ps
cells added, resized           92, 22                   416, 15
detailed route of the ECO      65 min                   70 min
============================== ======================== ========================

Hold gained 4.8 ps for 378 hold buffers. Setup lost 5.1 ps on the same path as before,
``u_realigner.fine_beat[1]`` to ``u_delta_q.q_term[102]``, whose wires moved: its register was not
upsized, because the worst path into each of its endpoints starts at ``fine_beat[2]``, and only
that register was taken. No sign-off run was made on this result, and nothing of it was kept: the
next round (channel_eco_04) takes every path within the margin, not only the worst one of each
endpoint.
