# Metal-only change of release 1.3

ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_PATCH    := $(ECO_BUILD)/patch
ECO_ROUTE    := $(ECO_BUILD)/route
ECO_FINAL    := $(ECO_BUILD)/final
ECO_HANDOFF  := $(ECO_BUILD)/handoff
ECO_CHECKS   := $(ECO_BUILD)/checks
ECO_CONFIG   := signoff/$(TOP)_rev2.toml
ECO_SIGNOFF  := build/signoff/$(TOP)_rev2
ECO_REVISION := 2
ECO_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# ECO_SCRIPTS names another folder that holds patch.tcl, route.tcl and final.tcl.
ECO_SCRIPTS  ?= eco
ECO_PYTHON  := $(wildcard $(ECO_SCRIPTS)/*.py)
ECO_DESIGN   := eco/design.json
ECO_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_BENCH    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['bench']['files']))")

.PHONY: eco eco-src eco-synth eco-handoff eco-views eco-checks eco-handoff-reports eco-signoff eco-release eco-mutants eco-mutants-negative eco-reports \
  eco-clock-held eco-clock-held-negative eco-lists eco-lists-commit eco-picture

# The hand-off views and the checks of the change run in a sub-make with BUILD=$(ECO_BUILD),
# where the base rules already name the change's folders. The rules below are left out
# there, so that no target gets two recipes.
ifneq ($(BUILD),$(ECO_BUILD))

# Hash stage inputs with more files
# Like input_hash, with the files of the argument hashed too. The base layout's database is
# written by the rule of its GDS, so it cannot be a prerequisite of its own.
define eco_hash
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^) $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Patch a copy of the sources
# The RTL patch may touch rtl/ alone and the bench patch tb/ and model/ alone, and both must
# apply without fuzz, so that the copy is exactly release 1.2 with the change.
ECO_SOURCES := $(sort $(wildcard rtl/* tb/* model/*))

$(ECO_SRC)/inputs.sha256: FORCE $(ECO_SOURCES) $(ECO_PATCHES)
	$(call eco_hash)
$(ECO_SRC)/patched.txt: $(ECO_SRC)/inputs.sha256
	@echo "eco: patching a copy of rtl/, tb/ and model/ in $(@D)"
	rm -rf $@ $(@D)/work $(@D)/rtl $(@D)/tb $(@D)/model
	mkdir -p $(@D)/work
	cp -r rtl tb model $(@D)/work/
	@for patch in $(ECO_PATCHES); do \
	  case $$patch in *rtl.patch) allowed='rtl/';; *) allowed='tb/ model/';; esac; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(@D)/work -i $(CURDIR)/$$patch \
	    > $(@D)/work/patch.log 2>&1 || { cat $(@D)/work/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	  files=$$(sed -n 's/^patching file //p' $(@D)/work/patch.log); \
	  [ -n "$$files" ] || { cat $(@D)/work/patch.log; echo "eco: $$patch patches no file"; exit 1; }; \
	  for file in $$files; do \
	    inside=0; for prefix in $$allowed; do case $$file in $$prefix*) inside=1;; esac; done; \
	    [ $$inside -eq 1 ] || { echo "eco: $$patch patches $$file, outside $$allowed"; exit 1; }; \
	    echo "$$patch $$file" >> $(@D)/work/patched.txt; \
	  done; \
	  echo "eco: $$patch patches" $$files; \
	done
	mv $(@D)/work/rtl $(@D)/work/tb $(@D)/work/model $(@D)/
	mv $(@D)/work/patched.txt $@
	rm -rf $(@D)/work

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/patched.txt ;

# Synthesize the patched RTL
$(ECO_SYNTH)/inputs.sha256: FORCE $(ECO_RTL) $(FLOW_SDC) tools/synth.tcl $(FLOW_CONFIG)
	$(call input_hash)
$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha256
	@echo "eco: synthesis of the patched RTL"
	RTL_FILES="$(ECO_RTL)" $(call synthesize,$(@D))
	@grep -h 'FLOW-040' $(@D)/synth.log

# Map the change onto spare cells
# The plan finds the change's nets in release 1.2's final netlist by their function, and the
# patch maps it onto the nearest unused spares of the final database.
$(ECO_PATCH)/inputs.sha256: FORCE $(FINAL)/$(TOP).gds $(ECO_SYNTH)/$(TOP).v $(ECO_SCRIPTS)/patch.tcl $(ECO_PYTHON) $(LOAD)
	$(call eco_hash,$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).v)
$(ECO_PATCH)/$(TOP).def: $(ECO_PATCH)/inputs.sha256
	@echo "eco: plan and patch of $(FINAL)/$(TOP).odb"
	@rm -f $@ $(@D)/nets.txt $(@D)/spares.txt $(@D)/plan.tcl
	python3 $(ECO_SCRIPTS)/plan.py $(FINAL)/$(TOP).v $(@D)/plan.tcl > $(@D)/plan.log 2>&1 || { tail -20 $(@D)/plan.log; exit 1; }
	@grep -h '^plan: [^ ]' $(@D)/plan.log | grep -v '^plan:   '
	IN_DB=$(FINAL)/$(TOP).odb PLAN=$(@D)/plan.tcl REVISION=$(ECO_REVISION) $(call layout,$(ECO_SCRIPTS)/patch.tcl,$(@D))
	@grep -h '^eco:' $(@D)/patch.log
	@for file in $@ $(@D)/nets.txt $(@D)/spares.txt; do \
	  [ -s $$file ] || { echo "eco: the patch wrote no $$file"; exit 1; }; done
$(ECO_PATCH)/nets.txt $(ECO_PATCH)/spares.txt: $(ECO_PATCH)/$(TOP).def ;

# Route the changed nets
$(ECO_ROUTE)/inputs.sha256: FORCE $(ECO_PATCH)/$(TOP).def $(ECO_PATCH)/nets.txt $(ECO_SCRIPTS)/route.tcl $(ECO_PYTHON) $(LOAD)
	$(call input_hash)
$(ECO_ROUTE)/$(TOP).def: $(ECO_ROUTE)/inputs.sha256
	@echo "eco: routing the nets of $(ECO_PATCH)/nets.txt"
	@rm -f $@
	PATCHED_DEF=$(ECO_PATCH)/$(TOP).def ECO_NETS=$(ECO_PATCH)/nets.txt OUT_DEF=$@ $(call layout,$(ECO_SCRIPTS)/route.tcl,$(@D))
	@grep -h '^eco:' $(@D)/route.log
	@test -s $@ || { echo "eco: the router wrote no $@"; exit 1; }
	@touch $@

# Write final views
$(ECO_FINAL)/inputs.sha256: FORCE $(ECO_ROUTE)/$(TOP).def $(ECO_SCRIPTS)/final.tcl flow/timing.tcl scripts/def_to_gds.py $(LOAD)
	$(call input_hash)
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/inputs.sha256
	@echo "eco: final views"
	@rm -f $(@D)/$(TOP).odb $(@D)/$(TOP).def $(@D)/$(TOP).v
	IN_DEF=$(ECO_ROUTE)/$(TOP).def $(call layout,$(ECO_SCRIPTS)/final.tcl,$(@D))
	@grep -h '^eco:\|^flow:' $(@D)/final.log || true
	@for file in $(@D)/$(TOP).odb $(@D)/$(TOP).def $(@D)/$(TOP).v; do \
	  [ -s $$file ] || { echo "eco: the final stage wrote no $$file"; exit 1; }; done
	$(PYTHON_EXE) scripts/def_to_gds.py $(@D)/$(TOP).def $(@D)/unchecked.gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -h '^gds' $(@D)/gds.log
	@mv $(@D)/unchecked.gds $@

# Copy the scan chains
# The change keeps every flop on its chain. The copy is written only when it differs, so that
# the timing reports are not redone for nothing.
$(ECO_BUILD)/scan/chains.tcl: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	@cmp -s $(BUILD)/scan/chains.tcl $@ || { cp $(BUILD)/scan/chains.tcl $@.part && mv $@.part $@ && \
	  echo "eco: chains of $(BUILD)/scan/chains.tcl"; }

# Time each mode and corner
$(ECO_FINAL)/timing_%.rpt: $(ECO_FINAL)/$(TOP).gds $(ECO_BUILD)/scan/chains.tcl flow/timing.tcl $(FUNC_SDC) constraints/shift.sdc
	@mkdir -p $(@D)/timing_$*
	@for mode in $(MODES); do \
	  echo "eco: final timing, $$mode mode, $* corner"; \
	  IN_DB=$(ECO_FINAL)/$(TOP).odb CORNER=$* TIMING_SDC=constraints/$$mode.sdc SCAN_CHAINS=$(ECO_BUILD)/scan/chains.tcl \
	    $(call layout,flow/timing.tcl,$(@D)/timing_$*) || exit 1; \
	  grep -h '^flow:' $(@D)/timing_$*/timing.log; \
	done
	@cat $(@D)/timing_$*/timing_*_$*.rpt > $@

eco-src: $(ECO_SRC)/patched.txt
eco-synth: $(ECO_SYNTH)/$(TOP).v
eco: $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/timing_slow.rpt $(ECO_FINAL)/timing_fast.rpt

# Build views of the change
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) HANDOFF=$(ECO_HANDOFF)

