# Pavonite-RCE

Pavonite-RCE is the stripe copy engine of a RAID-on-chip controller. Firmware posts 256-bit copy
descriptors, and the engine copies a logical byte range of a RAID 5 or RAID 6 volume to another
range of the same volume through an AXI4 manager (256-bit data, 40-bit address), keeping the P and
Q parity of every stripe it writes. It is built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a top
level, `pavonite_rce`, and four instances of one hardened stripe channel partition,
`stripe_channel`, with 27 SRAMs in all. The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/images/top_eco_05.png" alt="pavonite_rce routed, top_eco_05" width="320">

The whole block after detailed routing and its ECO stage (top_eco_05, signed off on the RTL before its latest change): the four partitions, the
spine between them with the descriptor queue, volume table and completion queue SRAMs, and the AXI
ports on the south edge.

![stripe_channel after detailed routing](doc/images/stripe_channel_route.png)

The picture shows one `stripe_channel` after detailed routing (run channel_route_01, before its ECO stage): the
stripe cache, P and Q accumulator SRAMs in two columns with the datapath between them, ports on the
west (spine) edge.

## Status

The design is **not signed off** as a whole, and release 1.0 is not declared.

| Level and revision | Last signed-off layout | Its RTL and flow | Current RTL |
|---|---|---|---|
| `stripe_channel` base | channel_rebuild_05, with the figures of channel_eco_05 | RTL of commit 47fec8e, flow of commit 461aa07 | signed off (the same RTL) |
| `stripe_channel` final | channel_rebuild_04 | RTL of commit 47fec8e, flow of commit 6c92289 | signed off (the same RTL); channel_rebuild_05 repeats its ECO figures |
| `pavonite_rce` base | top_eco_05 | RTL of commit 47fec8e, flow of commit 971abc7 | not signed off, see below |
| `pavonite_rce` final | none | | not signed off, see below |

The current RTL of the top is that of commit 99dbd27, unchanged since. It mends five faults that
the RTL of top_eco_05 has:

1. The first W beat of a burst waits for its AW handshake, which hangs the engine against a
   subordinate that waits for `m_axi_wvalid` before it raises `m_axi_awready` (commit 5bfb6b7).
2. After a core reset that one edge samples 0, `desc_ready`, `m_axi_wvalid`, `m_axi_bready` and
   `m_axi_rready` are 1 at edge 0 (commits b45b32b and 211bbee).
3. Stage 1 of the core reset feeds ten flops, which can resolve a reset asserted near an edge
   differently (commit b45b32b).
4. The raw `fab_rst_n` reaches the enables of VOL_CMD and VOL_DATA and the step that starts a volume
   command (commits 403d64b, fe7c18e and 99dbd27).
5. A core reset clears several bits of the Gray-coded CPL_COUNT and ERR_COUNT at one edge, so a read
   across it can return a count that never occurred (commit 2d34cc8).

Each mend has a test that failed on the RTL before it. The integration notes list them with their
rules ([doc/integration.rst](doc/integration.rst), Open items), with two faults that commits
403d64b and fe7c18e brought and commit 99dbd27 mended, which no signed-off layout has.

On the current RTL:

- `signoff run --only lock,design,bench,mutants,coverage` passes for both revisions of the top:
  mutants 29 of 30 and 17 of 20 in control logic, coverage 99.2% of lines and 98.8% of branches.
- The four-state reset simulation passes at both levels and both revisions, on the RTL and the
  netlist.
- The partition's RTL is unchanged, and both revisions were rebuilt on a replaced machine
  (channel_rebuild_05). The base partition's whole sign-off run gives SIGNOFF PASS with every
  recorded figure equal, and the final partition's ECO stage repeats its repairs and figures.
- A clean `make signoff` of commit da3af99 took the base top through its whole sign-off run, which
  gave SIGNOFF FAIL on three things. Setup at SS missed by 0.74 ps at 3 endpoints from
  `m_axi_wready`. The clock-pin slew at TT was 130.6 ps at 24 pins behind the descriptor queue's
  head clock gate, against 60 ps. The record of the exceptions was not renewed (34 exceptions
  against 30 recorded, in `signoff/pending`).
