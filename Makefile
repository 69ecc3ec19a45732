# Okra-SSV implementation flow: ssv_head, then ssv_top
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

NUM_THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export NUM_THREADS PLATFORM_DIR KIT_LIB SRAM_LIB

# build/ may be a link to a cache folder that does not exist yet
$(shell mkdir -p "$$(readlink -f build)")

RTL_head = $(sort $(wildcard rtl/common/*.sv rtl/head/*.sv))
RTL_top = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/head/*.sv))
SDC_head ?= constraints/ssv_head/flow.sdc
SDC_top ?= constraints/ssv_top/flow.sdc
# The top is laid out against the head's abstract from its clock tree
# stage, and signed off and handed over with the views of the routed head
HEAD_ABSTRACT_DIR = build/head/abstract
HEAD_ABSTRACT = $(HEAD_ABSTRACT_DIR)/ssv_head.lef $(foreach corner,slow typ fast,$(HEAD_ABSTRACT_DIR)/ssv_head_$(corner).lib)
HEAD_VIEWS = build/head/views/ssv_head.lef $(foreach corner,slow typ fast,build/head/views/ssv_head_$(corner).lib)
export HEAD_ABSTRACT_DIR

RUN_OPENROAD = LEVEL=$* DESIGN=ssv_$* SDC=$(SDC_$*) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS)

# Hold repair in every sign-off mode after the tree, and the timing of every
# mode after each routed stage, one session for each mode and corner:
# $(call repair_modes,STAGE,HEAD_VIEWS_DIR), the views serving only the top
MODES = func shift capture bist
CONSTRAINTS_head = $(sort $(wildcard constraints/ssv_head/*.sdc))
CONSTRAINTS_top = $(sort $(wildcard constraints/ssv_top/*.sdc))
define mode_sessions
$(foreach mode,$(MODES),$(foreach corner,slow fast,LEVEL=$* DESIGN=ssv_$* HEAD_ABSTRACT_DIR=$(3) \
  MODE=$(mode) CORNER=$(corner) MODE_STAGE=$(1) MODE_ACTION=$(2) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) \
  flow/modes.tcl 2>&1 | tee build/$*/$(1)_$(2)_$(mode)_$(corner).log;))
endef
repair_modes = rm -f build/$*/$(1)_modes.guard; $(call mode_sessions,$(1),repair,$(2))
report_modes = $(call mode_sessions,$(1),report,$(2)) grep -h '^Mode timing' $(foreach mode,$(MODES),$(foreach corner,slow fast,build/$*/$(1)_report_$(mode)_$(corner).log)) > build/$*/$(1)_modes.txt
# The top's last two stages time its modes against the routed head's
# views, as sign-off does. The head's abstract from its tree stage put
# capture hold at the fast corner 0.17 ns below sign-off's (run top-17).
MODE_VIEWS_head = $(HEAD_ABSTRACT_DIR)
MODE_VIEWS_top = build/head/views

