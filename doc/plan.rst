Catbird-NVE specification
=========================

Catbird-NVE is the nulling-vector engine of the uplink receiver in a
private-LTE small-cell baseband. For every tone of one 20 MHz carrier it takes
the 4x4 channel estimate H (four receive antennas, up to four layers), forms
the regularized Gram matrix G = H^H H + s2 I, factors G^-1 = P^1/2 P^H/2 by
inverse Cholesky, orders the layers strongest first by the square-root rule
of "Managing dynamic reconfiguration on MIMO Decoder" (section 2, step B),
and sends the four MMSE nulling vectors east to the detector. Operands move
through a fixed crossbar. The FPGA reconfiguration scheme of that paper does
not apply.

The ports, the register ring and every transfer are specified in the
Catbird-NVE interface. This document gives the arithmetic bit by bit, the units,
the slot life cycle, clocks and resets, and the floorplan.

Data flow
---------

A tone enters as four AXI4-Stream beats, one row of H per beat, and is written
into the channel ring at its slot. The sequencer then runs three units over it
in order:

1. The Gram array reads H back from the ring, forms G with one complex
   multiply-accumulate pipe, adds s2 on the diagonal and normalizes G to a
   per-tone exponent.
2. The factor unit computes the upper-triangular factor F = P^1/2 by inverse
   Cholesky and writes it, with its exponent and the tone index, to the factor
   store at the tone's slot.
3. The deflation array reads the factor and H again, forms P = F F^H, and in
   four steps selects the strongest remaining layer, emits its nulling vector
   and deflates P. The output interface sends the four vectors as one packet.

A tone's ring slot number is also its factor store address. Slots are used
in order, as a circular buffer of 256, and a slot is freed when the last beat
of its output packet is accepted.

=================  ======================  =========================================
unit               module                  function
=================  ======================  =========================================
input interface    ``nve_axis_in``         port registers, beat count, framing
                                           check, slot-start tracking, ring write
channel ring       ``nve_channel_ring``    8 x 256x48 SRAM, beat k in macros 2k
                                           and 2k+1, one 384-bit read of a tone
Gram array         ``nve_gram``            G = H^H H + s2 I, normalization
factor unit        ``nve_factor``,         inverse Cholesky, pivot floor
                   ``nve_rsqrt``
factor store       ``nve_factor_store``    5 x 256x64 SRAM, one 320-bit word a
                                           tone
deflation array    ``nve_deflate``,        working matrices, select and swap,
                   ``nve_crossbar``,       downdate, nulling vectors
                   ``nve_lane``,
                   ``nve_rsqrt``
output interface   ``nve_axis_out``        four beats, TUSER, skid buffer
sequencer          ``nve_sequencer``       slot pointers, unit start, ring and
                                           store read arbitration
register ring      ``nve_ring_node``,      ring protocol, registers,
                   ``nve_config_sync``     configuration and status crossings
=================  ======================  =========================================

Number formats
--------------

All values are two's complement integers. A complex value is a pair (re, im)
and complex operations act on both parts. The following helpers are used
throughout, exactly as written here.

``x >> s``
   Arithmetic shift right, which rounds toward minus infinity.

``rnd(x, s)``
   ``(x + 2**(s-1)) >> s`` for s > 0, and x for s = 0 (round half up).

``satN(x)``
   x clamped to the N-bit signed range [-2**(N-1), 2**(N-1) - 1]. On a
   complex value each part is clamped alone.

``width(x)``
   The signed width of x, ``(x if x >= 0 else -x - 1).bit_length() + 1``.

``conj(x)``
   (re, -im), exact. The negated part is one bit wider than the stored one,
   so -(-2**17) is 2**17 and an input part of -2048 becomes 2048. Nothing
   negates within the stored width.

The arithmetic below is the definition. The Python model in ``model/``
implements it literally, and the RTL must give the same bits.

Input
~~~~~

Entry H[r][j] (receive antenna r, layer j) is 12-bit I over 12-bit Q. Beat r
of a tone carries row r: bits 24j+23 to 24j+12 hold the I part of H[r][j] and
bits 24j+11 to 24j hold the Q part.

Gram array
~~~~~~~~~~

::

    s2e = max(s2, 1)                                  # s2: 16-bit unsigned
    for j <= l:
        G[j][l] = sum over r of conj(H[r][j]) * H[r][l]   # exact, 27 bits
    G[j][j] += s2e                                    # real diagonal
    k[j] = (G[j][j].bit_length() - 1) >> 1            # 0 to 12
    A[j][l] = G[j][l] >> (k[j] + k[l] - 14)           # each part, << when negative
    kmax = max(k)
    d[j] = kmax - k[j]                                # 0 to 12

Each layer gets its own power-of-two scale, so A = D G D with
D = diag(2**(7 - k[j])). Every diagonal entry of A then lies in
[2**14, 2**16), however far apart the layers' powers are, and every part of A
fits in 18 bits because no part of G[j][l] exceeds sqrt(G[j][j] G[l][l]). s2
is in units of the Gram LSB (the square of an input LSB). A value of 0 is
raised to 1 so that G is always positive definite.

The scale matters when the layers differ in power. With a single exponent for
the tone, H = diag(2000, 2000, 2000, 20) and s2 = 1 leave the strong layers'
diagonal entries of P (below) at 8 LSB against 87,375 for the weak one, and
their vectors come out 4.6 % small. With a scale per layer they are held to
5e-5.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``nve_rsqrt`` takes an unsigned integer p, 1 <= p < 2**32, and returns a
17-bit mantissa y and a shift h such that 1/sqrt(p) is approximately
y * 2**(h - 31). It uses a 96-entry seed table and one Newton step::

    z = 32 - p.bit_length()
    if z is odd: z = z - 1
    m = p << z                     # 2**30 <= m < 2**32
    i = m >> 25                    # 32 to 127
    y = SEED[i]
    s = (y * y) >> 15
    q = ((m >> 16) * s) >> 16
    d = 3 * 2**15 - q
    y = (y * d) >> 16
    h = z // 2

SEED[i] is the largest integer n with (2n - 1)**2 * (2i + 1) <= 2**40, which
is 2**19 / sqrt(2i + 1) rounded to the nearest integer (the reciprocal square
root at the centre of the interval, in units of 2**-15). The table is
generated by ``model/rsqrt_seed.py``. The relative error after the Newton
step is below 2**-13 over the whole input range.

Factor unit
~~~~~~~~~~~

The factor unit computes the Cholesky factor U of A (upper triangular,
U^H U = A) and its inverse F = U^-1, so that A^-1 = F F^H. U is held with 8
fraction bits, pivots with 16, and F in a per-tone scale 2**ef. Pivots below
a quarter of an A LSB are floored and counted. ::

    PIVOT_FLOOR = 2**14
    floors = 0
    for j in 0..3:
        p = A[j][j] << 16
        for i < j: p -= U[i][j].re**2 + U[i][j].im**2
        if p < PIVOT_FLOOR: p = PIVOT_FLOOR; floors += 1
        y[j], h[j] = rsqrt(p)
        for l in j+1..3:
            n = A[j][l] << 16
            for i < j: n -= conj(U[i][j]) * U[i][l]
            n = sat24(rnd(n, 12))
            U[j][l] = sat18(rnd(n * y[j], 19 - h[j]))

    hs = max(h)
    ef = 21 - hs
    for j in 0..3:
        F[j][j] = rnd(y[j], hs + 2 - h[j])
    for l in 1..3:
        for j in 0..l-1:
            t = F[j][j] * U[j][l] + sum over j < m < l of F[j][m] * U[m][l]
            t = sat24(rnd(t, 8))
            F[j][l] = sat18(rnd(-t * y[l], 23 - h[l]))

All sums are exact. ``n * y`` and ``-t * y`` multiply a complex value by a
real one. The scale is chosen so that the largest diagonal entry of F lies
near 2**14, which leaves three bits of headroom for off-diagonal entries
before they saturate. With F in that scale and the layer scales above,

    G^-1[j][l] = (F F^H)[j][l] * 2**-(2 ef + 2 kmax - 14 - d[j] - d[l])

and the factor store keeps E = 2 ef + 2 kmax - 14 (12 to 52) and the four
distances d[j]. The unit's pivot floors go straight to the status counter.

The factor store word (320 bits, bit 0 in macro 0 bit 0, macro i holding bits
64i+63 to 64i):

============  ===============================================
bits          contents
============  ===============================================
17:0          F[0][0]
35:18         F[1][1]
53:36         F[2][2]
71:54         F[3][3]
72+36n+17:    re of off-diagonal n, in the order (0,1), (0,2),
72+36n        (0,3), (1,2), (1,3), (2,3)
72+36n+35:    im of off-diagonal n
72+36n+18
293:288       E
303:294       tone index
4j+307:       d[j], for j = 0 to 3
4j+304
============  ===============================================

Deflation array
~~~~~~~~~~~~~~~

When a tone is loaded, the working matrix P = F F^H is formed and normalized
so that its largest diagonal entry fits 18 bits. The diagonal entries are the
squared row norms of F. ::

    for j <= l:
        PQ[j][l] = sum over m >= l of F[j][m] * conj(F[l][m])    # exact
    b = max(PQ[j][j]).bit_length()
    sp = max(0, b - 17)
    P[j][l] = PQ[j][l] >> sp                                     # each part

P is Hermitian and only its upper triangle is defined here. Below, P[j][l]
for j > l means conj(P[l][j]).

P is the inverse Gram matrix of the scaled layers, so layer j's true norm is
P[j][j] * 4**d[j] up to a common factor. The channel is used with the same
scale, column j shifted left by d[j]. Every part of Hd is below 2**13 in
magnitude, because A[j][j] < 2**16. The four steps order the layers and emit
one nulling vector each. The remaining set S starts as {0, 1, 2, 3}. ::

    Hd[r][j] = H[r][j] << d[j]                                   # 14 bits
    for step in 0..3:
        k = the j in S with the smallest max(P[j][j], 0) << 2 d[j]
            (the lowest j on a tie)

        # nulling vector of layer k
        for r in 0..3:
            w[r] = sum over j in S of P[k][j] * conj(Hd[r][j])   # exact, 35 bits
        nb = max(width(c) for the 8 parts c of w)
        ex = min(15, max(0, E - d[k] - sp - nb))
        R = E - d[k] - sp - 16 - ex
        out[r] = sat16(w[r] >> R) if R >= 0 else sat16(w[r] << -R)
        emit vector (out, layer k, exponent ex)

        # deflation
        remove k from S
        if S is not empty:
            pk = P[k][k]
            if pk < 1: pk = 1; floors += 1
            y, h = rsqrt(pk << 14)
            for j in S: v[j] = sat18(rnd(P[j][k] * y, 16 - h))
            for j <= l in S:
                P[j][l] = sat18(P[j][l] - rnd(v[j] * conj(v[l]), 16))

