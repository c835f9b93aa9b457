include tools/tools.mk

MAKEFLAGS += --no-builtin-rules

LEVELS := mdb_lane mdb_core

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all synth floorplan place images abstract check-floorplan check-floorplan-bad bench bench-depths sim signoff clean FORCE \
  $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-global $(level)-place $(level)-equiv) \
  mdb_lane-equiv-bad check-flow-bad

BUILD := build
THREADS ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
SDC_DIR ?= /opt/signoff
# A Python with KLayout's module, for the layer comparison of the top.
PYTHON_EXE ?= python3

all: place images

# KIT
# Vt flavours by their LEF tag; the Liberty names add VT. RVT comes first and
# gives the units.
VT_TAGS := R L SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SS_LIBS := $(foreach vt,$(VT_TAGS), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
RAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Fractional-drive cells crowd the pins, scan flops and clock gates come from
# the scan swap and the RTL, and flops without a QN scan twin are barred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# LEVELS
LANE_RTL := rtl/mdb_lane.sv rtl/lane_rx.sv rtl/lane_rd_fifo.sv rtl/lane_cmp.sv rtl/lane_wr_fifo.sv rtl/lane_tx.sv \
  rtl/lane_regs.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
CORE_RTL := rtl/mdb_core.sv rtl/host_if.sv rtl/rank_mux.sv rtl/host_cmp.sv rtl/map_acc.sv rtl/map_ram.sv \
  rtl/recenter.sv rtl/ahb_slave.sv rtl/reg_bridge.sv rtl/metal_rev.sv rtl/core_regs.sv rtl/lbt_pipe.sv \
  rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/mdb_lane.sv

RTL_mdb_lane := $(LANE_RTL)
RTL_mdb_core := $(CORE_RTL)
BLACKBOXES_mdb_lane :=
BLACKBOXES_mdb_core := mdb_lane
FUNC_SDC_mdb_lane ?= constraints/mdb_lane.func.sdc
FUNC_SDC_mdb_core ?= constraints/mdb_core.func.sdc
# Synthesis and the layout stages read these, the timing views and sign-off
# the functional ones. The lane keeps the layout of release 1.2 and reads
# the constraints it was laid out with. The top's add a hold margin on its
# hclk inputs to the functional ones.
LAYOUT_SDC_mdb_lane ?= constraints/mdb_lane.layout.sdc
LAYOUT_SDC_mdb_core ?= constraints/mdb_core.layout.sdc
# Each mode's constraints source their level's own file, and the top's
# layout constraints source its functional ones.
LEVEL_SDC_mdb_lane := constraints/mdb_lane.sdc
LEVEL_SDC_mdb_core := constraints/mdb_core.sdc $(FUNC_SDC_mdb_core)

# The top's synthesis takes the lane as a black box. Its layout takes the lane
# as a block through the routed lane's abstract and timing views, or with
# LANE_VIEWS=placed through those of the placed lane, with which the top can
# be laid out before the lane is routed.
LANE_VIEWS ?= routed
ifeq ($(LANE_VIEWS),placed)
LANE_LEF := $(BUILD)/mdb_lane/3_place.lef
LANE_LIB := $(BUILD)/mdb_lane/3_place.lib
LANE_FAST_LIB := $(LANE_LIB)
else
LANE_LEF := $(BUILD)/mdb_lane/mdb_lane.lef
LANE_LIB := $(BUILD)/mdb_lane/mdb_lane_slow.lib
LANE_FAST_LIB := $(BUILD)/mdb_lane/mdb_lane_fast.lib
endif
MACRO_LEFS_mdb_lane :=
MACRO_LEFS_mdb_core := $(RAM_LEF) $(LANE_LEF)
SYNTH_LIBS_mdb_lane :=
SYNTH_LIBS_mdb_core := $(RAM_LIB)
MACRO_LIBS_mdb_lane :=
MACRO_LIBS_mdb_core := $(RAM_LIB) $(LANE_LIB)

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, never on
# dates alone: the stamp is rewritten only when the sum differs.
# $(1) stamp, $(2) input files, $(3) settings
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new \
  && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

SETTINGS = $(TOOL_VERSIONS) $(THREADS) $(PLATFORM_DIR) $(VT_TAGS) $(DONT_USE)
# Every stage reads the mode constraints and the files that they source.
SDC_COMMON := $$(LAYOUT_SDC_$$*) $$(LEVEL_SDC_$$*) constraints/common.sdc constraints/grade_9600.sdc \
  constraints/grade_8500.sdc
FLOW_COMMON := flow/load.tcl flow/$$*.tcl $$(BASE_SETTINGS_$$*) $(SDC_COMMON)

export PLATFORM_DIR THREADS
export TECH_LEF CELL_LEFS SDC_DIR

# SYNTHESIS
$(BUILD)/%/1_synth.stamp: $$(RTL_$$*) $(SDC_COMMON) tools/synth.tcl FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SETTINGS) $(BLACKBOXES_$*) $(SYNTH_LIBS_$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synthesis: $*"
	@DESIGN=$* RTL_FILES="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  LIB_FILES="$(SS_LIBS) $(SYNTH_LIBS_$*)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	  DONT_USE="$(DONT_USE)" SDC_FILE=$(LAYOUT_SDC_$*) REPORTS_DIR=$(@D)/reports NETLIST=$@ STAGES_DIR=$(@D)/1_synth_stages \
	  $(call synthesize,$(@D)/logs/1_synth.log)

# LAYOUT STAGES
# $(1) stage script; the input database is the order-only prerequisite, so
# that a rebuilt input with the same content reruns nothing.
stage = mkdir -p $(@D)/logs $(@D)/reports && echo "$(@F): $*" && \
  LEVEL=$* INPUT=$| OUTPUT=$@ REPORTS_DIR=$(@D)/reports SDC_FILE=$(LAYOUT_SDC_$*) \
  LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_$*)" MACRO_LEFS="$(MACRO_LEFS_$*)" \
  $(call layout,$(1),$(@D)/logs/$(@F).log)

LAYOUT_SETTINGS = $(SETTINGS) $(MACRO_LEFS_$*) $(MACRO_LIBS_$*)

$(BUILD)/%/2_1_outline.stamp: $(BUILD)/%/1_synth.v $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) flow/floorplan.tcl \
  $(FLOW_COMMON) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/2_1_outline.odb: $(BUILD)/%/2_1_outline.stamp | $(BUILD)/%/1_synth.v
	@$(call stage,flow/floorplan.tcl)

$(BUILD)/%/2_2_scan.stamp: $(BUILD)/%/2_1_outline.odb flow/scan_swap.tcl $(FLOW_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/2_2_scan.odb: $(BUILD)/%/2_2_scan.stamp | $(BUILD)/%/2_1_outline.odb
	@$(call stage,flow/scan_swap.tcl)

$(BUILD)/%/2_3_taps.stamp: $(BUILD)/%/2_2_scan.odb flow/taps.tcl $(FLOW_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/2_3_taps.odb: $(BUILD)/%/2_3_taps.stamp | $(BUILD)/%/2_2_scan.odb
	@$(call stage,flow/taps.tcl)

$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/2_3_taps.odb flow/grid.tcl $(FLOW_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp | $(BUILD)/%/2_3_taps.odb
	@$(call stage,flow/grid.tcl)

$(BUILD)/%/3_1_global.stamp: $(BUILD)/%/2_floorplan.odb flow/global_place.tcl $(FLOW_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/3_1_global.odb: $(BUILD)/%/3_1_global.stamp | $(BUILD)/%/2_floorplan.odb
	@$(call stage,flow/global_place.tcl)

# SPARE CELLS
# The top's spares are placed and fixed after global placement, ahead of the
# stitch, which takes their scan flops into its chains and scan enable tree.
# The lane keeps its routed layout, and its spares go into its free sites
# after the post-route repair.
$(BUILD)/%/3_3_spares.stamp: $(BUILD)/%/3_1_global.odb flow/spares.tcl $(FLOW_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/3_3_spares.odb: $(BUILD)/%/3_3_spares.stamp | $(BUILD)/%/3_1_global.odb
	@$(call stage,flow/spares.tcl)

STITCH_INPUT_mdb_lane := 3_1_global
STITCH_INPUT_mdb_core := 3_3_spares

$(BUILD)/%/3_2_stitch.stamp: $(BUILD)/%/$$(STITCH_INPUT_$$*).odb flow/scan_stitch.tcl $(FLOW_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/3_2_stitch.odb: $(BUILD)/%/3_2_stitch.stamp | $(BUILD)/%/$$(STITCH_INPUT_$$*).odb
	@$(call stage,flow/scan_stitch.tcl)

PLACE_INPUT_mdb_lane := 3_2_stitch
PLACE_INPUT_mdb_core := 3_2_stitch

$(BUILD)/%/3_place.stamp: $(BUILD)/%/$$(PLACE_INPUT_$$*).odb flow/detail_place.tcl $(FLOW_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.stamp | $(BUILD)/%/$$(PLACE_INPUT_$$*).odb
	@$(call stage,flow/detail_place.tcl)

# ABSTRACT AND TIMING MODEL
# The placed partition's views serve the top's layout, each written in a
# session of its own.
$(BUILD)/%/3_place.lef.stamp: $(BUILD)/%/3_place.odb flow/abstract.tcl $(FLOW_COMMON) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/3_place.lef: $(BUILD)/%/3_place.lef.stamp | $(BUILD)/%/3_place.odb
	@$(call stage,flow/abstract.tcl)

$(BUILD)/%/3_place.lib.stamp: $(BUILD)/%/3_place.odb flow/timing_model.tcl $(FLOW_COMMON) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/3_place.lib: $(BUILD)/%/3_place.lib.stamp | $(BUILD)/%/3_place.odb
	@$(call stage,flow/timing_model.tcl)

# LAYOUT PICTURES
# The open OpenROAD draws them from the DEF, since it can't read the router's
# database.
$(BUILD)/%_place.png.stamp: $(BUILD)/%/3_place.odb flow/image.tcl FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(MACRO_LEFS_$*))
$(BUILD)/%_place.png: $(BUILD)/%_place.png.stamp
	@echo "picture: $*"
	@LEVEL=$* DEF=$(BUILD)/$*/3_place.def IMAGE=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/$*/logs/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/image.log; exit 1; }

# CLOCK TREE AND ROUTE
# From the clock tree on, repair holds the fast corner too, with the kit's FF
# Liberty beside the slow one.
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
FAST_MACRO_LIBS_mdb_lane :=
FAST_MACRO_LIBS_mdb_core := $(RAM_LIB) $(LANE_FAST_LIB)
ROUTE_SETTINGS = $(LAYOUT_SETTINGS) $(FAST_MACRO_LIBS_$*)
two_corners = export CORNERS="slow fast" SLOW_LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_$*)" \
  FAST_LIB_FILES="$(FF_LIBS) $(FAST_MACRO_LIBS_$*)"
ROUTE_COMMON := $(FLOW_COMMON) flow/reports.tcl

# The top's tree is built by scripts of its own around the builder's.
CTS_SCRIPTS_mdb_lane :=
CTS_SCRIPTS_mdb_core := flow/core_clock.tcl flow/clock_schedule.tcl

$(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.odb flow/cts.tcl $$(CTS_SCRIPTS_$$*) $(ROUTE_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) $$(FAST_MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(ROUTE_SETTINGS))
$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.stamp | $(BUILD)/%/3_place.odb
	@$(two_corners); $(call stage,flow/cts.tcl)

GRT_SCRIPTS_mdb_lane :=
GRT_SCRIPTS_mdb_core := flow/core_route.tcl

$(BUILD)/%/5_1_grt.stamp: $(BUILD)/%/4_cts.odb flow/global_route.tcl $$(GRT_SCRIPTS_$$*) $$(PRE_GLOBAL_ROUTE_TCL_$$*) $(ROUTE_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) $$(FAST_MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(ROUTE_SETTINGS))
$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.stamp | $(BUILD)/%/4_cts.odb
	@$(two_corners); export PRE_GLOBAL_ROUTE_TCL=$(PRE_GLOBAL_ROUTE_TCL_$*); $(call stage,flow/global_route.tcl)

$(BUILD)/%/5_2_route.stamp: $(BUILD)/%/5_1_grt.odb flow/route.tcl $(ROUTE_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) $$(FAST_MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(ROUTE_SETTINGS))
$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.stamp | $(BUILD)/%/5_1_grt.odb
	@$(two_corners); $(call stage,flow/route.tcl)

# The post-route repair passes the route on unchanged where extracted slack
# meets the trigger.
$(BUILD)/%/5_3_repair.stamp: $(BUILD)/%/5_2_route.odb flow/route_repair.tcl $(ROUTE_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) $$(FAST_MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(ROUTE_SETTINGS))
$(BUILD)/%/5_3_repair.odb: $(BUILD)/%/5_3_repair.stamp | $(BUILD)/%/5_2_route.odb
	@$(two_corners); $(call stage,flow/route_repair.tcl)

# FINISH
# The final stage writes final.def, the netlists final.v and final_pg.v and
# the parasitics final.spef beside final.odb.
# The top's skew schedule is read again on the extracted layout and put right
# by an ECO where it is off.
$(BUILD)/%/5_4_clock.stamp: $(BUILD)/%/5_3_repair.odb flow/core_clock_eco.tcl flow/clock_schedule.tcl \
  $(ROUTE_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) $$(FAST_MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(ROUTE_SETTINGS))
$(BUILD)/%/5_4_clock.odb: $(BUILD)/%/5_4_clock.stamp | $(BUILD)/%/5_3_repair.odb
	@$(two_corners); $(call stage,flow/core_clock_eco.tcl)

$(BUILD)/%/5_4_spares.stamp: $(BUILD)/%/5_3_repair.odb flow/spares.tcl $(ROUTE_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS))
$(BUILD)/%/5_4_spares.odb: $(BUILD)/%/5_4_spares.stamp | $(BUILD)/%/5_3_repair.odb
	@$(call stage,flow/spares.tcl)

ROUTED_mdb_lane := 5_4_spares
ROUTED_mdb_core := 5_4_clock

$(BUILD)/%/final.stamp: $(BUILD)/%/$$(ROUTED_$$*).odb flow/finish.tcl $(ROUTE_COMMON) $$(MACRO_LEFS_$$*) $$(MACRO_LIBS_$$*) $$(FAST_MACRO_LIBS_$$*) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(ROUTE_SETTINGS))
$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp | $(BUILD)/%/$$(ROUTED_$$*).odb
	@$(two_corners); $(call stage,flow/finish.tcl)
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# Sign-off reads the synthesis netlist under the name synth.v.
$(BUILD)/%/synth.v: $(BUILD)/%/1_synth.v
	@cp $< $@

# GDS
# KLayout merges the kit's cell layouts into the final DEF. A RAM has no
# layout, and the top takes each lane's own GDS. The reader looks for
# relative LEF paths beside the DEF, so they are given whole.
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_GDS_mdb_lane :=
MACRO_GDS_mdb_core := $(BUILD)/mdb_lane/final.gds
GDS_ALLOW_EMPTY_mdb_lane :=
GDS_ALLOW_EMPTY_mdb_core := fakeregfile_.*

$(BUILD)/%/final.gds.stamp: $(BUILD)/%/final.def $$(MACRO_GDS_$$*) flow/gds_merge.py FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(MACRO_LEFS_$*) $(GDS_ALLOW_EMPTY_$*))
$(BUILD)/%/final.gds: $(BUILD)/%/final.gds.stamp | $(BUILD)/%/final.def
	@echo "gds: $*"
	@klayout -zz -r flow/gds_merge.py -rd def_file=$| -rd gds_file=$@ -rd top_cell=$* \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*))" \
	  -rd "cell_gds_files=$(CELL_GDS) $(MACRO_GDS_$*)" -rd "allow_empty=$(GDS_ALLOW_EMPTY_$*)" \
	  > $(@D)/logs/final.gds.log 2>&1 || { tail -n 20 $(@D)/logs/final.gds.log; exit 1; }

