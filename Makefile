SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place-top

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PROJECT_DIR := $(CURDIR)
RTL_DIR ?= rtl
BUILD ?= build
TILE := $(BUILD)/desc_tile
TOP := $(BUILD)/shehnai_desc
RTL := $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.vh))
# The tile is rebuilt only when its own sources change, not the top's.
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/desc_tile.json'))['files']))") $(RTL_DIR)/sched_params.vh

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
OPENROAD_GUI := openroad -no_init -no_settings -gui
PICTURE := QT_QPA_PLATFORM=offscreen
TILE_SCRIPTS := flow/tcl/read_kit.tcl flow/desc_tile/settings.tcl
TOP_SCRIPTS := flow/tcl/read_kit.tcl flow/shehnai_desc/settings.tcl

# The platform list is repeated because ORFS overwrites DONT_USE_CELLS from the environment.
# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped to SDFH later.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk TILE_RTL="$(abspath $(TILE_RTL))" \
	WORK_HOME=$(abspath $(BUILD)/$(1))/orfs \
	PROJECT_DIR=$(PROJECT_DIR) RTL_DIR=$(abspath $(RTL_DIR)) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	$(abspath $(BUILD)/$(1))/orfs/results/asap7/$(1)/base/1_2_yosys.v

# Run a stage only when the content of its inputs differs from the last run.
# $(1) output, $(2) inputs, $(3) command, $(4) log name
define stage
	@mkdir -p $(dir $(1))logs
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$sum" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1).sha256; \
	  echo "$(1): running $(4)"; \
	  if ( $(3) ) > $(dir $(1))logs/$(4).log 2>&1; then \
	    echo "$$sum" > $(1).sha256; \
	  else \
	    tail -n 40 $(dir $(1))logs/$(4).log; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth-tile floorplan-tile place-tile abstract-tile
.PHONY: synth-top floorplan-top place-top
.PHONY: check-floorplan check-floorplan-bad ci clean

# TILE

# OpenSTA rejects signed ports of submodules in a hierarchical netlist, and between cells signedness means nothing.
synth-tile:
	$(call stage,$(TILE)/synth.v,$(TILE_RTL) flow/desc_tile/config.mk flow/sdc/desc_tile_func.sdc,\
	  $(call ORFS_SYNTH,desc_tile) && \
	  sed -E 's/^(\s*(input|output|inout|wire)) signed /\1 /' $(TILE)/orfs/results/asap7/desc_tile/base/1_2_yosys.v > $(TILE)/synth.v,1_synth)

floorplan-tile: synth-tile
	$(call stage,$(TILE)/2_1_floorplan.odb,$(TILE)/synth.v $(TILE_SCRIPTS) flow/tcl/tile_floorplan.tcl flow/tcl/scan_swap.tcl flow/sdc/desc_tile_func.sdc,\
	  TEST_CONTROLS_FREE=1 BUILD_DIR=$(TILE) $(OPENROAD) flow/tcl/tile_floorplan.tcl,2_1_floorplan)
	$(call stage,$(TILE)/2_2_power_grid.odb,$(TILE)/2_1_floorplan.odb $(TILE_SCRIPTS) flow/tcl/tile_power_grid.tcl,\
	  BUILD_DIR=$(TILE) $(OPENROAD) flow/tcl/tile_power_grid.tcl,2_2_power_grid)

