# =============================================================================
# Makefile
# Top synthesis, placement stages and partition views
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PHLOX_ROOT)/flow/common.mk

export PHLOX_ROOT
export TOP_BUILD   = $(BUILD_ROOT)/phlox_top
export TOP_SDC     = $(SDC_FILE)
export PART_VIEWS
export PART_BUILD  ?= $(BUILD_ROOT)/phlox_part
export PART_PLACED ?= $(PART_BUILD)/3_3_detail_place.odb
export PART_SDC    ?= $(PHLOX_ROOT)/flow/sdc/phlox_part.func.sdc

FLOW_DIR  = $(PHLOX_ROOT)/flow/phlox_top
ORFS_WORK = $(TOP_BUILD)/orfs
ORFS_OUT  = $(ORFS_WORK)/results/ihp-sg13g2/phlox_top/base
LOGS      = $(TOP_BUILD)/logs
PART_VIEW_FILES = $(PART_VIEWS)/phlox_part.lef $(PART_VIEWS)/phlox_part_func_slow.lib \
                  $(PART_VIEWS)/phlox_part_func_fast.lib
STAGE_TCL = $(FLOW_DIR)/load.tcl $(PHLOX_ROOT)/flow/corner_rc.tcl $(FLOW_DIR)/config.mk $(SDC_FILE) $(PHLOX_ROOT)/flow/sdc/phlox_top.shift.sdc \
            $(PART_VIEW_FILES)

# The log keeps the whole run; on a failure its tail is shown
run_stage = mkdir -p $(LOGS) && $(OPENROAD) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
            || { tail -n 20 $(LOGS)/$(2).log; exit 1; }

route_stage = mkdir -p $(LOGS) && $(OPENROAD_ROUTE) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
              || { tail -n 20 $(LOGS)/$(2).log; exit 1; }

STDCELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_GDS    = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
SRAM_LEFS   = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

.PHONY: synth floorplan place report clock_tree route final gds views top_views check clean
.DELETE_ON_ERROR:

synth:     $(TOP_BUILD)/1_synth.v
floorplan: $(TOP_BUILD)/2_2_power.odb
place:     $(TOP_BUILD)/3_3_detail_place.odb
report:    $(TOP_BUILD)/3_4_timing.rpt
clock_tree: $(TOP_BUILD)/4_1_clock_tree.odb
route:     $(TOP_BUILD)/5_5_antenna.odb
final:     $(TOP_BUILD)/6_final.odb
gds:       $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final_flat.gds

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.sum: $(VERILOG_FILES) $(FLOW_DIR)/config.mk $(PART_VIEWS)/phlox_part.lef \
                          $(PART_VIEWS)/phlox_part_func_slow.lib FORCE
	$(update_stamp)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.sum
	mkdir -p $(LOGS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(NUM_CORES) $(ORFS_OUT)/1_2_yosys.v > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_WORK)/reports/ihp-sg13g2/phlox_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt
	cp $(ORFS_OUT)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Floorplan and power grid
# -----------------------------------------------------------------------------

$(TOP_BUILD)/2_1_floorplan.sum: $(TOP_BUILD)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/2_1_floorplan.sum
	$(call run_stage,floorplan,2_1_floorplan)

$(TOP_BUILD)/2_2_power.sum: $(TOP_BUILD)/2_1_floorplan.odb $(FLOW_DIR)/power.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/2_2_power.odb: $(TOP_BUILD)/2_2_power.sum
	$(call run_stage,power,2_2_power)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(TOP_BUILD)/3_1_global_place.sum: $(TOP_BUILD)/2_2_power.odb $(FLOW_DIR)/global_place.tcl \
                                   $(PHLOX_ROOT)/flow/phlox_part/scan_chains.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/3_1_global_place.sum
	$(call run_stage,global_place,3_1_global_place)

$(TOP_BUILD)/3_2_repair.sum: $(TOP_BUILD)/3_1_global_place.odb $(FLOW_DIR)/repair.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/3_2_repair.odb: $(TOP_BUILD)/3_2_repair.sum
	$(call run_stage,repair,3_2_repair)

