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
ARRIVAL_DEF     ?= $(FINAL)/$(TOP).def
ARRIVAL_SPEF_SS ?= build/handoff/$(TOP)_ss.spef
ARRIVAL_SPEF_FF ?= build/handoff/$(TOP)_ff.spef
ARRIVAL_CHAINS  ?= $(SCAN_CHAINS)
ARRIVAL_SPEC    ?= doc/specification.rst
ARRIVAL_LIMIT   ?= 5
ARRIVAL_THREADS ?= 2
NEGATIVE_DIR   = $(CHECKS_DIR)/negative

CHECKS := check-scan-shift check-reset-x check-slvt check-ir-shift check-spares check-clock-arrival
.PHONY: checks check-negative late-branch late-clock-root spare-loaded spare-removed named-mutants named-mutants-negative $(CHECKS)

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

# Hold mean clock arrivals
# Chip integration balances its tree to the block's mean clock arrivals, which must stay
# within ARRIVAL_LIMIT ps of release 1.3's, the specification's table, at SS and FF. Four
# sessions run side by side, the clocks of func and of shift at each corner, each with one
# corner's libraries and that corner's parasitics, because with several corners read the
# latencies mix corners. Each session prints one line a clock and writes its figures; one
# that ends with an error or without figures fails the check.
ARRIVAL_DIR     = $(CHECKS_DIR)/clock_arrival
ARRIVAL_CLOCKS  = $(if $(filter func,$(1)),clk hclk,scan_clk0 scan_clk1 scan_clk2 scan_clk3)
ARRIVAL_SDC     = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
ARRIVAL_SESSIONS := func_slow func_fast shift_slow shift_fast
check-clock-arrival: THREADS = $(ARRIVAL_THREADS)
check-clock-arrival:
	@echo "check: mean clock arrivals of $(ARRIVAL_DEF) with $(ARRIVAL_SPEF_SS) and $(ARRIVAL_SPEF_FF)"
	@rm -rf $(ARRIVAL_DIR) && mkdir -p $(foreach session,$(ARRIVAL_SESSIONS),$(ARRIVAL_DIR)/$(session))
	@$(foreach session,$(ARRIVAL_SESSIONS),$(call arrival_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))) \
	  wait; status=0; \
	  for session in $(ARRIVAL_SESSIONS); do \
	    log=$(ARRIVAL_DIR)/$$session/clock_arrival.log; \
	    grep -h '^timing:\|^clock_arrival' $$log 2>/dev/null; \
	    if [ "$$(cat $(ARRIVAL_DIR)/$$session/status)" != 0 ] || [ ! -s $(ARRIVAL_DIR)/$$session/figures.txt ]; then \
	      tail -3 $(ARRIVAL_DIR)/$$session/clock_arrival.out; \
	      echo "clock_arrival: the $$session session ended with status $$(cat $(ARRIVAL_DIR)/$$session/status) and no figures"; \
	      status=1; fi; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "FAIL clock_arrival: a session of $(ARRIVAL_DEF) gave no figures"; exit 1; fi; \
	  figures=$(ARRIVAL_DIR)/figures.txt; \
	  { echo "# Mean clock arrivals of $(ARRIVAL_DEF), written by make check-clock-arrival"; \
	    echo "# clock mode corner figure_ps reference_ps difference_ps state"; \
	    cat $(foreach session,$(ARRIVAL_SESSIONS),$(ARRIVAL_DIR)/$(session)/figures.txt) | grep -v '^\#'; } > $$figures; \
	  count=$$(grep -vc '^\#' $$figures); \
	  over=$$(awk '!/^\#/ && $$7 != "within" {printf "%s%s %s %+.1f ps", sep, $$1, $$3, $$6; sep = ", "}' $$figures); \
	  worst=$$(awk '!/^\#/ {d = $$6 < 0 ? -$$6 : $$6; if (d >= w) {w = d; s = sprintf("%s at %s %+.2f ps", $$1, $$3, $$6)}} END {print s}' \
	    $$figures); \
	  if [ $$count -ne 12 ]; then echo "FAIL clock_arrival: $$count figures of $(ARRIVAL_DEF), not 12"; exit 1; fi; \
	  if [ -n "$$over" ]; then \
	    echo "FAIL clock_arrival: $$over, more than $(ARRIVAL_LIMIT) ps from release 1.3's mean arrivals"; exit 1; fi; \
	  echo "PASS clock_arrival: 6 clocks at SS and FF within $(ARRIVAL_LIMIT) ps of release 1.3's mean arrivals, farthest $$worst"

# One session of the arrival check, in the background
# Arguments: mode, corner. Its status is left in the session's folder.
arrival_session = ( IN_DEF=$(ARRIVAL_DEF) SPEF=$(if $(filter slow,$(2)),$(ARRIVAL_SPEF_SS),$(ARRIVAL_SPEF_FF)) CORNER=$(2) MODE=$(1) MODE_SDC=$(call ARRIVAL_SDC,$(1)) CLOCKS="$(call ARRIVAL_CLOCKS,$(1))" SCAN_CHAINS=$(ARRIVAL_CHAINS) SPEC=$(ARRIVAL_SPEC) FIGURES=$(ARRIVAL_DIR)/$(1)_$(2)/figures.txt LIMIT=$(ARRIVAL_LIMIT) STAGE_DIR=$(ARRIVAL_DIR)/$(1)_$(2) timeout $(CHECK_TIMEOUT) openroad -threads $(ARRIVAL_THREADS) -no_splash -exit -log $(ARRIVAL_DIR)/$(1)_$(2)/clock_arrival.log scripts/clock_arrival.tcl > $(ARRIVAL_DIR)/$(1)_$(2)/clock_arrival.out 2>&1; echo $$? > $(ARRIVAL_DIR)/$(1)_$(2)/status ) &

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
	$(MAKE) --no-print-directory spare-removed SPARE_CASE=removed REMOVED_IN=$(SPARES_DB) REMOVED_OUT=$(NEGATIVE_DIR)/spare_removed.odb
	$(call expect_failure,check-spares,SPARES_DB=$(NEGATIVE_DIR)/spare_removed.odb)
	$(MAKE) --no-print-directory spare-removed SPARE_CASE=reach REMOVED_IN=$(SPARES_DB) REMOVED_OUT=$(NEGATIVE_DIR)/spare_reach.odb
	$(call expect_failure,check-spares,SPARES_DB=$(NEGATIVE_DIR)/spare_reach.odb)
	$(MAKE) --no-print-directory late-clock-root LATE_ROOT_IN=$(basename $(ARRIVAL_DEF)).odb LATE_ROOT_OUT=$(NEGATIVE_DIR)/late_clock_root.def
	$(call expect_failure,check-clock-arrival,ARRIVAL_DEF=$(NEGATIVE_DIR)/late_clock_root.def)

# Delay one gated branch
LATE_IN  ?= $(FINAL)/$(TOP).odb
LATE_OUT ?= $(NEGATIVE_DIR)/late_branch.odb
late-branch:
	@mkdir -p $(dir $(LATE_OUT)) $(NEGATIVE_DIR)
	IN_DB=$(LATE_IN) OUT_DB=$(LATE_OUT).new $(call layout,tests/cases/late_branch.tcl,$(NEGATIVE_DIR))
	@mv $(LATE_OUT).new $(LATE_OUT)

# Weaken the clk root buffer
# The first buffer of the clk tree that drives more than one load takes a much weaker
# master of its kind, with its nets and wires unchanged, so that the parasitics still fit
# and every clk register comes late. The result is a DEF, as the arrival check reads.
LATE_ROOT_IN  ?= $(FINAL)/$(TOP).odb
LATE_ROOT_OUT ?= $(NEGATIVE_DIR)/late_clock_root.def
late-clock-root:
	@mkdir -p $(dir $(LATE_ROOT_OUT)) $(NEGATIVE_DIR)
	IN_DB=$(LATE_ROOT_IN) OUT_DEF=$(LATE_ROOT_OUT).new $(call layout,tests/cases/late_clock_root.tcl,$(NEGATIVE_DIR)) || \
	  { tail -3 $(NEGATIVE_DIR)/late_clock_root.out; exit 1; }
	@grep -h '^late_clock_root:' $(NEGATIVE_DIR)/late_clock_root.log
	@mv $(LATE_ROOT_OUT).new $(LATE_ROOT_OUT)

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

# Remove a spare cluster or move a register out of reach
# SPARE_CASE=removed takes out every cell of one cluster, and SPARE_CASE=reach moves one
# register to the core corner farthest from the clusters.
REMOVED_IN    ?= $(FINAL)/$(TOP).odb
REMOVED_OUT   ?= $(NEGATIVE_DIR)/spare_$(SPARE_CASE).odb
SPARE_CASE    ?= removed
SPARE_CLUSTER ?=
spare-removed:
	@mkdir -p $(dir $(REMOVED_OUT)) $(NEGATIVE_DIR)
	IN_DB=$(REMOVED_IN) OUT_DB=$(REMOVED_OUT).new SPARE_CASE=$(SPARE_CASE) SPARE_CLUSTER=$(SPARE_CLUSTER) \
	  $(call layout,tests/cases/spare_removed.tcl,$(NEGATIVE_DIR)) || { tail -3 $(NEGATIVE_DIR)/spare_removed.out; exit 1; }
	@grep -h '^spare_removed:' $(NEGATIVE_DIR)/spare_removed.log
	@mv $(REMOVED_OUT).new $(REMOVED_OUT)

# Run the named mutants
# Each mutant in tests/cases/mutants/, applied to a copy of rtl/, tb/ and model/, must fail
# a run of the bench or a directed test at the grade's core period. They cover
# CTRL.train_aged_disable, the revision field, two that the sign-off command's draw left
# out and the predictor hash. The directed tests stand beside the bench, which the lock
# holds, and must pass on the unmutated copy.
MUTANTS_DIR    ?= $(CHECKS_DIR)/named_mutants
DIRECTED_TESTS := tests/predictor_hash_tb.sv
named-mutants:
	@echo "check: named mutants at clk $(CORE_PERIOD_NS) ns"
	rm -rf $(MUTANTS_DIR) && mkdir -p $(MUTANTS_DIR)
	SIMULATOR='$(SIMULATOR)' python3 scripts/named_mutants.py --design $(DESIGN_LIST) --out $(MUTANTS_DIR)/runs \
	  $(addprefix --test ,$(DIRECTED_TESTS))

# Fail on a mutant that changes nothing
named-mutants-negative: named-mutants
	@echo "check: named mutants on a mutant that changes nothing, where the runner must fail"
	@if SIMULATOR='$(SIMULATOR)' python3 scripts/named_mutants.py --design $(DESIGN_LIST) --out $(MUTANTS_DIR)/inert \
	  $(addprefix --test ,$(DIRECTED_TESTS)) tests/cases/mutant_inert.patch > $(MUTANTS_DIR)/inert.log 2>&1; then \
	  cat $(MUTANTS_DIR)/inert.log; echo "check: the mutant runner passed a mutant that changes nothing"; exit 1; fi
	@grep -h '^FAIL' $(MUTANTS_DIR)/inert.log || { cat $(MUTANTS_DIR)/inert.log; echo "check: the mutant runner gave no verdict"; exit 1; }
