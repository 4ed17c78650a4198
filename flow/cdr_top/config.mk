PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM         = ihp-sg13g2
export PLATFORM_DIR    ?= $(PROJECT_DIR)/build/platform/ihp-sg13g2
export DESIGN_NAME      = cdr_top
export DESIGN_NICKNAME  = cdr_top

# SOURCES
# The partition is a black box here and comes in as its placed views.
RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
  cdr_pkg.sv cdr_top_pkg.sv tmr_register.sv clock_gate.sv sync_2ff.sv reset_sync.sv \
  sram_2p_256x16.sv sram_2p_256x32.sv \
  cdr_phase_detector.sv cdr_loop_filter.sv cdr_phase_pick.sv cdr_lock_detector.sv \
  cdr_comma_align.sv cdr_decoder_8b10b.sv cdr_elastic_buffer.sv cdr_lane.sv cdr_partition.sv \
  cdr_deskew.sv cdr_frame_trailer.sv cdr_frame_builder.sv cdr_uplink_fifo.sv cdr_apb_regs.sv cdr_error_counters.sv cdr_top.sv)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cdr_top.func.sdc
export SYNTH_BLACKBOXES = cdr_partition

# MACROS AND CORNERS
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM      = RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_DIR = $(PROJECT_DIR)/build/cdr_partition/views

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(VIEWS_DIR)/cdr_partition.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(VIEWS_DIR)/cdr_partition_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                         $(VIEWS_DIR)/cdr_partition_fast.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
                         $(VIEWS_DIR)/cdr_partition_typ.lib
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds $(VIEWS_DIR)/cdr_partition.gds

# Synthesis needs no partition view, so the top can be synthesized first. The
# lane SRAM is read only to declare it, since its wrapper is in the file list.
LANE_SRAM = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                   $(LANE_SRAM)

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_canonicalize.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7140

# The platform maps pass-through wires to buf_1, which is not approved.
override export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X

# IMPLEMENTATION
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
# Extracted hold read below the flow's estimate at the partition boundary, as in the
# partition, so repair aims 0.15 ns above zero here too.
export HOLD_SLACK_MARGIN  = 0.15
# Removal at the reset synchronizers is timed in shift mode only, so the
# functional SDC gives the reset pins their shift timing during the flow.
export FLOW_RESET_REMOVAL = 1

# Decap cells go in before detailed routing, so the fill after it is plain.
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
