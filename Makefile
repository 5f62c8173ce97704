SHELL = bash
.SHELLFLAGS = -eu -o pipefail -c
.DEFAULT_GOAL = all
.DELETE_ON_ERROR:

include tools/tools.mk
include scripts/checks.mk
include scripts/negative.mk
-include flow/flow.mk
-include flow/handoff.mk
-include tools/equiv.mk

# SOURCES
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
TOP_FILES := $(call json_list,design.json,["files"])
BENCH_FILES := $(call json_list,design.json,["bench"]["files"])
TESTS := $(patsubst +test=%,%,$(call json_list,design.json,["bench"]["plusargs"]))
PART_FILES := $(call json_list,designs/lira_part.json,["files"])
CASES := $(wildcard tests/cases/*.hex)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, never on their dates: each stamp
# holds the hashes of its inputs and is rewritten only when they differ.
STAMPS = build/stamps
stamp = $(shell mkdir -p $(STAMPS) && sha256sum /dev/null $(2) | sha256sum > $(STAMPS)/$(1).next && \
	{ if cmp -s $(STAMPS)/$(1).next $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).next; \
	else mv $(STAMPS)/$(1).next $(STAMPS)/$(1).sha; fi; } && \
	echo $(STAMPS)/$(1).sha)

# RESULTS
.PHONY: all cases sim synth-part synth-top check check-part check-top early signoff handoff
all: sim synth-part synth-top $(FLOW_TARGETS)

# SCENARIOS
cases:
	python3 model/gen_cases.py
	python3 model/gen_saturation.py

# SIMULATION
SIM_STAMP := $(call stamp,sim,$(TOP_FILES) $(BENCH_FILES) $(CASES) $(SIM_MODELS) $(SIM_COMMAND_FILES))

build/sim/files.f: $(SIM_STAMP)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(TOP_FILES) $(BENCH_FILES) > $@

# A run passes when the simulator exits 0, which it does not after a failed assertion, and
# the bench's last line is BENCH PASS.
build/sim/%.log: build/sim/files.f
	status=0; $(call simulate,$<,lira_acc_tb,+test=$* +period_ns=6.45,$@.run) || status=$$?; \
	if [ $$status -ne 0 ] || ! tail -n 1 $@.run | grep -qx 'BENCH PASS'; then \
	  tail -n 20 $@.run; echo "run $* failed with exit status $$status"; exit 1; \
	fi
	mv $@.run $@

sim: $(TESTS:%=build/sim/%.log)

# SYNTHESIS
SYNTH_PART_STAMP := $(call stamp,synth-part,$(PART_FILES) constraints/lira_part.sdc $(SYNTH_COMMAND_FILES))
SYNTH_TOP_STAMP := $(call stamp,synth-top,$(TOP_FILES) constraints/lira_acc.sdc $(SYNTH_COMMAND_FILES))

build/synth/lira_part/lira_part.v: $(SYNTH_PART_STAMP)
	mkdir -p $(@D)
	printf '%s\n' $(PART_FILES) > $(@D)/files.f
	$(call synthesize,lira_part,$(@D)/files.f,constraints/lira_part.sdc,$(@D))

# The top reads the partition as a black box. Every path across its pins runs between port
# registers, so synthesis needs no timing view of it and does not wait for its layout.
build/synth/lira_acc/lira_acc.v: $(SYNTH_TOP_STAMP)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_FILES) > $(@D)/files.f
	$(call synthesize,lira_acc,$(@D)/files.f,constraints/lira_acc.sdc,$(@D),lira_part)

synth-part: build/synth/lira_part/lira_part.v
synth-top: build/synth/lira_acc/lira_acc.v

# CHECKS
SIGNOFF = signoff run -j 4

check: check-part check-top check-model check-mutants

check-part:
	$(SIGNOFF) signoff/lira_part.toml --only lock,design,bench,coverage,mutants --out build/signoff-check/part

check-top:
	$(SIGNOFF) signoff/lira_acc.toml --only lock,design,bench,coverage,mutants --out build/signoff-check/top

# MODEL
.PHONY: check-model check-mutants
check-model:
	python3 tests/model/test_model.py

# MUTANTS OF THE SATURATING SUMS
# Each patch in tests/cases/mutants breaks the clamp or the sticky flag and must make the
# saturation scenario fail. The target fails if a mutant survives or does not build, and also if
# the sources fail that scenario.
MUTANTS = $(wildcard tests/cases/mutants/*.patch)
MUTANT_TEST = saturation

check-mutants: build/sim/files.f
	[ -n "$(MUTANTS)" ] || { echo "no mutant patches found"; exit 1; }
	rm -rf build/mutants
	mkdir -p build/mutants
	status=0; \
	$(call simulate,$<,lira_acc_tb,+test=$(MUTANT_TEST) +period_ns=6.45,build/mutants/none.log) || status=$$?; \
	if [ $$status -ne 0 ] || ! tail -n 1 build/mutants/none.log | grep -qx 'BENCH PASS'; then \
	  echo "the sources fail $(MUTANT_TEST)"; exit 1; \
	fi
	survived=0; \
	for mutant in $(MUTANTS); do \
	  name=$$(basename $$mutant .patch); \
	  copy=build/mutants/$$name; \
	  mkdir -p $$copy; \
	  cp -r rtl tb $$copy/; \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$copy < $$mutant; \
	  sed -E 's#^(rtl|tb)/#'$$copy'/\1/#' $< > $$copy/files.f; \
	  status=0; \
	  $(call simulate,$$copy/files.f,lira_acc_tb,+test=$(MUTANT_TEST) +period_ns=6.45,$$copy/run.log) || status=$$?; \
	  if ! grep -q '^running ' $$copy/run.log; then \
	    tail -n 5 $$copy/run.log; echo "mutant $$name did not run"; survived=1; \
	  elif [ $$status -eq 0 ] && tail -n 1 $$copy/run.log | grep -qx 'BENCH PASS'; then \
	    echo "mutant $$name survived"; survived=1; \
	  else \
	    echo "mutant $$name caught: $$(grep -m 1 'BENCH FAIL' $$copy/run.log || tail -n 1 $$copy/run.log)"; \
	  fi; \
	done; \
	exit $$survived

# Constraints and taps of each level, on its placed layout or else its synthesized netlist.
# The top reads the placed partition's abstract, and its timing views once every corner has
# one: a slow view standing in for the others would count as typical only.
PART_PLACED_DEF ?= build/layout/lira_part/place.def
TOP_PLACED_DEF ?= build/layout/lira_acc/place.def
PART_EARLY = $(firstword $(wildcard $(PART_PLACED_DEF)) build/synth/lira_part/lira_part.v)
TOP_EARLY = $(firstword $(wildcard $(TOP_PLACED_DEF)) build/synth/lira_acc/lira_acc.v)
PART_VIEWS = $(wildcard $(PART_LIB) $(PART_LIB_TYPICAL) $(PART_LIB_FAST))
PART_EARLY_VIEWS = $(if $(wildcard $(PART_LEF)),-D part_lef=$(PART_LEF)) \
	$(if $(word 3,$(PART_VIEWS)),-D part_slow=$(PART_LIB) -D part_typical=$(PART_LIB_TYPICAL) \
	-D part_fast=$(PART_LIB_FAST))

early: synth-part synth-top
	$(SIGNOFF) signoff/lira_part.toml --early $(PART_EARLY) --out build/signoff-check/part-early
	$(SIGNOFF) signoff/lira_acc.toml --early $(TOP_EARLY) $(PART_EARLY_VIEWS) \
		--out build/signoff-check/top-early

# LAYOUT
# The layout's targets come from flow/flow.mk; without it they fail rather than pass unseen.
ifeq ($(wildcard flow/flow.mk),)
.PHONY: flow floorplan-check
flow floorplan-check:
	@echo "flow/flow.mk is missing, so $@ cannot run"; exit 1
endif

# Every level from the sources to GDS, the whole sign-off of each, then the project's own
# checks on what sign-off wrote, then release 1.5's metal ECO of the top with its sign-off and
# checks. A failure stops nothing until the end. The run records its
# figures in runs/signoff.csv, which is committed with the run's summaries.
OWN_CHECKS = check-flat check-trunk check-em check-util scan-check check-four-state check-route check-stage-timing check-negative
FINAL_NETLISTS = FOUR_STATE_PART_NETLIST=build/layout/lira_part/final.v \
	FOUR_STATE_TOP_NETLIST=build/layout/lira_acc/final.v \
	EQUIV_PART_NETLIST=build/layout/lira_part/final.v EQUIV_TOP_NETLIST=build/layout/lira_acc/final.v

signoff: all
	$(MAKE) finish-part views-part finish-top partition-feed
	failed=0; \
	$(SIGNOFF) --record signoff/lira_part.toml || failed=1; \
	$(SIGNOFF) --record signoff/lira_acc.toml || failed=1; \
	$(MAKE) -k equiv $(OWN_CHECKS) $(FINAL_NETLISTS) || failed=1; \
	$(MAKE) eco-signoff || failed=1; \
	exit $$failed

# EXTRA DRC RULES
# The kit's extra rules on each level's final GDS, in configurations of their own, after
# make signoff: the top's run takes the partition as a black box by its passing report.
.PHONY: extra-drc extra-drc-part extra-drc-top
extra-drc: extra-drc-part extra-drc-top

extra-drc-part:
	$(SIGNOFF) signoff/lira_part.extra.toml --only drc --out build/signoff/lira_part-extra

extra-drc-top:
	$(SIGNOFF) signoff/lira_acc.extra.toml --only drc --out build/signoff/lira_acc-extra

# RELEASE 1.5 ECO
# The dropped-push flag, as patches that eco/eco.mk applies to a copy of the sources
include eco/eco.mk

# The metal ECO of the top on release 1.4's routed database, its sign-off and hand-off
include eco/layout.mk