# Stage inputs, hashed into build/LEVEL/STAGE.inputs
SYNTH_INPUTS_head = $(RTL_head) flow/synth.tcl flow/abc.script flow/head/settings.tcl
SYNTH_INPUTS_top = $(RTL_top) flow/synth.tcl flow/abc.script flow/top/settings.tcl
FLOORPLAN_INPUTS_head = $(SDC_head) flow/common.tcl flow/head/settings.tcl flow/head/floorplan.tcl
FLOORPLAN_INPUTS_top = $(SDC_top) flow/common.tcl flow/top/settings.tcl flow/top/floorplan.tcl $(HEAD_ABSTRACT)
PDN_INPUTS_head = flow/common.tcl flow/head/settings.tcl flow/head/pdn.tcl
PDN_INPUTS_top = flow/common.tcl flow/top/settings.tcl flow/top/pdn.tcl $(HEAD_ABSTRACT)
PLACE_INPUTS_head = $(SDC_head) flow/common.tcl flow/head/settings.tcl flow/place.tcl flow/head/scan.tcl flow/head/read_data.tcl
PLACE_INPUTS_top = $(SDC_top) flow/common.tcl flow/top/settings.tcl flow/place.tcl flow/top/scan.tcl $(HEAD_ABSTRACT)
CTS_INPUTS_head = $(CONSTRAINTS_head) flow/common.tcl flow/head/settings.tcl flow/cts.tcl flow/modes.tcl
CTS_INPUTS_top = $(CONSTRAINTS_top) flow/common.tcl flow/top/settings.tcl flow/cts.tcl flow/modes.tcl $(HEAD_ABSTRACT)
ROUTE_INPUTS_head = $(CONSTRAINTS_head) flow/common.tcl flow/diodes.tcl flow/head/settings.tcl flow/route.tcl flow/modes.tcl
ROUTE_INPUTS_top = $(CONSTRAINTS_top) flow/common.tcl flow/diodes.tcl flow/top/settings.tcl flow/route.tcl flow/modes.tcl $(HEAD_ABSTRACT)
ECO_INPUTS_head = $(CONSTRAINTS_head) flow/common.tcl flow/diodes.tcl flow/head/settings.tcl flow/eco.tcl flow/modes.tcl
ECO_INPUTS_top = $(CONSTRAINTS_top) flow/common.tcl flow/diodes.tcl flow/top/settings.tcl flow/eco.tcl flow/modes.tcl flow/pin_antennas.py $(HEAD_ABSTRACT) $(HEAD_VIEWS)
REPAIR_INPUTS_head = $(CONSTRAINTS_head) flow/common.tcl flow/diodes.tcl flow/head/settings.tcl flow/repair.tcl flow/electrical.tcl flow/modes.tcl
REPAIR_INPUTS_top = $(CONSTRAINTS_top) flow/common.tcl flow/diodes.tcl flow/top/settings.tcl flow/repair.tcl flow/electrical.tcl flow/modes.tcl $(HEAD_ABSTRACT) $(HEAD_VIEWS)
ANTENNA_INPUTS_head = $(SDC_head) flow/common.tcl flow/diodes.tcl flow/head/settings.tcl flow/antenna_eco.tcl scripts/antenna_gds.py scripts/gate_pins.py
ANTENNA_INPUTS_top = $(SDC_top) flow/common.tcl flow/diodes.tcl flow/top/settings.tcl flow/antenna_eco.tcl scripts/antenna_gds.py scripts/gate_pins.py $(HEAD_ABSTRACT) $(HEAD_VIEWS)
VIEWS_INPUTS_head = $(SDC_head) flow/common.tcl flow/head/settings.tcl flow/head/views.tcl flow/view_ocv.tcl flow/pin_antennas.py

.PHONY: FORCE all head top views checks pictures test ci-head ci-top clean-head clean-top signoff signoff-top \
	head-synth head-floorplan head-pdn head-place head-views head-check head-picture \
	head-cts head-route head-eco head-repair head-antenna head-gds head-abstract signoff-head top-synth top-floorplan top-pdn top-place top-check \
	top-cts top-route top-eco top-repair top-antenna top-gds

all: head top
head: head-gds head-views
top: top-gds

head-synth: build/head/synth.v
head-floorplan: build/head/floorplan.odb
head-pdn: build/head/pdn.odb
head-place: build/head/place.odb
head-views: $(HEAD_VIEWS)
head-abstract: $(HEAD_ABSTRACT)
top-synth: build/top/synth.v
top-floorplan: build/top/floorplan.odb
top-pdn: build/top/pdn.odb
top-place: build/top/place.odb
head-cts: build/head/cts.odb
head-route: build/head/routed.odb
head-eco: build/head/eco.odb
head-repair: build/head/repaired.odb
head-antenna: build/head/final.odb
head-gds: build/head/final.gds
top-cts: build/top/cts.odb
top-route: build/top/routed.odb
top-eco: build/top/eco.odb
top-repair: build/top/repaired.odb
top-antenna: build/top/final.odb
top-gds: build/top/final.gds

build/%/synth.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_INPUTS_$*)
build/%/floorplan.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOORPLAN_INPUTS_$*)
build/%/pdn.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PDN_INPUTS_$*)
build/%/place.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PLACE_INPUTS_$*)
build/%/cts.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(CTS_INPUTS_$*)
build/%/route.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ROUTE_INPUTS_$*)
build/%/eco.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_INPUTS_$*)
build/%/repair.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(REPAIR_INPUTS_$*)
build/%/antenna.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ANTENNA_INPUTS_$*)
build/%/views.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VIEWS_INPUTS_$*)

# The top reads the head's abstract, and its last two stages the head's views
build/top/floorplan.inputs build/top/pdn.inputs build/top/place.inputs build/top/cts.inputs \
	build/top/route.inputs build/top/eco.inputs build/top/repair.inputs: $(HEAD_ABSTRACT)
