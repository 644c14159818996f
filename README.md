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

![routed top level, R49: four lanes, the 40.5 um band with the tracker, the 12 um column with the two top-level memories, and the M7 supply straps](runs/peq_top.png)

The design is specified in [doc/plan.rst](doc/plan.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
with the tests that cover them in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the run named beside each; `runs/runs.rst` lists the runs.
Sign-off figures come from whole `signoff run`s with `--record` on the
routed databases built by make: the lane R48 (commit 218d026's flow) and
the top R49 on R48's views (commits 218d026 to 0d9146d). Flow figures come
from the flow's own reports with the platform's extraction. Timing that
touches the SRAM models rests on their typical-only views and is an
estimate.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 4 symbols per cycle | 4 | bench `workload`; sign-off R48, R49 |
| input-to-output latency | at most 12 cycles | 12 | bench `workload`; sign-off R48, R49 |
| tracker loop | at most 15 cycles | 15 | bench `workload`; sign-off R48, R49 |
| coverage | 90% of lines and branches per level | 100% at both levels | sign-off R48, R49 |
| mutants | 26 of 30 and 14 of 20 per level | lane 28/30, 19/20; top 29/30, 20/20 | sign-off R48, R49 |
| setup at SS, lane | 1.0 GHz, WNS >= 0 | +29.5 ps, both modes | sign-off R48 |
| hold, lane | no violation | +7.2 ps at FF | sign-off R48 |
| setup and hold, top | 1.0 GHz | setup +41.6 ps at SS, hold +8.2 ps at FF, both modes, on the lane's views | sign-off R49 |
| flat timing, whole design | setup at SS, hold at FF, both modes | func setup -67.4 ps at SS (scan_in[9] to a far lane's first scan flip-flop), fail; func hold +6.0 ps; shift setup +679.6 ps, hold +6.0 ps | `make check-flat` on R48 and R49 |
| cells | about 130,000 placed in all | lane 64,018, top 38,288; 294,360 in all | R48, R49 |
| die area | lane at most 11,900 um2, top at most 64,000 um2 | lane 11,886 um2 (166.752 x 71.280 um), top 63,442 um2 (345.546 x 183.600 um) | sign-off goals R48, R49 |
| die aspect | about 2 (1.8 to 2.2) | 1.882 | `make check-targets`, R49 |
| partition utilization | 54 +- 2% routed | 53.9% | `make check-targets`, R48 |
| channels between partitions | at most 12 um | 12.0 um column; the 40.5 um band holds logic | `make check-targets`, R49 |
| routing layers | lane M1-M6, top M1-M7, M8-M9 supply | lane signals M2-M5, M6 supply; top M2-M7, M8-M9 supply mesh; 0 router markers and 0 routing or DRC markers at sign-off at both levels (DRC on 36 of the lane's 136 and 133 of the top's 665 windows) | sign-off R48, R49 |
| SLVT share | at most 35% | lane 8.1%, top 4.0%, total 7.6% | `make check-targets`, R48 and R49 |
| static IR drop | 3% per rail (lane 0.5%, top 2.5%) | lane 0.47% VDD, 0.42% VSS; top 2.18% VDD, 2.17% VSS fed from the bumps; sum 2.65% and 2.59% | sign-off R48, R49; `make check-ir` |
| sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS (28 passed); top SIGNOFF FAIL, 29 passed, clocks failed (port registers' skew 55.6 ps at SS against 50 ps), now a `tb/pending` row; not signed off | R48, R49 |

The lane is far above the 28,000 cells that the plan first estimated: its
92 multipliers dominate, and one `TAPS` step is worth about 12,000 cells.
`TAPS` is 2, the value nearest the plan (`runs/r02_lane_taps.rst`), and the
planned size is corrected to the measured one.

## Status

Not signed off: the lane passes, the top does not yet.

Closed:
- Specification, register map and review table; bit-exact SystemVerilog
  reference model; full RTL; a twelve-run self-checking bench that compares
  every output bit with the model in every cycle and checks the decisions
  against the transmitted symbols. Coverage and mutants pass at both
  levels and run in `make ci`; the survivors that no port can see are
  listed in `tb/pending`.
- The lane (R48, `runs/r14_closure_second_round.rst`): `signoff run
  signoff/peq_lane.toml --record` ends SIGNOFF PASS, and `make
  check-scan-lane` shifts all four chains. Every open item of the first
  pass at the lane (setup, IR, routing markers) is closed at its cause.
- The top (R49): slack, electrical, routing, DRC, LVS, IR, `equiv`, `rtl`,
  `levels` and goals pass. The first pass's V4 and M5 markers, the IR at
  the tap register file, the slew pins in the tracker and the lanes'
  `scan_in` pins that `equiv` and `rtl` could not match are all closed, so
  the `tool:` row of `equiv` is gone. `make check-scan-top` shifts all 17
  chains, `make check-ir` and `make check-targets` pass.
- Flow fixes of this round, each with its run (`runs/r14_closure_second_round.rst`,
  design review DR-37 to DR-41): setup margin at global route per level
  (40 ps lane, 20 ps top); the clock tree kept as built after its stage
  (buffers `dont_touch`, clock gates `dont_use`) and joined to the supplies
  first; lane sink buffers moved to their sinks, top buffers left where the
  builder puts them; top rows under 2 um left out and SRAM keep-outs clear
  of the rails, which removed the 32 nm M7 stripes; the routed ECO stage
  dates a passed-through database and gives its router command to `tee` as
  a list. Its mend ran to its end for the first time on the top (one hold
  buffer, 0 markers, hold -3.3 to +7.3 ps).
- The lane's stages up to global route were built twice from one commit in
  two checkouts and came out byte for byte the same (R43, and again at
  218d026).
- The kit update: `flow/kit_update.py` derives the banned and allowed
  cells, twins, a decomposition table for the 18 types without a twin
  (checked against the Liberty functions) and the scaled RC;
  `flow/kit_eco.tcl` took a routed lane to 0 banned instances with setup
  +6.9 ps and hold +4.6 ps under the scaled rules (R50, outside make).

Open (in `tb/pending` with figures):
- Top clocks: the port registers' skew 55.6 ps at SS against 50 ps, from
  the top's tree buffers that the sink-buffer rule moved; fixed in the
  flow (commit 2d9f5cb), the top not yet rebuilt.
- Flat timing: func setup -67.4 ps from a top scan port to a far lane's
  first scan flip-flop; the scan ports' functional budget is 200 ps from
  commit ba35cbe, the top not yet rebuilt.
- The kit-update ECO: make rules, the top's run, the lane's ECO views and
  sign-off under the scaled rules are not done; on the lane its
  utilization was 58.3%, over the 52% to 56% window.
- DR-25: a fast SOP turn through the angle form's singular point with the
  taps held leaves up to 15.8 LSB rms error (bench `turns`, kept out of the
  listed runs and failing). The cure, a second angle form, needs an adder
  level that the 15-cycle loop does not have. It stands at freeze.
- The sign-off DRC checks a draw of windows (a fifth of the die, at least
  36); the other windows were not checked.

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
| `make eco-route-lane`, `make eco-route-top` | the routed ECO stage: measures the routed database and mends its last slew, capacitance, setup and hold misses, rerouting the touched nets and those with router markers, or passes it through unchanged |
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
| `make kit-update` | the kit update's banned and allowed cells, twins, and layer RC and extraction rules with 12% more capacitance on M1 to M5, derived from the installed kit into `build/kit/` |
| `make check-kit-update` | runs the kit-update script on the kit and on five bad inputs in `tests/cases/kit_update`, each of which must stop it |
| `make kit-views`, `make check-kit-views` | the kit's cell LEF, GDS and Liberty without the banned masters, for the ECO sign-off; the check runs the script on five bad inputs in `tests/cases/kit_views` |
| `make eco-lane`, `make eco-abstract-lane`, `make eco-top`, `make eco` | the kit-update ECO of each signed-off level into `build/lane_kit` and `build/top_kit`: swaps, rebuilds, repair under the scaled RC, route, fill, scaled extraction, GDS, and the ECO lane's views for the top |
| `make check-kit-eco` | no banned instance in either ECO database or netlist, and every macro, lane, pin and the outline as in the signed-off database (`KIT_ECO_FAULT=moved_macro` moves a macro and must fail it) |
| `make check-flat-eco`, `make check-targets-eco`, `make check-ir-eco` | the flat timing, targets and IR sum of the ECO design |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, frozen and ECO, with the update script, in `build/handoff/` with sizes and checksums |
| `make signoff` | every level to GDS, the ECOs and the hand-off views, then the four sign-off runs with `--record` and every own check; the last line counts them |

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