- The clock slew came from two leaf buffers of that gate, which the tree builder left about 90 um
  from their registers, across the queue's SRAM. The tree stage's long-leaf step now takes every
  leaf, whatever its name (commit 2cdec84).
- The ECO stage's hold repair now leaves 20 ps of setup slack (commit a86b858).
- With both changes the base top reaches global route with no overflow, setup -1.6 ps and hold
  +8.8 ps on estimates (top_route_12). There one `fab_clk` leaf read 79.6 ps at TT on the same
  estimates. Its two registers lie on opposite sides of its buffer, which the tree stage's long-leaf
  step moves to their mean location, and the ECO stage's leaf split took `core_clk` leaves alone.
  The split now takes the leaves of every clock and moves the half that holds the register
  farthest from the buffer (commit e31b344). The tree stage's step is unchanged.
- That top was detailed-routed with 0 violations in 1 h 49 min at 12 threads (top_eco_08). Its ECO
  stage split the `fab_clk` leaf (78.4 ps at SS on the extraction) and two other leaves, and after
  its repairs read setup +30.1 ps and hold +15.0 ps on placement estimates of the changed nets.
  The stage's route stopped twice on DRT-1231, at pins of writer registers that the repairs had
  not touched, and its third attempt has not been seen to end. No extraction after its route has
  been read, and none of the three changes has been through a whole run of the top.
- The final top was rebuilt to its global route stage on the flow of commit 5a815d9, whose global
  route stage now ends with the core reset stage step (top_final_grt_07). The stage's own repairs
  again left setup at -63.0 ps at 6 handshake outputs behind the core reset stages, as in
  top_final_grt_06. The step moved the stages beside the gates, which left -45.1 ps at one output,
  `cpl_valid`, some 200 um of wire from the new place. The final top has not been
  detailed-routed.
- Not run on the current RTL's tops: the ECO stage to its end, the final stage, the sign-off run,
  the own checks on the routed tops and the hand-off set. The detailed route and the ECO stage each
  need most of the machine's memory, so they run one level at a time.

The last signed-off top, top_eco_05 (base), is a layout of the RTL of commit 47fec8e with the
flow of commit 971abc7. Its whole sign-off run gave SIGNOFF PASS with 29 checks: setup +16.9 ps at SS, hold
+3.5 ps at FF, clock slew 51.4 ps at TT, port skew 44.1 ps at FF, IR drop 1.62% VDD and 1.56% VSS
(estimates), 0 opens and shorts, the DRC deck on 192 of the die's 960 windows, LVS, power (228 mW,
estimate), gate simulation, bench, mutants and coverage. Its flat `core_clk` window was 93.9 ps at
SS and 94.4 ps at FF, and flat timing missed hold in `func` at FF by 3.3 ps at one endpoint
(`signoff/pending`). The figures of the table below that name top runs are figures of those
layouts.

The final partition misses its specified utilization (57.5% placed against near 54%,
`signoff/pending`). The hand-off set has been built for the partition of both revisions and for
the top of top_eco_05, which is no longer the current RTL. No clean `make signoff` of either
revision has been timed.

