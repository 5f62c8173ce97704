# OWN CHECKS
# Each target runs every level, mode or corner it covers and fails at the end if any run failed.
CHECKS = build/checks
SIGNOFF_OUT ?= build/signoff
CHECK_PART_OUT ?= $(SIGNOFF_OUT)/lira_part
CHECK_TOP_OUT ?= $(SIGNOFF_OUT)/lira_acc
CHECK_STA = sta -no_init -no_splash -exit
CHECK_OPENROAD = openroad -no_init -no_splash -exit
CHECK_PART_LEF ?= build/layout/lira_part/lira_part.lef

.PHONY: check-flat check-trunk check-em check-util check-four-state check-route partition-feed

# FLAT TIMING
# Both netlists and every copy's parasitics from the last sign-off run of each level.
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast

check-flat:
	mkdir -p $(CHECKS)/flat
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    SIGNOFF_MODE=$$mode CORNER=$$corner TOP_OUT=$(CHECK_TOP_OUT) PART_OUT=$(CHECK_PART_OUT) \
	      TOP_SDC=constraints/lira_acc.sdc REPORT_DIR=$(CHECKS)/flat \
	      $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$${corner}.log 2>&1 || failed=1; \
	    sed -n '/^flat timing/,$$p' $(CHECKS)/flat/$${mode}_$${corner}.log; \
	  done; \
	done; \
	exit $$failed

# CLOCK TRUNK
# The routed layouts that sign-off reads.
TRUNK_PART_DEF ?= build/layout/lira_part/final.def
TRUNK_TOP_DEF ?= build/layout/lira_acc/final.def

check-trunk:
	mkdir -p $(CHECKS)/trunk
	failed=0; \
	LEVEL=lira_part DEF=$(TRUNK_PART_DEF) $(CHECK_OPENROAD) scripts/trunk_width.tcl \
	  > $(CHECKS)/trunk/lira_part.log 2>&1 || failed=1; \
	LEVEL=lira_acc DEF=$(TRUNK_TOP_DEF) BLOCK_LEFS="$(CHECK_PART_LEF)" $(CHECK_OPENROAD) scripts/trunk_width.tcl \
	  > $(CHECKS)/trunk/lira_acc.log 2>&1 || failed=1; \
	grep -h -v '^\[' $(CHECKS)/trunk/lira_part.log $(CHECKS)/trunk/lira_acc.log; \
	exit $$failed

# CURRENT DENSITY
# The gate is the signed reading: each supply net's resistor network as sign-off's ir step builds
# it, exported by the solver from the signed-off database with that step's own inputs, solved by
# scripts/pg_network.py, held to sign-off's voltages and judged at cut lines and per via cut. The
# solver's current table is read beside it and gates only on an input that it cannot read: its
# magnitudes bound the current of the segments that it holds, but it leaves out the cells'
# terminal connections, which carry part of the rails' current.
EM = $(CHECKS)/em
EM_PART_DEF ?= $(CHECK_PART_OUT)/layout/final.def
EM_TOP_DEF ?= $(CHECK_TOP_OUT)/layout/final.def
EM_LEVELS = lira_part=$(CHECK_PART_OUT) lira_acc=$(CHECK_TOP_OUT)
EM_NETS = VDD VSS

# The solve must meet sign-off's voltage at every instance terminal within this, at sign-off's load.
EM_AGREE_MV ?= 0.1

# $(call pg_export,LEVEL,SIGNOFF_OUT,NET,OUT_DIR[,ENVIRONMENT])
pg_export = mkdir -p $(4) && $(5) IR_SCRIPT=$(2)/ir/$(3).tcl OUT_DIR=$(4) $(CHECK_OPENROAD) -threads 1 \
	scripts/pg_export.tcl > $(4)/$(3).export.log 2>&1 && grep -q '^PG EXPORT DONE$$' $(4)/$(3).export.log || \
	{ tail -n 3 $(4)/$(3).export.log; echo "$(1) $(3): export failed"; false; }

