# Every stage is keyed on a hash of the content of its inputs and of the stage before it, so a
# stage reruns exactly when something that it reads has changed, whatever the file dates.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD := build/flow
LEVELS := kvc_vault kvc_quadrant
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

include tools/tools.mk

KIT := $(FLOW_HOME)/platforms/asap7
REGISTER_FILE_LIBS := $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib
SRAM_LIBS := $(KIT)/lib/NLDM/fakeram_256x128.lib

# PARTITION
kvc_vault_parameters :=
kvc_vault_macro_libs := $(REGISTER_FILE_LIBS)
kvc_vault_blackboxes :=
kvc_vault_synth_inputs := $(call design_files,kvc_vault) tools/synth.tcl tools/tools.mk \
  constraints/kvc_vault_func.sdc
kvc_vault_floorplan_inputs := flow/kvc_vault/config.mk flow/kvc_vault/macros.tcl \
  flow/kvc_vault/pdn.tcl flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/common/export.tcl
kvc_vault_place_inputs := flow/kvc_vault/pins.tcl flow/common/scan_stitch.tcl \
  flow/common/post_place.tcl flow/common/report_place.tcl flow/common/write_views.tcl

# TOP
# The partition is a black box in synthesis, and the abstract of its placed layout in the top's.
kvc_quadrant_parameters :=
kvc_quadrant_macro_libs := $(SRAM_LIBS) $(BUILD)/kvc_vault/kvc_vault_SS.lib
kvc_quadrant_blackboxes := kvc_vault
kvc_quadrant_synth_inputs := $(call design_files,kvc_quadrant) tools/synth.tcl tools/tools.mk \
  constraints/kvc_quadrant_func.sdc
kvc_quadrant_floorplan_inputs := flow/kvc_quadrant/config.mk flow/kvc_quadrant/macros.tcl \
  flow/kvc_quadrant/pdn.tcl flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/common/export.tcl
kvc_quadrant_layout_views := VAULT_LEF=$(abspath $(BUILD)/kvc_vault/kvc_vault.lef) \
  VAULT_LIB=$(abspath $(BUILD)/kvc_vault/kvc_vault_SS.lib)
kvc_quadrant_place_inputs := flow/kvc_quadrant/pins.tcl flow/common/scan_stitch.tcl \
  flow/common/post_place.tcl flow/common/report_place.tcl

# STAGE KEYS
# Each key hashes a stage's own inputs with the key of the stage before it. The top's
# synthesis follows the partition's placement, whose views it reads.
stage_key = $(shell (echo $(1) $(3); cat $(2) 2>/dev/null) | sha256sum | cut -c1-16)
kvc_vault_synth_key := $(call stage_key,$(kvc_vault_parameters),$(kvc_vault_synth_inputs),)
kvc_vault_floorplan_key := $(call stage_key,,$(kvc_vault_floorplan_inputs),$(kvc_vault_synth_key))
kvc_vault_place_key := $(call stage_key,,$(kvc_vault_place_inputs),$(kvc_vault_floorplan_key))
kvc_quadrant_synth_key := $(call stage_key,$(kvc_quadrant_parameters),$(kvc_quadrant_synth_inputs),$(kvc_vault_place_key))
kvc_quadrant_floorplan_key := $(call stage_key,,$(kvc_quadrant_floorplan_inputs),$(kvc_quadrant_synth_key))
kvc_quadrant_place_key := $(call stage_key,,$(kvc_quadrant_place_inputs),$(kvc_quadrant_floorplan_key))

stamp = $(BUILD)/$(1)/stamps/$(2)-$($(1)_$(2)_key)

