.. ============================================================================
.. ci_time.rst
.. CI wall time, serial steps against lanes
.. ============================================================================

=====================================
CI time: serial steps and lanes
=====================================

``make ci`` took 34 minutes at commit de00e38, against a goal of about 20
minutes on the fifteen-core, 48 GiB machine. Its fourteen steps ran one
after another. C1 repeated the serial ``scripts/ci.sh`` on a clean clone of
30fe220. C2 and C3 ran the new ``scripts/ci.sh``, which runs the steps in
three lanes side by side, on a clean clone of 6f3e9c5. Each run was
``.ci/run`` with an empty ``HOME``. Between 30fe220 and 6f3e9c5 only the
partition's placed views changed for CI, where ``make place-top`` now copies
the raw models. Other jobs shared the machine during all three runs.

1. Where the time went
======================

The running threads of each step of C1 were sampled once a second. The table
below gives the step times of C1 and of the CI run of de00e38, and the threads
of C1.

=================== ========= ========= ============ ============
Step                de00e38   C1 (s)    C1 threads,  C1 threads,
                    (s)                 mean         most
=================== ========= ========= ============ ============
lint-lags           8         6         1.0          1
part-function       410       410       4.8          15
top-function        387       480       6.5          23
coverage            293       289       2.8          16
reset-sim           2         3         1.0          1
bin-latency         20        22        3.1          4
antenna-selftest    13        13        1.0          1
part-place-gate     177       159       1.9          5
part-early          29        27        2.6          7
part-place          24        21        1.9          5
top-place           288       328       1.9          5
scan-shift          315       304       1.1          2
top-early           36        36        2.5          7
floorplan-check     7         8         0.8          1
Total               2009      2106      3.5          23
=================== ========= ========= ============ ============

C1 kept 3.5 of the fifteen cores busy on average. Each function step spends
its first four minutes in two Verilator builds, of the bench and of the
mutants' bench, side by side. One C++ file of each build,
``Vbench_phlox_tb__0.cpp`` (7.5 MB, from ``tb/phlox_tb.sv``), compiles on a
single core for 200 to 265 s, so the step runs two threads meanwhile. Only
the mutant runs and the proofs after the builds fill up to fifteen cores.
``coverage`` is one such build at each level and a few runs. The sign-off
checks of C1 took the following times.

=================== ============ ============ ============
Check               Build (s)    Check (s)    Of which,
                                              after the
                                              build (s)
=================== ============ ============ ============
part bench          217          236          19
part mutants        199          408          209
top bench           231          253          22
top mutants         237          478          241
part coverage       265          288          23
top coverage        260          287          27
=================== ============ ============ ============

The placement steps run OpenROAD at four threads, but only global placement
uses all four, so they average two. ``scan-shift`` spends 280 s in the
Icarus simulation of the top level, which runs on one thread. The partition
level ends after 40 s.

2. Change
=========

The steps now run in three lanes, each with a fixed share of the fifteen
cores, and every step still runs after a failure. The lanes are given below.

=========== ====== ===========================================================
Lane        Cores  Steps, in order
=========== ====== ===========================================================
placement   4      part-place-gate, part-place, top-place, floorplan-check,
                   then scan-shift beside top-early, lint-lags, reset-sim
                   and antenna-selftest
partition   6      part-function (``-j 6``), coverage (``-j 3`` at each level)
top         5      top-function (``-j 5``), part-early (``-j 2``),
                   bin-latency
=========== ====== ===========================================================

OpenROAD is held at four threads by ``flow/common.mk``, and each ``signoff
run`` gets ``-j``, where it took all fifteen cores before. ``scan-shift``
runs two single-thread simulations, ``top-early`` runs at ``-j 2``, and
``antenna-selftest`` at two threads.

``part-place-gate`` and ``part-place`` both build the partition in
``build/phlox_part``. Run together, the two ``make`` processes would remove
and rebuild the same ORFS work folder and rewrite the same stage checksums,
so they run in turn in the placement lane, as before. ``part-early`` reads
the gate's ``3_1_global_place.odb``, which no later step rewrites, and waits
for the gate's verdict. The function steps and ``coverage`` each write only
their own ``--out`` folder under ``build/signoff``, and the clean clones
showed no other written file after C2 and C3.

Each step writes its verdict and times to ``build/ci/status/``. A verdict
line with the step's start is printed as each step ends, and after all
lanes the script prints every step in the old order, the wall time and the
``N passed, M failed`` line. A step with no status file is printed as
``did not run`` and counts as failed.

3. Results
==========

Every step of C2 and C3 passed. The step times of the three runs are given
below, with each step's start in C3.

=================== ========= ========= ========= =========
Step                C1 (s)    C2 (s)    C3 (s)    C3 start
                                                  (s)
