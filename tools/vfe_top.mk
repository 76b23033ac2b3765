# Top layout command lines (laypnr)

TOP = $(BUILD)/vfe_top
TOP_NETLIST ?= $(BUILD)/synth/vfe_top/vfe_top.v
TOP_TILE_LEF ?= $(BUILD)/vfe_tile/final/vfe_tile.lef
TOP_TILE_LIB ?= $(BUILD)/vfe_tile/final/vfe_tile_SS.lib
TOP_HOOKS ?= $(LAYOUT_HOOKS)
TOP_MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram_256x64.lef fakeregfile_128x64.lef)
TOP_MACRO_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_256x256.lib fakeram_256x64.lib fakeregfile_128x64.lib)
TOP_THREADS = 6
TOP_LAYOUT = laypnr -threads $(TOP_THREADS) -no_splash -exit
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS="$(TOP_HOOKS)" LAYOUT_BLOCK=vfe_top LAYOUT_BUILD=$(TOP) \
  LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_BLOCK_LEFS="$(TOP_MACRO_LEFS) $(TOP_TILE_LEF)" \
  LAYOUT_BLOCK_LIBS="$(TOP_MACRO_LIBS) $(TOP_TILE_LIB)"
TOP_COMMON = flow/common/setup.tcl flow/vfe_top/setup.tcl flow/vfe_top/settings.tcl constraints/vfe_top_func.sdc $(GRADE_FIGURES)

# Run one layout step: $(1) stage, $(2) script, $(3) extra environment.
define top_step
	mkdir -p $(TOP)/logs
	$(TOP_ENV) $(3) $(TOP_LAYOUT) $(2) > $(TOP)/logs/$(1).log 2>&1 || (tail -30 $(TOP)/logs/$(1).log; false)
endef

.PHONY: floorplan-top grid-top place-top ir-top picture-top clean-top

$(TOP)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) flow/vfe_top/floorplan.tcl flow/vfe_top/macros.tcl $(BUILD)/outline/vfe_top.txt $(TOP_COMMON)
	$(call top_step,1_floorplan,flow/vfe_top/floorplan.tcl)
	cp $(TOP_NETLIST) $(TOP)/vfe_top_synth.v
	grep -E "^(floorplan|macros):" $(TOP)/logs/1_floorplan.log

$(TOP)/2_grid.odb: $(TOP)/1_floorplan.odb flow/vfe_top/grid.tcl flow/vfe_top/bumps.tcl flow/vfe_top/pins.tcl $(TOP_COMMON)
	$(call top_step,2_grid,flow/vfe_top/grid.tcl)
	grep -E "^(grid|bumps|pins):|PSM-00" $(TOP)/logs/2_grid.log
	python3 scripts/check_bumps.py $(TOP)/2_grid.def $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_MACRO_LEFS) $(TOP_TILE_LEF))

$(TOP)/3_scan.odb: $(TOP)/2_grid.odb flow/vfe_top/scan.tcl flow/common/scan.tcl $(TOP_COMMON)
	$(call top_step,3_scan,flow/vfe_top/scan.tcl)

$(TOP)/4_global.odb: $(TOP)/3_scan.odb flow/vfe_top/place.tcl flow/vfe_top/chains.tcl flow/vfe_top/ports.tcl flow/common/scan.tcl flow/common/checks.tcl $(TOP_COMMON)
	$(call top_step,4_global,flow/vfe_top/place.tcl,LAYOUT_STAGE=global)
	cat $(TOP)/reports/4_global_slack.rpt

$(TOP)/5_place.odb: $(TOP)/4_global.odb flow/vfe_top/place.tcl $(TOP_COMMON)
	$(call top_step,5_place,flow/vfe_top/place.tcl,LAYOUT_STAGE=detail)
	cat $(TOP)/reports/5_place_slack.rpt

# Static drop of the placed grid at the peak budget.
$(TOP)/reports/ir_VSS.csv: $(TOP)/5_place.odb flow/vfe_top/ir.tcl $(TOP_COMMON)
	$(call top_step,ir,flow/vfe_top/ir.tcl)
	grep -E "^ir:|^Net|Worstcase IR|Percentage" $(TOP)/logs/ir.log

floorplan-top: $(TOP)/1_floorplan.odb
grid-top: $(TOP)/2_grid.odb
place-top: $(TOP)/5_place.odb
ir-top: $(TOP)/reports/ir_VSS.csv

# Draw each stage's DEF that exists.
picture-top:
	for stage in 1_floorplan 2_grid 5_place final/vfe_top; do \
	  if [ -f $(TOP)/$$stage.def ]; then \
	    PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_BLOCK_LEFS="$(TOP_MACRO_LEFS) $(TOP_TILE_LEF)" \
	    LAYOUT_DEF=$(TOP)/$$stage.def LAYOUT_IMAGE=$(TOP)/$$stage.png \
	    $(PICTURE) flow/vfe_top/picture.tcl > $(TOP)/logs/picture_$$(basename $$stage).log 2>&1 || exit 1; \
	  fi; \
	done

clean-top:
	rm -rf $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.v $(TOP)/logs $(TOP)/reports

