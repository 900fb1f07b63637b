top_place_02: pavonite_rce placement after the port fixes
=========================================================

The top was placed again after three changes aimed at the paths of top_place_01, whose worst
endpoints were ``cpl_valid`` (-150.8 ps) and the AR burst counter behind ``m_axi_arready``
(-59.9 ps).

Changes
-------

The AR register now takes ``m_axi_arready`` alone. A burst is issued only into an empty AR
register, so the late input no longer runs through the burst counter's carry chain. Bursts leave
at most every second cycle, which the bench's workload run shows costs nothing
(``write_rate_vs_plan`` stays 1.000).

The descriptor and completion ports each got a copy of ``port_open``, and a hook after global
placement (``flow/pavonite_rce/port_cells.tcl``) moves the last gates of ``cpl_valid`` and
``desc_ready`` and those copies beside the west pins. The raw reset from the south edge then
crosses the die on its own path, which its ``set_max_delay`` bounds.

In the first try the copies carried ``(* keep *)`` but the original did not, so synthesis merged
the original into the completion copy, and the hook moved the register that also gates the AXI
handshakes to the west edge::

    Startpoint: cpl_port_open$_DFF_P_
    Endpoint: m_axi_awvalid (output port clocked by core_clk)
                            -201.9   slack (VIOLATED)

All three registers now carry the attribute.

Result
------

::

    worst slack max -143.4
    tns max -575.3
    Startpoint: u_desc_queue.head_fields_q[20]$_DFF_P_
    Endpoint: u_mapper.length_minus_one_q[31]$_DFF_P_         -143.4   slack (VIOLATED)
    Startpoint: u_completion_queue.head_valid_q$_SDFFE_PN0P_
    Endpoint: cpl_valid (output port clocked by core_clk)     -120.5   slack (VIOLATED)

======================== ================= =================
Figure                   top_place_01      top_place_02
======================== ================= =================
setup WNS at SS          -150.8 ps         -143.4 ps
setup TNS                -455.3 ps         -575.3 ps
cells placed             41,532            41,608
utilization              27.1%             27.1%
======================== ================= =================

Two causes remain. The mapper's ``length - 1`` came out of this synthesis as a ripple chain of 14
AND gates (the earlier synthesis of the same line did not show it), and ``cpl_valid`` now starts
at the completion queue's head register, 250 um from its pin, with 290 ps of wire buffers. The
fixes are a register copy of the head valid bit beside the pin, and a decrement that synthesis
cannot ripple. Both change the RTL and are open. The clock tree was built on this placement.

.. image:: images/top_place_02.png
   :width: 300
