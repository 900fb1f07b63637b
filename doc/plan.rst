Pavonite-RCE specification
==========================

Pavonite-RCE is the stripe copy engine of a RAID-on-chip controller. It copies a logical byte
range of a RAID 5 or RAID 6 volume to another range of the same volume and keeps the parity of
every stripe that it writes consistent with the data. Firmware posts 256-bit descriptors and takes
64-bit completions, both on valid/ready queues, and sets up volumes through an AHB-Lite port. The
engine reaches the DRAM cache through an AXI4 manager with 256-bit data.

The block runs at 1.0 GHz on ASAP7. It is built as a top level and four instances of one hardened
stripe channel partition. What is seen at the ports and registers, including every case where
requests meet on one address or resource, is given in the Pavonite-RCE interface specification.

Levels and names
----------------

================================== ==========================================================
Item                               Name
================================== ==========================================================
Top level                          ``pavonite_rce``
Partition                          ``stripe_channel``
Partition instances                ``u_channel_0`` lower left, ``u_channel_1`` lower right,
                                   ``u_channel_2`` upper left, ``u_channel_3`` upper right
Revisions                          ``base``, and ``final`` with the CRC-32C (define
                                   ``RCE_FINAL``)
Modes                              ``func`` and ``shift``
Clocks (SDC names equal the ports) ``core_clk`` and ``fab_clk``
Sizing parameter                   ``Q_LANES`` in ``rce_pkg``, GF(2^8) multiplier lanes per
                                   channel, 32 (planned) or 16 (accepted)
================================== ==========================================================

Function
--------

Descriptors are taken from the descriptor queue in arrival order. The front checks each one
(opcode, volume entry, range and overlap), and a descriptor that fails a check completes at once
with an error status and issues no AXI transfer. A descriptor that passes is mapped and handed to
an idle channel, chosen round robin, and stays bound to that channel until its last write response
has returned. Up to four descriptors are in flight, one per channel. The result of every descriptor
equals that of executing the descriptors one at a time in arrival order, and completions leave in
arrival order.

The mapper turns a logical byte address into stripe, data strip, disk and DRAM address with
left-symmetric rotating parity, by the rules of the interface specification. The division of the
logical strip number by the data strip count is done once per descriptor by a sequential divider
(at most 24 cycles). The mapper then walks strips and stripes by increment and compare, so no
divider, modulo or multiplier by a variable stands in a single-cycle path.

The planner works in steps of one destination stripe, in increasing stripe order. A destination
stripe that the range covers fully is a full-stripe write. Every data strip is written, and P and Q
are computed from the new data alone. A stripe covered in part is a read-modify-write. Old P and old
Q are loaded into the accumulators, then for each touched data strip the old data is loaded into
the stripe cache and the new data follows, so that

* new P = old P ^ old D ^ new D,
* new Q = old Q ^ g_i (old D ^ new D), with g_i = 2^i in GF(2^8), polynomial 0x11D.

Reconstruct-write is not used. One destination strip's part of a step is a segment. Each segment is
one realigner run, so a source beat that feeds two destination strips is read twice.

Top units
~~~~~~~~~

============================ ==================================================================
Unit                         Function
============================ ==================================================================
Descriptor queue             64x256 SRAM FIFO behind the ``desc_`` port
Volume table and mapper      64x256 SRAM of volume entries, valid bits in flops, and the mapper
Stripe lock table            16 entries, holds back a step that touches a locked stripe
Write planner                plans each destination stripe and issues the channel commands
Sequencer and AXI manager    AR and AW in one planned order, R skid, R routing, W burst
                             schedule, W skid, B tracking
Completion queue             128x64 SRAM FIFO behind the ``cpl_`` port, fed in arrival order
Control registers            AHB-Lite subordinate on ``fab_clk`` and the crossing to
                             ``core_clk``
============================ ==================================================================

Channel units
~~~~~~~~~~~~~

In beat order, a channel holds the ingress register, the realigner (one rotation in two stages
that removes the source byte offset and applies the destination byte offset, then the write
strobes), the CRC-32C unit on the realigned beat (``final`` only), the stripe cache read and
delta, the P path (XOR) and Q path (``Q_LANES`` lanes of GF(2^8) multiply by g_i), the three
buffers and the egress register toward the top's W path. The buffers are the stripe cache, the P accumulator and the Q accumulator, each
4 KB (128 beats) in two 64x256 SRAMs, one for even and one for odd beats. A read of one bank and a
write of the other can happen in the same cycle, so each buffer does one read-modify-write per
beat at one beat per cycle with single-port SRAMs. With ``Q_LANES`` = 16 a RAID 6 beat takes two
cycles, and the sequencer sends that channel at most one slot every other cycle.

