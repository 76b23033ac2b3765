# Agena-VFE implementation

include tools/tools.mk

export PLATFORM_DIR
BUILD = build
TILE_RTL := $(shell python3 scripts/design_files.py vfe_tile)
TOP_RTL := $(shell python3 scripts/design_files.py vfe_top)
SRAM_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_256x256.lib fakeram_256x64.lib fakeregfile_128x64.lib)
TILE_LIB ?= $(wildcard $(BUILD)/vfe_tile/vfe_tile_SS.lib)

.PHONY: all synth-tile synth-top hamming-counts place-tile clock-tile early ci-flow equiv check-floorplan picture-tile clean-tile

all: place-tile synth-top

# synthesis
synth-tile: $(BUILD)/synth/vfe_tile/vfe_tile.v
synth-top: $(BUILD)/synth/vfe_top/vfe_top.v

$(BUILD)/synth/vfe_tile/vfe_tile.v: SYNTH_OUT = $(BUILD)/synth/vfe_tile
$(BUILD)/synth/vfe_tile/vfe_tile.v: $(TILE_RTL) constraints/vfe_tile_func.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_OUT)
	SYNTH_TOP=vfe_tile SYNTH_OUT=$(SYNTH_OUT) SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=constraints/vfe_tile_func.sdc \
	SYNTH_PARAMETERS= SYNTH_BLACKBOXES= SYNTH_BLOCK_LIBS= SYNTH_RESETS=rst_n SYNTH_KEEP=vfe_hamming \
	$(SYNTH) > $(SYNTH_OUT)/synth.log 2>&1 || (tail -20 $(SYNTH_OUT)/synth.log; false)
	$(SYNTH_SUMMARY) $(SYNTH_OUT)/synth.log
	python3 scripts/cell_share.py $(SYNTH_OUT)/cells.rpt

$(BUILD)/synth/vfe_top/vfe_top.v: SYNTH_OUT = $(BUILD)/synth/vfe_top
$(BUILD)/synth/vfe_top/vfe_top.v: $(TOP_RTL) constraints/vfe_top_func.sdc tools/synth.tcl tools/tools.mk $(TILE_LIB)
	mkdir -p $(SYNTH_OUT)
	SYNTH_TOP=vfe_top SYNTH_OUT=$(SYNTH_OUT) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/vfe_top_func.sdc \
	SYNTH_PARAMETERS= SYNTH_BLACKBOXES="$(if $(TILE_LIB),,vfe_tile)" SYNTH_BLOCK_LIBS="$(TILE_LIB) $(SRAM_LIBS)" \
	SYNTH_RESETS="rst_n reg_rst_n" SYNTH_KEEP= \
	$(SYNTH) > $(SYNTH_OUT)/synth.log 2>&1 || (tail -20 $(SYNTH_OUT)/synth.log; false)
	$(SYNTH_SUMMARY) $(SYNTH_OUT)/synth.log
	python3 scripts/cell_share.py $(SYNTH_OUT)/cells.rpt

# Cell counts of the tile for each number of Hamming units.
hamming-counts: $(foreach units,2 3 4,$(BUILD)/synth/vfe_tile_h$(units)/vfe_tile.v)
	python3 scripts/cell_share.py $(foreach units,2 3 4,$(BUILD)/synth/vfe_tile_h$(units)/cells.rpt)

$(BUILD)/synth/vfe_tile_h%/vfe_tile.v: SYNTH_OUT = $(BUILD)/synth/vfe_tile_h$*
$(BUILD)/synth/vfe_tile_h%/vfe_tile.v: $(TILE_RTL) constraints/vfe_tile_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_OUT)
	SYNTH_TOP=vfe_tile SYNTH_OUT=$(SYNTH_OUT) SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=constraints/vfe_tile_func.sdc \
	SYNTH_PARAMETERS=HAMMING_UNITS=$* SYNTH_BLACKBOXES= SYNTH_BLOCK_LIBS= SYNTH_RESETS=rst_n SYNTH_KEEP=vfe_hamming \
	$(SYNTH) > $(SYNTH_OUT)/synth.log 2>&1 || (tail -20 $(SYNTH_OUT)/synth.log; false)

