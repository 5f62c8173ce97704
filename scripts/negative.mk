# NEGATIVE RUNS
# Every own check is run on an input broken on purpose. A run passes only when the check exits
# non-zero and its log holds the lines that the break must cause, because a crash or a missing
# file also exits non-zero.
NEGATIVE = $(CHECKS)/negative
NEGATIVE_ALL = floorplan util scan four-state trunk flat flat-wires flat-coupling model-coupling em em-sum em-narrow \
	em-power route-drc route-slack route-pending stage-timing
NEGATIVE_CHECKS ?= $(NEGATIVE_ALL)
NEGATIVE_THREADS = 4
NEGATIVE_OPENROAD = $(CHECK_OPENROAD) -threads $(NEGATIVE_THREADS)
NEGATIVE_STA = $(CHECK_STA) -threads $(NEGATIVE_THREADS)
NEGATIVE_SIMULATE = $(call simulate,{files},{top},,{log})

.PHONY: check-negative $(NEGATIVE_ALL:%=negative-%) negative-floorplan-spares

check-negative:
	@unknown="$(filter-out $(NEGATIVE_ALL),$(NEGATIVE_CHECKS))"; \
	if [ -n "$$unknown" ] || [ -z "$(strip $(NEGATIVE_CHECKS))" ]; then \
	  echo "NEGATIVE_CHECKS must name one or more of: $(NEGATIVE_ALL)"; exit 1; \
	fi
	@failed=0; \
	for check in $(NEGATIVE_CHECKS); do \
	  $(MAKE) --no-print-directory negative-$$check || failed=1; \
	done; \
	exit $$failed

# SHARED STEPS
# Each run works in a folder of its own, which it empties first.
$(NEGATIVE_ALL:%=negative-%): WORK = $(NEGATIVE)/$(patsubst negative-%,%,$@)

# $(call negative_inputs,CHECK,FILES)
negative_inputs = for file in $(2); do \
	  if [ ! -s $$file ]; then echo "negative $(1): missing input ($$file)"; exit 1; fi; \
	done

# $(call negative_changed,CHECK,GOOD,BAD)
negative_changed = if cmp -s $(2) $(3); then \
	  echo "negative $(1): cannot make the bad input, $(3) is the same as $(2)"; exit 1; \
	fi

# $(call negative_verdict,CHECK,PATTERNS) runs after the check, with its exit status in $$status
# and its output in $(WORK)/check.log. Every pattern, an extended regular expression in single
# quotes, must match a line of that log.
negative_verdict = log=$(WORK)/check.log; \
	if [ $$status -eq 0 ]; then \
	  echo "negative $(1): PASSED A BAD INPUT (see $$log)"; exit 1; \
	fi; \
	reasons=""; \
	for pattern in $(2); do \
	  if ! line=$$(grep -m 1 -E -e "$$pattern" $$log); then \
	    echo "negative $(1): failed for another reason ($$(grep -v '^ *$$' $$log | tail -n 1)), see $$log"; \
	    exit 1; \
	  fi; \
	  reasons="$${reasons:+$$reasons; }$$line"; \
	done; \
	echo "negative $(1): failed as expected ($$reasons)"

# FLOORPLAN
# The north accumulation SRAM of lane pair 0 is mirrored where it stands, so its pins face
# away from the logic band. The spare islands' run comes first.
NEGATIVE_FLOORPLAN_DEF ?= $(PART_PLACED_DEF)

negative-floorplan: negative-floorplan-spares
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,floorplan,$(NEGATIVE_FLOORPLAN_DEF))
	@cp $(NEGATIVE_FLOORPLAN_DEF) $(WORK)/place.def
	@sed -E '/^ *- u_accum\.u_accum_p0_e\.u_macro /s/\) N ;$$/) FS ;/' \
	  $(WORK)/place.def > $(WORK)/mirrored.def
	@$(call negative_changed,floorplan,$(WORK)/place.def,$(WORK)/mirrored.def)
	@status=0; \
	LEVEL=lira_part DEF=$(WORK)/mirrored.def $(NEGATIVE_OPENROAD) scripts/check_floorplan.tcl \
	  > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,floorplan,'^MISS: SRAM u_accum\.u_accum_p0_e\.u_macro has its pins on the top edge')

