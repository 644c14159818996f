Pirin-PEQ integration notes
===========================

Pirin-PEQ is the adaptive polarization equalizer of one 4 GBaud subcarrier,
delivered as one hard block, ``peq_top``, on ASAP7. The block has two
levels. Four copies of the lane partition ``peq_lane`` (166.752 x 71.280 um)
stand in the quadrants, and the top's logic fills the 40.5 um band
between them and the 12 um column that splits them. The die is
345.546 x 183.600 um (63,442 um2, aspect 1.882) with 294,291 cells in all
(R48 and R52; R65 has the same cell counts). It runs on the core clock ``clk`` at 1.0 GHz and the
configuration link clock ``cfg_clk`` at 400 MHz, and both shift at 100 MHz
in the test mode. Signals route on M2 to M7, and M8 and M9 carry the supply
mesh over the whole die, so the chip has no routing layer over the block
below the kit's Pad layer.

The current RTL (commit e06e36a: DR-66 on top of DR-25, DR-62, DR-63,
DR-55 and DR-56) is built by make from an empty folder (R96) and signed
off at all four levels, the lane, the top and their kit-update ECOs (R97,
``runs/r24_kit_hold_slew.rst``; figures in the README's targets table).
The lane's databases are byte for byte those of R75 and R82, and the
frozen top has every flow figure of R92. Its lane has 62,782 cells and its
top 42,223, 293,351 in all; the outline, pins, floorplan, clocks, constraints and supply grid are
those of release 1.0.1. The detailed figures below (pin positions, clock
arrivals, scan chain lengths, supply straps) were read on release
1.0.1's layouts (R48, R49, R52, R65, R69) and name their runs; the
current layouts' clock figures from their sign-off reports are given in
"Clocks". For release 1.0.1 both levels are signed off: the lane in R48
and the top in R65 and R69 (release 1.0.1's build from an empty folder,
commit 74498de), and flat timing of the whole design passes in both modes
(``make check-flat``). Its kit-update ECO is signed off at the lane (R53,
and again in R69) and at the top (R69). Release 1.0's top (R52) and top
ECO (R54) were signed off, but a build from an empty folder does not give
release 1.0's top again.

We give here the physical and timing facts that the chip needs. The port
functions, the transfers and the register map are in the interface notes
(``doc/interface.rst``, sections "Top-level ports", "Transfers" and
"Register map"), and the reasons behind the figures are in the design plan
(``doc/plan.rst``).

Ports
-----

Pins stand on the die edge, on M6 at the west and east edges and on M5 at
the north and south edges. The positions below are read from R49's routed
top. The link and test ports sit at the ends of the column
(x 166.752 to 178.752 um), and the sample and symbol ports face the band
(y 71.55 to 112.05 um).

Budgets are the input and output delays of the SDCs in ``constraints/``,
maximum over minimum, in ps. Each is taken against the block's mean clock
arrival at its registers (the SDC's ``-reference_pin`` is the register
nearest that mean), not against the clock pin, so the chip has to treat the
insertion delay in the Clocks section as the block's clock latency.

=======================================  =====  ====  ====================  =======  =========  ==========
ports                                    edge   pins  along the edge (um)   clock    ``func``   ``shift``
=======================================  =====  ====  ====================  =======  =========  ==========
``smp_valid``, ``smp_data``              west   193   y 72.592 to 110.992   clk      in 400/0   in 3000/0
``sym_valid``, ``sym_data``              east   129   y 72.592 to 110.992   clk      out 450/0  out 3000/0
``cfg_in_*``, ``cfg_rst_n``              north  35    x 167.772 to 172.428  cfg_clk  1100/0     3000/0
``cfg_clk``                              north  1     x 172.812             (clock)
``cfg_out_*``                            north  34    x 173.100 to 177.708  cfg_clk  1100/0     3000/0
``rst_n``, ``scan_en``, ``scan_in[*]``   south  19    x 167.772 to 172.428  below
``clk``                                  south  1     x 172.812             (clock)
``scan_out[*]``                          south  17    x 173.100 to 177.708  below
=======================================  =====  ====  ====================  =======  =========  ==========

- ``scan_in[0]`` to ``scan_in[15]`` and the matching ``scan_out`` ports are
  timed against ``clk`` with 200 ps in ``func``, and ``scan_in[16]`` and
  ``scan_out[16]`` against ``cfg_clk`` with 1100 ps. In ``shift`` the scan
  ports have 3000 ps against their clock.
- ``rst_n`` and ``cfg_rst_n`` are bounded rather than timed to a clock.
  The path from the pin to the first stage of their synchronizers may take
  at most 1000 ps, and it has no hold check.
- ``scan_en`` is held constant by each mode's SDC (0 in ``func``, 1 in
  ``shift``) and has no budget.

