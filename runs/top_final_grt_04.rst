top_final_grt_04: the core reset stages placed by hand in the final top (rejected)
==================================================================================

top_final_grt_03 missed setup by 31.5 ps from the core reset's first two stages to the west
handshake pins. Each stage drives the gates of all seven handshake pins (two on the west edge,
five on the south edge), and more: stage 2 also drives stage 3, the three port_open flops and the
partitions' ``core_rst_n`` pins. Each stage's output inverter, which drives all of these, stood
where the placer put it, at the middle of its loads, so every path from a stage ran through the
middle first. The stages themselves stood near the north edge at 123 301 um, 120 um east of
``cpl_valid`` and 265 um of path from ``desc_ready``. The base top's placer had put them at 120 207
and 120 269 um, and it met (top_route_07).

This run tried a step after global placement for the final top only. The step moved the two
stages, and the inverters and buffers on their outputs, to one spot before legalization. The step
was not committed: both spots came out worse at global route than the placer's own choice, so the
final top's results were built again without it (top_final_grt_05).

The flow and RTL were those of commit f74ac99, with the step added as a hook after the shared one
(``flow/pavonite_rce/port_cells.tcl``).

Attempts
--------

========================================== ============================ =========================
Spot of the two stages                     Worst setup, global route    Worst endpoint
========================================== ============================ =========================
the placer's (top_final_grt_03)            -31.5 ps                     ``desc_ready``
strip west of the partitions, 3.1 230.6 um -70.9 ps                     ``desc_ready``
east edge of the west partitions, level    -65.1 ps (flow's repair),    ``m_axi_rready``
with the midpoint of the west pins,        -47.3 ps (own reading of the
120.1 230.6 um, with the output inverters  database, see below)
========================================== ============================ =========================

In the first attempt only the two flops moved: their output inverters stayed at the middle of the
die, so every path went out to the middle and back. The five south pins' paths also crossed
between the partitions and missed by up to 124.6 ps on the tree stage's database.

Before the second attempt, three spots were compared on the placed design, with ideal clocks and
no timing repair, in variants outside the build's results. The worst slack of the seven pins'
paths was -375.1 ps where the placer put the stages, -142.6 ps at 108.5 230 um and -118.0 ps at
108.5 190 um. The spot at 230 um was chosen because it is level with the midpoint of the two west
pins. These placed figures did not predict the global route ones: the repairs of the tree and
global route stages brought the placer's own spot from -375.1 to -31.5 ps, and the spot at 230 um
only from -142.6 to -65.1 ps.

Path at global route, second attempt (``estimate_parasitics -global_routing`` on
``5_1_grt.odb``)::

    core_rst_stage1_n$_DFF_P_/CLK     567.1   clock arrival, 27 ps later than top_final_grt_03
    core_rst_stage1_n$_DFF_P_/QN      115.7   SDFHx1, slew 81 ps
    _63318_/Y (INVx6)                  31.2   47.1 fF
    wire11049/A                       112.0   wire, slew 339 ps
    ... four buffers                  227.1
    u_rready_gate/Y (AND4x1)           29.2
    place8691/Y, m_axi_rready          43.1
    slack                             -47.3   (required 1141.3, arrival 1188.5)

The repairs left 112 ps of unbuffered wire behind the moved inverter. The stages' clock also came
27 ps later at that spot. Together these cost more than the shorter paths gained.

Not run: detailed route and everything after. The final top's database is rebuilt from the
committed flow in top_final_grt_05.