# SPARE CELLS
# Every spare island of the partition with a cell between x = 1,000 and 1,700 um is taken out
# of the placed DEF, cells and connections, which leaves a stretch of the logic band without one.
NEGATIVE_SPARES_FROM = 1000000
NEGATIVE_SPARES_TO = 1700000

negative-floorplan-spares: WORK = $(NEGATIVE)/floorplan-spares
negative-floorplan-spares:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,floorplan-spares,$(NEGATIVE_FLOORPLAN_DEF))
	@cp $(NEGATIVE_FLOORPLAN_DEF) $(WORK)/place.def
	@awk -v from=$(NEGATIVE_SPARES_FROM) -v to=$(NEGATIVE_SPARES_TO) \
	  'NR == FNR { if ($$1 == "-" && $$2 ~ /^spare_[0-9]+_/ && $$7 >= from && $$7 <= to) { \
	      split($$2, part, "_"); gone[part[2]] = 1 }; next } \
	  $$1 == "-" && $$2 ~ /^spare_[0-9]+_/ && $$3 ~ /^sg13g2_/ { split($$2, part, "_"); if (part[2] in gone) next } \
	  { for (island in gone) gsub("[(] spare_" island "_[^ ]+ [^ ]+ [)] ?", ""); print }' \
	  $(WORK)/place.def $(WORK)/place.def > $(WORK)/removed.def
	@$(call negative_changed,floorplan-spares,$(WORK)/place.def,$(WORK)/removed.def)
	@status=0; \
	LEVEL=lira_part DEF=$(WORK)/removed.def $(NEGATIVE_OPENROAD) scripts/check_floorplan.tcl \
	  > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,floorplan-spares,'^MISS: [0-9]+ spare cells of kind sg13g2_sdfrbpq_1. the plan gives at least [0-9]+$$' \
	  '^MISS: row position .* from the nearest whole spare island. over the limit of [0-9.]+ um$$')

# UTILIZATION
# The rows north of the partition's logic band at 255.15 um are dropped, which halves the core
# under the same cells and SRAMs.
negative-util:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,util,$(UTIL_PART_DEF))
	@cp $(UTIL_PART_DEF) $(WORK)/place.def
	@awk '!($$1 == "ROW" && $$5 >= 255150)' $(WORK)/place.def > $(WORK)/shrunk.def
	@$(call negative_changed,util,$(WORK)/place.def,$(WORK)/shrunk.def)
	@status=0; \
	LEVEL=lira_part DEF=$(WORK)/shrunk.def UTIL_PLAN=$(UTIL_PART_PLAN) UTIL_MAX=$(UTIL_PART_MAX) \
	  $(NEGATIVE_OPENROAD) scripts/utilization.tcl > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,util,'^utilization lira_part: [0-9.]+% is above the limit of')

# SCAN SHIFT
# The netlist in tests/cases has a cut link in chain 0 and two links swapped in chain 1, and
# the shift must find both.
NEGATIVE_SCAN_NETLIST = tests/cases/scan_broken.v
NEGATIVE_SCAN_CHAINS = tests/cases/scan_broken_chains.txt

negative-scan:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,scan,$(NEGATIVE_SCAN_NETLIST) $(NEGATIVE_SCAN_CHAINS))
	@status=0; \
	python3 scripts/scan_shift.py --top scan_broken --netlist $(NEGATIVE_SCAN_NETLIST) \
	  --chains $(NEGATIVE_SCAN_CHAINS) --out $(WORK) --run '$(NEGATIVE_SIMULATE)' \
	  > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,scan,'^SCAN MISMATCH chain 0 ' '^SCAN MISMATCH chain 1 ')

