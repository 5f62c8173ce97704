# SATURATING SUMS, RELEASE 1.3
# The frozen sources stay as they are. Every target here works on a copy in build/eco/src
# with the patches applied, so make still rebuilds release 1.2 from the checkout.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch eco/model.patch
ECO_NEW_TESTS = saturation
ECO_CASES = $(ECO_NEW_TESTS:%=eco/cases/%.hex)
ECO_TESTS ?= $(TESTS) $(ECO_NEW_TESTS) mbist_faults_saturation
ECO_PLUSARGS = +case_dir=$(ECO_SRC)/tests/cases +period_ns=6.45
ECO_FILES = $(SIM_MODELS:tb/%=$(ECO_SRC)/tb/%) $(TOP_FILES:%=$(ECO_SRC)/%) $(BENCH_FILES:%=$(ECO_SRC)/%)

.PHONY: eco-src eco-bench eco-model eco-cases eco-sim eco-verilator eco-four-state eco-mutants

# PATCHED COPY
# A patch that does not apply exactly stops the target.
eco_apply = for patch in $(2); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch; done

# The copy is made again when the content of a patch or a copied file changes.
ECO_SRC_STAMP := $(call stamp,eco-src,$(ECO_PATCHES) $(ECO_CASES) tests/cases/mbist_faults.hex \
	$(shell find rtl tb model tests/cases tests/model -type f | sort))
ECO_PART_FILES = $(PART_FILES:%=$(ECO_SRC)/%)
ECO_TOP_FILES = $(TOP_FILES:%=$(ECO_SRC)/%)

eco-src: $(ECO)/files.f

