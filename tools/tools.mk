# --------------------------------------------------------------
# tools.mk    Tool names and command lines
# --------------------------------------------------------------

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,TOP,OUT,SDC,LIBERTY,BLACKBOXES,SOURCES,PARAMETERS)
synthesize = SDC_MODE=func $(SYNTH) $(SYNTH_SCRIPT) \
    -top $(1) -out $(2) -sdc $(3) \
    $(foreach lib,$(4),-lib $(lib)) \
    -lef "$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
    -include rtl $(foreach box,$(5),-blackbox $(box)) \
    $(foreach parameter,$(7),-parameter $(parameter)) \
    -approved $(APPROVED_CELLS) \
    -threads $(THREADS) -- $(6)

# --------------------------------------------------------------
# Router and simulator
# --------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl.
OPENROAD_EXE := $(shell command -v laypnr)
SIM          := poppy

# --------------------------------------------------------------
# Equivalence check
# --------------------------------------------------------------

EQUIV          := eqcheck
EQUIV_TEMPLATE := tools/eqcheck/eq_branch.yaml

# The reference is the RTL as word-level cells, without the outputs
# that the layout adds (scan).
# $(call equiv_reference,TOP,OUT,LIBERTY,REMOVED,SOURCES)
equiv_reference = $(SYNTH) ref --top $(1) -I rtl \
    $(foreach lib,$(3),--lib $(lib)) \
    $(foreach port,$(4),--remove-port $(port)) \
    --findings $(2)/findings.txt -o $(2)/ref.v $(5)

# The job file from its template, with the libraries filled in.
# $(call equiv_job,TEMPLATE,JOB,LIBERTY)
equiv_job = sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(3)))|" $(1) > $(2)

# The check runs in the job's own folder, which must be a real path.
# $(call equiv_run,FOLDER)
equiv_run = (cd $(realpath $(1)) && $(EQUIV) --config job.yaml)

# --------------------------------------------------------------
# Versions
# --------------------------------------------------------------

tool_versions = $(SYNTH) --version; $(OPENROAD_EXE) --version; $(SIM) --version; $(EQUIV) --version

# --------------------------------------------------------------
# Simulation checks
# --------------------------------------------------------------

# The simulator runs in four states and starts every register and
# every cell table at x, so no option may set an initial value. The
# kit's SRAM models are read in their functional form, and netlists run
# without the cells' timing.
SIM_THREADS ?= 1

# $(call sim_rtl,TOP,FILES,INCLUDE_DIRS,DEFINES,PLUSARGS)
sim_rtl = $(SIM) sim --top $(1) --timescale 1ns/1ps \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    -DFUNCTIONAL $(foreach define,$(4),-D$(define)) \
    $(foreach dir,$(3),-I $(dir)) $(2) $(5)

# $(call sim_netlist,TOP,FILES,DEFINES,PLUSARGS)
sim_netlist = $(call sim_rtl,$(1),$(2),,$(3),$(4)) -nospecify

# A timed netlist run reads an SDF into one scope, takes negative check
# limits as they stand and writes every timing-check violation to a
# report. Violations only report unless XGEN is 1, which lets the
# cells' notifiers set their flops to x. The SRAM models keep their
# timed form here, so that the SDF reaches them.
# $(call sim_timed,TOP,FILES,DEFINES,SDF,SCOPE,DELAY,REPORT,XGEN,PLUSARGS)
sim_timed = $(SIM) sim --top $(1) --timescale 1ns/1ps \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    $(foreach define,$(3),-D$(define)) $(2) \
    -sdf $(6):$(5)=$(4) +neg_tchk -tchk_report $(7) \
    $(if $(filter 1,$(8)),-tchk_xgen) $(9)

# The violations of a timed run as time in ps, instance and check, once
# its log shows the SDF read cleanly and the report complete.
# $(call sim_timed_violations,LOG,REPORT,OUT)
sim_timed_violations = python3 tools/sim_violations.py $(1) $(2) $(3)
