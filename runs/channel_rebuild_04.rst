channel_rebuild_04: both partitions rebuilt again, and the final partition's ECO route without its restart
===========================================================================================================

The machine was replaced between sessions and the build folder with it, so both revisions of the
partition were rebuilt from synthesis with the committed flow, side by side, each at the pinned 6
threads::

    make channel-views
    make channel-views REV=final

The partition's RTL is the same as in channel_rebuild_03; the change of the top's RTL in this
session (commits 5bfb6b7 to 211bbee) touches no partition file. The one change to the partition's
flow is in the final partition's ECO stage (commit 6c92289): the cell of
``u_delta_q.delta_data[171]$_DFF_P_/SI``, where that stage met DRT-1231 in channel_final_eco_01,
channel_rebuild_02 and channel_rebuild_03, loses the wires of its nets before the first attempt
(``flow/stripe_channel/eco_access_pins_final.txt``), as the top's ECO stage does for its own pin.
The base partition's command lines are unchanged.

Base
----

The same repairs and figures as channel_rebuild_03 and channel_eco_05: the ECO stage added 1,030
cells and resized 5, brought the stripe cache from 181.9 and 190.7 ps to 246.5 and 242.6 ps against
a register mean of 265.0 ps, and routed to 0 violations. The whole sign-off run::

    signoff run signoff/stripe_channel.toml -D rev=base -j 3 --record --out ...
    figures: ... synth_cells=19890 ... cell_area_um2=3074.3 ... power_mw=46.835
      period_ns=1 setup_slack_ns=0.02176 hold_slack_ns=0.008805 ...
    SIGNOFF PASS stripe_channel-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power is 46.835 mW against 46.849 mW before, because the sign-off's activity comes from the
top's bench, which now runs the changed top RTL. The record check writes the figures instead of
comparing them, and ``runs/signoff.csv`` takes the new power and the bench's three new R-to-W
figures. It took 25 minutes at 3 jobs beside the top's build.

``make rebuild-report``::

    stripe_channel route            5434 s
    stripe_channel eco              3682 s
    stripe_channel total           10177 s (2 h 49 min)
    stripe_channel peak memory      11.9 GB

The machine ran the final partition, the top's function checks and the testbench work beside it,
so the total is 27 minutes longer than in channel_rebuild_03.

Final
-----

The ECO stage made the same repairs as before (869 hold endpoints, 1,023 cells added and 20
resized, the SRAM clocks brought from 222.0 to 236.2 ps up to 256.2 to 272.1 ps against a register
mean of 290.8 ps) and took out the listed cell's wires up front::

    [INFO FLW-0940] 1 pins of ECO_ACCESS_PINS_FILE: wires of 5 nets taken out before the first attempt

Its route then ran without a restart and reached 0 violations after 13 passes::

    pass         0      1      2      3    4    5   6   7   8  9  10  11  12
    violations   6,333  1,226  1,035  245  156  73  21  20  3  3  2   2   0

In channel_final_eco_01, channel_rebuild_02 and channel_rebuild_03 the first attempt stopped on
DRT-1231 after two passes, and the attempt after it kept 1,079 markers from its eleventh pass on.
The cause of those markers was that restart, not the datapath column's density: with the cell's
wires taken out before the first pass, the same repairs route clean. Its own extraction after the
route::

    worst slack max 17.4
    tns max 0.0
    worst slack min 13.5
    eco after: 0 slew and 0 capacitance violations

The whole sign-off run, with ``--record``::

    signoff run signoff/stripe_channel.toml -D rev=final -j 3 --record --out ...
    figures: ... synth_cells=24526 ... cell_area_um2=3648.9 wire_length_um=2.8609e+05 power_mw=47.992
      period_ns=1 setup_slack_ns=0.01745 hold_slack_ns=0.010455 ...
    SIGNOFF PASS stripe_channel-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +17.4 ps and hold +10.5 ps against +17.1 and +10.7 ps in channel_rebuild_03, and the
wires are 8 um shorter, since the route is no longer the restart's. The record check writes these
figures into ``runs/signoff.csv``. The DRC deck again runs on the windows that the command draws,
and the router left no marker for it to miss.

``make rebuild-report REV=final``::

    stripe_channel route            6878 s
    stripe_channel eco              6677 s
    stripe_channel total           14831 s (4 h 07 min)
    stripe_channel peak memory      10.0 GB

The ECO stage took 1 h 51 min against 2 h 0 min in channel_rebuild_03, on a machine that ran the
base partition's ECO stage, the top's build and its function checks beside it.

.. image:: images/channel_rebuild_04.png
   :width: 320

The final partition after its ECO stage: the stripe cache and accumulator SRAMs in two columns and
the datapath column between them, routed clean.

Own checks on the final database: SLVT 0.00% (``make metrics-slvt-channel REV=final``, PASS), scan
shift through all 4 chains (``make scan-sim-channel REV=final``, PASS), utilization 57.49% placed
against the window of 52 to 56% (``make metrics-utilization-channel REV=final``, FAIL, in
``signoff/pending``). The base partition's own checks were not run on this rebuild.
