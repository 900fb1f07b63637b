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

The hold repair that follows was still running when this record was written, so the step and its
figures are not in it.

Not run: detailed route, the ECO stage, the sign-off run and the own checks of this top.
