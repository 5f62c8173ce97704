include = ["signoff/lira_part.limits.toml", "signoff/lira_part.feed.toml"]
design = "designs/lira_part.json"

[files]
synth = "build/synth/lira_part/lira_part.v"
def = "build/layout/lira_part/final.def"
gds = "build/layout/lira_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lira_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lira_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lira_part.sdc"]

# PORT BUDGETS
# Every port is registered at both levels, and the top's side takes 60% of the period.
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram/lira_sram_fault.sv", "tb/sram/lira_sram_fault_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/lira_sram_fault.sv", "tb/sram/lira_sram_fault_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# The top's delay buffer SRAM, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/lira_sram_fault.sv", "tb/sram/lira_sram_fault_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# CROSSINGS
# In func and bist core_rst_n comes from the top's release register beside the pin and is timed
# as a core_clk input. In shift the constraints leave it asynchronous.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode = 1 passes the top's core_rst_n pin through both levels' reset bypasses to the reset pins in shift, while the tester holds it; the top bounds the path at one core_clk period"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place; the RTL ties scan_out low"

# POWER
# The dense part of the workload: back-to-back pushes of full-scale samples with evt_in toggling
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
