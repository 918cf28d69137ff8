# Ronaldsay-IWC

Ronaldsay-IWC is the inbound write cache of a server I/O hub. Full-line writes
from two root-port channels are hashed over eight slices of write cache and
drained later as LLC injects or as memory writes. A four-bit reuse counter per
stream signature, trained by feedback from the LLC, predicts dead lines, which
are drained to memory instead of the LLC. The design is built in ASAP7 at
850 MHz as one hardened slice (`iwc_slice`, placed eight times) and a top
(`iwc_top`) that holds the spine and the fabric interface.

![Placed slice, run 004](doc/figures/iwc_slice_placed.png)

The placed slice (run 004, 114.97 x 182.79 um): the four data macros on the
east edge, the tag macros in a column in the logic, and every signal pin on
M4 on the west edge, which faces the spine. The placed top is in
`doc/figures/iwc_top_placed.png` (run 007).

## Targets and results

Figures come from commit `FIGCOMMIT` and the runs named, recorded in
`runs/runs.csv`. Timing so far is at placement or global route with ideal
clocks; figures that rest on the abstract SRAM views are estimates.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 850 MHz, setup at SS | slice +165 ps placed; top +82.6 ps placed, +113.8 ps at global route (ideal clocks) | runs 004, 007 |
| Hold at FF | slice +3.7 ps placed; top -17.8 ps placed, no hold repair yet | runs 004, 007 |
| Two lines per cycle sustained (2,000 per 1,000 cycles) | 2,001 (workload run) | bench, `test=workload` |
| One line per cycle with every drain to the LLC | 1,001 | bench, `test=llc_only` |
| Half a line per cycle into one slice | 501 | bench, `test=one_slice` |
| Inbound port to decision, at most 8 cycles at the farthest pair | 5 cycles at every slice | `make latency` |
| Slice utilization 53% | 50.7% at placement (estimate before the tree and routing) | run 004 |
| Channels between stacked slices at most 10 um | 2.97 um | run 005 |
| SLVT at most 32% of cells per level | slice 0.3%, top 16.4% after placement repair | runs 004, 007 |
| Spine tracks, no overflow (design review R6) | 0 overflow, at most 33.4% of M5 and M7 | run 007 |
| Static IR drop 2.5% per rail (slice 1.0%, top 1.5%) | not measured yet | |
| Slice size, estimated 22,000 cells | 17,820 at synthesis, 18,891 placed | runs 001, 004 |
| Top size, estimated 17,000 cells | 88,113 at synthesis (see open items) | run 002 |
| Counter update with forwarding, one cycle | one update per cycle, back-to-back on one counter | bench, `test=feedback` |

## Status

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and protocol models
  (`doc/models.rst`, `make model`: 16 runs pass, every broken variant caught).
* Full-size RTL of both levels, with the self-checking testbench passing all
  eleven runs on the RTL.
* Synthesis of both levels; the slice placed on its designed floorplan and
  proved equal to the RTL after placement; the top placed on its floorplan
  with the slices' provisional views and globally routed without overflow.
* The decision latency check and the four-state reset check.

Open:

* Mutants: the sign-off command's mutant run reads the slice through its own
  front end, and the bench fails on that reading with no mutant on. The cause
  is being traced; until then mutants are not in CI.
* The top holds 88,113 cells at synthesis against the 51,000 that the size
  check allows (`signoff/pending`).
* Clock trees, routing, GDS, hand-off views, the whole sign-off runs, flat
  timing and the rebudget have not been run. Coverage is not measured yet.
* The design is not signed off.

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
