# Galatia-IQ implementation flow

TOP      := galatia_iq
BUILD    ?= build/flow
THREADS  := 8

# Speed grade
# The layout is built at the 1.0 GHz grade. GRADE=900mhz builds it at release 1.3's
# grade. The constraints take the period and port budgets from constraints/grade.tcl,
# and the bench runs take the core period from the grade's design list.
GRADE ?= 1ghz
DESIGN_LIST := $(if $(filter 1ghz,$(GRADE)),design_1ghz.json,design.json)
CORE_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_LIST)'))['clocks'][0]['period_ns'])")
GRADE_TCL := constraints/grade.tcl
export GRADE

# Sign-off configuration of the grade
# The reports after sign-off read the parasitics, drop results and figures of the
# configuration whose grade the layout is built at.
GRADE_SIGNOFF := $(TOP)$(if $(filter 1ghz,$(GRADE)),_1ghz)

RTL      ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_LIST)'))['files']))")
FLOW_SDC ?= constraints/flow.sdc
FUNC_SDC ?= constraints/func.sdc
export FLOW_CONFIG := flow/config.tcl
export THREADS FLOW_SDC FUNC_SDC

include tools/tools.mk

STAGES := synth floorplan grid ir replace global spares scan place report cts route recover trim final
.PHONY: $(STAGES) ci-flow check-floorplan clock-spread FORCE
.DELETE_ON_ERROR:

# Hash stage inputs
# A stage is redone when the content of its inputs or the grade changes, not their dates,
# so each keeps a hash of them that is rewritten only when it differs.
define input_hash
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS) grade $(GRADE)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LOAD := flow/load.tcl $(FLOW_CONFIG)

# Synthesize
$(BUILD)/synth/inputs.sha256: FORCE $(RTL) $(FLOW_SDC) $(GRADE_TCL) tools/synth.tcl $(FLOW_CONFIG)
	$(call input_hash)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	@echo "flow: synthesis"
	RTL_FILES="$(RTL)" $(call synthesize,$(@D))
	@grep -h 'FLOW-040' $(@D)/synth.log

# Plan floor
$(BUILD)/floorplan/inputs.sha256: FORCE $(BUILD)/synth/$(TOP).v $(FLOW_SDC) $(GRADE_TCL) flow/floorplan.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	@echo "flow: floorplan"
	NETLIST=$(BUILD)/synth/$(TOP).v $(call layout,flow/floorplan.tcl,$(@D))
	@grep -h '^flow:' $(@D)/floorplan.log | grep -v 'macro '

# Build power grid
$(BUILD)/grid/inputs.sha256: FORCE $(BUILD)/floorplan/$(TOP).odb flow/grid.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/grid/$(TOP).odb: $(BUILD)/grid/inputs.sha256
	@echo "flow: power grid"
	IN_DB=$(BUILD)/floorplan/$(TOP).odb $(call layout,flow/grid.tcl,$(@D))

# Estimate drop
$(BUILD)/ir/inputs.sha256: FORCE $(BUILD)/grid/$(TOP).odb $(FLOW_SDC) $(GRADE_TCL) flow/ir.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/ir/ir.rpt: $(BUILD)/ir/inputs.sha256
	@echo "flow: drop estimate"
	IN_DB=$(BUILD)/grid/$(TOP).odb $(call layout,flow/ir.tcl,$(@D))
	@grep -h '^flow: worst' $(@D)/ir.log

# Replace scan flops
$(BUILD)/replace/inputs.sha256: FORCE $(BUILD)/grid/$(TOP).odb flow/replace.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/replace/$(TOP).odb: $(BUILD)/replace/inputs.sha256
	@echo "flow: scan flop replacement"
	IN_DB=$(BUILD)/grid/$(TOP).odb $(call layout,flow/replace.tcl,$(@D))
	@grep -h '^flow:' $(@D)/replace.log

# Place globally
$(BUILD)/global/inputs.sha256: FORCE $(BUILD)/replace/$(TOP).odb $(FLOW_SDC) $(GRADE_TCL) flow/global.tcl tools/hooks.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/global/$(TOP).odb: $(BUILD)/global/inputs.sha256
	@echo "flow: global placement"
	IN_DB=$(BUILD)/replace/$(TOP).odb SCAN_CHAINS=$(BUILD)/replace/chains.tcl $(call layout,flow/global.tcl,$(@D))
	@grep -h 'worst slack' $(@D)/global.log