The sign-off port entries (``signoff/peq_top.toml`` and its limits file)
give the same figures, except that their ``scan_*`` entry gives 200 ps in
``func`` to all 17 scan ports, where the SDC times chain 16's ports against
``cfg_clk`` with 1100 ps.

The inputs are constrained with a ``BUFx4_ASAP7_75t_R`` driver and the
ports with a 5 fF load. A driver at the chip should be at least that strong
and a load no larger, or the budgets no longer hold. The minimum delays of
0 ps let an input change on the reference edge itself, which the block's
hold repair covers (R52's final stage reports 98 ports whose first cell is
a hold delay cell).

Clocks
------

===========  ========================  ===================  ===================  ==============
clock        pin                       ``func``             ``shift``            uncertainty
===========  ========================  ===================  ===================  ==============
``clk``      south edge, x 172.812 um  1000 ps (1.0 GHz)    10000 ps (100 MHz)   30 ps setup,
                                                                                 8 ps hold
``cfg_clk``  north edge, x 172.812 um  2500 ps (400 MHz)    10000 ps (100 MHz)   the same
===========  ========================  ===================  ===================  ==============

``clk`` clocks the core and all four lanes. ``cfg_clk`` clocks only the link
ends of the FIFOs and the link reset synchronizer. The two are
asynchronous and meet only at the first stages of the link's
synchronizers, whose paths are bounded to 1000 ps with no hold check, so
the chip may run them from unrelated sources. Outside a reset ``cfg_clk``
may stop: the data path runs on, and the link resumes when it restarts.
``clk`` runs up the column's
south arm to the band's centre, where its tree is balanced to the four lane
clock pins and the top's registers. The clock gates take their test enable
from ``scan_en``.

Insertion delay was read from R52's routed top and SPEF with R48's lane
views, and from R48's routed lane, in a read-only OpenROAD timing session
with the ``func`` SDC. Each figure is the mean of early and late arrival at a
register's clock pin, the measure that places the SDC's reference pin. The
SS mean agrees with the mean in R52's sign-off clock report (0.4603 ns).

===================================================  ===============  ===============  ===============
arrival from the pin (ps)                            SS               TT               FF
===================================================  ===============  ===============  ===============
``clk``, top's 2,193 registers, mean (R52)           460.3            335.2            264.8
``clk``, top's registers, earliest to latest (R52)   439.1 to 504.0   317.1 to 376.7   248.5 to 304.2
``cfg_clk``, its 329 registers, mean (R52)           186.2            133.0            103.7
``cfg_clk``, earliest to latest (R52)                177.8 to 190.3   128.1 to 135.7   100.7 to 105.9
``clk`` at ``u_lane0/clk``, ``u_lane1/clk`` (R52)    211.5, 206.0     159.2, 153.5     129.9, 124.0
``clk`` at ``u_lane2/clk``, ``u_lane3/clk`` (R52)    188.7, 188.7     138.7, 138.7     110.9, 111.0
lane clock pin to its 3,035 registers, mean (R48)    235.9            170.5            133.0
===================================================  ===============  ===============  ===============

R52's sign-off reads the port registers' skew at 43.7 ps at SS, 41.9 ps at
TT and 40.4 ps at FF against 50 ps, and the worst clock slew at 39.8 ps at
TT against 60 ps. R65's top has the same tree with 1,804 cells moved by the
supply stacks' keep-out; the table above was not read again on it. Its
sign-off gives the port registers' mean arrival at SS as 460.7 ps (R52:
460.3 ps) and their skew at 40.8 ps at SS, 39.5 ps at TT and 37.9 ps at FF.
The top ECO (R69) keeps the tree but for the sample clock's gate, which
takes its clock one balancing buffer earlier than in the frozen top: the
216 registers behind it, the ``smp_*`` port registers among them, arrive
earlier by about 20 to 30 ps (an OpenSTA estimate on R67), and sign-off
reads the port registers' mean arrival at SS as 469.2 ps and their skew at
39.7 ps at SS, 33.9 ps at TT and 34.2 ps at FF.

