include tools/checks.mk

CHECK_LEVELS := corr_slice demod flatfish
CHECK_PARTITIONS := corr_slice demod
CHECK_ENV = CHECK_SIM="$(CHECK_SIM)" CHECK_SIM_TOP="$(CHECK_SIM_TOP)" CHECK_TIMER="$(CHECK_TIMER)" \
  FLOW_HOME="$(FLOW_HOME)"

.PHONY: checks check-fourstate check-loop-latency check-reset-gate check-scan clock-report flat-timing flat-timing-tables \
  check-partition-drop check-partition-drop-cases \
  check-macro-pins check-macro-pins-cases
checks: check-fourstate check-loop-latency check-reset-gate check-scan clock-report flat-timing flat-timing-tables \
  check-partition-drop-cases check-partition-drop \
  check-macro-pins-cases check-macro-pins check-gds-compare-cases

# each check takes further options in a variable of its own, for example another case or output folder
FOURSTATE_OPTIONS ?=
LOOP_LATENCY_OPTIONS ?=
SCAN_OPTIONS ?=
CLOCK_OPTIONS ?=
FLAT_OPTIONS ?=

# rtl
check-fourstate:
	@$(CHECK_ENV) scripts/fourstate_check $(FOURSTATE_OPTIONS)

check-loop-latency:
	@$(CHECK_ENV) scripts/loop_latency_check $(LOOP_LATENCY_OPTIONS)

check-reset-gate:
	@$(CHECK_ENV) scripts/reset_gate_check

# views
CHECK_MACROS = $(sort $(MACROS_corr_slice) $(MACROS_demod))
check_macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
check_macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)
check_view_lefs = $(if $(filter flatfish,$(1)),$(foreach part,$(CHECK_PARTITIONS),build/$(part)/views/$(part).lef))
check_view_libs = $(if $(filter flatfish,$(1)),$(foreach part,$(CHECK_PARTITIONS),build/$(part)/views/$(part)_$(2).lib))

# the macro pin check must pass the good case and fail the bad one
CHECK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
check-macro-pins-cases:
	@$(CHECK_PYTHON) tests/cases/macro_pin_drc/make_layouts.py build/checks/macro_pin_cases
	@$(CHECK_PYTHON) scripts/macro_pin_drc build/checks/macro_pin_cases/good.gds --top case_top --macro 'fakeram_*'
	@if $(CHECK_PYTHON) scripts/macro_pin_drc build/checks/macro_pin_cases/bad.gds --top case_top --macro 'fakeram_*'; then \
	  echo "FAIL check-macro-pins-cases: the bad layout passed"; exit 1; \
	else echo "PASS check-macro-pins-cases: the bad layout failed as it must"; fi

# scan chains of the stitched netlists that the final stage writes, with the partitions' netlists after
# the top's because its chains run through them
SCAN_NETLISTS_corr_slice ?= build/corr_slice/final.v
SCAN_NETLISTS_demod ?= build/demod/final.v
SCAN_NETLISTS_flatfish ?= build/flatfish/final.v build/corr_slice/final.v build/demod/final.v

define check_level_rules
.PHONY: check-scan-$(1) clock-report-$(1) check-macro-pins-$(1)
check-scan: check-scan-$(1)
clock-report: clock-report-$(1)
check-macro-pins: check-macro-pins-$(1)

# M4 width and spacing that the design adds to the SRAM abstracts' pins and
# rails, from the final DEF with the abstracts drawn from their LEF. The top
# holds no SRAM of its own
check-macro-pins-$(1):
	@$$(if $$(MACROS_$(1)),$$(CHECK_PYTHON) scripts/macro_pin_drc build/$(1)/final.def --top $(1) \
	  --lyt $$(PLATFORM_DIR)/KLayout/asap7.lyt $$(foreach lef,$$(TECH_LEF) $$(SC_LEF) $$(call check_macro_lefs,$$(MACROS_$(1))),--lef $$(lef)) \
	  $$(foreach macro,$$(MACROS_$(1)),--macro $$(macro)) --report build/checks/macro_pins_$(1).txt,\
	  echo "check-macro-pins-$(1): not applicable, $(1) places no SRAM macro")

check-scan-$(1):
	@$$(CHECK_ENV) scripts/scan_shift_check $$(SCAN_NETLISTS_$(1)) $$(SCAN_OPTIONS)

# clock latency and skew of the final database, with its extracted parasitics
clock-report-$(1):
	@$$(CHECK_ENV) \
	  CLOCK_LEFS="$$(TECH_LEF) $$(SC_LEF) $$(call check_macro_lefs,$$(MACROS_$(1))) $$(call check_view_lefs,$(1))" \
	  CLOCK_LIBS="$$(SS_LIBS) $$(call check_macro_libs,$$(MACROS_$(1))) $$(call check_view_libs,$(1),SS)" \
	  scripts/clock_report $(1) build/$(1)/final.def --spef build/$(1)/final.spef $$(CLOCK_OPTIONS)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level_rules,$(level))))

