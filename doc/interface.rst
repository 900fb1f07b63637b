Pavonite-RCE interface specification
====================================

This specification gives every port of the top level ``pavonite_rce`` and of the partition
``stripe_channel``, the formats that cross them, the control registers, and the outcome wherever
requests can meet on one address or resource. A testbench can be written from it alone. The
design behind the ports is in the Pavonite-RCE specification.

Every single-bit signal is active high unless its name ends in ``_n``. Bit 0 is the least
significant bit, and byte 0 of a 256-bit beat is bits [7:0] (AXI little-endian lanes).

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ==== ===== ======================================================================
Port             Dir  Width Description
================ ==== ===== ======================================================================
``core_clk``     in   1     engine clock, 1.0 GHz
``core_rst_n``   in   1     core domain reset (AXI ARESETn), asserted at any time, released
                            synchronously to ``core_clk``; at least one edge must sample it 0
                            with setup and hold met, or the reset can be missed
``fab_clk``      in   1     control register clock, 400 MHz, asynchronous to ``core_clk``
``fab_rst_n``    in   1     control register reset (AHB HRESETn), asserted at any time,
                            released synchronously to ``fab_clk``; at least one edge must
                            sample it 0 with setup and hold met
``scan_in``      in   20    scan chain inputs
``scan_out``     out  20    scan chain outputs
``scan_en``      in   1     scan shift enable
``test_mode``    in   1     1 in scan shift; forces every clock gate open
================ ==== ===== ======================================================================

