channel_cts_01: stripe_channel clock tree and global route
===========================================================

The partition's first clock tree runs, from the placed database with the scan chains stitched,
through global routing. Four trees were built. Each decided the next, and the last one went on to
detailed routing.

First tree
----------

The tree builder was run with LVT BUFx12f on M5 and M6, the SRAM clock pins taken off the net and
hung afterwards on the input net of the nearest leaf buffer. The builder put the nine clock gates on
a tree of their own and built a tree below each gate, so the gated registers were two to three
buffers and a gate deeper than the free ones::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 9 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 451 sinks.
    184.92  282.10 latency    97.18 skew     (SS, after repair)
    [INFO RSZ-0032] Inserted 2519 hold buffers.

The worst hold misses were the ingress registers, whose clock came 83 ps after the mean arrival
that the port budgets count from, so every ``rd_`` input needed three hold buffers. The slot
gate's branch was slow because an SRAM clock pin (25 fF) hung on it.

Balanced levels
---------------

With ``-balance_levels`` the registers alone arrived within 190 to 247 ps at SS (57 ps of skew).
An SRAM hung on a leaf input net still loaded a register branch, and four of the six SRAMs had been
hung below clock gates, which the specification forbids. The hook now picks only free leaves.

SRAM buffers on the register tree
---------------------------------

Each SRAM got a buffer of its own, fed from a net of the free tree. The free tree has few levels,
so five of the six buffers landed on one net, ``clknet_1_0__leaf_core_clk_regs``. Global route then
showed::

    clkbuf_1_0__f_core_clk_regs/Y   15 fanout   77.30 fF   94.98 ps slew
    [INFO FLW-0009] Clock core_clk slack -105.665

The launching register of the worst path was clocked 72 ps late behind that net.

SRAM branches from the clock pin
--------------------------------

Each SRAM now gets a branch of its own from the ``core_clk`` pin, a chain of buffers added one at a
time until the SRAM arrives 35 ps ahead of the registers' mean::

    [INFO FLW-0922] u_p_accumulator.u_even.u_macro clocked at 193.6 ps through 6 buffers, target 200.7 ps
    [INFO FLW-0922] u_stripe_cache.u_odd.u_macro clocked at 197.4 ps through 3 buffers, target 200.7 ps
    [INFO RSZ-0046] Found 720 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1140 hold buffers.
    Total          1020922        443675           43.46%             0 /  0 /  0
    [INFO FLW-0009] Clock core_clk slack 2.427

The flow times the scan shift paths too (``constraints/stripe_channel/flow.sdc`` leaves the scan
enable free), so part of the hold buffers serve the chains. Sign-off holds the enable at its value
in each mode.

========================== ============== ============== ============== ==============
Figure (SS unless stated)  first tree     balanced       SRAM on tree   SRAM branches
========================== ============== ============== ============== ==============
register clock arrival     185-282 ps     190-247 ps     not read       190-268 ps
SRAM clock arrival         246-279 ps     not read       211-270 ps     187-210 ps
hold buffers (FF)          2,519          not run        4,053          1,140
setup WNS at global route  +3.9 ps        not run        -105.7 ps      +2.4 ps
global route overflow      0              not run        0              0
========================== ============== ============== ============== ==============

The arrivals in the last column come from ``report_clock_latency`` on the database after the tree
at SS, with placement parasitics. The first and third columns ran without the scan chains, the
others with them. Figures rest on the SRAMs' typical-only views and are estimates.

What this leaves open: the registers' latest arrival (268 ps) is over the partition's 250 ps share
of the insertion delay, and the skew over all sinks, SRAMs included, is 107 ps at SS before
routing. The flat measurement after routing decides both.
