.. --------------------------------------------------------------------
.. bench.rst
.. Testbench, mutant and tag-depth runs on the RTL
.. --------------------------------------------------------------------

=====================
Bench and mutant runs
=====================

1 Bench in signoff
==================

``signoff run signoff/jerboa_fa.toml --only lock,design,bench,mutants``
was run by ``.ci/run`` in a fresh clone of commit b81ef56 with an empty
build folder. Lock, design and bench passed (17 of 17 items), and the
workload printed ``FIGURE pixels_per_kcycle 2615`` against the goal of
2,600. The eleven runs took 30.8 s of simulation together. The whole CI
run, flow through global placement included, took 15 min 24 s. The same
run on commit e6eaa53, after the bench was brought to the revised
specification, gave the same verdicts and the same mutant figures.

2 Mutants
=========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 690 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

Control logic passed with 15 of 20 (bar 14). The survivors over all
modules and their causes are listed in ``signoff/pending``. Three of them
can be caught from the ports with tests that the bench does not have yet:
the scan-mode reset of one stage, the phase of one shift clock, and the
count of tags dropped during resynchronization. The control survivors
(short-packet padding and overflow on one lane, the BIST read phase, the
packer's port load while ``tvalid`` is low, the CRC word position on one
lane) call for the error and overflow cases on every lane.

3 Tag-queue depths
==================

``make bench-depths`` was run from clean clones. Review finding R8 asks for
the bench at each accepted depth.

.. table:: Bench by depth

   =========  ========  =========  ==========================================================
   TAG_DEPTH  b81ef56   e6eaa53    Failing run at b81ef56
   =========  ========  =========  ==========================================================
   2          1 fail    pass       ``errors``: ``CHIPS_MISSING`` reads 8, the bench counted 7
   3          pass      pass
   4          pass      pass
   =========  ========  =========  ==========================================================

At depth 2 a lane pauses after one queued line, so a chip that is late
within the time-out can be dropped by a release that a full queue forces.
The bench of b81ef56 expected no such release. Commit e6eaa53 counts the
missing chips that the scenario allows, and the run passes. The RTL was
not changed.
