# Taree build

include flow/config.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
BUILD          := build/flow
RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCK_GATE_MAP ?= flow/clock_gate.v
ABC_SCRIPT     := flow/abc.script
SIGNOFF_CORES  ?= 12
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run
SIGNOFF_FLAGS  ?=
SIGNOFF        := signoff run signoff/$(DESIGN).toml -D flow=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

FLOW_BUILD     := $(BUILD)
CLOCK_GATE_SETTINGS := CLOCK_GATE_DRIVE_CELL CLOCK_GATE_SPAN_UM CLOCK_GATE_CLUSTER CLOCK_GATE_CLUSTER_UM CLOCK_SLEW_PS CLOCK_PORT_MARGIN_PS CLOCK_SINK_SPAN_UM CLOCK_SINK_CELL
GRID_SETTINGS  := M5_STRAP_WIDTH_UM M5_STRAP_SPACING_UM M5_STRAP_PITCH_UM M5_STRAP_OFFSET_UM M8_STRAP_WIDTH_UM M8_STRAP_PITCH_UM \
                  M8_STRAP_OFFSET_UM M9_STRAP_WIDTH_UM M9_STRAP_PITCH_UM M9_STRAP_OFFSET_UM \
                  MACRO_M5_WIDTH_UM MACRO_M5_SPACING_UM MACRO_M5_PITCH_UM MACRO_M5_OFFSET_UM
export DESIGN RANKS_PER_CYCLE THREADS PLATFORM_DIR PRIMARY_VT FLOW_BUILD FINAL_DB
export LIBS_SS LIBS_FF LIBS_TT FLOP_LIB TECH_LEF CELL_LEFS MACROS MACRO_LEFS MACRO_LIBS RC_TCL TRACKS_TCL SITE
export RTL_FILES CLOCK_GATE_MAP ABC_SCRIPT CLOCK_GATE_CELL CLOCK_GATE_MIN TIE_HIGH TIE_LOW DONT_USE SYNTH_PERIOD_PS
export ABC_DRIVER ABC_LOAD_FF SLVT_MAX_PCT ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 ROUTE_ADJUSTMENT_M3 ROUTE_ADJUSTMENT_M4 ROUTE_ITERATIONS ROUTE_THREADS ROUTE_GCELL_SCALE FILL_CELLS RCX_RULES ECO_HOLD_MARGIN_PS ECO_HOLD_ROUNDS ECO_REROUTE ECO_SKEW_CELL ECO_SKEW_MARGIN_PS ECO_SKEW_BUFFERS \
       ECO_SIZE_MARGIN_PS ECO_SIZE_SLEW_PS ECO_SIZE_PASSES ECO_VT_PASSES ECO_SLEW_LIMIT_PS ECO_PORT_MARGIN_PS ECO_PORT_HOLD_EXTRA_PS \
       ECO_TAP_CELL ECO_TAP_CAP_FF_PER_UM ECO_TAP_LEVELS DPL_MAX_DISPLACEMENT_UM ECO_SLEW_BUFFER ECO_ROUTED_HOLD_MARGIN_PS \
       ECO_SWAP_SETUP_MARGIN_PS FIX_SETUP_MARGIN_PS FIX_HOLD_MARGIN_PS FIX_HOLD_FLOOR_PS FIX_SKEW_CELL FIX_SKEW_BUFFERS FIX_SLEW_CELL
export CORE_UTIL_PCT OUTLINE_ASPECT CORE_MARGIN_UM MACRO_HALO_UM LANE_CHANNEL_UM LANE_GAP_UM TAP_CELL TAP_DISTANCE_UM ROW_MIN_WIDTH_UM
export PIN_LAYER_H PIN_LAYER_V SCAN_CHAINS $(GRID_SETTINGS) $(CLOCK_GATE_SETTINGS)
export PAD_CELLS PAD_SITES PLACE_DENSITY MAX_FANOUT MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_GATE_FANOUT MACRO_CLOCK_LEVELS HOLD_MARGIN_PS HOLD_CELLS SETUP_REPAIR_TNS_PCT SETUP_REPAIR_ITERATIONS

