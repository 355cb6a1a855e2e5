# ============================================================================
# Makefile: build and checks of the tbu block
# ============================================================================

include tools/tools.mk
include model/model.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

DESIGN   := tbu
SYNTH    := build/synth
FLOW     := build/flow
EQUIV    := $(FLOW)/equivalence

BASE_RTL := rtl/tbu_pkg.sv $(filter-out rtl/tbu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The RTL and the bench are frozen. Each ECO's changes are patches in
# eco/NAME/ that make applies, with those of the ECOs before it, to a copy
# of its own; the last copy is the design that the flow lays out.
ECOS      := eco1 eco2
ECO       := $(lastword $(ECOS))
ECO_BUILD := build/$(ECO)
ECO_COPY  := $(ECO_BUILD)/source
ECO_RTL   := $(addprefix $(ECO_COPY)/,$(BASE_RTL))

RTL ?= $(ECO_RTL)
SDC      := constraints/$(DESIGN).sdc
SETTINGS := flow/settings.tcl flow/libraries.tcl tools/tools.mk $(if $(GRADE),flow/grade_$(GRADE).tcl)

# A speed grade's settings follow flow/settings.tcl where GRADE names one
export GRADE

# The layout that the views and the project's checks read, and the folders
# of their results: the 850 MHz final layout, or the grade's (make grade-checks)
LAYOUT ?= $(FLOW)/final
VIEWS  ?= build/views
CHECKS ?= build/checks

EQUIVALENCE_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final image sources ir ir-final ci-flow equivalence early check-floorplan views FORCE
.PHONY: pin-files port-budgets handoff-check liberty-check release

synth:     $(SYNTH)/$(DESIGN).v
floorplan: $(FLOW)/floorplan/$(DESIGN).odb
place:     $(FLOW)/place/$(DESIGN).odb
cts:       $(FLOW)/cts/$(DESIGN).odb
route:     $(FLOW)/route/$(DESIGN).odb
final:     $(FLOW)/final/$(DESIGN).gds
image:     doc/layout.png
sources:   signoff/$(DESIGN)_sources.toml
ir:        $(FLOW)/ir/$(DESIGN).rpt
ir-final:  $(FLOW)/ir_final/$(DESIGN).rpt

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

$(FLOW)/place/inputs.sha256: $(FLOW)/pdn/$(DESIGN).odb $(SDC) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_HOOK) \
  $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/place/$(DESIGN).odb: $(FLOW)/place/inputs.sha256
	LAYOUT_HOOK=$(LAYOUT_HOOK) $(call layout,$(@D),flow/place.tcl)

$(FLOW)/place/$(DESIGN).def $(FLOW)/place/$(DESIGN).v $(FLOW)/place/$(DESIGN).functional.v: $(FLOW)/place/$(DESIGN).odb

# ============================================================================
# Layout after placement
# ============================================================================

CORNERS := flow/corners.tcl flow/reports.tcl

$(FLOW)/cts/inputs.sha256: $(FLOW)/place/$(DESIGN).odb $(SDC) flow/cts.tcl flow/scan_order.tcl $(LAYOUT_HOOK) $(CORNERS) \
  $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/cts/$(DESIGN).odb: $(FLOW)/cts/inputs.sha256
	LAYOUT_HOOK=$(LAYOUT_HOOK) $(call layout,$(@D),flow/cts.tcl)

$(FLOW)/route/inputs.sha256: $(FLOW)/cts/$(DESIGN).odb $(SDC) flow/route.tcl flow/bus_layers.tcl $(LAYOUT_HOOK) \
  $(CORNERS) $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/route/$(DESIGN).odb: $(FLOW)/route/inputs.sha256
	LAYOUT_HOOK=$(LAYOUT_HOOK) $(call layout,$(@D),flow/route.tcl)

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