The current RTL's layouts were not read in such a session. Their sign-off
runs give, from each run's timing report (``timing/func/CORNER/sta.tsv``,
the arrival at each clock sink that sign-off lists):

===================================================  ===============  ===============  ===============
arrival from the pin (ps)                            SS               TT               FF
===================================================  ===============  ===============  ===============
``clk``, top's 2,305 sinks, mean (R97)               445.1            330.0            266.4
``clk``, top's sinks, earliest to latest (R97)       427.1 to 489.4   316.5 to 359.2   255.3 to 288.8
``cfg_clk``, its 329 sinks, mean (R97)               190.5            137.6            108.9
``cfg_clk``, earliest to latest (R97)                178.7 to 197.4   128.8 to 142.8   101.8 to 113.1
``clk``, top ECO's 2,305 sinks, mean (R97)           452.2            335.1            270.3
``clk``, top ECO's, earliest to latest (R97)         428.3 to 498.7   317.9 to 365.7   256.4 to 291.6
``cfg_clk``, top ECO's 329 sinks, mean (R97)         195.3            141.2            111.7
``cfg_clk``, top ECO's, earliest to latest (R97)     181.2 to 203.2   130.2 to 147.1   102.7 to 116.7
lane clock pin to its 3,063 sinks, mean (R97)        227.3            165.9            131.0
===================================================  ===============  ===============  ===============

R97's sign-off reads the top's port registers' skew at 44.2 ps at SS,
29.1 ps at TT and 22.4 ps at FF, and the worst clock slew at 27.5 ps;
at the top ECO 46.5 ps, 30.6 ps and 21.3 ps, worst clock slew 29.9 ps;
the lane's port registers at 18.8 ps at SS.

Resets
------

Both resets are active low. Each pin is sampled on its own clock by a
two-flip-flop synchronizer and applied and released synchronously, because
the kit's scan flip-flops have no asynchronous reset. A reset pin must be
held low for at least two cycles of its own clock, and both clocks must
run during reset. The edges are given in the design plan
(section "Resets") and the interface notes (section "Transfers").

At power-up the chip must:

1. Start ``clk`` and ``cfg_clk``.
2. Assert ``rst_n`` and ``cfg_rst_n``. The link reset may come with the
   core reset or alone, but it must come, because only the link reset
   initializes the FIFO pointers. A core reset alone leaves the link
   unknown.
3. Release both. The core registers leave reset on edge ``R``, the fifth
   rising edge of ``clk`` after ``rst_n`` rises, and that edge takes the
   first sample group.
4. Wait for ``cfg_in_ready`` before sending configuration. It rises within
   ten ``cfg_clk`` cycles after both resets have ended. A tap access made
   during the tap engine's initial writes waits until its round robin
   starts, at most ``34 + 4*TAPS`` cycles.
5. Write the pilot table and ``PILOT_PHASE``, then ``CONTROL`` with
   ``pilot`` and ``track`` set in one write, at any time once the link is
   ready, whether traffic has run since ``R`` or not. DP-QPSK is then
   acquired within 2,100 cycles of that write for any static state of
   polarization and carrier phase, and every symbol is right from then on
   with the other settings at their reset values (plan, Acquisition). The
   acquisition writes the initial taps again first, so taps adapted before
   it do not matter. The leak then hands the acquired rotation to the FIR
   at a limited rate, so the ``ANGLE_*`` registers can take up to about
   50,000 cycles to settle near the centre (plan, Why the leak).

Later resets act on one domain. A core reset keeps both link FIFOs, and a
link reset keeps the data path, the taps and the settings. A sender that is
reset with the link must drop ``cfg_in_valid`` when ``cfg_rst_n`` falls,
since a word left on the port moves again as a new word.

