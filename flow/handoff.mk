# Hand-off views

TOP             ?= galatia_iq
BUILD           ?= build/flow
FINAL           ?= $(BUILD)/final
HANDOFF         ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1200
FLOW_CONFIG     ?= flow/config.tcl
FUNC_SDC        ?= constraints/func.sdc
SHIFT_SDC       ?= constraints/shift.sdc
SIGNOFF_OUT     ?= build/signoff/$(GRADE_SIGNOFF)
HANDOFF_CONFIG  ?= signoff/$(GRADE_SIGNOFF).toml
CHECKS_DIR      ?= build/checks
RUN             ?=
COMMIT          ?= $(shell git rev-parse --short HEAD 2>/dev/null)
export FLOW_CONFIG

ifeq ($(origin layout),undefined)
include tools/tools.mk
endif

HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOAD := flow/load.tcl $(FLOW_CONFIG)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_scan.txt $(HANDOFF_LIBS) \
  $(HANDOFF)/$(TOP)_ss.spef $(HANDOFF)/$(TOP)_ff.spef $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc \
  $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v
KIT_LEFS = $(shell echo 'source $(FLOW_CONFIG); puts "$$flow(tech_lef) $$flow(cell_lefs)"' | tclsh)

.PHONY: handoff handoff-reports handoff-negative views
.DELETE_ON_ERROR:

handoff: $(HANDOFF)/MANIFEST.txt
	@cat $<

# Limit threads
# The sessions run one after another, so that the target never takes more threads than
# HANDOFF_THREADS and never holds two corners or two modes at once.
$(HANDOFF)/%: THREADS := $(HANDOFF_THREADS)
$(HANDOFF)/$(TOP)_scan.txt: | $(HANDOFF)/$(TOP).lef
$(HANDOFF_WORK)/extract/$(TOP).spef: | $(HANDOFF)/$(TOP)_scan.txt
$(HANDOFF)/$(TOP)_shift_ss.lib: | $(HANDOFF)/$(TOP)_func_ss.lib
$(HANDOFF)/$(TOP)_func_ff.lib: | $(HANDOFF)/$(TOP)_shift_ss.lib
$(HANDOFF)/$(TOP)_shift_ff.lib: | $(HANDOFF)/$(TOP)_func_ff.lib

# Run one layout session
# Arguments: script, log folder, settings. The session's own 'handoff:' lines are shown, and
# the tail of its output where it fails or times out.
define handoff_session
	@mkdir -p $(2)
	@THREADS=$(THREADS) IN_DB=$(FINAL)/$(TOP).odb HANDOFF_DIR=$(HANDOFF) $(3) \
	  timeout $(HANDOFF_TIMEOUT) sh -c '$(call layout,$(1),$(2))'; status=$$?; \
	  out=$(2)/$(basename $(notdir $(1))).out; \
	  grep -h '^handoff' $$out; \
	  if [ $$status -ne 0 ]; then tail -20 $$out; echo "handoff: $(1) ended with status $$status"; exit 1; fi
endef

# Write abstract
$(HANDOFF)/$(TOP).lef: $(FINAL)/$(TOP).odb flow/handoff_lef.tcl $(HANDOFF_LOAD)
	@echo "handoff: abstract from $<"
	$(call handoff_session,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef)
	@test -s $@

# Trace scan chains
$(HANDOFF)/$(TOP)_scan.txt: $(FINAL)/$(TOP).odb $(BUILD)/scan/chains.tcl flow/handoff_scan.tcl $(HANDOFF_LOAD)
	@echo "handoff: scan chains from $<"
	$(call handoff_session,flow/handoff_scan.tcl,$(HANDOFF_WORK)/scan,SCAN_CHAINS=$(BUILD)/scan/chains.tcl)
	@test -s $@

# Extract wires
# The flow's own extraction joins each via into its wire and gave port timing up to 18 ps
# off the sign-off's, so the final DEF is extracted by openroad with the sign-off's cut
# resistances. The kit's rules hold one process corner, which serves both corners.
$(HANDOFF_WORK)/extract/$(TOP).spef: $(FINAL)/$(TOP).def flow/handoff_extract.tcl $(FLOW_CONFIG)
	@echo "handoff: parasitics of $<"
	@mkdir -p $(@D)
	@FINAL_DEF=$< SPEF=$@ timeout $(HANDOFF_TIMEOUT) openroad -threads $(HANDOFF_THREADS) -no_splash -exit \
	  flow/handoff_extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; echo "handoff: extraction failed"; exit 1; }
	@grep -h '^handoff' $(@D)/extract.log

$(HANDOFF)/$(TOP)_ss.spef $(HANDOFF)/$(TOP)_ff.spef: $(HANDOFF_WORK)/extract/$(TOP).spef
	$(call handoff_copy)

