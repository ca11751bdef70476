# the ECO revision of corr_slice, built from a patched copy of the committed sources

ECO_SRC = $(BUILD)/eco_src
ECO_PATCH := eco/slice_saturation.patch
ECO_FOLDERS := rtl model tb models designs
ECO_FILES := design.json scripts/run_bench.sh tests/icg_cell.sv

# cases whose expected reports the ECO model writes again, and the ECO's own directed case
ECO_CASES := workload multitap core_reset cfg_reset credits commit_buffer est_stall lock ambiguity history \
  scrambler sosf
ECO_DIRECTED := saturation

ECO_BENCH_CONFIG := signoff/corr_slice.toml
ECO_RUNS ?=

.PHONY: eco-src eco-bench eco-bench-fourstate eco-bench-base-rtl eco-design eco-synth-corr_slice

# patched copy
$(BUILD)/eco_src.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_FILES) $(wildcard $(addsuffix /*.*,$(ECO_FOLDERS) $(addprefix tests/cases/,$(ECO_DIRECTED)))),)

$(ECO_SRC)/patched: $(BUILD)/eco_src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r $(ECO_FOLDERS) $(ECO_SRC)/
	cp --parents $(ECO_FILES) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --batch --forward --quiet < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 model/test_model.py > model_tests.log
	cd $(ECO_SRC) && python3 model/make_cases.py $(ECO_CASES) > cases.log
	cp -r $(addprefix tests/cases/,$(ECO_DIRECTED)) $(ECO_SRC)/tests/cases/
	touch $@

eco-src: $(ECO_SRC)/patched

# bench of the ECO revision in the simulator that sign-off uses
eco-bench: $(ECO_SRC)/patched
	cd $(ECO_SRC) && SIGNOFF_CONFIG=$(CURDIR)/$(ECO_BENCH_CONFIG) DESIGN=design.json BENCH_WORK=bench \
	  BENCH_THREADS=$(THREADS) scripts/run_bench.sh $(ECO_RUNS)

# the same bench on the base revision's RTL, where every run that checks a report must fail
eco-bench-base-rtl: $(ECO_SRC)/patched
	rm -rf $(BUILD)/eco_base_rtl
	mkdir -p $(BUILD)/eco_base_rtl
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/models $(ECO_SRC)/designs $(ECO_SRC)/design.json \
	  $(ECO_SRC)/scripts $(ECO_SRC)/tests rtl $(BUILD)/eco_base_rtl/
	cd $(BUILD)/eco_base_rtl && SIGNOFF_CONFIG=$(CURDIR)/$(ECO_BENCH_CONFIG) DESIGN=design.json BENCH_WORK=bench \
	  BENCH_THREADS=$(THREADS) scripts/run_bench.sh $(ECO_RUNS) | tee bench.txt || true
	@if grep -E '^test=' $(BUILD)/eco_base_rtl/bench.txt | grep -v 'test=registers' | grep -q ' pass '; then \
	  echo "FAIL eco-bench-base-rtl: a run that checks reports passed on the base RTL"; exit 1; \
	else echo "PASS eco-bench-base-rtl: every run that checks reports failed on the base RTL"; fi

# the same runs in the four-state simulator
ECO_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
ECO_SIM_FILES = models/fakeram_256x64.sv models/fakeregfile_128x64.sv tests/icg_cell.sv $(RTL_flatfish) \
  tb/flatfish_tb_pkg.sv tb/flatfish_port_checks.sv tb/flatfish_tb.sv

eco-bench-fourstate: $(ECO_SRC)/patched
	@mkdir -p $(ECO_SRC)/fourstate
	@cd $(ECO_SRC) && runs="$(ECO_RUNS)"; \
	if [ -z "$$runs" ]; then runs="$(ECO_CASES) $(ECO_DIRECTED) registers"; fi; \
	failed=0; \
	for run in $$runs; do \
	  status=0; \
	  $(CHECK_SIM) $(CHECK_SIM_TOP) flatfish_tb $(ECO_SIM_FILES) $(ECO_KIT_MODELS) \
	    +test=$$run +period_ns=0.6779 > fourstate/$$run.log 2>&1 || status=1; \
	  result=pass; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 fourstate/$$run.log)" != "BENCH PASS" ]; then result=FAIL; failed=1; fi; \
	  printf '%-16s %s\n' $$run $$result; \
	done; \
	exit $$failed

# design file for sign-off of the ECO revision, with every source and case in the copy
eco-design: $(ECO_SRC)/patched
	python3 eco/eco_design.py designs/corr_slice.json $(ECO_SRC) > $(ECO_SRC)/corr_slice.json

# synthesis of the patched slice into $(BUILD)/corr_slice_eco
eco-synth-corr_slice: $(ECO_SRC)/patched
	$(MAKE) 'level_build=$$(BUILD)/$$(1)_eco' RTL_corr_slice="$(addprefix $(ECO_SRC)/,$(RTL_corr_slice))" \
	  synth-corr_slice