place-tile: floorplan-tile
	$(call stage,$(TILE)/3_1_global_place.odb,$(TILE)/2_2_power_grid.odb $(TILE_SCRIPTS) flow/tcl/global_place.tcl flow/tcl/scan_stitch.tcl flow/sdc/desc_tile_func.sdc,\
	  TEST_CONTROLS_FREE=1 LEVEL=desc_tile BUILD_DIR=$(TILE) $(OPENROAD) flow/tcl/global_place.tcl,3_1_global_place)
	$(call stage,$(TILE)/3_2_detail_place.odb,$(TILE)/3_1_global_place.odb $(TILE_SCRIPTS) flow/tcl/detail_place.tcl flow/tcl/report_place.tcl flow/sdc/desc_tile_func.sdc,\
	  TEST_CONTROLS_FREE=1 LEVEL=desc_tile BUILD_DIR=$(TILE) $(OPENROAD) flow/tcl/detail_place.tcl,3_2_detail_place)
	$(call stage,$(TILE)/desc_tile_place.png,$(TILE)/3_2_detail_place.odb flow/tcl/save_picture.tcl flow/tcl/read_kit.tcl,\
	  $(PICTURE) PICTURE_ODB=$(TILE)/3_2_detail_place.odb PICTURE=$(TILE)/desc_tile_place.png $(OPENROAD_GUI) flow/tcl/save_picture.tcl,3_3_picture)

abstract-tile: place-tile
	$(call stage,$(TILE)/desc_tile_SS.lib,$(TILE)/3_2_detail_place.odb flow/tcl/read_kit.tcl flow/tcl/tile_abstract.tcl flow/sdc/desc_tile_func.sdc,\
	  CORNER=SS VIEW_WITHOUT_DRIVERS=1 BUILD_DIR=$(TILE) $(OPENROAD) flow/tcl/tile_abstract.tcl,4_abstract_SS)
	$(call stage,$(TILE)/desc_tile_TT.lib,$(TILE)/3_2_detail_place.odb flow/tcl/read_kit.tcl flow/tcl/tile_abstract.tcl flow/sdc/desc_tile_func.sdc,\
	  CORNER=TT VIEW_WITHOUT_DRIVERS=1 BUILD_DIR=$(TILE) $(OPENROAD) flow/tcl/tile_abstract.tcl,4_abstract_TT)
	$(call stage,$(TILE)/desc_tile_FF.lib,$(TILE)/3_2_detail_place.odb flow/tcl/read_kit.tcl flow/tcl/tile_abstract.tcl flow/sdc/desc_tile_func.sdc,\
	  CORNER=FF VIEW_WITHOUT_DRIVERS=1 BUILD_DIR=$(TILE) $(OPENROAD) flow/tcl/tile_abstract.tcl,4_abstract_FF)

# TOP

synth-top:
	$(call stage,$(TOP)/synth.v,$(RTL) flow/shehnai_desc/config.mk flow/sdc/shehnai_desc_func.sdc,\
	  $(call ORFS_SYNTH,shehnai_desc) && cp $(TOP)/orfs/results/asap7/shehnai_desc/base/1_2_yosys.v $(TOP)/synth.v,1_synth)

TILE_VIEWS := $(TILE)/desc_tile.lef $(TILE)/desc_tile_SS.lib

floorplan-top: synth-top abstract-tile
	$(call stage,$(TOP)/2_1_floorplan.odb,$(TOP)/synth.v $(TILE_VIEWS) $(TOP_SCRIPTS) flow/tcl/top_floorplan.tcl flow/tcl/scan_swap.tcl flow/sdc/shehnai_desc_func.sdc,\
	  TEST_CONTROLS_FREE=1 TILE_VIEWS=$(TILE) BUILD_DIR=$(TOP) $(OPENROAD) flow/tcl/top_floorplan.tcl,2_1_floorplan)
	$(call stage,$(TOP)/2_2_power_grid.odb,$(TOP)/2_1_floorplan.odb $(TOP_SCRIPTS) flow/tcl/top_power_grid.tcl,\
	  TILE_VIEWS=$(TILE) BUILD_DIR=$(TOP) $(OPENROAD) flow/tcl/top_power_grid.tcl,2_2_power_grid)

