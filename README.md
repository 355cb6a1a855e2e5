# Lusk-TBU

Lusk-TBU is the gather translation unit of an accelerator SoC's system MMU.
It expands scatter-gather descriptors from one cluster DMA into element
IOVAs, translates up to four a cycle in a four-bank IOTLB, resolves misses
through a walk cache, an AXI4 leaf fetch and the SMMU's walker, and returns
physical addresses to the DMA in stream order, stalling only a stream that
faults. It is one flat ASAP7 block, `tbu`, with one clock and 19 SRAM
macros, signed off at 850 MHz and in a 950 MHz speed grade.

![Routed layout of tbu at 850 MHz](doc/layout.png)

The 950 MHz grade's layout is shown in doc/flow.rst, section 15
(doc/layout_950.png).

This is release 1.3 of the block, tagged `release-1.3`. It holds release
1.2's function in two speed grades that take the same slot: the same
outline, pins and pin order.

* **850 MHz (1.176 ns at SS), release 1.2's layout.** Release 1.1's
  layout with ECO 1 (sign-off level `tbu_eco1`). `make final` and `make eco`
  rebuild it byte for byte.
* **950 MHz (1.052 ns at SS), the new grade** (sign-off level `tbu_950`).
  It is a new layout of the same patched RTL from synthesis on, with no RTL
  or bench change. Its settings are one file, `flow/grade_950.tcl`, and the
  stage scripts are shared (doc/flow.rst, section 15, which also shows its
  layout). It met its period at the first attempt (run R27,
  runs/r27_grade_950.rst). Synthesis and every setup repair aim at the
  grade's period, at the layout tool's higher effort, and a hold repair runs
  on the extracted routes.

`make signoff` from a clean checkout gave SIGNOFF PASS at all three levels,
`tbu`, `tbu_eco1` and `tbu_950` (run R28, runs/r28_signoff.rst), and the
project's own checks passed on the three layouts. The release run
(`make release`, run R29, runs/r29_release.rst) gave SIGNOFF PASS at the
three levels with nothing open and every recorded figure equal to
runs/signoff.csv.

ECO 1 (release 1.2) changed two things at the ports (interface
specification, sections 2 and 4):

* The invalidate-complete record carries the `ctx` and `all` of the
  invalidate that it completes in `pa` bits 7:0 and 8.
* Every leaf read has `axi_arcache` = 4'b1111 (normal, write-back, read and
  write allocate).

It was made as an ECO on release 1.1's routed layout. Its RTL and bench
changes are patches in `eco/eco1/` that make applies to a copy, and its
gate-level edits run as a stage of their own (doc/flow.rst, section 14):
28 cells added, none moved, 63 nets rerouted (runs R25 and R26,
runs/r25_eco1.rst and runs/r26_release.rst). Release 1.1 (commit 991acd8,
tag `release-1.1`, runs R23 and R24) and release 1.0 (commit 701dafc, tag
`release-1.0`, runs R17 and R18) build from their tags.

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with extracted parasitics, 5% derates and 35/8 ps uncertainty. Paths
through the memories rest on their typical-only views and are estimates.
The 950 MHz grade's figures are those of its whole sign-off in run R27
(runs/r27_grade_950.rst), which R28 repeated from a clean checkout; release
1.2's are those of the level `tbu_eco1` in run R25 (runs/r25_eco1.rst).

