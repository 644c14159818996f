# Pirin-PEQ

Pirin-PEQ is the adaptive polarization equalizer of one 4 GBaud digital
subcarrier of a coherent receiver DSP, on ASAP7 at 1.0 GHz. Every cycle it
takes eight T/2-spaced dual-polarization samples (6-bit I and Q) and returns
four equalized dual-polarization symbols (8-bit I and Q) with a fixed latency
of 12 cycles. Four identical lane partitions (`peq_lane`) each hold a 2x2
butterfly FIR, the unitary stage of the joint polarization and phase tracker,
the slicer with pilot substitution, and the lane's share of the tracker and
tap gradients. The top (`peq_top`) closes the tracking loop, integrates the
FIR taps, sequences the pilots that resolve phase ambiguity, and decodes
configuration packets from a 400 MHz link.

![placed top level, trial R14: four lanes, the 32.4 um band and the 12 um column](runs/peq_top.png)

The design is specified in [doc/plan.rst](doc/plan.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
with the tests that cover them in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the run named beside each; `runs/runs.rst` lists the runs.
The lane's routed figures come from its own flow's reports with extracted
parasitics; the top's are from trials on the lane's global-route views.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 4 symbols per cycle | 4.0 | bench `workload`, commit 8f4964b |
| input-to-output latency | at most 12 cycles | 12 | bench `workload`, commit 8f4964b |
| tracker loop | at most 15 cycles | 15 | bench `workload`, commit 8f4964b |
| coverage | 90% of lines and branches per level | lane 100/100%, top 100/100% | signoff coverage, commit 8f4964b |
| mutants | 26 of 30 and 14 of 20 per level | lane 28/30, 19/20; top 29/30, 20/20 | signoff mutants, commit 8f4964b |
| setup at SS, lane | 1.0 GHz, WNS >= 0 | +0.2 ps routed, extracted (flow report; sign-off below) | R16 |
| hold at FF, lane | no violation | +5.7 ps routed, extracted (+19.0 ps at SS) | R16 |
| setup and hold, top | 1.0 GHz | +12.0 ps setup, +8.6 ps hold at FF after the tree; -196.8 ps and -143.9 ps after a first global route (trials on the lane's global-route views) | R14, R15 |
| cells | about 130,000 placed in all; 28,000 per lane planned | lane 63,467 routed, top 37,800 after the tree (291,668 in all) | R16, R14 |
| die aspect | about 2 (check band 1.8 to 2.2) | 1.97 (345.546 x 175.500 um) | R14 |
| partition utilization | 54 +- 2% routed | 53.4% routed | R16 |
| channels between partitions | at most 12 um | 12.0 um column; the band holds logic | R14 |
| routing layers | lane M1-M6, top M1-M7, M8-M9 supply | lane signals M2-M5, M6 supply, 21 router markers left; top M2-M7 | R16, R15 |
| SLVT share | at most 35% | lane 2.8%, top 1.0% | R16, R14 |
| static IR drop | 3% per rail (lane 0.5%, top 2.5%) | not yet run | -- |
| sign-off | SIGNOFF PASS at both levels | not signed off: lane slack passes, routing, LVS and slew fail; top not routed | R17 |

The lane is far above the planned 28,000 cells: its 92 multipliers
dominate, and one `TAPS` step is worth about 12,000 cells. `TAPS` is 2, the
value nearest the plan (`runs/r02_lane_taps.rst`), and the planned size is
corrected to the measured one.

## Status

Closed:
- Specification, register map and review table; bit-exact SystemVerilog
  reference model; full RTL; a twelve-run self-checking bench that compares
  every output bit with the model in every cycle and checks the decisions
  against the transmitted symbols.
- `signoff run --only lock,design,bench,coverage,mutants` passes at both
  levels (commit 8f4964b), coverage included, which `make ci` now runs.
  The survivors that no port can see are listed in `tb/pending`.
- The second review's cases: all 32 false locks and swaps with DP-QPSK
  pilots are recovered (bench `slips`); a core reset no longer loses an
  accepted link word (bench `core_reset`); the pilot phase aligns the table
  (bench `pilots`). See `doc/design_review.rst`, DR-22 to DR-26.
- Own checks: four-state reset simulation (`make check-reset`), scan shift
  simulation (`make check-scan-lane`, `make check-scan-top`), flat timing
  (`make check-flat`), targets (`make check-targets`) and the IR sum of
  both levels (`make check-ir`), each seen to fail on a bad input.

Open:
- DR-25: a fast SOP turn through the angle form's singular point with the
  taps held leaves up to 15.8 LSB rms error (bench `turns`, kept out of the
  listed runs and failing). The cure, a second angle form, needs an adder
  level that the 15-cycle loop does not have.
- The routed lane (R16) has its GDS, netlist, SPEF and views. Sign-off
  passes its slack in both modes at every corner, equivalence, RTL match,
  structure, crossings, placement, grid and macros, but fails routing and
  LVS (21 router markers at the pin edge, two of them shorts to VSS) and
  slew (74 data pins at SS, 16 clock pins at TT). Power, IR, DRC, gate-level
  runs and a whole run are still to come (`runs/r06_lane_signoff.rst`).
- The top has not been routed on the lane's final views, so there is no
  top GDS, no whole sign-off run of the top and no flat timing yet.
- RTL freeze is not declared: DR-25 may still change the tracker.
- `tb/pending` lists what the bench cannot show.

## Build and test

Tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, GNU make, Python 3, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

The test command is `make ci`. It runs the function checks of both levels
(lock, design, bench, coverage and mutants), the lane through global placement with
its constraint, macro and supply checks, `signoff run --early` on each
level, and the floorplan and scan checks. CI calls it from `.ci/run`.

Other targets:

| target | what it does |
|---|---|
| `make place-lane`, `make place-top` | synthesis, floorplan, power grid, global placement with scan stitching, repair and detailed placement |
| `make cts-lane`, `make grt-lane`, `make route-lane` | the lane's clock tree, global routing with repair, and detailed routing |
| `make final-lane` | fill, netlist, DEF, extracted SPEF and GDS of the routed lane |
| `make abstract-lane` | the lane's LEF and one Liberty view per corner, from its routed database, for the top |
| `make cts-top` to `make final-top` | the same stages for the top, on the lane's views |
| `make early` | `signoff run --early` on both placed databases |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains against the floorplan targets |
| `make check-reset` | four-state Icarus simulation: no control output unknown after either reset |
| `make check-scan-lane`, `make check-scan-top` | shift simulation through every scan chain of a placed level |
| `make check-flat` | flat timing of the whole design in OpenSTA: both levels' final netlists and SPEFs, setup at SS and hold at FF in both modes |
| `make check-targets` | routed utilization, plain channels, die aspect, SLVT share, and the counts of the cells that the kit update bans |
| `make check-ir` | the sum of the lane's and the top's static IR drop from their sign-off runs |
| `make images` | the layout pictures in `runs/` |

Build results go to `build/`, which can be a link to a cache folder. Stages
rerun when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/gen/` generates the trig tables |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `model/` | the bit-exact reference model |
| `tb/` | the self-checking top-level bench and its open items |
| `constraints/` | one SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own checks outside `signoff` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | run table, run records and layout pictures |
| `tests/` | deliberate faults that the own checks must catch |
| `doc/` | specification, interface notes and design review |