=================== ========= ========= ========= =========
lint-lags           6         8         7         882
part-function       410       664       650       0
top-function        480       940       870       0
coverage            289       361       324       650
reset-sim           3         2         1         889
bin-latency         22        22        19        931
antenna-selftest    13        14        16        890
part-place-gate     159       315       259       0
part-early          27        63        61        870
part-place          21        24        24        259
top-place           328       495       502       283
scan-shift          304       323       288       793
top-early           36        94        89        793
floorplan-check     8         12        8         785
Wall time of        2106      1169      1081
``scripts/ci.sh``
Wall time of        2112      1178      1090
``.ci/run``
=================== ========= ========= ========= =========

.. code-block:: text

   wall time 1081 s
   14 passed, 0 failed

The load during each run is given below. Other jobs are the running threads
that were not CI's.

=================== ========= ========= =========
Figure              C1        C2        C3
=================== ========= ========= =========
Load average (1     10.7      19.2      16.4
min), mean
Load average (1     19.4      25.4      24.0
min), highest
CI threads, mean    3.5       8.0       8.0
Other jobs'         7.3       10.6      7.8
threads, mean
=================== ========= ========= =========

C1 and C3 ran beside about the same load from other jobs, and the CI time
fell from 35 to 18 minutes. The machine then ran about 16 threads on fifteen
cores, so every step took longer than alone, and the function steps most,
because their runs now have five or six cores where they had fifteen. The
sign-off checks of the three runs took the following times.

=================== ========= ========= =========
Check               C1 (s)    C2 (s)    C3 (s)
=================== ========= ========= =========
part bench          236       348       312
part mutants        408       662       649
top bench           253       336       304
top mutants         478       938       867
part coverage       288       354       322
top coverage        287       360       306
part early, sdc     26        60        60
top early, sdc      34        93        87
=================== ========= ========= =========

The Verilator builds of the function steps took 283 to 325 s in C2, against
199 to 265 s in C1. The placement lane ended last in C2 and C3. At C1's step
times it takes 820 s.

The reports of C1, C2 and C3 agree item for item at every level: the same
checks, items, notes and figures, a mutant score of 90.0% at the partition
and 93.3% at the top, and the same coverage. Two partition mutants changed
their label but not their count. Mutant 6 (``scan_en`` inverted at the clock
gate of ``u_ingest.g_skid[0]``) was ``caught`` in C1 and ``hung`` in C2 and
C3. Its ``test=malformed`` run took 10.9 s of processor time in C1, close to
signoff's limit for that run, and the loaded machine crossed the limit.
Mutant 93 (``u_ingest.in_offered`` inverted) was caught by
``test=saturation`` in C1 and hung in ``test=latency`` in C3, whichever run
ended first. Both labels count as caught.

4. Notes
========

The pinned counts held for the simulators and proofs. In C2 and C3 the
partition's run had at most six bench or proof processes at once and the top's
five, where C1 had up to fifteen. A signoff run can still go over its ``-j``
for a short time. At ``-j 6`` the partition's run compiled its two Verilator
builds at four threads each, and the top's run added up to seven Yosys threads
while it read the RTL. The CI ran more than fifteen threads in 10 of 1,068
samples of C2 (23 at 54 s into the run, 16 or 17 in the others) and in 7 of
988 samples of C3 (16 or 17).

The script that C2 and C3 ran gave ``part-early``'s wait the partition lane's
process in place of the placement lane's. The gate had ended more than 600 s
before that wait began, so neither run was affected, and the script now passes
the placement lane.

``coverage`` now runs at ``-j 3`` at each level, so its Verilator build gets
``--output-groups 3`` and compiles on three threads, where it had four. C2
built the same files as C1, and the coverage figures are equal.

Two things still set the time and were left as they are. The bench's one large
C++ file costs 200 to 265 s of a single core in each of the six Verilator
builds, and ``scan-shift`` simulates every top-level chain in one Icarus run
on one thread.

5. C4: the ECO's function checks
================================

C3 ran the function and coverage checks on the frozen RTL alone. Since the
estimate run fails there (``signoff/pending``), those steps stop at the
mutants' control run and at coverage's first run, so CI drew no mutant and
measured no coverage on the RTL that is handed off. ``scripts/ci.sh`` now
runs four steps more: ``eco-rtl`` (``make eco-rtl``: the patched copy of
``rtl/`` and its design files), ``part-eco-function`` and
``top-eco-function`` (``signoff --only lock,design,bench,mutants`` on
``signoff/phlox_part_eco.toml`` and ``signoff/phlox_top_eco.toml``), and
``eco-coverage`` (``--only coverage`` on both). The ECO's configurations
list nothing in ``signoff/pending``, so their steps pass only on a verdict
line with no open and no failed item (``eco_checks`` in the script). With a
stand-in ``signoff`` that printed a verdict line, ``eco_checks`` passed
``SIGNOFF PARTIAL ... 3 passed; not applicable: lock`` and failed each of
``1 passed; open: bench, mutants``, ``SIGNOFF FAIL ... failed: bench`` and
``2 passed; failed: mutants``.

