# SYNTHESIS
SYNTH_THREADS = 4

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR[,BLACK_BOX,BLACK_BOX_LIBERTY])
synthesize = EDA_NO_STAMP=1 gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(5) $(6) > $(4)/synth.log 2>&1

SYNTH_COMMAND_FILES = tools/synth.tcl tools/tools.mk

# SIMULATION
SIM_THREADS = 4
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The macros are the testbench's models, which plant stuck-at bits around the PDK's cores.
SIM_MODELS = \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/sram/lira_sram_fault.sv \
	tb/sram/lira_sram_fault_port.sv \
	tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv \
	tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
	tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv

# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
simulate = poppy sim -f $(1) --top $(2) -DFUNCTIONAL -nospecify --threads $(SIM_THREADS) \
	--cache build/sim/cache $(3) > $(4) 2>&1

SIM_COMMAND_FILES = tools/tools.mk

# PLACE AND ROUTE
PNR_THREADS = 4
PNR = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_COMMAND_FILES = tools/tools.mk tools/pnr_hooks.tcl

# EQUIVALENCE
EQUIV_THREADS = 4
EQUIV = eqcheck --threads $(EQUIV_THREADS)
