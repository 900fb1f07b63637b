Pavonite-RCE chip integration
=============================

Pavonite-RCE is the stripe copy engine of the RAID-on-chip controller. Firmware posts 256-bit copy
descriptors and takes 64-bit completions on two valid/ready queues from the command processor, and
sets up volumes through a 32-bit AHB-Lite port on ``fab_clk``. The engine reads and writes the DRAM
cache through an AXI4 manager (256-bit data, 40-bit address) on ``core_clk``, toward the adjacent
NoC router. The block ``pavonite_rce`` is one hard macro for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
It contains four instances of the hardened partition ``stripe_channel`` around a spine of top
logic, and 27 SRAMs, three in the spine and six in each partition. It comes in two revisions with
one outline and one pin map, ``base`` and ``final``. ``final`` adds a CRC-32C of the source bytes to
each completion. The partition is signed off in both revisions (channel_rebuild_04). The last
signed-off top is the ``base`` top of top_eco_05, a layout of the RTL of commit 47fec8e built with
the flow of commit 971abc7. That RTL has five of the faults that the current RTL mends (Open
items), and no ``final`` top has been signed off. The figures of the top below are those of
top_eco_05 unless a run is named, and are not final.

Figures that rest on the SRAMs' typical-only Liberty views are estimates. This holds for all power
and IR drop figures and for timing paths through an SRAM. Timing of the top from its own sign-off
run also rests on the partitions' abstract timing models.

Outline and layers
------------------

The outline follows from the 2x2 partitions, the 70 um spine and channels of at most 12 um, with
the partition origins on the 8.64 um grid that the rows and the M4 and M6 tracks share in y
(Pavonite-RCE specification, Floorplan). The core fills the die, and the block has no halo of its
own. Coordinates below are in the block's frame, with the origin at its lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Block outline
     - 292.464 x 311.040 um (90,968 um2), fixed at ``base`` RTL freeze for both revisions
   * - Partition outline
     - 105.408 x 146.880 um, fixed at ``base`` RTL freeze for both revisions
   * - ``u_channel_0``, lower left
     - origin (11.664, 0), mirrored (MY), spine edge east
   * - ``u_channel_1``, lower right
     - origin (187.056, 0), R0
   * - ``u_channel_2``, upper left
     - origin (11.664, 155.520), MY
   * - ``u_channel_3``, upper right
     - origin (187.056, 155.520), R0
   * - Spine
     - x 117.072 to 187.056 (69.984 um)
   * - Channels
     - west 11.664 um, middle 8.640 um (y 146.880 to 155.520), north 8.640 um (y 302.400 to
       311.040)
   * - Utilization
     - top 27.1% of the core less macros (top_route_01), partition 48.0% in ``base``
       (channel_route_01)

The lower partitions stand on the south edge and the right partitions on the east edge. The spine
holds the descriptor queue in its middle against the left partitions, and the volume table and
completion queue at its north end.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - Top level
     - Partitions
   * - M1, M2
     - signals, cell rails
     - signals, cell rails
   * - M3, M4
     - signals, SRAM pins on M4
     - signals, SRAM pins on M4
   * - M5, M6
     - signals, supply straps each 5.4 um a rail
     - signals, supply straps each 5.4 um a rail. The M6 straps are the partition's supply pins.
   * - M7
     - signals, supply straps (0.544 um, one a rail each 5.4 um) joined to the partitions' M6 pins
     - not used
   * - M8
     - supply only, two 1.6 um straps a rail, 5.2 um apart, each 20 um
     - not used
   * - M9
     - supply only, two 1.6 um straps a rail, 5.2 um apart, under each bump column, each 40 um
     - not used

M8 and M9 carry no signals. The M7 straps take about 20% of the M7 tracks (top_ir_01).

The abstract of each level is written with its occupied layers bloated, so each layer that the
layout uses is an obstruction over the whole outline. Chip wiring reaches the block only at its
pins on the west and south edges and at the supply bumps. No abstract of the top has been written
yet (Revisions, builds and hand-off), so its obstruction and supply shapes are not yet checked.

Inside the block, the lowest row is left out along the south edge of the spine and the channels,
because its ground rail would lie on the die edge where no via reaches it. The SRAMs have 2 um
halos, and in each partition the gaps between stacked SRAMs are hard placement blockages, because
rows shorter than 14 um get no tap.

