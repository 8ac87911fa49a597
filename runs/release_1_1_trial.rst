Release 1.1 trial
=================

A fresh clone of cc9f301 with an empty build folder ran ``make signoff``
unattended, at four threads a stage and four make jobs, on the rebuilt graph:
each level's sign-off starts once its GDS exists (after ``pair_dsp``'s own),
and each level's project checks once its netlist exists. The clone predates
the skip flag's model and bench patches (a3b92c3), so the flag was judged
there with the late change's bench alone. ``make release`` was not run in
this session.

Layout stages
-------------

Every stage of every level ran from nothing. The flag's stage made the same
choices as on the dev build (same report, same GDS size), and the two frozen
levels came out with release 1.0's figures.

========================= ========= ======================================
Stage                     Time (s)  Note
========================= ========= ======================================
``pair_dsp`` detailed     1,488     beside the chip's synthesis and checks
route
chip detailed route       944
chip route repair         1,116
late change placement     198
late change route         983
late change GDS           706
skip flag placement       10
skip flag route           211
skip flag GDS             746
========================= ========= ======================================

The flag's GDS was written 2 h 9 min after the start.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``pair_dsp``
     - SIGNOFF PASS, 29 checks
     - setup +0.256 ns, hold +0.023 ns, as in release 1.0
   * - ``partinico_phy``
     - SIGNOFF PASS, 30 checks
     - setup +0.043 ns, hold +0.041 ns, as in release 1.0
