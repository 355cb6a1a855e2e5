# Lusk-TBU

Lusk-TBU is the gather translation unit of an accelerator SoC's system MMU.
It expands scatter-gather descriptors from one cluster DMA into element
IOVAs, translates up to four a cycle in a four-bank IOTLB, resolves misses
through a walk cache, an AXI4 leaf fetch and the SMMU's walker, and returns
physical addresses to the DMA in stream order, stalling only a stream that
faults. It is one flat ASAP7 block, `tbu`, with one clock at 850 MHz and 19
SRAM macros.

![Routed layout of tbu](doc/layout.png)

This is release 1.1 of the block, tagged `release-1.1`. It keeps
release 1.0's RTL, testbench, floorplan and pin plan, and recovers the hold
repair of its layout. The scan chains are reordered along the clock tree,
each memory is clocked one tree level ahead of its registers, hold is
repaired with delay cells to margins derived from the flow's estimates
against sign-off's slack, and ends that meet the margin get no padding
(doc/flow.rst, sections 6 and 9). Hold buffers fell from 6,289 to 459. The
bus plan now predicts each bus's routed slack from the clock tree database
(doc/bus_plan.rst, section 5). `make signoff` from a clean checkout of
commit 4f7a09e gave SIGNOFF PASS, and the project's own checks that it
runs after the sign-off passed (run R23, runs/r23_hold.rst). The whole
sign-off with the release bars (`make release`, run R24,
runs/r24_release.rst) gave SIGNOFF PASS with nothing open and every
recorded figure equal to runs/signoff.csv, the hand-off views rebuilt and
the pin files unchanged.

Release 1.0 (commit 701dafc, tag `release-1.0`, runs R17 and R18) builds
from its tag with its own flow. For R23 its layout was rebuilt from an
empty build folder at commit 6ea4bf5, whose flow is release 1.0's, and
gave R17's figures: final setup slack +23.4 ps at SS, hold +10.1 ps at FF,
22,075 um2 and 6,289 hold buffers. Since it, three bench cases catch three more
mutants (runs R19 and R20, runs/r08_mutants.rst, sections 5 and 6), and
the IOTLB banks' result assertion was restated and the shortest reset,
three edges, stated in interface section 10 (run R22,
runs/r22_short_reset.rst). Synthesis gives release 1.0's netlist byte for
byte in both releases.

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with extracted parasitics, 5% derates and 35/8 ps uncertainty. Paths
through the memories rest on their typical-only views and are estimates.
Release 1.1's figures are from run R23 and release 1.0's from run R17
unless another source is named.

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | setup +35.7 ps at SS (func), +6.41 ns in shift | +29.6 ps, +6.43 ns | R23, R17 |
| Hold, every corner and mode | >= 0 | +4.4 ps at FF, +15.0 ps at TT, +24.7 ps at SS | +10.0, +19.0, +25.4 ps | R23, R17 |
| Hold buffers | at most 3,100 (release 1.1) | 459 (322 at the clock tree stage, 137 at routing) | 6,289 | R23, R17 (flow) |
| Insertion delay | <= 350 ps | 278.7 ps SS, 163.3 ps FF (latest sink, memories included) | 279.9, 165.2 ps | `make clock-check` |
| Skew | <= 80 ps | 54.6 ps SS, 35.9 ps FF over every sink; 33.6 ps over registers, port registers within 13.7 ps of the mean | 35.3, 29.4; 24.6; 11.4 ps | `make clock-check`, sign-off |
| Sustained hit-only workload | >= 3,000 per 1,000 cycles | 3,977 on RTL, synthesized and final netlists | 3,977 | bench, gate simulation |
| IOTLB hit latency | <= 10 cycles | 9 on RTL and on the final netlist | 9 | bench, gate simulation |
| Bounds without contention | interface, section 9.2 | miss 20 cycles beyond the link (bound 22), reissue 12 (bound 12), lone stream one a cycle | same | bench |
| Bank-conflict run | characterisation, no target | 3,256 per 1,000 cycles | 3,256 | bench |
| Static drop per rail | <= 3% | 2.75% VDD, 2.12% VSS (workload activity, pad feed points) | 2.74%, 2.12% | sign-off |
| Power | none stated | 157.6 mW at TT on the workload (see below) | 157.6 mW | sign-off |
| Standard-cell area | none stated | 12,572 um2 (sign-off), 21,648 um2 design area with the macros (layout tool) | 12,999, 22,075 um2 | sign-off, flow |
| SLVT share | <= 32% of cells | 2.6% | 3.3% | `make vt-check` |
| Starting utilization | 52% | 52.0% at the floorplan | 52.0% | `make vt-check` |
| Outline | at most 38,305 um2 (goal) | 246.726 x 155.250 um (38,304 um2) | same | sign-off |
| Signal layers | M1 to M7 | M2 to M7 used; no opens, shorts or router violations | same | sign-off |
| DRC, LVS | clean | pass; DRC on 80 of 400 windows, with the rule classes that stock blocks break not judged; LVS by tracing metal to pins, the kit has no device deck | pass; no violation in 281 windows over 14 draws (R21) | sign-off |
| Cells | estimate 50,000, ceiling 100,000 | 73,756 standard cells and 19 memories (LANES = 4), synthesized | same | sign-off |
| Scan | 16 chains, full scan | 16 chains, 1,646 hops between clock leaves, shift passes on the final netlist | 16 chains, 9,624 hops | `make scan-check` |
| Equivalence | proved | RTL to synthesized and final netlists | same | sign-off |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | same | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; review draw at seed 2 (R20): 26 of 30, 20 of 20 | 27 of 30, 18 of 20 | sign-off |
| Bus plan | agrees with the layout | 7 buses, no station, every slack above its predicted floor | every slack above its floor | `make bus-check` |
| Pin plan | designed order | every interface one group in bit order (specification, section 9.1); pin files unchanged | same | `make check-floorplan` |

Power is the total of sign-off's power analysis at TT on the workload.
Of its 157.6 mW, 142.6 mW belong to the memories: the power that
their Liberty views give on the workload's activity plus the configured
estimates of 5, 3 and 2 mW an instance (76 mW for the 19 memories),
which sign-off adds to each memory. The standard cells draw the rest.
The drop analysis uses the total, estimates included. The activity comes
from a simulation without cell delays, so glitch power is left out.
The standard cells draw 15.01 mW in release 1.1 against 15.07 mW in
release 1.0, of which the hold buffers draw 0.024 against 0.113 mW, and
their leakage at TT is 77.7 uW in both (sign-off's power analysis by
instance, runs/r23_hold.rst, section 5).

## Status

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
* The bus plan's slack floors follow from a prediction of each bus's
  routed slack, but its tolerance of 50 ps is fitted to the layouts of R17
  and R23, and the result and fill buses' shortfalls of 43.5 and 39.3 ps
  in R23 are not traced to a term (doc/bus_plan.rst, section 5).
* The worst hold slack is +4.4 ps at FF, on a results memory's write
  data, against +10.0 ps in release 1.0. The routing stage's estimate read
  that end 9.1 ps better than sign-off, more than the 7.1 ps from which its
  margin was derived, so a parent that times the block flat keeps only
  those 4.4 ps for its own effects (doc/flow.rst, section 9).
* The register skew at SS grew from 24.6 to 33.6 ps when the memory
  buffers moved up a tree level; its cause within the tree was not
  traced.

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
