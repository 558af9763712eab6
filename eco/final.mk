# FINAL REVISION
# The patched tree, its slice lint and cell count, the final models, and the
# final bench cases. FINAL_TREE is a scratch folder under build/.

FINAL_TREE ?= build/final
FINAL_SEED ?= 1

final_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tag_slice.json'))['files']))")
final_top_rtl = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/tag_slice.json'))['bench']['files'] if f.startswith('rtl/')))")
final_macros = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: final final-lint final-cells final-model final-bench

final:
	bash eco/apply.sh $(FINAL_TREE)
	python3 eco/final_configs.py --check

# Writes signoff/*_final.toml again from the base configurations.
.PHONY: final-configs
final-configs:
	python3 eco/final_configs.py --configs

final-lint: final
	verilator --lint-only -Wno-SPECIFYIGN --top-module tag_slice \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
		$(addprefix $(FINAL_TREE)/,$(final_rtl))

# Generic cells after synth, the SRAMs kept as black boxes.
final-cells: final
	yosys -q -p "read_liberty -lib $(final_macros)/fakeram_256x64.lib $(final_macros)/fakeram_256x128.lib; \
		read_slang $(addprefix $(FINAL_TREE)/,$(final_rtl)); hierarchy -check -top tag_slice; \
		synth -top tag_slice; tee -o $(FINAL_TREE)/cells.txt stat"
	grep -E '^ +[0-9]+ cells' $(FINAL_TREE)/cells.txt

final-model:
	command -v rumur > /dev/null || (apt-get update -q && apt-get install -y -q rumur)
	python3 model/test_model_final.py
	bash model/run_models_final.sh

# Every case of eco/tb_final_cases.svh, as eco/final_configs.py --cases
# lists them, on the final tree's bench. The builds stay at -O0, since the
# whole test sequence is one coroutine that takes gcc about eleven minutes
# at -O0 and over half an hour at -O1, while the cases run in under a minute.
final_cases = $(shell python3 eco/final_configs.py --cases)
final_builds = $(sort $(foreach case,$(final_cases),$(lastword $(subst :, ,$(case)))))

final-bench: final
	test -n "$(final_cases)"
	$(MAKE) --no-print-directory -j2 $(addprefix final-build-,$(final_builds))
	cd $(FINAL_TREE) && rm -f bench.txt && status=0; \
	for case in $(final_cases); do \
		test=$${case%:*}; \
		bench_$${case#*:}/bench +test=$$test +seed=$(FINAL_SEED) > $$test.log 2>&1; \
		echo "$$test: $$(grep -E 'BENCH (PASS|FAIL)' $$test.log || echo 'no verdict')" >> bench.txt; \
		grep -h '^FIGURE' $$test.log >> bench.txt; \
		grep -q 'BENCH PASS' $$test.log || status=1; \
	done; \
	cat bench.txt; \
	exit $$status

# The walker preset build gives final_decay a walk near the end of its pass.
final-build-%:
	verilator --timing --timescale 1ns/1ps --cc --main --exe --top-module sabugal_tag_tb \
		--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
		--output-groups 4 --output-split-cfuncs 1000 -I$(FINAL_TREE)/tb $(if $(filter preset,$*),+define+WALKER_PRESET) \
		--Mdir $(FINAL_TREE)/bench_$* -o bench tb/sram_models.v tb/icg_model.v \
		$(addprefix $(FINAL_TREE)/,$(final_rtl) $(final_top_rtl)) \
		$(FINAL_TREE)/tb/tag_ref_pkg.sv $(FINAL_TREE)/tb/sabugal_tag_tb.sv > $(FINAL_TREE)/bench_$*.log 2>&1
	$(MAKE) -s -C $(FINAL_TREE)/bench_$* -f Vsabugal_tag_tb.mk -j2 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $(FINAL_TREE)/bench_$*.log 2>&1