# FOUR-STATE SIMULATION
# The reset pin of the sum stream's valid register is left unconnected in the top's netlist.
# The bench holds sum_ready low, so the register keeps its first X. The partition cannot serve
# here, because its control outputs are plain pipelines from inputs held at zero and settle
# long before the watched cycles even without a reset.
negative-four-state:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,four-state,$(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_PART_NETLIST))
	@cp $(FOUR_STATE_TOP_NETLIST) $(WORK)/lira_acc.v
	@cp $(FOUR_STATE_PART_NETLIST) $(WORK)/lira_part.v
	@sed -z -E 's/(\\u_sum_out\.sum_valid\$$[^;]*\.RESET_B)\([^)]*\)/\1()/' \
	  $(WORK)/lira_acc.v > $(WORK)/lira_acc_floating_reset.v
	@$(call negative_changed,four-state,$(WORK)/lira_acc.v,$(WORK)/lira_acc_floating_reset.v)
	@status=0; \
	python3 scripts/four_state.py --level lira_acc --name floating_reset \
	  --netlist $(WORK)/lira_acc_floating_reset.v --netlist $(WORK)/lira_part.v \
	  --out $(WORK) --run '$(NEGATIVE_SIMULATE)' > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,four-state,'^lira_acc floating_reset +sum_valid .* X/Z$$')

# CLOCK TRUNK
# Of the Metal5 segments of the partition's root clock net longer than 50 um, which lie far
# from any pin, the first is put on Metal2 and the second is tapered to the layer's default
# width, while the net keeps its rule.
negative-trunk:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,trunk,$(TRUNK_PART_DEF))
	@cp $(TRUNK_PART_DEF) $(WORK)/final.def
	@awk '/^ *- clock_root_net /{net = 1} \
	  net && $$1 == "NEW" && $$2 == "Metal5" && $$3 == "(" && $$7 == "(" && $$8 != "*" && \
	    ($$8 - $$4 > 50000 || $$4 - $$8 > 50000) { \
	    if (!lowered) {sub(/NEW Metal5 \(/, "NEW Metal2 ("); lowered = 1} \
	    else if (!narrowed) {sub(/NEW Metal5 \(/, "NEW Metal5 TAPER ("); narrowed = 1}} \
	  /;$$/{net = 0} {print}' $(WORK)/final.def > $(WORK)/narrowed.def
	@$(call negative_changed,trunk,$(WORK)/final.def,$(WORK)/narrowed.def)
	@status=0; \
	LEVEL=lira_part DEF=$(WORK)/narrowed.def $(NEGATIVE_OPENROAD) scripts/trunk_width.tcl \
	  > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,trunk,'^clock_root_net .* 1 shapes below Metal3 away from pins; 1 segments under twice the minimum width')

# FLAT TIMING
# Both levels' slow parasitics from their last sign-off runs are read at four times their
# resistance and capacitance, through the units in the SPEF headers, so the clock arrives late.
NEGATIVE_FLAT_SCALE = 4
NEGATIVE_FLAT_SPEF = parasitics/slow_1p08V_125C.spef

# $(call negative_flat_copy,SIGNOFF_OUT,LEVEL)
negative_flat_copy = mkdir -p $(WORK)/$(2)/layout $(WORK)/$(2)/parasitics && \
	cp $(1)/layout/final.v $(WORK)/$(2)/layout/final.v && \
	awk '$$1 == "*R_UNIT" || $$1 == "*C_UNIT" {$$2 = $$2 * $(NEGATIVE_FLAT_SCALE)} {print}' \
	  $(1)/$(NEGATIVE_FLAT_SPEF) > $(WORK)/$(2)/$(NEGATIVE_FLAT_SPEF)

negative-flat:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,flat,$(CHECK_TOP_OUT)/layout/final.v $(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF) \
	  $(CHECK_PART_OUT)/layout/final.v $(CHECK_PART_OUT)/$(NEGATIVE_FLAT_SPEF))
	@$(call negative_flat_copy,$(CHECK_TOP_OUT),lira_acc)
	@$(call negative_flat_copy,$(CHECK_PART_OUT),lira_part)
	@$(call negative_changed,flat,$(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF),$(WORK)/lira_acc/$(NEGATIVE_FLAT_SPEF))
	@$(call negative_changed,flat,$(CHECK_PART_OUT)/$(NEGATIVE_FLAT_SPEF),$(WORK)/lira_part/$(NEGATIVE_FLAT_SPEF))
	@status=0; \
	SIGNOFF_MODE=func CORNER=slow TOP_OUT=$(WORK)/lira_acc PART_OUT=$(WORK)/lira_part \
	  TOP_SDC=constraints/lira_acc.sdc REPORT_DIR=$(WORK)/reports \
	  $(NEGATIVE_STA) scripts/flat_timing.tcl > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,flat,'^core_clk insertion \(ns\) .* MISS$$')