$(TOP_BUILD)/3_3_detail_place.sum: $(TOP_BUILD)/3_2_repair.odb $(FLOW_DIR)/detail_place.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/3_3_detail_place.odb: $(TOP_BUILD)/3_3_detail_place.sum
	$(call run_stage,detail_place,3_3_detail_place)

$(TOP_BUILD)/3_4_timing.rpt: $(TOP_BUILD)/3_3_detail_place.odb $(FLOW_DIR)/timing.tcl
	$(call run_stage,timing,3_4_timing)

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

$(TOP_BUILD)/4_1_clock_tree.sum: $(TOP_BUILD)/3_3_detail_place.odb $(FLOW_DIR)/clock_tree.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/4_1_clock_tree.odb: $(TOP_BUILD)/4_1_clock_tree.sum
	$(call run_stage,clock_tree,4_1_clock_tree)

$(TOP_BUILD)/5_1_global_route.sum: $(TOP_BUILD)/4_1_clock_tree.odb $(FLOW_DIR)/global_route.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/5_1_global_route.sum
	$(call run_stage,global_route,5_1_global_route)

$(TOP_BUILD)/5_2_route.sum: $(TOP_BUILD)/5_1_global_route.odb $(FLOW_DIR)/detail_route.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route.sum
	$(call route_stage,detail_route,5_2_route)

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------

# Each ECO round repairs on sign-off's extraction of the layout before it,
# and its own routing moves the figures again, so a second round mends what
# the first left
EXTRACT = $(TOP_BUILD)/extract

eco_round = mkdir -p $(LOGS) && ECO_FROM=$(1) ECO_TO=$(2) $(OPENROAD_ROUTE) $(FLOW_DIR)/eco.tcl \
            > $(LOGS)/$(2).log 2>&1 || { tail -n 20 $(LOGS)/$(2).log; exit 1; }
final_report = mkdir -p $(LOGS) && LEVEL_FLOW=$(FLOW_DIR) REPORT_STAGE=$(1) \
               $(OPENROAD) $(PHLOX_ROOT)/flow/final_report.tcl > $(LOGS)/$(1)_report.log 2>&1 \
               || { tail -n 20 $(LOGS)/$(1)_report.log; exit 1; }

$(EXTRACT)/%/parasitics/slow_1p08V_125C.spef: $(TOP_BUILD)/%.odb
	$(call parasitics_stage,phlox_top,$*)

$(TOP_BUILD)/5_3_eco.sum: $(TOP_BUILD)/5_2_route.odb $(EXTRACT)/5_2_route/parasitics/slow_1p08V_125C.spef \
                          $(FLOW_DIR)/eco.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_eco.sum
	$(call eco_round,5_2_route,5_3_eco)

$(TOP_BUILD)/5_4_eco.sum: $(TOP_BUILD)/5_3_eco.odb $(EXTRACT)/5_3_eco/parasitics/slow_1p08V_125C.spef \
                          $(FLOW_DIR)/eco.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_4_eco.sum
	$(call eco_round,5_3_eco,5_4_eco)

# Diodes on nets across macro edges near the strict antenna limit, judged
# with the partition LEF's antenna figures
$(TOP_BUILD)/5_5_antenna.sum: $(TOP_BUILD)/5_4_eco.odb $(FLOW_DIR)/antenna.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/5_5_antenna.odb: $(TOP_BUILD)/5_5_antenna.sum
	$(call route_stage,antenna,5_5_antenna)

$(TOP_BUILD)/6_final.sum: $(TOP_BUILD)/5_5_antenna.odb $(FLOW_DIR)/final.tcl $(PHLOX_ROOT)/flow/final_report.tcl \
                          $(STAGE_TCL) FORCE
	$(update_stamp)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.sum
	$(call run_stage,final,6_final)
	$(call parasitics_stage,phlox_top,6_final)
	$(call final_report,6_final)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(EXTRACT)/6_final/parasitics/slow_1p08V_125C.spef: $(TOP_BUILD)/6_final.odb

# The top's own GDS leaves the partition cell empty, and the flat GDS holds
# the partition's layout in all four places
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(PHLOX_ROOT)/flow/stream_gds.sh
	mkdir -p $(LOGS)
	GDS_ALLOW_EMPTY=phlox_part $(PHLOX_ROOT)/flow/stream_gds.sh phlox_top $(TOP_BUILD)/6_final.def $@ \
	  "$(STDCELL_LEF) $(SRAM_LEFS) $(PART_VIEWS)/phlox_part.lef" "$(STDCELL_GDS) $(SRAM_GDS)" \
	  > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }

