include = "signoff/ddc_asap7.limits.toml"
design = "designs/ddc_asap7.json"

[files]
synth = "build/flow/asap7/1_synth.v"
odb = "build/flow/asap7/6_final.odb"
gds = "build/flow/asap7/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asap7/ddc_func.sdc", "constraints/asap7/ddc_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asap7/ddc_shift.sdc", "constraints/asap7/ddc_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through the two-flop reset_sync"

# interface views that the repository carries (make KIT=asap7 views-commit)
[[rebuilt]]
committed = "views/asap7/gnss_ddc.lef"
built = "build/flow/asap7/views/gnss_ddc.lef"

[[rebuilt]]
committed = "views/asap7/gnss_ddc_*.lib"
built = "build/flow/asap7/views/gnss_ddc_*.lib"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[extra_bench]]
top = "ddc_gate_tb"
files = ["tb/ddc_tb.sv", "tb/ddc_gate_tb.sv", "tb/asap7/gate_bind.sv"]
plusargs = [
  "+test=workload",
  "+test=lo_sweep",
  "+test=alternating",
  "+test=saturation",
  "+test=marks",
  "+test=commands",
  "+test=backpressure +seed=1",
  "+test=backpressure +seed=2",
  "+test=reset_traffic",
  "+test=reset_random +seed=1",
  "+test=reset_random +seed=2",
  "+test=held_replies",
]
