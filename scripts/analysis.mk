# IR drop at 1.25 times peak and flat timing

ANALYSIS = $(BUILD)/analysis
ANALYSIS_REQUIREMENTS = matplotlib==3.11.2
SIGNOFF_TILE ?= $(BUILD)/signoff/vfe_tile
SIGNOFF_TOP ?= $(BUILD)/signoff/vfe_top

# Each corner's timer takes two threads, and the two corners run side by side.
FLAT_THREADS = 2

.PHONY: analysis analysis-requirements ir-report flat-timing-tile flat-timing-top

analysis: ir-report flat-timing-top

analysis-requirements:
	python3 -m pip install --quiet --disable-pip-version-check $(ANALYSIS_REQUIREMENTS)

# Both levels' drops, their sum against 3% and the maps for the hand-off.
ir-report: analysis-requirements
	python3 scripts/ir_report.py $(ANALYSIS)/ir vfe_tile=$(SIGNOFF_TILE) vfe_top=$(SIGNOFF_TOP)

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