| Target | Limit | 950 MHz grade (release 1.3) | 850 MHz (release 1.2) | Source |
|---|---|---|---|---|
| Clock | 950 MHz (1.052 ns) for the grade; 850 MHz (1.176 ns) | setup +30.0 ps at SS (func), +6.52 ns in shift at 10 ns | +35.7 ps, +6.41 ns | sign-off |
| Hold, every corner and mode | >= 0 | +5.4 ps at FF, +13.4 ps at TT, +15.3 ps at SS | +4.6, +16.5, +25.6 ps | sign-off |
| Hold buffers | at most 3,100 | 409 | 459 | final DEF |
| Insertion delay | <= 350 ps | 252.4 ps SS, 148.1 ps FF (latest sink, memories included) | 278.8, 163.3 ps | `make grade-checks`, `make eco-checks` |
| Skew | <= 80 ps | 35.9 ps SS, 22.5 ps FF over every sink; 28.1 ps over registers, port registers within 13.0 ps of the mean | 54.6, 35.9; 33.7; 13.7 ps | own clock check, sign-off |
| Sustained hit-only workload | >= 3,000 per 1,000 cycles | 3,977 on RTL, synthesized and final netlists | 3,977 | bench, gate simulation |
| IOTLB hit latency | <= 10 cycles | 9 | 9 | bench, gate simulation |
| Static drop per rail, memory estimates as given | <= 3% | 2.64% VDD, 2.31% VSS (sign-off); 2.49%, 2.42% (the flow's own analysis) | 2.75%, 2.12% (sign-off) | sign-off, `make grade-ir` |
| Static drop, estimates scaled by 950/850 | <= 3% | 2.59% VDD, 2.47% VSS (the flow's own analysis) | | `make grade-ir` |
| Power at TT on the workload | none stated | 167.3 mW at 950 MHz; standard cells 17.1 mW | 157.6 mW; standard cells 15.0 mW | sign-off |
| Standard-cell leakage at TT | none stated | 184 uW (153 uW of it SLVT) | 78 uW (release 1.1) | sign-off, by instance |
| SLVT share | <= 32% of cells | 10.7% of 85,364 | 2.6% of 83,030 | `make vt-check` |
| Standard-cell area | none stated | 12,739 um2 (sign-off), 21,814 um2 design area with the macros | 12,574, 21,650 um2 | sign-off, flow |
| Signal wire | none stated | 744,850 um | 779,589 um | sign-off |
| Outline and pins | release 1.2's slot | same outline, ports, pins and pin order (frozen against release 1.2's DEF); pin files and LEF pins unchanged | 246.726 x 155.250 um (38,304 um2) | sign-off |
| Signal layers | M1 to M7 | M2 to M7; no opens, shorts or router violations | same | sign-off |
| DRC, LVS | clean | pass; DRC on 80 of 400 windows, with the rule classes that stock blocks break not judged; LVS by tracing metal to pins, the kit has no device deck | pass | sign-off |
| Cells | estimate 50,000, ceiling 100,000 | the patched copy synthesizes to 73,998 standard cells at 1.052 ns (LANES = 4), 19 memories | 73,196 at 1.176 ns; layout of 73,756 and 28 added | sign-off |
| Scan | 16 chains, full scan | 16 chains, shift passes on the final netlist | same | `make grade-checks` |
| Equivalence | proved | patched RTL to the grade's synthesized and final netlists | patched RTL to its netlist and the ECO's | sign-off |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | same | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20, the same three survivors | same | sign-off |
| Bus plan | agrees with the layout | 7 buses, no station, every slack above the grade's floor; routed slack within 10.2 ps below its prediction at worst | every slack above its floor | own bus check |

Power is the total of sign-off's power analysis at TT on the workload,
which runs the clock at the level's period. Of the grade's 167.3 mW,
150.1 mW belong to the memories: the power that their Liberty views give
on the workload's activity plus the configured estimates of 5, 3 and 2 mW
an instance (76 mW for the 19 memories), which sign-off adds unscaled. The
standard cells draw the rest. The drop analysis uses the total, estimates
included. The activity comes from a simulation without cell delays, so
glitch power is left out. The grade's standard cells draw 17.14 mW, of
which 0.019 mW is the hold buffers', and leak 183.7 uW at TT, 152.9 uW of
it in SLVT cells; release 1.1's drew 15.01 mW and leaked 77.7 uW
(runs/r23_hold.rst, section 5).

## Status

Closed in release 1.3: the 950 MHz grade with its sign-off level, bus
plan rows, drop with scaled memory estimates and its own checks
(runs/r27_grade_950.rst and runs/r28_signoff.rst); the register skew rise
of release 1.1 and the result and fill bus shortfalls of R23, both traced
to their causes (doc/flow.rst, section 9, and doc/bus_plan.rst, section
5.5); the hold margins derived again over three layouts; ECO 1's eight
broken-record copies kept as bench cases that `make eco-bench-cases` runs
and that must fail.

Closed in release 1.2: ECO 1, with the ECO stage and its sign-off level
(runs/r25_eco1.rst).

Closed in release 1.1: the hold repair recovery, with the hold buffers by
class, the flow's hold margins derived from its estimates against
sign-off's, the scan chains ordered by clock leaf, and the bus floors
predicted from the layers (runs/r23_hold.rst).

Closed in release 1.0: the pin plan (specification, section 9.1), the bus
plan applied in the flow and held by `make bus-check` (doc/bus_plan.rst),
the hand-off views with self-contained constraints, the timing views held
to the port budgets, the pin files for each neighbour, and the bounds of
interface section 9.2 with their bench cases. The RTL is frozen at commit
1743341, after two changes to the tracker that the bench's retry-order
case called for (specification, section 10); since then only the IOTLB
banks' result assertion was restated (R22). Since the release, the
bench's retry-rotation case tells the two tracker versions apart
(runs/r13_bounds.rst, section 8).

Open, and stated wherever the figures are given:

* DRC judges 80 of the die's 400 windows a draw; the rule classes that
  stock blocks break are not judged. Fourteen draws found no violation in
  281 distinct windows, and 119 were never drawn, most of them on or at
  the edges of the memory macros (run R21, runs/r21_drc_review.rst).
* The kit has no device-level LVS deck, so LVS traces metal and vias to
  the cells' pins, and the memories are black boxes taken as their pins.
* The memories have typical-only timing views and estimated power, so
  their paths and the power and drop figures are estimates.
* Glitch power is left out, because the activity comes from a simulation
  without cell delays.
* 3 mutants survive the draw, and 4 the review draw at seed 2;
  runs/r08_mutants.rst, sections 5 and 6, gives each with its reason.
* The bus plan's tolerance of 50 ps was fitted to the layouts of R17 and
  R23. The grade's layout is the first it was not fitted to: its largest
  shortfall below the prediction is 10.2 ps (doc/bus_plan.rst, section 9).
* The worst hold slack is +4.6 ps at FF in release 1.2, +4.4 ps in
  release 1.1 and +5.4 ps in the 950 MHz grade, each on a memory's write
  data, against +10.0 ps in release 1.0. In release 1.2 the routing
  stage's estimate read that end 9.1 ps better than sign-off, more than
  the 7.1 ps from which its margin of 9 ps was derived, which explains the
  thin slack. Derived over the three layouts the routing margin would be
  12 ps; the released layouts keep 9 ps, and the grade repairs hold once
  more on the extracted routes (doc/flow.rst, section 9). A parent that
  times the block flat keeps only these few ps for its own effects.
* The layout reads the constraints with `scan_en` free, so at 1.052 ns
  its setup repairs also take the scan enable's paths at the functional
  period, which sign-off times at 10 ns in shift and holds at 0 in the
  functional mode. This cost the grade area, not timing.
* The ECO stage adds gates and buffers but has no step yet that hangs a
  new register on a leaf of the tree and stitches it into its strip's
  scan chain; ECO 1 needs none (doc/flow.rst, section 14).
* A review of ECO 1 found no design fault and two gaps in the bench
  (doc/design_review.rst, E2 and E3). After release 1.2 the bench gained
  a case that sends the record through the output skid (E2), which fails
  on a skid that drops the record's fields; the whole sign-off of
  `tbu_eco1` and of `tbu_950` ran with it in R28. Bits 125:9 of an
  invalidate stay zero in the bench, as the interface demands, so a record
  that copied more of the packet is caught only by equivalence (E3).

## Use

The project needs the installed tools of the chip machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys,
Verilator and the ASAP7 kit under `$PDK_ROOT` with the flow scripts under
`$FLOW_HOME`. `build/` holds every result and may be a link to a cache
folder. Every view is rebuilt from the committed files by `make views`.

| Command | What it does |
|---|---|
| `make test` | The CI test: the three sign-off configurations read; lock, design, the twelve bench runs, the mutant draw and coverage; the LANES check; four bench cases on bad RTL; synthesis through placement with its checks; equivalence of the placed netlist; sign-off's early run; the floorplan check; lock, design and the twelve bench runs of the ECO level; the ECO's bench cases on the frozen RTL and on the eight broken records |
| `make reset-trace RESET_TRACE_EDGES=N` | The bench's reset test with `rst_n` low for N edges and the reset path of each IOTLB bank printed edge by edge (RTL; N below 3 fails the port rules) |
| `make final` | Clock tree, routing and the merged GDS |
| `make views` | Hand-off views in build/views/tbu: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, self-contained SDC at SS and FF, and the pin files of each edge |
| `make pin-files` | Copies the built pin files to doc/, where sign-off holds them equal to the built ones |
| `make handoff-check liberty-check port-budgets` | The hand-off constraints in a bare timing session, the timing views against the port budgets, and the time left inside the block per interface |
| `make eco` | The ECO of `eco/$(ECO)` (default eco1): the patched copy, its synthesis as the equivalence reference, the edits on the final layout and their GDS |
| `make eco-views eco-checks` | The hand-off views of the ECO's layout in build/eco1/views/tbu, and the project's own checks and the bus prediction on it |
| `make eco-bench-cases` | The patched bench on the frozen RTL, which must fail at the cache attribute and at the record, and on eight copies of the patched RTL with the record broken, each of which must fail |
| `make grade` | The 950 MHz grade: the patched copy synthesized at 1.052 ns and laid out to the GDS in build/g950 |
| `make grade-views grade-checks grade-ir grade-classes` | The grade's hand-off views, the project's own checks and the bus prediction on its layout, its drop with the memory estimates as given and scaled by 950/850, and its setup ends by class |
| `make signoff` | The three levels, `tbu`, `tbu_eco1` and `tbu_950`, from a clean checkout to GDS and the views, then the whole sign-off of each (the released levels one after the other beside the grade's, whose figures go to runs/signoff.csv) and the project's own checks on the three layouts |
| `make release` | The whole sign-off of the three levels with the release bars, against runs/signoff.csv |
| `make validate` | Reads the three sign-off configurations without running a check |
| `make bus-predict` | Each bus's routed slack foretold from the clock tree database, term by term, beside the bus check's last report |
| `make model` | The protocol model checks (needs the `rumur` package; not in CI) |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: pipeline, units, tracker states, size, floorplan and pin plan, clocks |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, rules where requests meet, latency and bounds, workload, reset, integration |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering tests |
| [doc/flow.rst](doc/flow.rst) | Physical flow: outline, macros, pins, grid, scan, clock tree, routing, views |
| [doc/bus_plan.rst](doc/bus_plan.rst) | The long buses, planned from the floorplan and as routed |
| [doc/checks.rst](doc/checks.rst) | The project's own checks |
| eco/eco1/ | ECO 1: RTL patch, bench and model patch, gate-level edits |
| doc/tbu_pins_west.csv, doc/tbu_pins_east.csv, doc/tbu_pins_north.csv, doc/tbu_pins_south.csv | Pin order of each edge, generated by `make views` |
| [runs/](runs/) | Run table and records |
| [model/README.rst](model/README.rst) | Protocol models |