# FLAT TIMING, PARTITION PINS
# The top's net at the drn_rvalid pin of u_part0 is taken out of a copy of its slow SPEF, so
# that pin keeps only the partition's side of its wires. The join of the SPEFs stops on it,
# since the pin is then on no net of the top's SPEF.
NEGATIVE_FLAT_PIN = drn_rvalid

negative-flat-wires:
	@rm -rf $(WORK) && mkdir -p $(WORK)/lira_acc/layout $(WORK)/lira_acc/parasitics
	@$(call negative_inputs,flat-wires,$(CHECK_TOP_OUT)/layout/final.v $(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF) \
	  $(CHECK_PART_OUT)/layout/final.v $(CHECK_PART_OUT)/$(NEGATIVE_FLAT_SPEF))
	@cp $(CHECK_TOP_OUT)/layout/final.v $(WORK)/lira_acc/layout/final.v
	@awk -v pin=$(NEGATIVE_FLAT_PIN) '$$1 == "*NAME_MAP" {names = 1} \
	  names && $$2 == "u_part0" {part = $$1} \
	  $$1 == "*D_NET" {names = 0; held = ""; net = 1} \
	  net {held = held $$0 "\n"; if ($$1 == "*I" && $$2 == part ":" pin) cut = 1; \
	    if ($$1 == "*END") {if (!cut) printf "%s", held; net = 0; cut = 0}; next} {print}' \
	  $(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF) > $(WORK)/lira_acc/$(NEGATIVE_FLAT_SPEF)
	@$(call negative_changed,flat-wires,$(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF),$(WORK)/lira_acc/$(NEGATIVE_FLAT_SPEF))
	@status=0; \
	SIGNOFF_MODE=func CORNER=slow TOP_OUT=$(WORK)/lira_acc PART_OUT=$(CHECK_PART_OUT) \
	  TOP_SDC=constraints/lira_acc.sdc REPORT_DIR=$(WORK)/reports \
	  $(NEGATIVE_STA) scripts/flat_timing.tcl > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,flat-wires,'^flat timing func slow FAIL: u_part0 $(NEGATIVE_FLAT_PIN) is on no net of the top.s SPEF$$')

# FLAT TIMING, COUPLING NODES
# A coupling capacitance is added to the top's net at the drn_rvalid pin of u_part0 in a copy of
# its slow SPEF, with its other node named bare by the partition's port drn_rdata[0], as the
# partition's SPEF names it. The top has no such port, so the reader cannot find that node. Both
# the flat run and the models' flat reference must fail on it.
NEGATIVE_COUPLING_NODE = drn_rdata[0]

negative_coupling_spef = mkdir -p $(WORK)/lira_acc/layout $(WORK)/lira_acc/parasitics && \
	cp $(CHECK_TOP_OUT)/layout/final.v $(WORK)/lira_acc/layout/final.v && \
	awk -v pin=$(NEGATIVE_FLAT_PIN) -v node='$(NEGATIVE_COUPLING_NODE)' '$$1 == "*NAME_MAP" {names = 1} \
	  names && $$2 == "u_part0" {part = $$1} \
	  $$1 == "*D_NET" {names = 0; held = ""; net = 1; hit = 0} \
	  net {held = held $$0 "\n"; if ($$1 == "*I" && $$2 == part ":" pin) hit = 1; \
	    if ($$1 == "*END") {if (hit) sub(/\n\*CAP\n/, "\n*CAP\n0 " part ":" pin " " node " 0.001\n", held); \
	      printf "%s", held; net = 0}; next} {print}' \
	  $(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF) > $(WORK)/lira_acc/$(NEGATIVE_FLAT_SPEF) && \
	$(call negative_changed,$(1),$(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF),$(WORK)/lira_acc/$(NEGATIVE_FLAT_SPEF))