The select compares the keys as an exponent and a normalized mantissa
(``bit_length`` of the diagonal entry plus 2 d[j], then the entry shifted up to
17 bits), which orders them exactly as the products above. A placed row
compares above every key, so it is never selected again, even against a
saturated diagonal entry. The nulling vector of layer k is row k of
P Hd_S^H, where Hd_S holds the columns of Hd in S. In true units it is out * 2**(-16 - ex) per input LSB, which the
detector applies. The MMSE nulling vector has a norm of at most
1/(2 sqrt(s2)) per input LSB, so with s2 taken as at least 1 every exact
entry is at most 0.5. The bound is reached where a singular value equals
sqrt(s2), for example by a layer whose column holds a single entry of
magnitude 1 at s2 = 0 or 1. An exact 0.5 needs 32768 at ex = 0, so such an
entry clips to 32767, and the rounding of P can put the unclamped value a few
LSB higher. With the channel below (rows are antennas 0 to 3, entries are
layers 0 to 3, each as (I, Q)) and NOISE_VAR = 1, layer 2 comes out last as
(32767, 0) on antenna 3 at ex = 0, clipped from 32771::

    (3, 0)    (0, -1)   (0, 0)   (0, 0)
    (-2, -3)  (0, 0)    (0, 0)   (1, -1)
    (1, -2)   (1, -1)   (0, 0)   (2, 0)
    (1, 2)    (0, 0)    (1, 0)   (2, -1)

Rank-one channels clamp at ex = 0 as well (see "Fixed-point loss"). A
vector of zeros has nb = 1, so its exponent is min(15, E - d[k] - sp - 1). The
deflation is the rank-one downdate P <- P - p_k p_k^H / P[k][k], in which v is
p_k / sqrt(P[k][k]), and it leaves the inverse Gram matrix of the channel
with layer k removed. Its diagonal is the next step's set of norms.

Floors are counted per tone (factor unit and deflation together) and added to
the status counter ``PIVOT_FLOORS``.

Worked example
~~~~~~~~~~~~~~

H = 1000 I and s2 = 400 give G = 1000400 I, k[j] = 9, d[j] = 0 and A = 62525 I.
The factor unit gets p = 62525 * 2**16 (z = 0, h = 0) and
y = 33548, so ef = 21, F[j][j] = 8387 and E = 46. The load gives
PQ[j][j] = 70341769, sp = 10 and P[j][j] = 68693. Step 0 selects layer 0
(a tie, lowest index), w[0] = 68693000, nb = 28, ex = 8, R = 12 and
out[0] = 16770, so the vector entry is 16770 * 2**-24 = 0.0009996 against the
exact 1000/1000400 = 0.0009996. The model's test prints this case.

Fixed-point loss
~~~~~~~~~~~~~~~~

We measure the loss of this arithmetic against a floating-point MMSE-SIC
solution with the same s2 (0 taken as 1). Each vector is compared with the
floating-point vector of the same layer and remaining set, in the engine's
order, so that a swapped near-tie is not counted as loss. The vector error is
\|out * 2**(-16 - ex) - w\| / \|w\|. The SINR loss compares the
post-detection SINR of the floating-point vector with that of the engine's
vector, with the layers already detected cancelled. ``model/test_model.py``
prints these figures.

=========================  ==========  ==========  ==========  ==========  ==========
figure                     full range  typical     spread      3 layers    2 layers
=========================  ==========  ==========  ==========  ==========  ==========
channels                   2,000       1,000       1,000       500         500
vector error, median       -74.1 dB    -71.3 dB    -78.3 dB    -77.8 dB    -81.3 dB
vector error, 99th pct.    -47.9 dB    -44.8 dB    -51.3 dB    -62.7 dB    -70.7 dB
SINR loss, 99th pct.       0.14 dB     0.05 dB     0.02 dB     0.001 dB    0.000 dB
SINR loss, worst           19.5 dB     8.4 dB      4.9 dB      0.03 dB     0.00 dB
order agreement            100 %       99.9 %      99.9 %      99.8 %      100 %
=========================  ==========  ==========  ==========  ==========  ==========

Full range means an rms entry of 20 to 2047 LSB and an SNR per entry
(\|H[r][j]\|**2 / s2) of 0 to 40 dB, with column powers spread over 30 dB on
a quarter of the channels. Typical means 300 to 1500 LSB at 10 to 30 dB.
Spread means column powers up to 60 dB apart (rms entry 1000 to 2047 LSB on
the strongest column, SNR 10 to 40 dB there), and on half of the channels two
columns 90 % correlated. The three- and two-layer channels are typical ones
with the unused columns zero.

The model's test holds every run of it to these limits: a median vector error
below -65 dB (-60 dB for spread and fewer layers), a 99th percentile below
-40 dB (-35 dB for full range), a 99th-percentile SINR loss below 0.1 dB (0.5 dB for full range),
99 % order agreement and no clamped output in those channels. They set the
widths above. Larger sets of full-range channels do clip now and then, in the
last step at ex = 0 as described under "Deflation array". The test's
full-range draw with seeds 1, 2 and 3 and 60,000 channels each gave 9, 9 and
6 channels with a clipped entry, all at s2 = 0 or 1 and by 1 to 7 LSB. With a
single Gram exponent for the tone, the spread channels gave -6.4 dB at the
99th percentile and 15.9 dB of SINR loss, and the two-layer channels -24.6 dB
and 6.6 dB, because the weak or empty layers set the scale of F and P.

The tail comes from ill-conditioned channels at high SNR. F has one scale for
the tone and P is normalized only once, at load, so each downdate leaves the
remaining entries with fewer significant bits, and the 8 fraction bits of U
limit the precision of the smallest pivots. The worst typical channel
(condition number 124, smallest singular value 14 against sqrt(s2) = 23) has
vector errors of 1 to 5 % and loses 8.4 dB on its first layer.

Rank-one channels at s2 of 0 or 1 still give vectors that are wrong rather
than imprecise, and ``tests/cases`` holds them. Their pivots are floored, F
saturates and the outputs clamp at ex = 0. The floors are counted in
``PIVOT_FLOORS``.

Sequencing and throughput
-------------------------

Throughput target: one tone every 96 core cycles at the chosen LANES (1.46 M tones a
second at 140 MHz, against the carrier's 1.2 M). Every unit other than the
deflation array sustains one tone in at most 72 cycles. The factor unit
takes 65, so at LANES = 2 and 3 it sets the engine's interval ("Tone
interval").

=====================  ====================================================
resource               use per tone
=====================  ====================================================
ring write             4 cycles (one per beat, into two macros)
ring read              2 cycles (Gram, deflation load), all 8 macros
factor store           1 write, 1 read
Gram pipe              40 products (24 complex, 16 squared magnitudes)
factor unit            4 reciprocal square roots and 26 complex products
deflation lanes        see "Deflation loop"
=====================  ====================================================

Ring writes take priority over reads, so the input is stalled only by a full
ring, enable low or reset. A read that meets a write on any macro waits for
the next cycle without a write. Reads from the Gram array and from the
deflation array are granted in turn when both wait.

Deflation loop
~~~~~~~~~~~~~~

The cycle-by-cycle schedule of the deflation array, and the derivation of the
step latency and the tone interval at LANES = 1, 2 and 3, are given in the
section "Deflation schedule" below. The bounds that the RTL must meet are: a
step, from valid norms to the next valid norms, takes at most 18 cycles, two
tones are in the loop at once, and the interval at the chosen LANES is at
most 96 cycles. The plan had the two tones on alternate cycles. That does not
fit, because the downdate products can start only once the reciprocal square
root of the pivot is known, so the two tones instead run in contexts half a
step apart (below).

Deflation schedule
~~~~~~~~~~~~~~~~~~

The deflation array has two contexts, each holding one tone: a working
matrix, the tone's H, its exponents and its nulling sums. A context takes its
tone through frames of 18 cycles, two for the load and one for each of the
four steps. Context 1 runs 9 cycles behind context 0, and a context issues
lane work only in cycles 6 to 14 of its own frame. The two contexts therefore
never meet on a lane, on ``nve_rsqrt`` or on the pipelines behind them, and
nothing needs arbitration. Cycle numbers below count from the start of the
context's own frame.

A lane takes its operands in cycle c and has its four products registered for
use in cycle c + 2. The stage that uses them (a sum, a rounding or a
downdate) writes its result at the end of cycle c + 2.

Load
^^^^

The factor word is written into the working matrix as it arrives, and P
replaces F entry by entry. Lane 0 does all the load work:

========  ========  ===========================================  =========================
frame     cycle     lane 0                                       written
========  ========  ===========================================  =========================
load 0    6 to 9    16 squares of F, four a cycle                row norms, cycle 11
load 0    10 to 14  products of P[0][1] (3) and P[0][2] (2)      cycles 15 and 17
load 0    12, 13                                                 sp, then the shifted norms
load 1    6 to 10   products of P[1][2] (2), P[0][3], P[1][3],   cycles 10 to 13
                    P[2][3]
load 1    11                                                     diagonal of P
========  ========  ===========================================  =========================

An entry of P is written one cycle after its last product, shifted by sp. The
order of the products is such that no entry of F is overwritten before its
last use. The diagonal waits in a register until F[3][3] has been read.

Steps
^^^^^

In step t the four norms are compared in cycle 0 and the downdate of the
n = 3 - t remaining layers follows on lane 0. After the select the remaining
layers sit at positions 0 to n - 1 in layer order and layer k at position 3.

=========  ===================================================  ============
cycle      work                                                 steps
=========  ===================================================  ============
0          six comparators, one-hot k, crossbar moves row and   0 to 3
           column k to position 3, pk floored and latched
1          pk << 14 to ``nve_rsqrt``, floor_event               0 to 2
6          y and h latched                                      0 to 2
7          scale P[0][3] and P[1][3] by y                       0, 1 (2: row 0)
8          scale P[2][3]                                        0
9, 10      v[0], v[1], then v[2] written                        0 to 2
10         \|v[0]\|^2 and \|v[1]\|^2                            0, 1 (2: row 0)
11         \|v[2]\|^2 (step 0), v[0] v[1]* (step 1)             0, 1
12 to 14   v[0] v[1]*, v[0] v[2]*, v[1] v[2]*                   0
12, 13     new diagonal written                                 0 to 2
14 to 16   new off-diagonal entries written                     0, 1
18         next select (cycle 0 of the next frame)
=========  ===================================================  ============

The downdate uses lane 0 for 7, 3, 2 and 0 cycles in steps 0 to 3. The chain
from the select to the last write is the select (1 cycle), the reciprocal
square root and the latch of y (6), the scaling with its rounding (3), and
the products with their downdate (3), with the products of step 0 issued one
a cycle. The last
write lands in cycle 16, so every step, from valid norms to the next valid
norms, takes exactly one frame of 18 cycles at every value of LANES. An
assertion in ``nve_deflate`` checks this bound.

Nulling
^^^^^^^

The nulling vector of step s needs row k of P over S, which the downdate
never changes after the select. Its 4 \|S\| products (16, 12, 8 and 4) are
issued in order, entry by entry of S and antenna by antenna, in every lane
slot of the context's window that lane 0's table leaves free, from cycle 6 of
step s on. They are summed exactly into w[0] to w[3] of the context. No new
vector starts in the cycle after a vector's last product, so that the sums
stay until the exponent stage has read them (nb and ex in one cycle, the
shift and the clamp to 16 bits in the next). The vector then goes to the
context's four-entry packet buffer.

=========  ===============================  ===============================
frame      lane 0 cycles in the table       free lane slots at LANES = 1, 2, 3
=========  ===============================  ===============================
load 0     9                                0 (no nulling yet)
load 1     5                                0 (no nulling yet)
step 0     7                                2, 11, 20
step 1     3                                6, 15, 24
step 2     2                                7, 16, 25
step 3     0                                9, 18, 27
=========  ===============================  ===============================

Tone interval
^^^^^^^^^^^^^

A tone needs 14 lane cycles for the load, 12 for the downdates and 40 for
the nulling vectors. At LANES = 2 the step frames offer 60 free slots for the
40 nulling products, and the last one is issued in cycle 7 of step 3. The
context is released four cycles later and can load the next tone in the
following frame, so a tone holds a context for six frames (108 cycles). With
two contexts the array's interval is 54 cycles. LANES = 3 finishes the
nulling earlier, but the six frames stay, so its interval is also 54 cycles.

At LANES = 1 the step frames offer only 24 slots. The nulling runs three
frames past step 3, a tone holds its context for nine frames (162 cycles),
and the array's interval is 81 cycles.

The engine's interval is the longer of the array's and the factor unit's 65
cycles ("Gram and factor schedule"), as the testbench's workload shows (see
"Sizes"). The table gives both.