# tile layout
TILE = $(BUILD)/vfe_tile
TILE_ENV = LAYOUT_BLOCK=vfe_tile LAYOUT_BUILD=$(TILE) LAYOUT_NETLIST=$(BUILD)/synth/vfe_tile/vfe_tile.v
TILE_COMMON = flow/common/setup.tcl constraints/vfe_tile_func.sdc

$(TILE)/1_floorplan.odb: $(BUILD)/synth/vfe_tile/vfe_tile.v flow/vfe_tile/floorplan.tcl $(TILE_COMMON)
	mkdir -p $(TILE)/logs
	$(TILE_ENV) $(LAYOUT) flow/vfe_tile/floorplan.tcl > $(TILE)/logs/1_floorplan.log 2>&1 || (tail -30 $(TILE)/logs/1_floorplan.log; false)

$(TILE)/2_grid.odb: $(TILE)/1_floorplan.odb flow/vfe_tile/grid.tcl flow/vfe_tile/pins.tcl $(TILE_COMMON)
	$(TILE_ENV) $(LAYOUT) flow/vfe_tile/grid.tcl > $(TILE)/logs/2_grid.log 2>&1 || (tail -30 $(TILE)/logs/2_grid.log; false)

$(TILE)/3_scan.odb: $(TILE)/2_grid.odb flow/vfe_tile/scan.tcl flow/common/scan.tcl $(TILE_COMMON)
	$(TILE_ENV) $(LAYOUT) flow/vfe_tile/scan.tcl > $(TILE)/logs/3_scan.log 2>&1 || (tail -30 $(TILE)/logs/3_scan.log; false)

$(TILE)/4_global.odb: $(TILE)/3_scan.odb flow/vfe_tile/place.tcl flow/common/scan.tcl flow/common/checks.tcl $(TILE_COMMON)
	$(TILE_ENV) LAYOUT_STAGE=global $(LAYOUT) flow/vfe_tile/place.tcl > $(TILE)/logs/4_global.log 2>&1 || (tail -30 $(TILE)/logs/4_global.log; false)

$(TILE)/5_place.odb: $(TILE)/4_global.odb flow/vfe_tile/place.tcl $(TILE_COMMON)
	$(TILE_ENV) LAYOUT_STAGE=detail $(LAYOUT) flow/vfe_tile/place.tcl > $(TILE)/logs/5_place.log 2>&1 || (tail -30 $(TILE)/logs/5_place.log; false)
	cat $(TILE)/reports/5_place_slack.rpt

place-tile: $(TILE)/5_place.odb

$(TILE)/6_clock.odb: $(TILE)/5_place.odb flow/vfe_tile/clock.tcl $(TILE_COMMON)
	$(TILE_ENV) $(LAYOUT) flow/vfe_tile/clock.tcl > $(TILE)/logs/6_clock.log 2>&1 || (tail -30 $(TILE)/logs/6_clock.log; false)
	cat $(TILE)/reports/6_clock_slack.rpt

clock-tile: $(TILE)/6_clock.odb

picture-tile: $(TILE)/5_place.odb
	LAYOUT_BLOCK=vfe_tile LAYOUT_DEF=$(TILE)/5_place.def LAYOUT_IMAGE=$(TILE)/5_place.png $(PICTURE) flow/common/picture.tcl

clean-tile:
	rm -rf $(TILE)

# checks
ci-flow: $(TILE)/4_global.odb
	python3 scripts/check_flow.py $(TILE)/logs/4_global.log $(TILE)/reports/4_global_checks.rpt

equiv: $(TILE)/4_global.odb
	$(EQUIV) vfe_tile $(TILE)/4_global.v $(BUILD)/synth/vfe_tile/stages $(TILE)/equiv $(TILE_RTL)

check-floorplan: $(TILE)/4_global.odb
	$(PICTURE) -python scripts/check_floorplan.py signoff/vfe_tile.toml $(TILE)

early: $(TILE)/4_global.odb synth-top
	signoff run signoff/vfe_tile.toml --early $(lastword $(wildcard $(TILE)/4_global.def $(TILE)/5_place.def))
	signoff run signoff/vfe_top.toml --early $(BUILD)/synth/vfe_top/vfe_top.v
