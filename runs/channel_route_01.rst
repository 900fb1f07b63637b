channel_route_01: stripe_channel routed, GDS and the first whole sign-off run
============================================================================

The partition of channel_cts_01 (last tree) went through detailed routing, fill and GDS, and
``signoff run signoff/stripe_channel.toml`` ran whole on the result.

Detailed routing
----------------

The router needed seven passes and 2 h 10 min on 6 threads::

    [INFO DRT-0199]   Number of violations = 10802.    (pass 0)
    [INFO DRT-0199]   Number of violations = 2182.     (pass 1)
    ...
    [INFO DRT-0199]   Number of violations = 3.        (pass 5)
    [INFO DRT-0199]   Number of violations = 0.        (pass 6, stubborn tiles)
    Total wire length = 260834 um.
    Total number of vias = 280039.

Global route had shown no overflow and 44% of the resources used, so the violations of the first
passes are local: the datapath strip between the SRAM columns carries the SRAMs' 1,584 M4 pins and
most of the cells. The first passes are slow there, and this is where a later run should save time.

Sign-off
--------

``SIGNOFF FAIL stripe_channel-base``, 24 checks passed. The misses::

    fail setup/func/SS: -0.018087 ns (at least 0), u_realigner.fine_beat[2]$_DFF_P_/QN to
         u_delta_q.q_term[45]$_DFF_P_/D; 68 of 6993 endpoints miss, by 0.7537 ns in all
    fail slew/func/SS: 3 pins over; worst _31967_/A2 0.3575 ns (at most 0.32),
         u_delta_q.delta_data[151]$_DFF_P_/SI 0.351 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
    fail constant_output: 32 constant outputs ... sts_crc[0] ...
    fail unread_input: 1 unread inputs ... cmd_data[6]
    error run: runs/signoff.csv has no row for stripe_channel-base

The setup misses are the Q path from the fine realigner's beat index, 18 ps short after
extraction where global route estimated +2.4 ps. The slew misses are three long nets that repair
left behind. ``scan_out[1]`` is driven straight from its chain's last flop, because the chains are
stitched after the flow has buffered the ports. The CRC status word and the CRC enable bit are
unused in ``base`` by the specification, so they are listed under ``[[allow]]`` with that reason.
A second whole run, with those two entries and ``--record``, passed 25 checks and wrote the main
figures to ``runs/signoff.csv`` (the file is written by ``signoff run --record``). Setup and slew
failed in it as before. With the rows in ``signoff/pending``, ``--only slack,electrical`` then
gives OPEN for both.

Everything else passed: placement, grid, size, equivalence of the final netlist to the
synthesized one, the final netlist against the RTL, crossings, macros, routing (no marker, no open
or short), corners, parasitics, clocks, constraints, exceptions, bench and gate-level simulation
on the final netlist, coverage, mutants, power, IR drop and DRC.

========================== ==================================================
Figure                     Value
========================== ==================================================
setup WNS / TNS, SS, func  -18.1 ps / -753.7 ps over 68 endpoints
hold WNS                   +2.9 ps
clock latency, mean        243.6 ps at SS (``clock_latency_ns``)
power at the workload      46.7 mW, 41.0 mW of it the SRAMs (estimate)
static IR drop             0.536% (3.75 mV), limit 0.75% (estimate)
standard cell area         3,035.6 um2, utilization 51.7% (plan's definition)
SLVT share                 0.0%
router violations          0 after 7 passes
========================== ==================================================

The power and IR figures rest on the SRAMs' typical-only Liberty and the specification's
4 mW per SRAM, so they are estimates.

Next: an ECO stage on the routed database for the 68 setup endpoints, the three slew pins and a
buffer on each scan output, then the run again.

.. image:: images/channel_route_01.png
   :width: 300