place-top: floorplan-top
	$(call stage,$(TOP)/3_1_global_place.odb,$(TOP)/2_2_power_grid.odb $(TILE_VIEWS) $(TOP_SCRIPTS) flow/tcl/global_place.tcl flow/tcl/scan_stitch.tcl flow/tcl/check_macros.tcl flow/sdc/shehnai_desc_func.sdc,\
	  TEST_CONTROLS_FREE=1 TILE_VIEWS=$(TILE) LEVEL=shehnai_desc BUILD_DIR=$(TOP) $(OPENROAD) flow/tcl/global_place.tcl,3_1_global_place)
	$(call stage,$(TOP)/3_2_detail_place.odb,$(TOP)/3_1_global_place.odb $(TILE_VIEWS) $(TOP_SCRIPTS) flow/tcl/detail_place.tcl flow/tcl/report_place.tcl flow/sdc/shehnai_desc_func.sdc,\
	  TEST_CONTROLS_FREE=1 TILE_VIEWS=$(TILE) LEVEL=shehnai_desc BUILD_DIR=$(TOP) $(OPENROAD) flow/tcl/detail_place.tcl,3_2_detail_place)
	$(call stage,$(TOP)/shehnai_desc_place.png,$(TOP)/3_2_detail_place.odb flow/tcl/save_picture.tcl,\
	  $(PICTURE) PICTURE_ODB=$(TOP)/3_2_detail_place.odb PICTURE=$(TOP)/shehnai_desc_place.png $(OPENROAD_GUI) flow/tcl/save_picture.tcl,3_3_picture)

# CHECKS

CHECK_FLOORPLAN := $(OPENROAD) tools/check_floorplan.tcl

check-floorplan: place-tile place-top
	LEVEL=desc_tile ODB=$(TILE)/3_2_detail_place.odb $(CHECK_FLOORPLAN)
	LEVEL=shehnai_desc ODB=$(TOP)/3_2_detail_place.odb $(CHECK_FLOORPLAN)

# The checker must reject a settings file that breaks the floorplan targets.
check-floorplan-bad: place-tile
	@if LEVEL=desc_tile ODB=$(TILE)/3_2_detail_place.odb SETTINGS=tests/cases/check_floorplan_bad/desc_tile_settings.tcl \
	    $(CHECK_FLOORPLAN) > $(TILE)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad settings file"; exit 1; \
	fi
	@grep -E "^FAIL (routing_layers|utilization_setting|pin_layer_setting|chain_setting)" $(TILE)/logs/check_floorplan_bad.log
	@echo "check_floorplan rejected the bad settings file"

# Every step runs even after a failure, and the last line counts them.
ci:
	@mkdir -p $(BUILD)/ci; passed=0; failed=0; \
	step() { \
	  echo "=== $$1"; shift; \
	  if "$$@" < /dev/null; then passed=$$((passed + 1)); echo "--- passed"; \
	  else failed=$$((failed + 1)); echo "--- FAILED"; fi; \
	}; \
	signoff run signoff/desc_tile.toml --only lock,design,bench,coverage,mutants > $(BUILD)/ci/tile_function.log 2>&1 < /dev/null & tile_function=$$!; \
	signoff run signoff/shehnai_desc.toml --only lock,design,bench,coverage,mutants > $(BUILD)/ci/top_function.log 2>&1 < /dev/null & top_function=$$!; \
	step "tile through placement" $(MAKE) --no-print-directory place-tile; \
	step "signoff tile early" signoff run signoff/desc_tile.toml --early $(TILE)/3_2_detail_place.odb; \
	step "top synthesis" $(MAKE) --no-print-directory synth-top; \
	step "signoff top early" signoff run signoff/shehnai_desc.toml --early $(TOP)/synth.v; \
	step "top through placement" $(MAKE) --no-print-directory place-top; \
	step "floorplan check" $(MAKE) --no-print-directory check-floorplan; \
	step "floorplan check on bad settings" $(MAKE) --no-print-directory check-floorplan-bad; \
	step "model self-test" python3 model/test_model.py; \
	step "signoff tile lock, design, bench, coverage, mutants" wait $$tile_function; cat $(BUILD)/ci/tile_function.log; \
	step "signoff top lock, design, bench, coverage, mutants" wait $$top_function; cat $(BUILD)/ci/top_function.log; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(TILE) $(TOP)
