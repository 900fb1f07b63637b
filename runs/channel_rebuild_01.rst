channel_rebuild_01: the base partition rebuilt from an empty build folder
=========================================================================

The build folder of the earlier runs was gone, so the partition was rebuilt from synthesis with
the committed flow at commit 699dce0 (the scripts of channel_eco_05) and 6 threads::

    make channel-views NUM_CORES=6

The outline script was then changed to the fixed outline (commit c5bcfb8). Its floorplan database
is byte-identical to the rebuilt one (``cmp`` of ``2_floorplan.odb`` from both scripts on the same
synthesized netlist), so the later stages were adopted with ``make channel-views STAGE_ADOPT=1``.

Stage times
-----------

``make rebuild-report``. The route, ECO and final stages shared the machine with the top's global
and detailed route, so they ran slower than they would alone.

============== ==========
Stage          Wall time
============== ==========
synthesis      45 s
floorplan      46 s
placement      197 s
clock tree     145 s
global route   243 s
detailed route 4,820 s
ECO            3,666 s
final, views   115 s
total          2 h 50 min
============== ==========

Detailed route peaked at 12.5 GB.

Result
------

``signoff run signoff/stripe_channel.toml`` on the rebuilt layout (the partition's own bench added
in commit 5ae0890 runs as an extra bench)::

    figures: ... synth_cells=19890 ... cell_area_um2=3074.3 wire_length_um=2.6192e+05 power_mw=46.849
      period_ns=1 setup_slack_ns=0.02176 hold_slack_ns=0.008805 timed_endpoints=14580 ...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS stripe_channel-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure of channel_eco_05 is met again (the ``record`` check), with the same setup
(+21.8 ps), hold (+8.8 ps), cell area and power. The ECO stage added the same 1,030 cells. The
views give a register mean of 213.0 ps at SS, as before, and the first SRAM at 186.7 ps (185.7 ps
in channel_eco_05). The whole run took about 20 minutes at 3 jobs.

The own checks on the rebuilt partition pass: utilization 48.03% placed (48 to 52%), SLVT share,
and the scan shift simulation of its four chains on the final netlist. ``make handoff-channel``
wrote the partition's hand-off set (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both
modes with the port budgets resolved, sign-off report).
