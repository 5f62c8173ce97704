include = "signoff/lira_acc.limits.toml"
name = "lira_acc-extra"
design = "design.json"

# The kit's extra DRC rules on the top's GDS, run by make extra-drc after the release's sign-off.
# It repeats the files and macros of the top's own configuration.
[vars]
part_lef = "build/layout/lira_part/lira_part.lef"
part_slow = "build/layout/lira_part/lira_part_slow.lib"
part_typical = "build/layout/lira_part/lira_part_typ.lib"
part_fast = "build/layout/lira_part/lira_part_fast.lib"

[files]
synth = "build/synth/lira_acc/lira_acc.v"
def = "build/layout/lira_acc/final.def"
gds = "build/layout/lira_acc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lira_acc.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/lira_sram_fault.sv", "tb/sram/lira_sram_fault_port.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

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

[[macro]]
name = "lira_part"
lef = "$part_lef"
gds = "build/layout/lira_part/final.gds"
lib = { slow = "$part_slow", typical = "$part_typical", fast = "$part_fast" }

# DECKS
[decks]
extra_rules = true
