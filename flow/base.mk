# Layout of the top: laid out in full from BASE_NETLIST with a pool of spare
# cells for changes in metal only, which flow/spares.tcl places between
# global placement and the scan stitch. The stages run the top's scripts,
# with the spare pool's settings read after the grade's
# (flow/settings/hackberry_acq$(GRADE)_base.tcl). The including Makefile
# sets BASE_NETLIST, BASE_LAYOUT and BASE_FLOW_GRADE. After the detailed
# route, slew and load are repaired once more on the extracted wires
# (flow/routed_eco.tcl).

BASE_SETTINGS := flow/settings/hackberry_acq$(BASE_FLOW_GRADE).tcl flow/settings/spare_pool.tcl
BASE_INPUTS := $(call level_inputs,hackberry_acq) $(BASE_SETTINGS)
base_stage = $(call run_stage,hackberry_acq,$(1),$(2),$(3),NETLIST=$(BASE_NETLIST) FLOW_GRADE=$(BASE_FLOW_GRADE) $(4))

$(BASE_LAYOUT)/1_floorplan.inputs: $(BASE_NETLIST) $(BASE_INPUTS) FORCE
	$(call write_inputs,$@,$(FLOW_COMMON) flow/floorplan_hackberry_acq.tcl $(filter-out FORCE,$^),$(FLOW_THREADS) $(LAYOUT_TOOL))

$(BASE_LAYOUT)/1_floorplan.odb: $(BASE_LAYOUT)/1_floorplan.inputs
	$(call base_stage,,$(basename $@),flow/floorplan_hackberry_acq.tcl)

# Stages after the floorplan: name, script, previous stage
BASE_STAGES := \
  2_scan_swap:flow/scan_swap.tcl:1_floorplan \
  3_pdn:flow/pdn_hackberry_acq.tcl:2_scan_swap \
  4_global_place:flow/global_place.tcl:3_pdn \
  4_spares:flow/spares.tcl:4_global_place \
  5_scan_stitch:flow/scan_stitch.tcl:4_spares \
  6_detail_place:flow/detail_place.tcl:5_scan_stitch \
  8_clock_tree:flow/clock_tree.tcl:6_detail_place \
  9_global_route:flow/global_route.tcl:8_clock_tree \
  10_detail_route:flow/detail_route.tcl:9_global_route \
  11_routed_eco:flow/routed_eco.tcl:10_detail_route \
  final:flow/final.tcl:11_routed_eco

define base_stage_rules
$(BASE_LAYOUT)/$(1).inputs: $(BASE_LAYOUT)/$(3).odb $(BASE_INPUTS) FORCE
	$$(call write_inputs,$$@,$(FLOW_COMMON) $(2) $(if $(filter 5_scan_stitch,$(1)),flow/scan_stitch_hackberry_acq.tcl) $(stage_extra_$(1)) $$(filter-out FORCE,$$^),$(FLOW_THREADS))

$(BASE_LAYOUT)/$(1).odb: $(BASE_LAYOUT)/$(1).inputs
	$$(call base_stage,$(BASE_LAYOUT)/$(3).odb,$$(basename $$@),$(2))