# Stage inputs and the settings that each stage reads
SYNTH_INPUTS     := $(RTL_FILES) $(CLOCK_GATE_MAP) $(ABC_SCRIPT) flow/synth.tcl
SYNTH_SETTINGS   := DESIGN RANKS_PER_CYCLE LIBS_SS FLOP_LIB MACRO_LIBS CLOCK_GATE_CELL CLOCK_GATE_MIN TIE_HIGH \
                    TIE_LOW DONT_USE SYNTH_PERIOD_PS ABC_DRIVER ABC_LOAD_FF PRIMARY_VT
OPENROAD_INPUTS  := flow/open.tcl
OPENROAD_SETTINGS := THREADS LIBS_SS LIBS_FF TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS RC_TCL
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl flow/pins.tcl constraints/func.sdc $(OPENROAD_INPUTS)
FLOORPLAN_SETTINGS := $(OPENROAD_SETTINGS) TRACKS_TCL SITE CORE_UTIL_PCT OUTLINE_ASPECT CORE_MARGIN_UM MACRO_HALO_UM \
                    LANE_CHANNEL_UM LANE_GAP_UM TAP_CELL TAP_DISTANCE_UM ROW_MIN_WIDTH_UM PIN_LAYER_H PIN_LAYER_V
PDN_INPUTS       := $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl flow/grid.tcl $(OPENROAD_INPUTS)
PDN_SETTINGS     := $(OPENROAD_SETTINGS) MACRO_HALO_UM $(GRID_SETTINGS)
SCAN_INPUTS      := $(BUILD)/pdn/pdn.odb flow/scan.tcl $(OPENROAD_INPUTS)
SCAN_SETTINGS    := $(OPENROAD_SETTINGS)
PLACE_INPUTS     := $(BUILD)/scan/scan.odb flow/place.tcl flow/stitch.tcl flow/pins.tcl constraints/func.sdc $(OPENROAD_INPUTS)
PLACE_SETTINGS   := $(OPENROAD_SETTINGS) PAD_CELLS PAD_SITES PLACE_DENSITY MAX_FANOUT DONT_USE MIN_LAYER MAX_LAYER SCAN_CHAINS
CTS_INPUTS       := $(BUILD)/place/placed.odb flow/cts.tcl flow/skew.tcl flow/clock_sinks.tcl constraints/func.sdc $(OPENROAD_INPUTS)
CTS_SETTINGS     := $(OPENROAD_SETTINGS) ECO_SKEW_CELL ECO_SKEW_MARGIN_PS ECO_SKEW_BUFFERS PAD_CELLS PAD_SITES MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_GATE_FANOUT MACRO_CLOCK_LEVELS HOLD_MARGIN_PS HOLD_CELLS \
                    SETUP_REPAIR_TNS_PCT SETUP_REPAIR_ITERATIONS DONT_USE DPL_MAX_DISPLACEMENT_UM $(CLOCK_GATE_SETTINGS)
GROUTE_INPUTS    := $(BUILD)/cts/cts.odb flow/groute.tcl constraints/func.sdc $(OPENROAD_INPUTS)
GROUTE_SETTINGS  := $(OPENROAD_SETTINGS) PAD_CELLS PAD_SITES MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER DONT_USE \
                    SETUP_REPAIR_TNS_PCT SETUP_REPAIR_ITERATIONS ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 ROUTE_ADJUSTMENT_M3 ROUTE_ADJUSTMENT_M4 DPL_MAX_DISPLACEMENT_UM