build/top/eco.inputs build/top/repair.inputs build/top/antenna.inputs: $(HEAD_VIEWS)

# Synthesis
build/%/synth.v: build/%/synth.inputs
	LEVEL=$* DESIGN=ssv_$* RTL="$(RTL_$*)" $(YOSYS) -c flow/synth.tcl -l build/$*/synth.log >/dev/null
	$(PYTHON) scripts/cell_count.py build/$*/synth_stat.json | tee build/$*/synth_cells.txt

# Floorplan, macros, pins and scan flops
build/%/floorplan.odb: build/%/floorplan.inputs build/%/synth.v
	$(RUN_OPENROAD) flow/$*/floorplan.tcl 2>&1 | tee build/$*/floorplan.log

# Power grid
build/%/pdn.odb: build/%/pdn.inputs build/%/floorplan.odb
	$(RUN_OPENROAD) flow/$*/pdn.tcl 2>&1 | tee build/$*/pdn.log

# Placement, timing and global route
build/%/place.odb: build/%/place.inputs build/%/pdn.odb
	$(RUN_OPENROAD) flow/place.tcl 2>&1 | tee build/$*/place.log

# Clock tree, then setup and hold repair, and hold in every mode
build/%/cts.odb: build/%/cts.inputs build/%/place.odb
	$(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee build/$*/cts.log
	$(call repair_modes,cts,$(HEAD_ABSTRACT_DIR))

# Routing, antennas and fill, and the timing of every mode
build/%/routed.odb: build/%/route.inputs build/%/cts.odb
	$(RUN_OPENROAD) flow/route.tcl 2>&1 | tee build/$*/route.log
	$(call report_modes,routed,$(HEAD_ABSTRACT_DIR))

# Timing repair on the routed database, every net routed again, and the
# timing of every mode
# The top's starts with hold repair in every mode on the routed database,
# against the routed head's views: its flow constraints hold no capture or
# shift paths, and run top-18 missed capture hold and removal at sign-off
# after a repair at the tree stage alone. Its ECO stage routes every net
# again in full, so the new cells' nets get wires; the head's routes only
# the nets that change, and starts from the routed database as it is.
# The head's master in the copy first takes the antenna figures of the
# routed head's LEF view, so that the ECO stage's antenna rounds and the
# stages after it count the gates and drivers behind the head's pins. The
# tree stage's abstract, from which the master came, has none.
eco_start_head = cp build/head/routed.odb build/head/eco_start.odb
eco_start_top = cp build/top/routed.odb build/top/eco_start.odb; cp build/top/routed.spef build/top/eco_start.spef; \
	$(OPENROAD) -python -exit -no_init flow/pin_antennas.py apply build/top/eco_start.odb ssv_head \
	  build/head/views/ssv_head.lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef 2>&1 | tee build/top/eco_antennas.log; \
	$(call repair_modes,eco_start,$(MODE_VIEWS_top))
build/%/eco.odb: build/%/eco.inputs build/%/routed.odb
	$(eco_start_$*)
	$(RUN_OPENROAD) flow/eco.tcl 2>&1 | tee build/$*/eco.log
	$(call report_modes,eco,$(MODE_VIEWS_$*))

# Repair on the extracted parasitics, and the repaired database, DEF,
# netlist and parasitics. The two scripts write them as final.*, and the
# stage keeps them as repaired.* for the antenna stage.
# A failed script takes the final.* files with it, since .SECONDARY lets
# make take a final database whose repaired.* is missing as built.
build/%/repaired.odb: build/%/repair.inputs build/%/eco.odb
	rm -f $(foreach kind,odb def v spef gds,build/$*/final.$(kind))
	$(RUN_OPENROAD) flow/repair.tcl 2>&1 | tee build/$*/repair.log || { rm -f build/$*/final.*; exit 1; }
	$(RUN_OPENROAD) flow/electrical.tcl 2>&1 | tee build/$*/electrical.log || { rm -f build/$*/final.*; exit 1; }
	rm -f build/$*/final_slow.spef build/$*/final_fast.spef
	$(foreach kind,spef v def odb,mv build/$*/final.$(kind) build/$*/repaired.$(kind);)

# Antenna stage: the repaired layout streamed and counted with the stricter
# antenna deck of the own check (scripts/antenna_gds.py), whose list of cell
# inputs over the technology's ratio is build/LEVEL/antenna_eco_gates.txt;
# a diode beside each, those nets routed again, and the final database,
# DEF, netlist and parasitics, with the worst setup and hold of every mode
# and corner in build/LEVEL/final_modes.txt. The top's count takes the
# head's final layout.
ANTENNA_ODBS_head = --odb ssv_head=build/head/repaired.odb
ANTENNA_ODBS_top = --odb ssv_top=build/top/repaired.odb --odb ssv_head=build/head/final.odb
build/top/final.odb: build/head/final.gds
build/%/final.odb: build/%/antenna.inputs build/%/repaired.odb
	$(call stream_gds,$*,build/$*/repaired.def,build/$*/repaired.gds)
	$(PYTHON) scripts/antenna_gds.py --threads $(NUM_THREADS) --out build/$*/antenna_eco \
	  --report build/$*/antenna_eco_found.rpt --gates build/$*/antenna_eco_gates.txt --gates-cell ssv_$* \
	  $*=build/$*/repaired.gds $(ANTENNA_ODBS_$*) 2>&1 | tee build/$*/antenna_eco_found.log
	$(RUN_OPENROAD) flow/antenna_eco.tcl 2>&1 | tee build/$*/antenna_eco.log
	$(call report_modes,final,$(MODE_VIEWS_$*))

# Layout: the routed DEF merged with the cells' and macros' GDS by the
# platform's stream script
GDS_head = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
GDS_top = $(GDS_head) build/head/final.gds
LEF_head = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LEF_top = $(LEF_head) $(abspath $(HEAD_ABSTRACT_DIR)/ssv_head.lef)
# $(call stream_gds,LEVEL,DEF,GDS)
define stream_gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEF_$(1)) --map-files $(PLATFORM_DIR)/sg13g2.map
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=ssv_$(1) -rd in_def=$(2) -rd in_files="$(GDS_$(1))" \
  -rd seal_file="" -rd out_file=$(3) -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(3:.gds=_gds.log)
