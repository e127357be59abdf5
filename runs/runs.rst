.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=====================
Implementation Runs
=====================

Every run that decided something is listed in the next table, failed ones
too. Runs 07, 09, 10, 12, 13, 16 to 18, 20, 21, 23 to 28 and 30 give sign-off's figures (slow corner, func mode,
with sign-off's extraction), and run 11 sign-off's setup figures with the
flow's hold; the others give the flow's own. Timing is at the slow corner
(slow_1p08V_125C) with 5% OCV and 0.22 ns setup uncertainty, in the func mode unless a mode is named, and uses ideal
clocks before the clock tree. Hold is the worst of both corners. Area is the
standard-cell area without fill. In the commit column, the RTL is that of
25c3d46 throughout runs 02 to 10, and that of 04287a5 (the sequencer fix)
from run 11 on; the commit named is that of the flow stages from run 07 on,
and of the RTL before; run 27's sign-off ran at 0b7193d on run 26's stages,
and run 29's stages up to the clock tree ran at 3e0434d and its routing at fdd5d1f.
Each run has a record of its own.

=== ========================= ======== ======== ========= ======== ========== ============= =======
Run Stage reached             WNS (ns) TNS (ns) Hold (ns) Overflow DRC        Area (um2)    Commit
=== ========================= ======== ======== ========= ======== ========== ============= =======
01  detailed placement        -2.334   -806.0   -0.626    0        not run    1,137,997     d428f73
02  detailed placement (r4)   -0.116   -0.374   -0.634    not run  not run    1,079,592     25c3d46
03  detailed placement        +0.040   0        -0.659    not run  not run    1,219,614     25c3d46
05  global route              -0.883   -144.9   -0.202    0        not run    not measured  25c3d46
06  ECO after detailed route  -0.907   -12.1    +0.033    0        0 router   not measured  25c3d46
07  signoff run on run 06     -1.436   -38.1    +0.029    0        0          1,411,100     cbdb46b
08  clock tree (abandoned)    -0.562   -7.9     -0.042    not run  not run    not measured  trial
09  GDS, whole signoff run    -0.463   -2.854   +0.032    0        0          1,414,850     96c3be9
10  make signoff, clean build -0.750   -9.888   +0.041    0        0          1,409,985     b509f61
11  ECO, signoff (stopped)    -0.095   -0.095   +0.017    0        0 router   not measured  cdf95fe
12  make signoff, signoff run -0.137   -0.137   +0.031    0        6 (M2.b)   1,410,718     f2eed57
13  make signoff, signoff run -0.137   -0.137   +0.031    0        0          1,410,718     6a8195c
14  global route (stopped)    -0.250   -2.408   +0.049    not run  not run    not measured  3c22055
15  global route (stopped)    -0.101   -1.682   +0.051    not run  not run    not measured  091371d
16  signoff run (cut off)     -0.011   not read +0.035    0        not read   not measured  e994db1
17  make signoff, signoff run -0.011   -0.020   +0.035    0        0          1,420,193     60631ff
18  make signoff, signoff run +0.136   0        +0.027    0        0          1,414,005     29cc9e1
19  clock tree (stopped)      not run  not run  not run   not run  not run    not measured  94456a7
20  make signoff, release     +0.136   0        +0.031    0        0          1,413,742     67e325c
21  make signoff, PASS        +0.053   0        +0.051    0        0          1,406,270     81880a2
22  GRT; stopped in ECO       -0.164   -2.977   +0.015    0        0 router   not measured  8ca6371
23  make signoff, FAIL        +0.103   0        +0.055    0        0 router   1,425,012     bc114e3
24  from empty, release PASS  +0.110   0        +0.051    0        0          1,425,122     d4855fc
25  ECO on, make signoff PASS +0.110   0        +0.051    0        0          1,425,122     d4855fc
26  from empty, FAIL mutants  +0.110   0        +0.051    0        0          1,425,122     ae2a007
27  run 26's build, FAIL mut. +0.110   0        +0.051    0        0          1,425,122     ae2a007
28  from empty, signoff PASS  +0.108   0        +0.050    0        0          1,427,354     adc925a
29  signoff run (cut off)     +0.142   0        +0.053    0        0 router   not measured  8409ed3
30  from empty, signoff PASS  +0.142   0        +0.051    0        0          1,440,853     050cb27
=== ========================= ======== ======== ========= ======== ========== ============= =======
