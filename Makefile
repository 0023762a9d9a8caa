# Hackberry-ACQ build and checks; make check is what CI runs

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := check
.DELETE_ON_ERROR:

THREADS := 4
LEVELS := acq_corr hackberry_acq

# Speed grades. SPEED picks the grade that make builds and judges: 137 for
# 137.5 MHz (the default) or 150. The 150 MHz grade builds both levels in a
# folder of its own, gives the define ACQ_GRADE_150 to synthesis, the
# simulator and the equivalence check, and reads the constraints and sign-off
# configurations whose names end in _150. make signoff without SPEED builds
# and judges both grades.
SPEED ?= 137
ifeq ($(filter 137 150,$(SPEED)),)
$(error SPEED must be 137 or 150, not '$(SPEED)')
endif
ifeq ($(SPEED),150)
BUILD := build/g150
GRADE := _150
RTL_DEFINES := ACQ_GRADE_150
else
BUILD := build
GRADE :=
RTL_DEFINES :=
endif
STAMPS := $(BUILD)/stamps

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
$(foreach level,$(LEVELS),$(eval $(level)_SDC := constraints/$(level)$(GRADE).sdc))
$(foreach level,$(LEVELS),$(eval $(level)_FUNC_SDC := constraints/$(level)$(GRADE)_func.sdc))
$(foreach level,$(LEVELS),$(eval $(level)_SHIFT_SDC := constraints/$(level)$(GRADE)_shift.sdc))
# Sign-off configuration of each level
$(foreach level,$(LEVELS),$(eval $(level)_CONFIG := signoff/$(level)$(GRADE).toml))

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

# Layout stages. flow/stages.mk holds the partition's, and flow/base.mk the
# top's, which add a pool of spare cells for changes in metal only. Both read
# these variables for each LEVEL:
#   LEVEL_NETLIST    synthesized netlist, build/LEVEL/synth/LEVEL.v
#   LEVEL_SDC        the flow's constraints, with scan_en and test_mode free
#   LEVEL_FUNC_SDC   sign-off constraints of the functional mode
#   LEVEL_SHIFT_SDC  sign-off constraints of the scan shift mode
#   FLOW_THREADS     threads of every run, fixed so that runs repeat exactly
#   LAYOUT_TOOL      the place and route tool (tools/flow.mk)
# They write build/LEVEL/layout/. The partition's last placed checkpoint
# (acq_corr_PLACED_DB) comes with a DEF and a Verilog netlist of the same
# name, which the early checks and the equivalence check read, and each
# level's routed DEF and GDS (LEVEL_FINAL_DEF, LEVEL_FINAL_GDS) are the
# files of its sign-off configuration.
LAYOUT_LEVELS := acq_corr
FLOW_THREADS := $(THREADS)
FLOW_GRADE := $(GRADE)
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
  egress_hold config rounding refine alias_scale stray sequence read_spacing \
  read_hold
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

# Proofs that four of the partition's surviving control mutants change no
# output of the top; the fifth task models a mutant that a run kills and must
# fail. About 30 minutes on three cores.
.PHONY: formal-survivors
formal-survivors:
	sby -f --prefix $(BUILD)/formal/survivors -j 3 tb/formal/survivors.sby


# Synthesis
define synth_rules
$(STAMPS)/synth-$(1).sha: FORCE
	$$(call digest,$$(RTL_$(1)) $$($(1)_SDC) $$(filter $(BUILD)/%,$$(SYNTH_LIBS_$(1)) $$(SYNTH_LEFS_$(1))) tools/synth.tcl tools/flow.mk,$$(RTL_$(1)) $$(SYNTH_LIBS_$(1)) $$(SYNTH_LEFS_$(1)) $$(SYNTH_DONT_USE) $$(THREADS)$(if $(RTL_DEFINES), $(RTL_DEFINES)))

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
	$(call digest,$(acq_corr_PLACED_NETLIST) $(RTL_acq_corr) $(EQUIVALENCE_SCRIPTS),$(SLOW_LIBS_acq_corr)$(if $(RTL_DEFINES), $(RTL_DEFINES)))

