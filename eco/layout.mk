# the ECO's synthesis calls make with corr_slice's folder set to the ECO's,
# and these rules then stay out
ifeq ($(corr_slice_B),$(BUILD)/corr_slice)

ECO_B := $(BUILD)/corr_slice_eco
ECO_BASE_STAGE := route
ECO_THREADS := 4
$(ECO_B)/%: override THREADS = $(ECO_THREADS)
ECO_ENV = $(corr_slice_ENV) RESULTS_DIR=$(CURDIR)/$(ECO_B) REPORTS_DIR=$(CURDIR)/$(ECO_B)/reports \
  ECO_BASE_DIR=$(CURDIR)/$(corr_slice_B) ECO_BASE_STAGE=$(ECO_BASE_STAGE)

.PHONY: eco-corr_slice_eco final-corr_slice_eco views-corr_slice_eco lec-corr_slice_eco check-scan-corr_slice_eco

# synthesis of the patched RTL, with the base revision's script and settings
$(ECO_B)/synth.v: FORCE
	@$(MAKE) --no-print-directory eco-synth-corr_slice

# scan chains of the base, and the new netlist with the same scan flops in the
# same order
$(ECO_B)/base_chains.txt: $(corr_slice_B)/$(ECO_BASE_STAGE).odb flow/common.tcl flow/corr_slice_eco/base_chains.tcl
	@mkdir -p $(ECO_B)/logs
	@echo "base scan chains of corr_slice"
	@$(ECO_ENV) $(call place_and_route,flow/corr_slice_eco/base_chains.tcl,$(ECO_B)/logs/base_chains.log)

$(ECO_B)/scan.v: $(ECO_B)/synth.v $(ECO_B)/base_chains.txt flow/common.tcl flow/corr_slice_eco/scan_netlist.tcl
	@echo "scan netlist of corr_slice_eco"
	@$(ECO_ENV) ECO_NETLIST=$(CURDIR)/$(ECO_B)/synth.v ECO_BASE_CHAINS=$(CURDIR)/$(ECO_B)/base_chains.txt \
	  ECO_SCAN_NETLIST=$(CURDIR)/$@ $(call place_and_route,flow/corr_slice_eco/scan_netlist.tcl,$(ECO_B)/logs/scan_netlist.log)

# placement, repair and routing of the change
$(ECO_B)/eco.odb: $(ECO_B)/scan.v $(corr_slice_B)/$(ECO_BASE_STAGE).odb $(corr_slice_SDC_ALL) \
  flow/common.tcl flow/corr_slice/route.tcl flow/corr_slice_eco/eco.tcl flow/corr_slice_eco/patch.tcl tools/hooks/eco_layout.tcl
	@echo "eco of corr_slice_eco"
	@$(ECO_ENV) ECO_SCAN_NETLIST=$(CURDIR)/$(ECO_B)/scan.v STAGE=eco \
	  $(call place_and_route,flow/corr_slice_eco/eco.tcl,$(ECO_B)/logs/eco.log)

# final: netlist, parasitics and the merged GDS
$(ECO_B)/final.odb: $(ECO_B)/eco.odb flow/final.tcl
	@echo "final of corr_slice_eco"
	@$(ECO_ENV) STAGE=final ROUTED_STAGE=eco $(call place_and_route,flow/final.tcl,$(ECO_B)/logs/final.log)

$(ECO_B)/final.gds: $(ECO_B)/final.odb flow/merge_gds.py
	@echo "GDS merge of corr_slice_eco"
	@$(PYTHON_EXE) flow/merge_gds.py $(ECO_B)/final.def $@ \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(SC_LEF) \
	  $(foreach m,$(MACROS_corr_slice),$(PLATFORM_DIR)/lef/$(m).lef) \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  > $(ECO_B)/logs/merge_gds.log 2>&1

eco-corr_slice_eco: $(ECO_B)/eco.odb
final-corr_slice_eco: $(ECO_B)/final.gds

# abstract and timing views under the base's names, one corner a session
$(ECO_B)/views/corr_slice.lef: $(ECO_B)/final.odb flow/views.tcl constraints/corr_slice_views.sdc
	@echo "views of corr_slice_eco"
	@for corner in SS TT FF; do \
	  libs="$(SS_LIBS)"; \
	  if [ $$corner = TT ]; then libs="$(TT_LIBS)"; fi; \
	  if [ $$corner = FF ]; then libs="$(FF_LIBS)"; fi; \
	  $(ECO_ENV) STAGE=views VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" \
	    VIEW_SDC_FILE=$(CURDIR)/constraints/corr_slice_views.sdc \
	    $(call place_and_route,flow/views.tcl,$(ECO_B)/logs/views_$$corner.log) || exit 1; \
	done

views-corr_slice_eco: $(ECO_B)/views/corr_slice.lef

