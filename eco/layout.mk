# METAL ECO OF THE TOP, RELEASE 1.5
# Release 1.4's routed top takes the change of eco/ in its spare cells and new metal. The
# partition, its views and its sign-off are release 1.4's as they stand, and make rebuilds
# release 1.4 from the checkout before the ECO starts from it.
ECO_TOP = build/eco/layout/lira_acc
ECO_TOP_SETTINGS = LEVEL=lira_acc OUT_DIR=$(ECO_TOP) SDC=$(TOP_SDC) BLOCK_LEFS="$(PART_LEF)" \
	BLOCK_LIBS="$(PART_LIB)" BLOCK_GDS="$(PART_GDS)"
ECO_TOP_OUTPUTS = final.odb final.def final.v drawn.gds scan_chains.txt final.spef final_slow.spef \
	final_fast.spef eco_changes.txt eco_registers.txt finish_drc.rpt finish_timing.rpt finish_summary.rpt
ECO_TOP_MADE = $(ECO_TOP_OUTPUTS:%=$(ECO_TOP)/%) $(ECO_TOP)/final.gds

.PHONY: eco-layout eco-timing eco-verify eco-scan eco-four-state-netlist eco-route eco-release-checks
.PHONY: eco-signoff eco-extra-drc eco-layers eco-handoff eco-negative eco-images eco-topmetal2-space

# LAYOUT
$(ECO_TOP_OUTPUTS:%=$(ECO_TOP)/%) &: $(call sums,$(LAYOUT_SCRIPTS) flow/eco_spares.tcl flow/eco_supply.tcl flow/stream.py \
		flow/lira_acc.tcl $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/scan_chains.txt $(TOP_SDC) $(TOP_VIEWS) $(PART_GDS))
	mkdir -p $(ECO_TOP)
	$(ECO_TOP_SETTINGS) START_DB=$(TOP_LAYOUT)/final.odb START_CHAINS=$(TOP_LAYOUT)/scan_chains.txt \
		THREADS=$(PNR_THREADS) CORNERS="$(REPAIR_CORNERS)" $(PNR) flow/eco_spares.tcl > $(ECO_TOP)/finish.log 2>&1 || \
		{ tail -n 20 $(ECO_TOP)/finish.log; echo "lira_acc metal ECO stopped"; exit 1; }

# The release's fill, taken out and made again only around the new wires
$(ECO_TOP)/final.gds: $(call sums,flow/eco_fill.py flow/fill.json $(ECO_TOP)/drawn.gds $(TOP_LAYOUT)/final.gds)
	klayout -zz -r flow/eco_fill.py -rd old=$(TOP_LAYOUT)/final.gds -rd new=$(ECO_TOP)/drawn.gds \
		-rd out=$@ -rd rule_file=flow/fill.json -rd threads=$(PNR_THREADS) > $(ECO_TOP)/fill.log 2>&1 || \
		{ tail -n 20 $(ECO_TOP)/fill.log; echo "lira_acc ECO fill stopped"; exit 1; }

eco-layout: $(ECO_TOP)/final.gds $(ECO_TOP)/eco_timing.txt

# TIMING AT SIGN-OFF'S WIRES
# Every mode at both corners, one session each, fails on negative slack through the new nets.
ECO_TIMING_MODES = func shift bist
ECO_TIMING_CORNERS = slow fast

$(ECO_TOP)/eco_timing.txt: $(call sums,$(LAYOUT_SCRIPTS) flow/eco_timing.tcl $(ECO_TOP)/final.odb \
		$(ECO_TOP)/final_slow.spef $(ECO_TOP)/final_fast.spef $(TOP_SDC) $(TOP_VIEWS))
	rm -f $@ $@.next
	failed=0; \
	for corner in $(ECO_TIMING_CORNERS); do \
	  for mode in $(ECO_TIMING_MODES); do \
	    $(ECO_TOP_SETTINGS) CORNERS=$$corner MODE=$$mode THREADS=$(PNR_THREADS) $(PNR) flow/eco_timing.tcl \
	      > $(ECO_TOP)/timing_$${mode}_$$corner.log 2>&1 || { tail -n 3 $(ECO_TOP)/timing_$${mode}_$$corner.log; failed=1; }; \
	    cat $(ECO_TOP)/eco_timing_$${mode}_$$corner.txt >> $@.next || failed=1; \
	  done; \
	done; \
	cat $@.next; \
	[ $$failed -eq 0 ] && mv $@.next $@

