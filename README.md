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

The design is the frozen RTL with two ECOs, applied as patches to a copy
(`eco/eco1/`, `eco/eco2/`; doc/flow.rst, section 14):

* ECO 1: the invalidate-complete record carries the `ctx` and `all` of
  the invalidate that it completes in `pa` bits 7:0 and 8, and every leaf
  read has `axi_arcache` = 4'b1111 (interface specification, sections 2
  and 4).
* ECO 2: the page-request queue holds at most one request a stream. A
  stream's new request takes the place of its resolved request that still
  waits in the queue. A resolved request that no new request overwrites,
  and a request already read for the port, leave with the fields and
  generation that they were raised with (interface specification,
  section 7; specification, section 4.8).

Both grades are laid out from that copy from synthesis on, in one slot:
the same outline, ports, pins and pin order. The 850 MHz layout is the
sign-off level `tbu` (`make final`), the 950 MHz grade the level
`tbu_950` (`make grade`, settings in `flow/grade_950.tcl`). The shift
mode of the constraints leaves `scan_en` free, so sign-off times its
paths to every scan multiplexer and clock-gate test enable at 10 ns with
its 3 ns budget, beside the scan paths; the functional mode holds it at
0. Interface section 11.3 gives integrators its requirement.

This is release 1.4, tagged `release-1.4`. `make signoff` gave SIGNOFF
PASS at both levels (run R30, runs/r30_eco2.rst), and the project's own
checks passed on both layouts after the bus plan was predicted again from
R30's tree databases. The release run passed at both levels with nothing
open and every recorded figure equal (run R31, runs/r31_release.rst; the
grade's level ran again alone after the machine ran out of memory with
both levels side by side).

ECO 1's gate-level edits (`eco/eco1/edits.tcl`) and the stage that runs
them (`flow/eco.tcl`) made release 1.2 from release 1.1's routed layout;
no layout here needs them, so make does not run them, and they run with
`make eco` at commit 69921f6 (tag `release-1.3`). Releases 1.0 to 1.3
build from their tags (`release-1.0` to `release-1.3`).

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with extracted parasitics, 5% derates and 35/8 ps uncertainty. Paths
through the memories rest on their typical-only views and are estimates.
Every figure comes from run R30 (runs/r30_eco2.rst): sign-off, or the
command named in the last column on the same layouts.

