channel_final_grt_01: the final partition in the base outline, through global route
=====================================================================================

The partition of revision ``final`` (CRC-32C unit under ``RCE_FINAL``) from synthesis to global
route, with the base's flow scripts and settings, at commit c5bcfb8::

    make channel-global-route REV=final

Outline
-------

The first floorplan of ``final`` came out 112.320 um wide, because the outline script sized the
partition from the synthesized area at 50% utilization. The outline is now fixed at the base
freeze (105.408 x 146.880 um) for both revisions. With the fixed script the base floorplan
database is byte-identical to the one the computed outline gave, so the base's later stages stand.
``make compare-layout COMPARE_STAGE=2_floorplan COMPARE_LEVELS=stripe_channel``::

    pass outline/die: 0.000 0.000 105.408 146.880 um in both
    pass outline/core: 0.540 0.540 104.868 146.340 um in both
    pass pins: 635 pins with 687 shapes identical in name, layer and rectangle
    pass macros: 6 SRAMs identical in name, master, location, orientation and status (FIRM)
    COMPARE PASS

Figures
-------

The base column is the same stages of the base rebuild of this session (channel_rebuild_01).

===================== =================== ===================
Stage                 base                final
===================== =================== ===================
synthesis             19,896 cells        24,532 cells
placement             48.0%, 20,100 cells 57.5%, 24,643 cells
placed setup (ideal)  +25.0 ps            +36.0 ps
scan chains           4 x 675 flops       4 x 718 or 719 flops
SRAM clocks (SS)      193.6 ps, target    226.3 ps, target
                      200.7 ps            228.9 ps
hold buffers          1,140 tree, 219 GRT 1,291 tree, 18 GRT
global route          0 overflow, 43.5%   0 overflow, 46.2%
setup after repair    +2.4 ps             +2.2 ps
hold after repair     +10.0 ps            +10.0 ps
wire length           298,945 um          319,359 um
===================== =================== ===================

The CRC unit adds 4,636 cells at synthesis, about twice the specification's 2,000, so the
partition starts at 57.5% and not near 54%. Placement, tree and global route still close with the
same margins as the base.

Detailed route
--------------

The route was started a second time beside the top's, with the lowest priority, and ended with
no violations after 1 h 39 min at 6 threads (peak 9.9 GB)::

    make channel-eco REV=final

Not run
-------

The ECO stage of the final partition was running at the time of this record, so its slack,
hold, IR and sign-off are not known. The utilization script's window for ``final`` is the
specification's near 54% (52 to 56%), and the placed 57.5% misses it (``signoff/pending``).
