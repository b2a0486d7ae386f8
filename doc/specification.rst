===========================
Sorsogon-ATTN specification
===========================

Sorsogon-ATTN computes the backward pass of attention for sixteen query rows
against one block of 128 keys. The accelerator does not keep the log-sum-exp
(LSE) of the forward pass, so the engine rebuilds it for every row before it
forms the gradients. Sixteen copies of one tile (``attn_tile``) each own one
query row and do all of its arithmetic. The top (``attn_top``) loads the
block, keeps K and V in eight SRAMs, broadcasts them to the tiles, collects the
results and carries the vector unit's writeback bus across the block.

Tile n holds query row n with its query q, output gradient dO and forward
output O. For every key j = 0 to 127 it sees the key k[j] and the value v[j].
Every vector has 64 BF16 elements. The engine computes::

    s[j]  = (q . k[j]) / 8
    LSE   = ln( sum over j of exp(s[j]) )
    P[j]  = exp(s[j] - LSE)
    D     = dO . O
    dP[j] = dO . v[j]
    dS[j] = P[j] * (dP[j] - D)

P and dS leave rounded to BF16 for the neighboring matrix engine, which
accumulates dQ, dK and dV. This document fixes the arithmetic bit by bit, the
cycles at the tile bus and the physical plan. The ports, stream formats and
registers are given in the interface document (Sorsogon-ATTN interface).

Levels, clocks and modes
========================

============  ==============  ===================================================
Item          Name            Notes
============  ==============  ===================================================
Top level     ``attn_top``    Sequencer, APB registers, load path, spine, eight
                              SRAMs, result collector, writeback pass-through
Tile level    ``attn_tile``   Hardened once, placed as ``u_tile_00`` to
                              ``u_tile_15``. Tile n owns query row n.
Core clock    ``clk``         1.25 ns in mode ``func`` (1.111 ns in the 900 MHz
                              grade), 10 ns in mode ``shift``
APB clock     ``pclk``        10 ns in both modes, asynchronous to ``clk``.
                              The tile has no APB clock.
Core reset    ``rst_n``       Active low and asynchronous. It is asserted and
                              released through a synchronizer.
APB reset     ``presetn``     Active low and asynchronous. It is asserted and
                              released through a synchronizer.
Mode          ``func``        ``scan_mode`` and ``scan_en`` held at 0
Mode          ``shift``       ``scan_mode`` and ``scan_en`` held at 1, both
                              clocks at 100 MHz
============  ==============  ===================================================

The tile's sizing parameter ``LANES`` is the number of BF16 multipliers in its
dot-product unit. It is 4 in this design and may be 2 or 8, because it must
divide both the 64 elements of a vector and the 8 elements of a bus word. It is
set once, in ``rtl/attn_config.vh``, and no instance overrides it. Every
figure below that depends on it is written as a function of ``LANES`` and then
given for ``LANES`` = 4.

Numerics
========

The reference model (``model/attn_model.py``) and the RTL follow the rules
below bit for bit. The model works on integer bit patterns, so you can compare
any internal value with the RTL.

Formats and rounding
--------------------

BF16 has a sign bit, an 8-bit exponent with bias 127 and a 7-bit fraction.
FP32 has the same sign and exponent and a 23-bit fraction. Every input and
every result uses flush to zero (FTZ):

* An operand whose exponent field is 0 is read as a zero of its own sign.
* A result is first rounded to 24 significant bits as if the exponent range
  were unbounded, with round to nearest, ties to even (RNE). If the rounded
  magnitude is 2\ :sup:`128` or more, the result is an infinity of its sign.
  If it is below 2\ :sup:`-126`, the result is a zero of its sign. Note that
  a value that rounds up to exactly 2\ :sup:`-126` stays normal.

Every NaN that the engine produces is the canonical NaN (FP32 ``0x7FC00000``,
BF16 ``0x7FC0``), and any NaN operand gives the canonical NaN.

Primitive operations
--------------------

Every unit is built from the operations below, which carry the model's names.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Operation
     - Definition
   * - ``fadd(a, b)``
     - IEEE 754 binary32 addition with FTZ and RNE. An infinity plus a finite
       value is that infinity, and +inf plus -inf is NaN. The sum of x and -x
       is +0 for finite x, (+0) + (-0) is +0 and (-0) + (-0) is -0. A sum
       flushed to zero keeps the sign of the exact sum.
   * - ``fsub(a, b)``
     - ``fadd`` of a and b with the sign bit of b inverted
   * - ``fmul(a, b)``
     - IEEE 754 binary32 multiplication with FTZ and RNE. The sign is the XOR
       of the signs, and zero times infinity is NaN.
   * - ``bmul(a, b)``
     - BF16 times BF16 into FP32. The two 8-bit significands give a 16-bit
       product, so the result is exact unless its magnitude is
       2\ :sup:`128` or more (infinity) or below 2\ :sup:`-126` (signed zero).
   * - ``scale8(x)``
     - Exactly x/8 with FTZ, formed on the exponent field e. If e is 255 the
       value passes unchanged (NaN canonical). If e is 0 to 3 the result is a
       zero of the sign of x. Otherwise e becomes e - 3 and the fraction is
       kept.
   * - ``bf16(x)``
     - FP32 to BF16 with RNE. NaN gives ``0x7FC0``. Otherwise the result is
       the 16-bit sum ``x[31:16] + (x[15] & (x[14:0] != 0 | x[16]))``. A
       carry into the exponent is correct, so a magnitude of ``0x7F7F8000``
       or more becomes infinity. FP32 results are never subnormal, so nothing
       is flushed here.
   * - ``fgt(a, b)``
     - IEEE 754 "a greater than b". It is false if either operand is NaN, and
       -0 is not greater than +0.

Dot product
-----------

A dot product of two 64-element BF16 vectors a and b keeps sixteen FP32
partial sums. Partial sum p (p = 0 to 15) adds the products of the elements i
with i mod 16 = p in ascending i::

    prod[i] = bmul(a[i], b[i])
    ps[p]   = fadd(fadd(fadd(prod[p], prod[p+16]), prod[p+32]), prod[p+48])

The RTL may start each partial sum at -0 and add ``prod[p]`` to it, because
``fadd(-0, x)`` equals x for every x. The sixteen sums then meet in one fixed
tree of four levels, with ``x1[p] = fadd(ps[p], ps[p+8])`` for p = 0 to 7,
``x2[p] = fadd(x1[p], x1[p+4])`` for p = 0 to 3,
``x3[p] = fadd(x2[p], x2[p+2])`` for p = 0 and 1, and
``dot = fadd(x3[0], x3[1])``::

    ps0 ps8  ps4 ps12   ps2 ps10  ps6 ps14     ps1 ps9  ps5 ps13   ps3 ps11  ps7 ps15
      x1[0]    x1[4]      x1[2]     x1[6]        x1[1]    x1[5]      x1[3]     x1[7]
          x2[0]               x2[2]                  x2[1]               x2[3]
                    x3[0]                                      x3[1]
                                           dot

In cycle c (c = 0 to 64/``LANES`` - 1) lane l takes element
i = c ``LANES`` + l. Lane l therefore owns the partial sums with
p mod ``LANES`` = l and updates each of them once every 16/``LANES`` cycles,
so its accumulating adder can take up to 16/``LANES`` pipeline stages.

=========  ===================  ===============  ===========================
``LANES``  Partial sums a lane  Update interval  Tree levels inside one lane
=========  ===================  ===============  ===========================
2          8                    8 cycles         1, 2 and 3
4          4                    4 cycles         1 and 2
8          2                    2 cycles         1
=========  ===================  ===============  ===========================

The lane count never changes a result bit. Every partial sum receives the same
products in the same order, and the tree adds the same operands in the same
pairs, so ``LANES`` decides only which adder does each addition and in which
cycle. The design review's case shows why the order is fixed this way. Let
elements 0, 8 and 24 of q and k be 1, 2\ :sup:`-12` and 2\ :sup:`-12` (BF16
``0x3F80``, ``0x3980``, ``0x3980``) and the rest zero, so the products are 1,
2\ :sup:`-24` and 2\ :sup:`-24`. Elements 8 and 24 both fall into ``ps[8]``,
which adds them exactly to 2\ :sup:`-23`, and level 1 gives 1 + 2\ :sup:`-23`
(``0x3F800001``) at every lane count. An order that followed the lanes would
add the small products to 1 one at a time at four lanes, rounding to 1.0
twice, but add them to each other first at eight lanes, and the score would
differ in its last bit.

Row computation
---------------

Every score is ``s[j] = scale8(dot(q, k[j]))``. Pass one visits the keys in
order 0 to 127 and keeps a running maximum m and a running sum l::

    m = -inf (0xFF800000), l = +0
    for each key j:
        if s[j] == -inf:
            no change
        elif fgt(s[j], m):
            l = fadd(fmul(l, exp(fsub(m, s[j]))), 1.0)
            m = s[j]
        else:
            l = fadd(l, exp(fsub(s[j], m)))
    LSE = fadd(m, ln(l))

The rule for a score of -inf keeps a row finite when its first score is -inf.
Without it, m = -inf and s = -inf would form exp(-inf - (-inf)), which is
exp(NaN), and the whole row would turn to NaN. One exponential a key is
enough, and for finite scores its argument is never positive. After the first
key with a finite score l is at least 1, and since every key adds at most 1, l
never exceeds 128. LSE is therefore at least m, and m is at least every score.

D is formed once a row, right after the row's O is loaded, as
``D = dot(dO, O)`` without scaling. Pass two visits the keys in the same
order::

    if LSE == -inf:
        P = +0, dS = +0
    else:
        P  = exp(fsub(s[j], LSE))
        dP = dot(dO, v[j])
        dS = fmul(P, fsub(dP, D))
    P16 = bf16(P), dS16 = bf16(dS)

LSE is -inf only when every score of the row is -inf, because a finite m
always gives a finite LSE.

Exponential
-----------

``exp(x)`` takes and returns FP32. With a = -x it evaluates
2\ :sup:`-a log2(e)` as 2\ :sup:`-n` times a table entry 2\ :sup:`-j/64` times
a cubic in the remaining fraction. Special arguments come first:

=============================  ==================================================
Argument                       Result
=============================  ==================================================
NaN                            NaN
-inf                           +0
+0, -0, positive, +inf         1.0 (``0x3F800000``). The data flow never gives a
                               positive argument, and the unit clamps it to 0.
Finite, at most -128           +0
Finite, in (-128, 0)           The recipe below
=============================  ==================================================

Every quantity in the recipe is an unsigned integer, and every division is a
right shift that truncates::

    a  = |x|                            (a < 128)
    A  = floor(a * 2^24)                31 bits, the 24-bit significand shifted left by
                                        (exponent field - 126), right if that is negative
    t  = floor(A * L / 2^30)            32 bits, L = 1549082005
    n  = t >> 24                        8 bits
    f  = t mod 2^24
    j  = f >> 18                        6 bits, the table index
    r  = f mod 2^18                     rho = r * 2^-24, 0 <= rho < 2^-6

    term1 = floor(C1 * r / 2^24)        C1 = 744261118
    r2    = floor(r * r / 2^18)
    term2 = floor(C2 * r2 / 2^20)       C2 = 251896
    r3    = floor(r2 * r / 2^24)
    term3 = floor(C3 * r3 / 2^20)       C3 = 58200
    P     = 2^30 - term1 + term2 - term3        2^-rho at a scale of 2^-30

    M  = E[j] * P                       59 bits, M * 2^-58 in (0.49, 1]

To round, find the leading one of M at bit k (56, 57 or 58), keep the 24 bits
from bit k down, and round them to nearest even with the next bit as the guard
bit and the OR of all lower bits as the sticky bit. If rounding carries out to
2\ :sup:`24`, the significand becomes 2\ :sup:`23` and k grows by 1. The biased
exponent is 127 - n + (k - 58), and if it is 0 or less the result is +0. The
sign is always positive.

L is round(log2(e) x 2\ :sup:`30`), C1 is round(ln 2 x 2\ :sup:`30`), C2 is
round((ln 2)\ :sup:`2`/2 x 2\ :sup:`20`) and C3 is
round((ln 2)\ :sup:`3`/6 x 2\ :sup:`20`).

Logarithm
---------

``ln(l)`` takes and returns FP32. In the data flow it sees only l in
[1, 128], +0 and NaN, but it is defined for every input:

=====================================  =====================
Argument                               Result
=====================================  =====================
NaN, or negative including -inf        NaN
+0 or -0                               -inf
+inf                                   +inf
Finite and positive                    The recipe below
=====================================  =====================

Write l = 2\ :sup:`e` (1 + u), with e the exponent field minus 127 and u the
23-bit fraction ``frac`` times 2\ :sup:`-23`. The method splits 1 + u into
(1 + j/64)(1 + delta) and adds e ln 2, a table entry ln(1 + j/64) and a
polynomial for ln(1 + delta)::

    j  = frac >> 17                     6 bits, the table index
    rr = frac mod 2^17                  rho = rr * 2^-23, 0 <= rho < 2^-6
    d  = floor(rr * R[j] / 2^17)        delta = rho / (1 + j/64) at 2^-30, d < 2^24
    d2 = floor(d * d / 2^30)
    d3 = floor(d2 * d / 2^30)
    d4 = floor(d2 * d2 / 2^30)
    poly = d - floor(d2 / 2) + floor(K3 * d3 / 2^20) - floor(d4 / 4)     K3 = 349525

    S  = e * LN2 + T[j] + poly          signed, at 2^-30, |S| < 2^37, LN2 = 744261118

