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

## Releases and the register-port defect

Releases 1.0, 1.1 and 1.2 carry a defect in the register port. When a core
reset takes effect after the core has served an access to a core register,
but before its acknowledge has passed the synchronizer into `clk_reg`, the
reset clears the error and read data that the acknowledge qualifies: a read
ends with `reg_err` 0 and data 0, and a write to a read-only core register
ends with `reg_err` 0. The mend is the patch `eco/eco2/rtl.patch` of commit
`dd34130`: the core's error and read data leave the core reset and load only
when the core serves a request, so they hold from one serve to the next.
Release 1.3 makes it in the 850 MHz design, and release 1.4 in the 1 GHz
grade.

| Release | Tag, commit | Core clock | Register-port defect |
|---|---|---|---|
| 1.0 | `v1.0`, `1dde773` | 850 MHz | carried |
| 1.1 (drain stall counters) | `v1.1`, `5bbe2a6` | 850 MHz | carried |
| 1.2 (1 GHz grade) | `v1.2`, `2485d28` | 1 GHz | carried |
| 1.3 (ECO 2 on 1.1) | `v1.3`, `512437c` | 850 MHz | mended (patch of `dd34130`) |
| 1.4 (ECO 2 on 1.2) | `v1.4`, `a6695ef` | 1 GHz | mended (patch of `dd34130`, grade ECO of `512437c`) |

## Release 1.4: the 1 GHz grade with ECO 2

