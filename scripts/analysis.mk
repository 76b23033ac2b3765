# IR drop at 1.25 times peak and flat timing

ANALYSIS = $(BUILD)/analysis
ANALYSIS_REQUIREMENTS = matplotlib==3.11.2
SIGNOFF_TILE ?= $(SIGNOFF_RUNS)/$(TILE_LEVEL)
SIGNOFF_TOP ?= $(SIGNOFF_RUNS)/$(TOP_LEVEL)

# Each corner's timer takes two threads, and the two corners run side by side.
FLAT_THREADS = 2

.PHONY: analysis analysis-requirements ir-report flat-timing-tile flat-timing-top hold-classes path-classes

analysis: ir-report flat-timing-top

analysis-requirements:
	python3 -m pip install --quiet --disable-pip-version-check $(ANALYSIS_REQUIREMENTS)

# Both levels' drops, their sum against 3% and the maps for the hand-off.
ir-report: analysis-requirements
	python3 scripts/ir_report.py $(ANALYSIS)/ir $(TILE_LEVEL)=$(SIGNOFF_TILE) $(TOP_LEVEL)=$(SIGNOFF_TOP)

# The tile by itself, which must agree with its own sign-off.
flat-timing-tile:
	python3 scripts/flat_timing.py $(ANALYSIS)/flat_timing/vfe_tile $(SIGNOFF_TILE) --top vfe_tile \
	  --sdc constraints/vfe_tile_func.sdc --threads $(FLAT_THREADS)

# The top with the eight tiles as netlists. Before the top's own sign-off has run, name the routed
# netlist and SPEF of the layout, as in FLAT_TOP_FILES="--netlist FILE.v --spef FILE.spef".
FLAT_TOP_FILES ?=

flat-timing-top: flat-timing-tile
	python3 scripts/flat_timing.py $(ANALYSIS)/flat_timing/vfe_top $(SIGNOFF_TOP) --top vfe_top $(FLAT_TOP_FILES) \
	  --block vfe_tile=$(SIGNOFF_TILE) --alone $(ANALYSIS)/flat_timing/vfe_tile \
	  --sdc constraints/vfe_top_func.sdc --threads $(FLAT_THREADS)

# Hold-repair cells by what they serve, on a build folder and its sign-off folder, as in
# make hold-classes HOLD_BUILD=DIR HOLD_SIGNOFF=DIR/signoff HOLD_OUT=DIR. Each session loads one
# corner: FF for the hold paths and SS for the setup slack on the same nets.
HOLD_BUILD ?= $(BUILD)
HOLD_SIGNOFF ?= $(if $(filter $(BUILD),$(HOLD_BUILD)),$(SIGNOFF_RUNS),$(HOLD_BUILD)/signoff)
HOLD_OUT ?= $(ANALYSIS)/hold_classes
HOLD_TILE = $(HOLD_BUILD)/vfe_tile/final
HOLD_TOP = $(HOLD_BUILD)/vfe_top/final
HOLD_INPUTS = $(addprefix $(HOLD_TILE)/vfe_tile,.def .spef .lef _FF.lib _SS.lib) $(addprefix $(HOLD_TOP)/vfe_top,.def .spef) \
  $(HOLD_SIGNOFF)/$(TILE_LEVEL)/power/instances.tsv $(HOLD_SIGNOFF)/$(TOP_LEVEL)/power/instances.tsv

# Set HOLD_MAX_AHEAD to fail when a level has more hold cells ahead of a setup-critical fan-out.
HOLD_MAX_AHEAD ?=

hold-classes: private LAYOUT_THREADS = 4
hold-classes:
	for input in $(HOLD_INPUTS); do \
	  test -s $$input || { echo "hold-classes: $$input is missing or empty"; exit 1; }; \
	done
	mkdir -p $(HOLD_OUT)/vfe_tile $(HOLD_OUT)/vfe_top
	rm -f $(foreach level,vfe_tile vfe_top,$(addprefix $(HOLD_OUT)/$(level)/,cells.tsv paths_FF.tsv through_FF.tsv setup_SS.tsv ahead_SS.tsv))
	for corner in FF SS; do \
	  echo "hold-classes: vfe_tile at $$corner"; \
	  LAYOUT_BLOCK=vfe_tile LAYOUT_BUILD=$(HOLD_OUT)/vfe_tile LAYOUT_CORNERS=$$corner \
	    LAYOUT_DEF=$(HOLD_TILE)/vfe_tile.def LAYOUT_SPEF=$(HOLD_TILE)/vfe_tile.spef \
	    $(LAYOUT) scripts/hold_classes.tcl > $(HOLD_OUT)/vfe_tile/$$corner.log 2>&1 || { tail -20 $(HOLD_OUT)/vfe_tile/$$corner.log; exit 1; }; \
	  echo "hold-classes: vfe_top at $$corner"; \
	  LAYOUT_BLOCK=vfe_top LAYOUT_BUILD=$(HOLD_OUT)/vfe_top LAYOUT_CORNERS=$$corner \
	    LAYOUT_BLOCK_LEFS="$(TOP_MACRO_LEFS) $(HOLD_TILE)/vfe_tile.lef" LAYOUT_BLOCK_LIBS="$(TOP_MACRO_LIBS) $(HOLD_TILE)/vfe_tile_$$corner.lib" \
	    LAYOUT_DEF=$(HOLD_TOP)/vfe_top.def LAYOUT_SPEF=$(HOLD_TOP)/vfe_top.spef \
	    $(LAYOUT) scripts/hold_classes.tcl > $(HOLD_OUT)/vfe_top/$$corner.log 2>&1 || { tail -20 $(HOLD_OUT)/vfe_top/$$corner.log; exit 1; }; \
	done
	python3 scripts/hold_classes.py $(HOLD_OUT) vfe_tile=$(HOLD_SIGNOFF)/$(TILE_LEVEL) vfe_top=$(HOLD_SIGNOFF)/$(TOP_LEVEL) \
	  $(if $(HOLD_MAX_AHEAD),--max-ahead $(HOLD_MAX_AHEAD))

# Setup endpoints by path class at SS, on the sign-off runs of the grade in GRADE: the tile alone,
# the top with the tiles' Liberty models and the top with the tiles' netlists. The sessions run one
# after another, so the machine never carries more than PATH_CLASSES_THREADS timer threads.
PATH_CLASSES = $(ANALYSIS)/path_classes
PATH_CLASSES_THREADS = 4
PATH_CLASSES_TILE_LIB ?= $(BUILD)/vfe_tile/final/vfe_tile_{corner}.lib

path-classes:
	python3 scripts/path_classes.py $(PATH_CLASSES) --level tile --run $(SIGNOFF_TILE) --threads $(PATH_CLASSES_THREADS)
	python3 scripts/path_classes.py $(PATH_CLASSES) --level top --run $(SIGNOFF_TOP) --tile-lib "$(PATH_CLASSES_TILE_LIB)" \
	  --threads $(PATH_CLASSES_THREADS)
	python3 scripts/path_classes.py $(PATH_CLASSES) --level flat --run $(SIGNOFF_TOP) --tile-run $(SIGNOFF_TILE) \
	  --threads $(PATH_CLASSES_THREADS)
