# The project's own checks beside sign-off, included by the Makefile

include tools/checks.mk

# Reports go to the grade's folder
CHECKS_DIR := $(BUILD)/checks
CHECK_SCRIPTS := signoff/checks

LAYOUT_DIR_acq_corr := $(BUILD)/acq_corr/layout
LAYOUT_DIR_hackberry_acq := $(TOP_LAYOUT)
SIGNOFF_DIR_acq_corr := $(SIGNOFF_OUT)/acq_corr$(GRADE)
SIGNOFF_DIR_hackberry_acq := $(TOP_SIGNOFF)

CHECK_RTL = $(RTL_hackberry_acq)
CHECK_TB := tb

# Each level's routed netlist once it exists, else its placed one; with
# neither, the routed one's path, which the check then fails to read
level_netlist = $(firstword $(wildcard $(LAYOUT_DIR_$(1))/final.v $(LAYOUT_DIR_$(1))/6_detail_place.v) $(LAYOUT_DIR_$(1))/final.v)

# A simulation passes on a zero exit and its pass line in the log; anything
# else, a crash or a time-out included, fails: $(call judge,STATUS,LOG,PASS_LINE)
define judge
	status=$(1); \
	  grep -E "^(chain|xcheck)|SCAN|XCHECK|FATAL|rror" $(2) | tail -n 16; \
	  if [ $$status -ne 0 ] || ! grep -qx "$(3)" $(2); then echo "$(3:PASS=FAIL): see $(2)"; exit 1; fi
endef

# Scan shift through every chain
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_MEMORY_MODELS := $(call memory_model,$(MEMORIES_acq_corr) $(MEMORIES_hackberry_acq)) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_BLOCKS_hackberry_acq := acq_corr
SCAN_DEFINES_hackberry_acq := SCAN_TOP

define scan_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	@mkdir -p $(CHECKS_DIR)/scan/$(1)
	python3 $(CHECK_SCRIPTS)/scan_chains.py --netlist $$(call level_netlist,$(1)) \
	  $$(foreach block,$$(SCAN_BLOCKS_$(1)),--partition $$(call level_netlist,$$(block))) \
	  --lib $(CELL_LIB_slow) --plusargs $(CHECKS_DIR)/scan/$(1)/chains.f
	@$$(call simulate_netlist,scan_shift_tb,$(CHECK_TB)/scan_shift_tb.sv $$(call level_netlist,$(1)) \
	  $$(foreach block,$$(SCAN_BLOCKS_$(1)),$$(call level_netlist,$$(block))) $(CELL_MODELS) $(SCAN_MEMORY_MODELS),\
	  $(CHECKS_DIR)/scan/$(1)/chains.f,$(CHECKS_DIR)/scan/$(1)/shift.log,$(SCAN_DEFINES_$(1))); \
	  $$(call judge,$$$$?,$(CHECKS_DIR)/scan/$(1)/shift.log,SCAN PASS)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

.PHONY: scan-shift
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

