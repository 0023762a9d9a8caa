# Tool commands of the project's own checks, included by signoff/checks.mk

CHECK_SIMULATOR := poppy
CHECK_TIME_LIMIT_S := 1800

# Four-state simulation of a netlist from X, with the kit's cell models and
# timing off: $(call simulate_netlist,TOP,FILES,ARGUMENT_FILE,LOG,DEFINES)
define simulate_netlist
	timeout $(CHECK_TIME_LIMIT_S) $(CHECK_SIMULATOR) sim -nospecify --top $(1) --seed 1 \
	  $(addprefix +define+,$(5)) -f $(3) $(2) > $(4) 2>&1
endef

# Four-state simulation of the RTL, with the grade's define where there is
# one: $(call simulate_rtl,TOP,FILES,LOG)
define simulate_rtl
	timeout $(CHECK_TIME_LIMIT_S) $(CHECK_SIMULATOR) sim --top $(1) --seed 1 $(addprefix +define+,$(RTL_DEFINES)) $(2) > $(3) 2>&1
endef

# A Tcl script of the layout tool, with environment settings before it:
# $(call run_layout_check,SCRIPT,LOG,SETTINGS)
define run_layout_check
	$(3) timeout $(CHECK_TIME_LIMIT_S) $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1
endef
