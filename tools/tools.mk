# =============================================================================
# tools.mk
# Which tool runs each step, with its options
# =============================================================================

THREADS     ?= 8

# Synthesis
SYNTH        = gatesyn
SYNTH_RUN    = $(SYNTH) tools/synth.tcl
SYNTH_EFFORT ?= medium

# Place and route
PNR          = laypnr
PNR_RUN      = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_HOOKS    = tools/pnr_hooks.tcl

# Simulation: the command, its options for netlists (kit cell models without
# their timing), the option that names the bench's top and the one that dumps
# every signal to a VCD file
SIM          = poppy
SIM_RUN      = $(SIM) sim
SIM_GATES    = -nospecify
SIM_TOP      = --top
SIM_VCD      = -vcd

# Switching activity of one window as SAIF: $(call SIM_SAIF,FILE,SCOPE,FROM).
# A run cut at a time, with a status file: $(call SIM_UNTIL,TIME,STATUS), and
# $(call SIM_ENDED_AT,STATUS,TIME) passes only if the run reached that time.
# Times are in the bench's precision (ps).
SIM_THREADS  = --threads 4
SIM_SAIF     = --activity $(1) --activity-scope $(2) --activity-from $(3)
SIM_UNTIL    = -timeout $(1) --status $(2) --status-ended
SIM_ENDED_AT = grep -qx 'timeout $(2)' $(1)

# Equivalence: the reference is written by the synthesis tool, the job from
# tools/eqcheck.yaml.in, and the check runs in the real folder of the job
EQUIV        = eqcheck
EQUIV_REF    = $(SYNTH) ref
EQUIV_RUN    = $(EQUIV) --config job.yaml
EQUIV_JOB    = tools/eqcheck.yaml.in

# Layout pictures: the place-and-route tool draws none
PICTURE_RUN  = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Versions that go into each stage's input stamp
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)
