# Partition mdx_part: implementation flow

mdx_part_saved_goal := $(.DEFAULT_GOAL)
include flow/common/dont_use.mk

MDX_PART_WORK = $(CURDIR)/build/flow_part
MDX_PART_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/mdx_part/config.mk \
  WORK_HOME=$(MDX_PART_WORK) NUM_CORES=6 \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
MDX_PART_RESULTS = $(MDX_PART_WORK)/results/asap7/mdx_part/base

.PHONY: mdx_part-synth mdx_part-floorplan mdx_part-place mdx_part-report mdx_part-check mdx_part-clean

# Run the flow to a stage; every stage's database stays in the results folder
mdx_part-synth:
	$(MDX_PART_ORFS) synth

mdx_part-floorplan:
	$(MDX_PART_ORFS) floorplan

mdx_part-place:
	$(MDX_PART_ORFS) place

# Report timing of a stage's database at both corners (STAGE=3_place)
STAGE ?= 3_place
mdx_part-report:
	SLOW_LIB_FILES="$$($(MDX_PART_ORFS) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	FAST_LIB_FILES="$$($(MDX_PART_ORFS) -s print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT_ODB=$(MDX_PART_RESULTS)/$(STAGE).odb \
	REPORT_SDC=constraints/mdx_part.sdc REPORT_PATHS=10 \
	openroad -exit -no_splash -threads 6 flow/common/report_stage.tcl \
	  > $(MDX_PART_WORK)/$(STAGE)_timing.txt
	grep -E "^report|^worst|^tns" $(MDX_PART_WORK)/$(STAGE)_timing.txt

# Hold the placed partition to its floorplan and scan targets
mdx_part-check: mdx_part-place
	openroad -exit -no_splash -threads 6 -python scripts/check_floorplan.py \
	  --odb $(MDX_PART_RESULTS)/3_place.odb --config flow/mdx_part/config.mk

mdx_part-clean:
	$(MDX_PART_ORFS) clean_all

.DEFAULT_GOAL := $(mdx_part_saved_goal)