# LANE VIEWS
# The routed lane's abstract and its timing views for the top, each timing
# view written in a session of its own with one corner loaded, from the
# constraints without port drivers.
LANE_DIR := $(BUILD)/mdb_lane
VIEW_LIBS_slow := $(SS_LIBS)
VIEW_LIBS_typical := $(TT_LIBS)
VIEW_LIBS_fast := $(FF_LIBS)
# $(1) stage script, $(2) level
view = mkdir -p $(LEVEL_DIR_$(2))/logs && echo "$(@F): $(2)" && \
  LEVEL=$(2) INPUT=$(LEVEL_DIR_$(2))/final.odb OUTPUT=$@ REPORTS_DIR=$(LEVEL_DIR_$(2))/reports SDC_FILE=$(FUNC_SDC_$(2)) \
  MACRO_LEFS="$(MACRO_LEFS_$(2))" $(call layout,$(1),$(LEVEL_DIR_$(2))/logs/$(@F).log)

LANE_VIEW_INPUTS := flow/load.tcl flow/mdb_lane.tcl $(FUNC_SDC_mdb_lane) constraints/mdb_lane.sdc constraints/common.sdc \
  constraints/grade_9600.sdc

$(LANE_DIR)/mdb_lane.lef.stamp: $(LANE_DIR)/final.odb flow/abstract.tcl $(LANE_VIEW_INPUTS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SETTINGS))
$(LANE_DIR)/mdb_lane.lef: $(LANE_DIR)/mdb_lane.lef.stamp | $(LANE_DIR)/final.odb
	@export LIB_FILES="$(SS_LIBS)"; $(call view,flow/abstract.tcl,mdb_lane)

$(LANE_DIR)/mdb_lane_%.lib.stamp: $(LANE_DIR)/final.odb $(LANE_DIR)/final.spef flow/timing_model.tcl $(LANE_VIEW_INPUTS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SETTINGS) $(VIEW_LIBS_$*))
$(LANE_DIR)/mdb_lane_%.lib: $(LANE_DIR)/mdb_lane_%.lib.stamp | $(LANE_DIR)/final.odb
	@export SPEF_FILE=$(LANE_DIR)/final.spef LIB_FILES="$(VIEW_LIBS_$*)"; $(call view,flow/timing_model.tcl,mdb_lane)

# ROUTED PICTURE
$(BUILD)/%_route.png.stamp: $(BUILD)/%/final.def flow/image.tcl FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(MACRO_LEFS_$*))
$(BUILD)/%_route.png: $(BUILD)/%_route.png.stamp | $(BUILD)/%/final.def
	@echo "picture: $* routed"
	@ROUTED=1 LEVEL=$* DEF=$| IMAGE=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/$*/logs/route_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/route_image.log; exit 1; }

# SKEW SCHEDULE
# The top's skew schedule is read off its final layout with the extracted
# parasitics.
$(BUILD)/%/reports/skew_schedule.txt: $(BUILD)/%/final.odb $(BUILD)/%/final.spef flow/skew_schedule.tcl \
  flow/clock_schedule.tcl
	@echo "skew schedule: $*"
	@$(two_corners); LEVEL=$* INPUT=$(BUILD)/$*/final.odb OUTPUT=$@ SPEF_FILE=$(BUILD)/$*/final.spef \
	  REPORTS_DIR=$(@D) SDC_FILE=$(FUNC_SDC_$*) MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(call layout,flow/skew_schedule.tcl,$(BUILD)/$*/logs/skew_schedule.log)

CORE_DIR := $(BUILD)/mdb_core

# Release 1.4 hands off the top with ECO 2, made on the base top in
# CORE_DIR. The own checks, the top's views and the hand-off take the ECO'd
# top, and the hold and cell diagnosis takes the base.
ECO2_CORE := $(BUILD)/mdb_core_eco2
ECO2_DIR := $(BUILD)/eco2
ECO2_RTL_DIR := $(ECO2_DIR)/rtl
ECO2_TB_DIR := $(ECO2_DIR)/tb
ECO2_CORE_RTL := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(CORE_RTL))
ECO2_SOURCES := $(sort $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(CORE_RTL) $(LANE_RTL)))
TOP_DIR := $(ECO2_CORE)
LEVEL_DIR_mdb_lane := $(LANE_DIR)
LEVEL_DIR_mdb_core := $(TOP_DIR)
SIGNOFF_NAME_mdb_lane := mdb_lane
SIGNOFF_NAME_mdb_core := mdb_core_eco2

# HOLD AND AREA DIAGNOSIS
# The top's hold buffers by endpoint group at FF on its extracted final
# layout, its cells by origin from placement to the final layout, and, once
# sign-off has run, its workload power by class.
DIAGNOSIS_DIR := $(CORE_DIR)/reports/diagnosis
DIAGNOSIS_STAGES := 3_place 4_cts 5_1_grt 5_3_repair final

LANE_DIAGNOSIS_DIR := $(LANE_DIR)/reports/diagnosis

.PHONY: diagnosis
diagnosis: $(DIAGNOSIS_DIR)/hold_groups.csv $(DIAGNOSIS_DIR)/cell_origins.csv $(DIAGNOSIS_DIR)/power_classes.csv \
  $(DIAGNOSIS_DIR)/setup_groups.csv $(LANE_DIAGNOSIS_DIR)/setup_groups.csv

# Setup endpoints by group at SS, and the makeup of each group's worst
# paths. The lane's window reaches its rclk side and crossings.
SETUP_WINDOW_mdb_core := 100
SETUP_WINDOW_mdb_lane := 1200
setup_groups = mkdir -p $(2) && echo "setup groups: $(1)" && LEVEL=$(1) INPUT=$(LEVEL_DIR_$(1))/final.odb \
  SPEF_FILE=$(LEVEL_DIR_$(1))/final.spef OUTPUT=$(2)/setup_groups REPORTS_DIR=$(2) SDC_FILE=$(FUNC_SDC_$(1)) \
  SLACK_WINDOW=$(SETUP_WINDOW_$(1)) LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  $(call layout,scripts/setup_groups.tcl,$(2)/setup_groups.log) \
  && python3 scripts/setup_groups.py $(2)/setup_groups --level $(1) --def $(LEVEL_DIR_$(1))/final.def > $(3).new \
  && mv $(3).new $(3) && cat $(3)

$(DIAGNOSIS_DIR)/setup_groups.csv: $(CORE_DIR)/final.odb $(CORE_DIR)/final.spef scripts/setup_groups.tcl \
  scripts/setup_groups.py
	@$(call setup_groups,mdb_core,$(@D),$@)

$(LANE_DIAGNOSIS_DIR)/setup_groups.csv: $(LANE_DIR)/final.odb $(LANE_DIR)/final.spef scripts/setup_groups.tcl \
  scripts/setup_groups.py
	@$(call setup_groups,mdb_lane,$(@D),$@)

$(DIAGNOSIS_DIR)/hold_groups.csv: $(CORE_DIR)/final.odb $(CORE_DIR)/final.spef scripts/hold_groups.tcl \
  scripts/hold_groups.py
	@mkdir -p $(@D)
	@echo "hold groups: mdb_core"
	@LEVEL=mdb_core INPUT=$(CORE_DIR)/final.odb SPEF_FILE=$(CORE_DIR)/final.spef OUTPUT=$(@D)/hold_groups \
	  REPORTS_DIR=$(@D) SDC_FILE=$(FUNC_SDC_mdb_core) LIB_FILES="$(FF_LIBS) $(FAST_MACRO_LIBS_mdb_core)" \
	  MACRO_LEFS="$(MACRO_LEFS_mdb_core)" $(call layout,scripts/hold_groups.tcl,$(@D)/hold_groups.log)
	@python3 scripts/hold_groups.py $(@D)/hold_groups \
	  --stages $(foreach stage,4_cts 5_1_grt 5_3_repair,$(stage)=$(CORE_DIR)/$(stage).def) > $@.new && mv $@.new $@
	@cat $@

$(DIAGNOSIS_DIR)/cell_origins.csv: $(foreach stage,$(DIAGNOSIS_STAGES),$(CORE_DIR)/$(stage).odb) $(CORE_DIR)/1_synth.v \
  scripts/cell_origins.py
	@mkdir -p $(@D)
	@python3 scripts/cell_origins.py $(CORE_DIR)/1_synth.v $(foreach stage,$(DIAGNOSIS_STAGES),$(stage)=$(CORE_DIR)/$(stage).def) \
	  --lef $(CELL_LEFS) > $@.new && mv $@.new $@
	@cat $@

$(DIAGNOSIS_DIR)/power_classes.csv: $(BUILD)/signoff/mdb_core/report.json scripts/power_classes.py
	@mkdir -p $(@D)
	@python3 scripts/power_classes.py $(BUILD)/signoff/mdb_core > $@.new && mv $@.new $@
	@cat $@

.PHONY: mdb_core-cts mdb_core-route mdb_core-final
mdb_core-cts: $(CORE_DIR)/4_cts.odb
mdb_core-route: $(CORE_DIR)/5_4_clock.odb
mdb_core-final: $(CORE_DIR)/final.odb $(CORE_DIR)/final.gds $(CORE_DIR)/synth.v $(CORE_DIR)/reports/skew_schedule.txt \
  $(BUILD)/mdb_core_route.png

.PHONY: mdb_lane-cts mdb_lane-route mdb_lane-final mdb_lane-views
mdb_lane-cts: $(LANE_DIR)/4_cts.odb
mdb_lane-route: $(LANE_DIR)/5_3_repair.odb
mdb_lane-final: $(LANE_DIR)/final.odb $(LANE_DIR)/final.gds $(LANE_DIR)/synth.v $(BUILD)/mdb_lane_route.png
mdb_lane-views: $(LANE_DIR)/mdb_lane.lef $(foreach corner,slow typical fast,$(LANE_DIR)/mdb_lane_$(corner).lib)

# LEVEL AND STAGE TARGETS
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-global: $(BUILD)/$(level)/3_2_stitch.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/3_place.odb))

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
abstract: $(LANE_LEF) $(LANE_LIB)
images: $(foreach level,$(LEVELS),$(BUILD)/$(level)_place.png)

