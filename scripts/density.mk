# Placement density comparison

# Densities compared
# The lower target sits above the placed standard-cell density with room for the tree and
# repair. In r06 the placed cells and taps cover 8,916 um2 of the 23,430 um2 of rows, which is
# the core of 29,925 um2 less the eight banks (5,618 um2) and their halos, so 0.38 after
# placement and 0.40 after the tree. 0.45 leaves about an eighth of headroom over that.
DENSITIES     := 0.60 0.45
DENSITY_BUILD := build/density
DENSITY_FIGURES := $(foreach density,$(DENSITIES),$(DENSITY_BUILD)/$(density)/figures/figures.txt)

.PHONY: density-compare
.PRECIOUS: $(DENSITY_BUILD)/%/config.tcl

# Write each run's settings
$(DENSITY_BUILD)/%/config.tcl: FORCE
	@mkdir -p $(@D)
	@printf '# Placement density %s\n\nsource %s\nset flow(place_density) %s\n' $* $(CURDIR)/$(FLOW_CONFIG) $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Build through the tree and route globally
# Each density has a build folder of its own, and the tree stage is redone there only when its
# inputs change. The figures are always taken again.
$(DENSITY_BUILD)/%/figures/figures.txt: $(DENSITY_BUILD)/%/config.tcl scripts/global_route_figures.tcl FORCE
	@echo "density: $*, flow through the clock tree in $(DENSITY_BUILD)/$*"
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f Makefile cts BUILD=$(DENSITY_BUILD)/$* FLOW_CONFIG=$< || exit 1; \
	  echo "flow_time $$(( $$(date +%s) - start )) s" > $(@D)/times.txt
	@echo "density: $*, global route figures"
	@start=$$(date +%s); \
	  FLOW_CONFIG=$< IN_DB=$(DENSITY_BUILD)/$*/cts/$(TOP).odb $(call layout,scripts/global_route_figures.tcl,$(@D)) || \
	  { grep -h '^figures:\|Error' $(@D)/global_route_figures.log | tail -5; exit 1; }; \
	  echo "figures_time $$(( $$(date +%s) - start )) s" >> $(@D)/times.txt
	@grep -h '^figures:' $(@D)/global_route_figures.log | tee $@.new
	@sed 's/^/figures: /' $(@D)/times.txt >> $@.new
	@mv $@.new $@

# Tabulate both runs
density-compare: $(DENSITY_FIGURES)
	@awk -v densities='$(DENSITIES)' -v commit=$$(git log -1 --format=%h) ' \
	  FNR == 1 { column++ } \
	  $$1 == "figures:" && NF >= 3 && $$3 ~ /^[-+0-9.e]+$$/ { \
	    if (!($$2 in seen)) { seen[$$2] = 1; order[++rows] = $$2; unit[$$2] = $$4 } \
	    value[$$2, column] = $$3; if (NF >= 5) note[$$2, column] = $$5 } \
	  END { \
	    count = split(densities, names, " "); \
	    printf "Placement density at global route, commit %s\n\n", commit; \
	    printf "%-18s %-6s", "figure", "unit"; \
	    for (i = 1; i <= count; i++) printf " %14s", "density " names[i]; \
	    printf "\n"; \
	    for (r = 1; r <= rows; r++) { \
	      key = order[r]; printf "%-18s %-6s", key, unit[key]; \
	      for (i = 1; i <= count; i++) { \
	        cell = value[key, i]; if ((key, i) in note) cell = cell " " note[key, i]; \
	        printf " %14s", cell } \
	      printf "\n" } }' $^ > $(DENSITY_BUILD)/compare.txt
	@cat $(DENSITY_BUILD)/compare.txt