Pin map
-------

All pins are on the west and south edges. The north and east edges have none. Within its span a
group of ports is spread evenly over the free tracks of its layers, in the order listed and by name
within each prefix, from the low end of the span. A track that a supply strap of the same layer
crosses at that edge is not used. Each pin is a rectangle of the layer's width and at least four
widths long, on the die boundary.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 48 12

   * - Edge
     - Span (um)
     - Layers
     - Ports
     - Pins
   * - south
     - x 118.072 to 151.064
     - M5, M7
     - AXI write side (``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``)
     - 353
   * - south
     - x 151.064 to 153.064 (spine centreline)
     - M7
     - ``core_clk``, ``core_rst_n``
     - 2
   * - south
     - x 153.064 to 186.056
     - M5, M7
     - AXI read side (``m_axi_ar*``, ``m_axi_r*``)
     - 319
   * - west
     - y 147.080 to 155.320 (middle channel)
     - M4, M6
     - ``desc_valid``, ``desc_ready``, ``desc_data[255:0]``
     - 258
   * - west
     - y 278.400 to 300.400 (beside ``u_channel_2``)
     - M4, M6
     - ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_en``, ``test_mode``
     - 42
   * - west
     - y 302.600 to 310.840 (north channel)
     - M4, M6
     - ``cpl_*``, ``ahb_*``, ``fab_clk``, ``fab_rst_n``
     - 161

The ports and their bit fields are given in the Pavonite-RCE interface specification, Top-level
ports. The partition pins are internal to the block. They stand on M6 on each partition's spine
edge, within its lower 100 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 18 18

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - south, spine centreline, M7
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 10 ps
   * - ``fab_clk``
     - west, north channel, M4 or M6
     - 2.5 ns
     - 10 ns
     - 75 ps
     - 10 ps

The two clocks are asynchronous, and all crossings between them lie inside the block (four-phase
request with held data, two-flop synchronizers, Gray-coded counters). The block's constraints bound
each crossing to 1,000 ps without clock latency, the flag that holds the counters across a core
reset to 500 ps, and cut its hold check. They declare no clock groups. In ``shift`` both clock
pins carry the 100 MHz tester clock.

From the ``core_clk`` pin the tree builder makes the tree of the top's own registers, and the
``fab_clk`` tree is built separately. Each partition clock pin and each SRAM clock pin then has a
branch of its own from the ``core_clk`` pin. A partition's branch is timed so that the partition's
registers land on the mean arrival of the top's registers, and an SRAM's branch so that the SRAM is
clocked 35 ps ahead of that mean, which gives the SRAM inputs their hold margin. Behind its own
pin a partition clocks its registers at a mean of 213.0 ps at SS and 133.1 ps at FF, and its SRAMs
18 to 24 ps ahead of that mean at SS (channel_eco_05). The partition's own skew is 32.4 ps at SS
(channel_eco_05).

``core_clk`` insertion delay and skew are measured flat, from the block pin to each flop and SRAM
clock pin of both levels, with derates off. The budget is an insertion delay of at most 595 ps at
each corner and a skew of at most 100 ps over all these sinks, so that the block balances with
the neighbouring storage blocks.

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 21 21

   * - Figure
     - Limit
     - Routed, top_eco_05 (signed off)
     - Routed, top_eco_03
     - Global route estimate, top_route_04
   * - earliest arrival, SS
     -
     - 435.3 ps
     - 435.3 ps
     - 421.8 ps
   * - latest arrival, SS
     - 595 ps
     - 529.2 ps
     - 533.8 ps
     - 509.3 ps
   * - skew, SS
     - 100 ps
     - 93.9 ps
     - 98.6 ps
     - 87.5 ps
   * - earliest arrival, FF
     -
     - 246.6 ps
     - 246.6 ps
     - 243.0 ps
   * - latest arrival, FF
     - 595 ps
     - 341.0 ps
     - 357.4 ps
     - 321.4 ps
   * - skew, FF
     - 100 ps
     - 94.4 ps
     - 110.7 ps
     - 78.4 ps

