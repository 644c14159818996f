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

![placed top level](runs/peq_top.png)

The design is specified in [doc/plan.rst](doc/plan.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
with the tests that cover them in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the run named beside each; `runs/runs.rst` lists the runs.
Placed figures use ideal clocks and the lane's placed abstract, so they are
estimates until the routed databases exist.

| target | requirement | measured | run |
|---|---|---|---|
| throughput | 4 symbols per cycle | 4.0 | bench `workload`, commit 0ffb257 |
| input-to-output latency | at most 12 cycles | 12 | bench `workload`, commit 0ffb257 |
| tracker loop | at most 15 cycles | 15 | bench `workload`, commit 0ffb257 |
| setup at SS, lane | 1.0 GHz, WNS >= 0 | +4.0 ps placed (estimate) | R03 |
| setup at SS, top | 1.0 GHz, WNS >= 0 | -14.0 ps placed (estimate) | R05 |
| hold at FF | no violation | not yet run | -- |
| cells | about 130,000 placed in all; 28,000 per lane planned | lane 62,203, top 35,677 placed (284,489 in all) | R03, R05 |
| die aspect | 1.8 to 2.2 | 1.96 (345.546 x 176.040 um) | R05 |
| partition utilization | 54 +- 2% routed | 49.0% placed | R03 |
| channels between partitions | at most 12 um | 12.0 um column | R05 |
| routing layers | lane M1-M6, top M1-M7, M8-M9 supply | set in the flow; not yet routed | -- |
| SLVT share | at most 35% | lane 0.4%, top 0.4% placed | R03, R05 |
| static IR drop | 3% per rail (lane 0.5%, top 2.5%) | not yet run | -- |
| sign-off | SIGNOFF PASS at both levels | not signed off: see below | -- |

The lane is far above the planned 28,000 cells: its 92 multipliers
dominate, and one `TAPS` step is worth about 12,000 cells. `TAPS` is 2, the
value nearest the plan (`runs/r02_lane_taps.rst`), and the planned size is
corrected to the measured one.

## Status

Closed:
- Specification, register map and review table; bit-exact SystemVerilog
  reference model; full RTL; an eleven-run self-checking bench that compares
  every output bit with the model in every cycle.
- `signoff run --only lock,design,bench,mutants` passes at both levels
  (commit c1b467e): mutants caught 28 of 30 and 19 of 20 at the lane, 29 of
  30 and 20 of 20 at the top. The four survivors that no port can see are
  listed in `tb/pending` with their reasons. Coverage (not yet a CI bar)
  is 100% of lines and 100% of branches at the lane, 100% and 99.8% at the
  top.
- Both levels synthesized and placed on the designed floorplan, with scan
  flip-flops stitched into chains and clock gates in, and setup at SS within
  about 2% of the period. `signoff run --early` passes at both levels.
- The four-state reset simulation (`make check-reset`) passes and fails on
  its deliberate fault.
- The scan shift simulation (`make check-scan-lane`, `make check-scan-top`)
  passes through the 4 lane chains and the 17 top chains of the placed
  databases, and fails on a cut, a shortened and a crossed chain.

Open:
- Clock trees, routing, GDS, hand-off views and the whole sign-off run,
  with hold, IR drop, DRC and LVS, which need routed databases. The design
  is not signed off.
- Flat timing across the hierarchy and the other own checks of the routed
  design.
- The scan stitch leaves each `scan_out` port's synthesized tie on a net of
  the port's name (listed in `tb/pending`).
- `tb/pending` also lists what the bench cannot show: other `TAPS` values,
  which need their own builds, and a pilot write in the exact cycle of its
  pilot read.

## Build and test

Tools: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog 13, KLayout, GNU make, Python 3, the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command, which is
the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

The test command is `make ci`. It runs the function checks of both levels
(lock, design, bench and mutants), the lane through global placement with
its constraint, macro and supply checks, `signoff run --early` on each
level, and the floorplan and scan checks. CI calls it from `.ci/run`.

Other targets:

| target | what it does |
|---|---|
| `make place-lane`, `make place-top` | synthesis, floorplan, power grid, global placement with scan stitching, repair and detailed placement |
| `make abstract-lane` | the lane's LEF and one Liberty view per corner for the top |
| `make early` | `signoff run --early` on both placed databases |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains against the floorplan targets |
| `make check-reset` | four-state Icarus simulation: no control output unknown after either reset |
| `make check-scan-lane`, `make check-scan-top` | shift simulation through every scan chain of a placed level |
| `make cts-lane`, `make grt-lane`, `make route-lane` | the lane's clock tree, global and detailed routing (in progress) |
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