negative-flat-coupling:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,flat-coupling,$(CHECK_TOP_OUT)/layout/final.v $(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF) \
	  $(CHECK_PART_OUT)/layout/final.v $(CHECK_PART_OUT)/$(NEGATIVE_FLAT_SPEF))
	@$(call negative_coupling_spef,flat-coupling)
	@status=0; \
	SIGNOFF_MODE=func CORNER=slow TOP_OUT=$(WORK)/lira_acc PART_OUT=$(CHECK_PART_OUT) \
	  TOP_SDC=constraints/lira_acc.sdc REPORT_DIR=$(WORK)/reports \
	  $(NEGATIVE_STA) scripts/flat_timing.tcl > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,flat-coupling,'^SPEF reader warnings: 2$$' \
	  '^  Warning [0-9]+: .* pin drn_rdata\[0\] not found' '^flat timing func slow FAIL: 1 misses')

negative-model-coupling:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,model-coupling,$(CHECK_TOP_OUT)/layout/final.v $(CHECK_TOP_OUT)/$(NEGATIVE_FLAT_SPEF) \
	  $(CHECK_PART_OUT)/layout/final.v $(CHECK_PART_OUT)/$(NEGATIVE_FLAT_SPEF))
	@$(call negative_coupling_spef,model-coupling)
	@status=0; \
	VIEW=flat SIGNOFF_MODE=func CORNER=slow OUT_DIR=$(WORK) TOP_SDC=constraints/lira_acc.sdc \
	  TOP_NETLIST=$(WORK)/lira_acc/layout/final.v PART_NETLIST=$(CHECK_PART_OUT)/layout/final.v \
	  TOP_SPEF=$(WORK)/lira_acc/$(NEGATIVE_FLAT_SPEF) PART_SPEF=$(CHECK_PART_OUT)/$(NEGATIVE_FLAT_SPEF) \
	  $(NEGATIVE_STA) scripts/model_timing.tcl > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,model-coupling,'^model timing flat func slow FAIL: 1 SPEF reader warnings' \
	  'the first: Warning [0-9]+: .* pin drn_rdata\[0\] not found')

# CURRENT DENSITY
# The partition's VDD currents from its last sign-off run are scaled up four times. Its VSS
# currents and both voltage maps are left as they were.
NEGATIVE_EM_SCALE = 4
NEGATIVE_EM_IR = $(CHECK_PART_OUT)/ir

negative-em:
	@rm -rf $(WORK) && mkdir -p $(WORK)/signoff/ir
	@$(call negative_inputs,em,$(EM_PART_DEF) $(NEGATIVE_EM_IR)/VDD.current.csv $(NEGATIVE_EM_IR)/VDD.voltage.csv \
	  $(NEGATIVE_EM_IR)/VSS.current.csv $(NEGATIVE_EM_IR)/VSS.voltage.csv)
	@cp $(EM_PART_DEF) $(WORK)/final.def
	@cp $(NEGATIVE_EM_IR)/VDD.voltage.csv $(NEGATIVE_EM_IR)/VSS.current.csv $(NEGATIVE_EM_IR)/VSS.voltage.csv \
	  $(WORK)/signoff/ir/
	@awk -F , -v OFS=, 'NR > 1 {$$7 = $$7 * $(NEGATIVE_EM_SCALE)} {print}' \
	  $(NEGATIVE_EM_IR)/VDD.current.csv > $(WORK)/signoff/ir/VDD.current.csv
	@$(call negative_changed,em,$(NEGATIVE_EM_IR)/VDD.current.csv,$(WORK)/signoff/ir/VDD.current.csv)
	@status=0; \
	{ DEF=$(WORK)/final.def OUT_DIR=$(WORK)/lira_part $(NEGATIVE_OPENROAD) scripts/supply_shapes.tcl && \
	  python3 scripts/current_density.py --level lira_part=$(WORK)/signoff --out $(WORK); } \
	  > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,em,'^lira_part +VDD +[A-Za-z0-9]+ .* [0-9]+ over$$')

