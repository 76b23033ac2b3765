# Hand-off views command lines (laypnr, and OpenSTA for the timing of the hand-off alone)

HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/handoff_logs
HANDOFF_LEVELS = vfe_tile vfe_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS = 4
HANDOFF_TILE = $(HANDOFF)/vfe_tile
HANDOFF_TOP = $(HANDOFF)/vfe_top

HANDOFF_TILE_VIEWS = $(addprefix $(HANDOFF_TILE)/,vfe_tile.gds vfe_tile.lef vfe_tile.v $(HANDOFF_CORNERS:%=vfe_tile_%.lib))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/,vfe_top.gds vfe_top.lef vfe_top.v $(HANDOFF_CORNERS:%=vfe_top_%.lib))
HANDOFF_FILES = $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)/$(level)_%.spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(level)/$(level)_$(mode)_%.sdc)) \
    $(HANDOFF_MODES:%=$(HANDOFF)/$(level)/timing_%.txt))

.PHONY: handoff handoff-faults clean-handoff

# The summary runs on every call, so that a failed comparison never stands as a finished file.
handoff: tile-views top-views $(HANDOFF_FILES)
	python3 scripts/handoff.py summary $(HANDOFF)/summary.txt --build $(BUILD) --handoff $(HANDOFF) \
	  --logs $(HANDOFF_LOGS) --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES)

# final views
$(HANDOFF_TILE_VIEWS): $(HANDOFF_TILE)/%: $(TILE_FINAL)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_VIEWS): $(HANDOFF_TOP)/%: $(TOP_FINAL)/%
	mkdir -p $(@D)
	cp $< $@

# The routed netlist and database are written with the DEF.
$(TILE_FINAL)/vfe_tile.v $(TILE_FINAL)/vfe_tile.odb: $(TILE_FINAL)/vfe_tile.def
$(TOP_FINAL)/vfe_top.v $(TOP_FINAL)/vfe_top.odb: $(TOP_FINAL)/vfe_top.def

# sign-off parasitics
# Copy each corner's file only from a sign-off run of this very layout, which its report names by
# hash. A missing report fails here and starts no sign-off run.
$(SIGNOFF_RUNS)/%/report.json:
	@echo "handoff: $@ does not exist; sign the level off first"; false

$(HANDOFF_TILE)/vfe_tile_%.spef: $(SIGNOFF_RUNS)/$(TILE_LEVEL)/report.json $(TILE_FINAL)/vfe_tile.def
	python3 scripts/handoff.py check-signoff $< --level vfe_tile --layout $(TILE_FINAL)/vfe_tile.def
	mkdir -p $(@D)
	cp $(SIGNOFF_RUNS)/$(TILE_LEVEL)/parasitics/$*.spef $@

$(HANDOFF_TOP)/vfe_top_%.spef: $(SIGNOFF_RUNS)/$(TOP_LEVEL)/report.json $(TOP_FINAL)/vfe_top.def
	python3 scripts/handoff.py check-signoff $< --level vfe_top --layout $(TOP_FINAL)/vfe_top.def
	mkdir -p $(@D)
	cp $(SIGNOFF_RUNS)/$(TOP_LEVEL)/parasitics/$*.spef $@

# clock gates as OpenSTA must read them
# The kit's integrated clock gates give their open-gate clock arc a condition on ENA and SE. With
# SE held at 1 in the shift mode, OpenSTA left every register behind a gate untimed under that
# condition (8,427 unconstrained endpoints of the tile), and none once it was removed. Both
# hand-off sessions read copies of the sequential libraries without that one condition.
HANDOFF_LIBERTY = $(HANDOFF_LOGS)/liberty
HANDOFF_SEQ = $(foreach flavour,LVT SLVT,$(HANDOFF_CORNERS:%=$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_%_nldm_220123.lib))

$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/handoff.py
	python3 scripts/handoff.py clock-gate-lib $< $@

# constraints of each mode and corner
# Written by OpenROAD, the program in which sign-off times, from the hand-off netlist and
# abstracts with the mode's constraints and one corner's sign-off parasitics, in a session of
# that corner alone, then checked to stand alone before they take their name. laypnr's session
# of the routed database took another reference register than sign-off at SS in the 1,125 MHz
# tile (setup 0.9 ps apart). Plain OpenSTA took another at the 1,200 MHz top (0.48 ps apart),
# since without the abstracts it counts the tiles' and SRAMs' clock pins into the mean arrival,
# which sign-off's helper leaves out in OpenROAD.
HANDOFF_WRITER = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_TIMER = sta -no_init -threads $(HANDOFF_THREADS) -exit

# The top's SRAMs and tiles come from the hand-off views of each corner: $(1) corner.
HANDOFF_TOP_LIBS = LAYOUT_BLOCK_LIBS="$(TOP_MACRO_LIBS) $(HANDOFF_TILE)/vfe_tile_$(1).lib"
HANDOFF_TOP_LEFS = LAYOUT_BLOCK_LEFS="$(TOP_MACRO_LEFS) $(HANDOFF_TILE)/vfe_tile.lef"

