Pirin-PEQ interface notes
=========================

This note gives what is seen at the ports and registers of ``peq_top`` and
of the lane partition ``peq_lane``. The arithmetic and the cycle schedule
behind them are in the design plan (``doc/plan.rst``).

Top-level ports
---------------

All ports except the link's are on ``clk``. Times are for the ``func``
mode.

=================  ====  =====  ==========================================
port               dir   width  description
=================  ====  =====  ==========================================
``clk``            in    1      core clock, 1.0 GHz, south edge
``rst_n``          in    1      core reset, active low, asynchronous
``smp_valid``      in    1      samples valid, west edge
``smp_data``       in    192    eight dual-polarization samples
``sym_valid``      out   1      symbols valid, east edge
``sym_data``       out   128    four dual-polarization symbols
``cfg_clk``        in    1      link clock, 400 MHz, north edge
``cfg_rst_n``      in    1      link reset, active low, asynchronous
``cfg_in_valid``   in    1      link input word valid
``cfg_in_ready``   out   1      link input word accepted
``cfg_in_data``    in    32     link input word
``cfg_out_valid``  out   1      link output word valid
``cfg_out_ready``  in    1      link output word accepted
``cfg_out_data``   out   32     link output word
``scan_en``        in    1      scan shift enable, south edge
``scan_in``        in    17     scan chain inputs
``scan_out``       out   17     scan chain outputs
=================  ====  =====  ==========================================

Sample and symbol layout
~~~~~~~~~~~~~~~~~~~~~~~~

A field is one 6-bit (sample) or 8-bit (symbol) two's complement number.

- ``smp_data``: sample ``k`` (0 to 7, 0 the earliest), polarization ``p``
  (0 = X, 1 = Y), component ``c`` (0 = I, 1 = Q) is field
  ``f = 4k + 2p + c``, bits ``6f+5 .. 6f``.
- ``sym_data``: symbol ``l`` (0 to 3, symbol ``4n+l``), polarization ``p``,
  component ``c`` is field ``f = 4l + 2p + c``, bits ``8f+7 .. 8f``.

Transfers
~~~~~~~~~

- A sample group is taken in every cycle in which ``smp_valid`` is high and
  the core is out of reset. There is no back-pressure: the block takes one
  group in every cycle. Samples presented during a core reset are dropped.
- ``sym_valid`` is high in exactly the cycles that carry the result of a
  taken group, 12 cycles after the group was presented. ``sym_data`` holds
  the last valid symbols while ``sym_valid`` is low, and is zero after
  reset.
- The link ports follow the usual valid/ready rule on the rising edge of
  ``cfg_clk``: a word moves when valid and ready are both high. The sender
  keeps valid and the word stable until it moves.
- In a link reset, ``cfg_in_ready`` and ``cfg_out_valid`` fall within four
  ``cfg_clk`` edges of ``cfg_rst_n`` falling, because the pin goes through
  its synchronizer. They stay low for at least six ``cfg_clk`` cycles, and
  until three or four ``cfg_clk`` edges after ``cfg_rst_n`` rises.
- In a core reset, ``cfg_in_ready`` falls within three ``cfg_clk`` edges
  after the fifth ``clk`` edge after ``rst_n`` falls. It rises two or three
  ``cfg_clk`` edges after edge ``R``, or after the eleventh ``clk`` edge
  after the fall if that is later (a short reset). ``cfg_out_valid`` is not
  affected by a core reset.
- ``cfg_rst_n`` must be applied at power-up, because a core reset does not
  initialize the link.
- After ``rst_n`` rises, the fifth rising edge of ``clk`` is the first that
  takes a sample group. After both resets have ended, ``cfg_in_ready`` rises
  within ten ``cfg_clk`` cycles unless the input FIFO is full: words that a
  core reset left in it are decoded first.

Configuration packets
---------------------

Header word (bit 31 set):

======  ==========================================================
bits    field
======  ==========================================================
31      1
30      1 for a read, 0 for a write
29:28   reserved, must be 0
27:16   word address
15:8    word count, 1 to 255
7:0     tag, returned in the response
======  ==========================================================

Data word (bit 31 clear): bits 30:0 carry the data, of which each register
uses the low bits given below; unused bits are written as 0 and read as 0.

- A write header is followed by ``count`` data words. Word ``k`` goes to
  address ``address + k``.
- A read header has no data words. The response on ``cfg_out`` is the
  header word itself followed by ``count`` data words, word ``k`` from
  address ``address + k``.
- A header is malformed if a reserved bit is set, if the count is 0, if any
  address of the packet is outside one region of the map below, or if a
  write names a read-only register. A malformed header and its data words
  are dropped.
- A header that arrives before the previous packet's last data word ends
  that packet. Data words outside a packet are dropped.
- Responses leave in the order of their requests.

Register map
------------

Settings are cleared by the core reset only. ``LINK_ERRORS`` is cleared by
either reset.

