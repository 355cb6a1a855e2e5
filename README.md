# Lusk-TBU

Lusk-TBU is the gather translation unit of an accelerator SoC's system MMU.
It expands scatter-gather descriptors from one cluster DMA into element
IOVAs, translates up to four a cycle in a four-bank IOTLB, resolves misses
through a walk cache, an AXI4 leaf fetch and the SMMU's walker, and returns
physical addresses to the DMA in stream order, stalling only a stream that
faults. It is one flat ASAP7 block, `tbu`, with one clock at 850 MHz and 19
SRAM macros.

![Routed layout of tbu](doc/layout.png)

The block is not signed off. The status of every target is given below.

## Targets and results

The figures below come from the commit that adds this table. Timing is at
SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates and
35/8 ps uncertainty; macro paths rest on typical-only views and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | setup +64.8 ps at SS, final layout | sign-off subset run (slack, clocks, electrical, routing) |
| Hold, SS and FF | >= 0 | +10.4 ps at FF | same |
| Insertion delay | <= 350 ps | 302.5 ps SS, 172.1 ps FF (latest sink, memories included) | `make clock-check` |
| Skew | <= 80 ps | 55.2 ps SS, 30.2 ps FF over every sink; 21.8 ps over registers (sign-off) | `make clock-check`, sign-off subset |
| Sustained hit-only workload | >= 3,000 per 1,000 cycles | 3,977 (RTL) | bench `test=workload` under `make bench` |
| IOTLB hit latency | <= 10 cycles | 9 (RTL); not yet measured on the final netlist | bench `test=latency` |
| Static drop per rail | <= 3% | 2.40% VDD, 2.54% VSS (estimate, TT, 20% activity) | `make ir-final` |
| SLVT share | <= 32% of cells | 4.1% | `make vt-check` |
| Starting utilization | 52% | 51.9% at the floorplan, 59% routed | `make vt-check`, final report |
| Signal layers | M1 to M7 | M2 to M7 used, no routing violations | sign-off subset (routing), `make bus-check` |
| Cells | estimate 50,000, ceiling 100,000 | 73,437 after synthesis (LANES = 4) | `make synth` |
| Die | 1.6 wide as tall | 246.7 x 155.3 um | `make floorplan` |
| Scan | 16 chains, full scan | 16 chains of 984 or 985 flops, shift passes | `make scan-check` |
| Equivalence | proved | placed netlist equal to the RTL | `make equivalence` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `signoff run --only mutants` |
| Bus plan | agrees with the layout | 7 buses, no station, all pass | `make bus-check` |

## Status

The RTL, the testbench, the constraints and the flow to GDS exist at full
size. `make test` (CI) passes: lock, design, the twelve bench runs, the
mutant draw, the LANES check, the flow through placement with its checks,
equivalence of the placed netlist, sign-off's early run and the floorplan
check. The routed layout has passed sign-off's slack, clocks, electrical
and routing checks in a subset run; the whole sign-off (gate simulation,
coverage, equivalence of the final netlist, power and drop at the
workload's activity, DRC, LVS) has not been run yet, so the block is not
signed off and no pending list is claimed. Hit latency on the final
netlist, the hand-off views (LEF, Liberty, pin order) and RTL freeze are
also still open. The physical flow description and the run records in
`runs/` give the history and the open points.

## Use

The project needs the installed tools of the chip machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator
and the ASAP7 kit under `$PDK_ROOT` with the flow scripts under
`$FLOW_HOME`. `build/` holds every result and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design, the twelve bench runs and the mutant draw; the LANES check; synthesis through placement with its checks; equivalence of the placed netlist; sign-off's early run; the floorplan check |
| `make final` | Clock tree, routing and the merged GDS |
| `make signoff` | Every level from a clean checkout to GDS, then the whole sign-off and the project's own checks |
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