$(EQUIVALENCE_DIR)/passed: $(STAMPS)/equivalence-acq_corr.sha
	$(call prove_equivalence,acq_corr,$(acq_corr_PLACED_NETLIST),$(EQUIVALENCE_DIR))
	@touch $@

.PHONY: equivalence-corr
equivalence-corr: $(EQUIVALENCE_DIR)/passed


# Sign-off
SIGNOFF := signoff run
# Sign-off writes each configuration's whole run to build/signoff/NAME, in
# both grades, since the configurations' names differ
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS := $(THREADS)

.PHONY: $(foreach level,$(LEVELS),check-design-$(level) early-$(level) signoff-$(level))
$(foreach level,$(LEVELS),check-design-$(level)):
	$(SIGNOFF) $($(@:check-design-%=%)_CONFIG) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/$(@:check-design-%=%)$(GRADE)-design -j $(THREADS)

# The partition is judged on its placed layout, the top on its netlist with
# the partition's timing views, so that paths into the partition count too
early-acq_corr: $(acq_corr_PLACED_DB)
	$(SIGNOFF) $(acq_corr_CONFIG) --early $(acq_corr_PLACED_DEF) --out $(SIGNOFF_OUT)/acq_corr$(GRADE)-early -j $(THREADS)

early-hackberry_acq: $(hackberry_acq_NETLIST) acq_corr-views
	$(SIGNOFF) $(hackberry_acq_CONFIG) --early $(hackberry_acq_NETLIST) --out $(SIGNOFF_OUT)/hackberry_acq$(GRADE)-early -j $(THREADS)

.PHONY: early
early: early-acq_corr early-hackberry_acq

# A whole run of each level. The top reads the partition's report, so the
# partition runs first; its output stays in the default folder, where the
# top looks for it.
signoff-acq_corr: $(acq_corr_NETLIST) $(acq_corr_FINAL_DEF) $(acq_corr_FINAL_GDS)
	$(SIGNOFF) $(acq_corr_CONFIG) -j $(SIGNOFF_JOBS)

signoff-hackberry_acq: $(hackberry_acq_NETLIST) $(hackberry_acq_FINAL_DEF) $(hackberry_acq_FINAL_GDS) acq_corr-views
	$(SIGNOFF) $(hackberry_acq_CONFIG) -j $(SIGNOFF_JOBS)


# Every level to GDS, the sign-off command on each, the own checks and the
# hand-off views. The partition's views are built first, in a make of their
# own, so that the top is synthesized with them. Each step runs whatever the
# one before gave, and the target fails at the end if any did. The own checks
# run one at a time, because the budget table reads what the port budgets
# write.
.PHONY: signoff signoff-grade-137 signoff-grade-150 signoff-survivors
ifeq ($(origin SPEED),file)
# Both grades side by side, each with its partition, and each one's output
# printed whole once it ends, with the survivors' proofs beside them
signoff:
	$(MAKE) -j 3 --output-sync=recurse signoff-grade-137 signoff-grade-150 signoff-survivors

signoff-grade-137 signoff-grade-150:
	$(MAKE) SPEED=$(@:signoff-grade-%=%) signoff

signoff-survivors:
	$(MAKE) formal-survivors
else
signoff:
	@failed=""; \
	  $(MAKE) acq_corr-final acq_corr-views || failed="$$failed acq_corr-views"; \
	  $(MAKE) signoff-acq_corr || failed="$$failed signoff-acq_corr"; \
	  $(MAKE) signoff-hackberry_acq || failed="$$failed signoff-hackberry_acq"; \
	  $(MAKE) -j 1 -k own-checks || failed="$$failed own-checks"; \
	  $(MAKE) handoff || failed="$$failed handoff"; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endif

