include = "signoff/pavonite_rce.limits.toml"
name = "pavonite_rce-$rev"
design = "designs/pavonite_rce-$rev.json"
patience = 4

[vars]
rev = "base"

[files]
synth = "build/pavonite_rce/results/asap7/pavonite_rce/base/1_2_yosys.v"
odb = "build/pavonite_rce/results/asap7/pavonite_rce/base/6_final.odb"
gds = "build/pavonite_rce/results/asap7/pavonite_rce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pavonite_rce/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pavonite_rce/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

[[macro]]
name = "stripe_channel"
lef = "build/stripe_channel/results/asap7/stripe_channel/base/stripe_channel.lef"
gds = "build/stripe_channel/results/asap7/stripe_channel/base/6_final.gds"
lib = { slow = "build/stripe_channel/results/asap7/stripe_channel/base/stripe_channel_slow.lib", typical = "build/stripe_channel/results/asap7/stripe_channel/base/stripe_channel_typical.lib", fast = "build/stripe_channel/results/asap7/stripe_channel/base/stripe_channel_fast.lib" }

# The resets are released synchronously, each with the budget of the interface that it resets
# (AXI ARESETn and AHB HRESETn). In shift mode the ports keep their functional budgets.
[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["fab_rst_n"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["m_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["desc_*", "cpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched in the layout"