$(TOP_BUILD)/6_final_flat.gds: $(TOP_BUILD)/6_final.odb $(PART_BUILD)/6_final.gds $(PHLOX_ROOT)/flow/stream_gds.sh
	mkdir -p $(LOGS)
	$(PHLOX_ROOT)/flow/stream_gds.sh phlox_top $(TOP_BUILD)/6_final.def $@ \
	  "$(STDCELL_LEF) $(SRAM_LEFS) $(PART_VIEWS)/phlox_part.lef" \
	  "$(STDCELL_GDS) $(SRAM_GDS) $(PART_BUILD)/6_final.gds" \
	  > $(LOGS)/gds_flat.log 2>&1 || { tail -n 20 $(LOGS)/gds_flat.log; exit 1; }

# -----------------------------------------------------------------------------
# Top views
# -----------------------------------------------------------------------------

export TOP_VIEWS = $(TOP_BUILD)/views

# Each session reads the partition model of its own corner and mode
top_views_stage = mkdir -p $(TOP_VIEWS) $(LOGS) && CORNER=$(1) MODE=$(2) \
                  TOP_SDC=$(PHLOX_ROOT)/flow/sdc/phlox_top.$(2).sdc $(OPENROAD) $(FLOW_DIR)/views.tcl \
                  > $(LOGS)/views_$(2)_$(1).log 2>&1 || { tail -n 20 $(LOGS)/views_$(2)_$(1).log; exit 1; }

PART_MODELS = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(PART_VIEWS)/phlox_part_$(mode)_$(corner).lib))
TOP_MODELS  = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(TOP_VIEWS)/phlox_top_$(mode)_$(corner).lib))
TOP_RAW_MODELS = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(TOP_VIEWS)/raw/phlox_top_$(mode)_$(corner).lib))

$(TOP_VIEWS)/views.sum: $(TOP_BUILD)/6_final.odb $(EXTRACT)/6_final/parasitics/slow_1p08V_125C.spef $(FLOW_DIR)/views.tcl \
                        $(SDC_FILE) $(PHLOX_ROOT)/flow/sdc/phlox_top.shift.sdc $(PART_MODELS) FORCE
	$(update_stamp)

# The slow func session also writes the LEF
$(TOP_VIEWS)/raw/phlox_top_shift_fast.lib: $(TOP_VIEWS)/views.sum
	$(call top_views_stage,slow,func)
	$(call top_views_stage,typ,func)
	$(call top_views_stage,fast,func)
	$(call top_views_stage,slow,shift)
	$(call top_views_stage,typ,shift)
	$(call top_views_stage,fast,shift)

$(TOP_VIEWS)/phlox_top.abstract.lef $(filter-out %_shift_fast.lib,$(TOP_RAW_MODELS)): $(TOP_VIEWS)/raw/phlox_top_shift_fast.lib

# Models aligned with the netlist and SPEF
$(TOP_VIEWS)/phlox_top_shift_fast.lib: $(TOP_RAW_MODELS) $(TOP_VIEWS)/phlox_top.lef $(TOP_BUILD)/6_final.v \
                                       $(PHLOX_ROOT)/flow/correct_models.sh $(PHLOX_ROOT)/scripts/shift_models.tcl
	$(PHLOX_ROOT)/flow/correct_models.sh phlox_top $(TOP_VIEWS) $(BUILD_ROOT) > $(LOGS)/views_correct.log 2>&1 \
	  || { tail -n 20 $(LOGS)/views_correct.log; exit 1; }

$(filter-out %_shift_fast.lib,$(TOP_MODELS)): $(TOP_VIEWS)/phlox_top_shift_fast.lib

