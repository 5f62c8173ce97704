# RELEASE 1.5: DROPPED-PUSH FLAG
# Release 1.4's top with the metal ECO of eco/, judged against the same locked limits. The RTL
# and bench are release 1.4's with the patches applied (make eco-src), the layout starts from
# release 1.4's routed top, and the partition is release 1.4's.
include = "signoff/lira_acc.limits.toml"
name = "lira_acc-eco"
design = "designs/lira_acc_eco.json"

# Views of the hardened partition; an early run may point them at the placed partition's.
[vars]
part_lef = "build/layout/lira_part/lira_part.lef"
part_slow = "build/layout/lira_part/lira_part_slow.lib"
part_typical = "build/layout/lira_part/lira_part_typ.lib"
part_fast = "build/layout/lira_part/lira_part_fast.lib"

# The changed RTL's synthesis for equivalence, and the ECO's layout
[files]
synth = "build/eco/synth/lira_acc/lira_acc.v"
def = "build/eco/layout/lira_acc/final.def"
gds = "build/eco/layout/lira_acc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lira_acc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lira_acc.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lira_acc.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco/src/tb/sram/lira_sram_fault.sv", "build/eco/src/tb/sram/lira_sram_fault_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "build/eco/src/tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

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

[[macro]]
name = "lira_part"
lef = "$part_lef"
gds = "build/layout/lira_part/final.gds"
lib = { slow = "$part_slow", typical = "$part_typical", fast = "$part_fast" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.xfer_req"]
reason = "the register port's request level, synchronized into core_clk by u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.core_busy", "u_reg_bridge.core_ack"]
reason = "the core's busy and acknowledge levels, synchronized into reg_clk by u_return_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_we", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
reason = "the held request, stable from before the request rises until the acknowledge returns, loaded in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data"]
reason = "read data held in core_clk until the request falls, loaded in reg_clk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers, which test_mode = 0 keeps in the path in func and bist"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode = 1 bypasses the reset synchronizers in shift, so the pins reach the registers directly while the tester holds them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place; the RTL drives the top's own scan_out bits low"

# POWER
# The dense part of the workload: back-to-back pushes of full-scale samples with evt_in toggling
[power]
workload = "+test=workload +case_dir=build/eco/src/tests/cases"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The five supply taps of each net, three north and two south, as the plan's power grid gives
# them, every one on TopMetal2. Each point is the middle of its 60 um tap, in the outer bus's
# edge stripe.
sources.VDD = [["TopMetal2", 470.0, 2479.87], ["TopMetal2", 1790.0, 2479.87], ["TopMetal2", 3110.0, 2479.87],
               ["TopMetal2", 780.0, 11.14], ["TopMetal2", 2700.0, 11.14]]
sources.VSS = [["TopMetal2", 550.0, 2479.87], ["TopMetal2", 1870.0, 2479.87], ["TopMetal2", 3190.0, 2479.87],
               ["TopMetal2", 700.0, 11.14], ["TopMetal2", 2620.0, 11.14]]

# DECKS
# The kit's extra rules are left out, as at a release of a design over 10,000 cells. The own
# deck judges the kit's rule TM2.bR within one shape too, across the slots of the supply's
# TopMetal2 stripes, which the kit's deck does not.
[decks]
extra_rules = false
own = ["scripts/topmetal2_space.drc"]

# FROZEN
# The ECO changes connections and metal only. Every cell of release 1.4, fill and decap cells
# among them, keeps its master and place, so the base layers stay, and the spare register was
# a leaf of the clock tree from the start.
[frozen]
start = "build/layout/lira_acc/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
