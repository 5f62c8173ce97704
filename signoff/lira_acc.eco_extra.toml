include = "signoff/lira_acc.limits.toml"
name = "lira_acc-eco-extra"
design = "designs/lira_acc_eco.json"

# The kit's extra DRC rules on the ECO's GDS, run by make eco-extra-drc after its sign-off. It
# repeats the files and macros of the ECO's own configuration.
[vars]
part_lef = "build/layout/lira_part/lira_part.lef"
part_slow = "build/layout/lira_part/lira_part_slow.lib"
part_typical = "build/layout/lira_part/lira_part_typ.lib"
part_fast = "build/layout/lira_part/lira_part_fast.lib"

[files]
synth = "build/eco/synth/lira_acc/lira_acc.v"
def = "build/eco/layout/lira_acc/final.def"
gds = "build/eco/layout/lira_acc/final.gds"

# MODES
[[mode]]
name = "func"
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

# DECKS
[decks]
extra_rules = true
