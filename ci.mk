# =============================================================================
# ci.mk
# Checks run on every change: make test
# =============================================================================
PYTHON ?= python3

# Each step stops the run on its first failure. The sign-off command runs
# with --only or --early, so its best verdict here is SIGNOFF PARTIAL.

.PHONY: test test-model test-signoff-function test-lane-latency test-lane-flow test-lane-equiv test-early test-checks-fail

test: test-model test-signoff-function test-lane-latency test-lane-flow test-lane-equiv test-early test-checks-fail
	@echo "test: every step passed"

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------
test-model:
	$(PYTHON) -m pytest -q model/test_model.py

# -----------------------------------------------------------------------------
# Specification, benches, coverage and mutants at both levels
# -----------------------------------------------------------------------------
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS     ?= 12

test-signoff-function:
	signoff run signoff/iqe_lane.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_lane
	signoff run signoff/iqe_top.toml  --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top

# -----------------------------------------------------------------------------
# Lane runs with the posting latency check
# -----------------------------------------------------------------------------
# Sign-off builds the bench without the lane's internal names, so the check
# of the posting latency runs only in the bench's own build.
test-lane-latency:
	tb/run_bench.sh lane

# -----------------------------------------------------------------------------
# Lane flow through placement, with its integrity and floorplan checks
# -----------------------------------------------------------------------------
test-lane-flow: mem-test iqe_lane-place
	env $(call level_env,iqe_lane) FLOW_LEVEL=iqe_lane FLOW_IN=$(BUILD)/iqe_lane/place.odb \
	    FLOW_SDC=constraints/iqe_lane.sdc FLOW_MEMORIES=$(MEMORIES) FLOW_REPORTS=$(BUILD)/iqe_lane/reports \
	    NUM_CORES=$(THREADS) $(PNR_RUN) -log $(BUILD)/iqe_lane/logs/check_stage.log flow/check_stage.tcl
	$(SUBMAKE) iqe_lane-check

# -----------------------------------------------------------------------------
# Equivalence of the placed lane with its RTL
# -----------------------------------------------------------------------------
test-lane-equiv: iqe_lane-equiv-placed

# -----------------------------------------------------------------------------
# Early sign-off: constraints and taps of every level
# -----------------------------------------------------------------------------
# The top is judged on its synthesized netlist with the placed lane's views.
PLACED_VIEWS := $(BUILD)/iqe_lane/abstract_placed

test-early: iqe_lane-place iqe_top-synth-early iqe_lane-abstract-placed
	signoff run signoff/iqe_lane.toml --early $(BUILD)/iqe_lane/place.def
	signoff run signoff/iqe_top.toml  --early $(BUILD)/iqe_top/early/synth.v -D lane_views=$(PLACED_VIEWS)

.PHONY: iqe_lane-abstract-placed

iqe_lane-abstract-placed: $(PLACED_VIEWS)/iqe_lane.lef

$(PLACED_VIEWS)/iqe_lane.lef: $(BUILD)/iqe_lane/place.odb FORCE
	$(call stage,$@,flow/abstract.tcl flow/corners.tcl $(FLOW_COMMON) $< constraints/iqe_lane.sdc $(MEMORIES),$(call stage_settings,iqe_lane,flow/abstract.tcl flow/corners.tcl flow/common.tcl),\
	  for corner in typical fast slow; do \
	    env $(call level_env,iqe_lane) FLOW_LEVEL=iqe_lane FLOW_IN=$< FLOW_OUT=$(PLACED_VIEWS)/iqe_lane \
	        FLOW_SDC=constraints/iqe_lane.sdc FLOW_MEMORIES=$(MEMORIES) FLOW_CORNER=$$corner FLOW_PARASITICS=placement \
	        NUM_CORES=$(THREADS) $(PNR_RUN) -log $(PLACED_VIEWS)/abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	  done)

# -----------------------------------------------------------------------------
# The project's own checks, each on a bad input
# -----------------------------------------------------------------------------
# A constraint that names a missing port must stop the integrity check, and a
# wrong routing layer or a moved outline must stop the floorplan check.
BAD := $(BUILD)/ci_bad

test-checks-fail: iqe_lane-place
	@mkdir -p $(BAD)
	@cp constraints/iqe_lane.sdc $(BAD)/iqe_lane.sdc
	@printf '%s\n' '# Deliberately bad: names a port that the lane lacks' \
	    'set_false_path -to [get_ports no_such_port]' >> $(BAD)/iqe_lane.sdc
	@if env $(call level_env,iqe_lane) FLOW_LEVEL=iqe_lane FLOW_IN=$(BUILD)/iqe_lane/place.odb \
	    FLOW_SDC=$(BAD)/iqe_lane.sdc FLOW_MEMORIES=$(MEMORIES) FLOW_REPORTS=$(BAD) \
	    NUM_CORES=$(THREADS) $(PNR_RUN) -log $(BAD)/check_stage.log flow/check_stage.tcl; then \
	    echo "test-checks-fail: the integrity check passed a constraint that matches nothing"; exit 1; \
	else \
	    echo "test-checks-fail: the integrity check failed as it must"; \
	fi
	@if $(SUBMAKE) --no-print-directory iqe_lane-check CHECK_OVERRIDE="MAX_ROUTING_LAYER=M7" > $(BAD)/check_layout.log 2>&1; then \
	    echo "test-checks-fail: the floorplan check passed a wrong routing layer"; exit 1; \
	else \
	    echo "test-checks-fail: the floorplan check failed as it must"; \
	fi
	@if $(SUBMAKE) --no-print-directory iqe_lane-check CHECK_OVERRIDE="DIE_AREA='0 0 141.0 128.0'" > $(BAD)/check_outline.log 2>&1; then \
	    echo "test-checks-fail: the floorplan check passed an outline other than the frozen one"; exit 1; \
	else \
	    echo "test-checks-fail: the floorplan check failed on a moved outline as it must"; \
	fi

# -----------------------------------------------------------------------------
# Top netlist for the early sign-off, the lane as a box without views
# -----------------------------------------------------------------------------
.PHONY: iqe_top-synth-early

iqe_top-synth-early: $(BUILD)/iqe_top/early/synth.v

$(BUILD)/iqe_top/early/synth.v: $(MEMORIES) FORCE
	$(call stage,$@,$(TOP_RTL) constraints/iqe_top.sdc tools/synth.tcl $(MEMORIES),$(SYNTH_EFFORT) $(iqe_top.ASAP7_USE_VT),\
	  env SYNTH_TOP=iqe_top SYNTH_RTL='$(TOP_RTL)' SYNTH_SDC=constraints/iqe_top.sdc SYNTH_MEMORIES=$(MEMORIES) \
	      SYNTH_OUT=$(@D) SYNTH_VT='$(iqe_top.ASAP7_USE_VT)' SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	      SYNTH_BLACKBOX=iqe_lane $(SYNTH_RUN) > $(@D)/synth.log 2>&1 && tclsh mem/check_netlist.tcl $@)
