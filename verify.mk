# VERIFICATION, CI AND PICTURE TARGETS

SIGNOFF ?= signoff
ci_out = build/ci

.PHONY: ci ci-function ci-early ci-final model model-test vectors picture

# Function checks of both levels side by side, each in its own folder.
ci-function:
	mkdir -p $(ci_out)
	$(SIGNOFF) run signoff/tag_slice.toml --only lock,design,bench,coverage,mutants --out $(ci_out)/tag_slice_function > $(ci_out)/tag_slice_function.txt 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/sabugal_tag.toml -D slice_netlist=rtl/tag_slice.v --only lock,design,bench,coverage,mutants --out $(ci_out)/sabugal_tag_function > $(ci_out)/sabugal_tag_function.txt 2>&1 & top=$$!; \
	wait $$slice; slice_status=$$?; wait $$top; top_status=$$?; \
	cat $(ci_out)/tag_slice_function.txt $(ci_out)/sabugal_tag_function.txt; \
	test $$slice_status -eq 0 -a $$top_status -eq 0

# Constraints of each level before routing: the slice placed globally, the
# top as synthesized.
ci-early: ci-flow synth-sabugal_tag
	$(SIGNOFF) run signoff/tag_slice.toml --early $(call results,tag_slice)/3_3_place_gp.odb --out $(ci_out)/tag_slice_early
	$(SIGNOFF) run signoff/sabugal_tag.toml -D slice_netlist=rtl/tag_slice.v --early $(call results,sabugal_tag)/1_2_yosys.v --out $(ci_out)/sabugal_tag_early

# Function checks of the final revision and every final case. Mutants and
# coverage of the final revision run in sign-off alone, to keep CI's time.
ci-final: final
	mkdir -p $(ci_out)
	$(SIGNOFF) run signoff/tag_slice_final.toml --only lock,design,bench --out $(ci_out)/tag_slice_final_function > $(ci_out)/tag_slice_final_function.txt 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/sabugal_tag_final.toml -D slice_netlist=$(FINAL_TREE)/rtl/tag_slice.v --only lock,design,bench --out $(ci_out)/sabugal_tag_final_function > $(ci_out)/sabugal_tag_final_function.txt 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory final-bench > $(ci_out)/final_bench.txt 2>&1; bench_status=$$?; \
	wait $$slice; slice_status=$$?; wait $$top; top_status=$$?; \
	cat $(ci_out)/tag_slice_final_function.txt $(ci_out)/sabugal_tag_final_function.txt $(ci_out)/final_bench.txt; \
	test $$slice_status -eq 0 -a $$top_status -eq 0 -a $$bench_status -eq 0

# The function checks of both revisions and the flow run side by side,
# after the final revision's tree, the check of its generated
# configurations, the register bridge bench and the walker preset bench.
ci: model-test final bridge-bench walker-bench
	$(MAKE) --no-print-directory -j3 ci-function ci-early ci-final

vectors:
	python3 model/gen_vectors.py

model-test:
	python3 model/test_model.py

# Both Murphi models, outside CI. The verifier generator is a Debian package.
model:
	command -v rumur > /dev/null || (apt-get update -q && apt-get install -y -q rumur)
	bash model/run_models.sh

# Pictures of both routed levels for the README.
picture:
	for level in $(LEVELS); do \
		ODB=$(call results,$$level)/6_final.odb BOXES=$(CURDIR)/build/$${level}_routed.boxes \
			openroad -no_init -exit scripts/layout_boxes.tcl || exit 1; \
		$(PYTHON_EXE) scripts/render_layout.py build/$${level}_routed.boxes doc/images/$${level}_routed.png 1000 || exit 1; \
	done

# OWN CHECKS

xcheck_out = build/reset_xcheck/$(REVISION)
xcheck_design = $(if $(filter final,$(REVISION)),build/final/designs/sabugal_tag.json,designs/sabugal_tag.json)

.PHONY: reset-xcheck vt-share

# Four-state simulation of the top through both resets, the SRAM clear and
# a tag initialization.
reset-xcheck:
	XCHECK_BUILD=$(CURDIR)/$(xcheck_out) XCHECK_DESIGN=$(xcheck_design) bash scripts/reset_xcheck.sh

# SLVT share of each level's final netlist, against 35%.
vt-share:
	status=0; \
	for level in $(LEVELS); do \
		python3 scripts/vt_share.py $(call results,$$level)/6_final.v || status=1; \
	done; \
	exit $$status

scan_shift_out = build/scan_shift/$(REVISION)

.PHONY: scan-shift

# Every scan chain of both final netlists, shifted with scan_en high.
scan-shift:
	status=0; \
	for level in $(LEVELS); do \
		REVISION=$(REVISION) SCAN_WORK=$(CURDIR)/$(scan_shift_out) bash scripts/scan_shift.sh $$level || status=1; \
	done; \
	exit $$status

flat_timing_out = build/flat_timing/$(REVISION)

.PHONY: flat-timing