check-em:
	rm -rf $(EM)
	mkdir -p $(EM)/signed
	failed=0; \
	DEF=$(EM_PART_DEF) OUT_DIR=$(EM)/lira_part $(CHECK_OPENROAD) scripts/supply_shapes.tcl \
	  > $(EM)/lira_part.log 2>&1 || { tail -n 3 $(EM)/lira_part.log; failed=1; }; \
	DEF=$(EM_TOP_DEF) OUT_DIR=$(EM)/lira_acc BLOCK_LEFS="$(CHECK_PART_LEF)" $(CHECK_OPENROAD) \
	  scripts/supply_shapes.tcl > $(EM)/lira_acc.log 2>&1 || { tail -n 3 $(EM)/lira_acc.log; failed=1; }; \
	for entry in $(EM_LEVELS); do \
	  level=$${entry%%=*}; out=$${entry#*=}; \
	  for net in $(EM_NETS); do \
	    $(call pg_export,$$level,$$out,$$net,$(EM)/pg/$$level) || failed=1; \
	  done; \
	  python3 scripts/pg_network.py --level $$entry --export $(EM)/pg/$$level --shapes $(EM)/$$level \
	    --agree-mv $(EM_AGREE_MV) --maps $(EM)/signed/$$level --table $(EM)/signed/$$level.tsv \
	    | tee $(EM)/signed/$$level.txt || failed=1; \
	done; \
	echo "the solver's current table at cut lines, which does not gate:"; \
	python3 scripts/current_density.py --report-only --level lira_part=$(CHECK_PART_OUT) \
	  --level lira_acc=$(CHECK_TOP_OUT) --out $(EM) || failed=1; \
	exit $$failed

# PARTITION FEED
# Sign-off feeds the partition's ir run at the top's TopVia2 cuts over it. The points are read
# from the top's grid and the committed file is rewritten only when they change.
FEED_TOP_DEF ?= build/layout/lira_acc/pdn.def
FEED_FILE = signoff/lira_part.feed.toml

partition-feed: $(FEED_TOP_DEF) $(CHECK_PART_LEF)
	mkdir -p build/feed
	DEF=$(FEED_TOP_DEF) BLOCK_LEF=$(CHECK_PART_LEF) OUT=build/feed/lira_part.feed.toml $(CHECK_OPENROAD) \
	  scripts/partition_feed.tcl > build/feed/partition_feed.log 2>&1 || { tail -n 3 build/feed/partition_feed.log; exit 1; }
	grep '^partition feed' build/feed/partition_feed.log
	if cmp -s build/feed/lira_part.feed.toml $(FEED_FILE); then echo "$(FEED_FILE) is up to date"; \
	else cp build/feed/lira_part.feed.toml $(FEED_FILE); echo "$(FEED_FILE) rewritten"; fi

# UTILIZATION
# The partition is planned at 62% before placement and held to 72% once placed, as in its
# floorplan settings. The top has no target, so its figure is only reported.
UTIL_PART_DEF ?= build/layout/lira_part/place.def
UTIL_TOP_DEF ?= build/layout/lira_acc/place.def
UTIL_PART_LEF ?= build/layout/lira_part/lira_part.lef
UTIL_PART_PLAN ?= 62
UTIL_PART_MAX ?= 72
UTIL_TOP_MAX ?= 100

check-util: $(UTIL_PART_DEF) $(UTIL_TOP_DEF) $(UTIL_PART_LEF)
	mkdir -p $(CHECKS)/util
	failed=0; \
	LEVEL=lira_part DEF=$(UTIL_PART_DEF) UTIL_PLAN=$(UTIL_PART_PLAN) UTIL_MAX=$(UTIL_PART_MAX) \
	  $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS)/util/lira_part.log 2>&1 || failed=1; \
	LEVEL=lira_acc DEF=$(UTIL_TOP_DEF) BLOCK_LEFS="$(UTIL_PART_LEF)" UTIL_MAX=$(UTIL_TOP_MAX) \
	  $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECKS)/util/lira_acc.log 2>&1 || failed=1; \
	grep -h -v '^\[' $(CHECKS)/util/lira_part.log $(CHECKS)/util/lira_acc.log; \
	exit $$failed

# FOUR-STATE SIMULATION
# The RTL and the netlists of both levels; the top's netlist runs with the partition's.
FOUR_STATE_PART_NETLIST ?= build/synth/lira_part/lira_part.v
FOUR_STATE_TOP_NETLIST ?= build/synth/lira_acc/lira_acc.v
FOUR_STATE_RUN = $(call simulate,{files},{top},,{log})

check-four-state: $(FOUR_STATE_PART_NETLIST) $(FOUR_STATE_TOP_NETLIST)
	failed=0; \
	python3 scripts/four_state.py --level lira_part --name rtl --design designs/lira_part.json \
	  --out $(CHECKS)/four_state --run '$(FOUR_STATE_RUN)' || failed=1; \
	python3 scripts/four_state.py --level lira_acc --name rtl --design design.json \
	  --out $(CHECKS)/four_state --run '$(FOUR_STATE_RUN)' || failed=1; \
	python3 scripts/four_state.py --level lira_part --name netlist --netlist $(FOUR_STATE_PART_NETLIST) \
	  --out $(CHECKS)/four_state --run '$(FOUR_STATE_RUN)' || failed=1; \
	python3 scripts/four_state.py --level lira_acc --name netlist --netlist $(FOUR_STATE_TOP_NETLIST) \
	  --netlist $(FOUR_STATE_PART_NETLIST) --out $(CHECKS)/four_state --run '$(FOUR_STATE_RUN)' || failed=1; \
	exit $$failed