top_eco_05 is the base top that signs off: built by the committed rules from the signed-off
partition, routed (top_route_05) and passed through the ECO stage, measured with ``make
metrics-clock`` on its extracted wires and the routed partition's. The earliest sinks are the
partitions' accumulator SRAMs (``u_channel_0``), the latest the writer's ``m_axi_wdata`` registers.
The window meets 100 ps at both corners. In top_eco_03 the descriptor queue's ``input_fields``
registers were the latest (357.4 ps at FF), behind a tree buffer that stood 63.5 um off the way to
their long-wire repeater; the ECO stage of top_eco_05 moved it. These are the figures for balancing
the block with its neighbours: insertion 435.3 to 529.2 ps at SS and 246.6 to 341.0 ps at FF at the
flops and SRAM clock pins behind the ``core_clk`` pin.

The ``fab_clk`` insertion delay and skew are not yet measured on the current tree. The only
figure, 170.0 to 289.3 ps at SS with 119.3 ps of skew, is a placement estimate of the first tree
(top_cts_01), which has since been replaced.

Port timing
-----------

Each budget is the delay outside the block, in and out, measured from the clock arrival at the
register nearest the mean arrival of the top's own registers, at each corner. A neighbouring block
that launches or captures with its clock at that arrival has the budget for its own logic and
wire. The minimum delay outside is 0 throughout, so hold is checked with no delay outside. The
constraints drive the inputs with a BUFx4_ASAP7_75t_R and load the outputs with 4 fF. Setup is
checked at SS with 5% derates (10% on the SRAM cells), hold at FF. The functional budgets hold in
``shift`` too.

AXI4 manager
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 62 8 15 15

   * - Ports
     - Dir
     - Max outside
     - Min outside
   * - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_bid``, ``m_axi_bresp``, ``m_axi_bvalid``,
       ``m_axi_arready``, ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``,
       ``m_axi_rvalid``
     - in
     - 400 ps
     - 0
   * - ``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_awlen``, ``m_axi_awvalid``, ``m_axi_wdata``,
       ``m_axi_wstrb``, ``m_axi_wlast``, ``m_axi_wvalid``, ``m_axi_bready``, ``m_axi_arid``,
       ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arvalid``, ``m_axi_rready``
     - out
     - 400 ps
     - 0

``m_axi_rready`` is a flop output, and no combinational path runs from an R input to it.

Descriptor and completion queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 62 8 15 15

   * - Ports
     - Dir
     - Max outside
     - Min outside
   * - ``desc_valid``, ``desc_data``, ``cpl_ready``
     - in
     - 550 ps
     - 0
   * - ``desc_ready``, ``cpl_valid``, ``cpl_data``
     - out
     - 550 ps
     - 0

AHB-Lite register port
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 62 8 15 15

   * - Ports
     - Dir
     - Max outside
     - Min outside
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1,000 ps
     - 0
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1,000 ps
     - 0

Reset ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Budget
     - Note
   * - ``core_rst_n`` release, on ``core_clk``
     - 400 ps outside
     - the budget of the AXI port that it resets
   * - ``fab_rst_n`` release, on ``fab_clk``
     - 1,000 ps outside
     - the budget of the AHB port that it resets
   * - ``core_rst_n`` assertion to ``desc_ready``, ``cpl_valid``, ``m_axi_awvalid``,
       ``m_axi_wvalid``, ``m_axi_bready``, ``m_axi_arvalid``, ``m_axi_rready``
     - at most 2,000 ps
     - from the driver of ``core_rst_n`` to the receivers of the outputs, both port budgets
       included, without clock latency. Hold is not checked.

Scan ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func``
     - ``shift``
   * - ``scan_in``, ``scan_out`` of the ``core_clk`` chains (all but chain 3)
     - 500 ps, hold checked only
     - 5,000 ps in and out
   * - ``scan_in[3]``, ``scan_out[3]`` (``fab_clk`` chain)
     - 1,250 ps, hold checked only
     - 5,000 ps in and out
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

In ``func`` the scan enable is 0, so no flop captures ``scan_in`` and setup to and from the scan
ports is not checked. In ``shift`` the tester takes half of the 10 ns period outside the block.

The top's ``core_clk`` port registers spread by 34.3 ps at SS, 35.1 ps at TT and 44.1 ps at FF
around their mean, within the sign-off limit of 50 ps, and its ``fab_clk`` port registers by 15.9
to 18.4 ps against 125 ps. Setup and hold at the ports are met at every corner (top_eco_05, whole
sign-off run); the tightest input is ``desc_valid`` (setup +16.9 ps at SS) and the tightest hold
``scan_in[1]`` (+3.5 ps at FF). In the signed-off partition the port registers spread by 14.8 ps
at SS (channel_eco_05).