If S is 0 the result is +0. Otherwise the sign is that of S, and the
magnitude of S is rounded exactly as M is in the exponential, with the leading
one at bit k and the biased exponent k - 30 + 127. The result can neither overflow nor
underflow, because a nonzero S is at least 2\ :sup:`-30`. K3 is
round(2\ :sup:`20`/3) and LN2 is round(ln 2 x 2\ :sup:`30`).

The architecture plan describes the table as log2(1 + j/64). It is kept in
natural-log units instead, as T[j] = ln(1 + j/64), which equals ln 2 times
log2(1 + j/64), so no final multiplication by ln 2 is needed.

Tables
------

``model/gen_tables.py`` computes the three tables and the constants and writes
them both for the model (``model/tables.py``) and for the RTL
(``rtl/generated/``). Both outputs are committed and marked as generated.
Every entry is rounded to nearest, ties to even.

=====  ======================================  =====  ==============  ======================
Table  Entry j (j = 0 to 63)                   Width  Scale           End point
=====  ======================================  =====  ==============  ======================
E      round(2\ :sup:`-j/64` x 2\ :sup:`28`)   29     2\ :sup:`-28`   E[0] = 2\ :sup:`28`
R      round(2\ :sup:`24` / (1 + j/64))        25     2\ :sup:`-24`   R[0] = 2\ :sup:`24`
T      round(ln(1 + j/64) x 2\ :sup:`30`)      30     2\ :sup:`-30`   T[0] = 0
=====  ======================================  =====  ==============  ======================

Accuracy
--------

Both functions are bit-exact against the model, so their error against the
exact function is a property of the method and not of the RTL. The model's
tests (``tests/model``) measure it against the double-precision ``math.exp``
and ``math.log`` on fixed sets of points: for the exponential, arguments spread
uniformly on [-87.3, 0], every table interval, and arguments of every exponent
below 1 in magnitude, where truncating A loses bits. The error of the
exponential is given in units in the last place (ulp) of the FP32 result. The
logarithm's error is given in ulp away from 1, and as an absolute error in
units of 2\ :sup:`-30` near 1, where the result is small and only the absolute
error matters to the LSE.

========  ======================================  ========  ======================
Function  Inputs                                  Points    Worst error
========  ======================================  ========  ======================
exp       [-87.3, 0]                              286,513   2.187 ulp
ln        [2, 128]                                270,000   0.528 ulp
ln        [1, 1 + 2\ :sup:`-6`)                   same set  1.557 x 2\ :sup:`-30`
ln        Normal, more than 2\ :sup:`-6` from 1   300,000   1.770 ulp
ln        Normal, within 2\ :sup:`-6` of 1        same set  2.577 x 2\ :sup:`-30`
========  ======================================  ========  ======================

The worst exponential error lies at small arguments (about -0.00076), where A
keeps fewer than 24 bits of the argument. The figures hold on these points
only, and the tests fail if a change makes either function worse on them.

Special values
--------------

The table gives the outcome of every special value at each step of the row
computation. A NaN anywhere is the canonical NaN.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Subnormal BF16 input element
     - Read as a zero of its sign before the product
   * - Zero element
     - The product is a zero with the XOR of the signs, or NaN against an
       infinity
   * - Infinite element
     - The product is an infinity, or NaN against a zero
   * - NaN element
     - The product is NaN, and so is the dot product
   * - Product beyond the FP32 range
     - An infinity of the product's sign. A product below 2\ :sup:`-126` in
       magnitude becomes a zero of its sign.
   * - Partial or tree sum beyond the range
     - An infinity, and +inf meeting -inf in any later sum gives NaN
   * - Dot product of zero
     - ``scale8`` keeps the zero and its sign
   * - Dot product below 2\ :sup:`-123` in magnitude
     - ``scale8`` flushes it to a zero of its sign
   * - Score -inf in pass one
     - The key leaves m and l unchanged, on key 0 as on any other
   * - Score -inf in pass two, LSE finite
     - P = exp(-inf) = +0. dS = fmul(+0, dP - D), a zero with the sign of
       dP - D, or NaN if dP - D is infinite or NaN.
   * - Every score of the row -inf
     - m stays -inf and l stays +0, so ln(l) = -inf and LSE = -inf. Every P
       and dS of the row is +0 (``0x0000``), whatever dP and D are. This is
       the only row that the zero rule covers.
   * - No finite score, but some +inf or NaN
     - The rows above apply, not the zero rule. Every score +inf gives a
       NaN l at the second key, and a NaN score gives a NaN l even while m
       stays -inf, so LSE and every P and dS of such a row are NaN.
   * - Score +inf
     - The key sets m = +inf and l = 1, later finite keys add exp(-inf) = 0,
       and LSE = +inf. In pass two a key with a finite or -inf score gets
       P = +0 and dS = fmul(+0, dP - D), and a key with a score of +inf gets
       exp(NaN) = NaN in P and dS.
   * - Two scores of +inf in one row
     - The second forms exp(+inf - (+inf)) = NaN, so l, LSE and every P and
       dS of the row are NaN
   * - Score NaN
     - l becomes NaN, so LSE and every P and dS of the row are NaN
   * - D or dP infinite or NaN
     - dS of the affected keys follows ``fmul`` and may be infinite or NaN.
       P is not affected.
   * - dS beyond the BF16 range
     - ``bf16`` rounds a magnitude of ``0x7F7F8000`` or more to an infinity
       (``0x7F80`` or ``0xFF80``)
   * - FP32 result below 2\ :sup:`-126`
     - Flushed to a zero of its sign at the step that produces it. exp gives
       +0 for arguments below about -87.34.

Tile
====

A tile owns one query row. It holds the row, takes one bus word at a time, and
runs every unit behind its input registers on tile-local counters.

================  =============================================================
Unit              Function
================  =============================================================
Row registers     q, dO and O, 64 BF16 elements each. They load a whole
                  word (8 elements) a cycle from the bus and rotate by
                  ``LANES`` elements a cycle in a dot product, so element 0 is
                  in front again at its end.
Word register     One 128-bit K or V word, consumed ``LANES`` elements a
                  cycle. It is the tile's bus capture register.
Dot-product unit  ``LANES`` BF16 multipliers, sixteen partial sums, the tree
Scaler            ``scale8`` on every score
Statistics unit   m and l in pass one, then LSE = m + ln(l)
Exponential unit  ``exp``, pipelined, one result a key
Logarithm unit    ``ln``, once a row
Gradient unit     D once a row, then dS = P (dP - D) for each key
Result register   P16 and dS16 with a valid flag
================  =============================================================

The tile has no stall input and no ready output. A valid bus word loads only
the word register or a row register. Everything behind them runs every cycle
in fixed-length sequences that an opcode starts: a dot product on each K or V
word group, D after the row's last O word, and ln(l) and the LSE after the end
of pass one. Every tile sees the same words in the same cycle, so all sixteen
run in lockstep and give their results in the same cycle.

Each row register is built as 8/``LANES`` rotating chains of eight groups of
``LANES`` elements, and chain k holds groups k, k + 8/``LANES`` and so on. A
row word shifts one group into every chain at once, so a whole word loads in
one cycle. A dot product reads the chains in turn and rotates only the chain
it has just read, so the front still advances ``LANES`` elements a cycle.
Every other group of a chain is held inverted, so that each flip-flop takes
its neighbour's inverted output directly. Eight groups a chain keep the front
in true polarity.

Tile bus
--------

The tile bus carries ``bus_valid``, a 3-bit opcode ``bus_op``, a 7-bit tag
``bus_tag`` and 128 data bits ``bus_data``. Element e (0 to 7) of a word is in
bits [16e+15:16e], and word w of a vector holds elements 8w to 8w+7.
``bus_op`` is NOP whenever ``bus_valid`` is 0.

====  ======  ===============  ==============================================
Code  Name    Tag              Action
====  ======  ===============  ==============================================
0     NOP     0                None
1     ROW_Q   {tile, word}     Loads q word ``tag[2:0]`` in the tile whose
                               ``tile_id`` equals ``tag[6:3]``
2     ROW_DO  {tile, word}     Loads a dO word, selected the same way
3     ROW_O   {tile, word}     Loads an O word, selected the same way. After
                               word 7 the tile forms D.
4     K1      {0, word}        K word in pass one, for the score and the
                               statistics
5     K2      {0, word}        K word in pass two, for the score and then P
6     V2      {0, word}        V word in pass two, for dP, dS and the result
7     MARK    {0, code}        Code 0 is BEGIN1 (m = -inf, l = +0). Code 1
                               is END1 (form the LSE).
====  ======  ===============  ==============================================

The top keeps to the rules below, and the tile must work for every sequence
that keeps to them.

* Row words of one vector arrive in order w0 to w7, and a row arrives as q,
  then dO, then O. Row words may arrive one a cycle or with any gap.
* The K or V words of one key form a group, w0 to w7, with exactly one word
  every 8/``LANES`` cycles (every 2 cycles at ``LANES`` = 4) and no gap or
  other word inside the group. Groups may follow each other directly or after
  any gap. A dot product starts with a group's w0.
* The first K or V word after a tile's own ROW_O w7 reaches the tile at
  least (8 + 64)/``LANES`` cycles (18 at ``LANES`` = 4) after that word,
  because D occupies the dot-product unit until then. The K load of 512
  cycles keeps the top far from this bound.
* BEGIN1 comes before the first K1 group of a block. END1 comes in the next
  word slot, 8/``LANES`` cycles after the last K1 word.
* The first K2 word reaches the tile at least 64 cycles after END1 does.
* In pass two every K2 group is followed by its key's V2 group before the next
  K2 group. The top sends the V2 group directly after its K2 group and puts
  any gap only before a K2 group.
* Every block begins with the tile's own row, all 24 words of it, before its
  BEGIN1. A block may end after any whole group when the top aborts it. The
  next block's row words may then follow at once, and BEGIN1 and the new row
  words replace all the state that a block uses.
* The tile drops a word that arrives in the cycle in which its ``rst_n``
  rises, because its port register still holds the reset. The top sends no
  word then.

The tile guarantees the following in return, and its own testbench checks
them.

* D is ready before the first K2 word arrives.
* The LSE is ready for the first K2 word under the 64-cycle rule above.
* ``res_valid`` is high for exactly one cycle for each key of pass two, in key
  order, and never otherwise.
* ``res_valid`` rises a fixed number of cycles L\ :sub:`res` after the key's
  V2 w7 reaches the tile. The tile's RTL states L\ :sub:`res`, and it must be
  at most 96 cycles. At ``LANES`` = 4 it is 45 cycles (49 at 2 lanes, 43 at
  8).

Top
===

The top holds the sequencer, the APB registers, the load path, the eight SRAMs,
the broadcast spine, the result collector and the writeback pass-through. The
sequencer runs a block through the phases idle, row load, K load, pass one
with V load, LSE, pass two, drain and done. It issues the SRAM reads and the
tile-bus words and counts output credits.

A framing error on the load stream aborts the block (the rules are in the
interface document). The sequencer then finishes the group in progress, issues
no further words and raises done with the block marked as aborted. An aborted
block sends no P/dS beat, because every framing error comes before pass two.
The tiles' row registers are free once the group ends, and any statistics
still in flight are cleared by the next block's BEGIN1, which follows its row
load.

Memory map
----------

A key is 64 BF16 elements in eight 128-bit words w0 to w7. Word w of key j is
kept in macro (w mod 4) of its group at address 2j + (w div 4). The K group
is ``u_sram_k0`` to ``u_sram_k3`` and the V group ``u_sram_v0`` to
``u_sram_v3``. Each is an ``attn_sram`` wrapper around one
``fakeram_256x128``, whose instance is ``u_macro``.

========  =======  ========  ===================================
Words     Macros   Address   Load beat of the key
========  =======  ========  ===================================
w0, w1    0, 1     2j        Beat 0, low and high half
w2, w3    2, 3     2j        Beat 1
w4, w5    0, 1     2j + 1    Beat 2
w6, w7    2, 3     2j + 1    Beat 3
========  =======  ========  ===================================

Every one of the 256 words of a macro is used. The two words of a 256-bit load
beat always fall into two different macros, so the top writes one beat a
cycle. A key is read as w0 to w7, round robin over the four macros, so each
macro is read at most once in four cycles, and each of its words is read
exactly once in each pass. Reads and writes never meet in one macro, because
pass one reads K while V loads and pass two starts only after the last V beat
is written.

Broadcast
---------

An SRAM read reaches the word register of every tile in exactly four cycles.
The tiles stand in two rows of eight. Column c (0 to 7) runs from west to
east, tile c stands in the south row and tile c + 8 in the north row of column
c, and tiles c and c + 8 form pair c.

====  ==================================================  ======================
Edge  Register                                            Place
====  ==================================================  ======================
0     SRAM read clocked                                   Hub
1     Hub read register ``u_hub``                         Hub, beside the spine
2     Spine register, west copy for pairs 0 to 3 or east  Spine, beside the hub
      copy for pairs 4 to 7
3     Branch register c                                   Spine, beside pair c
4     Tile word register                                  Each tile, at its pins
====  ==================================================  ======================

The opcode, tag and valid flag travel with the data through the same
registers. Row words from the gearbox enter at the input multiplexer of the
hub read register and take the same three stages from there. All sixteen paths
have the same depth, so the tiles stay in lockstep. The two spine copies and
the eight branch registers must survive synthesis as separate registers. An
assertion in the top's RTL checks that every word reaches the bus inputs of
all sixteen tiles exactly four edges after its SRAM read, and a trace of the
netlist checks that every path from an SRAM output to a tile passes exactly
three registers.

