channel_rebuild_03: both partitions rebuilt on a new machine, and the final partition's hold and ECO route
==========================================================================================================

The machine was replaced between sessions and the build folder with it. Both revisions of the
partition were rebuilt from synthesis with the committed flow, side by side, each at the pinned 6
threads::

    make channel-views
    make channel-views REV=final

The base partition's flow is that of commit c39ec8b; the final partition's took three tries at its
hold margin before its route (commits d0a8d9f and b9cd8aa) and its ECO stage stops its route after
24 passes (commit 0ce720f).

Base
----

Every figure of channel_eco_05, channel_rebuild_01 and channel_rebuild_02 came back. The ECO stage
added the same 1,030 cells (976 hold buffers for 792 endpoints) and resized 5, and the SRAM clock
step brought the stripe cache from 181.9 and 190.7 ps to 246.5 and 242.6 ps against a register mean
of 265.0 ps. Its route ended at 0 violations. The whole sign-off run::

    signoff run signoff/stripe_channel.toml -D rev=base -j 3 --out ...
    PASS  drc          3 of 3 items passed, 1125 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=19890 ... cell_area_um2=3074.3 wire_length_um=2.6192e+05 power_mw=46.849
      period_ns=1 setup_slack_ns=0.02176 hold_slack_ns=0.008805 timed_endpoints=14580 ...
    SIGNOFF PASS stripe_channel-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 19 minutes at 3 jobs beside the final partition's ECO stage and the base top's tree.

The hold margin of the final partition was tried while the base partition's tree, global route
and detailed route ran, with ``flow/stripe_channel/backend.mk`` holding the final's margin under a
condition that left the base's at 10 ps. The base's stamps of those stages were therefore written
with that file's content of the moment, and were adopted (``STAGE_ADOPT=1 make channel-views``)
once the file was back as it was: the base's inputs did not change.

``make rebuild-report``::

    stripe_channel netlist            33 s
    stripe_channel floorplan          47 s
    stripe_channel global_place       98 s
    stripe_channel place              79 s
    stripe_channel cts               151 s
    stripe_channel global_route      244 s
    stripe_channel route            4482 s
    stripe_channel eco              3290 s
    stripe_channel final              62 s
    stripe_channel views              53 s
    stripe_channel total            8549 s (2 h 22 min)
    stripe_channel peak memory      11.9 GB

Final
-----

Hold margin before the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In channel_final_eco_01 and channel_rebuild_02 the final partition's ECO stage found 869 endpoints
short of its 15 ps hold margin on the extracted wires (-2.3 ps the worst, after a 10 ps repair on
global route estimates), added 969 hold buffers and 54 other cells in the datapath column between
the SRAM columns, placed at 57.5%, and its incremental route stayed at 1,079 markers there, while
the full route of the same column had converged with no violations. The aim was to have the full
route wire most of those buffers, by repairing hold to a larger margin after the tree and after
global route, for ``final`` alone (``HOLD_SLACK_MARGIN`` under ``FLOW_VARIANT=final`` in
``flow/stripe_channel/backend.mk``).

============================= ============ ============ =================================
Hold margin before route      endpoints    hold buffers result of the tree stage
                              at the tree  at the tree
============================= ============ ============ =================================
10 ps (channel_final_grt_01)  not read     1,291        placed
20 ps (commit d0a8d9f)        1,876        2,957        12 of 27,999 cells not placed
15 ps                         1,191        1,924        2 of 26,966 cells not placed
============================= ============ ============ =================================

At 20 and 15 ps the legalizer after the repair found no legal site within its reach (500 sites
across, 100 rows up and down) for some of the hold buffers, and the stage stopped::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  hold7582
    [INFO DPL-0035]  hold7625
    [ERROR DPL-0036] Detailed placement failed.

