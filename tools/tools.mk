# Tool commands

TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)

# Run synthesis
synthesize = STAGE_DIR=$(1) gatesyn tools/synth.tcl > $(1)/synth.log 2>&1

# Run a layout stage
layout = FLOW_HOOKS=tools/hooks.tcl STAGE_DIR=$(2) \
  laypnr -threads $(THREADS) -no_splash -exit -log $(2)/$(basename $(notdir $(1))).log $(1) > $(2)/$(basename $(notdir $(1))).out 2>&1

# Check equivalence with RTL
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
EQCHECK_LIBS = $(shell echo 'source $(FLOW_CONFIG); puts [lrange $$flow(libs_slow) 0 end-1]' | tclsh)
EQCHECK_MACRO_LIB = $(shell echo 'source $(FLOW_CONFIG); puts [lindex $$flow(libs_slow) end]' | tclsh)
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	echo "eqcheck: reference from the RTL"
	gatesyn ref --top $(TOP) $(foreach lib,$(EQCHECK_LIBS) $(EQCHECK_MACRO_LIB),--lib $(lib)) --remove-port scan_out \
	  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(RTL) > $(2)/ref.log 2>&1
	cp $(1) $(2)/in/net.v
	cp -r $(BUILD)/synth/stages $(2)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(EQCHECK_LIBS) $(EQCHECK_MACRO_LIB),"$(lib)",)|; s|,]|]|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(2)/job.yaml
	echo "eqcheck: $(1) against the RTL"
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
