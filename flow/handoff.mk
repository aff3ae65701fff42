# HAND-OFF VIEWS
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
SIGNOFF_DIR ?= build/signoff

HANDOFF_CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
kvc_vault_handoff_lefs := $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_64x64.lef
kvc_vault_handoff_libs := $(REGISTER_FILE_LIBS)
kvc_quadrant_handoff_lefs := $(KIT)/lef/fakeram_256x128.lef $(BUILD)/kvc_vault/kvc_vault.lef
kvc_quadrant_handoff_libs := $(SRAM_LIBS) $(BUILD)/kvc_vault/kvc_vault_SS.lib

# Build file and hand-off name of each copied view, $(1) level
handoff_copies = final.gds:$(1).gds $(1).lef:$(1).lef \
  $(1)_SS.lib:$(1)_SS.lib $(1)_TT.lib:$(1)_TT.lib $(1)_FF.lib:$(1)_FF.lib \
  final.v:$(1).v final.spef:$(1).spef final.def:$(1).def

handoff_files = $(foreach pair,$(call handoff_copies,$(1)),$(HANDOFF_DIR)/$(1)/$(lastword $(subst :, ,$(pair)))) \
  $(HANDOFF_DIR)/$(1)/$(1).odb $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdcs,$(1),$(mode)))

# Stand-alone constraints of $(1) level in $(2) mode, one for each corner
handoff_sdcs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(corner).sdc)

# $(1) level, $(2) build file, $(3) hand-off name
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(3): $(2) $(call stamp,$(1),views)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# The port budgets of the project's constraints follow the routed tree through sign-off's helper,
# which chooses the reference register again at each corner, on the sign-off's own parasitics.
# Each copy names the register that the sign-off held in that mode and corner, so the copies
# need a sign-off of this build. The single copy of a mode that earlier hand-offs wrote is removed.
define handoff_sdc
$(call handoff_sdcs,$(1),$(2)) &: constraints/$(1)_$(2).sdc flow/common/handoff_sdc.tcl $(call stamp,$(1),views) \
  $(SIGNOFF_DIR)/$(1)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/$(1)/timing/$(2)/$(corner)/effective.sdc)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $($(1)_handoff_lefs)" \
	HANDOFF_LIBS="$(SS_CELL_LIBS) $($(1)_handoff_libs)" \
	HANDOFF_DEF=$(BUILD)/$(1)/final.def HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	HANDOFF_SIGNOFF=$(SIGNOFF_DIR)/$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2) \
	  openroad -exit -no_init -threads 1 flow/common/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/logs/$(1)_$(2).log; false)
	rm -f $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc
endef

define handoff_level
$(foreach pair,$(call handoff_copies,$(1)),\
  $(eval $(call handoff_copy,$(1),$(BUILD)/$(1)/$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))
$(eval $(call handoff_copy,$(1),$(call results,$(1),eco)/6_final.odb,$(1).odb))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(1),$(mode))))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# BLACK BOXES
# The views and models of the link PHY and the TSV array, which carry the port budgets only.
handoff_blackbox := $(wildcard blackbox/*.lef blackbox/*.lib blackbox/*_model.sv)

$(HANDOFF_DIR)/blackbox/%: blackbox/%
	mkdir -p $(@D)
	cp $< $@

# MANIFEST
# Written afresh on every call, so that it names the commit of the checkout that ran it.
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(addprefix $(HANDOFF_DIR)/,$(handoff_blackbox))
	( echo "# Kirkenes-VC hand-off views"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain | wc -l); \
	  if [ $$changes -gt 0 ]; then echo "note the checkout differs from the commit in $$changes files"; fi; \
	  echo "readme ASAP7 has one set of RC rules, so each level has one SPEF, for the slow and the fast corner alike"; \
	  echo "readme LEVEL.spef is the layout tool's extraction, and the sign-off timed its own extraction of the same layout, so clock arrivals differ between the two by a few picoseconds"; \
	  echo "readme LEVEL_MODE_CORNER.sdc names for each port budget the reference register that the sign-off chose nearest the mean clock arrival in that mode and corner"; \
	  echo "readme LEVEL.odb is the layout tool's own database, and LEVEL.def the same layout for other tools"; \
	  echo "readme blackbox/ holds views and models of the link PHY and the TSV array that carry the specification's port budgets and no silicon timing"; \
	  echo "# sha256 bytes file"; \
	  cd $(HANDOFF_DIR) && for file in $$(find $(LEVELS) blackbox -type f ! -name '*.part' | sort); do \
	    echo "$$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done \
	) > $(HANDOFF_DIR)/manifest.txt.part
	mv $(HANDOFF_DIR)/manifest.txt.part $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
