Run 34: make signoff from a clean clone of release 1.2
======================================================

``make signoff JOBS=8`` ran in a fresh clone of the release commit 412aa84, with an empty
``HOME`` and an empty build folder, beside the working folder's build of run 33. It started
at 15:30 and exited with status 0 after 12,518 s (3 h 29 min; peak memory 5.9 GB), on
cores shared with run 33 and its release run.

Sign-off result::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS barometer: 30 passed; not applicable: lock, frozen, levels, faults

(five of the 30 lines shown). The lock check is not applicable outside the working folder,
where the specification's limits are not beside the project; run 33's release run in the
working folder passed it.

Every own check passed (utilization, skew, hold share, scan chains and groups, shift IR
drop, reset and scan simulations, ``check_lef``, ``check_views``, ``check_pg``,
``check_eco_scope`` and the strict antenna reading), and ``make production-march``
passed its fault-free run, its fault run (12 of 12 injected faults reported) and the slow
and fast SDF runs.

Comparison with the working folder
----------------------------------

The clone's build was compared with run 33's (``cmp``, and a record-by-record GDS
comparison that skips the dates in the library and structure headers, a scratch script
outside the repository):

- ``synth.v``, every stage database from ``2_1_outline.odb`` to ``5_eco3.odb``,
  ``5_6_diodes.odb``, the diode stage's ``5_eco3.def``, ``gates.json`` and ``sinks.txt``,
  ``final.odb``, ``final.def``, ``final.v`` and ``final.sdc`` are byte-identical; so are
  the views ``barometer.lef``, ``barometer.v``, ``barometer_pg.v``, both modes' SDC and
  the six Liberty views.
- ``final.spef`` and the three view SPEF files differ only in their ``*DATE`` line.
- The GDS of the third ECO round has 7,767,260 records in both builds, and ``final.gds``
  and the view GDS 7,767,612 each, equal apart from dates.
- The LEF and the six Liberty views equal the ones committed in ``views/`` at 412aa84, and
  ``flow/picture.py`` on the clone's ``final.odb`` draws a picture byte-identical to
  ``runs/barometer_final.png``.
- Of the 106 figures of the clone's sign-off report and of run 33's release run, 105 are
  equal. The other is the wall time of the RTL simulation (7.5 s and 7.8 s). The slacks
  are therefore run 33's at every mode and corner.