==============  ============  ====  ======  ===========================================
address         name          type  reset   fields
==============  ============  ====  ======  ===========================================
0x000           CONTROL       RW    0x00C   [0] format: 0 DP-QPSK, 1 DP-16QAM;
                                            [1] pilot: substitution and ambiguity
                                            reports on, and from 0 to 1 an
                                            acquisition (plan, Acquisition);
                                            [2] adapt: tap adaptation on, with
                                            ``LEAK_SHIFT`` 0 while it is off;
                                            [3] track: tracker updates on
0x001           PILOT_PHASE   RW    0       [12:0] symbol count, modulo 8192, at which
                                            pilot table word 0 is received
0x002           STEP_PHASE    RW    6       [4:0] ``k0``, phase step shift
0x003           STEP_THETA    RW    10      [4:0] ``k1``, theta step shift
0x004           STEP_PSI      RW    10      [4:0] ``k2``, psi step shift
0x005           STEP_CHI      RW    10      [4:0] ``k3``, chi step shift
0x006           LEAK_SHIFT    RW    12      [4:0] SOP angle leak shift, 0 for none
0x007           TAP_SHIFT     RW    2       [4:0] tap integrator shift
0x008           AMB_COUNT     RW    8       [3:0] ambiguity run length, 0 for none
0x010           ANGLE_PHASE   RO    0       [23:0] ``phi``
0x011           ANGLE_THETA   RO    2^21    [23:0] ``theta``
0x012           ANGLE_PSI     RO    0       [23:0] ``psi``
0x013           ANGLE_CHI     RO    0       [23:0] ``chi``
0x014           AMB_STEPS     RO    0       [15:0] quarter-turn steps, [30:16] swap
                                            steps, each counting modulo its width
0x015           LINK_ERRORS   RO    0       [7:0] headers dropped, [15:8] data words
                                            dropped, each saturating at 255
0x016           IDENT         RO    TAPS    [3:0] ``TAPS``
0x100 + w       TAP           RW    init    word ``w`` from 0 to ``4*TAPS-1``: [9:0] I,
                                            [19:10] Q of tap ``h_w``
0x200 + 2k + h  PILOT         RW    --      pilot ``k`` from 0 to 255, ``h`` = 0 for X,
                                            1 for Y: [7:0] I, [15:8] Q
==============  ============  ====  ======  ===========================================

Addresses not listed are outside the map. The angle registers return the
angles as they stand when the decoder reads them. ``AMB_STEPS`` counts the
steps of the ambiguity detector. ``LINK_ERRORS`` counts each dropped
header and data word. The pilot table is not cleared by reset, and a read
of a word never written returns what the RAM holds.

A pilot is written as two words, X half then Y half. The X half is held
in a staging register, and the 32-bit RAM word (X in bits 15:0, Y in bits
31:16) is written when the Y half arrives. A Y half written alone is paired
with the last X half written. A ``PILOT`` read returns the RAM word, never
the staging register, so a read of an X half that is only staged returns
the old RAM half. The staging register is cleared by the core
reset and kept by a link reset.

Where requests meet
-------------------

=====================================  ==========================================
requests                               outcome
=====================================  ==========================================
pilot table write and pilot read in    The pilot read goes first and the write
one cycle (single-port RAM)            follows in the next cycle. Pilot reads
                                       come at most once in eight cycles, so a
                                       write waits at most one cycle. A pilot
                                       read in the same cycle as a write to its
                                       word returns the old value.
pilot table read and pilot read        The same: the pilot read goes first.
tap load and the tap engine's          The load waits for the engine's next visit
read-modify-write                      of its word (the first visit whose
                                       integrator read, at edge K+2, comes after
                                       the request) and replaces that visit's
                                       update: the integrator takes the loaded
                                       tap times ``2^13``, the gradients
                                       collected in that visit are discarded, and
                                       the loaded tap is broadcast. The decoder
                                       waits until then.
tap read and the tap engine            The read waits for the engine's next visit
                                       of its word and returns the tap broadcast
                                       by that visit.
tap access during the initial writes   It waits until the round robin starts, at
after reset                            most ``34 + 4*TAPS`` cycles.
tap access and an acquisition's        An access that has not completed by the
restart of the tap engine              restart (edge ``t+14`` for an acquisition
                                       whose first group is taken at ``t``,
                                       doc/plan.rst, Schedule) waits for the
                                       first visit of its word after the
                                       initial writes. A load completed before
                                       the restart is overwritten by them.
tap load and a link reset              A load that the tap engine has taken is
                                       completed; one that it has not taken is
                                       dropped with the packet. The tap word is
                                       therefore either written or not.
pilot, tap or settings write and a     The decoder drops the packet in progress.
link reset                             Words already applied stay applied.
link word and a link reset             ``cfg_rst_n`` reaches the link through its
                                       synchronizer, so ``cfg_in_ready`` and
                                       ``cfg_out_valid`` can still be high on
                                       the first three rising edges of
                                       ``cfg_clk`` after ``cfg_rst_n`` falls
                                       (four if the synchronizer's first stage
                                       resolves late). A word that moves on one
                                       of these edges is taken like any other. The
                                       decoder applies it if it reaches the
                                       word before its own reset, and otherwise
                                       drops it with the packet. A sender that
                                       is reset with the link must drop
                                       ``cfg_in_valid`` when ``cfg_rst_n``
                                       falls, because a word left on the port
                                       moves again as a new word.
link word and a core reset             The core reset reaches the link through
                                       a synchronizer, so ``cfg_in_ready`` can
                                       still be high on the first two rising
                                       edges of ``cfg_clk`` after the fifth
                                       ``clk`` edge after ``rst_n`` falls
                                       (three if the synchronizer's first stage
                                       resolves late). A word that moves on one
                                       of these edges, and every word already
                                       in the input FIFO, is kept and decoded
                                       after the reset, starting outside a
                                       packet. Data words of a packet cut by the
                                       reset are dropped and counted in
                                       ``LINK_ERRORS``.
response and a core reset              Responses already in the output FIFO are
                                       sent. A response that the decoder is
                                       writing when it enters reset is cut
                                       short after the words it has queued,
                                       possibly before its header, and the next
                                       word on ``cfg_out`` is the header of the
                                       next response.
``PILOT_PHASE`` or ``CONTROL.pilot``   The group taken at edge ``t`` uses both
write and the data path                as they stand after edge ``t+4``, so the
                                       first group to use a write is the one
                                       taken four edges before the register
                                       takes it. The ports do not fix that edge,
                                       since the write crosses the link. Every
                                       group uses the old or the new value for
                                       both its pilot test and its table word,
                                       and once one group uses the new value
                                       every later one does. A pilot read
                                       issued before the change is completed
                                       and substituted. Around a change two
                                       pilot reads can come closer than eight
                                       cycles, so a pilot table access can wait
                                       more than one cycle.
settings writes and the data path      A setting takes effect on one cycle, with
                                       no order against the data path: the cycle
                                       is free. Software changes ``CONTROL.format``
                                       and the step shifts while traffic runs, and
                                       the data path uses the old or the new value
                                       from one cycle on.
response and ``cfg_out_ready`` low     The response waits in the output FIFO.
                                       When it is full the decoder stops, the
                                       input FIFO fills and ``cfg_in_ready``
                                       falls. No word is lost.
=====================================  ==========================================

Lane partition ports
--------------------

Every lane input is taken by a register at the lane's edge, and every lane
output comes straight from a register, so that each crossing is a
register-to-register path in the top. Edges are given for the group that
the top's sample register takes at edge ``t`` (``doc/plan.rst``,
schedule). All pins lie on the lane's edge that faces the band.

=======================  ====  ===========  ====================================
port                     dir   width        description
=======================  ====  ===========  ====================================
``clk``                  in    1            core clock
``rst_n``                in    1            synchronous reset from the top's
                                            second reset stage
``win_valid``            in    1            window valid, taken at ``t+1``
``win_data``             in    ``24*TAPS``  window: sample ``j``, polarization
                                            ``p``, component ``c`` at bits
                                            ``24j+12p+6c`` and up
``sym_valid``            out   1            symbol valid, after ``t+10``
``sym_data``             out   32           symbol, field ``2p+c``
``trk_matrix``           in    80           matrix, taken at ``t+20``; entry
                                            ``e`` (``m11, m12, m21, m22``) at
                                            bits ``20e``: I in 9:0, Q in 19:10
``trk_valid``            out   1            projections valid, after ``t+11``
``trk_proj``             out   48           ``q0`` to ``q3``, 12 bits each, ``q0``
                                            in bits 11:0
``trk_report``           out   10           pilot report: [1:0] ``kX``, [3:2]
                                            ``kY``, [4] direct valid, [6:5]
                                            ``kX'``, [8:7] ``kY'``, [9] swap valid;
                                            zero unless the symbol was a pilot
``tap_load``             in    1            tap broadcast strobe
``tap_index``            in    5            tap word
``tap_value``            in    20           tap, I in 9:0, Q in 19:10
``tap_collect``          in    1            accumulator collect strobe
``tap_collect_index``    in    5            accumulator word to collect
``tap_acc``              out   28           collected accumulator, I in 13:0,
                                            Q in 27:14
``plt_valid``            in    1            the lane's symbol is a pilot, taken at
                                            ``t+8``
``plt_symbol``           in    32           the pilot, field ``2p+c``
``ctl_format``           in    1            ``CONTROL.format``
``scan_en``              in    1            scan shift enable
``scan_in``              in    4            scan chain inputs
``scan_out``             out   4            scan chain outputs
=======================  ====  ===========  ====================================

Tap broadcast and collection follow the tap engine's schedule in the design
plan: a broadcast taken at ``K+5`` loads the tap register at ``K+6``, and a
collect strobe taken at ``K-1`` moves the accumulator to ``tap_acc`` at
``K``. Tap words at or above ``4*TAPS`` are ignored by the lane.