# Write timing models and constraints
# One session for each mode and corner, so that no view takes another corner's delays. The
# slow-corner session of a mode writes its resolved constraints.
corner_of = $(if $(filter ss,$(1)),slow,fast)
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
define model_rule
$(HANDOFF)/$(TOP)_$(1)_$(2).lib: $(FINAL)/$(TOP).odb $(HANDOFF_WORK)/extract/$(TOP).spef $(call mode_sdc,$(1)) $(BUILD)/scan/chains.tcl \
  flow/handoff.tcl $(HANDOFF_LOAD)
	@echo "handoff: timing model, $(1) mode, $(call corner_of,$(2)) corner"
	$$(call handoff_session,flow/handoff.tcl,$(HANDOFF_WORK)/$(1)_$(2),MODE=$(1) MODE_SDC=$(call mode_sdc,$(1)) CORNER=$(call corner_of,$(2)) CORNER_SUFFIX=$(2) SCAN_CHAINS=$(BUILD)/scan/chains.tcl SPEF=$(HANDOFF_WORK)/extract/$(TOP).spef)
	@test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

$(HANDOFF)/$(TOP)_func.sdc: $(HANDOFF)/$(TOP)_func_ss.lib
	@test -s $@
$(HANDOFF)/$(TOP)_shift.sdc: $(HANDOFF)/$(TOP)_shift_ss.lib
	@test -s $@

# Copy final files
# The views are taken as the final stage left them, and this target never reruns the flow.
# The layout's own rule would do that, so its copy follows the database instead, and a
# layout older than the database stops it.
define handoff_copy
	@mkdir -p $(@D)
	cp $(or $(1),$<) $@.part
	@cmp -s $(or $(1),$<) $@.part || { echo "handoff: $@ differs from $(or $(1),$<)"; exit 1; }
	@mv $@.part $@
endef

$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).odb
	@test $(FINAL)/$(TOP).gds -nt $< || { echo "handoff: $(FINAL)/$(TOP).gds is missing or older than $<"; exit 1; }
	$(call handoff_copy,$(FINAL)/$(TOP).gds)

$(HANDOFF)/$(TOP).v: $(FINAL)/$(TOP).v
	$(call handoff_copy)

# Read views back
# Every check prints FAIL lines for what it finds and ends with a non-zero status. The
# abstract and the models are read by openroad, the parasitics and constraints by sta
# against the final netlist, and the scan definition is traced again in the netlist.
HANDOFF_CHECK_SCRIPTS := flow/handoff_check.tcl flow/handoff_check_spef.tcl flow/handoff_check_sdc.tcl \
  scripts/handoff_scan_check.py scripts/handoff_gds_check.py
LEF_CHECK  = HANDOFF_DIR=$(HANDOFF) LEF=$(1) LIBS="$(2)" FINAL_DEF=$(FINAL)/$(TOP).def PIN_PLAN=doc/interface.rst \
  timeout $(HANDOFF_TIMEOUT) openroad -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_check.tcl
SPEF_CHECK = NETLIST=$(HANDOFF)/$(TOP).v SPEF=$(1) CORNER=$(2) \
  timeout $(HANDOFF_TIMEOUT) sta -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_check_spef.tcl
SDC_CHECK  = NETLIST=$(HANDOFF)/$(TOP).v SDC=$(1) \
  timeout $(HANDOFF_TIMEOUT) sta -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_check_sdc.tcl
SCAN_CHECK = python3 scripts/handoff_scan_check.py --netlist $(HANDOFF)/$(TOP).v --definition $(1) --lefs $(KIT_LEFS)
GDS_CHECK  = $(PYTHON_EXE) scripts/handoff_gds_check.py $(1) --top $(TOP) --macro fakeram_256x64 --count 8

# Run one check
# Arguments: name, command. Its lines go to work/NAME.log, and its 'handoff' lines are shown.
define handoff_check
	@echo "handoff: check $(1)"
	@$(2) > $(HANDOFF_WORK)/check_$(1).log 2>&1; status=$$?; \
	  grep -h '^handoff\|^FAIL\|^PASS' $(HANDOFF_WORK)/check_$(1).log; \
	  if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_WORK)/check_$(1).log; echo "FAIL handoff $(1) (status $$status)"; exit 1; fi; \
	  grep -q '^PASS' $(HANDOFF_WORK)/check_$(1).log || { echo "FAIL handoff $(1) (no verdict)"; exit 1; }
endef

