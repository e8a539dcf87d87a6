# Layout reports

REPORTS_DIR    ?= build/reports
SPEF           ?= build/signoff/$(GRADE_SIGNOFF)/parasitics/SS.spef
SIGNOFF_REPORT ?= build/signoff/$(GRADE_SIGNOFF)/report.json
GROWTH_STAGES  := replace global spares scan place cts route recover trim final
GROWTH_MACRO    = $(shell echo 'source $(FLOW_CONFIG); puts $$flow(macro)' | tclsh)
GROWTH_DIR      = $(REPORTS_DIR)/growth

.PHONY: cell-growth shift-hold hold-causes path-summary cell-growth-negative

# Pin thread count
cell-growth shift-hold hold-causes path-summary: THREADS = 4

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

# Break functional hold buffers down by cause
# The sign-off's fast parasitics serve the final layout, the final timing's fast SPEF file
# serves any other, and HOLD_SPEF= estimates wires from placement. The counts are checked
# against those of make cell-growth, which must have run on the same layout. The report
# ends with the registers that capture each input interface, timed against the register
# that the port budgets count from.
HOLD_DB   ?= $(FINAL)/$(TOP).odb
HOLD_SPEF ?= $(firstword $(wildcard $(if $(filter $(FINAL)/$(TOP).odb,$(HOLD_DB)),$(dir $(SPEF))FF.spef) \
  $(dir $(HOLD_DB))timing_fast/$(TOP).spef))
HOLD_DIR   = $(REPORTS_DIR)/hold_causes

hold-causes:
	@mkdir -p $(HOLD_DIR)
	@echo "hold_causes: $(HOLD_DB) at the fast corner, wires from $(or $(HOLD_SPEF),placement)"
	@IN_DB=$(HOLD_DB) SPEF=$(HOLD_SPEF) SDC=$(FUNC_SDC) CELL_LIST=$(GROWTH_DIR)/final/cells.txt \
	  GROWTH_REPORT=$(REPORTS_DIR)/cell_growth.rpt SHIFT_HOLD_REPORT=$(REPORTS_DIR)/shift_hold.rpt \
	  REPORT=$(HOLD_DIR)/hold_causes.rpt LIST=$(HOLD_DIR)/hold_causes.txt \
	  $(call layout,scripts/hold_causes.tcl,$(HOLD_DIR)) || \
	  { grep -v 'STA-1122' $(HOLD_DIR)/hold_causes.out | tail -20; echo "hold_causes: FAIL"; exit 1; }
	@grep -h '^hold_causes:' $(HOLD_DIR)/hold_causes.log
	@cat $(HOLD_DIR)/hold_causes.rpt

# Reject a cell of no class
cell-growth-negative:
	@if python3 scripts/cell_growth.py --synth tests/cases/growth_synth.v --macro $(GROWTH_MACRO) \
	  --stage final=tests/cases/growth_unknown.def; then echo "growth: a cell of no class passed"; exit 1; fi

# Report worst paths by class
# The final netlist is timed with the sign-off's wires. PATHS_DB names a placed database
# instead, which the layout tool times with wires estimated from placement, as the flow's
# timing report does. The report's header names the grade, which GRADE selects.
PATHS_NETLIST ?= $(BUILD)/final/$(TOP).v
PATHS_SPEF    ?= $(SPEF)
PATHS_DB      ?=
PATHS_DIR      = $(REPORTS_DIR)/paths
PATHS_OUTPUTS  = REPORT=$(REPORTS_DIR)/path_summary.txt FULL_REPORT=$(REPORTS_DIR)/path_summary_full.txt SDC=$(FUNC_SDC)

path-summary:
	@mkdir -p $(PATHS_DIR)
ifeq ($(PATHS_DB),)
	@FLOW_CONFIG=$(FLOW_CONFIG) NETLIST=$(PATHS_NETLIST) SPEF=$(PATHS_SPEF) $(PATHS_OUTPUTS) \
	  sta -threads $(THREADS) -no_splash -exit scripts/path_summary.tcl > $(PATHS_DIR)/path_summary.log 2>&1 || \
	  { grep -v 'Warning 1212' $(PATHS_DIR)/path_summary.log | tail -20; echo "FAIL path_summary"; exit 1; }
else
	@IN_DB=$(PATHS_DB) $(PATHS_OUTPUTS) $(call layout,scripts/path_summary.tcl,$(PATHS_DIR)) || \
	  { grep -v 'STA-1122\|^read \|INFO' $(PATHS_DIR)/path_summary.out | tail -20; echo "FAIL path_summary"; exit 1; }
endif
	@grep -h '^paths:' $(PATHS_DIR)/path_summary.log
	@cat $(REPORTS_DIR)/path_summary.txt
