top_cts_01: pavonite_rce clock tree and global route
=====================================================

The first clock tree of the top, built on the placement of top_place_02 with the partitions'
views taken from channel_cts_01's global route (``TOP_VIEWS``), so that the top could start
while the partition was in detailed routing.

The trunk of ``flow/pavonite_rce/cts_pre.tcl`` puts the root at the centroid of the four partition
clock pins and a branch buffer beside each pin. The tree builder then built the top's register
tree below one more branch, with the levels of the 80 gated nets evened out, and the ``fab_clk``
tree. Figures at SS with placement parasitics::

    core_clk  280.78  738.02 latency   457.23 skew   (partition pins included)
    fab_clk   169.98  289.30 latency   119.33 skew
    partition pin u_channel_0 340.9   u_channel_1 320.9   u_channel_2 263.8   u_channel_3 279.8
    [INFO RSZ-0046] Found 5777 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9215 hold buffers.
    wns max -119.66
    tns max -10035.06

The register tree is too deep for the top's share of the insertion delay. About 10,000 registers
stand in the 70 um spine and the channels, and the builder spent five levels of BUFx12f on them
below the trunk's two, then a clock gate and up to three more levels on each gated net. The
partition pins, behind only the trunk, arrive 400 ps before the deepest top registers, and hold
repair paid for that skew with 9,215 buffers on the paths between the partitions and the top.

Global routing did not converge. After the 30 extra iterations it dropped the non-default rule of a
trunk net and started again, three times, and it was stopped before it wrote a database::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clknet_trunk_registers

The hold buffers fill the spine, which the partitions' pins and the top's logic already crowd.

What follows from this run: the top's tree must be shallow and balanced against the partitions'
latency before hold repair runs. The next tree uses wider clusters and stronger buffers on the
top's own registers, delays the partition branches by the difference between the two latencies
that the partition's view gives, and is judged by the flat insertion and skew script before
global route is tried again. Nothing at the top has been through detailed routing or sign-off.