# Both levels in one timing run at each corner, the top linked through the
# slice netlists. FLAT_NO_SPEF=1 runs without parasitics, in development only.
flat-timing:
	mkdir -p $(flat_timing_out)
	status=0; \
	for corner in slow fast; do \
		FLAT_CORNER=$$corner REVISION=$(REVISION) FLOW_HOME=$(FLOW_HOME) \
			sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(flat_timing_out)/$$corner.txt 2>&1 || status=1; \
		grep -e '^FLAT' -e '^Error' $(flat_timing_out)/$$corner.txt; \
	done; \
	exit $$status

# REVISIONS
# The final revision against the base at each level: outline, pins and, at
# the top, slice placement, with each revision's flat insertion and skew.
BASE_FLAT ?= build/flat_timing/base/slow.txt
FINAL_FLAT ?= build/flat_timing/final/slow.txt
COMPARE_STAGE ?= 6_final

.PHONY: compare-revisions
compare-revisions:
	status=0; \
	for level in $(LEVELS); do \
		LEVEL=$$level BASE_ODB=build/$$level/results/asap7/$$level/base/$(COMPARE_STAGE).odb \
			FINAL_ODB=build/$$level/results/asap7/$$level/final/$(COMPARE_STAGE).odb \
			BASE_FLAT=$(BASE_FLAT) FINAL_FLAT=$(FINAL_FLAT) \
			openroad -no_init -threads 1 -exit scripts/compare_revisions.tcl || status=1; \
	done; \
	exit $$status

# The slice mutant that no input can show (the reset value of the register
# access's requested flag), proved equal to the RTL by a miter.
.PHONY: prove-mutant
prove-mutant:
	bash scripts/prove_mutant.sh requested_reset

# REGISTER BRIDGE BENCH
# The bridge alone, with one synchronizer input delayed in each run (none in
# the run named equal), through hresetn alone and rst_n alone at every hclk
# phase of the sweep. The runs cover both revisions, which share the bridge.

bridge_bench_out = build/bridge_bench
bridge_bench_runs = equal u_sync_fabric_up:600 u_sync_request:600 u_sync_fabric_up:50 u_sync_request:50 \
	u_sync_acknowledge:600 u_sync_core_up:600

.PHONY: bridge-bench
bridge-bench:
	mkdir -p $(bridge_bench_out)
	verilator --binary --timing --timescale 1ns/1ps --top-module cfg_bridge_tb -Wno-fatal -Wno-lint -Wno-style \
		-j 4 --Mdir $(bridge_bench_out)/obj -o bench tb/sync_2ff_skew.v rtl/reset_sync.v rtl/clock_gate.v \
		tb/icg_model.v rtl/cfg_bridge.v tb/cfg_bridge_tb.sv > $(bridge_bench_out)/build.log 2>&1 \
		|| (tail -n 20 $(bridge_bench_out)/build.log; exit 1)
	status=0; \
	for run in $(bridge_bench_runs); do \
		delay=; [ $$run = equal ] || delay=+delay=$$run; \
		log=$(bridge_bench_out)/$$(echo $$run | tr ':' '_').log; \
		$(bridge_bench_out)/obj/bench $$delay > $$log 2>&1; \
		echo "$$run: $$(grep -E 'BENCH (PASS|FAIL)' $$log || echo 'no verdict'), $$(grep -E 'scenarios failed' $$log || echo 'no count')"; \
		grep -q 'BENCH PASS' $$log || status=1; \
	done; \
	exit $$status

# WALKER PRESET BENCH
# +test=scrub_wrap moves each walker to the end of its pass from inside the
# slice, so it needs a build of its own with WALKER_PRESET and stays out of
# the sign-off bench. It reaches the kind 6 event and a region's second pass
# in a few thousand cycles instead of 4.3 million. WALKER_RTL names another
# RTL folder, for a copy that carries a fault.

WALKER_RTL ?= rtl
walker_bench_out ?= build/walker_bench
walker_rtl = $(patsubst rtl/%,$(WALKER_RTL)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/sabugal_tag.json'))['files']))"))

.PHONY: walker-bench
walker-bench:
	mkdir -p $(walker_bench_out)
	verilator --timing --timescale 1ns/1ps --cc --main --exe --top-module sabugal_tag_tb +define+WALKER_PRESET \
		--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
		--output-groups 4 --output-split-cfuncs 1000 --Mdir $(walker_bench_out)/obj -o bench \
		tb/sram_models.v tb/icg_model.v $(walker_rtl) tb/tag_ref_pkg.sv tb/sabugal_tag_tb.sv \
		> $(walker_bench_out)/build.log 2>&1 || (tail -n 20 $(walker_bench_out)/build.log; exit 1)
	$(MAKE) -s -C $(walker_bench_out)/obj -f Vsabugal_tag_tb.mk -j4 OPT_FAST=-O0 OPT_GLOBAL=-O0 \
		>> $(walker_bench_out)/build.log 2>&1 || (tail -n 20 $(walker_bench_out)/build.log; exit 1)
	$(walker_bench_out)/obj/bench +test=scrub_wrap +seed=1 > $(walker_bench_out)/scrub_wrap.log 2>&1; \
	echo "scrub_wrap: $$(grep -E 'BENCH (PASS|FAIL)' $(walker_bench_out)/scrub_wrap.log || echo 'no verdict')"; \
	grep -q 'BENCH PASS' $(walker_bench_out)/scrub_wrap.log
