# Ronaldsay-IWC

Ronaldsay-IWC is the inbound write cache of a server I/O hub. Full-line writes
from two root-port channels are hashed over eight slices of write cache and
drained later as LLC injects or as memory writes. A four-bit reuse counter per
stream signature, trained by feedback from the LLC, predicts dead lines, which
are drained to memory instead of the LLC. The design is built in ASAP7 at
850 MHz as one hardened slice (`iwc_slice`, placed eight times) and a top
(`iwc_top`) that holds the spine and the fabric interface.

![Routed slice, run 019](doc/figures/iwc_slice_routed.png)

The routed slice (run 019, 114.97 x 182.79 um): the four data macros on the
east edge, the tag macros in a column in the logic, and every signal pin on
M4 on the west edge, which faces the spine. The routed top of the closing run
(run 028) is in `doc/figures/iwc_top_routed.png`.

## Targets and results

Figures come from the closing run (run 028), a clean `make signoff` at commit
`234d87e`, unless another run is named, each recorded in `runs/` with a row
in `runs/runs.csv`. Figures that rest on the abstract SRAM views
(typical-only Liberty, no layout) are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| Both levels signed off | SIGNOFF PASS, slice 27 checks and top 28 | run 028 |
| Core clock 850 MHz, setup at SS, slice / top | +93.3 ps / +120.1 ps, extracted | run 028 |
| Hold at FF, slice / top | +8.9 ps / +11.2 ps, the top after its ECO stage | run 028 |
| Flat timing, every slice boundary path in all eight contexts | all positive at SS and FF in both modes: least setup +172.9 ps, least hold +25.3 ps | run 028 |
| One rebudget from the first flat run, per-port slack before and after | made once; slice re-closed and signed off; `runs/flat/compare.csv` | runs 013, 019, 028 |
| Two lines per cycle sustained (2,000 per 1,000 cycles) | 2,001 | bench `test=workload` |
| One line per cycle with every drain to the LLC | 1,001 | bench `test=llc_only` |
| Half a line per cycle into one slice | 501 in every slice | bench `test=one_slice` |
| Inbound port to decision, at most 8 cycles at the farthest pair | 5 cycles at every slice | `make latency`, run 028 |
| Counter update with same-entry forwarding, one cycle | one update per cycle, back-to-back on one counter | bench `test=feedback` |
| Slice utilization 53% | 52.9%, routed; die 21,014.6 um2 within the goal of 20,800 to 21,250 | run 028 |
| Channels between stacked slices at most 10 um | 2.97 um | run 028 |
| SLVT at most 32% of cells per level | slice 0.3%, top 17.2%, routed | run 028 |
| Static IR drop within 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.45%; top 1.20% VDD and 1.28% VSS (estimates) | run 028 |
| Spine tracks, no overflow (design review R6) | 0 overflow, at most 32.0% of M5 and 33.4% of M7 | run 027 |
| Mutants (sign-off bars 85% and 70%) | slice 96.7% and 100%, top 96.7% and 100% | runs 029, 030 |
| Coverage (90% of lines and branches) | slice 100% and 100%, top 100% and 99.7% | run 028, CI |

### Size

| Level | Specification's estimate | Synthesized (sign-off's `synth_cells`) | Placed, with tree, hold and repair buffers |
|---|---|---|---|
| Slice | 22,000 | 16,805 | 23,857 |
| Top | 17,000 | 89,900 | 138,721 |
| Eight slices and the top | about 193,000 as placed | 224,340 | 329,577 |

The synthesized figures are sign-off's `synth_cells`, which counts every
cell of the synthesized netlist. Its `logic_cells`, which leaves out buffers
and ties and is what the size check bounds, is 89,825 for the top.

The top is five times its estimate because it holds the buffering that two
lines per cycle needs: of its 33,667 flip-flops, 20,676 are in the four
stations (line buffers and gearboxes), 9,022 in the two output queues, 2,262
in the two inbound port stages, 1,164 in steering and 543 in the scheduler,
feedback, flush, register block and synchronizers (run 002 counted 33,612).
Its planned size is corrected from that count to 90,000 cells, and the size
check passes. The slice keeps a planned size of twice its estimate.

## Status

Both levels are signed off. A clean `make signoff` (run 028) gives SIGNOFF
PASS for `iwc_slice` and `iwc_top` in both modes at SS, TT and FF, and every
project check passes on the final layouts: scan shift through every chain of
both levels, the four-state reset check, flat timing in all eight contexts at
SS and FF, the decision latency, the targets and the floorplan rules.
`signoff/pending` is empty. Release 1.0 is commit `1dde773` (tag `v1.0`),
whose release runs give SIGNOFF PASS at both levels (run 030).

The power grid feed points are our assumption of a bump array (40 um, VDD and
VSS alternating, every bump on two M9 straps of its net) until chip
integration gives a bump map.

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), design
  review with every finding's test or run (`doc/design_review.rst`),
  integration notes (`doc/integration.rst`), and the protocol models
  (`doc/models.rst`; `make model`, 16 runs, every broken variant caught).
* RTL of both levels at full size, and the self-checking testbench: twelve
  runs pass; coverage and mutants pass at both levels and run in CI.