Bad-beat flags in the stripe cache and in both accumulators carry read errors to the write beats,
so that the parity on disk stays consistent with the data on disk. The rule is the interface
specification's.

Beat path
---------

All reads use one AXI read ID, so read data returns in the order of issue. The sequencer plans one
order of read bursts and W bursts. It issues an AR ahead of need, and an R beat then waits in the
R skid, with ``m_axi_rready`` low, until the cycle that the plan gives its slot. From the skid on,
the beat path has fixed delays and no back-pressure. The stage list is counted in ``core_clk``
edges from the R handshake (e0).

==== ===================================================================== =========
Edge Register                                                              Unit
==== ===================================================================== =========
e0   R skid entry                                                          top
e1   spine register beside the channel pair; the sequencer pops the skid,
     labels the beat and launches its slot                                 top
e2   channel ingress register                                              channel
e3   realigner stage 1 (coarse rotate by 8-byte steps, carry select)       channel
e4   realigner stage 2 (fine rotate, strobes); stripe cache read address
     (and a load) captured by the SRAM                                     channel
e5   delta and Q multiply register; accumulator read address captured      channel
e6   accumulator write (XOR of SRAM output and e5 register); egress
     register                                                              channel
e7   W mux register (registered 4:1, near the south edge)                  top
e8   W skid entry; the W port is driven from the skid head                 top
==== ===================================================================== =========

The following sizes are derived from this list.

* A beat is written to its accumulator at e6, 6 cycles after its R handshake when it does not wait
  in the skid. The requirement's 9 cycles are those of this fixed path, which leaves 3 cycles for
  registers that placement may ask for. Each such register adds one cycle to the fixed delay and
  one entry to the W skid.
* A beat taken ahead of its slot waits in the R skid before the fixed path. After an idle read
  port the first slots wait for the read warm-up (64 cycles from the first AR), so with a 6-cycle
  read latency the first beats of a descriptor take 65 cycles from R handshake to W handshake.
  Beats read for the next stripe wait through the P and Q readout of the stripe before, up to 256
  cycles with 4 KB strips (``make throughput-figures``, every case up to 109 cycles of read
  latency).
* The fixed delay of the sequencer, from slot launch to W skid entry, is e8 - e1 = 7 cycles. A
  beat is visible on ``m_axi_w*`` in the cycle after e8, so a written-through data beat reaches
  the W port 8 cycles after its R handshake at the earliest.
* The sequencer launches a W-producing slot only while its credit, the free W skid entries less
  the W-producing slots in flight, is above zero. The skid therefore never overflows when
  ``m_axi_wready`` drops. For one W beat per cycle the skid must cover the credit loop: a beat
  leaves at a W handshake, its credit reaches the launcher 2 cycles later, and the slot launched
  then reaches the skid 7 cycles after that. The W skid holds 7 + 2 + 1 = 10 entries, the last
  for the head register.
* The R skid holds 2 entries. ``m_axi_rready`` is a flop, set for the next cycle when fewer than 2
  entries remain after the current edge, so no combinational path runs from an R input to
  ``m_axi_rready``. The flop cannot see the next cycle's pop. With one entry the port would take a
  beat only every other cycle, and the second entry gives one beat per cycle.
* The written-through branch is delayed to match the accumulator write plus the readout, so the
  first P beat follows the last data beat of a stripe in the next cycle and Q follows P without a
  gap.

The sequencer keeps three rules so that single-port banked SRAMs suffice. An accumulator read (e5)
and write (e6) in one cycle go to different banks, so consecutive slots of a strip use consecutive
beats and the data beats of a full stripe end each strip at an odd beat. The P and Q readout of a
read-modify-write step starts at least 2 cycles after the step's last emitting slot. The loads of
a step are not launched before the previous step of the same channel has launched its last
readout slot.

Throughput
~~~~~~~~~~

On an 8+2 RAID 6 full stripe with 4 KB strips a channel writes 1,280 beats (8 x 128 data, 128 P,
128 Q) for 1,024 read beats, so the W port is the limit. The target is one W beat per cycle after
fill. With ``Q_LANES`` = 16 a channel's RAID 6 data beats come at half rate and its bursts cannot
be interleaved, so the bound is 1,280 W beats in 2,304 cycles. The workload run prints the W beats
accepted from the first to the last W beat (B), the cycles of that window, both ends included
(C), and ``Q_LANES`` (Q). The goal is

   ``write_rate_vs_plan`` = B (1024 x 32 / Q + 256) / (1280 C) >= 1.0.

