# Layout stages of both levels, from the synthesized netlist to routed GDS
#
# The including Makefile (or the command line) sets LAYOUT_TOOL and may
# override the netlist and constraint paths below. A stage runs again only
# when the content of one of its inputs changes: each stage keeps a list of
# its inputs' hashes, which is rewritten only when it differs.

LAYOUT_TOOL ?= openroad
PICTURE_TOOL ?= openroad
PICTURE_WIDTH_acq_corr ?= 600
PICTURE_WIDTH_hackberry_acq ?= 1200
FLOW_THREADS ?= 4
LAYOUT_BUILD ?= build
LAYOUT_LEVELS ?= acq_corr hackberry_acq
# A speed grade's settings, read after each level's own where set:
# flow/settings/LEVEL$(FLOW_GRADE).tcl
FLOW_GRADE ?=

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

acq_corr_NETLIST ?= build/acq_corr/synth/acq_corr.v
acq_corr_SDC ?= constraints/acq_corr.sdc
hackberry_acq_NETLIST ?= build/hackberry_acq/synth/hackberry_acq.v
hackberry_acq_SDC ?= constraints/hackberry_acq.sdc

# Kit views
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export PLACE_SITE := CoreSite
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

corner_lib = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(2).lib \
  $(foreach memory,$(1),$(KIT_REF)/sg13g2_sram/lib/$(memory)_$(3).lib)
memory_lef = $(foreach memory,$(1),$(KIT_REF)/sg13g2_sram/lef/$(memory).lef)

acq_corr_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist
hackberry_acq_MEMORIES := RM_IHPSG13_1P_256x32_c2_bm_bist

# The partition's abstract and timing views, which the top reads, from the
# partition's routed database
acq_corr_VIEWS := $(LAYOUT_BUILD)/acq_corr/layout/views
acq_corr_VIEW_DB ?= $(LAYOUT_BUILD)/acq_corr/layout/final.odb
acq_corr_CORNERS := slow typ fast
hackberry_acq_BLOCK_LEF := $(acq_corr_VIEWS)/acq_corr.lef
hackberry_acq_BLOCK_LIB = $(acq_corr_VIEWS)/acq_corr_$(1).lib
hackberry_acq_BLOCK_GDS := $(LAYOUT_BUILD)/acq_corr/layout/final.gds

# Cell layouts for the GDS merge
PYTHON_EXE ?= python3
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
STDCELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
memory_gds = $(foreach memory,$(1),$(KIT_REF)/sg13g2_sram/gds/$(memory).gds)

stdcell_corner_slow := slow_1p08V_125C
stdcell_corner_typ := typ_1p20V_25C
stdcell_corner_fast := fast_1p32V_m40C
memory_corner_slow := slow_1p08V_125C
memory_corner_typ := typ_1p20V_25C
memory_corner_fast := fast_1p32V_m55C

level_env = DESIGN_NAME=$(1) FLOW_GRADE=$(FLOW_GRADE) \
  NETLIST=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC) \
  ADDITIONAL_LEFS="$(call memory_lef,$($(1)_MEMORIES)) $($(1)_BLOCK_LEF)" \
  SLOW_LIB_FILES="$(call corner_lib,$($(1)_MEMORIES),$(stdcell_corner_slow),$(memory_corner_slow)) $(call $(1)_BLOCK_LIB,slow)" \
  TYP_LIB_FILES="$(call corner_lib,$($(1)_MEMORIES),$(stdcell_corner_typ),$(memory_corner_typ)) $(call $(1)_BLOCK_LIB,typ)" \
  FAST_LIB_FILES="$(call corner_lib,$($(1)_MEMORIES),$(stdcell_corner_fast),$(memory_corner_fast)) $(call $(1)_BLOCK_LIB,fast)"

run_stage = $(level_env) $(5) STAGE_IN=$(2) STAGE_OUT=$(3) \
  $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) -log $(3).log $(4)

# Hash list of a stage's inputs, replaced only when it changes
define write_inputs
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo "$(3)"; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Stages of one level: name, script, previous stage
LAYOUT_STAGES := 1_floorplan 2_scan_swap 3_pdn 4_global_place 5_scan_stitch 6_detail_place \
  8_clock_tree 9_global_route 10_detail_route final

stage_script_1_floorplan = flow/floorplan_$(1).tcl
stage_script_2_scan_swap = flow/scan_swap.tcl
stage_script_3_pdn = flow/pdn_$(1).tcl
stage_script_4_global_place = flow/global_place.tcl
stage_script_5_scan_stitch = flow/scan_stitch.tcl
stage_script_6_detail_place = flow/detail_place.tcl
stage_script_8_clock_tree = flow/clock_tree.tcl
stage_script_9_global_route = flow/global_route.tcl
stage_script_10_detail_route = flow/detail_route.tcl
stage_script_final = flow/final.tcl

