# Lusk-TBU

Lusk-TBU is the gather translation unit of an accelerator SoC's system MMU.
It expands scatter-gather descriptors from one cluster DMA into element
IOVAs, translates up to four a cycle in a four-bank IOTLB, resolves misses
through a walk cache, an AXI4 leaf fetch and the SMMU's walker, and returns
physical addresses to the DMA in stream order, stalling only a stream that
faults. It is one flat ASAP7 block, `tbu`, with one clock at 850 MHz and 19
SRAM macros.

![Routed layout of tbu](doc/layout.png)

This is release 1.2 of the block, tagged `release-1.2`. It is release 1.1
with ECO 1, which changes two things at the ports (interface specification,
sections 2 and 4):

* The invalidate-complete record carries the `ctx` and `all` of the
  invalidate that it completes in `pa` bits 7:0 and 8. In release 1.1 every
  field but the status was zero.
* Every leaf read has `axi_arcache` = 4'b1111 (normal, write-back, read and
  write allocate), so that the system cache can hold leaf descriptors. In
  release 1.1 it was 2.

The change was made as an ECO on release 1.1's routed layout, which the
flow still rebuilds unchanged. Its RTL and bench changes are patches in
`eco/eco1/` that make applies to a copy, and its gate-level edits run as a
stage of their own on the final database (doc/flow.rst, section 14). The
ECO added 28 cells beside the frozen ones (19 gates and 9 buffers), moved
none, moved three port buffers' inputs to the tie-high net in metal, and
rerouted 63 nets. Its sign-off level is `tbu_eco1`, with the same limits,
a frozen table against release 1.1's layout and goals of its own
(signoff/tbu_eco1.toml). `make signoff` from a clean checkout of commit
86e9460 gave SIGNOFF PASS at both levels, `tbu` and `tbu_eco1`, and
the project's own checks passed on both layouts (run R25,
runs/r25_eco1.rst). The release run (`make release`, run R26,
runs/r26_release.rst) gave SIGNOFF PASS at both levels with nothing open
and every recorded figure equal to runs/signoff.csv. The hand-off views
come from the ECO's layout, with release 1.1's pins and pin files.

Release 1.1 (commit 991acd8, tag `release-1.1`, runs R23 and R24) builds
from its tag, and `make final` on release 1.2 still gives its layout. It
recovered the hold repair of release 1.0: scan chains ordered along the
clock tree, memories clocked one tree level ahead, delay cells to derived
margins, and no padding at ends that meet them (doc/flow.rst, sections 6
and 9), which took the hold buffers from 6,289 to 459. Release 1.0 is
commit 701dafc (tag `release-1.0`, runs R17 and R18).

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS, TT and FF for hold,
with extracted parasitics, 5% derates and 35/8 ps uncertainty. Paths
through the memories rest on their typical-only views and are estimates.
Release 1.2's figures are those of the level `tbu_eco1` in run R25, and
release 1.1's those of run R23, unless another source is named.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns) | setup +35.7 ps at SS (func), +6.41 ns in shift | +35.7 ps, +6.41 ns | sign-off |
| Hold, every corner and mode | >= 0 | +4.6 ps at FF, +16.5 ps at TT, +25.6 ps at SS | +4.4, +15.0, +24.7 ps | sign-off |
| ECO paths | met | +495.5 ps setup at SS, +79.2 ps hold at FF through the added cells; no hold cell added | | ECO stage |
| ECO size | at most 80 cells added, none moved, at most 200 nets rerouted | 28 added, 0 moved, 0 removed, 0 resized, 63 nets rerouted | | sign-off |
| Hold buffers | at most 3,100 | 459 | 459 | flow |
| Insertion delay | <= 350 ps | 278.8 ps SS, 163.3 ps FF (latest sink, memories included) | 278.7, 163.3 ps | `make eco-checks` |
| Skew | <= 80 ps | 54.6 ps SS, 35.9 ps FF over every sink; 33.7 ps over registers, port registers within 13.7 ps of the mean | 54.6, 35.9; 33.6; 13.7 ps | `make eco-checks`, sign-off |
| Sustained hit-only workload | >= 3,000 per 1,000 cycles | 3,977 on RTL, synthesized and final netlists | 3,977 | bench, gate simulation |
| IOTLB hit latency | <= 10 cycles | 9 on RTL and on the final netlist | 9 | bench, gate simulation |
| Bounds without contention | interface, section 9.2 | miss 20 cycles beyond the link (bound 22), reissue 12 (bound 12), lone stream one a cycle | same | bench |
| Bank-conflict run | characterisation, no target | 3,256 per 1,000 cycles | 3,256 | bench |
| Static drop per rail | <= 3% | 2.75% VDD, 2.12% VSS (workload activity, pad feed points) | 2.75%, 2.12% | sign-off |
| Power | none stated | 157.6 mW at TT on the workload (see below) | 157.6 mW | sign-off |
| Standard-cell area | none stated | 12,574 um2 (sign-off), 21,650 um2 design area with the macros (layout tool) | 12,572, 21,648 um2 | sign-off, flow |
| SLVT share | <= 32% of cells | 2.6% | 2.6% | `make eco-checks` |
| Starting utilization | 52% | 52.0% at the floorplan | 52.0% | `make vt-check` |
| Outline | at most 38,305 um2 (goal) | 246.726 x 155.250 um (38,304 um2) | same | sign-off |
| Signal layers | M1 to M7 | M2 to M7 used; no opens, shorts or router violations | same | sign-off |
| DRC, LVS | clean | pass; DRC on 80 of 400 windows, with the rule classes that stock blocks break not judged; LVS by tracing metal to pins, the kit has no device deck | pass | sign-off |
| Cells | estimate 50,000, ceiling 100,000 | 73,756 standard cells of release 1.1 and 28 added, 19 memories (LANES = 4); the patched copy synthesizes to 73,196 | 73,756 | sign-off |
| Scan | 16 chains, full scan | 16 chains unchanged, shift passes on the final netlist | 16 chains, 1,646 hops between clock leaves | `make eco-checks` |
| Equivalence | proved | patched RTL to its synthesized netlist and to the ECO's final netlist | RTL to synthesized and final netlists | sign-off |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | same | sign-off |
| Mutants | 26 of 30, 14 of 20; at least release 1.1's draw | 29 of 30, 18 of 20, the same three survivors | 29 of 30, 18 of 20 | sign-off |
| Bus plan | agrees with the layout | 7 buses, no station, every slack above its predicted floor | same | `make eco-checks` |
| Pin plan | designed order, pins of release 1.1 | every interface one group in bit order (specification, section 9.1); pin files and LEF pins unchanged | pin files of release 1.0 | `make eco-checks`, sign-off |