The goal holds for a source that is 32-byte aligned, a read latency of up to 109 cycles and R
beats in every cycle of a strip's data. The read lead sets the latency limit: the reader issues an
AR only while at most 112 beats are outstanding (128 less one 16-beat burst), which is 112 cycles
at one read beat per cycle, and the AR register, the R valid register and the skid take 3 of
them. Outside these conditions the figures of ``make throughput-figures`` are as follows.

================================================ ============= ======================
Condition                                        W beats, C    ``write_rate_vs_plan``
================================================ ============= ======================
source not 32-byte aligned (four one-stripe      5,120, 5,151  0.994
copies); the first slot of every segment only
fills the carry, one more slot a strip
read latency 110 cycles (six one-stripe copies)  7,680, 7,722  0.995
read latency 150 cycles                          7,680, 9,402  0.817
read latency 250 cycles                          7,680, 13,602 0.565
R beats in 90% of cycles, latency 10 to 60       7,680, 8,387  0.916
cycles; a gap in R beats during a strip's data
becomes a gap on the W port
================================================ ============= ======================

The read beats of a read-modify-write need no W slot, so another channel overlaps them with the
first channel's P and Q write-out.

CRC-32C
-------

In the ``final`` revision every channel computes the CRC-32C (Castagnoli, reflected polynomial
0x82F63B78, initial value and final XOR 0xFFFFFFFF) of each descriptor's source bytes in byte
order, and returns it on ``sts_crc`` with ``sts_valid``. The top stores it with the descriptor's
status and sends it in bits [63:32] of the completion. The CRC enable bit of the volume entry
reaches the channel as ``cmd_data[6]``. With the bit clear, and always in ``base``, the word is 0.

The partition has the same port list in both revisions. ``cmd_data[6]`` and ``sts_crc`` are ports
of the ``base`` partition too, where ``cmd_data[6]`` is unloaded (the top drives it 0) and
``sts_crc`` is tied to 0, and their pins were placed with all the others at the ``base`` freeze,
within the lower 100 um of the spine edge. Only the unit, ``channel_crc``, and its connections
inside the partition stand under the define ``RCE_FINAL``, so the ``base`` netlist does not change.

Bytes and order
~~~~~~~~~~~~~~~

The unit takes the realigned beat from the realigner's stage 2 register (e4). An emitting DATA or
FLUSH slot leaves there a destination beat, and its strobed bytes (``rd_strb_lo`` to
``rd_strb_hi``) are source bytes, because a copy moves source byte src + x to destination byte
dst + x. One channel serves a whole descriptor and emits its destination beats in increasing
address order: steps by increasing stripe, the segments of a step by increasing data strip index
and the beats of a segment by increasing beat index. The strobed bytes of the emitted beats, in
the order of emission, are therefore the source bytes in address order, and one CRC register runs
over the whole descriptor across steps and segments. It is set at the descriptor's first emitted
beat and is never reset in between.

* Bytes outside the strobes never count. They hold carry bytes, the zeros of a FLUSH slot or
  source bytes outside the segment.
* A source beat that feeds two segments is read twice, and each read adds only the bytes under its
  own segment's strobes, so every source byte counts once.
* LOAD_P, LOAD_Q, LOAD_D, READ_P, READ_Q and DATA slots that do not emit leave the register alone.
  The old data, old P and old Q of a read-modify-write never count, and a full stripe and a
  read-modify-write give the same CRC for the same source bytes.
* The strobes are taken before the read-error rule clears them. A beat with SLVERR or DECERR adds
  its bytes as they were received.

Segments after the first start at a strip boundary, every segment but the last ends at one, and a
strip is a whole number of beats. Only the descriptor's first emitted beat can therefore start
after byte 0 and only its last can end before byte 31, and a descriptor within one beat does both.
The unit relies on this.

Computation
~~~~~~~~~~~

Let A be the 32 x 32 matrix over GF(2) that advances the CRC register over one zero byte, and D(x)
the register that the 32 bytes of a beat x leave when they enter from a zero register. Bytes
outside the strobes are cleared, and every beat is entered whole, so for the beats after the first

   C := A^32 C ^ D(x).

Leading zero bytes do not change a zero register. The first beat, with its first strobed byte at
lo, therefore uses the constant K(lo) = A^(32 - lo) 0xFFFFFFFF in place of A^32 C, which is the
initial value advanced over the beat's 32 - lo strobed and trailing bytes. K is a table of 32
constants. Trailing zero bytes do change the register. A beat whose last strobed byte is hi leaves
C advanced by m = 31 - hi bytes too far, so after each beat the unit steps C back by m bytes
(C := A^-m C). It applies A^-8 in each cycle while m is at least 8, then A^-1 in each cycle, at
most 3 + 7 = 10 cycles. Every beat but the last has m = 0. The channel returns ~C.