# Write one mode's SDC at one corner: $(1) level, $(2) mode, $(3) corner, $(4) extra environment.
define handoff_sdc
	mkdir -p $(HANDOFF_LOGS)/$(1)
	LAYOUT_BLOCK=$(1) LAYOUT_SEQ_DIR=$(HANDOFF_LIBERTY) LAYOUT_CORNERS=$(3) LAYOUT_MODE=$(2) LAYOUT_SDC=$@.new \
	  LAYOUT_NETLIST=$(HANDOFF)/$(1)/$(1).v LAYOUT_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  LAYOUT_SLACKS=$(HANDOFF_LOGS)/$(1)/$(2)_$(3)_session.txt $(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(HANDOFF_WRITER) flow/common/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)/$(2)_$(3)_sdc.log 2>&1 \
	  || (tail -30 $(HANDOFF_LOGS)/$(1)/$(2)_$(3)_sdc.log; false)
	python3 scripts/handoff.py check-sdc $@.new
	mv $@.new $@
endef

# One rule for each level and mode; the stem is the corner.
HANDOFF_SDC_NEEDS = $(HANDOFF_SEQ) flow/common/handoff_sdc.tcl flow/common/handoff_session.tcl scripts/handoff.py $(GRADE_FIGURES)

$(HANDOFF_TILE)/vfe_tile_func_%.sdc: constraints/vfe_tile_func.sdc $(HANDOFF_TILE)/vfe_tile.v $(HANDOFF_TILE)/vfe_tile_%.spef $(HANDOFF_SDC_NEEDS)
	$(call handoff_sdc,vfe_tile,func,$*)

$(HANDOFF_TILE)/vfe_tile_shift_%.sdc: constraints/vfe_tile_shift.sdc $(HANDOFF_TILE)/vfe_tile.v $(HANDOFF_TILE)/vfe_tile_%.spef $(HANDOFF_SDC_NEEDS)
	$(call handoff_sdc,vfe_tile,shift,$*)

$(HANDOFF_TOP)/vfe_top_func_%.sdc: constraints/vfe_top_func.sdc $(HANDOFF_TOP)/vfe_top.v $(HANDOFF_TOP)/vfe_top_%.spef $(HANDOFF_TILE)/vfe_tile_%.lib \
  $(HANDOFF_TILE)/vfe_tile.lef $(HANDOFF_SDC_NEEDS)
	$(call handoff_sdc,vfe_top,func,$*,$(call HANDOFF_TOP_LIBS,$*) $(HANDOFF_TOP_LEFS))

$(HANDOFF_TOP)/vfe_top_shift_%.sdc: constraints/vfe_top_shift.sdc $(HANDOFF_TOP)/vfe_top.v $(HANDOFF_TOP)/vfe_top_%.spef $(HANDOFF_TILE)/vfe_tile_%.lib \
  $(HANDOFF_TILE)/vfe_tile.lef $(HANDOFF_SDC_NEEDS)
	$(call handoff_sdc,vfe_top,shift,$*,$(call HANDOFF_TOP_LIBS,$*) $(HANDOFF_TOP_LEFS))

# timing of the hand-off alone
# Each mode is timed from the hand-off files only, setup at SS and hold at FF, each in a session
# of its own with that corner's parasitics and constraints. OpenSTA times them, the timer that
# sign-off uses: laypnr's own timer read the tile's FF hold 9.4 ps below sign-off's on the same
# files, on a path through full adders with negative delays, where OpenSTA came within 0.1 ps.

# Time one mode at one corner: $(1) level, $(2) mode, $(3) setup or hold, $(4) corner, $(5) extra environment.
define handoff_timing
	LAYOUT_BLOCK=$(1) LAYOUT_BUILD=$(HANDOFF_LOGS)/$(1) LAYOUT_SEQ_DIR=$(HANDOFF_LIBERTY) LAYOUT_CORNERS=$(4) LAYOUT_CHECK=$(3) \
	  LAYOUT_NETLIST=$(HANDOFF)/$(1)/$(1).v LAYOUT_SPEF=$(HANDOFF)/$(1)/$(1)_$(4).spef \
	  LAYOUT_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(4).sdc LAYOUT_REPORT=$(HANDOFF_LOGS)/$(1)/$(2)_$(3).txt $(5) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_TIMER) flow/common/handoff_timing.tcl > $(HANDOFF_LOGS)/$(1)/$(2)_$(3).log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/$(1)/$(2)_$(3).log; false)
endef

