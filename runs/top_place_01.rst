top_place_01: pavonite_rce through detailed placement
=====================================================

The top, with the four partitions as their placed abstracts (LEF, slow and fast Liberty written
one corner a session without the driving cell), through detailed placement at SS in ``func``.
Before this run two RTL changes came from earlier placements of the top: the W mux merges the
channels with an OR (a partition's ``wr_valid`` had fanned out to 289 mux selects, 1,038 ps), and
the raw ``core_rst_n`` gates only the handshake pins (paths from the pin through ``port_open``
into the engine had lost up to 275 ps).

Lines from the report::

    outline 292.464 x 311.040 um
    cells 41532, taps and endcaps 5671
    standard cell area 6922.6 um2, macro area 65402.7 um2
    utilization 27.1%
    RVT cells 39897 (96.1%)  LVT cells 1635 (3.9%)  SLVT cells 0 (0.0%)
    worst slack max -150.8
    tns max -455.3

========================= ============== ==============
Figure                    Earlier run    This run
========================= ============== ==============
setup WNS, SS, func       -299.2 ps      -150.8 ps
setup TNS                 -33,246.7 ps   -455.3 ps
========================= ============== ==============

What failed or went unchecked: WNS misses the -50 ps goal and its remaining paths were not read
yet, so it stands in the pending list. Hold, the fab_clk group on its own and global routing
were not examined.

.. image:: images/top_place_01.png
   :width: 300
