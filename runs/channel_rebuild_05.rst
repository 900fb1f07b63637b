channel_rebuild_05: both partitions rebuilt on a replaced machine, with the same results
========================================================================================

The machine was replaced between sessions and the build folder with it, so both revisions of the
partition were rebuilt from synthesis with the committed flow, side by side, each at the pinned 6
threads::

    make channel-views
    make channel-views REV=final

The partition's RTL and command lines are those of channel_rebuild_04. The flow's comments changed
while the runs went on (commit 461aa07, no code line changed), so the stamps of the stages that had
run before it were adopted afterwards (``STAGE_ADOPT=1 make channel-views``, and with
``REV=final``) instead of running those stages again.

Base
----

The ECO stage made the same repairs as in channel_rebuild_04 (1,030 cells added and 5 resized, the
stripe cache brought from 181.9 and 190.7 ps to 246.5 and 242.6 ps against a register mean of
265.0 ps) and routed to 0 violations. Its own extraction::

    eco before   worst slack max -18.1   tns max -753.7
    eco after    worst slack max  21.8   tns max 0.0   worst slack min 10.1
    eco after: 0 slew and 0 capacitance violations

The whole sign-off run, beside the top's build and the final partition's ECO stage::

    signoff run signoff/stripe_channel.toml -D rev=base -j 3
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=19890 ... cell_area_um2=3074.3 wire_length_um=2.6192e+05 power_mw=46.835
      period_ns=1 setup_slack_ns=0.02176 hold_slack_ns=0.008805 ...
    SIGNOFF PASS stripe_channel-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared every figure with ``runs/signoff.csv`` and found them equal, so the base
partition rebuilds exactly on a new machine. The DRC deck ran on 36 of the die's 165 windows.

``make rebuild-report``::

    stripe_channel route            5870 s
    stripe_channel eco              3787 s
    stripe_channel total           10889 s (3 h 01 min)
    stripe_channel peak memory      11.9 GB

The machine ran the final partition, a CI check and a probe of the top beside it, so the total is
12 minutes longer than in channel_rebuild_04.

Final
-----

The ECO stage made the same repairs as in channel_rebuild_04 (1,023 cells added and 20 resized,
969 hold buffers, the SRAM clocks brought from 222.0 to 236.6 ps up to 256.2 to 272.1 ps against a
register mean of 290.8 ps), took out the wires of the listed cell before its first attempt, and
routed with the same violations pass by pass::

    pass         0      1      2      3    4    5   6   7   8  9  10  11  12
    violations   6,333  1,226  1,035  245  156  73  21  20  3  3  2   2   0

Its own extraction::

    eco before   worst slack max -51.4   tns max -1677.7   worst slack min -2.3
    eco after    worst slack max  17.4   tns max 0.0       worst slack min 13.5
    eco after: 0 slew and 0 capacitance violations

These are the figures of channel_rebuild_04, whose whole sign-off run gave SIGNOFF PASS.

``make rebuild-report REV=final``::

    stripe_channel route            7273 s
    stripe_channel eco              7366 s
    stripe_channel total           16056 s (4 h 27 min)
    stripe_channel peak memory       9.9 GB

The ECO stage took 2 h 03 min against 1 h 51 min in channel_rebuild_04, with the base top's
detailed route at 12 threads beside it for its last 40 minutes.

Not run: the final partition's whole sign-off run, and the own checks of either partition on this
rebuild.
