top_eco_05: the ECO stage on top_route_05 with the north-west tree buffer moved off its detour
==============================================================================================

``make top-eco`` on the routed top_route_05 (flow of commit 971abc7, 12 threads), then ``make
top-final top-final-image``, the whole sign-off run and the own checks.

Why
---

top_eco_04 met setup, the clock slew and the TT port skew, and missed hold at the descriptor
queue's ``input_fields`` registers (-34.3 ps at FF). Its clock step had judged that leaf 28 ps too
early at FF. The fix of commit 5bde9c9 renamed each net that the step changes, so that the
extracted record no longer matches it and it would keep its placement estimate. A first attempt of
this stage with that fix (commit 2c40a39, stopped in its route) made the same decisions as
top_eco_04 and read the same arrivals after them (FF early 236.6 to 306.7 ps). A probe on the same
database (the stage's own loading, then the clock step, then ``report_parasitic_annotation`` and
the clock path of ``u_desc_queue.input_fields_q[117]``) showed why: ``read_spef`` leaves a net
that its file does not name without any parasitics, the placement estimate made before it
included, so the 80 renamed nets were read with their pin loads only; the repeater ``wire10554``
drove 15.8 fF, its seven loads' pins, instead of the 31.5 fF that its estimate gives.

The probe also showed where the north-west groups' lateness comes from. The path to
``input_fields`` at FF (early arrivals, extracted)::

    clkbuf_3_1_0_core_clk_regs/A   176.7   at 153.4 122.3
    clkbuf_4_2_0_core_clk_regs/A   194.0   at 161.1  98.3
    wire10554/A (BUFx24)           237.4   at 106.4 149.0
    clktune_983_cell/A             287.5   at  10.3 149.3   net10550, 7 loads over 100 um
    clktune_984_cell/A             303.5
    clkbuf_leaf_172_core_clk_regs/A 313.8
    u_desc_queue.input_fields_q[117]/CLK 325.0   against a top registers' mean of 273.7

``clkbuf_4_2_0_core_clk_regs`` has one load, the repeater, and stands 63.5 um off the way from
its driver to it: the clock runs 24 um south and then 105 um back north-west, 31.8 ps of wire at FF.
Every group below the repeater was among the top's latest. The tuning buffers that top_eco_04 took
out above ``input_fields`` did not bring it earlier: the first of them hung on the repeater's
shared net, whose wire delay and slew rose with the leaf buffers' larger inputs (flat at FF, 357.4
ps in top_eco_03 and 366.9 ps in top_eco_04).

The changes (commit 971abc7)
----------------------------

- ``flow/common/eco.tcl``: ``eco_read_extracted`` reads the extracted wires back and gives every
  net renamed by the clock step its placement estimate after ``read_spef`` (``FLW-0948``); it
  replaces the three places that read the wires back.
- ``flow/pavonite_rce/eco_clock.tcl``, step 0: a tree buffer whose one load is a buffer, more than
  40 um off the way from its driver to that load, moves to the middle of that way; the delay
  chains of the tree stage stay. The register groups that come more than 5 ps earlier at SS lose
  the hold buffers in front of their registers, as the groups that lose tuning buffers do, and
  the hold repair puts back what the new clock needs. Moved cells are legalized with the new ones.
- Step 1 keeps a tuning buffer fed by a net with other loads.

The partition's ECO is unchanged (no renamed or moved cells there); both revisions' stamps were
adopted.

The stage
---------

The clock step::

    [INFO FLW-0940] clock before: 10331 top registers, SS late 485.9 to 557.5 ps (mean 512.3), FF early 236.6 to 326.4 ps (mean 273.7)
    [INFO FLW-0952] clkbuf_4_2_0_core_clk_regs moved from 161.1 98.3 to 129.9 135.7, 63.5 um of detour between clkbuf_3_1_0_core_clk_regs and wire10554
    [INFO FLW-0948] 2 nets renamed by the clock step read with their placement estimate
    [INFO FLW-0940] clock moved: 10331 top registers, SS late 485.9 to 552.0 ps (mean 512.0), FF early 236.6 to 313.9 ps (mean 273.5)
    [INFO FLW-0954] 7 register groups more than 5 ps earlier at SS after the moves
    [INFO FLW-0942] 8 tuning buffers taken out above 15 late groups: clktune_988_cell ...
    [INFO FLW-0947] 0 tuning buffers of late groups kept, each fed by a net with other loads:
    [INFO FLW-0943] 188 hold buffers taken out in front of the registers of the 15 moved groups
    [INFO FLW-0946] 3 leaf nets split
    [INFO FLW-0940] clock after: 10331 top registers, SS late 485.9 to 549.6 ps (mean 511.9), FF early 236.6 to 306.7 ps (mean 273.4)