ROUTE_INPUTS     := $(BUILD)/groute/global.odb flow/route.tcl $(OPENROAD_INPUTS)
ROUTE_SETTINGS   := $(OPENROAD_SETTINGS) MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER ROUTE_ITERATIONS ROUTE_THREADS ROUTE_GCELL_SCALE FILL_CELLS
ECO_INPUTS       := $(BUILD)/route/route.odb flow/eco.tcl flow/size.tcl flow/vt_swap.tcl flow/skew.tcl flow/port_tap.tcl flow/eco_route.tcl constraints/func.sdc $(OPENROAD_INPUTS)
ECO_SETTINGS     := $(OPENROAD_SETTINGS) PAD_CELLS PAD_SITES RCX_RULES DONT_USE HOLD_CELLS ECO_HOLD_MARGIN_PS ECO_HOLD_ROUNDS ECO_REROUTE ECO_SKEW_CELL ECO_SKEW_MARGIN_PS ECO_SKEW_BUFFERS ECO_SIZE_MARGIN_PS ECO_SIZE_SLEW_PS ECO_SIZE_PASSES ECO_VT_PASSES SLVT_MAX_PCT ECO_SLEW_LIMIT_PS ECO_PORT_MARGIN_PS ECO_PORT_HOLD_EXTRA_PS ECO_TAP_CELL ECO_TAP_CAP_FF_PER_UM ECO_TAP_LEVELS DPL_MAX_DISPLACEMENT_UM ECO_SLEW_BUFFER FILL_CELLS ROUTE_ITERATIONS ROUTE_THREADS ROUTE_GCELL_SCALE MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER
ECO_HOLD_INPUTS  := $(BUILD)/eco/routed.odb flow/eco_hold.tcl flow/vt_swap.tcl flow/eco_swap.tcl constraints/func.sdc $(OPENROAD_INPUTS)
ECO_HOLD_SETTINGS := $(OPENROAD_SETTINGS) PAD_CELLS PAD_SITES RCX_RULES DONT_USE SLVT_MAX_PCT ECO_VT_PASSES ECO_ROUTED_HOLD_MARGIN_PS ECO_SWAP_SETUP_MARGIN_PS
FIX_INPUTS       := $(BUILD)/eco/eco.odb flow/fix_extract.tcl flow/fix.tcl flow/slew_step.tcl flow/clock_sinks.tcl flow/fix_route.tcl constraints/func.sdc $(OPENROAD_INPUTS)
FIX_SETTINGS     := $(OPENROAD_SETTINGS) PAD_CELLS PAD_SITES RCX_RULES DONT_USE HOLD_CELLS FIX_SETUP_MARGIN_PS FIX_HOLD_MARGIN_PS FIX_HOLD_FLOOR_PS FIX_SKEW_CELL FIX_SKEW_BUFFERS FIX_SLEW_CELL CLOCK_SINK_SPAN_UM CLOCK_SINK_CELL DPL_MAX_DISPLACEMENT_UM FILL_CELLS ROUTE_ITERATIONS ROUTE_THREADS ROUTE_GCELL_SCALE MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER
# FINAL_SOURCE=route builds the final stage from the routed database without the timing ECO, FINAL_SOURCE=eco without the
# routed fix
FINAL_SOURCE     ?= fix
FINAL_DB         := $(if $(filter route,$(FINAL_SOURCE)),$(BUILD)/route/route.odb,$(if $(filter eco,$(FINAL_SOURCE)),$(BUILD)/eco/eco.odb,$(BUILD)/fix/fixed.odb))
FINAL_INPUTS     := $(FINAL_DB) flow/final.tcl constraints/func.sdc $(OPENROAD_INPUTS)
FINAL_SETTINGS   := $(OPENROAD_SETTINGS) RCX_RULES FILL_CELLS TAP_CELL

# Hash the content of a stage's inputs and its settings, and touch the key only when the hash changes
# The hash leaves out the inputs' paths, so a stage copied from another build folder with the same inputs is kept.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; $(foreach name,$(2),echo '$(name)=$($(name))';) } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@D)): inputs changed"; fi
endef

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PROGRESS := { grep --line-buffered -E '^(synth|floorplan|pdn|scan|place|cts|groute|route|eco|fix|final)[:]|^Error|ERROR' || true; }

# Run one OpenROAD stage, showing its progress lines and keeping the whole log
define run_openroad
	@echo "$(1): openroad, log in $(@D)/$(1).log"
	@STAGE_DIR=$(@D) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log | $(PROGRESS) || { tail -5 $(@D)/$(1).log; exit 1; }
endef