Power is the total of sign-off's power analysis at TT on the workload.
Of its 157.6 mW, 142.6 mW belong to the memories: the power that
their Liberty views give on the workload's activity plus the configured
estimates of 5, 3 and 2 mW an instance (76 mW for the 19 memories),
which sign-off adds to each memory. The standard cells draw the rest.
The drop analysis uses the total, estimates included. The activity comes
from a simulation without cell delays, so glitch power is left out.
In release 1.1 the standard cells drew 15.01 mW against 15.07 mW in
release 1.0, of which the hold buffers drew 0.024 against 0.113 mW, and
their leakage at TT was 77.7 uW in both (sign-off's power analysis by
instance, runs/r23_hold.rst, section 5). ECO 1 leaves the total at
157.6 mW.

## Status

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
* The bus plan's slack floors follow from a prediction of each bus's
  routed slack, but its tolerance of 50 ps is fitted to the layouts of R17
  and R23, and the result and fill buses' shortfalls of 43.5 and 39.3 ps
  in R23 are not traced to a term (doc/bus_plan.rst, section 5).
* The worst hold slack is +4.6 ps at FF in release 1.2 and +4.4 ps in
  release 1.1, on a results memory's write data, against +10.0 ps in
  release 1.0. The routing stage's estimate read
  that end 9.1 ps better than sign-off, more than the 7.1 ps from which its
  margin was derived, so a parent that times the block flat keeps only
  those few ps for its own effects (doc/flow.rst, section 9).
* The register skew at SS grew from 24.6 to 33.6 ps when the memory
  buffers moved up a tree level; its cause within the tree was not
  traced.
* The ECO stage adds gates and buffers but has no step yet that hangs a
  new register on a leaf of the tree and stitches it into its strip's
  scan chain; ECO 1 needs none (doc/flow.rst, section 14).
* A review of ECO 1 found no design fault and two gaps in the bench
  (doc/design_review.rst, E2 and E3). After release 1.2 the bench gained
  a case that sends the record through the output skid (E2), which passes
  `make eco-bench` and fails on a skid that drops the record's fields;
  the level's whole sign-off has not run with it yet. Bits 125:9 of an
  invalidate stay zero in the bench, as the interface demands, so a record
  that copied more of the packet is caught only by equivalence (E3).
* ECO 1 touches no bus net, so its layout gives R23's bus slacks again and
  is no new test of the bus plan's 50 ps tolerance.

## Use

The project needs the installed tools of the chip machine: the sign-off
command `signoff`, the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys,
Verilator and the ASAP7 kit under `$PDK_ROOT` with the flow scripts under
`$FLOW_HOME`. `build/` holds every result and may be a link to a cache
folder. Every view is rebuilt from the committed files by `make views`.

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design, the twelve bench runs, the mutant draw and coverage; the LANES check; four bench cases on bad RTL; synthesis through placement with its checks; equivalence of the placed netlist; sign-off's early run; the floorplan check; lock, design and the twelve bench runs of the ECO level |
| `make reset-trace RESET_TRACE_EDGES=N` | The bench's reset test with `rst_n` low for N edges and the reset path of each IOTLB bank printed edge by edge (RTL; N below 3 fails the port rules) |
| `make final` | Clock tree, routing and the merged GDS |
| `make views` | Hand-off views in build/views/tbu: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, self-contained SDC at SS and FF, and the pin files of each edge |
| `make pin-files` | Copies the built pin files to doc/, where sign-off holds them equal to the built ones |
| `make handoff-check liberty-check port-budgets` | The hand-off constraints in a bare timing session, the timing views against the port budgets, and the time left inside the block per interface |
| `make eco` | The ECO of `eco/$(ECO)` (default eco1): the patched copy, its synthesis as the equivalence reference, the edits on the final layout and their GDS |
| `make eco-views eco-checks` | The hand-off views of the ECO's layout in build/eco1/views/tbu, and the project's own checks and the bus prediction on it |
| `make eco-bench-cases` | The patched bench on the frozen RTL, which must fail at the cache attribute and at the record |
| `make signoff` | Both levels, `tbu` and `tbu_eco1`, from a clean checkout to GDS and the views, then the whole sign-off of each (figures to runs/signoff.csv) and the project's own checks on both layouts |
| `make release` | The whole sign-off of both levels with the release bars, against runs/signoff.csv |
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
