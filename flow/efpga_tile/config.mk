PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = efpga_tile
export DESIGN_NICKNAME = efpga_tile
export PLATFORM = asap7

# sources, package first
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/efpga_pkg.sv \
	$(filter-out %/efpga_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/efpga_tile/func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0
export SKIP_REPORT_METRICS = 1
