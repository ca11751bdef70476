include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 3

# the layout tools repeat a run exactly only at the same thread count, so each
# level keeps its own, whatever THREADS says
THREADS_corr_slice := 8
THREADS_demod := 4
THREADS_flatfish := 8
PARTITIONS := corr_slice demod
LEVELS := $(PARTITIONS) flatfish
STAGES := floorplan place cts groute route final

# levels whose routed database gets a scripted timing repair before the final stage
ECO_LEVELS := flatfish

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLACE_SITE := asap7sc7p5t
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_R L
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_R H
export MIN_ROUTING_LAYER := M2
export MIN_CLK_ROUTING_LAYER := M4
export NUM_CORES = $(THREADS)
export CLOCK_WIRE_LAYER := M5
export FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)

# cells
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and the smallest drives
# crowd the pins. Scan flops come only from the swap after the floorplan.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*
SYNTH_DONT_USE_CELLS := $(DONT_USE_COMMON) SDF*
export DONT_USE_CELLS := $(DONT_USE_COMMON)
export SLVT_LIMIT := 0.33

# levels
# a partition takes the kit's macros, and the top takes the partitions' views
MACROS_corr_slice := fakeram_256x64 fakeregfile_128x64
MACROS_demod := fakeram_256x64
MACROS_flatfish :=
BLOCKS_flatfish := corr_slice demod
SCAN_CHAINS_corr_slice := 4
SCAN_CHAINS_demod := 4
SCAN_CHAINS_flatfish := 9
level_lefs = $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) \
  $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef)
level_libs = $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) \
  $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b)_$(2).lib)
RTL_corr_slice ?= rtl/flatfish_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sram_128x64_2p.sv \
  $(sort $(wildcard rtl/slice_*.sv)) rtl/corr_slice.sv
RTL_demod ?= rtl/flatfish_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv \
  $(sort $(wildcard rtl/sincos_table.sv rtl/derotator.sv rtl/demod_*.sv)) rtl/demod.sv
RTL_flatfish ?= rtl/flatfish_pkg.sv $(filter-out rtl/flatfish_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_corr_slice ?= constraints/corr_slice_flow.sdc
SDC_demod ?= constraints/demod_flow.sdc
SDC_flatfish ?= constraints/flatfish_flow.sdc

level_build = $(BUILD)/$(1)

# content stamps
# a stage reruns when the content of its inputs changes, not their dates, so
# the stamp is rewritten only when the digest of its inputs differs
define stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum $$file; done; echo '$(2)'; } > $@.$$$$$$$$ && \
	  if cmp -s $@.$$$$$$$$ $@; then rm -f $@.$$$$$$$$; else mv -f $@.$$$$$$$$ $@; fi
endef

.PHONY: all signoff clean FORCE
all: $(foreach level,$(PARTITIONS),final-$(level))

define level_rules
$(1)_B := $(call level_build,$(1))
$$($(1)_B)/%: override THREADS = $(THREADS_$(1))
$(1)_SDC = $$(SDC_$(1))
$(1)_SDC_ALL = $$(sort $$($(1)_SDC) $$(wildcard $$(dir $$($(1)_SDC))$(1)_*.sdc))
$(1)_ENV = DESIGN_NAME=$(1) RESULTS_DIR=$(CURDIR)/$$($(1)_B) REPORTS_DIR=$(CURDIR)/$$($(1)_B)/reports \
  FLOW_DIR=$(CURDIR)/flow LEVEL_DIR=$(CURDIR)/flow/$(1) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  LIB_FILES="$(SS_LIBS)" FAST_LIB_FILES="$(FF_LIBS)" \
  ADDITIONAL_LEFS="$(call level_lefs,$(1))" \
  ADDITIONAL_LIBS="$(call level_libs,$(1),SS)" ADDITIONAL_FAST_LIBS="$(call level_libs,$(1),FF)" \
  SCAN_CHAINS=$(SCAN_CHAINS_$(1)) \
  MAX_ROUTING_LAYER=$(if $(filter flatfish,$(1)),M7,M6) \
  $(if $(filter flatfish,$(1)),,INPUT_HOLD_MARGIN=20)

.PHONY: synth-$(1) $(foreach stage,$(STAGES) eco views image lec record run check-floorplan,$(stage)-$(1))