| Target | Limit | 850 MHz (`tbu`) | 950 MHz grade (`tbu_950`) | Source |
|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns); 950 MHz (1.052 ns) for the grade | setup +57.2 ps at SS (func), +6.44 ns in shift at 10 ns | +42.3 ps, +6.55 ns | sign-off |
| Hold, every corner and mode | >= 0 | +6.3 ps at FF, +16.4 ps at TT, +25.5 ps at SS | +5.3, +11.5, +15.9 ps | sign-off |
| Scan enable in shift, budget 3 ns | >= 0 | setup +6.52 ns at SS, hold +31.0 ps at FF, 16,017 endpoints | +6.60 ns, +38.3 ps | sign-off (slack), `make scan-enable` |
| Hold buffers | at most 3,100 | 385 | 377 | final DEF |
| Insertion delay | <= 350 ps | 284.3 ps SS, 171.3 ps FF (latest sink, memories included) | 267.7, 154.7 ps | `make own-checks`, `make grade-checks` |
| Skew | <= 80 ps | 39.8 ps SS, 27.1 ps FF over every sink; 26.2 ps over registers, port registers within 13.4 ps of the mean | 41.6, 21.7; 31.6; 13.2 ps | own clock check, sign-off |
| Sustained hit-only workload | >= 3,000 per 1,000 cycles | 3,977 on RTL, synthesized and final netlists | 3,977 | bench, gate simulation |
| IOTLB hit latency | <= 10 cycles | 9 | 9 | bench, gate simulation |
| Static drop per rail, memory estimates as given | <= 3% | 2.73% VDD, 2.14% VSS | 2.96%, 2.32% (sign-off); 2.84%, 2.21% (the flow's own analysis) | sign-off, `make grade-ir` |
| Static drop, estimates scaled by 950/850 | <= 3% | | 2.92% VDD, 2.28% VSS (the flow's own analysis) | `make grade-ir` |
| Power at TT on the workload | none stated | 157.9 mW; standard cells 15.3 mW | 167.3 mW at 950 MHz; standard cells 17.2 mW | sign-off |
| Standard-cell leakage at TT | none stated | 100 uW (76 uW of it SLVT) | 164 uW (133 uW of it SLVT) | sign-off, by instance |
| SLVT share | <= 32% of cells | 4.9% of 82,137 | 9.3% of 82,322 | `make vt-check` |
| Standard-cell area | none stated | 12,522 um2 (sign-off), 21,597 um2 design area with the macros | 12,568, 21,644 um2 | sign-off, flow |
| Signal wire | none stated | 780,122 um | 744,949 um | sign-off |
| Outline and pins | the slot of release 1.2 | 246.726 x 155.250 um (38,304 um2); pin files equal to the committed ones | same outline, ports, pins and pin order (frozen against the 850 MHz DEF) | sign-off |
| Signal layers | M1 to M7 | M2 to M7; no opens, shorts or router violations | same | sign-off |
| DRC, LVS | clean | pass; DRC on 80 of 400 windows, with the rule classes that stock blocks break not judged; LVS by tracing metal to pins, the kit has no device deck | pass | sign-off |
| Cells | estimate 50,000, ceiling 100,000 | the patched copy synthesizes to 73,080 standard cells (LANES = 4), 19 memories | 73,877 at 1.052 ns | sign-off |
| Scan | 16 chains, full scan | 16 chains, shift passes on the final netlist | same | `make own-checks`, `make grade-checks` |
| Equivalence | proved | patched RTL to the synthesized and final netlists | same | sign-off |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | same | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | same | sign-off |
| Bus plan | agrees with the layout | 7 buses, no station, every slack above its floor; routed slack at most 20.8 ps below its prediction | every slack above its floor; at most 41.5 ps below | own bus check |

Power is the total of sign-off's power analysis at TT on the workload,
which runs the clock at the level's period. Of the grade's 167.3 mW,
150.1 mW belong to the memories: the power that their Liberty views give
on the workload's activity plus the configured estimates of 5, 3 and 2 mW
an instance (76 mW for the 19 memories), which sign-off adds unscaled. The
standard cells draw the rest. The drop analysis uses the total, estimates
included. The activity comes from a simulation without cell delays, so
glitch power is left out. The hold buffers draw 0.018 mW at 850 MHz and
0.020 mW in the grade.

## Status

Closed in release 1.4: ECO 2, the page-request queue that could send a
resolved request with a later generation and overflow, with its two bench
cases, which fail on release 1.2's RTL (`make queue-cases`); `scan_en`
timed in the shift mode at both corners; both grades laid out from the
patched copy and signed off (run R30, runs/r30_eco2.rst).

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
  R23. In R30 the largest shortfall below the prediction is 20.8 ps at
  850 MHz and 41.5 ps in the grade. The 850 MHz layout missed the plan
  predicted from R23's layout on the result bus by 2.6 ps; the plan of
  both grades was then predicted from R30's tree databases, after that
  check had been read (doc/bus_plan.rst, sections 5.4 and 9).
* The worst hold slack is +6.3 ps at FF at 850 MHz, on the input
  `desc_data[22]` with its external delay at 0, and +5.3 ps in the grade,
  on the page-request memory's write data. The routing margin derived over
  three earlier layouts would be 12 ps; the flow keeps 9 ps, and the grade
  repairs hold once more on the extracted routes (doc/flow.rst, section
  9). A parent that times the block flat keeps only these few ps for its
  own effects.
* The grade's VDD drop in sign-off, 2.96 %, leaves 0.04 points below the
  3 % limit, with the memories' power estimated.
* The layout reads the constraints with `scan_en` free at the functional
  period, so its setup repairs also take the scan enable's paths at
  1.176 or 1.052 ns, which sign-off times at 10 ns in shift. This costs
  area, not timing.
* ECO 2's first bench case does not show a word replaced in the queue,
  because the resolved request reaches the read stage before its
  resolution; the second case does. The model matches a request that
  leaves after its resolution by page and generation, which alias once
  generations wrap, so there the cases' own checks decide
  (runs/r30_eco2.rst, section 2).
* A review of ECO 1 found no design fault and two gaps in the bench
  (doc/design_review.rst, E2 and E3). After release 1.2 the bench gained
  a case that sends the record through the output skid (E2), which fails
  on a skid that drops the record's fields. Bits 125:9 of an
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
| `make test` | The CI test: both sign-off configurations read; lock, design, the twelve bench runs on the patched copy, the mutant draw and coverage; the LANES check; four bench cases on bad copies of the frozen RTL; synthesis through placement with its checks; equivalence of the placed netlist; sign-off's early run; the floorplan check; ECO 1's bench cases on the frozen RTL and on eight broken records; ECO 2's cases on the copy of ECO 1 alone |
| `make reset-trace RESET_TRACE_EDGES=N` | The frozen bench's reset test with `rst_n` low for N edges and the reset path of each IOTLB bank printed edge by edge (RTL; N below 3 fails the port rules) |
| `make eco-sources` | The patched copy of the RTL and bench in build/eco2/source, with its design description |
| `make final` | Synthesis of the patched copy at 1.176 ns, layout, clock tree, routing and the merged GDS |
| `make views` | Hand-off views in build/views/tbu: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, self-contained SDC at SS and FF, and the pin files of each edge |
| `make pin-files` | Copies the built pin files to doc/, where sign-off holds them equal to the built ones |
| `make handoff-check liberty-check port-budgets` | The hand-off constraints in a bare timing session, the timing views against the port budgets, and the time left inside the block per interface |
| `make own-checks bus-predict scan-enable` | The project's own checks of the 850 MHz layout, the bus prediction, and the slack of `scan_en` in shift |
| `make eco-bench-cases queue-cases` | ECO 1's bench on the frozen RTL and on eight broken records, and ECO 2's cases on the copy of ECO 1 alone, each of which must fail |
| `make grade` | The 950 MHz grade: the patched copy synthesized at 1.052 ns and laid out to the GDS in build/g950 |
| `make grade-views grade-checks grade-ir grade-classes` | The grade's hand-off views, the project's own checks, the bus prediction and `scan_en` in shift on its layout, its drop with the memory estimates as given and scaled by 950/850, and its setup ends by class |
| `make signoff` | Both levels, `tbu` and `tbu_950`, from a clean checkout to GDS and the views, then the whole sign-off of both side by side, whose figures go to runs/signoff.csv, and the project's own checks on both layouts |
| `make release` | The whole sign-off of both levels with the release bars, against runs/signoff.csv |
| `make validate` | Reads both sign-off configurations without running a check |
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
| eco/eco1/, eco/eco2/ | ECO 1 and ECO 2: RTL patch, bench and model patch; ECO 1's gate-level edits, which run only at tag `release-1.3` |
| doc/tbu_pins_west.csv, doc/tbu_pins_east.csv, doc/tbu_pins_north.csv, doc/tbu_pins_south.csv | Pin order of each edge, generated by `make views` |
| [runs/](runs/) | Run table and records |
| [model/README.rst](model/README.rst) | Protocol models |
