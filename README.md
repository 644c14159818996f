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

![routed frozen top level, R96 (the current RTL, commit e06e36a, built from an empty folder; picture by `make images`, byte for byte R92's): four lanes, the 40.5 um band with the tracker, the 12 um column with the two top-level memories, and the M7 supply straps](runs/peq_top.png)

The design is specified in [doc/plan.rst](doc/plan.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
with the tests that cover them in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table gives the figures of the current RTL (commit e06e36a: DR-66 on
top of DR-25, DR-62, DR-63, DR-55 and DR-56) laid out and signed off. The
whole design was built by make from an empty build folder (R96, flow of
commit 8785072; `runs/r24_kit_hold_slew.rst`): the lane, the frozen top
and the lane's kit-update ECO at commit 2b4e92e, whose stages for them are
those of 8785072, and the top's kit-update ECO at 8785072. The lane's
databases, frozen and ECO, are byte for byte those of R75 and R82, and
the frozen top has every flow figure of R92. All four were signed off by
whole `signoff run`s with `--record` (R97), and the figures below are
theirs. Release 1.0.1's figures, for the RTL before DR-55 and DR-56, are
in its section below and in `runs/r19_release_1_0_1_build.rst`.

Figures are from the run named beside each; `runs/runs.rst` lists the runs.
The ECO of the top is in the last column. Flow figures come from the
flow's own reports.
Timing that touches the SRAM models rests on their typical-only views and
is an estimate.

| target | requirement | frozen design | kit-update ECO |
|---|---|---|---|
| throughput, latency, tracker loop | 4 symbols per cycle, at most 12 and 15 cycles | 4, 12, 15 (sign-off `bench`; R97) | lane ECO and top ECO 4, 12, 15 (R97) |
| coverage | 90% of lines and branches per level | lane 100% and 100%; top 99.96% of lines, 99.95% of branches (R97) | lane 100% and 100%; top 99.96% and 99.95% (R97) |
| mutants | 26 of 30 and 14 of 20 per level | lane 29/30, 19/20; top 29/30, 18/20 (R97) | lane 29/30, 19/20; top 29/30, 18/20 (R97) |
| setup at SS, lane | 1.0 GHz, WNS >= 0 | +35.5 ps, both modes (R97) | +13.0 ps (R97) |
| hold at FF, lane | no violation | +0.39 ps (R97) | +2.8 ps (R97) |
| setup and hold, top | 1.0 GHz | +7.9 ps at SS, +5.9 ps at FF, on the lane's views (R97) | +7.8 ps at SS, +5.0 ps at FF, on the ECO lane's views (R97) |
| flat timing, whole design | setup at SS, hold at FF, both modes | func +7.9 ps and +4.8 ps, shift +630.9 ps and +3.4 ps (`make check-flat`, R96) | func +7.8 ps and +5.0 ps, shift +604.2 ps and +4.7 ps (`make check-flat-eco`, R96) |
| port registers' skew, top | at most 50 ps at each corner | 44.2 ps at SS, 29.1 at TT, 22.4 at FF (R97) | 46.5 ps at SS, 30.6 at TT, 21.3 at FF (R97) |
| banned cells | none after the ECO | 32,058 in the lane, 19,815 in the top (R96's kit-update repair) | lane 0, top 0 (`make check-kit-eco`, R96) |
| cells | about 130,000 placed in all | lane 62,782, top 42,223; 293,351 in all (R96) | lane 63,736, top 43,424; 298,368 in all (R96) |
| die area | lane at most 11,900 um2, top at most 64,000 um2 | lane 11,886 um2 (166.752 x 71.280 um), top 63,442 um2 (345.546 x 183.600 um) | the same at both levels, outline, pins and pin order kept (sign-off `frozen`, R97) |
| die aspect | about 2 (1.8 to 2.2) | 1.882 (`make check-targets`) | the same |
| partition utilization | 54 +- 2% routed | 53.3% (R96) | 57.4% (R96), over the window: open |
| channels between partitions | at most 12 um | 12.0 um column; the 40.5 um band holds logic | the same |
| routing layers | lane M1-M6, top M1-M7, M8-M9 supply | lane signals M2-M5, M6 supply; top M2-M7, M8-M9 supply mesh; 0 router markers (R96), 0 routing and DRC markers at sign-off (DRC on the drawn windows) (R97) | lane 2 router markers, 0 after the mend; top 0 (R96); 0 routing and DRC markers at sign-off (DRC on the drawn windows) (R97) |
| SLVT share | at most 35% | lane 7.3%, top 6.8%, total 7.2% (`make check-targets`, R96) | lane 7.6%, top 8.2%, total 7.7% (`make check-targets-eco`, R96) |
| static IR drop | 3% per rail (lane 0.5%, top 2.5%) | lane 0.469% VDD, 0.418% VSS; top 2.158%, 2.157% from the bumps; sum 2.627%, 2.575% (`make check-ir`, R97) | lane 0.470%, 0.419%; top 2.214%, 2.199%; sum 2.684%, 2.617% (`make check-ir-eco`, R97) |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30 passed (R97) | lane SIGNOFF PASS, 29 passed; top SIGNOFF PASS, 31 passed (R97) |

The lane is far above the 28,000 cells that the plan first estimated: its
92 multipliers dominate, and one `TAPS` step is worth about 12,000 cells.
`TAPS` is 2, the value nearest the plan (`runs/r02_lane_taps.rst`), and the
planned size is corrected to the measured one.

## Status

The current RTL (commit e06e36a) acquires DP-QPSK from reset for any
static state of polarization and carrier phase within 2,100 cycles of the
`CONTROL` write, at any time once the link is ready, traffic from edge `R`
or not, and every symbol is right from then on with the other settings at
their reset values: each update folds `theta` into the regular range
(DR-62), an acquisition starts from the initial taps (DR-63), and the
leak's step saturates at 128 LSB an update, so that it hands the acquired
rotation to the FIR no faster than the taps follow (DR-66). It follows a
turn through the angle form's singular point at the required 2e-5 rad per
cycle with the taps held (DR-25), since `psi` and `chi` step by the
inverse of their part of the Jacobian. It keeps the FIR's corner sizing
(DR-55) and the pilot-aided acquisition (DR-56; `doc/plan.rst`,
Acquisition). Its function checks pass at both levels: all twelve listed
bench runs at `TAPS` 2, 3 and 4, coverage, and mutants with the listed
survivors. The runs `handover` (`make bench-handover`, two states that
end their acquisition far from the centre, three write cases, seeds 1 to
4; `make bench-sample`, 300 drawn states with random write times; no
wrong symbol from 2,100 to 40,000 cycles after the write at `TAPS` 2 to
4, 4.41 LSB rms at worst), `startup` (`make bench-startup`, four states,
seeds 1 to 4), `singular` (`make bench-singular`, 3.23 LSB rms at worst)
and `turns` (2.97 LSB) are kept out of the sign-off's list and pass. Each
fails on the RTL before its fix (R83, R85, R91;
`runs/r22_theta_fold_and_restart.rst`, `runs/r23_leak_step.rst`).

Layout and sign-off (`runs/r24_kit_hold_slew.rst`): the whole design was
built by make from an empty build folder (R96) and each level signed off by
a whole `signoff run --record` (R97; figures in the table above,
`runs/signoff.csv` holds them):

- the lane, SIGNOFF PASS, 28 passed, and its kit-update ECO, SIGNOFF
  PASS, 29 passed, on databases byte for byte those of R75 and R82;
- the frozen top, SIGNOFF PASS, 30 passed (setup +7.9 ps, hold +5.9 ps,
  port registers' skew 44.2 ps at SS), with every flow figure of R92;
- the top's kit-update ECO, SIGNOFF PASS, 31 passed (setup +7.8 ps at SS,
  hold +5.0 ps at FF, port registers' skew 46.5 ps at SS, worst slew at
  SS 0.30 ns against 0.32 ns, IR 2.214%, no banned instance).

The kit update's routed ECO (`flow/kit_hold.tcl`) counts and repairs slew
and capacitance misses with the frozen stage's margins, before its setup
repair and after it, then hold (DR-69); its setup repair swaps no pins,
it routes again the nets of a cell whose pins changed nets, and a cell
that took its Vt twin in place keeps its wires (DR-70). The top's routed ECO
stages run the top's hook (DR-68, commits 937def0 and 264e826): the setup
repair keeps every buffer, and before it the combinational cells on paths
under 10 ps of setup slack by the extracted timing take their SLVT twins.

Own checks (R96, R97): `make check-flat`, `check-ir`, `check-targets`,
`check-scan-lane`, `check-scan-top`, `check-abstract`,
`check-kit-update`, `check-kit-views`, `check-flat-eco`, `check-ir-eco`
and `check-kit-eco` pass; `check-targets-eco` fails as listed (the lane's
utilization after the ECO, 57.4%). Release runs (R98), each `signoff run
--release` with its own `--out`: SIGNOFF PASS at the lane (29 passed), the
lane ECO (30), the frozen top (31) and the top ECO (32), each `record`
check comparing its figures with `runs/signoff.csv`. Hand-off (R98):
`make handoff handoff-record` wrote `runs/handoff_manifest.txt` (52 files,
commit 8785072). Against R90's record (commit f766edf), the lane's files,
frozen and ECO, are identical but for their GDS and SPEF, which differ in
date fields; the top's LEF and SDC files are identical, and its other
files, frozen and ECO, differ (new layouts).

CI (`.ci/run` on a clean clone of commit 8785072 with an empty HOME): 6
passed, 0 failed.

Every script in `flow/` runs in make's build except `flow/kit_trial.tcl`,
the kit update's timing trial, run by hand as
`runs/r12_kit_update_trial.rst` gives it (commit 7e3ddc2).

Not done for the current RTL: further DRC window draws (`make
drc-draws`). The GDS rule compares dates, not content: a stage that
writes its database again, unchanged, streams the GDS again (same
geometry, new timestamps), which the level's sign-off must then judge
again; in R96 the lane ECO's signed-off GDS was copied back over two such
streams (`runs/r24_kit_hold_slew.rst`).

For the RTL before DR-55 and DR-56, release 1.0.1's frozen design and its
kit-update ECO are signed off, both built from
an empty folder (R69, commit 74498de): `signoff run`
ends SIGNOFF PASS at the lane (28 passed), the lane ECO (29), the frozen
top (30) and the top ECO (31), with `--record`, and again with
`--release` at all four (R70). The own checks pass on them except the
listed `check-targets-eco` (`make check-flat`, `check-ir`,
`check-targets`, `check-scan-lane`, `check-scan-top`, `check-kit-update`,
`check-kit-views`, `check-flat-eco`, `check-ir-eco`, `check-kit-eco`;
`check-reset` runs in `make ci`). The ECOs leave no banned instance and
keep the outline, pins and macros.

Closed:
- Specification, register map and review table; bit-exact SystemVerilog
  reference model; full RTL; a twelve-run self-checking bench that compares
  every output bit with the model in every cycle and checks the decisions
  against the transmitted symbols. Coverage and mutants pass at both
  levels and run in `make ci`; the survivors that no port can see are
  listed in `tb/pending`.
- The lane (R48) and the top (R52, `runs/r15_top_closure_and_kit_eco.rst`).
  The last round kept the top's tree buffers where the builder puts them
  (port registers' skew 55.6 to 43.7 ps at SS), gave the scan ports a
  200 ps functional budget (flat func setup -67.4 to +32.8 ps), repaired
  hold once more after the global route's last slew repair (R51: -10.4 ps
  at FF), and let the routed ECO mend router markers, moving the cells out
  of a supply via stack's column where a net shorts to it (DR-42, DR-43).
- The kit update: `flow/kit_update.py` derives the banned and allowed
  cells, twins, a decomposition table for the 18 types without a twin
  (checked against the Liberty functions) and the scaled RC;
  `flow/kit_views.py` writes the kit's cell LEF and GDS without the banned
  masters for the ECO sign-off. `make eco` runs `flow/kit_eco.tcl` on both
  signed-off levels.
- The ECO (R53, R54): 32,871 banned instances in the lane and 18,152 in
  the top swapped or rebuilt to 0, SIGNOFF PASS at both levels under the
  scaled rules (lane setup +9.0 ps and hold +5.5 ps, top +17.5 ps and
  +6.4 ps; `frozen` pins, pin order and outline; `equiv` against the frozen
  synthesis netlists). The ECO lane's LEF is byte for byte the frozen
  lane's. `make check-kit-eco`, `check-flat-eco` and `check-ir-eco`
  (2.71% VDD, 2.63% VSS) pass.
- The top ECO's port registers' skew (DR-52): R65's ECO read 53.0 ps at
  SS against 50 ps. The top's kit-update repair now gives the clock nets
  whose pins did not change their routed guides back (R67: 50.3 ps), and
  takes the sample clock's gate one balancing buffer earlier, with hold
  delay cells on the moved branch where the estimate reads under 15 ps
  (R68, R69: 39.7 ps at SS, 33.9 at TT, 34.2 at FF;
  `runs/r19_release_1_0_1_build.rst`).

Open (the second and the last in `tb/pending`):
- The lane's utilization after the ECO, 57.4% against 52% to 56%
  (R96, as R82; release 1.0.1: 58.2%). The twins of six types are wider than the
  banned cells, and with every cell at its narrowest allowed size the lane
  of release 1.0.1 would still have stood at 56.8% in the kept outline
  (DR-44).
- Where the top ECO's hook moves the sample clock's branch, it gives delay
  cells only where the global route's estimate reads under 15 ps of hold;
  release 1.0.1's top ECO read +1.7 ps at FF on a scan path of the moved
  branch that the estimate had above 15 ps (DR-54). The current top ECO
  moves the branch (56.9 ps after the clock's mean at SS, 7 delay
  cells; R96), and its sign-off reads +5.0 ps of hold
  at FF, on a path outside the branch (R97).
- The kit-update ECO's mend has no next session after a pin without an
  access point (DR-51); the mends of R78, R81, R82 and R96 met none.
- The frozen levels' routed ECO stage (`flow/eco.tcl`) takes a cell whose
  master and place are unchanged as unchanged, so a pin swap by its setup
  repair would keep wires on the pins as routed (DR-70); its runs in R96
  swapped no pins. The kit update's routed ECO has the fix.
- The sign-off DRC checks a draw of windows (about a fifth of the die, at
  least 36). Further draws (`make drc-draws`) were run on release 1.0's
  layouts (R57: at least 129 of the lane's 136 windows and 329 of the
  top's 665, all with 0 violations) and not on the current ones.
- The GDS rule in the Makefile compares dates, not content, so a new
  checkout streams a level's GDS again (same geometry, new timestamps),
  and that level's sign-off has to judge the new file (R86).
- No bench run places a tap access at an acquisition's restart, or starts
  an acquisition with `CONTROL.track` = 0 (`tb/pending`).

RTL freeze: declared at commit 8f4964b (doc/plan.rst, "RTL freeze"); the
last commit that changed `rtl/` is e06e36a. At freeze the routed lane has
5,808.8 um2 of cells in its 166.752 x 71.280 um outline, 53.6%
utilization; at exactly 54% its core would be 11,709 um2, and the outline
is held at about 53% for the kit-update ECO (DR-09). The die is 345.546 x
183.600 um, aspect 1.88. From now on an RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`. The freeze was
reopened three times, for DR-55 and DR-56 (commits 1188929 and af42225,
`runs/r20_fir_and_acquisition.rst`), for DR-25, DR-62 and DR-63
(commits 17c5d5f, 7d8b782 and 9453d53,
`runs/r22_theta_fold_and_restart.rst`) and for DR-66 (commit e06e36a,
`runs/r23_leak_step.rst`).

## Release 1.0

Release 1.0 is the commit that adds the release build's record (R55 to
R58, `runs/r16_release_build.rst`). Its design and flow are those of commit
09e1d7f; later commits change only the hand-off rule, documents and run
records. Its figures were the frozen lane R48, the frozen top R52, the
lane's ECO R53 and the top's ECO R54 (`runs/r15_top_closure_and_kit_eco.rst`);
the targets table now gives the top's figures of R65 and R69.

- `make signoff` (R55), from a checkout of commit d96aa1a laid out afresh
  with the build folder kept: make reran only the lane's global route
  (byte for byte the same database) and the ECO levels' GDS and top views;
  the four whole sign-off runs with `--record` end SIGNOFF PASS (28, 29, 30
  and 31 passed), with every figure as recorded before, and the own checks
  end 14 passed, 1 failed (`check-targets-eco`, the lane's utilization
  after the ECO).
- Release runs (R56), each with `--release`: SIGNOFF PASS at all four
  (lane 29 passed, lane ECO 30, top 31, top ECO 32); in each, the `record`
  check compared the figures with `runs/signoff.csv` and passed.
- Hand-off (R58): `make handoff` gathers, for each level, frozen and ECO,
  the routed database (OpenDB and DEF), GDS, LEF, Liberty at SS, TT and
  FF, netlist, SPEF and the SDC of both modes, with the update script and
  its outputs, into `build/handoff/` (52 files, 1.79 GB).
  `runs/handoff_manifest.txt` holds their sizes and SHA-256 checksums,
  written by `make handoff-record`. None of these files is committed; make
  rebuilds them.
- Open: the lane's utilization after the ECO (58.2% against 52% to 56%,
  `tb/pending` row `check_targets_eco`); DR-25; DRC on drawn windows only
  (at least 129 of the lane's 136 and 329 of the top's 665, R57).
- Not done at release 1.0: a build of the whole design from an empty build
  folder. The lane R48 was built by make from synthesis, and the top R52 by
  make from its floorplan on R48's views, both in the working checkout
  (see "Builds from an empty folder" below).

## Builds from an empty folder

Release 1.0 was built with its build folder kept (R55). Built from an empty
folder, its commit gives the same lane and a different top:

- A build of commit d86cd5d from an empty folder (`make signoff`, run
  sequentially) ended `signoff: 13 passed, 2 failed`: the lane and its ECO
  and the frozen top ended SIGNOFF PASS, the top ECO SIGNOFF FAIL (29
  passed) on one M3 short between VDD and
  `u_tracker/u_coefficients.u_table_2psi/_0369_` at 217.809, 78.300 um,
  and `check-targets-eco` failed as listed. Its top held 38,244 cells and
  3,697.4 um2 against R52's 38,219 and 3,694.9 um2, so its top netlist,
  DEF and database differ from release 1.0's. That build is not among this
  repository's runs; R60 gives its stage figures again.
- The lane, built from an empty folder (R59), is identical to release
  1.0's in its database, DEF, netlist, LEF and Liberty views, frozen and
  ECO; its GDS and SPEF differ only in their date fields.
- The top's builds part at the tree stage, whose mirroring after the
  legalization gave 16,911 or 16,910 flipped cells from the same database
  (R61, DR-45). The placement and tree stages now mirror in a session of
  their own; two builds from empty folders (B and C) then give the same
  checksums through the global route, and the same tree and global route
  as R52.
- The short is the kind of the top's earlier last markers: a net with pins
  on both sides of a rail within the M3 columns that a rail-to-M7 via
  stack closes. The top keeps cells out of those spots before the frozen
  route and after the kit-update ECO's repair (R62, DR-46). Its first rule
  (both pins wholly within the columns) missed R63's short, on a pin that
  reaches 43 nm out of them; the rule now counts a pin that overlaps the
  columns, and moves the cells of one side of each crossing to places
  outside every stack's zones (R64, DR-48, DR-49). With it, the top's
  global route of R65 holds 2,178 crossings, 0 after one round with 1,804
  cells moved, and both detailed routes of R65, frozen and ECO, end with
  0 markers and no short.
- Two builds of commit 1d93021 from empty folders (R65, R66) give the same
  top netlist, DEF and database at every stage to the final one; their
  SPEF and GDS differ only in date fields.
- Release 1.0.1's build from an empty folder (R69, folder T, commit
  74498de) gives R65's lane, frozen top and lane ECO again at every stage,
  and a top ECO equal to the one that folder R built on R65's databases
  with the same commit (R68): netlist, DEF and database alike.

## Release 1.0.1

Release 1.0.1 is the commit that adds this section and the record of its
build (R69, R70, `runs/r19_release_1_0_1_build.rst`). Its design and flow
are those of commit 74498de; later commits change only documents and run
records.

- Build from an empty folder (R69): a fresh clone with `build` linked to a
  new, empty folder, `make signoff` run sequentially from 03:19 to 07:47
  (4 h 27 min; peak resident memory 32.1 GB in one process). The clone was made at commit
  c71323e and its checkout moved to 74498de (by way of f060149) before the
  make reached the top ECO's repair; these commits differ only in that
  stage's hook
  (`flow/hooks/top.kit_repair.tcl`), which no other stage's hash lists.
  The last line: `signoff: 14 passed, 1 failed`.
- SIGNOFF PASS with `--record` at the lane (28 passed: setup +29.5 ps at
  SS, hold +7.2 ps at FF), the lane ECO (29: +9.0 ps, +5.5 ps), the
  frozen top (30: +31.0 ps, +6.2 ps, port registers' skew 40.8 ps at SS)
  and the top ECO (31: +11.9 ps, +1.7 ps, skew 39.7 ps at SS).
- Own checks: of the 11, ten pass and `check-targets-eco` fails as listed
  (lane utilization 58.2% after the ECO, DR-44).
- Release runs (R70), `signoff run --release` at each configuration with
  its own `--out`: SIGNOFF PASS at all four (lane 29 passed, lane ECO 30,
  top 31, top ECO 32), the `record` check passing on the figures
  that R69 wrote to `runs/signoff.csv`.
- Hand-off (R70): `make handoff handoff-record`; `runs/handoff_manifest.txt`
  holds the 52 files' sizes and checksums. Against release 1.0's: the
  lane's files, frozen and ECO, are identical but for the date fields of
  GDS and SPEF; the frozen top's netlist, LEF and both SDC files are
  identical, and its database, DEF, GDS, SPEF and Liberty differ by the
  keep-out's moved cells; the top ECO's LEF and SDC files are identical
  and its other files differ (keep-out, clock guides, the sample clock's
  gate); the kit update's files are identical.
- Reproducibility: folder R (R65 for the lane, the frozen top and the lane
  ECO; R68 for the top ECO) and folder T give the same netlist, DEF and
  database at every stage of every level, and SPEF files that differ only
  in the `*DATE` line; R66 gave the frozen top's again.

Release 1.0 (commit d86cd5d) built from an empty folder gave 13 passed and
2 failed: the top ECO (an M3 short to a supply stack) and
`check-targets-eco`, with top databases different from R52's (see "Builds
from an empty folder").
A first build of release 1.0.1 from an empty folder, commit 1d93021 (R65,
`runs/r18_release_1_0_1.rst`), also ended 13 passed and 2 failed: the top
ECO on the port registers' skew (53.0 ps at SS, DR-52) and
`check-targets-eco`; it was not released.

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
| `make eco-lane`, `make eco-abstract-lane`, `make eco-top`, `make eco` | the kit-update ECO of each signed-off level into `build/lane_kit` and `build/top_kit`: swaps, rebuilds, repair under the scaled RC, route, mend of shorts to supply stacks and inside macros, the lane's wires kept within its frozen abstract (`flow/kit_keep.tcl`), a routed ECO of the last slew, capacitance, setup and hold misses (`flow/kit_hold.tcl`), fill, scaled extraction, GDS, and the ECO lane's views for the top, whose LEF is the frozen lane's where the ECO stays within it |
| `make check-kit-eco` | no banned instance in either ECO database or netlist, and every macro, lane, pin and the outline as in the signed-off database (`KIT_ECO_FAULT=moved_macro` moves a macro and must fail it) |
| `make check-flat-eco`, `make check-targets-eco`, `make check-ir-eco` | the flat timing, targets and IR sum of the ECO design |
| `make check-abstract` | the ECO lane's abstract comparison (`flow/abstract_compare.tcl`) on three changed copies of the frozen lane's LEF, two of which must stop it |
| `make handoff` | routed database (OpenDB and DEF), GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, frozen and ECO, with the update script, in `build/handoff/` with sizes and checksums |
| `make drc-draws`, `make drc-windows` | further sign-off DRC window draws (`signoff run --only drc --seed N`, for `DRC_CONFIGS` and `DRC_SEEDS`), and the count of distinct windows that they and the whole run reached |
| `make handoff-record` | writes the hand-off's sizes and checksums to `runs/handoff_manifest.txt` |
| `make signoff` | every level to GDS, the ECOs and the hand-off views and their record, then the four sign-off runs with `--record` and every own check; the last line counts them |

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