Release 1.4 is the 1 GHz grade (release 1.2) with release 1.3's change,
made on the grade top's final database by the same stages (`make
grade-eco2-final`; the specification's section "ECO 2 on the 1 GHz grade
(release 1.4)"). The patches of `eco/eco2/` apply to the grade's copy of the
sources, which is synthesized with the grade top's settings; the 33 error
and read data registers take new cones, 195 gates are copied in and 164
cells of the old cones removed, no flop is added, and the grade slice is
release 1.2's. The top keeps the grade's outline, pins, pin order, placement
and clock tree, so its abstract is still release 1.1's. Its sign-off
configuration, `signoff/iwc_top_1ghz_eco2.toml`, includes the grade's
locked top limits, a frozen table on the grade top and its own goals. `make
grade-eco2-bench` runs the bench on the mended grade at 1.000 ns, and `make
grade-eco2-bench-unmended` runs its `resets` sweep on the grade's RTL at
1.000 ns, where it must fail, and does.

![ECO 2 in the grade's register block, run 045](doc/figures/iwc_top_1ghz_eco2_registers.png)

The register block at the grade top's west edge (run 045, 72 x 48 um, wires
left out): the gates that the ECO copied in, in green, and the 33 error and
read data registers, in yellow.

### Targets and results (release 1.4)

Figures come from run 045 on the layouts that commit `512437c` builds: the
ECO's whole sign-off run with `--record`, and the project's checks on the
same layout (`make grade-eco2-checks`, `make grade-eco2-abstract-check`,
`make grade-eco2-bench`, `make grade-eco2-bench-unmended`). The release runs
on the same layouts at commit `a6695ef` (run 046) gave the same figures.

| Target | Measured | Source |
|---|---|---|
| ECO signed off, [frozen] passing | SIGNOFF PASS, 30 checks passed, record written; ports, pins, pin order, outline, placement and clock tree unchanged outside the 164 removed cells | run 045 |
| ECO targets: cells added 195 to 214, removed 154 to 192, moved 0 | 195 added, 164 removed, 0 moved; 587 nets rerouted by the stage (sign-off's `nets_rerouted`: 625, the 38 more sorted in run 046) | runs 045, 046 |
| Core clock 1 GHz, setup at SS / hold at FF | +8.9 ps / +5.9 ps, sign-off extraction (grade top: +9.1 / +4.8 ps) | run 045 |
| Flat timing, every slice boundary path in all eight contexts | all positive at SS and FF in both modes: least setup +101.3 ps, least hold +30.8 ps | `make grade-eco2-checks` |
| Scan shift through every chain | 9 chains pass, 91,997 flops | `make grade-eco2-checks` |
| Four-state reset check, decision latency at most 8 cycles | 0 unknown samples; 5 cycles at every slice | `make grade-eco2-checks` |
| SLVT at most 32% of cells | 26.0% (38,273 of 146,996) | `make grade-eco2-checks` |
| Floorplan rules, channels at most 10 um | pass; 2.97 um | `make grade-eco2-checks` |
| Top abstract equal to release 1.1's | 353.646 x 833.76 um, 2,416 pins, 2,621 shapes | `make grade-eco2-abstract-check` |
| Static drop, top 1.7% | 1.49% (10.5 mV) on the worse rail (estimate) | run 045 |
| Power at TT, `workload` | 609.5 mW (estimate) | run 045 |
| Bench, coverage, mutants | 12 runs pass at 1.000 ns; lines 100%, branches 99.7%; mutants 96.7% and 100% | run 045 |
| Throughput of the locked bench at 1.000 ns, 2,000 lines per 1,000 cycles | 2,001; LLC-only 1,001; one slice 501 | run 045 |
| A core reset swept over the acknowledge of a `CONTROL` read and a `LINES_IN` write at 1.000 ns (33 starts each) | no read returns wrong data (20 end with `reg_err` 0 and `CONTROL`'s value), no write ends without `reg_err`; on the grade's RTL 20 reads return 0 and 20 writes end without `reg_err`, and the run fails | `make grade-eco2-bench`, `make grade-eco2-bench-unmended`, run 045 |
| Size | 90,146 synthesized cells (`synth_cells`); 146,996 placed | run 045 |
| Released: release runs of the ECO and the grade slice | SIGNOFF PASS, 31 checks with lock, frozen, goals, levels and record; grade slice 29; every figure equal to the record | run 046 |
| Hand-off with plain SDC, port arcs equal to the project's SDC | 43 files, check passes and fails on its bad copy; 48,288 port arcs, none differs beyond 0.01 ps; flat timing at 1.000 ns | runs 045, 046 |

## Release 1.3: register error and data held through a core reset

Release 1.3 mends the register-port defect in release 1.1's design. The
mend is a second functional ECO on the 1.1 top's final database, made by
the stages of release 1.1's ECO (`make eco2-final`; the specification's
section "ECO 2: register error and data held through a core reset (release
1.3)"). Only the data inputs of the 33 error and read data registers take new
cones; no flop is added, and the slice is release 1.0's. It has its own
sign-off configuration, `signoff/iwc_top_eco2.toml`, with the same locked top
limits, a frozen table on the 1.1 top and its own goals on cells added,
removed and moved. The bench's `resets` run now sweeps a core reset over the
acknowledge of a `CONTROL` read and of a write to `LINES_IN`;
`make eco2-bench-unmended` runs that bench on the 1.1 RTL, where it must
fail, and does.

![ECO 2 in the register block, run 043](doc/figures/iwc_top_eco2_registers.png)

The register block at the top's west edge (run 043, 72 x 48 um, wires left
out): the gates that ECO 2 copied in, in green, and the 33 error and read
data registers, in yellow.

### Targets and results (release 1.3)

Figures come from run 043 on the layouts that commit `6c247a1` rebuilds:
the ECO's whole sign-off run with `--record` at that commit, and the
project's checks on the same layout (`make eco2-checks`, `make eco2-bench`,
`make eco2-bench-unmended`). The release run on commit `512437c`, on layouts
rebuilt on another machine, gave the same figures (run 044).

| Target | Measured | Source |
|---|---|---|
| ECO signed off, [frozen] passing | SIGNOFF PASS, 30 checks passed, record written; ports, pins, pin order, outline, placement and clock tree unchanged outside the 164 removed cells | run 043 |
| ECO targets: cells added 202 to 222, removed 164 to 205, moved 0 | 202 added, 164 removed, 0 moved; 581 nets rerouted by the stage (sign-off's `nets_rerouted`: 679) | run 043 |
| Equal to the patched synthesis and RTL | 1,154 outputs and 33,733 registers proved | run 043 |
| Core clock 850 MHz, setup at SS / hold at FF | +120.1 ps / +11.2 ps, extracted | run 043 |
| Flat timing, every slice boundary path in all eight contexts | all positive at SS and FF in both modes: least setup +172.9 ps, least hold +25.3 ps | `make eco2-checks` |
| Scan shift through every chain | 9 chains pass, 91,997 flops | `make eco2-checks` |
| Four-state reset check, decision latency at most 8 cycles | 0 unknown samples; 5 cycles at every slice | `make eco2-checks` |
| SLVT at most 32% of cells | 17.1% (23,804 of 139,175) | `make eco2-checks` |
| Static IR drop within 1.5% at the top | 1.20% VDD and 1.28% VSS (estimates) | run 043 |
| Power at TT, `workload` | 515.6 mW (estimate) | run 043 |
| Bench, coverage, mutants | 12 runs pass; lines 100%, branches 99.7%; mutants 96.7% and 100% | run 043 |
| A core reset swept over the acknowledge of a `CONTROL` read and a `LINES_IN` write (33 starts each) | no read returns wrong data (17 end with `reg_err` 0 and `CONTROL`'s value), no write ends without `reg_err`; on the 1.1 RTL 17 reads return 0 and 17 writes end without `reg_err`, and the run fails | `make eco2-bench`, `make eco2-bench-unmended`, run 043 |
| Size | 90,429 synthesized cells (`synth_cells`); 139,175 placed | run 043 |
| Released: release runs of the ECO and the slice | SIGNOFF PASS, 31 checks with lock, frozen, goals, levels and record; slice 29 | run 044 |
| Hand-off with plain SDC, port arcs equal to the project's SDC | 43 files, check passes; 48,288 port arcs, none differs beyond 0.01 ps | run 044 |

## 1 GHz grade (release 1.2)

The 1 GHz grade is release 1.1's function with `clk_core` at 1.000 ns, in the
same footprint: the top keeps 1.1's outline, pins, pin order and layers, and
the slice its outline, pin edge and pin order. It builds from release 1.1's
patched sources (without ECO 2) in folders of its own (`build/iwc_slice_1ghz`,
`build/iwc_top_1ghz`), with constraints that `scripts/grade_constraints.py`
writes from the unchanged 1.x files (`constraints/1ghz`) and a slice budget
of its own. The RTL of release 1.1 is unchanged. `make signoff-1ghz` builds
and signs off both grade levels and runs the grade's checks, then builds,
signs off and checks release 1.4; `make signoff` builds and judges releases
1.0, 1.1 and 1.3. The specification's
section "1 GHz grade (release 1.2)" derives the grade's budgets, drop shares
and outline.

![Routed grade slice, run 040](doc/figures/iwc_slice_1ghz_routed.png)

The routed grade slice (the layout of runs 039 and 040, 114.97 x 182.79 um,
the 1.x outline at 52.0%).

### Targets and results (1 GHz grade)

Figures come from the layouts that commit `2485d28` (release 1.2) rebuilds,
run 041 unless another run is named. Runs 040 and 041 gave the same figures
on layouts built on two machines, and so did a clean checkout's whole `make
signoff-1ghz` at commit `55b7598`, whose design inputs are those of release
1.2 (run 042).

| Target | Measured | Source |
|---|---|---|
| Work list: the released layouts timed at 1.000 ns, failing endpoints by class | 501 endpoints in seven classes; every slice port positive flat | run 037 |
| Slice signed off at 1.000 ns | SIGNOFF PASS, 29 checks, with `--release` (recorded in run 040) | run 041 |
| Top signed off at 1.000 ns | SIGNOFF PASS, 30 checks, in one whole run with `--release` | run 041 |
| Setup at SS / hold at FF, slice | +60.9 ps / +11.9 ps | run 040 |
| Setup at SS / hold at FF, top | +9.1 ps / +4.8 ps, sign-off extraction | run 041 |
| First budget from absolute needs, one rebudget from the first flat run | made; no port short; `runs/1ghz/first`, `runs/1ghz/revised`, `runs/1ghz/flat/compare.csv` | runs 038, 039 |
| Flat timing, every slice boundary path in all eight contexts | all positive at SS and FF in both modes: least setup +101.3 ps, least hold +30.8 ps | `make grade-flat-after` |
| Slice utilization 53%, die area 20,800 to 21,700 um2 | 52.0%, routed; 21,014.6 um2 (the 1.x outline) | run 040 |
| Static drop, slice 0.8% / top 1.7% | slice 0.53%; top 1.49% (estimates) | run 041 |
| SLVT at most 32% per level | slice 0.8%, top 26.0% | `make grade-checks` |
| Decision latency at most 8 cycles | 5 cycles at every slice | `make grade-checks` |
| Scan shift through every chain, four-state reset check | 2 slice and 9 top chains pass; no unknown sample | `make grade-checks` |
| Floorplan rules, channels at most 10 um | pass; 2.97 um | `make grade-checks` |
| Top abstract equal to release 1.1's | 353.646 x 833.76 um, 2,416 pins, 2,621 shapes | `make grade-abstract-check` |
| Throughput of the locked bench, 2,000 lines per 1,000 cycles (128 GB/s) | 2,001; LLC-only 1,001; one slice 501 | runs 038, 040 |

### Status (1 GHz grade)

The grade is signed off. Release 1.2 is commit `2485d28`, tagged `v1.2`:
`signoff run signoff/NAME.toml --release` gave SIGNOFF PASS for both grade
configurations in a clean working copy of that commit (run 041), every grade
check passed on the same layouts (`make grade-checks`,
`make grade-abstract-check`), and `signoff/pending` holds no row. The top's
power figure was recorded by a power and levels run just before (run 041),
since run 040's whole run had not measured it.

`make handoff-1ghz` packs both grade levels (43 files) into
`build/handoff-1ghz`, and its check passes: pin orders equal to release
1.1's, the Liberty views' pins equal to the LEFs', and plain SDCs per mode and
corner. `make handoff-1ghz-sdc-arcs` finds the 48,288 port arcs of the
plain SDCs equal to the project's within 0.01 ps, and each check fails on its
bad input (`handoff-1ghz-check-bad`, `handoff-1ghz-sdc-arcs-bad`). Packed
again in run 047 with the grade's constraint folder, its flat timing is at
1.000 ns: every boundary path of the eight contexts is positive, least setup
+101.3 ps and least hold +30.8 ps, as in the grade's checks.

A clean checkout's `make signoff-1ghz` ran whole at commit `55b7598` (run
042): both grade configurations gave SIGNOFF PASS, every grade check passed
and the top abstract equalled release 1.1's, with run 041's figures. In that
commit the target builds the 1.1 top before the abstract comparison, which
had read a file that nothing in the target built. Release 1.2 carries the
register-port defect, which release 1.4 mends on the grade.

Found on the way, each with its run:

* The line hash in front of the fabric address registers leaves the
  narrowest window at 1.000 ns. Its long bits pass three full adders and its
  short bits two, and its capture clock comes about 130 ps before the port
  delays' reference register at SS once the derates are applied. The flow's
  extraction reads those ends at -1.6 ps in the top alone and -9.3 ps flat,
  where sign-off's passes them (run 040).
* The drain readys kept +17.0 ps at the finish stage of the final top, but
  missed by 3.5 ps in a build of the same design with the line hash moved
  behind the port registers (run 040).
* The grade slice's scan chains keep each clock gate's flops together.
  Ordered by place alone, as in 1.x, the slice passed 53% on hold buffers of
  scan hops between gated branches (run 039).


## Release 1.1: drain stall counters

Release 1.1 is release 1.0 with one functional ECO on the top. Two read-only
core registers, `LLC_STALLS` (0x30) and `MEM_STALLS` (0x34), count the cycles
in which each drain port is back-pressured (`doc/interface.rst`, register
table). The slice is that of release 1.0. The change was made on the 1.0
top's final database, so that the released layout reopens only where the
counters need it:

* The RTL and bench changes are the patches in `eco/`, which make applies to
  a copy. `rtl/`, `tb/` and the 1.0 scripts are unchanged, and `make
  signoff` still builds release 1.0 first.
* The patched top is synthesized with the 1.0 settings. The changed cones
  (80 register inputs, 605 gates and 66 flops) are found by simulating both
  syntheses and proving the result against the new synthesis, then copied
  into the 1.0 database. The 261 start cells of the old cones that lost every
  load are removed, the new cells are placed with every start cell locked,
  and the touched nets are rerouted (runs 033 and 034).
* The ECO has its own sign-off configuration, `signoff/iwc_top_eco1.toml`,
  with the same locked top limits, a frozen table on the 1.0 top (ports,
  pins, pin order, outline, placement, clock tree) and its own targets on
  cells added, removed and moved.

![South region of the release 1.1 top, run 034](doc/figures/iwc_top_eco1_south.png)

The south region of the release 1.1 top (run 034, 353.6 x 96 um, wires left
out): the cells that the ECO added are highlighted, the copied gates and
buffers in green and the new flops in yellow. The counters sit beside the
other counters in the register block at the west edge, and the two stall
flops beside their output queues' port registers near the middle.

### Targets and results (release 1.1)

Figures come from run 034, the ECO's whole sign-off run with `--record` on
the layouts that commit `cd4f28d` rebuilds, and from the project's checks on
the same layout (`make eco1-checks`, `make eco1-ready-paths`), unless another
run is named. The release run of the ECO configuration at commit `5bbe2a6`
(run 036) gave the same sign-off figures, and so did a clean checkout's
`make signoff` at commit `55b7598` (run 042).

| Target | Measured | Source |
|---|---|---|
| ECO signed off, [frozen] passing | SIGNOFF PASS, 30 checks; ports, pins, pin order, outline, placement and clock tree unchanged outside the 261 removed cells and 66 new sinks | run 034 |
| ECO targets: cells added 671 to 738, removed 238 to 297, moved 0 | 677 added, 261 removed, 0 moved; 1,169 nets rerouted by the stage (sign-off's `nets_rerouted`: 1,266) | runs 033, 034, 036 |
| Equal to the patched synthesis and RTL | 1,154 outputs and 33,733 registers proved | run 034 |
| Core clock 850 MHz, setup at SS / hold at FF | +120.1 ps / +11.2 ps, extracted | run 034 |
| Drain readys, setup at SS / hold at FF | `llc_ready` +114.6 / +16.3 ps, `mem_ready` +132.9 / +7.9 ps (1.0: +119.9 / +13.3 and +135.5 / +9.3) | `make eco1-ready-paths` |
| Skew at port registers, `clk_core` at SS | 24.3 ps (at most 58.8); stall flops +3.2 and +4.8 ps from the mean | run 034, `make eco1-ready-paths` |
| Flat timing, every slice boundary path in all eight contexts | all positive at SS and FF in both modes: least setup +172.9 ps, least hold +25.3 ps | `make eco1-checks` |
| Scan shift through every chain | 9 chains pass, 91,997 flops (chain 1 11,488, chain 6 11,549) | `make eco1-checks` |
| Four-state reset check, decision latency at most 8 cycles | 0 unknown samples; 5 cycles at every slice | `make eco1-checks` |
| SLVT at most 32% of cells | 17.1% (23,804 of 139,137) | `make eco1-checks` |
| Static IR drop within 1.5% at the top | 1.20% VDD and 1.28% VSS (estimates) | run 034 |
| Power at TT, `workload` | 515.6 mW (estimate) | run 034 |
| Bench, coverage, mutants | 12 runs pass; lines 100%, branches 99.7%; mutants 96.7% and 100% | runs 032, 034 |
| Size | 90,410 synthesized cells (`synth_cells`); 139,137 placed | run 034 |
| Hand-off with plain SDC, port arcs equal to the project's SDC | 43 files, check passes; 48,288 port arcs, largest difference 0.000 ps (tolerance 0.01 ps) | run 035 |

## Targets and results (release 1.0)

Figures come from the closing run (run 028), a clean `make signoff` at commit
`234d87e`, unless another run is named, each recorded in `runs/` with a row
in `runs/runs.csv`. A clean `make signoff` at commit `55b7598` gave the
same figures (run 042). Figures that rest on the abstract SRAM views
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

The ECO of release 1.1 is signed off. Its whole run under
`signoff/iwc_top_eco1.toml` (run 034) gives SIGNOFF PASS with the frozen
check and its own goals passing, and the project's checks pass on its layout
(`make eco1-checks`). On the machine of runs 031 to 034 the 1.0 layouts were
rebuilt with the cell counts of run 028, and the slice was signed off again.
Release 1.1 is commit `5bbe2a6` (tag `v1.1`), whose
release runs of the ECO configuration and the slice give SIGNOFF PASS with
the lock check passing (run 036).

With the grade in the tree, a clean checkout's `make signoff` at commit
`55b7598` ran whole (run 042): the slice, the 1.0 top and the ECO each gave
SIGNOFF PASS, every project check passed, and every figure equalled runs
028 and 034.

Release 1.3 is signed off and released. Its whole run under
`signoff/iwc_top_eco2.toml` with `--record` gives SIGNOFF PASS with the
frozen check and its own goals passing (run 043), and the project's checks
pass on its layout (`make eco2-checks`). Release 1.3 is commit `512437c`,
tagged `v1.3`: on layouts rebuilt from an empty build folder, the release
runs of the ECO and the slice in a clean working copy of that commit give
SIGNOFF PASS (run 044), with lock, frozen, goals, levels and record passing,
and `make handoff-eco2` packs and checks its hand-off.

Release 1.4 is signed off and released. Its whole run under
`signoff/iwc_top_1ghz_eco2.toml` with `--record` gives SIGNOFF PASS (30
checks) with the frozen check, its own goals and the levels check on the
grade slice's whole run passing (run 045), on the layouts that commit
`512437c` builds from an empty build folder. The grade's project checks pass
on its layout, its abstract is release 1.1's, and `make handoff-1ghz-eco2`
packs and checks its hand-off. Release 1.4 is commit `a6695ef`, tagged
`v1.4`: the release runs of the ECO and the grade slice in a clean working
copy of that commit give SIGNOFF PASS (run 046), with lock, frozen, goals,
levels and record passing.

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

* Releases 1.0, 1.1 and 1.2 carry the register-port defect that releases
  1.3 and 1.4 mend: a core reset that takes effect after the core served an
  access to a core register, but before its acknowledge crossed into
  `clk_reg`, ends a read with data 0 and `reg_err` 0, and a refused write
  with `reg_err` 0.
* Release 1.4: sign-off's frozen check counts 625 rerouted nets where the
  ECO stage counts 587 (run 045). The 38 more are 33 nets deleted with their
  removed drivers, which the stage's list leaves out, and 5 neighbours whose
  wires (4) or only vias and patches (1) the router changed while it
  rerouted the edited nets (`scripts/eco_rerouted.py --eco eco2`, run 046's
  record). Why the router moved those 5 is not known.
* Release 1.4: the flow's extraction reads the fabric hash end
  `in0_addr[16]` at -10.6 ps flat at SS (the grade's top: -9.3 ps). It is a
  top path from a fabric input, not a slice boundary path, and sign-off's
  extraction passes it (run 045).
* Release 1.3: sign-off's frozen check counts 679 rerouted nets where the ECO
  stage counts 581 (run 043). The 98 more are 33 nets deleted with their
  removed drivers, which the stage's list leaves out, and 65 neighbours
  whose wires (60) or only vias and patches (5) the router changed while it
  rerouted the edited nets, 55 of them ECO 1's own nets in the register block
  (`scripts/eco_rerouted.py --eco eco2`, run 043's record). Why the router
  moved those 65 is not known.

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
* Release 1.1: the largest stall count in the bench is about 4,500, so only
  the carry out of the counters' first byte is exercised. The check that
  writes to 0x30 and 0x34 are refused with `reg_err` passes on 1.0 as well. Mutant
  101 (`send_first` of one slice's drain held at 1) is hidden at the top's
  ports by the gearbox; it survived in run 032 and was proved equivalent in
  run 034, with the same RTL and bench (runs 032 and 034).
* Release 1.1: sign-off's frozen check counts 1,266 rerouted nets where the
  ECO stage counts 1,169 (runs 033 and 036). The 97 more are 80 old D nets
  deleted with their drivers, which the stage's list leaves out, 6 nets of
  the hold stage, and 11 neighbours whose wires the router moved while it
  rerouted the edited nets (`scripts/eco_rerouted.py`, run 033's record).
  Why the router moved those 11 is not known.
* Release 1.1: the path from each stall flop to its counter crosses about
  190 um of the south region. Before the ECO's hold stage it was the worst
  setup path at SS (+93.3 ps); the stall flops' SDFHx4 drive moves it behind
  the 1.0 paths. The ECO's hold stage raises only the ECO's own registers, and
  reads them from sign-off's hold report, which lists ten ends a mode.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `lib/` wrappers, `slice/` the slice, `top/` the top |
| `models/` | behavioural models of the kit's SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | protocol models (Murphi) |
| `constraints/` | SDC by level and mode, and the slice budget |
| `flow/` | floorplan, power grid, scan, placement and routing scripts by level, and the ECO stages (`flow/iwc_top_eco1/`, which every ECO runs, and the frozen table of each, `flow/iwc_1ghz_eco2/` for release 1.4's) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for the sign-off command |
| `eco/` | the RTL and bench patches of the ECOs of releases 1.1 (`eco/`) and 1.3 and 1.4 (`eco/eco2/`) |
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

It runs the testbench, design rules and mutants at both levels, the benches
of releases 1.1, 1.3 and 1.4 on their patched RTL (`make eco1-bench`, `make
eco2-bench`, `make grade-eco2-bench`, the last at 1.000 ns), release 1.3's
bench on the 1.1 RTL and on the grade's RTL at 1.000 ns, where its `resets`
run must fail (`make eco2-bench-unmended`, `make
grade-eco2-bench-unmended`), the grade's constraint, lock and early checks,
the slice's flow through
global placement with the floorplan and scan check, the equivalence of that
netlist with the RTL, and the early constraint checks of both levels. `make
model` runs the protocol models and `make signoff` rebuilds every level to
GDS and runs the sign-off command and the project's own scripts; neither runs
in CI.

Releases 1.0, 1.1 and 1.3 and their hand-offs are built from a clean
checkout with

    make signoff SIGNOFF_JOBS=12
    make handoff
    make handoff-eco1
    make handoff-eco2

`make signoff` first rebuilds release 1.0: both levels from their sources,
each signed off, and the project's checks on the final layouts. On 12
threads that part took 144 minutes in run 028 and 265 minutes in another
clean run of commit `e7fcb17`, so allow 2.5 to 4.5 hours. It then builds the
ECO of release 1.1 on the 1.0 top's final database (`make eco1-final`, 17
minutes in run 034 and 35 in run 036, most of it sign-off's slack check of the finished layout
that the hold stage reads), signs it off under `signoff/iwc_top_eco1.toml`
(110 minutes on 12 threads in run 034; the release run of run 036 took
187 minutes on 14 threads) and runs the project's checks on it (`make
eco1-checks`: scan shift, the four-state reset check and the decision
latency on the patched RTL, flat timing, targets and floorplan rules). In
run 042 the whole target took 285 minutes on 8 sign-off threads, 69 of them
waiting while a whole run of the grade went first. Last, it builds
release 1.3's ECO on the 1.1 top's final database (`make eco2-final`), signs
it off under `signoff/iwc_top_eco2.toml` and runs the project's checks on it
(`make eco2-checks`); from an empty build folder, `make eco2-final` with
everything before it took 39 minutes on 4 flow threads a stage in run 043,
13 of them in ECO 2's own stages, and the ECO's whole run with `--record`
took 88 minutes on 8 threads.

`make handoff` packs `build/handoff` for release 1.0 from those final files
without running a stage again: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF at SS and FF and plain SDC of each mode at SS and FF for both levels,
the slice budget table, the pin orders, and the flat timing reports with one
line per context. `make handoff-check` checks it, and `make handoff-sdc-arcs`
compares the port timing of the plain SDC with that of the project's
constraints. `make handoff-eco1` packs release 1.1 into `build/handoff-eco1`
by the same rules, from the ECO's final files and its sign-off run with the
slice of release 1.0; `make handoff-eco1-check` and `make
handoff-eco1-sdc-arcs` check it, and `make handoff-eco2` with its `-check`
and `-sdc-arcs` targets does the same for release 1.3. The integration notes
(`doc/integration.rst`) describe what each view holds.

The 1 GHz grade (releases 1.2 and 1.4) and the hand-offs are built from a
clean checkout with

    make signoff-1ghz
    make handoff-1ghz
    make handoff-1ghz-eco2

`make signoff-1ghz` builds the grade slice and top from release 1.1's
patched sources, signs each off, builds the 1.1 top for the abstract
comparison and runs the grade's checks. In run 042 it took 234 minutes on 8
sign-off threads, 85 of them waiting while whole runs of a `make signoff`
beside it went first, so about two and a half hours alone. It then builds
release 1.4's ECO on the grade top (`make grade-eco2-final`, about 20
minutes in run 045), signs it off under `signoff/iwc_top_1ghz_eco2.toml`
(a whole top run, 90 to 105 minutes on 8 threads) and runs its checks
(`make grade-eco2-checks`, `make grade-eco2-abstract-check`).
`make handoff-1ghz-eco2` packs release 1.4 with the grade slice into
`build/handoff-1ghz-eco2`. Both targets
resume after a stop from the stages and sign-off runs already done on the
same inputs.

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

Release 1.1 is commit `5bbe2a6`, tagged `v1.1`. On a new machine the build
was laid anew from that commit (the slice and its whole run, the 1.0 top and
the ECO stage), and `signoff run signoff/NAME.toml --release` gave, in a clean
working copy of that commit in the project's usual folder (run 036):

| Configuration | Release verdict | Checks |
|---|---|---|
| `iwc_top_eco1` | SIGNOFF PASS | 31 passed, lock, frozen, goals, levels and record among them; not applicable: antenna, rebuilt, faults |
| `iwc_slice` | SIGNOFF PASS | 29 passed, lock and record among them; not applicable: frozen, antenna, rebuilt, levels, faults |

Every figure of the ECO's release run in run 036's table equals run 034's:
setup +120.1 ps at SS, hold +11.2 ps at FF, 677 cells added, 261 removed,
none moved. The slice of release 1.1 is that of release 1.0. Nothing is open
at either level.

Release 1.2, the 1 GHz grade, is commit `2485d28`, tagged `v1.2`. On a new
machine the grade was built from a clean working copy, and `signoff run
signoff/NAME.toml --release` gave, in the project's usual folder (run 041):

| Configuration | Release verdict | Checks |
|---|---|---|
| `iwc_top_1ghz` | SIGNOFF PASS | 30 passed, lock, levels and record among them; not applicable: frozen, antenna, rebuilt, faults |
| `iwc_slice_1ghz` | SIGNOFF PASS | 29 passed, lock and record among them; not applicable: frozen, antenna, rebuilt, levels, faults |

Releases 1.0 and 1.1 stand as they were.

Release 1.3 is commit `512437c`, tagged `v1.3`. On a new machine the
layouts were rebuilt from an empty build folder, and `signoff run
signoff/NAME.toml --release` gave, in a clean working copy of that commit in
the project's usual folder (run 044):

| Configuration | Release verdict | Checks |
|---|---|---|
| `iwc_top_eco2` | SIGNOFF PASS | 31 passed, lock, frozen, goals, levels and record among them; not applicable: antenna, rebuilt, faults |
| `iwc_slice` | SIGNOFF PASS | 29 passed, lock and record among them; not applicable: frozen, antenna, rebuilt, levels, faults |

Every figure of the ECO's release run equals run 043's. Earlier release runs
of the ECO, at `6c247a1` (record failed on a figure that had not been
recorded) and at `3544842` (stopped before a verdict), gave no release.

Release 1.4, the 1 GHz grade with ECO 2, is commit `a6695ef`, tagged
`v1.4`. On the layouts of run 045, `signoff run signoff/NAME.toml
--release` gave, in a clean working copy of that commit in the project's
usual folder (run 046):

| Configuration | Release verdict | Checks |
|---|---|---|
| `iwc_top_1ghz_eco2` | SIGNOFF PASS | 31 passed, lock, frozen, goals, levels and record among them; not applicable: antenna, rebuilt, faults |
| `iwc_slice_1ghz` | SIGNOFF PASS | 29 passed, lock and record among them; not applicable: frozen, antenna, rebuilt, levels, faults |

Every figure of the ECO's release run equals run 045's. The slice of release
1.4 is that of release 1.2.
