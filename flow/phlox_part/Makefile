# =============================================================================
# Makefile
# Partition synthesis, placement stages and CI gate
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PHLOX_ROOT)/flow/common.mk

export PART_BUILD = $(BUILD_ROOT)/phlox_part
export PART_SDC   = $(SDC_FILE)

FLOW_DIR  = $(PHLOX_ROOT)/flow/phlox_part
ORFS_WORK = $(PART_BUILD)/orfs
ORFS_OUT  = $(ORFS_WORK)/results/ihp-sg13g2/phlox_part/base
LOGS      = $(PART_BUILD)/logs
STAGE_TCL = $(FLOW_DIR)/load.tcl $(PHLOX_ROOT)/flow/corner_rc.tcl $(SDC_FILE)
EXTRACT    = $(PART_BUILD)/extract

# The log keeps the whole run; on a failure its tail is shown
run_stage = mkdir -p $(LOGS) && $(OPENROAD) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
            || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
route_stage = mkdir -p $(LOGS) && $(OPENROAD_ROUTE) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
              || { tail -n 20 $(LOGS)/$(1).log; exit 1; }

# Views come from the routed partition, or from the placed one where CI
# stops at placement
export PART_VIEW_STAGE ?= 6_final
export PART_VIEWS      ?= $(PART_BUILD)/views
VIEW_SOURCES = $(PART_BUILD)/$(PART_VIEW_STAGE).odb $(FLOW_DIR)/views.tcl $(SDC_FILE) \
               $(PHLOX_ROOT)/flow/sdc/phlox_part.shift.sdc $(PHLOX_ROOT)/flow/corner_rc.tcl \
               $(if $(filter 6_final,$(PART_VIEW_STAGE)),$(EXTRACT)/6_final/parasitics/slow_1p08V_125C.spef)
PART_MODELS  = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(PART_VIEWS)/phlox_part_$(mode)_$(corner).lib))
PART_RAW_MODELS = $(foreach mode,func shift,$(foreach corner,slow typ fast,$(PART_VIEWS)/raw/phlox_part_$(mode)_$(corner).lib))

STDCELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_GDS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_MACRO).gds

.PHONY: synth floorplan place clock_tree route final gds views check clean
.DELETE_ON_ERROR:

