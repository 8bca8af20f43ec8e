r23: release run of release 2.0
===============================

Run r23 built release 2.0 from a clean clone of commit f1a366f, the commit of the recording run
r22, with an empty build folder. It ran ``make final`` first and then ``make signoff
SIGNOFF_FLAGS=--release``, once r22 had written its figures, because the release bars compare with
``runs/signoff.csv``. That file, as r22 wrote it, was copied into the clone before the second
command. The final DEF and netlist equal r22's (SHA-256 63dd7763 and 1fc6e699). The second command
ran the routed ECO stage and the GDS again, since that stage copies an unchanged database with its
old date (see the release notes). Sign-off ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cdr_seek: 30 passed; not applicable: lock, frozen, rebuilt, levels

On the release bars every check passed, and the 20 recorded figures equal r22's row. The kit's
extra DRC rules were not run, as sign-off leaves them out of a release of this size; r22 ran them
and they were clean. ``runs/r23_signoff_excerpt.txt`` holds the check lines.

What was not run
----------------

The own checks of ``make signoff`` were still running when this record was written, and their
result is not recorded here. They run the multiplier proof of commit f1a366f, which failed on the
same netlist in run r22.