PHONY_EXTRA := model picture
.PHONY: $(PHONY_EXTRA) rate-check rate-floors ir-estimate all synth floorplan pdn scan place cts groute route eco fix final gds lef lib netlist spef sdc views signoff memory-map ci check-floorplan clock-report early check-logic clean FORCE
all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
scan: $(BUILD)/scan/scan.odb
place: $(BUILD)/place/placed.odb
cts: $(BUILD)/cts/cts.odb
groute: $(BUILD)/groute/global.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
fix: $(BUILD)/fix/fixed.odb
final: $(BUILD)/final/$(DESIGN).odb

# Synthesis
$(BUILD)/synth/inputs.key: FORCE
	$(call stage_key,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.key
	@echo "synth: yosys, log in $(@D)/synth.log"
	@STAGE_DIR=$(@D) yosys -c flow/synth.tcl 2>&1 | tee $(@D)/synth.log | $(PROGRESS) || { tail -5 $(@D)/synth.log; exit 1; }

# Floorplan
$(BUILD)/floorplan/inputs.key: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.key
	$(call run_openroad,floorplan)

# Power grid
$(BUILD)/pdn/inputs.key: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stage_key,$(PDN_INPUTS),$(PDN_SETTINGS))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.key
	$(call run_openroad,pdn)