The lanes are now given below.

=========== ====== ===========================================================
Lane        Cores  Steps, in order
=========== ====== ===========================================================
placement   4      as in C3
ECO         5      eco-rtl, part-eco-function (``-j 5``), eco-coverage
partition                         (``-j 2`` at each level)
ECO top     5      top-eco-function (``-j 5``), part-early (``-j 2``),
                   bin-latency
frozen      4      part-function beside top-function (``-j 2`` each), then
                   coverage (``-j 2`` at each level)
=========== ====== ===========================================================

C4 ran ``.ci/run`` with an empty ``HOME`` on a clean clone of 5bbf2da with
the new ``scripts/ci.sh`` and ``Makefile`` copied in, beside the release
run R18, which ran OpenROAD at four to eight threads meanwhile. The
``eco-coverage`` step of C4 accepted an open verdict; the committed script
holds it to ``eco_checks`` as well. Its ``coverage_both _eco``, run alone
afterwards on C4's clone with the committed functions, passed with 4 of 4
coverage items at each level and exit status 0. Every step of C4 passed.

=================== ========= ========= =========
Step                C3 (s)    C4 (s)    C4 start
                                        (s)
=================== ========= ========= =========
lint-lags           7         10        722
part-function       650       616       0
top-function        870       630       0
coverage            324       343       630
eco-rtl             --        0         0
part-eco-function   --        577       0
top-eco-function    --        773       5
eco-coverage        --        367       577
reset-sim           1         2         732
bin-latency         19        20        835
antenna-selftest    16        14        734
part-place-gate     259       189       0
part-early          61        57        778
part-place          24        29        189
top-place           502       395       218
scan-shift          288       355       622
top-early           89        100       622
floorplan-check     8         9         613
Wall time of        1081      977
``scripts/ci.sh``
=================== ========= ========= =========

.. code-block:: text

   wall time 977 s
   18 passed, 0 failed

C4's ECO steps gave the same results as the ECO's configurations in the
sign-off of R17: bench 16 of 16 at both levels; a mutant score of 90.0% at
the partition (27 of 30, survivors 16, 17 and 22; control 100%) and 93.3% at
the top (survivors 15 and 21; control 95.0%, survivor 105); coverage 4 of 4
items at both levels. The frozen function steps took about as long as in
C3 although they run no mutants, since their sixteen bench runs now share
two cores at each level.

C5 ran ``.ci/run`` with an empty ``HOME`` on a clean clone of commit
ea028ec, on an otherwise idle machine, after the release run R18 had
ended: 18 passed, 0 failed, wall time 609 s. Its longest steps were
``top-eco-function`` (484 s), ``part-function`` (403 s), ``top-function``
(400 s) and ``part-eco-function`` (392 s).

6. C6: the top's unit checks
============================

Commit f423689 adds ``tb/unit/top_run.sh`` as the step ``top-unit``, last
in the lane of the ECO's top, where it runs the whole-design lint, the
estimator arithmetic and the timing loops' unit bench on the patched copy.
C6 ran ``.ci/run`` with an empty ``HOME`` on a clean clone of commit
cee2166, beside the development run R19 (one flow stage on four threads and
two sign-off runs on four each).

.. code-block:: text

   PASS  top-unit                      72 s   started at  971 s
   wall time 1076 s
   19 passed, 0 failed

The ECO's function steps gave the same results as in C4: bench 16 of 16 at
both levels, mutant survivors 16, 17 and 22 at the partition, 15 and 21 at
the top, and 105 in the top's control draw.

C7 ran the same way on a clean clone of commit ed50610, beside the end of
R19 (the top's release run on seven threads): 19 passed, 0 failed, wall time
909 s.

C8 ran the same way on a clean clone of commit 401fb79, which declares
release 1.3, on an otherwise idle machine after the release run R20: 19
passed, 0 failed, wall time 765 s. Its longest steps were
``top-eco-function`` (584 s), ``top-function`` (498 s), ``part-function``
and ``part-eco-function`` (480 s each).

7. C9: the top bench at LAGS = 1
================================

Commit 03b62e7 adds the step ``bench-lags1``, last in the lane of the ECO's
top: ``tb/run_bench.sh --rtl build/phlox_top_eco/rtl --lags 1``, the top
bench's twelve runs and the partition reset bench on the patched copy at
``LAGS`` = 1, with cases that ``tests/gen_cases.py`` writes at that
``LAGS``. C9 ran ``.ci/run`` with an empty ``HOME`` on a clean clone of
03b62e7, on an otherwise idle machine.

.. code-block:: text

   PASS  top-unit                      46 s   started at  450 s
   PASS  bench-lags1                  171 s   started at  496 s
   wall time 667 s
   20 passed, 0 failed

``.ci/run`` took 671 s. ``bench-lags1`` ended last; the step that ended
before it was ``coverage``, at 512 s. Most of the step's 171 s are its two
Verilator builds at four threads each, one after the other.
