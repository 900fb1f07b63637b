channel_place_01: stripe_channel through detailed placement
===========================================================

The first run of the partition on its designed floorplan, from the first synthesis of the RTL
(Q_LANES = 32) through detailed placement at the slow corner in ``func``, with scan flops, clock
gates, 5% derates (10% on the SRAMs) and 30 ps of setup uncertainty, clocks ideal.

The outline came from the first synthesis. Its 2,728 um2 of cells (after the scan swap) and 63 um2
of taps, at 50% utilization over the core less the six SRAMs, give 103.68 x 146.88 um (1:1.417,
the height on the 8.64 um grid nearest 1.4 times the width). The SRAMs stand in two columns of
three, even banks west (MY) and odd banks east (R0), with the datapath in the 34 um strip between
their pin edges.

Lines from the reports::

    outline 103.680 x 146.880 um, aspect 1:1.417, core 0.540 0.540 103.140 146.340
    cells 20009, taps and endcaps 1351
    standard cell area 2783.9 um2, macro area 9336.6 um2
    utilization 49.5%
    RVT cells 17842 (89.2%)  LVT cells 2167 (10.8%)  SLVT cells 0 (0.0%)
    worst slack max 52.9
    tns max 0.0
    [INFO GPL-1005] Routability final weighted congestion: 1.1873

The worst path (876 ps arrival) runs from the fine realigner's beat index through the 128-entry
bad-beat flag lookup to the read-modify-write clear of the P term in the delta stage. Hold with
ideal clocks was +0.6 ps.

========================= ==============
Figure                    Value
========================= ==============
setup WNS, SS, func       +52.9 ps
setup TNS                 0
cells placed              20,009
standard cell area        2,783.9 um2
utilization               49.5%
========================= ==============

What this leaves open: global routing was not run. The placer's routability loop ended at a
weighted congestion of 1.19 with 5.8% of its tiles overflowed, because 3,126 SRAM pins enter the
central strip. That is the first thing to judge at global route. The ``shift`` mode is not timed
by the flow (the ICG's test enable held at 1 stops OpenSTA's clock at the gates); the sign-off
command times it.

.. image:: images/channel_place_01.png
   :width: 300