# NETLIST AND EQUIVALENCE
# The last netlist of the CI flow, after global placement and the scan stitch,
# is proved equal to the RTL with scan held off. The copy for the proof has no
# scan outputs, which the RTL ties off.
CLOCKS_mdb_lane := hclk rclk
CLOCKS_mdb_core := hclk rclk0 rclk1 rclk2 rclk3 fclk
SCAN_ENABLE := scan_en
SCAN_OUTPUTS := scan_out
EQUIV_BUDGET_S ?= 900

$(BUILD)/%/3_2_stitch.v.stamp: $(BUILD)/%/3_2_stitch.odb flow/netlist.tcl $(FLOW_COMMON) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_SETTINGS) $(SCAN_OUTPUTS))
$(BUILD)/%/3_2_stitch.v: $(BUILD)/%/3_2_stitch.v.stamp | $(BUILD)/%/3_2_stitch.odb
	@export SCAN_OUTPUTS="$(SCAN_OUTPUTS)" FUNCTIONAL_OUTPUT=$(@:.v=.func.v); $(call stage,flow/netlist.tcl)

# $(1) level
equiv_settings = DESIGN=$(1) RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
  LIB_FILES="$(SS_LIBS) $(SYNTH_LIBS_$(1))" STAGES_DIR=$(BUILD)/$(1)/1_synth_stages CLOCKS="$(CLOCKS_$(1))" \
  SCAN_ENABLE="$(SCAN_ENABLE)" SCAN_OUTPUTS="$(SCAN_OUTPUTS)" BUDGET_S=$(EQUIV_BUDGET_S)

$(foreach level,$(LEVELS),$(level)-equiv): %-equiv: $(BUILD)/%/3_2_stitch.v
	@echo "equivalence: $*"
	@$(call equiv_settings,$*) WORK_DIR=$(BUILD)/$*/equiv NETLIST=$(BUILD)/$*/3_2_stitch.func.v $(equivalence)

# The bad case must be found different (exit 1), not merely left unproved.
mdb_lane-equiv-bad: $(BUILD)/mdb_lane/3_2_stitch.v
	@mkdir -p $(BUILD)/check
	@tclsh tests/cases/equiv_bad_netlist.tcl $(BUILD)/mdb_lane/3_2_stitch.func.v $(BUILD)/check/mdb_lane_equiv_bad.v
	@echo "equivalence: mdb_lane with one gate changed"
	@status=0; $(call equiv_settings,mdb_lane) WORK_DIR=$(BUILD)/check/mdb_lane_equiv_bad \
	  NETLIST=$(BUILD)/check/mdb_lane_equiv_bad.v $(equivalence) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mdb_lane-equiv-bad: exit $$status on a changed netlist, where 1 was due"; exit 1; fi
	@echo "mdb_lane-equiv-bad: the changed netlist was found different"

# RESET BYPASS INVERTER
# The bench cannot kill the reset synchronizer whose func_mode inverter is
# stuck at 1, so the proof must find it equal to the RTL. The same inverter
# stuck at 0 must be found different. The guard against new pulses is on,
# because the output is a reset.
.PHONY: reset-sync-equiv reset-sync-equiv-bad
RESET_SYNC_DIR := $(BUILD)/check/reset_sync
# $(1) case: stuck1 or stuck0. The faulty copy is made from the RTL by the
# case's edit, which must change it.
faulty_copy = sed -f $(1) $(2) > $(3) && if cmp -s $(2) $(3); then echo "$(1) changes nothing in $(2)"; exit 1; fi
reset_sync_netlist = $(call faulty_copy,tests/cases/reset_sync_func_mode_$(1).sed,rtl/reset_sync.sv, \
  $(RESET_SYNC_DIR)/reset_sync_$(1).sv) && \
  $(call synthesize_module,reset_sync,$(SS_LIBS),$(RESET_SYNC_DIR)/reset_sync_$(1).sv, \
  $(RESET_SYNC_DIR)/$(1).v,$(RESET_SYNC_DIR)/$(1)_stages,$(RESET_SYNC_DIR)/$(1)_synth.log)
reset_sync_equiv = DESIGN=reset_sync RTL_FILES=rtl/reset_sync.sv BLACKBOXES= LIB_FILES="$(SS_LIBS)" \
  STAGES_DIR=$(RESET_SYNC_DIR)/$(1)_stages CLOCKS=clk SCAN_ENABLE= SCAN_OUTPUTS= BUDGET_S=$(EQUIV_BUDGET_S) \
  CONTROL_RULE=on WORK_DIR=$(RESET_SYNC_DIR)/$(1)_equiv NETLIST=$(RESET_SYNC_DIR)/$(1).v $(equivalence)

reset-sync-equiv:
	@mkdir -p $(RESET_SYNC_DIR)
	@$(call reset_sync_netlist,stuck1)
	@echo "equivalence: reset_sync with func_mode stuck at 1"
	@$(call reset_sync_equiv,stuck1)

reset-sync-equiv-bad:
	@mkdir -p $(RESET_SYNC_DIR)
	@$(call reset_sync_netlist,stuck0)
	@echo "equivalence: reset_sync with func_mode stuck at 0"
	@status=0; $(call reset_sync_equiv,stuck0) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "reset-sync-equiv-bad: exit $$status on a changed synchronizer, where 1 was due"; exit 1; fi
	@echo "reset-sync-equiv-bad: the changed synchronizer was found different"

# FLOW CHECKS
# Each bad case runs one stage on good inputs with one fault, and must stop
# that stage with every message that its file expects.
# $(1) case file, $(2) level, $(3) stage script, $(4) input, $(5) settings
flow_case = name=$(basename $(notdir $(1))); log=$(BUILD)/check/$$name.log; \
  if LEVEL=$(2) INPUT=$(4) OUTPUT=$(BUILD)/check/$$name.odb REPORTS_DIR=$(BUILD)/check SDC_FILE=$(LAYOUT_SDC_$(2)) \
      LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_$(2))" MACRO_LEFS="$(MACRO_LEFS_$(2))" $(5) $(call layout_run,$(3),$$log); then \
    echo "check-flow-bad: $$name passed $(3)"; exit 1; \
  fi; \
  test -n "$$(sed -n 's/^\# expect //p' $(1))" || { echo "check-flow-bad: $(1) expects nothing"; exit 1; }; \
  sed -n 's/^\# expect //p' $(1) | while read -r phrase; do \
    grep -q "$$phrase" $$log || { echo "check-flow-bad: $$name not caught: $$phrase"; exit 1; }; \
  done || exit 1; \
  echo "check-flow-bad: $$name stopped $(3)"

check-flow-bad: $(BUILD)/mdb_lane/1_synth.v $(BUILD)/mdb_lane/2_floorplan.odb $(BUILD)/mdb_core/1_synth.v \
  $(BUILD)/mdb_core/3_2_stitch.odb
	@mkdir -p $(BUILD)/check
	@$(call flow_case,tests/cases/lane_unconstrained.sdc,mdb_lane,flow/floorplan.tcl,$(BUILD)/mdb_lane/1_synth.v, \
	  SDC_FILE=tests/cases/lane_unconstrained.sdc)
	@$(call flow_case,tests/cases/lane_unmatched.sdc,mdb_lane,flow/floorplan.tcl,$(BUILD)/mdb_lane/1_synth.v, \
	  SDC_FILE=tests/cases/lane_unmatched.sdc)
	@$(call flow_case,tests/cases/lane_unmatched_register.sdc,mdb_lane,flow/floorplan.tcl,$(BUILD)/mdb_lane/1_synth.v, \
	  SDC_FILE=tests/cases/lane_unmatched_register.sdc)
	@LEVEL=mdb_lane INPUT=$(BUILD)/mdb_lane/2_floorplan.odb OUTPUT=$(BUILD)/check/supply_swap_input.odb \
	  REPORTS_DIR=$(BUILD)/check SDC_FILE= LIB_FILES="$(SS_LIBS)" MACRO_LEFS= \
	  $(call layout,tests/cases/supply_swap.tcl,$(BUILD)/check/supply_swap_input.log)
	@$(call flow_case,tests/cases/supply_swap.tcl,mdb_lane,flow/global_place.tcl,$(BUILD)/check/supply_swap_input.odb,)
	@LEVEL=mdb_core INPUT=$(BUILD)/mdb_core/3_2_stitch.odb OUTPUT=$(BUILD)/check/ram_grid_cut_input.odb \
	  REPORTS_DIR=$(BUILD)/check SDC_FILE= LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_mdb_core)" MACRO_LEFS="$(MACRO_LEFS_mdb_core)" \
	  $(call layout,tests/cases/ram_grid_cut.tcl,$(BUILD)/check/ram_grid_cut_input.log)
	@$(call flow_case,tests/cases/ram_grid_cut.tcl,mdb_core,flow/detail_place.tcl,$(BUILD)/check/ram_grid_cut_input.odb,)
	@$(call flow_case,tests/cases/core_macro_bad.tcl,mdb_core,flow/floorplan.tcl,$(BUILD)/mdb_core/1_synth.v, \
	  SETTINGS=tests/cases/core_macro_bad.tcl)

# FLOORPLAN CHECK
check_floorplan = openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(foreach level,$(LEVELS) mdb_core_c16,check-floorplan-$(level))

check-floorplan-%: $(BUILD)/%/3_place.odb
	@LEVEL=$* DEF=$(BUILD)/$*/3_place.def FLOORPLAN_DEF=$(BUILD)/$*/2_floorplan.def MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(check_floorplan)

# The bad case must fail, and fail on each rule that it breaks.
.PHONY: check-floorplan-base-bad check-floorplan-c16-bad
check-floorplan-bad: check-floorplan-base-bad check-floorplan-c16-bad

check-floorplan-base-bad:
	@mkdir -p $(BUILD)/check
	@if LEVEL=mdb_lane DEF=tests/cases/floorplan_bad.def FLOORPLAN_DEF=tests/cases/floorplan_bad.def \
	    SETTINGS=tests/cases/floorplan_bad.tcl MACRO_LEFS= \
	    $(check_floorplan) > $(BUILD)/check/floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep -c '^FAIL' $(BUILD)/check/floorplan_bad.log | xargs echo "check-floorplan-bad: failures found:"
	@for rule in $$(sed -n 's/^# expect //p' tests/cases/floorplan_bad.tcl); do \
	  grep -q "^FAIL $$rule" $(BUILD)/check/floorplan_bad.log || { echo "check-floorplan-bad: $$rule not caught"; exit 1; }; \
	done
	@if LEVEL=mdb_core DEF=tests/cases/lbt_stages_bad.def FLOORPLAN_DEF=tests/cases/lbt_stages_bad.def MACRO_LEFS= \
	    $(check_floorplan) > $(BUILD)/check/lbt_stages_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed misplaced loopback stages"; exit 1; fi
	@for rule in $$(sed -n 's/^# expect //p' tests/cases/lbt_stages_bad.def); do \
	  grep -q "^FAIL $$rule" $(BUILD)/check/lbt_stages_bad.log || { echo "check-floorplan-bad: $$rule not caught"; exit 1; }; \
	done
	@grep '^FAIL lbt_stages' $(BUILD)/check/lbt_stages_bad.log
	@if LEVEL=mdb_core DEF=tests/cases/scan_enable_bad.def FLOORPLAN_DEF=tests/cases/scan_enable_bad.def MACRO_LEFS= \
	    $(check_floorplan) > $(BUILD)/check/scan_enable_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a scan enable tree over its bounds"; exit 1; fi
	@for rule in $$(sed -n 's/^# expect //p' tests/cases/scan_enable_bad.def); do \
	  grep -q "^FAIL $$rule" $(BUILD)/check/scan_enable_bad.log || { echo "check-floorplan-bad: $$rule not caught"; exit 1; }; \
	done
	@grep '^FAIL scan_enable' $(BUILD)/check/scan_enable_bad.log

# The derivative's case turns one register file pair away from its column in
# a copy of the placed derivative, which must fail the pair rule.
check-floorplan-c16-bad: $(BUILD)/mdb_core_c16/3_place.odb
	@mkdir -p $(BUILD)/check
	@$(call faulty_copy,tests/cases/floorplan_c16_pair_turned.sed,$(BUILD)/mdb_core_c16/3_place.def, \
	  $(BUILD)/check/floorplan_c16_pair_turned.def)
	@if LEVEL=mdb_core_c16 DEF=$(BUILD)/check/floorplan_c16_pair_turned.def FLOORPLAN_DEF=$(BUILD)/mdb_core_c16/2_floorplan.def \
	    MACRO_LEFS="$(MACRO_LEFS_mdb_core_c16)" $(check_floorplan) > $(BUILD)/check/floorplan_c16_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a register file pair turned away from its column"; exit 1; fi
	@$(call own_expect,check-floorplan-bad,tests/cases/floorplan_c16_pair_turned.sed,$(BUILD)/check/floorplan_c16_bad.log)

