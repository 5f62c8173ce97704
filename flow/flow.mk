# LAYOUT
LAYOUT = build/layout
PART_LAYOUT = $(LAYOUT)/lira_part
TOP_LAYOUT = $(LAYOUT)/lira_acc
PART_NETLIST ?= build/synth/lira_part/lira_part.v
TOP_NETLIST ?= build/synth/lira_acc/lira_acc.v
PART_SDC ?= constraints/lira_part.sdc
TOP_SDC ?= constraints/lira_acc.sdc

# The top places the routed partition by its abstract and times it by its views. Stages that
# read the slow view read the typical and fast ones beside it.
PART_LEF = $(PART_LAYOUT)/lira_part.lef
PART_LIB = $(PART_LAYOUT)/lira_part_slow.lib
PART_LIBS = $(PART_LIB) $(PART_LAYOUT)/lira_part_typ.lib $(PART_LAYOUT)/lira_part_fast.lib
PART_GDS = $(PART_LAYOUT)/final.gds

PART_PLACED_DEF = $(PART_LAYOUT)/place.def
TOP_PLACED_DEF = $(TOP_LAYOUT)/place.def
FLOW_TARGETS = flow check-floorplan flow-route finish-part views-part finish-top scan-check images

.PHONY: flow flow-route images scan-check layout-images check-floorplan floorplan-check
.PHONY: floorplan-part pdn-part place-part cts-part route-part finish-part views-part scan-part
.PHONY: floorplan-top pdn-top place-top cts-top route-top eco-top finish-top scan-top
flow: place-part place-top layout-images
flow-route: route-part route-top
floorplan-part: $(PART_LAYOUT)/floorplan.odb
pdn-part: $(PART_LAYOUT)/pdn.odb
place-part: $(PART_LAYOUT)/place.odb
cts-part: $(PART_LAYOUT)/cts.odb
route-part: $(PART_LAYOUT)/route.odb
finish-part: $(PART_LAYOUT)/final.gds
views-part: $(PART_LEF) $(PART_LIBS)
floorplan-top: $(TOP_LAYOUT)/floorplan.odb
pdn-top: $(TOP_LAYOUT)/pdn.odb
place-top: $(TOP_LAYOUT)/place.odb
cts-top: $(TOP_LAYOUT)/cts.odb
route-top: $(TOP_LAYOUT)/route.odb
eco-top: $(TOP_LAYOUT)/eco.odb
finish-top: $(TOP_LAYOUT)/final.gds
layout-images: $(PART_LAYOUT)/place.png $(TOP_LAYOUT)/place.png
images: doc/images/lira_part.png doc/images/lira_acc.png
scan-check: scan-part scan-top
floorplan-check: check-floorplan

# CONTENT SUMS
# A stage depends on the sums of its inputs. A sum file is rewritten only when the content
# differs, so a new date alone reruns nothing.
SUMS = $(LAYOUT)/sums
sums = $(patsubst %,$(SUMS)/%.sha,$(1))

$(SUMS)/%.sha: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# STAGES
# $(call layout_stage,LEVEL_SETTINGS,SCRIPT[,CORNERS[,LOG]]). Each stage saves its database,
# and the next starts from it. The clock tree and routing repair at the slow and fast corners.
PART_SETTINGS = LEVEL=lira_part OUT_DIR=$(PART_LAYOUT) SDC=$(PART_SDC) NETLIST=$(PART_NETLIST)
TOP_SETTINGS = LEVEL=lira_acc OUT_DIR=$(TOP_LAYOUT) SDC=$(TOP_SDC) NETLIST=$(TOP_NETLIST) \
	BLOCK_LEFS="$(PART_LEF)" BLOCK_LIBS="$(PART_LIB)" BLOCK_GDS="$(PART_GDS)"
REPAIR_CORNERS = slow fast
layout_stage = mkdir -p $(LAYOUT)/$(call level_of,$(1)) && $(1) THREADS=$(PNR_THREADS) \
	CORNERS="$(or $(3),slow)" $(PNR) flow/$(2).tcl > $(LAYOUT)/$(call level_of,$(1))/$(or $(4),$(2)).log 2>&1 || \
	{ tail -n 20 $(LAYOUT)/$(call level_of,$(1))/$(or $(4),$(2)).log; echo "$(call level_of,$(1)) $(2) stopped"; exit 1; }
level_of = $(patsubst LEVEL=%,%,$(filter LEVEL=%,$(1)))

LAYOUT_SCRIPTS = flow/common.tcl $(PNR_COMMAND_FILES)