eco-handoff: eco
	$(ECO_MAKE) handoff

eco-views: eco-handoff
	@mkdir -p eco/views
	cp $(ECO_HANDOFF)/$(TOP).lef $(patsubst $(HANDOFF)/%,$(ECO_HANDOFF)/%,$(HANDOFF_LIBS)) eco/views/
	@echo "eco: eco/views/ holds the abstract and the models of $(ECO_FINAL)"

# Run project checks on the change
# The spare check takes the change's revision and its used spares, which may be connected.
eco-checks: eco
	$(ECO_MAKE) checks clock-spread CHECKS_DIR=$(ECO_CHECKS) SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v \
	  SLVT_DESIGN=$(ECO_FINAL)/$(TOP).def IR_DB=$(ECO_FINAL)/$(TOP).odb SPREAD_DB=$(ECO_FINAL)/$(TOP).odb \
	  SPARES_DB=$(ECO_FINAL)/$(TOP).odb SPARES_REVISION=$(ECO_REVISION) SPARES_USED=$(ECO_PATCH)/spares.txt

# Report drop and compare models
eco-handoff-reports:
	$(ECO_MAKE) handoff-reports SIGNOFF_OUT=$(ECO_SIGNOFF) CHECKS_DIR=$(ECO_CHECKS) HANDOFF_CONFIG=$(ECO_CONFIG)