# OWN CHECKS
# Figures that sign-off does not measure, from the final layouts. Each check
# prints a PASS or FAIL line for every figure, and each has a bad case that
# must fail it. The floorplan figures come from check-floorplan. The checks
# read the layouts as they stand and rebuild none, so a missing file fails
# the check.
OWN_DIR := $(BUILD)/own_checks
own_result = grep -E '^(PASS|FAIL|NOTE)' $(1) || tail -n 20 $(1)
# The derivative top is checked as the top is, from its own layout.
OWN_LEVELS := $(LEVELS) mdb_core_c16
LEVEL_DIR_mdb_core_c16 = $(C16_CORE)
# $(1) target, $(2) case file, $(3) log: every failure that the case expects
# must be in the log.
own_expect = sed -n 's/^[/\#]* expect //p' $(2) > $(3).expect; \
  test -s $(3).expect || { echo "$(1): $(2) expects nothing"; exit 1; }; \
  while read -r phrase; do grep -q "^FAIL $$phrase" $(3) || { echo "$(1): $$phrase not caught"; exit 1; }; \
  done < $(3).expect; grep '^FAIL' $(3); echo "$(1): $$(grep -c '^FAIL' $(3)) failures, each expected one among them"

.PHONY: check-own check-own-bad check-flat-timing check-flat-timing-bad check-cells check-cells-bad \
  check-reset-x check-reset-x-bad check-scan-shift check-scan-shift-bad check-spares check-spares-bad

check-own: check-flat-timing check-cells check-floorplan check-reset-x check-scan-shift check-spares
check-own-bad: check-flat-timing-bad check-cells-bad check-floorplan-bad check-reset-x-bad check-scan-shift-bad \
  check-spares-bad

# FLAT TIMING
# Both levels' netlists and parasitics in one timer, one mode and corner a
# session. The func runs also measure hclk skew, the scheduled offsets and
# the insertion across the hierarchy.
FLAT_RUNS := func-slow func-typical func-fast shift-slow shift-typical shift-fast
CORNER_LIBS_slow = $(SS_LIBS) $(RAM_LIB)
CORNER_LIBS_typical = $(TT_LIBS) $(RAM_LIB)
CORNER_LIBS_fast = $(FF_LIBS) $(RAM_LIB)
# $(1) mode, $(2) corner, $(3) lane netlist, $(4) log, $(5) lane parasitics
# where they are not the layout's, $(6) top, the ECO'd top unless given,
# $(7) top netlist where it is not the layout's
flat_timing = TOP=$(or $(6),mdb_core) MODE=$(1) CORNER=$(2) LIB_FILES="$(CORNER_LIBS_$(2))" LANE_NETLIST=$(3) \
  LANE_SPEF=$(or $(5),$(LANE_DIR)/final.spef) CORE_NETLIST=$(or $(7),$(LEVEL_DIR_$(or $(6),mdb_core))/final.v) \
  CORE_SPEF=$(LEVEL_DIR_$(or $(6),mdb_core))/final.spef \
  SCHEDULE=$(LEVEL_DIR_$(or $(6),mdb_core))/reports/skew_schedule.txt $(call layout_run,scripts/flat_timing.tcl,$(4))
# $(1) run, $(2) log, $(3) top
flat_timing_run = mkdir -p $(OWN_DIR) && echo "flat timing: $(if $(3),$(3) )$(1)" && \
  status=0; $(call flat_timing,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1))),$(LANE_DIR)/final.v,$(2),,$(3)) \
  || status=$$?; $(call own_result,$(2)); exit $$status

C16_FLAT_RUNS := $(foreach run,$(FLAT_RUNS),check-flat-timing-mdb_core_c16-$(run))
check-flat-timing: $(foreach run,$(FLAT_RUNS),check-flat-timing-$(run)) $(C16_FLAT_RUNS)

$(foreach run,$(FLAT_RUNS),check-flat-timing-$(run)): check-flat-timing-%:
	@$(call flat_timing_run,$*,$(OWN_DIR)/flat_timing_$*.log)

$(C16_FLAT_RUNS): check-flat-timing-mdb_core_c16-%:
	@$(call flat_timing_run,$*,$(OWN_DIR)/flat_timing_mdb_core_c16_$*.log,mdb_core_c16)

check-flat-timing-bad:
	@mkdir -p $(OWN_DIR)
	@tclsh tests/cases/lane_clock_slow.tcl $(LANE_DIR)/final.v $(OWN_DIR)/lane_clock_slow.v
	@if $(call flat_timing,func,slow,$(OWN_DIR)/lane_clock_slow.v,$(OWN_DIR)/flat_timing_bad.log); then \
	  echo "check-flat-timing-bad: the check passed a lane with a slow clock root"; exit 1; fi
	@$(call own_expect,check-flat-timing-bad,tests/cases/lane_clock_slow.tcl,$(OWN_DIR)/flat_timing_bad.log)
	@tclsh tests/cases/lane_reset_cut.tcl $(LANE_DIR)/final.v $(OWN_DIR)/reset_cut.v $(LANE_DIR)/final.spef \
	  $(OWN_DIR)/reset_cut.spef
	@if $(call flat_timing,func,slow,$(OWN_DIR)/reset_cut.v,$(OWN_DIR)/flat_timing_reset_bad.log,$(OWN_DIR)/reset_cut.spef); then \
	  echo "check-flat-timing-bad: the check passed a lane whose reset pin reaches no recovery check"; exit 1; fi
	@$(call own_expect,check-flat-timing-bad,tests/cases/lane_reset_cut.tcl,$(OWN_DIR)/flat_timing_reset_bad.log)
	@tclsh tests/cases/ram_clock_late.tcl $(C16_CORE)/final.v $(OWN_DIR)/c16_ram_clock_late.v
	@if $(call flat_timing,func,slow,$(LANE_DIR)/final.v,$(OWN_DIR)/flat_timing_c16_bad.log,,mdb_core_c16,$(strip \
	    $(OWN_DIR)/c16_ram_clock_late.v)); then \
	  echo "check-flat-timing-bad: the check passed a derivative with one RAM off its clock offset"; exit 1; fi
	@$(call own_expect,check-flat-timing-bad,tests/cases/ram_clock_late.tcl,$(OWN_DIR)/flat_timing_c16_bad.log)

# CELL SHARES
# Hold buffers by area and SLVT cells by count, over each level's own
# standard cells.
check_cells = openroad -no_splash -exit scripts/check_cells.tcl

check-cells: $(foreach level,$(OWN_LEVELS),check-cells-$(level))

$(foreach level,$(OWN_LEVELS),check-cells-$(level)): check-cells-%:
	@mkdir -p $(OWN_DIR)
	@status=0; LEVEL=$* DEF=$(LEVEL_DIR_$*)/final.def MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(check_cells) > $(OWN_DIR)/cells_$*.log 2>&1 || status=$$?; \
	  $(call own_result,$(OWN_DIR)/cells_$*.log); exit $$status

# The top's case lies between the top's hold-buffer bar and the lane's and
# the derivative's, so it must fail as the top and pass the hold rule as the
# lane and as the derivative.
# $(1) level, $(2) case, $(3) log name, $(4) what the case is
cells_bad_case = if LEVEL=$(1) DEF=tests/cases/$(2).def MACRO_LEFS= $(check_cells) > $(OWN_DIR)/$(3).log 2>&1; then \
  echo "check-cells-bad: the check passed $(4)"; exit 1; fi; \
  $(call own_expect,check-cells-bad,tests/cases/$(2).def,$(OWN_DIR)/$(3).log)
# $(1) level, $(2) log name, $(3) whose bar
top_case_passes = LEVEL=$(1) DEF=tests/cases/cells_top_bad.def MACRO_LEFS= $(check_cells) > $(OWN_DIR)/$(2).log 2>&1; \
  grep '^PASS hold $(1)' $(OWN_DIR)/$(2).log \
  || { echo "check-cells-bad: tests/cases/cells_top_bad.def fails $(3) bar too"; exit 1; }

check-cells-bad:
	@mkdir -p $(OWN_DIR)
	@$(call cells_bad_case,mdb_lane,cells_bad,cells_bad,a bad layout)
	@$(call cells_bad_case,mdb_core,cells_top_bad,cells_top_bad,a top over its hold-buffer bar)
	@$(call top_case_passes,mdb_lane,cells_top_as_lane,the lane's)
	@$(call cells_bad_case,mdb_core_c16,cells_c16_bad,cells_c16_bad,a derivative top over its bars)
	@$(call top_case_passes,mdb_core_c16,cells_top_as_c16,the derivative's)

# SPARE CELLS
# Each spare stands where its level's inventory puts it, with its inputs on
# its group's tie cells, its outputs open and its tie nets unbuffered. The
# top's spare flops are on hclk, its scan spares on the scan enable tree and
# the chains with their data from a reset gate of their own, and its reset
# gates and asynchronous spare flops on the hclk reset tree. Every cell lies
# within the reach of a group, and the spares take 1% to 3% of the cell area.
# The ECO'd top is read against the base's inventory, less the spares that
# ECO 2 used. The lane's tied spare flops are the only registers without a
# clock.
SPARE_ARGS_mdb_lane := --reach 14
SPARE_ARGS_mdb_core := --reach 25 --revision-bits 8 --reset-root u_hrst_sync.u_out/Y
SPARE_ARGS_mdb_core_c16 := $(SPARE_ARGS_mdb_core)
# $(1) level, $(2) DEF, $(3) log, $(4) further arguments
check_spares = python3 scripts/check_spares.py --def $(2) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS_$(1))) \
  --inventory $(BUILD)/$(1)/reports/spares.txt $(SPARE_ARGS_$(1)) $(4) > $(3) 2>&1

check-spares:
	@mkdir -p $(OWN_DIR)
	@status=0; \
	$(call check_spares,mdb_lane,$(LANE_DIR)/final.def,$(OWN_DIR)/spares_mdb_lane.log) || status=1; \
	  $(call own_result,$(OWN_DIR)/spares_mdb_lane.log); \
	$(call check_spares,mdb_core,$(CORE_DIR)/final.def,$(OWN_DIR)/spares_mdb_core.log) || status=1; \
	  $(call own_result,$(OWN_DIR)/spares_mdb_core.log); \
	$(call check_spares,mdb_core,$(TOP_DIR)/final.def,$(OWN_DIR)/spares_mdb_core_eco2.log, \
	  --used $(TOP_DIR)/reports/eco2_spares.txt) || status=1; \
	  $(call own_result,$(OWN_DIR)/spares_mdb_core_eco2.log); \
	$(call check_spares,mdb_core_c16,$(C16_CORE)/final.def,$(OWN_DIR)/spares_mdb_core_c16.log) || status=1; \
	  $(call own_result,$(OWN_DIR)/spares_mdb_core_c16.log); \
	exit $$status

# Each case moves one spare or one of its inputs, in a copy of the level's
# final DEF, and must fail. The cases on scan and reset wiring run on the
# top alone. The derivative's own inventory and revision byte have a case
# each.
SPARE_CASES_mdb_lane := moved input_free
SPARE_CASES_mdb_core := moved input_free reset_gate_tied enable_tied
SPARE_CASES_mdb_core_c16 := moved revision_cut

check-spares-bad:
	@mkdir -p $(OWN_DIR)
	@$(foreach level,mdb_lane mdb_core mdb_core_c16,$(foreach case,$(SPARE_CASES_$(level)), \
	  $(call faulty_copy,tests/cases/spares_$(case).sed,$(BUILD)/$(level)/final.def,$(OWN_DIR)/spares_$(level)_$(case).def); \
	  if $(call check_spares,$(level),$(OWN_DIR)/spares_$(level)_$(case).def,$(OWN_DIR)/spares_$(level)_$(case).log); then \
	    echo "check-spares-bad: the check passed $(level) with tests/cases/spares_$(case).sed"; exit 1; fi; \
	  $(call own_expect,check-spares-bad,tests/cases/spares_$(case).sed,$(OWN_DIR)/spares_$(level)_$(case).log);))

# SIMULATION MODELS
# The kit's Verilog models cover the RVT cells. LVT and SLVT cells have the
# same functions, so run-time copies take their names.
KIT_CELL_MODELS := $(foreach file,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(file).v)
CELL_MODELS := $(OWN_DIR)/cell_models.v

$(CELL_MODELS): $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@for vt in $(VT_TAGS); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^ || exit 1; done > $@

# FOUR-STATE RESET
# From an unknown start, no control output of mdb_core may be unknown once
# the resets are released: on the RTL of ECO 2, with the lane's final
# netlist, and on both final netlists. Every map runs and takes points
# before any clear, with its RAM still unknown.
RESET_X_RUNS := rtl lane final
RESET_X_FILES_rtl := $(ECO2_SOURCES)
RESET_X_FILES_lane := $(filter-out %/mdb_lane.sv,$(ECO2_CORE_RTL)) $(LANE_DIR)/final.v
RESET_X_FILES_final := $(TOP_DIR)/final.v $(LANE_DIR)/final.v
# $(1) design files, $(2) label, $(3) log, $(4) defines
reset_x = $(call check_sim,$(CELL_MODELS) models/fakeregfile_128x64.sv $(1) scripts/reset_x_tb.sv,reset_x_tb,$(4), \
  +map_run +label=$(2),$(3))

