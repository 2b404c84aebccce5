=====================================
qrd_engine: area gate for release 1.1
=====================================

Release 1.0.1 places about 209,000 cells against the estimate of 82,000,
because each engine is 2.3 times its estimate (``runs/cell_counts.rst``).
Release 1.1 is to take area out of the engine by two levers, the kit's adder
cells and truncated products, and goes ahead only if the two together take
at least 8% off the engine's 283,363 um2 at synthesis. This run estimates
both before any change to the engine's RTL.

``python3 scripts/area_gate/run.py`` synthesized every case with the flow's
settings (slow corner, ``ABC_AREA = 1``, ``-noabc``, flat) through
``flow/synth.tcl``, a synthesis script that equals the flow's stock one but
can hold chosen adds out of the adder map. The engine cases read the released
RTL of ``cf7775d`` (unpacked by ``git archive``), and the script's plain case
gave the flow's 38,957 cells and 283,363.0 um2 exactly. Slack comes from
``sta`` at ss_100C_1v60 with the engine's functional constraints, an ideal
clock and no wire load (``scripts/area_gate/slack.tcl``). The whole run took
1 min 43 s on 10 threads.

Adder cells
===========

With the kit's adder map every full and half adder of the carry-save trees
becomes one ``fa_1`` or ``ha_1`` cell. The update product's final add (its
4-to-2 tree and the 36-bit prefix adder, 762 cells for each of the real and
imaginary parts) is held out, so that ABC maps it whole from register to
register, as it does today:

.. code-block:: text

   synth: holding 762 cells between *u_update_real_final.rows_in and *u_update_real_adder.sum
   synth: holding 762 cells between *u_update_imag_final.rows_in and *u_update_imag_adder.sum

.. table:: Engine at synthesis, flat

   ================================= ======== ============ ============ ============
   Case                              Cells    Area (um2)   Slack,       Slack,
                                                           u_boundary   u_internal
   ================================= ======== ============ ============ ============
   released engine                   38,957   283,363      +5.311       +5.415
   adder map, update add held        26,043   259,697      +0.671       +2.388
   adder map, nothing held           25,096   257,561      +0.666       +1.475
   full adders only, update held     27,286   255,988      +1.910       +1.433
   ================================= ======== ============ ============ ============

Slack is in ns, for the registers of each unit. The table comes from the
gate's commit, ``63fad6e``. ``flow/synth.tcl`` now holds an add by its adder
instance, with the adder's whole cone back to the registers
(``runs/engine_adders.rst``). Run again that way, the held case gives 26,007
cells and 259,775 um2 (8.32% less than released), with the same slacks. The worst path of the engine
is otherwise an output port at +3.598 ns in every case. The held case takes
23,666 um2 (8.35%) off the engine. The case with nothing held repeats the
record of ``runs/engine_adder_map.rst`` (25,096 cells), whose placement failed
by 1.94 ns after the update product's final add; holding that add gives the
internal cell 0.9 ns back at synthesis. The boundary cell's worst path now
runs through the power product, a Booth select and five ``fa_1`` of about
1.2 ns each, with 0.67 ns left before any wire. Mapping only full adders
(``extract_fa -fa``) leaves the Booth encoders' XOR and AND pairs to ABC,
which gives both a smaller and a faster boundary cell.

By unit, with the two cells kept as modules of their own (as in the cell
count record), the saving lies mostly in the internal cell. Kept edges cost
9% over the flat engine, since ABC maps each unit alone, so these figures
show the split and the flat table gives the totals:

.. table:: Engine by unit, units kept

   ============================= ================= ================= ================
   Unit                          Released          Adder map         Change (um2)
   ============================= ================= ================= ================
   ``u_boundary``                16,162 / 97,486   9,551 / 85,716    -11,770
   ``u_internal``                20,794 / 107,154  8,279 / 74,744    -32,410
   slots, shadows, pipeline      9,668 / 105,317   9,882 / 106,108   +791
   total                         46,624 / 309,957  27,712 / 266,568  -43,389
   ============================= ================= ================= ================

Each cell gives cells / area in um2.

Truncated products
==================

Each candidate array was synthesized alone, as the engine builds it
(``scripts/area_gate/qrd_area_array.sv``: registered operands, the
``qrd_engine_product`` rows, a register, the final tree and adder, and the
rounded bits), exact and with every partial-product bit below column c
dropped. The constant row then carries the mean of the dropped bits, rounded
to column c, from 20,000 random operand sets. The bound is a loose one for
this gate, every dropped bit set against the correction, in units of the
rounded result; the specification derives the real one for each array that
is kept.

.. table:: Arrays alone, area in um2

   ================ ===== === ======== ======== ======== ======== ======= =========
   Product          Per   c   Exact    c        Exact,   c,       Bound   Saved per
                    engine             plain    adders   adders           engine,
                                                                          adders
   ================ ===== === ======== ======== ======== ======== ======= =========
   m = x_i R        2     9   25,019   20,456   18,169   16,867   0.375   2,603
   m = x_i R        2     11  25,019   19,247   18,169   15,077   1.75    6,183
   t = delta pr     1     19  34,982   28,995   25,371   18,697   0.375   6,674
   g = delta r      1     19  21,549   13,803   14,608   10,848   0.344   3,760
   delta_next       1     6   15,272   14,305   11,790   11,411   0.187   379
   Newton step      1     13  17,249   12,832   12,072   10,336   0.25    1,735
   ================ ===== === ======== ======== ======== ======== ======= =========

Every array met the period with at least 2.79 ns to spare. The update pair
and the power and back-substitution products stay exact, as planned, and
were not synthesized here. At c = 11 the rotation pair would need its bypass
for d words, and its bound is 1.75 units; at c = 9 it needs neither.

Decision
========

The adder map alone takes 8.35% off the engine. With the rotation pair at
c = 9 and the other four truncations, the arrays save a further 15,151 um2
with the adder map (5.35%), about 38,800 um2 or 13.7% in all, to an
estimated 244,500 um2 at synthesis. The gate passes, and release 1.1 goes
ahead with both levers. Every candidate saves area, so all five are kept
for the specification, where each must also meet the truncation budget.

Not run here: placement of any case (the adder map's timing is judged at
placement next), the arrays inside the engine, and the top's
back-substitution trees.
