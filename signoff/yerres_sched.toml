# supply_sources.toml is written by scripts/supply_sources.tcl (make supply-sources).
# crossings.toml lists the clock-domain crossings and the structure items that stand by design.
include = ["signoff/yerres_sched.limits.toml", "signoff/supply_sources.toml", "signoff/crossings.toml"]
design = "design.json"
# the flat block holds about 60,000 cells, so every tool gets three times its time-out
patience = 3

# stage = "3_place" judges an earlier database while the layout is being built,
# variant = "pulse" the routed database after the clk_mc root cell changes on the logic variant
# (make pulse), "logic" the one after the logic ECO and its threshold-voltage trim
# (make logic), "patch" the logic ECO before that trim (make patch), "trim" the one after
# the timing ECO and its threshold-voltage trim (make trim), "eco" the one after the timing ECO
# alone (make eco), netlist = "reference" the synthesis of the checkout's RTL that the logic
# and pulse variants are proved equal to, "base" the layout's own, and area another build area
# than the flow's (make ... AREA=name)
[vars]
stage = "6_final"
variant = "pulse"
netlist = "reference"
area = "flow"

[files]
synth = "build/$area/results/asap7/yerres_sched/$netlist/1_2_yosys.v"
odb = "build/$area/results/asap7/yerres_sched/$variant/$stage.odb"
gds = "build/$area/results/asap7/yerres_sched/$variant/6_final.gds"

[[mode]]
name = "func_hi"
sdc = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/func_lo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis"

# the functional ports are timed in shift too, where the specification gives only the scan budget;
# clk_mc_out is left out, since it forwards scan_clk as a clock in this mode (shift constraints)
[[timing.port]]
name = ["fab_*", "cfg_*", "pt_*", "cmd_*", "tag_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; they hold the last flop's data for half a shift cycle"

[power]
mode = "func_hi"
