# Floorplan and scan target checks

TARGET_CHECKS = $(BUILD)/checks/targets
TARGET_CHECK = $(PICTURE) -python scripts/check_floorplan.py
TARGET_TILE = $(BUILD)/vfe_tile
TARGET_TOP = $(BUILD)/vfe_top
TARGET_TILE_PLACED ?= $(TARGET_TILE)/4_global.def
TARGET_TILE_ROUTED ?= $(TARGET_TILE)/final/vfe_tile.def
TARGET_TOP_PLACED ?= $(TARGET_TOP)/5_place.def
TARGET_TOP_ROUTED ?= $(TARGET_TOP)/final/vfe_top.def

# The chains are ordered again by clock leaf once the tree is built, so a routed layout is read
# with that order.
TARGET_TILE_CHAINS = --chains $(TARGET_TILE)/reports/scan_chains_by_leaf.txt
TARGET_TOP_CHAINS = --chains $(TARGET_TOP)/reports/scan_chains_by_leaf.txt

# Faults that each break one item of a copy of a level's layout
TARGET_FAULTS_TILE = slvt-placed utilisation outline aspect pin-sides pin-layers routing-layers \
  chain-links chain-clocks chain-cover
TARGET_FAULTS_TOP = slvt-placed outline aspect tile-array channels keep-out pin-sides pin-layers macro-orientation \
  macro-grid line-buffers east-column routing-layers chain-links chain-clocks chain-cover tile-chains
TARGET_FAULT_LOGS = $(foreach kind,$(TARGET_FAULTS_TILE) slvt-netlist unreadable,$(TARGET_CHECKS)/faults/vfe_tile_$(kind).log) \
  $(foreach kind,$(TARGET_FAULTS_TOP),$(TARGET_CHECKS)/faults/vfe_top_$(kind).log)

.PHONY: check-targets check-targets-tile check-targets-top check-targets-faults

check-targets: check-targets-tile check-targets-top

# Run the check on one design: $(1) log name, $(2) level, $(3) layout folder, $(4) DEF, $(5) options.
define target_check
	mkdir -p $(TARGET_CHECKS)
	$(TARGET_CHECK) signoff/$(2)$(LEVEL_SUFFIX).toml $(3) $(4) $(5) > $(TARGET_CHECKS)/$(1).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|check_floorplan:)" $(TARGET_CHECKS)/$(1).log; exit $$status
endef

# The checks read the layouts that exist and build none, so that they never start a layout run.
# A missing DEF fails its check.
check-targets-tile:
	$(call target_check,vfe_tile_placed,vfe_tile,$(TARGET_TILE),$(TARGET_TILE_PLACED))
	$(call target_check,vfe_tile_routed,vfe_tile,$(TARGET_TILE),$(TARGET_TILE_ROUTED),$(TARGET_TILE_CHAINS))

check-targets-top:
	$(call target_check,vfe_top_placed,vfe_top,$(TARGET_TOP),$(TARGET_TOP_PLACED))
	$(call target_check,vfe_top_routed,vfe_top,$(TARGET_TOP),$(TARGET_TOP_ROUTED),$(TARGET_TOP_CHAINS))

# Each fault must fail its own item, and the check must fail on what it cannot read.
check-targets-faults: $(TARGET_FAULT_LOGS)
	@echo "check-targets-faults: $(words $(TARGET_FAULT_LOGS)) faults, each failed its item"

$(TARGET_CHECKS)/faults/vfe_tile_%.log: scripts/check_floorplan.py
	mkdir -p $(@D)
	$(TARGET_CHECK) signoff/$(TILE_LEVEL).toml $(TARGET_TILE) $(TARGET_TILE_ROUTED) $(TARGET_TILE_CHAINS) --fault $* --write $(@:.log=.def) \
	  > $(@:.log=_write.log) 2>&1 || (tail -n 5 $(@:.log=_write.log); false)
	! $(TARGET_CHECK) signoff/$(TILE_LEVEL).toml $(TARGET_TILE) $(@:.log=.def) $(TARGET_TILE_CHAINS) --netlist $(TARGET_TILE_ROUTED:.def=.v) > $@.run 2>&1
	grep "^FAIL  $* " $@.run
	mv $@.run $@

$(TARGET_CHECKS)/faults/vfe_top_%.log: scripts/check_floorplan.py
	mkdir -p $(@D)
	$(TARGET_CHECK) signoff/$(TOP_LEVEL).toml $(TARGET_TOP) $(TARGET_TOP_PLACED) --fault $* --write $(@:.log=.def) \
	  > $(@:.log=_write.log) 2>&1 || (tail -n 5 $(@:.log=_write.log); false)
	! $(TARGET_CHECK) signoff/$(TOP_LEVEL).toml $(TARGET_TOP) $(@:.log=.def) --netlist $(TARGET_TOP_PLACED:.def=.v) > $@.run 2>&1
	grep "^FAIL  $* " $@.run
	mv $@.run $@

# Turn every LVT cell of a copy of the routed netlist into its SLVT twin.
$(TARGET_CHECKS)/faults/vfe_tile_slvt-netlist.log: scripts/cell_share.py
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(TARGET_TILE_ROUTED:.def=.v) > $(@:.log=.v)
	! python3 scripts/cell_share.py $(@:.log=.v) > $@.run 2>&1
	grep "SLVT share" $@.run
	mv $@.run $@

$(TARGET_CHECKS)/faults/vfe_tile_unreadable.log: scripts/check_floorplan.py
	mkdir -p $(@D)
	! $(TARGET_CHECK) signoff/$(TILE_LEVEL).toml $(TARGET_TILE) $(@D)/missing.def > $@.run 2>&1
	grep "^FAIL  read " $@.run
	! $(TARGET_CHECK) signoff/$(TILE_LEVEL).toml $(TARGET_TILE) $(TARGET_TILE_PLACED) --chains $(@D)/missing.txt >> $@.run 2>&1
	grep "^FAIL  scan " $@.run
	mv $@.run $@