Pipeline
~~~~~~~~

The beat path brings 32 bytes in every cycle, so the one loop, the update of C, must close in one
cycle. The 256 x 32 XOR matrix of D is split over two register stages ahead of it.

====== ========================================================================================
Edge   Register and logic ahead of it
====== ========================================================================================
e5     Stage 1. Bytes outside the strobes are cleared (one AND level). The matrix is split into
       four 64-bit quarters, each giving a 32-bit partial of D with at most 43 inputs to a bit
       (6 XOR2 levels). On the first beat, K(lo) is selected by the leading edge of the strobe
       mask and added to quarter 0. m is encoded from the trailing edge and registered with the
       first-beat flag and a valid bit (128 + 7 flops).
e6     C. The new value is (A^32 C, or 0 on the first beat) ^ D0 ^ D1 ^ D2 ^ D3. A^32 has at
       most 21 inputs to a bit (5 XOR2 levels). The gate that clears it on the first beat and
       one XOR with the sum of the partials (2 levels, in parallel) follow, so the loop is 6
       XOR2 levels and a gate. The step-back paths join it at a 3:1 select of C's input, at
       which a beat in stage 1 takes priority over the step back.
e7-e16 Step back. A^-8 has at most 21 inputs to a bit and A^-1 at most 8.
====== ========================================================================================

Mapped alone with the flow's cell restrictions (Yosys and ABC, RVT, SS), the unit takes about
3,970 cells and 611 um2, of them 174 flops and 2,570 XOR2 and XNOR2 cells. The longest
register-to-register path is the loop at e6, 517 ps at SS without wires. That is about twice the
requirements' estimate of 2,000 cells per channel, and it brings the partition to about 24,000
cells and 58% utilization (Floorplan, Partition).

The enable, the first-beat flag, the stage 1 valid bit and the step count are clocked by the
ungated ``core_clk`` and reset synchronously. At every ``cmd_`` handshake the enable is loaded from
``cmd_data[6]`` and the first-beat flag is set. Two clock gates serve the data registers:

* the 128 partials, with m and the first-beat bit of the beat, are clocked when the enable is set
  and an emitting slot is at e4;
* C is clocked when the stage 1 valid bit is set or the step count is not 0, and holds in every
  other cycle.

C therefore keeps its value through LOAD, READ and non-emitting DATA slots and through the cycles
between segments and steps. A beat and the step back never meet at C's select, because only a
descriptor's last beat has m other than 0, and its step back ends 10 cycles later at most, before
the descriptor's ``sts_valid`` and so before the next ``cmd_`` handshake. For the same reason the
step count is not cleared at the handshake. The test enable of both gates is ``test_mode``.

The unit only adds loads to the realigner's stage 2 register and drives nothing of the beat path,
so the stage list, the 9-cycle limit, the fixed delay and the W rate stay as in ``base``, and no
slot is held back. With ``Q_LANES`` = 16 the unit takes a RAID 6 beat once, in the first of its
two cycles. ``sts_valid`` keeps its timing too. The CRC is final at e16 of the descriptor's
last emitting slot. The descriptor's last slot is the last READ slot of its last step, which comes
after one strip of readout slots (at least 16), so ``sts_valid``, at e6 of that slot, comes at
least at e22 of the last emitting slot, 6 cycles after the CRC is final.

A descriptor that fails the front's checks (statuses 1 to 4) reaches no channel, and the
completion order unit gives it the word 0. With READ_ERROR, WRITE_ERROR or PROTOCOL every planned
slot still runs, and the word is the CRC of the source bytes as they were received.

With the enable clear, neither gate opens and ``sts_crc`` is 0. A core reset clears the four
control bits at the edge after the first edge at which the partition samples ``core_rst_n`` 0,
when the channel's own reset stage is first seen low, however short the reset. ``sts_crc`` is
0 from then until the next descriptor's ``cmd_`` handshake. C and the partials have no reset,
because the first emitted beat sets C whatever it held. A descriptor cut off by the reset gets no
completion, and the next one starts from the initial value.

Ordering and locks
------------------

Rules
~~~~~