# Hand-off for chip integration: the routed top with sign-off's extraction,
# the partition's abstract with its budgets, the clock report and the notes,
# in one folder with a digest of every file. The top's views come from its
# routed database, one corner a session, as the partition's do.
#
TOP_LAYOUT := $(BUILD)/hackberry_acq/layout
TOP_SIGNOFF := $(SIGNOFF_OUT)/hackberry_acq$(GRADE)
TOP_VIEWS := $(TOP_LAYOUT)/views
TOP_VIEW_CORNERS := slow typ fast
PARTITION_LAYOUT := $(BUILD)/acq_corr/layout
PARTITION_VIEW_CORNERS := slow typ fast
HANDOFF := $(BUILD)/handoff
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_NOTES := doc/handoff$(GRADE).rst
HANDOFF_CLOCK_REPORT = $(CHECKS_DIR)/clock/report.txt
HANDOFF_BUDGET_TIMES = $(foreach mode,$(CHECK_MODES),$(CHECKS_DIR)/budgets/$(mode).tsv)
HANDOFF_BUDGET_TABLE = $(CHECKS_DIR)/budgets/table.txt
HANDOFF_EXTRACTION = $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(SIGNOFF_DIR_$(level))/parasitics/$(CHECK_STDCELL_CORNER_$(corner)).spef))
define top_view_rules
$(TOP_VIEWS)/$(1).inputs: $(TOP_LAYOUT)/final.odb $(sort $(call level_inputs,hackberry_acq) $(call hackberry_acq_BLOCK_LIB,$(1))) FORCE
	$$(call write_inputs,$$@,$(FLOW_COMMON) flow/abstract.tcl $$(filter-out FORCE,$$^),$(FLOW_THREADS))

$(TOP_VIEWS)/hackberry_acq_$(1).lib: $(TOP_VIEWS)/$(1).inputs
	$$(call run_stage,hackberry_acq,$(TOP_LAYOUT)/final.odb,$(TOP_VIEWS)/$(1),flow/abstract.tcl,VIEW_CORNER=$(1) VIEWS_DIR=$(TOP_VIEWS))
endef
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_view_rules,$(corner))))
$(TOP_VIEWS)/hackberry_acq.lef: $(TOP_VIEWS)/hackberry_acq_slow.lib ;

.PHONY: top-views
top-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/hackberry_acq_$(corner).lib) $(TOP_VIEWS)/hackberry_acq.lef

# The top hands off its spare report too
HANDOFF_EXTRA := $(TOP_LAYOUT)/spare_report.txt
HANDOFF_INPUTS := $(HANDOFF_EXTRA) $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/hackberry_acq_$(corner).lib) \
  $(TOP_VIEWS)/hackberry_acq.lef $(TOP_LAYOUT)/final.gds $(TOP_LAYOUT)/final.v \
  $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PARTITION_VIEWS)/acq_corr_$(corner).lib) \
  $(PARTITION_LEF) $(acq_corr_FINAL_GDS) $(PARTITION_LAYOUT)/final.v $(HANDOFF_NOTES)

# Stops unless FILE is newer than every one of INPUTS: $(call newer_than,FILE,INPUTS)
define newer_than
	for input in $(2); do [ $(1) -nt $$input ] || { echo "HANDOFF FAIL: $(1) is older than $$input"; exit 1; }; done
endef