# Place spare cells
$(BUILD)/spares/inputs.sha256: FORCE $(BUILD)/global/$(TOP).odb flow/spares.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/spares/$(TOP).odb: $(BUILD)/spares/inputs.sha256
	@echo "flow: spare cells"
	IN_DB=$(BUILD)/global/$(TOP).odb $(call layout,flow/spares.tcl,$(@D))
	@grep -h '^flow:' $(@D)/spares.log

# Stitch scan chains
$(BUILD)/scan/inputs.sha256: FORCE $(BUILD)/spares/$(TOP).odb flow/scan.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha256
	@echo "flow: scan stitching"
	IN_DB=$(BUILD)/spares/$(TOP).odb $(call layout,flow/scan.tcl,$(@D))
	@grep -h '^flow:' $(@D)/scan.log

# Place in detail
$(BUILD)/place/inputs.sha256: FORCE $(BUILD)/scan/$(TOP).odb $(FLOW_SDC) $(GRADE_TCL) flow/place.tcl tools/hooks.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	@echo "flow: detailed placement"
	IN_DB=$(BUILD)/scan/$(TOP).odb SCAN_CHAINS=$(BUILD)/scan/chains.tcl $(call layout,flow/place.tcl,$(@D))
	@grep -h 'worst slack\|Design area' $(@D)/place.log

# Report functional timing
$(BUILD)/report/inputs.sha256: FORCE $(BUILD)/place/$(TOP).odb $(FUNC_SDC) $(GRADE_TCL) flow/report.tcl tools/hooks.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/report/timing.rpt: $(BUILD)/report/inputs.sha256
	@echo "flow: timing report"
	IN_DB=$(BUILD)/place/$(TOP).odb $(call layout,flow/report.tcl,$(@D))
	@grep -h '^flow:' $(@D)/report.log

# Build clock trees and repair
$(BUILD)/cts/inputs.sha256: FORCE $(BUILD)/place/$(TOP).odb $(FLOW_SDC) $(GRADE_TCL) flow/cts.tcl tools/hooks.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	@echo "flow: clock tree and repair"
	IN_DB=$(BUILD)/place/$(TOP).odb SCAN_CHAINS=$(BUILD)/scan/chains.tcl $(call layout,flow/cts.tcl,$(@D))
	@grep -h '^flow:\|worst slack\|Design area' $(@D)/cts.log

# Route
$(BUILD)/route/inputs.sha256: FORCE $(BUILD)/cts/$(TOP).odb $(FLOW_SDC) $(GRADE_TCL) flow/route.tcl tools/hooks.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256
	@echo "flow: routing"
	IN_DB=$(BUILD)/cts/$(TOP).odb SCAN_CHAINS=$(BUILD)/scan/chains.tcl $(call layout,flow/route.tcl,$(@D))
	@grep -h '^flow:\|worst slack\|overflow' $(@D)/route.log

# Recover threshold voltage
$(BUILD)/recover/inputs.sha256: FORCE $(BUILD)/route/$(TOP).odb $(FLOW_SDC) $(GRADE_TCL) flow/vt_recovery.tcl tools/hooks.tcl $(LOAD)
	$(call input_hash)
$(BUILD)/recover/$(TOP).odb: $(BUILD)/recover/inputs.sha256
	@echo "flow: threshold recovery"
	IN_DB=$(BUILD)/route/$(TOP).odb $(call layout,flow/vt_recovery.tcl,$(@D))
	@grep -h '^flow:' $(@D)/vt_recovery.log | tail -12

# Trim clock arrivals
# The layout is extracted as the sign-off command does, and the clock arrival check
# measures every clock in its mode at both corners against the specification's figures.
# Clocks that come early get delay cells at their ports, and the check runs again on the
# result, which make signoff judges.
TRIM := $(BUILD)/trim
define measure_arrivals
	@mkdir -p $(2)
	FINAL_DEF=$(1) SPEF=$(2)/extracted.spef $(call layout,flow/handoff_extract.tcl,$(2)) || \
	  { tail -20 $(2)/handoff_extract.log; exit 1; }
	-@$(MAKE) --no-print-directory check-clock-arrival ARRIVAL_DEF=$(1) ARRIVAL_SPEF_SS=$(2)/extracted.spef \
	  ARRIVAL_SPEF_FF=$(2)/extracted.spef ARRIVAL_CHAINS=$(BUILD)/scan/chains.tcl CHECKS_DIR=$(2) | grep '^clock_arrival:\|^PASS\|^FAIL'
	@test $$(grep -vc '^#' $(2)/clock_arrival/figures.txt) -eq 12 || { echo "flow: clock arrivals missing in $(2)"; exit 1; }
