# Drop-in check of the 1,200 MHz top

# Keep these paths out of $(BUILD), because the check reads both grades whatever GRADE is.
DROPIN_CHECKS = build/checks/dropin
DROPIN_FAULTS = $(DROPIN_CHECKS)/faults
DROPIN_REFERENCE ?= tests/cases/dropin/vfe_top_release_1.1.lef
DROPIN_CANDIDATE ?= build/grade_1200/vfe_top/final/vfe_top.lef
DROPIN_COMPARE = python3 scripts/compare_lefs.py --macro vfe_top

# Faults and the FAIL line that each must give
DROPIN_MOVED_PIN = m_axis_tdata[3]
DROPIN_LAYER_PIN = reg_addr[0]
DROPIN_RENAMED_PIN = s_axis_tdata[0]
DROPIN_REMOVED_PIN = reg_irq
DROPIN_EXPECT_pin-moved = ^FAIL pin m_axis_tdata\[3\]: M[0-9]+ rect \([^)]*\) moved to \([^)]*\)$$
DROPIN_EXPECT_pin-layer = ^FAIL pin reg_addr\[0\]: M[0-9]+ rect \([^)]*\) moved to layer M[0-9]+$$
DROPIN_EXPECT_pin-renamed = ^FAIL pin s_axis_tdata\[0\]: renamed to s_axis_tdata_0$$
DROPIN_EXPECT_pin-removed = ^FAIL pin reg_irq: missing in candidate$$
DROPIN_EXPECT_size = ^FAIL macro vfe_top: SIZE [0-9.]+ BY [0-9.]+ changed to [0-9.]+ BY [0-9.]+$$
DROPIN_EXPECT_obs-layer = ^FAIL obs: layer M9 missing in candidate$$
DROPIN_EXPECT_no-macro = ^FAIL candidate: no MACRO vfe_top in
DROPIN_EXPECT_no-pins = ^FAIL candidate: MACRO vfe_top in .* has no pins$$
DROPIN_EXPECT_truncated = ^FAIL candidate: .*: unexpected end of file$$
DROPIN_EXPECT_absent = ^FAIL candidate: cannot read
DROPIN_FAULT_KINDS = pin-moved pin-layer pin-renamed pin-removed size obs-layer no-macro no-pins truncated absent
DROPIN_FAULT_LOGS = $(foreach kind,$(DROPIN_FAULT_KINDS),$(DROPIN_FAULTS)/$(kind).log)

.PHONY: check-dropin check-dropin-faults dropin-reference

# The check reads the layouts that exist and builds neither, so that it never starts a layout run.
check-dropin:
	mkdir -p $(DROPIN_CHECKS)
	$(DROPIN_COMPARE) $(DROPIN_REFERENCE) $(DROPIN_CANDIDATE) > $(DROPIN_CHECKS)/compare.log 2>&1; status=$$?; \
	  cat $(DROPIN_CHECKS)/compare.log; exit $$status

check-dropin-faults: $(DROPIN_FAULTS)/unchanged.log $(DROPIN_FAULT_LOGS)
	@echo "check-dropin-faults: $(words $(DROPIN_FAULT_LOGS)) faults, each failed with its own FAIL line, and the unchanged copy passed"

# Fail early on a missing reference, and write every copy again on each run so that none is older than the reference.
dropin-reference:
	@test -f $(DROPIN_REFERENCE) || { echo "check-dropin-faults: no reference LEF $(DROPIN_REFERENCE)"; false; }
	mkdir -p $(DROPIN_FAULTS)

$(DROPIN_FAULTS)/unchanged.log: $(DROPIN_FAULTS)/unchanged.lef scripts/compare_lefs.py
	$(DROPIN_COMPARE) $(DROPIN_REFERENCE) $< > $@.run 2>&1 || { cat $@.run; false; }
	grep "^PASS " $@.run
	mv $@.run $@

$(DROPIN_FAULTS)/%.log: $(DROPIN_FAULTS)/%.lef scripts/compare_lefs.py
	$(DROPIN_COMPARE) $(DROPIN_REFERENCE) $< > $@.run 2>&1; \
	  test $$? -ne 0 || { cat $@.run; echo "check-dropin-faults: fault $* passed the comparison"; false; }
	grep -E '$(DROPIN_EXPECT_$*)' $@.run || { cat $@.run; false; }
	mv $@.run $@

# Make the faulty copies
$(DROPIN_FAULTS)/unchanged.lef: dropin-reference
	cp $(DROPIN_REFERENCE) $@

# Shift the first rectangle of the pin by one M3 track (0.144 um) in x.
$(DROPIN_FAULTS)/pin-moved.lef: dropin-reference
	awk -v pin='$(DROPIN_MOVED_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && !done && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.144); $$4 = sprintf("%.3f", $$4 + 0.144); done = 1 } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print }' $(DROPIN_REFERENCE) > $@

$(DROPIN_FAULTS)/pin-layer.lef: dropin-reference
	awk -v pin='$(DROPIN_LAYER_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "LAYER" { $$2 = ($$2 == "M3") ? "M5" : "M3" } \
	  $$1 == "END" && $$2 == pin { inside = 0 } { print }' $(DROPIN_REFERENCE) > $@

$(DROPIN_FAULTS)/pin-renamed.lef: dropin-reference
	awk -v pin='$(DROPIN_RENAMED_PIN)' '($$1 == "PIN" || $$1 == "END") && $$2 == pin { $$2 = "s_axis_tdata_0" } { print }' \
	  $(DROPIN_REFERENCE) > $@

$(DROPIN_FAULTS)/pin-removed.lef: dropin-reference
	awk -v pin='$(DROPIN_REMOVED_PIN)' '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } \
	  $$1 == "END" && $$2 == pin { skip = 0 }' $(DROPIN_REFERENCE) > $@

$(DROPIN_FAULTS)/size.lef: dropin-reference
	awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 0.216) } { print }' $(DROPIN_REFERENCE) > $@

$(DROPIN_FAULTS)/obs-layer.lef: dropin-reference
	awk '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { skip = ($$2 == "M9") } \
	  inside && $$1 == "END" { inside = 0; skip = 0 } !skip { print }' $(DROPIN_REFERENCE) > $@

$(DROPIN_FAULTS)/no-macro.lef: dropin-reference
	awk '($$1 == "MACRO" || $$1 == "END") && $$2 == "vfe_top" { $$2 = "vfe_top_other" } { print }' $(DROPIN_REFERENCE) > $@

$(DROPIN_FAULTS)/no-pins.lef: dropin-reference
	awk '$$1 == "PIN" { skip = 1; name = $$2 } !skip { print } $$1 == "END" && $$2 == name { skip = 0 }' \
	  $(DROPIN_REFERENCE) > $@

$(DROPIN_FAULTS)/truncated.lef: dropin-reference
	head -n 1000 $(DROPIN_REFERENCE) > $@

# Leave this copy unwritten, so that the comparison meets a missing file.
$(DROPIN_FAULTS)/absent.lef: dropin-reference
	rm -f $@
