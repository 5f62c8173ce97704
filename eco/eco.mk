# DROPPED PUSH FLAG, RELEASE 1.5
# The frozen sources stay as they are. Every target here works on a copy in build/eco/src
# with the patches applied, so make still rebuilds release 1.4 from the checkout.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_DESIGN = designs/lira_acc_eco.json
ECO_PATCHES ?= eco/rtl.patch eco/bench.patch eco/model.patch
ECO_NEW_TESTS = drop_error
ECO_CASES = $(ECO_NEW_TESTS:%=eco/cases/%.hex)
ECO_PERIOD = +period_ns=6.45
ECO_TOP_FILES = $(TOP_FILES:%=$(ECO_SRC)/%)
ECO_FILES = $(SIM_MODELS:tb/%=$(ECO_SRC)/tb/%) $(ECO_TOP_FILES) $(BENCH_FILES:%=$(ECO_SRC)/%)

# The bench's runs, one plusargs line each, as sign-off reads them from the design file
eco_runs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN)

.PHONY: eco-src eco-model eco-cases eco-sim eco-verilator eco-four-state eco-mutants eco-synth eco-check

# PATCHED COPY
# A patch that does not apply exactly stops the target. The release's scenarios are written
# again from the patched model, which changes their ID reads.
eco_apply = for patch in $(2); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch; done

ECO_SRC_STAMP := $(call stamp,eco-src,$(ECO_PATCHES) $(ECO_CASES) $(ECO_DESIGN) \
	$(shell find rtl tb model tests/cases tests/model -type f | sort))

eco-src: $(ECO)/files.f

$(ECO)/files.f: $(ECO_SRC_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases tests/model $(ECO_SRC)/tests/
	$(call eco_apply,$(ECO_SRC),$(ECO_PATCHES))
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO)/cases.log
	python3 $(ECO_SRC)/model/gen_saturation.py --out $(ECO_SRC)/tests/cases >> $(ECO)/cases.log
	cp $(ECO_CASES) $(ECO_SRC)/tests/cases/
	$(eco_merged_case)
	printf '%s\n' $(ECO_FILES) > $@

$(ECO_TOP_FILES): $(ECO)/files.f ;

# Sign-off runs a bench twelve times at most, so the new scenario runs after reg_reset, the
# shortest run of one scenario, as one case.
ECO_MERGED_CASE = $(ECO_SRC)/tests/cases/reg_reset_drop_error.hex
define eco_merged_case
tail -n 1 $(ECO_SRC)/tests/cases/reg_reset.hex | grep -qx '0\{40\}' || \
	{ echo "reg_reset.hex does not end with the end command"; exit 1; }
{ echo "// reg_reset, then drop_error, as one run; written by eco/eco.mk"; \
  grep -v '^//' $(ECO_SRC)/tests/cases/reg_reset.hex | sed '$$d'; \
  grep -v '^//' eco/cases/drop_error.hex; } > $(ECO_MERGED_CASE)
endef

# MODEL
eco-model: eco-src
	python3 $(ECO_SRC)/tests/model/test_model.py

# NEW SCENARIO
# Written from the patched model into eco/cases, where it is committed.
eco-cases: eco-src
	python3 eco/gen_drop_error.py --model $(ECO_SRC)/model --out eco/cases

# SIMULATION
# Every run of the design file, as in make sim: a run passes when the simulator exits 0 and
# the bench's last line is BENCH PASS. Every run is made, and the target fails at the end if
# any failed or if the design file does not give twelve.
eco_check_run = if [ $$status -ne 0 ] || ! $(2) $(1) | tail -n 1 | grep -qx 'BENCH PASS'; then \
	  tail -n 5 $(1); echo "run $$test failed with exit status $$status"; failed=1; \
	else echo "run $$test: $$($(2) $(1) | tail -n 1), $$(($$(date +%s%N) / 1000000 - start)) ms"; fi

