top_final_grt_06: the final top of the mended fab front end through global route
================================================================================

The final top was built again from synthesis on the RTL of commit 99dbd27, beside the base top
(top_route_09), with the same tree stage, which ends with the tuning on global route estimates::

    make top-global-route REV=final

The tries of top_route_09 ran on this top too. With the units alone the top registers ran 540.8
to 622.9 ps on global route estimates, with the descriptor queue's head gate 556.4 to 654.8 ps
before tuning. With the leaves below each gate brought together and a branch from the port for
the head gate, they ran 547.5 to 591.7 ps, and at global route the flat window was::

    top           10784 sinks, arrival   452.6 to   543.1 ps
    u_channel_0    2880 sinks, arrival   498.1 to   577.9 ps
    SRAMs            27 sinks, arrival   465.5 to   533.5 ps
    corner slow: insertion max 577.9 ps, min 452.6 ps (limit 595), skew 125.4 ps (limit 100)
    corner fast: insertion max 349.8 ps, min 266.7 ps (limit 595), skew 83.1 ps (limit 100)

The partitions' registers again came after the top's, the middle of their range 31 ps after the
top's middle, which CHANNEL_CLOCK_PIN_LAG now allows for. That try's global route stage left
setup at -50.1 ps at 5 endpoints (``m_axi_rready`` and the other handshake outputs behind the core
reset gate; -31.5 ps in top_final_grt_05) and repaired hold with 3,095 buffers.

The tree stage of that try took 964 s and the global route stage 2,062 s.

Last try, with CHANNEL_CLOCK_PIN_LAG
------------------------------------

The committed flow (commit b422f34) from the tree stage on: tree stage 798 s, global route stage
2,381 s, no overflow, hold met with its 10 ps margin after 3,795 hold buffers. The flat window
at global route now passes at both corners::

    top           10784 sinks, arrival   452.6 to   543.1 ps
    u_channel_0    2880 sinks, arrival   465.5 to   544.1 ps
    u_channel_2    2880 sinks, arrival   448.0 to   525.2 ps
    SRAMs            27 sinks, arrival   448.0 to   506.0 ps
    corner slow: insertion max 544.1 ps, min 448.0 ps (limit 595), skew 96.2 ps (limit 100)
    corner fast: insertion max 336.1 ps, min 260.1 ps (limit 595), skew 76.1 ps (limit 100)

The margin at SS is 3.8 ps, on global route estimates without derates, so the routed and
extracted tree can still miss. Setup misses by 63.0 ps at 6 endpoints after the stage's repair,
``m_axi_rready`` the worst, all of them handshake outputs behind the core reset gate::

    final |      21 |      18 |       16 |      0 |     1 |    -0.0% |  -62.961 |  -157841.8 |     -246.5 |      6 | m_axi_rready

The paths themselves were not read in this run. In top_final_grt_05 the same outputs missed by
31.5 ps on paths from the core reset stages. A miss of 63 ps is more than the ECO stages have
mended so far, so those paths are to be read and mended before this top is detailed-routed.

Not run: detailed route, the ECO stage, the sign-off run and the own checks.
