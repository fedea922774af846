Run 37: ``make signoff`` in a clone of release 1.3
==================================================

A clone of the repository in a folder of its own, built with ``HOME`` set to an empty
folder and 8 jobs, beside the working folder's run 36 on the same machine. The clone was
not made at the release commit. It was made at 65fa2dd, the first commit of the release
1.3 flow that placed correctly, and was advanced with ``git pull`` as run 36 moved on, each
time keeping its build folder:

=========  ==============  ======================  =========================================
commit     started         command                 result
=========  ==============  ======================  =========================================
65fa2dd    21:23           ``make gds views``      built to views, 1 h 49 min
257f57c    23:36           ``make gds views``      stopped in the strict antenna reading,
                                                   when the next flow change came
fb60818    23:56           ``make gds views``      rebuilt from the fourth ECO round, 33 min
1bffb8d    00:33           ``make signoff``        stopped, since its record check would
                                                   fail on release 1.2's figures
72cd41b    01:23           ``make signoff``        SIGNOFF PASS, own checks and production
                                                   March pass, 58 min
=========  ==============  ======================  =========================================

Each advance rebuilt only the stages whose sources' content had changed, which the
content stamps decide, so its build is what a clone of 72cd41b would build. That claim
rests on the stamps, not on a run from an empty folder at 72cd41b, which was not made:
it would have taken about three and a half hours.

Its sign-off run gave::

   SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen, levels, faults

The lock check does not apply outside the working folder.

Against the working folder's build
----------------------------------

``cmp`` on every stage database, ``synth.v``, ``final.def``, ``final.v``, ``final.sdc``, the
netlists, both SDCs, the LEF and the six Liberty views: all equal, and the committed views
equal the clone's. The SPEF files differ only in their ``*DATE`` line. ``final.gds`` and
the diode stage's GDS files are equal record by record apart from their dates. Of the
106 figures of the clone's sign-off run and run 36's release run, 105 are equal and the
other is the RTL simulation's wall time.