The sign-off command is named below as the project's sign-off; no own check stands in for any of
its checks.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk, placed setup WNS at SS, partition | no worse than -50 ps | +25.0 ps, TNS 0 | channel_cts_01 (placement), commit 3f41f42 |
| core_clk, setup WNS at global route, partition | met | +2.4 ps, no overflow | channel_cts_01, commit 3f41f42 |
| setup and hold at sign-off, partition (extracted, both modes, SS and FF) | not negative | base: setup +21.8 ps, hold +8.8 ps at FF, SIGNOFF PASS. final: setup +17.4 ps, hold +10.5 ps, SIGNOFF PASS | channel_rebuild_04 |
| static IR drop, partition | 0.75% | base: 0.566% VDD (3.96 mV), 0.512% VSS; final: 0.541% VDD, 0.649% VSS (4.54 mV); estimates | channel_eco_05; channel_final_eco_01 |
| router violations, partition | none | 0 in both revisions, after the ECO route | channel_rebuild_04 |
| core_clk and fab_clk, placed setup WNS at SS, top | no worse than -50 ps | 0.0 ps; +1.5 ps at global route | top_route_02, commit 8358056 |
| W rate on 8+2 RAID 6 full stripes (`write_rate_vs_plan`) | at least 1.0 | 1.000 (7,680 W beats in 7,680 cycles) with a 32-byte aligned source, read latency up to 109 cycles and R beats in every cycle of a strip's data; outside them 0.994 with an unaligned source, 0.995 at 110 cycles of latency, 0.817 at 150, 0.565 at 250, 0.916 with R beats in 90% of cycles | bench test=workload; `make throughput-figures` |
| beat to accumulator write | at most 9 cycles on the fixed path | 6 (fixed path), 8 to the W port, checked per beat; a beat taken ahead of its slot waits up to 256 cycles in the R skid, and a descriptor's first beats take 65 cycles from R handshake to W handshake at a 6-cycle read latency | bench, every run; `make throughput-figures` |
| core_clk insertion delay | at most 595 ps, flat, every corner | 529.2 ps max at SS, 341.0 ps at FF (flat, routed) | `make metrics-clock`, top_eco_05 (flow of commit 971abc7) |
| core_clk skew | at most 100 ps, flat | routed: 93.9 ps at SS, 94.4 ps at FF, from the partitions' accumulator SRAMs to the writer's `m_axi_wdata` registers; partition alone 32.4 ps at SS in its sign-off run | `make metrics-clock`, top_eco_05; channel_eco_05 |
| SRAM clock ahead of the registers, partition | inside the flat window | 18 to 24 ps ahead of the mean at SS, extracted, in the ECO stage | channel_eco_05 |
| hold buffers | counted | partition 1,140 after the tree, 219 at global route, 1,030 cells in the ECO; top 1,115 after the tree (7,149 hold cells placed, +1.0% area, 9,339 endpoints before repair, most of them scan inputs) and 451 at global route | channel_cts_01, channel_eco_05, top_route_03 |
| SLVT share, each level | at most 28% | 0% in the routed partition, 0% of 52,871 cells in the routed top | `make metrics-slvt`, channel_eco_05, top_eco_05 |
| top outline and utilization | near square, channels at most 12 um | 292.464 x 311.040 um, 27.1% of the core less macros | top_route_01 |
| setup and hold at sign-off, top | not negative | setup +16.9 ps at SS, hold +3.5 ps at FF, both modes; SIGNOFF PASS. Flat on both netlists: setup +18.3 ps at SS; hold +10.4 ps at SS, +2.8 ps at FF in `shift`, -3.3 ps at FF in `func` at one endpoint (open) | top_eco_05, whole sign-off run; `make metrics-flat-timing` |
| clock slew, top | at most 60 ps at TT | 51.4 ps at TT (0 of 10,689 clock pins over) | top_eco_05, whole sign-off run |
| core_clk port skew, top | at most 50 ps | 34.3 ps at SS, 35.1 ps at TT, 44.1 ps at FF | top_eco_05, whole sign-off run |
| router violations, top | none | 0 after the ECO stage's route (28 passes); 0 opens and 0 shorts in the sign-off's routing check; DRC deck passes on 192 of 960 windows | top_eco_05 |
| static IR drop, top | 2.25% | 1.62% VDD, 1.56% VSS, estimates | top_eco_05, whole sign-off run |
| static IR drop, top plus partition | 3% per rail | VDD 1.62% + 0.566% = 2.19%, VSS 1.56% + 0.512% = 2.07%, estimates | top_eco_05, channel_eco_05 |
| detailed route time, top | a few times less than top_route_01's 3 h 45 min at 8 threads | base top of the current RTL: 1 h 49 min at 12 threads, 0 violations after 23 passes, first pass with 10,549 (top_eco_08), and 2 h 39 min, 0 violations after 7 passes, first pass 28 min with 16,359 (top_route_10); final top (RTL before the change): 1 h 36 min, 0 violations after 35 passes; the base ECO stage's route 1 h 32 min (open: the spine's pin density) | top_eco_08, top_route_10, top_final_route_01, top_eco_05 |
| partition utilization at its outline | 50% of the base at RTL freeze | 48.0% placed, outline 105.408 x 146.880 um, fixed at RTL freeze (commit d508123) | `make metrics-utilization-channel`, channel_route_01 |
| final partition in the base outline | outline, pins and SRAMs as base; starts near 54% | identical outline, 635 pins and 6 SRAMs (`make compare-layout` on the final databases); 57.5% placed (open, in `signoff/pending`); SIGNOFF PASS | channel_final_eco_01, commit 3820c9c |
| cells, partition | about 20,000 (plan, corrected to the measured size) | 19,890 at synthesis, Q_LANES = 32 | channel_eco_05 |
| cells, top | about 41,500 (plan, corrected to the measured size) | 41,473 placed after clock gating | top_place_03 |
| SRAMs | 27 | 27 (6 per partition, 3 at the top) | RTL |
| scan shift simulation | every chain | partition: 4 chains of 675 flops; top: all 20 chains, 21,489 scan flops (top chains 3,443, 3,444, 3,444 and 358); both on the final netlists | `make scan-sim`, channel_eco_05, top_eco_05 |
| four-state reset simulation | no control output unknown | passes at both levels and both revisions, RTL and netlist; on the RTL also an unresolved one-edge core reset, a fab reset at the edge of a register write, command or read copy, and a torn count capture across a core reset | `make reset-sim`, `make reset-sim REV=final` |
| mutants caught | 85% of 30, 70% of 20 in control logic | current RTL, top: base 29 of 30 and 17 of 20, final 29 of 30 and 17 of 20 (bench of commit cfc5fb1); partition, RTL unchanged: base 29 of 30 and 18 of 20 (commit d4707bf), final 30 of 30 and 20 of 20 with its own bench (commit 5ae0890) | `signoff run --only mutants` |
| coverage | `signoff` coverage | passes at both levels and both revisions; current RTL, top: base lines 99.19%, branches 98.78%, final lines 99.21%, branches 98.82% (bench of commit cfc5fb1) | `signoff run --only coverage` |
| rebuild wall time and peak memory | `make signoff REV=...` within 6 h per revision | from an empty build folder, each level beside other runs: partition of base 3 h 01 min, 11.9 GB peak (channel_rebuild_05; 2 h 22 to 2 h 49 min in earlier rebuilds); partition of final 4 h 27 min, 9.9 GB (channel_rebuild_05); top of base through global route 46 min, 2.4 GB (top_route_11); its detailed route 1 h 49 min to 2 h 39 min at 12 threads, 26.9 GB (top_eco_08, top_route_06, top_route_10); the top's ECO stage 1 h 41 min, 31.1 GB (top_eco_05), and over 2 h 25 min when its route stops on DRT-1231 and starts again (top_eco_08, twice, not ended), final stage 4 min; sign-off runs 25 min (partition, beside the top's build) and 25 min (top): about 7 h 40 min for base run one after the other (open: a clean `make signoff` has not been timed end to end) | `make rebuild-report`, channel_rebuild_05, top_route_11, top_route_06, top_route_10, top_eco_05, top_eco_08 |

