# Layout reports

REPORTS_DIR    ?= build/reports
SPEF           ?= build/signoff/$(TOP)/parasitics/SS.spef
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
GROWTH_STAGES  := replace global scan place cts route final
GROWTH_MACRO    = $(shell echo 'source $(FLOW_CONFIG); puts $$flow(macro)' | tclsh)
GROWTH_DIR      = $(REPORTS_DIR)/growth

.PHONY: cell-growth shift-hold cell-growth-negative

# Pin thread count
cell-growth shift-hold: THREADS = 4

# Count cells by stage and kind
# Every stage keeps a database, and the replacement and stitching stages keep nothing
# else, so the layout tool lists the cells of each. SIGNOFF_REPORT= leaves out the
# comparison with the sign-off figures.
define count_cells
	@echo "growth: cells of $(BUILD), stages $(GROWTH_STAGES)"
	@for stage in $(GROWTH_STAGES); do \
	  mkdir -p $(GROWTH_DIR)/$$stage; \
	  IN_DB=$(BUILD)/$$stage/$(TOP).odb CELL_LIST=$(GROWTH_DIR)/$$stage/cells.txt \
	    $(call layout,scripts/cell_growth.tcl,$(GROWTH_DIR)/$$stage) || \
	    { tail -5 $(GROWTH_DIR)/$$stage/cell_growth.out; echo "growth: FAIL no cell list of $$stage"; exit 1; }; \
	  grep -h '^growth:' $(GROWTH_DIR)/$$stage/cell_growth.out; \
	done
	python3 scripts/cell_growth.py --synth $(BUILD)/synth/$(TOP).v --macro $(GROWTH_MACRO) \
	  $(foreach stage,$(GROWTH_STAGES),--stage $(stage)=$(GROWTH_DIR)/$(stage)/cells.txt) \
	  $(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT) --final-def $(BUILD)/final/$(TOP).def) \
	  --out $(REPORTS_DIR)/cell_growth.rpt --rst $(REPORTS_DIR)/cell_growth.rst
endef

# Time shift hold buffers in functional mode
define time_shift_hold
	@mkdir -p $(REPORTS_DIR)/shift_hold
	@echo "shift_hold: functional setup at SS on $(BUILD)/final/$(TOP).v with $(SPEF)"
	@FLOW_CONFIG=$(FLOW_CONFIG) NETLIST=$(BUILD)/final/$(TOP).v SPEF=$(SPEF) SDC=$(FUNC_SDC) \
	  REPORT=$(REPORTS_DIR)/shift_hold.rpt TABLE=$(REPORTS_DIR)/shift_hold.rst \
	  sta -threads $(THREADS) -no_splash -exit scripts/shift_hold.tcl > $(REPORTS_DIR)/shift_hold/sta.log 2>&1 || \
	  { grep -v 'Warning 1212' $(REPORTS_DIR)/shift_hold/sta.log | tail -20; echo "shift_hold: FAIL"; exit 1; }
	@grep -h '^shift_hold:\|^worst slack' $(REPORTS_DIR)/shift_hold/sta.log
	@cat $(REPORTS_DIR)/shift_hold.rst
	@sed -n '/^worst setup through/,$$p' $(REPORTS_DIR)/shift_hold.rpt
	@echo "shift_hold: every buffer is listed in $(REPORTS_DIR)/shift_hold.rpt"
endef

cell-growth:
	$(count_cells)
	$(time_shift_hold)

shift-hold:
	$(time_shift_hold)

# Reject a cell of no class
cell-growth-negative:
	@if python3 scripts/cell_growth.py --synth tests/cases/growth_synth.v --macro $(GROWTH_MACRO) \
	  --stage final=tests/cases/growth_unknown.def; then echo "growth: a cell of no class passed"; exit 1; fi