A step takes its destination stripe exclusive and the source stripes that feed it (at most two)
shared. It requests each distinct stripe once, and a source stripe equal to the destination is
covered by the exclusive entry. The lookups of one step run on consecutive cycles with no other
request between them, and the step takes all of its stripes or none. A step of a younger
descriptor also waits while an older descriptor in flight still has to read or write a stripe
that the step writes, or to write a stripe that the step reads. Waits therefore run only from
younger to older descriptors. The destination entry is held until every write response of the step
has returned, and a source entry until the step's last read beat is in. When all 16 entries are
held a lookup fails, and the step retries later. No request is dropped or reordered.

Each descriptor in flight has an age interval record. It holds the remaining destination stripes
[dst_next, dst_last] and source stripes [src_next, src_last], set when the descriptor starts. A
grant sets dst_next to the granted destination stripe plus one and src_next to the step's highest
source stripe, which the next step may read again. The record is cleared by the descriptor's
done pulse. Descriptors carry a 3-bit sequence number, so a descriptor starts only while fewer
than 8 started descriptors have not yet completed. Ages are compared as the sequence number minus
that of the oldest descriptor not yet completed, modulo 8.

Lock table pipeline
~~~~~~~~~~~~~~~~~~~

The lock table serves one request at a time.

================ ==============================================================================
Cycle            Action
================ ==============================================================================
capture          The request is registered while the table is idle.
age scan         One age interval record is compared per cycle, then one cycle decides. A
                 conflict with an older descriptor ends the request with a retry.
lookup           The destination is looked up, then the low source if it differs, then the high
                 source if it differs from both. Each lookup compares {volume, stripe} against
                 all 16 entries as they stand at the start of the cycle and allocates the lowest
                 free entry, so the next cycle's lookup sees it.
answer           ``lock_req_done`` is given with the grant and handle, or with a retry. A failed
                 sequence gives its entries back in this cycle. A grant updates the age interval
                 record at the end of this cycle, or in the first later cycle in which no new
                 descriptor writes a record, and no request is captured before that update.
================ ==============================================================================

Several changes can meet on one entry in one cycle: a take by a lookup, a source release and a
destination release from the engine, and the give-back of a failed sequence. All of them apply.
The new holder count is the old count plus the takes less the releases, and the entry is free only
when that count is zero. A release becomes visible to lookups in the next cycle. A scan over
several cycles is safe because the intervals of older descriptors only shrink while it runs.

Model checking
~~~~~~~~~~~~~~

The stripe lock protocol and the lock table pipeline are model-checked in Murphi. ``make model``
builds the two models in ``model/`` with rumur, compiles them with ``-O2 -mcx16`` and runs each at
two threads. Each model starts from every case listed below. It checks ownership (never
two writers, never a reader beside a writer), data, order and deadlock. For data, each stripe
holds the identity of its last writer, and every read and the final contents must equal execution
in arrival order. A read by a descriptor of a stripe that it has itself written sees the data from
before that descriptor, because its source and destination bytes never overlap. Order means that
completions leave in arrival order and grants come in step order. Because a retry loops, deadlock
is checked as a liveness property (from every state, a state in which every descriptor has
completed can be reached). A message that its receiver does not expect, a release of a free entry
and a holder count below zero are errors.

============= ===================================== ========================== ========== ======
Model         Contents                              Size                       States     Time
============= ===================================== ========================== ========== ======
stripe_lock   steps, lock table, DRAM and the       5 descriptors, 4 stripes,  109,278    15 s
              completion queue as messages          2 steps, 3 entries
lock_table    the pipeline above cycle by cycle,    4 descriptors, 4 stripes,  1,033      < 1 s
              with the entries, age interval        2 steps, 3 entries
              records and handles
============= ===================================== ========================== ========== ======

The stripe_lock model fired 561,839 rules and the lock_table model 2,233, with no error found. The
cases are the crossed copies (X copies stripe 1 to 0 while Y copies 0 to 1), the three-way swap
of stripes 0, 1 and 2 through stripe 3, a copy within one stripe followed by a crossed pair through
it, a two-step descriptor whose second step reads two stripes with younger writers of its sources,
a stripe read by two descriptors and then written by a third, and, in stripe_lock only, a slow
descriptor followed by a run on two channels with four sequence numbers. Both models reach a full
table, and lock_table reaches a take and a release, and two releases, on one entry in one cycle.

``make model`` also runs each model once with one rule removed, and each of these runs must fail.

============================== ==================== ===========================================
Rule removed                   Failing case         Failure
============================== ==================== ===========================================
age rule                       crossed copies       Y is granted first and writes stripe 1
                                                    before X reads it
each distinct stripe once      copy within one      the source lookup meets the step's own
                               stripe               exclusive entry and the step retries forever
sequence window                slow descriptor and  the fifth descriptor reuses the first one's
                               a run                sequence number and takes its completion
                                                    slot