Four mutants survive at the top in both revisions, each inside a channel where the top's ports
cannot reach it: the inverted test pin of `u_channel_0`'s carry clock gate (seen only with another
slot kind between two DATA slots of one segment), `u_channel_2`'s `cmd_ready` out of reset at 1,
a stuck `delta_done` in `u_channel_1`, and a lost reset of `coarse_load_p` in `u_channel_1`. The
partition's own bench kills the first three kinds at its level. The top's uncovered branches are
a step-done arm of the completion unit, the lock table's `release_two` and `!range_write`
branches, default case arms, and the control registers' clearing of a dropped data phase while
`ahb_hready` is 0, which no bench drives because its `ahb_hready` follows `ahb_hreadyout`
(commit 2ec5390, both revisions). That arm needs `ahb_hready` 0 while `phase_drop` is 1, and
`phase_drop` forces `ahb_hreadyout` to 1, so only a second subordinate on the bus that is not
reset by `fab_rst_n` and holds wait states across a fab reset could reach it. The older loop of
the bench's fab_reset run (a reset during a volume command) releases `fab_rst_n` at a `fab_clk`
edge, which Verilator lets that edge sample as 1: its first access after the release has its
address phase at f1, not f0, and its resets last 1 to 3 edges, not the 2 to 4 that it names. The
loop stays as it is. A second loop repeats it with the release just after the edge, and checks
that the first access is taken at f0 and held with wait states (commit cfc5fb1).

