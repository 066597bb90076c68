# What the top's configurations share: the SRAM, port budgets, crossings and inserted
# logic. Each configuration names its own modes and lane views.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# The kit's model with the port rule of review item R1, which binds itself to every instance.
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/dsc_sram_check.sv"]

# Ports that the specification's budgets leave out: scan, clocks, resets and test pins.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]          # beside the east pins, with their budget
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]         # a quarter of the scan period
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_core_access.u_bus_reset_sync.stage1*"]
modes = ["func"]
reason = "the bus reset enters the core handshake as data of a two-flop synchroniser, so it never clears a core register"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2*"]
to = ["u_core_reset_bus_sync.stage*"]
modes = ["func"]
reason = "the synchronised core reset clears the bus-side reset synchroniser alone, which releases it on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q*"]
reason = "four-phase request from the bus side, two-flop synchroniser on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_access.acknowledge_q*"]
reason = "four-phase acknowledge from the core side, two-flop synchroniser on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address_q*", "u_ahb_slave.write_q*", "u_ahb_slave.data_q*"]
reason = "held on hclk from before the request rises until the acknowledge returns; the core loads them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.read_data_q*", "u_core_access.error_q*"]
reason = "held on clk_core from before the acknowledge rises until the request falls; the bus side loads them on the synchronised acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout stitches the scan chains; the RTL leaves the top's scan_in bits unread and ties its scan_out bits low"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "HTRANS bit 0 only tells SEQ from NONSEQ, which a slave of single-word accesses treats alike"
