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
lib = { slow = "build/stripe_channel/results/asap7/stripe_channel/base/stripe_channel_slow.lib", fast = "build/stripe_channel/results/asap7/stripe_channel/base/stripe_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched in the layout"
