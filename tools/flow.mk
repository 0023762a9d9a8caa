# Tool commands of the flow, included by the Makefile

SYNTHESIS := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := verilator
EQUIVALENCE := eqcheck

# Synthesis of one level into OUT_DIR: $(call synthesize,LEVEL,OUT_DIR); the
# top module is TOP_LEVEL (TOP_ and the level's name), where set, else LEVEL
define synthesize
	@mkdir -p $(2)
	@echo "synthesis of $(1) into $(2)"
	@SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(RTL_$(1))" \
	SYNTH_SDC="$($(1)_SDC)" \
	SYNTH_LIBS="$(SYNTH_LIBS_$(1))" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(SYNTH_LEFS_$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_RESET=rst_n \
	SYNTH_DEFINES="$(RTL_DEFINES)" \
	$(SYNTHESIS) tools/synth.tcl $(or $(TOP_$(1)),$(1)) $(2) > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/synth.log
endef

# Testbench build, with the kit's memory models read in place, the RTL's
# assertions on and the grade's define where there is one:
# $(call build_bench,DIR,TOP,FILES)
define build_bench
	@mkdir -p $(1)
	$(SIMULATOR) --binary --timing --assert -j $(THREADS) --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT +define+FUNCTIONAL $(addprefix +define+,$(RTL_DEFINES)) \
	  --top-module $(2) --Mdir $(1)/obj -o $(2) \
	  $(3) > $(1)/build.log 2>&1 || { grep -m 10 "%Error" $(1)/build.log; exit 1; }
endef

EQUIVALENCE_SCRIPTS := tools/flow.mk tools/eqcheck_prepare.py

# Equivalence of a netlist with the RTL, run in WORK_DIR:
# $(call prove_equivalence,LEVEL,NETLIST,WORK_DIR)
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
define prove_equivalence
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SLOW_LIBS_$(1)),--lib $(lib)) $(addprefix -D ,$(RTL_DEFINES)) \
	  --remove-port scan_out --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(RTL_$(1)) \
	  > $(3)/ref.log 2>&1 || { tail -n 20 $(3)/ref.log; exit 1; }
	@python3 tools/eqcheck_prepare.py --top $(1) --netlist $(2) --folder $(3) \
	  --remove scan_out --constant scan_en=0 --clock clk --lib $(SLOW_LIBS_$(1)) \
	  --stages $(dir $($(1)_NETLIST))stages --threads $(THREADS) --wall $(EQUIVALENCE_WALL_S)
	@cd "$$(realpath $(3))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; exit $$status
endef
