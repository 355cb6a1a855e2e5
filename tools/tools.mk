# ============================================================================
# tools.mk: commands of the synthesis, layout and equivalence tools
# ============================================================================

THREADS ?= 8

# ---- Synthesis ---------------------------------------------------------------

# $(call synthesize,folder,constraints,sources)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || (tail -20 $(1)/synth.log; exit 1)

# ---- Layout ------------------------------------------------------------------

# $(call layout,folder,script)
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(1)/$(notdir $(basename $(2))).log $(2) > /dev/null \
  || (tail -20 $(1)/$(notdir $(basename $(2))).log; exit 1)

# A constraint that matches nothing only warns while the constraints are read
unmatched_constraints = grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)

# ---- Equivalence -------------------------------------------------------------

# $(call reference,output,sources): the RTL without its scan outputs
reference = gatesyn ref --top tbu --threads $(THREADS) --remove-port scan_out \
  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --findings $(1).findings -o $(1) $(2)

# $(call equivalence,folder): run in the real folder, inputs one level below
equivalence = cd $(realpath $(1)) && (eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -5 eqcheck.log; exit 1))

define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'tbu'
verilog_design2_top: 'tbu'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 1800
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ---- Clock tree and routing ---------------------------------------------------

# Procs that the clock tree and routing stages call where the layout tool's
# commands differ from OpenROAD's
LAYOUT_HOOK := tools/layout_hooks.tcl

# ---- Hand-off views ----------------------------------------------------------

# Timer settings that the view sessions source after reading the parasitics
TIMING_HOOK := tools/plain_timing.tcl