Power grid and bumps
--------------------

The supply enters at bumps on a 40 um grid per rail in both directions, with VSS offset from VDD by
20 um in x and in y, each on a 16 um pad over the M9 straps of its rail. Two M9 straps of a rail
run under each bump column. The top's IR analysis feeds each rail at five points, 4 um apart, on
each strap under each pad. Below M9 the grid steps down through M8 and M7 to the M5 and M6 straps
and the M1 and M2 rails, and over each partition M7 joins the partition's M6 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Bump pitch
     - 40 um per rail, in x and y
   * - VDD to VSS offset
     - 20 um in x and 20 um in y
   * - Pad
     - 16 um
   * - VSS bumps
     - 56, centred at x = 16.232 + 40i (i = 0 to 6), y = 15.520 + 40j (j = 0 to 7)
   * - VDD bumps
     - 49, centred at x = 36.232 + 40i (i = 0 to 6), y = 35.520 + 40j (j = 0 to 6)
   * - M9 straps
     - 1.6 um wide, VSS at x = 11.532 and 16.732 + 40i, VDD at x = 31.532 and 36.732 + 40i
       (strap centres)
   * - M8 straps
     - 1.6 um wide, two a rail 5.2 um apart, each 20 um
   * - M7 straps
     - 0.544 um wide, one a rail each 5.4 um
   * - IR feed points
     - VDD 98 strap crossings, VSS 112 strap crossings, five points each

Neither M8 nor M9 allows a wire wider than 2 um, so the grid has more straps rather than wider ones
(top_ir_01). The feed points are written from the top's floorplan by ``make top-bump-sources``
and kept in the top's sign-off configuration, section ``[power]``.

Power and IR drop
-----------------

Power is taken from the sign-off run's own analysis on the final netlist, with the activity of the
bench's workload run (sustained 8+2 RAID 6 full-stripe copies at the 1.0 ns period) and extracted
parasitics. For the analysis each 64x256 SRAM counts 4 mW and the 128x64 counts 2 mW. In the top's
analysis each partition draws the power of its own sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Level
     - Workload
     - Power
     - Run
   * - ``stripe_channel``
     - sustained 8+2 RAID 6 (``test=workload``), as ``u_channel_0`` in the top's bench
     - 46.8 mW (estimate), about 67 mA a rail
     - channel_eco_05, top_ir_01
   * - ``stripe_channel``
     - the same
     - 46.7 mW, 41.0 mW of it the six SRAMs, estimate
     - channel_route_01
   * - ``pavonite_rce``, with the four partitions
     - sustained 8+2 RAID 6, at TT, each partition with the 46.85 mW of its own run
     - 228 mW (estimate)
     - top_eco_05
   * - either level
     - RAID 5, read-modify-write, idle
     - not yet measured
     -

Static IR drop is limited to 3% per rail for both levels together, shared as 0.75% for the
partition, fed over its M6 pins, and 2.25% for the top, fed at the bumps. The drops of the two
levels add.

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 18 30

   * - Level
     - Limit
     - VDD
     - VSS
     - Run, state
   * - partition
     - 0.75%
     - 0.566% (3.96 mV)
     - 0.512% (3.58 mV)
     - channel_eco_05, signed off, estimate
   * - top, current grid
     - 2.25%
     - 1.62% (11.3 mV)
     - 1.56% (10.9 mV) at ``u_channel_2``
     - top_eco_05, signed off, estimate
   * - top, previous grid
     - 2.25%
     - 3.24% (22.7 mV) at ``u_channel_0``
     - 3.06% (21.4 mV) at ``u_channel_1``
     - top_route_01, sign-off failed
   * - top plus partition
     - 3%
     - 2.19%
     - 2.07%
     - top_eco_05 and channel_eco_05, estimate

Resets
------