all changes to an entry apply  shared stripe        a source release that meets a take frees
(a release overrides a take)                        the entry while the new step holds it
all changes to an entry apply  shared stripe        a give-back that meets a release loses one
(one release per cycle)                             decrement, the entry is never freed and the
                                                    third descriptor waits forever
============================== ==================== ===========================================

The age rule alone already prevents a cycle of waits, because a step that passes the age check
holds only stripes that no older descriptor still needs. The all-or-nothing rule is kept so that
a waiting step holds no entries.

The models leave out byte offsets and strips (a stripe is one value), more than one volume,
parity, the sequencer and the AXI channels, read and write errors, resets and the volume table.
The engine's arbitration among channels is free in both models. In lock_table all descriptors are
in flight from the first cycle, so no new record write delays an interval update. The 16 entries
and four channels are reduced to 3 entries and up to five descriptors. Liveness is checked as
reachability, so a starvation under an unfair arbiter would not be found. Each failing case above,
at full size, is a case of the bench run ``lock_conflicts``.

Memories
--------

================== ================== ============== ===================
Memory             Macro              Count          Place
================== ================== ============== ===================
descriptor queue   fakeram7_64x256    1              top spine, middle
volume table       fakeram7_64x256    1              top spine, north
completion queue   fakeram7_128x64    1              top spine, north
stripe cache       fakeram7_64x256    2 per channel  partition
P accumulator      fakeram7_64x256    2 per channel  partition
Q accumulator      fakeram7_64x256    2 per channel  partition
================== ================== ============== ===================

That is 3 + 4 x 6 = 27 macros. Each is used through one wrapper module (``rce_sram_64x256``,
``rce_sram_128x64``). Read data is valid in the cycle after the read, and the output after a write
is not used. The kit's Liberty models of these macros are typical only, so every macro instance
gets a 10% derate at every corner, and every figure that rests on them is an estimate. The
testbench uses behavioral models of both macros.

Clocks, resets and crossings
----------------------------

=========== ========= ========= ================= =================
Clock       ``func``  ``shift`` Setup uncertainty Hold uncertainty
=========== ========= ========= ================= =================
core_clk    1.0 ns    10 ns     30 ps             10 ps
fab_clk     2.5 ns    10 ns     75 ps             10 ps
=========== ========= ========= ================= =================

``core_clk`` clocks all of the engine except the control registers, which run on ``fab_clk``. The
two clocks are asynchronous. Volume table commands cross by a four-phase request and acknowledge
with the entry held stable while the request is up. Status crosses by two-flop synchronizers
(``rce_sync``) and the counters in Gray code. A core reset clears several bits of a count at one
edge, so a flag crosses beside the counts that rises one ``core_clk`` edge before they clear and
falls two edges after their reset ends, and while it is set the fab side reads the last count it
took. Each crossing is bounded to 1,000 ps without clock latency, with two exceptions. The bits of
a count are bounded to 700 ps, so that two increments on consecutive ``core_clk`` edges never
reach the synchronizer together, which would read as a value the count never held. The flag is
bounded to 500 ps, so that it reaches its synchronizer at least 500 ps ahead of any count bit that
a reset changes.

Each domain has its own active-low reset. ``core_rst_n`` is the AXI ARESETn and ``fab_rst_n`` the
AHB HRESETn, so each can be asserted at any time and is released synchronously to its clock.
Inside, both are synchronous resets, because no ASAP7 scan flop has an asynchronous reset.

* Core reset. ``core_rst_n`` is registered once (stage 1), and stage 1 is registered once more
  (stage 2). Both stages are placed by timing (Pavonite-RCE design review, RST-8). No other flop
  samples ``core_rst_n`` or stage 1, so every later flop takes a resolved value. Stage 2 feeds the
  partitions, which register it once more, and a third top stage resets the top's units, so every
  core register sees equal depth. The ``port_open`` flops, registered from stage 2 as well, open the
  ports as the units leave reset. Every handshake output is also gated by ``core_rst_n`` and stages
  1 and 2, so it falls at the assertion and stays 0 until the ports open.
* Fab reset. ``fab_rst_n`` is registered once (stage 1), and stage 1 once more (stage 2). No
  other flop samples ``fab_rst_n`` or stage 1, and every fab register follows stage 2. A data
  phase is dropped, and ``ahb_hreadyout`` is 1, when stage 2 is 0 in any cycle of the phase but
  its first. In its first cycle stage 2 still shows the edge before the address phase, so an
  address phase taken at the first edge after the release is held until the registers are
  ready. A register write is carried out two cycles after its data phase ends, and only if stage 2
  was 1 in both cycles, that is if ``fab_rst_n`` was 1 at the edge that ended the data phase and
  at the edge before. The registers behind the front end then wait until a request dropped by
  the reset has been seen through the synchronizers. The volume request rises one cycle after
  its command is stored and only while stage 2 is 1. The held volume entry, index and operation
  have no reset.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the 100 MHz tester clock,