Results and back-pressure
-------------------------

All sixteen tiles give the P and dS of a key in the same cycle. The collector
captures the 512 bits in its first registers in the spine, stores them as one
entry of the output buffer, and sends them as four 128-bit beats, tiles 0 to 3
first. The beat format is given in the interface document.

The sequencer issues the K2 group of a key only while the buffer has a free
entry for that key. It keeps a count of free entries, takes one when it issues
a key's K2 w0, and returns it when the key's fourth beat leaves the buffer. A
stalled ``m_axis_pds_tready`` therefore stops the issue of new keys and never
stops a tile. With the stream never stalled, an entry returns after the round
trip::

    R = 128/LANES + 4 + Lres + Lcol + 4

which counts the key's two groups, the broadcast, the tile, the collector's
latency Lcol from the tile outputs to its output register, and the four beats.
The buffer holds at least B = ceil(R / (128/``LANES``)) + 1 entries, the keys
in flight plus one, and the top's RTL states B. At ``LANES`` = 4 the tile's
L\ :sub:`res` is 45 cycles and Lcol is 3, so R is 88 and B is 4. Four entries
keep the issue at full rate for any L\ :sub:`res` up to 86 cycles.

Schedule and cycle counts
=========================

A block arrives on the load stream as the sixteen rows, then K, then V. Row
beats cross the 256-to-128-bit gearbox at half rate, one beat every two cycles
and one row word a cycle. K and V beats are written at one beat a cycle. Pass
one needs only q and K, so it starts once the last K beat is written and runs
while V loads. Pass two starts once the LSE gap has passed and the last V beat
is written.

=============================================  ==========================  =====================
Phase                                          Cycles                      ``LANES`` = 4
=============================================  ==========================  =====================
Row load, 192 beats at half rate               384                         384
K load, 512 beats                              512                         512
Pass one, 128 K1 groups, V loading beside it   128 x 64/``LANES``          2,048
LSE gap, END1 to the first K2 word             at least 64                 64
Pass two, 128 keys of a K2 and a V2 group      128 x 128/``LANES``         4,096
Drain, last V2 word to ``irq_done``            L\ :sub:`res` + about 45    L\ :sub:`res` + 45
Block, first load beat to ``irq_done``         960 + 24,576/``LANES``      about
                                               + drain                     7,150 + L\ :sub:`res`
=============================================  ==========================  =====================

The drain counts the broadcast, the tile's result latency, the collector and
its four beats, and the crossing of done into the APB domain with the
``irq_done`` register, which take up to four ``pclk`` cycles. A few more
cycles go to the BEGIN1 marker and to the write of the last K beat before
pass one. With L\ :sub:`res` of 45 cycles a block ends in about 7,200 cycles,
and the workload run of the top's testbench measures 7,180.
The top's testbench prints ``FIGURE block_cycles N`` for a block with both
streams never stalled, from the first accepted load beat to ``irq_done``
rising, and the specification's limit for that figure is 7,600 cycles. A
stalled output stream, a throttled load stream and the time from a start to
the first beat all lengthen a block, and none of them changes a result.

Resets
======

Each domain's reset synchronizer (``attn_reset_sync``) is a pair of plain
flip-flops, so its output falls at the second rising edge of its clock after
the reset input falls and rises at the second edge after it rises. A reset
input can therefore change at any time without a register of the domain ever
seeing an edge that is not aligned to its clock. The synchronizer output
clears the handshake port registers (``s_axis_load_tready``,
``m_axis_pds_tvalid`` and ``apb_pready``) one edge ahead of the logic behind
them, and one register more takes it to that logic. The port outputs come
straight from their registers, so they change only at a clock edge, and no
transfer completes at any port while the logic behind it is in reset. The
core's reset reaches the tiles through a registered tree of two stages and
the tiles' own port register.

Hold ``rst_n`` low for at least four ``clk`` cycles and ``presetn`` low for
at least two ``pclk`` cycles. A shorter pulse may be missed, or it may reset
the domain as a longer one does, but it never resets only a part of it. In
the tables, edge 1 is the first rising edge
of the domain's clock after the reset input changes, and a part "runs from"
the first edge at which it samples its reset as released. In silicon a change
that meets a clock edge can take one edge more, but in simulation the counts
are exact.

Core reset alone
----------------

===================================  ===================  ==========================
Part                                 Enters reset         Leaves reset
===================================  ===================  ==========================
Core synchronizer output             Falls at edge 2      Rises at edge 2
Load tready, P/dS tvalid             0 from edge 3        0 until raised in a block
Top's ``clk`` control registers      Edge 4               Run from edge 4
Tiles, by the tree and their port    Edge 7               Run from edge 7
``STATUS.CORE_READY``                Reads 0 after the    Reads 1 after the second
                                     second ``pclk``      ``pclk`` edge after the
                                     edge after edge 4    core is ready again
APB registers, ``irq_done``          Not reset
Writeback pass-through               Not reset
===================================  ===================  ==========================

