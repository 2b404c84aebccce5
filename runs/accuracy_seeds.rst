===========================================================
Weight error on other seeds of the sustained workload
===========================================================

The accuracy figures of the specification (Accuracy) are those of the test
cases' sustained workload, which ``model/gen_vectors.py`` builds with seed
2001. This record gives the same figures for 48 workloads built in exactly
the same way with seeds 3000 to 3047, from the model at ``49d973e`` (the
model and the arrays of release 1.1, which match the RTL bit for bit).

How it was run
==============

Each workload was built by a copy of ``workload()`` of
``model/gen_vectors.py`` with the seed as a parameter (seed 2001 gives
``tests/cases/workload.snap.hex`` byte for byte), written as a snap hex file,
and measured by the model's own commands::

   python3 model/qrd_model.py truncation SEED.snap.hex       # both figures
   python3 model/qrd_model.py accuracy --exact SEED.snap.hex # exact products

The saturation counts are the model's event counts of one run of the stream
(``run_beats`` with an event counter; I and Q parts count once each).

Summary
=======

- Against float64, 21 of the 48 seeds exceed both 48 LSB and 0.55% of the
  norm at some k, and three more (3014, 3024, 3031) exceed 0.55% only. The
  largest errors are 3,154.7 LSB (31.2%) at k = 4 on seed 3028 and
  2,028.9 LSB (14.7%) at k = 6 on seed 3026.
- With exact products the same two seeds give 3,158.4 and 2,031.1 LSB, so
  the formats set these figures, not the truncation: s saturates (19 and 11
  times) and so does R' (8 and 10 times). R' saturates on five of the 48
  seeds, never on seed 2001; s saturates on 36 of them (17 times on seed
  2001).
- Against exact products, the truncated arrays move a weight by up to
  25 LSB in its I or Q part (seed 3019, k = 4), and the mean of the I parts
  reaches +0.66 LSB (same seed and k). Four seeds exceed 16 LSB (3000, 3016,
  3019, 3036) and eight have a mean beyond 0.4 LSB (3003, 3007, 3009, 3012,
  3019, 3024, 3036, 3041). Seed 2001 gives 12 LSB and 0.26 LSB.
- Seed 2001 gives the figures of the specification's table exactly (45.5 LSB
  at k = 4, 12 LSB from exact products).

By seed
=======

Largest error against float64 at each k (LSB of the 2^-13 format, magnitude
of the complex difference, and its share of the weight norm in percent),
the largest difference from exact products over all k (LSB, I or Q part),
the largest mean difference of the I or Q parts over all k (LSB), and the
saturation counts.