``scan_en`` is 1 and ``test_mode`` is 1. Every flop is a scan flop. The chains are stitched in the
layout flow, and ``scan_out`` is tied low in the RTL of both levels.

============= =================================== =================
Block chain   Holds                               Clock
============= =================================== =================
0 to 2        top registers                       ``core_clk``
3             top registers                       ``fab_clk``
4 + 4k + c    chain c (0 to 3) of channel k       ``core_clk``
============= =================================== =================

That gives 4 chains in each partition, 4 at the top and 20 at the block ports. No chain crosses a
clock domain, and no chain ends on the first stage of a synchronizer. Clock gates are the kit's
ICG cells behind ``rce_clock_gate``, with the test enable tied to ``test_mode``. No SRAM clock pin
is gated, and the SRAMs use their chip enable.

Floorplan
---------

Utilization here is placed standard-cell area, taps included and fill excluded, over core area
less macro area.

Partition
~~~~~~~~~

The partition is a 1:1.4 portrait rectangle with every port on the spine edge, which is its west
edge in its own frame. Its outline is fixed at base RTL freeze at 50% utilization, and the
``final`` revision is placed in the same outline. The six SRAMs (33.25 x 46.8 um each) stand
in two columns of three, with the stripe cache, P and Q rows from north to south. Each buffer's
even bank is in the west column and its odd bank in the east column. The kit's SRAM has all its
pins on its left edge (M4), so the west column is placed MY and the east column R0, and every
SRAM's pins face the central strip where the datapath lies. Port buffers stand along the spine
edge, and port wires cross the west column on M6. Signals use M1 to M6. The grid is M1 and M2
rails with M5 and M6 straps, and the M6 straps are the supply pins.

The outline follows from the macro area and the cell area. Six macros take 9,337 um2. With a cell
area A at 50% utilization the core is W x 1.4 W = 9,337 + 2 A. The estimate of 24,000 cells at
about 0.16 um2 each gives A near 3,800 um2 and an outline of about 110 x 154 um. The columns take
66.5 um of the width and leave 43.5 um for the datapath strip and the port buffers. The three
macros of a column take 140.4 um of the height, which leaves less than the 14 um that a row with
taps needs, so every gap in a column is a hard placement blockage. The cell area and the exact
outline on the row and track grids are to be measured at first synthesis.

RTL freeze of the ``base`` revision is declared at commit d508123. The partition outline is fixed
at 105.408 x 146.880 um (core 104.328 x 145.800 um), derived from 50% utilization of the first
synthesis and snapped to the grids. The base placed at 48.0% in it, as ``make
metrics-utilization-channel`` measures it, which is 2,820 um2 of cells over the 5,874 um2 of core
less macros. The CRC-32C unit adds 611 um2 and about 3,970 cells to the base's 19,890, so the
``final`` partition starts at (2,820 + 611) / 5,874 = 58.4% with about 24,000 cells. The
requirements' estimate of 54% rests on their 2,000 cells for the unit. The top outline is
292.464 x 311.040 um. From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test.

Top
~~~

The four partitions sit 2x2 around a vertical spine of top logic and SRAMs, 70 um wide. From the
west there are a 12 um channel for the west pins, the left partitions (MY, spine edge east), the
spine and the right partitions (R0). From the south there are the lower partitions on the south
edge, a 12 um middle channel, the upper partitions and a 12 um north channel. That gives about
12 + 110 + 70 + 110 = 302 um by 154 + 12 + 154 + 12 = 332 um. The exact outline and the partition
origins are derived from the placement and track grids (in y the row height and the M4 and M6
pitches repeat every 8.64 um), with every plain channel at most 12 um.

Each partition's pins lie within the lower 100 um of its spine edge, so the spine is free of
partition pins in the middle and north, where its SRAMs stand. The R bus rises from the south
edge with one register stage beside each partition pair, which drives the left and right partition
over equal distances because the left pair is mirrored. The four write buses come down to the
registered 4:1 W mux near the south edge.

The descriptor queue stands in the middle of the spine against the left partitions, the volume
table at the north end against the right partitions, and the completion queue at the north end
against the left partitions, beside the north channel that takes the ``cpl_`` port west. The
completion queue first stood in the middle against the right partitions, and that left a 20 um gap
for the vertical buses between the partition pairs: global route of the top (run top_cts_02) kept
about 80 vertical overflow there after 25 rounds.

