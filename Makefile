# Hackberry-ACQ build and checks; make check is what CI runs

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := check
.DELETE_ON_ERROR:

BUILD := build
STAMPS := $(BUILD)/stamps
THREADS := 4
LEVELS := acq_corr hackberry_acq

include tools/flow.mk

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

memory_lef = $(foreach memory,$(1),$(KIT_REF)/sg13g2_sram/lef/$(memory).lef)
memory_lib = $(foreach memory,$(1),$(KIT_REF)/sg13g2_sram/lib/$(memory)_$(2).lib)
memory_model = $(foreach memory,$(1),$(KIT_REF)/sg13g2_sram/verilog/$(memory).v)

MEMORIES_acq_corr := RM_IHPSG13_1P_256x64_c2_bm_bist
MEMORIES_hackberry_acq := RM_IHPSG13_1P_256x32_c2_bm_bist

# RTL
RTL_PACKAGE := rtl/common/acq_pkg.sv
RTL_CORR_COMMON := rtl/common/acq_clock_gate.sv rtl/common/acq_sram_256x64.sv
RTL_TOP_COMMON := rtl/common/acq_reset_sync.sv rtl/common/acq_sram_256x32.sv
RTL_acq_corr := $(RTL_PACKAGE) $(RTL_CORR_COMMON) $(sort $(wildcard rtl/corr/*.sv))
RTL_hackberry_acq := $(RTL_acq_corr) $(RTL_TOP_COMMON) $(sort $(wildcard rtl/top/*.sv))

# Constraints
$(foreach level,$(LEVELS),$(eval $(level)_SDC := constraints/$(level).sdc))
$(foreach level,$(LEVELS),$(eval $(level)_FUNC_SDC := constraints/$(level)_func.sdc))
$(foreach level,$(LEVELS),$(eval $(level)_SHIFT_SDC := constraints/$(level)_shift.sdc))

# Synthesis
$(foreach level,$(LEVELS),$(eval $(level)_NETLIST := $(BUILD)/$(level)/synth/$(level).v))

# Cells that synthesis leaves to later steps or never uses: clock gates beyond
# those of the RTL, hold delay cells, latches, scan flops, three-state drivers,
# fill, decap, antenna diodes and pads.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll* sg13g2_sdf* \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp \
  sg13g2_IOPad*

# The partition's placed abstract and timing views, once built
PARTITION_VIEWS := $(BUILD)/acq_corr/layout/views
PARTITION_LEF := $(PARTITION_VIEWS)/acq_corr.lef
PARTITION_LIB_slow := $(PARTITION_VIEWS)/acq_corr_slow.lib

SLOW_LIBS_acq_corr := $(CELL_LIB_slow) $(call memory_lib,$(MEMORIES_acq_corr),slow_1p08V_125C)
SLOW_LIBS_hackberry_acq := $(CELL_LIB_slow) $(call memory_lib,$(MEMORIES_hackberry_acq),slow_1p08V_125C)
SYNTH_LIBS_acq_corr := $(SLOW_LIBS_acq_corr)
SYNTH_LIBS_hackberry_acq := $(SLOW_LIBS_hackberry_acq) $(wildcard $(PARTITION_LIB_slow))
SYNTH_LEFS_acq_corr := $(call memory_lef,$(MEMORIES_acq_corr))
SYNTH_LEFS_hackberry_acq := $(call memory_lef,$(MEMORIES_hackberry_acq)) $(wildcard $(PARTITION_LEF))
BLACKBOXES_hackberry_acq := acq_corr

# Layout stages. flow/stages.mk reads these variables for each LEVEL:
#   LEVEL_NETLIST    synthesized netlist, build/LEVEL/synth/LEVEL.v
#   LEVEL_SDC        the flow's constraints, with scan_en and test_mode free
#   LEVEL_FUNC_SDC   sign-off constraints of the functional mode
#   LEVEL_SHIFT_SDC  sign-off constraints of the scan shift mode
#   FLOW_THREADS     threads of every run, fixed so that runs repeat exactly
#   LAYOUT_TOOL      the place and route tool (tools/flow.mk)
# It writes build/LEVEL/layout/. The partition's last placed checkpoint
# (acq_corr_PLACED_DB) comes with a DEF and a Verilog netlist of the same
# name, which the early checks and the equivalence check read, and each
# level's routed DEF and GDS (LEVEL_FINAL_DEF, LEVEL_FINAL_GDS) are the
# files of its sign-off configuration.
FLOW_THREADS := $(THREADS)
LAYOUT_BUILD := $(BUILD)
export FLOW_HOME PDK_ROOT
-include flow/stages.mk
acq_corr_PLACED_DB ?= $(BUILD)/acq_corr/layout/6_detail_place.odb
acq_corr_PLACED_DEF ?= $(acq_corr_PLACED_DB:.odb=.def)
acq_corr_PLACED_NETLIST ?= $(acq_corr_PLACED_DB:.odb=.v)
$(foreach level,$(LEVELS),$(eval $(level)_FINAL_DEF ?= $(BUILD)/$(level)/layout/final.def))
$(foreach level,$(LEVELS),$(eval $(level)_FINAL_GDS ?= $(BUILD)/$(level)/layout/final.gds))

# Content stamps. A stamp holds the digest of its inputs and settings and is
# rewritten only when that digest changes, so a file that is touched without
# being changed starts nothing: $(call digest,FILES,SETTINGS)
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.next || { rm -f $@.next; exit 1; }
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

# Test cases
.PHONY: cases
cases:
	python3 model/gen_cases.py

# Testbench
BENCH_TOP := hackberry_acq_tb
BENCH_DIR := $(BUILD)/bench
BENCH_CASES := workload dwell_edges back_to_back readout_order reset_mid \
  egress_hold config rounding refine alias_scale stray sequence read_spacing
BENCH_MEMORIES := $(MEMORIES_acq_corr) $(MEMORIES_hackberry_acq)
BENCH_FILES := $(RTL_hackberry_acq) $(sort $(wildcard tb/models/*.v)) \
  $(call memory_model,$(BENCH_MEMORIES)) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/$(BENCH_TOP).sv
BENCH_PROGRAM := $(BENCH_DIR)/obj/$(BENCH_TOP)
CLOCK_PERIOD_NS := 7.2727

$(STAMPS)/bench.sha: FORCE
	$(call digest,$(BENCH_FILES) tools/flow.mk,$(BENCH_FILES) $(THREADS))

$(BENCH_PROGRAM): $(STAMPS)/bench.sha
	$(call build_bench,$(BENCH_DIR),$(BENCH_TOP),$(BENCH_FILES))

.SECONDARY: $(foreach case,$(BENCH_CASES),$(STAMPS)/case-$(case).sha)
$(STAMPS)/case-%.sha: FORCE
	$(call digest,tests/cases/$*.stim tests/cases/$*.exp,$*)

# A run passes when its last line, before the simulator's own report, is
# BENCH PASS
$(BENCH_DIR)/runs/%.log: $(BENCH_PROGRAM) $(STAMPS)/case-%.sha
	@mkdir -p $(@D)
	@$(BENCH_PROGRAM) +case=$* +period_ns=$(CLOCK_PERIOD_NS) > $@.part 2>&1 || true
	@mv $@.part $@
	@if [ "$$(grep -v '^- ' $@ | tail -n 1)" = "BENCH PASS" ]; then echo "$*: pass"; \
	  else echo "$*: FAIL"; tail -n 5 $@; mv $@ $@.failed; exit 1; fi

.PHONY: bench
bench: $(foreach case,$(BENCH_CASES),$(BENCH_DIR)/runs/$(case).log)

# Partition unit bench: every readout word against a behavioral model in the
# bench, for back-to-back, short and saturating dwells
CORR_BENCH_DIR := $(BUILD)/bench-corr
CORR_BENCH_FILES := $(RTL_acq_corr) $(sort $(wildcard tb/models/*.v)) \
  $(call memory_model,$(MEMORIES_acq_corr)) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/unit/corr_tb.sv

$(STAMPS)/bench-corr.sha: FORCE
	$(call digest,$(CORR_BENCH_FILES) tools/flow.mk,$(CORR_BENCH_FILES) $(THREADS))

$(CORR_BENCH_DIR)/obj/corr_tb: $(STAMPS)/bench-corr.sha
	$(call build_bench,$(CORR_BENCH_DIR),corr_tb,$(CORR_BENCH_FILES))

.PHONY: bench-corr
bench-corr: $(CORR_BENCH_DIR)/obj/corr_tb
	$(CORR_BENCH_DIR)/obj/corr_tb | tee $(CORR_BENCH_DIR)/run.log
	@grep -q "0 failed" $(CORR_BENCH_DIR)/run.log

# Synthesis
define synth_rules
$(STAMPS)/synth-$(1).sha: FORCE
	$$(call digest,$$(RTL_$(1)) $$($(1)_SDC) $$(filter $(BUILD)/%,$$(SYNTH_LIBS_$(1)) $$(SYNTH_LEFS_$(1))) tools/synth.tcl tools/flow.mk,$$(RTL_$(1)) $$(SYNTH_LIBS_$(1)) $$(SYNTH_LEFS_$(1)) $$(SYNTH_DONT_USE) $$(THREADS))

$$($(1)_NETLIST): $(STAMPS)/synth-$(1).sha
	$$(call synthesize,$(1),$$(@D))
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth-corr synth-top
synth-corr: $(acq_corr_NETLIST)
synth-top: $(hackberry_acq_NETLIST)

# Equivalence of the CI flow's last partition netlist with the RTL
EQUIVALENCE_WALL_S := 900
EQUIVALENCE_DIR := $(BUILD)/equivalence/acq_corr

$(STAMPS)/equivalence-acq_corr.sha: $(acq_corr_PLACED_DB) FORCE
	$(call digest,$(acq_corr_PLACED_NETLIST) $(RTL_acq_corr) $(EQUIVALENCE_SCRIPTS),$(SLOW_LIBS_acq_corr))

$(EQUIVALENCE_DIR)/passed: $(STAMPS)/equivalence-acq_corr.sha
	$(call prove_equivalence,acq_corr,$(acq_corr_PLACED_NETLIST),$(EQUIVALENCE_DIR))
	@touch $@

.PHONY: equivalence-corr
equivalence-corr: $(EQUIVALENCE_DIR)/passed

# Sign-off
SIGNOFF := signoff run
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: $(foreach level,$(LEVELS),check-design-$(level) early-$(level) signoff-$(level))
$(foreach level,$(LEVELS),check-design-$(level)):
	$(SIGNOFF) signoff/$(@:check-design-%=%).toml --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/$(@:check-design-%=%)-design -j $(THREADS)

# The partition is judged on its placed layout, the top on its netlist with
# the partition's timing views, so that paths into the partition count too
early-acq_corr: $(acq_corr_PLACED_DB)
	$(SIGNOFF) signoff/acq_corr.toml --early $(acq_corr_PLACED_DEF) --out $(SIGNOFF_OUT)/acq_corr-early -j $(THREADS)

early-hackberry_acq: $(hackberry_acq_NETLIST) acq_corr-views
	$(SIGNOFF) signoff/hackberry_acq.toml --early $(hackberry_acq_NETLIST) --out $(SIGNOFF_OUT)/hackberry_acq-early -j $(THREADS)

.PHONY: early
early: early-acq_corr early-hackberry_acq

# A whole run of each level. The top reads the partition's report, so the
# partition runs first; its output stays in the default folder, where the
# top looks for it.
signoff-acq_corr: $(acq_corr_NETLIST) $(acq_corr_FINAL_DEF) $(acq_corr_FINAL_GDS)
	$(SIGNOFF) signoff/acq_corr.toml -j $(THREADS)

signoff-hackberry_acq: $(hackberry_acq_NETLIST) $(hackberry_acq_FINAL_DEF) $(hackberry_acq_FINAL_GDS)
	$(SIGNOFF) signoff/hackberry_acq.toml -j $(THREADS)

# Every level to GDS, the sign-off command on each, the own checks and the
# hand-off views. Each step runs whatever the one before gave, and the
# target fails at the end if any did.
.PHONY: signoff
signoff:
	@failed=""; \
	  $(MAKE) signoff-acq_corr || failed="$$failed signoff-acq_corr"; \
	  $(MAKE) signoff-hackberry_acq || failed="$$failed signoff-hackberry_acq"; \
	  $(MAKE) -k own-checks || failed="$$failed own-checks"; \
	  $(MAKE) handoff || failed="$$failed handoff"; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Hand-off views of the top for chip integration, from its routed database
# and sign-off's extraction: GDS, LEF, Liberty and SPEF at the slow and fast
# corners, the Verilog netlist and the sign-off constraints of both modes
TOP_VIEWS := $(BUILD)/hackberry_acq/layout/views
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast

$(TOP_VIEWS)/hackberry_acq_%.lib: $(BUILD)/hackberry_acq/layout/final.odb
	@mkdir -p $(TOP_VIEWS)
	$(call run_stage,hackberry_acq,$<,$(TOP_VIEWS)/$*,flow/abstract.tcl,VIEW_CORNER=$* VIEWS_DIR=$(TOP_VIEWS))

.PHONY: handoff
handoff: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/hackberry_acq_$(corner).lib) $(hackberry_acq_FINAL_GDS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(hackberry_acq_FINAL_GDS) $(TOP_VIEWS)/hackberry_acq.lef $(BUILD)/hackberry_acq/layout/final.v $(HANDOFF)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/hackberry_acq_$(corner).lib) $(HANDOFF)/
	cp $(SIGNOFF_OUT)/hackberry_acq/parasitics/$(CHECK_STDCELL_CORNER_slow).spef $(HANDOFF)/hackberry_acq_slow.spef
	cp $(SIGNOFF_OUT)/hackberry_acq/parasitics/$(CHECK_STDCELL_CORNER_fast).spef $(HANDOFF)/hackberry_acq_fast.spef
	cp constraints/hackberry_acq.sdc constraints/hackberry_acq_func.sdc constraints/hackberry_acq_shift.sdc $(HANDOFF)/
	cd $(HANDOFF) && mv final.gds hackberry_acq.gds && mv final.v hackberry_acq.v && sha256sum * > SHA256SUMS
	@ls $(HANDOFF)

# CI: the designs and benches, the partition through placement, equivalence,
# the early checks and the floorplan check, one after the other. The
# partition's views are taken from its placed database and built before the
# early checks, so that the top is synthesized and judged with them without
# routing the partition.
CHECK_VIEWS := acq_corr_VIEW_DB=$(acq_corr_PLACED_DB)

.PHONY: check
check:
	$(MAKE) check-design-hackberry_acq
	$(MAKE) check-design-acq_corr
	$(MAKE) acq_corr-place
	$(MAKE) equivalence-corr
	$(MAKE) acq_corr-views $(CHECK_VIEWS)
	$(MAKE) early $(CHECK_VIEWS)
	$(MAKE) acq_corr-check-floorplan

# Own checks beside the sign-off command
include signoff/checks.mk
