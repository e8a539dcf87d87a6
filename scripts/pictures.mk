# Layout pictures

BUILD           ?= build/flow
FINAL           ?= $(BUILD)/final
PICTURE_DIR     ?= $(BUILD)/pictures
PICTURE_THREADS ?= 4
SIGNOFF_SPEF    ?= build/signoff/$(GRADE_SIGNOFF)/parasitics/SS.spef
PICTURES        := runs/layout.png runs/congestion.png runs/critical_path.png

.PHONY: pictures placed-pictures
pictures: $(PICTURES)

# Draw cells by unit
runs/layout.png: $(FINAL)/$(TOP).gds scripts/layout_picture.py $(FLOW_CONFIG)
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $@

# Route globally and count gcells
# The route stage keeps no congestion map, so its global route is run again from the
# clock tree database.
$(PICTURE_DIR)/congestion/gcells.txt: THREADS = $(PICTURE_THREADS)
$(PICTURE_DIR)/congestion/gcells.txt: $(BUILD)/cts/$(TOP).odb scripts/congestion_picture.tcl $(FLOW_SDC) tools/hooks.tcl $(LOAD)
	@mkdir -p $(@D)
	@echo "picture: global route of $<"
	IN_DB=$< SCAN_CHAINS=$(BUILD)/scan/chains.tcl $(call layout,scripts/congestion_picture.tcl,$(@D)) || \
	  { tail -5 $(@D)/congestion_picture.log; exit 1; }
	@grep -h '^congestion:' $(@D)/congestion_picture.log

# Draw congestion
runs/congestion.png: $(PICTURE_DIR)/congestion/gcells.txt $(BUILD)/route/$(TOP).odb scripts/congestion_picture.py scripts/layout_picture.py
	$(PYTHON_EXE) scripts/congestion_picture.py $< $(<D)/congestion_picture.log $(BUILD)/route/route.log $@

# Find the worst setup path
# The path is timed by the open timer on the final DEF with the sign-off parasitics of the
# slow corner, as sign-off times it.
$(PICTURE_DIR)/path/worst_path.txt: $(FINAL)/$(TOP).gds $(SIGNOFF_SPEF) $(FUNC_SDC) scripts/path_picture.tcl $(LOAD)
	@mkdir -p $(@D)
	@echo "picture: worst setup path of $(FINAL)/$(TOP).def"
	IN_DEF=$(FINAL)/$(TOP).def SPEF=$(SIGNOFF_SPEF) TIMING_SDC=$(FUNC_SDC) STAGE_DIR=$(@D) THREADS=$(PICTURE_THREADS) \
	  openroad -threads $(PICTURE_THREADS) -no_splash -exit -log $(@D)/path_picture.log scripts/path_picture.tcl \
	  > $(@D)/path_picture.out 2>&1 || { grep -v '^\[WARNING' $(@D)/path_picture.out | tail -5; exit 1; }
	@grep -h '^path:' $(@D)/path_picture.log

# Draw the path
runs/critical_path.png: $(PICTURE_DIR)/path/worst_path.txt scripts/path_picture.py scripts/layout_picture.py
	$(PYTHON_EXE) scripts/path_picture.py $< $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v $@

# Draw the placed design
# The layout and the congestion map of the database after detailed placement, before the
# clock tree, for a trial that stops at placement. The placement stage writes no netlist,
# so one is written from its database.
PLACED_PICTURES := runs/placed_layout.png runs/placed_congestion.png
placed-pictures: $(PLACED_PICTURES)

$(PICTURE_DIR)/placed/$(TOP).v: THREADS = $(PICTURE_THREADS)
$(PICTURE_DIR)/placed/$(TOP).v: $(BUILD)/place/$(TOP).odb scripts/write_netlist.tcl $(LOAD)
	@mkdir -p $(@D)
	IN_DB=$< OUT_NETLIST=$@ $(call layout,scripts/write_netlist.tcl,$(@D)) || { tail -5 $(@D)/write_netlist.log; exit 1; }

runs/placed_layout.png: $(PICTURE_DIR)/placed/$(TOP).v scripts/layout_picture.py $(FLOW_CONFIG)
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/place/$(TOP).def $< $@ placed

$(PICTURE_DIR)/placed_congestion/gcells.txt: THREADS = $(PICTURE_THREADS)
$(PICTURE_DIR)/placed_congestion/gcells.txt: $(BUILD)/place/$(TOP).odb scripts/congestion_picture.tcl $(FLOW_SDC) tools/hooks.tcl $(LOAD)
	@mkdir -p $(@D)
	@echo "picture: global route of $<"
	IN_DB=$< SCAN_CHAINS=$(BUILD)/scan/chains.tcl $(call layout,scripts/congestion_picture.tcl,$(@D)) || \
	  { tail -5 $(@D)/congestion_picture.log; exit 1; }
	@grep -h '^congestion:' $(@D)/congestion_picture.log

runs/placed_congestion.png: $(PICTURE_DIR)/placed_congestion/gcells.txt scripts/congestion_picture.py scripts/layout_picture.py
	$(PYTHON_EXE) scripts/congestion_picture.py $< $(<D)/congestion_picture.log $(<D)/congestion_picture.log $@