# Stages after the tree time SS and FF, with the tile's view of each corner.
TOP_MACRO_ONLY_LIBS = LAYOUT_BLOCK_LIBS= LAYOUT_MACRO_LIBS="$(TOP_MACRO_LIBS)" LAYOUT_TILE_VIEWS=$(dir $(TOP_TILE_LIB)) \
  LAYOUT_CORNERS="SS FF"

.PHONY: clock-top groute-top route-top eco-top final-top top-views signoff-top

$(TOP)/6_clock.odb: $(TOP)/5_place.odb flow/vfe_top/clock.tcl flow/common/scan.tcl $(TOP_COMMON) $(dir $(TOP_TILE_LIB))vfe_tile_FF.lib
	$(call top_step,6_clock,flow/vfe_top/clock.tcl,$(TOP_MACRO_ONLY_LIBS))
	cat $(TOP)/reports/6_clock_slack.rpt

$(TOP)/7_groute.odb: $(TOP)/6_clock.odb flow/vfe_top/route.tcl $(TOP_COMMON)
	$(call top_step,7_groute,flow/vfe_top/route.tcl,$(TOP_MACRO_ONLY_LIBS) LAYOUT_STAGE=global)
	cat $(TOP)/reports/7_groute_slack.rpt

$(TOP)/8_route.odb: $(TOP)/7_groute.odb flow/vfe_top/route.tcl $(TOP_COMMON)
	$(call top_step,8_route,flow/vfe_top/route.tcl,$(TOP_MACRO_ONLY_LIBS) LAYOUT_STAGE=detail)
	cat $(TOP)/reports/8_route_slack.rpt

$(TOP)/9_eco.odb: $(TOP)/8_route.odb flow/vfe_top/eco.tcl $(TOP_COMMON)
	$(call top_step,9_eco,flow/vfe_top/eco.tcl,$(TOP_MACRO_ONLY_LIBS))
	cat $(TOP)/reports/9_eco_slack.rpt

clock-top: $(TOP)/6_clock.odb
groute-top: $(TOP)/7_groute.odb
route-top: $(TOP)/8_route.odb
eco-top: $(TOP)/9_eco.odb

# final views
TOP_FINAL = $(TOP)/final
TOP_KIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TOP_KIT_GDS = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
TOP_TILE_GDS ?= $(BUILD)/vfe_tile/final/vfe_tile.gds

$(TOP_FINAL)/vfe_top.def: $(TOP)/9_eco.odb
	mkdir -p $(TOP_FINAL)
	for kind in odb def v spef; do cp $(TOP)/9_eco.$$kind $(TOP_FINAL)/vfe_top.$$kind; done

# Stream the GDS with the kit's cells as instances and the tile's own layout merged in. The
# technology file names its LEFs from the DEF's folder, so it is written there.
$(TOP_FINAL)/vfe_top.gds: $(TOP_FINAL)/vfe_top.def $(TOP_TILE_GDS) flow/vfe_top/stream.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_FINAL)/klayout.lyt --lef-files $(TOP_KIT_LEFS) $(TOP_MACRO_LEFS) $(TOP_TILE_LEF) --reference-dir $(TOP_FINAL)
	klayout -zz -rd tech_file=$(TOP_FINAL)/klayout.lyt -rd def_file=$< -rd out_file=$@ -rd block_gds="$(TOP_TILE_GDS)" \
	  -rd kit_gds="$(TOP_KIT_GDS)" -r flow/vfe_top/stream.py > $(TOP)/logs/9_gds.log 2>&1 || (tail -20 $(TOP)/logs/9_gds.log; false)
	grep "^stream:" $(TOP)/logs/9_gds.log | grep -v "black box"

# The sign-off feed points, generated with the grid.
signoff/vfe_top_sources.toml: $(TOP)/2_grid.odb
	cp $(TOP)/reports/power_sources.toml $@

# Hand-off views: the abstract, and each corner's model in a session of its own with the tile's
# view of that corner.
$(TOP_FINAL)/vfe_top.lef: $(TOP_FINAL)/vfe_top.def flow/vfe_top/views.tcl
	$(call top_step,9_abstract,flow/vfe_top/views.tcl,LAYOUT_VIEW=abstract)

$(TOP_FINAL)/vfe_top_%.lib: $(TOP_FINAL)/vfe_top.def flow/vfe_top/views.tcl constraints/vfe_top_func.sdc $(GRADE_FIGURES)
	$(call top_step,9_liberty_$*,flow/vfe_top/views.tcl,LAYOUT_VIEW=liberty LAYOUT_CORNERS=$* \
	  LAYOUT_BLOCK_LIBS="$(TOP_MACRO_LIBS) $(dir $(TOP_TILE_LIB))vfe_tile_$*.lib")

final-top: $(TOP_FINAL)/vfe_top.gds signoff/vfe_top_sources.toml
top-views: final-top $(TOP_FINAL)/vfe_top.lef $(foreach corner,SS TT FF,$(TOP_FINAL)/vfe_top_$(corner).lib)

signoff-top: final-top
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_ARGS)
	cp $(SIGNOFF_RUNS)/$(TOP_LEVEL)/report.json $(TOP_FINAL)/report.json