The datapath column has no room for about 630 more buffers at the tree stage, so the repair after
the route cannot be moved before it in this outline. The margin is back at 10 ps for both revisions
(commit b9cd8aa), and the cause of the ECO route's markers stands: the column's density, with the
CRC-32C unit's 4,636 cells (``signoff/pending``, utilization_final). The outline stays.

ECO stage
~~~~~~~~~

The same repairs as before: 869 hold endpoints, 969 hold buffers, 1,023 cells added and 20 resized,
four launching registers upsized, the SRAM clocks brought from 222.0 to 236.2 ps up to 256.2 to
272.1 ps against a register mean of 290.8 ps. The route met DRT-1231 at the same pin again and
started over, as in channel_rebuild_02::

    pass         0      1      (DRT-1231 on u_delta_q.delta_data[171]$_DFF_P_/SI: wires of 5 nets taken out)
    violations   6,258  1,216
    pass         0      1      2      3      4      5 to 10          11 to 24
    violations   7,411  2,302  2,131  1,384  1,236  1,226 to 1,081   1,079

Since commit 0ce720f the route of this stage stops after 24 passes (``DETAILED_ROUTE_END_ITERATION``
for ``final`` alone); it reached 1,079 at its eleventh and kept it through the 13 passes after,
as it had kept it to the 64th before. The stage took 7,217 s (2 h 0 min) against 9,102 s in
channel_rebuild_02, on a machine shared with the base top's detailed route (18 threads on 15
cores), and its router peaked at 12.4 GB. The two passes before DRT-1231 took about 35 minutes.
The pin's cell is known; listing it for this stage as the top's ``ECO_ACCESS_PINS_FILE`` does
would save those passes, but it changes the stage's command line and so every result after it,
and it was not done in this session.

Its own extraction after the route::

    worst slack max 17.1
    tns max 0.0
    worst slack min 13.8
    eco after: 0 slew and 0 capacitance violations

The whole sign-off run, with ``--record``::

    signoff run signoff/stripe_channel.toml -D rev=final -j 3 --record --out ...
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=24526 ... cell_area_um2=3648.9 wire_length_um=2.861e+05 power_mw=48.01
      period_ns=1 setup_slack_ns=0.017144 hold_slack_ns=0.010701 timed_endpoints=15344 ...
    SIGNOFF PASS stripe_channel-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is the one that ``runs/signoff.csv`` already held for the final partition, so the
file is unchanged. As before, the DRC deck runs on the windows that the command draws, and the
router's 1,079 markers are not all judged by it.

Own checks on this database: SLVT 0.00% (``make metrics-slvt-channel REV=final``, PASS), scan
shift through all 4 chains (``make scan-sim-channel REV=final``, PASS), utilization 57.49% placed
against the window of 52 to 56% (``make metrics-utilization-channel REV=final``, FAIL, in
``signoff/pending``).

``make rebuild-report REV=final``::

    stripe_channel netlist            44 s
    stripe_channel floorplan          45 s
    stripe_channel global_place      118 s
    stripe_channel place              87 s
    stripe_channel cts               191 s
    stripe_channel global_route      343 s
    stripe_channel route            5903 s
    stripe_channel eco              7217 s
    stripe_channel final              44 s
    stripe_channel views              43 s
    stripe_channel total           14044 s (3 h 54 min)
    stripe_channel peak memory      10.0 GB

The report's peak is that of the logs with a peak line; the ECO router's own report peaked at
12,685 MB. The two trees at 20 and 15 ps took 3 min 18 s and 3 min 1 s before they stopped, and
are not in the total, which counts each stage's last run.

.. image:: images/channel_rebuild_03.png
   :width: 320

The final partition after this ECO and final stage (``flow/common/place_image.tcl`` on
``6_final.odb``): the SRAM columns on the left and right, the datapath column between them, where
the markers lie, and the spine edge on the west.

Not run
-------

No hand-off set was built from these databases, and ``make compare-layout`` was not run on them;
the figures that it compares come from the same committed scripts as channel_final_eco_01's.