# A rail of the case carries two chains of nodes side by side, each within the limit alone and
# over it together, so only a reading that sums the segments across a cut line fails it.
NEGATIVE_EM_CASE = tests/cases/em_parallel_chains

negative-em-sum:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,em-sum,$(NEGATIVE_EM_CASE)/ir/VDD.current.csv $(NEGATIVE_EM_CASE)/ir/VSS.current.csv \
	  $(NEGATIVE_EM_CASE)/lira_part/VDD.shapes.tsv $(NEGATIVE_EM_CASE)/lira_part/VSS.shapes.tsv)
	@cp -r $(NEGATIVE_EM_CASE)/. $(WORK)/
	@status=0; \
	python3 scripts/current_density.py --level lira_part=$(WORK) --out $(WORK) > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,em-sum,'^lira_part +VDD +Metal1 +8 +0\.250 .* 0\.440 +2 +1\.35 .* 4 over$$')

# The signed reading of the partition's VDD, first as exported, then with the Metal1 rail that holds
# its worst cut line narrowed to the layer's minimum width of 0.16 um, in the network and in the
# shapes that the reading judges it by. The narrowed network no longer meets sign-off's voltages,
# which were solved for the layout as drawn, so only this run sets the agreement aside.
NEGATIVE_EM_NARROW_UM = 0.16

negative-em-narrow:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,em-narrow,$(EM_PART_DEF) $(CHECK_PART_OUT)/ir/VDD.tcl $(CHECK_PART_OUT)/ir/VDD.voltage.csv)
	@$(call pg_export,lira_part,$(CHECK_PART_OUT),VDD,$(WORK)/good)
	@DEF=$(EM_PART_DEF) OUT_DIR=$(WORK)/good $(NEGATIVE_OPENROAD) scripts/supply_shapes.tcl > $(WORK)/good/shapes.log 2>&1
	@python3 scripts/pg_network.py --level lira_part=$(CHECK_PART_OUT) --export $(WORK)/good --shapes $(WORK)/good \
	  --agree-mv $(EM_AGREE_MV) --nets VDD > $(WORK)/good.log 2>&1 || \
	  { echo "negative em-narrow: the good input fails (see $(WORK)/good.log)"; exit 1; }
	@point=$$(sed -n -E 's/^lira_part +VDD +Metal1 .* of limit at \(([-0-9.]+), ([-0-9.]+)\);.*/\1 \2/p' $(WORK)/good.log); \
	  if [ -z "$$point" ]; then echo "negative em-narrow: no worst Metal1 cut line in $(WORK)/good.log"; exit 1; fi; \
	  echo "Metal1 $$point $(NEGATIVE_EM_NARROW_UM)" > $(WORK)/narrow.txt
	@status=0; \
	{ $(call pg_export,lira_part,$(CHECK_PART_OUT),VDD,$(WORK)/bad,NARROW="$$(cat $(WORK)/narrow.txt)") && \
	  grep '^pg export: narrowed' $(WORK)/bad/VDD.export.log && \
	  DEF=$(WORK)/bad/VDD.narrowed.def OUT_DIR=$(WORK)/bad $(NEGATIVE_OPENROAD) scripts/supply_shapes.tcl && \
	  python3 scripts/pg_network.py --level lira_part=$(CHECK_PART_OUT) --export $(WORK)/bad --shapes $(WORK)/bad \
	    --agree-mv 1000 --nets VDD; } > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,em-narrow,'^pg export: narrowed the Metal1 wire' '^lira_part +VDD +Metal1 .* [0-9]+ over$$')