# Scan flop replacement
$(BUILD)/scan/inputs.key: $(BUILD)/pdn/pdn.odb FORCE
	$(call stage_key,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.key
	$(call run_openroad,scan)

# Placement and chain stitching
$(BUILD)/place/inputs.key: $(BUILD)/scan/scan.odb FORCE
	$(call stage_key,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.key
	$(call run_openroad,place)

# Clock tree and timing repair
$(BUILD)/cts/inputs.key: $(BUILD)/place/placed.odb FORCE
	$(call stage_key,$(CTS_INPUTS),$(CTS_SETTINGS))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.key
	$(call run_openroad,cts)

# Global routing and repair on the global routes
$(BUILD)/groute/inputs.key: $(BUILD)/cts/cts.odb FORCE
	$(call stage_key,$(GROUTE_INPUTS),$(GROUTE_SETTINGS))

$(BUILD)/groute/global.odb: $(BUILD)/groute/inputs.key
	$(call run_openroad,groute)

# Detailed routing and fill
$(BUILD)/route/inputs.key: $(BUILD)/groute/global.odb FORCE
	$(call stage_key,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.key
	$(call run_openroad,route)

# Timing ECO on the extracted routes, ahead of the final stage
$(BUILD)/eco/inputs.key: $(BUILD)/route/route.odb FORCE
	$(call stage_key,$(ECO_INPUTS),$(ECO_SETTINGS))

$(BUILD)/eco/routed.odb: $(BUILD)/eco/inputs.key
	$(call run_openroad,eco)
	$(call run_openroad,eco_route)
	mv $(@D)/eco.odb $@

# Hold repair on the routed ECO result, by swapping cells of short paths to a slower threshold voltage
$(BUILD)/eco/hold.key: $(BUILD)/eco/routed.odb FORCE
	$(call stage_key,$(ECO_HOLD_INPUTS),$(ECO_HOLD_SETTINGS))

$(BUILD)/eco/eco.odb: $(BUILD)/eco/hold.key
	$(call run_openroad,eco_hold)
	$(call run_openroad,eco_swap)

# Routed fix of the last setup and slew misses: extraction, capture skew, hold repair and slew buffers at the loads, and
# routing of the changed nets; where nothing misses, the ECO's database stands
$(BUILD)/fix/inputs.key: $(BUILD)/eco/eco.odb FORCE
	$(call stage_key,$(FIX_INPUTS),$(FIX_SETTINGS))

$(BUILD)/fix/fixed.odb: $(BUILD)/fix/inputs.key
	@rm -f $(@D)/repaired.odb $(@D)/eco.odb $(@D)/strip_pins.txt
	$(call run_openroad,fix_extract)
	$(call run_openroad,fix)
	@if [ -f $(@D)/repaired.odb ]; then \
	  for attempt in 1 2 3 4; do \
	    echo "fix: routing attempt $$attempt, log in $(@D)/fix_route_$$attempt.log"; \
	    STAGE_DIR=$(@D) $(OPENROAD) flow/fix_route.tcl > $(@D)/fix_route_$$attempt.log 2>&1; \
	    status=$$?; $(PROGRESS) < $(@D)/fix_route_$$attempt.log; \
	    [ $$status -eq 0 ] && break; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(@D)/fix_route_$$attempt.log | head -1); \
	    [ -n "$$pin" ] && [ $$attempt -lt 4 ] || { tail -5 $(@D)/fix_route_$$attempt.log; exit 1; }; \
	    echo "fix: $$pin has no access point, its nets are taken up in the next attempt"; \
	    echo "$$pin" >> $(@D)/strip_pins.txt; \
	  done; \
	  test -f $(@D)/eco.odb && mv $(@D)/eco.odb $@; \
	else \
	  cp $(BUILD)/eco/eco.odb $@; \
	fi

# Final database, DEF, netlist, parasitics and constraints
$(BUILD)/final/inputs.key: $(FINAL_DB) FORCE
	$(call stage_key,$(FINAL_INPUTS),$(FINAL_SETTINGS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.key
	$(call run_openroad,final)

# GDS, streamed with the platform's layer map
$(BUILD)/final/gds.key: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stage_key,$(BUILD)/final/$(DESIGN).def flow/stream.py,KLAYOUT_TECH TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS MACROS)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.key
	KLAYOUT_TECH=$(KLAYOUT_TECH) STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" STREAM_GDS="$(CELL_GDS)" \
	STREAM_EMPTY="$(MACROS)" STREAM_DEF=$(BUILD)/final/$(DESIGN).def STREAM_OUT=$@ klayout -zz -r flow/stream.py

# Hand-off views
# Each functional session extracts its corner's parasitics and writes that corner's timing view, and the shift sessions
# and the IR session read those parasitics. The keys leave out THREADS, which changes no view. They are kept, since make
# would otherwise delete them as intermediates and rebuild the views on the next run.
VIEWS          := $(BUILD)/views
VIEW_SETTINGS  := DESIGN LIBS_SS LIBS_FF MACRO_LIBS RCX_RULES
VIEW_PROGRESS  := { grep --line-buffered -E '^(views|ir)[:]|^Error|ERROR' || true; }
.PRECIOUS: $(VIEWS)/%.key
.PHONY: timing ir activity memory-map-check

# Run one view session, showing its progress lines and keeping the whole log
define run_view
	@echo "views: $(1), log in $(@D)/$(1).log"
	@STAGE_DIR=$(@D) $(2) $(OPENROAD) $(3) 2>&1 | tee $(@D)/$(1).log | $(VIEW_PROGRESS) || { tail -5 $(@D)/$(1).log; exit 1; }
endef

FUNC_SS_VIEWS  := $(addprefix $(VIEWS)/,$(DESIGN)_ss.lib $(DESIGN)_ss.spef $(DESIGN).lef $(DESIGN)_func.sdc \
                  timing_func_ss_summary.rpt timing_func_ss_paths.rpt)
FUNC_FF_VIEWS  := $(addprefix $(VIEWS)/,$(DESIGN)_ff.lib $(DESIGN)_ff.spef timing_func_ff_summary.rpt timing_func_ff_paths.rpt)
SHIFT_SS_VIEWS := $(addprefix $(VIEWS)/,$(DESIGN)_shift.sdc timing_shift_ss_summary.rpt timing_shift_ss_paths.rpt)
SHIFT_FF_VIEWS := $(addprefix $(VIEWS)/,timing_shift_ff_summary.rpt timing_shift_ff_paths.rpt)
IR_VIEWS       := $(addprefix $(VIEWS)/,ir_VDD.rpt ir_VSS.rpt ir_default_VDD.rpt ir_default_VSS.rpt)

# Functional mode at each corner: parasitics, timing view and reports, and at SS the abstract and the constraints
$(VIEWS)/func_ss.key $(VIEWS)/func_ff.key: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stage_key,$(BUILD)/final/$(DESIGN).odb flow/views.tcl constraints/func.sdc,$(VIEW_SETTINGS))

$(FUNC_SS_VIEWS) &: $(VIEWS)/func_ss.key
	$(call run_view,func_ss,VIEW_MODE=func VIEW_CORNER=ss,flow/views.tcl)

$(FUNC_FF_VIEWS) &: $(VIEWS)/func_ff.key
	$(call run_view,func_ff,VIEW_MODE=func VIEW_CORNER=ff,flow/views.tcl)

# Shift mode at each corner, on the functional session's parasitics
$(VIEWS)/shift_%.key: $(VIEWS)/$(DESIGN)_%.spef FORCE
	$(call stage_key,$(BUILD)/final/$(DESIGN).odb $< flow/views.tcl constraints/shift.sdc,$(VIEW_SETTINGS))

$(SHIFT_SS_VIEWS) &: $(VIEWS)/shift_ss.key
	$(call run_view,shift_ss,VIEW_MODE=shift VIEW_CORNER=ss,flow/views.tcl)

$(SHIFT_FF_VIEWS) &: $(VIEWS)/shift_ff.key
	$(call run_view,shift_ff,VIEW_MODE=shift VIEW_CORNER=ff,flow/views.tcl)

# Workload activity: the final netlist in the testbench's workload run, counted into a SAIF file
ACTIVITY        := $(BUILD)/activity
ACTIVITY_SAIF   := $(ACTIVITY)/workload.saif
BENCH_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ACTIVITY_INPUTS := $(BUILD)/final/$(DESIGN).v $(BENCH_FILES) $(wildcard rtl/macros/*.sv) $(wildcard tests/cases/workload/*) \
                   design.json $(wildcard scripts/activity/*)

$(ACTIVITY)/inputs.key: $(BUILD)/final/$(DESIGN).v FORCE
	$(call stage_key,$(ACTIVITY_INPUTS),LIBS_SS)

$(ACTIVITY_SAIF): $(ACTIVITY)/inputs.key
	@scripts/activity/workload.sh $(BUILD)/final/$(DESIGN).v $(@D)

activity: $(ACTIVITY_SAIF)

# Static IR drop of both rails at SS, on the workload's activity and on the default activity
$(VIEWS)/ir.key: $(VIEWS)/$(DESIGN)_ss.spef $(ACTIVITY_SAIF) FORCE
	$(call stage_key,$(BUILD)/final/$(DESIGN).odb $< $(ACTIVITY_SAIF) flow/ir.tcl constraints/func.sdc,$(VIEW_SETTINGS) RC_TCL)

$(IR_VIEWS) &: $(VIEWS)/ir.key
	$(call run_view,ir,IR_SAIF=$(ACTIVITY_SAIF),flow/ir.tcl)

# Link the routed GDS and the netlist in beside the other views
$(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	ln -f $< $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).v
	@mkdir -p $(@D)
	ln -f $< $@

gds: $(VIEWS)/$(DESIGN).gds
lef: $(VIEWS)/$(DESIGN).lef
	python3 scripts/check_lef.py $<
lib: $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
netlist: $(VIEWS)/$(DESIGN).v
spef: $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef
sdc: $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
timing: $(FUNC_SS_VIEWS) $(FUNC_FF_VIEWS) $(SHIFT_SS_VIEWS) $(SHIFT_FF_VIEWS)
ir: $(IR_VIEWS)
views: gds lef lib netlist spef sdc timing ir

# Whole sign-off run on the final layout, beside the views and then the project's own checks, each run even when another
# fails
# The sign-off tool reads the final database, its GDS and the synthesis netlist, not the views, so the views and the
# project's checks run while it does, which saves about half an hour of a release run. Its output goes to SIGNOFF_LOG,
# which is shown when all have ended.
SIGNOFF_LOG    := $(BUILD)/signoff.log
signoff: gds
	@rm -f $(SIGNOFF_LOG).status
	@echo "signoff: the sign-off tool runs beside the views and the project checks, log in $(SIGNOFF_LOG)"
	@{ $(SIGNOFF) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).status; } & \
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	scripts/scan_shift.sh $(BUILD)/final/$(DESIGN).odb || status=1; \
	scripts/xreset.sh || status=1; \
	VT_DB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/vt_share.tcl || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(BUILD)/final/$(DESIGN).odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD)/final/$(DESIGN).odb || status=1; \
	$(MAKE) --no-print-directory check-logic || status=1; \
	echo "signoff: project checks ended, waiting for the sign-off tool"; \
	wait; \
	cat $(SIGNOFF_LOG); \
	if [ "$$(cat $(SIGNOFF_LOG).status 2>/dev/null)" != 0 ]; then echo "signoff: the sign-off tool ended with status $$(cat $(SIGNOFF_LOG).status 2>/dev/null || echo unknown)"; status=1; fi; \
	exit $$status

# Murphi models of the speculation protocol, outside CI
model:
	$(MAKE) -C protocol model

# Static IR drop estimate on a database (IR_DB), at a uniform toggle rate, held to the limit
IR_DB ?= $(BUILD)/cts/cts.odb
ir-estimate:
	@mkdir -p $(BUILD)/ir_estimate
	IR_DB=$(IR_DB) IR_OUT=$(BUILD)/ir_estimate IR_ACTIVITY=0.05 IR_MACRO_MW=2.0 IR_VOLTS=0.7 IR_LIMIT_PCT=2.0 \
	  $(OPENROAD) scripts/ir_drop.tcl 2>&1 | tee $(BUILD)/ir_estimate/ir.log | grep -E '^(ir:|Error)'

# Layout picture, of the placed design unless another is named, with a heat map (PICTURE_HEAT_MAP, or none)
PICTURE_DB ?= $(BUILD)/place/placed.odb
PICTURE_PNG ?= $(BUILD)/place/placed.png
PICTURE_HEAT_MAP ?= Placement Density
PICTURE_WIDTH ?= 1000
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(abspath $(PICTURE_PNG)) PICTURE_HEAT_MAP="$(PICTURE_HEAT_MAP)" PICTURE_WIDTH=$(PICTURE_WIDTH) \
	xvfb-run -a openroad -no_init -no_splash -gui scripts/layout_picture.tcl

# Memory map of the table banks
memory-map:
	python3 scripts/memory_map.py

# Table entries loaded through the port and read back from the macro models at the places that the map names
memory-map-check:
	scripts/check_memory_map.sh

# Cycle counts of the pacing bench runs held to their floors (RATE_RTL names a copy of rtl/ to check instead)
RATE_RTL ?= rtl
RATE_THREADS ?= 2
rate-check:
	THREADS=$(RATE_THREADS) python3 scripts/rate_check.py --rtl $(RATE_RTL)

# Floors of the rate check, measured on rtl/
rate-floors:
	THREADS=$(RATE_THREADS) python3 scripts/rate_check.py --write

# Continuous integration
ci:
	.ci/run

# Floorplan and scan check of the placed design
CHECK_DB ?= $(BUILD)/place/placed.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^check:|Error'

# Logic of a later database (LOGIC_DB) held to the placed one's: only scan inputs, clock nets, buffers, sizes and clones
# may differ. It stands in for sign-off's RTL comparison, which fails on a change of scan chain order alone.
LOGIC_REF ?= $(BUILD)/place/placed.odb
LOGIC_DB ?= $(BUILD)/final/$(DESIGN).odb
check-logic:
	@mkdir -p $(BUILD)/check_logic
	LOGIC_DB=$(LOGIC_REF) LOGIC_OUT=$(BUILD)/check_logic/reference.txt $(OPENROAD) scripts/dump_logic.tcl > $(BUILD)/check_logic/reference.log 2>&1 || \
	  { tail -5 $(BUILD)/check_logic/reference.log; exit 1; }
	LOGIC_DB=$(LOGIC_DB) LOGIC_OUT=$(BUILD)/check_logic/new.txt $(OPENROAD) scripts/dump_logic.tcl > $(BUILD)/check_logic/new.log 2>&1 || \
	  { tail -5 $(BUILD)/check_logic/new.log; exit 1; }
	python3 scripts/check_stage_logic.py $(BUILD)/check_logic/reference.txt $(BUILD)/check_logic/new.txt

# Clock tree latencies, skew and slew
CLOCK_DB ?= $(BUILD)/cts/cts.odb
clock-report: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/report_clock.tcl 2>&1 | grep -vE 'STA-1111|^\[INFO'

# Constraints and taps of the placed design
early: $(BUILD)/place/placed.odb
	$(SIGNOFF) --early $<

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn scan place cts groute route eco fix final activity views)