stage_extra_5_scan_stitch = flow/scan_stitch_$(level).tcl
stage_extra_10_detail_route = tools/routed_repair.tcl

stage_prev_2_scan_swap := 1_floorplan
stage_prev_3_pdn := 2_scan_swap
stage_prev_4_global_place := 3_pdn
stage_prev_5_scan_stitch := 4_global_place
stage_prev_6_detail_place := 5_scan_stitch
stage_prev_8_clock_tree := 6_detail_place
stage_prev_9_global_route := 8_clock_tree
stage_prev_10_detail_route := 9_global_route
stage_prev_final := 10_detail_route

FLOW_COMMON := flow/stages.mk flow/common.tcl flow/tracks.tcl flow/settings/kit.tcl
level_inputs = flow/settings/$(1).tcl $(if $(FLOW_GRADE),flow/settings/$(1)$(FLOW_GRADE).tcl) $($(1)_SDC) $($(1)_BLOCK_LEF) $(call $(1)_BLOCK_LIB,slow) $(call $(1)_BLOCK_LIB,fast)

define level_rules
$(1)_LAYOUT := $(LAYOUT_BUILD)/$(1)/layout

$$($(1)_LAYOUT)/1_floorplan.inputs: $$($(1)_NETLIST) $(call level_inputs,$(1)) FORCE
	$$(call write_inputs,$$@,$(FLOW_COMMON) flow/floorplan_$(1).tcl $$(filter-out FORCE,$$^),$(FLOW_THREADS) $(LAYOUT_TOOL))

$$($(1)_LAYOUT)/1_floorplan.odb: $$($(1)_LAYOUT)/1_floorplan.inputs
	$$(call run_stage,$(1),,$$(basename $$@),flow/floorplan_$(1).tcl)

$$($(1)_LAYOUT)/7_report.inputs: $$($(1)_LAYOUT)/6_detail_place.odb $(call level_inputs,$(1)) FORCE
	$$(call write_inputs,$$@,$(FLOW_COMMON) flow/report.tcl $$(filter-out FORCE,$$^),$(FLOW_THREADS))

$$($(1)_LAYOUT)/7_report.rpt: $$($(1)_LAYOUT)/7_report.inputs
	$$(call run_stage,$(1),$$($(1)_LAYOUT)/6_detail_place.odb,$$(basename $$@),flow/report.tcl)

# Setup slack by path class after placement and after global route
$$($(1)_LAYOUT)/path_classes_place.rpt: $$($(1)_LAYOUT)/6_detail_place.odb flow/path_classes.tcl
	$$(call run_stage,$(1),$$($(1)_LAYOUT)/6_detail_place.odb,$$(basename $$@),flow/path_classes.tcl,PATH_CLASS_PARASITICS=placement) > /dev/null

$$($(1)_LAYOUT)/path_classes_groute.rpt: $$($(1)_LAYOUT)/9_global_route.odb flow/path_classes.tcl
	$$(call run_stage,$(1),$$($(1)_LAYOUT)/9_global_route.odb,$$(basename $$@),flow/path_classes.tcl,PATH_CLASS_PARASITICS=global_route) > /dev/null

.PHONY: $(1)-path-classes
$(1)-path-classes: $$($(1)_LAYOUT)/path_classes_place.rpt $$($(1)_LAYOUT)/path_classes_groute.rpt
	@cat $$^

$$($(1)_LAYOUT)/$(1).png: $$($(1)_LAYOUT)/6_detail_place.odb flow/picture.tcl
	$(level_env) DEF_FILE=$$($(1)_LAYOUT)/6_detail_place.def PICTURE_FILE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/picture.tcl > $$@.log 2>&1

$$($(1)_LAYOUT)/final.def $$($(1)_LAYOUT)/final.v: $$($(1)_LAYOUT)/final.odb ;

# GDS of the routed level, merged from the cells', memories' and blocks'
# layouts
$$($(1)_LAYOUT)/final.gds.inputs: $$($(1)_LAYOUT)/final.odb $$($(1)_BLOCK_GDS) FORCE
	$$(call write_inputs,$$@,flow/stages.mk flow/gds_merge.py $$($(1)_LAYOUT)/final.def $$(filter-out FORCE,$$^),$(PYTHON_EXE))