# flat timing across the hierarchy, on the netlists and parasitics of the sign-off runs
FLAT_SIGNOFF_corr_slice ?= build/signoff/corr_slice
FLAT_SIGNOFF_demod ?= build/signoff/demod
FLAT_SIGNOFF_flatfish ?= build/signoff/flatfish
FLAT_SPEFS = -=$(FLAT_SIGNOFF_flatfish)/parasitics/{CORNER}.spef \
  $(foreach slice,0 1 2 3,u_slice$(slice)=$(FLAT_SIGNOFF_corr_slice)/parasitics/{CORNER}.spef) \
  u_demod=$(FLAT_SIGNOFF_demod)/parasitics/{CORNER}.spef

FLAT_COMMAND = $(CHECK_ENV) FLAT_LEFS="$(TECH_LEF) $(SC_LEF) $(call check_macro_lefs,$(CHECK_MACROS))" \
	  FLAT_LIBS_SS="$(SS_LIBS) $(call check_macro_libs,$(CHECK_MACROS))" \
	  FLAT_LIBS_FF="$(FF_LIBS) $(call check_macro_libs,$(CHECK_MACROS))" \
	  scripts/flat_timing --top flatfish \
	  $(foreach level,flatfish $(CHECK_PARTITIONS),--netlist $(FLAT_SIGNOFF_$(level))/layout/final.v) \
	  $(foreach spef,$(FLAT_SPEFS),--spef $(spef)) \
	  --sdc func=constraints/flatfish_func.sdc --sdc shift=constraints/flatfish_shift.sdc

# the timer's own delay model, in which inputs of a gate that carry one signal
# switch together
flat-timing:
	@$(FLAT_COMMAND) $(FLAT_OPTIONS)

# each input of a gate on its own, as the Liberty tables and sign-off time them
flat-timing-tables:
	@$(FLAT_COMMAND) --hook $(CHECK_TIMER_TABLES_HOOK) --out build/checks/flat_timing_tables $(FLAT_OPTIONS)

# drop of the top's M7 grid at the partitions' supply pins, with each partition's
# current (its own sign-off run's power) drawn evenly from its pin crossings, at
# the supply of sign-off's drop analysis (SS, 0.63 V) and the top's locked limit
PARTITION_DROP_VOLTS := 0.63
PARTITION_DROP_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/flatfish.limits.toml)
PARTITION_DROP = openroad -python -exit scripts/partition_drop.py --def build/flatfish/final.def \
  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(call check_view_lefs,flatfish),--lef $(lef)) \
  $(foreach part,$(CHECK_PARTITIONS),--partition $(part)=$(FLAT_SIGNOFF_$(part))/report.json) \
  --volts $(PARTITION_DROP_VOLTS) --limit-pct $(PARTITION_DROP_LIMIT)

check-partition-drop:
	@$(PARTITION_DROP) --sources signoff/flatfish_sources.toml --report build/checks/partition_drop.txt 2>&1 | grep '^partition_drop'; \
	  exit $${PIPESTATUS[0]}

# the same with the feed points of every fifth row only, which must fail
check-partition-drop-cases:
	@mkdir -p build/checks
	@python3 tests/cases/partition_drop/make_sources.py signoff/flatfish_sources.toml build/checks/partition_drop_sparse.toml
	@if $(PARTITION_DROP) --sources build/checks/partition_drop_sparse.toml > build/checks/partition_drop_sparse.log 2>&1; then \
	  echo "FAIL check-partition-drop-cases: the sparse feed points passed"; exit 1; \
	else grep '^partition_drop: FAIL' build/checks/partition_drop_sparse.log && \
	  echo "PASS check-partition-drop-cases: the sparse feed points failed as they must"; fi

# a second build of the same commit, in the build folder REBUILD, against
# this one: every level's DEF, netlist and GDS byte for byte; where a GDS
# differs, gds_compare.py names the first record that does
REBUILD_LEVELS := corr_slice demod flatfish corr_slice_eco flatfish_eco
.PHONY: check-rebuild check-gds-compare-cases
check-rebuild:
	@if [ -z "$(REBUILD)" ]; then echo "check-rebuild: FAIL no second build folder given (REBUILD=FOLDER)"; exit 1; fi; \
	status=0; \
	for level in $(REBUILD_LEVELS); do \
	  for file in final.def final.v final.gds; do \
	    if cmp -s $(REBUILD)/$$level/$$file $(BUILD)/$$level/$$file; then echo "check-rebuild: PASS $$level/$$file"; \
	    else echo "check-rebuild: FAIL $$level/$$file differs or is missing"; status=1; \
	      if [ $$file = final.gds ]; then scripts/gds_compare.py $(REBUILD)/$$level/final.gds $(BUILD)/$$level/final.gds; fi; fi; \
	  done; \
	done; \
	exit $$status

# a layout written twice must pass, and one with a box moved must fail
check-gds-compare-cases:
	@mkdir -p $(BUILD)/checks/gds_compare
	@$(PYTHON_EXE) tests/cases/gds_compare/make_pair.py $(BUILD)/checks/gds_compare
	@scripts/gds_compare.py $(BUILD)/checks/gds_compare/a.gds $(BUILD)/checks/gds_compare/same.gds
	@if scripts/gds_compare.py $(BUILD)/checks/gds_compare/a.gds $(BUILD)/checks/gds_compare/moved.gds; then \
	  echo "FAIL check-gds-compare-cases: a moved box passed"; exit 1; \
	else echo "PASS check-gds-compare-cases: a moved box failed as it must"; fi
