# Agena-VFE implementation

include tools/tools.mk

export PLATFORM_DIR

# Speed grade: 1125 (the default) or 1200, as in make GRADE=1200 signoff. Each grade has its own
# build folder, sign-off levels (signoff/LEVEL.toml, designs/LEVEL.json) and figures of the
# constraints (constraints/grade_GRADE.tcl, which the SDCs read by VFE_GRADE); the RTL, the
# testbench, the flow and the outline are shared.
GRADE ?= 1125
ifeq ($(GRADE),1125)
BUILD = build
LEVEL_SUFFIX =
else ifeq ($(GRADE),1200)
BUILD = build/grade_1200
LEVEL_SUFFIX = _1200
else
$(error GRADE is 1125 or 1200, not $(GRADE))
endif
export VFE_GRADE = $(GRADE)
GRADE_FIGURES = constraints/grade_$(GRADE).tcl
TILE_LEVEL = vfe_tile$(LEVEL_SUFFIX)
TOP_LEVEL = vfe_top$(LEVEL_SUFFIX)
# Sign-off writes each level's run to build/signoff/LEVEL.
SIGNOFF_RUNS = build/signoff
TILE_RTL := $(shell python3 scripts/design_files.py vfe_tile)
TOP_RTL := $(shell python3 scripts/design_files.py vfe_top)
SRAM_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_256x256.lib fakeram_256x64.lib fakeregfile_128x64.lib)
TILE_LIB ?= $(wildcard $(BUILD)/vfe_tile/final/vfe_tile_SS.lib)

.PHONY: all synth-tile synth-top hamming-counts place-tile clock-tile groute-tile route-tile gds-tile tile-views tile \
  signoff signoff-tile early ci-flow equiv check-floorplan picture-tile clean-tile

all: tile synth-top

# synthesis
synth-tile: $(BUILD)/synth/vfe_tile/vfe_tile.v
synth-top: $(BUILD)/synth/vfe_top/vfe_top.v

$(BUILD)/synth/vfe_tile/vfe_tile.v: SYNTH_OUT = $(BUILD)/synth/vfe_tile
$(BUILD)/synth/vfe_tile/vfe_tile.v: $(TILE_RTL) constraints/vfe_tile_func.sdc $(GRADE_FIGURES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_OUT)
	SYNTH_TOP=vfe_tile SYNTH_OUT=$(SYNTH_OUT) SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=constraints/vfe_tile_func.sdc \
	SYNTH_PARAMETERS= SYNTH_BLACKBOXES= SYNTH_BLOCK_LIBS= SYNTH_RESETS=rst_n SYNTH_KEEP=vfe_hamming \
	$(SYNTH) > $(SYNTH_OUT)/synth.log 2>&1 || (tail -20 $(SYNTH_OUT)/synth.log; false)
	$(SYNTH_SUMMARY) $(SYNTH_OUT)/synth.log
	python3 scripts/cell_share.py $(SYNTH_OUT)/cells.rpt

$(BUILD)/synth/vfe_top/vfe_top.v: SYNTH_OUT = $(BUILD)/synth/vfe_top
$(BUILD)/synth/vfe_top/vfe_top.v: $(TOP_RTL) constraints/vfe_top_func.sdc $(GRADE_FIGURES) tools/synth.tcl tools/tools.mk $(TILE_LIB)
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
TILE_CORNERS = SS FF
TILE_ENV = LAYOUT_BLOCK=vfe_tile LAYOUT_BUILD=$(TILE) LAYOUT_NETLIST=$(BUILD)/synth/vfe_tile/vfe_tile.v LAYOUT_CORNERS="$(TILE_CORNERS)"
TILE_COMMON = flow/common/setup.tcl constraints/vfe_tile_func.sdc $(GRADE_FIGURES)

# Each level's row of the specification's outline table, rewritten only when it changes, so that
# an edit elsewhere in the document starts no layout run.
# Runs of make side by side each write a file of their own first.
$(BUILD)/outline/%.txt: FORCE
	mkdir -p $(@D)
	new=$@.$$$$; python3 scripts/outline.py $* > $$new && if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

FORCE:

$(TILE)/1_floorplan.odb: $(BUILD)/synth/vfe_tile/vfe_tile.v flow/vfe_tile/floorplan.tcl $(BUILD)/outline/vfe_tile.txt $(TILE_COMMON)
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

$(TILE)/6_clock.odb: $(TILE)/5_place.odb flow/vfe_tile/clock.tcl flow/vfe_tile/settings.tcl flow/common/scan.tcl $(TILE_COMMON)
	$(TILE_ENV) $(LAYOUT) flow/vfe_tile/clock.tcl > $(TILE)/logs/6_clock.log 2>&1 || (tail -30 $(TILE)/logs/6_clock.log; false)
	cat $(TILE)/reports/6_clock_slack.rpt

clock-tile: $(TILE)/6_clock.odb

$(TILE)/7_groute.odb: $(TILE)/6_clock.odb flow/vfe_tile/route.tcl flow/vfe_tile/settings.tcl $(TILE_COMMON)
	$(TILE_ENV) LAYOUT_STAGE=global $(LAYOUT) flow/vfe_tile/route.tcl > $(TILE)/logs/7_groute.log 2>&1 || (tail -30 $(TILE)/logs/7_groute.log; false)
	cat $(TILE)/reports/7_groute_slack.rpt

$(TILE)/8_route.odb: $(TILE)/7_groute.odb flow/vfe_tile/route.tcl flow/vfe_tile/settings.tcl $(TILE_COMMON)
	$(TILE_ENV) LAYOUT_STAGE=detail $(LAYOUT) flow/vfe_tile/route.tcl > $(TILE)/logs/8_route.log 2>&1 || (tail -30 $(TILE)/logs/8_route.log; false)
	cat $(TILE)/reports/8_route_slack.rpt

