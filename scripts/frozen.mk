# Release 1.1 floorplan

FROZEN_COMMIT := 238ab63
FROZEN_DIR    := build/frozen
FROZEN_TREE   := $(FROZEN_DIR)/release11
FROZEN_STAMP  := $(FROZEN_DIR)/$(FROZEN_COMMIT).stamp

.PHONY: frozen-start

frozen-start: $(FROZEN_STAMP)

# Build the released floorplan
# Only the stamp is checked, because the commit is fixed. The exported tree runs its own
# Makefile, with BUILD and THREADS given again to keep a caller's settings out of it.
$(FROZEN_STAMP):
	@git cat-file -e '$(FROZEN_COMMIT)^{commit}' 2>/dev/null || \
	  { echo "frozen: FAIL, commit $(FROZEN_COMMIT) of release 1.1 is not in this clone (a shallow clone lacks it)"; exit 1; }

	@echo "frozen: exporting $(FROZEN_COMMIT) to $(FROZEN_TREE)"
	rm -rf $(FROZEN_TREE) $(FROZEN_DIR)/*.stamp
	mkdir -p $(FROZEN_TREE)/build
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_TREE)

	@echo "frozen: synthesis and floorplan of release 1.1"
	$(MAKE) --no-print-directory -C $(FROZEN_TREE) floorplan BUILD=build/flow THREADS=$(THREADS)

	cp $(FROZEN_TREE)/build/flow/floorplan/$(TOP).def $(FROZEN_TREE)/build/flow/floorplan/$(TOP).odb $(FROZEN_DIR)/
	@echo "frozen: start layout in $(FROZEN_DIR)/$(TOP).def"
	@touch $@
