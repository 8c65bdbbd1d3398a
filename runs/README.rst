.. --------------------------------------------------------------------
.. README.rst
.. Table of the flow runs of jerboa_fa
.. --------------------------------------------------------------------

==============
Jerboa-FA runs
==============

Each row below is one run of the flow on the full design, at the commit
named. Timing is at the slow corner in ``func`` mode with ideal clocks and
placement parasitics, so hold is before any repair. A dash means the stage
was not reached.

.. table:: Runs

   ====  =======  ===========  ========  ===========  ==========  ========  =====  ==========  ================
   Run   Commit   Stage        WNS (ns)  TNS (ns)     Hold (ns)   Overflow  DRC    Cell area   Record
   ====  =======  ===========  ========  ===========  ==========  ========  =====  ==========  ================
   P1    cfe153b  placement    -9.89     -4,933       -0.67       67,443    \-     899,304     ``placement.rst``
   P2    bc880ad  placement    -8.83     -3,878       -0.67       \-        \-     950,938     ``placement.rst``
   P3    (work)   placement    -1.21     -2.28        -0.66       \-        \-     953,151     ``placement.rst``
   P4    1d405c7  placement    -0.06     -0.06        -0.67       70,005    \-     964,007     ``placement.rst``
   P5    (work)   placement    -4.74     -70.2        -0.62       37,160    \-     1,001,467   ``floorplan.rst``
   P6    (work)   placement    -6.24     -218.6       -0.58       58,353    \-     992,223     ``floorplan.rst``
   P7    (work)   placement    +0.05     0.00         -0.61       4,206     \-     976,817     ``floorplan.rst``
   P8    (work)   placement    +0.06     0.00         -0.62       4,919     \-     977,018     ``floorplan.rst``
   P9    0661e45  placement    +0.01     0.00         -0.61       14        \-     977,357     ``floorplan.rst``
   C4    (work)   clock tree   -1.54     \-           +0.04       \-        \-     1,140,835   ``cts.rst``
   C5    (work)   clock tree   -0.64     -66.5        +0.03       \-        \-     1,149,758   ``cts.rst``
   C6    (work)   clock tree   -0.31     -21.4        -0.03       \-        \-     1,140,808   ``cts.rst``
   R1    0661e45  route        -1.87     -117.6       -0.37       0         0      \-          ``route.rst``
   R2    7ccb6c0  route        -1.67     -70.4        -0.53       0         0      1,153,371   ``route.rst``
   C7    67b36e4  clock tree   -0.63     -63.4        +0.02       \-        \-     1,140,920   ``cts.rst``
   C13   07a2ea6  clock tree   -0.88     -63.6        +0.00       \-        \-     1,130,505   ``cts.rst``
   C16   99b686c  clock tree   -0.004    -0.004       +0.03       \-        \-     1,126,187   ``cts.rst``
   R3    99b686c  route        -2.21     -87.6        -0.47       0         0      1,136,547   ``route.rst``
   G1    (work)   glob. route  -1.03     -29.2        -0.81       0         \-     \-          ``route.rst``
   C17   (work)   clock tree   +0.052    0.00         +0.03       \-        \-     1,137,781   ``cts.rst``
   G2    (work)   glob. route  -0.22     -0.44        -0.90       0         \-     \-          ``route.rst``
   C18   74c4756  clock tree   +0.075    0.00         +0.03       \-        \-     1,138,656   ``cts.rst``
   G3    74c4756  glob. route  -0.28     -0.28        -0.19       0         \-     \-          ``route.rst``
   R4    4333502  route        -0.51     -6.6         -0.33       0         0      1,158,246   ``route.rst``
   C20   (work)   clock tree   +0.047    0.00         +0.031      \-        \-     1,145,942   ``cts.rst``
   C21   (work)   clock tree   -0.493    -0.97        +0.036      \-        \-     1,151,451   ``cts.rst``
   G5    (work)   glob. route  -0.20     -0.47        -0.38       0         \-     \-          ``route.rst``
   C22   (work)   clock tree   -0.020    -0.05        +0.036      \-        \-     1,148,483   ``cts.rst``
   G6    (work)   glob. route  -0.51     -1.97        -0.52       0         \-     \-          ``route.rst``
   E1    (work)   ECO          -1.68     -53.2        -0.32       \-        0      1,162,274   ``route.rst``
   C23   (work)   clock tree   +0.056    0.00         +0.036      \-        \-     1,147,051   ``cts.rst``
   E2    (work)   ECO          -0.62     -1.75        -0.10       \-        0      1,162,577   ``route.rst``
   C24   (work)   clock tree   -0.074    -0.11        +0.043      \-        \-     1,167,728   ``cts.rst``
   C25   (work)   clock tree   +0.068    0.00         +0.037      \-        \-     1,167,416   ``cts.rst``
   R5    1952dcd  route        -0.297    -0.72        -0.13       0         0      1,195,730   ``route.rst``
   C26   (work)   clock tree   -0.084    -0.13        +0.039      \-        \-     \-          ``cts.rst``
   E3    034d61f  ECO          -0.229    -0.51        -0.04       \-        0      1,198,041   ``route.rst``
   E4    a420c83  ECO          -0.191    -0.29        -0.04       \-        0      1,198,043   ``route.rst``
   R6    8a2780c  glob. route  stopped   \-           \-          \-        \-     \-          ``route.rst``
   E5    (work)   ECO          -0.075    -0.08        +0.063      \-        0      1,212,199   ``route.rst``
   E6    b44a76d  ECO          -0.277    -0.51        +0.066      \-        0      1,212,874   ``route.rst``
   E7    213409c  ECO          -0.048    -0.17        +0.098      \-        0      1,214,244   ``route.rst``
   C27   (work)   clock tree   -0.457    \-           \-          \-        \-     \-          ``cts.rst``
   R7    a714d36  route, ECO   -0.262    -0.54        +0.098      0         0      1,217,724   ``route.rst``
   R8a   cae90d2  glob. route  stopped   \-           \-          \-        \-     \-          ``route.rst``
   R8    7f0cba5  route, ECO   +0.298    0.00         +0.098      0         0      1,208,211   ``route.rst``
   R9    cdf029f  route, ECO   +0.298    0.00         +0.098      0         0      1,208,211   ``route.rst``
   C35   74af7b3  clock tree   +0.115    0.00         +0.034      \-        \-     1,168,595   ``cts.rst``
   R11   74af7b3  route, ECO   -0.468    -0.93        +0.099      0         0      1,193,280   ``route.rst``
   C37   2b8f66d  clock tree   +0.076    0.00         +0.034      \-        \-     1,167,521   ``cts.rst``
   R12   2b8f66d  route, ECO   +0.260    0.00         +0.101      0         0      1,194,712   ``route.rst``
   C38   b8135d0  clock tree   +0.064    0.00         +0.034      \-        \-     1,168,448   ``cts.rst``
   R13   4329f59  route, ECO   +0.255    0.00         +0.092      0         0      1,197,216   ``route.rst``
   R14   8c8acb6  route, ECO   +0.281    0.00         +0.092      0         0      1,197,301   ``route.rst``
   R15   51ab244  route, ECO   +0.341    0.00         +0.091      0         0      1,197,297   ``route.rst``
   R16   ab49602  route, ECO   +0.304    0.00         +0.108      0         0      1,201,276   ``route.rst``
   R17   05e3ae4  route, ECO   +0.069    0.00         +0.105      0         0      1,150,867   ``route.rst``
   R18   1d9e5f6  route, ECO   -0.045    -0.05        +0.100      0         0      1,157,277   ``route.rst``
   R20   eae68e9  global rt.   -1.076    -52.9        -0.226      0         \-     \-          ``route.rst``
   R21   4a2d15e  route, ECO   +0.300    0.00         +0.099      0         0      1,158,848   ``route.rst``
   R22   ac81625  route, ECO   +0.300    0.00         +0.107      0         0      1,158,836   ``route.rst``
   ====  =======  ===========  ========  ===========  ==========  ========  =====  ==========  ================

