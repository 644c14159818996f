Design review
=============

Findings DR-01 to DR-12 are those of the plan's design review, made
before design work from the requirements and the plan alone. Each finding
below has a failing case, and the plan and this
specification carry its fix. Findings DR-13 onward were raised while the
specification, the model and the first synthesis were written, and were
handled the same way. Findings DR-27 onward come from reading the first
pass's routed databases and sign-off runs (R32 to R38), each traced to the
flow script that caused it (``runs/r13_closure_causes.rst``), and DR-45
onward from builds of the whole design from an empty build folder
(``runs/r17_builds_from_empty.rst``, ``runs/r18_release_1_0_1.rst``,
``runs/r19_release_1_0_1_build.rst``).

Bench runs are those of ``tb/peq_tb.sv`` (``+test=NAME``). The state of
each covering test or run is kept in the README's results table and in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - DP-QPSK locks a quarter turn off: per 32 symbols, 31 decision terms
       pull toward the false lock and one pilot term away, so the loop
       rests near 88 degrees. A half turn or a polarization swap is never
       left.
     - Pilot report from the pilot lane (quarter turn per polarization,
       swap), run counters in the top, and an angle step after
       ``AMB_COUNT`` equal reports. Step counts readable in ``AMB_STEPS``.
     - bench run ``slips`` (quarter turn, half turn, swap)
   * - DR-02
     - high
     - A fixed rotation is cancelled by the tracker, after which the error
       is noise and nothing moves it into the FIR. Later drift carries the
       angles to a singular point.
     - SOP angles leak toward the centre of the regular range; the phase
       wraps without a leak.
     - bench run ``rotation``
   * - DR-03
     - high
     - A core reset zeroes the FIFO read pointer while the link side still
       sees room; a link reset makes the write pointer jump and replays
       stale words; a reset in mid-packet leaves the decoder in a frame.
     - A link reset clears both ends of both FIFOs and the decoder, and
       the ``cfg_clk`` ends stay in reset until the ``clk`` side has seen
       it. A core reset clears the decoder only (DR-24). Bit 31 marks
       headers; words outside a packet are dropped.
     - bench runs ``core_reset``, ``link_reset``, ``config``
   * - DR-04
     - medium
     - The top leaves reset two edges before the lanes, so a sample in the
       first cycle after reset is taken by the top and dropped by a lane.
       Banks behind a clock gate whose enable is in reset never see their
       reset.
     - Equal reset stages in the top and the lanes. The clock-gate
       wrapper holds the gate open during reset.
     - bench run ``core_reset``; four-state reset simulation
       (``make check-reset``)
   * - DR-05
     - medium
     - The tap engine reads unwritten 32x46 words after reset and
       broadcasts them, so every tap becomes unknown.
     - The engine writes the initial taps to all 32 words before the round
       robin starts; lane registers reset to the same values. Pilot
       substitution is off until enabled.
     - four-state reset simulation (``make check-reset``); gate-level
       runs: sign-off ``gatesim``, the listed bench runs on the
       synthesized and the routed netlists from four register start
       states (R86b, R89b)
   * - DR-06
     - medium
     - The lane's projection is the gradient of half the squared error,
       not of the norm in equation (4) of the tracking paper, so the
       paper's step sizes do not apply.
     - The specification defines the cost, states the difference and
       derives the step sizes for it and for the loop delay.
     - bench run ``tracking``
   * - DR-07
     - high
     - A Jacobian stage with 12x10 products, a two- or three-term sum and
       a shift needs about 1.0 to 1.1 ns at SS.
     - Two cycles for the Jacobian, table address and read in one cycle,
       the loop at 14 of 15 cycles with register-to-register crossings.
       Placement then showed the table stage too long as well (DR-19).
     - placed timing at SS by stage, ``runs/``
   * - DR-08
     - medium
     - 18 of the 30 banned xp33 gate types exist in no other drive and 6
       only in wider ones, so swapping and resizing leave banned cells.
     - A fixed decomposition table in the ECO, run before timing repair;
       the count of each type recorded at freeze.
     - ECO banned-cell check (``make check-kit-eco``: 0 in both
       levels, R82 and R89); counts at freeze from
       ``make check-targets`` on R19 and R22: 149,935 xp33 gates and 268
       SLVT flip-flops in all; on R32 and R34, 149,721 and 320
   * - DR-09
     - medium
     - A lane sized to exactly 54% has no room for the ECO's swaps and
       repair buffers.
     - Utilization held to 54 +- 2 points, the frozen lane at about 53%.
       The first outline (75.6 um tall) gave 50.4% after global routing,
       so the lane is now 71.28 um tall.
     - ``make check-targets`` on the routed lane: 53.6% (R19), 53.7%
       (R32); lane runs in ``runs/``
   * - DR-10
     - medium
     - About 400 east-west nets cross the band near the tracker, more than
       a 24 um band's M6 tracks, and M7 runs north-south. The first global
       route of the top overflowed 30,161 times around the tracker, mostly
       on the 80-bit matrix to the four lanes.
     - The lanes route signals on M2 to M5 and leave M6 between their
       supply straps to the top, which runs east-west buses there over
       the lanes. The band is 40.5 um and the 32x46 register file stands
       in the column, so that the tracker has the band's centre.
     - top global route runs in ``runs/`` (R10: overflow 4,402 before any
       congestion iteration with M6 open; R18: no overflow after 6
       iterations with the 40.5 um band, setup and hold met after repair;
       R34 routed with 2 router markers, setup and hold met at sign-off
       in R36)
   * - DR-11
     - medium
     - A top fed at one point per bump reads about 2.7% of drop, over a
       2% share.
     - 0.5% to the lane and 2.5% to the top; each bump fed over its pad's
       footprint.
     - sign-off IR at each level and the sum of both (``make
       check-ir``). Lane: 0.81% on VDD and 0.71% on VSS (R35 on R32; R21
       read 1.86% and 1.54%), its register files at 0.47% with M5 straps
       of their own, the worst cells beside them; open in ``tb/pending``
       (``peq_lane:ir``). Top, fed from the bumps over the M8/M9 mesh
       (``signoff/peq_top.bumps.toml``, plan "Power"): 2.48% on VDD and
       2.65% on VSS (R36 on R34; R26 fed at the die's edges: 4.10% and
       4.23%), worst at the tap register file in the column
       (``peq_top:ir``). Sum 3.29% and 3.36% against 3%, open
       (``ir_sum``)
   * - DR-12
     - low
     - TAPS chosen from the synthesized count misses the placed size by
       about half a TAPS step.
     - TAPS chosen from the first placed lane.
     - ``runs/`` record of the counts and the choice
   * - DR-13
     - high
     - The ZYZ Euler form's regular range is centred on a 45 degree mixing
       matrix. With identity initial taps and the angles at the centre,
       every output would be mixed, and a clean channel would drive theta
       to the singular point at 0.
     - The FIR output passes through the fixed rotation
       ``[[1, 1], [-1, 1]]`` and the tables carry ``1/sqrt(2)``, so the
       centre is the identity.
     - bench run ``workload`` (bit-exact, 4x gain at the centre)
   * - DR-14
     - high
     - In DP-QPSK every decision is a quarter-turn rotation of every
       pilot, so a detector that only asks for a rotation always reports
       one and never sees a polarization swap.
     - Two reports (direct and swapped) with their own run counters; a
       direct report of no rotation clears both.
     - bench run ``slips`` (swap case)
   * - DR-15
     - medium
     - After a step, two pilots are in flight during the 14-cycle loop and
       still show the old ambiguity. A run length below 3 steps twice.
     - ``AMB_COUNT`` must be 3 or more (8 after reset), stated in the
       specification.
     - bench run ``slips`` (one step per slip in ``AMB_STEPS``)
   * - DR-16
     - low
     - A frequency offset leaves a steady phase error in the first-order
       phase loop, which the FIR integrates as a common tap rotation.
     - None in this block: the offset is removed upstream, as the
       specification states.
     - not covered; listed as a limitation
   * - DR-17
     - medium
     - The pilot RAM's read data is unknown in every cycle except the one
       after a read, so a sequencer that samples it later passes X to the
       lanes.
     - The sequencer captures the read data only in the cycle after its
       read.
     - bench runs ``slips`` and ``collisions``; gate-level runs (not yet
       run)
   * - DR-18
     - low
     - Decision-directed acquisition of DP-16QAM from a large rotation is
       not assured.
     - None: the DP-16QAM case is expected to start near lock (after
       DP-QPSK acquisition or training); stated here.
     - bench run ``fullscale`` starts DP-16QAM near lock
   * - DR-19
     - high
     - At global placement of the top, the three-angle table address sum
       and the 1024-entry sine and cosine table in one cycle measured about
       1.8 ns at the slow corner.
     - The address sums are registered before the tables, using the loop's
       spare cycle. The loop is 15 cycles, the requirements' limit.
     - bench run ``workload`` (``FIGURE tracker_loop_cycles`` 15); top
       placement, ``runs/``
   * - DR-20
     - high
     - ``cfg_out_data`` was read combinationally from storage written on
       ``clk``, so the port's 1.1 ns output budget lay on a crossing that
       is bounded at 1.0 ns: 497 ps short whatever the layout.
     - Each link FIFO has a head register in its reading domain, so every
       crossing path ends on a register and the ports leave registers.
     - top placement and ``signoff run --early``, ``runs/``
   * - DR-21
     - low
     - In DP-QPSK the two halves of a pilot are always rotations of each
       other. Under a polarization swap whose quarter turns sum to 0 mod 4,
       a pilot with ``Q_Y = j^kY' Q_X`` gives a direct report of no
       rotation, which clears both run counters (rule 1), so the swap is
       stepped only after a run of other pilots. One such swap took 54
       pilots with random pilots.
     - None in the detector: rule 1 is what keeps a correct lock from ever
       stepping a swap. A pilot table whose halves are not equal lowers
       the chance; stated here for the table's author.
     - bench run ``slips`` (pilots with unequal halves)
   * - DR-22
     - high
     - With X a quarter turn off and Y correct, the correction
       ``diag(-j, 1)`` has determinant ``-j``. The SOP rotations have
       determinant 1, so the carrier must move by an odd multiple of
       ``pi/4``; steps of ``pi/2`` alone would move the error from X to Y
       and back without end. This holds for the 16 of 32 false locks whose
       turns differ by an odd number.
     - Already handled: the step is a multiplication on the matrix's
       output side. It subtracts ``(kX + kY) pi/4`` from ``phi`` and
       ``(kX - kY) pi/4`` from ``psi``, which turns X by ``-kX`` and Y by
       ``-kY`` quarter turns, and swaps after that for a swap report.
       Repeated steps left ``psi`` and ``chi`` far from the centre, which
       the fold toward ``[-pi/2, pi/2)`` now prevents (plan, Update).
     - bench run ``slips``: all 32 false locks from a settled lock, then
       31 in a row, each back on the transmitted symbols
   * - DR-23
     - high
     - With DP-QPSK pilots any point is a quarter turn of any other, so one
       pilot cannot tell a swap from two opposite turns, and a detector
       that prefers "no swap" never sees a run of equal reports.
     - Already handled: the lane reports both readings and the top keeps a
       run counter for each; a swap is stepped from the reading that stays
       constant over differing pilots. Rule 1 makes some swaps slower
       (DR-21).
     - bench run ``slips``: the 16 swapped locks with random DP-QPSK
       pilots, 9 to 50 pilots
   * - DR-24
     - high
     - A ``rst_n`` pulse between two ``cfg_clk`` edges cleared the core's
       FIFO ends but not the link's, and a long reset starting just after
       a ``cfg_clk`` edge left ``cfg_in_ready`` high for a few edges while
       the core was in reset, so accepted words were lost.
     - Fixed: a core reset clears the decoder but neither FIFO, so an
       accepted word waits and is decoded after the reset. The reset is
       sent to ``cfg_clk`` as a request held at least six ``clk`` cycles,
       which drops ``cfg_in_ready``. Only a link reset clears the FIFOs.
     - bench run ``core_reset`` (a 2.1 ns pulse between ``cfg_clk`` edges
       with responses queued, 16 resets in a word stream)
   * - DR-25
     - medium
     - A fast turn of 90 degrees about the middle axis takes ``theta`` to a
       singular point, and a turn about the remaining axis then gives no
       gradient to any SOP angle, while the leak is slower than the FIR.
       With the taps held (``CONTROL`` = 0xA) and ``LEAK_SHIFT`` = 0, a
       turn about Stokes axis 3 at 2e-5 rad per cycle from ``theta``
       within 0.2 degrees of 0 read up to 36.7 LSB rms with wrong symbols.
     - Fixed (commit 9453d53): ``psi`` and ``chi`` step by the inverse of
       their part of the Jacobian, with the cosecant clamped at 16 (plan,
       Cost and gradient and Update), so every generator direction has
       the same loop gain; the loop keeps its 15 cycles and its stage
       widths.
     - bench runs ``singular`` (``make bench-singular``; worst 3.23 LSB,
       no wrong symbol, over channel offsets of 0.0001 to 0.004 rad) and
       ``turns`` (2.97 LSB), both outside the listed runs; both fail on
       the RTL before the fix (R83, R85)
   * - DR-26
     - high
     - The 5-bit pilot phase chose the symbol but not the table word, and
       the sample port has no frame marker, so a stream that met the
       sequencer at pilot 100 stayed 100 words off and a false lock stayed.
     - Fixed: ``PILOT_PHASE`` is 13 bits, the symbol count at which table
       word 0 arrives, and can be written in traffic with a stated first
       group.
     - bench run ``pilots`` (a stream that starts at word 100, a phase
       three words late as a negative control, writes in traffic)
   * - DR-27
     - high
     - The routed lane missed setup by 11.5 ps at one input
       (``trk_matrix[43]``): its port buffer was an HB3xp67 delay cell
       driving the whole wire. ``buffer_ports`` had taken that cell for
       163 of the lane's 202 inputs.
     - Port buffers named (``BUFx2_ASAP7_75t_L``); hold delay is left to
       repair, which puts it between the port and the buffer. Delay cells
       that repair cannot place are inserted outside the incremental
       global route, where ``insert_buffer`` stopped the tool.
     - lane R40 and its sign-off (``runs/r13_closure_causes.rst``,
       ``runs/r14_closure_second_round.rst``); ``port_delay_cells`` in the stage
       reports
   * - DR-28
     - high
     - The lane's static drop was 0.81% on VDD against its 0.5% share, at
       cells west and east of the register files, whose halo cut the core's
       M5 strap pairs and left the rails there fed from one side.
     - Register-file pair moved (``macro_pair_x`` 0.262) so that the core's
       strap pairs at 32.7 and 54.3 um run beside the halos.
     - lane R40 sign-off ``ir``; ``make check-ir``
   * - DR-29
     - medium
     - 4 M1 markers at A2O1A1Ixp33 cells: the pin access took an M2 track
       on pin C's lower end, whose via enclosure stands 18 nm from the Y pin.
     - ``detailed_route -via_in_pin_bottom_layer M1
       -via_in_pin_top_layer M1``.
     - lane R40 sign-off ``routing`` and ``drc``
   * - DR-30
     - high
     - 32,031 V4 spacing markers in the top's rail-to-M7 via stacks, whose
       V4 cuts stood on the 48 nm M5 track pitch.
     - ``rail_stack_ongrid {M3 M4 M6}`` (``flow/top.tcl``): V4 cut gaps
       34 nm or more.
     - R41's power grid (cut gaps); the top's whole-die ``drc``
   * - DR-31
     - medium
     - 4 M5.AUX.3 markers (M5 bends) at x 167.87 um: the power grid
       generator adds a 32 nm VDD M7 stripe between the north-west lane and
       the pilot RAM, whose one-cut rail stacks carry M5 fill of two widths.
     - The stripes feed rails that no VDD strap reached: a 1.13 um row
       strip beside the pilot RAM and a rail cut by the RAM's keep-out.
       Rows under 2 um are left out and macro keep-outs end 60 nm or more
       from a rail (``flow/floorplan.tcl``, ``row_min_width``).
     - R45 (no M7 supply shape under the strap width); the top's whole-die
       ``drc``
   * - DR-32
     - high
     - The top's tap register file read 18.6 mV on VSS (2.65% against the
       top's 2.5%), under one M7 strap of each supply with M5 and M6 at
       2.16 um.
     - M5 and M6 over the top's SRAMs at 1.08 um (``macro_m5_straps``,
       ``macro_m6_straps`` in ``flow/top.tcl``).
     - the top's sign-off ``ir``; ``make check-ir``
   * - DR-33
     - medium
     - Three slew pins in the top's tracker matrix came out at 0.320 to
       0.340 ns after detailed routing, over global-route estimates that
       had passed with 25% margin.
     - Repair margins per level; the top takes 30% at placement and 40% at
       global route.
     - the top's sign-off ``electrical``
   * - DR-34
     - high
     - The top's scan stitch moved the 16 lanes' ``scan_in`` pins off the
       nets that the RTL gives them, which ``equiv`` and ``rtl`` cannot
       declare, since ``[[inserted]]`` names only the level's own ports.
     - The stitch starts each chain's top segment at the lane's
       ``scan_out`` pin and ends it at the top's ``scan_out`` port; the
       lane ``scan_out`` nets are renamed. No RTL change: the RTL already
       joins the lanes' chain ends to the top's ports.
     - R41 (``--only equiv,rtl`` on its global-route database: both pass);
       ``make check-scan-top`` (R41: all 17 chains shift); the top's
       sign-off
   * - DR-35
     - medium
     - The last fixes on a routed database were a trial outside the flow,
       and a new router session on a routed lane started from 107 markers.
     - ``flow/eco.tcl`` is the ``8_eco`` make stage: it measures, and only
       when slew, capacitance, setup or hold misses mends from the database
       as routed, keeping the guides and rerouting only touched and marked
       nets (and nets whose pins lose their access point); markers before
       and after in ``reports/8_eco.txt``. Markers alone start no new router
       session.
     - R42 (the stage on R32) and every make build since
   * - DR-36
     - medium
     - The kit update adds 12% capacitance on M1 to M5 and bans xp33 and
       SLVT sequential cells: under it the frozen lane reads -26.2 ps and
       the top -16.1 ps before any swap.
     - ``flow/kit_update.py`` derives the lists and the scaled RC from the
       kit; the ECO repairs with the scaled RC and allowed cells only.
     - R39 (``runs/r12_kit_update_trial.rst``); the kit-update ECO's
       sign-off
   * - DR-37
     - high
     - Setup repair after the tree swapped a clock branch (three buffers
       and a clock gate) to SLVT, which moved its registers' capture
       earlier against the port budget: -2.4 ps at an input through hold
       cells that then had 52 ps of hold slack.
     - The tree's buffers are ``dont_touch`` and clock gates ``dont_use``
       for repair after the tree stage (``flow/cts.tcl``,
       ``flow/platform.tcl``).
     - R44, R47 (``runs/r14_closure_second_round.rst``)
   * - DR-38
     - high
     - ``global_connect`` passes over ``dont_touch`` cells, so the tree's
       buffers reached the final lane without supply connections.
     - The buffers join the supplies before they are made ``dont_touch``.
     - lane sign-off ``grid`` and ``ir`` (R47 failed, R48)
   * - DR-39
     - medium
     - A branch point over a register file left a buffer 24 um from its
       nine flip-flops on the far side of it: 72.7 ps of clock slew at TT
       against 60 ps.
     - Buffers that drive only sinks are moved to the sinks' centre when
       they stand more than 10 um from it.
     - lane sign-off ``clocks`` (R47 failed, R48)
   * - DR-40
     - medium
     - At the top the tree builder places branch buffers away from their
       loads, ahead of its delay buffers, to balance the lanes' insertion
       delays. Moving them to their loads raised the port registers' skew
       to 55.6 ps at SS against 50 ps.
     - The top keeps its buffers where the builder puts them
       (``sink_buffer_distance 0``); the lane keeps the move.
     - top sign-off ``clocks`` (R49 failed; ``tb/pending`` row
       ``peq_top:clocks`` until the top is rebuilt)
   * - DR-41
     - medium
     - With each ``scan_in[4l+c]`` joined straight to lane ``l``'s chain,
       the functional mode's 500 ps budget on the scan ports, the wire to a
       far lane and the lane's path to its first flip-flop missed by
       67.4 ps in flat timing, though the top alone passed.
     - The scan ports' budget in the functional mode is 200 ps
       (``constraints/peq_top.func.sdc``, ``signoff/peq_top.toml``).
     - ``make check-flat`` (R48 with R49 failed; ``tb/pending`` row
       ``check_flat`` until the top is rebuilt)
   * - DR-42
     - medium
     - The global route stage repairs slew and capacitance once more after
       its timing rounds, and the legalization that follows moved a scan
       input of the top behind the sample clock's late leaf from +10.1 ps
       to -9.3 ps of hold at FF (-10.4 ps once extracted), where no later
       stage repairs it unless the routed ECO's new router session
       succeeds.
     - Hold is repaired once more after that last slew repair whenever it
       misses (``flow/global_route.tcl``).
     - R51 failed, R52 (``runs/r15_top_closure_and_kit_eco.rst``)
   * - DR-43
     - high
     - A router session that stops on a pin without an access point
       (DRT-1231) and routes again in the same session stayed at its
       markers to the last iteration (R51: 217; R53's first ECO route:
       1,395). The routed ECO stage also looked up the marked nets by the
       report's names, which lack the database's escapes, and so never
       routed them again.
     - The routed ECO lists the pins' nets and stops, and the next
       session (up to three) routes them again from the routed database.
       Marked nets are found under either spelling, and router markers
       alone start a mend (``flow/eco.tcl``). The kit-update ECO routes
       every signal net again from its new guides (``flow/kit_eco.tcl``).
     - R52, R53 (``runs/r15_top_closure_and_kit_eco.rst``)
   * - DR-44
     - medium
     - The kit update's twins for NAND3, NOR3, NOR2, AOI31, OAI31 and
       O2A1O1I are wider than the banned xp33 cells, so the lane's ECO
       adds about 500 um2 of cells in the kept outline: 58.2% utilization
       against the 52% to 56% window. With every cell at its narrowest
       allowed size (161 um2 less) it would still be 56.8%. The lane of
       the current RTL reads 57.4% after its ECO (frozen 53.3%).
     - None within the kept outline, which the requirements fix. The
       figure stands in ``tb/pending``.
     - ``make check-targets-eco`` (R53; R82: 57.4%, failing as listed)
   * - DR-45
     - high
     - Two builds of the top from an empty folder, from the same placement
       database, gave different tree-stage databases: the mirroring after
       the legalization, in the same session, flipped 16,911 cells in one
       and 16,910 in the other (``u_tracker/_11316_`` S or FS), and the
       builds ended at 38,244 and 38,219 cells. Release 1.0's top came from
       one outcome, the build it was judged by from the other.
     - The placement and tree stages mirror in a session of their own on
       the written database (``flow/place_mirror.tcl``,
       ``flow/cts_mirror.tcl``); the lane's databases are unchanged.
     - R61: folders B and C give the same checksums through the global
       route (``runs/r17_builds_from_empty.rst``); R66: two builds of
       commit 1d93021 from empty folders give the same top netlist, DEF
       and database through the final stage, their SPEF and GDS differing
       only in date fields (``runs/r18_release_1_0_1.rst``)
   * - DR-46
     - high
     - The top's last router markers were shorts on M3 to a rail-to-M7 via
       stack (R49, R51, R52, and the top ECO of release 1.0 built from an
       empty folder, which failed sign-off on it): a net with pins on both
       sides of the stack's rail within its 0.526 um of closed M3 columns.
       The kit-update ECO routed every net again and had no mend.
     - Cells leave the columns of each stack that a net crosses, one row
       either side, before the frozen top's detailed route and after the
       kit-update ECO's repair (``flow/stacks.tcl``, top hooks); the
       kit-update ECO's route mends a short to a stack that is left.
     - R62, R63 (``runs/r17_builds_from_empty.rst``): R63's route still
       ended with one such short, on a pin 43 nm out of the columns, which
       the keep-out's rule did not count (DR-48); R65
       (``runs/r18_release_1_0_1.rst``): with the rule of DR-48 and DR-49,
       the frozen top's route and the top ECO's route ended with 0 markers and
       no short, and neither reached a mend; the top ECO's sign-off fails
       on another item (DR-52)
   * - DR-47
     - medium
     - Stage hashes list the inputs' paths, so a build folder with another
       path runs every stage after synthesis again; the GDS rules go by
       date, so a fresh checkout streams the GDS again, with new date
       fields; two make calls in one build folder wrote the same stage
       hash at once (``2_floorplan.hash.new``) and one of them stopped;
       the global placement read ``synchronizers.txt`` without listing
       it.
     - The synchronizers' file is an input of the global placement's hash.
       The others stand: builds of another path run from a clone whose
       ``build`` link names its own folder, and make runs one call per
       build folder.
     - R59, R61
   * - DR-48
     - high
     - The keep-out counted a stack crossing only where both pins lay
       wholly within the landing's columns. R63's short came from an
       output pin that reached 43 nm out of them: counted by overlap, the
       same global route holds 2,173 crossings, not 1,267.
     - A pin counts where its extent overlaps the columns
       (``stack_crossings`` in ``flow/stack_keepout.tcl``).
     - R64 (``runs/r17_builds_from_empty.rst``): the rule counts R63's
       short net; R65 and R66: 2,178 crossings on the top's global route,
       0 after the keep-out, and a detailed route with 0 markers
   * - DR-49
     - medium
     - The keep-out moved every cell of a crossed landing's zones and let
       them land anywhere, also under other landings: by the overlap rule
       2,178 crossings left 499, 105 and 35 after three rounds, with 6,524
       cells moved and setup at SS -7.7 ps after a full global route.
     - Only the cells on one side of each crossing (the side with fewer)
       move, and their legalization has blockages over every landing's
       zones (``stack_keepout``).
     - R64: 0 crossings after one round, 1,804 cells moved, setup +6.5 ps
       at SS after a full global route (+9.7 ps without the keep-out);
       R65: the same counts through make
   * - DR-50
     - medium
     - Each top stage's hash listed every top hook, so that an edit to the
       detailed route's hook ran the floorplan, placement and tree again.
     - A stage's hash lists only the hook that its own script runs (the
       second argument of ``SETTINGS`` and ``KIT_SETTINGS`` in the
       Makefile); the lane's hashes keep their content.
     - Makefile, commit 1d93021; the lane's stages of R65 equal R59's
   * - DR-51
     - medium
     - The kit-update ECO's mend of a short to a stack or inside a macro's
       outline has no next session after a pin without an access point
       (DRT-1231), which stopped the frozen top's mend in R51 and R63 and
       which the frozen levels' routed ECO meets with a second session.
       Since commit ca1c94b the mend is a session of its own after the
       route, so a changed mend starts again from ``kit_route.odb``, but
       a DRT-1231 in it still stops the stage.
     - None yet: listed. With the keep-out, the mend is not reached when
       the route leaves no short.
     - R78 (``runs/r21_eco_signed_off.rst``): the lane's mend reached and
       ended with 0 markers, no DRT-1231; no run has met a DRT-1231 in
       the kit-update mend; listed
   * - DR-52
     - high
     - The kit-update ECO routes every net again, the clock tree's nets
       too. In R65 one leaf net that clocks port registers
       (``clknet_leaf_5_u_input_stage.sample_clk``) came out 103.5 um long
       against the frozen top's 59.7 um, and with the scaled rules the
       port registers' skew at SS rose from 40.8 ps to 53.0 ps against
       50 ps (``_7129_``); release 1.0's top ECO (R54) had stood at
       49.9 ps at FF.
     - The top's kit-repair hook (``flow/hooks/top.kit_repair.tcl``)
       gives each clock net whose pins, masters and places are unchanged
       its routed database's guides back (371 of 416 nets, R67): the leaf
       net then loads 16.7 fF against R65's 22.9 fF, and the skew reads
       50.3 ps at SS. The rest is the scaled rules on a branch that stood
       40.8 ps late in the frozen top: the 216 registers behind the sample
       clock's gate. The hook takes that gate's clock from the input of
       the last of its five balancing buffers (R68: 39.7 ps at SS,
       33.9 ps at TT, 34.2 ps at FF).
     - R67 and R68 (``runs/r19_release_1_0_1_build.rst``), sign-off
       ``clocks`` and ``slack`` on each; R69, the whole sign-off of the
       release build
   * - DR-53
     - medium
     - The delay cells for hold misses that repair leaves
       (``insert_hold_delays`` in ``flow/global_route.tcl``, HOLD DELAYS in
       ``flow/kit_eco.tcl``) skip an endpoint with under 100 ps of setup,
       but compare the slack, which OpenSTA reports in ps, with
       ``100e-12``: the rule admits any endpoint with positive setup. Seen
       in the top ECO's hook, whose own rule reads 858 ps of setup on
       ``_6916_/SI``.
     - Fixed (commit e20cab7): both rules compare with 100 ps. No build
       of R65 to R69 inserted a delay cell there (``hold delay cells 0``
       and ``hold_delay_cells 0`` in every log); the lane's global route
       of R74 did, and read setup -151.6 ps before the fix.
     - R74 (``runs/r20_fir_and_acquisition.rst``): the lane's global
       route at 7183e65 and at e20cab7 (6 cells, each on an endpoint with
       100 ps of setup or more)
   * - DR-54
     - medium
     - The top ECO's hook moves the sample clock's branch and gives delay
       cells only where the global route's estimate reads under 15 ps of
       hold. That estimate read the branch's scan paths above 15 ps, and
       the extracted database gives the top ECO's worst hold on one of
       them: +1.7 ps at FF, +3.0 ps at SS (``_6961_/QN`` to
       ``u_tracker/u_matrix/_14412_/SI``), and +1.1 ps at FF in flat
       timing (``make check-flat-eco``, R69). The edit also rests on the
       estimator's state: made while it watches the database, it stops
       the next repair (EST-0104), so the hook edits between a repair and
       the next estimate; a tool that changes this stops the stage rather
       than passing it.
     - None beyond the hook's rule: listed, with the hold figure of each
       sign-off run.
     - R68 and R69 (``runs/r19_release_1_0_1_build.rst``): sign-off
       ``slack``, hold/func/FF; for the current top ECO, whose hook moved
       the branch with 7 delay cells, R97 (+5.0 ps at FF, on a path
       outside the branch, ``runs/r24_kit_hold_slew.rst``)
   * - DR-55
     - high
     - The FIR's registers were sized from a complex product component of
       at most 32736, which holds for the real part only: the imaginary
       part of (-512-512j)(-32-32j) is +32768. It wrapped to -32768 in the
       16-bit product register, and the branch sums were one bit short
       with every term at that corner, so ``y_X`` read (0, -128) where
       (0, 127) is due.
     - Fixed: products take 17 bits and branch sums
       ``17 + clog2(TAPS)`` (``rtl/peq_lane_fir.sv``); the model's FIR is
       exact integer arithmetic and had no such sizing.
     - bench run ``fullscale``: case A (the XX centre tap alone at
       (-512, -512) on samples (-32, -32)) and case B (every tap and
       sample at the corner), each checked against the expected symbols;
       both fail on the RTL before the fix
   * - DR-56
     - high
     - DP-QPSK through a static state of polarization far from the
       identity was often never acquired from reset: the tracker and the
       taps adapt on decisions from the first symbol, most decisions start
       wrong, and both settle where the decisions agree with a wrong
       matrix; one pilot in 32 cannot pull them out, and the ambiguity
       steps undo only quarter turns and swaps. 8 of 24 random states
       failed in 40,000 cycles.
     - Fixed: enabling pilots starts an acquisition of 256 pilot symbols
       in which the tracker takes the pilot lane's projections alone with
       a step shift of 1 and no leak, the ambiguity detector rests and the
       taps hold (plan, Acquisition); the decision-directed loops take
       over after it.
     - bench run ``pilots``: 15 static states, among them the three that
       failed and three reflections, each with no symbol error in the
       6,000 cycles after its acquisition; the same states fail on the RTL
       before the fix. Held for 40,000 cycles with
       ``+acquisition_hold=40000`` outside the listed runs (R71)
   * - DR-57
     - high
     - The tree builder moves each clock gate to the centre of its output
       net. In the lane laid out for the RTL of DR-55 and DR-56, that took
       the window gate 30 um from its enable logic, whose input is the
       ``win_valid`` port under the 700 ps port budget, and the gating
       check at a gate clocked about 130 ps before the registers' mean
       read -52.5 ps at global route (R72), out of repair's reach. Gates
       put back after the build made the gated branches late (R73: port
       registers 76.6 ps from the mean at SS), and gates held in place
       through the build left the window gate's branch about 150 ps late
       at FF (R74).
     - Fixed (commit 148a8f6): ``win_valid`` is the only lane input
       without a register behind it, and its partition budget is 600 ps on
       the top's side and 400 ps in the lane (``constraints/peq_lane.func.sdc``,
       the lane's sign-off port entries); the top times the whole crossing
       against the lane's views. The tree stage is as before.
     - R75: the lane's global route +12.1 ps, sign-off setup +35.5 ps and
       ``clocks`` passing (``runs/r20_fir_and_acquisition.rst``)
   * - DR-58
     - high
     - The lane's kit-update ECO of R75 routed
       ``u_window_delay.read_address[5]`` into a short with VSS and the
       register file ``u_window_delay.u_ram_y`` on M4 at (51.88, 56.93) um,
       inside the macro's outline by its pin edge (2 markers after the
       route's iterations). It ran down the M5 track at x = 51.900 um, over
       the macro's M4 obstruction (which ends at 51.946 um), and dropped to
       M4 there to cross to the next track. The mend, which treated a
       short to a supply as a short to a supply stack, ended with 4 and the
       stage stopped. The frozen lane's route of the same net ended clean.
     - Fixed (commit ca1c94b): the kit-update ECO's route and mend are
       sessions of their own (``kit_route.odb`` between them), and the
       mend routes a net whose short lies inside a macro's outline again
       with an obstruction on the layer above the marker, over the
       marker's tracks along the macro, for that route only
       (``flow/macro_shorts.tcl``).
     - R78 and R82 (``runs/r21_eco_signed_off.rst``): the same 2 markers
       after the lane's kit route, 0 after the mend
   * - DR-59
     - high
     - The top ECO's repair hook took the sample clock gate's clock one
       balancing buffer earlier whatever the tree, as release 1.0.1's
       frozen tree had the gate's branch 40.8 ps late at SS. The tree of
       the current RTL has that branch early (R77: 7.5 to 22.4 ps before
       the clock's mean at SS), and with the move the top ECO's global
       route read setup -17.5 ps at SS, with the gate's enable check from
       ``smp_valid`` at -9.4 ps (R79).
     - Fixed (commit d016204): the hook measures the branch's latest
       register after the repair, at SS on the estimate, and moves the
       gate's clock only if it arrives more than 30 ps after the clock's
       mean (``flow/hooks/top.kit_repair.tcl``).
     - R80 to R82 (``runs/r21_eco_signed_off.rst``): the branch's latest
       register at +18.3 ps, no move, global route setup -2.8 ps; the top
       ECO's sign-off ``clocks`` (port registers 16.4 ps at SS) and
       ``slack`` (R82); on the current top's tree the branch read 53.9 ps
       late and the hook moved the gate (R88), sign-off ``clocks`` 35.7 ps
       at SS and ``slack`` (R89b, ``runs/r22_theta_fold_and_restart.rst``)
   * - DR-60
     - high
     - The kit-update ECO had no routed ECO stage: its repair judges hold
       on the global route's estimate with a 5 ps margin, and nothing
       mended a miss that the route and the scaled extraction left. The
       top ECO of R80 read hold -1.0 ps at FF by its own extraction, at
       the pilot RAM's ``addr_in[5]`` (+5.2 ps at global route).
     - Fixed (commit 2c62146): ``flow/kit_hold.tcl`` extracts the
       mended database under the kit's rules and, where setup or hold
       misses, repairs them on the stored guides, routes the touched
       nets again and fills; a database without a miss passes on
       unchanged.
     - R81 and R82 (``runs/r21_eco_signed_off.rst``): the lane ECO passed
       on unchanged; the top ECO's 7 hold buffers, hold +6.8 ps at FF
       after the stage, and its sign-off ``slack`` (+6.85 ps, R82)
   * - DR-61
     - high
     - The top's ECO is built on the frozen top's database, whose lane
       master is the frozen lane's LEF, while the sign-off of the top ECO
       reads the ECO lane's LEF. The lane's kit route of R78 put an M2
       wire of ``u_fir/net1422`` at y = 71.199 um, above the frozen
       abstract's obstructions (to 71.171 um), and the ECO lane's LEF
       grew to 71.213 um on every layer: the top ECO's sign-off ``macros``
       check failed on 11 differences (R81).
     - Fixed (commit aa6d18c): after the mend, a partition's nets with
       wires on M1 to M4 outside the frozen abstract are routed again
       with obstructions over the die outside it (``flow/kit_keep.tcl``),
       and the ECO lane's views take the frozen LEF where every new
       obstruction lies within it, and stop otherwise
       (``flow/abstract_compare.tcl``, which stops on a LEF with a larger
       obstruction and on one with other text changed).
     - R82 (``runs/r21_eco_signed_off.rst``): 1 net routed again, the
       ECO lane's LEF the frozen one; sign-off ``macros`` of the top ECO
       (0 differences); ``make check-abstract``
   * - DR-62
     - high
     - An acquisition could end with ``theta`` beyond a singular point
       from the centre (-48 degrees for the state (-0.445, 0.286, 2.092,
       1.366) rad, the same matrix as +48 degrees with ``psi`` and ``chi``
       turned by 90 degrees). The leak, acting on each angle alone, then
       dragged ``theta`` across 0 while the taps took the rotation over,
       and symbols were wrong 5,000 to 14,000 cycles after the ``CONTROL``
       write: 1 to 4 at ``TAPS`` = 2, 57 to 112 at 3 and 4.
     - Fixed (commit 17c5d5f): each update folds ``theta`` into
       ``[0, pi/2)`` with the matching turns of ``phi``, ``psi`` and
       ``chi`` (plan, Update), so no angle is dragged across a singular
       point. The matrix's half-power table is stored as its first
       quadrant (commit 7d8b782), since the other quadrants' entries are
       no longer reached.
     - bench run ``startup`` case 0 and cases 2 and 3 (other states that
       ended beyond 0), seeds 1 to 4 at ``TAPS`` = 2, 3 and 4
       (``make bench-startup``), each held 40,000 cycles after the write;
       they fail on the RTL before the fix (``runs/r22_theta_fold_and_restart.rst``)
   * - DR-63
     - high
     - With traffic from edge ``R`` and ``CONTROL`` at its reset value,
       the taps adapted on mostly wrong decisions until pilots were
       enabled, into a matrix that no unitary matrix undoes, and the
       acquisition held them: with the writes 30,000 cycles after ``R``,
       71 to 71,525 symbols were wrong after the acquisition at
       ``TAPS`` = 2.
     - Fixed (commit 17c5d5f): an acquisition's first group restarts the
       tap engine's initial writes (plan, Acquisition and Schedule), so
       the acquisition starts from the initial taps whenever the
       ``CONTROL`` write comes.
     - bench run ``startup`` case 1, seeds 1 to 4 at ``TAPS`` = 2, 3 and
       4 (``make bench-startup``); it fails on the RTL before the fix
   * - DR-64
     - medium
     - The top's kit-update ECO for the RTL of DR-25, DR-62 and DR-63
       stopped in its repair (DPL-0036): repair_design put a slew buffer
       on a ``cfg_out`` path (``wire3641``) in the die's margin above
       lane 2, 43 um from the nearest row, beyond the legalizer's window.
     - Fixed (commit 23ee6ed): after a failed legalization, each repair
       cell outside every row moves onto the nearest standard cell of its
       nets and the legalization runs again (``flow/kit_eco.tcl``); a
       legalization that succeeds is unchanged.
     - R88 (``runs/r22_theta_fold_and_restart.rst``): the lane ECO built
       again with the changed script with the same result, and the top
       ECO's repair, which legalized ``wire3641`` 0.9 um from its load;
       the top ECO then signed off (R89b, SIGNOFF PASS)
   * - DR-65
     - medium
     - The kit-update ECO's routed stage (``flow/kit_hold.tcl``) locked
       every cell that kept its name before legalizing, so a cell that
       its setup repair upsized (``u_tracker/_05078_`` in the top ECO of
       R88) overlapped its neighbour and the placement check stopped the
       stage (DPL-0033).
     - Fixed (commit 6dced6c): the stage locks only the cells that kept
       both their name and their master, and legalizes the resized ones
       with the new buffers.
     - R89 (``runs/r22_theta_fold_and_restart.rst``): the top ECO's routed
       stage resized 6 cells and legalized 5 (at most 0.1 um moved), 0
       router markers; sign-off ``placement`` and ``routing`` pass (R89b)
   * - DR-66
     - high
     - After a pilot-aided acquisition that ended far from the centre,
       the leak turned the matrix faster than the sign-error taps follow
       at the reset ``TAP_SHIFT``, and the output error grew until the
       decision-directed gradient balanced the leak. The state (-1.358,
       0.811, -0.010, 2.748) rad ended at ``theta`` 1 degree with ``psi +
       chi`` at -156 degrees, which the leak undid the long way, and gave
       1 to 7 wrong symbols at ``TAPS`` = 2 and 78 to 125 at 3 and 4, 4,000
       to 12,000 cycles after the ``CONTROL`` write. Of 300 drawn states,
       6 failed at ``TAPS`` = 3.
     - Fixed (commit e06e36a): the leak's step saturates at -128 and +127
       LSB an update (plan, Update and Why the leak). With step shifts
       below the reset value the leak's bound on the error that drives the
       taps shrinks, and the angles can then move with a steady rotation
       as they do with the taps held (plan, Why the leak).
     - bench run ``handover``, two fixed states in three write cases, seeds
       1 to 4, and 300 drawn states, at ``TAPS`` = 2, 3 and 4 (``make
       bench-handover``, ``make bench-sample``), each held 40,000 cycles
       after the write; both fail on the RTL before the fix (R91,
       ``runs/r23_leak_step.rst``); no run turns the channel during the
       saturated hand-over (``bench_handover_drift``)
   * - DR-67
     - low
     - The leak's shift rounds toward minus infinity, so at rest an angle
       stays up to ``2^LEAK_SHIFT - 1`` LSB above the centre: 0.088
       degrees at the reset value 12, 1.4 degrees at 16, and from 23 on a
       positive distance is never pulled back.
     - None: the offset is immaterial at the reset value, and the
       documented start-up uses it.
     - no run; found by reasoning on the plan's formula
   * - DR-68
     - medium
     - The routed ECO stage of the top laid out for DR-66 (R92) read setup
       -8.4 ps by its own extraction and stopped in its setup repair
       (RSZ-0074): the global route that the repair rebuilt for the net of
       hold buffer ``u_table_2theta/_1294_`` joined 8 of its 10 loads.
       Without buffer removal the repair ran, but its estimate of a
       17-load net on the worst path had no wire to three pins (EST-0026),
       and the extraction after the route read -2.8 ps.
     - Fixed in the top's hook of the stage (``flow/hooks/top.eco.tcl``,
       commits 937def0 and 264e826): the top's routed
       setup repair keeps every buffer, and before it every combinational
       cell on a path under 10 ps of setup slack by the extracted timing
       takes its SLVT twin (none beside a tap cell). The lane's stage is
       unchanged.
     - R92 (``runs/r23_leak_step.rst``)
   * - DR-69
     - high
     - The kit update's routed ECO of the top laid out for DR-66 (R95)
       read setup -47.0 ps at SS by its extraction under the scaled rules
       and stopped in its setup repair (RSZ-0074 on
       ``u_tracker/_02145_``). With the frozen stage's hook (DR-68) the
       repair ran, and its detailed route stopped on a pin without an
       access point (DRT-1231, ``_7456_/SE``), for which this stage, like
       the mend of DR-51, has no next session.
     - Fixed. The stage runs the level's ``kit_hold`` hook (commit
       4159b9f) and lists the nets of pins without an access point for a
       next session, as the frozen stage does (commit 195114b). It counts
       slew and capacitance misses in its measure and repairs them with
       the frozen stage's margins before and after its setup repair, then
       hold (commit 2b4e92e); without that, the top ECO's sign-off R95b
       failed ``electrical`` on 4 pins 0.6 ps over the slew limit at SS.
       Its setup repair swaps no pins, and it routes again the nets of a
       cell whose pins changed nets, while a cell that took its Vt twin in
       place keeps its wires (commits 451d0c8 and 8785072, DR-70).
     - R95b fails before the fix; R96c and R97 after it
       (``runs/r24_kit_hold_slew.rst``)
   * - DR-70
     - high
     - The routed ECO stages took a cell whose master and place were
       unchanged as unchanged, so a cell whose inputs the setup repair
       swapped kept its wires on the pins as they were routed: the kit
       update's routed ECO of R96a and R96b swapped the inputs of
       ``u_tracker/_05721_`` and one other cell, and its extraction read
       that path 6 ps slower than the repair had judged (setup -0.4 ps).
     - Fixed in the kit update's routed ECO (``flow/kit_hold.tcl``,
       commit 8785072): no pin swaps in its setup repair, and the nets of
       a cell whose pins changed nets are routed again. Not changed in the
       frozen levels' routed ECO (``flow/eco.tcl``), whose runs in R96
       swapped no pins; listed.
     - R96a and R96b fail (setup -0.4 ps by the final extraction, no
       sign-off run); R96c after it (``runs/r24_kit_hold_slew.rst``)
