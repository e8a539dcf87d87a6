# Clock gate activity

ACTIVITY_DIR ?= build/gate_activity
ACTIVITY_RTL  = $(RTL)

.PHONY: gate-activity

# Measure enable duty in the workload
# The sustained workload, the run that gives the activity for power, is run on
# the RTL with a monitor bound into the block. It prints, for every candidate
# register group, the share of cycles in which its gate would be open and the
# share in which any of its flops changes.
gate-activity:
	@mkdir -p $(ACTIVITY_DIR)
	@echo "activity: building the workload run with the gate monitor"
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD --Mdir $(ACTIVITY_DIR)/obj --cc --main --exe --prefix Vbench --top-module galatia_iq_tb \
	  -o bench --x-initial unique --x-assign unique -Itb -Imodel -Irtl -j $(THREADS) --build \
	  scripts/clock_gate_model.sv $(ACTIVITY_RTL) tb/fakeram_256x64.sv model/galatia_iq_model.sv \
	  tb/galatia_iq_tb.sv scripts/gate_activity.sv > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/build.log; exit 1; }
	@echo "activity: running the workload"
	$(ACTIVITY_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=$(CORE_PERIOD_NS) > $(ACTIVITY_DIR)/run.log
	@grep -q '^BENCH PASS' $(ACTIVITY_DIR)/run.log || { echo "activity: FAIL, the workload did not pass"; exit 1; }
	@grep '^GATE' $(ACTIVITY_DIR)/run.log | tee $(ACTIVITY_DIR)/gate_activity.txt
	@test $$(grep -c '^GATE' $(ACTIVITY_DIR)/gate_activity.txt) -ge 30 || { echo "activity: FAIL, monitor rows missing"; exit 1; }