=====  ==================  ==============  ===============  ============================
LANES  frames per context  array interval  engine interval  load to first beat (cycles)
=====  ==================  ==============  ===============  ============================
1      9                   81              81               96 to 113
2      6                   54              65               62 to 79
3      6                   54              65               48 to 65
=====  ==================  ==============  ===============  ============================

in_ready is high while the context next in tone order is idle. A tone that
is transferred by cycle 5 of that context's frame starts its load in cycle 6
of the same frame, and otherwise one frame later, which gives the range of
the latency from the transfer to out_valid of beat 0 (with out_ready high).
At LANES = 2, vector 0 is written in cycle 12 of step 1. The other vectors
follow as they finish, and a packet's beats leave in order. Packets leave in
tone order, one context after the other. A context starts the nulling of a
new tone only when its packet buffer is empty, so a stalled output holds the
array without losing a vector.

Gram and factor schedule
~~~~~~~~~~~~~~~~~~~~~~~~

Both units count cycles from the transfer that hands them a tone, so cycle 0
is the first cycle after it.

The Gram array selects the two H entries of one product in each of cycles 0
to 39, four products for each entry of G, the diagonal entries first. An
entry's sum is in the accumulator two cycles after its last product was
selected, so the last entry is stored in cycle 41 and out_valid rises in
cycle 42. The channel registers are free after cycle 39, and in_ready is high
again from cycle 40. With the ring read granted at once, the next tone
arrives at the end of cycle 42, which gives one tone every 43 cycles. Because
the stored matrix is the output, a tone starts only once the previous result
has been taken.

The factor unit runs a fixed schedule of 32 operations on its
multiply-accumulate pipe: 26 complex products, counting the scalings by y,
and the 6 squared magnitudes of the pivots. The operands of an operation are
selected in cycle c, multiplied in c+1 and accumulated in c+2. The rounded
result is forwarded to the operand registers in c+3 and is in the register
file from c+4. A pivot enters nve_rsqrt in c+4, and its y returns in c+9. Row
0 needs no accumulation, since sat24(rnd(A[0][l] << 16, 12)) is exactly
A[0][l] << 4.

=========  ===========================================  ================
cycle      operation                                    result
=========  ===========================================  ================
-1         p0 = A[0][0] << 16, taken at the transfer    y0 in cycle 5
5 to 7     U[0][1], U[0][2], U[0][3]
8          p1, one squared magnitude                    y1 in cycle 17
14, 15     n[1][2], n[1][3]
17, 18     U[1][2], U[1][3]
19, 20     p2, two squared magnitudes                   y2 in cycle 29
25, 26     n[2][3], two products
29         U[2][3]
30 to 32   p3, three squared magnitudes                 y3 in cycle 41
41         hs, the diagonal of F and E                  cycle 42
42 to 44   t[2][3], t[0][1], t[1][2]
45 to 47   F[2][3], F[0][1], F[1][2]
48 to 51   t[0][2], t[1][3], two products each
52, 54     F[0][2], F[1][3]
55 to 57   t[0][3], three products
60         F[0][3]                                      cycle 64
64         store write
=========  ===========================================  ================

The first half is paced by the chain from one pivot to the next (scaling of U,
squared magnitude, pivot register, nve_rsqrt), which takes 12 cycles. The
inverse then takes 22 cycles along F[0][1], t[0][2], F[0][2], t[0][3] and
F[0][3]. The pipe is busy in 32 of the 65 cycles. The factor unit is ready
again in cycle 64, the cycle of its store write, so it takes a tone every 65
cycles. Together the two units run at that interval, below the 72 cycles
planned for the other units, and the Gram array's result waits in its registers for the
rest of each interval.

Slot life cycle
---------------

A slot passes through these states in order, each kept as a pointer into the
256 slots by the sequencer:

1. free: the input may write the next tone here;
2. written: all four beats are in the ring (after beat 3 is accepted with
   TLAST);
3. factored: the factor word is in the store;
4. deflating: the deflation array has loaded the tone;
5. freed: the last output beat of its packet has been accepted.

The ring is full when 256 slots are between free and freed. A tone that is
dropped by the framing check releases its slot at once (the write pointer does
not advance), so the beats already written are overwritten by the next tone.

The s2 of a slot travels in a queue of four entries rather than with every
tone. The input pushes the slot number and s2 of each start-of-slot tone when
its beat 3 is written, and the sequencer pops the entry when the Gram array
starts that slot. There the tone gets index 0 and the queued s2, and every
other tone gets the previous s2 and the previous index plus one. The input
holds s_axis_tready low at a tone boundary while the queue has no room,
counting a start-of-slot tone that is still being written. The flag of the
next tone is only seen with its first beat, so this stall holds back any tone.
It only happens when four start-of-slot tones wait for the Gram array, which
takes slots of four tones or fewer.

The queue is what keeps a slot's tones on their own noise variance while they
wait. Say slot n ends with 200 tones still in the ring, NOISE_VAR is changed
from 100 to 400, and the first tone of slot n+1 arrives. The copy in the core
already holds 400, but the queue holds slot n's 100 until the Gram array
reaches slot n+1's first tone, so the 200 waiting tones are formed with 100.
A start mark carries no data of its own in the ring, since all 384 bits of a
ring address hold the channel.

Both streams are registered at the port, so neither side can answer a
handshake in the cycle it happens. The input has no skid buffer. It decides
s_axis_tready a cycle ahead and lets in a beat that may start a tone only if
a tone could start then (configuration copied, enable, a free slot and room
in the queue, counting the tone still being written). Every accepted beat is
therefore written into the ring in the next cycle. The cost is that a tone
that is still arriving while no new tone could start gets its remaining beats
at one every two cycles, because the input can't tell whether the beat in
flight ends the tone early. The output register keeps a skid register behind
it, so in_ready of the output comes from a register and the deflation array
sees no path from m_axis_tready. AXI lets a beat go only on the edge where the
sink is ready, so m_axis_tready must still select between holding and loading
the output register in the same cycle. That select is the only logic between
a port and a register.

Configuration and status
------------------------

The register ring runs on ``ring_clk``. Its registers (interface, "Registers") are
copied to the core domain as one bundle under a four-phase handshake that
repeats continuously, so each register value crosses whole. A copy reaches the
core within about twelve ring cycles of a write. Status counters cross back
the same way.

Each sender loads its bundle before it raises the request. On the ring
side a launch register rises once the last handshake has ended, and the
configuration bundle loads at that same edge, from the values that the ring
registers take there, so a write that lands at that edge is in it. The
request rises one edge later, so the bundle has settled a cycle before the
request rises. A configuration handshake takes seven ring cycles. The core
side loads the status bundle three core cycles ahead, for the reason given
under "Core reset alone" below.

We measured the crossings in the unit benches of ``nve_config_sync`` and of
the ring crossing at commit 8c79313, with both clocks at their real periods
and a random phase between them (40 seeds each). A write reaches the core
copy at most 341 ns, or 8.5 ring cycles, after the ring_clk edge that takes
byte 3 of its frame. The worst case adds up as one ring cycle to write the
register, seven for the handshake under way to finish and the next request
to rise, and three core cycles for the request to pass its synchronizer and
be captured (8 x 40 + 3 x 7.142 = 341.4 ns). After a ring reset the core lets
the first handshake pass and captures the second, which is why the reset
values arrive later than an ordinary write.

==========================================================  ============
figure                                                      measured
==========================================================  ============
copy in the core after byte 3 of a write                    94 to 341 ns
copy in the core after a ring register change               54 to 301 ns
status mirror age, at any ring_clk edge outside core reset  up to 413 ns
first copy after core_rst_n is released                     up to 307 ns
cleared counts in the mirror after core_rst_n is released   up to 405 ns
reset values after ring_rst_n is released                   up to 461 ns
==========================================================  ============

The copy in the core is applied at tone and slot boundaries:

* enable is sampled when a tone's first beat would be accepted. With enable
  low, s_axis_tready stays low at a tone boundary, and a tone already started
  is always completed;
* s2 and tones per slot are taken from the copy when the first beat of a
  start-of-slot tone is accepted, so every tone of a slot uses the same
  values.

Tone index and slot check
~~~~~~~~~~~~~~~~~~~~~~~~~

A start-of-slot tone (s_axis_tuser[0] high on its first beat) gets tone index
0, and every following tone the previous index plus one, modulo 1024. The slot
check expects the next start of slot after exactly ``TONES_PER_SLOT`` tones.
A start-of-slot tone that arrives earlier or later, or a tone without the flag
where one was expected, increments ``SLOT_ERRORS``. The tone is processed
either way, with the index rule above. The check is made at a tone's first
beat, so a tone that framing drops later is still checked and can count in
``SLOT_ERRORS`` as well as ``FRAME_ERRORS``. The first start-of-slot tone
after a reset or a resynchronization is never an error.

So only the start mark begins a slot. ``TONES_PER_SLOT`` feeds the check and
nothing else: it never starts a slot, and no tone is dropped for its count.
With 600 tones per slot, a 601st tone without the mark gets index 600 and
counts one error, and the start mark after it counts another, because it
comes late. The tones after the 601st count no error until the check's 10-bit
position wraps, so a slot that runs on without a mark counts one error every
1024 tones. A start mark after 599 tones counts one error and begins the next
slot at index 0, so short slots are accepted. m_axis_tlast marks the fourth
beat of every packet, that is every tone, and never the end of a slot.

Framing
~~~~~~~

s_axis_tlast must be high on beat 3 and low on beats 0 to 2. A tone whose
TLAST comes early, or is missing on beat 3, is dropped: its slot is released,
``FRAME_ERRORS`` is incremented, and the input resynchronizes. While
resynchronizing, the input discards the beats it accepts until a beat with
s_axis_tuser[0] high, which is taken as beat 0 of a start-of-slot tone. Any
beat may be that one, so s_axis_tready follows the rule for a first beat
(configuration copied, enable, a free slot and room in the queue). The input
also starts in this state after a core reset.

Clocks, resets and modes
------------------------