# $(call eco_each_run,COMMAND,LOG_FOLDER,LOG_FILTER); COMMAND sees $$plusargs and $$log
define eco_each_run
runs=$$($(eco_runs)); \
[ $$(echo "$$runs" | wc -l) -eq 12 ] || { echo "$(ECO_DESIGN) gives $$(echo "$$runs" | wc -l) runs, not 12"; exit 1; }; \
failed=0; \
while IFS= read -r plusargs; do \
  test=$${plusargs%% *}; test=$${test#+test=}; log=$(2)/$$test.log; \
  start=$$(($$(date +%s%N) / 1000000)); status=0; \
  $(1) || status=$$?; \
  $(call eco_check_run,$$log,$(3)); \
done <<< "$$runs"; \
exit $$failed
endef

eco-sim: eco-src
	mkdir -p $(ECO)/sim
	$(call eco_each_run,$(call simulate,$(ECO)/files.f,lira_acc_tb,$$plusargs $(ECO_PERIOD),$$log),$(ECO)/sim,cat)

# The same runs on a Verilator build of the bench, as sign-off builds it. Verilator's own lines
# after the bench's last one begin with "- " and are left out of the last-line test, which the
# other simulator's logs never hold.
ECO_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL

eco-verilator: eco-src
	rm -rf $(ECO)/verilator
	mkdir -p $(ECO)/verilator
	$(ECO_VERILATOR) --top-module lira_acc_tb -f $(ECO)/files.f --Mdir $(ECO)/verilator/obj \
	  -o lira_acc_tb > $(ECO)/verilator/build.log 2>&1 || { tail -n 20 $(ECO)/verilator/build.log; exit 1; }
	$(call eco_each_run,$(ECO)/verilator/obj/lira_acc_tb +verilator+quiet $$plusargs $(ECO_PERIOD) > $$log 2>&1,$(ECO)/verilator,grep -v '^- ')

# FOUR-STATE SIMULATION
# The project's idle four-state run on the patched RTL of the top.
eco-four-state: eco-src
	python3 scripts/four_state.py --level lira_acc --name eco_rtl --design $(ECO_DESIGN) \
	  --out $(ECO)/four_state --run '$(FOUR_STATE_RUN)'

# MUTANTS
# Each mutant is a patch on top of the ECO's patches and must make the new scenario fail. The
# target fails if any mutant survives or does not build, and also if the unmutated copy fails
# that scenario.
ECO_MUTANTS ?= $(wildcard eco/mutants/*.patch)
ECO_MUTANT_TEST ?= drop_error
ECO_MUTANT_ARGS = +test=$(ECO_MUTANT_TEST) +case_dir=$(ECO_SRC)/tests/cases $(ECO_PERIOD)

eco-mutants: eco-src
	[ -n "$(ECO_MUTANTS)" ] || { echo "no mutant patches given"; exit 1; }
	rm -rf $(ECO)/mutants
	mkdir -p $(ECO)/mutants
	status=0; \
	$(call simulate,$(ECO)/files.f,lira_acc_tb,$(ECO_MUTANT_ARGS),$(ECO)/mutants/none.log) || status=$$?; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(ECO)/mutants/none.log | grep -qx 'BENCH PASS'; then \
	  echo "the unmutated copy fails $(ECO_MUTANT_TEST)"; exit 1; \
	fi
	survived=0; caught=0; \
	for mutant in $(ECO_MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  copy=$(ECO)/mutants/$$name; \
	  mkdir -p $$copy; \
	  cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$copy/; \
	  $(call eco_apply,$$copy,$$mutant); \
	  sed 's|^$(ECO_SRC)/|'$$copy'/|' $(ECO)/files.f > $$copy/files.f; \
	  status=0; \
	  $(call simulate,$$copy/files.f,lira_acc_tb,$(ECO_MUTANT_ARGS),$$copy/run.log) || status=$$?; \
	  if ! grep -q '^running ' $$copy/run.log; then \
	    tail -n 5 $$copy/run.log; echo "mutant $$name did not run"; survived=1; \
	  elif [ $$status -eq 0 ] && tail -n 1 $$copy/run.log | grep -qx 'BENCH PASS'; then \
	    echo "mutant $$name survived"; survived=1; \
	  else \
	    caught=$$((caught + 1)); \
	    echo "mutant $$name caught: $$(grep -m 1 'BENCH FAIL' $$copy/run.log || tail -n 1 $$copy/run.log)"; \
	  fi; \
	done; \
	echo "$$caught of $(words $(ECO_MUTANTS)) mutants caught"; \
	exit $$survived

# THE ECO'S SOURCE CHECKS
# Run by make check, and so in CI.
eco-check: eco-model eco-sim eco-verilator eco-four-state eco-mutants

check: eco-check

# SYNTHESIS OF THE CHANGED RTL
# The same script and constraints as the release's synthesis of the top, on the patched copy,
# with the partition as a black box.
ECO_SYNTH = $(ECO)/synth
ECO_SYNTH_STAMP := $(call stamp,eco-synth,eco/rtl.patch $(TOP_FILES) constraints/lira_acc.sdc $(SYNTH_COMMAND_FILES))

$(ECO_SYNTH)/lira_acc/lira_acc.v: $(ECO_SYNTH_STAMP) | $(ECO)/files.f
	mkdir -p $(@D)
	printf '%s\n' $(ECO_TOP_FILES) > $(@D)/files.f
	$(call synthesize,lira_acc,$(@D)/files.f,constraints/lira_acc.sdc,$(@D),lira_part) || \
	  { tail -n 20 $(@D)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)/lira_acc/lira_acc.v
