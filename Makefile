# ============================================================================
# Makefile: build and checks of the tbu block
# ============================================================================

include tools/tools.mk
include model/model.mk

export FLOW_HOME ?= /opt/orfs/flow

DESIGN   := tbu
SYNTH    := build/synth
FLOW     := build/flow
EQUIV    := build/flow/equivalence

RTL      ?= rtl/tbu_pkg.sv $(filter-out rtl/tbu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC      := constraints/$(DESIGN).sdc
SETTINGS := flow/settings.tcl flow/libraries.tcl tools/tools.mk

EQUIVALENCE_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final image sources ir ci-flow equivalence early check-floorplan FORCE

synth:     $(SYNTH)/$(DESIGN).v
floorplan: $(FLOW)/floorplan/$(DESIGN).odb
place:     $(FLOW)/place/$(DESIGN).odb
cts:       $(FLOW)/cts/$(DESIGN).odb
route:     $(FLOW)/route/$(DESIGN).odb
final:     $(FLOW)/final/$(DESIGN).gds
image:     doc/layout.png
sources:   signoff/$(DESIGN)_sources.toml
ir:        $(FLOW)/ir/$(DESIGN).rpt

# ============================================================================
# Stamps
# ============================================================================

# A step reruns when the content of its inputs changes, not their dates. Its
# stamp holds their checksums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

$(SYNTH)/inputs.sha256: $(RTL) $(SDC) tools/synth.tcl $(SETTINGS) FORCE
	$(stamp)

$(SYNTH)/$(DESIGN).v: $(SYNTH)/inputs.sha256
	rm -rf $(SYNTH)/stages
	$(call synthesize,$(SYNTH),$(SDC),$(RTL))

# ============================================================================
# Layout through placement
# ============================================================================

$(FLOW)/floorplan/inputs.sha256: $(SYNTH)/$(DESIGN).v $(SDC) flow/floorplan.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/floorplan/$(DESIGN).odb: $(FLOW)/floorplan/inputs.sha256
	$(call layout,$(@D),flow/floorplan.tcl)

$(FLOW)/scan/inputs.sha256: $(FLOW)/floorplan/$(DESIGN).odb flow/scan.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/scan/$(DESIGN).odb: $(FLOW)/scan/inputs.sha256
	$(call layout,$(@D),flow/scan.tcl)

$(FLOW)/tapcell/inputs.sha256: $(FLOW)/scan/$(DESIGN).odb flow/tapcell.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/tapcell/$(DESIGN).odb: $(FLOW)/tapcell/inputs.sha256
	$(call layout,$(@D),flow/tapcell.tcl)

$(FLOW)/pdn/inputs.sha256: $(FLOW)/tapcell/$(DESIGN).odb flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/pdn/$(DESIGN).odb: $(FLOW)/pdn/inputs.sha256
	$(call layout,$(@D),flow/pdn.tcl)

$(FLOW)/place/inputs.sha256: $(FLOW)/pdn/$(DESIGN).odb $(SDC) flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/place/$(DESIGN).odb: $(FLOW)/place/inputs.sha256
	$(call layout,$(@D),flow/place.tcl)

$(FLOW)/place/$(DESIGN).def $(FLOW)/place/$(DESIGN).v $(FLOW)/place/$(DESIGN).functional.v: $(FLOW)/place/$(DESIGN).odb

# ============================================================================
# Layout after placement
# ============================================================================

CORNERS := flow/corners.tcl flow/reports.tcl

$(FLOW)/cts/inputs.sha256: $(FLOW)/place/$(DESIGN).odb $(SDC) flow/cts.tcl $(CORNERS) $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/cts/$(DESIGN).odb: $(FLOW)/cts/inputs.sha256
	$(call layout,$(@D),flow/cts.tcl)

$(FLOW)/route/inputs.sha256: $(FLOW)/cts/$(DESIGN).odb $(SDC) flow/route.tcl $(CORNERS) $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/route/$(DESIGN).odb: $(FLOW)/route/inputs.sha256
	$(call layout,$(@D),flow/route.tcl)

$(FLOW)/final/inputs.sha256: $(FLOW)/route/$(DESIGN).odb $(SDC) flow/final.tcl $(CORNERS) $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/final/$(DESIGN).odb: $(FLOW)/final/inputs.sha256
	$(call layout,$(@D),flow/final.tcl)

$(FLOW)/final/$(DESIGN).def $(FLOW)/final/$(DESIGN).v $(FLOW)/final/$(DESIGN).spef: $(FLOW)/final/$(DESIGN).odb

# ---- Stream ------------------------------------------------------------------

# The memories have no layout of their own and stay empty in the stream. The
# technology file names the LEFs relative to the DEF's folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS  = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
CELL_GDS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW)/final/$(DESIGN).gds: $(FLOW)/final/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; exit 1)

