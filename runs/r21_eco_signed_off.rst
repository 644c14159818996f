R77 to R82: the current RTL signed off at both levels, frozen and kit-update ECO
================================================================================

These runs finish the layout of the RTL of commit af42225 (DR-55, DR-56;
``runs/r20_fir_and_acquisition.rst``) in the build folder of R75. They
mend the kit-update route's short at a register file's edge (DR-58) and
drop the top ECO's sample clock move where the new tree has no use for
it, and give the kit-update ECO a routed ECO stage for its last hold
miss (DR-60) and a stage that keeps the ECO lane within its frozen
abstract (DR-61). Every sign-off run below is a whole ``signoff run`` with ``--record``
on the routed database that make built.

R77: the frozen top signed off, and the frozen design's own checks
------------------------------------------------------------------

``make final-top`` at commit 1ca9c8b finished R75's top: the routed ECO
stage's second mend session had ended (setup +11.4 ps at SS, hold
+4.1 ps at FF, 0 router markers, 2 cells and 5 nets changed), and only
the GDS merge was left. 38,910 cells, 3,745.5 um2, 81.9%.

``signoff run signoff/peq_top.toml -j 8 --record``: SIGNOFF PASS peq_top,
30 passed (not applicable: frozen, antenna, rebuilt, record).

====================================  ======================================
setup, hold                           +11.4 ps at SS, +4.05 ps at FF
                                      (12,462 endpoints, 14 exceptions)
port registers' skew (``clocks``)     22.4 ps at SS, 14.9 at TT, 11.8 at FF
                                      (limit 50 ps; release 1.0.1's frozen
                                      top: 40.8, 39.5, 37.9); clock slew
                                      33.4 ps at TT
IR                                    2.16% VDD, 2.16% VSS from the bumps
power                                 172.4 mW (workload, TT)
routing, LVS, DRC                     0 opens, 0 shorts, 0 rule markers;
                                      LVS 7 of 7; DRC on the drawn windows
gatesim                               24 of 24 (12 runs, synthesis and
                                      final netlists)
====================================  ======================================

The own checks of the frozen design, one after another beside the lane's
kit-update ECO:

====================  ====================================================
``make check-flat``   pass: func setup +11.4 ps at SS and hold +4.1 ps at
                      FF, shift +694.5 ps and hold pass; 0 unannotated
                      nets
``check-ir``          pass: VDD 0.469% + 2.165% = 2.634%, VSS 0.418% +
                      2.158% = 2.576% (limit 3%)
``check-targets``     pass: lane utilization 53.3%, die aspect 1.882, SLVT
                      7.3% lane, 1.7% top, 6.5% total
``check-kit-update``  pass, with its five bad inputs refused
``check-kit-views``   pass, with its five bad inputs refused
``check-scan-lane``   pass: 4 chains of 765 and 766 flops
``check-scan-top``    pass: 17 chains (2,564 scan flops), SCAN PASS
====================  ====================================================

In that sign-off's ``timing/func/SS/sta.tsv`` the 216 registers behind the
sample clock's gate (``u_input_stage.u_sample_gate.u_icg``) arrive 7.5 to
22.4 ps before the mean of the clock's registers at SS (429.3 to
444.2 ps against 451.7 ps), where release 1.0.1's frozen top had them
40.8 ps after it. The top ECO's hook that moves the gate's clock one
balancing buffer earlier was written for the late branch (R67, R68); see
R79.

R78: the lane's kit-update ECO mended and signed off (DR-58)
------------------------------------------------------------

