include = "signoff/lira_part.limits.toml"
name = "lira_part-extra"
design = "designs/lira_part.json"

# The kit's extra DRC rules on the partition's own GDS, run by make extra-drc beside the top's
# variant. It repeats the files and macros of the partition's own configuration.
[files]
synth = "build/synth/lira_part/lira_part.v"
def = "build/layout/lira_part/final.def"
gds = "build/layout/lira_part/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lira_part.sdc"]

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

# DECKS
[decks]
extra_rules = true