# The hand-off takes the reports as the own checks left them and runs none
# of them again, so it first makes sure that they are whole and that they
# read this layout and its extraction.
.PHONY: handoff
handoff: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF) $(HANDOFF).part
	@$(foreach level,$(LEVELS),cmp -s $(SIGNOFF_DIR_$(level))/layout/final.def $(LAYOUT_DIR_$(level))/final.def \
	  || { echo "HANDOFF FAIL: sign-off's extraction of $(level) is not of $(LAYOUT_DIR_$(level))/final.def"; exit 1; };)
	@$(call newer_than,$(HANDOFF_CLOCK_REPORT),$(HANDOFF_EXTRACTION) $(foreach level,$(LEVELS),$(LAYOUT_DIR_$(level))/final.def))
	@$(call newer_than,$(HANDOFF_BUDGET_TABLE),$(HANDOFF_BUDGET_TIMES) $(acq_corr_CONFIG))
	@$(foreach times,$(HANDOFF_BUDGET_TIMES),$(call newer_than,$(times),$(HANDOFF_EXTRACTION));)
	@for name in $(CLOCK_NAMES); do \
	  grep -q "^clock report of $$name: [0-9]" $(HANDOFF_CLOCK_REPORT) \
	    || { echo "HANDOFF FAIL: the clock report has no section for $$name"; exit 1; }; \
	done
	@tail -n 1 $(HANDOFF_CLOCK_REPORT) | grep -qxE "CLOCK REPORT (PASS|FAIL)" \
	  || { echo "HANDOFF FAIL: the clock report has no verdict"; exit 1; }
	@tail -n 1 $(HANDOFF_BUDGET_TABLE) | grep -qx "[0-9]* rows miss their budget" \
	  || { echo "HANDOFF FAIL: the budget table is not whole"; exit 1; }
	mkdir -p $(HANDOFF).part
	cp $(TOP_LAYOUT)/final.gds $(HANDOFF).part/hackberry_acq.gds
	cp $(TOP_LAYOUT)/final.v $(HANDOFF).part/hackberry_acq.v
	cp $(TOP_VIEWS)/hackberry_acq.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/hackberry_acq_$(corner).lib) $(HANDOFF).part/
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),cp $(TOP_SIGNOFF)/parasitics/$(CHECK_STDCELL_CORNER_$(corner)).spef \
	  $(HANDOFF).part/hackberry_acq_$(corner).spef;)
	cp $(hackberry_acq_SDC) $(hackberry_acq_FUNC_SDC) $(hackberry_acq_SHIFT_SDC) $(HANDOFF).part/
	cp $(acq_corr_FINAL_GDS) $(HANDOFF).part/acq_corr.gds
	cp $(PARTITION_LAYOUT)/final.v $(HANDOFF).part/acq_corr.v
	cp $(PARTITION_LEF) $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PARTITION_VIEWS)/acq_corr_$(corner).lib) $(HANDOFF).part/
	cp $(acq_corr_SDC) $(acq_corr_FUNC_SDC) $(acq_corr_SHIFT_SDC) $(HANDOFF).part/
	cp $(HANDOFF_BUDGET_TABLE) $(HANDOFF).part/acq_corr_budgets.txt
	cp $(HANDOFF_CLOCK_REPORT) $(HANDOFF).part/clock_report.txt
	cp $(HANDOFF_NOTES) $(HANDOFF_EXTRA) $(HANDOFF).part/
	cd $(HANDOFF).part && sha256sum * > SHA256SUMS
	mv $(HANDOFF).part $(HANDOFF)
	@tail -n 1 $(HANDOFF)/clock_report.txt
	@tail -n 1 $(HANDOFF)/acq_corr_budgets.txt
	@ls $(HANDOFF)

# The top's layout with its spare pool, on the grade's partition
BASE_NETLIST := $(hackberry_acq_NETLIST)
BASE_LAYOUT := $(BUILD)/hackberry_acq/layout
BASE_FLOW_GRADE := $(GRADE)_base
include flow/base.mk

# The 150 MHz grade's design checks in CI: the lock, the design file and the
# bench on the grade's RTL. Mutants and coverage would repeat those of the
# 137.5 MHz grade, whose RTL differs only in the define, which selects
# nothing in it.
.PHONY: check-design-grade
check-design-grade:
	$(SIGNOFF) signoff/hackberry_acq_150.toml --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/hackberry_acq_150-design -j $(THREADS)

# CI: the design checks of both levels and of the 150 MHz grade, the
# partition through placement, equivalence, the early checks and the
# floorplan check, one after the other, the top through placement with its
# spare cells, and the reset check of the top's netlist. The partition's
# views are taken from its placed database and built before the early
# checks, so that the top is synthesized and judged with them without
# routing the partition.
CHECK_VIEWS := acq_corr_VIEW_DB=$(acq_corr_PLACED_DB)

.PHONY: check
check:
	$(MAKE) check-design-hackberry_acq
	$(MAKE) SPEED=150 check-design-grade
	$(MAKE) check-design-acq_corr
	$(MAKE) acq_corr-place
	$(MAKE) equivalence-corr
	$(MAKE) acq_corr-views $(CHECK_VIEWS)
	$(MAKE) early $(CHECK_VIEWS)
	$(MAKE) acq_corr-check-floorplan
	$(MAKE) hackberry_acq-place $(CHECK_VIEWS)
	$(MAKE) reset-assertion-synth $(CHECK_VIEWS)

# Own checks beside the sign-off command
include signoff/checks.mk