$$($(1)_LAYOUT)/final.gds: $$($(1)_LAYOUT)/final.gds.inputs
	$(PYTHON_EXE) flow/gds_merge.py --def $$($(1)_LAYOUT)/final.def --top $(1) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(call memory_lef,$($(1)_MEMORIES)) $($(1)_BLOCK_LEF) \
	  --gds $(STDCELL_GDS) $(call memory_gds,$($(1)_MEMORIES)) $($(1)_BLOCK_GDS) \
	  --allow-empty 'RM_IHPSG13_.*_BITKIT_.*' --out $$@.part > $$@.log 2>&1 || { tail -n 5 $$@.log; exit 1; }
	mv $$@.part $$@

$$($(1)_LAYOUT)/$(1)_routed.png: $$($(1)_LAYOUT)/final.odb flow/picture.tcl
	$(level_env) DEF_FILE=$$($(1)_LAYOUT)/final.def PICTURE_FILE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/picture.tcl > $$@.log 2>&1

.PHONY: $(1)-floorplan $(1)-place $(1)-report $(1)-picture $(1)-check-floorplan
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-routed-picture
$(1)-floorplan: $$($(1)_LAYOUT)/3_pdn.odb
$(1)-place: $$($(1)_LAYOUT)/6_detail_place.odb
$(1)-report: $$($(1)_LAYOUT)/7_report.rpt
$(1)-picture: $$($(1)_LAYOUT)/$(1).png
$(1)-cts: $$($(1)_LAYOUT)/8_clock_tree.odb
$(1)-route: $$($(1)_LAYOUT)/10_detail_route.odb
$(1)-final: $$($(1)_LAYOUT)/final.odb $$($(1)_LAYOUT)/final.gds
$(1)-gds: $$($(1)_LAYOUT)/final.gds
$(1)-routed-picture: $$($(1)_LAYOUT)/$(1)_routed.png
$(1)-check-floorplan: $$($(1)_LAYOUT)/6_detail_place.odb
	$(level_env) DEF_FILE=$$($(1)_LAYOUT)/6_detail_place.def LIMITS_FILE=signoff/$(1).limits.toml \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/check_floorplan.tcl

# The same check on the routed level, where the partition's utilization
# band applies
.PHONY: $(1)-check-routed
$(1)-check-routed: $$($(1)_LAYOUT)/final.odb
	$(level_env) DEF_FILE=$$($(1)_LAYOUT)/final.def LIMITS_FILE=signoff/$(1).limits.toml \
	  $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/check_floorplan.tcl
endef

# One stage that opens the previous stage's checkpoint
define stage_rules
$$($(1)_LAYOUT)/$(2).inputs: $$($(1)_LAYOUT)/$(3).odb $(call level_inputs,$(1)) FORCE
	$$(call write_inputs,$$@,$(FLOW_COMMON) $(4) $(stage_extra_$(2)) $$(filter-out FORCE,$$^),$(FLOW_THREADS))

$$($(1)_LAYOUT)/$(2).odb: $$($(1)_LAYOUT)/$(2).inputs
	$$(call run_stage,$(1),$$($(1)_LAYOUT)/$(3).odb,$$(basename $$@),$(4))

endef

# Partition views, one corner a session
define view_rules
$$(acq_corr_VIEWS)/$(1).inputs: $$(acq_corr_VIEW_DB) $(call level_inputs,acq_corr) FORCE
	$$(call write_inputs,$$@,$(FLOW_COMMON) flow/abstract.tcl $$(filter-out FORCE,$$^),$(FLOW_THREADS))

$$(acq_corr_VIEWS)/acq_corr_$(1).lib: $$(acq_corr_VIEWS)/$(1).inputs
	$$(call run_stage,acq_corr,$$(acq_corr_VIEW_DB),$$(acq_corr_VIEWS)/$(1),flow/abstract.tcl,VIEW_CORNER=$(1) VIEWS_DIR=$$(acq_corr_VIEWS))

endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach corner,$(acq_corr_CORNERS),$(eval $(call view_rules,$(corner))))
$(acq_corr_VIEWS)/acq_corr.lef: $(acq_corr_VIEWS)/acq_corr_slow.lib

.PHONY: acq_corr-views
acq_corr-views: $(foreach corner,$(acq_corr_CORNERS),$(acq_corr_VIEWS)/acq_corr_$(corner).lib)
$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(filter-out 1_floorplan,$(LAYOUT_STAGES)),\
  $(eval $(call stage_rules,$(level),$(stage),$(stage_prev_$(stage)),$(call stage_script_$(stage),$(level))))))