Latency and pilot phase
-----------------------

The chip carries 16 copies of the block, one for each subcarrier, and the
subcarrier remultiplexer needs the same latency from all of them. Every
copy returns the four symbols of a sample group on one edge, 12 cycles
after the group is presented, whatever its settings, its taps or ``TAPS``.
The four lanes have one pipeline (the design plan, section "Schedule"), and
each lane crossing is one register-to-register cycle in the top, so no
symbol is offset against another within a copy either. ``sym_valid`` is high in exactly
the cycles that carry a taken group, and the block has no back-pressure.

Symbols are counted from the core reset, and the sample port has no frame
marker. Software must therefore find where the received pilot sequence
stands against that count, write ``PILOT_PHASE`` (address 0x001, 13 bits,
the count modulo 8192 at which pilot table word 0 arrives) and only then set
``CONTROL.pilot``. ``CONTROL`` resets to 0x00C, with adaptation and tracking
on and pilots off. The pilot lane is ``PILOT_PHASE mod 4``. A write in
traffic divides the groups cleanly. The group taken at edge ``t`` uses both
settings as they stand after edge ``t+4``, and no group mixes old and new
values (the design plan, section "Slicer, pilots and error").
``AMB_COUNT`` must stay at 3 or more.

Scan
----

Full scan replaces every flip-flop with the kit's scan flip-flop, and each
of the 17 chains stays in one clock domain. The top's RTL joins
``scan_in[4l+c]`` to chain ``c`` of lane ``l``, and the top's own segment
follows the lane's chain to ``scan_out[4l+c]``.

==================  ===========  ================================  ====================================
chain               clock        contents                          flip-flops
==================  ===========  ================================  ====================================
``4l+c``, 0 to 15   ``clk``      lane ``l``'s chain ``c``, then a  894 to 903 (R52,
                                 segment of top registers          ``make check-scan-top``)
16                  ``cfg_clk``  the top's ``cfg_clk`` registers   329 (R52)
lane chains 0 to 3  ``clk``      lane registers                    759, 759, 759, 758 (R48,
                                                                   ``build/lane/scan_chains.txt``)
==================  ===========  ================================  ====================================

To shift, ``scan_en`` is set to 1, which also holds the clock gates open,
and both clocks run at 100 MHz. The scan ports then have 3 ns of the 10 ns
cycle against their clock. In the functional mode ``scan_en`` is 0 and
the scan ports carry nothing. Their budget there is 200 ps against ``clk``
(1100 ps against ``cfg_clk`` for chain 16), because a ``scan_in`` port runs
straight to a lane's chain and with 500 ps the wire to a far lane missed in
flat timing (R49). ``make check-scan-top`` shifted all 17 chains on R52's
placed database.

Supply and power grid
---------------------

The block has one supply domain, ``VDD`` and ``VSS`` at 0.7 V. Its supply
pins are the M9 straps, 1.6 um wide over the die's height, one every 10 um
for each rail. R49 has 34 ``VDD`` and 35 ``VSS`` straps, the first
``VSS`` strap at x 2 um and the first ``VDD`` strap at x 7 um.

======  =================================================  ===========================================
layer   top                                                lane
======  =================================================  ===========================================
M1, M2  rails under every row of the band and the column   rails under every row
M5, M6  straps every 1.08 um over the two SRAMs only       strap pairs every 5.4 um, and M5 pairs every
                                                           1.08 um over the register files. The M6
                                                           straps are the lane's supply pins.
M7      north-south, 0.544 um every 5.4 um, landing on     none
        the lanes' M6 pins
M8, M9  1.6 um straps, each rail every 10 um (M8           none
        east-west, M9 north-south)
======  =================================================  ===========================================

The IR figures below hold for the bump pattern that sign-off assumed
(``signoff/peq_top.bumps.toml``, written by ``flow/bumps.py`` from
``flow/top.tcl``), and the parent's bumps should follow it. Each rail has
28 bumps with 16 um pads, in four rows of seven, 50 um apart both ways, and
the two rails' columns alternate every 25 um. ``VSS`` bumps stand at
x 12, 62, ... 312 um and ``VDD`` bumps at x 37, 87, ... 337 um, in rows
centred at y 16.8, 66.8, 116.8 and 166.8 um. Each bump sits over an M9
strap of its own rail, and sign-off feeds it at eight points 2 um apart
along that strap.

