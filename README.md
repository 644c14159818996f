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

![routed top level, R34: four lanes, the 40.5 um band with the tracker, the 12 um column with the two top-level memories, and the M7 supply straps](runs/peq_top.png)

The design is specified in [doc/plan.rst](doc/plan.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
with the tests that cover them in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the run named beside each; `runs/runs.rst` lists the runs.
Sign-off figures come from whole `signoff run`s on the routed databases
(lane R32 in R35, top R34 in R36), both built by make on commit b52dcb9's
flow; flow figures from the flow's own reports with the platform's
extraction. Timing that touches the top's SRAM models rests on
their typical-only views and is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 4 symbols per cycle | 4 | bench `workload`; sign-off R35 |
| input-to-output latency | at most 12 cycles | 12 | bench `workload`; sign-off R35 |
| tracker loop | at most 15 cycles | 15 | bench `workload`; sign-off R35 |
| coverage | 90% of lines and branches per level | 100% at both levels | sign-off R35, R36 |
| mutants | 26 of 30 and 14 of 20 per level | lane 28/30, 19/20; top 29/30, 20/20 | sign-off R35, R36 |
| setup at SS, lane | 1.0 GHz, WNS >= 0 | -11.5 ps alone (one input, `trk_matrix[43]`, against its 0.7 ns input delay), open; in the whole design (flat) the lanes' paths meet timing | sign-off R35 |
| hold, lane | no violation | +5.4 ps | sign-off R35 |
| setup and hold, top | 1.0 GHz | setup +14.1 ps at SS, hold +6.0 ps at FF, both modes, timed on the lanes' views of R32 | sign-off R36 on R34 |
| flat timing, whole design | setup at SS, hold at FF, both modes | func setup +9.3 ps, hold +2.6 ps; shift setup +706.6 ps, hold +2.6 ps; pass | `make check-flat` on R32 and R34 |
| cells | about 130,000 placed in all; 28,000 per lane planned | lane 63,773 (R32), top 38,140 routed (R34); 293,232 in all | R32, R34 |
| die aspect | about 2 (1.8 to 2.2) | 1.882 (345.546 x 183.600 um) | `make check-targets`, R34 |
| partition utilization | 54 +- 2% routed | 53.7% (flow report and `make check-targets`) | R32 |
| channels between partitions | at most 12 um | 12.0 um column; the 40.5 um band holds logic | `make check-targets`, R34 |
| routing layers | lane M1-M6, top M1-M7, M8-M9 supply | lane signals M2-M5, M6 supply; top M2-M7, M8-M9 supply mesh; lane 4 M1 and 1 V3 marker at sign-off (router 1), top 1 M3 marker (router 2) | R35, R36 |
| SLVT share | at most 35% | lane 3.6%, top 2.1%, total 3.4% | `make check-targets`, R32 and R34 |
| static IR drop | 3% per rail (lane 0.5%, top 2.5%) | lane 0.81% VDD, 0.71% VSS; top 4.10% VDD, 4.23% VSS fed at the die's edges; sum 4.90% and 4.94% (`make check-ir`), fail | sign-off R29, R26 |
| sign-off | SIGNOFF PASS at both levels | not signed off: lane R27 FAIL (routing; ir, slack, electrical open), top R22 OPEN (equiv, rtl, crossings, routing, ir, drc, lvs, electrical, levels, goals); lane R19 OPEN in R25 | R29, R26, R25 |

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
- Both levels built by make from the committed files to routed, filled
  databases and GDS in the first pass (lane R19, top R22), with the lane's
  LEF and one Liberty view per corner from its routed database; whole
  sign-off runs of both on the bench with the power-up line give SIGNOFF
  OPEN (R25, R26). `make check-scan-lane` and `make check-scan-top` shift
  every chain (4 lane chains, 17 top chains); `make check-reset` passes;
  `make check-targets` passed on R19 and R22 (utilization 53.6%, aspect
  1.882, SLVT 2.8% in all; xp33 gates 149,935 and SLVT flip-flops 268 in
  all, for the kit update).
- Lane R27: M5 straps of their own over the register files; its whole
  run R29 reads 0.81% of IR drop (R21: 1.86%), the register files within
  the lane's share.

Open:
- Lane (R27, sign-off R29, SIGNOFF FAIL): 6 M1 spacing markers that the
  router did not report, at three A2O1A1Ixp33 cells; setup -12.2 ps at an
  input whose port buffer hold repair made a delay cell; 14 pins over the
  slew limit on two long nets (`reset`, 2,031 um, and one of 800 um),
  which the global route's timing rounds left; with a last slew repair
  in the flow the lane of R32 has no slew pin over the limit in the flow's
  extraction, setup -7.6 ps and one router marker, not yet judged by
  sign-off; IR 0.81% against 0.5%, in the cells beside the register
  files.
- Top: the flow now builds an M8/M9 mesh fed at 28 bumps a rail, keeps its
  pins clear of the via stacks, names the link's registers for the
  crossing entries, and keeps the lane's vias apart in the GDS (the cause
  of R26's LVS and M4 DRC findings). Its run on these changes (R28) did
  not route: the 78 nm cut pitch given to the rails' via stacks for V6
  moved their M3 shapes off the tracks, and the router stopped for memory
  at 71 markers, 59 of them M3 shorts to the supplies. The flow now keeps
  the stacks' lower cuts on the tracks (R31) and ends global routing with a
  last slew repair; neither has been run through detailed routing, so no
  routed top exists for the current flow. The last routed top is R22 (the
  flow of commit b1b86d7, sign-off R26): equivalence and RTL match (the lanes' scan
  inputs), crossings, 8 router markers, IR 4.10% fed at the die's edges,
  DRC, LVS, 10 slew pins.
- The routed ECO stage (`flow/eco.tcl`) is not in the flow: its second
  trial (R30) repaired the lane's misses but the router rerouted
  everything (562,484 markers in its first pass).
- DR-25: a fast SOP turn through the angle form's singular point with the
  taps held leaves up to 15.8 LSB rms error (bench `turns`, kept out of the
  listed runs and failing). The cure, a second angle form, needs an adder
  level that the 15-cycle loop does not have. It stands at freeze.
- `tb/pending` lists every open sign-off item with its figure. Two rows
  are limits of the `signoff` command (reason starting `tool:`):
  `peq_top:equiv`, since `[[inserted]]` names only the level's own ports
  and cannot declare the lanes' `scan_in` pins that the scan stitch joins
  to the top's chains (`make check-scan-top` and the gate-level runs
  stand in), and `peq_top:goals`, since the locked `die_aspect` goal names
  a figure the command does not measure (`make check-targets` stands in).

RTL freeze: declared at commit 8f4964b, the last commit that changed
`rtl/` (doc/plan.rst, "RTL freeze"). At freeze the routed lane has
5,808.8 um2 of cells in its 166.752 x 71.280 um outline, 53.6%
utilization; at exactly 54% its core would be 11,709 um2, and the outline
is held at about 53% for the kit-update ECO (DR-09). The die is 345.546 x
183.600 um, aspect 1.88. From now on an RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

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
