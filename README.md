# Lusk-TBU

Lusk-TBU is the gather translation unit of an accelerator SoC's system MMU.
It expands scatter-gather descriptors from one cluster DMA into element
IOVAs, translates up to four a cycle in a four-bank IOTLB, resolves misses
through a walk cache, an AXI4 leaf fetch and the SMMU's walker, and returns
physical addresses to the DMA in stream order, stalling only a stream that
faults. It is one flat ASAP7 block, `tbu`, with one clock at 850 MHz and 19
SRAM macros.

![Routed layout of tbu](doc/layout.png)

The block is signed off: the whole sign-off run R11 on the final layout
at commit 1c03907 gave SIGNOFF PASS, and the project's own checks pass.
Nothing is pending.

## Targets and results

The figures below come from the whole sign-off runs R09, R10 and R11 on
the same final layout (runs/r09_signoff.rst, runs/r10_signoff.rst), which
gave equal figures, unless another run is named. Timing is at SS
(0.63 V, 100 C) for setup and at SS, TT and FF for hold, with extracted
parasitics, 5% derates and 35/8 ps uncertainty; macro paths rest on
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | setup +64.8 ps at SS (func), +6.42 ns in shift | R11 |
| Hold, every corner and mode | >= 0 | +10.4 ps at FF, +32.5 ps at SS | R11 |
| Insertion delay | <= 350 ps | 302.5 ps SS, 172.1 ps FF (latest sink, memories included) | `make clock-check` |
| Skew | <= 80 ps | 55.2 ps SS, 30.2 ps FF over every sink; 21.8 ps over registers, port registers within 9.8 ps of the mean | `make clock-check`, R11 |
| Sustained hit-only workload | >= 3,000 per 1,000 cycles | 3,977 on RTL, synthesized and final netlists | R11 (bench, gate simulation) |
| IOTLB hit latency | <= 10 cycles | 9 on RTL and on the final netlist | R11 (bench, gate simulation) |
| Static drop per rail | <= 3% | 2.53% VDD, 2.14% VSS (workload activity, pad feed points) | R11 |
| Power | none stated | 157.6 mW at TT on the workload, 142.6 mW of it the memory estimates | R11 |
| SLVT share | <= 32% of cells | 4.1% | `make vt-check` |
| Starting utilization | 52% | 51.9% at the floorplan, 58.7% in the final layout | `make vt-check`, R11 |
| Outline | fixed at RTL freeze | 246.726 x 155.250 um (38,304 um2) | `make floorplan` |
| Signal layers | M1 to M7 | M2 to M7 used; no opens, shorts or router violations | R11 |
| DRC, LVS | clean | pass; DRC on 80 of 400 windows a draw, three draws passed, with the rule classes that stock blocks break not judged; LVS by tracing metal to pins, the kit has no device deck | R11 |
| Cells | estimate 50,000, ceiling 100,000 | 73,205 standard cells and 19 memories (LANES = 4) | `make synth`, R11 |
| Scan | 16 chains, full scan | 16 chains of 984 or 985 flops, shift passes on the final netlist | `make scan-check` |
| Equivalence | proved | RTL to synthesized and final netlists | R11, `make equivalence` |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | R11 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R11 |
| Bus plan | agrees with the layout | 7 buses, no station, all pass | `make bus-check` |

## Status

The RTL is frozen at commit 76b54ed with the outline above (specification,
section 10). The first whole sign-off run, R09, failed only `structure`,
because the constant AXI attributes and the unused input bits were not
listed; they now are, with their reasons. R10 then gave SIGNOFF PASS, and
R11 gave it again after three bench cases were added. A clean checkout
rebuilds the same layout byte for byte. The project's own checks (scan
shift on the final netlist, four-state reset, insertion and skew at every
corner, SLVT share and utilization, bus plan) pass, each after failing on
its bad case (doc/checks.rst). Five mutants survive; runs/r08_mutants.rst
gives why no port-level test sees them.

`make test` (CI) runs lock, design, the twelve bench runs, the mutant draw
and coverage, the LANES check, the flow through placement with its checks,
equivalence of the placed netlist, sign-off's early run and the floorplan
check.

## Use

The project needs the installed tools of the chip machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator
and the ASAP7 kit under `$PDK_ROOT` with the flow scripts under
`$FLOW_HOME`. `build/` holds every result and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design, the twelve bench runs, the mutant draw and coverage; the LANES check; synthesis through placement with its checks; equivalence of the placed netlist; sign-off's early run; the floorplan check |
| `make final` | Clock tree, routing and the merged GDS |
| `make views` | Hand-off views in build/views/tbu: GDS, LEF, Liberty for SS and FF, netlist, SPEF, SDC and pin order (also doc/pin_order.csv) |
| `make signoff` | Every level from a clean checkout to GDS and the views, then the whole sign-off (figures to runs/signoff.csv) and the project's own checks |
| `make model` | The protocol model checks (needs the `rumur` package; not in CI) |

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | Specification: pipeline, units, tracker states, size, floorplan, clocks |
| [doc/interface.rst](doc/interface.rst) | Ports, packets, rules where requests meet, latency, workload, reset |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and covering tests |
| [doc/flow.rst](doc/flow.rst) | Physical flow: outline, macros, pins, grid, scan, clock tree, routing |
| [doc/bus_plan.rst](doc/bus_plan.rst) | The long buses as routed |
| [doc/checks.rst](doc/checks.rst) | The project's own checks |
| [runs/](runs/) | Run table and records |
| [model/README.rst](model/README.rst) | Protocol models |