===========  =========  ====================================================
clock        period     clocks
===========  =========  ====================================================
core_clk     7.142 ns   every unit but the register ring node
ring_clk     40 ns      ``nve_ring_node`` and the ring side of the crossings
===========  =========  ====================================================

ring_clk is asynchronous to core_clk. Each reset is active low, asserted
asynchronously and released through a two-stage synchronizer in its own
domain, and clears that domain only. Both clocks must run while either reset
is low, since each domain sees the other's reset as a synchronized level.

Core reset alone
   Every tone in flight is flushed, the slot pointers and counters are
   cleared, an output packet in progress is truncated, and s_axis_tready and
   m_axis_tvalid are held low. After the reset ends, the input waits for the
   first configuration copy, then resynchronizes (discards beats up to the
   first beat of a start-of-slot tone), so tone indices stay right. The
   detector shares core_rst_n, so a truncated packet is discarded there.

   The core reset does not touch either handshake, and the ring side goes on
   as before. The counters are cleared at once, so a status bundle loaded at
   the core_clk edge where the reset asserts can hold a mix of old and
   cleared counts. Such a bundle is never delivered. The core side also takes
   the core reset as a level through a two-flop synchronizer, loads the
   status bundle three core_clk cycles before it raises the request, and
   raises it only if that level was inactive at the load and at every edge
   since.
   A reset that asserts at the load is seen by the third edge at the latest,
   so the bundle is dropped and loaded again after the reset. While the level
   is active no status request is raised, so the mirror keeps the counts from
   before the reset, and the cleared counts reach it with the first handshake
   after the reset ends (up to 405 ns after core_rst_n rises, table above).
   A bundle that was already handed over when the reset asserted is delivered
   as it was, with the counts from before the reset.

Ring reset alone
   The ring registers return to their reset values (enable 0) and the ring
   ends of both handshakes are cleared at once. The core never uses the ring
   reset as an asynchronous clear. It samples the ring domain's reset,
   ``ring_rst_n`` after its synchronizer, through a two-flop synchronizer on
   core_clk, and acts on that level at core_clk edges. While the level is
   low, the core holds its enable copy at 0, blocks capture of the
   configuration bundle and clears its ends of both handshakes. The ring
   domain's reset stays low for at least one ring cycle after the pin rises,
   so a short pulse on ring_rst_n is still seen by the core, provided that
   core_clk runs.

   ==================================================  ========================
   event                                               core_clk edge or time
   ==================================================  ========================
   level seen in the core                              2nd or 3rd edge after
                                                       ring_rst_n falls
   last possible capture of a handshake under way      2nd or 3rd edge
   cfg_enable low                                      3rd or 4th edge
   last possible first beat of a tone                  4th or 5th edge
   s_axis_tready low at every tone boundary            after the 4th or 5th
                                                       edge
   level released in the core                          2 or 3 edges after the
                                                       2nd ring_clk edge after
                                                       ring_rst_n rises
   first handshake (let through uncaptured)            launch register rises
                                                       at the 3rd ring_clk
                                                       edge after ring_rst_n
                                                       rises, without a
                                                       bundle load, request
                                                       at the 4th
   capture resumes (second handshake)                  bundle loads at the
                                                       10th ring_clk edge,
                                                       request rises at the
                                                       11th, reset values in
                                                       the core copy up to
                                                       461 ns after
                                                       ring_rst_n rises
   ==================================================  ========================

   Until the level is seen, the core may still capture a handshake that was
   under way when the reset asserted. That bundle is whole and holds the
   values from before the reset. The bundle loads only at the edge where the
   launch register rises, and the request rises one edge later. The reset
   clears the launch register and the request, so a reset at the load edge
   leaves no request, and one at the request edge finds a bundle that settled
   a cycle earlier. The reset also holds the bundle load off, in the reset and
   for the first handshake after it, so the bundle does not change while the
   core may still capture. A capture in those cycles may set the enable
   copy again, and the level clears it at the edges given above. A tone whose
   first beat is accepted before s_axis_tready goes low is completed, tones
   already accepted keep their slot's values and leave, and no new tone is
   accepted until enable is written again. A write of CONTROL sent as soon as
   the node takes frames again lands in the second handshake's bundle. The
   later edge in each row of the table applies when the synchronizer's first
   flop misses the fall. The unit benches, which have no metastability, saw
   every ring reset at the second edge and the enable copy low after the
   third.

Scan shift
   core_clk runs at 40 ns on the same pin. ``scan_mode`` bypasses the reset
   synchronizers (the raw reset pins drive the flops) and forces the clock
   gates on; ``scan_en`` selects the scan path of every flop and disables the
   SRAMs (A_MEN low). Full scan uses sg13g2_sdfrbpq flops in nine chains,
   eight on core_clk and one on ring_clk.
   The two level synchronizers in ``nve_config_sync`` have no reset of their
   own, so they need no bypass, and in this mode they sample the reset pins.

Clock gates (sg13g2_slgcp_1 behind ``nve_clock_gate``) sit on the Gram array,
the factor unit, each deflation lane and the working-matrix loads. A gate's
enable is high in any cycle in which a register behind it may change.

Memories
--------

Both wrappers (``nve_sram_256x48``, ``nve_sram_256x64``) tie A_DLY to 1, the
BIST inputs inactive and the bit mask to all ones, and drive A_MEN low while
``scan_en`` is high. At the slow corner the macro's clock to A_DOUT is about
5.3 ns of the 7.142 ns period, so read data is captured by a register placed
at the macro's pin edge with no logic between, and used one cycle later. A
read therefore returns data two cycles after the address is presented.

Floorplan
---------

The engine is a block of 2,778.24 x 1,746.36 um. Its core of 2,758.08 x
1,723.68 um sits inside a margin of about 10 um, rounded up to a whole site
across and a whole row along. Data flows west to east through five vertical
zones, and the 13 SRAMs stand in two columns with their long sides east to
west. The x values below count from the core's west edge.

=============  ================  ===============================================
zone           x (um)            contents
=============  ================  ===============================================
input strip    0 to 120          ``nve_axis_in``, the ring write fan-out, the
                                 west pins
ring column    120 to 716        8 ring macros in four pairs, their capture
                                 registers, and cells of the Gram array and the
                                 factor unit in the channels
centre street  716 to 1,000      Gram array, sequencer, the ring node at the
                                 north end, clock and test pins at the south end
factor column  1,000 to 1,784    5 factor store macros as two pairs and a single,
                                 their capture registers, and much of the
                                 factor unit in the channels
east zone      1,784 to 2,758    deflation array, output interface, east pins
=============  ================  ===============================================

Macros
~~~~~~

Both SRAMs have every signal pin on the bottom edge of their LEF, on Metal2.
A macro placed R0 therefore has its pins facing south and one placed MX has
them facing north. The lower macro of each pair is mirrored, so that both
macros of a pair face the channel between them. Their read data is caught by
a register at the pin in the first rows past the halo (704 capture
registers, 8 x 48 + 5 x 64, fixed by the floorplan script), because the SRAM's clock to A_DOUT
leaves only about a nanosecond of the period. Back-to-back macros stand 10 um
apart with no row between them, and both columns end flush with the core's
north and south edges.

=============================  ====================================================
item                           value
=============================  ====================================================
ring macro (256x48)            596.48 x 118.78 um
factor store macro (256x64)    784.48 x 118.78 um
ring column, south to north    pair k holds beat k: macro 2k (MX), a channel,
                               macro 2k+1 (R0), then 10 um to the next pair
factor column, south to north  macro 0 (MX), channel, macro 1 (R0), 10 um,
                               macro 2 (MX), channel, macro 3 (R0), channel,
                               macro 4 (R0), whose pins face the top channel
ring channels (4)              (1,723.68 - 8 x 118.78 - 3 x 10) / 4 = 185.86 um
factor channels (3)            (1,723.68 - 5 x 118.78 - 10) / 3 = 373.26 um
halo                           20 um round every macro, where no row is left
=============================  ====================================================

Signals cannot cross a macro below Metal5, so north-south traffic uses the
streets and the channels' open ends.

Pins
~~~~

===============================================  =====  ======  ======================
ports                                            edge   layer   stretch
===============================================  =====  ======  ======================
``s_axis_*``                                     west   Metal3  whole edge
``m_axis_*``                                     east   Metal3  whole edge
``ring_in_*``, ``ring_out_*``                    north  Metal4  over the centre street
``core_rst_n``, ``ring_rst_n``, ``ring_clk``     south  Metal4  over the centre street
``scan_*``                                       south  Metal4  over the centre street
``core_clk``                                     south  Metal4  x = 860 um
===============================================  =====  ======  ======================

Pins stand at least 4.2 um apart. No pin may stand in the eastmost eighth of
the north and south edges, which is 347.3 um of the die's 2,778.24 um, so
that revision B keeps every one of them.

Power grid
~~~~~~~~~~

==========  ========================================  =======================  ==================================
layer       shapes                                    width and pitch          purpose
==========  ========================================  =======================  ==================================
Metal1      rails along every row                     0.44 um                  supply of the cells
Metal5      horizontal straps across each SRAM        2.0 um every 12 um       reach the macro's Metal4 VDD!,
                                                                               VDDARRAY! and VSS! stripes
TopMetal1   vertical straps over the whole core,      6.0 um every 75.6 um,    the block's supply pins
            VDD first                                 the first at 18.9 um
==========  ========================================  =======================  ==================================

The TopMetal1 straps reach the rails through via stacks and the SRAMs through
the Metal5 straps, in either orientation of the macro. TopMetal2 belongs to
the chip, whose straps cross the block's pins.

Clock trees
~~~~~~~~~~~