# equivalence of the ECO netlist with the patched RTL
# the proof script takes the level's name for both the top and its folder, so
# it is given a folder in which corr_slice is the ECO's build folder
lec-corr_slice_eco: $(ECO_B)/final.odb
	@echo "equivalence of corr_slice_eco"
	@mkdir -p $(ECO_B)/lec_root
	@ln -sfn $(CURDIR)/$(ECO_B) $(ECO_B)/lec_root/corr_slice
	@LEC_LIBS="$(SS_LIBS) $(call level_libs,corr_slice,SS)" LEC_FILES="$(addprefix $(ECO_SRC)/,$(RTL_corr_slice))" \
	  LEC_BLACKBOXES="" LEC_CLOCKS=core_clk \
	  $(let BUILD,$(ECO_B)/lec_root,$(call equivalence,corr_slice))

check-scan-corr_slice_eco: $(ECO_B)/final.odb
	@$(CHECK_ENV) scripts/scan_shift_check $(ECO_B)/final.v --out $(BUILD)/checks/scan/corr_slice_eco $(SCAN_OPTIONS)

# top of the ECO revision
# the base top's layout, with the same cells and wires, is timed again with the
# ECO slice's views and merged with its GDS
TOP_ECO_B := $(BUILD)/flatfish_eco
TOP_ECO_LEFS := $(ECO_B)/views/corr_slice.lef $(demod_B)/views/demod.lef
TOP_ECO_ENV = $(flatfish_ENV) RESULTS_DIR=$(CURDIR)/$(TOP_ECO_B) REPORTS_DIR=$(CURDIR)/$(TOP_ECO_B)/reports \
  ADDITIONAL_LEFS="$(TOP_ECO_LEFS)" \
  ADDITIONAL_LIBS="$(ECO_B)/views/corr_slice_SS.lib $(demod_B)/views/demod_SS.lib" \
  ADDITIONAL_FAST_LIBS="$(ECO_B)/views/corr_slice_FF.lib $(demod_B)/views/demod_FF.lib"
$(TOP_ECO_B)/%: override THREADS = $(ECO_THREADS)

.PHONY: final-flatfish_eco
$(TOP_ECO_B)/final.def $(TOP_ECO_B)/final.odb: $(flatfish_B)/final.gds
	@mkdir -p $(TOP_ECO_B)/logs $(TOP_ECO_B)/reports
	cp $(addprefix $(flatfish_B)/,final.def final.odb final.v final.spef synth.v) $(TOP_ECO_B)/

$(TOP_ECO_B)/reports/final.metrics: $(TOP_ECO_B)/final.def $(ECO_B)/views/corr_slice.lef flow/common.tcl flow/flatfish_eco/timing.tcl
	@echo "timing of flatfish_eco"
	@$(TOP_ECO_ENV) STAGE=final $(call place_and_route,flow/flatfish_eco/timing.tcl,$(TOP_ECO_B)/logs/timing.log)

$(TOP_ECO_B)/final.gds: $(TOP_ECO_B)/final.def $(ECO_B)/final.gds $(ECO_B)/views/corr_slice.lef $(demod_B)/final.gds flow/merge_gds.py
	@echo "GDS merge of flatfish_eco"
	@$(PYTHON_EXE) flow/merge_gds.py $(TOP_ECO_B)/final.def $@ \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(SC_LEF) \
	  $(TOP_ECO_LEFS) $(ECO_B)/final.gds $(demod_B)/final.gds \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  > $(TOP_ECO_B)/logs/merge_gds.log 2>&1

# the top's design file, with every source and case in the patched copy
$(ECO_SRC)/flatfish.json: $(ECO_SRC)/patched eco/eco_design.py
	python3 eco/eco_design.py design.json $(ECO_SRC) > $@

final-flatfish_eco: $(TOP_ECO_B)/final.gds $(TOP_ECO_B)/reports/final.metrics $(ECO_SRC)/flatfish.json

# cells added, removed, resized and moved against the base, at most 300 added
# or moved in the slice and none at the top, and the same count on a copy of
# the base with 400 cells moved, which must fail
.PHONY: check-eco-cell-count check-eco-cell-count-cases
check-eco-cell-count: $(ECO_B)/final.odb $(TOP_ECO_B)/final.def
	@status=0; \
	scripts/eco_cell_count $(corr_slice_B)/final.def $(ECO_B)/final.def --report $(BUILD)/checks/eco_cell_count.txt || status=1; \
	scripts/eco_cell_count $(flatfish_B)/final.def $(TOP_ECO_B)/final.def --limit 0 --report $(BUILD)/checks/eco_cell_count_top.txt || status=1; \
	exit $$status

check-eco-cell-count-cases: $(corr_slice_B)/final.odb
	@mkdir -p $(BUILD)/checks
	@tclsh tests/cases/eco_cell_count/make_moved.tcl $(corr_slice_B)/final.def $(BUILD)/checks/eco_cell_count_moved.def 400
	@if scripts/eco_cell_count $(corr_slice_B)/final.def $(BUILD)/checks/eco_cell_count_moved.def; then \
	  echo "FAIL check-eco-cell-count-cases: 400 moved cells passed"; exit 1; \
	else echo "PASS check-eco-cell-count-cases: 400 moved cells failed as they must"; fi

endif
