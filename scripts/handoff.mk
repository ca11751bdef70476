HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
SIGNOFF_HOME ?= /opt/signoff

# the top's view constraints stay out of constraints/flatfish_*.sdc, because
# every stamp of the top digests those files and would rebuild it
HANDOFF_VIEW_SDC_corr_slice := constraints/corr_slice_views.sdc
HANDOFF_VIEW_SDC_demod := constraints/demod_views.sdc
HANDOFF_VIEW_SDC_flatfish := constraints/views/flatfish.sdc

# the SoC routes its host buses on every third M7 track over the top
HANDOFF_OPEN_LAYER_flatfish := M7

.PHONY: handoff check-handoff-sdc-cases

# a block's views come from the folders given to handoff_rules, one for each
# of the level's blocks in the order of BLOCKS_LEVEL
handoff_block_lefs = $(join $(addsuffix /,$(2)),$(addsuffix .lef,$(BLOCKS_$(1))))
handoff_block_libs = $(join $(addsuffix /,$(2)),$(addsuffix _$(3).lib,$(BLOCKS_$(1))))
handoff_libs = $($(3)_LIBS) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) $(call handoff_block_libs,$(1),$(2),$(3))

# hand-off views of one revision of a level
# $(1) level, $(2) name of the revision's folder under $(HANDOFF), $(3) build
# folder with its final database, $(4) its sign-off run, $(5) folders of its
# blocks' views. The base of each level is made below, and another revision
# is added in the same way, for example
#   $(eval $(call handoff_rules,corr_slice,corr_slice_eco,$(BUILD)/corr_slice_eco,$(BUILD)/signoff/corr_slice_eco,))
define handoff_rules
$(2)_H := $(HANDOFF)/$(2)
$(2)_HANDOFF_ENV = DESIGN_NAME=$(1) RESULTS_DIR=$$(abspath $(3)) REPORTS_DIR=$$(abspath $$($(2)_H))/reports \
  FLOW_DIR=$(CURDIR)/flow HANDOFF_DIR=$$(abspath $$($(2)_H)) PROJECT_DIR=$(CURDIR) \
  ADDITIONAL_LEFS="$(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) $(call handoff_block_lefs,$(1),$(5))"

.PHONY: handoff-$(2)
handoff: handoff-$(2)
handoff-$(2): $$($(2)_H)/$(1).gds $$($(2)_H)/$(1).v $$($(2)_H)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$$($(2)_H)/$(1)_$(corner).lib $$($(2)_H)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$$($(2)_H)/$(1)_$(mode)_$(corner).sdc))

# layout and netlist
$$($(2)_H)/$(1).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(2)_H)/$(1).v: $(3)/final.odb
	@mkdir -p $$(@D)
	cp $(3)/final.v $$@

# abstract and timing views
ifeq ($(3)|$(filter $(1),$(PARTITIONS)),$(call level_build,$(1))|$(1))
$$($(2)_H)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$$($(2)_H)/$(1)_$(corner).lib) &: $(3)/views/$(1).lef
	@mkdir -p $$($(2)_H)
	cp $(3)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/views/$(1)_$(corner).lib) $$($(2)_H)/
else
$$($(2)_H)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$$($(2)_H)/$(1)_$(corner).lib) &: $(3)/final.odb \
  $(call handoff_block_lefs,$(1),$(5)) $$(HANDOFF_VIEW_SDC_$(1)) flow/handoff_views.tcl flow/open_layer.tcl
	@mkdir -p $$($(2)_H)/logs
	@echo "hand-off views of $(2)"
	@$(foreach corner,$(HANDOFF_CORNERS),$$($(2)_HANDOFF_ENV) VIEW_CORNER=$(corner) \
	  VIEW_LIB_FILES="$($(corner)_LIBS)" ADDITIONAL_LIBS="$(call handoff_block_libs,$(1),$(5),$(corner)) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib)" \
	  VIEW_SDC_FILE=$(CURDIR)/$$(HANDOFF_VIEW_SDC_$(1)) $$(if $$(HANDOFF_OPEN_LAYER_$(1)),OPEN_LAYER=$$(HANDOFF_OPEN_LAYER_$(1))) \
	  $$(call place_and_route,flow/handoff_views.tcl,$$($(2)_H)/logs/views_$(corner).log) && ) true