# The partition's VDD exported with every instance at 1.25 times sign-off's power, so that the
# solve no longer meets sign-off's voltages.
negative-em-power:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_inputs,em-power,$(EM_PART_DEF) $(CHECK_PART_OUT)/ir/VDD.tcl $(CHECK_PART_OUT)/ir/VDD.voltage.csv)
	@status=0; \
	{ $(call pg_export,lira_part,$(CHECK_PART_OUT),VDD,$(WORK),POWER_SCALE=1.25) && \
	  DEF=$(EM_PART_DEF) OUT_DIR=$(WORK) $(NEGATIVE_OPENROAD) scripts/supply_shapes.tcl && \
	  python3 scripts/pg_network.py --level lira_part=$(CHECK_PART_OUT) --export $(WORK) --shapes $(WORK) \
	    --agree-mv $(EM_AGREE_MV) --nets VDD; } > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,em-power,'^lira_part +VDD +agreement at .* over$$')

# ROUTED LAYOUTS
# The partition's routed reports are copied. One run puts one router violation into the
# finish stage's report and count. The other two give the worst functional setup path at the
# slow corner -0.05 ns, once with the real pending list, which must fail, and once with a
# copy that lists the miss, which must pass.
NEGATIVE_ROUTE_LAYOUT ?= build/layout/lira_part
NEGATIVE_ROUTE_LOGS = finish.log route.log route_summary.rpt route_timing.rpt
NEGATIVE_ROUTE_FILES = $(NEGATIVE_ROUTE_LOGS) finish_drc.rpt
NEGATIVE_ROUTE_DRC = tests/cases/route_drc_one_violation.rpt
NEGATIVE_ROUTE_ITEM = lira_part:slack:setup/func/slow_1p08V_125C

# A clean layout's DRC report is empty, so only that file may be.
negative_route_copy = $(call negative_inputs,$(1),$(NEGATIVE_ROUTE_LOGS:%=$(NEGATIVE_ROUTE_LAYOUT)/%)) && \
	if [ ! -f $(NEGATIVE_ROUTE_LAYOUT)/finish_drc.rpt ]; then \
	  echo "negative $(1): missing input ($(NEGATIVE_ROUTE_LAYOUT)/finish_drc.rpt)"; exit 1; \
	fi && \
	mkdir -p $(WORK)/good $(WORK)/lira_part && \
	cp $(NEGATIVE_ROUTE_FILES:%=$(NEGATIVE_ROUTE_LAYOUT)/%) $(WORK)/good/ && \
	cp $(NEGATIVE_ROUTE_FILES:%=$(NEGATIVE_ROUTE_LAYOUT)/%) $(WORK)/lira_part/

# $(call negative_route_slack,CHECK) rewrites the first core_clk setup path and the summary.
negative_route_slack = awk '/^Path Group: core_clk/ {group = 1} /^Path Type: max/ && group {late = 1} \
	  late && !done && /slack \(MET\)$$/ {sub(/-?[0-9]+\.[0-9]+ +slack \(MET\)/, "-0.050   slack (VIOLATED)"); done = 1} \
	  /^Startpoint:/ {group = 0; late = 0} {print}' $(WORK)/good/route_timing.rpt > $(WORK)/lira_part/route_timing.rpt && \
	sed -E -e 's/^worst slack max .*/worst slack max -0.05/' -e 's/^tns max .*/tns max -0.05/' \
	  $(WORK)/good/route_summary.rpt > $(WORK)/lira_part/route_summary.rpt && \
	$(call negative_changed,$(1),$(WORK)/good/route_timing.rpt,$(WORK)/lira_part/route_timing.rpt) && \
	$(call negative_changed,$(1),$(WORK)/good/route_summary.rpt,$(WORK)/lira_part/route_summary.rpt)

negative-route-drc:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_route_copy,route-drc)
	@$(call negative_inputs,route-drc,$(NEGATIVE_ROUTE_DRC))
	@cp $(NEGATIVE_ROUTE_DRC) $(WORK)/lira_part/finish_drc.rpt
	@sed -E 's/^finish: 0 router violations$$/finish: 1 router violations/' \
	  $(WORK)/good/finish.log > $(WORK)/lira_part/finish.log
	@$(call negative_changed,route-drc,$(WORK)/good/finish.log,$(WORK)/lira_part/finish.log)
	@status=0; \
	$(call route_check,lira_part=$(WORK)/lira_part,$(ROUTE_CHECK_PENDING)) > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,route-drc,'^MISS: lira_part: the finish stage ends with 1 router violations$$' \
	  '^MISS: lira_part: finish_drc.rpt lists 1 router violations$$')