$(HANDOFF_TILE)/timing_%.txt: $(HANDOFF_TILE)/vfe_tile_%_SS.sdc $(HANDOFF_TILE)/vfe_tile_%_FF.sdc $(HANDOFF_TILE)/vfe_tile.v $(HANDOFF_TILE)/vfe_tile_SS.spef \
  $(HANDOFF_TILE)/vfe_tile_FF.spef $(HANDOFF_SEQ) flow/common/handoff_timing.tcl flow/common/handoff_session.tcl
	rm -f $(HANDOFF_LOGS)/vfe_tile/$*_setup.txt $(HANDOFF_LOGS)/vfe_tile/$*_hold.txt
	$(call handoff_timing,vfe_tile,$*,setup,SS)
	$(call handoff_timing,vfe_tile,$*,hold,FF)
	cat $(HANDOFF_LOGS)/vfe_tile/$*_setup.txt $(HANDOFF_LOGS)/vfe_tile/$*_hold.txt > $@
	cat $@

$(HANDOFF_TOP)/timing_%.txt: $(HANDOFF_TOP)/vfe_top_%_SS.sdc $(HANDOFF_TOP)/vfe_top_%_FF.sdc $(HANDOFF_TOP)/vfe_top.v $(HANDOFF_TOP)/vfe_top_SS.spef \
  $(HANDOFF_TOP)/vfe_top_FF.spef $(HANDOFF_SEQ) $(HANDOFF_TILE)/vfe_tile.lef $(HANDOFF_TILE)/vfe_tile_SS.lib $(HANDOFF_TILE)/vfe_tile_FF.lib \
  flow/common/handoff_timing.tcl flow/common/handoff_session.tcl
	rm -f $(HANDOFF_LOGS)/vfe_top/$*_setup.txt $(HANDOFF_LOGS)/vfe_top/$*_hold.txt
	$(call handoff_timing,vfe_top,$*,setup,SS,$(call HANDOFF_TOP_LIBS,SS))
	$(call handoff_timing,vfe_top,$*,hold,FF,$(call HANDOFF_TOP_LIBS,FF))
	cat $(HANDOFF_LOGS)/vfe_top/$*_setup.txt $(HANDOFF_LOGS)/vfe_top/$*_hold.txt > $@
	cat $@

# faults
# Each broken copy of the tile's functional SDC must fail the check, and a file with no clock
# must stop the timing session too.
HANDOFF_FAULTS = $(HANDOFF_LOGS)/faults

handoff-faults: $(HANDOFF_TILE)/vfe_tile_func_SS.sdc $(HANDOFF_TILE)/vfe_tile.v $(HANDOFF_TILE)/vfe_tile_SS.spef $(HANDOFF_SEQ)
	mkdir -p $(HANDOFF_FAULTS)
	grep -v 'when : "(ENA) + (!ENA \* SE)"' $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib > $(HANDOFF_FAULTS)/no_condition.lib
	! python3 scripts/handoff.py clock-gate-lib $(HANDOFF_FAULTS)/no_condition.lib $(HANDOFF_FAULTS)/no_condition_out.lib
	test ! -e $(HANDOFF_FAULTS)/no_condition_out.lib
	sed '3a source /opt/signoff/sdc.tcl' $< > $(HANDOFF_FAULTS)/source.sdc
	grep -v '^create_clock' $< > $(HANDOFF_FAULTS)/no_clock.sdc
	sed '0,/^set_input_delay [0-9.]*/s//set_input_delay $$budget/' $< > $(HANDOFF_FAULTS)/variable.sdc
	sed '0,/^set_driving_cell /s//set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 /' $< > $(HANDOFF_FAULTS)/library.sdc
	grep -v '^set_propagated_clock' $< > $(HANDOFF_FAULTS)/ideal.sdc
	for fault in source no_clock variable library ideal; do \
	  ! python3 scripts/handoff.py check-sdc $(HANDOFF_FAULTS)/$$fault.sdc > $(HANDOFF_FAULTS)/$$fault.log || exit 1; \
	  grep -E "^  |FAIL" $(HANDOFF_FAULTS)/$$fault.log | head -3; \
	done
	! LAYOUT_BLOCK=vfe_tile LAYOUT_BUILD=$(HANDOFF_FAULTS) LAYOUT_SEQ_DIR=$(HANDOFF_LIBERTY) LAYOUT_CORNERS=SS LAYOUT_CHECK=setup \
	  LAYOUT_NETLIST=$(HANDOFF_TILE)/vfe_tile.v LAYOUT_SPEF=$(HANDOFF_TILE)/vfe_tile_SS.spef \
	  LAYOUT_SDC=$(HANDOFF_FAULTS)/no_clock.sdc LAYOUT_REPORT=$(HANDOFF_FAULTS)/no_clock.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_TIMER) flow/common/handoff_timing.tcl > $(HANDOFF_FAULTS)/no_clock_timing.log 2>&1
	test ! -e $(HANDOFF_FAULTS)/no_clock.txt
	grep "handoff: .* defines no clock" $(HANDOFF_FAULTS)/no_clock_timing.log
	@echo "handoff-faults: a sequential library whose clock gates lack the condition, 5 broken SDC files and a session without clocks, each failed"

handoff-faults: private LAYOUT_THREADS = $(HANDOFF_THREADS)

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