$(ECO)/files.f: $(ECO_SRC_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases tests/model $(ECO_SRC)/tests/
	$(call eco_apply,$(ECO_SRC),$(ECO_PATCHES))
	cp $(ECO_CASES) $(ECO_SRC)/tests/cases/
	$(eco_merged_case)
	printf '%s\n' $(ECO_FILES) > $@

$(ECO_PART_FILES) $(ECO_TOP_FILES): $(ECO)/files.f ;

# The bench's copy also holds the new scenarios. Sign-off runs a bench twelve times at most, so
# its runs take the saturation scenario after mbist_faults, the shortest, in one run.
ECO_MERGED_CASE = $(ECO_SRC)/tests/cases/mbist_faults_saturation.hex
define eco_merged_case
{ echo "// mbist_faults, then saturation, as one run; written by eco/eco.mk"; \
  grep -v '^//' tests/cases/mbist_faults.hex | sed '$$d'; \
  grep -v '^//' eco/cases/saturation.hex; } > $(ECO_MERGED_CASE)
tail -n 1 tests/cases/mbist_faults.hex | grep -qx '0\{40\}' || \
	{ echo "mbist_faults.hex does not end with the end command"; exit 1; }
endef

eco-bench: eco-src

# MODEL
eco-model: eco-src
	python3 $(ECO_SRC)/tests/model/test_model.py

# NEW SCENARIOS
# Written from the patched model into eco/cases, where they are committed.
eco-cases: eco-src
	python3 eco/gen_saturation.py --model $(ECO_SRC)/model --out eco/cases

# SIMULATION
# A run passes when the simulator exits 0 and the bench's last line is BENCH PASS, as in make
# sim. Every run is made, and the target fails at the end if any failed.
eco_check_run = if [ $$status -ne 0 ] || ! $(2) $(1) | tail -n 1 | grep -qx 'BENCH PASS'; then \
	  tail -n 5 $(1); echo "run $$test failed with exit status $$status"; failed=1; \
	else echo "run $$test: $$($(2) $(1) | tail -n 1)"; fi

eco-sim: eco-bench
	mkdir -p $(ECO)/sim
	failed=0; \
	for test in $(ECO_TESTS); do \
	  status=0; \
	  $(call simulate,$(ECO)/files.f,lira_acc_tb,+test=$$test $(ECO_PLUSARGS),$(ECO)/sim/$$test.log) || status=$$?; \
	  $(call eco_check_run,$(ECO)/sim/$$test.log,cat); \
	done; \
	exit $$failed

# The same runs on a Verilator build of the bench, as sign-off builds it. Verilator's own lines
# after the bench's last one begin with "- " and are left out of the last-line test, which the
# other simulator's logs never hold.
ECO_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL

eco-verilator: eco-bench
	rm -rf $(ECO)/verilator
	mkdir -p $(ECO)/verilator
	$(ECO_VERILATOR) --top-module lira_acc_tb -f $(ECO)/files.f --Mdir $(ECO)/verilator/obj \
	  -o lira_acc_tb > $(ECO)/verilator/build.log 2>&1 || { tail -n 20 $(ECO)/verilator/build.log; exit 1; }
	failed=0; \
	for test in $(ECO_TESTS); do \
	  status=0; \
	  $(ECO)/verilator/obj/lira_acc_tb +verilator+quiet +test=$$test $(ECO_PLUSARGS) > $(ECO)/verilator/$$test.log 2>&1 || status=$$?; \
	  $(call eco_check_run,$(ECO)/verilator/$$test.log,grep -v '^- '); \
	done; \
	exit $$failed

# FOUR-STATE SIMULATION
# The project's idle four-state run on the patched RTL of both levels.
eco_file_list = python3 -c 'import json, sys; print(json.dumps({"files": sys.argv[1:]}))'

eco-four-state: eco-src
	mkdir -p $(ECO)/four_state
	$(eco_file_list) $(PART_FILES:%=$(ECO_SRC)/%) > $(ECO)/four_state/lira_part.json
	$(eco_file_list) $(TOP_FILES:%=$(ECO_SRC)/%) > $(ECO)/four_state/lira_acc.json
	failed=0; \
	for level in lira_part lira_acc; do \
	  python3 scripts/four_state.py --level $$level --name eco_rtl --design $(ECO)/four_state/$$level.json \
	    --out $(ECO)/four_state --run '$(FOUR_STATE_RUN)' || failed=1; \
	done; \
	exit $$failed

# MUTANTS
# Each mutant is a patch on top of the ECO's patches and must make the new scenario fail. The
# target fails if any mutant survives or does not build, and also if the unmutated copy fails
# that scenario.
ECO_MUTANTS ?= $(wildcard eco/mutants/*.patch)
ECO_MUTANT_TEST ?= saturation

eco-mutants: eco-bench
	[ -n "$(ECO_MUTANTS)" ] || { echo "no mutant patches given"; exit 1; }
	rm -rf $(ECO)/mutants
	mkdir -p $(ECO)/mutants
	status=0; \
	$(call simulate,$(ECO)/files.f,lira_acc_tb,+test=$(ECO_MUTANT_TEST) $(ECO_PLUSARGS),$(ECO)/mutants/none.log) || status=$$?; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(ECO)/mutants/none.log | grep -qx 'BENCH PASS'; then \
	  echo "the unmutated copy fails $(ECO_MUTANT_TEST)"; exit 1; \
	fi
	survived=0; \
	for mutant in $(ECO_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  copy=$(ECO)/mutants/$$name; \
	  mkdir -p $$copy; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$copy/; \
	  $(call eco_apply,$$copy,$$mutant); \
	  sed 's|^$(ECO_SRC)/|'$$copy'/|' $(ECO)/files.f > $$copy/files.f; \
	  status=0; \
	  $(call simulate,$$copy/files.f,lira_acc_tb,+test=$(ECO_MUTANT_TEST) $(ECO_PLUSARGS),$$copy/run.log) || status=$$?; \
	  if ! grep -q '^running ' $$copy/run.log; then \
	    tail -n 5 $$copy/run.log; echo "mutant $$name did not run"; survived=1; \
	  elif [ $$status -eq 0 ] && tail -n 1 $$copy/run.log | grep -qx 'BENCH PASS'; then \
	    echo "mutant $$name survived"; survived=1; \
	  else \
	    echo "mutant $$name caught: $$(grep -m 1 'BENCH FAIL' $$copy/run.log || tail -n 1 $$copy/run.log)"; \
	  fi; \
	done; \
	exit $$survived

# SYNTHESIS OF THE CHANGED RTL
# The same script and constraints as the release's synthesis, on the patched copy.
ECO_SYNTH = $(ECO)/synth

$(ECO_SYNTH)/lira_part/lira_part.v: $(call sums,$(ECO_PART_FILES) constraints/lira_part.sdc $(SYNTH_COMMAND_FILES))
	mkdir -p $(@D)
	printf '%s\n' $(ECO_PART_FILES) > $(@D)/files.f
	$(call synthesize,lira_part,$(@D)/files.f,constraints/lira_part.sdc,$(@D))

$(ECO_SYNTH)/lira_acc/lira_acc.v: $(call sums,$(ECO_TOP_FILES) constraints/lira_acc.sdc $(SYNTH_COMMAND_FILES))
	mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_FILES) > $(@D)/files.f
	$(call synthesize,lira_acc,$(@D)/files.f,constraints/lira_acc.sdc,$(@D),lira_part)

.PHONY: eco-synth eco-part eco-top eco-layout eco-signoff eco-checks eco-scan eco-handoff
eco-synth: $(ECO_SYNTH)/lira_part/lira_part.v $(ECO_SYNTH)/lira_acc/lira_acc.v

# CONES
# The changed logic of each level, from the release's netlist, the changed RTL's netlist and the
# release's routed netlist. The endpoints that the patch changes are named; every other
# endpoint must keep its function.
ECO_CONES = $(ECO)/cones
ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach master,1P_256x64 1P_64x64 2P_256x32,$(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_$(master)_c2_bm_bist.lef)
ECO_LIB = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_ENDPOINTS_lira_part = 'u_accum.u_accum_p*.u_macro/A_DIN*'
ECO_ENDPOINTS_lira_acc = 'u_settings.acc_rdata[6]$$_DFFE_PP_/D'

# $(call eco_cones,LEVEL,ROUTED_NETLIST,EXTRA_LEFS)
eco_cones = mkdir -p $(ECO_CONES) && python3 flow/eco_cones.py --top $(1) --old build/synth/$(1)/$(1).v \
	--new $(ECO_SYNTH)/$(1)/$(1).v --routed $(2) $(foreach lef,$(ECO_LEFS) $(3),--lef $(lef)) --lib $(ECO_LIB) \
	$(foreach point,$(ECO_ENDPOINTS_$(1)),--endpoint $(point)) --tcl $(ECO_CONES)/$(1).tcl \
	--summary $(ECO_CONES)/$(1).json

$(ECO_CONES)/lira_part.tcl: $(call sums,flow/eco_cones.py build/synth/lira_part/lira_part.v \
		$(ECO_SYNTH)/lira_part/lira_part.v $(PART_LAYOUT)/final.v)
	$(call eco_cones,lira_part,$(PART_LAYOUT)/final.v)

$(ECO_CONES)/lira_acc.tcl: $(call sums,flow/eco_cones.py build/synth/lira_acc/lira_acc.v \
		$(ECO_SYNTH)/lira_acc/lira_acc.v $(TOP_LAYOUT)/final.v $(PART_LEF))
	$(call eco_cones,lira_acc,$(TOP_LAYOUT)/final.v,$(PART_LEF))

# LAYOUT
# Each level's ECO starts from the release's finished database and writes its final database,
# netlist, GDS, scan chains and the frozen check's exceptions; the partition then writes its
# views, one corner a session. The top's fill goes into its GDS as in the release.
ECO_LAYOUT = $(ECO)/layout
ECO_PART = $(ECO_LAYOUT)/lira_part
ECO_TOP = $(ECO_LAYOUT)/lira_acc
ECO_PART_LEF = $(ECO_PART)/lira_part.lef
ECO_PART_LIBS = $(ECO_PART)/lira_part_slow.lib $(ECO_PART)/lira_part_typ.lib $(ECO_PART)/lira_part_fast.lib

# $(call eco_stage,LEVEL,SCRIPT,LOG,SETTINGS)
eco_stage = mkdir -p $(ECO_LAYOUT)/$(1) && LEVEL=$(1) OUT_DIR=$(ECO_LAYOUT)/$(1) $(4) THREADS=$(PNR_THREADS) \
	$(PNR) flow/$(2).tcl > $(ECO_LAYOUT)/$(1)/$(3).log 2>&1 || \
	{ tail -n 20 $(ECO_LAYOUT)/$(1)/$(3).log; echo "$(1) $(3) stopped"; exit 1; }

ECO_PART_SETTINGS = SDC=$(PART_SDC) START_DB=$(PART_LAYOUT)/final.odb START_CHAINS=$(PART_LAYOUT)/scan_chains.txt \
	PATCH=$(ECO_CONES)/lira_part.tcl
ECO_TOP_SETTINGS = SDC=$(TOP_SDC) START_DB=$(TOP_LAYOUT)/final.odb START_CHAINS=$(TOP_LAYOUT)/scan_chains.txt \
	PATCH=$(ECO_CONES)/lira_acc.tcl BLOCK_LEFS="$(ECO_PART_LEF)" BLOCK_LIBS="$(ECO_PART)/lira_part_slow.lib" \
	BLOCK_GDS="$(ECO_PART)/final.gds"
ECO_OUTPUTS = final.odb final.def final.v final.gds scan_chains.txt eco_frozen.toml

$(ECO_OUTPUTS:%=$(ECO_PART)/%) &: $(call sums,$(LAYOUT_SCRIPTS) flow/eco_function.tcl flow/stream.py flow/lira_part.tcl \
		$(PART_LAYOUT)/final.odb $(PART_LAYOUT)/scan_chains.txt $(ECO_CONES)/lira_part.tcl $(PART_SDC))
	$(call eco_stage,lira_part,eco_function,eco,$(ECO_PART_SETTINGS) CORNERS="$(REPAIR_CORNERS)")

$(ECO_PART_LEF) $(ECO_PART_LIBS) &: $(call sums,$(LAYOUT_SCRIPTS) flow/views.tcl flow/lira_part.tcl $(ECO_PART)/final.odb $(PART_SDC))
	$(call eco_stage,lira_part,views,views_slow,SDC=$(PART_SDC) CORNERS=slow)
	$(call eco_stage,lira_part,views,views_typ,SDC=$(PART_SDC) CORNERS=typ)
	$(call eco_stage,lira_part,views,views_fast,SDC=$(PART_SDC) CORNERS=fast)

$(ECO_OUTPUTS:%=$(ECO_TOP)/%) &: $(call sums,$(LAYOUT_SCRIPTS) flow/eco_function.tcl flow/stream.py flow/fill.py \
		flow/fill.json flow/lira_acc.tcl $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/scan_chains.txt \
		$(ECO_CONES)/lira_acc.tcl $(TOP_SDC) $(ECO_PART_LEF) $(ECO_PART_LIBS) $(ECO_PART)/final.gds)
	$(call eco_stage,lira_acc,eco_function,eco,$(ECO_TOP_SETTINGS) CORNERS="$(REPAIR_CORNERS)")
	klayout -zz -r flow/fill.py -rd gds=$(ECO_TOP)/final.gds -rd rule_file=flow/fill.json \
		-rd threads=$(PNR_THREADS) > $(ECO_TOP)/fill.log 2>&1 || \
		{ tail -n 20 $(ECO_TOP)/fill.log; echo "lira_acc fill stopped"; exit 1; }

eco-part: $(ECO_OUTPUTS:%=$(ECO_PART)/%) $(ECO_PART_LEF) $(ECO_PART_LIBS)
eco-top: $(ECO_OUTPUTS:%=$(ECO_TOP)/%)
eco-layout: eco-part eco-top

# SIGN-OFF OF RELEASE 1.3
# Both levels under their ECO configurations, then the project's own checks on what those runs
# read. A failure stops nothing until the end. The run records its figures in runs/signoff.csv.
ECO_SIGNOFF_PART = build/signoff/lira_part-eco
ECO_SIGNOFF_TOP = build/signoff/lira_acc-eco
ECO_CHECKS = $(ECO)/checks
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CHECK_PART_OUT=$(ECO_SIGNOFF_PART) CHECK_TOP_OUT=$(ECO_SIGNOFF_TOP) \
	CHECK_PART_LEF=$(ECO_PART_LEF) TRUNK_PART_DEF=$(ECO_PART)/final.def TRUNK_TOP_DEF=$(ECO_TOP)/final.def \
	UTIL_PART_DEF=$(ECO_PART)/final.def UTIL_TOP_DEF=$(ECO_TOP)/final.def UTIL_PART_LEF=$(ECO_PART_LEF)
ECO_OWN_CHECKS = eco-verify eco-negative eco-scan eco-equiv eco-four-state-netlists eco-release-checks

eco-signoff: eco-layout eco-src
	failed=0; \
	$(SIGNOFF) --record signoff/lira_part.eco.toml || failed=1; \
	$(SIGNOFF) --record signoff/lira_acc.eco.toml || failed=1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) || failed=1; \
	exit $$failed

# The release's checks of flat timing, the clock trunk, current density and utilization, on the
# ECO's layouts and sign-off runs. Utilization is read from the final layouts, fill left out.
eco-release-checks:
	$(MAKE) -k check-flat check-trunk check-em check-util $(ECO_CHECK_SETTINGS)

# FUNCTION
# Every endpoint of each level's final netlist against the changed RTL's netlist, by random
# patterns: a quick test of the patch, which sign-off's equiv and rtl checks prove.
.PHONY: eco-verify eco-four-state-netlists
eco_verify = python3 flow/eco_verify.py --top $(1) --new $(ECO_SYNTH)/$(1)/$(1).v --final $(2) \
	$(foreach lef,$(ECO_LEFS) $(3),--lef $(lef)) --lib $(ECO_LIB)

eco-verify: $(ECO_PART)/final.v $(ECO_TOP)/final.v
	failed=0; \
	$(call eco_verify,lira_part,$(ECO_PART)/final.v) || failed=1; \
	$(call eco_verify,lira_acc,$(ECO_TOP)/final.v,$(ECO_PART_LEF)) || failed=1; \
	exit $$failed

# The final netlists of both levels in four-state simulation, the top's with the partition's.
eco-four-state-netlists: $(ECO_PART)/final.v $(ECO_TOP)/final.v
	failed=0; \
	python3 scripts/four_state.py --level lira_part --name eco_netlist --netlist $(ECO_PART)/final.v \
	  --out $(ECO)/four_state --run '$(FOUR_STATE_RUN)' || failed=1; \
	python3 scripts/four_state.py --level lira_acc --name eco_netlist --netlist $(ECO_TOP)/final.v \
	  --netlist $(ECO_PART)/final.v --out $(ECO)/four_state --run '$(FOUR_STATE_RUN)' || failed=1; \
	exit $$failed

# SCAN SHIFT
# Every chain of the ECO's final netlists, new registers included, shifts a pattern through.
eco-scan: $(ECO_PART)/final.v $(ECO_PART)/scan_chains.txt $(ECO_TOP)/final.v $(ECO_TOP)/scan_chains.txt
	$(scan_shift) --top lira_part --netlist $(ECO_PART)/final.v \
		--chains $(ECO_PART)/scan_chains.txt --out $(ECO)/scan/lira_part
	$(scan_shift) --top lira_acc --netlist $(ECO_TOP)/final.v --netlist $(ECO_PART)/final.v \
		--chains $(ECO_TOP)/scan_chains.txt \
		$(foreach part,0 1 2 3,--chains $(ECO_PART)/scan_chains.txt:u_part$(part):$(shell echo $$((4 * $(part))))) \
		--out $(ECO)/scan/lira_acc

# EQUIVALENCE
# The final netlists against the patched RTL, as the release's equivalence targets prove theirs,
# with hints from the changed RTL's synthesis.
.PHONY: eco-equiv eco-equiv-part eco-equiv-top
eco-equiv: eco-equiv-part eco-equiv-top
eco-equiv-part eco-equiv-top: EQUIV_DIR = $(ECO)/equiv

eco_equiv_synthesis_call = $(call synthesize,$(1),$(ECO_SYNTH)/$(1)/files.f,$(2),$(ECO)/equiv/$(1)/synth,$(3))
define eco_equiv_synthesize
mkdir -p $(ECO)/equiv/$(1)/synth
rm -rf $(ECO)/equiv/$(1)/in/stages
$(subst tools/synth.tcl,tools/equiv/stages.tcl $(ECO)/equiv/$(1)/in/stages tools/synth.tcl,$(eco_equiv_synthesis_call)) || \
	{ tail -n 20 $(ECO)/equiv/$(1)/synth/synth.log; exit 1; }
endef

$(ECO)/equiv/lira_part/in/stages/ladder.txt: $(ECO_SYNTH)/lira_part/lira_part.v tools/equiv/stages.tcl
	$(call eco_equiv_synthesize,lira_part,constraints/lira_part.sdc)

$(ECO)/equiv/lira_acc/in/stages/ladder.txt: $(ECO_SYNTH)/lira_acc/lira_acc.v tools/equiv/stages.tcl
	$(call eco_equiv_synthesize,lira_acc,constraints/lira_acc.sdc,lira_part)

eco-equiv-part: $(ECO_PART)/final.v $(ECO)/equiv/lira_part/in/stages/ladder.txt
	$(call equiv_check,lira_part,$(ECO_PART)/final.v,core_clk,$(EQUIV_PART_X),$(ECO_PART_FILES))

eco-equiv-top: $(ECO_TOP)/final.v $(ECO)/equiv/lira_acc/in/stages/ladder.txt
	$(call equiv_check,lira_acc,$(ECO_TOP)/final.v,core_clk reg_clk,$(EQUIV_TOP_X),$(ECO_TOP_FILES),lira_part)

# HAND-OFF OF RELEASE 1.3
# The release's hand-off steps on the ECO's layouts, sign-off runs and supply reading. The ECO's
# outputs are made by the targets above and are not made again by the release's layout rules.
ECO_HANDOFF = $(ECO)/handoff
ECO_MADE = $(ECO_OUTPUTS:%=$(ECO_PART)/%) $(ECO_OUTPUTS:%=$(ECO_TOP)/%) $(ECO_PART_LEF) $(ECO_PART_LIBS)

eco-handoff: eco-layout
	$(MAKE) handoff PART_LAYOUT=$(ECO_PART) TOP_LAYOUT=$(ECO_TOP) HANDOFF=$(ECO_HANDOFF) \
		HANDOFF_SIGNOFF_PART=$(ECO_SIGNOFF_PART) HANDOFF_SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) \
		CHECKS=$(ECO_CHECKS) CHECK_PART_LEF=$(ECO_PART_LEF) $(ECO_MADE:%=-o %)

# PICTURE
# The partition after its ECO with the macros and only the cells that the ECO added, the names
# that its final DEF holds and the release's does not, fill left out.
def_cells = awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && /^ *- / && $$3 !~ /fill/ {print $$2}' $(1) | sort

$(ECO)/images/lira_part_new.txt: $(PART_LAYOUT)/final.def $(ECO_PART)/final.def
	mkdir -p $(@D)
	$(call def_cells,$(PART_LAYOUT)/final.def) > $(@D)/lira_part_start.txt
	$(call def_cells,$(ECO_PART)/final.def) > $(@D)/lira_part_eco.txt
	comm -13 $(@D)/lira_part_start.txt $(@D)/lira_part_eco.txt > $@

.PHONY: eco-images
eco-images: doc/images/lira_part_1_3.png

doc/images/lira_part_1_3.png: flow/eco_image.tcl flow/common.tcl $(ECO_PART)/final.def $(ECO)/images/lira_part_new.txt
	LEVEL=lira_part OUT_DIR=$(ECO)/images THREADS=$(PNR_THREADS) DEF=$(ECO_PART)/final.def \
		NEW_CELLS=$(ECO)/images/lira_part_new.txt IMAGE=$@ WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/eco_image.tcl > $(ECO)/images/image.log 2>&1 || \
		{ tail -n 20 $(ECO)/images/image.log; exit 1; }

# NEGATIVE RUNS OF THE ECO'S OWN TESTS
# eco_verify must fail on the release's final netlist, which lacks the patch; the cones must not
# be taken when the changed endpoints are not given. Each run passes only when the test exits
# non-zero and prints the line that the break causes.
.PHONY: eco-negative
eco-negative: $(PART_LAYOUT)/final.v $(ECO_SYNTH)/lira_part/lira_part.v
	mkdir -p $(ECO)/negative
	status=0; $(call eco_verify,lira_part,$(PART_LAYOUT)/final.v) > $(ECO)/negative/verify.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^eco verify lira_part: .* 256 differ, 36 missing$$' $(ECO)/negative/verify.log; then \
	  echo "negative eco-verify: PASS (the release's netlist fails: $$(tail -n 1 $(ECO)/negative/verify.log))"; \
	else echo "negative eco-verify: FAIL"; tail -n 3 $(ECO)/negative/verify.log; exit 1; fi
	status=0; python3 flow/eco_cones.py --top lira_part --old build/synth/lira_part/lira_part.v \
	  --new $(ECO_SYNTH)/lira_part/lira_part.v --routed $(PART_LAYOUT)/final.v $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	  --lib $(ECO_LIB) --tcl $(ECO)/negative/cones.tcl --summary $(ECO)/negative/cones.json \
	  > $(ECO)/negative/cones.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^256 endpoints differ in function but are not given' $(ECO)/negative/cones.log; then \
	  echo "negative eco-cones: PASS (no endpoints given: $$(head -c 60 $(ECO)/negative/cones.log))"; \
	else echo "negative eco-cones: FAIL"; tail -n 3 $(ECO)/negative/cones.log; exit 1; fi

# QUICK CHECKS
# Sign-off's lock, design, bench, coverage and mutant checks of both levels under the ECO
# configurations, on the patched copy; they need no layout.
.PHONY: eco-check
eco-check: eco-src
	failed=0; \
	$(SIGNOFF) signoff/lira_part.eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-check/part-eco || failed=1; \
	$(SIGNOFF) signoff/lira_acc.eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-check/top-eco || failed=1; \
	exit $$failed
