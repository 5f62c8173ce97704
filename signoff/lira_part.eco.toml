# RELEASE 1.3: SATURATING SUMS
# The partition of release 1.2 with the saturation ECO, judged against the same locked limits.
# The RTL and bench are release 1.2's with the patches of eco/ applied (make eco-src), and the
# layout starts from release 1.2's finished database (make eco-part).
include = ["signoff/lira_part.limits.toml", "signoff/lira_part.feed.toml", "signoff/lira_part.eco_frozen.toml"]
name = "lira_part-eco"
design = "designs/lira_part_eco.json"

[files]
synth = "build/eco/synth/lira_part/lira_part.v"
def = "build/eco/layout/lira_part/final.def"
gds = "build/eco/layout/lira_part/final.gds"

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
model = ["build/eco/src/tb/sram/lira_sram_fault.sv", "build/eco/src/tb/sram/lira_sram_fault_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "build/eco/src/tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco/src/tb/sram/lira_sram_fault.sv", "build/eco/src/tb/sram/lira_sram_fault_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "build/eco/src/tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# The top's delay buffer SRAM, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco/src/tb/sram/lira_sram_fault.sv", "build/eco/src/tb/sram/lira_sram_fault_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "build/eco/src/tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place; the RTL ties scan_out low"

# POWER
# The dense part of the workload: back-to-back pushes of full-scale samples with evt_in toggling
[power]
workload = "+test=workload +case_dir=build/eco/src/tests/cases"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# FROZEN
# The ECO keeps the release's ports, pins, outline, placement and clock tree. The new registers
# join clock leaves of the tree, and the buffers of the old sum-to-SRAM write path, which the
# clamp left with no load, are removed; both are listed by the ECO stage, which writes the
# except list that signoff/lira_part.eco_frozen.toml holds.
[frozen]
start = "build/layout/lira_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the write path's buffers that the clamp left with no load, and its new registers take clock leaves of the tree"

# ECO GOALS
# The cones copied from the changed RTL's netlist hold 608 cells. Their repair buffers the
# nets that they load and holds the paths into the SRAMs, as the 547 buffers of the old write
# path did: the ECO stays within three times the cones. No cell of the start moves.
[[goal]]
figure = "cells_added"
max = 1824

[[goal]]
figure = "cells_moved"
max = 0

# The except list above is written by the ECO stage; the committed copy must equal it.
[[rebuilt]]
committed = "signoff/lira_part.eco_frozen.toml"
built = "build/eco/layout/lira_part/eco_frozen.toml"