endef
build/top/final.gds: build/head/final.gds
build/%/final.gds: build/%/final.odb
	$(call stream_gds,$*,build/$*/final.def,$@)

# Abstract and timing views of the head, one session per corner, since with
# several corners loaded the fast view gets the slow clock-to-output
$(HEAD_ABSTRACT) &: build/head/views.inputs build/head/cts.odb
	mkdir -p $(HEAD_ABSTRACT_DIR)
	$(foreach corner,slow typ fast,LEVEL=head DESIGN=ssv_head SDC=$(SDC_head) CORNER=$(corner) VIEW_STAGE=cts \
	  VIEW_DIR=$(HEAD_ABSTRACT_DIR) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/head/views.tcl \
	  2>&1 | tee build/head/abstract_$(corner).log;)
$(HEAD_VIEWS) &: build/head/views.inputs build/head/final.odb
	mkdir -p build/head/views
	$(foreach corner,slow typ fast,LEVEL=head DESIGN=ssv_head SDC=$(SDC_head) CORNER=$(corner) VIEW_STAGE=final \
	  VIEW_DIR=build/head/views $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/head/views.tcl \
	  2>&1 | tee build/head/views_$(corner).log;)

# Hand-off views of both levels: layout, abstract, timing views by corner,
# netlist, parasitics by corner and the constraints of every mode
TOP_VIEWS = build/top/views/ssv_top.lef $(foreach corner,slow typ fast,build/top/views/ssv_top_$(corner).lib)
$(TOP_VIEWS) &: build/top/final.odb $(HEAD_VIEWS) flow/top/views.tcl flow/view_ocv.tcl
	mkdir -p build/top/views
	$(foreach corner,slow typ fast,LEVEL=top DESIGN=ssv_top CORNER=$(corner) VIEW_DIR=build/top/views \
	  $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) flow/top/views.tcl 2>&1 | tee build/top/views_$(corner).log;)

