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
export FLOW_CONFIG

ifeq ($(origin layout),undefined)
include tools/tools.mk
endif

HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOAD := flow/load.tcl $(FLOW_CONFIG)
HANDOFF_COPIES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_func.sdc \
  $(HANDOFF)/$(TOP)_shift.sdc $(HANDOFF)/$(TOP)_chains.tcl
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_scan.txt \
  $(foreach corner,ss ff,$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) $(HANDOFF_COPIES)

.PHONY: handoff
.DELETE_ON_ERROR:

handoff: $(HANDOFF)/MANIFEST.txt
	@cat $<

# Limit threads
# The sessions run one after another, so that the target never takes more threads than
# HANDOFF_THREADS and never holds two corners at once.
$(HANDOFF)/%: THREADS := $(HANDOFF_THREADS)
$(HANDOFF)/$(TOP)_scan.txt: | $(HANDOFF)/$(TOP).lef
$(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP)_ss.spef: | $(HANDOFF)/$(TOP)_scan.txt
$(HANDOFF)/$(TOP)_ff.lib $(HANDOFF)/$(TOP)_ff.spef: | $(HANDOFF)/$(TOP)_ss.lib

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

corner_of = $(if $(filter ss,$(1)),slow,fast)
corner_settings = CORNER=$(call corner_of,$(1)) CORNER_SUFFIX=$(1) FUNC_SDC=$(FUNC_SDC)

# Write timing model and parasitics
# One session for each corner, so that no view takes the other corner's delays.
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(FINAL)/$(TOP).odb $(FUNC_SDC) flow/handoff.tcl $(HANDOFF_LOAD)
	@echo "handoff: timing model and parasitics, $(call corner_of,$*) corner"
	$(call handoff_session,flow/handoff.tcl,$(HANDOFF_WORK)/$(call corner_of,$*),$(call corner_settings,$*))
	@test -s $(HANDOFF)/$(TOP)_$*.lib && test -s $(HANDOFF)/$(TOP)_$*.spef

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

$(HANDOFF)/$(TOP)_func.sdc: $(FUNC_SDC)
	$(call handoff_copy)

$(HANDOFF)/$(TOP)_shift.sdc: $(SHIFT_SDC)
	$(call handoff_copy)

$(HANDOFF)/$(TOP)_chains.tcl: $(BUILD)/scan/chains.tcl
	$(call handoff_copy)

# Read views back
# The abstract and both models are read by openroad, and each corner's parasitics by sta
# against the final netlist, one corner at a time.
$(HANDOFF_WORK)/check.log: $(HANDOFF_VIEWS) $(FINAL)/$(TOP).def flow/handoff_check.tcl flow/handoff_check_spef.tcl
	@echo "handoff: reading the views back"
	@mkdir -p $(@D)
	@HANDOFF_DIR=$(HANDOFF) FINAL_DEF=$(FINAL)/$(TOP).def timeout $(HANDOFF_TIMEOUT) \
	  openroad -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_check.tcl > $@.part 2>&1; status=$$?; \
	  grep -h '^handoff' $@.part; [ $$status -eq 0 ] || { echo "handoff: abstract or model check ended with status $$status"; exit 1; }
	@for suffix in ss ff; do \
	  corner=$$([ $$suffix = ss ] && echo slow || echo fast); \
	  HANDOFF_DIR=$(HANDOFF) CORNER=$$corner CORNER_SUFFIX=$$suffix timeout $(HANDOFF_TIMEOUT) \
	    sta -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_check_spef.tcl > $(@D)/check_spef_$$suffix.log 2>&1; \
	  status=$$?; grep -h '^handoff' $(@D)/check_spef_$$suffix.log; \
	  [ $$status -eq 0 ] || { echo "handoff: parasitics check of $$suffix ended with status $$status"; exit 1; }; \
	  grep -h '^handoff' $(@D)/check_spef_$$suffix.log >> $@.part; \
	done
	@mv $@.part $@

# List views
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_WORK)/check.log flow/handoff_manifest.tcl
	@echo "handoff: manifest"
	HANDOFF_DIR=$(HANDOFF) FINAL=$(FINAL) BUILD=$(BUILD) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  tclsh flow/handoff_manifest.tcl > $@.part
	@mv $@.part $@
