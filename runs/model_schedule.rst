==========================
Engine schedule model run
==========================

The engine timeline and the update rate were checked with the cycle-level
schedule model before the engine RTL existed. All figures here are the
model's, not the RTL's. The model runs the dispatch bus (seven beats per job,
one job at a time), one credit per engine and bank, the shadow sets, the
context slots, the bank rotation, readout steals, solve release after the
last read, the frame swap and the job order of each context. It was run from
the repository root with::

   python3 model/schedule.py

On every op it checks the rules of the specification's cycle timeline: the
write exactly 20 cycles after the read and in the engine's own slot, delta_i
ready when d_i arrives, s_i ready six cycles before each R' write, x'_j ready
8 cycles after R_ij arrives and before row i + 1 takes it, one access per bank
port and cycle, the slot handover between two jobs, every access of a word
after the previous job's access, and the job order per context. No rule was
broken at any slot count.

Results
=======

N is cycles x 4 / updates, with the cycles counted from the first snapshot
beat to the last weight beat, as the testbench does. The workload is the
``workload`` test case: 40 contexts in phase, one snapshot each per frame for
128 frames, and a solve of every context after 64 and 128 updates, so 40
solves fall in one frame twice. ``workload_no_solves`` is the same stream
without the solves, and ``solve_storm`` is that test case. Solve wait is the
longest time a solve waited for the readout after its context was free.

.. table:: Schedule model, always-ready weight stream

   ===== ================== ======= ====== ====== ====== ==========
   Slots Scenario           Updates Solves Cycles N      Solve wait
   ===== ================== ======= ====== ====== ====== ==========
   3     workload           5120    80     99127  77.44  1105
   3     workload_no_solves 5120    0      102065 79.74  0
   3     solve_storm        240     200    11813  196.88 1719
   4     workload           5120    80     60151  46.99  1332
   4     workload_no_solves 5120    0      57331  44.79  0
   4     solve_storm        240     200    10805  180.08 1719
   5     workload           5120    80     60151  46.99  1332
   5     workload_no_solves 5120    0      57331  44.79  0
   5     solve_storm        240     200    10805  180.08 1719
   6     workload           5120    80     60151  46.99  1332
   6     workload_no_solves 5120    0      57331  44.79  0
   6     solve_storm        240     200    10805  180.08 1719
   ===== ================== ======= ====== ====== ====== ==========

With four slots the workload reaches 46.99 cycles per update per engine,
against the specification's 48, so the margin is 2%. The 40 solves of a frame
cost about 2.2 of that, because the readout serves one solve at a time (39
read cycles plus a gap) and the next frame cannot swap in before the last
solve has started. The rest above 44 is the 80 init jobs at the start and the
ramp at both ends.

Five and six slots give exactly the same schedule as four. A slot takes a new
job as soon as its job has issued its last read, and an engine issues to at
most one job per bank, so four slots already keep all four banks busy. Three
slots miss the rate by far (77.44): an engine then serves at most three banks
at a time, and a dispatched job can wait in the shadow set of a full engine
while another engine has a free slot, because the credits do not show free
slots.

Assumptions
===========

The specification does not fix the delays below, so the model assumes them.
Changing each one moves the workload's N by little.

.. table:: Assumed delays and their effect with four slots

   ================================================ ======= ====== =============
   Delay                                            Assumed Tried  N
   ================================================ ======= ====== =============
   idle cycles between two solves' reads            3       0, 8   46.81, 47.30
   weight ready after its last term arrives         3       5      47.43
   dispatch to shadow, and disp_taken to credit     2, 2    4, 4   47.00
   shadow move to the first read                    2       3      47.00
   ================================================ ======= ====== =============

With a weight latency of 3 the readout needs three idle cycles per solve (two
before column 7, one before column 1), so a solve reads in 39 cycles.

Notes and gaps
==============

The x' of z_7 (row 7, x'_8) can reach the x vector up to 14 cycles after the
last read, while the next job of the slot loads its x vector 10 cycles after
that read when it follows without a gap. x'_8 of row 7 is never used again, so
the engine must not write it into the slot's x vector. Every x' that a later
row uses is written before the load, which the handover check confirms.

Back-pressure on the weight stream, the output buffer depth and the ingest's
write port are not modelled. The dispatch policy (round-robin over contexts,
then over the engines that hold the credit) is the model's choice, because the
specification leaves it open.
