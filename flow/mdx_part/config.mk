# Girder-MDX partition mdx_part

export DESIGN_NAME = mdx_part
export DESIGN_NICKNAME = mdx_part
include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
export PART_DIR = $(PROJECT_ROOT)/flow/mdx_part

# Sources and constraints
# The package comes first, then every module; slang elaborates mdx_part only.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mdx_pkg.sv \
  $(filter-out %/mdx_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mdx_part.sdc
export MDX_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

# Floorplan
# The core is 203.58 x 101.79 um (3,770 sites by 377 rows): 53% for the
# 10,995 um2 of cells and macros of the first synthesis, 2:1 with the long
# side on the spine. A 1.08 um margin keeps the straps off the pin edge.
export DIE_AREA = 0 0 205.74 103.95
export CORE_AREA = 1.08 1.08 204.66 102.87
export IO_CONSTRAINTS = $(PART_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export RAM_CHANNEL = 8
export PDN_TCL = $(PART_DIR)/pdn.tcl
export PDN_STRAP_PITCH = 5.4
export PDN_STRAP_OFFSET = 2.7

# Routing layers M1 to M5, supply pins on M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Scan
export POST_FLOORPLAN_TCL = $(PART_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(PART_DIR)/post_global_place.tcl
export SCAN_CHAINS = clk {0 1 2 3}

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(PART_DIR)/post_resize.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 20
# Repair with margins for the routed wires: run part-4 met its own repair and
# then missed setup by 3.8 ps and slew by 8 ps at sign-off.
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 15

# Clock tree
# LVT buffers up to BUFx12f with the wire RC of M5 (flow/common/clock_tree.tcl);
# the RAMs' clock pins are hung on the register tree after it is built, and
# the constraints are read again before repair.
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
# Registers across a RAM from their leaf buffer get a leaf buffer of their
# own (flow/common/clock_tree.tcl): on from run part-7
export CTS_SPLIT_LEAVES = 1

# Routing
export SKIP_REPORT_METRICS ?= 0

# ECO on the routed database (flow/common/eco.tcl)
# Clock buffers whose sinks' slew at the slow corner passes 55 ps get the
# SLVT flavour, since the limit is 60 ps at the typical corner.
export ECO_CLOCK_SLEW_PS = 55
# Data net drivers whose loads' slew at the slow corner passes 300 ps get
# the SLVT flavour too (limit 320 ps); set from run part-8 on.
export ECO_DATA_SLEW_PS = 300
export ECO_SETUP_SLACK_PS = 5
