# =============================================================================
# config.mk
# ORFS synthesis settings of phlox_top
# =============================================================================

PHLOX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = phlox_top
export DESIGN_NICKNAME  = phlox_top

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The partition is read as a black box from its Liberty view
RTL_DIR ?= $(PHLOX_ROOT)/rtl
TOP_RTL  = phlox_pkg.sv \
           phlox_top.sv \
           ring_node.sv \
           top_regs.sv \
           bin_pipe.sv \
           skid_stage.sv \
           result_arbiter.sv \
           ratio_estimator.sv \
           timing_loops.sv \
           correction_out.sv \
           sram_sp.sv \
           clock_gate.sv \
           sync_bit.sv \
           reset_sync.sv

export VERILOG_FILES      = $(addprefix $(RTL_DIR)/,$(TOP_RTL))
export SDC_FILE           = $(PHLOX_ROOT)/flow/sdc/phlox_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

SRAM_DIR            = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS         = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PART_VIEWS          ?= $(PHLOX_ROOT)/build/phlox_part/views

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                              $(PART_VIEWS)/phlox_part.lef
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(PART_VIEWS)/phlox_part_func_typ.lib
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(PART_VIEWS)/phlox_part_func_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(PART_VIEWS)/phlox_part_func_fast.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Map against the slow corner, where setup closes
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8680
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export CORE_MARGIN        = 20.16
export PART_CHANNEL       = 60.0
export PART_HALO          = 10.08
export CHANNEL_DENSITY    = 20
export KEEPOUT_SIZE       = 300.0

# Every net between the two halves crosses the east spine on Metal3 and
# Metal5. At 270.78 um its busiest cut used 83% of their tracks, and at
# 244.32 um global routing sent 59 nets round u_part1 by the east margin.
export SPINE_MIN          = 270.0
export MACRO_PLACE_HALO   = 40 40
export PORT_CLEARANCE     = 70.0
export SRAM_WEST_OFFSET   = 160.0
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export UTILIZATION_TARGET = 52

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.60
