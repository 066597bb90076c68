# Trial of the metal-only stage on the lane of the spare-cell base (the specification, section
# The metal-only stage): a spare inverter pair cut into one net, on the base's routed layout.
include = "signoff/dsc_lane.limits.toml"
name = "dsc_lane_trial"
design = "build/spare/src/dsc_lane.json"

[files]
synth = "build/synth/dsc_lane_lp/synth.v"
def = "build/flow/dsc_lane_trial/final.def"
gds = "build/flow/dsc_lane_trial/final.gds"

[frozen]
start = "build/flow/dsc_lane_spare/final.def"
keep = ["base_layers", "clock_tree", "logic", "pins", "outline"]
reason = "a metal-only change of the base: it rewires spare cells and routes the changed nets, so every cell, fill cell and place, the clock tree, the pins and the outline stay, and the logic differs by one inverter pair"

[[mode]]
name = "func"
sdc = ["constraints/dsc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsc_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# The kit's model with the port rule of review item R1, which binds itself to every instance.
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/dsc_sram_check.sv"]

# Port budgets of the partition, from the top's budgets and its wiring.
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 3.8]          # the top's 3.5 ns and about 0.3 ns of top wiring
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.5]         # the top's 10 ns scan budget and its wiring
output_ns = [0.0, 10.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout stitches the scan chains; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["west_data[32]", "west_data[33]", "west_data[34]", "west_data[35]", "west_data[36]", "west_data[37]"]
reason = "bits 37 to 32 of the lane word are reserved, and the specification has the lane ignore them"

# FAULTS
# A counter that reads the word it writes at the same edge must fail the bench on the port
# rule of review item R1, since the counts alone do not show it.
[[fault]]
name = "r1_read_meets_write"
build = "patch -s -p1 -d build/spare/src < tests/faults/r1_read_meets_write.patch"
fails = "bench"

# TARGETS
[[goal]]
figure = "power_mw"            # 15% below release 1.3's 18.80 mW
max = 15.97