eco-timing: $(ECO_TOP)/eco_timing.txt

# FUNCTION
# Every endpoint of the ECO's netlist against the changed RTL's synthesis, by random patterns,
# with the spare register under its RTL name. Sign-off's equiv and rtl checks prove the same.
ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach master,1P_256x64 1P_64x64 2P_256x32,$(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_$(master)_c2_bm_bist.lef) $(PART_LEF)
ECO_LIB = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
eco_verify = python3 flow/eco_verify.py --top lira_acc --new $(ECO_SYNTH)/lira_acc/lira_acc.v --final $(1) \
	$(ECO_LEFS:%=--lef %) --lib $(ECO_LIB) --words 1024 $(2)
ECO_SAME = $$(sed 's/^/--same /' $(ECO_TOP)/eco_registers.txt)

eco-verify: $(ECO_TOP)/final.v $(ECO_TOP)/eco_registers.txt $(ECO_SYNTH)/lira_acc/lira_acc.v
	$(call eco_verify,$(ECO_TOP)/final.v,$(ECO_SAME))

# SCAN SHIFT
# Every chain of the ECO's netlist at its new length, with the partitions' chains.
eco-scan: $(ECO_TOP)/final.v $(ECO_TOP)/scan_chains.txt $(PART_LAYOUT)/final.v $(PART_LAYOUT)/scan_chains.txt
	$(scan_shift) --top lira_acc --netlist $(ECO_TOP)/final.v --netlist $(PART_LAYOUT)/final.v \
		--chains $(ECO_TOP)/scan_chains.txt \
		$(foreach part,0 1 2 3,--chains $(PART_LAYOUT)/scan_chains.txt:u_part$(part):$(shell echo $$((4 * $(part))))) \
		--out build/eco/scan/lira_acc

# FOUR-STATE SIMULATION
eco-four-state-netlist: $(ECO_TOP)/final.v $(PART_LAYOUT)/final.v
	python3 scripts/four_state.py --level lira_acc --name eco_netlist --netlist $(ECO_TOP)/final.v \
	  --netlist $(PART_LAYOUT)/final.v --out build/eco/four_state --run '$(FOUR_STATE_RUN)'

# ROUTED LAYOUT
eco-route: $(ECO_TOP_MADE)
	$(call route_check,lira_acc=$(ECO_TOP):finish,$(ROUTE_CHECK_PENDING))

# SIGN-OFF OF RELEASE 1.5
# The ECO's configuration, then the project's own checks on the ECO's layout and sign-off run
# beside the release's partition run. A failure stops nothing until the end.
ECO_SIGNOFF_TOP = build/signoff/lira_acc-eco
ECO_CHECKS = build/eco/checks
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CHECK_TOP_OUT=$(ECO_SIGNOFF_TOP) TRUNK_TOP_DEF=$(ECO_TOP)/final.def
ECO_OWN_CHECKS = eco-verify eco-timing eco-route eco-scan eco-four-state eco-four-state-netlist eco-layers \
	eco-release-checks eco-negative

eco-signoff: $(ECO_TOP_MADE) $(ECO_SYNTH)/lira_acc/lira_acc.v eco-src
	failed=0; \
	$(SIGNOFF) --record signoff/lira_acc.eco.toml || failed=1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) || failed=1; \
	exit $$failed

# Flat timing, the clock trunk and current density as the release runs them
eco-release-checks:
	$(MAKE) -k check-flat check-trunk check-em $(ECO_CHECK_SETTINGS)

# The kit's extra DRC rules on the ECO's GDS
eco-extra-drc: $(ECO_TOP)/final.gds
	$(SIGNOFF) signoff/lira_acc.eco_extra.toml --only drc --out build/signoff/lira_acc-eco-extra