# Antenna figures of each pin, with the partition's own behind its pins, and
# the keep-out left open
$(TOP_VIEWS)/phlox_top.lef: $(TOP_VIEWS)/phlox_top.abstract.lef $(TOP_BUILD)/6_final.odb $(PART_VIEWS)/phlox_part.lef \
                            $(PHLOX_ROOT)/flow/lef_antenna.py $(PHLOX_ROOT)/flow/lef_keepout.py
	openroad -python -exit -no_init $(PHLOX_ROOT)/flow/lef_antenna.py --db $(TOP_BUILD)/6_final.odb \
	  --lef $< $(foreach lef,$(SRAM_LEFS) $(PART_VIEWS)/phlox_part.lef,--macro-lef $(lef)) \
	  --out $(TOP_VIEWS)/phlox_top.antenna.lef \
	  > $(LOGS)/views_antenna.log 2>&1 || { tail -n 20 $(LOGS)/views_antenna.log; exit 1; }
	python3 $(PHLOX_ROOT)/flow/lef_keepout.py $(TOP_VIEWS)/phlox_top.antenna.lef $@ --keepout-size $(KEEPOUT_SIZE)

top_views: $(TOP_VIEWS)/phlox_top.lef $(TOP_MODELS)

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

views:
	$(MAKE) --no-print-directory -f $(PHLOX_ROOT)/flow/phlox_part/Makefile views

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# The placed top is checked with an abstract of its own; sign-off passes the
# routed databases and the handed-off LEF
TOP_CHECK_STAGE ?= 3_3_detail_place
TOP_CHECK_LEF   ?= $(TOP_BUILD)/check/phlox_top.lef

$(TOP_BUILD)/check/phlox_top.lef: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb $(PHLOX_ROOT)/flow/write_abstract.tcl \
                                  $(PHLOX_ROOT)/flow/lef_keepout.py
	mkdir -p $(dir $@) $(LOGS)
	ABSTRACT_DB=$< ABSTRACT_LEF=$(TOP_BUILD)/check/phlox_top.abstract.lef \
	  $(OPENROAD) $(PHLOX_ROOT)/flow/write_abstract.tcl > $(LOGS)/check_abstract.log 2>&1 \
	  || { tail -n 20 $(LOGS)/check_abstract.log; exit 1; }
	python3 $(PHLOX_ROOT)/flow/lef_keepout.py $(TOP_BUILD)/check/phlox_top.abstract.lef $@ \
	  --keepout-size $(KEEPOUT_SIZE)

check: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb $(TOP_CHECK_LEF)
	openroad -python -exit $(PHLOX_ROOT)/scripts/check_floorplan.py \
	  --top-db $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb --top-config $(FLOW_DIR)/config.mk \
	  --part-db $(PART_PLACED) --part-config $(PHLOX_ROOT)/flow/phlox_part/config.mk \
	  --top-lef $(TOP_CHECK_LEF)

# -----------------------------------------------------------------------------
# Functional ECO
# -----------------------------------------------------------------------------