# Run the named mutants of the change
# Each mutant of the new logic, applied to the patched copy, must fail a run of the bench.
ECO_MUTANTS := $(ECO_BUILD)/mutants
eco-mutants: $(ECO_SRC)/patched.txt
	rm -rf $(ECO_MUTANTS) && mkdir -p $(ECO_MUTANTS)/src
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_MUTANTS)/src/
	cp design.json $(ECO_MUTANTS)/src/
	SIMULATOR='$(SIMULATOR)' python3 scripts/eco_mutants.py --src $(ECO_MUTANTS)/src --out $(ECO_MUTANTS)/runs eco/mutants/*.patch

# Fail on a mutant that changes nothing
eco-mutants-negative: eco-mutants
	@echo "eco: named mutants on a mutant that changes nothing, where the runner must fail"
	@if SIMULATOR='$(SIMULATOR)' python3 scripts/eco_mutants.py --src $(ECO_MUTANTS)/src --out $(ECO_MUTANTS)/inert \
	  tests/cases/eco_mutant_inert.patch > $(ECO_MUTANTS)/inert.log 2>&1; then \
	  cat $(ECO_MUTANTS)/inert.log; echo "eco: the mutant runner passed a mutant that changes nothing"; exit 1; fi
	@grep -h '^FAIL' $(ECO_MUTANTS)/inert.log || { cat $(ECO_MUTANTS)/inert.log; echo "eco: the mutant runner gave no verdict"; exit 1; }

# List the spares and nets of the change
# The lists are committed in eco/lists/, and the sign-off command holds them equal to these.
ECO_LISTS := $(ECO_BUILD)/lists
eco-lists: eco
	@mkdir -p $(ECO_LISTS)
	@{ echo "# Spares used by the change, generated by make eco-lists from $(ECO_PATCH)/spares.txt (eco/patch.tcl)"; \
	  cat $(ECO_PATCH)/spares.txt; } > $(ECO_LISTS)/spares_used.txt
	@{ echo "# Nets changed and rerouted by the change, generated by make eco-lists from $(ECO_PATCH)/nets.txt (eco/patch.tcl)"; \
	  cat $(ECO_PATCH)/nets.txt; } > $(ECO_LISTS)/nets_changed.txt
	@echo "eco: $$(grep -vc '^#' $(ECO_LISTS)/spares_used.txt) spares and $$(grep -vc '^#' $(ECO_LISTS)/nets_changed.txt) nets listed in $(ECO_LISTS)"

eco-lists-commit: eco-lists
	@mkdir -p eco/lists
	cp $(ECO_LISTS)/spares_used.txt $(ECO_LISTS)/nets_changed.txt eco/lists/

# Hold the clock arrivals
# The change holds the clock wiring, so every group mean, gated branch and bank clock pin of
# its layout must lie within 1 ps of release 1.2's, at SS and at FF. The bad input is
# release 1.2's layout with one gated branch delayed.
ECO_CLOCK := $(ECO_BUILD)/clock
define clock_table
	@mkdir -p $(ECO_CLOCK)/$(2)
	@IN_DB=$(1) CORNER=$(3) CLOCK_TABLE=$(ECO_CLOCK)/$(2)_$(3).txt $(call layout,scripts/clock_spread.tcl,$(ECO_CLOCK)/$(2)); \
	  grep -h '^PASS\|^FAIL' $(ECO_CLOCK)/$(2)/clock_spread.log; test -s $(ECO_CLOCK)/$(2)_$(3).txt
endef

eco-clock-held: eco
	$(call clock_table,$(FINAL)/$(TOP).odb,base,slow)
	$(call clock_table,$(ECO_FINAL)/$(TOP).odb,change,slow)
	python3 scripts/clock_compare.py $(ECO_CLOCK)/base_slow.txt $(ECO_CLOCK)/change_slow.txt
	$(call clock_table,$(FINAL)/$(TOP).odb,base,fast)
	$(call clock_table,$(ECO_FINAL)/$(TOP).odb,change,fast)
	python3 scripts/clock_compare.py $(ECO_CLOCK)/base_fast.txt $(ECO_CLOCK)/change_fast.txt

eco-clock-held-negative: eco-clock-held
	$(MAKE) --no-print-directory late-branch LATE_IN=$(FINAL)/$(TOP).odb LATE_OUT=$(ECO_CLOCK)/late_branch.odb
	$(call clock_table,$(ECO_CLOCK)/late_branch.odb,late,slow)
	@echo "eco: clock arrivals of a delayed branch, which must fail"
	@if python3 scripts/clock_compare.py $(ECO_CLOCK)/base_slow.txt $(ECO_CLOCK)/late_slow.txt; then \
	  echo "eco: the clock comparison passed a delayed branch"; exit 1; fi

# Report the change's paths
# The worst paths from and into the disable bit at SS, and through the changed nets at SS
# and FF, on the sign-off's parasitics, then the path classes of release 1.2's summary.
ECO_REPORTS := $(ECO_BUILD)/reports
eco-reports:
	@mkdir -p $(ECO_REPORTS)
	@echo "# Generated by make eco-reports (eco/report.tcl) from $(ECO_FINAL)/$(TOP).v. Do not edit." > $(ECO_REPORTS)/eco_paths.txt
	@for corner in slow fast; do \
	  case $$corner in slow) spef=SS;; fast) spef=FF;; esac; \
	  FLOW_CONFIG=$(FLOW_CONFIG) CORNER=$$corner NETLIST=$(ECO_FINAL)/$(TOP).v SPEF=$(ECO_SIGNOFF)/parasitics/$$spef.spef \
	    SDC=$(FUNC_SDC) SPARES=$(ECO_PATCH)/spares.txt NETS=$(ECO_PATCH)/nets.txt REPORT=$(ECO_REPORTS)/eco_paths.txt \
	    sta -threads 4 -no_splash -exit eco/report.tcl > $(ECO_REPORTS)/eco_paths_$$corner.log 2>&1 || \
	    { tail -20 $(ECO_REPORTS)/eco_paths_$$corner.log; echo "FAIL eco_paths"; exit 1; }; \
	  grep -h '^eco_paths:\|^FAIL' $(ECO_REPORTS)/eco_paths_$$corner.log; \
	  grep -q '^FAIL' $(ECO_REPORTS)/eco_paths_$$corner.log && exit 1; \
	done; true
	$(ECO_MAKE) path-summary SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef REPORTS_DIR=$(ECO_REPORTS)

# Draw the change
# The used spares and the new wiring of every rerouted net, over the placed cells.
eco-picture: runs/eco_layout.png
runs/eco_layout.png: $(ECO_FINAL)/$(TOP).gds $(ECO_PATCH)/spares.txt $(ECO_PATCH)/nets.txt scripts/eco_picture.py scripts/layout_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_FINAL)/$(TOP).def $(ECO_PATCH)/spares.txt $(ECO_PATCH)/nets.txt $@

# Sign off the change
eco-signoff: eco
	$(MAKE) eco-handoff eco-lists
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS)
	$(MAKE) eco-checks eco-clock-held-negative eco-mutants-negative
	$(MAKE) eco-handoff-reports eco-reports eco-picture

eco-release:
	signoff run $(ECO_CONFIG) --release -j $(SIGNOFF_JOBS)

endif