# The derivative runs on the same RTL with its define, and on its own final
# netlist.
C16_RESET_X_RUNS := $(foreach run,$(RESET_X_RUNS),check-reset-x-mdb_core_c16-$(run))
RESET_X_FILES_mdb_core_c16-rtl := $(RESET_X_FILES_rtl)
RESET_X_FILES_mdb_core_c16-lane := $(RESET_X_FILES_lane)
RESET_X_FILES_mdb_core_c16-final = $(C16_CORE)/final.v $(LANE_DIR)/final.v

check-reset-x: $(foreach run,$(RESET_X_RUNS),check-reset-x-$(run)) $(C16_RESET_X_RUNS)

$(C16_RESET_X_RUNS): check-reset-x-mdb_core_c16-%: $(CELL_MODELS) $(ECO2_RTL_DIR)/.patched
	@mkdir -p $(OWN_DIR)
	@status=0; $(call reset_x,$(RESET_X_FILES_mdb_core_c16-$*),mdb_core_c16-$*,$(OWN_DIR)/reset_x_mdb_core_c16_$*.log, \
	  $(DEFINES_mdb_core_c16)) || status=$$?; $(call own_result,$(OWN_DIR)/reset_x_mdb_core_c16_$*.log); exit $$status

$(foreach run,$(RESET_X_RUNS),check-reset-x-$(run)): check-reset-x-%: $(CELL_MODELS) $(ECO2_RTL_DIR)/.patched
	@mkdir -p $(OWN_DIR)
	@status=0; $(call reset_x,$(RESET_X_FILES_$*),$*,$(OWN_DIR)/reset_x_$*.log) || status=$$?; \
	  $(call own_result,$(OWN_DIR)/reset_x_$*.log); exit $$status

# The base RTL, whose flags may rise from uncleared RAM, must fail as well.
check-reset-x-bad: $(CELL_MODELS) $(ECO2_RTL_DIR)/.patched
	@mkdir -p $(OWN_DIR)
	@if $(call reset_x,$(filter-out %/reset_sync.sv,$(RESET_X_FILES_rtl)) tests/cases/reset_sync_stuck.sv,bad, \
	    $(OWN_DIR)/reset_x_bad.log); then echo "check-reset-x-bad: the check passed a stuck reset synchronizer"; exit 1; fi
	@$(call own_expect,check-reset-x-bad,tests/cases/reset_sync_stuck.sv,$(OWN_DIR)/reset_x_bad.log)
	@$(call faulty_copy,tests/cases/map_flag_no_reset.sed,$(ECO2_RTL_DIR)/map_acc.sv,$(OWN_DIR)/map_acc_flag_no_reset.sv)
	@if $(call reset_x,$(filter-out %/map_acc.sv,$(RESET_X_FILES_rtl)) $(OWN_DIR)/map_acc_flag_no_reset.sv,flag, \
	    $(OWN_DIR)/reset_x_flag_bad.log); then echo "check-reset-x-bad: the check passed a flag without reset"; exit 1; fi
	@$(call own_expect,check-reset-x-bad,tests/cases/map_flag_no_reset.sed,$(OWN_DIR)/reset_x_flag_bad.log)
	@if $(call reset_x,$(sort $(CORE_RTL) $(LANE_RTL)),base,$(OWN_DIR)/reset_x_base_bad.log); then \
	  echo "check-reset-x-bad: the check passed the base RTL with uncleared maps"; exit 1; fi
	@$(call own_expect,check-reset-x-bad,tests/cases/reset_x_uncleared_maps.txt,$(OWN_DIR)/reset_x_base_bad.log)
	@if $(call reset_x,$(sort $(CORE_RTL) $(LANE_RTL)),mdb_core_c16-base,$(OWN_DIR)/reset_x_mdb_core_c16_base_bad.log, \
	    $(DEFINES_mdb_core_c16)); then \
	  echo "check-reset-x-bad: the check passed the derivative without ECO 2 with uncleared maps"; exit 1; fi
	@$(call own_expect,check-reset-x-bad,tests/cases/reset_x_c16_uncleared_maps.txt,$(OWN_DIR)/reset_x_mdb_core_c16_base_bad.log)

# SCAN SHIFT
# A pattern shifted through every chain of each level's final netlist, with
# the chain lengths of the stitch report.
SCAN_FILES_mdb_lane := $(LANE_DIR)/final.v
SCAN_FILES_mdb_core := models/fakeregfile_128x64.sv $(TOP_DIR)/final.v $(LANE_DIR)/final.v
SCAN_DEFINES_mdb_core := CORE
SCAN_FILES_mdb_core_c16 = models/fakeregfile_128x64.sv $(C16_CORE)/final.v $(LANE_DIR)/final.v
SCAN_DEFINES_mdb_core_c16 := CORE MDB_C16
SCAN_REPORTS := +lane_chains=$(LANE_DIR)/reports/scan_chains.txt +core_chains=$(TOP_DIR)/reports/scan_chains.txt
SCAN_REPORTS_mdb_core_c16 = +lane_chains=$(LANE_DIR)/reports/scan_chains.txt +core_chains=$(C16_CORE)/reports/scan_chains.txt
# $(1) design files, $(2) defines, $(3) log, $(4) chain reports where they
# are not the ECO'd top's
scan_shift = $(call check_sim,$(CELL_MODELS) $(1) scripts/scan_shift_tb.sv,scan_shift_tb,$(2),$(or $(4),$(SCAN_REPORTS)),$(3))

check-scan-shift: $(foreach level,$(OWN_LEVELS),check-scan-shift-$(level))

$(foreach level,$(OWN_LEVELS),check-scan-shift-$(level)): check-scan-shift-%: $(CELL_MODELS)
	@mkdir -p $(OWN_DIR)
	@status=0; $(call scan_shift,$(SCAN_FILES_$*),$(SCAN_DEFINES_$*),$(OWN_DIR)/scan_shift_$*.log,$(SCAN_REPORTS_$*)) \
	  || status=$$?; \
	  $(call own_result,$(OWN_DIR)/scan_shift_$*.log); exit $$status

# The bad case cuts the scan input of the middle flop of lane chain 0, which
# must fail that chain and leave chain 1 passing.
check-scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(OWN_DIR)
	@tclsh tests/cases/scan_cut_netlist.tcl $(LANE_DIR)/final.v $(LANE_DIR)/reports/scan_chains.txt 0 \
	  $(OWN_DIR)/scan_cut.v
	@if $(call scan_shift,$(OWN_DIR)/scan_cut.v,,$(OWN_DIR)/scan_shift_bad.log); then \
	  echo "check-scan-shift-bad: the check passed a cut chain"; exit 1; fi
	@grep -q '^PASS mdb_lane chain 1:' $(OWN_DIR)/scan_shift_bad.log \
	  || { echo "check-scan-shift-bad: chain 1 did not pass"; exit 1; }
	@$(call own_expect,check-scan-shift-bad,tests/cases/scan_cut_netlist.tcl,$(OWN_DIR)/scan_shift_bad.log)

# SIMULATION
# The testbench runs in the simulator, one run for each test of design.json, with the kit's cell models for the
# clock gates and the reset bypass cells that the RTL instantiates.
BENCH_TOP := mdb_tb
BENCH_TESTS := workload rank_drift write_fill write_latency fifo_pointers read_latency code_change map_forward \
  lane_resets host_resets recenter registers