# The RTL stays frozen. The patches of eco/ are applied to a copy, which is
# synthesized for sign-off's equivalence check, and flow/phlox_top/function_eco.tcl
# makes the same change on the routed top. The ECO's database and views live
# in a build folder of their own, beside the unpatched top.
ECO_BUILD   = $(BUILD_ROOT)/phlox_top_eco
ECO_RTL     = $(ECO_BUILD)/rtl
ECO_VIEWS   = $(ECO_BUILD)/views
ECO_EXTRACT = $(ECO_BUILD)/extract
ECO_LOGS    = $(ECO_BUILD)/logs
ECO_PATCHES = $(sort $(wildcard $(PHLOX_ROOT)/eco/*.patch))
ECO_MODELS  = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(ECO_VIEWS)/phlox_top_$(mode)_$(corner).lib))
ECO_RAW_MODELS = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(ECO_VIEWS)/raw/phlox_top_$(mode)_$(corner).lib))

# Extraction and the final report of the ECO's database, called with its folder
eco_parasitics:
	$(call parasitics_stage,phlox_top_eco,6_final)
	$(call final_report,6_final)

# The synthesis of the patched copy runs this file again with the ECO's folder
ifneq ($(TOP_BUILD),$(ECO_BUILD))

# The sign-off tools read the patched copy through its own design file
$(ECO_BUILD)/rtl.sum: $(wildcard $(PHLOX_ROOT)/rtl/*.sv) $(PHLOX_ROOT)/design.json $(PHLOX_ROOT)/designs/phlox_part.json \
                      $(ECO_PATCHES) FORCE
	$(update_stamp)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/rtl.sum
	rm -rf $(ECO_BUILD)/copy
	mkdir -p $(ECO_BUILD)/copy
	cp -r $(PHLOX_ROOT)/rtl $(ECO_BUILD)/copy/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/copy < $$patch || exit 1; done
	rm -rf $(ECO_RTL)
	mv $(ECO_BUILD)/copy/rtl $(ECO_RTL)
	rm -rf $(ECO_BUILD)/copy
	sed 's|"rtl/|"$(patsubst $(PHLOX_ROOT)/%,%,$(ECO_RTL))/|' $(PHLOX_ROOT)/designs/phlox_part.json \
	  > $(ECO_BUILD)/phlox_part.json
	sed 's|"rtl/|"$(patsubst $(PHLOX_ROOT)/%,%,$(ECO_RTL))/|' $(PHLOX_ROOT)/design.json > $@

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile synth TOP_BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_RTL)

$(ECO_BUILD)/6_1_function.sum: $(TOP_BUILD)/6_final.odb $(FLOW_DIR)/function_eco.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(ECO_BUILD)/6_1_function.odb: $(ECO_BUILD)/6_1_function.sum
	mkdir -p $(ECO_LOGS)
	ECO_BASE=$(TOP_BUILD) TOP_BUILD=$(ECO_BUILD) $(OPENROAD_ROUTE) $(FLOW_DIR)/function_eco.tcl \
	  > $(ECO_LOGS)/6_1_function.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_1_function.log; exit 1; }

$(ECO_BUILD)/6_final.sum: $(ECO_BUILD)/6_1_function.odb $(FLOW_DIR)/final.tcl $(PHLOX_ROOT)/flow/final_report.tcl FORCE
	$(update_stamp)

# The extraction at the end runs signoff on the ECO's configuration, which
# reads the patched copy's design file. It does not change the layout, so it
# is an order-only prerequisite and stays out of the stage's checksum.
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.sum | $(ECO_BUILD)/design.json
	mkdir -p $(ECO_LOGS)
	TOP_BUILD=$(ECO_BUILD) FINAL_FROM=6_1_function.odb $(OPENROAD) $(FLOW_DIR)/final.tcl \
	  > $(ECO_LOGS)/6_final.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_final.log; exit 1; }
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile eco_parasitics TOP_BUILD=$(ECO_BUILD)

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_EXTRACT)/6_final/parasitics/slow_1p08V_125C.spef: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(PHLOX_ROOT)/flow/stream_gds.sh
	GDS_ALLOW_EMPTY=phlox_part $(PHLOX_ROOT)/flow/stream_gds.sh phlox_top $(ECO_BUILD)/6_final.def $@ \
	  "$(STDCELL_LEF) $(SRAM_LEFS) $(PART_VIEWS)/phlox_part.lef" "$(STDCELL_GDS) $(SRAM_GDS)" \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/gds.log; exit 1; }

$(ECO_BUILD)/6_final_flat.gds: $(ECO_BUILD)/6_final.odb $(PART_BUILD)/6_final.gds $(PHLOX_ROOT)/flow/stream_gds.sh
	$(PHLOX_ROOT)/flow/stream_gds.sh phlox_top $(ECO_BUILD)/6_final.def $@ \
	  "$(STDCELL_LEF) $(SRAM_LEFS) $(PART_VIEWS)/phlox_part.lef" \
	  "$(STDCELL_GDS) $(SRAM_GDS) $(PART_BUILD)/6_final.gds" \
	  > $(ECO_LOGS)/gds_flat.log 2>&1 || { tail -n 20 $(ECO_LOGS)/gds_flat.log; exit 1; }

# The ECO's views, written and corrected as the top's are. The correction
# reads a build tree in which the top is the ECO's.
ECO_TREE = $(BUILD_ROOT)/eco_tree

$(ECO_VIEWS)/raw/phlox_top_shift_fast.lib: $(ECO_BUILD)/6_final.odb $(FLOW_DIR)/views.tcl $(SDC_FILE) \
                                           $(PHLOX_ROOT)/flow/sdc/phlox_top.shift.sdc $(PART_MODELS)
	mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	for session in func:slow func:typ func:fast shift:slow shift:typ shift:fast; do \
	  mode=$${session%%:*}; corner=$${session#*:}; \
	  TOP_BUILD=$(ECO_BUILD) TOP_VIEWS=$(ECO_VIEWS) CORNER=$$corner MODE=$$mode \
	    TOP_SDC=$(PHLOX_ROOT)/flow/sdc/phlox_top.$$mode.sdc $(OPENROAD) $(FLOW_DIR)/views.tcl \
	    > $(ECO_LOGS)/views_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(ECO_LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	done

$(ECO_VIEWS)/phlox_top.abstract.lef $(filter-out %_shift_fast.lib,$(ECO_RAW_MODELS)): $(ECO_VIEWS)/raw/phlox_top_shift_fast.lib

$(ECO_VIEWS)/phlox_top.lef: $(ECO_VIEWS)/phlox_top.abstract.lef $(ECO_BUILD)/6_final.odb $(PART_VIEWS)/phlox_part.lef \
                            $(PHLOX_ROOT)/flow/lef_antenna.py $(PHLOX_ROOT)/flow/lef_keepout.py
	openroad -python -exit -no_init $(PHLOX_ROOT)/flow/lef_antenna.py --db $(ECO_BUILD)/6_final.odb \
	  --lef $< $(foreach lef,$(SRAM_LEFS) $(PART_VIEWS)/phlox_part.lef,--macro-lef $(lef)) \
	  --out $(ECO_VIEWS)/phlox_top.antenna.lef \
	  > $(ECO_LOGS)/views_antenna.log 2>&1 || { tail -n 20 $(ECO_LOGS)/views_antenna.log; exit 1; }
	python3 $(PHLOX_ROOT)/flow/lef_keepout.py $(ECO_VIEWS)/phlox_top.antenna.lef $@ --keepout-size $(KEEPOUT_SIZE)

$(ECO_TREE)/phlox_top: $(ECO_BUILD)/6_final.odb
	mkdir -p $(ECO_TREE)/signoff
	ln -sfn ../phlox_part $(ECO_TREE)/phlox_part
	ln -sfn ../phlox_top_eco $(ECO_TREE)/phlox_top
	ln -sfn ../../signoff/phlox_part $(ECO_TREE)/signoff/phlox_part
	ln -sfn ../../signoff/phlox_top_eco $(ECO_TREE)/signoff/phlox_top
	touch -h $@

$(ECO_VIEWS)/phlox_top_shift_fast.lib: $(ECO_RAW_MODELS) $(ECO_VIEWS)/phlox_top.lef $(ECO_BUILD)/6_final.v $(ECO_TREE)/phlox_top \
                                       $(PHLOX_ROOT)/flow/correct_models.sh $(PHLOX_ROOT)/scripts/shift_models.tcl
	$(PHLOX_ROOT)/flow/correct_models.sh phlox_top $(ECO_VIEWS) $(ECO_TREE) > $(ECO_LOGS)/views_correct.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/views_correct.log; exit 1; }

$(filter-out %_shift_fast.lib,$(ECO_MODELS)): $(ECO_VIEWS)/phlox_top_shift_fast.lib

eco_rtl:   $(ECO_BUILD)/design.json
eco_synth: $(ECO_BUILD)/1_synth.v
eco:       $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final_flat.gds $(ECO_VIEWS)/phlox_top.lef $(ECO_MODELS) $(ECO_BUILD)/1_synth.v

# The floorplan check of the ECO's routed top and its handed-off LEF
eco_check: $(ECO_BUILD)/6_final.odb
	openroad -python -exit $(PHLOX_ROOT)/scripts/check_floorplan.py \
	  --top-db $(ECO_BUILD)/6_final.odb --top-config $(FLOW_DIR)/config.mk \
	  --part-db $(PART_PLACED) --part-config $(PHLOX_ROOT)/flow/phlox_part/config.mk \
	  --top-lef $(TOP_CHECK_LEF)

endif

.PHONY: eco eco_rtl eco_synth eco_parasitics eco_check

clean:
	rm -rf $(TOP_BUILD)