# TOPMETAL2 SPACE
# Sign-off's own deck for TM2.bR on the ECO's GDS alone, for runs without sign-off such as CI
ECO_TOPMETAL2 = build/eco/topmetal2

eco-topmetal2-space: $(ECO_TOP)/final.gds
	mkdir -p $(ECO_TOPMETAL2)
	klayout -b -r scripts/topmetal2_space.drc -rd input=$(abspath $<) -rd top_cell=lira_acc \
		-rd report=$(abspath $(ECO_TOPMETAL2))/markers.lyrdb > $(ECO_TOPMETAL2)/deck.log 2>&1
	markers=$$(grep -c "<category>'TM2.bR'</category>" $(ECO_TOPMETAL2)/markers.lyrdb || true); \
	echo "topmetal2 space: $$markers markers of TM2.bR in release 1.5's top"; [ "$$markers" = 0 ]

# MASK LAYERS
# The ECO's GDS against release 1.4's, layer by layer. The base layers must not differ.
ECO_BASE_LAYERS = Activ.drawing Activ.filler GatPoly.drawing Cont.drawing NWell.drawing pSD.drawing nSD.drawing
ECO_LAYERS = build/eco/layers

eco-layers: $(ECO_TOP)/final.gds $(TOP_LAYOUT)/final.gds
	mkdir -p $(ECO_LAYERS)
	klayout -zz -r scripts/gds_layers.py -rd old=$(TOP_LAYOUT)/final.gds -rd new=$(ECO_TOP)/final.gds \
		-rd fixed="$(ECO_BASE_LAYERS)" -rd labels="1.4 1.5" -rd report=$(ECO_LAYERS)/layers.rst \
		-rd threads=$(PNR_THREADS) > $(ECO_LAYERS)/layers.log 2>&1 || { tail -n 20 $(ECO_LAYERS)/layers.log; exit 1; }
	cat $(ECO_LAYERS)/layers.rst

# HAND-OFF OF RELEASE 1.5
# The release's hand-off steps with the ECO's top and the release's partition. The ECO's files
# are made by the rules above and not again by the release's layout rules. The top's abstract
# must be release 1.4's, byte for byte.
ECO_HANDOFF = build/eco/handoff

eco-handoff: $(ECO_TOP_MADE) build/handoff/lef/lira_acc.lef
	$(MAKE) handoff TOP_LAYOUT=$(ECO_TOP) HANDOFF=$(ECO_HANDOFF) HANDOFF_SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) \
		CHECKS=$(ECO_CHECKS) $(ECO_TOP_MADE:%=-o %)
	cmp build/handoff/lef/lira_acc.lef $(ECO_HANDOFF)/lef/lira_acc.lef
	echo "the top's abstract of release 1.5 equals release 1.4's"

# NEGATIVE RUNS
# Each own check of the ECO on an input broken on purpose. A run passes only when the check
# exits non-zero and prints the lines that the break must cause. The own deck of sign-off's
# drc runs on release 1.4's top, whose supply stripes it must find at 14 slots.
ECO_NEGATIVE = build/eco/negative
# $(call eco_expect,NAME,LOG,PATTERN)
eco_expect = if [ $$status -ne 0 ] && grep -q $(3) $(2); then echo "negative $(1): PASS ($$(grep -m 1 $(3) $(2)))"; \
	else echo "negative $(1): FAIL"; tail -n 5 $(2); failed=1; fi

