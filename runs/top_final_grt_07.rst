top_final_grt_07: the final top through global route with the core reset stage step
===================================================================================

The final top was built again from synthesis on the rebuilt final partition (channel_rebuild_05),
with the flow of commit 5a815d9, beside the base top's detailed route::

    make top-global-route REV=final

Why
---

In top_final_grt_06 setup missed by 63.0 ps at 6 handshake outputs after the global route stage's
repairs. The paths run from the core reset stages, which placement leaves at the north end of the
spine, about 530 um of wire from the gates beside the south and west pins. Buffering cannot close
that distance, and a detailed route should start only from nearly met timing, so the ECO stage's
move of the stages now also runs at the end of the global route stage
(``flow/pavonite_rce/global_route_post.tcl``).

A probe of this top, built from the final partition's global-route views, showed a second cause.
The step as the ECO stage ran it clocked the moved stages from a copy of stage 1's leaf on that
leaf's input net, a tuning chain at the old place. The wire back made the stages 134 ps late, and
the outputs still missed by 60.2 ps. The step now joins the stages to the nearest ungated
``core_clk`` leaf whose arrival at SS is within 20 ps of theirs before the move.

Result
------

The stage's global route and repairs gave the figures of top_final_grt_06 again. Setup repair
ended at -63.0 ps at 6 handshake outputs, ``m_axi_rready`` the worst::

    final |      21 |      18 |       16 |      0 |     1 |    -0.0% |  -62.961 |  -157841.8 |     -246.5 |      6 | m_axi_rready

The hold repair inserted its buffers, and the step then moved both stages and their inverters
beside the gates and clocked them from a register leaf 11.3 um away::

    [INFO FLW-0975] core reset stages at -63.0 ps: 4 cells moved to 122.5 219.5 (farthest gate 207.2 um), 19 buffers taken out, clocked from clknet_leaf_13_core_clk_regs (11.3 um away)
    worst slack max -45.1
    worst slack min 10.0
    tns max -45.1

Setup now misses at one endpoint, ``cpl_valid``, by 45.1 ps, against 6 endpoints and -63.0 ps
before the step. The path from stage 1 still runs about 200 um of wire to the west gate, 221 ps
of it in the last two buffers and the gate's input::

    core_rst_stage1_n$_DFF_P_/CLK       619.6
    wire21976/Y (BUFx16f)     49.6   811.0
    wire21974/Y (BUFx12f)    120.8   931.7
    u_cpl_valid_gate/Y (AND4x1) 100.2 1031.9
    cpl_valid (out)                 1075.1   required 1029.9   slack -45.1

The place that the step chooses minimizes the distance to the farthest gate, so it stands between
the west gates and the south gates, some 200 um from each. The stage took 3,217 s, with the base
top's detailed route beside it. Not closed: a 45 ps miss is still too much to start the detailed
route from.

Not run: detailed route, the ECO stage, the sign-off run and the own checks of this top.