Each clock domain has its own active-low reset. ``core_rst_n`` is the ARESETn of the AXI link and
``fab_rst_n`` the HRESETn of the AHB port, so each can be asserted at any time and must be released
synchronously to its own clock. Inside the block both are synchronous resets. The first cycles after
each release are given in the Pavonite-RCE interface specification, Port opening after reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``core_rst_n``
     - ``fab_rst_n``
   * - Clock, pin
     - ``core_clk``, south, spine centreline
     - ``fab_clk``, west, north channel
   * - At the assertion
     - the handshake outputs (``desc_ready``, ``cpl_valid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
       ``m_axi_bready``, ``m_axi_arvalid``, ``m_axi_rready``) fall at once, not at the next edge
     - the AHB front end (address phase capture, ``ahb_hreadyout``, ``ahb_hresp``) and the
       registers behind it follow the second of two flops on the reset, and a register write
       whose data phase is in progress at an edge that samples the reset 0 is dropped
   * - First cycle after the release
     - With edge 0 the first ``core_clk`` edge that samples the reset 1, the handshake outputs stay
       0 until edge 2, and the first transfer on any core port can happen at edge 3. A
       ``desc_valid`` held from the first cycle after the release is taken at edge 3.
     - A transfer whose address phase comes at the first ``fab_clk`` edge after the release is
       taken, held with wait states until the registers behind the front end are out of reset,
       and then completes normally.
   * - Asserted alone
     - Every descriptor queued or in flight ends without a completion, and queued completions are
       lost. The AXI side is reset with it. The 64 volume valid bits and the completion and error
       counters are cleared, so firmware must write the volume table again. VOL_CMD gets ERROR
       while the core domain is in reset.
     - The registers return to their reset values except the held volume entry, its index and its
       operation. A pending volume request is dropped, and an entry is written whole or not at
       all. The engine and its traffic are not affected.
   * - Tested by
     - bench run ``test=core_reset`` (assertion between edges, traffic in flight)
     - bench run ``test=fab_reset`` (access in the first cycle after the release, assertion
       during a volume command)

The four-state reset simulation passes at both levels, on the RTL and on the netlists (own check
``make reset-sim``).

Scan and test modes
-------------------

The block has full scan with clock gating. The constraints have two modes, ``func`` and ``shift``.
In ``shift`` both clock pins carry the 100 MHz tester clock, ``scan_en`` is 1 and ``test_mode`` is
1, which forces all clock gates open. No SRAM clock pin is gated. The chains are stitched in the
layout flow, so ``scan_out`` is tied low in the RTL of both levels. Capture cycles are not timed as
a mode of their own.

.. list-table::
   :header-rows: 1
   :widths: 20 36 14 30

   * - Block chain
     - Holds
     - Clock
     - Length
   * - 0 to 2
     - top registers
     - ``core_clk``
     - 3,443, 3,444 and 3,444 flops (top_eco_05)
   * - 3
     - top registers
     - ``fab_clk``
     - 358 flops (top_eco_05)
   * - 4 + 4k + c
     - chain c (0 to 3) of ``u_channel_k``, on its ``scan_in[c]`` and ``scan_out[c]``
     - ``core_clk``
     - 675 flops (channel_eco_05)