# ROUTED LAYOUTS
# Router violations, opens and constraints that match nothing come from the finish stage, the
# last to route. Slack comes from the reports on extracted wires of the last stage that times
# the level, the top's timing ECO or else the route stage. The flow times the functional clock, so a miss at a corner is listed by a
# pending row that covers LEVEL:slack:setup/func/CORNER (hold, recovery, removal and the
# output checks alike), with the corner as sign-off names it.
ROUTE_CHECK_LAYOUTS ?= lira_part=build/layout/lira_part lira_acc=build/layout/lira_acc:eco
ROUTE_CHECK_PENDING ?= signoff/pending
ROUTE_CHECK_CORNERS = slow=slow_1p08V_125C fast=fast_1p32V_m40C
route_check = python3 scripts/route_check.py $(foreach level,$(1),--level $(level)) \
	--messages tools/route_messages.txt --pending $(2) $(ROUTE_CHECK_CORNERS:%=--corner %)

check-route:
	$(call route_check,$(ROUTE_CHECK_LAYOUTS),$(ROUTE_CHECK_PENDING))

# STAGE TIMING AGAINST SIGN-OFF
# Sign-off's 20 worst setup and 20 worst hold endpoints of each mode and corner, read again in
# the flow's own session on the finished database. The flow times only its functional set-up,
# so func is read in it as it is, and shift and bist from the same constraints under the
# mode's name. Every difference above 50 ps is marked. The check fails where the flow reads
# an endpoint more than STAGE_TIMING_BOUND better than sign-off: the flow extracts both
# corners at the rules' nominal capacitance, which sign-off takes 12% up at the slow corner
# and 12% down at the fast one, and its setup repair keeps 0.3 ns in hand for that.
STAGE_TIMING = $(CHECKS)/stage_timing
STAGE_TIMING_STAGE ?= final
STAGE_TIMING_PART_LAYOUT ?= build/layout/lira_part
STAGE_TIMING_TOP_LAYOUT ?= build/layout/lira_acc
STAGE_TIMING_PART_SIGNOFF ?= $(CHECK_PART_OUT)
STAGE_TIMING_TOP_SIGNOFF ?= $(CHECK_TOP_OUT)
STAGE_TIMING_LEVELS ?= lira_part lira_acc
STAGE_TIMING_MODES ?= func shift bist
STAGE_TIMING_BOUND ?= 0.15
STAGE_TIMING_OUT ?= $(STAGE_TIMING)
STAGE_TIMING_lira_part = LEVEL=lira_part OUT_DIR=$(STAGE_TIMING_PART_LAYOUT) SDC=constraints/lira_part.sdc
STAGE_TIMING_lira_acc = LEVEL=lira_acc OUT_DIR=$(STAGE_TIMING_TOP_LAYOUT) SDC=constraints/lira_acc.sdc \
	BLOCK_LEFS=$(STAGE_TIMING_PART_LAYOUT)/lira_part.lef BLOCK_LIBS=$(STAGE_TIMING_PART_LAYOUT)/lira_part_slow.lib
STAGE_TIMING_SIGNOFF_lira_part = $(STAGE_TIMING_PART_SIGNOFF)
STAGE_TIMING_SIGNOFF_lira_acc = $(STAGE_TIMING_TOP_SIGNOFF)

.PHONY: check-stage-timing
check-stage-timing:
	failed=0; \
	for level in $(STAGE_TIMING_LEVELS); do \
	  out=$(STAGE_TIMING_OUT)/$$level; rm -rf $$out; mkdir -p $$out; \
	  case $$level in \
	    lira_part) settings="$(STAGE_TIMING_lira_part)"; signoff=$(STAGE_TIMING_SIGNOFF_lira_part);; \
	    lira_acc) settings="$(STAGE_TIMING_lira_acc)"; signoff=$(STAGE_TIMING_SIGNOFF_lira_acc);; \
	    *) echo "stage timing: no level $$level"; failed=1; continue;; \
	  esac; \
	  python3 scripts/stage_timing.py select --level $$level --signoff $$signoff --out $$out \
	    --modes $(STAGE_TIMING_MODES) || { failed=1; continue; }; \
	  for mode in $(STAGE_TIMING_MODES); do \
	    env $$settings STAGE=$(STAGE_TIMING_STAGE) MODE=$$mode CORNERS="$(REPAIR_CORNERS)" THREADS=$(PNR_THREADS) \
	      ENDPOINTS=$$out/$$mode.endpoints RESULTS=$$out/$$mode.results $(PNR) scripts/stage_timing.tcl \
	      > $$out/$$mode.log 2>&1 || { tail -n 3 $$out/$$mode.log; echo "stage timing: $$level $$mode failed"; }; \
	  done; \
	  python3 scripts/stage_timing.py compare --level $$level --stage $(STAGE_TIMING_STAGE) --signoff $$signoff \
	    --out $$out --modes $(STAGE_TIMING_MODES) --bound $(STAGE_TIMING_BOUND) || failed=1; \
	done; \
	exit $$failed
