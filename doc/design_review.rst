Design review
=============

The plan was reviewed against the Pavonite-RCE requirements before design work, and its revised
lock, error, W path and reset rules were reviewed again. Each finding below is a failing case that
was worked through the plan, with its fix and the test or run that covers it. Rows R1 to R15 are
from the first review and S1 to S6 from the second. Serious findings break function, a target or
a sign-off check; minor ones cost margin or leave a case unstated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - R beats accepted per beat by ID: with two channels reading, a beat for channel 1 arrives
       while channel 0's written-through W burst is open. Taking it corrupts the burst, refusing
       it blocks channel 0's own beats behind it. The path from R inputs to ``m_axi_rready`` would
       also have 170 ps.
     - One read ID. Reads and W bursts are issued in one planned order, an AR only with every
       resource of its beats reserved. Two-entry R skid with a registered ``m_axi_rready``.
     - bench run test=backpressure; ``signoff run``, timing
   * - R2
     - serious
     - Source reads held no lock. Y copies stripe 5 to 9, and a younger X copies 40 to 5 between
       Y's reads of stripe 5, so stripe 9 ends with a mix that no order gives.
     - Result defined as execution in arrival order. A younger step waits while an older
       descriptor still reads or writes a stripe that it writes, or writes a stripe that it
       reads.
     - make model (stripe_lock); bench run test=locks
   * - R3
     - serious
     - Crossed copies deadlock: X copies stripe 20 to 10 and Y copies 10 to 20, and each holds
       its destination while it waits for its source. A three-way swap through a temporary range
       deadlocks the same way.
     - A step takes its destination and sources all or nothing in one uninterrupted lookup
       sequence. Waits run only from younger to older.
     - make model (both models start from both cases); bench run test=locks
   * - R4
     - serious
     - The first P beat can be read only after the last accumulator write, so two W cycles per
       stripe stayed idle and the rate was 998 of 1000.
     - The written-through branch is delayed to match the accumulator write and readout, so P
       follows the last data beat, and Q follows P, with no gap.
     - bench run test=workload, goal ``write_rate_vs_plan``
   * - R5
     - serious
     - In a read-modify-write the Q multiplier saw only the new data, so g_i old D was never
       formed and new Q was wrong whenever old data was nonzero.
     - The stripe cache is read one stage ahead of the multiplier, and the delta old D ^ new D is
       multiplied. One set of lanes serves both kinds of stripe.
     - bench run test=rmw (RAID 6, nonzero old data)
   * - R6
     - serious
     - With a two-flop release, the AHB address phases at the first two ``fab_clk`` edges after a
       fab reset completed with OKAY from reset values and were lost.
     - The AHB front end is reset by ``fab_rst_n`` directly and holds later transfers with wait
       states until the registers behind it are out of reset.
     - bench run test=fab_reset (access in the first cycle after the release)
   * - R7
     - serious
     - A fab reset during a volume table write cleared the held entry while the core side already
       had the request, so the core wrote zeros or a mix.
     - The held entry has no reset. The core writes on the first synchronized rising edge of the
       request, and a new request rises only after the old acknowledge reads low.
     - bench run test=fab_reset (entry read back whole old or whole new)
   * - R8
     - serious
     - With synchronous resets, ``desc_ready`` and the AXI valids stayed high from an assertion
       between edges until the next edge, so a descriptor entered logic in reset and AXI valids
       were high while ARESETn was low.
     - Handshake outputs are gated by the reset input itself, and every port stays closed until
       the internal reset pipeline has run out.
     - bench run test=core_reset (assertion between edges, traffic in flight)
   * - R9
     - serious
     - An IR split of 1.5% and 1.5% fails the top, which reads about 2.0% with one source per bump
       on a 40 um grid, while a partition reads about 0.2%.
     - Split 0.75% partition and 2.25% top, with the top's sources as points on the straps under
       each bump pad.
     - ``signoff run``, IR drop at both levels
   * - R10
     - serious
     - The 9-cycle beat path as listed had one spare cycle, and with ``Q_LANES`` = 16 and one more
       placement register it reached 10.
     - SRAM reads are issued in the stage before their use, which gives seven edges of nine. The
       fixed delay and the skid depths are derived from the stage list.
     - bench assertion in every run: each beat's accumulator write within 9 cycles of its R
       handshake
   * - R11
     - minor
     - With ``Q_LANES`` = 16 one W beat per cycle cannot be met, although 16 lanes are
       accepted.
     - The goal is a formula of the measured W beats, window cycles and lanes.
     - bench run test=workload
   * - R12
     - minor
     - A destination offset later than the source offset can need one more W beat than R beats
       (64 bytes from offset 0 to offset 16 take 2 reads and 3 writes), which had no slot.
     - W beats and accumulator cycles are counted from the destination range, with a FLUSH slot
       for the extra beat.
     - bench run test=rmw (every class of offset pair)
   * - R13
     - minor
     - Volume valid state after reset was whatever the SRAM held, so a gate simulation from a
       random start could see a valid volume.
     - Valid bits are flops cleared by the core reset.
     - four-state reset simulation; ``signoff run``, bench on netlists
   * - R14
     - minor
     - The upper partitions at y = 166 um were off the 8.64 um grid that rows and the M4 and M6
       tracks share.
     - The outline and origins are derived from the grids, with channels at most 12 um.
     - floorplan check in CI
   * - R15
     - minor
     - Hold buffers on each of the 1,584 SRAM inputs of a partition would add about 6 points of
       utilization.
     - SRAMs are clocked 30 to 40 ps early, and hold buffers are counted at the first clock tree
       run.
     - clock tree run record (hold buffer count and skew)
   * - S1
     - serious
     - A copy within one stripe requested its own stripe as destination and again as source. The
       source lookup met the step's own exclusive entry, and the step retried forever.
     - Each distinct stripe is requested once, and the exclusive entry covers the source use.
     - make model (stripe_lock, copy within one stripe); bench run test=locks
   * - S2
     - serious
     - A read error during a read-modify-write wrote bad data and parity, which corrupted the
       parity of untouched strips.
     - Read-error rule: ``rd_err`` at the channel, bad-beat flags in the stripe cache and
       accumulators, and strobes zeroed for affected data and parity beats.
     - bench run test=axi_errors (read error in a read-modify-write)
   * - S3
     - serious
     - After ``m_axi_wready`` fell briefly and rose again, slots launched before the drop and
       after the release together overflowed the W skid.
     - Every W-producing slot is launched against a credit, the free W skid entries less the
       W-producing slots in flight.
     - bench run test=backpressure (short W stalls)
   * - S4
     - serious
     - Reserving a W slot at AR issue fails when read latency varies, because a beat can arrive
       after its slot has passed.
     - ARs issue ahead, and R beats wait in the R skid with ``m_axi_rready`` low until their slot
       is due.
     - bench run test=backpressure (random R latency)
   * - S5
     - serious
     - The top's IR analysis had no load for the partitions, so it would read low.
     - The partitions' power is loaded in the top's IR analysis.
     - top IR run (``signoff run``, IR drop at the top), not yet run
   * - S6
     - serious
     - A fab reset asserted near a ``fab_clk`` edge could start a false volume table write.
     - Register writes are gated by ``fab_rst_n`` itself, and the volume request rises one cycle
       after its command is stored.
     - bench run test=fab_reset (assertion between edges during a volume command)