eco-negative: $(ECO_TOP_MADE) $(ECO_SYNTH)/lira_acc/lira_acc.v
	rm -rf $(ECO_NEGATIVE)
	mkdir -p $(ECO_NEGATIVE)/timing
	failed=0; \
	status=0; $(call eco_verify,$(TOP_LAYOUT)/final.v,$(ECO_SAME)) > $(ECO_NEGATIVE)/verify.log 2>&1 || status=$$?; \
	$(call eco_expect,eco-verify,$(ECO_NEGATIVE)/verify.log,'^differs: u_settings.acc_rdata\[0\]'); \
	status=0; $(ECO_TOP_SETTINGS) OUT_DIR=$(ECO_TOP) SDC=tests/cases/eco_timing_tight.sdc CORNERS=slow MODE=func \
	  REPORT_DIR=$(ECO_NEGATIVE)/timing THREADS=$(PNR_THREADS) $(PNR) flow/eco_timing.tcl > $(ECO_NEGATIVE)/timing.log 2>&1 || status=$$?; \
	$(call eco_expect,eco-timing,$(ECO_NEGATIVE)/timing.log,'^eco timing: max slack through the ECO'); \
	status=0; klayout -zz -r flow/eco_fill.py -rd old=$(TOP_LAYOUT)/final.gds -rd new=$(TOP_LAYOUT)/final.gds \
	  -rd out=$(ECO_NEGATIVE)/fill.gds -rd rule_file=flow/fill.json -rd threads=$(PNR_THREADS) \
	  > $(ECO_NEGATIVE)/fill.log 2>&1 || status=$$?; \
	$(call eco_expect,eco-fill,$(ECO_NEGATIVE)/fill.log,'already has fill on Activ'); \
	status=0; klayout -zz -r scripts/gds_layers.py -rd old=$(TOP_LAYOUT)/final.gds -rd new=$(ECO_TOP)/final.gds \
	  -rd fixed="$(ECO_BASE_LAYERS) Metal2.drawing" -rd threads=$(PNR_THREADS) > $(ECO_NEGATIVE)/layers.log 2>&1 || status=$$?; \
	$(call eco_expect,eco-layers,$(ECO_NEGATIVE)/layers.log,'^gds layers FAIL: fixed layers differ: Metal2'); \
	status=0; klayout -b -r scripts/topmetal2_space.drc -rd input=$(abspath $(TOP_LAYOUT)/final.gds) \
	  -rd top_cell=lira_acc -rd report=$(abspath $(ECO_NEGATIVE))/topmetal2_space.lyrdb > $(ECO_NEGATIVE)/topmetal2_space.log 2>&1 || status=$$?; \
	markers=$$(grep -c "<category>'TM2.bR'</category>" $(ECO_NEGATIVE)/topmetal2_space.lyrdb || true); \
	echo "topmetal2 space: $$markers markers of TM2.bR in release 1.4's top" >> $(ECO_NEGATIVE)/topmetal2_space.log; \
	[ "$$markers" = 0 ] || status=1; \
	$(call eco_expect,topmetal2-space,$(ECO_NEGATIVE)/topmetal2_space.log,'^topmetal2 space: 14 markers'); \
	exit $$failed

# PICTURE
doc/images/lira_acc_1_5_eco.png: $(call sums,flow/eco_image.tcl flow/common.tcl $(ECO_TOP)/final.def $(ECO_TOP)/eco_changes.txt)
	mkdir -p $(@D) build/eco/image
	LEVEL=lira_acc OUT_DIR=build/eco/image THREADS=$(PNR_THREADS) DEF=$(ECO_TOP)/final.def CHANGES=$(ECO_TOP)/eco_changes.txt \
		BLOCK_LEFS="$(PART_LEF)" IMAGE=$@ WIDTH=1000 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/eco_image.tcl > build/eco/image/image.log 2>&1 || \
		{ tail -n 20 build/eco/image/image.log; exit 1; }

# The supply bridges beside the north VSS tap at x = 550 um and the bus slots at x = 846 um
doc/images/lira_acc_1_5_supply.png: $(call sums,scripts/eco_supply_image.py $(ECO_TOP)/final.gds $(TOP_LAYOUT)/final.gds)
	mkdir -p $(@D) build/eco/image
	klayout -zz -r scripts/eco_supply_image.py -rd old=$(TOP_LAYOUT)/final.gds -rd new=$(ECO_TOP)/final.gds \
		-rd box="500 2340 900 2491.02" -rd image=$@ -rd width=1000 > build/eco/image/supply.log 2>&1 || \
		{ tail -n 20 build/eco/image/supply.log; exit 1; }

eco-images: doc/images/lira_acc_1_5_eco.png doc/images/lira_acc_1_5_supply.png