# PARTITION
$(PART_LAYOUT)/floorplan.odb $(PART_LAYOUT)/floorplan.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/lira_part.tcl $(PART_NETLIST) $(PART_SDC))
	$(call layout_stage,$(PART_SETTINGS),floorplan)

$(PART_LAYOUT)/pdn.odb $(PART_LAYOUT)/pdn.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/pdn.tcl flow/lira_part.tcl $(PART_LAYOUT)/floorplan.odb $(PART_SDC))
	$(call layout_stage,$(PART_SETTINGS),pdn)

$(PART_LAYOUT)/place.odb $(PART_LAYOUT)/place.def $(PART_LAYOUT)/scan_chains.txt &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/lira_part.tcl $(PART_LAYOUT)/pdn.odb $(PART_SDC))
	$(call layout_stage,$(PART_SETTINGS),place)

$(PART_LAYOUT)/cts.odb $(PART_LAYOUT)/cts.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/cts.tcl flow/lira_part.tcl $(PART_LAYOUT)/place.odb $(PART_SDC))
	$(call layout_stage,$(PART_SETTINGS),cts,$(REPAIR_CORNERS))

$(PART_LAYOUT)/route.odb $(PART_LAYOUT)/route.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/route.tcl flow/lira_part.tcl $(PART_LAYOUT)/cts.odb $(PART_SDC))
	$(call layout_stage,$(PART_SETTINGS),route,$(REPAIR_CORNERS))

$(PART_LAYOUT)/final.odb $(PART_LAYOUT)/final.def $(PART_LAYOUT)/final.v $(PART_LAYOUT)/final.gds &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/finish.tcl flow/trunk_taper.tcl flow/stream.py flow/lira_part.tcl $(PART_LAYOUT)/route.odb $(PART_SDC))
	$(call layout_stage,$(PART_SETTINGS),finish)

# One session a corner, so that no corner's delays reach another's view.
$(PART_LEF) $(PART_LIBS) &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/views.tcl flow/lira_part.tcl $(PART_LAYOUT)/final.odb $(PART_SDC))
	$(call layout_stage,$(PART_SETTINGS),views,slow,views_slow)
	$(call layout_stage,$(PART_SETTINGS),views,typ,views_typ)
	$(call layout_stage,$(PART_SETTINGS),views,fast,views_fast)

# TOP
TOP_VIEWS = $(PART_LEF) $(PART_LIBS)

$(TOP_LAYOUT)/floorplan.odb $(TOP_LAYOUT)/floorplan.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/lira_acc.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS))
	$(call layout_stage,$(TOP_SETTINGS),floorplan)

$(TOP_LAYOUT)/pdn.odb $(TOP_LAYOUT)/pdn.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/pdn.tcl flow/lira_acc.tcl $(TOP_LAYOUT)/floorplan.odb $(TOP_SDC) $(TOP_VIEWS))
	$(call layout_stage,$(TOP_SETTINGS),pdn)

$(TOP_LAYOUT)/place.odb $(TOP_LAYOUT)/place.def $(TOP_LAYOUT)/scan_chains.txt &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/fences.tcl flow/lira_acc.tcl \
		$(TOP_LAYOUT)/pdn.odb $(TOP_SDC) $(TOP_VIEWS))
	$(call layout_stage,$(TOP_SETTINGS),place)

$(TOP_LAYOUT)/cts.odb $(TOP_LAYOUT)/cts.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/cts.tcl flow/lira_acc.tcl $(TOP_LAYOUT)/place.odb $(TOP_SDC) $(TOP_VIEWS))
	$(call layout_stage,$(TOP_SETTINGS),cts,$(REPAIR_CORNERS))

$(TOP_LAYOUT)/route.odb $(TOP_LAYOUT)/route.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/route.tcl flow/lira_acc.tcl $(TOP_LAYOUT)/cts.odb $(TOP_SDC) $(TOP_VIEWS))
	$(call layout_stage,$(TOP_SETTINGS),route,$(REPAIR_CORNERS))

$(TOP_LAYOUT)/eco.odb $(TOP_LAYOUT)/eco.def &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/eco.tcl flow/lira_acc.tcl $(TOP_LAYOUT)/route.odb $(TOP_SDC) $(TOP_VIEWS))
	$(call layout_stage,$(TOP_SETTINGS),eco,$(REPAIR_CORNERS))