# synthesis
# a top synthesizes against its blocks' timing views, so they are built first
$$($(1)_B)/synth.stamp: $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef) FORCE
	$$(call stamp,$$(wildcard $$(call level_libs,$(1),SS)) $$(RTL_$(1)) $$(wildcard rtl/*.svh) $$($(1)_SDC_ALL) tools/synth.tcl tools/tools.mk,$(SYNTH_EFFORT) $(SYNTH_DONT_USE_CELLS))

$$($(1)_B)/synth.v: $$($(1)_B)/synth.stamp
	@mkdir -p $$($(1)_B)/logs
	@echo "synthesis of $(1)"
	@flow/locked.sh $$@ $$< env SYNTH_TOP=$(1) SYNTH_OUT=$(CURDIR)/$$($(1)_B) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILES="$$(RTL_$(1))" SYNTH_INCLUDE=rtl SYNTH_SDC=$$($(1)_SDC) SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$$(wildcard $(call level_libs,$(1),SS))" SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	$$(call synthesize,$$($(1)_B))

synth-$(1): $$($(1)_B)/synth.v

# floorplan: outline, macros, pins, taps, grid and scan flops
$$($(1)_B)/floorplan.stamp: $$($(1)_B)/synth.v $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_SDC_ALL) flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macro_pin_vias.tcl \
	  flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl \
	  $$(wildcard flow/$(1)/pdn_trim.tcl),)

$$($(1)_B)/floorplan.odb: $$($(1)_B)/floorplan.stamp
	@mkdir -p $$($(1)_B)/logs
	@echo "floorplan of $(1)"
	@flow/locked.sh $$@ $$< env $$($(1)_ENV) STAGE=floorplan $$(call place_and_route,flow/floorplan.tcl,$$($(1)_B)/logs/floorplan.log)

# placement, scan stitching and timing repair
$$($(1)_B)/place.stamp: $$($(1)_B)/floorplan.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_SDC_ALL) flow/common.tcl flow/vt_limit.tcl flow/place.tcl flow/scan_stitch.tcl $$(wildcard flow/$(1)/scan_stitch.tcl) flow/$(1)/place.tcl,)

$$($(1)_B)/place.odb: $$($(1)_B)/place.stamp
	@echo "place of $(1)"
	@flow/locked.sh $$@ $$< env $$($(1)_ENV) STAGE=place $$(call place_and_route,flow/place.tcl,$$($(1)_B)/logs/place.log)

# clock tree
$$($(1)_B)/cts.stamp: $$($(1)_B)/place.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_SDC_ALL) flow/common.tcl flow/vt_limit.tcl flow/cts.tcl flow/macro_clock.tcl flow/$(1)/cts.tcl $$(wildcard flow/$(1)/clock_balance.tcl),)

$$($(1)_B)/cts.odb: $$($(1)_B)/cts.stamp
	@echo "cts of $(1)"
	@flow/locked.sh $$@ $$< env $$($(1)_ENV) STAGE=cts $$(call place_and_route,flow/cts.tcl,$$($(1)_B)/logs/cts.log)

# global routing and repair on its wires
$$($(1)_B)/groute.stamp: $$($(1)_B)/cts.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_SDC_ALL) flow/common.tcl flow/vt_limit.tcl flow/groute.tcl flow/$(1)/route.tcl,)

$$($(1)_B)/groute.odb: $$($(1)_B)/groute.stamp
	@echo "global route of $(1)"
	@flow/locked.sh $$@ $$< env $$($(1)_ENV) STAGE=groute $$(call place_and_route,flow/groute.tcl,$$($(1)_B)/logs/groute.log)

# fill and detailed routing
$$($(1)_B)/route.stamp: $$($(1)_B)/groute.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_SDC_ALL) flow/common.tcl flow/route.tcl flow/pin_stubs.tcl flow/$(1)/route.tcl,)

$$($(1)_B)/route.odb: $$($(1)_B)/route.stamp
	@echo "route of $(1)"
	@flow/locked.sh $$@ $$< env $$($(1)_ENV) STAGE=route $$(call place_and_route,flow/route.tcl,$$($(1)_B)/logs/route.log)

# timing repair on the routed database, for the levels that ask for it
$$($(1)_B)/eco.stamp: $$($(1)_B)/route.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_SDC_ALL) flow/common.tcl flow/eco.tcl flow/$(1)/route.tcl,)

$$($(1)_B)/eco.odb: $$($(1)_B)/eco.stamp
	@echo "eco of $(1)"
	@flow/locked.sh $$@ $$< env $$($(1)_ENV) STAGE=eco $$(call place_and_route,flow/eco.tcl,$$($(1)_B)/logs/eco.log)

# final: netlist, parasitics and the merged GDS
$(1)_ROUTED := $(if $(filter $(1),$(ECO_LEVELS)),eco,route)
$$($(1)_B)/final.stamp: $$($(1)_B)/$$($(1)_ROUTED).odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_SDC_ALL) flow/common.tcl flow/final.tcl,)

$$($(1)_B)/final.odb: $$($(1)_B)/final.stamp
	@echo "final of $(1)"
	@flow/locked.sh $$@ $$< env $$($(1)_ENV) STAGE=final ROUTED_STAGE=$$($(1)_ROUTED) \
	  $$(call place_and_route,flow/final.tcl,$$($(1)_B)/logs/final.log)

# a top takes its partitions' own GDS in place of their abstracts
$$($(1)_B)/gds.stamp: $$($(1)_B)/final.odb flow/merge_gds.py $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/final.gds) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),)

$$($(1)_B)/final.gds: $$($(1)_B)/gds.stamp
	@echo "GDS merge of $(1)"
	@flow/locked.sh $$@ $$< $(PYTHON_EXE) flow/merge_gds.py $$($(1)_B)/final.def $$@ \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF) $(SC_LEF) \
	  $(foreach m,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(m).lef) \
	  $(foreach b,$(BLOCKS_$(1)),$(BUILD)/$(b)/views/$(b).lef $(BUILD)/$(b)/final.gds) \
	  $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  > $$($(1)_B)/logs/merge_gds.log 2>&1

floorplan-$(1): $$($(1)_B)/floorplan.odb
place-$(1): $$($(1)_B)/place.odb
cts-$(1): $$($(1)_B)/cts.odb
groute-$(1): $$($(1)_B)/groute.odb
route-$(1): $$($(1)_B)/route.odb
eco-$(1): $$($(1)_B)/eco.odb
final-$(1): $$($(1)_B)/final.gds

# abstract and timing views, one corner a session
$$($(1)_B)/views.stamp: $$($(1)_B)/final.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_SDC_ALL) flow/common.tcl flow/views.tcl,)

$$($(1)_B)/views/$(1).lef: $$($(1)_B)/views.stamp
	@echo "views of $(1)"
	@for corner in SS TT FF; do \
	  libs="$(SS_LIBS)"; \
	  if [ $$$$corner = TT ]; then libs="$(TT_LIBS)"; fi; \
	  if [ $$$$corner = FF ]; then libs="$(FF_LIBS)"; fi; \
	  $$($(1)_ENV) STAGE=views VIEW_CORNER=$$$$corner VIEW_LIB_FILES="$$$$libs" \
	    VIEW_SDC_FILE=$(CURDIR)/constraints/$(1)_views.sdc \
	    $$(call place_and_route,flow/views.tcl,$$($(1)_B)/logs/views_$$$$corner.log) || exit 1; \
	done

views-$(1): $$($(1)_B)/views/$(1).lef

# equivalence of the final netlist with the RTL
lec-$(1): $$($(1)_B)/final.odb
	@echo "equivalence of $(1)"
	@LEC_LIBS="$(SS_LIBS) $(call level_libs,$(1),SS)" LEC_FILES="$$(RTL_$(1))" \
	  LEC_BLACKBOXES="$(BLOCKS_$(1))" LEC_CLOCKS="$(if $(filter flatfish,$(1)),core_clk cfg_clk,core_clk)" \
	  $(call equivalence,$(1))

# floorplan and scan targets, on the placed design
check-floorplan-$(1):
	@mkdir -p $$($(1)_B)/reports
	@CHECK_LEVEL=$(1) CHECK_DIR=$$($(1)_B) FLOW_HOME=$(FLOW_HOME) SCAN_CHAINS=$(SCAN_CHAINS_$(1)) \
	  MAX_ROUTING_LAYER=$(if $(filter flatfish,$(1)),M7,M6) \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $$($(1)_B)/reports/check_floorplan.txt 2>&1

# a row of runs/runs.csv for the stage reached
record-$(1):
	@python3 flow/record_run.py $(1) $$(RUN)

# a script of one's own on a level's databases, for analysis
run-$(1):
	@$$($(1)_ENV) STAGE=$$(STAGE) $$(call place_and_route,$$(SCRIPT),$$($(1)_B)/logs/run.log)

# pictures
# the cells' units come from the netlist and KLayout draws them, because the
# layout viewer can't colour instances without its window
$$($(1)_B)/%.png: $$($(1)_B)/%.odb flow/image.tcl flow/image.py
	@$$($(1)_ENV) STAGE=$$* IMAGE_DATA=$$($(1)_B)/$$*_image.txt \
	  openroad -exit -no_init -threads 1 flow/image.tcl > $$($(1)_B)/logs/image_$$*.log 2>&1
	@$(PYTHON_EXE) flow/image.py $$($(1)_B)/$$*_image.txt $$@ >> $$($(1)_B)/logs/image_$$*.log 2>&1

# a picture of every stage built so far
image-$(1): $$(patsubst %.odb,%.png,$$(wildcard $(foreach stage,$(STAGES),$$($(1)_B)/$(stage).odb)))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the SoC's feed points for the drop analysis of sign-off, read from the top's
# floorplan into a committed file that the top's configuration includes
.PHONY: sources-flatfish
sources-flatfish: $(flatfish_B)/floorplan.odb
	@mkdir -p $(flatfish_B)/logs
	@$(flatfish_ENV) SOURCES_FILE=$(CURDIR)/signoff/flatfish_sources.toml \
	  openroad -exit -no_init -threads 1 flow/flatfish/power_sources.tcl > $(flatfish_B)/logs/power_sources.log 2>&1

# pictures of the final layouts for the documents
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.png)
	for level in $(LEVELS); do cp $(BUILD)/$$level/final.png doc/images/$$level.png; done

include scripts/checks.mk
include scripts/handoff.mk

# continuous integration
# each level goes through detailed routing as far as it can, and the gate
# then judges what the flow reached against signoff/pending
CI_OUT := $(BUILD)/signoff_ci
.PHONY: ci ci-signoff ci-flow ci-early ci-floorplan ci-lec bench-extra \
  $(foreach level,$(LEVELS),ci-signoff-$(level) ci-early-$(level))

# cases that the bench list leaves out (tb/README.rst)
BENCH_EXTRA := ramp scrambler sosf

bench-extra:
	BENCH_THREADS=$(THREADS) scripts/run_bench.sh $(BENCH_EXTRA)

# the sign-off checks on the RTL and the flow need nothing of each other, and
# the levels' checks neither, so they run side by side
ci:
	status=0; \
	$(MAKE) -j 4 -k ci-signoff ci-flow || status=1; \
	$(MAKE) -j 4 -k ci-early ci-floorplan ci-lec || status=1; \
	$(MAKE) bench-extra || status=1; \
	tclsh .ci/flow_gate.tcl $(BUILD) || status=1; \
	exit $$status

ci-signoff: $(foreach level,$(LEVELS),ci-signoff-$(level))
$(foreach level,$(LEVELS),ci-signoff-$(level)): ci-signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$*

ci-flow:
	-$(MAKE) -k -j 2 views-corr_slice views-demod
	-$(MAKE) -k eco-flatfish

ci-early: $(foreach level,$(LEVELS),ci-early-$(level))
$(foreach level,$(LEVELS),ci-early-$(level)): ci-early-%:
	database=$(BUILD)/$*/place.def; \
	if [ ! -e $$database ]; then database=$(BUILD)/$*/synth.v; fi; \
	signoff run signoff/$*.toml -j $(THREADS) --early $$database --out $(CI_OUT)/$*.early

# the gate reads each level's report, and a check that cannot run leaves
# its reason there
ci-floorplan:
	-$(MAKE) -k $(foreach level,$(LEVELS),check-floorplan-$(level))

ci-lec: $(foreach level,$(LEVELS),lec-$(level))

# sign-off of every level from a clean build
# the partitions, then the slice's ECO revision, are built and judged side by
# side, and the two tops after them, because a top's levels check wants each
# partition's own run on the same GDS. A top's drop analysis keeps one core
# busy for about five hours (runs/top_drop_time.rst), so the two tops run
# together
SIGNOFF_LEVELS := $(LEVELS) corr_slice_eco flatfish_eco
SIGNOFF_THREADS_corr_slice ?= 5
SIGNOFF_THREADS_demod ?= 5
SIGNOFF_THREADS_corr_slice_eco ?= 5
SIGNOFF_THREADS_flatfish ?= 7
SIGNOFF_THREADS_flatfish_eco ?= 7
SIGNOFF_OPTIONS ?= --record

.PHONY: signoff $(foreach level,$(SIGNOFF_LEVELS),signoff-$(level))
$(foreach level,$(SIGNOFF_LEVELS),signoff-$(level)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) $(SIGNOFF_OPTIONS)

signoff:
	$(MAKE) -j 2 views-corr_slice views-demod
	$(MAKE) final-flatfish sources-flatfish
	$(MAKE) final-corr_slice_eco views-corr_slice_eco eco-design final-flatfish_eco
	status=0; \
	$(MAKE) -j 3 -k signoff-corr_slice signoff-demod signoff-corr_slice_eco || status=1; \
	$(MAKE) -j 2 -k signoff-flatfish signoff-flatfish_eco || status=1; \
	$(MAKE) -k checks check-eco-cell-count-cases check-eco-cell-count || status=1; \
	exit $$status

FORCE:

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# the functional ECO of the slice, as a patch on a copy of the sources
include eco/eco.mk

# its layout, on the base revision's routed slice
include eco/layout.mk