endef
$(TRIM)/inputs.sha256: FORCE $(BUILD)/recover/$(TOP).odb $(FLOW_SDC) $(GRADE_TCL) $(FUNC_SDC) constraints/shift.sdc \
  flow/trim.tcl flow/handoff_extract.tcl scripts/clock_arrival.tcl doc/specification.rst tools/hooks.tcl $(LOAD)
	$(call input_hash)
$(TRIM)/$(TOP).odb: $(TRIM)/inputs.sha256
	@echo "flow: clock arrival trim"
	$(call measure_arrivals,$(BUILD)/recover/$(TOP).def,$(TRIM)/before)
	IN_DB=$(BUILD)/recover/$(TOP).odb SPEF=$(TRIM)/before/extracted.spef MEASURED=$(TRIM)/before/clock_arrival/figures.txt \
	  $(call layout,flow/trim.tcl,$(@D))
	@grep -h '^flow:' $(@D)/trim.log
	$(call measure_arrivals,$(@D)/$(TOP).def,$(TRIM)/after)

# Write final views
FINAL := $(BUILD)/final
$(FINAL)/inputs.sha256: FORCE $(TRIM)/$(TOP).odb flow/final.tcl flow/timing.tcl scripts/def_to_gds.py $(LOAD)
	$(call input_hash)
$(FINAL)/$(TOP).gds: $(FINAL)/inputs.sha256
	@echo "flow: final views"
	IN_DB=$(TRIM)/$(TOP).odb $(call layout,flow/final.tcl,$(@D))
	@grep -h '^flow:' $(@D)/final.log
	$(PYTHON_EXE) scripts/def_to_gds.py $(@D)/$(TOP).def $(@D)/unchecked.gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -h '^gds' $(@D)/gds.log
	@mv $(@D)/unchecked.gds $@

# Time each mode and corner
# The final views are timed in the sign-off modes, one corner a session.
MODES := func shift
$(FINAL)/timing_%.rpt: $(FINAL)/$(TOP).gds flow/timing.tcl $(FUNC_SDC) $(GRADE_TCL) constraints/shift.sdc
	@mkdir -p $(@D)/timing_$*
	@for mode in $(MODES); do \
	  echo "flow: final timing, $$mode mode, $* corner"; \
	  IN_DB=$(FINAL)/$(TOP).odb CORNER=$* TIMING_SDC=constraints/$$mode.sdc SCAN_CHAINS=$(BUILD)/scan/chains.tcl \
	    $(call layout,flow/timing.tcl,$(@D)/timing_$*) || exit 1; \
	  grep -h '^flow:' $(@D)/timing_$*/timing.log; \
	done
	@cat $(@D)/timing_$*/timing_*_$*.rpt > $@

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
grid: $(BUILD)/grid/$(TOP).odb
ir: $(BUILD)/ir/ir.rpt
replace: $(BUILD)/replace/$(TOP).odb
global: $(BUILD)/global/$(TOP).odb
spares: $(BUILD)/spares/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb $(BUILD)/report/timing.rpt $(BUILD)/ir/ir.rpt
report: $(BUILD)/report/timing.rpt
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
recover: $(BUILD)/recover/$(TOP).odb
trim: $(TRIM)/$(TOP).odb
final: $(FINAL)/$(TOP).gds $(FINAL)/timing_slow.rpt $(FINAL)/timing_fast.rpt

# Check floorplan targets
# CHECK_DB names another database than the placed one.
CHECK_DB ?= $(BUILD)/place/$(TOP).odb
check-floorplan: $(CHECK_DB)
	@mkdir -p $(BUILD)/check
	@IN_DB=$< FLOORPLAN_REPORT=$(BUILD)/floorplan/floorplan.rpt $(call layout,scripts/check_floorplan.tcl,$(BUILD)/check); \
	  status=$$?; grep -h '^check' $(BUILD)/check/check_floorplan.log; exit $$status