endif

# parasitics
# sign-off's own extraction is taken when its run read this final DEF, and
# the flow's extraction with the platform's rules otherwise. ASAP7 has one
# set of rules, so every corner gets the same file
$(foreach corner,$(HANDOFF_CORNERS),$$($(2)_H)/$(1)_$(corner).spef) &: $(3)/final.odb
	@mkdir -p $$($(2)_H)/logs
	@digest=$$$$(sha256sum $(3)/final.def | cut -d ' ' -f 1); \
	if [ -f $(4)/report.json ] && grep -q "$$$$digest" $(4)/report.json; then \
	  echo "parasitics of $(2) from the sign-off run in $(4)"; \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(4)/parasitics/$(corner).spef $$($(2)_H)/$(1)_$(corner).spef && ) true; \
	else \
	  echo "parasitics of $(2) extracted, because no sign-off run in $(4) read $(3)/final.def"; \
	  $$($(2)_HANDOFF_ENV) $$(call place_and_route,flow/handoff_spef.tcl,$$($(2)_H)/logs/spef.log) && \
	  $(foreach corner,$(filter-out SS,$(HANDOFF_CORNERS)),cp $$($(2)_H)/$(1)_SS.spef $$($(2)_H)/$(1)_$(corner).spef && ) true; \
	fi

# constraints by mode and corner
$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_sdc_rule,$(1),$(2),$(3),$(5),$$(mode),$$(corner)))))
endef

# constraints resolved on the final database, so that they stand alone
# $(1) to $(4) as for handoff_rules, less the sign-off run, $(5) mode, $(6) corner
define handoff_sdc_rule
$$($(2)_H)/$(1)_$(5)_$(6).sdc: $(3)/final.odb constraints/$(1)_$(5).sdc $$($(2)_H)/$(1)_$(6).spef \
  $(call handoff_block_lefs,$(1),$(4)) flow/handoff_sdc.tcl scripts/handoff_sdc_check
	@mkdir -p $$($(2)_H)/logs
	@echo "hand-off constraints of $(2), $(5) mode at $(6)"
	@$$($(2)_HANDOFF_ENV) HANDOFF_MODE=$(5) HANDOFF_CORNER=$(6) HANDOFF_SDC_FILE=constraints/$(1)_$(5).sdc \
	  HANDOFF_LIB_FILES="$(call handoff_libs,$(1),$(4),$(6))" \
	  $$(call place_and_route,flow/handoff_sdc.tcl,$$($(2)_H)/logs/sdc_$(5)_$(6).log)
	@scripts/handoff_sdc_check --forbid $(SIGNOFF_HOME) $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),$(level),$(call level_build,$(level)),$(BUILD)/signoff/$(level),$(foreach b,$(BLOCKS_$(level)),$(BUILD)/$(b)/views))))

# the ECO revision: the slice's own layout, and the base top with the ECO
# slice's views
$(eval $(call handoff_rules,corr_slice,corr_slice_eco,$(BUILD)/corr_slice_eco,$(BUILD)/signoff/corr_slice_eco,))
$(eval $(call handoff_rules,flatfish,flatfish_eco,$(BUILD)/flatfish_eco,$(BUILD)/signoff/flatfish_eco,$(BUILD)/corr_slice_eco/views $(BUILD)/demod/views))

# the check must refuse the constraints as committed, which source the
# level's other files and the sign-off helper
handoff: check-handoff-sdc-cases
check-handoff-sdc-cases:
	@for file in constraints/corr_slice_func.sdc constraints/corr_slice_ports.sdc; do \
	  if scripts/handoff_sdc_check --forbid $(SIGNOFF_HOME) $$file; then \
	    echo "FAIL check-handoff-sdc-cases: $$file passed"; exit 1; \
	  fi; \
	done; \
	echo "PASS check-handoff-sdc-cases: the unresolved constraints failed as they must"