core_clk clocks 9,103 flops and the 13 SRAM clock pins, 4,474 of the flops
behind the seven clock gates (the Gram array, the factor unit, the lane and
the deflation array's two matrix and two channel loads). At the slow corner
the tree must stay within 150 ps of skew and 2.2 ns of insertion over all of
these sinks. Sign-off measures registers only, so ``flow/clock_report.tcl``
measures both figures over the flops and the SRAM clock pins, each pin with
its latest arrival, and stops ``make cts`` when either is exceeded. IHP's
Liberty limits every output to a fanout of 8, clock nets included. The SRAM
clock pins get no planned advance, because the read path has about a
nanosecond of slack without one.

The floorplan decides the tree's shape. Metal4 is blocked over every SRAM
and the SRAMs' Metal5 straps run east to west, so a clock wire can cross a
macro strip from east to west on Metal5 but can only go north or south in the
macro-free areas: the input strip, the centre street and the east zone. A
tree built on straight-line estimates puts its branch points anywhere, and
the routes from a branch point in one channel to sinks in the next channel
go round the macros. That is why the earlier tree grew by 80 to 150 ps once
routed (runs, third route). The distribution below keeps every vertical run
in the street and every leaf tree inside one macro-free region.

Distribution
^^^^^^^^^^^^

============  ==================================================================
level         cells and wires
============  ==================================================================
roots         two buffers at the core_clk pin, at the south end of the street,
              one for the ungated clock and one for the clock gates
spines        one wire from each root north along the street's centre line,
              on Metal4
gates         the seven clock gates, each with a buffer behind it, on the
              street's centre line at the height of the gate's lowest tap
buses         vertical wires along the street's centre line, at most 8 loads
              each, driven from their lowest load. A clock with more than 8
              taps gets bus drivers on its spine (the ungated clock has two)
corners       one buffer on a bus for each tap off the street, at the tap's
              height, driving the tap's horizontal leg on Metal5
repeaters     one on a leg every 600 um or less
taps          one driver for each region and each clock that has sinks there.
              Street taps hang on their bus directly
pads          buffers ahead of a tap's driver that bring its sinks to the
              latest tap's time (see Balance)
leaves        the tree builder's tree under each tap, clusters of at most 8
              sinks, 50 ps of skew. Where the builder leaves a tap of more
              than 8 sinks without a tree, leaf buffers share its sinks out
              in order of x, 8 at most each
============  ==================================================================

Every cell of the trunk except the pads is a sg13g2_buf_16. The clock comes
in at the south pin, and every bus and gate starts at its lowest load, so
each tap is reached by the shortest way from the pin: up the street to the
tap's height, then east or west. No trunk wire goes north or south outside
the street, and none needs a non-default rule. The clock stage
(``flow/cts.tcl``) finds the regions from the macros' positions, so both
revisions take the same script.

==================  =====  =====================================  ================================
region              count  extent                                 tap
==================  =====  =====================================  ================================
ring channel        4      between the two macros of a ring pair  centre of the channel's height,
                                                                  at its sinks' mean x
input strip         1      west of the ring column                strip's centre line, at the
                                                                  height of the ring channel
                                                                  nearest its sinks' mean y
centre street       3      thirds of the street's height          street's centre line, at its
                                                                  sinks' mean y
factor channel      3      between two factor store macros        centre of the channel's height,
                                                                  at its sinks' mean x
east zone           3      bands east of the factor column, cut   centre of the band's factor
                           halfway across the macros between      channel, at its sinks' mean x
                           factor channels
==================  =====  =====================================  ================================

A band of the east zone is reached through its factor channel and the input
strip through a ring channel, so every horizontal leg and its repeaters run
in a channel. Each SRAM's clock pin stands on its pin edge, in the channel
that the macro faces, and joins that channel's ungated tap. A clock gate's
registers lie in several regions (the factor unit's in seven), so each gated
clock has taps of its own wherever its registers are. On revision A's
placement that makes 57 taps with the spare flops, and 56 on revision B's
(56 and 55 before the spares).

The gates leave their placed positions for the street. Their enables then
travel up to about 1.1 mm from the units' control registers, and the gate's
clock arrives about 1.5 ns before the registers' clock, which takes that
much from the enable's cycle. The enable paths are read at the tree stage.

Balance
^^^^^^^

Branches differ in length (from a street tap beside the pin to the far east
bands, almost 3 mm) and the leaf trees in depth (from one sink to about
1,300), so the unpadded taps' middles lie up to 0.5 ns apart. Delay is added
on the trunk, never at the leaves: pads ahead of a tap's driver bring the
middle of the tap's arrivals, at the slow corner, to the latest tap's. A slow
pad (sg13g2_buf_2) and a fast one (sg13g2_buf_16) are chosen from the delays
that each tap's own pads showed, several slow ones at once while a tap is far
short, and the last pad comes off a tap that has passed the target by more
than half a pad. The pads are legalized in every round, so that each is timed
where it stays. What is left is taken up by the sizes of the tap's driver
and of its last pad, one size at a time in either direction, kept only where
the tap comes nearer the target. The code is ``flow/clock_balance.tcl``.

The balance runs three times, each time on better parasitics:

=============  ==============================================  ====================
stage          parasitics                                      rounds, size steps
=============  ==============================================  ====================
clock tree     placement estimates, capacitance 12 % up        12, 4
global route   global routes, capacitance 12 % up              12, 4
detailed       extraction, spread as sign-off reads it         3, 2
route
=============  ==============================================  ====================

The 12 % is sign-off's spread of the extraction at the slow corner. Without
it the far taps' long legs read about 50 ps early against the street's taps.
Even with it, the global routes' estimates read each tap's horizontal leg
early and its vertical bus late against the extraction, by amounts that grow
with their lengths, and its leaf tree a little early. The balance at global
route therefore prices each tap's middle with +29.7 ps per mm of leg,
-24.8 ps per mm of height above the core's south edge and 3.3 % of the leaf
tree's delay, fitted by ``make clock-split`` to release 1.1's layouts. The
tree stage and the route stage take their parasitics as they are. A pad
that takes its tap past the target and further from it than before comes
out again at once.
On the detailed route every round legalizes, routes only the nets it changed
and extracts again, so the skew read after the route stage is on the
extraction of the final wires.

Trunk nets are created as clock nets. As signal nets they had been estimated
with the signal wire values, three times the resistance of Metal4 and
Metal5, and routed on any layer, and the first tree read up to 0.6 ns later
at the tree stage than on the global routes.

Budget
^^^^^^

The budget was set before the first run from the kit's cell delays and the
wire values of Metal4 and Metal5 (0.63 and 0.68 ohm/um, 0.17 and 0.09 fF/um),
at the slow corner with the 5 % late derate.

==========================================  ============  =============
item                                        insertion     skew
==========================================  ============  =============
port and root                               0.20 ns
clock gate and its buffer                   0.45 ns
bus and corner                              0.35 ns
legs and repeaters, up to 1.6 mm            0.65 ns
pads                                        up to 0.5 ns
tap driver and leaf tree                    0.45 ns       40 ps
balance, half a pad either way                            60 ps
routing margin                                            50 ps
total, longest path                         2.2 ns        150 ps
target                                      2.2 ns        150 ps
==========================================  ============  =============

A far east tap has the longest legs but no gate and few pads, and a gated
tap in a channel has the gate but short legs, so the paths come to about
the same insertion. After the route stage of commit 8c79313 the insertion
is 1.825 ns on revision A and 1.935 ns on revision B, and the skew 161 and
168 ps. The ECO's trim buffers 7 leaf nets on revision A and 57 on revision
B, which leaves 129 and 140 ps (runs, configuration crossing).

Hold at the fast corner is closest where a short branch with many pads meets
a long branch with few: cells speed up more than wires at the fast corner,
so the padded branch arrives early there. The tree stage reports skew at
both corners, and hold repair runs on both.

In the centre street the buses and spines take one Metal4 track each, at
most 15 at any height, against about 590 Metal4 tracks across the street's
284 um (3 %). Revision B's global route already overflowed in the street,
and the trunk and its pads added about 70 tracks to it (549 after repair,
from 480). The detailed route is clean on both revisions.

Scan shift runs on the same tree at 40 ns with every gate forced on by
``scan_en``, so its skew is the functional one.

ring_clk runs from its south pin up the street to its 171 sinks at the north
end (commit 8c79313, spare flops included) (the ring node, the ring side of the crossings and the ring reset
synchronizer), where the tree builder builds it a small tree of its own.
Once the trees stand, the constraints are read again, so that the port
budgets count from each tree's mean arrival.

``make eco`` keeps a trim of the routed tree as a guard. Every core_clk leaf
net whose sinks all arrive more than 140 ps before the latest sink gets a
copy of its own driver at the centre of its sinks, which delays it by about
0.1 ns. It prints how many nets it buffered. The aim is none, and the
figures above give how far the route stage misses it.

Detailed route
~~~~~~~~~~~~~~

Signals are routed on Metal1 to Metal5 from the global routes, after
antenna diodes on those routes and plain fill cells (decap cells break the
kit's M1.b). The SRAM's LEF covers the macro with a Metal1 obstruction that
is wide metal in its layout, where the deck's M1.e asks for 0.22 um over a
parallel run of 1 um and the router keeps only 0.18 um. A 0.3 um strip of
Metal1 routing blockage round each macro therefore keeps every Metal1 wire at
least 0.48 um from it.

Timing after routing is read as sign-off reads it: one extraction with the
kit's rules, its capacitance scaled by 1.12 at the slow corner and by 0.88 at
the fast one. The clock trunk's balance runs first on this extraction
("Clock trees"). Where setup then has under 0.05 ns or hold under 0.08 ns,
one repair round on those parasitics is routed again. Hold into the SRAMs' data pins
binds. On the first route it came to -0.004 ns at the fast corner, and about
670 hold buffers took it to +0.105 ns. On the current engine the fresh
route read +0.031 ns of setup and +0.020 ns of hold, and one repair round of
about 1,360 cells took them to +0.073 ns and +0.110 ns. Release 1.0's clock
trim then took hold to +0.080 ns; the trunk built from the floorplan needs
no trim.

Every extraction of the flow takes the via resistance of the technology LEF
(20 ohms for Via1 to Via4). The platform's RC script sets those vias at
2 ohms for its estimates, and the database keeps that value, so the first
routes were extracted with it. Sign-off extracts with the LEF's values, and
on the same layout it read the clock tree 70 ps later on average and its
skew 44 ps wider than we did.

The SRAM's LEF gives the gate area of A_ADDR[2], A_ADDR[3] and their BIST
twins on Metal3 only, as the gate joins those pins inside the macro through
Metal3. Our router's antenna check follows that and charges them no Metal2,
while sign-off's check applies the gate area on every layer. On one route
sign-off read a ratio of 241 (200 allowed) on A_ADDR[2] of factor store
macro 2, 110 of it on Metal2, where our check read 141. The flow therefore
reads copies of the SRAM LEFs, written into the build folder by
``flow/macro_antenna_lef.py``, that state those gate areas on Metal2 as
well. Sign-off reads the kit's own LEF. Our check then reads 302 on that
pin, because it also counts the pin's own metal inside the macro. Both
antenna repairs, on the global routes and in ``make eco`` on the detailed
routes, keep 10 % below the allowed ratios. On that route the ECO's repair
took 75 bridges on 74 nets, where a 55 % margin on the kit's LEF had taken
1,014 bridges on 969 nets and 5 diodes.

The chip's TopMetal2 straps run every 150 um for each net, VDD's from 75 um
above the die's south edge and VSS's halfway between, across the block's
TopMetal1 straps. Sign-off feeds each net at those crossings (444 points on
VDD and 396 on VSS), which ``flow/power_sources.py`` reads from the routed
DEF.

Outline
~~~~~~~

The outline follows the area measured after placement at LANES = 1, with
scan, port buffers and timing repair in. Utilization counts standard cells
without fill, and macros, over the core area.

=============================================  ================
quantity                                       value
=============================================  ================
standard cells at placement (93,474 cells)     1,344,432 um2
macros, 8 x 70,850 + 5 x 93,180                1,032,700 um2
cells and macros                               2,377,132 um2
core at 50 %                                   4,754,264 um2
height at 1.6:1, sqrt(4,754,264 / 1.6)         1,723.8 um
height of the ring stack in whole rows         456 x 3.78 = 1,723.68 um
width, 4,754,264 / 1,723.68 in whole sites     5,746 x 0.48 = 2,758.08 um
aspect ratio                                   1.600
=============================================  ================

The cell area is the one measured when the engine with its per-layer
arithmetic was first placed, in the earlier outline of 2,698.08 x 1,685.88 um
(52.3 % there). The height is set by the ring column, whose channels take up
what the rows add. Placed again in this outline, the engine has 93,289 cells
of 1,337,440 um2, which is 49.9 %. The clock trees, the repairs and the ECO
add about 4,600 cells, to 51.1 % in the final layout.

Revision B
~~~~~~~~~~

The MIMO detector east of the engine grew when 256-QAM uplink was added. That
feature awaits the customer's approval, so both revisions are delivered, and
revision B gives the detector room. Its netlist is revision A's scan-inserted netlist
as placement writes it (``build/nve/place.v``), frozen. Only buffers, cell
sizes and hold cells may change, every register keeps its name and the nine
scan chains keep their order. The equivalence check proves revision B's
netlist against the frozen one. The macros may move. The east edge moves west
until utilization is 56 %, the height stays, and the west, north and south
pins keep their places and layers. Revision A stays as it is, and revision B
is built from its placed database by scripts and settings of its own.

Revision B's outline follows from the area measured on revision A's
placement, and ``flow/revb/floorplan.tcl`` derives it again from revision A's
placed database each time it runs. Utilization counts as for revision A. The
figures below are those of commit e405767.

=================================================  ===========================
quantity                                           value
=================================================  ===========================
standard cells at placement (92,567 cells)         1,332,758 um2
macros (8 x 256x48 and 5 x 256x64, as placed)      1,032,702 um2
cells and macros                                   2,365,460 um2
core at 56 %, 2,365,460 / 0.56                     4,224,036 um2
core height, kept                                  456 x 3.78 = 1,723.68 um
width, 4,224,036 / 1,723.68                        2,450.59 um, 5,105.4 sites
width in whole sites                               5,105 x 0.48 = 2,450.40 um
utilization                                        56.004 %
core, lower left to upper right                    (10.08, 11.34) to
                                                   (2,460.48, 1,735.02) um
die                                                2,470.56 x 1,746.36 um
die area                                           4,314,487 um2
aspect ratio                                       1.422
taken from the east                                641 sites, 307.68 um
=================================================  ===========================

The width is rounded down to a whole site, because one site more would leave
utilization below 56 %. The die keeps revision A's margins of 10.08 um across
and 11.34 um along. Revision B's own repairs add cells to the measured area,
so its placement reads a little above 56 % (56.1 %). ``make
revb-check-targets`` accepts 56 +- 0.5 % and an aspect ratio of
1.417 +- 0.05, the floorplan script stops unless the core is the narrowest
in whole sites that reaches 56 %, and sign-off holds the die to at most
4,314,488 um2.

Zones and macros
^^^^^^^^^^^^^^^^

Every macro keeps revision A's place and orientation, and so do the ring
channels (185.86 um), the factor store channels (373.26 um), the 10 um gaps,
the 20 um halos and the 0.3 um Metal1 keep-out. The 704 capture registers
that the current flow fixes at the SRAM pins are fixed there again by the same
rule. Only the east zone changes.

=============  ================  ===========================================
zone           x (um)            change from revision A
=============  ================  ===========================================
input strip    0 to 120          none
ring column    120 to 716        none
centre street  716 to 1,000      none
factor column  1,000 to 1,784    none
east zone      1,784 to 2,450    665.92 um wide, 307.68 um (32 %) narrower
=============  ================  ===========================================

The table below gives the standard cells that revision A's placement puts in
each zone (by cell centre), the area of the rows there, and the density that
revision B can expect when every zone keeps its cells. It was measured on the
placement of commit 8706de0, before the last RTL change, for an edge
302.88 um west, and the present edge (307.68 um) changes it by under a
point. That cut takes 302.88 x 1,723.68 = 522,068 um2 of rows from the east
zone, which held no macro.

=============  ============  ============  ==========  ============  ==========
zone           cells (um2)   rows, A       density, A  rows, B       density, B
                             (um2)                     (um2)
=============  ============  ============  ==========  ============  ==========
input strip    25,832        183,523       14.1 %      183,523       14.1 %
ring column    160,896       337,932       47.6 %      337,932       47.6 %
centre street  180,553       450,565       40.1 %      450,565       40.1 %
factor column  367,465       776,918       47.3 %      776,918       47.3 %
east zone      602,695       1,663,274     36.2 %      1,141,206     52.8 %
all rows       1,337,440     3,412,211     39.2 %      2,890,143     46.3 %
=============  ============  ============  ==========  ============  ==========

In revision A's placement, 160,877 um2 of the east zone's cells (10,052 cells)
stand east of revision B's edge. The zone is filled fairly evenly, with
51,000 to 73,000 um2 of cells in each full 100 um of its width. The deflation
array already reaches west of the east zone. Of its 4,649 registers, 3,115
stand in the east zone, 718 in the factor column's channels and 815 in the
centre street. In revision B the
placer is expected to push more of the lanes and the crossbar into the factor
channels. If the factor column and the east zone share their cells evenly,
both come to 50.6 %.

We keep the factor column where it stands. Moving it 50 um west would even
out the street (49.6 %) and the east zone (49.1 %), but it would narrow the
only north-south street between the columns from 243.5 um between the halos
to 193.5 um. That street carries the ring pins' nets, the clock and scan
pins, the Gram array and the ring's read data on its way east. Of the 51
gcell edges over capacity in the congestion report of revision A's first
global route, 17 lie in the street and 8 within 35 um east of the factor
column. Narrower ring channels gain nothing in x, and no other place for a
macro shortens the east zone's work. Placement keeps revision A's target
density of 55 %, which stays above the 52.8 % of the densest zone.

One zone does change in use. Placed at 56 % with revision A's settings alone,
revision B filled the input strip to 37.4 % (revision A 14.1 %) with cells of
the Gram array and the sequencer, and its first global route left 1,742
tracks over capacity, 1,169 of them in the strip beside the back-to-back ring
macros, where the north-south routes between the west pins and the ring
channels pass. Revision B's floorplan therefore puts a partial placement
blockage of 15 % over the whole input strip. The placer then leaves the strip
empty, and the input interface stands at the west ends of the ring channels.
A partial blockage of 42 % over the centre street emptied the street as well
(6.8 %), which pulled the Gram array apart and failed setup by 6.7 ns, so the
street is left free.

Placement and global route
^^^^^^^^^^^^^^^^^^^^^^^^^^

The table compares revision A's current flow with revision B's trials, each
placed, given its clock trees and globally routed by the same stage scripts.
Overflow counts the tracks over the reduced capacity, after the first route
and after the repair. Skew and setup are read at the slow corner after the
global route. The trials ran on the netlist of commit 8706de0. The same
settings give the same placement bit for bit, but blockages of 15, 20 and
25 % gave overflows a factor of two apart, so small changes of setting move
these figures far.

=====================================  ======  ===============  =======  ========
placement                              strip   overflow         skew     setup
=====================================  ======  ===============  =======  ========
revision A                             14.1 %  82, 70           178 ps   +0.148 ns
B, revision A's settings               37.4 %  1,742, 1,475     301 ps   +0.363 ns
B, target density 62 %                 29.3 %  331, 253         339 ps   +0.332 ns
B, strip blockage of 15 % (the flow)   0 %     174, 125         219 ps   +0.274 ns
B, strip blockage of 20 %              0 %     244, 239         312 ps   +0.256 ns
B, strip blockage of 25 %              0 %     170, 146         238 ps   +0.517 ns
B, strip 15 %, density 60 %            0 %     216, 207         170 ps   +0.343 ns
=====================================  ======  ===============  =======  ========

We keep the blockage of 15 %, which gave the least overflow and the
narrowest tree of the three blockages. On the frozen netlist of commit
e405767, revision B's flow (``make revb-eco``, commit 881513a) gives the
figures below. Setup is read in the functional mode at the slow corner and
hold at the fast corner, the route and ECO columns on extracted parasitics.

==========================  ===========  ===========  ============  ===========  ===========
figure                      placement    clock trees  global route  detailed     ECO
                                                                    route
==========================  ===========  ===========  ============  ===========  ===========
utilization                 56.1 %
setup                       +0.310 ns    +0.488 ns    +0.251 ns     +0.126 ns    +0.126 ns
hold                        (no tree)    +0.100 ns    +0.074 ns     +0.087 ns    +0.087 ns
core_clk skew, slow         (no tree)    126 ps       146 ps        141 ps       141 ps
core_clk insertion, slow    (no tree)    1.649 ns     1.754 ns      1.819 ns     1.819 ns
overflow, tracks                                      527, 549
router violations                                                   0            0
==========================  ===========  ===========  ============  ===========  ===========

The global route leaves 549 tracks over the reduced capacity, 30 % of each
layer being held back, nearly all of them in the centre street (x = 800 to
1,000 um, y = 600 to 1,400 um) and at the factor column's east end, where
release 1.0's tree had left 480. The detailed route finished with no
violation, and the ECO's trim buffered one leaf net.

Pins
^^^^

Pin positions below are the centres of the pin shapes in the final DEF of
each revision, measured from the die's lower left corner.

==============================  =====  =====  ======  =================================
ports                           count  edge   layer   revision B
==============================  =====  =====  ======  =================================
``s_axis_*``                    100    west   Metal3  unchanged, y = 589.68 to 1,450.68
``ring_in_*``, ``ring_out_*``   18     north  Metal4  unchanged, x = 935.04 to 1,008.48
clocks, resets, scan            24     south  Metal4  unchanged, x = 727.68 to 1,008.48
``m_axis_*``                    147    east   Metal3  x = 2,470.20 (from 2,777.88),
                                                      y = 480.48 to 1,299.48 unchanged
==============================  =====  =====  ======  =================================

The east pins move 307.68 um west with the edge. Each keeps its layer, its
shape and its y, and so its order and its distance from the southeast corner.
The eastmost eighth of revision B's north and south edges is 308.82 um of the
die's 2,470.56 um and starts at x = 2,161.74 um. The eastmost north or south
pin shape ends at x = 1,008.58 um, so every pin stands 1,153 um clear of it.
The floorplan script checks each of these rules against revision A's placed
database and stops on any miss, and ``make pin-compare`` compares the final
DEF and LEF abstract of both revisions pin by pin.

Power grid
^^^^^^^^^^

The grid has revision A's layers, widths and pitches over the new core. The
TopMetal1 straps keep their x, since the core's west edge is unchanged, and
only those east of the new edge are dropped.

=====  ==========================  ==========================  ==============
net    straps, revision A          straps, revision B          feed points, B
=====  ==========================  ==========================  ==============
VDD    37, x = 28.98 to 2,750.58   33, x = 28.98 to 2,448.18   33 x 12 = 396
VSS    36, x = 66.78 to 2,712.78   32, x = 66.78 to 2,410.38   32 x 11 = 352
=====  ==========================  ==========================  ==============

Strap positions are their centres in um. The chip's TopMetal2 straps keep
their rows (VDD at 75 + 150k um, VSS at 150 + 150k um), so each TopMetal1
strap keeps its 12 or 11 feed points, and revision B's sign-off configuration
lists 396 on VDD and 352 on VSS, down from 444 and 396.

Clock trees
^^^^^^^^^^^

Revision A's placed database holds no clock tree, so revision B builds both
trees anew with revision A's stage and settings (specification, "Clock
trees"). The sinks are the same (9,103 flops and 13 SRAM clock pins on
core_clk, 167 flops on ring_clk, besides the spare flops), and the core_clk pin stays at x = 870.24 um
on the south edge. The regions are found again from the macros, and the east
bands end at the new edge, so the far east taps stand about 200 um further
west. The input strip holds no register in revision B, so it has no tap, and
the trunk has 56 taps with the spare flops. After the route stage of commit
8c79313 core_clk's skew is 168 ps and its insertion 1.935 ns at the slow
corner, and the ECO's trim buffers 57 leaf nets, which leaves 140 ps.

Spare cells
~~~~~~~~~~~

Both revisions carry spare cells, so that a late change of function can be
made in the metal and via layers alone. They are added by
``flow/spares.tcl``, a stage between placement and the clock trees, in
clusters spread over every clock region of the tree plan ("Distribution").
Revision B's frozen start, revision A's placed database, has none, so
revision B's spares come from the same stage run on its own placement.

Mix
   Each cluster holds the gates that a small change and the usual late fixes
   need, and two flops on the ungated core_clk:

   ================================  =====  ===================================
   cell                              count  use
   ================================  =====  ===================================
   sg13g2_inv_1                      2      inversion, polarity fixes
   sg13g2_nand2_1, sg13g2_nor2_1     2 + 2  any function, in two levels
   sg13g2_nand3_1, sg13g2_nor3_1     1 + 1  three-input conditions
   sg13g2_nand2b_1                   1      a condition with one input inverted
   sg13g2_and2_1, sg13g2_or2_1       1 + 1  gating a condition or an enable
   sg13g2_xor2_1, sg13g2_xnor2_1     1 + 1  compares, parity, toggles
   sg13g2_mux2_1                     1      selecting a source
   sg13g2_a21oi_1, sg13g2_o21ai_1    1 + 1  a condition and a hold term
   sg13g2_buf_2                      1      a long or loaded net
   sg13g2_sdfrbpq_1                  2      a register on core_clk, scan
                                            pins tied until an ECO takes it
   sg13g2_tielo, sg13g2_tiehi        6 + 1  the spares' inputs
   ================================  =====  ===================================

   That is 26 cells. The cluster beside the register ring node has the same
   gates and four flops on ring_clk in place of the core_clk pair (30
   cells). The three-input gates and nand2b came in after the first ECO plan
   needed them ("Revision nve_revb_eco1").

Places
   The stage takes the regions from ``flow/clock_regions.tcl``, the same
   query of the macros that the tree stage uses, cuts each region into equal
   boxes of at most 220 um on a side and puts a cluster at each box's
   middle. Every spare goes to the free run of sites, found by query of the
   rows, that lies nearest that middle, so nothing already placed moves.
   Sites within 40 um of the street's centre line stay free for the trunk's
   buses, and a placement blockage counts as taken. One more cluster stands
   at the middle of ``u_ring_node``'s cells.

Reach
   An ECO net runs from a register's pin to a spare and on to another
   register. At the slow corner a spare of drive 1 drives 500 um of Metal2
   and Metal3 wire (about 90 fF with two loads) with a transition of 0.6 ns
   (inv_1) to 1.4 ns (o21ai_1), within the Liberty's 2.5 ns limit, and the
   wire itself adds about 45 ps of delay. Such a net needs no repeater, so
   every register must have a cluster within half of it, 250 um (Manhattan,
   from the register's origin to the cluster's middle). A box of 220 um has
   no point farther than 220 um from its middle, which leaves 30 um for the
   cluster's spread over free sites. The stage measures the farthest
   register and stops above 250 um, and reports each cluster's spread. The
   reach bounds the wire, not the timing: 250 um of wire on a register's
   output adds about 0.2 ns to its paths, more than the setup margin of the
   closest ones, so each ECO's timing is checked on its own extraction.

Connection
   Every input of a spare gate is tied low and every flop's data and scan
   pins too, each tie cell serving at most eight inputs (the Liberty's
   fanout limit), and each flop's reset is tied high, so it is never reset. Outputs are
   open. The gates, the tie cells and the tie nets are marked don't-touch,
   which keeps every repair and the tree builder away from them. The flops
   are not marked, since the tree builder stops on a marked flop: they sit
   on core_clk's root before the tree stage, which hangs each on its
   region's ungated tap and balances it as a sink (``free_street0`` is a tap
   of spares alone in revision A). The ring node's spare flops join
   ring_clk's tree. No spare is in a scan chain, since the chains are
   stitched at placement and revision B keeps their order. An ECO that takes
   a spare flop stitches it into the chain just ahead of the nearest scan
   flop on its own leaf clock net, so the register stays scanned, and the
   scan shift check passes over spare flops only while their output is
   open.

The stage's report (``spares.txt``) gives these figures:

======================================  ===================  ===================
figure                                  revision A           revision B
======================================  ===================  ===================
clusters                                108                  91
clusters by region                      strip 8, ring        ring channels 3
                                        channels 3 each,     each, street thirds
                                        street thirds 6      6 each, factor
                                        each, factor         channels 8 each,
                                        channels 8 each,     east bands 12 each,
                                        east bands 15 each,  ring node 1
                                        ring node 1
spare cells, tie cells included         2,810                2,368
spare flops on core_clk, on ring_clk    214, 4               180, 4
spare area                              36,575 um2           30,838 um2
utilization at placement, without and   49.76 % / 50.53 %    56.11 % / 56.84 %
with spares
farthest register from a cluster        195.0 um             189.5 um
widest cluster, middle to farthest      51.9 um              50.4 um
cell
======================================  ===================  ===================

Revision B's input strip carries a partial placement blockage and holds no
register, so its eight clusters are left out. The clusters spread up to
52 um over free sites, more than the 30 um allowed for, and the farthest
register still lies within the reach. The spare flops are sinks of the
tree: 214 more core_clk sinks on revision A and 180 on B, and one tap
(``free_street0``) of spare flops alone in each. Their clock pins toggle
every cycle, so the spare flops take about 1.3 mW (A) and 1.1 mW (B) of
the workload's power at the typical corner, and the clock trees that reach
them about 1.2 mW more. The figures are those of the stage's report at
commit 3ac6a10, and the power that of its sign-off runs. Neither outline changes:
revision A keeps its die of 4,851,807 um2 and revision B its
4,314,487 um2. Utilization is checked at placement, before the spares,
against the targets of "Outline" and "Revision B".

Sign-off's frozen check compares revision B's final layout with revision
A's placed netlist, which has no spares, so it lists them as added cells
that are not buffers. They are named under ``except`` in revision B's
sign-off configuration, with that reason.

Unit placement
~~~~~~~~~~~~~~

The factor unit and the deflation array are left to the placer. The figures
in this section were measured on the first outline (2,698.08 x 1,685.88 um),
before the per-layer arithmetic, and were not measured again. The review
feared 83 % local density in the centre street (R10). Placed freely, the
street is 51 % full and the placer puts 116,000 um2 of the factor unit's
251,000 um2 into the factor column by itself.

=============  ==============  ==============  =======
zone           cells (um2)     rows (um2)      density
=============  ==============  ==============  =======
input strip    27,915          178,987         15.6 %
ring column    146,270         315,403         46.4 %
centre street  222,914         439,830         50.7 %
factor column  314,441         747,264         42.1 %
east zone      530,124         1,525,319       34.8 %
=============  ==============  ==============  =======

We tried fencing the units into their zones with regions, and both trials
cost timing. With the factor unit held in the factor channels, the Gram
array's operand select was pulled apart and failed by 885 ps. With the
deflation array held in the east zone as well, the wire length nearly
doubled, and repair needed 4,400 more cells to meet the clock.

=================================================  ==========  ==============  =============  ==========
placement                                          wire (m)    failing ends    setup, slow    cells
                                                               before repair   after repair
=================================================  ==========  ==============  =============  ==========
free                                               4.94        17              +0.146 ns      85,604
factor unit in the factor channels                 5.69        767             -0.885 ns      87,834
factor unit and deflation array in their zones     9.42        615             +0.198 ns      89,975
=================================================  ==========  ==============  =============  ==========

Placement estimates its wires on Metal2 to Metal5, since the rails and cell
pins crowd Metal1, and the routes use Metal1 to Metal5. The first global
route, with 30 % of each layer held back, leaves 54 tracks over that reduced
capacity on 49 gcell edges, every one with free tracks left. They lie at the east ends of the ring channels and
beside the factor column, where the ring's read data leaves the columns.

Hand-off views
~~~~~~~~~~~~~~

The chip team places the engine as a hard block. ``make views`` writes the
block's views from the routed database into ``build/nve/views/``, reads them
back and ends with ``check-views: PASS`` or a list of faults. The views are
build results and are never committed.

=========================  ==================================================
file                       contents
=========================  ==================================================
``nve.gds``                copy of the layout written by ``make gds``
``nve.lef``                abstract with outline, pins and obstructions
``nve.v``                  routed netlist without the fill cells
``nve_CORNER.spef``        parasitics of the routed netlist at each corner
``nve_CORNER.lib``         timing model of the block in functional mode
``nve_func.sdc``,          constraints of each mode, written out flat
``nve_shift.sdc``
=========================  ==================================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``,
named after the cell libraries. The SRAMs come with no -40 C view, so the fast
corner takes their -55 C one.

The abstract has the block's outline of 2,778.24 x 1,746.36 um. Its 289
signal pins stand where the pin table above puts them, and each carries its
gate area (inputs) or diffusion area (outputs), so that the top's antenna
repair sees the gates behind the block's edge. VDD and VSS are the 73
TopMetal1 straps of the grid (37 VDD and 36 VSS, 6 um wide and 37.8 um apart
in turn), each spanning the core. Metal1 to Metal5 are blocked over the whole
core. In the margin round it only the wires that run there are blocked, and
each pin is kept clear of obstructions by its layer's spacing, so that the
top's wire onto a pin touches none. TopMetal1 carries nothing but the straps,
so it has no obstruction.

The netlist, the constraints and the parasitics come from one session. The
parasitics are one extraction with the capacitance scaled as sign-off reads
it: 1.12 at the slow corner, 1.0 at the typical one and 0.88 at the fast one.
The constraints are the ECO stage's own, with the port budgets counted from
the routed trees, and they need none of our scripts. Each budget refers to
the register nearest its tree's mean arrival, and both the ECO stage and
the views choose that register on the extracted parasitics, so the two time
alike. Chosen before extraction in one session and after it in the other,
they had differed by 27 ps in shift mode. They keep the sg13g2_buf_4
drivers on the inputs but name no library, so they read at any corner.

Each timing view is written in a session of its own with only its corner's
libraries loaded, so that no view can take another corner's delays. It is
made from the functional constraints without ``set_driving_cell``, so that a
model writer cannot count the clock port's driver into every arc. Ours gave
the same slow view with the drivers in, but the views stay right if the tool
changes. The views carry the block's own clock insertion from the port to its
earliest and latest register, which the top's tree must allow for. At a clock
slew of 0 it is:

======  ===================  ===================
corner  core_clk             ring_clk
======  ===================  ===================
slow    1.654 to 1.789 ns    0.849 to 0.865 ns
typ     1.064 to 1.192 ns    0.566 to 0.583 ns
fast    0.715 to 0.846 ns    0.405 to 0.421 ns
======  ===================  ===================

``flow/check_views.py`` reads each view as a user of the block would, in
OpenROAD or in KLayout. It requires that the abstract, each Liberty file and
the netlist have exactly the RTL's 289 ports with their directions, that every
signal pin stands on its planned edge and layer with an antenna figure, and
that the straps alternate evenly across the core. The core must be blocked on
Metal1 to Metal5 with no pin under an obstruction. A trial top then places the
block 120 um inside a die of its own, routes all 289 pins to ports and joins
the straps with TopMetal2 stripes. It must route without a violation and put
vias on the straps of both supplies. Each Liberty file must carry the voltage
and temperature of its name, and the files must differ. The block is then
instanced in a wrapper, and its clock-to-output at 20 fF with a propagated
clock must fall from the slow corner to the fast one. The netlist with each
corner's SPEF and each mode's SDC is timed twice, in the layout tool and in
OpenROAD, with parasitics required on every driver that has a load. The
layout tool must time it within 10 ps of the ECO stage. OpenROAD must agree
with it within 10 ps on the worst setup and hold of every endpoint but the
output ports, and may read the output ports better but not worse. The two
timers take different arrivals at the reference pin of an output budget.
The layout tool takes the side of the capture (late for hold, early for
setup), as a register outside would see it, and OpenROAD the side of the
data path, so OpenROAD reads every output port better by the pin's early to
late spread, 0.168 ns at the slow corner. The sign-off's timer reads them the
same way as OpenROAD. At input ports the two agree. The GDS must have the
single top cell ``nve`` with the abstract's outline and a label on each of
the 291 pins. On revision A's layout, rebuilt at commit d3b49a1 with the
design files of commit 8c79313, it gave:

=================================  ========  ========  ========
clock-to-output at 20 fF (ns)      slow      typ       fast
=================================  ========  ========  ========
core_clk to m_axis_tvalid, late    2.381     1.507     1.011
core_clk to m_axis_tvalid, early   2.355     1.489     1.000
ring_clk to ring_out_valid, late   2.423     1.511     0.991
ring_clk to ring_out_valid, early  2.288     1.413     0.944
=================================  ========  ========  ========

=====  ======  ==================  ==================  ==================
mode   corner  setup (ECO stage)   hold (ECO stage)    output ports, hold
=====  ======  ==================  ==================  ==================
func   slow    +0.064 (+0.064)     +0.300 (+0.300)     +0.300 / +0.468
func   typ     +1.808              +0.181              +0.181 / +0.289
func   fast    +2.492 (+2.492)     +0.107 (+0.107)     +0.123 / +0.182
shift  slow    +1.113 (+1.113)     +0.300 (+0.300)     +0.300 / +0.468
shift  typ     +3.250              +0.181              +0.181 / +0.289
shift  fast    +4.506 (+4.506)     +0.107 (+0.107)     +0.123 / +0.182
=====  ======  ==================  ==================  ==================

The first two columns are the layout tool's figures on the views in ns,
with the ECO stage's in parentheses. The last gives hold at the output
ports in the layout tool and in OpenROAD. Away from the output ports
OpenROAD read the same worst setup and hold within 1 ps (+0.381 ns of hold
at the slow corner, on a register path). The ECO stage times no typical
corner, so those rows have nothing to
compare with. Every driver with a load has parasitics.

The trial top routed every pin without a violation and put 1,036 VDD and
1,044 VSS via shapes on the straps. Its router also found 103 of the trial's nets
over the antenna ratio, so the pins' gate areas are read, and a top will need
diodes on such nets. With the obstructions cut back to the pins alone, the
trial found one wire touching an obstruction at ``s_axis_tuser[0]``.

On a damaged copy of the first layout's views the check failed as it should. It named the
pin whose direction was turned, the core left open on Metal3, and the slow
Liberty file renamed as the fast one (1.08 V and 125 C, with the slow
clock-to-output of 2.237 ns). The slow SPEF read as the fast one gave
2.458 ns of setup and 0.113 ns of hold at the fast corner, against 2.511 ns
and 0.085 ns from the route stage at the time. On the views above, a slow
SPEF with its capacitance unit raised from 1.12 to 1.40 pF gave -0.483 ns of
setup in both timers, and the check stopped on the layout tool's 547 ps
from the ECO stage.

Some points are still open. The timing views model functional mode, where
scan_en and scan_mode are held low, so the top has no view for timing scan
shift through the block. The area in the Liberty files (4,445,264 um2) is
about that of the placed cells with the fill, not the outline's
4,851,807 um2. The model leaves out the exceptions with ``-to`` or
``-through``, which here are the crossings between the two clocks inside the
block. Only the trial top has read the abstract so far, and the GDS is
checked only for its outline and labels. The netlist was proved equal to the
RTL once, with the job of ``make equiv`` and scan held idle, but
``make views`` does not run that proof.

Revision nve_revb_eco1
----------------------

Revision nve_revb_eco1 is revision B with one functional change, made on
revision B's signed-off layout by rewiring spare cells (see "Spare cells"),
so that only metal and via masks change. Everything not named here behaves
as in revision B: the configuration path, the ring reset, the data path and
the ports. The RTL and testbench changes are patches in ``eco/``, applied by
make to copies of ``rtl/`` and ``tb/``.

Status after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

In revisions A and B the status mirror keeps the counts from before a core
reset for as long as the reset lasts and for up to 405 ns after it ends
("Core reset alone"). In nve_revb_eco1 the rule is:

   A read of registers 3 to 7 that the ring node takes more than T = 640 ns
   (16 ring cycles) after core_rst_n falls returns the reset value or values
   made after that reset, never a value from before it, and never a mix of
   the two.

The node takes a read at the ring_clk edge where it drives the high byte of
the answer and holds the low byte, which is the edge after the one at which
ring_in_data carries byte 1 of the frame. The rule holds for a core_rst_n low
time of 1 ns or more, one shorter than a core_clk cycle included, because the
core domain's reset stays low for two core_clk edges after the pin rises, so
the counters are always cleared. Below the reset synchronizer's minimum pulse
width (0.85 ns at the slow corner) some flops may miss the reset. STATUS holds flags rather than counts, and its
flags read 0 in a core reset.

The change is in the core side of the status handshake. The handshake now
keeps running through a core reset, and the bundles it carries in the reset
hold the cleared counts, so the mirror takes them within one handshake. The
guard against a mixed bundle stays: the bundle is loaded three core_clk
cycles before the request rises, and the request rises only if the core reset
as seen through its two-flop synchronizer kept the same level at the load and
at every edge since. One register holds that level from the previous edge,
and the request condition compares the two. A reset that asserts at the
load's edge changes the level by the third edge at the latest, so that
bundle is loaded again. A reset that asserts one or two edges after a clean
load can still let that bundle go, whole and with the counts from before the
reset. That is the last bundle with old counts, and it bounds T.

T is the worst case of that bundle's handshake and the next one, counted
from the fall of core_rst_n. A level passes a synchronizer at the second or
third edge after it changes, and the receiver acts at the edge after that.

==================================================  ==========  ==========
step                                                edges       at most
==================================================  ==========  ==========
request of the last old bundle rises                2 core      14.3 ns
ring side captures it and raises the acknowledge    4 ring      160.0 ns
core sees the acknowledge and drops the request     4 core      28.6 ns
ring sees the request low, drops the acknowledge    4 ring      160.0 ns
core sees it low and loads the next bundle          4 core      28.6 ns
the level's change at the end of the reset          4 core      28.6 ns
restarts the wait
request rises three edges after the load            3 core      21.4 ns
ring side captures the new bundle                   4 ring      160.0 ns
total                                                           601.5 ns
==================================================  ==========  ==========

A read taken at a later ring_clk edge returns the new bundle, so T = 640 ns
leaves a margin of 38.5 ns. Seventeen of the steps are core_clk
edges, so the bound holds for a core_clk period of up to 9.4 ns
((640 - 480) / 17); at a slower core clock T grows by 17 periods. The change leaves the configuration
direction, the ring reset and every other crossing as they are, and it adds
no crossing: the new register samples the synchronizer's output on core_clk.

During a reset of more than T, reads of registers 3 to 7 return 0. After the
reset ends, the counts made since reach the mirror as in normal operation. A
count made just after a bundle is loaded waits for the next load at most one
handshake (21.4 + 160 + 28.6 + 160 + 28.6 = 398.6 ns by the steps of the
table) and reaches the mirror at most 181.4 ns after that load. A read of
registers 4 to 7 taken more than T after any core reset therefore returns a
count that the core held at some time in the 600 ns before the read.

The revision's bench (``eco/status_reset_tb.patch``, run by ``make
eco-test``) adds a status test that the core reset test runs after its own,
since sign-off takes at most 12 bench runs and the released bench has 12. It
puts 200 core resets into traffic, from shorter than a core_clk cycle to
about 3 us, with reads of registers 3 to 7 back to back, and times each read
from the edge at which ring_in_data carries byte 1, one ring cycle earlier
than the node's own edge. The bench has no metastability, so every
synchronizer passes a level at its second edge, and the figure stays well
below the derived bound.

