top_eco_04: the ECO stage on top_route_04 with a clock step and the partitions' hold derate
===========================================================================================

``make top-eco`` on the routed top_route_04 (flow of commit 6155421, 12 threads), then ``make
top-final top-final-image``, the whole sign-off run ``signoff run signoff/pavonite_rce.toml -j 10
--out ...`` (not recorded, see below) and the own checks ``make metrics-clock``,
``make metrics-flat-timing-fast-func`` and ``make metrics-flat-timing-slow-func``. Layout
picture: ``images/top_eco_04.png``.

Why
---

All misses of top_eco_03 came from the top's tree as the tree stage left it on placement
estimates: the descriptor queue's ``input_fields`` leaf was the latest of the top (533.8 ps at SS,
357.4 ps at FF), behind the long-wire repeater ``wire10554`` and two tuning buffers that the tree
stage had added while that group still read early; the hold buffers that its lateness took at the
``desc_data`` ports gave the setup miss (-13.3 ps), and the leaf gave the port skew (50.5 ps at TT,
53.5 ps at FF) and the flat window at FF (110.7 ps). Two leaf nets spread across their gated groups
gave the clock slew (65.0 ps at TT). Flat timing missed hold at FF by 8.2 ps from ``u_channel_0``'s
outputs into ``u_engine.u_writer.merge_data``, which the top's own timing met at +3.8 ps.

The changes (commit 6155421)
----------------------------

- ``flow/pavonite_rce/eco_clock.tcl``, sourced by the ECO stage on the top after the extracted
  wires are read back and before the SRAM clock step and the repairs: tuning buffers come out of
  the register groups that end more than 35 ps after the top registers' mean at FF, nearest the
  leaf first, while no group below them comes more than 35 ps before the mean at either corner;
  the hold buffers in front of the registers of the groups that moved come out; a leaf net whose
  clock slew is over 55 ps at SS gets a copy of its driver beside the far half of its sinks.
- ``flow/common/eco.tcl``: on the top, the hold repair runs with an early derate of 0.90 on the
  partition instances (``ECO_HOLD_BLOCK_DERATE``). The partition's Liberty view has one arc from
  the clock to each output, written from the late path, so the top read partition outputs later
  than flat timing does.

The stage
---------

The clock step::

    [INFO FLW-0940] clock before: 10331 top registers, SS late 485.9 to 557.5 ps (mean 512.3), FF early 236.6 to 326.4 ps (mean 273.7)
    [INFO FLW-0942] 20 tuning buffers taken out above 15 late groups: clktune_990_cell clktune_989_cell ...
    [INFO FLW-0943] 188 hold buffers taken out in front of the registers of the moved groups
    [INFO FLW-0945] leaf clkbuf_4_6__f_u_desc_queue.head_clk at 69.3 ps of clock slew split: 3 of 6 sinks
    [INFO FLW-0945] leaf clkbuf_leaf_1_u_engine.u_launcher.gen_pair\[1\].data_clk at 56.1 ps of clock slew split: 11 of 22 sinks
    [INFO FLW-0945] leaf clkbuf_3_0__f_u_engine.u_slots.label_clk at 68.0 ps of clock slew split: 6 of 13 sinks
    [INFO FLW-0940] clock after: 10331 top registers, SS late 475.9 to 549.6 ps (mean 511.6), FF early 236.6 to 306.7 ps (mean 273.3)

The repairs (setup margin 30 ps, hold margin 15 ps)::

    [INFO RSZ-0038] Inserted 49 buffers in 69 nets.
    [INFO RSZ-0040] Inserted 50 buffers.
    [INFO FLW-0939] hold repair with an early derate of 0.9 on 7 partition instances
    [INFO RSZ-0046] Found 1574 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2012 hold buffers.
    [INFO FLW-0931] 2247 cells added, 60 resized

The hold repair ended at +11.0 ps, setup at +30.3 ps. The derate was also set on the three top
SRAM instances, which counts as block instances there; their constraints' early derate is 0.90
as well, so the repair is unchanged, but the derate is set back to 0.95 on all seven after it,
and the stage's closing report reads those three SRAMs with 0.95.

Detailed route: the first attempt stopped in its third pass on DRT-1231 at
``u_lock_table.scan_src_next_q[10]$_DFF_P_/SE``, the same pin as in top_eco_02 and top_eco_03; the
retry took out the wires of that cell's 5 nets and went from 4,474 violations to 670, 562, 334 and
then 293 markers from the 39th of 64 passes on. Stage 10,998 s (3 h 3 min), router peak 31.3 GB.
Its extraction after the route, both corners::

    worst slack max 12.8
    tns max 0.0
    worst slack min -37.1
    eco after: 0 slew and 0 capacitance violations

