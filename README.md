# Lusk-TBU

Lusk-TBU is the gather translation unit of an accelerator SoC's system MMU.
It expands scatter-gather descriptors from one cluster DMA into element
IOVAs, translates up to four a cycle in a four-bank IOTLB, resolves misses
through a walk cache, an AXI4 leaf fetch and the SMMU's walker, and returns
physical addresses to the DMA in stream order, stalling only a stream that
faults. It is one flat ASAP7 block, `tbu`, with one clock at 850 MHz and 19
SRAM macros.

![Routed layout of tbu](doc/layout.png)

This is release 1.0 of the block, made at commit 701dafc. Its design,
flow and views are those of commit df3cc1b, and the commits in between
change only documents and records. The whole sign-off with the release
bars (`make release`, run R18, runs/r18_release.rst) gave SIGNOFF PASS with
nothing open and every figure equal to runs/signoff.csv. `make signoff`
from a clean checkout of df3cc1b gave SIGNOFF PASS too, and the project's
own checks that it runs after the sign-off passed (run R17,
runs/r17_signoff.rst).

Since the release, three bench cases have been added that catch three
more mutants (runs R19 and R20, runs/r08_mutants.rst, sections 5 and 6).
The IOTLB banks' result assertion, which fired after resets of one to three
edges, was traced to the assertion itself and restated, and interface
section 10 now states the design's shortest reset, three edges, which the
bench's reset test and the reset check apply (run R22,
runs/r22_short_reset.rst). Only the assertion changed in the RTL: synthesis
gives a netlist byte-identical to release 1.0's. The design, layout and
views are those of release 1.0.

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with extracted parasitics, 5% derates and 35/8 ps uncertainty. Paths
through the memories rest on their typical-only views and are estimates.
Every figure is from run R17 unless another source is named, and the
release run R18 gave the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | setup +29.6 ps at SS (func), +6.43 ns in shift | R17 |
| Hold, every corner and mode | >= 0 | +10.0 ps at FF, +19.0 ps at TT, +25.4 ps at SS | R17 |
| Insertion delay | <= 350 ps | 279.9 ps SS, 165.2 ps FF (latest sink, memories included) | `make clock-check`, R17 |
| Skew | <= 80 ps | 35.3 ps SS, 29.4 ps FF over every sink; 24.6 ps over registers, port registers within 11.4 ps of the mean | `make clock-check`, R17 |
| Sustained hit-only workload | >= 3,000 per 1,000 cycles | 3,977 on RTL, synthesized and final netlists | R17 (bench, gate simulation) |
| IOTLB hit latency | <= 10 cycles | 9 on RTL and on the final netlist | R17 (bench, gate simulation) |
| Bounds without contention | interface, section 9.2 | miss 20 cycles beyond the link (bound 22), reissue 12 (bound 12), lone stream one a cycle | R17 (bench) |
| Bank-conflict run | characterisation, no target | 3,256 per 1,000 cycles | R17 (bench) |
| Static drop per rail | <= 3% | 2.74% VDD, 2.12% VSS (workload activity, pad feed points) | R17 |
| Power | none stated | 157.6 mW at TT on the workload (see below) | R17 |
| SLVT share | <= 32% of cells | 3.3% | `make vt-check`, R17 |
| Starting utilization | 52% | 52.0% at the floorplan | `make vt-check`, R17 |
| Outline | at most 38,305 um2 (goal) | 246.726 x 155.250 um (38,304 um2) | R17 |
| Signal layers | M1 to M7 | M2 to M7 used; no opens, shorts or router violations | R17 |
| DRC, LVS | clean | pass; DRC on 80 of 400 windows, with the rule classes that stock blocks break not judged, and no violation in 281 windows over 14 draws; LVS by tracing metal to pins, the kit has no device deck | R17, R21 |
| Cells | estimate 50,000, ceiling 100,000 | 73,756 standard cells and 19 memories (LANES = 4) | R17 |
| Scan | 16 chains, full scan | 16 chains, shift passes on the final netlist | `make scan-check`, R17 |
| Equivalence | proved | RTL to synthesized and final netlists | R17 |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | R17 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 at release 1.0; 29 of 30, 18 of 20 with the bench cases added since; review draw at seed 2: 26 of 30, 20 of 20 | R17, R19, R20 |
| Bus plan | agrees with the layout | 7 buses, no station, 95.9 to 99.8% of long-haul wire on the planned pair, every slack above its floor | `make bus-check`, R17 |
| Pin plan | designed order | every interface one group in bit order (specification, section 9.1) | `make check-floorplan`, R17 |

Power is the total of sign-off's power analysis at TT on the workload.
Of its 157.6 mW, 142.6 mW belong to the memories: the power that
their Liberty views give on the workload's activity plus the configured
estimates of 5, 3 and 2 mW an instance (76 mW for the 19 memories),
which sign-off adds to each memory. The standard cells draw the rest.
The drop analysis uses the total, estimates included. The activity comes
from a simulation without cell delays, so glitch power is left out.

## Status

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
* The bus plan's slack floors follow from a prediction of each bus's
  routed slack, but its tolerance of 40 ps is fitted to the layout of R17
  alone (doc/bus_plan.rst, section 5).

## Use

The project needs the installed tools of the chip machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys,
Verilator and the ASAP7 kit under `$PDK_ROOT` with the flow scripts under
`$FLOW_HOME`. `build/` holds every result and may be a link to a cache
folder. Every view is rebuilt from the committed files by `make views`.

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design, the twelve bench runs, the mutant draw and coverage; the LANES check; four bench cases on bad RTL; synthesis through placement with its checks; equivalence of the placed netlist; sign-off's early run; the floorplan check |
| `make reset-trace RESET_TRACE_EDGES=N` | The bench's reset test with `rst_n` low for N edges and the reset path of each IOTLB bank printed edge by edge (RTL; N below 3 fails the port rules) |
| `make final` | Clock tree, routing and the merged GDS |
| `make views` | Hand-off views in build/views/tbu: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, self-contained SDC at SS and FF, and the pin files of each edge |
| `make pin-files` | Copies the built pin files to doc/, where sign-off holds them equal to the built ones |
| `make handoff-check liberty-check port-budgets` | The hand-off constraints in a bare timing session, the timing views against the port budgets, and the time left inside the block per interface |
| `make signoff` | Every level from a clean checkout to GDS and the views, then the whole sign-off (figures to runs/signoff.csv) and the project's own checks |
| `make release` | The whole sign-off with the release bars, against runs/signoff.csv |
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
| doc/tbu_pins_west.csv, doc/tbu_pins_east.csv, doc/tbu_pins_north.csv, doc/tbu_pins_south.csv | Pin order of each edge, generated by `make views` |
| [runs/](runs/) | Run table and records |
| [model/README.rst](model/README.rst) | Protocol models |