The requirement allows 3% static IR drop per rail, shared as 0.5% to the
lane and 2.5% to the top, because a lane cell sees both.

=====================================  =================  =================  ==================
figure                                 ``VDD``            ``VSS``            run
=====================================  =================  =================  ==================
lane, worst at a register file         0.469% (3.28 mV)   0.418% (2.93 mV)   R48 sign-off
top, worst at the tap register file    2.179% (15.3 mV)   2.168% (15.2 mV)   R52 sign-off
sum (``make check-ir``)                2.648%             2.587%             R48 and R52
left of the 3% to the chip             0.352 points       0.413 points       the sum against 3%
=====================================  =================  =================  ==================

Sign-off feeds the block at its bumps, so the drop ahead of them (package
and bumps) is not in these figures and has to fit in what is left. The
sign-off records give ``power_mw`` as 175.39 for the top (R52) and 38.16
for the lane (R48) (``runs/signoff.csv``).

Views and corners
-----------------

=========  ======================================================================
view       contents
=========  ======================================================================
GDS        ``9_final.gds`` of each level, the top's with the lane's inside. The
           register files and the pilot RAM have no layout in the kit, so their
           cells are empty and the chip must merge the memories' layouts. Via
           cells carry the level's name.
LEF        the lane's abstract, written at SS, blocked up to M5 and with only
           the supply pins on M6, and the top's abstract for the chip
Liberty    one view per corner (SS, TT, FF), each written in a session of its
           own, since with several corners loaded each view would get the slow
           corner's clock-to-output
netlist    ``9_final.v`` of each level, without fill and taps
SPEF       ``9_final.spef`` of each level. The kit's extraction rules have one
           corner, so one SPEF serves SS, TT and FF, and the libraries carry the
           corners' cell delays.
SDC        ``peq_top.func.sdc`` and ``peq_top.shift.sdc``, and the lane's pair
=========  ======================================================================

``make handoff`` builds these views for the frozen design and for the
kit-update ECO design and gathers them, with each design's routed database
(OpenDB and DEF), the kit-update script and its outputs, in
``build/handoff/`` with their sizes and checksums. They are build results
and are not committed; ``runs/handoff_manifest.txt`` records the sizes and
SHA-256 checksums of the release build's 52 files (R58,
``make handoff-record``).

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip
variation on cells and nets. The SRAMs have a typical view only, derated by
10% either way, so timing that touches them is an estimate. Both SDCs
source the sign-off tool's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``. A chip flow without that file must supply the
procedure or give the port delays against the mean insertion above.
``at_mean_arrival`` references the budgets to the register nearest the mean
clock arrival of the registers that the session sees, and the budgets were
signed off against the top's own registers. Read flat, with the lanes'
registers in view, the reference moves up to 40 ps earlier at SS, so a
chip session must read the SDC with the lanes' registers out of view, as
``make check-flat`` does, or set the port delays against the mean insertion
delay of the Clocks section.

Kit-update ECO
--------------

The kit update bans the xp33 drive of every combinational cell in every
flavour and every SLVT sequential cell, and adds 12% capacitance on M1 to
M5. ``flow/kit_update.py`` derives from the installed kit 132 banned and
531 allowed masters, a twin for 78 banned masters (same function and pins,
nearest flavour, then the same width, then the next drive up), and a
rebuild from two allowed cells for each of the 18 types without a twin,
checked against the Liberty function over all inputs (108 cells for 54
banned masters in R50). It also writes the scaled layer RC and extraction
rules.

``flow/kit_eco.tcl`` takes a routed level through three sessions:

- The repair session swaps the twins, rebuilds the no-twin cells, legalizes only the
  cells that changed, routes globally and repairs setup and hold under the
  scaled RC with the banned masters ``dont_use``. Nets whose pins did not
  change get their wires back.
- The route session routes the changed nets in detail, adds fill and
  writes the database, DEF and netlist.
- The final session extracts with the scaled rules and reports.