Cell counts are the synthesized netlists with their SRAMs, before placement buffers. Figures that
rest on the SRAMs' typical-only timing views are estimates.

`Q_LANES` is set to 32, the planned value. The plan's first estimates, 24,000 cells for the
partition and 17,000 for the top, are corrected to the measured sizes of `base`, about 20,000 and
41,500. The top's W skid (10 entries of 289 bits), the segment queue and the lock table's age
ranges hold most of its cells, and the function stays as the specification gives it. The locked
`cells` figures are ceilings, and the sign-off size check passes at both levels (top_route_01,
channel_eco_05).

## Building and testing

The project needs, on the path: the `signoff` command (the sign-off of this project),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout and
the ASAP7 platform in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs the utilities it uses and runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` at both levels, the four-state reset simulation and its faulty case, the partition through global placement, the top's synthesis, `signoff run --early` at both levels, and the floorplan rules with their faulty-layout case |
| `make channel-place`, `make top-place` | a level through detailed placement, results under `build/LEVEL/` |
| `make channel-final`, `make top-final` | a level through clock tree, routing, fill and GDS; the partition's routed database passes through the ECO stage `make channel-eco` on the way |
| `make ... REV=final` | any target on revision `final` (CRC-32C); `REV=base` is the default, and each revision has its own results and stamps |
| `make handoff` | the hand-off views of each level under `build/handoff/REV/LEVEL`: GDS, LEF, Liberty at each corner, netlist, SPEF, the SDC of both modes with the port budgets resolved, and the level's sign-off report |
| `make signoff` | both revisions, one after the other: every level to GDS, `signoff run` at each level (the partition's beside the top's build, at 3 jobs), the own checks below and the rebuild report; then the layout comparison of `final` against `base`. `make signoff REV=base` or `REV=final` builds one |
| `make compare-layout`, `make compare-layout-faults` | outline, every pin's layer and rectangle, SRAM and partition placement of `final` against `base` at each level (`COMPARE_STAGE`, default the final stage), and a moved pin that it must reject |
| `make rebuild-report` | wall time of each stage's last run and peak memory, per level |
| `make reset-sim`, `make reset-sim-faults` | four-state Icarus simulation of each level: no control output unknown after each reset |
| `make scan-sim`, `make scan-sim-faults` | scan shift simulation through every chain of the partition and all 20 of the top |
| `make metrics`, `make metrics-faults` | SLVT share, utilization, flat insertion delay and skew, flat timing |
| `make check-floorplan` | the floorplan and scan rules on the placed levels |
| `make throughput-figures` | the workload run under other read conditions (unaligned source, read latency, R gaps), with `write_rate_vs_plan`, the first and longest R-to-W times and the longest R skid wait of each, in `build/throughput/figures.txt` |
| `make model` | the Murphi models of the stripe lock protocol and lock table pipeline |

Each flow stage is stamped with a hash of its inputs' content and the command line, so a fresh
checkout with an old `build/` reruns only what changed. The thread count is part of the command
line, so keep `NUM_CORES` (6) and the top's detailed-route count `TOP_ROUTE_CORES` (12) fixed. The
top normally reads the partition's views from its routed
database; `make top-final TOP_VIEWS=DIR TOP_VIEW_TARGET=` starts it from views written elsewhere
(its GDS and its sign-off run still take the routed partition from the partition's own results).
`signoff` itself is run as `signoff run signoff/LEVEL.toml`. Where `signoff` checks something,
the project has no check of its own; the own checks above cover only what it does not measure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common` | package, SRAM, clock gate and synchronizer wrappers |
| `rtl/channel` | the stripe channel partition |
| `rtl/top` | the top level: front (queues, volume table, mapper, lock table, completions), engine (planner, sequencer, AXI manager), control registers |
| `tb` | the self-checking testbench, its reference model and the SRAM models |
| `model` | Murphi models |
| `constraints` | SDC by level and mode |
| `flow` | ORFS configuration and Tcl hooks by level, the floorplan check |
| `signoff`, `designs` | sign-off configurations and design descriptions; the limits are the specification's |
| `doc` | specification, interface, design review |
| `runs` | run table and records |