# No control output unknown after reset, on the RTL. The file list is
# expanded when the recipe runs, after the patched copy has been made.
XCHECK_FILES = $(CHECK_RTL) $(sort $(wildcard $(CHECK_TB)/models/*.v)) \
  $(call memory_model,$(MEMORIES_acq_corr) $(MEMORIES_hackberry_acq)) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CHECK_TB)/xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@$(call simulate_rtl,xcheck_tb,$(XCHECK_FILES),$(CHECKS_DIR)/xcheck/run.log); \
	  $(call judge,$$?,$(CHECKS_DIR)/xcheck/run.log,XCHECK PASS)

# The same on the routed netlists of both levels, with the kit's cell models
.PHONY: xcheck-netlist
xcheck-netlist:
	@mkdir -p $(CHECKS_DIR)/xcheck-netlist && : > $(CHECKS_DIR)/xcheck-netlist/none.f
	@$(call simulate_netlist,xcheck_tb,$(CHECK_TB)/xcheck_tb.sv $(call level_netlist,hackberry_acq) $(call level_netlist,acq_corr) \
	  $(CELL_MODELS) $(SCAN_MEMORY_MODELS),$(CHECKS_DIR)/xcheck-netlist/none.f,$(CHECKS_DIR)/xcheck-netlist/run.log,); \
	  $(call judge,$$?,$(CHECKS_DIR)/xcheck-netlist/run.log,XCHECK PASS)

# Views by corner for the layout checks
CHECK_CORNERS := slow fast
CHECK_STDCELL_CORNER_slow := slow_1p08V_125C
CHECK_STDCELL_CORNER_fast := fast_1p32V_m40C
CHECK_MEMORY_CORNER_slow := slow_1p08V_125C
CHECK_MEMORY_CORNER_fast := fast_1p32V_m55C
# The standard cells' Liberty: the kit's, as the flow uses. The sign-off
# command times with the flow platform's copy, an earlier revision whose
# tables differ for 11 cells; CHECK_CELL_LIB_DIR=$(PLATFORM_CELL_LIB_DIR)
# with another CHECKS_DIR repeats a check with that copy, for comparison only.
PLATFORM_CELL_LIB_DIR := $(PLATFORM_DIR)/lib
CHECK_CELL_LIB_DIR := $(KIT_REF)/sg13g2_stdcell/lib
check_libs = $(CHECK_CELL_LIB_DIR)/sg13g2_stdcell_$(CHECK_STDCELL_CORNER_$(2)).lib \
  $(call memory_lib,$(1),$(CHECK_MEMORY_CORNER_$(2)))
CHECK_LEFS_acq_corr := $(TECH_LEF) $(SC_LEF) $(call memory_lef,$(MEMORIES_acq_corr))
CHECK_LEFS_hackberry_acq := $(TECH_LEF) $(SC_LEF) $(call memory_lef,$(MEMORIES_hackberry_acq)) $(PARTITION_LEF)
CHECK_VIEW_LIBS_hackberry_acq = $(PARTITION_VIEWS)/acq_corr_$(1).lib

# Each level's database: the routed one, else the latest with a clock tree.
# Parasitics are sign-off's extraction of the routed layout, else estimates.
# A routed layout whose extraction is missing stops the check rather than
# falling back to estimates.
level_layout = $(or $(CLOCK_LAYOUT_$(1)),$(wildcard $(LAYOUT_DIR_$(1))/final.odb),$(wildcard $(LAYOUT_DIR_$(1))/final.def),\
  $(lastword $(sort $(wildcard $(LAYOUT_DIR_$(1))/*cts*.odb $(LAYOUT_DIR_$(1))/*clock*.odb))),$(LAYOUT_DIR_$(1))/final.odb)
level_spef = $(if $(filter %/final.odb %/final.def,$(call level_layout,$(1))),$(SIGNOFF_DIR_$(1))/parasitics/$(CHECK_STDCELL_CORNER_$(2)).spef)

level_settings = CHECK_LAYOUT=$(call level_layout,$(1)) CHECK_LEFS="$(CHECK_LEFS_$(1))" \
  CHECK_SETRC=$(PLATFORM_DIR)/setRC.tcl CHECK_CORNERS="$(CHECK_CORNERS)" \
  $(foreach corner,$(CHECK_CORNERS),CHECK_LIBS_$(corner)="$(call check_libs,$(MEMORIES_$(1)),$(corner)) $(call CHECK_VIEW_LIBS_$(1),$(corner))" \
    CHECK_SPEF_$(corner)=$(call level_spef,$(1),$(corner)))

# The flat design: each level's routed netlist and extracted parasitics as
# sign-off writes them, the partition's read once for every instance
FLAT_NETLIST_hackberry_acq ?= $(SIGNOFF_DIR_hackberry_acq)/layout/final.v
FLAT_NETLIST_acq_corr ?= $(SIGNOFF_DIR_acq_corr)/layout/final.v
flat_spef = $(or $(FLAT_SPEF_$(1)_$(2)),$(SIGNOFF_DIR_$(1))/parasitics/$(CHECK_STDCELL_CORNER_$(2)).spef)
FLAT_INSTANCES := u_corr0 u_corr1 u_corr2 u_corr3

flat_settings = CHECK_TOP=hackberry_acq CHECK_NETLISTS="$(FLAT_NETLIST_hackberry_acq) $(FLAT_NETLIST_acq_corr)" \
  CHECK_BLOCK_INSTANCES="$(FLAT_INSTANCES)" CHECK_CORNERS="$(CHECK_CORNERS)" \
  $(foreach corner,$(CHECK_CORNERS),CHECK_LIBS_$(corner)="$(call check_libs,$(MEMORIES_acq_corr) $(MEMORIES_hackberry_acq),$(corner))" \
    CHECK_SPEF_$(corner)=$(call flat_spef,hackberry_acq,$(corner)) CHECK_BLOCK_SPEF_$(corner)=$(call flat_spef,acq_corr,$(corner)))

# Clock report: insertion and skew for each level and flat, hold cell area
# for each level
CLOCK_MAX_INSERTION_NS := 5.1
CLOCK_MAX_SKEW_NS := 0.6
HOLD_MAX_SHARE_PCT := 10.0

CLOCK_NAMES := $(LEVELS) flat
clock_settings_acq_corr = $(call level_settings,acq_corr) CHECK_SDC=$(acq_corr_FUNC_SDC) \
  CHECK_MAX_HOLD_SHARE_PCT=$(HOLD_MAX_SHARE_PCT)
# The spare flops are counted at the top and flat
CHECK_SPARE_PATTERN := spare_*
clock_settings_hackberry_acq = $(call level_settings,hackberry_acq) CHECK_SDC=$(hackberry_acq_FUNC_SDC) \
  CHECK_MAX_HOLD_SHARE_PCT=$(HOLD_MAX_SHARE_PCT) CHECK_SPARE_PATTERN="$(CHECK_SPARE_PATTERN)"
clock_settings_flat = $(flat_settings) CHECK_SDC=$(hackberry_acq_FUNC_SDC) CHECK_MAX_SKEW_NS=$(CLOCK_MAX_SKEW_NS) \
  CHECK_SPARE_PATTERN="$(CHECK_SPARE_PATTERN)"

# Every level and the flat design run, whatever the others give, and their
# reports are joined into one: $(call clock_run,NAME) sets failed=1 on a miss.
# A run that stops before its report leaves a line that says so in its place.
define clock_run
	rm -f $(CHECKS_DIR)/clock/$(1).rpt; \
	  $(call run_layout_check,$(CHECK_SCRIPTS)/clock_report.tcl,$(CHECKS_DIR)/clock/$(1).log,$(clock_settings_$(1)) \
	  CHECK_NAME=$(1) CHECK_REPORT=$(CHECKS_DIR)/clock/$(1).rpt CHECK_MAX_INSERTION_NS=$(CLOCK_MAX_INSERTION_NS)); \
	  status=$$?; grep -E "FAIL|rror" $(CHECKS_DIR)/clock/$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -qx "CLOCK REPORT PASS" $(CHECKS_DIR)/clock/$(1).log; then failed=1; fi; \
	  cat $(CHECKS_DIR)/clock/$(1).rpt >> $(CHECKS_DIR)/clock/report.txt 2>/dev/null \
	    || echo "clock report of $(1): NO REPORT, the check stopped early (see $(1).log)" >> $(CHECKS_DIR)/clock/report.txt; \
	  echo >> $(CHECKS_DIR)/clock/report.txt;
endef

.PHONY: clock-report
clock-report:
	@mkdir -p $(CHECKS_DIR)/clock
	@echo "Generated by make clock-report SPEED=$(SPEED) with $(CHECK_SCRIPTS)/clock_report.tcl; limits: insertion $(CLOCK_MAX_INSERTION_NS) ns, flat skew $(CLOCK_MAX_SKEW_NS) ns, hold cells under $(HOLD_MAX_SHARE_PCT) %" \
	  > $(CHECKS_DIR)/clock/report.txt && echo >> $(CHECKS_DIR)/clock/report.txt
	@failed=0; $(foreach name,$(CLOCK_NAMES),$(call clock_run,$(name))) \
	  if [ $$failed -ne 0 ]; then echo "CLOCK REPORT FAIL" >> $(CHECKS_DIR)/clock/report.txt; \
	  else echo "CLOCK REPORT PASS" >> $(CHECKS_DIR)/clock/report.txt; fi; \
	  cat $(CHECKS_DIR)/clock/report.txt; \
	  if [ $$failed -ne 0 ]; then echo "CLOCK REPORT FAIL: see $(CHECKS_DIR)/clock"; exit 1; fi

# Partition port budgets against the four placed instances, from the top's
# side of the flat design, in every mode
CHECK_MODES := func shift

define budget_rules
$(CHECKS_DIR)/budgets/$(1).tsv: FORCE
	@mkdir -p $$(@D) && rm -f $$@
	@$$(call run_layout_check,$(CHECK_SCRIPTS)/port_times.tcl,$(CHECKS_DIR)/budgets/$(1).log,$$(flat_settings) \
	  CHECK_MODE=$(1) CHECK_SDC=constraints/hackberry_acq$(GRADE)_$(1).sdc CHECK_TIMES=$$@); \
	  status=$$$$?; grep -E "FAIL|mean clock" $(CHECKS_DIR)/budgets/$(1).log; \
	  if [ $$$$status -ne 0 ] || ! grep -q "PORT TIMES DONE" $(CHECKS_DIR)/budgets/$(1).log; then rm -f $$@; exit 1; fi
endef
$(foreach mode,$(CHECK_MODES),$(eval $(call budget_rules,$(mode))))

.PHONY: port-budgets
port-budgets: $(foreach mode,$(CHECK_MODES),$(CHECKS_DIR)/budgets/$(mode).tsv)
	python3 $(CHECK_SCRIPTS)/port_budgets.py --config $(acq_corr_CONFIG) --times $^ \
	  --report $(CHECKS_DIR)/budgets/report.txt

# The budget table by port group, from the pin times that port-budgets left
.PHONY: budget-table
budget-table:
	python3 $(CHECK_SCRIPTS)/budget_table.py --config $(acq_corr_CONFIG) \
	  --times $(foreach mode,$(CHECK_MODES),$(CHECKS_DIR)/budgets/$(mode).tsv) \
	  --instances $(FLAT_INSTANCES) --corners $(CHECK_CORNERS) --table $(CHECKS_DIR)/budgets/table.txt

# Flat timing across both levels, one session a mode and corner, with the
# committed constraints of the top. Every mode and corner runs, whatever the
# others give: $(call flat_run,MODE,CORNER) sets failed=1 on a miss.
define flat_run
	$(call run_layout_check,$(CHECK_SCRIPTS)/flat_timing.tcl,$(CHECKS_DIR)/flat/$(1)_$(2).log,$(flat_settings) \
	  CHECK_CORNERS=$(2) CHECK_MODE=$(1) CHECK_SDC=constraints/hackberry_acq$(GRADE)_$(1).sdc \
	  CHECK_REPORT=$(CHECKS_DIR)/flat/$(1)_$(2).rpt); \
	  status=$$?; grep -E "^flat |FAIL|rror" $(CHECKS_DIR)/flat/$(1)_$(2).log; \
	  if [ $$status -ne 0 ] || ! grep -qx "FLAT TIMING PASS" $(CHECKS_DIR)/flat/$(1)_$(2).log; then failed=1; fi;
endef

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_run,$(mode),$(corner)))) \
	  if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL"; exit 1; fi; echo "FLAT TIMING PASS"

# All of the project's own checks; with make -k each runs whatever the others
# give. The budget table reads the pin times of port-budgets, so it follows it.
# The stricter antenna deck, the spare report, the timing correlation and the
# reset check of the memories follow.
.PHONY: own-checks
own-checks: scan-shift xcheck xcheck-netlist clock-report port-budgets budget-table flat-timing \
  antenna-strict spare-report timing-correlation reset-assertion reset-timing

# The kit's antenna deck made stricter as the sign-off notes describe: a
# driver that only a higher metal joins no longer protects a gate. It reads
# the merged GDS of the top; each marker is listed. The
# deck takes a relative report path from the layout's folder, so both paths
# are given whole.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict:
	@mkdir -p $(CHECKS_DIR)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(CHECKS_DIR)/antenna/strict.drc
	@grep -q '"d" => diode, ' $(CHECKS_DIR)/antenna/strict.drc && grep -q 'area(d) > 0.16 ? 0 : area(' $(CHECKS_DIR)/antenna/strict.drc \
	  && ! grep -q 'area(d) > 0.16 ? 1 : 0' $(CHECKS_DIR)/antenna/strict.drc \
	  || { echo "ANTENNA FAIL: the kit's deck no longer takes the stricter edits"; exit 1; }
	rm -f $(CHECKS_DIR)/antenna/markers.lyrdb
	timeout $(CHECK_TIME_LIMIT_S) klayout -b -r $(CHECKS_DIR)/antenna/strict.drc -rd input=$(abspath $(TOP_LAYOUT)/final.gds) \
	  -rd topcell=hackberry_acq -rd report=$(abspath $(CHECKS_DIR)/antenna/markers.lyrdb) > $(CHECKS_DIR)/antenna/run.log 2>&1
	@python3 $(CHECK_SCRIPTS)/antenna_markers.py $(CHECKS_DIR)/antenna/markers.lyrdb \
	  --gds $(TOP_LAYOUT)/final.gds | tee $(CHECKS_DIR)/antenna/report.txt

# Timing correlation of the top: the flow's slack on its own extraction and
# constraints against sign-off's and flat timing's, endpoint by endpoint, in
# the functional mode. Flat timing runs again here with CHECK_ENDPOINTS_DIR,
# in a folder of its own; a flat miss does not stop the table.
CORRELATION_DIR = $(CHECKS_DIR)/correlation
CORRELATION_SETTINGS := flow/settings/hackberry_acq.tcl flow/settings/hackberry_acq$(BASE_FLOW_GRADE).tcl
correlation_stage = $(call base_stage,$(1),$(2),$(3))

.PHONY: timing-correlation
timing-correlation:
	@rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	@$(call correlation_stage,$(TOP_LAYOUT)/final.odb,$(CORRELATION_DIR)/flow,flow/endpoint_slacks.tcl) > /dev/null \
	  || { tail -n 5 $(CORRELATION_DIR)/flow.log; exit 1; }
	-@$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(CORRELATION_DIR) CHECK_ENDPOINTS_DIR=$(CORRELATION_DIR)/flat
	python3 flow/correlation.py --name $(notdir $(TOP_SIGNOFF)) --flow $(CORRELATION_DIR)/flow.tsv \
	  --layout $(TOP_LAYOUT)/final.def --signoff $(TOP_SIGNOFF) --flat $(CORRELATION_DIR)/flat --partitions $(FLAT_INSTANCES) \
	  --settings $(CORRELATION_SETTINGS) --out $(CORRELATION_DIR)/table.rst

# The memories at reset assertion: every flop in front of a memory input
# takes the clocked reset, and the reset that asserts at once enters the
# clocked logic through one flop per event. The routed netlist is judged in
# a release and the synthesized one in CI; the partition's pins come from
# its slow view.
RESET_CHECK_ARGS = --liberty $(CELL_LIB_slow) --liberty $(call memory_lib,$(MEMORIES_hackberry_acq),slow_1p08V_125C) \
  --liberty $(PARTITION_LIB_slow) --partition acq_corr --top hackberry_acq --reset rst_n \
  --constant test_mode=0 --constant scan_en=0 --scan-pin acq_corr/scan_in --scan-pin scan_out

.PHONY: reset-assertion reset-assertion-synth
reset-assertion:
	@mkdir -p $(CHECKS_DIR)/reset
	python3 $(CHECK_SCRIPTS)/reset_assertion.py --netlist $(call level_netlist,hackberry_acq) $(RESET_CHECK_ARGS) \
	  --out $(CHECKS_DIR)/reset/routed.txt

reset-assertion-synth: $(hackberry_acq_NETLIST) acq_corr-views
	@mkdir -p $(CHECKS_DIR)/reset
	python3 $(CHECK_SCRIPTS)/reset_assertion.py --netlist $(hackberry_acq_NETLIST) $(RESET_CHECK_ARGS) \
	  --out $(CHECKS_DIR)/reset/synth.txt

# Setup and hold from the clocked reset through the clears to the memories,
# which static timing leaves out by default. The layout tool cannot turn the
# clear arcs on, so OpenROAD runs this check, on the routed DEF.
RESET_TIMING_TOOL := openroad

.PHONY: reset-timing
reset-timing:
	@mkdir -p $(CHECKS_DIR)/reset
	@$(call level_settings,hackberry_acq) CHECK_LAYOUT=$(LAYOUT_DIR_hackberry_acq)/final.def \
	  CHECK_SDC=$(hackberry_acq_FUNC_SDC) CHECK_REPORT=$(CHECKS_DIR)/reset/timing.rpt \
	  timeout $(CHECK_TIME_LIMIT_S) $(RESET_TIMING_TOOL) -exit -no_init -threads $(THREADS) \
	  $(CHECK_SCRIPTS)/reset_timing.tcl > $(CHECKS_DIR)/reset/timing.log 2>&1; \
	  status=$$?; grep -E "^reset timing|FAIL|rror" $(CHECKS_DIR)/reset/timing.log; \
	  if [ $$status -ne 0 ] || ! grep -qx "RESET TIMING PASS" $(CHECKS_DIR)/reset/timing.log; then exit 1; fi; echo "RESET TIMING PASS"
