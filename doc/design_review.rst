Design review
=============

The plan was reviewed against the Pavonite-RCE requirements before design work, and its revised
lock, error, W path and reset rules were reviewed again. Each finding below is a failing case that
was worked through the plan, with its fix and the test or run that covers it. Rows R1 to R15 are
from the first review, S1 to S6 from the second, CRC-1 to CRC-7 from a review of the CRC-32C
path of the ``final`` revision and RST-1 to RST-12 from a review of the reset and crossing rules
as they were changed so that each reset is sampled by one flop and resolved by a second, the
counts are held across a core reset and W beats no longer wait for their AW. Rows marked open
have no fix yet. Serious findings break function, a target or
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
   * - CRC-1
     - serious
     - Read as written, "with the enable clear, the unit's registers are not clocked" also stops
       the enable and the control bits. A CRC-on descriptor after a CRC-off one on the same
       channel would then keep the enable at 0 and return 0, and the synchronous reset of the
       control bits would wait for a clock edge. The priority at C's 3:1 select was not given.
     - The RTL already clocks the enable, the first-beat flag, the stage 1 valid bit and the step
       count on the ungated ``core_clk`` with the synchronous reset, and gates only the partials
       and C. The plan now gives both gate conditions and the priority of a beat over the step
       back at C's select. The proposed clear of the step count at each ``cmd_`` handshake is not
       made, because the step count is 0 after every reset and returns to 0 at most 10 cycles
       after a descriptor's last beat, before its ``sts_valid``.
     - bench run test=crc (phases "CRC enable cleared" and "CRC enable set again", and the CRC-off
       volume between CRC-on copies in "CRC known answers" and "CRC strobe edges")
   * - CRC-2
     - minor
     - C had no stated hold. In a read-modify-write of two segments the LOAD_D slots of the
       second segment, and the READ slots between steps, would load C with stale or zero
       partials.
     - C is clocked only when the stage 1 valid bit is set or the step count is not 0 and holds
       otherwise, as the RTL already does. The plan now says so.
     - bench run test=crc (phase "CRC full and partial stripes": a full stripe and a
       read-modify-write of the same source give one word); test=rmw, every completion word
       against the model
   * - CRC-3
     - minor
     - 24 bytes from source offset 8 to destination offset 0: the interface's FLUSH rule, stated
       in source beats, sends no FLUSH, so no beat would be emitted. The top does send one.
     - The realigner text counts emitting DATA slots: S - 1 when the source offset is greater,
       else S, and one FLUSH when the destination beats exceed that number, as the planner
       computes it. No RTL change.
     - bench run test=crc (phase "CRC known answers": 32 bytes from source offset 19 to
       destination offset 3, two source and two destination beats, against 0x62A8AB43)
   * - CRC-4
     - minor
     - The plan gave the ``final`` partition 54% in Floorplan and near 58% in CRC-32C. The base's
       2,820 um2 at 48.0% of 5,874 um2 plus the unit's 611 um2 gives 58.4%.
     - One figure, derived in Floorplan, Partition: 58.4% and about 24,000 cells (the base's
       measured 19,890 plus the unit's 3,970, not the 28,000 proposed from the first estimate of
       24,000). The requirements' 54% and 2,000 cells stay as their estimate.
     - not yet covered by a run: the ``final`` partition has not been placed, and the floorplan
       check's utilization window of 45 to 55% is that of ``base``
   * - CRC-5
     - minor
     - A source beat that feeds destination strips 0 and 1: the interface left the order of the
       two reads free, while the CRC-32C needs the bytes in address order.
     - The interface row states that the read for the lower destination strip comes first, as the
       planner walks the segments of a step by increasing data strip index. No RTL change.
     - bench run test=crc (phase "CRC known answers": 32 bytes whose first source beat feeds
       destination strips 1 and 2, against 0x46DD794E)
   * - CRC-6
     - minor
     - The partition's ``core_rst_n`` can be low for one edge only, so "from the second edge at
       which ``core_rst_n`` is sampled 0" gave no outcome, and the partition ports had no opening
       rule after a reset.
     - Reset of the partition in the interface counts from the first edge r that samples
       ``core_rst_n`` 0: ``sts_crc``, ``cmd_ready``, ``sts_valid`` and ``wr_valid`` are 0 from
       edge r + 1, ``cmd_ready`` rises at edge 1 after the release and a handshake at edge r + 1
       is discarded, as the base channel does. No RTL change.
     - bench run test=crc (phase "CRC after the core reset": a reset in mid-descriptor on every
       channel, then known answers); the one-edge reset and a handshake at edge r + 1 are not yet
       covered by a bench run
   * - CRC-7
     - minor
     - The plan put every connection of the unit under ``RCE_FINAL``, which would take
       ``sts_crc`` and ``cmd_data[6]`` off the ``base`` partition and its pins.
     - The plan and the interface state one port list for both revisions, with ``sts_crc`` tied
       to 0 and ``cmd_data[6]`` unloaded in ``base`` and their pins placed at the ``base`` freeze.
       Only the unit and its connections inside the partition stand under the define, as in the
       RTL. No RTL change.
     - floorplan stage of ``base``, whose pin order stops on a missing or extra port; not yet
       covered by a run of ``final``
   * - RST-1
     - minor
     - An AHB write, one idle cycle, then a read of the same register. Read as "a transfer whose
       data phase directly follows a write's gets two wait states", the rule let the read end one
       edge before the write takes effect.
     - The rule now says that any later data phase ends no earlier than the edge after the write
       takes effect, which the registers' ready already holds while either held-write flop is
       set. No RTL change.
     - bench runs test=registers and test=fab_reset (writes and reads back to back); the case
       with exactly one idle cycle is not yet a bench case
   * - RST-2
     - serious
     - Planned order AR1, AR2, AW1, with W burst 1 written through from AR1. A subordinate that
       holds ``m_axi_wready`` 0 until it sees AWVALID, and ``m_axi_arready`` 0 while its read
       buffer is full, would stop the port if AW1 waited behind AR2: AR2 waits for the R drain,
       the R drain for the full W skid and the W skid for ``m_axi_wready``.
     - None needed in the RTL. A burst's AW enters the AW queue when its first beat launches from
       the R skid, which needs only its own read data, and the queue drains on ``m_axi_awready``
       alone, so AW issue never waits for an AR and AWVALID is up before the burst's first W
       beat. The interface states this (Where requests meet, AXI write ordering).
     - not a bench case; a probe outside the bench ran test=workload, rmw, raid5 and
       backpressure with a subordinate that holds ``m_axi_wready`` until the AW handshake and
       ``m_axi_arready`` while one or two bursts are undrained, and every run completed
   * - RST-3
     - minor
     - Two count increments on consecutive ``core_clk`` edges, with the count bits bounded to
       1,000 ps and 80 ps of launch skew: the fab side can take 0 between 1 and 3.
     - The count bits are bounded to 700 ps and the hold flag to 500 ps, both derived in the plan
       (Clocks, resets and crossings).
     - ``signoff run``, crossings and timing of the top; not yet run on this RTL
   * - RST-4
     - minor
     - The plan gave the reset pins no input delay, and at 400 ps the raw ``core_rst_n`` has 20 ps
       to reach ``desc_ready`` and ``cpl_valid``.
     - The budgets give 400 ps and 1.0 ns for the reset pins, as the constraints do. The raw reset
       reaches the handshake outputs only to close them at its assertion, since stage 1 masks its
       release, so that path is bounded to 2.0 ns with its reason. No RTL change.
     - ``signoff run``, timing and exceptions of the top; not yet run on this RTL
   * - RST-5
     - serious
     - A fab reset of any length, released so that f0 is the first ``fab_clk`` edge that samples
       ``fab_rst_n`` 1, and a VOL_DATA2 write or a CPL_COUNT read with its address phase at f0.
       The front end ended the data phase at f1 with OKAY, because stage 2 was still 0 and
       cleared the phase. The write was lost, and the read returned 0 after 24 completions.
     - A data phase is dropped only when stage 2 is 0 in a cycle of the phase after its first,
       so a phase taken at f0 is held with wait states until the registers are ready and then
       completes. The interface promises this again.
     - bench run test=fab_reset (a read and a write at f0, after a one-edge and a longer reset)
   * - RST-6
     - minor
     - A fab reset alone with CPL_COUNT at 5. The reset clears the count synchronizers, so a read
       soon after the release could return 0.
     - None needed. The registers stay closed for eight cycles after the release, and the
       synchronizers hold the count again after two.
     - not covered by a read at the first access after a fab reset alone
   * - RST-7
     - minor, open
     - A fab reset drops a volume request whose acknowledge has not risen yet, because the core
       side's volume access waits behind lookups. A later acknowledge can be taken for the next
       command's.
     - Open. The plan bounds neither the core side's time from request to acknowledge nor the
       fab side's wait for it after a fab reset.
     - not covered
   * - RST-8
     - minor
     - Reset stage 1 placed at the ``core_rst_n`` pin gates ``cpl_valid`` about 459 um away, with
       about 350 ps left after its clock-to-output delay.
     - The reset stages are placed by timing. Where a path from them still misses setup at the
       end of global route or in the ECO stage, both stages move beside the handshake gates and
       join a register leaf there. The output budgets of the seven handshake outputs are checked
       at the top.
     - top placement and ``signoff run``, timing; not yet run on this RTL
   * - RST-9
     - minor
     - The interface did not say that the command processor's ``desc_`` and ``cpl_`` logic is
       reset by ``core_rst_n``, while ``desc_ready`` and ``cpl_valid`` fall at the assertion at any
       time in the cycle.
     - Stated in the interface specification, Port opening after reset.
     - none; a rule for the integrator
   * - RST-10
     - minor, open
     - A register with a reset behind a closed clock gate misses the single reset edge of the
       shortest reset.
     - Open. It is not yet shown that every clock gate is open while its unit's reset stage is 0.
     - bench run test=core_reset (a one-edge reset in mid-traffic, then a copy); a four-state
       check of every register after a one-edge reset is not yet run
   * - RST-11
     - minor
     - ``m_axi_rready`` was called a flop output though the reset gate follows it, and a VOL_CMD
       write carried out at the assertion of ``fab_rst_n`` left open whether its command starts.
       The register table gives no reset values.
     - Both rows are restated in the interface. The reset values are not yet in the table.
     - none
   * - RST-12
     - serious
     - A VOL_DATA4 write at once followed by a VOL_DATA1 write, whose data phase gets two wait
       states, and a fab reset sampled 0 at one edge only, the edge before the last wait state.
       Stage 2 was still 1 in the next cycle, so the front end ended the phase and wrote the
       manager's reset data into VOL_DATA1.
     - A write is carried out only if stage 2 is 1 in both cycles after its data phase, so a
       reset sampled at the edge before the last one of the phase drops it.
     - bench run test=fab_reset (a one-edge reset inside a held write)
