{
 "top": "acc_slice",
 "files": [
  "rtl/acc_drain_pkg.sv",
  "rtl/acc_clock_gate.sv",
  "rtl/acc_column.sv",
  "rtl/acc_command.sv",
  "rtl/acc_control.sv",
  "rtl/acc_drain_lane.sv",
  "rtl/acc_drain_port.sv",
  "rtl/acc_forward.sv",
  "rtl/acc_fp32_add.sv",
  "rtl/acc_fp32_align.sv",
  "rtl/acc_fp32_round.sv",
  "rtl/acc_input.sv",
  "rtl/acc_requant_fp.sv",
  "rtl/acc_requant_int.sv",
  "rtl/acc_slice.sv",
  "rtl/acc_sram.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "acc_slice_tb",
  "files": [
   "tb/acc_ref_pkg.sv",
   "tb/acc_model.sv",
   "tb/acc_stimulus.sv",
   "tb/acc_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=forward",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=small",
   "+test=config",
   "+test=backpressure",
   "+test=skid",
   "+test=corners",
   "+test=arith",
   "+test=reset"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/acc_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
