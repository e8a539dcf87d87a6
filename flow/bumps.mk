# Bump sources for sign-off

BUMPS    := signoff/$(TOP).bumps.toml
BUMPS_DB ?= $(FINAL)/$(TOP).odb
.PHONY: bumps

# Find the worst bump offsets
# The script writes the file only once every offset is solved, so a failed run leaves the
# previous sources in place.
$(BUMPS): $(FINAL)/$(TOP).gds scripts/bump_sources.tcl $(FUNC_SDC) $(LOAD)
	@echo "flow: bump sources from $(BUMPS_DB)"
	@mkdir -p $(BUILD)/bumps
	@IN_DB=$(BUMPS_DB) BUMPS_FILE=$@ $(call layout,scripts/bump_sources.tcl,$(BUILD)/bumps) || \
	  { tail -20 $(BUILD)/bumps/bump_sources.log; exit 1; }
	@grep -h '^bumps: worst\|^bumps: wrote' $(BUILD)/bumps/bump_sources.log

bumps: $(BUMPS)
