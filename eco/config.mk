include $(dir $(lastword $(MAKEFILE_LIST)))../flow/cdr_top/config.mk

# The trailer adds a top-only package and one module.
export VERILOG_FILES := $(RTL_DIR)/cdr_top_pkg.sv $(VERILOG_FILES) $(RTL_DIR)/cdr_frame_trailer.sv