* Both levels through scan, clock tree, routing and GDS, with a scripted ECO
  stage at the top that reads sign-off's extraction of the finished layout,
  and the hand-off views of both levels, each corner written in a session of
  its own (`make handoff`, run 026).
* The one rebudget: the first flat run (run 013) gave each port's slack in
  all eight contexts; the budget was revised once, splitting each port's flat
  slack evenly between the two sides (`runs/flat/rebudget.csv`); the slice was
  closed against it and signed off (run 019); flat timing on the final
  layouts keeps every boundary path positive (run 028), with per-port slack
  before and after in `runs/flat/compare.csv`.
* The static drop on VSS, once 1.54%: every bump now feeds two M9 straps of
  its net (run 027).
* The project's own checks: scan shift simulation through every chain of both
  levels, the four-state reset check, the decision latency, the floorplan
  rules of both levels, utilization, channels and SLVT share.

RTL freeze is declared at commit `fefa2d0`. Later RTL changes need a reason
from a report, a review or a failing test.

Known weaknesses, found by the runs or by reasoning:

* The LLC and memory readys reach the output queues and the drain scheduler
  through logic, kept as a stated exception to the registered fabric ports
  with +119.9 ps of setup at SS and +9.3 ps of hold at FF on the layout of
  run 028 ("Ronaldsay-IWC specification", section "Drain port readys").
* Two mutants survive that no check within the interface can catch: a
  clock-gate clock inverted on one input queue entry, which is a timing
  fault, and a steering register without reset, which is wrong only for the
  first edge of a reset that must last three edges (run 029). The bench sees
  the slice's outputs in reset and its tag macro accesses through a second
  slice that it drives itself, since sign-off refuses references into the
  design; only the tag macro model counts its accesses.
* Hold margins are thin: +8.9 ps at FF in the slice alone, +9.2 ps inside
  the slices in flat timing, and +9.3 to +11.2 ps at the fabric address
  inputs and drain readys. The budget section of the specification says why
  the flow keeps them.
* `scan_en` is held by case analysis in both modes, so the flow's own checks
  do not see its tree's slews. The ECO stage checks them on sign-off's
  extraction; the flow's own extraction reads 296.2 ps at worst against
  320 ps.
* Sign-off's drop analysis draws each slice's current from its M6 straps at
  the slice's centre line, so the top grid is laid out around that line. The
  slice's own drop (0.45%) is judged with the slice fed over all its straps.
* Sign-off's DRC judges 605 of the top's 3,024 windows of 10 um, and ASAP7 has
  no LVS deck, so connectivity is traced from the GDS's metal to cell pins.
* The SRAMs have no layout and typical-only views, so their timing, power and
  drop are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `lib/` wrappers, `slice/` the slice, `top/` the top |
| `models/` | behavioural models of the kit's SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | protocol models (Murphi) |
| `constraints/` | SDC by level and mode, and the slice budget |
| `flow/` | floorplan, power grid, scan, placement and routing scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, protocol models, figures |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts, OpenROAD, Yosys,
Verilator, KLayout, Python 3, and the sign-off command `signoff`, which judges
each level. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.
The protocol models need the Debian package `rumur`.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs the testbench, design rules and mutants at both levels, the slice's
flow through global placement with the floorplan and scan check, the
equivalence of that netlist with the RTL, and the early constraint checks of
both levels. `make model` runs the protocol models and `make signoff` rebuilds
every level to GDS and runs the sign-off command and the project's own
scripts; neither runs in CI.

The hand-off for chip integration is built from a clean checkout in two steps:

    make signoff SIGNOFF_JOBS=12
    make handoff

`make signoff` rebuilds both levels from their sources, signs each off and
runs the project's checks. On 12 threads it took 144 minutes in run 028 and
265 minutes in another clean run of commit `e7fcb17`, so allow 2.5 to 4.5
hours. `make
handoff` then packs `build/handoff` from those final files without running a
stage again: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF
and plain SDC of each mode at SS and FF for both levels, the slice budget
table, the pin orders, and the flat timing reports with one line per context.
`make handoff-check` checks it, and `make handoff-sdc-arcs` compares the port
timing of the plain SDC with that of the project's constraints. The
integration notes (`doc/integration.rst`) describe what each view holds.

Release 1.1 is packed into `build/handoff-eco1` by `make handoff-eco1`, from
the ECO'd top's final files in `build/iwc_top_eco1/final` and its sign-off run
in `build/signoff/iwc_top_eco1`, with the slice of release 1.0.
`make handoff-eco1-check` and `make handoff-eco1-sdc-arcs` check it.

## Release

Release 1.0 is commit `1dde773`, tagged `v1.0`. After the closing run and
`make handoff` had passed from a clean checkout (run 028), `signoff run
signoff/NAME.toml --release` gave, on that commit and the closing run's
layouts (run 030):

| Level | Release verdict | Checks |
|---|---|---|
| `iwc_slice` | SIGNOFF PASS | 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults |
| `iwc_top` | SIGNOFF PASS | 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults |

`lock` is not applicable in a clone outside the project's usual folder;
`signoff lock` passes in the working copy. Nothing is open at either level.
