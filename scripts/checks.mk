# Project checks

include tools/sim.mk

CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 4
SIM_THREADS    = $(CHECK_THREADS)
CHECK_TIMEOUT ?= 1800
SCAN_NETLIST  ?= $(BUILD)/scan/$(TOP).v
SCAN_CHAINS   ?= $(BUILD)/scan/chains.tcl
SLVT_DESIGN   ?= $(BUILD)/place/$(TOP).def
IR_DB         ?= $(BUILD)/place/$(TOP).odb
SHIFT_SDC     ?= constraints/shift.sdc
LIMITS        ?= signoff/$(TOP).limits.toml
SPARES_DB     ?= $(FINAL)/$(TOP).odb
SPARES_SPEC   ?= doc/specification.rst
SPARES_REVISION ?=
SPARES_USED   ?=
NEGATIVE_DIR   = $(CHECKS_DIR)/negative

CHECKS := check-scan-shift check-reset-x check-slvt check-ir-shift check-spares
.PHONY: checks check-negative late-branch spare-loaded named-mutants named-mutants-negative $(CHECKS)

checks: $(CHECKS)

# Shift through the chains
check-scan-shift:
	@echo "check: scan shift, capture and shift on $(SCAN_NETLIST)"
	SIMULATOR='$(SIMULATOR)' python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_DIR)/scan_shift --timeout $(CHECK_TIMEOUT) --period-ns $(CORE_PERIOD_NS)

# Look for unknown outputs after reset
check-reset-x:
	@echo "check: outputs after reset on $(SCAN_NETLIST)"
	SIMULATOR='$(SIMULATOR)' python3 scripts/reset_x.py --netlist $(SCAN_NETLIST) --out $(CHECKS_DIR)/reset_x \
	  --timeout $(CHECK_TIMEOUT) --period-ns $(CORE_PERIOD_NS)

# Count SLVT cells
check-slvt:
	@echo "check: SLVT share of $(SLVT_DESIGN)"
	python3 scripts/slvt_share.py $(SLVT_DESIGN)

# Estimate drop in shift
# The session prints its own verdict. One that ends with an error or without a verdict fails.
check-ir-shift: THREADS = $(CHECK_THREADS)
check-ir-shift: export IN_DB = $(IR_DB)
check-ir-shift: export SHIFT_SDC := $(SHIFT_SDC)
check-ir-shift: export SCAN_CHAINS := $(SCAN_CHAINS)
check-ir-shift: export LIMITS := $(LIMITS)
check-ir-shift:
	@echo "check: shift-mode drop on $(IR_DB)"
	@mkdir -p $(CHECKS_DIR)/ir_shift
	@timeout $(CHECK_TIMEOUT) sh -c '$(call layout,scripts/ir_shift.tcl,$(CHECKS_DIR)/ir_shift)'; status=$$?; \
	  log=$(CHECKS_DIR)/ir_shift/ir_shift.log; \
	  grep -h '^ir_shift:\|^PASS\|^FAIL' $$log 2>/dev/null; \
	  if ! grep -q '^PASS\|^FAIL' $$log 2>/dev/null; then \
	    echo "FAIL ir_shift (the session ended with status $$status and no verdict)"; status=1; fi; \
	  exit $$status

# Check spare cells against the specification
# The session prints its own verdict. One that ends with an error or without a verdict fails.
# A metal-only change gives its revision and the list of spares that it used.
check-spares: THREADS = $(CHECK_THREADS)
check-spares: export IN_DB = $(SPARES_DB)
check-spares: export SPEC = $(SPARES_SPEC)
check-spares: export SPARES_REVISION := $(SPARES_REVISION)
check-spares: export SPARES_USED := $(SPARES_USED)
check-spares:
	@echo "check: spare cells on $(SPARES_DB)$(if $(SPARES_REVISION), at revision $(SPARES_REVISION))$(if $(SPARES_USED), with the used spares of $(SPARES_USED))"
	@mkdir -p $(CHECKS_DIR)/spares
	@log=$(CHECKS_DIR)/spares/check_spares.log; rm -f $$log; \
	  timeout $(CHECK_TIMEOUT) sh -c '$(call layout,scripts/check_spares.tcl,$(CHECKS_DIR)/spares)'; status=$$?; \
	  grep -h '^spares:\|^PASS\|^FAIL' $$log 2>/dev/null; \
	  if ! grep -q '^PASS\|^FAIL' $$log 2>/dev/null; then \
	    echo "FAIL check_spares: the session ended with status $$status and no verdict"; status=1; fi; \
	  exit $$status

# Fail on bad inputs
# Each check must fail, with its verdict line, on an input made to break it.
define expect_failure
	@echo "check: $(1) on a bad input"
	@mkdir -p $(NEGATIVE_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(2) CHECKS_DIR=$(NEGATIVE_DIR) > $(NEGATIVE_DIR)/$(1).log 2>&1; then \
	  cat $(NEGATIVE_DIR)/$(1).log; echo "check: $(1) passed a bad input"; exit 1; fi; \
	  grep -h '^FAIL' $(NEGATIVE_DIR)/$(1).log || { cat $(NEGATIVE_DIR)/$(1).log; echo "check: $(1) gave no verdict"; exit 1; }
endef

check-negative:
	python3 scripts/netlist_edit.py $(SCAN_NETLIST) tests/cases/scan_bypass.edit $(NEGATIVE_DIR)/scan_bypass.v
	$(call expect_failure,check-scan-shift,SCAN_NETLIST=$(NEGATIVE_DIR)/scan_bypass.v)
	python3 scripts/netlist_edit.py $(SCAN_NETLIST) tests/cases/fabric_reset_tied.edit $(NEGATIVE_DIR)/fabric_reset_tied.v
	$(call expect_failure,check-reset-x,SCAN_NETLIST=$(NEGATIVE_DIR)/fabric_reset_tied.v)
	$(call expect_failure,check-slvt,SLVT_DESIGN=tests/cases/slvt_heavy.v)
	cat $(SHIFT_SDC) tests/cases/shift_overclock.sdc > $(NEGATIVE_DIR)/shift_overclock.sdc
	$(call expect_failure,check-ir-shift,SHIFT_SDC=$(NEGATIVE_DIR)/shift_overclock.sdc)
	$(MAKE) --no-print-directory late-branch LATE_IN=$(SPREAD_DB) LATE_OUT=$(NEGATIVE_DIR)/late_branch.odb
	$(call expect_failure,clock-spread,SPREAD_DB=$(NEGATIVE_DIR)/late_branch.odb)
	$(MAKE) --no-print-directory spare-loaded LOADED_IN=$(SPARES_DB) LOADED_OUT=$(NEGATIVE_DIR)/spare_loaded.odb
	$(call expect_failure,check-spares,SPARES_DB=$(NEGATIVE_DIR)/spare_loaded.odb)

# Delay one gated branch
LATE_IN  ?= $(FINAL)/$(TOP).odb
LATE_OUT ?= $(NEGATIVE_DIR)/late_branch.odb
late-branch:
	@mkdir -p $(dir $(LATE_OUT)) $(NEGATIVE_DIR)
	IN_DB=$(LATE_IN) OUT_DB=$(LATE_OUT).new $(call layout,tests/cases/late_branch.tcl,$(NEGATIVE_DIR))
	@mv $(LATE_OUT).new $(LATE_OUT)

# Load one spare gate
# LOADED_SPARE names another gate than the case's, and one in SPARES_USED is refused.
LOADED_IN    ?= $(FINAL)/$(TOP).odb
LOADED_OUT   ?= $(NEGATIVE_DIR)/spare_loaded.odb
LOADED_SPARE ?=
spare-loaded:
	@mkdir -p $(dir $(LOADED_OUT)) $(NEGATIVE_DIR)
	IN_DB=$(LOADED_IN) OUT_DB=$(LOADED_OUT).new LOADED_SPARE=$(LOADED_SPARE) SPARES_USED=$(SPARES_USED) \
	  $(call layout,tests/cases/spare_loaded.tcl,$(NEGATIVE_DIR)) || { tail -3 $(NEGATIVE_DIR)/spare_loaded.out; exit 1; }
	@grep -h '^spare_loaded:' $(NEGATIVE_DIR)/spare_loaded.log
	@mv $(LOADED_OUT).new $(LOADED_OUT)

# Run the named mutants
# Each mutant in tests/cases/mutants/, applied to a copy of rtl/, tb/ and model/, must fail
# a run of the bench at the grade's core period. They cover CTRL.train_aged_disable and
# the revision field, and two that the sign-off command's draw left out.
MUTANTS_DIR ?= $(CHECKS_DIR)/named_mutants
named-mutants:
	@echo "check: named mutants at clk $(CORE_PERIOD_NS) ns"
	rm -rf $(MUTANTS_DIR) && mkdir -p $(MUTANTS_DIR)
	SIMULATOR='$(SIMULATOR)' python3 scripts/named_mutants.py --design $(DESIGN_LIST) --out $(MUTANTS_DIR)/runs

# Fail on a mutant that changes nothing
named-mutants-negative: named-mutants
	@echo "check: named mutants on a mutant that changes nothing, where the runner must fail"
	@if SIMULATOR='$(SIMULATOR)' python3 scripts/named_mutants.py --design $(DESIGN_LIST) --out $(MUTANTS_DIR)/inert \
	  tests/cases/mutant_inert.patch > $(MUTANTS_DIR)/inert.log 2>&1; then \
	  cat $(MUTANTS_DIR)/inert.log; echo "check: the mutant runner passed a mutant that changes nothing"; exit 1; fi
	@grep -h '^FAIL' $(MUTANTS_DIR)/inert.log || { cat $(MUTANTS_DIR)/inert.log; echo "check: the mutant runner gave no verdict"; exit 1; }
