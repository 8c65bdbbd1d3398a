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
   ====  =======  ===========  ========  ===========  ==========  ========  =====  ==========  ================

The overflow of P1 and P4 is the global route trial of ``make route-trial``, in
gcell edges over capacity. Cell area is in um2 and excludes the SRAMs
(2,410,402 um2). Run P3 was made from uncommitted RTL between the two
commits around it.