# STAGES
define level_rules
$(call stamp,$(1),synth): | $(2)
	rm -rf $(BUILD)/$(1)/stamps $(BUILD)/$(1)/synth $(BUILD)/$(1)/orfs
	$(call synthesize,$(1),$(BUILD)/$(1)/synth,$($(1)_macro_libs),$($(1)_parameters),$($(1)_blackboxes))
	$(call synthesize,$(1),$(BUILD)/$(1)/synth/units,$($(1)_macro_libs),$($(1)_parameters),$($(1)_blackboxes),1)
	python3 flow/cell_counts.py $(BUILD)/$(1)/synth/units/reports/cells.txt > $(BUILD)/$(1)/synth/units.txt
	mkdir -p $(BUILD)/$(1)/stamps && touch $$@

$(call stamp,$(1),floorplan): | $(call stamp,$(1),synth)
	rm -rf $(BUILD)/$(1)/orfs $(BUILD)/$(1)/stamps/floorplan-* $(BUILD)/$(1)/stamps/place-*
	$(call layout,$(1),$(BUILD)/$(1)/orfs,$(BUILD)/$(1)/synth/$(1).v,floorplan)
	$(call export_layout,$(call orfs_results,$(1),$(BUILD)/$(1)/orfs)/2_floorplan.odb,$(BUILD)/$(1)/floorplan.def,)
	touch $$@

$(call stamp,$(1),place): | $(call stamp,$(1),floorplan)
	rm -rf $(BUILD)/$(1)/stamps/place-* $(call orfs_results,$(1),$(BUILD)/$(1)/orfs)/3_*
	$(call layout,$(1),$(BUILD)/$(1)/orfs,$(BUILD)/$(1)/synth/$(1).v,place)
	$(call export_layout,$(call orfs_results,$(1),$(BUILD)/$(1)/orfs)/3_place.odb,$(BUILD)/$(1)/placed.def,$(BUILD)/$(1)/$(1).lef)
	$(call report_placed,$(1),$(BUILD)/$(1)/orfs,$(BUILD)/$(1)/placed.rpt)
	cat $(BUILD)/$(1)/placed.rpt
	$(if $(filter kvc_vault,$(1)),$(call write_views,$(1),$(BUILD)/$(1)/orfs,3_place.odb))
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(call stamp,$(1),synth)
floorplan-$(1): $(call stamp,$(1),floorplan)
place-$(1): $(call stamp,$(1),place)
endef

$(eval $(call level_rules,kvc_vault,))
$(eval $(call level_rules,kvc_quadrant,$(call stamp,kvc_vault,place)))

.PHONY: all synth floorplan place ci check-floorplan early pictures
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
all: place

# CHECKS
early: place
	signoff run signoff/kvc_vault.toml --early $(BUILD)/kvc_vault/placed.def
	signoff run signoff/kvc_quadrant.toml --early $(BUILD)/kvc_quadrant/placed.def

check-floorplan: place
	$(call check_floorplan,kvc_vault)
	$(call check_floorplan,kvc_quadrant)

# The partition's coverage and mutants run after the layout: side by side the two ran the
# machine out of memory. The quadrant joins them once every run of its bench passes.
ci:
	signoff run signoff/kvc_vault.toml --only lock,design,bench
	signoff run signoff/kvc_quadrant.toml --only lock,design,bench
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	signoff run signoff/kvc_vault.toml --only coverage,mutants --out $(BUILD)/signoff/kvc_vault.function -j 8

# PICTURES
# The layout tool draws no pictures, so the open one draws the placed levels.
pictures: place
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/kvc_vault/placed.def PLATFORM_DIR=$(KIT) \
	  MACRO_LEFS="$(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_64x64.lef" \
	  RESOLUTION=0.1 PICTURE=$(abspath $(BUILD))/kvc_vault/placed.png openroad -exit -no_init flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/kvc_quadrant/placed.def PLATFORM_DIR=$(KIT) \
	  MACRO_LEFS="$(KIT)/lef/fakeram_256x128.lef $(BUILD)/kvc_vault/kvc_vault.lef" \
	  RESOLUTION=0.25 PICTURE=$(abspath $(BUILD))/kvc_quadrant/placed.png openroad -exit -no_init flow/common/picture.tcl
