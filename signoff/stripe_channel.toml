# the limits, and what differs between the revisions
include = ["signoff/stripe_channel.limits.toml", "signoff/stripe_channel-$rev.toml"]
name = "stripe_channel-$rev"
design = "designs/stripe_channel-$rev.json"

[vars]
rev = "base"

[files]
synth = "build/stripe_channel/results/asap7/stripe_channel/$rev/1_2_yosys.v"
odb = "build/stripe_channel/results/asap7/stripe_channel/$rev/6_final.odb"
gds = "build/stripe_channel/results/asap7/stripe_channel/$rev/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stripe_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stripe_channel/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# The top never raises cmd_valid while cmd_ready is low and waits for the last B response after
# sts_valid, so its bench cannot see the partition's handshake and status rules. This bench drives
# the ports directly.
[[extra_bench]]
top = "stripe_channel_tb"
files = ["tb/stripe_channel_tb.sv"]
plusargs = ["+test=descriptors", "+test=descriptors +seed=2", "+test=resets"]

# partition port budgets: 350 ps outside the partition, 650 ps inside, from the top's floorplan
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched in the layout"

# base revision: the CRC-32C is not built, so its enable bit is unread and its status word is zero