Descriptor and completion queues (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ==== ===== ======================================================================
Port             Dir  Width Description
================ ==== ===== ======================================================================
``desc_valid``   in   1     a descriptor is offered
``desc_ready``   out  1     the descriptor queue (64 entries) has room
``desc_data``    in   256   descriptor, taken when ``desc_valid`` and ``desc_ready`` are both 1
``cpl_valid``    out  1     a completion is offered
``cpl_ready``    in   1     the completion is taken when ``cpl_valid`` and ``cpl_ready`` are
                            both 1
``cpl_data``     out  64    completion, stable while ``cpl_valid`` is 1 and not taken
================ ==== ===== ======================================================================

AXI4 manager (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~

Every burst is INCR with the full bus size (32 bytes per beat). The size, burst type, lock, cache,
protection and QoS signals are not ports and take these values at the interconnect. A burst has
at most 16 beats and never crosses a 512-byte boundary.

=================== ==== ===== ====================================================================
Port                Dir  Width Description
=================== ==== ===== ====================================================================
``m_axi_awid``      out  4     the channel number (0 to 3) of the writing descriptor
``m_axi_awaddr``    out  40    32-byte aligned
``m_axi_awlen``     out  8     beats minus one, at most 15
``m_axi_awvalid``   out  1
``m_axi_awready``   in   1
``m_axi_wdata``     out  256
``m_axi_wstrb``     out  32    byte strobes
``m_axi_wlast``     out  1
``m_axi_wvalid``    out  1
``m_axi_wready``    in   1
``m_axi_bid``       in   4
``m_axi_bresp``     in   2     SLVERR (2) or DECERR (3) is a write error
``m_axi_bvalid``    in   1
``m_axi_bready``    out  1     1 whenever the port is open
``m_axi_arid``      out  4     always 0
``m_axi_araddr``    out  40    32-byte aligned
``m_axi_arlen``     out  8     beats minus one, at most 15
``m_axi_arvalid``   out  1
``m_axi_arready``   in   1
``m_axi_rid``       in   4     a beat with a nonzero ID is a protocol error
``m_axi_rdata``     in   256
``m_axi_rresp``     in   2     SLVERR (2) or DECERR (3) is a read error
``m_axi_rlast``     in   1     must mark exactly the last beat of each burst, else a protocol
                               error
``m_axi_rvalid``    in   1
``m_axi_rready``    out  1     a flop output gated by the core reset (Port opening after
                               reset); it can fall in the middle of a burst
=================== ==== ===== ====================================================================

AHB-Lite subordinate (fab_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ==== ===== ====================================================================
Port                Dir  Width Description
=================== ==== ===== ====================================================================
``ahb_hsel``        in   1
``ahb_haddr``       in   12    byte address of the register
``ahb_htrans``      in   2     NONSEQ and SEQ start a transfer, IDLE and BUSY do not
``ahb_hwrite``      in   1
``ahb_hsize``       in   3     must be 2 (32 bits)
``ahb_hburst``      in   3     not used
``ahb_hprot``       in   4     not used
``ahb_hwdata``      in   32
``ahb_hready``      in   1
``ahb_hrdata``      out  32
``ahb_hreadyout``   out  1
``ahb_hresp``       out  1     ERROR in the usual two-cycle response
=================== ==== ===== ====================================================================

Port opening after reset
~~~~~~~~~~~~~~~~~~~~~~~~

The handshake outputs ``desc_ready``, ``cpl_valid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_bready``, ``m_axi_arvalid`` and ``m_axi_rready`` are 0 whenever ``core_rst_n`` is 0,
from the moment of the assertion and not only from the next edge. Let edge 0 be the first
``core_clk`` edge at which ``core_rst_n`` is sampled 1. These outputs stay 0 until edge 2, so the
first transfer on any core port can happen at edge 3, and a ``desc_valid`` held from the first
cycle after the release is taken at edge 3. This holds for every reset length, down to one edge
that samples ``core_rst_n`` 0.

The AHB front end is reset by ``fab_rst_n`` alone. Let f0 be the first ``fab_clk`` edge that
samples ``fab_rst_n`` 1 after a reset. A data phase that is in progress at an edge that samples
``fab_rst_n`` 0 takes no effect, whatever edge it ends at, and a write in it is dropped. A manager
reset by ``fab_rst_n`` drives IDLE in reset, and with such a manager ``ahb_hreadyout`` is 1 from the
second edge after the first one that samples ``fab_rst_n`` 0 up to and including f0. The first
address phase after the release can come at f0. A transfer whose address phase comes at f0 or
later is held with wait states until the registers behind the front end are out of reset, and
then completes normally.

The command processor's ``desc_`` and ``cpl_`` logic must be reset by ``core_rst_n`` too, since
``desc_ready`` and ``cpl_valid`` fall at the assertion, at any time in the cycle.

Formats
-------

Descriptor
~~~~~~~~~~

========== =========================================================================
Bits       Field
========== =========================================================================
[3:0]      opcode, 1 = copy
[15:8]     tag, returned in the completion
[21:16]    volume index (0 to 63)
[63:32]    length in bytes
[103:64]   source logical byte address
[167:128]  destination logical byte address
others     reserved, ignored
========== =========================================================================

A copy makes the destination range [dst, dst + length) of the volume's logical space equal to the
source range [src, src + length) as it was when the descriptor ran, and leaves P and Q of every
destination stripe consistent with its data.

Completion
~~~~~~~~~~

========== =========================================================================
Bits       Field
========== =========================================================================
[7:0]      tag of the descriptor
[11:8]     status
[31:12]    0
[63:32]    0 in ``base``; in ``final``, the CRC-32C of the source bytes when the
           volume enables it, else 0
========== =========================================================================

========== ================ ==================================================================
Status     Name             Meaning
========== ================ ==================================================================
0          OK
1          BAD_OPCODE       opcode is not 1
2          BAD_VOLUME       the volume entry is not valid, or a field is out of range
3          RANGE            length 0, or a range that leaves the volume
4          OVERLAP          the source and destination ranges share a byte
5          READ_ERROR       an R beat of the descriptor had SLVERR or DECERR
6          WRITE_ERROR      a B response of the descriptor had SLVERR or DECERR
7          PROTOCOL         an R beat with a nonzero ID, or ``m_axi_rlast`` not at the
                            burst end
========== ================ ==================================================================

Statuses 1 to 4 are checked in that order, the first that applies is returned, and the descriptor
issues no AXI transfer. With statuses 5 to 7 every planned transfer of the descriptor still
takes place, and the completion carries the highest status seen.

CRC word. In ``final``, with the CRC enable bit of the descriptor's volume entry set, bits [63:32]
hold the CRC-32C (Castagnoli, reflected polynomial 0x82F63B78, initial value and final XOR
0xFFFFFFFF) of the source bytes [src, src + length) in increasing address order, as the R channel
returned them. The check value of the nine ASCII bytes "123456789" is 0xE3069283. The bytes of an
R beat with SLVERR or DECERR count as received, so the word is also given with READ_ERROR,
WRITE_ERROR and PROTOCOL. It is 0 with statuses 1 to 4, with the enable bit clear, and always in
``base``. The enable bit is read with the rest of the entry when the descriptor leaves the
descriptor queue.

Volume entry
~~~~~~~~~~~~

========== =========================================================================
Bits       Field
========== =========================================================================
[0]        valid
[1]        raid6 (0 = RAID 5)
[2]        CRC enable (``final``; reserved in ``base``)
[12:8]     disk count n: 3 to 16 for RAID 5, 4 to 16 for RAID 6
[19:16]    log2 of the strip size in bytes: 9 to 12
[29:24]    log2 of the disk stride in bytes: 12 to 39
[79:40]    DRAM base address of disk 0, 4 KB aligned (bits [51:40] are 0, else BAD_VOLUME)
[127:96]   stripe count, at least 1
others     reserved
========== =========================================================================

A descriptor gets BAD_VOLUME when the entry is not valid or any field above is out of range. The
stride must cover the strips of every stripe (stride >= strip size x stripe count), which is not
checked. Two valid entries must not map a common DRAM byte. The ordering rules hold between
descriptors of one volume.

Mapping. With k = n - 1 data strips for RAID 5 and k = n - 2 for RAID 6, a logical byte L lies in
strip t = L / strip size at offset o = L mod strip size, in stripe s = t / k, as data strip
i = t mod k. The volume holds stripe count x k x strip size bytes.

=================== ===============================================================
Item                Disk
=================== ===============================================================
P of stripe s       P = (n - 1) - (s mod n)
Q of stripe s       (P + 1) mod n (RAID 6)
data strip i        (P + 1 + i) mod n (RAID 5), (P + 2 + i) mod n (RAID 6)
=================== ===============================================================

Byte o of the strip of stripe s on disk d is at DRAM address base + d x stride + s x strip size + o.
The P and Q strips are written whole.

Control registers
-----------------

Registers are 32 bits wide. A transfer with ``ahb_hsize`` other than 2 or an address that is not a
multiple of 4 gets an ERROR response. Other offsets read 0 and ignore writes, and writes to
read-only registers are ignored, both with OKAY. A write takes effect at the second ``fab_clk`` edge
after the one that ends its data phase, and the data phase of any later transfer ends no earlier
than the edge after that (two wait states directly behind the write, one after a single idle
cycle), so it sees the write.

========== ============= ====== ===================================================================
Offset     Name          Access Fields
========== ============= ====== ===================================================================
0x000      ID            RO     0x5243_4501
0x004      STATUS        RO     [0] core domain in reset, [1] engine idle (no descriptor queued or
                                in flight; completions can still wait in the completion queue),
                                [2] volume command busy; [0] and [1] are synchronized
0x008      VOL_CMD       RW     write: [5:0] volume index, [8] 1 = read the entry into VOL_DATA,
                                0 = write VOL_DATA to the entry; the write starts the command.
                                read: [5:0] index, [8] operation, [31] busy
0x020      VOL_DATA0     RW     held volume entry bits [31:0]; VOL_DATAw at 0x020 + 4w holds
to 0x03C   to VOL_DATA7         bits [32w+31:32w]
0x040      CPL_COUNT     RO     [15:0] completions since the core reset
0x044      ERR_COUNT     RO     [15:0] completions with a nonzero status since the core reset
========== ============= ====== ===================================================================

A read command leaves the whole entry, valid bit included as bit 0, in VOL_DATA when it is done. A
write command writes the 256 bits of VOL_DATA to the entry in one operation. VOL_CMD written while
a command is busy or while the core domain is in reset gets ERROR and starts nothing. VOL_DATA
written while a command is busy gets ERROR and keeps its value. A completion is counted in
CPL_COUNT and ERR_COUNT as it enters the completion queue, not when it is taken at the port. The
counters wrap at 16 bits and are zero after a core reset.

Partition ports
---------------

Every partition port is on ``core_clk`` and on the spine edge. The port list is the same in both
revisions.

=================== ==== ===== ====================================================================
Port                Dir  Width Description
=================== ==== ===== ====================================================================
``core_clk``        in   1
``core_rst_n``      in   1     the top's second reset stage; registered once more inside
``cmd_valid``       in   1     descriptor setup, once per descriptor, before its first slot
``cmd_ready``       out  1     1 when the channel holds no descriptor
``cmd_data``        in   7     [4:0] rot - 1, [5] raid6, [6] CRC enable (``final``; unloaded in
                               ``base``, where the top drives 0)
``rd_valid``        in   1     a slot, at most one per cycle
``rd_kind``         in   3     slot kind
``rd_beat``         in   7     beat index within the 4 KB buffers
``rd_data``         in   256   read data of LOAD and DATA slots
``rd_err``          in   1     the read beat had SLVERR or DECERR
``rd_seg_start``    in   1     first DATA or FLUSH slot of a segment; clears the carry
``rd_emit``         in   1     this DATA or FLUSH slot emits one destination beat
``rd_first``        in   1     full stripe, first data strip: the accumulators take the delta
                               alone
``rd_rmw``          in   1     the step is a read-modify-write
``rd_coef``         in   4     data strip index i of the destination strip
``rd_strb_lo``      in   5     first valid byte of the emitted destination beat
``rd_strb_hi``      in   5     last valid byte of the emitted destination beat
``rd_wlast``        in   1     the emitted W beat ends its AXI burst
``rd_desc_last``    in   1     last slot of the descriptor
``wr_valid``        out  1     one W beat
``wr_data``         out  256
``wr_strb``         out  32
``wr_last``         out  1     copy of ``rd_wlast``
``sts_valid``       out  1     one-cycle pulse per descriptor, after its last slot has left the
                               pipeline
``sts_err``         out  1     with ``sts_valid``: a slot with ``rd_err`` was taken during the
                               descriptor
``sts_crc``         out  32    with ``sts_valid``: the CRC-32C in ``final`` (below), 0 in
                               ``base``
``scan_in``         in   4     chains 0 to 3 of the partition
``scan_out``        out  4
``scan_en``         in   1
``test_mode``       in   1
=================== ==== ===== ====================================================================

Slot kinds
~~~~~~~~~~

==== ======== ======================================================================================
Code Name     Action
==== ======== ======================================================================================
0    LOAD_P   P accumulator[beat] := data; the beat is flagged bad if ``rd_err``
1    LOAD_Q   Q accumulator[beat] := data; likewise
2    LOAD_D   stripe cache[beat] := data (old data); likewise
3    DATA     source beat into the realigner; with ``rd_emit`` one destination beat is formed
4    FLUSH    as DATA with zero data; always emits
5    READ_P   W beat := P accumulator[beat] with all strobes set
6    READ_Q   W beat := Q accumulator[beat] with all strobes set
7             never sent
==== ======== ======================================================================================

Realigner. With source and destination byte offsets within their beats, rot = ((src - dst - 1)
mod 32) + 1, from 1 to 32. The channel keeps the data of the previous DATA slot of the segment as
the carry. With cat the 64-byte vector whose bytes 0 to 31 are the carry and bytes 32 to 63 the
current beat, destination byte b is cat[b + rot], so an aligned copy (rot = 32) passes the current
beat. When the source offset within its beat is greater than the destination offset, the first
source slot of a segment only fills the carry. A segment of L bytes from source offset so to
destination offset do (each within its beat) has S = ceil((so + L) / 32) DATA slots and
D = ceil((do + L) / 32) destination beats. Its DATA slots emit S - 1 beats when so > do and S beats
otherwise. When D is greater than that number, one FLUSH slot follows the last DATA slot and emits
the last destination beat. For example, 24 bytes from source offset 8 to destination offset 0 take
one DATA slot, which only fills the carry, and one FLUSH slot.

Emitted beat. For an emitted destination beat with data N, strobe mask M (bytes ``rd_strb_lo`` to
``rd_strb_hi``), beat index j and coefficient g_i = 2^i (bytewise GF(2^8), polynomial 0x11D):

* delta = (N ^ old D[j]) & M for a read-modify-write, N & M for a full stripe;
* full stripe: P[j] := delta if ``rd_first``, else P[j] ^ delta, and Q[j] likewise with
  g_i delta;
* read-modify-write: P[j] := P[j] ^ delta, Q[j] := Q[j] ^ g_i delta;
* the W beat is N with strobes M.

Read errors. In a read-modify-write, an emitted beat gets all strobes 0 and a delta of 0 when a
DATA or FLUSH slot that supplied a byte under its strobes had ``rd_err``, or when stripe cache beat
j or accumulator beat j is flagged bad. A beat whose strobed bytes all come from good slots is
written, even when the carry or the current slot had the error. READ_P and READ_Q of a flagged beat give all strobes 0. In a full stripe
the beat is processed as received. A flag is cleared by a LOAD of that beat without ``rd_err``, and
an accumulator flag also by an emitted beat with ``rd_first``.

Timing. ``wr_valid`` follows the ``rd_valid`` of its slot (an emitting DATA or FLUSH slot, or a
READ slot) by exactly 5 cycles. With ``Q_LANES`` = 16 an emitting RAID 6 slot takes two cycles, and
the top sends the channel no slot in the next cycle. LOAD slots and DATA slots that do not emit
give no W beat.

Reset of the partition
~~~~~~~~~~~~~~~~~~~~~~

Let edge r be the first ``core_clk`` edge at which the partition samples ``core_rst_n`` 0, and
edge 0 the first edge after it at which ``core_rst_n`` is sampled 1 (edge r + 1 for the shortest
reset). The channel's own reset stage falls at edge r and rises at edge 0, and every channel
register with a reset takes its reset value at each edge from r + 1 to 0. ``cmd_ready``, ``sts_valid``, ``wr_valid`` and
``sts_crc`` are therefore 0 from edge r + 1, and ``cmd_ready`` rises at edge 1, so the first
``cmd_`` handshake can happen at edge 2. Between edges r and r + 1 the outputs keep their values. A
handshake at edge r + 1 is discarded, and so are slots from edge r + 1 to edge 0. The top's side of
the port is reset by the top's third stage, which is registered from the same signal as the
channel's own stage and so takes the reset at the same edges, and neither side keeps a transfer
from them.

CRC-32C of the channel
~~~~~~~~~~~~~~~~~~~~~~

In ``final`` the channel computes the CRC-32C of the completion's CRC word over the bytes of its
emitted destination beats (emitting DATA and FLUSH slots) that lie within ``rd_strb_lo`` to
``rd_strb_hi``, in the order of the beats and, within a beat, from byte 0 up. The strobes count as
given, even where the read-error rule writes the beat with strobes 0. LOAD, READ and non-emitting
DATA slots add nothing. The register starts from 0xFFFFFFFF at the descriptor's first emitted beat
and runs across all of its segments and steps.

The channel relies on a rule that the top's slot stream keeps: only the first emitted beat of a
descriptor has ``rd_strb_lo`` other than 0, and only the last has ``rd_strb_hi`` other than 31.
Every other emitted beat has all 32 strobes.

====================== ===================================================================
Case                   ``sts_crc``
====================== ===================================================================
with ``sts_valid``     the CRC-32C of the descriptor when ``cmd_data[6]`` was 1 at its
                       ``cmd_`` handshake, else 0
other cycles           the running value of the current or last descriptor, or 0 with the
                       enable clear, which is not checked
after a core reset     0 from edge r + 1 (Reset of the partition, above) until the next
                       ``cmd_`` handshake, however short the reset
====================== ===================================================================

The value is final 15 cycles after the ``rd_valid`` of the descriptor's last emitting slot, and
from then on is stable until the next ``cmd_`` handshake. ``sts_valid`` comes 5 cycles
after ``rd_desc_last``, and the last slot of a descriptor is the last READ slot of its last step,
at least 16 slots after its last emitting slot, so the value is final at ``sts_valid``. The
channel's ``sts_valid`` timing and its beat timing are the same in both revisions.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Two descriptors on one stripe
     - The result equals execution in arrival order. At the AXI port the younger descriptor's
       reads of a stripe that the older one writes come after every B response of the older
       one's writes to it, and the younger one's writes to a stripe that the older one reads or
       writes come after the older one's last R beat, or last B response, of that stripe. Steps
       that only read a common stripe run in either order.
   * - Crossed copies (X copies stripe 20 to 10, then Y copies 10 to 20)
     - Both complete. Stripe 10 ends with the old data of stripe 20, and stripe 20 ends with its
       own old data, which Y copies back after X has written stripe 10.
   * - Three-way swap through a temporary range (T := A, A := B, B := C, C := T)
     - All four complete in arrival order, and A, B and C end rotated.
   * - Copy within one stripe
     - The step locks the stripe once, exclusive, and reads and writes it under that entry. The
       result is as for any other copy.
   * - A source beat that feeds two destination strips
     - It is read twice, once per segment. The read for the lower destination strip comes first,
       at the AXI port and in the channel's slots, because the segments of a step run by
       increasing data strip index and the CRC-32C follows the order of the emitted beats.
   * - Volume table write against a descriptor's lookup
     - A descriptor reads its volume entry once, when it leaves the descriptor queue, and sees it
       whole, either as before the write or as after it. A lookup takes the SRAM ahead of a
       pending write. The order of a VOL_CMD write and a descriptor that is already posted is
       free, so firmware changes an entry only while no descriptor of that volume is queued or in
       flight.
   * - Two volume commands
     - The second is refused with ERROR while the first is busy (STATUS[2], VOL_CMD[31]).
   * - Completion order
     - Completions leave in descriptor arrival order, whichever channel finishes first and
       whatever the status. At most 8 descriptors are between their start and their completion,
       and a descriptor that fails a front check counts among them until its completion is queued
       in order.
       While ``cpl_ready`` is 0, completions wait in the completion queue (128 entries). The
       engine stops starting descriptors before that queue is full, and ``desc_ready`` falls when
       the descriptor queue is full. No completion is lost.
   * - Core reset alone, in mid-traffic
     - Every descriptor queued or in flight ends without a completion, and queued completions are
       lost. A channel's CRC of a descriptor cut off by the reset is dropped, and the next
       descriptor's CRC starts from the initial value. The AXI side is reset with it, since
       ``core_rst_n`` is ARESETn. The 64 volume valid bits are cleared, so firmware must write
       the volume table again. CPL_COUNT and ERR_COUNT return to 0, and a read of either around
       the reset returns the count from before it or 0, never another value. A VOL_CMD write
       while the core domain is in reset gets ERROR, and other registers answer normally. A
       volume command that is crossing when the reset asserts may take effect or not, and
       firmware repeats it once STATUS[0] reads 0.
   * - Fab reset alone, in mid-traffic
     - The registers return to their reset values, except the held volume entry, its index and
       its operation, which keep their value. A pending volume request is dropped. The core side
       writes an entry on the first synchronized rising edge of the request, however short, so an
       entry is written whole or not at all, and a read back shows the whole old or the whole new
       entry. No volume command can start until the dropped request has been seen through. An
       AHB write whose data phase ends at an edge at which ``fab_rst_n`` is already 0 is dropped.
       A write to VOL_CMD or VOL_DATA, or the copy of a read command's entry into VOL_DATA, whose
       last edge meets the assertion of ``fab_rst_n`` is carried out whole or dropped whole. A
       VOL_CMD write carried out at the assertion stores its index and operation but starts no
       command. The
       engine and its traffic are not affected.
   * - Read error (SLVERR or DECERR on an R beat)
     - Every planned transfer still takes place and the status is READ_ERROR. In a
       read-modify-write, a destination beat whose source, old data, old P or old Q beat had the
       error is written with all strobes 0, and so is a P or Q beat whose old value had the
       error, by the channel's read-error rule above. The disk then keeps the old data and old
       parity at those bytes, and the parity of untouched strips stays consistent. In a
       full-stripe write the data is written as received and the parity is computed from it.
   * - Write error (SLVERR or DECERR on a B response)
     - Every planned transfer still takes place and the status is WRITE_ERROR. The step's locks
       are released as for a good response.
   * - Protocol error
     - A beat with a nonzero ``m_axi_rid`` or an ``m_axi_rlast`` out of place is consumed as if
       it were correct, and the status is PROTOCOL.
   * - AXI read ordering
     - Every AR uses ID 0, so R beats return in AR order, as the engine relies on. The number of
       ARs outstanding is free. ``m_axi_rready`` can be 0 for any time, in or between bursts.
   * - AXI write ordering
     - W bursts follow the order of their AWs with no interleaving. A burst's W beats can be
       offered before, with or after its AW handshake, and ``m_axi_wvalid`` does not wait for
       ``m_axi_awready``. A burst's AW is queued before its first W beat is formed, and AW issue
       never waits for an AR handshake. ``m_axi_wvalid`` can fall between beats. AWs of one channel use one
       ID, so their B responses return in order. The order of B responses across channels is
       free.