# Repair on extracted wires what still misses, and route the changed nets again.
$(TILE)/9_eco.odb: $(TILE)/8_route.odb flow/vfe_tile/eco.tcl flow/vfe_tile/settings.tcl $(TILE_COMMON)
	$(TILE_ENV) $(LAYOUT) flow/vfe_tile/eco.tcl > $(TILE)/logs/9_eco.log 2>&1 || (tail -30 $(TILE)/logs/9_eco.log; false)
	grep "^eco:" $(TILE)/logs/9_eco.log
	cat $(TILE)/reports/9_eco_slack.rpt

groute-tile: $(TILE)/7_groute.odb
route-tile: $(TILE)/9_eco.odb

# tile sign-off files and views for the top
TILE_FINAL = $(TILE)/final
TILE_ROUTED = $(TILE)/9_eco
KIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
KIT_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(TILE_FINAL)/vfe_tile.def: $(TILE_ROUTED).odb
	mkdir -p $(TILE_FINAL)
	for kind in odb def v spef; do cp $(TILE_ROUTED).$$kind $(TILE_FINAL)/vfe_tile.$$kind; done

# Stream the GDS with the kit's cells as instances. The technology file names its LEFs from the
# DEF's folder, so it is written there.
$(TILE_FINAL)/vfe_tile.gds: $(TILE_FINAL)/vfe_tile.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_FINAL)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(TILE_FINAL)
	klayout -zz -rd design_name=vfe_tile -rd in_def=$< -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TILE_FINAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/9_gds.log 2>&1 || (tail -20 $(TILE)/logs/9_gds.log; false)
	grep -E "ERROR|All LEF cells|No orphan" $(TILE)/logs/9_gds.log

$(TILE_FINAL)/vfe_tile.lef: $(TILE_FINAL)/vfe_tile.def flow/vfe_tile/views.tcl
	$(TILE_ENV) LAYOUT_VIEW=abstract $(LAYOUT) flow/vfe_tile/views.tcl > $(TILE)/logs/9_abstract.log 2>&1 || (tail -30 $(TILE)/logs/9_abstract.log; false)

# Write each corner's model in a session of its own.
$(TILE_FINAL)/vfe_tile_%.lib: $(TILE_FINAL)/vfe_tile.def flow/vfe_tile/views.tcl constraints/vfe_tile_func.sdc $(GRADE_FIGURES)
	$(TILE_ENV) LAYOUT_CORNERS=$* LAYOUT_VIEW=liberty $(LAYOUT) flow/vfe_tile/views.tcl > $(TILE)/logs/9_liberty_$*.log 2>&1 || (tail -30 $(TILE)/logs/9_liberty_$*.log; false)

gds-tile: $(TILE_FINAL)/vfe_tile.gds
tile-views: $(TILE_FINAL)/vfe_tile.gds $(TILE_FINAL)/vfe_tile.lef $(foreach corner,SS TT FF,$(TILE_FINAL)/vfe_tile_$(corner).lib)
tile: tile-views

# Keep the report of a whole run beside the views, where the top's check of its levels finds it
# after later runs of single checks have replaced the one under build/signoff.
signoff-tile: tile-views
	signoff run signoff/$(TILE_LEVEL).toml $(SIGNOFF_ARGS)
	cp $(SIGNOFF_RUNS)/$(TILE_LEVEL)/report.json $(TILE_FINAL)/report.json

picture-tile: $(TILE_FINAL)/vfe_tile.def
	LAYOUT_BLOCK=vfe_tile LAYOUT_DEF=$< LAYOUT_IMAGE=$(TILE_FINAL)/vfe_tile.png $(PICTURE) flow/common/picture.tcl > $(TILE)/logs/picture.log 2>&1

clean-tile:
	rm -rf $(TILE)

# Whole sign-off from an empty build folder: both levels to GDS and views, the command on each,
# and the project's own checks. The log ends with each level's verdict and each check's result.
signoff:
	BUILD=$(BUILD) TILE_LEVEL=$(TILE_LEVEL) TOP_LEVEL=$(TOP_LEVEL) scripts/signoff_all.sh

# checks
ci-flow: $(TILE)/4_global.odb
	python3 scripts/check_flow.py $(TILE)/logs/4_global.log $(TILE)/reports/4_global_checks.rpt

equiv: $(TILE)/4_global.odb
	$(EQUIV) vfe_tile $(TILE)/4_global.v $(BUILD)/synth/vfe_tile/stages $(TILE)/equiv $(TILE_RTL)

check-floorplan: $(TILE)/4_global.odb
	$(PICTURE) -python scripts/check_floorplan.py signoff/$(TILE_LEVEL).toml $(TILE)

early: $(TILE)/4_global.odb synth-top
	signoff run signoff/$(TILE_LEVEL).toml --early $(lastword $(wildcard $(TILE)/4_global.def $(TILE)/5_place.def))
	signoff run signoff/$(TOP_LEVEL).toml --early $(BUILD)/synth/vfe_top/vfe_top.v

# top layout
include tools/vfe_top.mk

# hand-off views for integration
include tools/handoff.mk

# own checks
include tools/checks.mk

# target checks
include scripts/check_targets.mk

# drop-in check of the 1,200 MHz top against the 1,125 MHz one
include scripts/dropin.mk

# analysis
include scripts/analysis.mk

# formal checks of the equivalent mutants
include tests/formal/formal.mk
