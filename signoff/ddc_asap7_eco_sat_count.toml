# release 1.2: the sat_count ECO on the released database of ddc_asap7, with the patched sources of make eco-source
include = "signoff/ddc_asap7_eco_sat_count.limits.toml"
design = "build/eco/sat_count/source/designs/ddc_asap7.json"

[files]
synth = "build/eco/sat_count/asap7/1_synth.v"
odb = "build/eco/sat_count/asap7/6_final.odb"
gds = "build/eco/sat_count/asap7/6_final.gds"

# the released final database that the ECO starts from
[frozen]
start = "build/flow/asap7/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = """the ECO removes the released gates whose only loads were the replaced fan-in cones (make eco-netlist lists \
them in 5_1_eco_netlist.removed) and hangs its 66 new flops (48 count bits, 12 nibble flags, 3 registered \
clears and 3 registered events) and its new leaf buffers (5_1_eco_netlist.log) on the clock tree"""
except = [
  # new flops and new leaf buffers
  "u_control.u_regs.sat_count*", "eco_sat_count_clock_leaf_*",
  # released gates that drove only replaced cones (eco/sat_count/frozen.py, 5_1_eco_netlist.removed)
  "_71597_", "_71643_", "_71646_", "_71647_", "_96929_", "_96930_", "_96931_", "_96932_", "_96933_", "_96934_",
  "_96935_", "_96936_", "_96937_", "_96940_", "_96941_", "_96943_", "_96944_", "_96945_", "_96946_", "_96947_",
  "_96948_", "_96949_", "_96950_", "_96951_", "_96952_", "_96953_", "_96954_", "_96955_", "_96956_", "_96957_",
  "_96958_", "_96959_", "_96960_", "_96961_", "_96962_", "_96963_", "_96964_", "_96965_", "_96966_", "_96967_",
  "_96968_", "_96969_", "_96970_", "_96971_", "_96972_", "_96973_", "_96974_", "_96975_", "_96976_", "_96977_",
  "_96978_", "_96979_", "_96980_", "_96981_", "_96982_", "_96983_", "_96984_", "_96985_", "_96986_", "_96987_",
  "_96988_", "_96989_", "_96990_", "_96991_", "_96992_", "_96993_", "_96994_", "_96995_", "_96996_", "_96997_",
  "_96998_", "_96999_", "_97000_", "_97001_", "_97002_", "_97003_", "_97004_", "_97005_", "_97006_", "_97007_",
  "_97008_", "_97009_", "_97010_", "_97011_", "_97012_", "_97013_", "_97048_", "_97049_", "_97050_", "_97051_",
  "_97052_", "_97053_", "_97054_", "_97055_", "_97056_", "_97057_", "_97060_", "_97061_", "_97062_", "_97063_",
  "_97064_", "_97065_", "_97066_", "_97067_", "_97068_", "_97069_", "_97070_", "_97071_", "_97072_", "_97073_",
  "_97074_", "_97075_", "_97076_", "_97077_", "_97078_", "_97079_", "_97080_", "_97081_", "_97129_", "_97130_",
  "_97131_", "_97132_", "_97133_", "_97134_", "_97135_", "_97136_", "_97137_", "_97138_", "_97139_", "_97180_",
  "_97181_", "_97202_", "_97203_", "_97204_", "_97205_", "_98471_", "_98472_", "_98474_", "_98475_",
  # end of the released gates
]

# nets_rerouted goal (eco/sat_count/frozen.py)
# no released cell moves, and only the nets that the ECO's two route stages were given get new wires (the nets
# whose pins the netlist stage and the two repairs changed, the released nets whose pin-layer wiring lay over a
# new cell or beside its pins, and the held nets that a route fault named: 5_6_eco_fill.routed, 1,636),
# besides the 139 nets that went with the removed gates, which the frozen check counts as rerouted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1775
# end of the nets_rerouted goal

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

# interface views that the repository carries (make KIT=asap7 ECO_NAME=sat_count eco-views-commit)
[[rebuilt]]
committed = "views/asap7_eco_sat_count/gnss_ddc.lef"
built = "build/eco/sat_count/asap7/views/gnss_ddc.lef"

[[rebuilt]]
committed = "views/asap7_eco_sat_count/gnss_ddc_*.lib"
built = "build/eco/sat_count/asap7/views/gnss_ddc_*.lib"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

[[extra_bench]]
top = "ddc_gate_tb"
files = [
  "build/eco/sat_count/source/tb/ddc_tb.sv",
  "build/eco/sat_count/source/tb/ddc_gate_tb.sv",
  "build/eco/sat_count/source/tb/asap7/gate_bind.sv",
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
