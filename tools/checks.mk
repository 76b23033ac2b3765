# Four-state, scan and unit testbench command lines (Poppy)

CHECKS = $(BUILD)/checks
CHECK_THREADS = 4

# Every register starts unknown, and the cells' timing is left out
FOUR_STATE_SIMULATE = $(SIMULATE) -nospecify --threads $(CHECK_THREADS) --top tb_four_state -f
SCAN_SIMULATE = $(SIMULATE) -nospecify --threads $(CHECK_THREADS) --top tb_scan_shift -f

# The chains are ordered again once the tree is built, so the routed netlists are shifted.
SCAN_TILE_NETLIST ?= $(BUILD)/vfe_tile/final/vfe_tile.v
SCAN_TOP_NETLIST ?= $(BUILD)/vfe_top/final/vfe_top.v

.PHONY: checks check-four-state check-scan-tile check-scan-top

checks: check-four-state check-scan-tile check-scan-top

check-four-state: $(BUILD)/synth/vfe_tile/vfe_tile.v $(BUILD)/synth/vfe_top/vfe_top.v
	python3 tests/four_state/run_four_state.py $(CHECKS)/four_state \
	  --tile-netlist $(BUILD)/synth/vfe_tile/vfe_tile.v --top-netlist $(BUILD)/synth/vfe_top/vfe_top.v \
	  -- $(FOUR_STATE_SIMULATE)

check-scan-tile: $(BUILD)/vfe_tile/final/vfe_tile.def
	python3 tests/scan/run_scan.py $(CHECKS)/scan_tile --top vfe_tile --netlist $(SCAN_TILE_NETLIST) --broken \
	  -- $(SCAN_SIMULATE)

check-scan-top: $(BUILD)/vfe_top/final/vfe_top.def $(BUILD)/vfe_tile/final/vfe_tile.def
	python3 tests/scan/run_scan.py $(CHECKS)/scan_top --top vfe_top --netlist $(SCAN_TOP_NETLIST) --broken \
	  --netlist $(SCAN_TILE_NETLIST) -- $(SCAN_SIMULATE)

# Unit testbenches: the feature path, the top's smoke runs, the tile's units and the register block.
# The Verilator run of the feature path (tests/unit/feature_path/verilator_run.sh) stays by hand.
.PHONY: unit-benches
UNIT_SIMULATE = $(SIMULATE) --threads $(CHECK_THREADS)

unit-benches:
	python3 tests/unit/feature_path/run_benches.py $(CHECKS)/unit_feature_path -- $(UNIT_SIMULATE) -f
	python3 tests/unit/top/run_smoke.py $(CHECKS)/unit_top_smoke -- $(UNIT_SIMULATE) -f
	python3 tests/unit/top/run_sequences.py $(CHECKS)/unit_top_sequences -- $(UNIT_SIMULATE) -f
	python3 tests/unit/run_units.py $(CHECKS)/unit_levels -- $(UNIT_SIMULATE)

# Testbench cases and runs

BENCH_BUILD = $(BUILD)/tb/bench
BENCH_SIM_BUILD = $(BUILD)/tb/sim
BENCH_THREADS = 4
BENCH_FILES = $(TOP_RTL) $(sort $(wildcard tb/models/*.sv)) $(wildcard tb/cells/*.sv) tb/vfe_tb.sv

.PHONY: cases bench bench-sim

# Regenerate the cases, which must equal the committed ones byte for byte
cases:
	python3 tests/gen_cases.py
	git diff --exit-code --stat -- tests/cases || (echo "cases: tests/cases differs from the committed files"; false)
	test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)" || (echo "cases: files left outside the commit"; git status --short -- tests/cases; false)

$(BENCH_BUILD)/obj/bench: $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -j $(BENCH_THREADS) --Mdir $(BENCH_BUILD)/obj --top-module vfe_tb -o bench $(BENCH_FILES) \
	  > $(BENCH_BUILD)/build.log 2>&1 || (tail -20 $(BENCH_BUILD)/build.log; false)

bench: $(BENCH_BUILD)/obj/bench
	python3 tb/run_bench.py --logs $(BENCH_BUILD)/logs --limit 40 -- $(BENCH_BUILD)/obj/bench

bench-sim:
	mkdir -p $(BENCH_SIM_BUILD)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_SIM_BUILD)/files.f
	python3 tb/run_bench.py --logs $(BENCH_SIM_BUILD)/logs -- $(SIMULATE) --threads $(BENCH_THREADS) \
	  --cache $(BENCH_SIM_BUILD)/cache --timescale 1ns/1ps --top vfe_tb -f $(BENCH_SIM_BUILD)/files.f