The outline, the ports and the macros do not move, and the stage stops if
any of them changes, so the LEF's outline and pins stay as they are. The
netlist, GDS, SPEF and Liberty change, and the lane's views must be written
again from its ECO before the top's ECO can be timed. The LVT scan
flip-flops are slower from clock to output than the SLVT ones they replace
(R39 reads 70.1 ps against 57.1 ps for SDFHx1 at SS).

The ECO runs by make on both signed-off levels (``make eco``). In
release 1.0.1's build (R69) both pass sign-off under the scaled rules: the
lane with +9.0 ps of setup and +5.5 ps of hold (as R53), the top with
+11.9 ps and +1.7 ps, 39.7 ps of port registers' skew at SS (34.2 ps at
FF) and 2.24% and 2.21% IR drop. Release 1.0's top ECO (R54) read +17.5 ps,
+6.4 ps and 49.9 ps of skew at FF on release 1.0's top. The figures below
are the lane's flow figures with the scaled extraction rules. The lane's
ECO views keep the frozen lane's LEF byte for byte, so the top's lane
slots take the ECO lane unchanged.

================================  ==================  ====================
lane                              frozen (R48)        ECO (R53)
================================  ==================  ====================
setup WNS at SS, scaled rules     +15.3 ps            +5.4 ps
hold WNS at FF, scaled rules      +4.6 ps             +4.7 ps
banned instances                  32,871              0
cells                             64,018              65,073
cell area                         5,848.6 um2         6,354.8 um2
utilization                       53.9%               58.2% (window 52% to
                                                      56%)
router markers                    0                   0
================================  ==================  ====================

Known limits
------------

- SOP turns through the angle form's singular point are followed at the
  required 2e-5 rad per cycle with the taps held and no leak (bench runs
  ``turns``, 2.97 LSB rms, and ``singular``, 3.23 LSB, no wrong symbol;
  DR-25). At 1e-4 rad per cycle ``turns`` reads 8.8 LSB rms with no wrong
  symbol, over the 6 LSB that it holds the required rate to.
- Hold at FF is the thinnest margin: the lane +0.39 ps at sign-off, the
  lane ECO +2.8 ps, the frozen top +5.9 ps and the top ECO +5.0 ps (R97).
  Flat timing reads +4.8 ps at FF for the frozen design (``make
  check-flat``) and +5.0 ps for the ECO (``make check-flat-eco``), and
  +3.4 ps and +4.7 ps in the shift mode (R96). The
  top ECO's hook moves the sample clock's branch and gives it delay cells
  where the global route's estimate reads under 15 ps of hold (DR-54).
- The lane's utilization after the ECO is 57.4% (R96, as R82), over the 52% to
  56% window, because the twins of six types are wider than the banned
  cells and the outline is kept (``check_targets_eco``, DR-44).
- After a core reset the bench does not pin the rise of ``cfg_in_ready`` on
  the second or third ``cfg_clk`` edge, because a full input FIFO holds it
  low on its own (``bench_core_reset_ready``).
- A pilot table write that meets its own pilot read gives one consistent
  value, but the ports cannot place the write in that cycle, so the
  old-value rule for it is not shown (``bench_pilot_same_cycle``).
- The sign-off's bench runs only the built ``TAPS`` (2, read from
  ``IDENT``). ``make bench-startup``, ``bench-singular``,
  ``bench-handover`` and ``bench-sample`` build the bench at ``TAPS`` 2,
  3 and 4; the other runs were run at 2, 3 and 4 by hand for the current
  RTL (R91) and are not repeated by make (``bench_taps_range``).
- The leak's hand-over after an acquisition is judged on static channels
  with DP-QPSK, traffic in every cycle and the reset settings. No run
  turns the channel or ramps its phase while the leak is saturated
  (``bench_handover_drift``).
- A frequency offset leaves a steady phase error in the first-order phase
  loop and must be removed upstream (DR-16).
- Sign-off DRC judges a draw of windows: 133 of the top's 665 and 36 of
  the lane's 136 at each level, frozen and ECO (R97),
  with 0 violations. Further draws (``make drc-draws``) were run on
  release 1.0's layouts (R57) and not on the current ones; the other
  windows were not checked.

No row of ``tb/pending`` gives a tool limitation (``tool:``) as its reason.
