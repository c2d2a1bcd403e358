R7: make signoff from a clean checkout
======================================

R7 ran ``make signoff`` on a fresh clone of commit d393167 with an empty build folder. It rebuilt both
levels to GDS, ran the sign-off command on each and every one of the project's own checks
with its failing case, in 17 minutes 48 seconds of wall time.

.. code-block:: text

   signoff-mrc_chan             pass           5.5  SIGNOFF PASS mrc_chan: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff-oronsay_mrc          pass           9.9  SIGNOFF PASS oronsay_mrc: 31 passed; not applicable: frozen, rebuilt, faults
   clock-report-oronsay_mrc     pass           0.1
   crossing-report-oronsay_mrc  pass           0.0
   flat-timing                  pass           0.1
   make signoff: every step passed or is pending (24 steps)

The partition's figures equal those of R5 (setup +0.492 ns, hold +0.112 ns, 12.57 mW), and the
top's equal those of R6 (setup +1.544 ns, hold +0.103 ns, 73.09 mW, 22,855 cells), so the
rebuild repeats both signed-off layouts. The top's record check passed against the figures that
R6 recorded in ``runs/signoff.csv``. The only pending row that names a step is
partition_aspect, whose check passes because it reports the aspect without bounding it.