===============================================================  ============
figure                                                           measured
===============================================================  ============
latest read after core_rst_n falls that returned an old value,   362 ns
timed from byte 1 at ring_in_data (core reset runs, seed 1 at
7.142 ns and seed 2 at 11.1 ns)
the same, timed from the node's edge                             402 ns
oldest count read of registers 4 to 7 more than T after a        382 ns
reset, against the 600 ns bound
===============================================================  ============

Sizes
-----

Synthesis of the whole engine, at the slow corner with the hierarchy kept for
the count, gives these cell counts (macros count as one cell each, inside
their wrappers). The first synthesis gave 74,240 cells at LANES = 1 and
83,491 at LANES = 2. The per-layer scale of the Gram array ("Gram array")
added about 7,200 cells, nearly all in the deflation array: the norm keys,
the channel held with its columns shifted, the wider nulling sums and the
wider multiplier operand.

=========================  ==========  ==========
unit                       LANES = 1   LANES = 2
=========================  ==========  ==========
deflation array            48,348      57,596
factor unit                19,049      19,214
Gram array                 7,321       7,388
sequencer                  2,055       2,057
output interface           1,804       1,815
configuration crossings    886         884
register ring node         312         313
channel ring (8 macros)    621         620
factor store (5 macros)    501         503
input interface            403         405
whole engine               81,472      90,949
=========================  ==========  ==========

The customer's estimate was about 32,000 cells, and the plan's costing about
42,000. Both left out most of what the deflation array needs besides its
multipliers: two working matrices with their conjugate flags and norm keys,
two copies of H, the exact nulling sums and a packet buffer of about 1,100
flops. The planned size of this document is therefore the measured one,
81,000 cells at LANES = 1.

LANES is the value nearest 32,000 cells among those that meet the 96-cycle
interval. The testbench's workload gives 81 cycles at LANES = 1, and 65 at
LANES = 2 and 3, where the factor unit's 65-cycle schedule sets the interval.
LANES = 1 meets the target with the fewest cells, so it is the default.

Synthesis at LANES = 1 of commit 8c79313 gives 9,270 flip-flops, 167 of them
on ring_clk, and 1.118 mm2 of cells beside 1.033 mm2 of macros.