The overflow of P1 and P4 to P9 is the global route trial of ``make route-trial``, in
gcell edges over capacity, and that of R1 and R2 the stage's own global
route. Slack of the C, G and R rows is the stage's own reading after its
repair, worst at either corner, and DRC is the detailed router's count.
G1 to G6 are global route trials that were not routed in detail. E1
and E2 are ECO trials on R4's routed database and E3 to E7 on R5's, read by
the final stage after extraction. Rows from C20 on time every estimate at the sign-off's
RC corners (1.12 and 0.88 times the capacitance).
The sign-off checks of R2 to R5 and R7 to R9 are in ``signoff.rst``. R3 and R4 were
built by ``make signoff`` from a clean clone, and R5 by ``make signoff`` in
a clone whose earlier stages were reused, R7 to R9 by ``make signoff`` in a
clone from an empty build folder (``route.rst``, sections 18 to 20; R8a
is R8's first attempt, which stopped in the global route stage, and R9
repeats R8's flow and layout), and their slack is the
final stage's own reading after extraction. R1 was taken off after
its detailed route, which reached no violation, when its antenna repair
stopped (``route.rst``). Cell area is in um2 and excludes the SRAMs
(2,410,402 um2). Run P3 was made from uncommitted RTL between the two
commits around it. C30 to C37 are clock stage trials on R9's placement
(``cts.rst``, section 15), of which C35 and C37 are listed. R11 was built
by ``make signoff`` from C35's clock stage, with the stages up to
placement carried over from R9 by their hashes, and its sign-off part
was replaced by ``signoff --only timing`` and the project's scripts
(``route.rst``, section 22). C38 is the clock stage of commit b8135d0 on R9's placement
(``cts.rst``, section 17). R13 was built by ``make signoff`` in a clone
from an empty build folder; its clone was brought from commit b8135d0 to
4329f59 while the route stage ran, so its ECO stage and all later stages
ran on the flow of 4329f59, whose earlier stages are unchanged from
b8135d0 (``route.rst``, section 24). R14 and R15 were built by ``make
flow`` and ``make signoff`` in clones whose build folders held R13's
stages up to the route stage, so that only their ECO, final and GDS
stages ran (``route.rst``, section 25). R16 was built the same way by
``make flow`` with the ECO stage's hold margin raised to 0.11 ns
(``route.rst``, section 26). R17 was built by ``make flow`` from an
empty build folder on the mended aligner of commit 159f241; its ECO stage
ran on commit 05e3ae4 after two starts stopped in the electrical repair,
and its sign-off runs did not end (``route.rst``, section 27). R18 was
built by ``make flow`` from an empty build folder on commit 1d9e5f6, and
no sign-off run has been made on it (``route.rst``, section 28). R19 was
stopped in its clock stage, and R20, built by ``make flow`` from an empty
build folder on commit eae68e9, was stopped at the start of detailed
routing; its row gives the global route stage's own reading after repair
(``route.rst``, section 29). R21 was built by ``make flow`` at twelve threads from
synthesis on, in a clone of commit 4a2d15e (``route.rst``, section 29). R22
was built by ``make flow`` at twelve threads from an empty build folder
on commit ac81625, and its workload sign-off run gave SIGNOFF PASS
(``route.rst``, section 30; ``signoff.rst``, section 30).
