.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

=====
Runs
=====

Each row is one run of the flow or of sign-off that decided something. The
record of each run is in the file named in the first column.

=========================== ============ ========= ========= ========= ======== ===== =========== ============
Record                      Stage        Level     WNS (ns)  TNS (ns)  Hold     GR    DRC         Cell area
                                                                       (ns)     over.             (um2)
=========================== ============ ========= ========= ========= ======== ===== =========== ============
r01_first_synthesis.rst     synthesis    part      n/a       n/a       n/a      n/a   n/a         437,040
r02_partition_placement.rst placement    part      +0.64     0.00      n/a      n/a   n/a         463,237
r03_top_placement.rst       placement    top       +0.029    0.000     n/a      0     n/a         459,875
r04_partition_route.rst     sign-off     part      +0.474    0.000     +0.042   0     0           497,448
r05_top_route.rst           sign-off     top       -0.472    -31.9     +0.058   0     0           498,487
r06_freeze_outline_125.rst  clock tree   both      n/a       n/a       n/a      n/a   n/a         n/a
r07_freeze_route.rst        sign-off     part      +0.796    0.000     +0.031   0     0           499,232
r07_freeze_route.rst        sign-off     top       -0.407    -1.414    +0.049   0     0           507,249
r08_top_utilization.rst     global route top       -0.080    n/a       n/a      0     n/a         503,927
r09_partition_v2.rst        sign-off     part      +0.225    0.000     +0.051   0     0           498,408
r10_top_closure.rst         sign-off     top       +0.368    0.000     +0.053   0     0           522,416
r11_top_hold_budget.rst     sign-off     top       +0.362    0.000     +0.053   0     0           523,062
r12_release.rst             release      part      +0.225    0.000     +0.051   0     0           498,408
r12_release.rst             release      top       +0.362    0.000     +0.053   0     0           523,062
r13_antenna_views.rst       sign-off     part      +0.225    0.000     +0.051   0     0           498,408
r13_antenna_views.rst       sign-off     top       +0.162    0.000     +0.052   0     0           516,550
r14_release.rst             release      part      +0.225    0.000     +0.051   0     0           498,408
r14_release.rst             release      top       +0.162    0.000     +0.052   0     0           516,550
r15_strict_antenna_eco.rst  sign-off     top       +0.160    0.000     +0.050   0     0           516,577
r16_release.rst             release      part      +0.225    0.000     +0.051   0     0           498,408
r16_release.rst             release      top       +0.160    0.000     +0.050   0     0           516,577
r17_antenna_rule.rst        route        top       n/a       n/a       n/a      0     0           n/a
r17_models_eco.rst          sign-off     top       +0.130    0.000     +0.052   0     0           517,114
r17_models_eco.rst          sign-off     top ECO   +0.134    0.000     +0.052   0     0           517,136
r18_release.rst             release      part      +0.225    0.000     +0.051   0     0           498,408
r18_release.rst             sign-off     top       +0.130    0.000     +0.052   0     0           517,114
r18_release.rst             release      top ECO   +0.134    0.000     +0.052   0     0           517,136
p0_power.rst                power        both      n/a       n/a       n/a      n/a   n/a         n/a
r19_clock_power.rst         sign-off     part      +0.066    0.000     +0.048   0     0           486,440
r19_clock_power.rst         sign-off     top ECO   +0.248    0.000     +0.051   0     0           508,635
r20_release.rst             release      part      +0.066    0.000     +0.048   0     0           486,440
r20_release.rst             release      top ECO   +0.248    0.000     +0.051   0     0           508,635
=========================== ============ ========= ========= ========= ======== ===== =========== ============

Figures from sign-off are the worst over both modes and the slow and fast
corners, with extracted parasitics. The R05 TNS is the sum of its setup
(-0.706 ns) and shift recovery (-31.18 ns) misses. Cell area counts
standard cells and SRAMs, without fill, decap and partitions. P0 is an
analysis of R18's layouts and changes nothing.
