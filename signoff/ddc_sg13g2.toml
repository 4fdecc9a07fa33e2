include = "signoff/ddc_sg13g2.limits.toml"
design = "designs/ddc_sg13g2.json"

[files]
synth = "build/flow/sg13g2/1_synth.v"
odb = "build/flow/sg13g2/6_final.odb"
gds = "build/flow/sg13g2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sg13g2/ddc_func.sdc", "constraints/sg13g2/ddc_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sg13g2/ddc_shift.sdc", "constraints/sg13g2/ddc_scan.sdc"]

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

# interface views that the repository carries (make KIT=sg13g2 views-commit)
[[rebuilt]]
committed = "views/sg13g2/gnss_ddc.lef"
built = "build/flow/sg13g2/views/gnss_ddc.lef"

[[rebuilt]]
committed = "views/sg13g2/gnss_ddc_*.lib"
built = "build/flow/sg13g2/views/gnss_ddc_*.lib"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[extra_bench]]
top = "ddc_gate_tb"
files = ["tb/ddc_tb.sv", "tb/ddc_gate_tb.sv", "tb/sg13g2/gate_bind.sv"]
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