# ---- Picture -----------------------------------------------------------------

doc/layout.png: $(FLOW)/final/$(DESIGN).odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW)/final/$(DESIGN).def LAYOUT_IMAGE=$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/layout_image.tcl > $(FLOW)/final/image.log 2>&1 \
	  || (tail -20 $(FLOW)/final/image.log; exit 1)

# ---- Supply drop -------------------------------------------------------------

# The bump feed points are committed for sign-off and follow the grid
signoff/$(DESIGN)_sources.toml: $(FLOW)/pdn/$(DESIGN).odb scripts/bump_sources.tcl
	mkdir -p $(FLOW)/sources
	$(call layout,$(FLOW)/sources,scripts/bump_sources.tcl)

# The solver runs on the placed DEF in OpenROAD itself, which sign-off uses
$(FLOW)/ir/inputs.sha256: $(FLOW)/place/$(DESIGN).def signoff/$(DESIGN)_sources.toml $(SDC) flow/ir.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/ir/$(DESIGN).rpt: $(FLOW)/ir/inputs.sha256
	openroad -exit -no_splash -threads $(THREADS) flow/ir.tcl > $(@D)/ir.log 2>&1 || (tail -20 $(@D)/ir.log; exit 1)
	cat $@

# ============================================================================
# Checks
# ============================================================================

# Unconstrained endpoints, illegal macros and open supplies fail the checks
# script; a constraint that matches nothing fails here.
$(FLOW)/checks/inputs.sha256: $(FLOW)/place/$(DESIGN).odb $(SDC) flow/checks.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/checks/pass: $(FLOW)/checks/inputs.sha256
	$(call layout,$(@D),flow/checks.tcl)
	@if $(call unmatched_constraints,$(@D)/checks.log); then echo "checks: a constraint matches nothing"; exit 1; fi
	touch $@

ci-flow: $(FLOW)/checks/pass

# The check must refuse a layout with one macro turned, then pass this one
CHECK_FLOORPLAN = CHECK_FLOORPLAN_DEF=$(FLOW)/floorplan/$(DESIGN).def CHECK_PLACED_DEF=$(1) \
  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(2) 2>&1

check-floorplan: $(FLOW)/place/$(DESIGN).def $(FLOW)/floorplan/$(DESIGN).def
	mkdir -p $(FLOW)/check_floorplan
	sed -f tests/cases/macro_turned.sed $< > $(FLOW)/check_floorplan/macro_turned.def
	! $(call CHECK_FLOORPLAN,$(FLOW)/check_floorplan/macro_turned.def,$(FLOW)/check_floorplan/macro_turned.log)
	grep "^FAIL  orientation" $(FLOW)/check_floorplan/macro_turned.log
	$(call CHECK_FLOORPLAN,$<,$(FLOW)/check_floorplan/check_floorplan.log) || (grep -v "^pass" $(FLOW)/check_floorplan/check_floorplan.log; exit 1)
	grep -v "^pass" $(FLOW)/check_floorplan/check_floorplan.log | grep -v "INFO ODB"

early: $(FLOW)/place/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early $<

# ============================================================================
# Equivalence
# ============================================================================

$(EQUIV)/inputs.sha256: $(RTL) $(FLOW)/place/$(DESIGN).functional.v $(SYNTH)/$(DESIGN).v tools/tools.mk FORCE
	$(stamp)

$(EQUIV)/pass: $(EQUIV)/inputs.sha256
	rm -rf $(EQUIV)/in
	mkdir -p $(EQUIV)/in
	$(call reference,$(EQUIV)/in/reference.v,$(RTL))
	cp $(FLOW)/place/$(DESIGN).functional.v $(EQUIV)/in/netlist.v
	cp -r $(SYNTH)/stages $(EQUIV)/in/stages
	$(file > $(EQUIV)/job.yaml,$(equivalence_job))
	$(call equivalence,$(EQUIV))
	touch $@

equivalence: $(EQUIV)/pass

# ============================================================================
# Function and project checks
# ============================================================================

.PHONY: bench check-lanes test

# Lock, design description, every bench run on the RTL and the mutant draw
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/bench

# LANES other than 4 must stop elaboration; the top without its guard must
# make the check fail
check-lanes:
	scripts/check_lanes.sh rtl/$(DESIGN).sv build/check_lanes
	sed -f tests/cases/lanes_guard_removed.sed rtl/$(DESIGN).sv > build/check_lanes/$(DESIGN)_bad.sv
	! scripts/check_lanes.sh build/check_lanes/$(DESIGN)_bad.sv build/check_lanes/bad > build/check_lanes/bad.log

# The test command of the README and of CI
test: bench check-lanes ci-flow equivalence early check-floorplan