The edges are ``clk`` edges unless the table names ``pclk``. A block that is
running when ``rst_n`` falls is lost. The sequencer stops, ``STATUS.BUSY``
falls and no done follows. A key that is partly sent on the P/dS stream is
cut off, so the sink must drop a partial key when the engine is reset. The
tiles run for three edges after the top has entered reset, and the collector,
being in reset, discards their results. Up to release 1.2 the reset also
clears the block's cycle count and load error; from release 1.3 it leaves
them as they are (section The block's figures through a core reset).

The core does not realign the load stream after a reset. You must reset or
flush the load source and the P/dS sink with the core before the next start.
A source that keeps the rest of a cut block gives its ``tlast`` before beat
1215 of the next block, so that block ends early with ``STATUS.LOAD_ERR``
and sends no P/dS beat, as the interface's load stream section states.

``STATUS.CORE_READY`` follows a core register, ``core_ready``, through a
synchronizer. The register is cleared while the core is in reset, and it is
set at the first edge after reset at which the core samples ``CTRL.START``
as 0. The core takes a start only while ``core_ready`` is 1. While the APB
side reads ``CORE_READY`` as 0 it clears ``CTRL.START`` and refuses every
start with ``apb_pslverr``. A core reset therefore drops a start that is
pending when ``rst_n`` falls, or that is accepted before ``CORE_READY``
reads 0, together with any block that the core had already begun for it. No
block runs for a dropped start, and the core cannot see a start that was
written before its reset as a new one. Write the start again once
``CORE_READY`` reads 1. From release 1.1 a start refused while
``CORE_READY`` reads 0 raises ``irq_done`` if ``ERR_IRQ_EN`` is 1, but a
dropped start sets no ``IRQ`` bit and raises nothing. With no start pending, ``core_ready`` is low only
while the core is in reset, so a short core reset may never show as 0 in
``CORE_READY``. From release 1.3 a dropped start or a lost block sets
``IRQ.RESET_ERR`` (section Release 1.3 change).

APB reset alone
---------------

=================================  ====================  ==========================
Part                               Enters reset          Leaves reset
=================================  ====================  ==========================
APB synchronizer output            Falls at edge 2       Rises at edge 2
``apb_pready``                     0 from edge 3         Follows its register from
                                                         edge 3
APB registers, ``irq_done``        Edge 4                Run from edge 4
Core, tiles, streams, writeback    Not reset
=================================  ====================  ==========================

All edges are ``pclk`` edges. A running block finishes with the values that
it started with, because the core reads no setting from the APB side. The
start request is the only control that crosses into the core, and
``CTRL.IRQ_EN`` acts only on the ``pclk`` side. The core holds its done until
the APB side has seen it, so ``DONE_PENDING`` is set at the fourth
``pclk`` edge after ``presetn`` rises, the first at which the registers
run, if the done has come by then, and ``CYCLES`` and ``LOAD_ERR`` take the
block's values. The APB side
acknowledges a done only at the fourth ``pclk`` edge after it sets
``DONE_PENDING``, and the core holds it until then. A done whose
``DONE_PENDING`` is set at edge 0 or later, counted from ``presetn`` falling,
is therefore still held when the registers enter reset at edge 4, and
``DONE_PENDING`` is set again once they run. If ``IRQ_EN`` was 1, software
can see such a done both before and after the reset. A done set at edge -1
or earlier has been acknowledged, and the reset clears it with the other
registers. ``IRQ_EN`` is then 0,
so ``irq_done`` stays low until you set ``IRQ_EN`` again. A start that the
core has not yet taken when ``presetn`` falls may be lost or may run, and the
order is free. From release 1.1 the reset also clears ``ERR_IRQ_EN`` and
``START_ERR``, so a start refused before it is not reported again.

Writeback pass-through
----------------------

The writeback stages belong to the vector unit's bus, so neither ``rst_n``
nor ``presetn`` touches them. Their valid stages empty two cycles after
``wb_s_valid`` is driven low, which the vector unit does in its own reset. A
beat that enters during a core reset leaves unchanged two cycles later.

Floorplan
=========

The block is a rectangle twice as wide as it is tall. The tiles stand in two
rows of eight, and a horizontal spine runs between the rows from the west edge
to the east edge. A hub column in the middle splits each row into four tiles
west and four east. The north row is mirrored (MX), so every tile turns its
pin edge to the spine. Tiles stand side by side with the least gap that legal
placement allows, and every channel between tiles, the spine included, is at
most 12 um wide. In the sketch, which is not to scale, a colon marks the pin
channel of a pair of macros::

    +------+------+------+------+-------------------+------+------+------+------+
    | t08  | t09  | t10  | t11  | K0 : K1   K2 : K3 | t12  | t13  | t14  | t15  |
    |      |      |      |      |      hub rows     |      |      |      |      |
    +------+------+------+------+-------------------+------+------+------+------+
    | load in     spine: branch registers, writeback stages            P/dS out |
    +------+------+------+------+-------------------+------+------+------+------+
    |      |      |      |      |      hub rows     |      |      |      |      |
    | t00  | t01  | t02  | t03  | V0 : V1   V2 : V3 | t04  | t05  | t06  | t07  |
    +------+------+------+------+-------------------+------+------+------+------+
     column 0                                                           column 7

The hub holds the eight SRAMs, the sequencer, the APB registers, the load
path's SRAM side, the hub read register and the output buffer. The four K
macros stand side by side at the north edge and the four V macros at the south
edge, each group as two pairs whose pin edges face a shared channel of about
6 um. Rows that narrow get no taps, so the channels carry only wires, which
climb to M5 to M7 over the macros. The read multiplexers and write registers
sit in the hub's rows between each group and the spine. The spine holds the
branch registers, the writeback stages, the collector's first registers and
the reset tree. The load input registers sit at the spine's west end and the
P/dS output registers at its east end.

The writeback bus enters in the middle half of the south edge, runs north on
M7 over the south row, passes its two stages in the spine and leaves through
the middle half of the north edge. Long horizontal buses run on M6 over the
tiles and are buffered in the spine.

Sizes
-----

The outline follows from the two utilization targets, the aspect ratio and the
macros. Tile utilization is the tile's standard cells over its core. The top's
own region is the top's core less the tile footprints, and its utilization
counts the top's standard cells and the SRAMs.

==============  ====================================================================
Quantity        Derivation
==============  ====================================================================
Tile footprint  26,000 cells of about 4,300 um\ :sup:`2` at 58% need about
                7,400 um\ :sup:`2`
SRAM area       8 macros of 16.72 x 84.0 um = 11,236 um\ :sup:`2`
Top's region    (11,236 + about 3,000 um\ :sup:`2` of top cells) / 0.52 = about
                27,400 um\ :sup:`2`
Hub width       4 x 16.72 um of macros and two pin channels of about 6 um, about
                80 um
Spine height    At most 12 um, the channel limit
Tile shape      w h = 7,400 and 8w + 80 = 2 (2h + 12) give h = 129 um, w = 57 um
Block           8 x 57 + 80 = about 540 um wide, 2 x 129 + 12 = 270 um tall
Check           540 x 270 - 16 x 7,400 = about 27,400 um\ :sup:`2` for the top's
                region
==============  ====================================================================

A macro is 84 um tall, so each half of the hub keeps about 45 um of rows
between its macros and the spine. The outline is fixed at RTL freeze from
measured areas. If the top's region misses 52%, the hub width is the figure
that moves. The project's floorplan check measures both utilizations on the
placed design.

Outline at RTL freeze
---------------------

The RTL is frozen at commit ``84718e8``, and the outline follows from the
areas measured on the routed layouts of that RTL. The clock tree, the hold
buffers of the scan hops and timing repair add about 6% to a tile's scan
netlist, so the tile's outline is sized from its routed cells, not from the
synthesized ones.

=====================  ==============================================================
Quantity               Derivation
=====================  ==============================================================
Tile cells and taps    4,657 um\ :sup:`2` routed (4,613 um\ :sup:`2` of cells)
Tile core              4,657 / 0.58 = 8,030 um\ :sup:`2`. The die keeps its height of
                       131.76 um (61 steps of the top's 2.16 um grid), so the core
                       is 130.68 um tall and 60.912 um wide on the 0.432 um grid:
                       7,960 um\ :sup:`2`, 58.5%
Tile die               61.344 x 131.760 um = 8,083 um\ :sup:`2`
Hub                    The SRAM group needs 78.9 um. The flow widens the hub until
                       the top's region reaches 52% and gives 86.832 um
Top core               8 x 61.344 + 86.832 = 577.584 um wide, 2 x 131.76 + 10.8 =
                       274.32 um tall
Top die                580.176 x 278.640 um = 161,660 um\ :sup:`2`, 2.08 times as
                       wide as tall
Top's region           158,443 - 16 x 8,083 = 29,120 um\ :sup:`2`, holding
                       11,236 um\ :sup:`2` of SRAMs and 4,109 um\ :sup:`2` of routed
                       cells: 52.7%
=====================  ==============================================================

The die areas, 8,083 um\ :sup:`2` for the tile and 161,660 um\ :sup:`2` for the
top, are the figures for a goal on ``die_area_um2`` at each level.

The RTL changed after the freeze only in the top, for the reasons that each
commit names, and neither outline moved:

============  ===============================================================
Commit        Change and reason
============  ===============================================================
``d3a36cc``   Reset synchronizers that take assertion to the clock, port
              registers without gates after them, and the ``core_ready``
              flag (design review R9 and R11)
``5c9efa7``   The APB side's done acknowledge at the fourth edge, so that a
              done that meets an APB reset is not lost (found by reasoning
              on R9's change, then tested)
``6827f83``   Reset bypasses as two kept gates each, and the collector's P
              sign bit taken as 0 (sign-off crossings and electrical reports
              of top run 07)
============  ===============================================================

Layers and power
----------------

==========  ==========================================  ==========================================
Layer       Tile                                        Top
==========  ==========================================  ==========================================
M1 to M5    Signals, rails on M1 and M2, power straps   Signals, rails, straps over the SRAMs on
            and pins on M5                              M5
M6, M7      Not used                                    Signals over the tiles, straps down to
                                                        the tiles' M5
M8, M9      Not used                                    Power mesh
==========  ==========================================  ==========================================

The SRAMs block M1 to M4 only, and their pins are on M4 along one long edge.

The static drop of 3% a rail is shared between the levels because their drops
add. The tile's share is 1% and the top's 2% of the typical supply, and every
SRAM counts 5 mW. The 900 MHz grade shares it as 0.5% and 2.5% and counts
5.7 mW for each SRAM, as its section derives. Each tile counts with the
power of its own sign-off run, which the top's run takes from a whole tile
run in the same build. After a tile run of some checks alone, the tiles count as drawing nothing and the
top's drop reads low. Run the tile's whole sign-off before you check the
top's power and IR drop, as ``make signoff`` does.

The top's mesh is fed at bump sites on M9, not over every strap. The bumps are
16 um pads on a lattice of 43.2 x 45.36 um, with VDD and VSS alternating in
both directions. The lattice is centred on the die and then moved 5.2 um west
onto the nearest M9 pair. Each pad lies between the two straps of an M9 pair,
so it covers one strap of each net, and feeds its own net's strap at three
points along the pad. The power-grid stage writes these feed points, and the
sign-off configuration reads them.

Clocking
========

The ``clk`` tree of the top drives the top's registers, the eight SRAM clock
pins and the sixteen tile clock pins. It follows the floorplan. The clock
port sits at the west end of the spine, the tiles turn their clock pins to the
spine in eight columns, and nearly all of the top's registers lie in the
spine and the hub. The flow builds the upper levels itself and leaves only
the register trees below its taps to the tree builder:

==============  ==========================================================
Level           Structure
==============  ==========================================================
Trunk           Buffers at most 110 um apart along the spine, from the port
                to the middle of the hub (311 um, four buffers)
H-tree          From the hub to the middle of each half (about 166 um, one
                repeater), then to the middle of each quarter (61 um)
Tile pins       Each quarter point drives the clock pins of its two pairs,
                31 um to each side, so all sixteen pins lie at the same
                depth and wire length
Delay lines     One line of delay buffers in each column and in the hub,
                fed by the quarter point or the trunk's end
Taps            One buffer for each column and the hub, hung on its line,
                with the tree builder's register tree below it
Clock gates     A copy of each gate in every column that holds its
                registers, hung on that column's line
==============  ==========================================================

The tiles set the target. A tile's registers are clocked at its pin arrival
plus the insertion delay that its timing view gives, taken as the midpoint of
its shortest and longest clock tree path at the pin's slew (about 152 ps at SS
and 89 ps at FF). Each tap and each gate moves along its line, one delay
buffer (22 ps at SS, 13 ps at FF) at a time, until its registers come 10 ps
at FF before the tiles' registers. A tap or gate that clocks any register
behind a data or scan input comes one more delay buffer earlier, because the
hold of those inputs counts from the mean arrival of all registers. A tap
that needs less delay than its column gives moves up the H-tree instead. The
tiles come last because hold from the tile result registers to the
collector's first registers binds harder than hold into the tiles, whose
inputs lie at the end of up to 130 um of branch wire. Flat timing across both
levels checks this balance in every mode and corner.

The clock gates are copied because their registers spread along the spine.
Each of the collector's four output buffer entries holds 512 registers
behind one gate, which placement spreads from the hub along the spine over
up to 236 um, and the scan chains join registers of different
entries that stand side by side. Behind one gate per entry, each such scan
hop saw the 5% derates on two separate trees of about 100 ps at FF. With a
copy in each column, the registers of one column share their clock path down
to the line. Each copy is the kit's clock gate with the gate's own enable and
test inputs, named after the gate with the column added.

The table gives the arrivals on the extracted wires of the final layout of
release 1.0 (top run 12), as the midpoint of early and late arrival. The
900 MHz grade builds the same structure, and its arrivals follow its own
layout.

==========================================  =============  =============
Sinks                                       SS             FF
==========================================  =============  =============
Tile clock pins                             338 to 349 ps  213 to 223 ps
Tile registers (pin plus insertion)         about 495 ps   about 307 ps
Top registers, all                          443 to 513 ps  264 to 311 ps
Load path and first writeback stage, mean   457 ps         273 ps
Hub registers that drive the SRAMs, mean    494 ps         289 ps
SRAM clock pins                             350 to 358 ps  227 to 232 ps
Clock gates and their copies                300 to 409 ps  186 to 254 ps
==========================================  =============  =============

The project's clock check prints the insertion delay and skew over every
sink of ``clk``, which at the top counts the intended leads of the SRAM and
tile clock pins. Beside it, it prints the same figures over each level's own
flip-flops alone. On the release 1.0 layout they are 440.2 to 514.6 ps
(74.4 ps of skew) at SS and 266.2 to 312.8 ps (46.5 ps) at FF at the top,
and 165.3 to 184.6 ps (19.4 ps) and 91.5 to 104.0 ps (12.6 ps) in the tile
(900 MHz run 04). Neither register figure has a limit of its own, and the
check's pass rule is unchanged.

The SRAM clock pins hang on a branch that leads the hub registers driving
their inputs by about 60 ps at FF. The branch takes its clock from the trunk
net within 110 um of the hub that comes nearest to that lead at FF. Its wire
slows less than the tree's cells at SS, so the lead grows to about 140 ps
there (58.4 and 139.4 ps on the release layout, top run 12). The macros have
a typical timing view only, so their 50 ps of input hold is derated by 10% to
55 ps. At FF a hub register launches about 38 ps after its clock. With the
SRAM clock 60 ps early an input must hold only until -60 + 55 + 10 = 5 ps on
mean arrivals, so the 1,104 inputs meet hold without delay cells, where a
late SRAM clock would have needed 125 ps. The project's clock check times
each input with the 5% derates on its own driving register and reads the
worst at +49.9 ps at FF, with no delay cell on any input (top run 12). The
inputs give up the lead from their setup slack of about 1 ns, and the read
path from the SRAMs to the hub read register gains it.

The ``pclk`` tree drives the APB registers and the ``pclk`` side of the
crossings. Every crossing between the domains goes through ``attn_sync`` or
``attn_reset_sync``, and the constraints bound each crossing to one
functional core period in both modes, so that a multi-bit value that holds
still has settled before the synchronized flag that qualifies it. The
block's figures hold still through their crossing only from release 1.3
(section The block's figures through a core reset).
``CTRL.START`` and the core's done are levels held until the other side
acknowledges them. The busy, done and ``core_ready`` flags cross back the
same way. No other setting crosses, because the core reads
none from the APB side.

Every clock gate of the RTL is an ``attn_clock_gate``, which wraps the kit's
integrated clock gate and takes ``scan_en`` on its test input. The tiles gate
their row registers, and the top gates the writeback data stages with their
valid. The copies that the clock tree stage adds are the same kit cell on
the same enable and test nets. They exist only in the layout, and the
sign-off command's equivalence check proves every register's clock in the
final netlist equal to the RTL's.

Scan
====

Every flip-flop is scanned except the stages of ``attn_sync`` and
``attn_reset_sync``, so no chain begins or ends on a synchronizer's first
stage. The kit's scan flip-flops have no asynchronous reset, which is why all
other registers reset synchronously. In ``scan_mode`` each reset synchronizer
passes its reset input straight through, so the tester controls the resets.
Chains are stitched after placement, and the RTL ties the scan outputs to 0.

=====  ===============  =============================================================
Level  Chains           Contents
=====  ===============  =============================================================
Tile   0 to 3           The tile's registers, in four chains of near equal length
Top    0 to 15, clk     Chain c joins the four chains of tile c and the c-th of
                        sixteen segments of the top's ``clk`` registers, so the
                        chains come out of near equal length
Top    16, pclk         The top's ``pclk`` registers
=====  ===============  =============================================================

Threshold voltage
=================

Synthesis maps to RVT and LVT cells, and SLVT cells are allowed only in timing
repair. Once timing closes at both corners, recovery moves cells back to a
higher threshold voltage wherever setup and hold still pass. At each level
SLVT stays at most 25% of the cells and RVT at least 30%.

Recovery is a stage of each level's flow on the routed database, ahead of
fill, because the fill cells take the implant of the cells beside them. It
moves SLVT cells to LVT and then LVT cells to RVT. The flavours of a cell
share its footprint and pins, so the routes stand and only the GDS changes.
Cells on the clock network, registers, cells between a port and its first
register, and cells marked dont_touch keep their flavour. Cells go in order
of their setup slack, in batches, and a batch that takes the level's timing
below a floor at SS or FF is undone and split. The stage times the layout
flow's own constraints, which leave ``scan_en`` free and so cover the
functional and scan paths at the core period. At the top they hold
``scan_mode`` low, so the reset bypasses, which have a whole shift period in
shift mode, are timed only by the final stage and sign-off.

The setup floor is 15 ps of the flow's own slack at both levels. The flow,
the tile views and flat timing all time the router's own extraction, so the
floor covers the differences that remain between the flow and what signs
off, each measured:

* Flat timing reads a tile path up to 7.1 ps below the tile's own flow
  (+0.9 against +8.0 ps, ``u_dot`` lane 3 adder register in ``u_tile_06``,
  on a trial layout of top run 11). On the release layout the difference
  comes from a delay that the router's timer adds for inputs of one gate
  that switch together, in some tile copies and not in the tile alone. The
  tile's clock, which comes through the top's tree, moves the tile's paths
  by under 0.1 ps (900 MHz run 06).
* The top's sign-off read its worst setup path 5.3 ps below the top's flow
  (+91.2 against +96.5 ps, top run 08).
* The tile views are up to 2.4 ps optimistic at SS at the tile ports,
  against the tile's netlist timed at its instance (check-tile-views, top
  run 11).

The floor takes their sum, 14.8 ps, rounded up. On the release layout (top
run 12) flat timing reads the tile's worst path 9.1 ps below the tile's own
flow (+5.9 against +15.0 ps), so the sum there is 16.8 ps and the floor
falls 1.8 ps short of it. Flat timing and sign-off still meet setup. The tile's own sign-off reads
its paths better than its flow, never worse, because its extraction carries
10% less wire capacitance (+44.9 against +33.2 ps before recovery), so that
difference needs no margin. Flat timing counts the port budgets from the
mean clock arrival over both levels' registers, which differs from a level's
own by up to 31 ps, so the port paths are left out rather than given a
margin.

The hold floor is the level's hold repair margin, 13 ps in the tile and
10 ps in the top, or the hold that the routed level had if that is less. A
higher threshold voltage only slows a cell, so hold moves only through the
lighter input load that the new cell puts on its driver. The tile's worst
hold path at FF is a scan hop of the ``u_do_row`` registers (+11.8 ps), and
the hold floor keeps it from losing any slack.

The 900 MHz grade also weighs each swap against the setup slack that it
spends (``LEAKAGE_MIN_SAVING_PER_PS`` in each level's grade settings). A
batch that lowers the level's worst setup slack is undone and split down to
single cells, and a single cell that lowers it must save at least 10 nW of
leakage at SS for each ps it takes. Swaps that leave the worst slack where it
was are taken as before. The figure comes from the 800 MHz levels. There an
LVT to RVT swap saves 6.2 nW at SS on average and an SLVT to LVT swap
38 nW, and all but a few dozen of them spend no slack. The two swaps on the
``u_sequencer`` counter that took the top from +50.6 to +19.4 ps saved 0.3
and 0.65 nW a ps, and the tile's swaps that spent slack saved 3.8 nW a ps
or more. A ps of setup must buy more than a mean LVT to RVT swap saves for
nothing, and 10 nW a ps is that figure rounded up. At the tile the rule
changes little, because the swaps that follow take the slack that a refused
one leaves, down to the floor. The stage lists every swap that spent slack,
with its saving and verdict, in ``reports/5_3_leakage_swaps.txt``.

The stage reports the mix and the leakage at SS before and after. The Vt
report of each level (``make attn_tile-vt-report`` and ``make
attn_top-vt-report``) gives the final layout's mix by count and area, its
leakage at TT and the rule above. The top's report adds the block total,
sixteen tiles, the top's own cells and the SRAMs, whose part is an estimate
because they have a typical timing view only.

Tile port budgets
=================

Every tile port is registered inside the tile. Branch register c sits in the
spine beside pair c and drives the input registers of both tiles of the pair
over up to about 130 um of wire. The cycle from the branch register to a
tile's input register is split in two parts:

=======  ========  ========  ==============================================
Part     800 MHz   900 MHz   Covers
=======  ========  ========  ==============================================
Outside  300 ps    266.6 ps  24% of the cycle, for the branch register's
                             clock-to-output and the buffered wire along the
                             spine to the tile's pins
Inside   910 ps    804.4 ps  The rest after the 40 ps of setup uncertainty,
                             for the wire from the pin to the input register
                             and its setup
Cycle    1,250 ps  1,111 ps
=======  ========  ========  ==============================================

At SS the outside part spends about 90 ps of clock-to-output, 120 ps in two
buffers and up to 40 um of wire, and 30 ps of skew, about 240 ps in all. The
800 MHz share keeps 60 ps in hand over that sum, and the 900 MHz share
26.6 ps.

The result outputs are split the same way. The tile's result registers and
their wire to the pins take the inside part, and the wire to the collector's
first registers in the spine takes the outside part, where the collector's
register spends about 30 ps of setup in place of the clock-to-output. The
tile's constraints use these planned values as 24% of the period on every
input and output, so that one netlist times in all sixteen placements. Flat
timing checks the real sum in each placement.

Release 1.1 change
==================

Release 1.1 adds an error interrupt. ``CTRL`` bit 2 is ``ERR_IRQ_EN``, and
``irq_done`` is (``DONE_PENDING`` and ``IRQ_EN``) or (``START_ERR`` and
``ERR_IRQ_EN``), so that a refused start raises the interrupt. The
interface gives the register fields and the outcome of colliding requests.
In the RTL this is one register, ``u_apb_regs.err_irq_enable``, reset with
the APB registers and loaded by an accepted ``CTRL`` write like ``IRQ_EN``,
bit 2 of the ``CTRL`` read value, and the ``irq_done`` register's next state.

The change was made after sign-off, as an ECO on the routed top of release
1.0. The tiles, the core domain, the ports, the pin shapes and order, the
outline, the place of every cell and the clock tree stay as in 1.0, apart
from the new register's clock pin. The RTL, constraints and flow scripts of
1.0 are unchanged, so ``make`` still builds the 1.0 databases, and the
change stands as patches of the sources in ``eco/``.

How the change is made
----------------------

``make attn_top_eco-all`` runs these stages, each into
``build/attn_top_eco``:

#. The patches in ``eco/`` are applied to a copy of the sources.
#. The patched top is synthesized with the settings of release 1.0. This
   netlist is the reference of the equivalence checks.
#. The 1.0 final netlist and the new one are simulated side by side on
   65,536 random vectors, with ``scan_en`` low, ``scan_mode`` free and the
   registers paired by name. Registers that are new or whose next state
   differs are the change: ``err_irq_enable`` is new, and ``irq_done`` and
   ``apb_prdata[2]`` differ. Each gets the patch of fewest cells: an
   existing net, one AND-OR cell over existing nets (for a next state that
   only gains ones, the old one ORed with a product of existing nets), or a
   copy of the synthesized fan-in cut wherever a net equals an existing one.
   The patched netlist is compared again on the same vectors.
#. The stage refuses to start unless the 1.0 top's DEF and netlist and the
   tile's DEF have the digests recorded in ``eco/release_1.0.sha256``.
#. Each new cell is placed on the free sites nearest the cells that it
   connects to. A free site holds only fill. No site under a wire of another
   net on M1, V1 or M2 is taken, so that no wire has to move, and each cell
   keeps two free sites on either side for pin access. Only the fill under
   the new cells is removed, and the gaps are filled again after routing.
#. The new register joins scan chain 16 behind ``irq_enable``, on the same
   ``pclk`` leaf and scan enable net as its neighbours.
#. The changed nets lose their wires. Every other net within 10 um of the
   change is held fixed, and only the changed nets are routed.
#. Extraction, timing at SS and FF, GDS, the picture, the views and the Vt
   report follow as stages of their own.

The equivalence check of the sign-off command proves the ECO netlist equal
to the resynthesized one with ``scan_mode`` free, and its RTL check proves
it equal to the patched RTL.

Cells and nets
--------------

==================================  ===============  ==============================================
Instance                            Cell             Function
==================================  ===============  ==============================================
``u_apb_regs.err_irq_enable``       SDFHx1           ``ERR_IRQ_EN``, scan flip-flop of chain 16
``eco_11_input_2``                  BUFx2            Input buffer of ``apb_pwdata[2]``, unread in 1.0
``eco_11_cell_4``                   INVx1            ``ERR_IRQ_EN`` from the register's inverted output
``eco_11_cell_6``                   AO322x2          Next ``ERR_IRQ_EN`` before the reset
``eco_11_cell_8``                   AND2x2           Next ``ERR_IRQ_EN`` with the APB reset
``eco_11_cell_10``                  AND2x2           ``CTRL`` decode and ``ERR_IRQ_EN`` for the read
``eco_11_cell_12``                  AO31x2           Next ``apb_prdata[2]``: the old one or ``ERR_IRQ_EN``
                                                     read from ``CTRL``
``eco_11_cell_14``                  AO21x1           Next ``irq_done``: the old one or the next
                                                     ``START_ERR`` and ``ERR_IRQ_EN``
==================================  ===============  ==============================================

22 nets change their pins, and only they are routed again. Eight are new.
The other fourteen are the old next states of ``irq_done`` and
``apb_prdata[2]``, which now feed the new cells, the existing nets that the
new cells read (the ``CTRL`` write and read decodes, the refusal and its
complement, the next ``START_ERR``, the APB registers' reset qualifier and
the read strobe), ``apb_pwdata[2]``, the ``pclk`` leaf and the scan enable
net that gain the new register, and the scan net from ``irq_enable``, which
now ends at the new register. No cell of release 1.0 moves, and none is
removed or resized. Release 1.0 has no spare cells, so the new cells bring
new base layers, and the change is an all-layer ECO. The integration notes
give what that means for the masks.

900 MHz speed grade
===================

Release 1.2 is a speed grade of the block for an accelerator that needs more
throughput. It has the function of release 1.1, with the error interrupt.
It keeps the outlines, the bump sites, the edge and layer of every pin and
the places of the writeback pins of the 800 MHz block, so that it drops into
the same floorplan. Its top takes the west and east pins from the floorplan
of the 800 MHz top, so every pin of both levels stands where release 1.0
has it, and sign-off holds both levels to the ports, pin shapes, pin order
and outline of the release 1.0 layouts. The grade is closed at a core period of 1.111 ns in mode
``func``. Its levels are ``attn_tile_900``, placed sixteen times, and
``attn_top_900``. A block takes 7,190 cycles from the first load beat to
``irq_done`` (top testbench, run workload, in the grade's bench run), which
is 7.99 us at 900 MHz against 7,180 cycles and 8.98 us at 800 MHz.

Limits
------

The grade keeps the corners, the cell ceilings, the top routing layers, scan
shift and ``pclk`` at 100 MHz, the clock uncertainties (40 ps for setup,
10 ps for hold), the port budgets of the statement of work in ns, the Vt
mix, the limit of 7,600 cycles for a block and the frozen die areas. Three
limits change:

=========================  ===========  ===========  =======================================
Limit                      800 MHz      900 MHz      Reason
=========================  ===========  ===========  =======================================
Core clock, mode ``func``  1.25 ns      1.111 ns     The purpose of the grade
SRAM power for the drop    5 mW         5.7 mW       5 mW scaled with the clock by
                                                     1,250/1,111 and rounded up
Static drop, tile and top  1% and 2%    0.5% and     The top's drop grows past 2%, and the
                                        2.5%         tile uses little of its share (below)
=========================  ===========  ===========  =======================================

The grade's locked limits stand in ``signoff/attn_tile_900.limits.toml`` and
``signoff/attn_top_900.limits.toml``.

Budgets derived from the period
-------------------------------

The port budgets of the statement of work (load stream 560 ps, P/dS stream
440 ps, writeback pass-through 680 ps, APB 5 ns) stay in ns, because the
wires and neighbours outside the block are the same in both grades. The
budgets that the project derives from the period are derived again at
1,111 ps (design review G5):

==========================================  ===============  ========  ========
Budget                                      Rule             800 MHz   900 MHz
==========================================  ===============  ========  ========
Tile ports, outside the tile                24% of a period  300 ps    266.6 ps
Tile ports, inside the tile                 The rest, less   910 ps    804.4 ps
                                            40 ps
Top scan ports of chains 0 to 15, ``func``  20% of a period  250 ps    222.2 ps
Crossings between ``clk`` and ``pclk``      One ``func``     1,250 ps  1,111 ps
                                            period
``rst_n`` to its synchronizer, ``func``     One period       1,250 ps  1,111 ps
==========================================  ===============  ========  ========

The section on tile port budgets shows that the 900 MHz share still covers
the outside path. Mode ``shift`` keeps its 10 ns period and its budgets,
2,400 ps at the tile ports and 2,000 ps at the scan ports, but its crossings
take the functional bound too. Releases 1.0 and 1.1 bounded the crossings by
a fixed 1,250 ps. The constraints now take the bound from the functional
period, which gives the same value at 800 MHz.

Under the fixed budgets the part of the cycle that is left inside the top
shrinks by the whole 139 ps. For an input it covers the wire from the pin to
the first register and its setup, and for an output the register's clock to
output and the wire to the pin, each after the 40 ps of setup uncertainty:

==========================  ========  =======  =======
Ports                       Budget    800 MHz  900 MHz
==========================  ========  =======  =======
``s_axis_load_*``           560 ps    650 ps   511 ps
``m_axis_pds_*``            440 ps    770 ps   631 ps
``wb_s_*``, ``wb_n_*``      680 ps    530 ps   391 ps
==========================  ========  =======  =======

The writeback keeps the least, and the first writeback clock gate, whose
enable comes from ``wb_s_valid``, set the worst path of the grade's first
layout (900 MHz run 01).

Static drop and SRAM power
--------------------------

The 3% a rail is still shared between the levels, because their drops add,
but in other parts (design review G1). At 800 MHz the top read 1.861% on
``VDD`` and 1.814% on ``VSS`` at 186.8 mW of workload power (top run 12),
and the tile 0.12% of its 1% (tile run 07). At 1.111 ns the dynamic power
grows by 1,250/1,111 = 1.125 and each SRAM counts 5.7 mW, so the workload
draws about 210.6 mW, and the top's drop comes to about 2.10% on ``VDD`` and
2.05% on ``VSS``. The bump sites must stay for the grade to drop in, so the
feeds cannot move closer to the load. The grade therefore gives the top
2.5%, which leaves it about 0.4 points, and the tile 0.5%.

The grade's top keeps the bump sites, feed points and grid of the 800 MHz
top. Its sign-off reads ``signoff/attn_top_bumps.toml``, and its power-grid
stage must write the same feed points again. On the release layout the top
reads 2.14% on ``VDD`` and 2.09% on ``VSS`` at 214.5 mW, the tile 0.18% and
0.19% at 8.47 mW, and the two levels together 2.32% and 2.28% (900 MHz run
07), so the grid needed no change. The tile's drop grew 1.5 times for 1.15
times the power, so the drop does not scale with power alone (design
review R44). The north row of tiles reads 2.5 to 3 mV more than the south
row at both grades, because the top's M6 straps, 5.4 um apart, fall near
the middle of the south tiles' M5 supply pins and halfway between straps at
the north tiles', 142.56 um higher, and the drop check feeds each tile's
current in at that middle (900 MHz run 03).

How the grade is built
----------------------

The grade is built by the scripts and constraints of the 800 MHz block, with
parameters. ``make attn_tile_900-TARGET`` and ``make attn_top_900-TARGET``
run make again on any target of the tile's or the top's flow (``make
attn_top_900-final``, for example) with these parameters:

* ``CORE_PERIOD_PS=1111``, which both constraint files read as the
  functional period in ps. Unset, it gives 1,250. The sign-off
  configurations of the grade pass it in the ``vars`` of each mode.
* ``SPEED_GRADE=900``, which makes each level's ``settings.tcl`` source its
  ``settings_900.tcl`` last, so that a grade setting overrides the one of
  800 MHz.
* The build folders ``build/attn_tile_900`` and ``build/attn_top_900``.
* The sources, a copy of the release 1.1 patched sources in
  ``build/grade_900/src``.

Both levels of the grade elaborate that one copy. The top instantiates the
tile with no parameter override, so a grade change behind a parameter
default would reach the top's bench and levels check with the 800 MHz
value (design review G3). An RTL change of the grade is therefore a patch
in ``grade_900/``, which make applies to the copy. No patch was needed,
because no path class called for retiming (900 MHz run 01).

Every setting of the grade is off by default, or has the 800 MHz value.
``make`` must still rebuild releases 1.0 and 1.1 with the digests in
``eco/release_1.0.sha256``, and their sign-off configurations must pass
unchanged with no pending row of theirs (design review G4).

The grade's own files are these:

========================================  ==============================================
File                                      Holds
========================================  ==============================================
``flow/attn_900.mk``                      The period, build folders and sources of the
                                          grade, and the top's synthesis margin
``flow/attn_tile/settings_900.tcl``       The tile's grade settings
``flow/attn_top/settings_900.tcl``        The top's grade settings for the clock tree,
                                          timing repair and routing
``designs/attn_tile_900.json``,           The designs, on the grade's sources and
``designs/attn_top_900.json``             period
``signoff/attn_tile_900.toml``,           The sign-off configurations, with the derived
``signoff/attn_top_900.toml``             budgets of the tile ports and scan ports
``signoff/attn_tile_900.limits.toml``,    The grade's locked limits
``signoff/attn_top_900.limits.toml``
========================================  ==============================================

Closure
-------

The tile closed at 1,111 ps with the 800 MHz flow unchanged, at +39.2 ps of
setup after detailed routing and +15.0 ps after leakage recovery in the
flow's own timing, with 0.5% SLVT (900 MHz run 01). The top met setup on its
placement, but its final database read -56.4 ps at SS, on the writeback's
first clock gate and the cycle counter. It needed these changes of its
layout, each a grade setting (900 MHz run 02), and the review of the
grade's closure (design review R44 to R53) added the input hold lead:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Change
     - Setting
     - Reason
   * - Synthesis margin
     - ``GRADE_900_TOP_SYNTH_MARGIN`` = 100 in ``flow/attn_900.mk``, which
       the top's constraints read as ``SYNTH_SETUP_MARGIN_PS``
     - Synthesis sized the carry of the 32-bit cycle counter, a chain of 19
       gates, to meet its own estimate exactly, which left nothing for the
       clock tree and the wires. The 100 ps of setup apply to synthesis
       alone.
   * - SLVT writeback gate
     - ``CLOCK_GATE_LATE_INSTANCES`` and ``CLOCK_GATE_LATE_MASTER``
       (``ICGx2_ASAP7_75t_SL``)
     - The gate's enable comes from ``wb_s_valid`` at the end of its 680 ps
       budget, while its clock pin, at the head of a tree of 228 registers,
       is early. The RVT gate's enable was 56 ps short. The SLVT cell needs
       20 ps less enable setup, and with the synthesis margin and the tree
       built again around it the enable met setup.
   * - Setup margin
     - ``SETUP_MARGIN`` = 20
     - The repairs after the clock tree aim 20 ps past zero, so that
       detailed routing and the sign-off extraction find slack in hand.
   * - Hold repair on the routes
     - ``ROUTE_ECO_HOLD_MARGIN`` = 4
     - The writeback inputs kept +11 ps of hold on the global routes and
       lost up to 14 ps to the detailed routes. A margin of 25 ps on the
       global routes doubled the delay cells, so hold is repaired again on
       the routed wires, with a 4 ps margin, and every net whose pins
       change is routed again.
   * - Input hold lead
     - ``FLOW_INPUT_HOLD_LEAD_PS`` = 4
     - The 800 MHz flow repairs core input hold against an arrival 16 ps
       early, which sign-off needed on the release 1.0 top. On the grade's
       top sign-off read the writeback inputs' hold 12.5 ps above the
       flow's, so the flow padded them with delay that their setup needed.
   * - Pins
     - ``ATTN_TOP_PIN_SOURCE``, the 800 MHz top's floorplan
     - The pin placer set the west and east pins from the grade's own
       netlist. They are copied from the 800 MHz top, so that the grade
       drops into its floorplan.

The clock trunk stage swaps the writeback gate before it copies the gate
into each column, so the copies are SLVT too, and the Vt mix counts them.

Tile timing at its instances
----------------------------

The tile's own sign-off must read its worst setup path within 3 ps of flat
timing at its worst instance, or below it. On the release 1.0 layouts flat
timing read +5.9 ps at SS against +20.3 ps in the tile's sign-off (top run
12, tile run 07). 900 MHz run 06 traced the 14.4 ps to two causes, neither
of which the tile's constraints can give: the router's timer adds a delay
where inputs of one gate that carry one signal switch together, which the
sign-off command's timer leaves out (9.2 ps on one AND4 gate, in four of the
sixteen copies), and the flow's extraction carries about 10% more wire
capacitance than the sign-off command's (5.3 ps). The tile's clock pin and
ports do not matter: the top's clock slew and latency at the tile pin move
the tile's worst path by under 0.1 ps, and its port paths have over 600 ps
in hand. The tile's constraints therefore stay as they are, and the grade's
flat-timing check times the tiles on the parasitics of the tile's own
sign-off run, in two readings: one as sign-off times, which must agree with
the tile's sign-off, and one with the router's own delay, which must still
meet setup and hold.

Leakage recovery
----------------

Recovery in the grade weighs each swap's saving of leakage against the
slack that the swap costs. A batch of swaps that lowers the level's worst
setup slack is undone and tried again cell by cell, and a cell that spends
setup moves only if it saves at least 10 nW at SS for each ps it spends
(``LEAKAGE_MIN_SAVING_PER_PS``), more than a typical LVT to RVT swap saves
without spending any (6.2 nW). At the 800 MHz top, recovery had moved two
cells of the sequencer's counter for 14 nW and taken the flow's setup from
+50.6 to +19.4 ps (top run 12). On the grade's release layout the top's
recovery declined 28 such swaps, which would have spent 291.9 ps of setup
in sum for 400.9 nW, and kept +37.4 ps, while its other swaps saved
13.2 uW at SS. In the tile the rule declined 16 swaps, but the others still
take the flow to the 15 ps floor, as at 800 MHz (900 MHz runs 04 and 07).
The floors of the section on threshold voltage still apply.

Spare cells
===========

A block's base layers are its most expensive masks. From release 1.3 the
900 MHz grade has a base of its own that carries spare cells, so that a fix
found after the base is made can be wired in the metal and via layers
alone. The spare base is the level pair ``attn_tile_900_spares``, placed
sixteen times, and ``attn_top_900_spares``. It has the constraints, flow
scripts and settings of release 1.2, and its RTL, with the one mend of
section The block's figures through a core reset; the spares are a
parameter of the flow (``SPARE_CELLS``), and release 1.2's levels
``attn_tile_900`` and ``attn_top_900`` stay as released, held to their
digests. This rule was
set before any fix on the spare base was derived, and it does not depend on
one.

Kinds
-----

Spares come as groups of logic gates and as single scan flip-flops, all
RVT, the highest threshold voltage, which the Vt rule always allows.

====================  ====================  ====================================================
Kind                  Cell                  Why it is there
====================  ====================  ====================================================
Inverter              INVx1                 Polarity. The kit's scan flip-flop has only an
                                            inverted output, so a spare flip-flop used as a
                                            register usually needs one.
Buffer                BUFx2                 Drive a long new net, or add delay to a short new
                                            path that misses hold.
NAND2, NOR2           NAND2xp5, NOR2xp33    Any two-input function with the inverter; the
                                            usual terms of a decode or an enable.
AOI21, OAI21          AOI21xp5, OAI21xp5    The set and clear terms of a flag in one cell:
                                            next = set or (flag and not clear).
XOR2                  XOR2xp5               Compares and counters, whose bits toggle.
AO22                  AO22x1                A two-way select. The kit has no two-input
                                            multiplexer, and AO22 with an inverter on the
                                            select stands in for one.
Tie pair              TIEHIx1, TIELOx1      A constant for a changed function. The TIELO of
                                            each group also holds the inputs of the group's
                                            gates and the D input of nearby spare flip-flops.
Scan flip-flop        SDFHx1                New state: a flag, a counter bit or a pipeline
                                            stage. Every register of the block is scanned, so
                                            a spare register is a scan flip-flop too.
====================  ====================  ====================================================

A group is one cell of each of the ten logic kinds, 0.729 um2. The kit has
no NOR2xp5, so a group's NOR2 is NOR2xp33, on the footprint of NAND2xp5,
which that area counts. Each gate input of a group is tied to the group's
TIELO, and its output drives nothing. The gates and ties are kept as they
are by every later repair (``dont_touch``).

Flip-flops
----------

A spare flip-flop sits on the clock of its region: ``pclk`` in the APB
region and ``clk`` everywhere else. It is clocked in the base, so the clock
tree is built with it as a sink, and it is stitched into its region's scan
chain like any other register: ``SE`` on ``scan_en``, ``SI`` on the output
of the flip-flop before it in the chain order, and its output on the next
``SI`` or the chain's ``scan_out``. Only ``D`` is tied, to the TIELO of the
nearest group. A fix that uses the flip-flop changes its ``D`` net and adds
loads to its output, and changes no clock or scan net. The chains of the
section on scan keep their number and their ports, and grow by the spare
flip-flops of their clock.

Where they stand
----------------

Spares are spread over each level's standard-cell area (the rows outside
macros, tiles and placement blockages) by a rule of distance. Sites are
chosen one at a time, each at the point of the area that lies farthest from
the sites already chosen, by the Manhattan distance; in a control region
that distance counts double, so the sites there come about half as far
apart. Groups and flip-flops are chosen separately, and the flip-flops of
each clock over that clock's region alone. The figure of the rule is the
farthest point of the area from a group (every group has every logic kind),
and from a spare flip-flop of its clock, over the whole area and over the
control regions; each level's run record gives them.

Control regions are where fixes are most likely: the bounding box of the
placed cells of

- at the top, the APB registers (``u_apb_regs``, the APB region and its
  ``pclk`` spares), the sequencer (``u_sequencer``) and the load control
  (``u_load_path`` but its beat data registers);
- in the tile, its bus decode and step control, the registers of
  ``attn_tile`` outside its dot product, scalar unit and row registers.

The cells of a group are placed around their site, and the spares are added
after global placement, before the scan chains are stitched; detailed
placement then legalizes them with the rest.

How many
--------

The number is set by the area that each level has left under its
utilization bound, measured on release 1.2.

=====================  ================================  ==================================
Quantity               Tile                              Top
=====================  ================================  ==================================
Bound                  58 +/- 1.5% of the rows           Region 52 +/- 2%
Release 1.2            58.9%, 0.6 points (48 um2) left   52.3%, 1.7 points (495 um2) left
Groups                 26 (260 cells, 19.0 um2)          40 (400 cells, 29.2 um2)
Flip-flops             16 on ``clk`` (5.8 um2)           8 on ``pclk`` in the APB region,
                                                         24 on ``clk`` (11.7 um2)
Cells                  276, 1.0% of 28,134 placed        432, 1.7% of the top's own 26,110
Area                   24.8 um2, about 0.3 points        40.8 um2, about 0.14 points
=====================  ================================  ==================================

The tile keeps half of what it has left for the spread of the repairs from
one build to the next, which moved its utilization by 0.2 points between
the 800 MHz and 900 MHz layouts. The top has area to spare, and its count
is set by 1 to 2% of its own cells. The eight ``pclk`` flip-flops are
enough for a fix of a few states in the APB registers. The sixteen tiles
carry 4,416 of the block's 4,848 spares, and a fix inside the tiles would
have to be the same in all sixteen, since they are one macro.

How the flow adds them
----------------------

The spares are a parameter of the flow. With ``SPARE_CELLS`` set, each
level's ``settings.tcl`` sources ``settings_spares.tcl`` beside it last,
which gives the counts, the cells, the control regions by instance pattern
and the region of each clock's flip-flops. ``make attn_tile_900_spares-TARGET``
and ``make attn_top_900_spares-TARGET`` run the grade's make again with
``SPARE_CELLS=1`` and the build folders ``build/attn_tile_900_spares`` and
``build/attn_top_900_spares``, and the spare top reads the spare tile's
views. Without the parameter every script does what it did in release 1.2.

The scan chain stage of each level runs ``flow/common/spare_cells.tcl`` on
the globally placed design before it stitches the chains:

#. Each control region is boxed from the placed instances that its
   patterns find (table below).
#. The standard-cell area is sampled at points 1.08 um apart along every
   fourth row, outside macros, tiles and placement blockages. A point in a
   control region weighs double, and the first site is the point nearest
   the middle of the area.
#. The groups take their sites. A group's ten cells stand side by side in
   the site's row, centred on it, and the net of its TIELO
   (``spare_gNN_lo``) takes every gate input of the group.
#. Each clock's flip-flops take the sites of that clock's region. A
   flip-flop is clocked from the net of its clock port, its ``SE`` is on
   ``scan_en``, and its ``D`` is on the TIELO net of the nearest group,
   where its ``SI`` also waits until stitching.
#. The gates and ties are marked ``dont_touch`` once all their pins, the
   supplies included, are connected, because odb refuses to connect a pin
   of a ``dont_touch`` cell. An ECO must clear the mark on each spare that
   it connects. The flip-flops stay free, since a ``dont_touch`` sink stops
   the clock tree builder.

Stitching then takes the spare flip-flops in by its usual rule. The tile's
four chains grow from 1,611 to 1,615 flip-flops, and the top's ``clk``
segments from 393 or 394 to 394 or 395, with chain 16 from 79 to 87
flip-flops.

Spares are named ``spare_gNN_KIND`` (``KIND`` is ``inv``, ``buf``,
``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``, ``ao22``, ``tiehi`` or
``tielo``) and ``spare_ff_CLOCK_N``. The stage writes their sites to
``spare_cells.tsv`` in the level's build folder. ``make
attn_tile_900_spares-spares`` and ``make attn_top_900_spares-spares`` check
the final layout and write ``spare_cells_final.tsv`` from the final DEF,
which is the list that an ECO maps new gates onto: instance, kind, cell,
group, region, clock, x and y of the cell's centre in um, and tie net.

=====  =========  =======================================================
Level  Region     Instances whose placed bounding box it is
=====  =========  =======================================================
Tile   control    The bus decode and step control: ``bus_valid_q``,
                  ``bus_op_q``, ``bus_tag_q``, ``g_phase``, ``d_start_q``,
                  ``dot_active_q``, ``dot_count_q``, ``use_do_q``,
                  ``use_o_q``
Top    apb        ``u_apb_regs`` but its synchronizer stages, whose first
                  stages stand beside their sources in the core
Top    sequencer  ``u_sequencer``
Top    load       ``u_load_path`` but its beat data registers
=====  =========  =======================================================

The tile's ID, reset and result registers are left out of its control
region: the first two stand at the pin edge and the last beside the result
path, far from the decode, and with them the box would cover half the tile.
Note that the top's sequencer and load control each stand partly at the
spine's west end and partly in the hub, so their boxes span the west half
of the spine.

On the spare base (spare base run 01) the rule's figures, read from the
final layouts, are these, in um by the Manhattan distance:

==================================================  ======  ======
Farthest point of the standard-cell area            Tile    Top
==================================================  ======  ======
From a group, whole area                            21.2    39.6
From a group, control regions                       10.8    24.7
From a ``clk`` flip-flop, its region                27.0    45.8
From a ``clk`` flip-flop, control regions           12.8    27.1
From a ``pclk`` flip-flop, the APB region           --      4.8
==================================================  ======  ======

The top's first figure is 8 um above that of its sites: a group sited in
the reset synchronizers' region at the spine's west end is legalized 38 um
east, since the legalizer keeps that region for its own members.

Closure
-------

The spares moved the tile's clock tree from six levels to seven and eight,
14 ps later, and the top balances its own tree to the tiles. The base
needed five settings of its own, each in the level's
``settings_spares.tcl`` (spare base run 01):

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Setting
     - Value
     - Reason
   * - ``ROUTE_HOLD_MARGIN``, tile
     - 16 ps
     - The tile's repairs took 0.27 points more than release 1.2's and
       left it at 59.51% of its rows. One ps less of hold aimed for on the
       global routes saves 8.6 um2, and the tile reads 59.40%.
   * - ``LEAKAGE_SETUP_MARGIN``, tile
     - 25 ps
     - Flat timing with the router's delay for inputs that switch together
       read a path of one tile copy at -1.7 ps, 17.8 ps below the flow's
       reading in the tile.
   * - ``CLOCK_TILE_LAG``, top
     - 22 ps at FF
     - The top found the tiles' registers 11.6 ps later at FF. The longer
       lag keeps the top's own registers where release 1.2 has them.
   * - ``ROUTE_INPUT_HOLD_LEAD_PS``, top
     - -6 ps
     - Sign-off read the writeback inputs' hold 17.1 ps above the flow's
       while their setup missed by 3.5 ps. Hold repair on the routes counts
       core input hold with this lead, and placement and the clock tree keep
       the grade's, because the router's setup repair also weighs hold.
   * - ``SLEW_BUFFER``, top
     - BUFx8
     - Sign-off read 320.5 ps on the far load of the core reset's bypass
       net, whose mend repeater drives two loads 180 um apart.

The block's figures through a core reset
========================================

The sequencer's cycle count and load error, the block's figures, cross to
the APB side without a synchronizer: the APB side takes all 33 bits at the
``pclk`` edge at which the synchronized done first reads 1, the edge that
sets ``DONE_PENDING``. The constraints bound each bit's path to one core
period and set no limit on the skew between bits, so the figures must hold
still from one core period before that edge until after it.

Up to release 1.2 a core reset clears the figures with the core's other
control registers, at ``clk`` edge 4. When that edge comes in the last core
period before the ``pclk`` edge that takes them (at 800 MHz, edge 4 at
about L + 18 to L + 26, with L the edge that takes the last P/dS beat,
depending on the phase of ``pclk``), the APB side can take a mix of old and
cleared bits, or a register can go metastable, so ``CYCLES`` and
``LOAD_ERR`` can read a value that is neither the block's nor 0. Releases
1.0, 1.1 and 1.2 keep this defect.

The release 1.3 base mends it in the sequencer, by the patch
``eco/release_1.3/base/attn_sequencer.patch``, which ``make
spares_900-sources`` applies to the spare top's copy of the release 1.2
sources in ``build/spares_900/src``:

- ``cycle_count`` and ``load_error`` have no reset. Only a start clears
  them, and they change only while a block runs, so they hold still from
  the edge that raises done until the core takes the next start, through
  any core reset. They are unknown from power-on until the first start,
  and the APB side takes them only at a done.
- ``busy`` falls two ``clk`` edges after done rises, where it fell one edge
  before. Each flag's path is bounded to one core period, so done reaches
  the APB side's synchronizer at least one core period before ``busy``
  falls there, and the ``pclk`` edge that first samples ``busy`` low has
  sampled done too. The APB side accepts a start two ``pclk`` edges after
  that at the earliest, which is no earlier than the edge that takes the
  figures, and the core takes the start three ``clk`` edges later. Up to
  release 1.2 a start sampled one edge before that one could be accepted
  when a core reset had cleared the done, and the new block then cleared
  and counted the figures while they were taken.

A done that a core reset meets therefore sets ``DONE_PENDING`` with the
block's own figures, or is not seen at all. The start that up to release
1.2 could be accepted in that window is refused, since ``BUSY`` still reads
1. Done, ``DONE_PENDING`` and ``irq_done`` come at the same edges as in
release 1.2, and ``BUSY`` reads 0 from the edge that sets ``DONE_PENDING``
at the latest, as before.

Release 1.3 change
==================

Release 1.3 closes design review R41. Up to release 1.2 a start that a
core reset drops, or a block that a core reset cuts off, sets no ``IRQ``
bit, so software that waits on ``irq_done`` hangs even with both enables
set. From release 1.3 the APB side follows each block from the start that it
accepts until the block's done arrives. When the core loses the block or its
start to a core reset first, ``IRQ`` bit 2, ``RESET_ERR``, is set, and

    ``irq_done`` = (``DONE_PENDING`` and ``IRQ_EN``) or ((``START_ERR`` or
    ``RESET_ERR``) and ``ERR_IRQ_EN``)

The interface gives the field and the outcome of colliding requests. The
change is the metal-only ECO ``attn_top_900_eco`` on the routed spare base
``attn_top_900_spares``. Its RTL is the patch
``eco/release_1.3/attn_apb_regs.patch``, which ``make
attn_top_900_eco-sources`` applies to a copy of the release 1.2 sources
(``build/grade_900/src``, the release 1.0 trees with the release 1.1
patches) in ``build/attn_top_900_eco/src``. The release 1.1 copy takes only
``eco/*.patch``, so releases 1.0, 1.1 and 1.2 build as before.

This section describes the ECO as it was derived on the spare base before
the mend of section The block's figures through a core reset, where
``busy`` fell one ``clk`` edge before done. Its scripts and patches run at
commit d857925. They stay in the tree but out of the build and of CI until
the ECO is derived again on the mended base, where ``busy`` falls after
done and the edges below that follow from ``BUSY`` move.

How the block is followed
-------------------------

The change adds four registers to ``u_apb_regs``, each on a ``pclk`` spare
flip-flop. They reset synchronously with the other APB registers, because
the spare flip-flops of the APB region (SDFHx1) have no reset pin.

=========================  ====================================  ===========================================
Register                   Set                                   Cleared
=========================  ====================================  ===========================================
``block_open``             A start is accepted, or ``BUSY``      The block's done arrives, or the block
                           reads 1                               counts as lost
``idle_seen``              The core looks idle                   The core does not look idle
``idle_seen_twice``        The core looks idle and               The core does not look idle
                           ``idle_seen`` is 1
``reset_error``            The block counts as lost              A write of 1 to ``IRQ`` bit 2, unless a
                           (``RESET_ERR``)                       loss sets it at the same edge
=========================  ====================================  ===========================================

The core looks idle when ``BUSY``, ``CTRL.START`` and the synchronized done
flag are all 0. A block counts as lost when ``block_open`` is 1, the
core looks idle at three ``pclk`` edges running, and the APB reset
synchronizer's output is still high. The change reads only flags that the
APB side already takes into ``pclk`` (the synchronized ``busy``,
``core_ready`` and ``done_flag``, ``START`` itself and the APB reset
synchronizer's output), so it adds no crossing and no port. ``RESET_ERR`` does not touch ``START_ERR``,
``DONE_PENDING``, ``CTRL`` or ``STATUS``, and it refuses no start.

While a block runs ``BUSY`` reads 1, and when it ends the core lowers
``busy`` one ``clk`` edge before it raises its done. Both cross through
two-flop synchronizers, and since they change 1.1 ns apart, at most one
``pclk`` edge falls between their arrivals, even when one synchronizer
resolves an edge late. The core can therefore look idle at one edge at the
end of a normal block, never at two, and a normal block always ends with its
done. Its results, cycle counts and ``irq_done`` timing are those of release
1.2. Two idle edges would tell a lost block from a normal end. The third is
there for the APB reset (section An APB reset).

A done that arrives while a newer accepted start still waits for the core
(``START`` reads 1 and the acknowledge has not come back) ends the block
before it, so it leaves ``block_open`` set for the newer start. Such a start
is written in the ``pclk`` cycle after ``BUSY`` falls, before
``DONE_PENDING`` is set, which the interface allows.

A core reset
------------

A core reset clears ``busy``, the start acknowledge, ``core_ready`` and the
held done at its ``clk`` edge 4 (section Resets), and no done follows. A
start that is still pending keeps ``core_ready`` at 0 after the reset, since
the core sets it only once it sees ``START`` at 0, so ``CORE_READY`` reads 0
and the APB side clears ``START``. Either way the core looks idle from then
on.

===========================================  ==========================================================
Case                                         ``RESET_ERR`` and ``irq_done`` set
===========================================  ==========================================================
Block running, ``START`` already 0           At the fifth ``pclk`` edge after the core's ``clk`` edge 4
Start accepted, not yet taken or just taken  By the sixth ``pclk`` edge after the core's ``clk`` edge 4
===========================================  ==========================================================

The shortest core reset, ``rst_n`` low for four ``clk`` cycles, holds
``core_ready`` at 0 for about four ``clk`` cycles (4.4 ns at 900 MHz). A
``pclk`` edge falls in that window only at some phases, so ``CORE_READY``
may never read 0, which is the case of design review S1. ``BUSY``, however,
falls at ``clk`` edge 4 and stays 0 until the next start, so the loss is
seen at every phase of ``pclk``.

A reset in the block's last drain cycles meets its done. The core raises
done two ``clk`` edges after the edge L that takes the last P/dS beat, and
holds it until the APB side acknowledges it, but the reset clears it. When a
``pclk`` edge samples the done before the core's ``clk`` edge 4, the done
arrives and sets ``DONE_PENDING``. Otherwise ``BUSY`` has fallen and no done
follows, and ``RESET_ERR`` is set at the fifth ``pclk`` edge after ``BUSY``
falls. Exactly one of the two is set, and which one depends on the phase of
``pclk``:

======================================  ===================================================
Core's ``clk`` edge 4                   Outcome
======================================  ===================================================
At L or earlier                         The last beat is cut off, ``RESET_ERR``
L + 1 or L + 2                          The done is never raised, ``RESET_ERR``
L + 3 to L + 11                         ``DONE_PENDING`` if a ``pclk`` edge falls while the
                                        done is high, else ``RESET_ERR``
L + 12 or later                         ``DONE_PENDING``, because the done is high for more
                                        than one ``pclk`` period
======================================  ===================================================

The APB side takes ``CYCLES`` and ``LOAD_ERR`` from the core two ``pclk``
edges after it first samples the done. A core reset before then clears the
core's figures first, so such a done sets ``DONE_PENDING`` with ``CYCLES``
and ``LOAD_ERR`` at 0. This is so in releases 1.0 to 1.2 as well.

When the core's ``clk`` edge 4 comes after L + 1, ``BUSY`` has already
fallen at L + 1. If the first ``pclk`` edge after L + 1 comes before the
done rises at L + 2, and the reset clears the done before the next
``pclk`` edge, the APB side sees ``BUSY`` fall one ``pclk`` edge earlier
than in a reset that meets a running block. ``RESET_ERR`` is then set at
the fourth ``pclk`` edge after the core's ``clk`` edge 4, which is the
earliest that a core reset sets it.

An APB reset
------------

An APB reset clears the four registers at its edge 4, with the other APB
registers. A block that runs through it is followed again from ``BUSY``
once the registers run, so a core reset that cuts it off later sets
``RESET_ERR``, and its done clears ``block_open`` as usual.

When both resets fall together, the synchronized ``BUSY`` can fall at APB
edge 2, before the registers reset at edge 4, which is the case of design
review S5. A loss therefore counts only while the APB reset synchronizer's
output (``apb_port_reset_n``), which falls at APB edge 2, is high. A loss
counts at the fourth ``pclk`` edge after the core's ``clk`` edge 4 at the
earliest (section A core reset). A ``presetn`` that falls before the second
``pclk`` edge after the core's ``clk`` edge 4 takes ``apb_port_reset_n`` low
by the third, so it sets no ``RESET_ERR`` and gives no pulse on
``irq_done``. That edge comes more than three ``clk`` cycles and one
``pclk`` period after ``rst_n`` falls, so at every phase no error and no
pulse follow when

* ``presetn`` falls with ``rst_n`` or up to 13.33 ns after it at 900 MHz
  (3 x 1.111 ns + 10 ns), or
* ``presetn`` falls before ``rst_n`` and is still low when it falls.

A later ``presetn`` may find ``RESET_ERR`` set, and clears it at its edge 4,
as it clears ``START_ERR``. A loss counted at the second idle edge, as the
change was first written, held this window only up to about 3.4 ns at the
worst phase (design review V3), because in the last cycles of a block it
counted one ``pclk`` edge earlier.

What is not reported
--------------------

A start accepted in one of the first two ``pclk`` cycles in which the core
looks idle after a core reset cut off the block before it takes that
block's place in ``block_open``, so the block's loss sets nothing. The new
start runs as usual. Software that writes a start only after
``DONE_PENDING`` or ``RESET_ERR`` of the block before never meets this
case. Nor does software that reads ``BUSY`` at 0 before it writes a start,
because that read is sampled at the first idle edge at the earliest and the
start at the fourth, after the loss has counted at the third. A start or
block that an APB reset meets and that does not run on is forgotten with
the other APB registers.

How it is verified
------------------

The release 1.3 bench is the release 1.1 bench with the patch
``eco/release_1.3/attn_top_tb.patch``. It keeps a reference of
``RESET_ERR`` beside those of the other ``IRQ`` bits and checks
``irq_done`` against all of them at every ``pclk`` edge, so every run of
the bench also checks that no block sets the error by mistake. The sign-off
configuration ``attn_top_900_eco`` runs it on the patched RTL. The bench
has at most twelve runs, so the case of the earlier benches' run
``load_realign`` runs inside ``core_reset``, and ``reset_lost`` takes its
place.

==============  =====================================================================
Run             Release 1.3 cases
==============  =====================================================================
workload        Every block with ``ERR_IRQ_EN`` set: the same results, ``CYCLES``
                and 7,190 cycles to ``irq_done`` as in release 1.2, and no error
core_reset      ``RESET_ERR`` for a block cut off in the load and in pass two, and
                for a start pending at the reset
start_reset     The reset 0 to 12 ``clk`` cycles after an accepted start, and
                stepped over one ``pclk`` period from the edge that accepts it,
                before and after the core takes it, with the shortest reset on
                half of the steps; starts written in the first cycles of a reset
reset_lost      The shortest core reset in pass two, its fall stepped over one
                ``pclk`` period in steps of 1 ns, with ``irq_done`` checked to the
                edge for ``ERR_IRQ_EN`` at 1 and three ways to clear; a reset at
                edges L to L + 11 of the last P/dS beat, whose outcome and
                ``irq_done`` edge the bench works out from the phases; a start in
                the cycle after ``BUSY`` falls, dropped by a reset
apb_reset       Both resets together at eleven phases and ``presetn`` 1 to 13 ns
                after ``rst_n``, in the load; the shortest core reset at edges
                L + 2 to L + 10 of the last P/dS beat, where the APB side sees
                ``BUSY`` fall before the reset and no done, with ``presetn`` 0 to
                13.3 ns after ``rst_n`` in steps of 0.5 ns; ``presetn`` alone at
                eleven phases. No error and no pulse, and the block is followed
                again afterwards
==============  =====================================================================

Run on the release 1.2 RTL, the patched bench fails the runs
``core_reset``, ``apb_reset``, ``start_reset`` and ``reset_lost`` and
passes the other eight (build/signoff/attn_top_900_eco.release_1.2_rtl).
Run on the first release 1.3 RTL, which counted a loss at the second idle
edge, it fails 10 of the 28 drain steps of ``apb_reset``, with ``presetn``
4.5 ns and 9.0 to 13.3 ns after ``rst_n``
(build/signoff/attn_top_900_eco.v3_case). On the patched RTL the ECO's
function run (build/signoff/attn_top_900_eco.function) gives these
figures:

=====================================  ==============  ===================
Check                                  Bar             Result
=====================================  ==============  ===================
Bench, twelve runs                     all pass        all pass, 35.0 s
Block cycles, run workload             7,600 at most   7,190
Coverage, lines                        90%             96.3%
Coverage, branches                     90%             93.8%
Mutants                                26 of 30        29 of 30
Mutants in control logic               14 of 20        20 of 20
=====================================  ==============  ===================

The mutants are drawn over the APB registers and the top's own logic alone,
because the other modules are those of release 1.2, whose sign-off draws
over them. 14 of the 50 fall on lines of the change, and all are caught.
The survivor holds the write enable of one V macro at 1, which rewrites
words in pass two only after they have been read, and every block loads V
again before it reads it.

How the ECO is made
-------------------

The new logic is wired from spare cells in the metal and via layers alone:
no cell is added, moved, removed or resized, fill and decap included, and
the clock tree, the ports, the pin shapes and order and the outline stay as
the spare top has them. ``make attn_top_900_eco-all`` runs these stages, each into
``build/attn_top_900_eco``:

#. The patched top is synthesized with the grade's settings: the core
   period of 1,111 ps, the top's synthesis margin of 100 ps and the spare
   tile's SS view. This netlist is the reference of the equivalence check.
#. The spare top's final netlist and the new one are simulated side by
   side on 524,288 random vectors, with the registers paired by name,
   ``scan_en`` low and ``scan_mode`` free. The spares and the scan pins
   stay out of the comparison. Registers that are new, or whose next state
   differs, are the change.
#. The cut of each such register is its fan-in in the new netlist, walked
   back to the first nets that equal a net of the spare top or its
   complement, the output of a new register, or a constant. A changed
   register whose next state only gains ones takes its old next state ORed
   with a product of up to three nets of the cut, or of four leaves, where
   that needs no more cells, so that the old logic stays in use. The four
   leaves let the read of ``RESET_ERR`` into ``apb_prdata[2]`` take the
   address and phase decode that the spare top already carries. With three
   nets at most, that read needed a new decode from six leaves, and the
   mapped change grew to 33 gates, for which the mapping found no spares
   within the load bound. With four leaves it has 29 gates, and the
   mapping still proves that no choice of spares keeps every net within
   its bound, because its nine NOR2 and AOI21 gates reach the NOR2 and
   AOI21 spares of six groups alone. Each leaf of the cut reads,
   of the spare top's nets that carry its function in either polarity, the
   one with a pin nearest the centre of the changed registers. An input
   port's own net is never read, because a port meets its buffer and no
   logic.
#. The cut, written as a module of its own, is synthesized again from the
   spare list's gate kinds alone, each counted as one cell, because a spare
   of any kind is one spare. An inverter of a leaf whose complement already
   runs in the spare top is dropped, and its loads read that net.
#. Each output of the mapped cut is compared with the cut over every value
   of the leaves that it reads, which proves them equal, and the spare top
   with the mapped cut wired in is simulated against the new netlist at
   every register and output on the same vectors as before.
#. The registers and gates of the mapped cut take free spares by the rule
   below. The cut as built from those spares, with their own cells, is
   proved again as in the previous step. The stage fails if a gate finds no
   spare.
#. A copy of the spare top's database gets the new connections. Each used
   gate moves its inputs from its group's TIELO net to the new nets, and
   each used flip-flop moves its ``D``. The stage refuses the result if a
   cell was added, moved, removed or resized, or if a clock, scan enable or
   scan input pin changed its net.
#. The changed nets keep every wire that they have in the spare top. A
   net that lost a pin is cut back from it on M1 to M3 alone: the via and
   wire on the lost pin go, then each statement on those layers with an
   open end, until none has one. A branch on M4 or above that led to the
   lost pin stays as a stub of its net. A tie net also gives up its M2 over
   each pin that it lost, because the pin's new net needs that track for
   its via, so a tie net can fall into pieces.
#. A session of its own, read from the DEF, holds every wire as special
   wiring, so that the router moves none of it. The new nets are routed
   whole. A changed net of the spare top leaves out of this session the
   pins that its held wire still reaches, and gets one anchor, a pin shape
   on its held M2 or M3 wire, on each piece of that wire, nearest the pins
   off the wire, and one on each held stub. The router then draws only the
   branches that join the anchors to the new pins, on M2 to M4. The stage
   fails if a pin has no access point or a net has no wire.
#. The new wires are joined to their nets. New wire that lies along the
   net's own held wire is left out, and new wire on a layer above M4 makes
   the stage fail. The joined layout must then pass the router's own check
   with no violation, open net or dead end.
#. Extraction, timing at SS and FF, the GDS, its comparison with the spare
   top's GDS layer by layer, the Vt report and the hand-off views follow by
   the stages of the release 1.1 ECO. The slack and output transition
   through each used spare are reported, and the picture marks each used
   spare.

The change needs the layers M1 to M4 and the vias between them, and every
layer from V4 up stays as the spare top has them:

=========  ======================================================
Layer      Why it changes
=========  ======================================================
M1, V1     New vias land on the spares' pins, and the cut-back
           takes the vias off the pins that tie nets and the old
           next state lost.
M2         The cut-back, the tie nets' M2 over their lost pins,
           and the new wires.
V2, M3     The cut-back and the new wires.
V3, M4     New wires alone. On M2 and M3 alone the router found
           more nets than tracks around the APB registers.
=========  ======================================================

The sign-off command proves the ECO netlist equal to the resynthesized one
(equivalence) and to the patched RTL (RTL check) in functional mode only,
because the configuration's scan hold keeps ``scan_en`` and ``scan_mode``
at 0. A difference that shows only with ``scan_mode`` at 1 is left to the
ECO's own comparisons (steps 2 and 5), which leave ``scan_mode`` free.

Mapping onto the spares
-----------------------

A spare gate is free while every input is on its group's TIELO net and
its output drives nothing. A spare flip-flop is free while its ``D`` is on a
TIELO net. A spare in the stage's list of refused spares
(``eco/release_1.3/spares_refused.tsv``) is never free. Each entry gives
the violation that the route could not mend at that spare, because the
held wires leave its pins one way out for two nets. The spare list of the spare top's final layout gives each
spare's kind, group and region, and the final DEF gives its place. A
distance is Manhattan, between cell centres, in um.

#. Each new register, in the order of its name, takes the free ``pclk``
   spare flip-flop of the APB region nearest the centre of the changed
   registers. Its ``D`` leaves the tie net for the register's next state.
   Its output, which also runs to the next scan input of its chain, feeds
   the new gates, so no clock, scan enable or scan input changes.
#. A gate can take a spare of its own kind, or of another kind that
   computes the same function with its other inputs left on the tie net or
   joined to one of the gate's inputs: an AOI21 with ``B`` tied low stands
   for a NAND2, and with ``A1`` and ``A2`` joined for a NOR2.
#. A spare is allowed only where every net of the gate keeps its driver
   within its load bound (below), with every new load placed so far.
#. Of the allowed spares, one of the gate's own kind comes first, then the
   one nearest the mean place of the gate's connections placed so far (its
   leaves' pins, the spares of the gates that drive it and the registers
   that it drives), then the first by name.
#. The gate with the fewest allowed spares left goes next, ties by its
   level from the leaves and then by name. Where a choice leaves another
   gate without an allowed spare, the next spare in that order is tried,
   going back to earlier gates where needed. The search gives up after
   200,000 tries, and the stage then fails like a gate that finds no spare.
#. The change's wire is then shortened. It counts the distance from each
   driver to each of its loads. Gate by gate, by level and name, a gate
   moves to the allowed spare, free or taken by a gate that can take its
   spare in exchange, that shortens the wire most, until no move shortens
   it.

The result repeats exactly, because every choice has a fixed order. The
mapping table (``mapping.tsv``) gives each new register and gate, its own
cell, the spare that it took and that spare's kind, group and region, the
distance from the mean place of its connections, its farthest connection
and its nets.

Reach of a driver
-----------------

The fix is in the ``pclk`` domain and reads only signals that are
already synchronized into it, so its paths run from ``pclk`` registers and
APB inputs to ``pclk`` registers in a period of 10 ns. At SS a spare gate
takes at most about 200 ps into the largest load that its reach allows,
even after an input transition of 240 ps, and a spare flip-flop about
230 ps from its clock. A path through ten gates therefore takes about
2.2 ns, so setup bounds no distance. Wire adds delay, so hold sets no upper
bound either. A new path too short for hold after routing takes a spare
BUFx2 in series.

The bound comes from the output transition. The constraints and the kit's
pins allow 320 ps. A driver may take the load C at which its output
transition at SS reaches three quarters of that, 240 ps, from its Liberty
tables at an input transition of 150 ps, which leaves the rest to the
wire's resistance. The bound covers the whole net after the change:

    C >= start load + sum over new loads of (pin + 0.185 fF/um x 1.25 x d)

A net of the spare top starts from its extracted capacitance and the
Liberty capacitance of its pins, and each new load's wire runs from the
net's nearest pin. A new net starts from nothing, and each load's wire runs
from the driver. The wire capacitance is that of M2, the largest of the
routing layers (0.154 fF/um on M3), and the routed length is 1.25 times the
Manhattan distance d. The cells of the spare top that drive the leaves are
bound by the same rule, and an input port's driver is the BUFx2 of the
constraints. With an input transition of 40 ps, as first set, a NOR2 built
from an AOI21 reached 371 ps after the route, since the spares that feed it
are slower than that.

For a single new load of 0.6 fF on a new net, the bound gives each spare
kind a reach, C less 0.6 fF over 0.185 fF/um and 1.25:

==================  ==================  ===============
Driver              Load at 240 ps      Reach
==================  ==================  ===============
NOR2xp33            5.2 fF              20.1 um
AOI21xp5            7.8 fF              31.0 um
OAI21xp5            7.8 fF              31.1 um
XOR2xp5             7.8 fF              31.0 um
NAND2xp5            10.3 fF             41.8 um
INVx1               15.6 fF             65.0 um
SDFHx1 (QN)         16.2 fF             67.5 um
AO22x1              16.5 fF             68.9 um
BUFx2               33.1 fF             140.6 um
==================  ==================  ===============