.. table:: Weight error by seed

   ====== ================ ================ ================ ================ ===== ====== ====== ======
   Seed   k = 4            k = 5            k = 6            k = 7            Trunc Mean   s sat  R' sat
   ====== ================ ================ ================ ================ ===== ====== ====== ======
   3000      36.6,  0.26%     11.4,  0.27%     16.3,  0.27%     19.6,  0.44%  19    0.19   0      0
   3001      15.8,  0.38%     26.9,  0.30%     13.8,  0.30%     13.4,  0.37%  12    0.31   0      0
   3002     247.6,  2.75%     21.1,  0.34%     11.3,  0.33%     19.9,  0.35%  11    0.23   15     0
   3003      19.5,  0.38%     14.3,  0.25%     12.8,  0.26%     13.6,  0.20%  14    0.44   0      0
   3004      28.6,  0.35%     11.0,  0.28%      9.9,  0.25%     10.4,  0.32%  11    0.29   2      0
   3005      56.0,  0.92%     11.3,  0.30%     11.3,  0.27%     15.5,  0.39%  16    0.23   8      0
   3006      45.0,  0.76%     95.1,  1.07%     16.0,  0.37%     11.5,  0.21%  12    0.31   3      1
   3007      29.5,  0.30%     19.2,  0.28%     16.6,  0.46%     12.6,  0.21%  14    0.41   2      0
   3008      20.7,  0.41%     13.8,  0.21%     10.1,  0.20%     11.2,  0.26%  10    0.25   2      0
   3009      24.4,  0.36%     15.3,  0.33%     13.1,  0.26%     13.0,  0.32%  10    0.47   0      0
   3010      13.4,  0.32%     14.1,  0.36%     13.0,  0.31%     12.3,  0.25%  7     0.23   0      0
   3011      20.5,  0.38%     11.9,  0.29%     15.8,  0.26%     12.1,  0.30%  14    0.19   1      0
   3012      20.6,  0.38%     17.3,  0.39%     12.0,  0.23%      9.7,  0.28%  14    0.41   2      0
   3013      16.6,  0.29%     14.3,  0.34%     10.8,  0.24%     11.8,  0.31%  14    0.21   0      0
   3014      35.6,  0.72%     12.5,  0.32%     22.5,  0.22%     14.1,  0.28%  12    0.23   8      0
   3015      22.9,  0.35%     16.6,  0.36%     10.7,  0.28%     12.4,  0.31%  16    0.32   6      0
   3016      17.1,  0.33%     12.8,  0.23%     12.0,  0.25%     13.7,  0.28%  19    0.27   0      0
   3017      29.1,  0.32%     12.3,  0.24%     13.6,  0.48%     11.5,  0.36%  8     0.35   0      0
   3018      71.7,  1.02%     14.8,  0.36%     11.8,  0.25%     11.5,  0.23%  15    0.26   22     1
   3019     115.0,  1.42%     12.8,  0.34%     20.5,  0.29%     18.0,  0.49%  25    0.66   14     0
   3020      16.7,  0.33%     21.7,  0.32%     13.4,  0.21%     15.8,  0.23%  14    0.35   0      0
   3021     181.7,  2.21%     10.9,  0.24%     16.2,  0.23%     12.6,  0.27%  11    0.20   17     0
   3022      53.7,  0.65%     16.8,  0.26%     19.0,  0.18%     17.3,  0.38%  14    0.12   10     0
   3023      20.2,  0.40%     11.9,  0.26%     12.6,  0.41%     12.7,  0.27%  8     0.31   2      0
   3024      39.0,  0.63%     20.4,  0.35%     19.1,  0.28%     14.2,  0.34%  12    0.44   12     0
   3025     368.9,  2.49%     12.5,  0.27%     12.3,  0.29%     17.0,  0.32%  15    0.28   0      2
   3026     104.3,  2.08%     21.9,  0.24%   2028.9, 14.74%     14.2,  0.27%  16    0.17   11     10
   3027      27.0,  0.43%     16.9,  0.21%     14.9,  0.24%     10.5,  0.25%  13    0.37   10     0
   3028    3154.7, 31.18%     14.1,  0.26%     13.4,  0.24%     14.7,  0.23%  15    0.26   19     8
   3029      20.9,  0.25%     16.4,  0.29%     16.2,  0.29%     14.1,  0.25%  11    0.35   2      0
   3030     104.9,  1.38%     15.0,  0.31%     13.3,  0.24%     11.5,  0.41%  15    0.26   7      0
   3031      34.9,  0.55%     15.6,  0.24%     13.1,  0.33%     15.2,  0.35%  14    0.24   7      0
   3032      14.4,  0.35%     16.7,  0.26%     13.6,  0.34%     10.8,  0.23%  11    0.17   0      0
   3033      25.0,  0.38%     16.9,  0.27%     23.0,  0.30%     17.5,  0.34%  10    0.15   4      0
   3034     177.1,  1.14%     18.9,  0.30%     13.4,  0.26%     17.5,  0.21%  15    0.23   18     0
   3035     247.8,  1.18%     13.6,  0.40%     13.8,  0.43%     11.6,  0.35%  10    0.18   5      0
   3036      45.1,  0.37%     15.3,  0.31%      9.9,  0.23%     15.6,  0.20%  20    0.51   6      0
   3037     171.7,  2.06%     13.8,  0.26%     14.5,  0.28%      9.5,  0.33%  11    0.33   26     0
   3038     130.8,  1.73%     14.8,  0.34%     13.4,  0.25%     15.8,  0.33%  13    0.24   8      0
   3039      23.9,  0.32%     13.6,  0.22%     11.9,  0.32%     13.6,  0.41%  15    0.23   0      0
   3040     261.9,  4.38%     14.1,  0.53%     11.8,  0.23%     10.5,  0.33%  16    0.39   18     0
   3041     138.8,  3.60%     15.3,  0.23%     16.1,  0.27%     18.5,  0.58%  12    0.59   5      0
   3042     108.4,  1.70%     21.3,  0.33%     12.9,  0.31%     11.1,  0.20%  10    0.18   15     0
   3043      28.7,  0.37%     13.6,  0.21%     11.5,  0.27%     20.6,  0.24%  13    0.23   6      0
   3044     108.2,  1.30%     12.9,  0.27%     14.3,  0.26%      9.9,  0.48%  15    0.31   13     0
   3045      91.0,  1.16%     17.9,  0.23%      9.7,  0.32%     10.0,  0.21%  8     0.25   16     0
   3046      65.3,  1.16%     16.4,  0.27%     12.8,  0.23%     11.8,  0.23%  9     0.28   8      0
   3047      24.6,  0.53%     24.4,  0.26%     14.5,  0.35%     16.1,  0.32%  9     0.23   5      0
   ====== ================ ================ ================ ================ ===== ====== ====== ======
