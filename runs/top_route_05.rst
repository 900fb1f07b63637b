top_route_05: the base top rebuilt through detailed route from an empty build folder
====================================================================================

After the partitions of channel_rebuild_02, the base top was rebuilt by the committed rules from
the rebuilt partition's views, with the flow of commit 63fad6c (the same through detailed route
as top_route_04's)::

    make top-global-route
    make top-route

Stage times
-----------

``make rebuild-report``. The tree and global route ran beside the final partition's ECO stage,
and the detailed route beside that stage, the final top's tree and global route and two sign-off
runs of the partitions, so its passes ran slower than top_route_04's.

============== =========
Stage          Wall time
============== =========
netlist        63 s
synthesis      11 s
floorplan      52 s
placement      219 s
clock tree     429 s
global route   595 s
detailed route 9,066 s
============== =========

Placement is global and detailed placement together. The router's peak was 26,959 MB (26.3 GB).

Result
------

The tree and global route came back unchanged: the tree stage's report::

    [INFO FLW-0939] registers 490.3 to 531.5 ps, mean 509.8 ps, 995 tuning buffers

and at global route 0 overflow, setup +0.02 ps, 490 hold endpoints and 652 hold buffers, as in
top_route_04. The detailed route met the same violations pass by pass::

    pass         0       1      2     3    4    5    6
    violations   15,633  1,846  1,071 52   9    9    0
    minutes      27.5    47.8   32.6  20.5 5.2  1.1  13.0
    top_route_04 26      37     30    20   6    1    13

It ended clean after 7 passes, in 2 h 28 min (top_route_04: 2 h 14 min on a less loaded machine).

.. image:: images/top_route_05.png
   :width: 320

The routed top before its ECO stage (``flow/common/place_image.tcl`` on ``5_route.odb``): the four
partitions, the spine with its SRAMs between them, the AXI ports on the south edge.

The final top was rebuilt through global route beside it (``make top-global-route REV=final``):
the tree stage's report gives registers 481.2 to 548.7 ps, mean 517.2 ps, 2,174 tuning buffers, and
global route 564 hold endpoints and 318 hold buffers, as in top_final_grt_01.

Not run
-------

The ECO stage on this route (``make top-eco``, with the fix of commit 5bde9c9 and the pin cleared
before the first attempt of commit 2c40a39) was started after this record and has no result in
any commit. No extraction, sign-off run or own check was run on this database; its timing figures
are the flow's at global route.