BENCH_SEED ?= 1
KIT_MODELS := $(foreach group,SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020, \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
BENCH_FILES := tb/mdb_model.sv tb/mdb_tb.sv $(sort $(wildcard rtl/*.sv)) models/fakeregfile_128x64.sv $(KIT_MODELS)
BENCH_LIST := $(BUILD)/bench/files.f
HCLK_PERIOD_NS := 0.83333

$(BENCH_LIST): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench: $(BENCH_LIST)
	@for test in $(BENCH_TESTS); do \
	  BENCH_ARGS="+test=$$test +period_ns=$(HCLK_PERIOD_NS)"; \
	  $(run_bench) > $(BUILD)/bench/$$test.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench/$$test.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q '^BENCH FAIL' $(BUILD)/bench/$$test.log; then echo "bench $$test: pass"; \
	  else echo "bench $$test: FAIL (see $(BUILD)/bench/$$test.log)"; failed=1; fi; \
	done; test -z "$$failed"

# The write FIFO depth is 24. The runs that fill and wrap it also run at depths 8 and 16, set by a define in the
# bench build only.
DEPTH_TESTS := fifo_pointers write_fill rank_drift
bench-depths: $(BENCH_LIST)
	@for depth in 8 16; do for test in $(DEPTH_TESTS); do \
	  BENCH_ARGS="+define+MDB_FIFO_DEPTH=$$depth +test=$$test +period_ns=$(HCLK_PERIOD_NS)"; \
	  log=$(BUILD)/bench/depth$$depth.$$test.log; \
	  $(run_bench) > $$log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; \
	  then echo "bench depth $$depth $$test: pass"; else echo "bench depth $$depth $$test: FAIL (see $$log)"; failed=1; fi; \
	done; done; test -z "$$failed"

# The host_resets run must fail on a bridge whose hold-off after an hclk reset ends one hclk early, at the check of
# the cycle in which a write shows on host_dly_code.
.PHONY: bench-hold-off-bad
BENCH_BAD_LIST := $(BUILD)/bench/files_hold_off_bad.f
BENCH_BAD_BRIDGE := $(BUILD)/bench/reg_bridge_hold_early.sv
bench-hold-off-bad: $(BENCH_LIST)
	@$(call faulty_copy,tests/cases/reg_bridge_hold_early.sed,rtl/reg_bridge.sv,$(BENCH_BAD_BRIDGE))
	@sed 's|^rtl/reg_bridge.sv$$|$(BENCH_BAD_BRIDGE)|' $(BENCH_LIST) > $(BENCH_BAD_LIST)
	@grep -qx $(BENCH_BAD_BRIDGE) $(BENCH_BAD_LIST) \
	  || { echo "bench-hold-off-bad: the file list holds no rtl/reg_bridge.sv"; exit 1; }
	@BENCH_ARGS="+test=host_resets +period_ns=$(HCLK_PERIOD_NS)"; log=$(BUILD)/bench/hold_off_bad.log; \
	  $(subst $(BENCH_LIST),$(BENCH_BAD_LIST),$(run_bench)) > $$log 2>&1; \
	  if ! grep -q '^BENCH FAIL host_resets: .*host_dly_code .* in cycle n0 + 42 after an hclk reset' $$log; then \
	    echo "bench-hold-off-bad: the early hold-off was not caught (see $$log)"; exit 1; fi; \
	  grep '^BENCH FAIL' $$log; echo "bench-hold-off-bad: the early hold-off was caught"

# Each case tests/cases/saturation_*.sed breaks the RTL file that its '# file' line names, and at least one of the
# runs that its '# tests' line names must then fail. A case with '# miss' lines is a listed miss, which the bench
# does not catch, for the reason that those lines give. It fails the target once it is caught, so that the list
# stays true. The runs go one after the other.
FLAG_CASES := $(sort $(wildcard tests/cases/saturation_*.sed))
FLAG_CASES_DIR := $(BUILD)/bench/flags_bad
.PHONY: bench-flags-bad
bench-flags-bad: $(BENCH_LIST)
	@test -n "$(FLAG_CASES)" || { echo "bench-flags-bad: no case in tests/cases"; exit 1; }
	@missed=; listed=0; for case in $(FLAG_CASES); do \
	  name=$$(basename $$case .sed); dir=$(FLAG_CASES_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  file=$$(sed -n 's/^# file //p' $$case); tests=$$(sed -n 's/^# tests //p' $$case); \
	  if [ -z "$$file" ] || [ -z "$$tests" ]; then echo "bench-flags-bad: $$case names no file or no tests"; exit 1; fi; \
	  $(call faulty_copy,$$case,rtl/$$file,$$dir/$$file); \
	  sed "s|^rtl/$$file\$$|$$dir/$$file|" $(BENCH_LIST) > $$dir/files.f; \
	  grep -qx "$$dir/$$file" $$dir/files.f || { echo "bench-flags-bad: the file list holds no rtl/$$file"; exit 1; }; \
	  caught=; for test in $$tests; do \
	    BENCH_ARGS="+test=$$test +period_ns=$(HCLK_PERIOD_NS)"; log=$$dir/$$test.log; \
	    $(subst $(BENCH_LIST),$$dir/files.f,$(run_bench)) > $$log 2>&1; \
	    if grep -q '^BENCH FAIL' $$log || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	      caught="$$caught $$test"; echo "$$name, $$test: $$(grep -m 1 -E '^BENCH FAIL|rror' $$log || echo 'no BENCH PASS line')"; fi; \
	  done; \
	  if grep -q '^# miss ' $$case; then \
	    if [ -n "$$caught" ]; then echo "$$name: caught, though listed as a miss"; missed="$$missed $$name"; \
	    else echo "$$name: listed miss, not caught: $$(sed -n 's/^# miss //p' $$case | tr '\n' ' ')"; \
	      listed=$$((listed + 1)); fi; \
	  elif [ -z "$$caught" ]; then echo "$$name: NOT CAUGHT by $$tests"; missed="$$missed $$name"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "bench-flags-bad: wrong outcome for:$$missed"; exit 1; fi; \
	echo "bench-flags-bad: $(words $(FLAG_CASES)) broken copies, $$listed listed misses, every other one caught"

sim:
	@test -n "$(SIM_LIST)" || { echo "sim: the testbench defines no SIM_LIST"; exit 1; }
	$(run_sim)

# ECO 2
# Release 1.4 is the base layout of both levels and ECO 2, a change made in
# metal alone on the base's routed top. The RTL and bench changes are
# patches, applied to copies in the build folder, so rtl/ and tb/ stay those
# of the base and make still builds its layouts.
# $(1) patch, $(2) original folder, $(3) copy
apply_patch = rm -rf $(3) && mkdir -p $(3) && cp $(2)/*.sv $(3)/ && patch -s -p1 -d $(3) < $(1) \
  || { echo "$(1) does not apply to $(2)"; exit 1; }

$(ECO2_DIR)/rtl.stamp: eco/eco2/rtl.patch $(wildcard rtl/*.sv) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),)
$(ECO2_RTL_DIR)/.patched: $(ECO2_DIR)/rtl.stamp
	@echo "patch: eco/eco2/rtl.patch"
	@$(call apply_patch,eco/eco2/rtl.patch,rtl,$(@D)) && touch $@
$(ECO2_DIR)/tb.stamp: eco/eco2/tb.patch $(wildcard tb/*.sv) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),)
$(ECO2_TB_DIR)/.patched: $(ECO2_DIR)/tb.stamp
	@echo "patch: eco/eco2/tb.patch"
	@$(call apply_patch,eco/eco2/tb.patch,tb,$(@D)) && touch $@
$(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(wildcard rtl/*.sv)): $(ECO2_RTL_DIR)/.patched ;

# The design description of the patched RTL and bench, for sign-off.
$(ECO2_DIR)/design.json: design.json $(ECO2_RTL_DIR)/.patched $(ECO2_TB_DIR)/.patched
	@sed -e 's|"rtl/|"$(ECO2_RTL_DIR)/|' -e 's|"tb/|"$(ECO2_TB_DIR)/|' $< > $@
	@if grep -qE '"(rtl|tb)/' $@; then echo "$@ still names the base's sources"; exit 1; fi

.PHONY: eco2-patch eco2-bench
eco2-patch: $(ECO2_DIR)/design.json

# The patched bench on the patched RTL, run by run as make bench runs the
# base.
ECO2_BENCH_LIST := $(ECO2_DIR)/bench/files.f
ECO2_BENCH_FILES := $(ECO2_TB_DIR)/mdb_model.sv $(ECO2_TB_DIR)/mdb_tb.sv \
  $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv))) models/fakeregfile_128x64.sv $(KIT_MODELS)

$(ECO2_BENCH_LIST): $(ECO2_RTL_DIR)/.patched $(ECO2_TB_DIR)/.patched FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_BENCH_FILES) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco2-bench: $(ECO2_BENCH_LIST)
	@for test in $(BENCH_TESTS); do \
	  BENCH_ARGS="+test=$$test +period_ns=$(HCLK_PERIOD_NS)"; log=$(ECO2_DIR)/bench/$$test.log; \
	  $(subst $(BENCH_LIST),$(ECO2_BENCH_LIST),$(run_bench)) > $$log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; \
	  then echo "eco2 bench $$test: pass"; else echo "eco2 bench $$test: FAIL (see $$log)"; failed=1; fi; \
	done; test -z "$$failed"

# The patched host_resets run must fail on a patched accumulator whose RAM write port the hclk reset gates, at the
# check of word 0 after a MAP_CLEAR write cut by hrst_n in cycle s + 3, whose first zero is due in that cycle.
.PHONY: eco2-bench-clear-cut-bad
ECO2_BAD_DIR := $(ECO2_DIR)/bench/clear_cut_bad
eco2-bench-clear-cut-bad: $(ECO2_BENCH_LIST)
	@mkdir -p $(ECO2_BAD_DIR)
	@$(call faulty_copy,tests/cases/clear_cut_zero_lost.sed,$(ECO2_RTL_DIR)/map_acc.sv,$(ECO2_BAD_DIR)/map_acc.sv)
	@sed 's|^$(ECO2_RTL_DIR)/map_acc.sv$$|$(ECO2_BAD_DIR)/map_acc.sv|' $(ECO2_BENCH_LIST) > $(ECO2_BAD_DIR)/files.f
	@grep -qx $(ECO2_BAD_DIR)/map_acc.sv $(ECO2_BAD_DIR)/files.f \
	  || { echo "eco2-bench-clear-cut-bad: the file list holds no $(ECO2_RTL_DIR)/map_acc.sv"; exit 1; }
	@BENCH_ARGS="+test=host_resets +period_ns=$(HCLK_PERIOD_NS)"; log=$(ECO2_BAD_DIR)/host_resets.log; \
	  $(subst $(BENCH_LIST),$(ECO2_BAD_DIR)/files.f,$(run_bench)) > $$log 2>&1; \
	  if ! grep -q '^BENCH FAIL host_resets: .*map [0-5] word 0 half [01]: expected 00000000, seen' $$log; then \
	    echo "eco2-bench-clear-cut-bad: the lost zero of the reset cycle was not caught (see $$log)"; exit 1; fi; \
	  grep -m 3 '^BENCH FAIL' $$log; echo "eco2-bench-clear-cut-bad: the lost zero of the reset cycle was caught"

# DERIVATIVE BENCH
# The derivative mdb_core_c16 runs the patched bench on the patched RTL, both
# read with MDB_C16 defined, run by run as make bench runs the base.
C16_BENCH_DIR := $(BUILD)/c16/bench
C16_BENCH_DEFINES := +define+MDB_C16

.PHONY: c16-bench c16-bench-bad
c16-bench: $(ECO2_BENCH_LIST)
	@mkdir -p $(C16_BENCH_DIR)
	@for test in $(BENCH_TESTS); do \
	  BENCH_ARGS="$(C16_BENCH_DEFINES) +test=$$test +period_ns=$(HCLK_PERIOD_NS)"; log=$(C16_BENCH_DIR)/$$test.log; \
	  $(subst $(BENCH_LIST),$(ECO2_BENCH_LIST),$(run_bench)) > $$log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; \
	  then echo "c16 bench $$test: pass"; else echo "c16 bench $$test: FAIL (see $$log)"; failed=1; fi; \
	done; test -z "$$failed"

# Each case tests/cases/c16_*.sed breaks the patched RTL file that its '# file' line names. The run that its
# '# tests' line names must then fail with a line that matches its '# expect' pattern.
C16_CASES := $(sort $(wildcard tests/cases/c16_*.sed))
c16-bench-bad: $(ECO2_BENCH_LIST)
	@test -n "$(C16_CASES)" || { echo "c16-bench-bad: no case in tests/cases"; exit 1; }
	@for case in $(C16_CASES); do \
	  name=$$(basename $$case .sed); dir=$(C16_BENCH_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  file=$$(sed -n 's/^# file //p' $$case); test=$$(sed -n 's/^# tests //p' $$case); \
	  expect=$$(sed -n 's/^# expect //p' $$case); \
	  if [ -z "$$file" ] || [ -z "$$test" ] || [ -z "$$expect" ]; then \
	    echo "c16-bench-bad: $$case names no file, run or expected message"; exit 1; fi; \
	  $(call faulty_copy,$$case,$(ECO2_RTL_DIR)/$$file,$$dir/$$file); \
	  sed "s|^$(ECO2_RTL_DIR)/$$file\$$|$$dir/$$file|" $(ECO2_BENCH_LIST) > $$dir/files.f; \
	  grep -qx "$$dir/$$file" $$dir/files.f || { echo "c16-bench-bad: the file list holds no $(ECO2_RTL_DIR)/$$file"; exit 1; }; \
	  BENCH_ARGS="$(C16_BENCH_DEFINES) +test=$$test +period_ns=$(HCLK_PERIOD_NS)"; log=$$dir/$$test.log; \
	  $(subst $(BENCH_LIST),$$dir/files.f,$(run_bench)) > $$log 2>&1; \
	  if ! grep -qE "^BENCH FAIL $$test: .*$$expect" $$log; then \
	    echo "c16-bench-bad: $$name was not caught as expected (see $$log)"; exit 1; fi; \
	  grep -m 3 '^BENCH FAIL' $$log; echo "c16-bench-bad: $$name caught"; \
	done

# The patched RTL is synthesized as the top was, as the reference of the
# equivalence proof.
ECO2_SDC := $(LAYOUT_SDC_mdb_core) $(FUNC_SDC_mdb_core) constraints/mdb_core.sdc constraints/common.sdc constraints/grade_9600.sdc \
  constraints/grade_8500.sdc

$(ECO2_CORE)/1_synth.stamp: $(ECO2_CORE_RTL) $(ECO2_SDC) tools/synth.tcl FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SETTINGS) $(BLACKBOXES_mdb_core) $(SYNTH_LIBS_mdb_core))
$(ECO2_CORE)/1_synth.v: $(ECO2_CORE)/1_synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synthesis: mdb_core with ECO 2"
	@DESIGN=mdb_core RTL_FILES="$(ECO2_CORE_RTL)" BLACKBOXES="$(BLACKBOXES_mdb_core)" \
	  LIB_FILES="$(SS_LIBS) $(SYNTH_LIBS_mdb_core)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	  DONT_USE="$(DONT_USE)" SDC_FILE=$(LAYOUT_SDC_mdb_core) REPORTS_DIR=$(@D)/reports NETLIST=$@ \
	  STAGES_DIR=$(@D)/1_synth_stages $(call synthesize,$(@D)/logs/1_synth.log)
$(ECO2_CORE)/synth.v: $(ECO2_CORE)/1_synth.v
	@cp $< $@

# THE ECO STAGE
# One stage on the base's routed top: spares and the revision's tie cells
# connected by query, the changed nets routed again, and no instance added,
# removed or moved. It writes the same files as the final stage of a level.
ECO2_INPUTS := $(CORE_DIR)/final.odb $(CORE_DIR)/reports/scan_chains.txt flow/eco2.tcl flow/load.tcl flow/mdb_core.tcl \
  flow/reports.tcl $(ECO2_SDC) $(MACRO_LEFS_mdb_core) $(MACRO_LIBS_mdb_core) $(FAST_MACRO_LIBS_mdb_core)

$(ECO2_CORE)/final.stamp: $(ECO2_INPUTS) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SETTINGS))
$(ECO2_CORE)/final.odb: $(ECO2_CORE)/final.stamp | $(CORE_DIR)/final.odb
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(@F): mdb_core ECO 2"
	@export CORNERS="slow fast" SLOW_LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_mdb_core)" \
	  FAST_LIB_FILES="$(FF_LIBS) $(FAST_MACRO_LIBS_mdb_core)"; \
	  LEVEL=mdb_core INPUT=$| OUTPUT=$@ REPORTS_DIR=$(@D)/reports SDC_FILE=$(FUNC_SDC_mdb_core) \
	  START_CHAINS=$(CORE_DIR)/reports/scan_chains.txt LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_mdb_core)" \
	  MACRO_LEFS="$(MACRO_LEFS_mdb_core)" $(call layout,flow/eco2.tcl,$(@D)/logs/final.odb.log)
$(ECO2_CORE)/final.def $(ECO2_CORE)/final.v $(ECO2_CORE)/final_pg.v $(ECO2_CORE)/final.spef \
  $(ECO2_CORE)/reports/scan_chains.txt: $(ECO2_CORE)/final.odb ;

$(ECO2_CORE)/final.gds.stamp: $(ECO2_CORE)/final.def $(MACRO_GDS_mdb_core) flow/gds_merge.py FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(CELL_GDS) $(MACRO_LEFS_mdb_core) $(GDS_ALLOW_EMPTY_mdb_core))
$(ECO2_CORE)/final.gds: $(ECO2_CORE)/final.gds.stamp | $(ECO2_CORE)/final.def
	@echo "gds: mdb_core ECO 2"
	@klayout -zz -r flow/gds_merge.py -rd def_file=$| -rd gds_file=$@ -rd top_cell=mdb_core \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_mdb_core))" \
	  -rd "cell_gds_files=$(CELL_GDS) $(MACRO_GDS_mdb_core)" -rd "allow_empty=$(GDS_ALLOW_EMPTY_mdb_core)" \
	  > $(@D)/logs/final.gds.log 2>&1 || { tail -n 20 $(@D)/logs/final.gds.log; exit 1; }

# The skew schedule and the picture of the ECO'd top, as for the top.
$(ECO2_CORE)/reports/skew_schedule.txt: $(ECO2_CORE)/final.odb $(ECO2_CORE)/final.spef flow/skew_schedule.tcl \
  flow/clock_schedule.tcl
	@echo "skew schedule: mdb_core ECO 2"
	@export CORNERS="slow fast" SLOW_LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_mdb_core)" \
	  FAST_LIB_FILES="$(FF_LIBS) $(FAST_MACRO_LIBS_mdb_core)"; \
	  LEVEL=mdb_core INPUT=$(ECO2_CORE)/final.odb OUTPUT=$@ SPEF_FILE=$(ECO2_CORE)/final.spef REPORTS_DIR=$(@D) \
	  SDC_FILE=$(FUNC_SDC_mdb_core) MACRO_LEFS="$(MACRO_LEFS_mdb_core)" \
	  $(call layout,flow/skew_schedule.tcl,$(ECO2_CORE)/logs/skew_schedule.log)
MACRO_LEFS_mdb_core_eco2 := $(MACRO_LEFS_mdb_core)

.PHONY: mdb_core_eco2-final
mdb_core_eco2-final: $(ECO2_CORE)/final.odb $(ECO2_CORE)/final.gds $(ECO2_CORE)/synth.v $(ECO2_DIR)/design.json \
  $(ECO2_CORE)/reports/skew_schedule.txt $(BUILD)/mdb_core_eco2_route.png

# DERIVATIVE
# mdb_core_c16 is the top with ECO 2 and 16-bit map counts. It is built from
# the patched copies of rtl/ and tb/ with MDB_C16 defined, and its synthesis
# reads the base's constraints, since its ports and clocks are the base's.
C16_CORE := $(BUILD)/mdb_core_c16
C16_DIR := $(BUILD)/c16
DEFINES_mdb_core_c16 := MDB_C16
RTL_mdb_core_c16 := $(ECO2_CORE_RTL)
BLACKBOXES_mdb_core_c16 := $(BLACKBOXES_mdb_core)
SYNTH_LIBS_mdb_core_c16 := $(SYNTH_LIBS_mdb_core)
LAYOUT_SDC_mdb_core_c16 ?= $(LAYOUT_SDC_mdb_core)
C16_SDC := $(LAYOUT_SDC_mdb_core_c16) $(filter-out $(LAYOUT_SDC_mdb_core),$(ECO2_SDC))

$(C16_CORE)/1_synth.stamp: $(RTL_mdb_core_c16) $(C16_SDC) tools/synth.tcl FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SETTINGS) $(DEFINES_mdb_core_c16) $(BLACKBOXES_mdb_core_c16) \
	  $(SYNTH_LIBS_mdb_core_c16))
$(C16_CORE)/1_synth.v: $(C16_CORE)/1_synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "synthesis: mdb_core_c16"
	@DESIGN=mdb_core_c16 RTL_FILES="$(RTL_mdb_core_c16)" DEFINES="$(DEFINES_mdb_core_c16)" \
	  BLACKBOXES="$(BLACKBOXES_mdb_core_c16)" LIB_FILES="$(SS_LIBS) $(SYNTH_LIBS_mdb_core_c16)" \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" DONT_USE="$(DONT_USE)" SDC_FILE=$(LAYOUT_SDC_mdb_core_c16) \
	  REPORTS_DIR=$(@D)/reports NETLIST=$@ STAGES_DIR=$(@D)/1_synth_stages \
	  $(call synthesize,$(@D)/logs/1_synth.log)

# The design description for sign-off names the patched sources, the
# derivative's top and its define, for the design and the bench alike.
$(C16_DIR)/design.json: $(ECO2_DIR)/design.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["top"] = "mdb_core_c16"; \
	  design["defines"] = sys.argv[2:]; design["bench"]["defines"] = sys.argv[2:]; print(json.dumps(design, indent=2))' \
	  $< $(DEFINES_mdb_core_c16) > $@

.PHONY: mdb_core_c16-synth c16-design
mdb_core_c16-synth: $(C16_CORE)/1_synth.v
c16-design: $(C16_DIR)/design.json

# DERIVATIVE LAYOUT
# The derivative top is laid out by the top's stages and scripts, on the lane
# of the base and its views. Every instance that the base's constraints name
# is also the derivative's, so it reads them as they are. Its settings start
# from the top's and change the outline and the RAM block. The base's own
# targets stay as they were.
DERIVATIVES := mdb_core_c16
FUNC_SDC_mdb_core_c16 := $(FUNC_SDC_mdb_core)
LEVEL_SDC_mdb_core_c16 := $(LEVEL_SDC_mdb_core)
BASE_SETTINGS_mdb_core_c16 := flow/mdb_core.tcl
MACRO_LEFS_mdb_core_c16 := $(MACRO_LEFS_mdb_core)
MACRO_LIBS_mdb_core_c16 := $(MACRO_LIBS_mdb_core)
FAST_MACRO_LIBS_mdb_core_c16 := $(FAST_MACRO_LIBS_mdb_core)
CTS_SCRIPTS_mdb_core_c16 := $(CTS_SCRIPTS_mdb_core)
GRT_SCRIPTS_mdb_core_c16 := $(GRT_SCRIPTS_mdb_core)
STITCH_INPUT_mdb_core_c16 := $(STITCH_INPUT_mdb_core)
PLACE_INPUT_mdb_core_c16 := $(PLACE_INPUT_mdb_core)
ROUTED_mdb_core_c16 := $(ROUTED_mdb_core)
MACRO_GDS_mdb_core_c16 := $(MACRO_GDS_mdb_core)
GDS_ALLOW_EMPTY_mdb_core_c16 := $(GDS_ALLOW_EMPTY_mdb_core)

.PHONY: $(foreach level,$(DERIVATIVES),$(level)-floorplan $(level)-global $(level)-place $(level)-cts $(level)-grt \
  $(level)-route $(level)-final)
$(foreach level,$(DERIVATIVES),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(DERIVATIVES),$(eval $(level)-global: $(BUILD)/$(level)/3_2_stitch.odb))
$(foreach level,$(DERIVATIVES),$(eval $(level)-place: $(BUILD)/$(level)/3_place.odb))
$(foreach level,$(DERIVATIVES),$(eval $(level)-cts: $(BUILD)/$(level)/4_cts.odb))
$(foreach level,$(DERIVATIVES),$(eval $(level)-grt: $(BUILD)/$(level)/5_1_grt.odb))
$(foreach level,$(DERIVATIVES),$(eval $(level)-route: $(BUILD)/$(level)/5_4_clock.odb))
mdb_core_c16-final: $(C16_CORE)/final.odb $(C16_CORE)/final.gds $(C16_CORE)/synth.v $(C16_CORE)/reports/skew_schedule.txt \
  $(BUILD)/mdb_core_c16_route.png

# HAND-OFF
# The views that chip integration takes, gathered from the final layouts of
# both levels. The top's abstract and timing views are made as the lane's
# are.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast
SIGNOFF_CORNER_ss := SS
SIGNOFF_CORNER_tt := TT
SIGNOFF_CORNER_ff := FF
HANDOFF_MODES := func shift
# The derivative's views come from its own layout and settings, in the same
# way. Its settings start from the top's.
HANDOFF_LEVELS := $(LEVELS) mdb_core_c16
CORE_VIEW_INPUTS := flow/load.tcl flow/mdb_core.tcl $(FUNC_SDC_mdb_core) constraints/mdb_core.sdc constraints/common.sdc \
  constraints/grade_9600.sdc
VIEW_INPUTS_mdb_core := $(CORE_VIEW_INPUTS)
VIEW_INPUTS_mdb_core_c16 := $(CORE_VIEW_INPUTS) flow/mdb_core_c16.tcl

# $(1) top
define top_views
$(LEVEL_DIR_$(1))/$(1).lef: $(LEVEL_DIR_$(1))/final.odb flow/abstract.tcl $(VIEW_INPUTS_$(1)) $(MACRO_LEFS_mdb_core)
	@export LIB_FILES="$(SS_LIBS) $(MACRO_LIBS_mdb_core)"; $$(call view,flow/abstract.tcl,$(1))

$(LEVEL_DIR_$(1))/$(1)_%.lib: $(LEVEL_DIR_$(1))/final.odb $(LEVEL_DIR_$(1))/final.spef $(LANE_DIR)/mdb_lane_%.lib \
  flow/timing_model.tcl $(VIEW_INPUTS_$(1))
	@export SPEF_FILE=$(LEVEL_DIR_$(1))/final.spef LIB_FILES="$$(VIEW_LIBS_$$*) $(RAM_LIB) $(LANE_DIR)/mdb_lane_$$*.lib"; \
	  $$(call view,flow/timing_model.tcl,$(1))
endef
$(foreach level,mdb_core mdb_core_c16,$(eval $(call top_views,$(level))))

# The hand-off extraction is OpenROAD's, from the final DEF with the vias'
# resistance, as sign-off extracts. The flow's own extraction put up to 6.6 ps
# of setup slack between the hand-off constraints and sign-off.
$(HANDOFF_DIR)/%.spef: $$(LEVEL_DIR_$$*)/final.def flow/handoff_spef.tcl $$(MACRO_LEFS_$$*)
	@mkdir -p $(@D)/logs && echo "$(@F)"
	@DEF_FILE=$< OUTPUT=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" openroad -no_splash -exit -threads $(THREADS) \
	  flow/handoff_spef.tcl > $(@D)/logs/$(@F).log 2>&1 || { tail -n 20 $(@D)/logs/$(@F).log; exit 1; }

# OpenSTA disables the kit's clock gate arc from CLK to GCLK under its
# condition "ENA + !ENA * SE" once shift mode holds SE at 1, and every
# register behind a clock gate goes unclocked. The hand-off constraints are
# written and checked with the kit's sequential Liberty with that condition
# taken out, as sign-off times them.
STA_LIB_DIR := $(BUILD)/sta_liberty
$(STA_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@if cmp -s $< $@; then echo "$<: no clock gate condition to take out"; exit 1; fi
STA_CELL_LIBS = $(foreach lib,$(VIEW_LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(STA_LIB_DIR)/$(notdir $(lib)),$(lib)))
STA_EDITED_LIBS := $(sort $(foreach corner,slow typical fast,$(filter $(STA_LIB_DIR)/%,$(call STA_CELL_LIBS,$(corner)))))

# The constraints of each mode at each corner, written by OpenSTA after it has
# read the layout, the hand-off parasitics and the project constraints, as
# sign-off reads them, so that a plain timer reads them without the port
# budget helper. The layout tool's session chose other reference registers,
# up to 4.9 ps of setup slack away from sign-off's.
HANDOFF_LIBS_mdb_lane = $(STA_CELL_LIBS)
HANDOFF_LIBS_mdb_core = $(STA_CELL_LIBS) $(RAM_LIB) $(LANE_DIR)/mdb_lane_$(1).lib
HANDOFF_LIBS_mdb_core_c16 = $(HANDOFF_LIBS_mdb_core)
# The derivative reads the top's constraints.
SDC_LEVEL_mdb_lane := mdb_lane
SDC_LEVEL_mdb_core := mdb_core
SDC_LEVEL_mdb_core_c16 := mdb_core
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF_DIR)/$(1).$(2).$(3).sdc: $(LEVEL_DIR_$(1))/final.def $(HANDOFF_DIR)/$(1).spef flow/handoff_sdc.tcl \
  constraints/$(SDC_LEVEL_$(1)).$(2).sdc constraints/$(SDC_LEVEL_$(1)).sdc constraints/common.sdc constraints/grade_9600.sdc $$(call HANDOFF_LIBS_$(1),$(VIEW_CORNER_$(3))) \
  $(MACRO_LEFS_$(1))
	@mkdir -p $$(@D)/logs && echo "$$(@F)"
	@LEVEL=$(1) DEF_FILE=$(LEVEL_DIR_$(1))/final.def OUTPUT=$$@ SDC_FILE=constraints/$(SDC_LEVEL_$(1)).$(2).sdc \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1).spef CORNER=$(VIEW_CORNER_$(3)) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  LIB_FILES="$$(call HANDOFF_LIBS_$(1),$(VIEW_CORNER_$(3)))" openroad -no_splash -exit -threads $(THREADS) \
	  flow/handoff_sdc.tcl > $$(@D)/logs/$$(@F).log 2>&1 || { tail -n 20 $$(@D)/logs/$$(@F).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/$(level).$(mode).$(corner).sdc)))

# Copies of the final views under the names that integration uses.
HANDOFF_COPIES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level), \
  .gds .lef .v _pg.v $(foreach corner,slow typical fast,_$(corner).lib))) \
  $(HANDOFF_DIR)/mdb_core.skew_schedule.txt $(HANDOFF_DIR)/mdb_lane.spares.txt $(HANDOFF_DIR)/mdb_core.spares.txt \
  $(HANDOFF_DIR)/mdb_core.eco2_spares.txt $(HANDOFF_DIR)/mdb_core.eco2_layers.txt \
  $(HANDOFF_DIR)/mdb_core_c16.skew_schedule.txt $(HANDOFF_DIR)/mdb_core_c16.spares.txt

copy_view = mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/%.gds: $$(LEVEL_DIR_$$*)/final.gds
	@$(copy_view)
$(HANDOFF_DIR)/%.lef: $$(LEVEL_DIR_$$*)/$$*.lef
	@$(copy_view)
$(HANDOFF_DIR)/%.v: $$(LEVEL_DIR_$$*)/final.v
	@$(copy_view)
$(HANDOFF_DIR)/%_pg.v: $$(LEVEL_DIR_$$*)/final_pg.v
	@$(copy_view)
$(HANDOFF_DIR)/mdb_lane_%.lib: $(LANE_DIR)/mdb_lane_%.lib
	@$(copy_view)
$(HANDOFF_DIR)/mdb_core_%.lib: $(TOP_DIR)/mdb_core_%.lib
	@$(copy_view)
$(HANDOFF_DIR)/mdb_core.skew_schedule.txt: $(TOP_DIR)/reports/skew_schedule.txt
	@$(copy_view)
$(HANDOFF_DIR)/mdb_core_c16_%.lib: $(C16_CORE)/mdb_core_c16_%.lib
	@$(copy_view)
$(HANDOFF_DIR)/mdb_core_c16.skew_schedule.txt: $(C16_CORE)/reports/skew_schedule.txt
	@$(copy_view)

# The spare inventories of the base layouts, the spares that ECO 2 took,
# and the layers that ECO 2 changed, from the two GDS files of the top.
$(HANDOFF_DIR)/mdb_lane.spares.txt: $(LANE_DIR)/final.odb
	@mkdir -p $(@D) && cp $(LANE_DIR)/reports/spares.txt $@
$(HANDOFF_DIR)/mdb_core.spares.txt: $(CORE_DIR)/final.odb
	@mkdir -p $(@D) && cp $(CORE_DIR)/reports/spares.txt $@
$(HANDOFF_DIR)/mdb_core_c16.spares.txt: $(C16_CORE)/final.odb
	@mkdir -p $(@D) && cp $(C16_CORE)/reports/spares.txt $@
$(HANDOFF_DIR)/mdb_core.eco2_spares.txt: $(TOP_DIR)/final.odb
	@mkdir -p $(@D) && cp $(TOP_DIR)/reports/eco2_spares.txt $@
$(HANDOFF_DIR)/mdb_core.eco2_layers.txt: $(CORE_DIR)/final.gds $(TOP_DIR)/final.gds scripts/layer_diff.py
	@mkdir -p $(@D) && echo "layers changed by ECO 2"
	@$(PYTHON_EXE) scripts/layer_diff.py $(CORE_DIR)/final.gds $(TOP_DIR)/final.gds --top mdb_core > $@.new \
	  && mv $@.new $@ && tail -n 2 $@

.PHONY: handoff check-handoff check-handoff-bad
handoff: mdb_lane-final mdb_lane-views mdb_core-final mdb_core_eco2-final mdb_core_c16-final $(HANDOFF_COPIES) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level).spef) $(HANDOFF_SDCS)
	@ls -l $(HANDOFF_DIR) | tail -n +2

# HAND-OFF CHECK
# Each abstract is read back by the layout tool and each timing view by the
# timer, and compared with the netlist's ports and the layout's outline. Each
# constraints file is read by a plain timer with the netlist, the hand-off
# extraction and the corner's Liberty, must read without a message, and must
# give the worst setup and hold slack of the sign-off run of its mode and
# corner within HANDOFF_TOLERANCE_PS, which allows for rounding only.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_TOLERANCE_PS := 0.5
check_views = $(call layout_run,scripts/check_handoff.tcl,$(1))
# $(1) level, $(2) abstract, $(3) log
check_abstract = LEVEL=$(1) NETLIST=$(HANDOFF_DIR)/$(1).v LEF_FILE=$(2) LAYOUT_DEF=$(LEVEL_DIR_$(1))/final.def \
  $(call check_views,$(3))

STA_LIBS_mdb_lane = $(STA_CELL_LIBS)
STA_LIBS_mdb_core = $(STA_CELL_LIBS) $(RAM_LIB) $(HANDOFF_DIR)/mdb_lane_$(1).lib
STA_LIBS_mdb_core_c16 = $(STA_LIBS_mdb_core)
SIGNOFF_NAME_mdb_core_c16 := mdb_core_c16

# $(1) level, $(2) constraints, $(3) mode, $(4) corner, $(5) log: a message
# between the start and the end of the read fails the read.
check_sdc = name=$(notdir $(2)); LEVEL=$(1) LIB_FILES="$(call STA_LIBS_$(1),$(VIEW_CORNER_$(4)))" \
  NETLIST=$(HANDOFF_DIR)/$(1).v SPEF_FILE=$(HANDOFF_DIR)/$(1).spef SDC_FILE=$(2) MODE=$(3) CORNER=$(SIGNOFF_CORNER_$(4)) \
  SIGNOFF_REPORT=$(BUILD)/signoff/$(SIGNOFF_NAME_$(1))/report.json TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  sta -no_splash -exit scripts/handoff_sta.tcl > $(5) 2>&1; sta_status=$$?; \
  if sed -n '/^reading /,/^constraints read$$/p' $(5) | grep -qiE 'warning|error'; then \
    echo "FAIL $$name: messages while reading"; sed -n '/^reading /,$$p' $(5) | grep -iE 'warning|error' | head -n 5; false; \
  elif [ $$sta_status -ne 0 ] || [ $$(grep -c '^PASS' $(5)) -ne 2 ]; then \
    grep '^FAIL' $(5) || tail -n 5 $(5); false; \
  else grep '^PASS' $(5); fi

.PHONY: $(foreach level,$(HANDOFF_LEVELS),check-handoff-$(level)) check-handoff-sdc
check-handoff: $(foreach level,$(HANDOFF_LEVELS),check-handoff-$(level)) check-handoff-sdc

$(foreach level,$(HANDOFF_LEVELS),check-handoff-$(level)): check-handoff-%:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; $(call check_abstract,$*,$(HANDOFF_DIR)/$*.lef,$(HANDOFF_CHECK_DIR)/$*.lef.log) || status=1; \
	  $(call own_result,$(HANDOFF_CHECK_DIR)/$*.lef.log); \
	for corner in slow typical fast; do log=$(HANDOFF_CHECK_DIR)/$*_$$corner.lib.log; \
	  LEVEL=$* NETLIST=$(HANDOFF_DIR)/$*.v LIB_FILE=$(HANDOFF_DIR)/$*_$$corner.lib $(call check_views,$$log) || status=1; \
	  $(call own_result,$$log); \
	done; exit $$status

check-handoff-sdc: $(STA_EDITED_LIBS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  { $(call check_sdc,$(level),$(HANDOFF_DIR)/$(level).$(mode).$(corner).sdc,$(mode),$(corner), \
	  $(HANDOFF_CHECK_DIR)/$(level).$(mode).$(corner).sdc.log); } || status=1;))) exit $$status

# Each bad case is a copy of a view with one edit, which the check must fail.
check-handoff-bad: $(STA_EDITED_LIBS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call faulty_copy,tests/cases/lane_lef_pin_renamed.sed,$(HANDOFF_DIR)/mdb_lane.lef,$(HANDOFF_CHECK_DIR)/mdb_lane.lef)
	@if $(call check_abstract,mdb_lane,$(HANDOFF_CHECK_DIR)/mdb_lane.lef,$(HANDOFF_CHECK_DIR)/lef_bad.log); then \
	  echo "check-handoff-bad: the check passed an abstract with a renamed pin"; exit 1; fi
	@$(call own_expect,check-handoff-bad,tests/cases/lane_lef_pin_renamed.sed,$(HANDOFF_CHECK_DIR)/lef_bad.log)
	@$(call faulty_copy,tests/cases/lane_sdc_port_renamed.sed,$(HANDOFF_DIR)/mdb_lane.func.ss.sdc, \
	  $(HANDOFF_CHECK_DIR)/mdb_lane.func.ss.sdc)
	@if { $(call check_sdc,mdb_lane,$(HANDOFF_CHECK_DIR)/mdb_lane.func.ss.sdc,func,ss,$(HANDOFF_CHECK_DIR)/sdc_bad.log); } \
	    > $(HANDOFF_CHECK_DIR)/sdc_bad.result; then \
	  echo "check-handoff-bad: the check passed constraints on a missing port"; exit 1; fi
	@$(call own_expect,check-handoff-bad,tests/cases/lane_sdc_port_renamed.sed,$(HANDOFF_CHECK_DIR)/sdc_bad.result)
	@mkdir -p $(HANDOFF_CHECK_DIR)/period
	@$(call faulty_copy,tests/cases/lane_sdc_hclk_fast.sed,$(HANDOFF_DIR)/mdb_lane.func.ss.sdc, \
	  $(HANDOFF_CHECK_DIR)/period/mdb_lane.func.ss.sdc)
	@if { $(call check_sdc,mdb_lane,$(HANDOFF_CHECK_DIR)/period/mdb_lane.func.ss.sdc,func,ss, \
	    $(HANDOFF_CHECK_DIR)/sdc_period_bad.log); } > $(HANDOFF_CHECK_DIR)/sdc_period_bad.result; then \
	  echo "check-handoff-bad: the check passed constraints with a shorter hclk period"; exit 1; fi
	@$(call own_expect,check-handoff-bad,tests/cases/lane_sdc_hclk_fast.sed,$(HANDOFF_CHECK_DIR)/sdc_period_bad.result)

# SIGN-OFF
# Every level is built to GDS and judged whole, the lane first, since the
# top's check of levels reads the lane's run, then the base top, the top
# with ECO 2 and the derivative top. Each final DEF and GDS must be the one
# recorded for the release, byte for byte, so a rebuild at a release commit
# is checked. The lane, the ECO'd top and the derivative are also timed at
# the grade of releases 1.0 to 1.2 (sign-off's slack check on its own output
# folder). The own checks,
# the diagnosis and the hand-off views follow. A step that fails does not
# stop the next, so one run shows all that is open. A release sets
# SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
DEF_SUM_DIR ?= signoff
OLD_GRADE := 8500

# CHECKSUMS
# The DEF and GDS are read as they stand, as the own checks read the layouts.
# Every level and view is compared before the check fails, so one run lists
# each mismatch and each missing sum.
.PHONY: check-sums check-sums-bad check-def check-def-bad
SUM_LEVELS := $(LEVELS) mdb_core_eco2 mdb_core_c16
GDS_SUM_DIR ?= signoff
# $(1) file type, $(2) its name in messages, $(3) folder of the sums
check_sums = for level in $(SUM_LEVELS); do \
	  sum=$(3)/$$level.$(1).sha256; \
	  if ! test -s $$sum; then \
	    echo "check-sums: no checksum in $$sum"; status=1; \
	  elif ! echo "$$(cut -d ' ' -f 1 $$sum)  $(BUILD)/$$level/final.$(1)" | sha256sum --strict -c; then \
	    echo "check-sums: the final $(2) of $$level is not the one in $$sum"; status=1; \
	  fi; \
	done
check-sums:
	@status=0; \
	$(call check_sums,def,DEF,$(DEF_SUM_DIR)); \
	$(call check_sums,gds,GDS,$(GDS_SUM_DIR)); \
	exit $$status

# Each case must fail with every message listed in its expect file, so a DEF
# mismatch cannot stand in for a GDS mismatch.
SUMS_BAD_DIR := $(BUILD)/check/sums_bad
# $(1) case, $(2) variable that names the folder of the sums
sums_bad = mkdir -p $(SUMS_BAD_DIR) && test -s tests/cases/$(1)/expect \
	  || { echo "check-sums-bad: tests/cases/$(1) expects nothing"; exit 1; }; \
	if $(MAKE) --no-print-directory check-sums $(2)=tests/cases/$(1) > $(SUMS_BAD_DIR)/$(1).log 2>&1; then \
	  cat $(SUMS_BAD_DIR)/$(1).log; echo "check-sums-bad: the check passed tests/cases/$(1)"; exit 1; fi; \
	grep '^check-sums:' $(SUMS_BAD_DIR)/$(1).log; \
	while read -r message; do \
	  grep -qxF "check-sums: $$message" $(SUMS_BAD_DIR)/$(1).log \
	    || { echo "check-sums-bad: tests/cases/$(1) did not give: $$message"; exit 1; }; \
	done < tests/cases/$(1)/expect; \
	echo "check-sums-bad: failed as due on tests/cases/$(1)"
check-sums-bad:
	@$(call sums_bad,def_sums_bad,DEF_SUM_DIR)
	@$(call sums_bad,gds_sums_bad,GDS_SUM_DIR)

check-def: check-sums
check-def-bad: check-sums-bad

signoff:
	@status=0; \
	$(MAKE) mdb_lane-final mdb_lane-views || status=1; \
	$(MAKE) mdb_core-final || status=1; \
	$(MAKE) mdb_core_eco2-final || status=1; \
	$(MAKE) mdb_core_c16-final c16-design || status=1; \
	$(MAKE) check-sums || status=1; \
	for name in mdb_lane mdb_core mdb_core_eco2 mdb_core_c16; do \
	  signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name || status=1; \
	done; \
	for name in mdb_lane mdb_core_eco2 mdb_core_c16; do \
	  signoff run signoff/$$name.toml -D grade=$(OLD_GRADE) --only slack \
	    --out $(BUILD)/signoff/$${name}_$(OLD_GRADE) || status=1; \
	done; \
	$(MAKE) check-own || status=1; \
	$(MAKE) diagnosis || status=1; \
	$(MAKE) handoff check-handoff check-handoff-bad || status=1; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/check $(BUILD)/*_place.png* $(OWN_DIR) $(HANDOFF_DIR) $(STA_LIB_DIR)

FORCE:
