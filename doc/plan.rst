Pirin-PEQ design plan
=====================

Pirin-PEQ is the adaptive polarization equalizer of one 4 GBaud digital
subcarrier. It runs on one 1.0 GHz core clock and, in every cycle, takes
eight T/2-spaced dual-polarization samples and returns four equalized
dual-polarization symbols. Four identical lane partitions (``peq_lane``,
instances ``u_lane0`` to ``u_lane3``) do the per-symbol work. The top level
(``peq_top``) forms the lanes' input windows, closes the joint polarization
and phase tracking loop, integrates the FIR taps, sequences the pilots and
decodes the configuration link.

Lane ``l`` equalizes symbol ``4n+l`` of cycle ``n``. Every lane holds a 2x2
butterfly FIR, the unitary stage with its slicer, its share of the tracker
(error projections) and of the tap adaptation (sign-error gradients), and two
64x64 register files that delay its input window until the symbol's error
returns. This document is the specification: the ports and registers are
tabulated in the interface notes (``doc/interface.rst``), and the review
findings are in ``doc/design_review.rst``.

We write ``round_k(x) = (x + 2^(k-1)) >> k`` with an arithmetic shift (round
half up), ``x >>> k`` for a plain arithmetic shift (floor), and ``sat_b(x)``
for clamping to the b-bit two's complement range. All arithmetic is on
integers and exact unless one of these is written.

Sizing parameter
----------------

``TAPS`` is the number of complex taps per FIR branch, 2 to 4. It is set in
``rtl/peq_pkg.sv`` at 2, the value that brings the first placed lane nearest
its planned size (see Sizing). The input-to-output latency, the loop delay and every port
budget are the same for every ``TAPS``. Only the window width, the number of
tap words (``4*TAPS``) and the cell count change.

Data path
---------

Samples and windows
~~~~~~~~~~~~~~~~~~~

A sample is a 6-bit signed I and Q pair per polarization. ``smp_data``
carries eight samples, sample 0 the earliest. The continuous sample stream
is ``x[8n+k]``, where ``n`` counts valid input cycles (cycles with
``smp_valid`` high) since the core reset.

The window of lane ``l`` in cycle ``n`` is the ``TAPS`` samples

    ``x[8n + 2l - C + j]``, ``j = 0 .. TAPS-1``, ``C = floor(TAPS/2)``.

A negative index reads the previous valid cycle's samples, held in the
input stage's history register, which is zero after reset. Lane 0 is the
only lane that reaches back (up to two samples at ``TAPS`` = 4). With the
initial taps, the output of lane ``l`` is the sample ``x[8n+2l]``, so the
transmitter's symbols are expected on the even T/2 positions.

FIR
~~~

Taps are complex, 10-bit I and Q, with unity at 256. Branch ``b`` is
numbered 0 = XX, 1 = XY, 2 = YX, 3 = YY, where XY feeds output X from input
Y. Tap word ``w = b*TAPS + j`` holds tap ``j`` of branch ``b``.

The FIR output per polarization ``p`` is exact:

    ``v_p = sum over q in {X, Y} and j of h[(2p+q)*TAPS + j] * x_q[j]``

with complex products. Its result is rotated by the fixed matrix
``[[1, 1], [-1, 1]]`` and rounded to 12 bits:

    ``w_X = sat12(round_4(v_X + v_Y))``, ``w_Y = sat12(round_4(v_Y - v_X))``

per component. The fixed rotation is the inverse of the tracker's centre
rotation (see the angle form below), so that the tracker's centre is the
identity and the initial taps pass the input straight through.

Unitary stage
~~~~~~~~~~~~~

The matrix ``M = [[m11, m12], [m21, m22]]`` comes from the tracker. Its
entries are complex, 10-bit I and Q. The stage output is

    ``s_X = sat14(round_7(m11*w_X + m12*w_Y))``
    ``s_Y = sat14(round_7(m21*w_X + m22*w_Y))``

per component. ``s`` has four fraction bits below the output's LSB. The
output symbol is ``y = sat8(round_4(s))`` per component. With the initial
taps and the centre matrix, an input component ``a`` gives ``y = 4a``.

Slicer, pilots and error
~~~~~~~~~~~~~~~~~~~~~~~~

The decision ``d`` is taken per component of ``s``:

=========  =====================================================
format     decision (in units of ``s``)
=========  =====================================================
DP-QPSK    ``1024`` for ``s >= 0``, else ``-1024``
DP-16QAM   ``-1536`` below ``-1024``; ``-512`` from ``-1024`` to
           ``-1``; ``512`` from 0 to 1023; ``1536`` from 1024
=========  =====================================================

At the output, the DP-QPSK points are at +-64 and the DP-16QAM points at
+-32 and +-96.

Symbol ``i`` counts valid symbols since the core reset (``i = 4n + l``).
The pilot table holds one pilot for every 32 symbols, so the transmitted
pilot sequence repeats every 8192 symbols. ``PILOT_PHASE`` is the symbol
count, modulo 8192, at which table word 0 is received. With
``r = (i - PILOT_PHASE) mod 8192``, symbol ``i`` is a pilot when pilots are
enabled and ``r mod 32 = 0``, and its pilot is word ``r div 32`` of the
table. The pilot lane is therefore ``PILOT_PHASE mod 4``, once in every
eight valid cycles. For a pilot, ``d`` is replaced by 16 times the pilot's
components.

The sample port carries no frame marker, so software must find where the
received pilot sequence stands against the symbol count and write
``PILOT_PHASE`` before it enables pilots. A misaligned table substitutes
wrong symbols and gives ambiguity reports that disagree. The
setting can also be written while traffic runs. The pilot test and the
table word of the group taken at edge ``t`` are formed in one step from
``PILOT_PHASE`` and ``CONTROL.pilot`` as they stand after edge ``t+4``, so a
write divides the groups into those that use the old value and those that
use the new one, and no group mixes them. A pilot that was selected before
the write is still read and substituted in its lane.

The error is ``e = s - d``, and its output-scaled form
``f = sat8(round_4(e))`` per component is what the projections and the tap
gradients use.

Output stage
~~~~~~~~~~~~

``sym_data`` carries the four lanes' symbols. It holds the last valid
symbols while ``sym_valid`` is low, and is zero after reset.

Tracker
-------

Angle form
~~~~~~~~~~

The tracker follows the symbol-by-symbol joint polarization and phase
tracking of Czegledi, Agrell and Karlsson (section 3), with four angles:
carrier phase ``phi`` and three SOP angles ``theta``, ``psi`` and ``chi``.
We use a ZYZ Euler form of the Jones matrix:

    ``U = diag(e^{j(phi+psi)}, e^{j(phi-psi)}) * R(theta) * diag(e^{j chi}, e^{-j chi})``

with ``R(theta) = [[cos theta, -sin theta], [sin theta, cos theta]]``. It is
singular at ``theta = 0`` and ``theta = pi/2``, where ``psi`` and ``chi``
turn about the same axis. The regular range is ``0 < theta < pi/2``, and its
centre is ``theta_c = pi/4``, ``psi_c = chi_c = 0``. The data path applies
``U * R(pi/4)^T``: the FIR's fixed rotation supplies ``sqrt(2) * R(pi/4)^T``
and the matrix tables supply the ``1/sqrt(2)``. At the centre the product is
the identity.

Angles are 24-bit unsigned fractions of a turn (``2^24`` is ``2 pi``).
``pi/4`` is ``2^21`` and ``pi/2`` is ``2^22``. After reset the angles are at
the centre with ``phi = 0``.

Cost and gradient
~~~~~~~~~~~~~~~~~

The cost per symbol is half the squared error norm, ``J = |e|^2 / 2``. The
paper's equation (4) descends on the error norm ``|e|`` instead. Its
gradient is ours divided by ``|e|``, so it weighs every error equally,
while ours weighs an error by its size (0.05 and 0.5 in one direction weigh
1 to 10). We use the squared form because normalizing needs a reciprocal
square root and two more cycles, which the loop budget does not have. The
step sizes below are derived for this cost.

For a left perturbation ``U -> exp(-j eps G) U`` with a Hermitian generator
``G``, ``dJ/d eps = Im(e^H G s)``. Each lane forms the four generator
projections from ``f`` and its output symbol ``y`` (X and Y components,
``r`` and ``i`` for I and Q):

    ``p0 = (fXr*yXi - fXi*yXr) + (fYr*yYi - fYi*yYr)``    (identity)
    ``p1 = (fXr*yYi - fXi*yYr) + (fYr*yXi - fYi*yXr)``    (sigma 1)
    ``p2 = (fYr*yXr + fYi*yXi) - (fXr*yYr + fXi*yYi)``    (sigma 2)
    ``p3 = (fXr*yXi - fXi*yXr) - (fYr*yYi - fYi*yYr)``    (sigma 3)

and sends ``q_m = sat12(p_m >>> 4)``, or zero for an invalid symbol. The top
sums the four lanes, ``P_m = sum of q_m`` (14 bits).

Differentiating ``U`` gives the Jacobian of the angle form:

    ``dJ/dphi = -P0``
    ``dJ/dpsi = -P3``
    ``dJ/dtheta = sin(2 psi) P1 + cos(2 psi) P2``
    ``dJ/dchi = -(cos(2 theta) P3 + sin(2 theta) cos(2 psi) P1 - sin(2 theta) sin(2 psi) P2)``

Steps along this gradient reach no angle near a singular point. At
``theta = 0`` the rotation about ``cos(2 psi) sigma1 - sin(2 psi) sigma2``
moves neither ``theta`` nor, through ``sin(2 theta)``, ``chi``, so a channel
that turns about it is followed only once ``theta`` has grown (DR-25). The
update therefore steps ``psi`` and ``chi`` by the inverse of their part of
the Jacobian. With ``Q = cos(2 psi) P1 - sin(2 psi) P2``, ``chi`` moves by
``Q / sin(2 theta)`` and ``psi`` by ``P3 - cot(2 theta) Q``, so that every
generator direction has the same loop gain, while ``phi`` and ``theta`` keep
the gradient steps above. At the centre the two forms are the same. The
cosecant is clamped at 16, within 1.8 degrees of a singular point.

Update
~~~~~~

The tracker makes one update per cycle, from the projections of the four
symbols of one valid cycle. With ``a(x)`` the table address ``x[23:14]``:

    ``S2p = SIN[a(2 psi)]``, ``C2p = COS[a(2 psi)]``, ``E = EXP[a(2 theta)]``
    ``K1 = round_9(CSC[a(2 theta)] * C2p)``, ``K2 = round_9(CSC[a(2 theta)] * S2p)``
    ``K3 = round_9(COT[a(2 theta)] * C2p)``, ``K4 = round_9(COT[a(2 theta)] * S2p)``

    ``Jphi = P0 * 2^9``
    ``Jtheta = S2p*P1 + C2p*P2``
    ``Jpsi = P3 * 2^9 - 2^Epsi * (K3*P1 - K4*P2)``
    ``Jchi = 2^Echi * (K1*P1 - K2*P2)``

    ``phi   <- phi   + round_k0(Jphi)``
    ``theta <- theta - round_k1(Jtheta) - L(theta)``
    ``psi   <- psi   + round_k2(Jpsi)   - L(psi)``
    ``chi   <- chi   + round_k3(Jchi)   - L(chi)``

where ``k0`` to ``k3`` are ``STEP_PHASE``, ``STEP_THETA``, ``STEP_PSI`` and
``STEP_CHI`` (``round_0`` is the identity), ``Epsi = min(E, k2)`` and
``Echi = min(E, k3)``, and all sums are modulo ``2^24``. Every cycle has an
update slot, named by the edge at which its group was taken by the sample
register. The coefficients ``S2p`` to ``K4`` and ``E`` of the update of the
group taken at edge ``t`` come from the angles after the update of the group
taken at edge ``t-5``, because they are formed in a side pipeline off the
loop. The angles move by a few LSB per update, so the lag is immaterial to
the gradient. The settings that an update uses are sampled together, once
for each update.

The tables ``CSC``, ``COT`` and ``EXP`` hold, for ``a`` in 0 to 511 with
``s = sin(2 pi a / 1024)`` (exactly 0 at ``a`` = 0),
``m = min(16, 1/s)`` (16 at ``a`` = 0), ``EXP[a]`` the least ``e`` of 0 to 4
with ``m <= 2^e``, ``CSC[a] = round(511 * m / 2^EXP[a])`` and
``COT[a] = round(CSC[a] * cos(2 pi a / 1024))``, rounded half away from zero
(no entry is a tie). For ``a`` in 512 to 1023, ``CSC[a] = -CSC[a - 512]``,
``COT[a] = COT[a - 512]`` and ``EXP[a] = EXP[a - 512]``. ``CSC`` and
``COT`` are thus the cosecant and cotangent of ``2 theta`` in units of
``511 / 2^E``, and the step shifts take the ``2^E`` back.

The leak ``L(a) = sat(D(a) >>> LEAK_SHIFT)`` pulls each SOP angle toward
the centre, where ``D(a)`` is ``a - a_c`` as a signed 24-bit number and
``sat`` limits the step to -128 to +127 LSB. With ``LEAK_SHIFT`` = 0,
``L(a)`` = 0 and there is no leak. The leak hands the rotation to the
FIR (see Why the leak), so software sets ``LEAK_SHIFT`` to 0 while
``CONTROL.adapt`` is 0: with the taps held it only drags the angles away
from the channel. The carrier phase wraps and has no
leak.

When a cycle is invalid, or ``CONTROL.track`` is 0, the update is skipped
and the angles hold (no gradient, no leak, no fold). The ambiguity detector then
counts no report and takes no step, even one that falls due, and its run
counters and last reports hold. Ambiguity steps, below, are applied in the
same update. Groups of an acquisition update differently (see
Acquisition).

Adding ``pi`` to ``psi`` or to ``chi`` together with ``pi`` to ``phi``
changes no matrix entry and no Jacobian coefficient. Each update uses this
last: when ``psi`` before the update lies outside ``[-pi/2, pi/2)`` as a
signed number, the update adds ``2^23`` to ``psi`` and to ``phi``, and the
same for ``chi``. Ambiguity steps and long drifts would otherwise leave the
SOP angles far from the centre, where the leak pulls the lock away along
the longer way. A sequence of all 31 false locks, one after another,
showed this before the rule: ``psi`` at +70 and ``chi`` at -62 degrees, and
one recovery took longer than the bound.

``theta`` is folded into ``[0, pi/2)``, the regular range, in the same way.
With ``D = diag(1, -1)``, ``R(-theta) = D R(theta) D`` and
``R(theta + pi) = -R(theta)``, so ``theta`` to ``-theta`` with ``pi/2``
added to ``psi`` and ``-pi/2`` to ``chi``, and ``theta`` to ``theta + pi``
with ``pi`` added to ``phi``, change no matrix entry. Each update folds
``theta`` before it by its quadrant ``theta[23:22]``:

- 1: ``theta`` becomes ``2^23 - theta``, and the update adds ``2^23`` to
  ``phi``, ``2^22`` to ``psi`` and ``-2^22`` to ``chi``;
- 2: ``theta`` becomes ``theta - 2^23``, and the update adds ``2^23`` to
  ``phi``;
- 3: ``theta`` becomes ``-theta``, and the update adds ``2^22`` to ``psi``
  and ``-2^22`` to ``chi``.

The step and ``L(theta)``, both formed from ``theta`` before the fold, are
added to the folded ``theta``, and a swap in the same update acts on the
result, as on the other angles' steps and offsets (so a swap's ``psi``
takes the fold's ``2^22`` as ``-2^22``). Without the fold, an acquisition
could end beyond a singular point from the centre (``theta`` at -48
degrees), and the leak then dragged ``theta`` across it while the FIR took
the rotation over, with symbol errors (``runs/r22_theta_fold_and_restart.rst``).
The table addresses truncate, so a folded ``theta`` can address the table
one entry away from the unfolded one (0.35 degrees). The Jacobian
coefficients of the five updates after a fold still come from the angles
before it, so ``Jtheta``, whose coefficients change sign with the fold,
steps ``theta`` the wrong way in those updates; the fold happens only where
``theta`` crosses 0 or ``pi/2``, where these steps are as small as any.

Why the leak
~~~~~~~~~~~~

The leak is there to hand the rotation to the FIR. Once the tracker has
cancelled a static rotation, the error is noise, and
nothing moves the rotation into the FIR, since splitting it between the FIR
and the matrix does not change the output. Later drift could then carry the
angles to a singular point. The leak pulls the SOP angles back toward the
centre with time constant ``2^LEAK_SHIFT`` updates. As they move, the
residual rotation reaches the error, the tap gradients move it into the
FIR, and the angles settle near the centre.

The sign-error taps take the rotation over at a bounded rate, and a leak
that turns the matrix faster leaves the output error growing until the
decision-directed gradient balances the leak. An acquisition can end
anywhere in the regular range, up to 90 degrees from the centre in ``psi``
and ``chi``. The leak's step therefore saturates at 128 LSB an update
(4.8e-5 rad). At the reset ``LEAK_SHIFT`` of 12 the leak is proportional
within 11.25 degrees of the centre and moves each angle at that constant
rate beyond it. Near ``theta`` = 0 only ``psi + chi`` counts, and near
``pi/2`` only ``psi - chi``, so there the two steps add and the matrix
turns by up to 256 LSB an update, and with ``theta`` saturated as well by
up to ``128 * sqrt(5)`` = 286 LSB (1.1e-4 rad). The taps follow these
rates at the reset ``TAP_SHIFT`` (``doc/interface.rst``). From 90
degrees an angle spends at least ``(2^22 - 2^19) / 128`` = 28,672
updates at the limit and then decays with the time constant of 4,096
updates. It moves no faster than the taps take the rotation over.

The limit is 2.4 times the tracking requirement's SOP rotation (2e-5 rad,
53 LSB an update, see Step sizes). At the reset step shifts the leak then
balances the gradient at an error of at most ``4.8e-5 / g`` = 0.0625 rad, which
drives the taps. With smaller step shifts that bound shrinks (0.0039 rad at
a step shift of 6), the taps can lag a steady rotation, and the angles then
move with the channel as they do with the taps held.

Step sizes
~~~~~~~~~~

For a phase error ``delta`` (rad), ``p0`` is about ``|y|^2 delta``, where
``|y|^2`` is 16384 for DP-QPSK at +-64 (20480 on average for DP-16QAM). One
update moves ``phi`` by ``g * delta`` with loop gain

    ``g = 4 * 16384 / 16 * 2^9 * 2^-k0 * 2 pi / 2^24 = 0.785 * 2^-k0``.

The loop integrates with a delay of 15 updates, a first-order loop that is
stable for ``g < 2 sin(pi / 62) = 0.101``. We therefore require
``k0 >= 4`` (``g = 0.049``, ``g * 15 = 0.74``). The reset value 6 gives
``g = 0.0123``, a time constant of 81 updates and a margin of 8.2 in gain.
The SOP angles have the same gain formula with ``k1`` to ``k3`` (the
generators have unit norm), and their reset value 10 gives a time constant
of about 1300 updates. The tracking requirement that the bench holds the
design to is a phase ramp of 5e-4 rad per cycle and an SOP rotation of
2e-5 rad per cycle (a Jones rotation angle, half the angle on the Poincare
sphere), under which the steady phase lag is at most ``5e-4 / g`` = 2.3
degrees at the reset step sizes (the first-order loop's figure; with the
taps adapting, the FIR takes part of the ramp). A frequency offset ``f_o`` (rad per cycle) leaves a
steady phase error ``f_o / g`` in this first-order loop. The FIR sees it as
a constant gradient and slowly turns its taps with it, so a frequency
offset is expected to be removed upstream of this block.

Matrix
~~~~~~

The tables are

    ``SIN[a] = round(511 sin(2 pi a / 1024))``, ``COS[a] = round(511 cos(2 pi a / 1024))``
    ``SINQ[a] = round(362 sin(2 pi a / 1024))``, ``COSQ[a] = round(362 cos(2 pi a / 1024))``

for ``a`` in 0 to 1023, rounded half away from zero (no entry is a tie).
With ``b1 = phi+psi+chi``, ``b2 = phi+psi-chi``, ``b3 = phi-psi+chi`` and
``b4 = phi-psi-chi`` (modulo ``2^24``), ``ct = COSQ[a(theta)]`` and
``st = SINQ[a(theta)]``:

    ``m11 = ( round_9(ct*COS[a(b1)]),  round_9(ct*SIN[a(b1)]))``
    ``m12 = (-round_9(st*COS[a(b2)]), -round_9(st*SIN[a(b2)]))``
    ``m21 = ( round_9(st*COS[a(b3)]),  round_9(st*SIN[a(b3)]))``
    ``m22 = ( round_9(ct*COS[a(b4)]),  round_9(ct*SIN[a(b4)]))``

The symbols of the group taken at edge ``t`` (see the schedule) use the
matrix built from the angles after the update of the group taken at edge
``t-14``. After reset every matrix in
flight is the centre matrix, ``256 * [[1, -1], [1, 1]]``.

Phase ambiguity
~~~~~~~~~~~~~~~

Decision-directed tracking can lock a quarter turn off, a half turn off, or
with the polarizations swapped: per 32 symbols, 31 decisions pull toward
the false lock and one pilot away from it. The pilot lane therefore compares
its slicer decision ``D`` (in output units, before pilot substitution) with
the pilot ``Q`` on every pilot symbol. With ``rot(z, k) = j^k z``:

- direct report: ``kX`` with ``rot(Q_X, kX) = D_X`` and ``kY`` with
  ``rot(Q_Y, kY) = D_Y``, valid when both exist;
- swap report: ``kX'`` with ``rot(Q_Y, kX') = D_X`` and ``kY'`` with
  ``rot(Q_X, kY') = D_Y``, valid when both exist.

For a nonzero pilot each ``k`` is unique. The top keeps the last report of
each kind and two run counters. On each report, with ``AMB_COUNT`` nonzero:

1. A valid direct report of ``(0, 0)`` clears both counters.
2. Otherwise each counter counts consecutive equal valid reports of its
   kind (1 on a report that differs from the last one, 0 on an invalid
   report). A pilot whose two reports are both invalid is not counted:
   both counters and the last reports hold, because the lane's report
   port shows such a pilot as no pilot.
3. When the direct counter reaches or exceeds ``AMB_COUNT``, the update subtracts
   ``(kX + kY) * 2^21`` from ``phi`` and ``(kX - kY) * 2^21`` from ``psi``.
   Otherwise, when the swap counter reaches or exceeds it, the update
   applies the same correction with ``kX'`` and ``kY'`` and then swaps the
   polarizations: ``phi += 2^22``, ``psi = -psi``, ``theta = 2^22 - theta``,
   ``chi -= 2^22``. The swap acts on the angles after that update's
   gradient, leak and correction. Either step clears both counters and adds
   one to its count in ``AMB_STEPS``. A count already above a newly written
   ``AMB_COUNT`` steps at the next counted report that repeats the last one.

The counted reports of a correct lock are always ``(0, 0)``, so a swap is
never stepped from a correct lock. Under a quarter-turn slip the direct
report repeats. Under a swap the direct reports vary and the swap report
repeats. Two pilots are in flight during the loop delay and still show the
old ambiguity, so ``AMB_COUNT`` must be 3 or more (8 after reset).
Substitution alone cannot leave a false lock, since 31 decisions outweigh
one pilot. With random DP-QPSK pilots, the chance that a correct lock sees
the same non-identity swap report eight times in a row is zero by rule 1.

Acquisition
~~~~~~~~~~~

From reset, DP-QPSK is acquired for any static state of polarization and
carrier phase within 2,100 cycles of the ``CONTROL`` write that enables
pilots, with traffic in every cycle, and every symbol is right from then
on. Software writes the pilot table and ``PILOT_PHASE`` first, and then
``CONTROL`` with ``pilot`` and ``track`` set in one write (``adapt`` as
wanted, the other settings at any value), at any time once the link is
ready, with traffic since ``R`` or not. With gaps in the traffic the
acquisition spans the same number of valid groups (below).

Decision-directed tracking needs most decisions right. Through a mixed and
turned state, most decisions are wrong at first, and the tracker and the
taps can settle together where the decisions agree with a wrong matrix;
one pilot in 32 cannot pull them out. Enabling pilots therefore starts an
acquisition that uses the pilots alone:

- It starts with the first valid group whose pilot test (see Slicer, pilots
  and error) has ``CONTROL.pilot`` = 1, when the valid group before it had
  ``CONTROL.pilot`` = 0 or there was none since the core reset. It counts
  256 pilot symbols, one period of the pilot sequence, and ends with the
  group of its 256th pilot symbol, so it spans 2,041 to 2,048 valid groups;
  a valid group tested with ``CONTROL.pilot`` = 0 ends it earlier.
- For a group of the acquisition the tracker sums the projections of the
  pilot lane only (a group without a pilot adds zero), every angle takes
  the step shift 1 in place of ``STEP_PHASE`` to ``STEP_CHI``, the leak is
  off, and the ambiguity detector counts no report and takes no step. The
  folds of ``theta``, ``psi`` and ``chi`` apply as in every update. With
  ``CONTROL.track`` = 0 its groups update nothing, and the acquisition still
  counts their pilots.
- Its first group, taken at edge ``t``, restarts the tap engine at edge
  ``t+14``: the initial taps are written and broadcast again, as after a
  core reset (see Tap engine and Schedule), whatever the taps had adapted
  to before.
- The tap engine updates no integrator at a visit that collects at edge
  ``K`` when the last valid group taken at or before edge ``K-12`` was one
  of an acquisition: the taps hold, and the visit collects and clears the
  accumulators as when ``CONTROL.adapt`` is 0.

With known symbols the cost is ``E|U w - d|^2 / 2`` over the pilots, whose
mean gradient on the unitary matrices vanishes only at the channel's
inverse (the minimum) and where the matrix differs from it by a reflection
(saddle points). The pilots move the tracker away from a saddle, since each
pilot's own term carries the product of its X and conjugate Y symbols,
which is not zero for random pilots. A pilot moves each angle by
``g = 0.196 * 2^-1 = 0.098`` of its error (one symbol's share of the
formula in Step sizes), and its correction first reaches the pilot two
pilots later; that loop is stable below ``g = 1``, and 256 pilots are
about 25 of its time constants. After the acquisition the decisions are
right, the decision-directed loops and the taps take over, and the leak
hands the rotation to the FIR no faster than the taps follow, wherever
the acquisition ended (see Why the leak). The restart of the taps matters where traffic
ran before the pilots were enabled: the taps had then adapted on mostly
wrong decisions since ``R`` into a matrix that no unitary matrix undoes.

The bench's ``pilots`` run acquires 15 static states in this way (the
angle form's centre is not among them): three mixed states, three
reflections of the identity, and nine drawn at random, with 0.6 LSB rms of
noise, and counts no symbol error in the 6,000 cycles that follow each
acquisition. The ``handover`` run holds two states whose acquisitions end
far from the centre, and 300 states drawn with ``cos^2 theta`` uniform
and the other angles uniform, each with its write at a random time up to
40,000 cycles after ``R``, from 2,100 to 40,000 cycles after the write at
``TAPS`` 2, 3 and 4 (``make bench-handover`` and ``make bench-sample``).
The claim rests on these states, on the ``acquisition`` and ``startup``
runs (``tb/peq_tb.sv``) and on the reasoning above.

Tap adaptation
--------------

Gradients
~~~~~~~~~

The error is taken back through the conjugate transpose of the matrix used
for the symbol and through the fixed rotation:

    ``b_X = conj(m11)*f_X + conj(m21)*f_Y``, ``b_Y = conj(m12)*f_X + conj(m22)*f_Y``
    ``g_X = b_X - b_Y``, ``g_Y = b_X + b_Y``

Only the signs are used (sign-error LMS): ``sgn(z)`` is +1 for ``z >= 0``
and -1 otherwise (so an exact zero error still moves the taps by one
input's worth, which noise-free test patterns show as a slow tap drift), and ``sigma_p = (sgn(Re g_p), sgn(Im g_p))``. For a valid
symbol, each tap word ``w = (2p+q)*TAPS + j`` gets the term
``t = sigma_p * conj(x_q[j])``:

    ``t_r = sigma_r*x_r + sigma_i*x_i``, ``t_i = sigma_i*x_r - sigma_r*x_i``

with ``x_q[j]`` from the symbol's own window. Each lane adds the terms into
one 14-bit accumulator per word.

Tap engine
~~~~~~~~~~

The tap engine keeps one 23+23-bit integrator per tap word in the 32x46
register file (I in bits 22:0, Q in bits 45:23). After a core reset it
writes the initial taps (``256 * 2^13`` at the centre taps of XX and YY,
zero elsewhere) to all 32 words, one per cycle, and broadcasts them, and it
does the same again when an acquisition starts (see Acquisition). The
lanes' tap registers reset to the same values. Then it visits the words
``0 .. 4*TAPS-1`` in turn, one per cycle, for ever. At a visit of word
``w`` it collects and clears the four lanes' accumulators, sums them
(``S``), and when ``CONTROL.adapt`` is 1 updates

    ``I_w <- sat23(I_w - ((S * 16) >>> TAP_SHIFT))``

per component. It then broadcasts ``h_w = sat10(round_13(I_w))`` to every
lane. A configuration tap load takes the place of one visit's update (see
collisions).

The read-modify-write of a word takes two cycles from the register file
read to its write, and the same word is read again ``4*TAPS`` cycles
later, at least 8. No read can meet a write still in flight, so no
forwarding is needed. At ``TAPS`` = 2 the margin is six cycles.

Schedule
--------

All timing below is in rising edges of ``clk``. A group is the eight
samples taken in one cycle, valid or not. Each step below is given for the
group that the sample register takes at edge ``t``.

===========  ======  ==========================================================
edge         level   step
===========  ======  ==========================================================
t            top     sample register, history (valid cycles only)
t+1          lane    window register
t+2 .. t+3   lane    FIR products (two stages)
t+4 .. t+6   lane    FIR adder tree and fixed rotation, ``w`` registered (u0)
t+7          lane    unitary products (u1)
t+8          lane    unitary sums, ``s`` (u2)
t+9          lane    slicer, pilot, error ``e``, ``f``, ``y`` (u3)
t+10         lane    symbol output register
t+11         top     symbol register, ``sym_*`` valid after this edge
===========  ======  ==========================================================

The input is presented in cycle ``t-1`` and the output is valid after edge
``t+11``, so the input-to-output latency is 12 cycles, with cycle 1 the
register that samples ``smp_valid``.

Tracker loop (``u`` counts from the unitary input register at ``t+6``):

====  ======  =========  ===============================================
u     level   edge       step
====  ======  =========  ===============================================
1-2   lane    t+7, t+8   unitary products and sums (shared)
3     lane    t+9        decision or pilot, error
4-5   lane    t+10, 11   projection products, sums and output register
6     top     t+12       input register (crossing)
7     top     t+13       four-lane sum
8     top     t+14       Jacobian products
9     top     t+15       Jacobian sums and step shift
10    top     t+16       angle integrators, leak and ambiguity step
11    top     t+17       table address sums
12    top     t+18       sine and cosine tables
13    top     t+19       matrix entries, output register
14    lane    t+20       matrix register (crossing)
15    lane    t+21       first unitary product with the new matrix
====  ======  =========  ===============================================

The new matrix is first used by the group taken at ``t+14`` (its u1 is at
edge ``t+21``), so the loop is 15 cycles, the limit. The plan held one
cycle back for placed timing, and the table stage took it: at global
placement the three-angle address sum and the 1024-entry table measured
about 1.8 ns at the slow corner in one cycle. The Jacobian coefficients are looked up at
``t+17`` and multiplied at ``t+18`` from the angles registered at ``t+16``,
and the Jacobian products of the group taken at ``t+5`` read them at
``t+19``.

Tap gradient path:

===========  ======  =================================================
edge         level   step
===========  ======  =================================================
t+2          lane    window written to the 64x64 register files
t+10         lane    back-rotation products (the group's own matrix, delayed)
t+11         lane    back-rotation sums ``b``
t+12         lane    signs of ``g``; register file read address taken
t+13         lane    term added to its word's accumulator
===========  ======  =================================================

The window therefore spends ten cycles in the register files, which are
written in valid cycles at address ``t mod 64`` and read every cycle at
``(t - 10) mod 64``.

Tap engine, for the visit of word ``w`` that collects at edge ``K``:

=====  ======  ======================================================
edge   level   step
=====  ======  ======================================================
K-2    top     collect index register
K-1    lane    collect index input register
K      lane    accumulator read into the output register and cleared
K+1    top     accumulator input registers
K+2    top     four-lane sum; integrator read address taken
K+3    top     integrator update registered
K+4    top     integrator written; broadcast register
K+5    lane    broadcast input register
K+6    lane    tap register ``h_w`` loaded
=====  ======  ======================================================

A term added at edge ``K`` goes into the cleared accumulator and is
collected at the next visit. The new tap is used by the groups whose
sample register edge is ``K+5`` or later. After reset, the initial writes
take the 32 edges from the first active edge ``R`` on, and word 0 is first
collected at ``K = R + 34``, word ``w`` of round ``r`` at
``K = R + 34 + r*4*TAPS + w``. An acquisition whose first group is taken at
edge ``t`` restarts the engine at edge ``t+14`` as if ``R`` were ``t+15``:
the initial writes take the edges ``t+15`` to ``t+46``, and word ``w`` of
round ``r`` is collected at ``K = t + 49 + r*4*TAPS + w``. The visits that
collect at edges up to ``K = t+16`` collect and clear the accumulators as
usual, but write and broadcast nothing from edge ``t+15`` on, where the
initial writes take their place, and a configuration tap access that has
not completed by edge ``t+14`` waits for the first visit of its word after
the initial writes.

Resets
------

Both resets are active low. Each pin is sampled on its own clock by a
two-flip-flop synchronizer, and the reset is applied and released
synchronously, because the kit's scan flip-flops have no asynchronous
reset. A reset pin must be held low for at least two cycles of its own
clock: a shorter pulse can fall within the first stage's setup and hold
and be missed.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

The synchronized reset passes through two more register stages before it
reaches any functional register, in the top and in the lanes alike (the
top's second stage is the lane's ``rst_n`` input register). Every core
register therefore leaves reset on one edge ``R``, the fifth rising edge
after ``rst_n`` rises. The sample presented in the cycle before ``R`` is
the first one taken, and the one before it is dropped.

A core reset alone clears the data path, the tracker (angles to the
centre), the tap engine (which then rewrites the initial taps), the pilot
sequencer (symbol count to zero), every setting register, and the packet
decoder (any packet in progress and the link error counts). The registers
enter reset on the fifth rising edge after ``rst_n`` falls, so groups taken
on the four edges before that are lost in flight. ``sym_valid`` is low from
then until the first valid group after reset has passed. The pilot
table keeps its contents, and pilots are disabled.

A core reset leaves both link FIFOs alone, so it never loses a word that the
link has accepted. Words in the input FIFO wait there during the reset and
are decoded after it, starting outside a packet. The remaining data words of
a packet cut by the reset are therefore dropped and counted in
``LINK_ERRORS``. Responses already in the output FIFO are still sent. A
response that the decoder is writing when the reset comes is cut short, so
the next word on ``cfg_out`` after the words it has already queued is the
header of the next response. A host sees the short response because data
words have bit 31 clear.

The core reset is sent to the ``cfg_clk`` side as a request that stays up
for at least six ``clk`` cycles from its rise and until the core leaves
reset. Two ``cfg_clk`` edges therefore fall inside it even when the reset
lasts one ``clk`` cycle and no ``cfg_clk`` edge samples ``rst_n`` itself.
While the ``cfg_clk`` side sees the request, ``cfg_in_ready`` is low.
Seeing it takes two or three ``cfg_clk`` edges, and the words accepted on
those edges are kept like any other. ``cfg_out_valid`` is not affected.

Link reset (``cfg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A link reset alone clears both link FIFOs (both ends) and the packet
decoder, including any packet in progress and the link error counts. Words
waiting in the input FIFO and responses waiting in the output FIFO are lost,
as is a response that was being sent. The data path, the tracker, the taps
and the settings carry on.

The link reset is sent to the ``clk`` side as a request that stays up for
at least six ``cfg_clk`` cycles from its rise and until ``cfg_rst_n`` has
risen. The ``cfg_clk`` ends of the FIFOs are held in reset while the
request is up, and the ``clk`` ends and the decoder while the ``clk`` side
sees it. The six cycles cover the request's capture on ``clk``, the cleared
``clk`` pointers and their return through the pointer synchronizers, so the
``cfg_clk`` side leaves reset only after both pointers of each FIFO are
zero. ``cfg_in_ready`` and ``cfg_out_valid`` are low while the request is
up. This avoids the failing case of a link reset that makes a write pointer
jump and replays stale words as commands.

Only a link reset initializes the FIFO pointers, so ``cfg_rst_n`` must be
applied at power-up, together with ``rst_n`` or on its own. A core reset
alone leaves the link unknown after power-up. A reset of either domain
takes effect when its pin is held low for at least two cycles of its own
clock.

Configuration
-------------

Configuration packets are 32-bit words with valid and ready on ``cfg_clk``.
Bit 31 marks a header. A write header is followed by its data words; a read
header has none and is answered on ``cfg_out`` by a response packet, a
copy of the header followed by the requested words. Both link FIFOs are
eight words deep, with Gray-coded pointers and flip-flop storage, and each
has a head register on its read side, so that every path across the
boundary ends on a register of the reading domain. The
packet decoder runs on ``clk`` and takes one word per cycle.

The decoder is outside a packet after either reset and after a packet's
last data word. Outside a packet it drops data words until the next header.
A header that is malformed is dropped together with its data words. A
header that arrives inside a packet ends that packet, and the data words
already taken stay applied. Words beyond a packet's count are dropped as
outside a packet. Each dropped header and each dropped data word is counted
in ``LINK_ERRORS``. The format, the register map and the collisions between
configuration and the data path are in the interface notes.

Floorplan
---------

The die is about twice as wide, west to east, as it is tall. The lanes sit
in the four quadrants. The north lanes (``u_lane0`` west, ``u_lane2``
east) are placed R0 and the south lanes (``u_lane1``, ``u_lane3``) MX, so
that every lane's pin edge faces a horizontal band through the middle of
the die, and data in every lane flows west to east. The lanes of the west
half take the even symbols of each window pair on the west side of the
band.

- The band holds the input stage at its west end, the output stage at its
  east end, and the tracker and the tap engine at its centre, equidistant
  from the four lanes' ``trk_*`` and ``tap_*`` pins. The tap engine's 32x46
  register file stands at the north end of the column's south arm, flush
  with the band and its pins facing west, so that the tracker has the
  band's centre to itself.
- A 12 um column separates the west and east lanes. Its north arm holds the
  pilot RAM, upright (8.36 um of the column's 12 um) with its pins facing
  west toward the wider gap, and the link FIFOs' link ends near the north
  edge. Its south arm carries the clock, reset and scan
  ports to the band.
- Lane pins: ``win_*`` at the west end of the pin edge, ``sym_*`` at the
  east end, ``trk_*`` and ``tap_*`` in the middle, ``clk`` at the middle.
- Each lane's two 64x64 register files sit flush with the lane's outer edge
  in its west half, pins toward the logic, placed so that the core's M5
  strap pairs at x 32.7 and 54.3 um run beside their 1 um halos and the
  rails beside them are fed from both sides (R35: 5.6 mV where the halo
  had cut a strap pair).
- Routing: the lanes route signals on M2 to M5 and keep M6 for their
  supply straps (two 0.288 um straps every 5.4 um), so that the top can
  route east-west on M6 over the lanes between the straps, about 70 tracks
  in every 5.4 um. The top routes on M2 to M7, and M8 and M9 carry supply
  only. M7 runs north-south. The band alone could not carry the buses that
  cross it (see Sizing).

Power
~~~~~

The static IR drop of 3% per rail is shared out as 0.5% to the lane and
2.5% to the top, since the two add.

- Lane: M1 and M2 rails under every row, M5 straps and M6 straps in VSS and
  VDD pairs every 5.4 um, and the M6 straps as the supply pins. Over each
  64x64 register file, whose supply pins are M4 bars 1.536 um apart, five
  pairs of M5 straps at 1.08 um replace the core's, joined to the bars and
  to the M6 straps. With the core's straps alone a register file (3 mW) was
  fed at one or two points a bar and dropped 13 mV, against the lane's
  3.5 mV (R21). The register files stand so that no core strap pair falls
  in their halos (see Floorplan).
- Top: rails in the band and the column joined straight to M7 straps,
  which run north-south every 5.4 um over the whole die and land on the
  lanes' M6 pins. M8 (east-west) and M9 (north-south) carry a mesh of
  1.6 um straps, each rail every 10 um. The deck allows M8 and M9 at most
  2 um wide, so the mesh is made dense rather than wide. The rails' via
  stacks to M7 keep their V2 and V3 cuts on the M3 tracks, so that the
  router is not left with M3 shapes off its tracks (R28), and their V6
  cuts at the deck's 78 nm pitch. Their V4 cuts are not put on the M5
  tracks, where they stood 24 nm apart against 33 nm (R36); off them the
  stacks' cut gaps are 54 nm (R37, R41). Over the two SRAMs the M5 and
  M6 straps stand every 1.08 um, so that the 32x46 register file, under
  one M7 strap of each supply, meets twice as many M6 straps as at
  2.16 um (R36: 18.6 mV on VSS against 8 mV beside it). The SRAMs'
  keep-outs end at least 60 nm from a rail, and rows shorter than 2 um
  are left out. Otherwise the grid generator feeds a rail that a keep-out
  cuts, or a short row strip that crosses only a VSS strap, by a 32 nm
  VDD stripe on M7, whose one-cut via stacks bend M5 (R36, R45).
- Bumps: each rail's bumps stand 50 um apart in rows 50 um apart (four
  rows, 28 bumps a rail), the two rails' columns alternating every 25 um,
  and each rail's M9 straps pass under the centres of its bumps. Sign-off
  feeds each bump over its 16 um pad, at points 2 um apart along the M9
  strap under it, as the parent's bump and pad would. The supply pins are
  the M9 straps.

The lane outline, the band height and the die follow from the first
synthesis and placement; the figures and their derivation are kept in the
sizing section below and in ``runs/``.

Sizing
~~~~~~

- Lane: the plan's estimate was 28,000 placed cells at ``TAPS`` = 3. The
  first placed lane held 74,384 cells at ``TAPS`` = 3, because its 92
  multipliers are larger than estimated, and one ``TAPS`` step is worth
  about 12,000 cells. ``TAPS`` = 2 is the nearest, and the planned size is
  corrected to its measured 62,203 placed cells (5,613 um2 of cells, plus
  two 64x64 register files of 8.36 x 28.0 um). With the first outline,
  166.752 x 75.600 um, the lane stood at 50.4% utilization (cells, taps and
  macros over the core) after its clock tree, repair and global route,
  below the 54 +- 2 points that the requirements set. The outline is
  therefore 166.752 x 71.280 um, which gives about 53%. The frozen lane is
  held at about 53% because the kit-update ECO adds area in the same
  outline. One point of utilization is about 118 um2, about 370
  three-input swaps.
- Band: 40.5 um. The top's logic (about 3,500 um2 of cells, 2,300 of them
  the tracker) and the 32x46 register file (6.08 x 16.8 um) would fit in
  24.3 um, but the buses that cross the band east-west do not: the windows
  to the east lanes, the west lanes' symbols, the tap broadcasts, and the
  tracker's projections and 80-bit matrix to all four lanes meet around
  the tracker at the band's centre. A first global route of the top with a
  24.3 um band and the lanes blocked up to M6 overflowed 30,161 times,
  13,809 of them on matrix nets. A 32.4 um band halved that, and M6 over
  the lanes (see Floorplan) took it to 4,402 before any congestion
  iteration; that route reached no overflow only after 16 congestion
  iterations, with the tracker spread around the register file at the
  band's centre and its matrix registers at -196.8 ps. At 40.5 um, with
  the register file moved into the column, trial routes reached no
  overflow after 6 iterations and closed setup and hold after repair
  (``runs/r07_top_band_and_clocks.rst``).
- Die: two lanes and the 12.0 um column wide, two lanes, the band and one
  row at each edge tall: 345.546 x 183.600 um, aspect 1.88.
- Lane port budgets: every lane port but ``win_valid`` has a register
  right behind it, so each crossing is one 1.0 ns register-to-register
  cycle in the top. The lane keeps 300 ps of it, and its SDC sets 700 ps of
  input and output delay against the mean clock arrival at its registers.
  ``win_valid`` is the window clock gate's enable, which the gate latches
  on a clock about 130 ps ahead of the registers' mean: the lane keeps
  400 ps of that crossing and the SDC sets 600 ps (R72). The top's 700 ps cover
  its register's clock-to-output (about 60 ps at SS), the buffered wire to
  the farthest lane pin (about 150 um, under 200 ps), the 30 ps setup
  uncertainty and the skew between the top's tree and the lane's.
- Repair margins: setup is repaired at global route to 40 ps in the lane
  and 20 ps in the top. The lane lost about 20 ps from its global route to
  its extracted route (R40), and the kit update's 12% wire capacitance
  costs a further 20 to 30 ps in the lane and about 16 to 29 ps in the top
  (R39). Hold is repaired to 10 ps at FF, since flat timing reads the
  lanes' hold a few ps lower than the lane alone. Slew and capacitance are
  repaired with 20% and 25% margin (placement, global route) in the lane
  and 30% and 40% in the top, whose long band wires grew most from global
  to detailed route (R36).

RTL freeze
----------

The RTL was frozen at commit 8f4964b. At freeze the routed lane (R19) has
5,808.8 um2 of cells and two 64x64 register files in a core of 166.752 x
70.740 um (die 166.752 x 71.280 um), 53.6% utilization. At exactly 54% the same cells would take a
core of 11,709 um2, 70.2 um tall at this width; the lane is held at its
71.28 um outline, about 53%, so that the kit-update ECO has room for its
swaps and buffers (DR-09). The die that follows, two lanes and the 12 um
column wide and two lanes and the 40.5 um band tall, is 345.546 x 183.600
um, aspect 1.88.

From freeze on, an RTL change needs a reason from a report, a review or a
failing test, recorded in ``runs/``. The freeze was reopened three times
for failing tests: for the FIR's sums at the positive corner (DR-55) and
DP-QPSK acquisition from reset (DR-56), in commits 1188929 and af42225
(``runs/r20_fir_and_acquisition.rst``), for acquisitions that ended
beyond a singular point or held taps adapted before pilots were enabled
(DR-62, DR-63) and for a turn through the angle form's singular point
with the taps held (DR-25), in commits 17c5d5f, 7d8b782 and 9453d53
(``runs/r22_theta_fold_and_restart.rst``), and for the leak's hand-over
after an acquisition that ended far from the centre (DR-66), in commit
e06e36a (``runs/r23_leak_step.rst``), the last commit that changed
``rtl/``. The figures above are those of the first
freeze.

Clocking
--------

``clk`` enters at the south edge and runs up the column's south arm to the
band centre. From there the tree is balanced to the four lane clock pins
(the middle of each pin edge) and the top's register groups, allowing for
each lane's own insertion delay from its abstract. The register files' and
the pilot RAM's clock pins hang on the register tree, not on a separate
macro tree. ``cfg_clk`` enters at the north edge and serves only the link
ends of the FIFOs and its reset synchronizer.

Once built, the tree is left as it is. Timing repair after the tree stage
may not resize the tree's buffers or clock gates or change their threshold,
because a faster branch moves its registers' capture edge as well as their
launch, and the port budgets are set against the tree's mean arrival
(R44: a swapped branch left an input 2.4 ps short at global route).

Register banks that load rarely (tap registers, settings, the symbol and
window registers in invalid cycles) are clock-gated. Each gate is the kit's
ICG cell behind the ``peq_clock_gate`` wrapper, with its test enable on
``scan_en``. The wrapper holds the gate open while its domain is in reset,
so gated banks see their synchronous reset.

Test
~~~~

Full scan replaces every flip-flop with the kit's scan flip-flop. Chains are
stitched by location, one clock domain per chain. Each lane has four
chains. The top has 17 chains: chains 0 to 15 run through one lane chain
each and then a segment of top registers, and chain 16 holds the
``cfg_clk`` registers. In the ``shift`` mode both clocks run at 100 MHz and
``scan_en`` is 1.

The top's RTL joins ``scan_in[4l+c]`` to lane ``l``'s ``scan_in[c]`` and
the lane's ``scan_out[c]`` to ``scan_out[4l+c]``, as hierarchical scan
usually does. The stitch after placement then inserts the top's own segment
between the lane's ``scan_out`` and the top's port, so that every lane pin
stays on the net that the RTL gives it and only the top's flip-flops and
its ``scan_out`` ports are rewired. Up to the routed top of R34 the
segment came first and the stitch moved the lanes' ``scan_in`` pins,
which equivalence and the RTL comparison at sign-off could not declare
(the ``[[inserted]]`` ports of a level are its own ports). This is a change of the flow's stitch order, not of the RTL: the
RTL of the freeze already joined the lanes' chain ends to the top's scan
ports.

Vt use
~~~~~~

LVT is the base flavour. SLVT is used where timing needs it, at most 35% of
the cells at each level and in total. The frozen design uses the kit's cells
as installed, apart from those the flow cannot use, each listed in the flow
settings with its reason.

Kit update
----------

After sign-off the kit is updated for reliability. The smallest (xp33)
drive of every combinational cell is banned in every flavour, and so is
every SLVT sequential cell, and wire capacitance on M1 to M5 rises by 12%.
The frozen design is not rebuilt for it. An ECO takes each level's
signed-off routed database to the updated kit, keeping the outline, the
pins and their order, and every macro's and lane's place and orientation.

Update script
~~~~~~~~~~~~~

``flow/kit_update.py`` derives everything from the installed kit at build
time and writes it to ``build/kit``. A cell is sequential when its Liberty
holds an ``ff``, ``ff_bank``, ``latch`` or ``statetable`` group or
clock-gating attributes, and combinational when every output has a
function. Anything else stops the script, as does a layer of the RC that
it cannot find in the technology LEF.

- Banned: 132 masters. These are 90 combinational xp33 masters (30 types
  in the L, R and SL flavours) and 42 SLVT sequential masters (clock gates,
  flip-flops, scan flip-flops, latches and multi-bit flip-flops).
- Twins: 78 banned masters have an allowed cell with the same function
  and pins. The twin is taken in the nearest flavour (LVT for an SLVT
  cell), then at the same width, then at the next drive up. Every SLVT
  sequential twin has the same width. Six combinational types grow: NOR2
  (0.216 to 0.324 um), NAND3 and NOR3 (0.270 to 0.594 um), AOI31 and OAI31
  (0.324 to 0.702 um) and O2A1O1I (0.324 to 0.432 um).
- Rebuilds: the 18 types without a twin (A2O1A1I, AOI222, AOI311, AOI32,
  AOI321, AOI33, AOI331, AOI332, AOI333, OAI222, OAI311, OAI32, OAI321,
  OAI322, OAI33, OAI331, OAI332, OAI333) are rebuilt from two allowed cells
  each. Most become their AND-OR or OR-AND cell and an inverter, A2O1A1I
  becomes AO21 and NAND2, and the three-input-first types become an AND or
  OR cell ahead of an AOI211, OAI211, OAI221 or OAI21 cell. The script
  checks every entry of this table against the Liberty functions over all
  inputs, in every flavour.
- RC: the platform's ``set_layer_rc`` values and the extraction rules
  with the capacitance of metal levels 1 to 5 scaled by 1.12. The kit's
  own files stay as they are.
- Sign-off views: ``flow/kit_views.py`` writes the kit's cell LEF, GDS and
  Liberty without the banned masters, and the ECO's sign-off reads these
  in place of the kit's, so that a banned cell has no timing view and no
  layout there.

ECO stage
~~~~~~~~~

``flow/kit_eco.tcl`` runs in three sessions per level, lane first, since
the top's ECO reads the ECO lane's views.

1. Repair. The routed database is read with the scaled RC. Each banned
   instance takes its twin in place, and each instance of a type without
   a twin is replaced by its two cells side by side. Unchanged cells are
   locked while the new and swapped ones are legalized. The design is
   routed globally once, setup is repaired at SS and hold at FF with the
   banned masters dont_use, and hold misses that the repair leaves get
   delay cells where the endpoint has setup slack to spare. The stage
   stops if a banned instance remains or if the outline, a pin or a macro
   has moved. Nets whose pins are unchanged get their wires back, and only
   the others are routed again.
2. Route. Detailed route of the changed nets from their new guides, fill
   and the final netlist and DEF. A pin without an access point (DRT-1231)
   on a net that kept its wires has that net's wires destroyed and the
   route run again.
3. Final. Extraction with the scaled rules and the final stage's reports.

The lane's ECO views are then written one corner a session by
``flow/abstract.tcl``, as for the frozen lane. Make runs the whole chain
(``make eco``), and every stage depends on its inputs' content.

We hold the frozen lane at about 53% utilization to leave room for the
ECO (see RTL freeze). The twins alone add about 410 um2 to the lane, 3.5
points of utilization, which the kept outline cannot absorb within the
52% to 56% window (see the results below).

Results
~~~~~~~

Each figure is the named run's sign-off, with the updated extraction rules
for the ECO.

=====================================  ==================  ==================
figure                                 lane, frozen (R48)  lane, ECO (R53)
=====================================  ==================  ==================
setup WNS at SS                        +29.5 ps            +9.0 ps
hold WNS at FF                         +7.2 ps             +5.5 ps
banned instances                       32,871              0
cells                                  64,018              65,073
cell area                              5,848.6 um2         6,354.8 um2
utilization                            53.9%               58.2%
IR drop, VDD and VSS                   0.47%, 0.42%        0.47%, 0.42%
power                                  38.2 mW             41.1 mW
=====================================  ==================  ==================

=====================================  ==================  ==================
figure                                 top, frozen (R69)   top, ECO (R69)
=====================================  ==================  ==================
setup WNS at SS                        +31.0 ps            +11.9 ps
hold WNS at FF                         +6.2 ps             +1.7 ps
port registers' skew at SS             40.8 ps             39.7 ps
port registers' skew, worst corner     40.8 ps (SS)        39.7 ps (SS)
banned instances                       18,152              0
cells                                  38,219              39,249
cell area                              3,694.9 um2         4,036.6 um2
utilization                            81.8%               82.4%
IR drop, VDD and VSS                   2.18%, 2.17%        2.24%, 2.21%
power                                  175.4 mW            187.9 mW
=====================================  ==================  ==================

R69 is release 1.0.1's build from an empty folder (commit 74498de), with
the supply stacks' keep-out in both top flows; its frozen top is R65's
byte for byte. The top ECO's repair gives the clock nets whose pins did
not change their routed guides back and takes the sample clock's gate one
balancing buffer earlier, with hold delay cells on the moved branch
(``runs/r19_release_1_0_1_build.rst``): R65's ECO, without them, read
53.0 ps of port registers' skew at SS. Release 1.0's top and top ECO (R52,
R54) stood at +32.8 ps and +17.5 ps of setup, +3.1 ps and +6.4 ps of hold,
and 43.7 ps and 49.9 ps (FF) of port registers' skew. Flat timing of R69's
ECO design (``make check-flat-eco``) reads +10.1 ps of setup at SS and +1.1 ps of hold at FF in the functional mode, and the IR sum is
2.71% on VDD and 2.63% on VSS.