negative-route-slack:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_route_copy,route-slack)
	@$(call negative_route_slack,route-slack)
	@status=0; \
	$(call route_check,lira_part=$(WORK)/lira_part,$(ROUTE_CHECK_PENDING)) > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,route-slack,'^MISS: $(NEGATIVE_ROUTE_ITEM) -0\.050 ns at .* not listed in pending$$')

negative-route-pending:
	@rm -rf $(WORK) && mkdir -p $(WORK)
	@$(call negative_route_copy,route-pending)
	@$(call negative_route_slack,route-pending)
	@cp $(ROUTE_CHECK_PENDING) $(WORK)/pending
	@echo "$(NEGATIVE_ROUTE_ITEM)  routed setup miss listed for this run" >> $(WORK)/pending
	@status=0; \
	$(call route_check,lira_part=$(WORK)/lira_part,$(WORK)/pending) > $(WORK)/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  echo "negative route-pending: FAILED ON A LISTED MISS (see $(WORK)/check.log)"; exit 1; \
	fi; \
	if ! line=$$(grep -m 1 -E '^$(NEGATIVE_ROUTE_ITEM) -0\.050 ns at .*, listed in pending$$' $(WORK)/check.log); then \
	  echo "negative route-pending: passed without seeing the listed miss, see $(WORK)/check.log"; exit 1; \
	fi; \
	echo "negative route-pending: passed as expected ($$line)"

# STAGE TIMING
# Sign-off's worst setup endpoint of the partition in func at the slow corner is read 0.5 ns
# worse in a copy of its timing, so the flow reads it better by more than the bound.
NEGATIVE_STAGE_TIMING_FACTS = timing/func/slow_1p08V_125C/sta.tsv

negative-stage-timing:
	@rm -rf $(WORK) && mkdir -p $(WORK)/signoff/timing/func
	@$(call negative_inputs,stage-timing,$(STAGE_TIMING_PART_SIGNOFF)/$(NEGATIVE_STAGE_TIMING_FACTS) \
	  $(STAGE_TIMING_PART_LAYOUT)/$(STAGE_TIMING_STAGE).odb)
	@cp -r $(STAGE_TIMING_PART_SIGNOFF)/timing/func/slow_1p08V_125C $(STAGE_TIMING_PART_SIGNOFF)/timing/func/fast_1p32V_m40C \
	  $(WORK)/signoff/timing/func/
	@awk -F '\t' -v OFS='\t' 'NR == FNR { if ($$1 == "slack" && $$2 == "max" && (worst == "" || $$5 < worst)) worst = $$5; next } \
	  $$1 == "slack" && $$2 == "max" && $$5 == worst && !done { $$5 = sprintf("%.6f", $$5 - 0.5); done = 1 } { print }' \
	  $(STAGE_TIMING_PART_SIGNOFF)/$(NEGATIVE_STAGE_TIMING_FACTS) $(STAGE_TIMING_PART_SIGNOFF)/$(NEGATIVE_STAGE_TIMING_FACTS) \
	  > $(WORK)/signoff/$(NEGATIVE_STAGE_TIMING_FACTS)
	@$(call negative_changed,stage-timing,$(STAGE_TIMING_PART_SIGNOFF)/$(NEGATIVE_STAGE_TIMING_FACTS),$(WORK)/signoff/$(NEGATIVE_STAGE_TIMING_FACTS))
	@status=0; \
	$(MAKE) --no-print-directory check-stage-timing STAGE_TIMING_LEVELS=lira_part STAGE_TIMING_MODES=func \
	  STAGE_TIMING_PART_SIGNOFF=$(WORK)/signoff STAGE_TIMING_OUT=$(WORK)/out > $(WORK)/check.log 2>&1 || status=$$?; \
	$(call negative_verdict,stage-timing,'^stage timing: lira_part: 1 endpoints read more than 150 ps better by the flow than by sign-off' \
	  'worst \+0\.[5-9][0-9]{2} ns at ')
