R55 to R58: the release build, release runs, hand-off and further DRC draws
============================================================================

No design, flow or constraint changed in these runs. They judge the four
signed-off databases (frozen lane R48, frozen top R52, lane ECO R53, top ECO
R54) once more, by make, from a checkout of commit d96aa1a laid out afresh
(``git status`` clean), with the build folder of R48 to R54 kept. Figures
are from the make log, ``build/signoff/*/report.json`` and
``build/handoff``.

R55: ``make signoff``
---------------------

``make signoff`` ran from 00:20 to 02:05 and ended with
``signoff: 14 passed, 1 failed``. Make rebuilt only what the content of its
inputs called for:

- The lane's global route ran again (25 minutes, 6 threads): its stage hash
  had been written when ``flow/global_route.tcl`` gained the hold repair
  after the last slew repair (R51), and the database it had was older. The
  new ``7_grt.odb`` is byte for byte the one the routed lane was built on
  (SHA-256 ``7a5a9af4...``, as recorded in ``build/lane/8_route.hash``), so
  no later lane stage ran. The lane's global route ended at setup +12.8 ps
  and hold +10.0 ps at FF, as before, and the new hold step did nothing.
- The GDS of both ECO levels was streamed again, since their databases had
  been written again (identical routing) after the GDS, and the top ECO's
  own views (LEF, Liberty at SS, TT and FF) were written for the first time.
- ``make handoff`` gathered 44 files (the rule of that commit, without the
  databases; see R58).

Then the four whole sign-off runs with ``--record``, in the order that
``levels`` needs, and the own checks:

==================  ================  ===================  ========================
run                 verdict           setup SS / hold FF   other
==================  ================  ===================  ========================
``peq_lane``        PASS, 28 passed   +29.5 ps / +7.2 ps   IR 0.47%
``peq_lane_eco``    PASS, 29 passed   +9.0 ps / +5.5 ps    IR 0.47%, equiv, frozen
``peq_top``         PASS, 30 passed   +32.8 ps / +3.1 ps   IR 2.18%, port skew 43.7 ps
``peq_top_eco``     PASS, 31 passed   +17.5 ps / +6.4 ps   IR 2.24%, port skew 49.9 ps
==================  ================  ===================  ========================

Every recorded figure equals the one ``runs/signoff.csv`` held, so the
records left the file unchanged. The port registers' skew of the top ECO is
48.6 ps at SS, 49.7 ps at TT and 49.9 ps at FF against 50 ps at each
corner; the frozen top's is 43.7, 41.9 and 40.4 ps. Earlier records gave
only the SS figure.

Own checks: ``check-flat`` (func +32.8 ps setup at SS and +2.4 ps hold at FF,
shift +673.7 ps and +2.4 ps), ``check-ir`` (2.65% VDD, 2.59% VSS),
``check-targets``, ``check-scan-lane`` (4 chains), ``check-scan-top``
(17 chains), ``check-kit-update``, ``check-kit-views``, ``check-flat-eco``
(func +10.1 ps and +5.5 ps, shift +631.6 ps and +5.5 ps), ``check-ir-eco``
(2.71%, 2.63%) and ``check-kit-eco`` pass. ``check-targets-eco`` fails on
the lane's utilization, 58.2% against 52% to 56% (``tb/pending`` row
``check_targets_eco``); its SLVT shares are 8.4% (lane), 3.0% (top) and
7.7% in all.

R56: release runs
-----------------

``signoff run ... --release``, each with its own ``--out``
(``build/signoff/release_NAME``). The tool refuses ``--release`` together
with ``--record``.

==================  =================================================  =======================
run                 when and how                                       verdict
==================  =================================================  =======================
``peq_lane``        after R55 and nine lane DRC draws, 3 cores         SIGNOFF PASS, 29 passed
``peq_lane_eco``    after R55 and nine lane DRC draws, 3 cores         SIGNOFF PASS, 30 passed
``peq_top``         beside R55, after its lane run, 4 cores            SIGNOFF PASS, 31 passed
``peq_top_eco``     beside R55, after its lane ECO run, 4 cores        SIGNOFF PASS, 32 passed
==================  =================================================  =======================

Each release run passed one check more than its ``--record`` run: its
``record`` check compared the run's figures with ``runs/signoff.csv`` and
passed (17 items at a lane, 18 at a top). The two lane runs started once the hand-off rule of
commit 8b2f732 was in the checkout; that commit changes nothing that
sign-off reads.

R57: further DRC draws
----------------------

Sign-off's DRC runs the kit's deck on a draw of 10 um windows: 36 of the
lane's 136, 133 of the top's 665. ``signoff run --only drc --seed N`` draws
others. These draws ran on the same GDS files as R55:

==================  =========================  ====================  ==========================
configuration       draws                      DRC                   distinct windows reached
==================  =========================  ====================  ==========================
``peq_lane``        R55's and seeds 1 to 20    0 violations in 21    at least 129 of 136
``peq_lane_eco``    R55's and seeds 1 to 20    0 violations in 21    at least 129 of 136
``peq_top``         R55's and seeds 1 to 5     0 violations in 6     at least 329 of 665
``peq_top_eco``     R55's and seeds 1 to 5     0 violations in 6     at least 330 of 665
==================  =========================  ====================  ==========================

A lane draw took about 400 s of DRC at 3 cores, a top draw about 1,700 s
at 4 cores. The draws ran by the command lines of ``make drc-draws`` from a
shell loop, before the target was committed; ``make drc-windows`` with the
same seeds counted them.

Every draw ended with 0 violations; the markers of the rules that stock
blocks break too are not judged. ``checks/drc_windows.py`` keys each window
by the shape count and extent of each of its layers, which are the same in
every draw of one window, so two draws of a window never count twice and
the counts are lower bounds. The last eight lane seeds added only 3
windows, fewer than even draws would give: the draw may favour some
windows, or two windows may share a key; which of the two was not found.
The windows that no draw reached were not checked.

R58: the hand-off
-----------------

The hand-off now carries each design's routed database (OpenDB and DEF)
besides its GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC
of both modes, and the update script with its outputs. The manifest of
R55's hand-off listed ``MANIFEST.sha256`` itself (with the checksum of an
empty file), because the file was created while ``find`` ran; the list is
now made first. ``make handoff`` at commit 8b2f732 gathered 52 files,
1,785,558,541 bytes, from the same build folder (no stage ran), and
``make handoff-record`` wrote their sizes and checksums to
``runs/handoff_manifest.txt``. ``sha256sum -c`` over the folder passed.
``make handoff-record`` stopped, as it must, on a manifest pair with one
line removed from the checksums ("the manifests list different files") and
on a folder without manifests.
