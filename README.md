# Ronaldsay-IWC

Ronaldsay-IWC is the inbound write cache of a server I/O hub. Full-line writes
from two root-port channels are hashed over eight slices of write cache and
drained later as LLC injects or as memory writes. A four-bit reuse counter per
stream signature, trained by feedback from the LLC, predicts dead lines, which
are drained to memory instead of the LLC. The design is built in ASAP7 at
850 MHz as one hardened slice (`iwc_slice`, placed eight times) and a top
(`iwc_top`) that holds the spine and the fabric interface.

![Routed slice, run 008](doc/figures/iwc_slice_routed.png)

The routed slice (run 008, 114.97 x 182.79 um): the four data macros on the
east edge, the tag macros in a column in the logic, and every signal pin on
M4 on the west edge, which faces the spine. The routed top is in
`doc/figures/iwc_top_routed.png` (run 012).

## Targets and results

Figures come from the runs named, up to commit `dda29fa`, each recorded in
`runs/` with a row in `runs/runs.csv`. Figures that rest on the abstract SRAM
views (typical-only Liberty, no layout) are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 850 MHz, setup at SS, slice | +221 ps, extracted, signed off | run 014 |
| Core clock 850 MHz, setup at SS, top | +120 ps, extracted | runs 015, 017 |
| Hold at FF, slice / top | +7.9 ps / -1.3 ps before the ECO stage, met after it | runs 014, 016, 017, 018 |
| Flat timing, every slice boundary path in all eight contexts | all positive: least setup +206 ps (SS), least hold +26.5 ps (FF) | run 013 |
| Two lines per cycle sustained (2,000 per 1,000 cycles) | 2,001 | bench `test=workload` |
| One line per cycle with every drain to the LLC | 1,001 | bench `test=llc_only` |
| Half a line per cycle into one slice | 500 in every slice | bench `test=one_slice` |
| Inbound port to decision, at most 8 cycles at the farthest pair | 5 cycles at every slice | `make latency` |
| Counter update with same-entry forwarding, one cycle | one update per cycle, back-to-back on one counter | bench `test=feedback` |
| Slice utilization 53% | 53.1%, routed | run 014 |
| Channels between stacked slices at most 10 um | 2.97 um | run 005 |
| SLVT at most 32% of cells per level | slice 0.4%, top 19.1%, routed | `make targets-slice targets-top` |
| Static IR drop within 2.5% per rail (slice 1.0%, top 1.5%) | slice 0.45%; top 4.15% VDD and 5.26% VSS (open) (estimates) | runs 014, 017 |
| Spine tracks, no overflow (design review R6) | 0 overflow, at most 33.4% of M5 and M7 at placement | run 007 |
| Slice size, estimated 22,000 cells | 16,861 synthesized, 24,010 placed with tree and hold buffers | run 014 |
| Top size, estimated 17,000 cells | 89,825 synthesized (open) | `signoff/pending` |
| Mutants (sign-off bars 85% and 70%) | slice 90% and 95%, top 97% and 100% | run 014, CI |
| Coverage (90% of lines and branches) | slice 100% and 100%, top 100% and 99.7% | CI |

## Status

The slice is signed off: the whole sign-off run gives SIGNOFF PASS in both
modes at SS, TT and FF (run 014). The top is not signed off. Its whole run
(run 017, on the layout before the hold ECO) leaves these open, each listed
with its figure in `signoff/pending`:

* size: 89,825 synthesized cells against the 51,000 that the locked limit
  allows. The locked planned sizes of both levels are twice the
  specification's estimates, which is listed too.
* equiv and rtl: the 16 slice scan inputs that the top's scan stitching
  connects count as differences, because the check compares a block's pins
  and cannot exempt them (a fault of the sign-off command; the top's scan
  shift simulation stands in).
* slack: one hold end was 1.3 ps short at FF in run 017. The ECO stage
  (run 016) fixes it, and on the layout after the ECO sign-off's slack and
  electrical checks pass in every mode and corner (run 018); no whole run has
  judged that layout yet.
* routing: the router's rule check was killed for lack of memory while two
  sign-off runs ran at once.
* ir: static drop of 4.15% on VDD and 5.26% on VSS against the top's 1.5%.
  The grid over the slices needs more connections to their M6 straps.
* Not judged at the top: drc, clocks, sdc, constrained, exceptions, levels,
  goals and record. The whole run was stopped in DRC after 114 of its 605
  windows, which would have taken about three hours more.
* The one rebudget: the first flat run (run 013, on the layout of run 012)
  gives each port's slack in all eight contexts, and
  `runs/flat/rebudget.csv` holds the proposed split, but the budget has not
  been changed and the slice has not been re-closed against it.

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), design
  review with every finding's test or run (`doc/design_review.rst`), and the
  protocol models (`doc/models.rst`; `make model`, 16 runs, every broken
  variant caught).
* RTL of both levels at full size, and the self-checking testbench: twelve
  runs pass; coverage and mutants pass at both levels and run in CI.
* Both levels through scan, clock tree, routing and GDS; the slice's hand-off
  views; flat timing across both levels in all eight contexts, every slice
  boundary path positive (run 013). Its per-port slack table is the "before"
  of the one rebudget, which has not been made yet.
* The project's own checks: scan shift simulation through every chain of both
  levels, the four-state reset check, the decision latency, the floorplan
  rules of both levels, utilization, channels and SLVT share.

RTL freeze is declared at commit `fefa2d0`. Later RTL changes need a reason
from a report, a review or a failing test.

Known weaknesses, found by the runs or by reasoning:

* The LLC and memory readys reach the output queue's load enable and the
  drain scheduler's credits through logic, where the plan has every fabric
  port go straight to a register. Timing meets with +120 ps at SS.
* Five mutants survive that no port can show: idle tag RAM reads, an init
  sweep that rewrites invalid entries, a clock-gate clock inverted on one
  queue entry, a beat sent during reset, and a steering register that is
  wrong for one edge inside reset.
* The slice's hold slack is +7.9 ps at FF alone and in flat timing; the top's
  port reference register differed by 22.7 ps between the flow and sign-off
  until the ECO stage read sign-off's parasitics.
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
