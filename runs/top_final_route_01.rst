top_final_route_01: the final top through detailed route
========================================================

The top of revision ``final``, rebuilt through global route from an empty build folder in the
previous session (top_route_05's record, unchanged from top_final_grt_01), taken through detailed
route by the committed rules (flow of commit 971abc7, the same through detailed route as
top_route_05's)::

    make top-route REV=final

It ran at 12 threads beside the base top's sign-off runs, its own checks, its hand-off build and a
CI run (top_eco_05).

Detailed route
--------------

The router's passes::

    pass         0       1      2      3    4 to 33           34
    violations   16,179  1,930  1,077  36   10 down to 4      0
    minutes      17.9    28.6   14.7   7.6  24.0 in all       0.1

The last four, from the 23rd pass on, were shorts on M6; the 34th pass cleared them. The route
took 1 h 33 min of router time and 5,772 s for the stage with fill, peak 25.5 GB (router) and
24.9 GB for the level (``make rebuild-report REV=final``). top_route_05, the base top on the same
flow, met 15,633 violations in its first pass and ended clean after 7 passes, in 9,066 s beside
heavier runs.

``make rebuild-report REV=final`` for the top, the earlier stages from the previous session::

    pavonite_rce netlist            64 s
    pavonite_rce synth              11 s
    pavonite_rce floorplan          51 s
    pavonite_rce global_place      256 s
    pavonite_rce place              60 s
    pavonite_rce cts               317 s
    pavonite_rce global_route      708 s
    pavonite_rce route            5772 s
    pavonite_rce total            7239 s (2 h 00 min)
    pavonite_rce peak memory      24.9 GB

.. image:: images/top_final_route_01.png
   :width: 320

The routed final top before its ECO stage (``flow/common/place_image.tcl`` on ``5_route.odb``):
the same outline, partitions, SRAMs and spine as the base top (images/top_eco_05.png).

Layout against base
-------------------

``make compare-layout COMPARE_STAGE=5_route COMPARE_LEVELS=pavonite_rce`` on the routed
databases of both revisions (top_route_05 and this run)::

    pass outline/die: 0.000 0.000 292.464 311.040 um in both
    pass outline/core: 0.000 0.000 292.464 311.040 um in both
    pass pins: 1137 pins with 3769 shapes identical in name, layer and rectangle
    pass macros: 3 SRAMs identical in name, master, location, orientation and status (FIRM)
    pass partitions: 4 partitions identical in name, master, location, orientation and status (FIRM)
    info cells: base 56390 of 56390 standard cells placed, final 57541 of 57541 (+1151 placed), fill and decap not counted
    COMPARE PASS

Not run
-------

The final top's ECO stage (``make top-eco REV=final``, about 1 h 41 min on the base top), its
final stage, sign-off run, own checks, layout comparison at the final stage and hand-off set were
not run: the ECO stage would not have ended before the session's landing. No extraction or timing
of this routed database was read; its timing figures are top_final_grt_01's at global route.