Sign-off
--------

The whole run on the final database, 25 minutes::

    PASS  parasitics, electrical, corners, coverage, macros, lvs, power, ir, gatesim, routing, drc, ...
    FAIL  slack        32 of 37 items passed
        fail hold/func/TT: -0.007041 ns (at least 0), desc_data[79] to u_desc_queue.input_fields_q[65]$_DFF_P_/D; 7 of 22825 endpoints miss
        fail hold/func/FF: -0.034336 ns (at least 0), desc_data[79] to u_desc_queue.input_fields_q[65]$_DFF_P_/D; 66 of 22825 endpoints miss, by 1.316 ns in all
        fail hold/shift/TT and hold/shift/FF: the same endpoints
    FAIL  clocks       15 of 19 items passed
        fail port_skew/func/FF/core_clk: 0.050207 ns (at most 0.05), u_desc_queue.input_fields_q[14]$_DFF_P_/CLK at 0.3449, mean 0.2946; 4 of 1198 port registers over

    FAIL  record       18 of 20 items passed
        fail hold_slack_ns: -0.034336, recorded as 0.003783 (within 0.02)
        fail setup_slack_ns: 0.015405, recorded as -0.013301 (within 0.02)
    SIGNOFF FAIL pavonite_rce-base (not signed off): 27 passed; failed: slack, clocks, record

The record check compares with top_eco_03's recorded figures. IR drop 1.62% VDD and 1.56% VSS
(estimates), power 228 mW, the DRC deck passes. Worst setup at SS +15.4 ps.

Against top_eco_03: setup at SS is met (-13.3 ps before), the clock slew at TT is met (65.0 ps at
4 pins before), the port skew at TT is met (50.5 ps) and at FF is 50.2 ps at 4 registers (53.5 ps
at 38). The pending rows of top_eco_03 for setup, clock slew and TT port skew have nothing left
under them in this run. New: hold at TT and FF at the ``input_fields`` registers.

Own checks::

    flat window, SS   435.3 to 524.8 ps, skew 89.5 ps     pass  (98.6 ps in top_eco_03)
    flat window, FF   246.6 to 351.3 ps, skew 104.6 ps    fail  (110.7 ps)
    flat timing, SS func   setup +17.5 ps, hold +14.4 ps  pass  (setup -12.3 ps)
    flat timing, FF func   setup +205.9 ps, hold -42.2 ps (TNS -1,839.1 ps)  fail
    flat timing, SS shift  setup +72.1 ps, hold +14.4 ps  pass
    flat timing, FF shift  setup +425.1 ps, hold -29.3 ps (TNS -985.9 ps)  fail
    scan shift (make scan-sim-top), all chains on the final netlists          pass
    four-state reset (make reset-sim), both levels                            pass

The flat hold misses at FF are 68 ``input_fields_q`` endpoints and ``desc_port_stage2_n`` (SI).
``u_engine.u_writer.merge_data[2]`` and ``[22]``, which missed by 8.2 ps in top_eco_03, now meet
hold flat at FF (+4.7 and +9.2 ps): the hold derate does what it was for. The SLVT share was not
measured on this top.

Cause of the new hold misses
----------------------------

The clock step judged the ``input_fields`` leaf at 306.7 ps at FF (early arrivals); routed and
extracted it came at 366.9 ps (flat, early derate). The clock path of
``u_desc_queue.input_fields_q[117]`` at FF, flat::

    clkbuf_4_2_0_core_clk_regs/Y   235.2
    wire10554/Y (BUFx24)           300.0   fanout 7, 35.2 fF
    clkbuf_leaf_172_core_clk_regs/Y 366.0  fanout 12
    u_desc_queue.input_fields_q[117]/CLK 366.9

With the tuning buffers gone, the leaf buffers hang on the repeater's net. That net kept its record
in the extracted wires that the step read back, and the record has no wire to the new pins, so the
step read the leaves with no wire in front of them: 28 ps too early at FF. The hold buffers that it
took out in front of those registers were then too many, and the hold repair, on the same reading,
put back too few.

Fix (committed after this run, not yet run): a net whose pins the clock step changes is renamed
(``eco_clock_unannotate``), so that the extracted record no longer matches it and it keeps its
placement estimate until the next extraction. Port nets keep their names.

Not recorded
------------

This run was not written to ``signoff.csv`` (no ``--record``): its hold misses at TT and FF are a
worse state for the block than the setup miss of top_eco_03, which stays the recorded run, with
its pending rows. The next run of the stage with the fix above is the next top_eco run.
