channel_eco_05: SRAM clocks brought into the flat clock window, signed off
=========================================================================

The ECO stage of channel_eco_04, from the same routed database (``5_route.odb``), with one step
added before the repairs: every SRAM clock is brought back to 30 ps ahead of the registers' mean
on the extracted wires. The clock lengths of channel_eco_04, read on its routed database at SS
without derates, were:

========================= =============================
Sinks                     Arrival behind the clock pin
========================= =============================
registers (2,700)         238.2 to 273.1 ps, mean 252.6
accumulator SRAMs         194.7 to 198.2 ps
stripe cache SRAMs        173.3 and 181.6 ps
========================= =============================

The SRAM branches were timed on placement estimates at the clock tree stage (35 ps ahead, target
accepted within 10 ps). After routing and the ECO the registers came 17 ps later and the SRAMs up
to 13 ps earlier, so the stripe cache led by 79 ps and the partition alone filled the 100 ps flat
window that the top must share.

Stage (``make channel-views``; the ECO took 80 min at 6 threads)::

    [INFO FLW-0934] u_p_accumulator.u_even.u_macro clock 208.1 to 244.8 ps through 2 delay buffers, registers' mean 265.0 ps
    [INFO FLW-0934] u_stripe_cache.u_even.u_macro clock 190.7 to 242.6 ps through 3 delay buffers, registers' mean 265.0 ps
    [INFO FLW-0934] u_stripe_cache.u_odd.u_macro clock 181.9 to 246.5 ps through 4 delay buffers, registers' mean 265.0 ps
    [INFO FLW-0931] 1030 cells added, 5 resized
    [INFO DRT-0199]   Number of violations = 3195 / 418 / 355 / 21 / 0
    eco after
    worst slack max 21.8
    worst slack min 10.1

These arrivals carry the constraints' derates and the port's driving cell. The later SRAM edge
takes hold margin from the SRAM inputs, so hold repair added 1,030 cells against 420 in
channel_eco_04. The first final stage stopped the sign-off run's gate simulation: the new delay
buffers had the names of the nets they drive, which yosys cannot hold. The final stage of both
levels now renames such instances (``flow/common/unique_names.tcl``, 15 renamed here).

The views now carry the clock latency behind the pin, without the driving cell
(``stripe_channel_clock_slow.txt``): registers' mean 213.0 ps at SS (133.1 at FF), first SRAM
185.7 ps (109.8 at FF), where channel_eco_04's views gave 129.3 ps for the first SRAM. The top's
tree had been timed with 244 ps, set by hand from channel_route_01 with the driving cell.

Sign-off (``signoff run signoff/stripe_channel.toml -j 4``)::

    setup/func/SS pass 0.02176 ns (at least 0), u_realigner.fine_beat[1]$_DFF_P_/QN to u_delta_q.q_term[45]$_DFF_P_/D
    hold/func/FF pass 0.008805 ns (at least 0), rd_data[235] to u_ingress.data[235]$_DFF_P_/D
    drop/VDD pass 0.56586 % (at most 0.75), 3.96 mV at clkbuf_sram_u_stripe_cache_u_odd_u_macro (69.012, 146.07)
    drop/VSS pass 0.512 % (at most 0.75), 3.58 mV at clkbuf_sram_u_stripe_cache_u_odd_u_macro (69.012, 146.34)
    slew/func/TT pass 34.232 ps (at most 60), u_realigner.coarse_coef[1]$_SDFF_PN0_/CLK; 0 of 2700 pins over
    port_skew/func/SS/core_clk pass 0.014809 ns (at most 0.05)
    SIGNOFF PASS stripe_channel-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

====================== ======================== ========================
Figure                 channel_eco_04           channel_eco_05
====================== ======================== ========================
SRAM lead at SS        55 to 79 ps              18 to 24 ps (ECO's own)
setup WNS at SS        +21.9 ps                 +21.8 ps
hold at FF (sign-off)  +8.3 ps                  +8.8 ps
IR drop, worst rail    0.453%                   0.566%
power                  46.8 mW                  46.8 mW
cell area              3,029.2 um2              3,074.3 um2
placed cells           22,357                   22,967
verdict                SIGNOFF PASS             SIGNOFF PASS
====================== ======================== ========================

Power and IR drop rest on the typical-only SRAM views and are estimates. The scan shift simulation
passes on the final netlist (``make scan-sim-channel SCAN_STAGE=6_final``). The whole run was then
repeated with ``--record`` (``-j 6``), again SIGNOFF PASS, and ``signoff.csv`` now holds
channel_eco_05's figures. The stamps of the stages before the ECO were recorded without
rerunning them (``STAGE_ADOPT``), after the netlist was rebuilt from the current RTL and its
content, source attributes aside, matched channel_eco_04's exactly.
