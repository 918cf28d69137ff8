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
M4 on the west edge, which faces the spine. The routed top of run 023 is in
`doc/figures/iwc_top_routed.png`.

## Targets and results

Figures come from the runs named, up to commit `88d3ceb`, each recorded in
`runs/` with a row in `runs/runs.csv`. Figures that rest on the abstract SRAM
views (typical-only Liberty, no layout) are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 850 MHz, setup at SS, slice | +93 ps, extracted, signed off | run 019 |
| Core clock 850 MHz, setup at SS, top | +104 ps, extracted | run 024 |
| Hold at FF, slice / top | +8.9 ps / +10.0 ps, after the ECO stage | runs 019, 024 |
| Flat timing, every slice boundary path in all eight contexts | all positive: least setup +162.8 ps (SS), least hold +25.3 ps (FF) | run 023 |
| One rebudget from the first flat run, per-port slack before and after | made; slice re-closed and signed off; `runs/flat/compare.csv` | runs 013, 019, 023 |
| Two lines per cycle sustained (2,000 per 1,000 cycles) | 2,001 | bench `test=workload` |
| One line per cycle with every drain to the LLC | 1,001 | bench `test=llc_only` |
| Half a line per cycle into one slice | 500 in every slice | bench `test=one_slice` |
| Inbound port to decision, at most 8 cycles at the farthest pair | 5 cycles at every slice | `make latency` |
| Counter update with same-entry forwarding, one cycle | one update per cycle, back-to-back on one counter | bench `test=feedback` |
| Slice utilization 53% | 52.9%, routed | run 019 |
| Channels between stacked slices at most 10 um | 2.97 um | run 023 |
| SLVT at most 32% of cells per level | slice 0.3%, top 17.7%, routed | runs 019, 023 |
| Static IR drop within 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.45%; top 1.21% VDD and 1.54% (open) VSS (estimates) | runs 019, 024 |
| Spine tracks, no overflow (design review R6) | 0 overflow, at most 33.4% of M5 and M7 | run 023 |
| Slice size, estimated 22,000 cells | 16,805 synthesized, 23,857 placed with tree and hold buffers | run 019 |
| Top size, estimated 17,000 cells | 89,825 synthesized (open) | `signoff/pending` |
| Mutants (sign-off bars 85% and 70%) | slice 90% and 95%, top 97% and 100% | runs 019, 024, CI |
| Coverage (90% of lines and branches) | slice 100% and 100%, top 100% and 99.7% | CI |

## Status

The slice is signed off: the whole sign-off run gives SIGNOFF PASS in both
modes at SS, TT and FF against the revised budget (run 019). The top is not
signed off. Its whole run on the final layout (run 024) gives SIGNOFF OPEN:
27 checks pass, DRC, the router's rule check, electrical, equivalence and
slack among them, and two stay open, each listed with its figure in
`signoff/pending`:

* size: 89,825 synthesized cells against the 51,000 that the locked limit
  allows. The locked planned sizes of both levels are twice the
  specification's estimates, which is listed too.
* ir: the static drop on VSS is 1.54% (10.7 mV at u_slice_5) against the
  top's 1.5%; VDD passes at 1.21%. Sign-off's analysis draws each slice's
  current at the slice's centre line, where the top now has a pair of M7
  straps. Wider pair straps or wider M8 straps are the next step.

The power grid feed points are our assumption of a bump array (40 um, VDD and
VSS alternating) until chip integration gives a bump map.

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), design
  review with every finding's test or run (`doc/design_review.rst`), and the
  protocol models (`doc/models.rst`; `make model`, 16 runs, every broken
  variant caught).
* RTL of both levels at full size, and the self-checking testbench: twelve
  runs pass; coverage and mutants pass at both levels and run in CI.
* Both levels through scan, clock tree, routing and GDS, with a scripted ECO
  stage at the top that reads sign-off's extraction of the finished layout;
  the slice's hand-off views, each corner written in a session of its own.
* The one rebudget: the first flat run (run 013) gave each port's slack in
  all eight contexts; the budget was revised once, splitting each port's flat
  slack evenly between the two sides (`runs/flat/rebudget.csv`); the slice was
  closed against it and signed off (run 019); flat timing on the final
  layouts keeps every boundary path positive (run 023), with per-port slack
  before and after in `runs/flat/compare.csv`.
* The project's own checks: scan shift simulation through every chain of both
  levels, the four-state reset check, the decision latency, the floorplan
  rules of both levels, utilization, channels and SLVT share.

RTL freeze is declared at commit `fefa2d0`. Later RTL changes need a reason
from a report, a review or a failing test.

Known weaknesses, found by the runs or by reasoning:

* The LLC and memory readys reach the output queues and the drain scheduler
  through logic, kept as a stated exception to the registered fabric ports
  with +111.0 ps of setup at SS and +18.0 ps of hold at FF on the layout of
  run 023 ("Ronaldsay-IWC specification", section "Drain port readys").
* Five mutants survive that no port can show: idle tag RAM reads, an init
  sweep that rewrites invalid entries, a clock-gate clock inverted on one
  queue entry, a beat sent during reset, and a steering register that is
  wrong for one edge inside reset.
* Hold margins are thin: +8.9 ps at FF in the slice alone and +9.2 ps inside
  the slices in flat timing.
* `scan_en` is held by case analysis in both modes, so the flow's own checks
  do not see its tree's slews. The ECO stage checks them on sign-off's
  extraction; the flow's own extraction reads 295.6 ps at worst against
  320 ps.
* Sign-off's drop analysis draws each slice's current from its M6 straps at
  the slice's centre line, so the top grid is laid out around that line. The
  slice's own drop (0.45%) is judged with the slice fed over all its straps.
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