On these estimates ``u_desc_queue.input_fields_q[117]`` came from 325.0 to 296.4 ps at FF (early).
With the repeater's group earlier, the tuning buffers above ``input_fields`` were no longer among
those to take out. The repairs (setup margin 30 ps, hold margin 15 ps): setup +30.3 ps after 50
buffers, hold +11.0 ps after 2,244 hold buffers for 1,567 endpoints, 2,348 cells added in all.

Detailed route: the pin listed in ``flow/pavonite_rce/eco_access_pins.txt`` lost its cell's 5 nets
before the first attempt, and the router did not stop on DRT-1231 (it had in top_eco_02 to 04)::

    pass         0      1    2    3     4 to 26       27
    violations   4,408  396  294  36    6 down to 1   0
    minutes      26.0   27.0 13.5 16.3  8.4 in all    0.2

1 h 32 min of route, peak 31.1 GB; the stage took 6,044 s (1 h 41 min) against about 3 h with a
retry in top_eco_03 and top_eco_04. Its extraction after the route, both corners::

    worst slack max 9.2
    tns max 0.0
    worst slack min 2.4
    eco after: 0 slew and 0 capacitance violations

Layout picture: ``images/top_eco_05.png``.

.. image:: images/top_eco_05.png
   :width: 320

Own checks
----------

On the final netlists and extracted wires of this run (``make metrics-clock``,
``make metrics-flat-timing``, ``make metrics-slvt-top``, ``make scan-sim-top``, ``make
reset-sim``)::

    flat window, SS   435.3 to 529.2 ps, skew 93.9 ps     pass  (98.6 ps in top_eco_03, 89.5 ps in top_eco_04)
    flat window, FF   246.6 to 341.0 ps, skew 94.4 ps     pass  (110.7 ps, 104.6 ps)
    flat timing, SS func    setup +18.3 ps, hold +10.4 ps     pass
    flat timing, SS shift   setup +74.6 ps, hold +10.4 ps     pass
    flat timing, FF func    setup +205.1 ps, hold -3.3 ps (TNS -3.3 ps, one endpoint)   fail
    flat timing, FF shift   setup +426.1 ps, hold +2.8 ps     pass
    SLVT share              0.00% of 52,871 cells (limit 28%)  pass
    scan shift, all 20 chains, 21,489 scan flops              pass
    four-state reset, both levels, RTL and netlist            pass

The latest sinks at FF are now the writer's ``m_axi_wdata`` registers (341.0 ps), the earliest the
partitions' accumulator SRAMs (246.6 ps, ``u_channel_0``); the ``input_fields`` registers are no
longer at the late end. The top's four chains hold 3,443, 3,444, 3,444 and 358 flops (chain 3 is
the ``fab_clk`` chain).

The one flat miss is ``scan_in[1]`` to ``desc_port_stage2_n`` (SI) in ``func`` at FF, the path
that the top's own sign-off timing meets at +3.5 ps. The difference is the input delay's
reference: the constraints take it from the register clock pin nearest the mean arrival, and over
the flat design's registers, partitions included, that is
``u_engine.u_launcher.gen_pair[1].data_q[203]`` at 269.6 ps at FF, against
``u_engine.u_writer.gen_buffer[8].data_q[235]`` at 276.3 ps at the top, so the port's hold
requirement is 6.7 ps harder flat. The capture clock and the data path are the same in both
(desc_port_stage2_n clocked at 338.7 ps, the data at the SI pin 72.9 ps after the reference). The
fix is one more hold buffer behind ``scan_in[1]``, which needs another run of the top's ECO
stage; it was not run (signoff/pending, ``flat_timing``).

Sign-off
--------