# The top's Activ and metal fill for the density rules goes into its GDS in a step of its own.
$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/final.gds &: \
		$(call sums,$(LAYOUT_SCRIPTS) flow/finish.tcl flow/trunk_taper.tcl flow/stream.py flow/fill.py flow/fill.json \
		flow/lira_acc.tcl $(TOP_LAYOUT)/eco.odb $(TOP_SDC) $(TOP_VIEWS) $(PART_GDS))
	$(call layout_stage,$(TOP_SETTINGS),finish)
	klayout -zz -r flow/fill.py -rd gds=$(TOP_LAYOUT)/final.gds -rd rule_file=flow/fill.json \
		-rd threads=$(PNR_THREADS) > $(TOP_LAYOUT)/fill.log 2>&1 || \
		{ tail -n 20 $(TOP_LAYOUT)/fill.log; echo "lira_acc fill stopped"; exit 1; }

# SCAN SHIFT
# Every chain of the final netlists shifts a pattern through, with the simulator of the tools
# include. The top's run includes the four partitions' chains at their scan bits.
scan_shift = python3 scripts/scan_shift.py --run '$(call simulate,{files},{top},,{log})'

scan-part: $(PART_LAYOUT)/final.v $(PART_LAYOUT)/scan_chains.txt
	$(scan_shift) --top lira_part --netlist $(PART_LAYOUT)/final.v \
		--chains $(PART_LAYOUT)/scan_chains.txt --out $(LAYOUT)/scan/lira_part

scan-top: $(TOP_LAYOUT)/final.v $(TOP_LAYOUT)/scan_chains.txt $(PART_LAYOUT)/final.v $(PART_LAYOUT)/scan_chains.txt
	$(scan_shift) --top lira_acc --netlist $(TOP_LAYOUT)/final.v --netlist $(PART_LAYOUT)/final.v \
		--chains $(TOP_LAYOUT)/scan_chains.txt \
		$(foreach part,0 1 2 3,--chains $(PART_LAYOUT)/scan_chains.txt:u_part$(part):$(shell echo $$((4 * $(part))))) \
		--out $(LAYOUT)/scan/lira_acc

# PICTURES
# The router draws no picture, so OpenROAD's viewer renders a DEF off screen.
# $(call layout_image,LEVEL,DEF,IMAGE,WIDTH[,BLOCK_LEFS])
layout_image = LEVEL=$(1) OUT_DIR=$(LAYOUT)/$(1) THREADS=$(PNR_THREADS) DEF=$(2) IMAGE=$(3) WIDTH=$(4) \
	BLOCK_LEFS="$(5)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT)/$(1)/image.log 2>&1 || \
	{ tail -n 20 $(LAYOUT)/$(1)/image.log; exit 1; }

$(PART_LAYOUT)/place.png: $(call sums,flow/image.tcl flow/common.tcl $(PART_LAYOUT)/place.def)
	$(call layout_image,lira_part,$(PART_LAYOUT)/place.def,$@,2400)

$(TOP_LAYOUT)/place.png: $(call sums,flow/image.tcl flow/common.tcl $(TOP_LAYOUT)/place.def $(PART_LEF))
	$(call layout_image,lira_acc,$(TOP_LAYOUT)/place.def,$@,2400,$(PART_LEF))

# The routed levels' pictures are kept small enough for the repository.
doc/images/lira_part.png: $(call sums,flow/image.tcl flow/common.tcl $(PART_LAYOUT)/final.def)
	mkdir -p $(@D)
	$(call layout_image,lira_part,$(PART_LAYOUT)/final.def,$@,1000)

# The top's picture is drawn as a floorplan from both routed DEFs: SRAMs, cell regions, the
# clock trunk, the event bus stages and the pins by interface, without the supply straps.
FLOORPLAN_IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach master,1P_256x64 1P_64x64 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(master)_c2_bm_bist.lef)

doc/images/lira_acc.png: $(call sums,flow/floorplan_image.py $(TOP_LAYOUT)/final.def $(PART_LAYOUT)/final.def $(PART_LEF))
	mkdir -p $(@D) $(LAYOUT)/image
	klayout -zz -r flow/floorplan_image.py -rd top_def=$(TOP_LAYOUT)/final.def -rd part_def=$(PART_LAYOUT)/final.def \
		-rd lefs="$(FLOORPLAN_IMAGE_LEFS) $(PART_LEF)" -rd image=$@ -rd width=1000 -rd work=$(LAYOUT)/image \
		> $(LAYOUT)/image/floorplan.log 2>&1 || { tail -n 20 $(LAYOUT)/image/floorplan.log; exit 1; }

# FLOORPLAN CHECK
# Runs on every call: it reads the placed DEF of each level and fails on any miss.
check-floorplan: $(PART_LAYOUT)/place.def $(TOP_LAYOUT)/place.def $(PART_LEF)
	LEVEL=lira_part DEF=$(PART_LAYOUT)/place.def \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=lira_acc DEF=$(TOP_LAYOUT)/place.def BLOCK_LEFS="$(PART_LEF)" \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