# $(call stream,folder): the GDS of the layout in a folder
define stream
$(1)/$(DESIGN).gds: $(1)/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(@D)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $$(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$$(@D)/$(DESIGN).def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$$@ -rd tech_file=$$(@D)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $$(@D)/stream.log 2>&1 || (tail -20 $$(@D)/stream.log; exit 1)
endef
$(eval $(call stream,$(FLOW)/final))

# ============================================================================
# Patched copies
# ============================================================================

.PHONY: eco-sources

# $(call patched_copy,name,ECOs up to it): the copy's sources and its
# design description
define patched_copy
build/$(1)/source/inputs.sha256: $(BASE_RTL) $(wildcard tb/*.sv) design.json \
  $(foreach eco,$(2),eco/$(eco)/rtl.patch eco/$(eco)/bench.patch) FORCE
	$$(stamp)

build/$(1)/design.json: build/$(1)/source/inputs.sha256
	rm -rf build/$(1)/source/rtl build/$(1)/source/tb
	cp -r rtl tb build/$(1)/source/
	for eco in $(2); do \
	  patch -s -p1 --no-backup-if-mismatch -d build/$(1)/source < eco/$$$$eco/rtl.patch || exit 1; \
	  patch -s -p1 --no-backup-if-mismatch -d build/$(1)/source < eco/$$$$eco/bench.patch || exit 1; \
	done
	python3 scripts/patched_design.py design.json build/$(1)/source > $$@

$(addprefix build/$(1)/source/,$(BASE_RTL)): build/$(1)/design.json ;
endef
$(eval $(call patched_copy,eco1,eco1))
$(eval $(call patched_copy,eco2,eco1 eco2))

eco-sources: $(ECO_BUILD)/design.json

# ---- Hand-off views ----------------------------------------------------------

# Each corner has two layout sessions of its own: one writes the timing view
# (the slow one also the abstract and the pin files), the other the
# self-contained constraints and the figures that the checks below compare.
# The folder build/views/tbu collects what a parent needs.
VIEW_FILES := flow/views.tcl scripts/handoff_sdc.tcl scripts/port_timing.tcl $(TIMING_HOOK)
PIN_EDGES  := west east north south
PIN_FILES  := $(foreach edge,$(PIN_EDGES),$(DESIGN)_pins_$(edge).csv)

# $(call view_session,corner,script)
view_session = VIEW_CORNER=$(1) VIEW_FOLDER=$(VIEWS)/$(1) VIEW_LAYOUT=$(LAYOUT) VIEW_TIMING_HOOK=$(TIMING_HOOK) \
  $(call layout,$(VIEWS)/$(1),$(2))

define corner_views
$(VIEWS)/$(1)/inputs.sha256: $(LAYOUT)/$(DESIGN).odb $(LAYOUT)/$(DESIGN).spef $(SDC) $(VIEW_FILES) $(SETTINGS) FORCE
	$$(stamp)

$(VIEWS)/$(1)/$(DESIGN)_$(1).lib: $(VIEWS)/$(1)/inputs.sha256
	$$(call view_session,$(1),flow/views.tcl)

$(VIEWS)/$(1)/$(DESIGN)_$(2).sdc: $(VIEWS)/$(1)/inputs.sha256
	$$(call view_session,$(1),scripts/handoff_sdc.tcl)

$(VIEWS)/$(1)/timing.tsv: $(VIEWS)/$(1)/$(DESIGN)_$(2).sdc
endef
$(eval $(call corner_views,slow,ss))
$(eval $(call corner_views,fast,ff))

$(VIEWS)/slow/$(DESIGN).lef $(addprefix $(VIEWS)/slow/,$(PIN_FILES)): $(VIEWS)/slow/$(DESIGN)_slow.lib

VIEW_SET := $(addprefix $(VIEWS)/slow/,$(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_ss.sdc $(PIN_FILES)) \
  $(addprefix $(VIEWS)/fast/,$(DESIGN)_fast.lib $(DESIGN)_ff.sdc) \
  $(addprefix $(LAYOUT)/$(DESIGN).,gds v spef)

views: $(VIEW_SET)
	rm -rf $(VIEWS)/$(DESIGN)
	mkdir -p $(VIEWS)/$(DESIGN)
	cp $(VIEW_SET) $(VIEWS)/$(DESIGN)/
	ls -l $(VIEWS)/$(DESIGN)

# The committed pin files follow the built ones; sign-off holds them equal
pin-files: views
	cp $(addprefix $(VIEWS)/$(DESIGN)/,$(PIN_FILES)) doc/

# ---- Port budgets ------------------------------------------------------------

# Time left inside the block for every interface at SS and FF, from the
# layout sessions' figures
port-budgets: views
	scripts/port_budgets.py $(VIEWS)/slow/timing.tsv $(VIEWS)/fast/timing.tsv

# ---- Hand-off constraints in a bare timing session ---------------------------

HANDOFF := $(CHECKS)/handoff

# $(call parent_session,corner,constraints,folder): OpenSTA with the hand-off
# netlist and parasitics and the kit's Liberty alone
parent_session = mkdir -p $(3) && CHECK_CORNER=$(1) CHECK_VIEWS=$(VIEWS)/$(DESIGN) CHECK_SDC=$(2) \
  CHECK_TIMING=$(3)/timing.tsv sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl \
  > $(3)/sta.log 2>&1 || (tail -20 $(3)/sta.log; exit 1)

# The SS constraints without the walker link's output delays must show
# unconstrained endpoints, then each corner must agree with its layout
# session
handoff-check: views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/case
	sed -f tests/cases/handoff_delay_removed.sed $(VIEWS)/$(DESIGN)/$(DESIGN)_ss.sdc > $(HANDOFF)/case/$(DESIGN)_ss.sdc
	! cmp -s $(VIEWS)/$(DESIGN)/$(DESIGN)_ss.sdc $(HANDOFF)/case/$(DESIGN)_ss.sdc
	$(call parent_session,slow,$(HANDOFF)/case/$(DESIGN)_ss.sdc,$(HANDOFF)/case)
	! scripts/check_handoff_timing.py $(VIEWS)/slow/timing.tsv $(HANDOFF)/case/timing.tsv > $(HANDOFF)/case/check.log
	grep "^FAIL  unconstrained" $(HANDOFF)/case/check.log
	$(call parent_session,slow,$(VIEWS)/$(DESIGN)/$(DESIGN)_ss.sdc,$(HANDOFF)/slow)
	$(call parent_session,fast,$(VIEWS)/$(DESIGN)/$(DESIGN)_ff.sdc,$(HANDOFF)/fast)
	status=0; \
	for corner in slow fast; do \
	  echo "---- $$corner"; \
	  scripts/check_handoff_timing.py $(VIEWS)/$$corner/timing.tsv $(HANDOFF)/$$corner/timing.tsv || status=1; \
	done; \
	exit $$status

# ---- Timing views against the budgets ----------------------------------------

LIBERTY_CASE := $(CHECKS)/liberty_case

# Figures with the descriptor inputs' external delay raised to 700 ps must
# fail the SS view, then both views must leave every budget
liberty-check: views
	rm -rf $(LIBERTY_CASE)
	mkdir -p $(LIBERTY_CASE)
	sed -f tests/cases/budget_raised.sed $(VIEWS)/slow/timing.tsv > $(LIBERTY_CASE)/timing.tsv
	! cmp -s $(VIEWS)/slow/timing.tsv $(LIBERTY_CASE)/timing.tsv
	! scripts/check_liberty_budgets.py $(VIEWS)/$(DESIGN)/$(DESIGN)_slow.lib $(LIBERTY_CASE)/timing.tsv > $(LIBERTY_CASE)/check.log
	grep "^FAIL  desc .* in .* setup" $(LIBERTY_CASE)/check.log
	scripts/check_liberty_budgets.py $(VIEWS)/$(DESIGN)/$(DESIGN)_slow.lib $(VIEWS)/slow/timing.tsv
	scripts/check_liberty_budgets.py $(VIEWS)/$(DESIGN)/$(DESIGN)_fast.lib $(VIEWS)/fast/timing.tsv

# ---- Picture -----------------------------------------------------------------

doc/layout.png: $(LAYOUT)/$(DESIGN).odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT)/$(DESIGN).def LAYOUT_IMAGE=$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/layout_image.tcl > $(LAYOUT)/image.log 2>&1 \
	  || (tail -20 $(LAYOUT)/image.log; exit 1)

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

# The same on the routed layout, whose clock tree and hold buffers draw more
$(FLOW)/ir_final/inputs.sha256: $(FLOW)/final/$(DESIGN).odb signoff/$(DESIGN)_sources.toml $(SDC) flow/ir.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW)/ir_final/$(DESIGN).rpt: $(FLOW)/ir_final/inputs.sha256
	IR_LAYOUT=final openroad -exit -no_splash -threads $(THREADS) flow/ir.tcl > $(@D)/ir.log 2>&1 || (tail -20 $(@D)/ir.log; exit 1)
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

# The check must refuse a layout with one macro turned, then pass this one.
# It reads the placed layout, or an ECO's final one.
PLACED ?= $(FLOW)/place/$(DESIGN).def

CHECK_FLOORPLAN = CHECK_FLOORPLAN_DEF=$(FLOW)/floorplan/$(DESIGN).def CHECK_PLACED_DEF=$(1) \
  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $(2) 2>&1

check-floorplan: $(PLACED) $(FLOW)/floorplan/$(DESIGN).def
	mkdir -p $(CHECKS)/floorplan
	sed -f tests/cases/macro_turned.sed $< > $(CHECKS)/floorplan/macro_turned.def
	! $(call CHECK_FLOORPLAN,$(CHECKS)/floorplan/macro_turned.def,$(CHECKS)/floorplan/macro_turned.log)
	grep "^FAIL  orientation" $(CHECKS)/floorplan/macro_turned.log
	sed -f tests/cases/pin_bit_moved.sed $< > $(CHECKS)/floorplan/pin_bit_moved.def
	! $(call CHECK_FLOORPLAN,$(CHECKS)/floorplan/pin_bit_moved.def,$(CHECKS)/floorplan/pin_bit_moved.log)
	grep "^FAIL  pin order: descriptor" $(CHECKS)/floorplan/pin_bit_moved.log
	sed -f tests/cases/pin_group_moved.sed $< > $(CHECKS)/floorplan/pin_group_moved.def
	! $(call CHECK_FLOORPLAN,$(CHECKS)/floorplan/pin_group_moved.def,$(CHECKS)/floorplan/pin_group_moved.log)
	grep "^FAIL  pin order: page_req" $(CHECKS)/floorplan/pin_group_moved.log
	$(call CHECK_FLOORPLAN,$<,$(CHECKS)/floorplan/check_floorplan.log) || (grep -v "^pass" $(CHECKS)/floorplan/check_floorplan.log; exit 1)
	grep -v "^pass" $(CHECKS)/floorplan/check_floorplan.log | grep -v "INFO ODB"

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

.PHONY: bench check-lanes bench-cases test

# Lock, design description, every bench run on the patched copy, the mutant
# draw, and line and branch coverage
bench: eco-sources
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

# LANES other than 4 must stop elaboration; the top without its guard must
# make the check fail
check-lanes:
	scripts/check_lanes.sh rtl/$(DESIGN).sv build/check_lanes
	sed -f tests/cases/lanes_guard_removed.sed rtl/$(DESIGN).sv > build/check_lanes/$(DESIGN)_bad.sv
	! scripts/check_lanes.sh build/check_lanes/$(DESIGN)_bad.sv build/check_lanes/bad > build/check_lanes/bad.log

# Four directed cases of the frozen bench must fail on bad copies of the
# frozen RTL: a tracker that keeps a held reissue offer across an accept in
# its bank, a miss verdict that counts a stream one entry high on lane 2, a
# tracker whose page request of stream 8 takes the generation of every later
# context load, and IOTLB banks whose result-valid register keeps its value
# one edge into a reset, which only the banks' result assertion sees in the
# reset test
BENCH_CASES := build/bench_cases
bench_case   = $(call simulate,$(1),tbu_tb,$(RTL_MODELS) $(2) tb/tbu_model.sv tb/tbu_isolator.sv tb/tbu_tb.sv +test=$(3) +period_ns=1.176)

bench-cases:
	rm -rf $(BENCH_CASES)
	mkdir -p $(BENCH_CASES)/generation $(BENCH_CASES)/held
	sed -f tests/cases/tracker_offer_kept.sed rtl/tbu_tracker.sv > $(BENCH_CASES)/tbu_tracker.sv
	sed -f tests/cases/verdict_ends_counted.sed rtl/tbu_miss_verdict.sv > $(BENCH_CASES)/tbu_miss_verdict.sv
	sed -f tests/cases/generation_follows_context.sed rtl/tbu_tracker.sv > $(BENCH_CASES)/generation/tbu_tracker.sv
	sed -f tests/cases/result_held_in_reset.sed rtl/tbu_tlb_bank.sv > $(BENCH_CASES)/held/tbu_tlb_bank.sv
	! cmp -s rtl/tbu_tlb_bank.sv $(BENCH_CASES)/held/tbu_tlb_bank.sv
	$(call bench_case,$(BENCH_CASES)/offer_kept.log,$(patsubst rtl/tbu_tracker.sv,$(BENCH_CASES)/tbu_tracker.sv,$(BASE_RTL)),missfull) || true
	grep "^BENCH FAIL: cycle [0-9]*: retry rotation: " $(BENCH_CASES)/offer_kept.log
	$(call bench_case,$(BENCH_CASES)/ends_counted.log,$(patsubst rtl/tbu_miss_verdict.sv,$(BENCH_CASES)/tbu_miss_verdict.sv,$(BASE_RTL)),replay) || true
	grep "^BENCH FAIL: cycle [0-9]*: scattered entries: " $(BENCH_CASES)/ends_counted.log
	$(call bench_case,$(BENCH_CASES)/generation_follows.log,$(patsubst rtl/tbu_tracker.sv,$(BENCH_CASES)/generation/tbu_tracker.sv,$(BASE_RTL)),context) || true
	grep "^BENCH FAIL: cycle [0-9]*: generation kept: " $(BENCH_CASES)/generation_follows.log
	$(call bench_case,$(BENCH_CASES)/result_held.log,$(patsubst rtl/tbu_tlb_bank.sv,$(BENCH_CASES)/held/tbu_tlb_bank.sv,$(BASE_RTL)),reset) || true
	grep -m 4 "tbu_tlb_bank: result not two edges after its lookup, or after a reset edge" $(BENCH_CASES)/result_held.log

# Edge-by-edge trace of the reset path of every IOTLB bank in the bench's
# reset test, with rst_n low at RESET_TRACE_EDGES edges; RTL only, not part
# of make test. RESET_TRACE_BANK replaces the bank's source, for instance with
# the bank of an earlier commit written out by git show.
RESET_TRACE       := build/reset_trace
RESET_TRACE_EDGES ?= 3
RESET_TRACE_BANK  ?= rtl/tbu_tlb_bank.sv
RESET_TRACE_LOG    = $(RESET_TRACE)/$(basename $(notdir $(RESET_TRACE_BANK)))_$(RESET_TRACE_EDGES).log

.PHONY: reset-trace
reset-trace:
	mkdir -p $(RESET_TRACE)
	$(call simulate_beside,$(RESET_TRACE_LOG),tbu_tb,reset_trace,$(RTL_MODELS) \
	  $(patsubst rtl/tbu_tlb_bank.sv,$(RESET_TRACE_BANK),$(BASE_RTL)) tb/tbu_model.sv tb/tbu_isolator.sv tb/tbu_tb.sv \
	  tests/reset_trace.sv +test=reset +reset_edges=$(RESET_TRACE_EDGES) +period_ns=1.176) || true
	sed -n '/directed reset/,/directed generation/p' $(RESET_TRACE_LOG) | grep -E "^TRACE|tbu_tlb_bank: |^BENCH|^tbu_tb: directed reset"
	tail -n 1 $(RESET_TRACE_LOG)

# The test command of the README and of CI
test: validate bench check-lanes bench-cases ci-flow equivalence early check-floorplan eco-bench-cases queue-cases

# ============================================================================
# Scan and reset simulation
# ============================================================================

include tools/sim.mk

.PHONY: scan-check reset-check sim-checks

SIM_CHECKS    := $(CHECKS)
FINAL_NETLIST := $(LAYOUT)/$(DESIGN).v
FINAL_DEF     := $(LAYOUT)/$(DESIGN).def
MACRO_MODELS  := $(addprefix models/,$(addsuffix .v,fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46))
RTL_MODELS    := $(MACRO_MODELS) models/ICGx1_ASAP7_75t_R.v
GATE_MODELS   := $(SIM_CHECKS)/cells/cells.v $(MACRO_MODELS)
SLOW_LIBS      = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)

# The routed netlist and DEF are read as they stand; these checks never
# start the layout flow
define routed_design
	@test -f $(FINAL_NETLIST) -a -f $(FINAL_DEF) \
	  || { echo "checks: $(FINAL_NETLIST) or $(FINAL_DEF) is missing (make final)"; exit 1; }
endef

# ---- Cell models -------------------------------------------------------------

$(SIM_CHECKS)/cells/inputs.sha256: scripts/cell_models.py FORCE
	$(routed_design)
	@mkdir -p $(@D)
	@sha256sum $(FINAL_NETLIST) $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_CHECKS)/cells/cells.v: $(SIM_CHECKS)/cells/inputs.sha256
	scripts/cell_models.py $(FINAL_NETLIST) $(SLOW_LIBS) \
	  --skip $(basename $(notdir $(MACRO_MODELS))) -o $@

# ---- Scan shift --------------------------------------------------------------

# $(call scan_trace,folder,netlist) writes the chain lengths that
# $(call scan_shift,folder,netlist) expects
scan_trace = scripts/scan_chains.py $(2) $(FINAL_DEF) $(1) > $(1)/trace.log
scan_shift = $(call simulate,$(1)/shift.log,scan_shift_tb,-f $(1)/lengths.f $(GATE_MODELS) $(2) tests/scan_shift_tb.sv)

# Two scan inputs swapped must fail both the trace and the shift, then the
# routed netlist must pass them
scan-check: $(SIM_CHECKS)/cells/cells.v
	$(routed_design)
	rm -rf $(SIM_CHECKS)/scan
	mkdir -p $(SIM_CHECKS)/scan/swapped
	tclsh tests/cases/scan_swapped.tcl $(FINAL_NETLIST) $(SIM_CHECKS)/scan/swapped/$(DESIGN).v
	! $(call scan_trace,$(SIM_CHECKS)/scan/swapped,$(SIM_CHECKS)/scan/swapped/$(DESIGN).v)
	grep "^FAIL  chain" $(SIM_CHECKS)/scan/swapped/trace.log
	! $(call scan_shift,$(SIM_CHECKS)/scan/swapped,$(SIM_CHECKS)/scan/swapped/$(DESIGN).v)
	grep "^FAIL  chain" $(SIM_CHECKS)/scan/swapped/shift.log
	$(call scan_trace,$(SIM_CHECKS)/scan,$(FINAL_NETLIST)) || (cat $(SIM_CHECKS)/scan/trace.log; exit 1)
	$(call scan_shift,$(SIM_CHECKS)/scan,$(FINAL_NETLIST)) || (tail -30 $(SIM_CHECKS)/scan/shift.log; exit 1)
	cat $(SIM_CHECKS)/scan/chains.txt
	grep "^SCAN PASS" $(SIM_CHECKS)/scan/shift.log

# ---- Reset from unknown state ------------------------------------------------

# $(call reset_run,log,sources,ready): one run with the ready inputs held at 0 or 1
reset_run = $(call simulate,$(1),reset_x_tb,$(2) tests/reset_x_tb.sv +ready=$(3)) \
  && grep -q "^RESET PASS" $(1)

RESET_RTL    ?= $(RTL)
RESET_BAD_RTL = $(filter-out %/tbu_pri.sv,$(RESET_RTL)) $(SIM_CHECKS)/reset/bad/tbu_pri.sv

# The RTL with the reset of pri_valid removed must fail, then the RTL and
# the routed netlist must pass with the ready inputs high and low
reset-check: $(SIM_CHECKS)/cells/cells.v
	$(routed_design)
	rm -rf $(SIM_CHECKS)/reset
	mkdir -p $(SIM_CHECKS)/reset/bad
	sed -f tests/cases/pri_valid_reset_removed.sed $(filter %/tbu_pri.sv,$(RESET_RTL)) > $(SIM_CHECKS)/reset/bad/tbu_pri.sv
	! { $(call reset_run,$(SIM_CHECKS)/reset/bad/ready_1.log,$(RESET_BAD_RTL) $(RTL_MODELS),1) \
	  && $(call reset_run,$(SIM_CHECKS)/reset/bad/ready_0.log,$(RESET_BAD_RTL) $(RTL_MODELS),0); }
	grep -h "^FAIL  pri_valid" $(SIM_CHECKS)/reset/bad/*.log
	for ready in 1 0; do \
	  for view in rtl netlist; do \
	    log=$(SIM_CHECKS)/reset/$${view}_ready_$$ready.log; \
	    if [ $$view = rtl ]; then sources="$(RESET_RTL) $(RTL_MODELS)"; else sources="$(GATE_MODELS) $(FINAL_NETLIST)"; fi; \
	    $(call reset_run,$$log,$$sources,$$ready) || { tail -20 $$log; exit 1; }; \
	    grep "^RESET PASS" $$log | sed "s/^/$$view: /"; \
	  done; \
	done

sim-checks: scan-check reset-check

# ============================================================================
# Physical checks
# ============================================================================

.PHONY: clock-check vt-check bus-check bus-predict

PHYS := $(CHECKS)/phys

# The checks read the final views as they stand and never rebuild them, so
# that they can run beside a layout run. A missing view fails the check.
clock-check vt-check bus-check bus-predict: THREADS = 6

ROUTED = CHECK_DATABASE=$(LAYOUT)/$(DESIGN).odb CHECK_PARASITICS=$(LAYOUT)/$(DESIGN).spef

# ---- Clock insertion and skew ------------------------------------------------

# Tightened targets must fail the check before the real ones are applied
clock-check:
	rm -rf $(PHYS)/clock_case
	mkdir -p $(PHYS)/clock $(PHYS)/clock_case
	! $(ROUTED) CHECK_SETTINGS=tests/cases/clock_limits_tight.tcl CHECK_REPORT=$(PHYS)/clock_case/clock.rpt \
	  $(call layout,$(PHYS)/clock_case,scripts/check_clock.tcl)
	grep -E "^FAIL  (SS|FF) (insertion delay|skew)" $(PHYS)/clock_case/clock.rpt
	$(ROUTED) CHECK_REPORT=$(PHYS)/clock/clock.rpt \
	  $(call layout,$(PHYS)/clock,scripts/check_clock.tcl) || (cat $(PHYS)/clock/clock.rpt; exit 1)
	cat $(PHYS)/clock/clock.rpt

# ---- Flavours and utilization ------------------------------------------------

VT_INPUTS = CHECK_FLOORPLAN_DEF=$(FLOW)/floorplan/$(DESIGN).def

# A routed DEF with its RVT inverters and scan flops swapped to SLVT must fail
vt-check:
	rm -rf $(PHYS)/vt_case
	mkdir -p $(PHYS)/vt $(PHYS)/vt_case
	sed -f tests/cases/slvt_swap.sed $(LAYOUT)/$(DESIGN).def > $(PHYS)/vt_case/$(DESIGN).def
	! $(VT_INPUTS) CHECK_DEF=$(PHYS)/vt_case/$(DESIGN).def CHECK_REPORT=$(PHYS)/vt_case/vt.rpt \
	  $(call layout,$(PHYS)/vt_case,scripts/check_vt.tcl)
	grep "^FAIL  SLVT share" $(PHYS)/vt_case/vt.rpt
	$(VT_INPUTS) CHECK_DEF=$(LAYOUT)/$(DESIGN).def CHECK_REPORT=$(PHYS)/vt/vt.rpt \
	  $(call layout,$(PHYS)/vt,scripts/check_vt.tcl) || (cat $(PHYS)/vt/vt.rpt; exit 1)
	cat $(PHYS)/vt/vt.rpt

# ---- Scan enable ---------------------------------------------------------------

# The slack of scan_en's paths in the shift mode at both corners, for the
# integration figures; sign-off's slack check judges them
.PHONY: scan-enable
scan-enable:
	$(routed_design)
	mkdir -p $(CHECKS)/scan_enable
	for corner in slow fast; do \
	  SCAN_CORNER=$$corner SCAN_LAYOUT=$(LAYOUT) SCAN_REPORT=$(CHECKS)/scan_enable/$$corner.rpt \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/scan_enable.tcl > $(CHECKS)/scan_enable/$$corner.log 2>&1 \
	    || { tail -20 $(CHECKS)/scan_enable/$$corner.log; exit 1; }; \
	done
	cat $(CHECKS)/scan_enable/slow.rpt $(CHECKS)/scan_enable/fast.rpt

# ---- Bus plan ----------------------------------------------------------------

# Copies of the plan with one width and with one bus's layer pair changed
# must fail. The plan's first bus table holds the 850 MHz layout, its
# second the 950 MHz grade's.
BUS_CASES      := width layers
BUS_PLAN_TABLE ?= 1

bus-check:
	rm -rf $(PHYS)/bus_case
	mkdir -p $(PHYS)/bus $(PHYS)/bus_case
	for case in $(BUS_CASES); do \
	  sed -f tests/cases/bus_plan_$$case.sed doc/bus_plan.rst > $(PHYS)/bus_case/bus_plan_$$case.rst; \
	  ! cmp -s doc/bus_plan.rst $(PHYS)/bus_case/bus_plan_$$case.rst || { echo "bus-check: case $$case changes nothing"; exit 1; }; \
	done
	! $(ROUTED) CHECK_PLAN=$(PHYS)/bus_case/bus_plan_width.rst CHECK_PLAN_TABLE=$(BUS_PLAN_TABLE) CHECK_REPORT=$(PHYS)/bus_case/width.rpt \
	  $(call layout,$(PHYS)/bus_case,scripts/check_buses.tcl)
	grep "^FAIL  Lookup: width" $(PHYS)/bus_case/width.rpt
	! $(ROUTED) CHECK_PLAN=$(PHYS)/bus_case/bus_plan_layers.rst CHECK_PLAN_TABLE=$(BUS_PLAN_TABLE) CHECK_REPORT=$(PHYS)/bus_case/layers.rpt \
	  $(call layout,$(PHYS)/bus_case,scripts/check_buses.tcl)
	grep "^FAIL  Result: .* long-haul wire on M4 M5" $(PHYS)/bus_case/layers.rpt
	$(ROUTED) CHECK_PLAN=doc/bus_plan.rst CHECK_PLAN_TABLE=$(BUS_PLAN_TABLE) CHECK_REPORT=$(PHYS)/bus/buses.rpt \
	  $(call layout,$(PHYS)/bus,scripts/check_buses.tcl) || (cat $(PHYS)/bus/buses.rpt; exit 1)
	cat $(PHYS)/bus/buses.rpt

# ---- Bus slack foretold ------------------------------------------------------

# The routed slack of each bus, foretold from the clock tree database, and
# set against the bus check's last report where there is one
bus-predict:
	mkdir -p $(PHYS)/bus_predict
	PREDICT_DATABASE=$(FLOW)/cts/$(DESIGN).odb PREDICT_ROUTED=$(PHYS)/bus/buses.rpt \
	  PREDICT_REPORT=$(PHYS)/bus_predict/predict.rpt LAYOUT_HOOK=$(LAYOUT_HOOK) \
	  $(call layout,$(PHYS)/bus_predict,scripts/bus_predict.tcl)
	cat $(PHYS)/bus_predict/predict.rpt

# ============================================================================
# Speed grade
# ============================================================================

# A speed grade lays out the patched copy at a period of its own, from
# synthesis on, in a build folder of its own. Its settings,
# flow/grade_NAME.tcl, change what differs from flow/settings.tcl; the
# flow's scripts are shared, and the 850 MHz layout does not depend on a
# grade's settings.
GRADE_NAME  ?= 950
GRADE_BUILD := build/g$(GRADE_NAME)
GRADE_FLOW  := $(GRADE_BUILD)/flow
GRADE_LEVEL := $(DESIGN)_$(GRADE_NAME)

# Settings under which the flow, the views and the checks make and read the
# grade's layout
GRADE_VARS = GRADE=$(GRADE_NAME) FLOW=$(GRADE_FLOW) SYNTH=$(GRADE_BUILD)/synth RTL="$(ECO_RTL)" \
  LAYOUT=$(GRADE_FLOW)/final VIEWS=$(GRADE_BUILD)/views CHECKS=$(GRADE_BUILD)/checks \
  PLACED=$(GRADE_FLOW)/place/$(DESIGN).def RESET_RTL="$(ECO_RTL)" BUS_PLAN_TABLE=2

.PHONY: grade grade-place grade-views grade-checks grade-ir grade-classes grade-image

# The patched copy's description with the grade's clock
$(GRADE_BUILD)/design.json: $(ECO_BUILD)/design.json flow/grade_$(GRADE_NAME).tcl
	mkdir -p $(@D)
	period=$$(echo 'source flow/settings.tcl; puts [expr {$$::env(TBU_PERIOD_PS) / 1000.0}]' | GRADE=$(GRADE_NAME) tclsh); \
	python3 -c "import json,sys; d=json.load(open(sys.argv[1])); \
	  [c.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])) for c in d['clocks']]; \
	  json.dump(d, open(sys.argv[3], 'w'), indent=2)" $< $$period $@

# Synthesis of the patched copy and layout to the stream, at the grade's
# period
grade: eco-sources $(GRADE_BUILD)/design.json
	$(MAKE) final $(GRADE_VARS)

grade-place: eco-sources
	$(MAKE) place $(GRADE_VARS)

grade-views: grade
	$(MAKE) views $(GRADE_VARS)

grade-checks: grade-views
	$(MAKE) own-checks bus-predict scan-enable $(GRADE_VARS)

# The flow's own drop analysis on the grade's final layout, with the
# memory estimates as given and scaled to the grade's clock
GRADE_MACRO_SCALE = $(shell echo 'source flow/settings.tcl; puts $$macro_power_scale' | GRADE=$(GRADE_NAME) tclsh)

# The grade keeps the released grid, so its feed points are the committed
# ones, which make must not write again from the grade's grid
grade-ir: grade
	$(MAKE) ir-final $(GRADE_VARS) -o signoff/$(DESIGN)_sources.toml
	rm -rf $(GRADE_FLOW)/ir_final_scaled
	mkdir -p $(GRADE_FLOW)/ir_final_scaled
	GRADE=$(GRADE_NAME) IR_LAYOUT=final IR_MACRO_SCALE=$(GRADE_MACRO_SCALE) \
	  openroad -exit -no_splash -threads $(THREADS) flow/ir.tcl > $(GRADE_FLOW)/ir_final_scaled/ir.log 2>&1 \
	  || (tail -20 $(GRADE_FLOW)/ir_final_scaled/ir.log; exit 1)
	cat $(GRADE_FLOW)/ir_final_scaled/$(DESIGN).rpt

# The grade's layout picture, for the flow document
grade-image: doc/layout_$(GRADE_NAME).png

doc/layout_$(GRADE_NAME).png: $(GRADE_FLOW)/final/$(DESIGN).odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(GRADE_FLOW)/final/$(DESIGN).def LAYOUT_IMAGE=$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/layout_image.tcl > $(GRADE_FLOW)/final/image.log 2>&1 \
	  || (tail -20 $(GRADE_FLOW)/final/image.log; exit 1)

# Setup endpoints of the grade's final layout below zero, by class
grade-classes:
	mkdir -p $(GRADE_FLOW)/classes
	GRADE=$(GRADE_NAME) CLASS_DATABASE=$(GRADE_FLOW)/final/$(DESIGN).odb CLASS_PARASITICS=$(GRADE_FLOW)/final/$(DESIGN).spef \
	  CLASS_REPORT=$(GRADE_FLOW)/classes/classes.rpt $(call layout,$(GRADE_FLOW)/classes,scripts/slack_classes.tcl)
	head -20 $(GRADE_FLOW)/classes/classes.rpt

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff

# The hand-off views and the whole sign-off of the two grades side by side,
# which the machine's memory allows, then the project's own checks of what
# sign-off does not measure. Each level records its figures.
SIGNOFF_JOBS ?= 8
LEVEL_LOG    := build/signoff/$(GRADE_LEVEL).log

signoff: views grade-views
	mkdir -p $(dir $(LEVEL_LOG))
	status=0; \
	signoff run signoff/$(GRADE_LEVEL).toml -j $(SIGNOFF_JOBS) --record > $(LEVEL_LOG) 2>&1 & grade=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	wait $$grade || status=1; \
	cat $(LEVEL_LOG); \
	$(MAKE) own-checks bus-predict scan-enable || status=1; \
	$(MAKE) grade-checks grade-ir || status=1; \
	exit $$status

# The release run compares its figures with runs/signoff.csv and allows
# nothing open, at both levels
release: views grade-views
	mkdir -p $(dir $(LEVEL_LOG))
	status=0; \
	signoff run signoff/$(GRADE_LEVEL).toml -j $(SIGNOFF_JOBS) --release > $(LEVEL_LOG) 2>&1 & grade=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --release || status=1; \
	wait $$grade || status=1; \
	cat $(LEVEL_LOG); \
	exit $$status

# The configurations of both levels, read without running a check
.PHONY: validate
validate:
	for level in $(DESIGN) $(GRADE_LEVEL); do signoff validate signoff/$$level.toml || exit 1; done

# ---- Own checks and bench cases of the ECOs -------------------------------------

.PHONY: own-checks eco-bench-cases queue-cases

# The project's own checks of a layout
own-checks: sim-checks clock-check vt-check bus-check handoff-check liberty-check check-floorplan

# The patched bench must fail on the frozen RTL at the cache attribute, with
# only the cache attribute patched at the invalidate's record, and on eight
# copies of the patched RTL that break the record in one way each
ECO_BENCH_CASES := $(ECO_BUILD)/bench_cases
ECO_BENCH       := $(addprefix $(ECO_COPY)/tb/,tbu_model.sv tbu_isolator.sv tbu_tb.sv)
eco_bench_case   = $(call simulate,$(1),tbu_tb,$(RTL_MODELS) $(2) $(ECO_BENCH) +test=$(3) +period_ns=1.176)

# Broken records
ECO_INGRESS     := $(ECO_COPY)/rtl/tbu_ingress.sv
ECO_RELEASE     := $(ECO_COPY)/rtl/tbu_tracker_release.sv
ECO_RECORD_FAIL := ^BENCH FAIL: cycle [0-9]*: out lane 0: invalidate-complete record, expected pa

eco-bench-cases: eco-sources
	rm -rf $(ECO_BENCH_CASES)
	mkdir -p $(ECO_BENCH_CASES)
	$(call eco_bench_case,$(ECO_BENCH_CASES)/frozen.log,$(BASE_RTL),walk) || true
	grep -m 1 "^BENCH FAIL: cycle [0-9]*: axi_ar: expected .* cache 15 .* cache 2 " $(ECO_BENCH_CASES)/frozen.log
	$(call eco_bench_case,$(ECO_BENCH_CASES)/cache_only.log,$(patsubst rtl/tbu_miss.sv,$(ECO_COPY)/rtl/tbu_miss.sv,$(BASE_RTL)),invalidate) || true
	grep -m 1 "^BENCH FAIL: cycle [0-9]*: .*record" $(ECO_BENCH_CASES)/cache_only.log
	! grep -q "cache 15" $(ECO_BENCH_CASES)/cache_only.log
	mkdir -p $(ECO_BENCH_CASES)/ctx_dropped
	sed -f tests/cases/record_ctx_dropped.sed $(ECO_INGRESS) > $(ECO_BENCH_CASES)/ctx_dropped/tbu_ingress.sv
	! cmp -s $(ECO_INGRESS) $(ECO_BENCH_CASES)/ctx_dropped/tbu_ingress.sv
	$(call eco_bench_case,$(ECO_BENCH_CASES)/ctx_dropped.log,$(patsubst $(ECO_INGRESS),$(ECO_BENCH_CASES)/ctx_dropped/tbu_ingress.sv,$(ECO_RTL)),invalidate) || true
	grep -m 1 "$(ECO_RECORD_FAIL) 0x000000015a (ctx 0x5a all 1) and every other field zero, seen pa 0x0000000100 stream 0 tag 0x00 last 0 more 0 len 0 reserved 0x000$$" $(ECO_BENCH_CASES)/ctx_dropped.log
	mkdir -p $(ECO_BENCH_CASES)/all_dropped
	sed -f tests/cases/record_all_dropped.sed $(ECO_INGRESS) > $(ECO_BENCH_CASES)/all_dropped/tbu_ingress.sv
	! cmp -s $(ECO_INGRESS) $(ECO_BENCH_CASES)/all_dropped/tbu_ingress.sv
	$(call eco_bench_case,$(ECO_BENCH_CASES)/all_dropped.log,$(patsubst $(ECO_INGRESS),$(ECO_BENCH_CASES)/all_dropped/tbu_ingress.sv,$(ECO_RTL)),invalidate) || true
	grep -m 1 "$(ECO_RECORD_FAIL) 0x000000015a (ctx 0x5a all 1) and every other field zero, seen pa 0x000000005a stream 0 tag 0x00 last 0 more 0 len 0 reserved 0x000$$" $(ECO_BENCH_CASES)/all_dropped.log
	mkdir -p $(ECO_BENCH_CASES)/all_swapped
	sed -f tests/cases/record_all_swapped.sed $(ECO_INGRESS) > $(ECO_BENCH_CASES)/all_swapped/tbu_ingress.sv
	! cmp -s $(ECO_INGRESS) $(ECO_BENCH_CASES)/all_swapped/tbu_ingress.sv
	$(call eco_bench_case,$(ECO_BENCH_CASES)/all_swapped.log,$(patsubst $(ECO_INGRESS),$(ECO_BENCH_CASES)/all_swapped/tbu_ingress.sv,$(ECO_RTL)),invalidate) || true
	grep -m 1 "$(ECO_RECORD_FAIL) 0x000000015a (ctx 0x5a all 1) and every other field zero, seen pa 0x00000000da stream 0 tag 0x00 last 0 more 0 len 0 reserved 0x000$$" $(ECO_BENCH_CASES)/all_swapped.log
	mkdir -p $(ECO_BENCH_CASES)/ctx_live
	sed -f tests/cases/record_ctx_live.sed $(ECO_INGRESS) > $(ECO_BENCH_CASES)/ctx_live/tbu_ingress.sv
	! cmp -s $(ECO_INGRESS) $(ECO_BENCH_CASES)/ctx_live/tbu_ingress.sv
	$(call eco_bench_case,$(ECO_BENCH_CASES)/ctx_live.log,$(patsubst $(ECO_INGRESS),$(ECO_BENCH_CASES)/ctx_live/tbu_ingress.sv,$(ECO_RTL)),invalidate) || true
	grep -m 1 "$(ECO_RECORD_FAIL) 0x00000000c3 (ctx 0xc3 all 0) and every other field zero, seen pa 0x000000013c stream 0 tag 0x00 last 0 more 0 len 0 reserved 0x000$$" $(ECO_BENCH_CASES)/ctx_live.log
	mkdir -p $(ECO_BENCH_CASES)/first_kept
	sed -f tests/cases/record_first_kept.sed $(ECO_INGRESS) > $(ECO_BENCH_CASES)/first_kept/tbu_ingress.sv
	! cmp -s $(ECO_INGRESS) $(ECO_BENCH_CASES)/first_kept/tbu_ingress.sv
	$(call eco_bench_case,$(ECO_BENCH_CASES)/first_kept.log,$(patsubst $(ECO_INGRESS),$(ECO_BENCH_CASES)/first_kept/tbu_ingress.sv,$(ECO_RTL)),invalidate) || true
	grep -m 1 "$(ECO_RECORD_FAIL) 0x00000000a5 (ctx 0xa5 all 0) and every other field zero, seen pa 0x0000000007 stream 0 tag 0x00 last 0 more 0 len 0 reserved 0x000$$" $(ECO_BENCH_CASES)/first_kept.log
	mkdir -p $(ECO_BENCH_CASES)/previous_kept
	sed -f tests/cases/record_previous_kept.sed $(ECO_INGRESS) > $(ECO_BENCH_CASES)/previous_kept/tbu_ingress.sv
	! cmp -s $(ECO_INGRESS) $(ECO_BENCH_CASES)/previous_kept/tbu_ingress.sv
	$(call eco_bench_case,$(ECO_BENCH_CASES)/previous_kept.log,$(patsubst $(ECO_INGRESS),$(ECO_BENCH_CASES)/previous_kept/tbu_ingress.sv,$(ECO_RTL)),invalidate) || true
	grep -m 1 "$(ECO_RECORD_FAIL) 0x000000013c (ctx 0x3c all 1) and every other field zero, seen pa 0x00000001c3 stream 0 tag 0x00 last 0 more 0 len 0 reserved 0x000$$" $(ECO_BENCH_CASES)/previous_kept.log
	mkdir -p $(ECO_BENCH_CASES)/length_set
	sed -f tests/cases/record_length_set.sed $(ECO_RELEASE) > $(ECO_BENCH_CASES)/length_set/tbu_tracker_release.sv
	! cmp -s $(ECO_RELEASE) $(ECO_BENCH_CASES)/length_set/tbu_tracker_release.sv
	$(call eco_bench_case,$(ECO_BENCH_CASES)/length_set.log,$(patsubst $(ECO_RELEASE),$(ECO_BENCH_CASES)/length_set/tbu_tracker_release.sv,$(ECO_RTL)),invalidate) || true
	grep -m 1 "$(ECO_RECORD_FAIL) 0x0000000007 (ctx 0x07 all 0) and every other field zero, seen pa 0x0000000007 stream 0 tag 0x00 last 0 more 0 len 1 reserved 0x000$$" $(ECO_BENCH_CASES)/length_set.log
	mkdir -p $(ECO_BENCH_CASES)/pa_bit_set
	sed -f tests/cases/record_pa_bit_set.sed $(ECO_RELEASE) > $(ECO_BENCH_CASES)/pa_bit_set/tbu_tracker_release.sv
	! cmp -s $(ECO_RELEASE) $(ECO_BENCH_CASES)/pa_bit_set/tbu_tracker_release.sv
	$(call eco_bench_case,$(ECO_BENCH_CASES)/pa_bit_set.log,$(patsubst $(ECO_RELEASE),$(ECO_BENCH_CASES)/pa_bit_set/tbu_tracker_release.sv,$(ECO_RTL)),invalidate) || true
	grep -m 1 "$(ECO_RECORD_FAIL) 0x0000000007 (ctx 0x07 all 0) and every other field zero, seen pa 0x0000000207 stream 0 tag 0x00 last 0 more 0 len 0 reserved 0x000$$" $(ECO_BENCH_CASES)/pa_bit_set.log

# ECO 2's bench cases, which run first in the faults test, must fail on the
# copy of ECO 1 alone: a request resolved while it waits must not leave
# twice, and forty resolved requests must not overflow the queue and lose
# the outstanding one
QUEUE_CASES := $(ECO_BUILD)/queue_cases
QUEUE_RTL   := $(addprefix build/eco1/source/,$(BASE_RTL))

queue-cases: eco-sources build/eco1/design.json
	rm -rf $(QUEUE_CASES)
	mkdir -p $(QUEUE_CASES)
	$(call eco_bench_case,$(QUEUE_CASES)/faults.log,$(QUEUE_RTL),faults) || true
	grep -m 1 "^BENCH FAIL: cycle [0-9]*: pri: second page request of stream 0 while vpn 0x00023450 gen 2 is outstanding" $(QUEUE_CASES)/faults.log
	grep -m 1 "^BENCH FAIL: cycle [0-9]*: pri resolved: R2 (stream 0 ctx 0x35 vpn 0x00023450 gen 2) sent again" $(QUEUE_CASES)/faults.log
	grep -m 1 "^BENCH FAIL: cycle [0-9]*: pri refill: request stream 0 .* matches no round after round 39" $(QUEUE_CASES)/faults.log