endef
$(foreach stage,$(BASE_STAGES),$(eval $(call base_stage_rules,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(BASE_LAYOUT)/final.def $(BASE_LAYOUT)/final.v: $(BASE_LAYOUT)/final.odb ;
$(BASE_LAYOUT)/6_detail_place.def: $(BASE_LAYOUT)/6_detail_place.odb ;

$(BASE_LAYOUT)/final.gds.inputs: $(BASE_LAYOUT)/final.odb $(hackberry_acq_BLOCK_GDS) FORCE
	$(call write_inputs,$@,flow/stages.mk flow/gds_merge.py $(BASE_LAYOUT)/final.def $(filter-out FORCE,$^),$(PYTHON_EXE))

$(BASE_LAYOUT)/final.gds: $(BASE_LAYOUT)/final.gds.inputs
	$(PYTHON_EXE) flow/gds_merge.py --def $(BASE_LAYOUT)/final.def --top hackberry_acq --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(call memory_lef,$(hackberry_acq_MEMORIES)) $(hackberry_acq_BLOCK_LEF) \
	  --gds $(STDCELL_GDS) $(call memory_gds,$(hackberry_acq_MEMORIES)) $(hackberry_acq_BLOCK_GDS) \
	  --allow-empty 'RM_IHPSG13_.*_BITKIT_.*' --out $@.part > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	mv $@.part $@

# Setup slack by path class after placement and after global route
$(BASE_LAYOUT)/path_classes_place.rpt: $(BASE_LAYOUT)/6_detail_place.odb flow/path_classes.tcl
	$(call base_stage,$(BASE_LAYOUT)/6_detail_place.odb,$(basename $@),flow/path_classes.tcl,PATH_CLASS_PARASITICS=placement) > /dev/null

$(BASE_LAYOUT)/path_classes_groute.rpt: $(BASE_LAYOUT)/9_global_route.odb flow/path_classes.tcl
	$(call base_stage,$(BASE_LAYOUT)/9_global_route.odb,$(basename $@),flow/path_classes.tcl,PATH_CLASS_PARASITICS=global_route) > /dev/null

$(BASE_LAYOUT)/hackberry_acq_routed.png: $(BASE_LAYOUT)/final.odb flow/picture.tcl
	$(call level_env,hackberry_acq) DEF_FILE=$(BASE_LAYOUT)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_hackberry_acq) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/picture.tcl > $@.log 2>&1

.PHONY: hackberry_acq-floorplan hackberry_acq-place hackberry_acq-spares hackberry_acq-cts hackberry_acq-groute
.PHONY: hackberry_acq-route hackberry_acq-final hackberry_acq-path-classes hackberry_acq-routed-picture
hackberry_acq-floorplan: $(BASE_LAYOUT)/3_pdn.odb
hackberry_acq-spares: $(BASE_LAYOUT)/4_spares.odb
hackberry_acq-place: $(BASE_LAYOUT)/6_detail_place.odb
hackberry_acq-cts: $(BASE_LAYOUT)/8_clock_tree.odb
hackberry_acq-groute: $(BASE_LAYOUT)/9_global_route.odb
hackberry_acq-route: $(BASE_LAYOUT)/10_detail_route.odb
hackberry_acq-final: $(BASE_LAYOUT)/final.odb $(BASE_LAYOUT)/final.gds
hackberry_acq-path-classes: $(BASE_LAYOUT)/path_classes_place.rpt $(BASE_LAYOUT)/path_classes_groute.rpt
	@cat $^
hackberry_acq-routed-picture: $(BASE_LAYOUT)/hackberry_acq_routed.png

# Placed pictures with the spare clusters outlined: the die, and the column
# with the north channel's ends
SPARE_PICTURE_LEFS = $(SC_LEF) $(call memory_lef,$(hackberry_acq_MEMORIES)) $(hackberry_acq_BLOCK_LEF)
$(BASE_LAYOUT)/spares_placed.png: $(BASE_LAYOUT)/6_detail_place.def flow/spare_picture.py
	klayout -zz -r flow/spare_picture.py -rd def=$< -rd lef="$(SPARE_PICTURE_LEFS)" \
	  -rd out=$@ -rd width=2400 > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

$(BASE_LAYOUT)/spares_column.png: $(BASE_LAYOUT)/6_detail_place.def flow/spare_picture.py
	klayout -zz -r flow/spare_picture.py -rd def=$< -rd lef="$(SPARE_PICTURE_LEFS)" \
	  -rd window="2100 0 2860 1240" -rd out=$@ -rd width=900 > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

.PHONY: spare-picture
spare-picture: $(BASE_LAYOUT)/spares_placed.png $(BASE_LAYOUT)/spares_column.png

# Spare report of the top, a hand-off view
$(BASE_LAYOUT)/spare_report.txt: $(BASE_LAYOUT)/final.def flow/spare_report.py $(hackberry_acq_BLOCK_LEF) $(BUILD)/acq_corr/layout/final.v
	$(PYTHON_EXE) flow/spare_report.py --def $(BASE_LAYOUT)/final.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(call memory_lef,$(hackberry_acq_MEMORIES)) $(hackberry_acq_BLOCK_LEF) \
	  --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(stdcell_corner_slow).lib \
	  --partition-netlist $(BUILD)/acq_corr/layout/final.v \
	  --command 'make SPEED=$(SPEED) spare-report' --out $@.part
	mv $@.part $@

.PHONY: spare-report
spare-report: $(BASE_LAYOUT)/spare_report.txt