======================================= ======= ==============================================
Ports                                   Edge    Place and layers
======================================= ======= ==============================================
``m_axi_*``                             south   spine, M5 and M7
``core_clk``, ``core_rst_n``            south   spine centerline
``desc_*``                              west    middle channel, M4 and M6
``cpl_*``, ``ahb_*``, ``fab_*``         west    north channel
``scan_*``, ``test_mode``               west
======================================= ======= ==============================================

Top signals use M1 to M7. M7 straps join M8 to the partitions' M6 pins, and M8 and M9 carry only
power. The supply enters at bumps on a 40 um grid per rail, VDD and VSS offset by 20 um, each on a
16 um pad over the M9 straps. The top's IR sources are points on the straps under each pad, and M8
and M9 are sized from that analysis.

Budgets
-------

===================== ========================================================================
Item                  Budget
===================== ========================================================================
Cells                 partition about 20,000 (about 24,000 ``final``), top about 41,500
                      (about 42,000 ``final``), counted at synthesis with ``Q_LANES`` = 32;
                      the first plan's 24,000 and 17,000 are corrected to the measured
                      sizes of ``base``
Setup                 SS 0.63 V 100 C, 5% OCV, scan flops and clock gates in, placed WNS no
                      worse than -50 ps before routing starts
Hold                  FF corner, with 50 ps hold at SRAM inputs
Top port delays       AXI 400 ps, ``desc_`` and ``cpl_`` 550 ps, AHB 1.0 ns, in and out,
                      against the mean clock arrival; ``core_rst_n`` 400 ps and
                      ``fab_rst_n`` 1.0 ns in. The raw ``core_rst_n`` reaches the seven
                      handshake outputs only to close them at its assertion, which is
                      bounded to 2.0 ns from the pin, since its release is masked by
                      reset stage 1 until edge 0
Partition port split  350 ps outside and 650 ps inside, every partition port, in and out
core_clk insertion    at most 595 ps from the block pin to every flop and SRAM clock pin:
                      top trunk 300 ps, partition tree 250 ps, margin 45 ps
Skew                  100 ps over all ``core_clk`` sinks of the flat design, SRAMs included
SLVT                  at most 28% of cells at each level, planned 20%
Static IR drop        3% per rail: partition 0.75%, top 2.25%
===================== ========================================================================

The insertion delay is split at the partition clock pin. The top's share covers its register tree
and the branches that reach the four partition clock pins on M5 to M7. The margin covers the
spread between corners.

SRAM hold is met by clocking each SRAM 30 to 40 ps ahead of the registers that drive it, rather
than by hold buffers on its 264 inputs. That early arrival is part of the skew, so the registers'
own spread must stay within about 60 ps. Hold buffers are counted at the first clock tree run.

In the partition the register tree is built first, with the SRAM clock pins taken off the net and
the levels of the clock gates' branches evened out with the free branch. Each SRAM clock pin then
gets a branch of its own from the ``core_clk`` pin: a chain of buffers along the line from the pin
to the SRAM, one buffer added at a time until the SRAM is clocked 35 ps ahead of the registers'
mean arrival. An SRAM clock pin is 25 fF, and hung on a leaf or a branch of the register tree it
slowed the registers of that branch by 30 to 70 ps, which is why it has a branch of its own. Clock
wires use M5 and M6 with double spacing.

At the top the tree builder makes the tree of the top's own registers and the ``fab_clk`` tree,
with the partition and SRAM clock pins taken off the net. Each partition clock pin and each SRAM
clock pin then gets a branch of its own from the ``core_clk`` pin: BUFx12f drivers no more than
60 um apart on the line to the pin, behind BUFx4f delay buffers at the port end. A partition's
branch is timed so that its registers, which the partition clocks about 244 ps after its pin, land
on the mean of the top's registers, and an SRAM's branch so that it is clocked 35 ps ahead of that
mean. Where even the shortest branch reaches a partition too late, delay buffers go in at the root
of the top's register tree instead.

The IR-drop limit is shared between the levels because their drops add. A partition fed over its
M6 pins is expected near 0.2%, and the top, with one source per bump pad, near 2.0% at about
2 W/mm2, so each level keeps margin within its share. For the analysis each 64x256 SRAM counts
4 mW and the 128x64 counts 2 mW. In the top's analysis each partition instance draws the power of
its own sign-off run (46.7 mW in channel_route_01, its six SRAMs included), so the top's total
includes all four partitions. The top's run must show that total.
