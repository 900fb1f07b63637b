{
 "top": "stripe_channel",
 "files": [
  "rtl/common/rce_pkg.sv",
  "rtl/common/rce_clock_gate.sv",
  "rtl/common/rce_sram_64x256.sv",
  "rtl/channel/channel_accumulator.sv",
  "rtl/channel/channel_control.sv",
  "rtl/channel/channel_crc.sv",
  "rtl/channel/channel_delta_q.sv",
  "rtl/channel/channel_egress.sv",
  "rtl/channel/channel_ingress.sv",
  "rtl/channel/channel_realigner.sv",
  "rtl/channel/channel_stripe_cache.sv",
  "rtl/channel/stripe_channel.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "defines": [
  "RCE_FINAL"
 ],
 "bench": {
  "top": "pavonite_rce_tb",
  "files": [
   "rtl/common/rce_sram_128x64.sv",
   "rtl/common/rce_sync.sv",
   "rtl/top/engine_pkg.sv",
   "rtl/top/control_core.sv",
   "rtl/top/control_gray_counter.sv",
   "rtl/top/engine_completion.sv",
   "rtl/top/engine_intake.sv",
   "rtl/top/engine_launcher.sv",
   "rtl/top/engine_plan_queue.sv",
   "rtl/top/engine_planner.sv",
   "rtl/top/engine_reader.sv",
   "rtl/top/engine_slots.sv",
   "rtl/top/engine_writer.sv",
   "rtl/top/front_completion_order.sv",
   "rtl/top/front_completion_queue.sv",
   "rtl/top/front_desc_queue.sv",
   "rtl/top/front_lock_table.sv",
   "rtl/top/front_mapper.sv",
   "rtl/top/front_volume_table.sv",
   "rtl/top/pavonite_rce.sv",
   "rtl/top/rce_control.sv",
   "rtl/top/rce_engine.sv",
   "tb/rce_ref_model.sv",
   "tb/pavonite_rce_tb.sv",
   "tb/rce_ahb_driver.sv",
   "tb/rce_axi_memory.sv",
   "tb/rce_descriptor_port.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "instance": "dut.u_channel_0",
  "plusargs": [
   "+test=workload",
   "+test=raid5",
   "+test=rmw",
   "+test=locks",
   "+test=backpressure",
   "+test=axi_errors",
   "+test=descriptor_errors",
   "+test=core_reset",
   "+test=fab_reset",
   "+test=registers",
   "+test=random",
   "+test=crc"
  ],
  "defines": [
   "RCE_FINAL"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/rce_ref_model.sv",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/stripe_channel/config.mk",
  "sdc": [
   "constraints/stripe_channel/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}