R76's kit route dropped ``u_window_delay.read_address[5]`` from the M5
track at x = 51.900 um, which runs over register file ``u_ram_y``'s M4
obstruction (to 51.946 um), to M4 at y = 56.940 um, and crossed on M4 to
the track at 52.140 um: the short with the obstruction and the macro's
VSS bar. Read from ``kit_route.odb`` of this run (the net's wire, by
OpenROAD's wire decoder). Commit ca1c94b gives the kit-update ECO a mend
session of its own after the route (``kit_route.odb`` between them) and
a mend for a short inside a macro's outline: the net is routed again
with an M5 obstruction over the marker's span (51.877 to 51.950 um) along
the macro's height, for that route only (``flow/macro_shorts.tcl``).

``make eco-lane eco-abstract-lane`` (22:03 to 22:46, beside R77's
sign-off and checks):

======================================  ================================
repair at global route                  32,058 banned instances (31,182
                                        twins, 77 sequential twins, 799
                                        decomposed); setup +5.0 ps at SS,
                                        hold +7.7 ps at FF; 57.4%;
                                        33,457 cells and 52,332 nets
                                        changed
route (12 threads)                      26 min, peak 17.2 GB; 2 markers
                                        after 16 iterations, the same
                                        short as R76
mend                                    1 net, 2 obstructions (the two
                                        markers' boxes); 72 markers after
                                        the first iteration (other nets'
                                        wires against the obstruction),
                                        0 after the fourth; 9.5 min
final (flow's report)                   setup +12.3 ps at SS, hold
                                        +2.1 ps at FF; 63,736 cells,
                                        6,264.8 um2, 57.4%
======================================  ================================

``signoff run signoff/peq_lane_eco.toml -j 6 --record``: SIGNOFF PASS
peq_lane_eco, 29 passed (not applicable: antenna, rebuilt, levels,
faults, record). Setup +13.1 ps at SS, hold +2.8 ps at FF, 40.2 mW;
port registers' skew 27.9 ps at SS, clock slew 55.3 ps at TT (limit 60);
IR 0.470% VDD and 0.419% VSS; ``frozen``: 0 changes of pins, pin order
and outline; ``equiv``: 3,063 registers and 120 outputs proved equal to
the frozen synthesis netlist; routing 0 opens, shorts and markers.

R79: the top's kit-update ECO with the sample clock move (stopped)
------------------------------------------------------------------

``make eco-top`` at commit ca1c94b on R78's views. The repair's global
route read setup +5.1 ps at SS (round 1.2); the hook then moved the
sample gate's clock to ``delaynet_14_clk`` (setup -7.2 ps), gave the
branch's hold ends 5 delay cells (-14.3 ps), and after the stack moves
(387 crossings to 0, 350 cells) and the clock guides the global route
read setup -17.5 ps at SS (TNS -60.6 ps), hold +5.8 ps at FF. The paths
under 0 ps: the tracker's matrix update (``u_tracker/u_matrix/_15023_``
to ``_15075_``, -11.5 ps) and the gate's enable check from ``smp_valid``
(-9.4 ps), which the earlier gate clock shortens. Stopped in the detailed
route at 22:57.

Commit d016204 makes the move conditional: the hook measures the
branch's latest register after the repair (``::clock_arrival::measure``
at SS on the estimate) and moves the gate's clock only if it arrives more
than 30 ps after the clock's mean. Commit 60a98eb changes only the hook's
comment; the build's stamp of the repair was brought to that content by
hand, since the repair had run with the code of d016204.

R80: the top's kit-update ECO without the move
----------------------------------------------

``make eco-top`` at commit 60a98eb (22:57 to 23:36, 14 route threads,
beside R78's sign-off and the lane's release run):

======================================  ================================
repair at global route                  18,465 banned instances (17,632
                                        twins, 71 sequential twins, 762
                                        decomposed); setup +5.1 ps at SS
                                        and hold +5.2 ps at FF (round
                                        1.2); no delay cell
sample clock's gate                     216 registers behind it, the
                                        latest 18.3 ps after the mean at
                                        SS: not moved
stack keep-out, clock guides            386 crossings to 0, 349 cells
                                        moved; 373 clock nets with the
                                        routed guides, 41 with new ones
after the repair (estimate)             setup -2.8 ps at SS (TNS
                                        -5.3 ps), hold +5.2 ps at FF and
                                        +27.5 ps at SS; 82.5%; 20,476
                                        cells and 31,141 nets changed
route                                   30 min, peak 24.1 GB; 14,506
                                        markers after the first
                                        iteration, 0 after the tenth;
                                        no short, the mend not reached
final (flow's report)                   setup +15.6 ps at SS, hold
                                        -1.0 ps at FF and +24.8 ps at SS;
                                        40,105 cells, 4,112.1 um2, 82.5%
======================================  ================================

The hold miss is ``_7282_/QN`` to the pilot RAM's ``addr_in[5]``
(``u_pilot_sequencer.u_pilot_ram.u_ram``, 50 ps of hold in its model),
which read +5.2 ps on the repair's estimate. The kit-update flow had no
stage after its route to mend it (DR-60), and the database was not
signed off.

R81: the kit-update ECO's routed ECO stage, and the top ECO signed off
----------------------------------------------------------------------

Commit 2c62146 adds ``flow/kit_hold.tcl`` after the mend, as the frozen
levels' routed ECO: one session extracts the mended database under the
kit's rules and writes the figures; the next repairs setup and hold on
the stored guides (margin 5 ps, banned masters dont_use), legalizes the
new cells with the others locked, routes the touched nets again and
fills. A database without a miss passes on as copies of its files.

``make eco`` (23:40 to 00:14): the mend ran again for both levels (its
output is now ``kit_mend.odb``, ``.def`` and ``.v``), from the same
``kit_route.odb``, with the same markers and figures as before.

- Lane ECO: before setup +12.3 ps, hold +2.1 ps at FF: passed on. Its
  ``9_final.odb``, ``.def``, ``.v`` and ``.spef`` and its three Liberty
  views and LEF are byte for byte R78's (SHA-256); the GDS was merged
  again from the same DEF and differs in checksum (its date fields were
  not compared). ``signoff run signoff/peq_lane_eco.toml --only drc,lvs``
  (its own ``--out``) on the new GDS: SIGNOFF PARTIAL (no sign-off), ``drc`` and ``lvs``
  passed.
- Top ECO: before setup +15.6 ps at SS, hold -1.0 ps at FF; 7 hold
  buffers on 7 endpoints, 14 nets routed again; the router (14 threads)
  read 170 markers after its first iteration, 163 after the third and 0
  after the fourth. Final (flow's report): setup +15.7 ps at SS, hold
  +6.8 ps at FF and +24.5 ps at SS; 40,112 cells, 4,112.8 um2, 82.5%.

``signoff run signoff/peq_top_eco.toml -j 8 --record`` on this top ECO
was stopped at 00:33 with 25 checks passed (``slack``, ``clocks``,
``routing``, ``lvs``, ``ir``, ``gatesim`` among them) and one failed,
``macros``: "lef/peq_lane: 11 differences from the LEF that the layout was
made with: the obstructions on LVTN, ..., M5". The top ECO's database
holds the frozen lane's master, whose obstructions end at y = 71.171 um,
while the ECO lane's LEF, written from R78's layout, ends them at
71.213 um: the kit route put an M2 wire of ``u_fir/net1422`` at y =
71.199 um, between the lane's core edge (71.010 um) and its die edge
(71.280 um), where the frozen lane had no shape (DR-61). The run did not
reach ``record``, and ``runs/signoff.csv`` was not written by it.

R82: the ECO lane kept within the frozen abstract, and both ECO levels signed off
---------------------------------------------------------------------------------

The top's ECO starts from the frozen top's database, whose lane master is
the frozen lane's LEF; nothing reads the ECO lane's LEF there. Commit
aa6d18c adds a stage after the mend (``flow/kit_keep.tcl``): with the
frozen lane's LEF given (``KIT_ABSTRACT``, the lane level only), the nets
with a wire on M1 to M4 outside its obstruction box are routed again,
with obstructions over the die outside the box, each cut to such a net's
own wire box grown by 2 um, for that route only. The ECO lane's views
then take the frozen LEF where every new obstruction lies within it, and
stop otherwise (``flow/abstract_compare.tcl``). ``make check-abstract``
(commit 0987464) runs the comparison on three changed copies of the
frozen LEF: a grown obstruction and a changed pin rectangle stop it, a
shrunk obstruction is taken and replaced by the frozen LEF.

The first try (00:35 to 00:44, one strip along the whole top edge) left
1 marker that 16 iterations did not clear: ``net487``, an M4 wire at
y = 71.148 um 11 nm from the strip, was routed again and shorted
``u_window_delay.u_ram_x.write_enable`` on M2 over 17 um. With the strip
cut to ``u_fir/net1422``'s box (9.367 to 25.337 um, M1 to M4):

``make eco`` (00:46 to 01:29):

======================================  ================================
lane keep                               1 net (``u_fir/net1422``),
                                        4 obstructions; 30 markers after
                                        the first iteration, 0 after the
                                        fourth; 7 min, peak 17.4 GB; 0
                                        wires outside the box after it
lane routed ECO                         before setup +12.3 ps, hold
                                        +2.1 ps at FF: passed on
lane final                              setup +12.3 ps at SS, hold
                                        +2.1 ps at FF; 63,736 cells,
                                        6,264.8 um2, 57.4%
lane views                              the new LEF's obstructions lie
                                        within the frozen LEF's: the
                                        frozen LEF taken
top ECO                                 the repair ran again on the new
                                        views and gave the same figures
                                        as R80 (sample gate branch
                                        +18.3 ps, not moved; setup
                                        -2.8 ps at global route); its
                                        database let the route and mend
                                        stand (their stages' inputs
                                        unchanged); keep: passed on (no
                                        abstract at the top); routed
                                        ECO: 7 hold buffers, 14 nets,
                                        0 markers
top final                               setup +15.7 ps at SS, hold
                                        +6.8 ps at FF and +24.5 ps at
                                        SS; 40,112 cells, 4,112.8 um2,
                                        82.5%
======================================  ================================

``signoff run signoff/peq_lane_eco.toml -j 6 --record`` (01:01 to 01:23):
SIGNOFF PASS peq_lane_eco, 29 passed. Setup +13.0 ps at SS, hold +2.8 ps
at FF, 40.2 mW; port registers' skew 27.9 ps at SS, clock slew 55.3 ps at
TT; IR 0.470% VDD and 0.419% VSS; ``frozen`` 0 changes; ``macros`` and
``routing`` pass.

``signoff run signoff/peq_top_eco.toml -j 10 --record`` (01:30 to
01:58): SIGNOFF PASS peq_top_eco, 31 passed (not applicable: antenna,
rebuilt, record).

====================================  ======================================
setup, hold                           +15.7 ps at SS, +6.85 ps at FF
port registers' skew (``clocks``)     16.4 ps at SS, 13.7 at TT, 12.8 at FF;
                                      clock slew 33.3 ps at TT
``macros``                            lef/peq_lane: 0 differences from the
                                      LEF that the layout was made with
``frozen``, ``equiv``                 0 changes of pins, pin order and
                                      outline; 2,564 registers, 163 outputs
                                      and 965 macro inputs proved equal to
                                      the frozen synthesis netlist
IR                                    2.221% VDD, 2.199% VSS from the bumps
power                                 184.2 mW (workload, TT)
coverage, mutants                     100% of lines, 99.97% of branches;
                                      29 of 30, 20 of 20
routing, LVS, DRC                     0 opens, 0 shorts, 0 rule markers;
                                      LVS and DRC (drawn windows) pass
====================================  ======================================

While this run read the ECO lane's views, ``make check-flat-eco`` wrote
them again (01:31 to 01:35): the frozen LEF's copy had kept the frozen
file's date, older than the views' stamp. The files came out with the
same content (the top ECO's stage stamps, which hash them, did not
change). Commit ecfe9c0 dates the copy anew.

Own checks on the ECO design (``check-abstract`` at 01:05, the others
beside and after that sign-off):

=====================  ===================================================
``check-flat-eco``     pass: func setup +15.7 ps at SS and hold +6.8 ps at
                       FF, shift +618.0 ps and +6.8 ps
``check-ir-eco``       pass: VDD 0.470% + 2.221% = 2.690%, VSS 0.419% +
                       2.199% = 2.618%
``check-targets-eco``  fails as listed: lane utilization 57.4% against
                       52% to 56% (``tb/pending``, ``check_targets_eco``);
                       die aspect 1.882, SLVT 7.6% lane, 2.9% top, 6.9%
                       total, no SLVT sequential cell
``check-kit-eco``      pass: 0 banned instances in either database or
                       netlist; macros, lanes, pins and outline kept
``check-abstract``     pass (grown obstruction and changed pin text
                       stopped, shrunk obstruction taken)
=====================  ===================================================

The frozen lane's release run, ``signoff run signoff/peq_lane.toml
--release -j 2`` with its own ``--out`` (23:33 to 23:59, on R75's lane,
which no later commit changed): SIGNOFF PASS peq_lane, 29 passed, its
``record`` check comparing the figures with ``runs/signoff.csv``. A release
run of the lane ECO was stopped when R81 showed the lane ECO would
change. After R82, each with its own ``--out``, on the signed-off
databases and the figures of ``runs/signoff.csv`` at commit 539cd86:

=====================================================  ==========================
``signoff run signoff/peq_lane_eco.toml --release``     SIGNOFF PASS, 30 passed
(02:14 to 02:36, ``-j 6``)
``signoff run signoff/peq_top.toml --release``          SIGNOFF PASS, 31 passed
(02:14 to 02:46, ``-j 7``)
``signoff run signoff/peq_top_eco.toml --release``      SIGNOFF PASS, 32 passed
(02:28 to 03:10, ``-j 4``)
=====================================================  ==========================

Hand-off: ``make handoff handoff-record`` at commit 539cd86 (02:04 to
02:12; it wrote the top views of both top levels and, once, the ECO
lane's views after ecfe9c0, with the same content as before) gathered 52
files (1.7 GB); ``runs/handoff_manifest.txt`` holds their sizes and
SHA-256 checksums. Against release 1.0.1's manifest, 36 files differ:
every database, DEF, GDS, SPEF, netlist and Liberty view of the four
designs, and the lane's LEF and ``func`` SDC (frozen and ECO; the
``win_valid`` budget). The top's LEF and SDC files, the lanes' ``shift``
SDC and the kit update's files are unchanged. The ECO lane's LEF is byte
for byte the frozen lane's.

CI: ``.ci/run`` on a clean clone of commit 539cd86 with an empty HOME
(02:02 to 02:14): 6 passed, 0 failed.
