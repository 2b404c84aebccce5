===============================
qrd_engine: truncated products
===============================

The area gate (``runs/area_gate.rst``) kept five candidate truncations. Each
was then judged in the model against the truncation budget of the
specification (Accuracy): for every k on the sustained workload, no weight
more than 16 LSB from the model with exact products, and the mean difference
of the I parts, and of the Q parts, within 0.4 LSB. The float64 bound of
48 LSB and 0.55% holds for the whole design as before.

The model forms each array bit for bit as ``qrd_engine_product`` does
(``model/qrd_array.py``, whose self-test compares the exact arrays with
integer products and the truncated ones row by row). Every figure below
comes from ``python3 model/qrd_model.py truncation
tests/cases/workload.snap.hex`` with the ``--columns`` or ``--offset``
settings named in the table, on the commit that lands this record.

Why a budget of its own
=======================

The workload's worst context, a k = 4 context whose s saturates on a row of
noise, answers any change of rounding. Rounding the rotation's ties the
other way (``--offset rotation_real=0x1000 rotation_imag=0x1000``, which
changes one rounding in 8,192) moved its weights by up to 12 LSB and their
mean by up to 0.28 LSB, and the float64 figure at k = 4 from 47.8 to
45.0 LSB. The budget allows a third more than that floor. Against float64
alone, three of the four truncations that the engine now has would each have
failed at k = 4, although together they pass:

.. table:: Each candidate alone and together (k = 4 unless named)

   ================================= =========== ============= =================
   Truncated                          Largest     Mean I, Q     Against float64
                                      difference  (LSB)
   ================================= =========== ============= =================
   exact products (release 1.0.1)    0           0, 0          47.8 LSB, 0.547%
   rotation ties the other way       12          +0.02, +0.28  45.0 LSB, 0.515%
   t alone (c = 19)                  9           +0.04, +0.19  48.3 LSB, 0.552%
   g alone (c = 19)                  10          +0.18, +0.03  53.1 LSB, 0.607%
   delta_next alone (c = 6)          0           0, 0          47.8 LSB, 0.547%
   Newton step alone (c = 13)        9           +0.08, -0.01  48.8 LSB, 0.558%
   all five, rotation at c = 9       31          +0.48, +1.00  36.6 LSB, 0.499%
   four, rotation at c = 7           18          -0.07, +0.67  46.5 LSB, 0.532%
   four, rotation at c = 5           16          -0.49, +0.39  48.2 LSB, 0.551%
   four, rotation at c = 3           14          -0.19, +0.14  46.5 LSB, 0.532%
   four, rotation exact (release)    12          -0.11, +0.01  45.5 LSB, 0.521%
   ================================= =========== ============= =================

At k = 5 the rotation at c = 9 also broke the mean budget (-1.14 LSB), and
at k = 7 it differed by 20 LSB. The rotation pair broke the budget at c = 9,
7 and 5. At c = 3 it stays inside, but it would save 1,477 um2 with adder
cells (0.5% of the engine, from a synthesis of the array alone as in the
gate), so it stays exact. The other four keep the columns of the gate.

.. table:: Release 1.1 against release 1.0.1, every k

   ===== ================= ================= ============ ================
   k     1.0.1 against     1.1 against       Largest      Mean I, Q
         float64           float64           difference   (LSB)
   ===== ================= ================= ============ ================
   4     47.8 LSB, 0.547%  45.5 LSB, 0.521%  12           -0.11, +0.01
   5     15.0 LSB, 0.252%  17.0 LSB, 0.310%  8            +0.04, +0.14
   6     11.3 LSB, 0.311%  10.6 LSB, 0.253%  6            -0.07, -0.26
   7     15.7 LSB, 0.272%  17.8 LSB, 0.272%  8            -0.04, +0.08
   ===== ================= ================= ============ ================

Both budgets and the float64 bound hold for every k. The float64 figure at
k = 4 now has 2.5 LSB to spare, against 0.2 before, but the table above
shows that this margin comes from how the truncations combine, not from any
one of them.

Other checks
============

Newton step (``python3 model/qrd_model.py selftest``): over all 2^15
mantissas the truncated step differs from the exact one in 2,241, by one LSB
of r, and the largest relative error of r stays 1.94 x 10^-5
(0.64 x 2^-15). The self-test also checks that each correction is the mean
of its dropped bits and that 2,000 random operand sets of each array stay
within its bound.

Muted antenna (``python3 model/qrd_model.py muted``, 4,000 updates with
antenna 3 at zero):

.. code-block:: text

   k  updates  smallest d  smallest delta below  updates adapting (of last 100)
   4     4000          15               2010663    100
   7     4000         127               2248662    100
   muted: PASS

The check was seen to fail on a bad array: t truncated at c = 20 with a
correction of 4 x 2^20 gave t = -1 whenever the ten lowest Booth digits of
delta were all negative or nine of them were, and the run ended with d at -1
(2^32 - 1 in the RTL), a negative delta below it and no row below adapting
in the last 100 updates.

RTL and benches
===============

``qrd_boundary_cell`` and ``qrd_recip`` set ``KEEP_FROM`` and
``CORRECTION`` on the four arrays. ``model/gen_vectors.py`` regenerated every
case file. The unit benches ran on the new engine ops (``make -C tests/unit
qrd_boundary_cell_tb qrd_internal_cell_tb``): 3,297 of 3,297 boundary ops and
4,636 of 4,636 internal ops passed. ``signoff run --only
lock,design,bench`` passed on both levels, with 46.67 cycles per update on
the workload as before.

The gain adder's low carry chain is gone with the truncation: the array
drops the columns below 19 and the carry row holds nothing at 19 and 20, so
the ``gain_carry`` case now starts its carry at bit 21 (it was bit 9).

The ``corners`` case takes a short form of the muted antenna: 160 updates of
a k = 4 and a k = 7 context with antenna 3 at zero, which brings its d to 15
at k = 4. The case grew from 16,513 to 40,926 model cycles, since the last
112 frames hold only those two contexts.

Not run here: the engine bench at 3, 5 and 6 slots, layout of the new
engine, and equivalence of the new RTL against its netlist (both come with
the next flow run).
