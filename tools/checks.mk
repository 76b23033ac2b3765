# Four-state and scan check command lines (Poppy)

CHECKS = $(BUILD)/checks
CHECK_THREADS = 4

# Every register starts unknown, and the cells' timing is left out
FOUR_STATE_SIMULATE = $(SIMULATE) -nospecify --threads $(CHECK_THREADS) --top tb_four_state -f
SCAN_SIMULATE = $(SIMULATE) -nospecify --threads $(CHECK_THREADS) --top tb_scan_shift -f

SCAN_TILE_NETLIST ?= $(BUILD)/vfe_tile/4_global.v
SCAN_TOP_NETLIST ?= $(BUILD)/vfe_top/4_global.v

.PHONY: checks check-four-state check-scan-tile check-scan-top

checks: check-four-state check-scan-tile check-scan-top

check-four-state: $(BUILD)/synth/vfe_tile/vfe_tile.v $(BUILD)/synth/vfe_top/vfe_top.v
	python3 tests/four_state/run_four_state.py $(CHECKS)/four_state \
	  --tile-netlist $(BUILD)/synth/vfe_tile/vfe_tile.v --top-netlist $(BUILD)/synth/vfe_top/vfe_top.v \
	  -- $(FOUR_STATE_SIMULATE)

check-scan-tile: $(BUILD)/vfe_tile/4_global.odb
	python3 tests/scan/run_scan.py $(CHECKS)/scan_tile --top vfe_tile --netlist $(SCAN_TILE_NETLIST) --broken \
	  -- $(SCAN_SIMULATE)

check-scan-top: $(BUILD)/vfe_top/4_global.odb $(BUILD)/vfe_tile/4_global.odb
	python3 tests/scan/run_scan.py $(CHECKS)/scan_top --top vfe_top --netlist $(SCAN_TOP_NETLIST) --broken \
	  --netlist $(SCAN_TILE_NETLIST) -- $(SCAN_SIMULATE)