# The typical SPEF is the nominal extraction, and the slow and fast ones are
# the copies with scaled capacitance that the final stage wrote beside it.
# Each mode's constraints go out as one file written by OpenSTA, because the
# mode files source the sign-off installation's procedures for the port budgets.
# The source files go beside them for the reasons of the exceptions.
STA ?= sta
views: build/head/final.gds build/top/final.gds $(HEAD_VIEWS) $(TOP_VIEWS) scripts/mode_sdc.tcl
	rm -rf build/views
	mkdir -p build/views/ssv_head build/views/ssv_top
	$(foreach level,head top,cp build/$(level)/final.gds build/views/ssv_$(level)/ssv_$(level).gds; \
	  cp build/$(level)/final.v build/views/ssv_$(level)/ssv_$(level).v; \
	  cp build/$(level)/final.spef build/views/ssv_$(level)/ssv_$(level)_typ.spef; \
	  cp build/$(level)/final_slow.spef build/views/ssv_$(level)/ssv_$(level)_slow.spef; \
	  cp build/$(level)/final_fast.spef build/views/ssv_$(level)/ssv_$(level)_fast.spef; \
	  cp build/$(level)/views/* build/views/ssv_$(level)/; \
	  cp -r constraints/ssv_$(level) build/views/ssv_$(level)/constraints; \
	  $(foreach mode,$(MODES),LEVEL=$(level) MODE=$(mode) BUILD=build SDC_OUT=build/views/ssv_$(level)/ssv_$(level)_$(mode).sdc \
	    $(STA) -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/mode_sdc.tcl 2>&1 | tee build/$(level)/sdc_$(mode).log;))
	ls -l build/views/*

# Pictures of the placed head and of both routed levels for the README
runs/ssv_head_placed.png: build/head/place.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py build/head/instances.tsv $@ --width 300
head-picture: runs/ssv_head_placed.png
runs/ssv_head_layout.png: build/head/final.odb scripts/instance_list.py scripts/layout_picture.py
	$(PYTHON) scripts/instance_list.py build/head/final.odb build/head/final_instances.tsv
	$(PYTHON_EXE) scripts/layout_picture.py build/head/final_instances.tsv $@ --width 300
runs/ssv_top_layout.png: build/top/final.odb build/head/final.odb scripts/instance_list.py scripts/layout_picture.py
	$(PYTHON) scripts/instance_list.py build/top/final.odb build/top/final_instances.tsv --head build/head/final.odb
	$(PYTHON_EXE) scripts/layout_picture.py build/top/final_instances.tsv $@ --width 640
pictures: runs/ssv_head_layout.png runs/ssv_top_layout.png

# Checks on the placed design
head-check: build/head/place.odb
	LEVEL=head DESIGN=ssv_head SDC=$(SDC_head) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) \
	  flow/check.tcl 2>&1 | tee build/head/check.log
	$(PYTHON) scripts/check_floorplan.py head
top-check: build/top/place.odb
	LEVEL=top DESIGN=ssv_top SDC=$(SDC_top) $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) \
	  flow/check.tcl 2>&1 | tee build/top/check.log
	$(PYTHON) scripts/check_floorplan.py top

ci-head: head-place head-check
ci-top: top-place top-check

# Sign-off of both levels on their final layouts, then the project's own
# checks. The head's run goes beside the top's flow, two jobs at a time of
# NUM_THREADS each, and comes first because the top's run needs its verdict.
# The top's run then goes beside the own checks, four jobs at a time: the
# top's scan simulation, the longest check, starts with it, and the head's
# scan simulation, gate-level runs, flat timing and power checks share the
# other slots. The views check comes last, since it reads the top's run and
# the flat timing sessions.
# Every step runs, and the target fails if any of them failed.
signoff:
	rm -f build/signoff_head.status build/signoff_top.status
	$(MAKE) -j2 signoff-head top views NUM_THREADS=$(NUM_THREADS)
	status=0; \
	[ "$$(cat build/signoff_head.status)" = 0 ] || status=1; \
	$(MAKE) -j4 -k signoff-top scan-top $(filter-out views-check,$(CHECKS)) NUM_THREADS=$(NUM_THREADS) || status=1; \
	[ "$$(cat build/signoff_top.status)" = 0 ] || status=1; \
	$(MAKE) views-check NUM_THREADS=$(NUM_THREADS) || status=1; \
	exit $$status

# The head's run, its exit status kept for the target above
signoff-head: head
	code=0; signoff run signoff/ssv_head.toml -j $(NUM_THREADS) --record || code=$$?; \
	echo $$code > build/signoff_head.status

# The top's run on the built layouts and views, its exit status kept
signoff-top:
	code=0; signoff run signoff/ssv_top.toml -j $(NUM_THREADS) --record || code=$$?; \
	echo $$code > build/signoff_top.status

# Project checks that the sign-off command does not make, one fragment each,
# which adds its targets to CHECKS
CHECKS =
-include $(sort $(wildcard mk/*.mk))
checks: $(CHECKS)

# What CI runs
test:
	bash scripts/run_tests.sh

clean-head:
	rm -rf build/head
clean-top:
	rm -rf build/top