The first whole run on the final database (``signoff run signoff/pavonite_rce.toml -j 12 --out
...``, 23 min) passed every check of the layout and failed only the bookkeeping: the five pending
rows of top_eco_03 (setup at SS, clock slew at TT in both modes, port skew at TT and FF) had
nothing left under them, and the record check compared with top_eco_03's figures::

    FAIL  slack        36 of 37 items passed
        fail pending/setup/func/SS: nothing fails under the pending row pavonite_rce:slack:setup/func/SS: remove the row
    FAIL  clocks       16 of 20 items passed
        fail pending/slew/func/TT, pending/slew/shift/TT, pending/port_skew/func/TT/core_clk,
             pending/port_skew/func/FF/core_clk: nothing fails under the pending row
    FAIL  record       19 of 20 items passed
        fail setup_slack_ns: 0.016864, recorded as -0.013301 (within 0.02)

The rows were removed from ``signoff/pending``, and the whole run was repeated on the same
database with ``--record`` (``-j 6``, 51 min, beside the final top's detailed route)::

    PASS  lock, size, placement, grid, design, crossings, structure, equiv, parasitics, electrical,
          corners, slack, bench, macros, coverage, lvs, power, gatesim, clocks, constrained,
          exceptions, sdc, ir, routing, rtl, mutants, drc, levels, goals
    SIGNOFF PASS pavonite_rce-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, now in ``signoff.csv``::

    setup/func/SS      +16.9 ps  desc_valid to u_desc_queue.ready_q
    hold/func/FF       +3.5 ps   scan_in[1] to desc_port_stage2_n (SI)
    hold/func/SS, TT   +10.4 ps, +11.0 ps
    clocks slew/TT     51.4 ps (at most 60), u_engine.u_launcher.gen_pair[1].data_q[197]
    port_skew core_clk 34.3 ps at SS, 35.1 ps at TT, 44.1 ps at FF (at most 50), 0 of 1,198 over
    port_skew fab_clk  15.9 to 18.4 ps (at most 125)
    data slew          0 pins over; worst 318.4 ps at SS (at most 320)
    ir drop            1.62% VDD (11.3 mV), 1.56% VSS (10.9 mV), at most 2.25%, estimates
    power              228 mW, test=workload, TT, estimate
    routing            0 of 54,645 signal nets open, 0 shorts
    drc                the deck on 192 of the die's 960 windows; 172,674 markers in 17 rules
                       that stock blocks break too, not judged
    lvs                0 opens, 0 shorts, 0 of 1,137 ports without a label
    cell area          8,262.1 um2, wire 571,204 um

Against top_eco_03, the recorded run before: setup -13.3 to +16.9 ps, clock slew 65.0 to 51.4 ps,
port skew at FF 53.5 to 44.1 ps, hold +3.8 to +3.5 ps. The four survivors of the mutants check are
those listed in the README (inside the channels, out of the top's reach).

With this run the top of revision ``base`` signs off, on the top built by the committed rules from
the signed-off partition (channel_eco_05's database, rebuilt as channel_rebuild_02). The IR drop
of the top plus the partition's own is 1.62% + 0.566% = 2.19% on VDD and 1.56% + 0.512% = 2.07%
on VSS, within 3% per rail (estimates).

What remains
------------

- Flat timing misses hold at FF in ``func`` by 3.3 ps at one endpoint (own checks above); it stays
  in ``signoff/pending`` as ``flat_timing``. Its fix, one more hold buffer behind ``scan_in[1]``,
  needs another run of the top's ECO stage and was not run.
- The flat window now passes at both corners; the ``flat_clock_skew`` row is removed.
- The DRC deck ran on 192 of 960 windows; the other windows were not run.
- The stage's clock step still judges removals of tuning buffers on placement estimates of the
  nets that it changes; the estimate of a long shared clock net is pessimistic (net10550: 46 ps at
  FF against 25 ps extracted), so the moved groups' hold repair may have put in more buffers than
  the routed clock needs. Setup still closes with +16.9 ps.

Hand-off
--------

``make handoff-top`` on this database and the recorded sign-off report, 4 min, into
``build/handoff/base/pavonite_rce`` (not committed)::

    pavonite_rce.gds            113,398,866 bytes
    pavonite_rce.lef                281,933
    pavonite_rce.v                6,886,266
    pavonite_rce.spef            86,176,963
    pavonite_rce_slow.lib           847,452   one corner a session
    pavonite_rce_typical.lib        846,143
    pavonite_rce_fast.lib           844,834
    pavonite_rce_func.sdc           594,455   port budgets resolved by the timer
    pavonite_rce_shift.sdc          594,991
    signoff/report.json             SIGNOFF PASS pavonite_rce-base

Not run
-------

No rebuild of this result from an empty build folder was run. The ``final`` top's detailed route was
started after this run's first sign-off run (top_final_route_01).