# Run flow checks
# The flow runs through global placement and stitching, then its checks and the equivalence check.
ci-flow: $(BUILD)/scan/$(TOP).odb
	@echo "flow: checks after stitching"
	@mkdir -p $(BUILD)/ci_check
	IN_DB=$< SCAN_CHAINS=$(BUILD)/scan/chains.tcl $(call layout,flow/ci_check.tcl,$(BUILD)/ci_check) || \
	  { grep -h '^flow:' $(BUILD)/ci_check/ci_check.log; exit 1; }
	@grep -h '^flow:' $(BUILD)/ci_check/ci_check.log
	@$(call equivalence,$(BUILD)/scan/$(TOP).eq.v,$(BUILD)/equivalence)

# Check clock group spread
# SPREAD_DB names another database than the one after the tree.
SPREAD_DB ?= $(BUILD)/cts/$(TOP).odb
clock-spread: $(SPREAD_DB)
	@mkdir -p $(BUILD)/clock
	@for corner in slow fast; do \
	  IN_DB=$< CORNER=$$corner $(call layout,scripts/clock_spread.tcl,$(BUILD)/clock); status=$$?; \
	  grep -h '^clock\|^PASS\|^FAIL' $(BUILD)/clock/clock_spread.log; [ $$status -eq 0 ] || exit $$status; \
	done

include scripts/checks.mk
include scripts/pictures.mk
include flow/handoff.mk
include flow/bumps.mk
include scripts/reports.mk
include scripts/activity.mk
include scripts/density.mk
include scripts/frozen.mk

# Continuous integration
# Lock, design and bench of both grades, with coverage and mutants once at the grade of
# release 1.3, the directed tests and the named mutants, the flow through placement at
# the 1.0 GHz grade with its checks and the equivalence proof, the floorplan targets, and
# the early sign-off of the placed design in both configurations.
SIGNOFF_CONFIG      := signoff/$(TOP).toml
SIGNOFF_CONFIG_1GHZ := signoff/$(TOP)_1ghz.toml
SIGNOFF_JOBS        ?= 8

ci:
	@echo "ci: bench, coverage and mutants at 900 MHz"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench
	@echo "ci: bench at 1.0 GHz"
	signoff run $(SIGNOFF_CONFIG_1GHZ) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench_1ghz
	@echo "ci: directed tests and named mutants at the $(GRADE) grade"
	$(MAKE) named-mutants-negative
	@echo "ci: flow through placement at the $(GRADE) grade"
	$(MAKE) place ci-flow check-floorplan
	@echo "ci: early sign-off of the placed design"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early
	signoff run $(SIGNOFF_CONFIG_1GHZ) --early $(BUILD)/place/$(TOP).def -j $(SIGNOFF_JOBS) --out build/signoff/ci_early_1ghz

# Sign off
# Rebuilds every stage to GDS and the hand-off views, which the sign-off command
# compares with the committed ones, and release 1.1's floorplan, to which it holds
# the pins and outline. Then it runs the command in both configurations, the
# project's own checks on the final layout, the named mutants, and last the reports
# that read the command's parasitics and drop results. Every step runs even when an
# earlier one fails, so that one run lists every miss, and the target fails at the end.
signoff: final bumps frozen-start
	$(MAKE) handoff
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG_1GHZ) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -k checks clock-spread SPREAD_DB=$(FINAL)/$(TOP).odb SCAN_NETLIST=$(FINAL)/$(TOP).v \
	    SLVT_DESIGN=$(FINAL)/$(TOP).def IR_DB=$(FINAL)/$(TOP).odb ARRIVAL_DEF=$(FINAL)/$(TOP).def \
	    ARRIVAL_SPEF_SS=$(HANDOFF)/$(TOP)_ss.spef ARRIVAL_SPEF_FF=$(HANDOFF)/$(TOP)_ff.spef || status=1; \
	  $(MAKE) named-mutants-negative || status=1; \
	  $(MAKE) -k handoff-reports handoff-negative cell-growth hold-causes path-summary pictures || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: a step failed, listed above"; fi; \
	  exit $$status

# Release
# Runs the sign-off command at its release bars on the build that make signoff left,
# which also plants the faults of the project's own checks.
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS)
	signoff run $(SIGNOFF_CONFIG_1GHZ) --release -j $(SIGNOFF_JOBS)
.PHONY: ci signoff release