That gives 4 chains in each partition, 4 at the top and 20 at the block pins. No chain crosses a
clock domain, and no chain ends on the first stage of a synchronizer. The 20 chains hold 21,489
scan flops in all on the final netlists of top_eco_05 (the top's own four 10,689 and each
partition's 2,700). The scan shift simulation passes through all chains on the final netlists, the
partition's in channel_eco_05 and all 20 at the top in top_eco_05 (own check ``make scan-sim``).
On the routed top of top_eco_05, flat timing in ``shift`` gives setup +74.6 ps and hold +10.4 ps
at SS and hold +2.8 ps at FF, and the top's own sign-off hold in ``shift`` is +3.5 ps at FF.

Revisions, builds and hand-off
------------------------------

``base`` is frozen at RTL freeze (commit d508123). ``final`` adds the CRC-32C unit in each channel
under the define ``RCE_FINAL``. Its CRC word is sent in bits [63:32] of the completion when the
volume entry's CRC enable bit (bit 2) is set, and is 0 otherwise and always in ``base``
(Pavonite-RCE interface specification, Formats). Both revisions have the same top and partition
port lists, and the partition's ``sts_crc`` and ``cmd_data[6]`` pins exist in ``base`` too.
``final`` keeps the outlines, partition placement and pin positions of ``base``, and the locked
limits of both levels fix the outline area for both revisions. The ID register reads 0x5243_4501
in both revisions. The ``final`` partition is signed off in the ``base`` outline at 57.5% placed
(channel_final_eco_01, again in channel_rebuild_03), with its outline, all 635 pins and the six
SRAMs identical to ``base``'s (``make compare-layout``), and its hand-off set is built. The
``final`` top of the RTL before its latest change was routed with 0 router violations
(top_final_route_01); no ``final`` top of the current RTL has been laid out past global route.

The Makefile takes ``REV=base`` (the default) or ``REV=final``, and any other value stops it.
``final`` builds as the flow's variant ``final`` with ``-D RCE_FINAL``, so each revision has its
own results under ``build/LEVEL/results/asap7/LEVEL/REV``, with the stamps of ``final`` under
``build/LEVEL/final``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Command
   * - partition to GDS, through its ECO stage
     - ``make channel-final REV=final``
   * - partition views for the top
     - ``make channel-views REV=final``
   * - top to GDS, through its ECO stage
     - ``make top-final REV=final``
   * - sign-off of each level
     - ``signoff run signoff/stripe_channel.toml -D rev=final``, then
       ``signoff run signoff/pavonite_rce.toml -D rev=final``
   * - both levels to GDS, sign-off at each level and the own checks
     - ``make signoff REV=final``
   * - hand-off views
     - ``make handoff REV=final``
   * - outline, pins and macros of ``final`` against ``base``, at each level
     - ``make compare-layout`` (at the final stage unless ``COMPARE_STAGE`` is set)

``make handoff`` writes the views of each level under ``build/handoff/REV/LEVEL``, from the level's
routed database and its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top's with the routed partition in it
   * - ``LEVEL.lef``
     - abstract, occupied layers bloated, written in the slow session
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, written from the routed level and its SPEF, without the
       driving cell and with ``scan_en`` and ``test_mode`` free, so that they hold the arcs of both
       modes. The top's models rest on the partition's, and arcs through an SRAM are
       estimates.
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL.spef``
     - extracted parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints by mode, as the timer holds them on the routed level, with each
       port budget's reference register clock pin named
   * - ``signoff/report.json``
     - verdict and figures of the level's last sign-off run of that revision
   * - ``LEVEL_slow.sdc``, ``LEVEL_typical.sdc``, ``LEVEL_fast.sdc``
     - the constraints that the models were written with, not for chip timing

The project's constraints take the reference of the port budgets from the sign-off command's
clock arrival helper, which finds the register clock pin nearest the mean arrival. The hand-off SDC
files are therefore written by the timer after reading the constraints on the routed level
(``write_sdc``), so that a chip flow reads them without that helper. The chip selects a revision by
taking that revision's hand-off set. The sets of the partition of both revisions and of the
signed-off base top have been built; the final top has none (Open items).

Open items
----------

No top of the current RTL (commit 99dbd27, unchanged since) is signed off. A clean ``make
signoff`` of commit da3af99 ended the ``base`` top's sign-off run with setup 0.74 ps short at SS
from ``m_axi_wready``, and with 130.6 ps of clock-pin slew at TT behind the descriptor queue's
head clock gate against 60 ps. The tree stage now takes every leaf buffer that clocks registers
more than 40 um away, the ECO stage's hold repair keeps 20 ps of setup slack, and the ECO stage's
leaf split takes the leaves of every clock. With these, the ``base`` top is detailed-routed with 0
violations (top_eco_08). Its ECO stage split the ``fab_clk`` leaf that read 79.6 ps at TT on
estimates at global route, and reached setup +30.1 ps and hold +15.0 ps on estimates after its
repairs; its route stopped twice on DRT-1231 and has not been seen to end, so the top has not been
through a whole run. The ``final`` top reaches global route with setup 45.1 ps short at
``cpl_valid`` (top_final_grt_07).

The RTL of top_eco_05 has five faults that the current RTL mends. Each mend has a test that
failed on the RTL before it, in the testbench (``test=``) or in the four-state reset simulation.

.. list-table::
   :header-rows: 1
   :widths: 44 26 12 18

   * - Fault
     - Rule
     - Mended in
     - In top_eco_05
   * - The first W beat of a burst waits for its AW handshake, so a subordinate that waits for
       ``m_axi_wvalid`` before ``m_axi_awready`` hangs the engine
     - AMBA AXI4, write transaction dependencies
     - commit 5bfb6b7
     - yes
   * - After a core reset that one edge samples 0, ``desc_ready``, ``m_axi_wvalid``,
       ``m_axi_bready`` and ``m_axi_rready`` are 1 at edge 0
     - Pavonite-RCE interface specification, Port opening after reset
     - commits b45b32b, 211bbee
     - yes
   * - Stage 1 of the core reset feeds ten flops in the top and the partitions, which can resolve
       a reset asserted near an edge differently
     - Pavonite-RCE design review, reset rows
     - commit b45b32b
     - yes
   * - The raw ``fab_rst_n`` reaches the enables of VOL_CMD and VOL_DATA and the step that starts a
       volume command, so a fab reset at the edge of a VOL_CMD write can start a torn command
     - Pavonite-RCE interface specification, Where requests meet (Fab reset alone)
     - commits 403d64b, fe7c18e, 99dbd27
     - yes
   * - A core reset clears several bits of the Gray-coded CPL_COUNT and ERR_COUNT at one edge, so a
       read across it can return a count that never occurred
     - Pavonite-RCE interface specification, Where requests meet (Core reset alone)
     - commit 2d34cc8
     - yes
   * - The first AHB transfer after a fab reset, its address phase at f0, ends at f1 with no effect
     - Pavonite-RCE interface specification, Port opening after reset
     - commit 99dbd27
     - no, brought by commits 403d64b and fe7c18e
   * - A fab reset sampled at one edge carries an abandoned VOL_DATA1 write out at f0 with the reset
       manager's data
     - Pavonite-RCE interface specification, Where requests meet (Fab reset alone)
     - commit 99dbd27
     - no, brought by commits 403d64b and fe7c18e

The other items below stay open. The own checks' misses are kept in ``signoff/pending`` with their
figures and causes.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Item
     - Figure (limit)
     - Run
     - State
   * - top of the current RTL
     - ``base``: global route with no overflow, setup -1.6 ps and hold +8.8 ps on estimates;
       the same global route routed to 0 violations, and its ECO stage's repairs reached setup
       +30.1 ps and hold +15.0 ps on estimates. ``final``: global route with no overflow and hold
       met, setup -45.1 ps at ``cpl_valid`` after the step that moves the core reset stages
       beside their gates (-63.0 ps at 6 outputs before it)
     - top_route_12, top_eco_08, top_final_grt_07
     - the base top's ECO stage had restarted its route twice on DRT-1231 and not ended; its
       final stage, sign-off run, own checks and hand-off set are not run, nor any of the final
       top's stages after global route
   * - flat timing on the routed netlists
     - hold -3.3 ps at FF in ``func`` at one endpoint (0)
     - top_eco_05
     - a layout of the RTL of commit 47fec8e; not yet run on the current RTL
   * - rebuild time, ``base``
     - from an empty build folder, beside other runs: partition 3 h 01 min, top through global
       route 46 min, detailed route 1 h 49 min to 2 h 39 min, ECO stage 1 h 41 min (over
       2 h 25 min when its route stops on DRT-1231 and starts again, top_eco_08), sign-off runs 25
       and 25 min; about 7 h 40 min one after the other (6 h per revision). ``final``'s partition
       took 4 h 27 min
     - channel_rebuild_05, top_route_11, top_route_06, top_route_10, top_eco_05, top_eco_08
     - a clean ``make signoff`` has not been timed end to end; every router stage, the ECO stages
       too, walks the whole die in its first passes
   * - ``final`` partition utilization
     - 57.5% placed in the base outline (near 54%)
     - channel_final_eco_01
     - the outline stays; the partition routes with 0 markers after its ECO stage
       (channel_rebuild_04)
   * - design review
     - RST-7 (a volume request dropped by a fab reset before its acknowledge) and RST-10 (a reset
       register behind a closed clock gate at a one-edge reset) open
     - none
     - Pavonite-RCE design review, rows RST-7 and RST-10
   * - hand-off views
     - the partition's set of each revision; the base top's set of top_eco_05
     - channel_rebuild_01, channel_final_eco_01, top_eco_05
     - the top's set is of the RTL before the change; no set of the current top

The following figures are not yet measured or not recorded:

* the ``fab_clk`` insertion delay and skew on the current tree,
* the power of either level at workloads other than the sustained 8+2 RAID 6 run,
* every layout figure of the top of the current RTL past global route, in both revisions.