$(HANDOFF_WORK)/check.log: $(HANDOFF_VIEWS) $(FINAL)/$(TOP).def doc/interface.rst $(HANDOFF_CHECK_SCRIPTS)
	@mkdir -p $(@D)
	$(call handoff_check,abstract,$(call LEF_CHECK,$(HANDOFF)/$(TOP).lef,$(HANDOFF_LIBS)))
	$(call handoff_check,scan,$(call SCAN_CHECK,$(HANDOFF)/$(TOP)_scan.txt))
	$(call handoff_check,spef_ss,$(call SPEF_CHECK,$(HANDOFF)/$(TOP)_ss.spef,slow))
	$(call handoff_check,spef_ff,$(call SPEF_CHECK,$(HANDOFF)/$(TOP)_ff.spef,fast))
	$(call handoff_check,sdc_func,$(call SDC_CHECK,$(HANDOFF)/$(TOP)_func.sdc))
	$(call handoff_check,sdc_shift,$(call SDC_CHECK,$(HANDOFF)/$(TOP)_shift.sdc))
	$(call handoff_check,gds,$(call GDS_CHECK,$(HANDOFF)/$(TOP).gds))
	@cd $(HANDOFF_WORK) && grep -h '^handoff\|^PASS' check_abstract.log check_scan.log check_spef_ss.log \
	  check_spef_ff.log check_sdc_func.log check_sdc_shift.log check_gds.log > check.log.part
	@mv $@.part $@

# List views
MANIFEST = HANDOFF_DIR=$(HANDOFF) FINAL=$(FINAL) BUILD=$(BUILD) RUN='$(RUN)' COMMIT='$(COMMIT)' REPORTS=$(1) \
  FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) tclsh flow/handoff_manifest.tcl

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_WORK)/check.log flow/handoff_manifest.tcl
	@echo "handoff: manifest"
	$(call MANIFEST,0) > $@.part
	@mv $@.part $@

# Report drop and compare models
# These read the sign-off's parasitics and drop results and the shift-mode drop check, so
# they run after the sign-off command and the project's checks.
HANDOFF_REPORTS := $(HANDOFF)/ir_func.png $(HANDOFF)/ir_shift.png $(HANDOFF)/ir_results.txt $(HANDOFF)/model_check.txt
# A model that reads optimistic can hide a violation at the top, so it may be off by no more
# than table interpolation leaves: 5 ps (under 0.5% of the core period) or 3% of the value.
# One that reads pessimistic only costs the integrator margin, and may be off by 20 ps or 5%,
# inside the 35 ps setup uncertainty.
HANDOFF_TOLERANCE_PS  ?= 5 20
HANDOFF_TOLERANCE_PCT ?= 3 5

handoff-reports: $(HANDOFF)/MANIFEST.txt $(HANDOFF_REPORTS)
	@echo "handoff: manifest with reports"
	$(call MANIFEST,1) > $(HANDOFF)/MANIFEST.txt.part
	@mv $(HANDOFF)/MANIFEST.txt.part $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/ir_results.txt $(HANDOFF)/ir_func.png $(HANDOFF)/ir_shift.png: scripts/handoff_ir.py \
  $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(CHECKS_DIR)/ir_shift/ir_shift.rpt
	@echo "handoff: drop results"
	$(PYTHON_EXE) scripts/handoff_ir.py --signoff-ir $(SIGNOFF_OUT)/ir --shift-ir $(CHECKS_DIR)/ir_shift \
	  --config $(HANDOFF_CONFIG) --bumps signoff/$(TOP).bumps.toml --flow-config $(FLOW_CONFIG) \
	  --run '$(RUN)' --out $(HANDOFF)

# Time ports flat and through each model
# Both sessions time every port of a model's arcs with zero port delays and no uncertainty;
# the flat one reads the final netlist with the sign-off's parasitics.
PORT_TIMING = HANDOFF_DIR=$(HANDOFF) NETLIST=$(HANDOFF)/$(TOP).v MODE_SDC=$(call mode_sdc,$(1)) \
  SCAN_CHAINS=$(BUILD)/scan/chains.tcl CORNER=$(call corner_of,$(2)) LIB=$(3) SPEF=$(4) OUT=$(5) PORTS=$(6) \
  timeout $(HANDOFF_TIMEOUT) sta -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_port_timing.tcl
MODEL_COMPARE = python3 scripts/handoff_compare.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
  --tolerance-pct $(HANDOFF_TOLERANCE_PCT)

signoff_spef = $(SIGNOFF_OUT)/parasitics/$(if $(filter ss,$(1)),SS,FF).spef

$(HANDOFF_WORK)/ports/%.model.tsv: $(HANDOFF)/$(TOP)_%.lib scripts/handoff_port_timing.tcl
	@mkdir -p $(@D)
	@echo "handoff: timing the ports of $(notdir $<)"
	@$(call PORT_TIMING,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$<,,$@.part) > $(@D)/$*.model.log 2>&1 || \
	  { tail -20 $(@D)/$*.model.log; echo "FAIL handoff model timing of $*"; exit 1; }
	@grep -h '^handoff' $(@D)/$*.model.log
	@mv $@.part $@