synth:      $(PART_BUILD)/1_synth.v
floorplan:  $(PART_BUILD)/2_2_power.odb
place:      $(PART_BUILD)/3_3_detail_place.odb
clock_tree: $(PART_BUILD)/4_1_clock_tree.odb
route:      $(PART_BUILD)/5_4_eco.odb
final:      $(PART_BUILD)/6_final.odb
gds:        $(PART_BUILD)/6_final.gds
views:      $(PART_VIEWS)/phlox_part.lef $(PART_MODELS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(PART_BUILD)/1_synth.sum: $(VERILOG_FILES) $(FLOW_DIR)/config.mk FORCE
	$(update_stamp)

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/1_synth.sum
	mkdir -p $(LOGS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(NUM_CORES) $(ORFS_OUT)/1_2_yosys.v > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_WORK)/reports/ihp-sg13g2/phlox_part/base/synth_stat.txt $(PART_BUILD)/1_synth_stat.txt
	cp $(ORFS_OUT)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Floorplan and power grid
# -----------------------------------------------------------------------------

$(PART_BUILD)/2_1_floorplan.sum: $(PART_BUILD)/1_synth.v $(FLOW_DIR)/floorplan.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/2_1_floorplan.odb: $(PART_BUILD)/2_1_floorplan.sum
	$(call run_stage,floorplan)

$(PART_BUILD)/2_2_power.sum: $(PART_BUILD)/2_1_floorplan.odb $(FLOW_DIR)/power.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/2_2_power.odb: $(PART_BUILD)/2_2_power.sum
	$(call run_stage,power)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(PART_BUILD)/3_1_global_place.sum: $(PART_BUILD)/2_2_power.odb $(FLOW_DIR)/global_place.tcl \
                                    $(FLOW_DIR)/scan_chains.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/3_1_global_place.odb: $(PART_BUILD)/3_1_global_place.sum
	$(call run_stage,global_place)

$(PART_BUILD)/3_2_repair.sum: $(PART_BUILD)/3_1_global_place.odb $(FLOW_DIR)/repair.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/3_2_repair.odb: $(PART_BUILD)/3_2_repair.sum
	$(call run_stage,repair)

$(PART_BUILD)/3_3_detail_place.sum: $(PART_BUILD)/3_2_repair.odb $(FLOW_DIR)/detail_place.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/3_3_detail_place.odb: $(PART_BUILD)/3_3_detail_place.sum
	$(call run_stage,detail_place)

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

$(PART_BUILD)/4_1_clock_tree.sum: $(PART_BUILD)/3_3_detail_place.odb $(FLOW_DIR)/clock_tree.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/4_1_clock_tree.odb: $(PART_BUILD)/4_1_clock_tree.sum
	$(call run_stage,clock_tree)

$(PART_BUILD)/5_1_global_route.sum: $(PART_BUILD)/4_1_clock_tree.odb $(FLOW_DIR)/global_route.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/5_1_global_route.odb: $(PART_BUILD)/5_1_global_route.sum
	$(call run_stage,global_route)

$(PART_BUILD)/5_2_route.sum: $(PART_BUILD)/5_1_global_route.odb $(FLOW_DIR)/detail_route.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/5_2_route.odb: $(PART_BUILD)/5_2_route.sum
	$(call route_stage,detail_route)

# -----------------------------------------------------------------------------
# Final database, GDS and views
# -----------------------------------------------------------------------------

# Each ECO round repairs on sign-off's extraction of the layout before it,
# and its own routing moves the figures again, so a second round mends what
# the first left
eco_round = mkdir -p $(LOGS) && ECO_FROM=$(1) ECO_TO=$(2) $(OPENROAD_ROUTE) $(FLOW_DIR)/eco.tcl \
            > $(LOGS)/$(2).log 2>&1 || { tail -n 20 $(LOGS)/$(2).log; exit 1; }
final_report = mkdir -p $(LOGS) && LEVEL_FLOW=$(FLOW_DIR) REPORT_STAGE=$(1) \
               $(OPENROAD) $(PHLOX_ROOT)/flow/final_report.tcl > $(LOGS)/$(1)_report.log 2>&1 \
               || { tail -n 20 $(LOGS)/$(1)_report.log; exit 1; }

$(EXTRACT)/%/parasitics/slow_1p08V_125C.spef: $(PART_BUILD)/%.odb
	$(call parasitics_stage,phlox_part,$*)

$(PART_BUILD)/5_3_eco.sum: $(PART_BUILD)/5_2_route.odb $(EXTRACT)/5_2_route/parasitics/slow_1p08V_125C.spef \
                           $(FLOW_DIR)/eco.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/5_3_eco.odb: $(PART_BUILD)/5_3_eco.sum
	$(call eco_round,5_2_route,5_3_eco)

$(PART_BUILD)/5_4_eco.sum: $(PART_BUILD)/5_3_eco.odb $(EXTRACT)/5_3_eco/parasitics/slow_1p08V_125C.spef \
                           $(FLOW_DIR)/eco.tcl $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/5_4_eco.odb: $(PART_BUILD)/5_4_eco.sum
	$(call eco_round,5_3_eco,5_4_eco)

$(PART_BUILD)/6_final.sum: $(PART_BUILD)/5_4_eco.odb $(FLOW_DIR)/final.tcl $(PHLOX_ROOT)/flow/final_report.tcl \
                           $(STAGE_TCL) FORCE
	$(update_stamp)

$(PART_BUILD)/6_final.odb: $(PART_BUILD)/6_final.sum
	$(call run_stage,final)
	$(call parasitics_stage,phlox_part,6_final)
	$(call final_report,6_final)

$(PART_BUILD)/6_final.def $(PART_BUILD)/6_final.v $(EXTRACT)/6_final/parasitics/slow_1p08V_125C.spef: $(PART_BUILD)/6_final.odb

$(PART_BUILD)/6_final.gds: $(PART_BUILD)/6_final.odb $(PHLOX_ROOT)/flow/stream_gds.sh
	mkdir -p $(LOGS)
	$(PHLOX_ROOT)/flow/stream_gds.sh phlox_part $(PART_BUILD)/6_final.def $@ "$(STDCELL_LEF) $(ADDITIONAL_LEFS)" \
	  "$(STDCELL_GDS) $(SRAM_GDS)" > $(LOGS)/gds.log 2>&1 || { tail -n 20 $(LOGS)/gds.log; exit 1; }

# One corner and one mode per session: with several corners loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the top
views_stage = mkdir -p $(PART_VIEWS) $(LOGS) && CORNER=$(1) MODE=$(2) \
              PART_SDC=$(PHLOX_ROOT)/flow/sdc/phlox_part.$(2).sdc $(OPENROAD) $(FLOW_DIR)/views.tcl \
              > $(LOGS)/views_$(2)_$(1).log 2>&1 || { tail -n 20 $(LOGS)/views_$(2)_$(1).log; exit 1; }

$(PART_VIEWS)/views.sum: $(VIEW_SOURCES) FORCE
	$(update_stamp)

# The slow func session also writes the LEF
$(PART_VIEWS)/raw/phlox_part_shift_fast.lib: $(PART_VIEWS)/views.sum
	$(call views_stage,slow,func)
	$(call views_stage,typ,func)
	$(call views_stage,fast,func)
	$(call views_stage,slow,shift)
	$(call views_stage,typ,shift)
	$(call views_stage,fast,shift)

$(PART_VIEWS)/phlox_part.abstract.lef $(filter-out %_shift_fast.lib,$(PART_RAW_MODELS)): $(PART_VIEWS)/raw/phlox_part_shift_fast.lib

# The routed partition's models are aligned with its netlist and SPEF. A
# placed one has neither, so CI's early top reads its raw models.
ifeq ($(PART_VIEW_STAGE),6_final)
$(PART_VIEWS)/phlox_part_shift_fast.lib: $(PART_RAW_MODELS) $(PART_VIEWS)/phlox_part.lef $(PART_BUILD)/6_final.v \
                                         $(PHLOX_ROOT)/flow/correct_models.sh $(PHLOX_ROOT)/scripts/shift_models.tcl
	$(PHLOX_ROOT)/flow/correct_models.sh phlox_part $(PART_VIEWS) $(BUILD_ROOT) > $(LOGS)/views_correct.log 2>&1 \
	  || { tail -n 20 $(LOGS)/views_correct.log; exit 1; }
else
$(PART_VIEWS)/phlox_part_shift_fast.lib: $(PART_RAW_MODELS)
	cp $(PART_RAW_MODELS) $(PART_VIEWS)/
endif

$(filter-out %_shift_fast.lib,$(PART_MODELS)): $(PART_VIEWS)/phlox_part_shift_fast.lib

# Antenna figures of each pin from the wires and cells behind it
$(PART_VIEWS)/phlox_part.lef: $(PART_VIEWS)/phlox_part.abstract.lef $(PART_BUILD)/$(PART_VIEW_STAGE).odb \
                              $(PHLOX_ROOT)/flow/lef_antenna.py
	openroad -python -exit -no_init $(PHLOX_ROOT)/flow/lef_antenna.py --db $(PART_BUILD)/$(PART_VIEW_STAGE).odb \
	  --lef $< $(foreach lef,$(ADDITIONAL_LEFS),--macro-lef $(lef)) --out $@ \
	  > $(LOGS)/views_antenna.log 2>&1 || { tail -n 20 $(LOGS)/views_antenna.log; exit 1; }

# -----------------------------------------------------------------------------
# CI gate
# -----------------------------------------------------------------------------

# Both modes are checked on the globally placed database
check: $(PART_BUILD)/3_1_global_place.odb
	mkdir -p $(LOGS)
	for mode in func shift; do \
	  PART_CHECK_DB=3_1_global_place.odb PART_SDC=$(PHLOX_ROOT)/flow/sdc/phlox_part.$$mode.sdc \
	    $(OPENROAD) $(PHLOX_ROOT)/flow/check_place.tcl > $(LOGS)/check_place_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -A 20 '^CHECK' $(LOGS)/check_place_$$mode.log | grep '^CHECK\|^  '; \
	  [ $$status -eq 0 ] || exit 1; \
	done

clean:
	rm -rf $(PART_BUILD)
