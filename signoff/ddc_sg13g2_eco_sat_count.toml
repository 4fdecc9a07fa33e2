# release 1.2: the sat_count ECO on the released database of ddc_sg13g2, with the patched sources of make eco-source
include = "signoff/ddc_sg13g2_eco_sat_count.limits.toml"
design = "build/eco/sat_count/source/designs/ddc_sg13g2.json"

[files]
synth = "build/eco/sat_count/sg13g2/1_synth.v"
odb = "build/eco/sat_count/sg13g2/6_final.odb"
gds = "build/eco/sat_count/sg13g2/6_final.gds"

# the released final database that the ECO starts from
[frozen]
start = "build/flow/sg13g2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
reason = """the ECO removes the released gates whose only loads were the replaced fan-in cones (make eco-netlist lists \
them in 5_1_eco_netlist.removed) and hangs its 66 new flops (48 count bits, 12 nibble flags, 3 registered \
clears and 3 registered events) and its new leaf buffers (5_1_eco_netlist.log) on the clock tree"""
except = [
  # new flops and new leaf buffers
  "u_control.u_regs.sat_count*", "eco_sat_count_clock_leaf_*",
  # released gates that drove only replaced cones (eco/sat_count/frozen.py, 5_1_eco_netlist.removed)
  "_228310_", "_228312_", "_228333_", "_228335_", "_234864_", "_234866_", "_234868_", "_234870_", "_234872_",
  "_234874_", "_234876_", "_234878_", "_234880_", "_234882_", "_234884_", "_234886_", "_234888_", "_234889_",
  "_234891_", "_234894_", "_234897_", "_234899_", "_234904_", "_234905_", "_234909_", "_234910_", "_234912_",
  "_234914_", "_234917_", "_234919_", "_234920_", "_234925_", "_234927_", "_234930_", "_234933_", "_234935_",
  "_234937_", "_234938_", "_234940_", "_234941_", "_234944_", "_234945_", "_234947_", "_234950_", "_234952_",
  "_234955_", "_234957_", "_234959_", "_234961_", "_234962_", "_234964_", "_234966_", "_234969_", "_234972_",
  "_234974_", "_234975_", "_234977_", "_234979_", "_234980_", "_234982_", "_234984_", "_234986_", "_234988_",
  "_234990_", "_234992_", "_234994_", "_234997_", "_234999_", "_235000_", "_235002_", "_235003_", "_235006_",
  "_235008_", "_235009_", "_235010_", "_235011_", "_235012_", "_235014_", "_235016_", "_235017_", "_235018_",
  "_235020_", "_235022_", "_235025_", "_235028_", "_235030_", "_235032_", "_235034_", "_235038_", "_235120_",
  "_235122_", "_235127_", "_235129_", "_235131_", "_235133_", "_235135_", "_235137_", "_235139_", "_235141_",
  "_235146_", "_235147_", "_235149_", "_235150_", "_235152_", "_235153_", "_235157_", "_235158_", "_235160_",
  "_235161_", "_235163_", "_235164_", "_235168_", "_235169_", "_235171_", "_235172_", "_235174_", "_235175_",
  "_235179_", "_235180_", "_235182_", "_235183_", "_235261_", "_235263_", "_235265_", "_235267_", "_235269_",
  "_235271_", "_235273_", "_235343_", "_235345_", "_235369_", "_235371_", "_235375_", "_235763_", "_235765_",
  "_235766_", "place3604", "place3607", "place3611", "place3624", "place3655", "place3656",
  # end of the released gates
]

# nets_rerouted goal (eco/sat_count/frozen.py)
# no released cell moves, and only the nets that the ECO's two route stages were given get new wires (the nets
# whose pins the netlist stage and the two repairs changed, the released nets whose pin-layer wiring lay over a
# new cell or beside its pins, and the held nets that a route fault named: 5_6_eco_fill.routed, 1,674),
# besides the 142 nets that went with the removed gates, which the frozen check counts as rerouted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1816
# end of the nets_rerouted goal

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

# interface views that the repository carries (make KIT=sg13g2 ECO_NAME=sat_count eco-views-commit)
[[rebuilt]]
committed = "views/sg13g2_eco_sat_count/gnss_ddc.lef"
built = "build/eco/sat_count/sg13g2/views/gnss_ddc.lef"

[[rebuilt]]
committed = "views/sg13g2_eco_sat_count/gnss_ddc_*.lib"
built = "build/eco/sat_count/sg13g2/views/gnss_ddc_*.lib"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[extra_bench]]
top = "ddc_gate_tb"
files = [
  "build/eco/sat_count/source/tb/ddc_tb.sv",
  "build/eco/sat_count/source/tb/ddc_gate_tb.sv",
  "build/eco/sat_count/source/tb/sg13g2/gate_bind.sv",
]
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
]