$(HANDOFF_WORK)/ports/%.flat.tsv: $(HANDOFF_WORK)/ports/%.model.tsv $(HANDOFF)/$(TOP).v scripts/handoff_port_timing.tcl
	@echo "handoff: timing the same ports flat, $* with the sign-off's parasitics"
	@$(call PORT_TIMING,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),,$(call signoff_spef,$(word 2,$(subst _, ,$*))),$@.part,$<) \
	  > $(@D)/$*.flat.log 2>&1 || { tail -20 $(@D)/$*.flat.log; echo "FAIL handoff flat timing of $*"; exit 1; }
	@grep -h '^handoff' $(@D)/$*.flat.log
	@mv $@.part $@

HANDOFF_VIEW_NAMES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
$(HANDOFF)/model_check.txt: $(foreach view,$(HANDOFF_VIEW_NAMES),$(HANDOFF_WORK)/ports/$(view).model.tsv $(HANDOFF_WORK)/ports/$(view).flat.tsv) \
  scripts/handoff_compare.py
	@echo "handoff: models against flat timing"
	@$(MODEL_COMPARE) --run '$(RUN)' $(foreach view,$(HANDOFF_VIEW_NAMES),--view $(view) $(HANDOFF_WORK)/ports/$(view).model.tsv \
	  $(HANDOFF_WORK)/ports/$(view).flat.tsv) > $@.part; status=$$?; cat $@.part; \
	  [ $$status -eq 0 ] || { echo "FAIL handoff model check"; exit 1; }
	@mv $@.part $@

# Fail on bad inputs
# Each check is run once on a view spoiled as a case in tests/cases describes, and must fail.
NEGATIVE := $(HANDOFF_WORK)/negative
define expect_bad
	@echo "handoff: $(1) on $(2)"
	@$(3) > $(NEGATIVE)/$(1).log 2>&1; status=$$?; grep -h '^FAIL' $(NEGATIVE)/$(1).log | head -3; \
	  if [ $$status -eq 0 ]; then echo "FAIL handoff $(1) passed a bad input"; exit 1; fi; \
	  grep -q '^FAIL' $(NEGATIVE)/$(1).log || { tail -5 $(NEGATIVE)/$(1).log; echo "FAIL handoff $(1) gave no verdict"; exit 1; }
endef
SPOIL = python3 scripts/handoff_spoil.py

handoff-negative: $(HANDOFF_WORK)/check.log $(HANDOFF)/model_check.txt scripts/handoff_spoil.py
	@mkdir -p $(NEGATIVE)
	@$(SPOIL) tests/cases/handoff_pin_side.case $(HANDOFF)/$(TOP).lef $(NEGATIVE)/pin_side.lef
	$(call expect_bad,abstract,pin_side.lef,$(call LEF_CHECK,$(NEGATIVE)/pin_side.lef,$(HANDOFF_LIBS)))
	@$(SPOIL) tests/cases/handoff_scan_length.case $(HANDOFF)/$(TOP)_scan.txt $(NEGATIVE)/scan_length.txt
	$(call expect_bad,scan,scan_length.txt,$(call SCAN_CHECK,$(NEGATIVE)/scan_length.txt))
	@$(SPOIL) tests/cases/handoff_spef_cut.case $(HANDOFF)/$(TOP)_ss.spef $(NEGATIVE)/spef_cut.spef
	$(call expect_bad,spef,spef_cut.spef,$(call SPEF_CHECK,$(NEGATIVE)/spef_cut.spef,slow))
	@$(SPOIL) tests/cases/handoff_sdc_helper.case $(HANDOFF)/$(TOP)_shift.sdc $(NEGATIVE)/sdc_helper.sdc
	$(call expect_bad,sdc,sdc_helper.sdc,$(call SDC_CHECK,$(NEGATIVE)/sdc_helper.sdc))
	@$(SPOIL) tests/cases/handoff_setup_shift.case $(HANDOFF)/$(TOP)_func_ss.lib $(NEGATIVE)/setup_shift.lib
	@$(call PORT_TIMING,func,ss,$(NEGATIVE)/setup_shift.lib,,$(NEGATIVE)/setup_shift.tsv) > $(NEGATIVE)/setup_shift.log 2>&1 || \
	  { tail -5 $(NEGATIVE)/setup_shift.log; echo "FAIL handoff model timing of setup_shift.lib"; exit 1; }
	$(call expect_bad,model,setup_shift.lib,$(MODEL_COMPARE) --view func_ss $(NEGATIVE)/setup_shift.tsv $(HANDOFF_WORK)/ports/func_ss.flat.tsv)
	@echo "handoff: every check failed on its bad input"

# Release views
# views/ holds the abstract and the models that the sign-off configuration compares with
# every new build.
views: $(HANDOFF)/MANIFEST.txt
	@mkdir -p views
	cp $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) views/
	@echo "handoff: views/ holds $(notdir $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS))"
