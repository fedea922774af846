Run 40: make signoff from an empty clone of release 1.4
=======================================================

``make signoff JOBS=8`` ran in a fresh clone of the release commit 52d1ea3, with an empty
build folder under ``/var/cache``, ``HOME`` set to an empty folder and no other variable
of the session's environment but the tool paths. It exited with status 0 after 11,574 s
(3 h 13 min; peak memory 6.1 GB). The working folder rebuilt the same flow inputs beside
it, at the same thread count and at a lower priority, in 3 h 17 min, because the build of
run 38 did not survive the change of machine. That second build serves as run 38's
stand-in below.

Sign-off result of the clone::

   PASS  slack        42 of 42 items passed, 105 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS barometer: 31 passed; not applicable: frozen, levels, faults

The clone lies beside the specification's limits, so the lock check applied and passed.
Every own check passed: utilization, spares, skew, hold share, scan, shift IR drop, the
reset and scan simulations, ``check_lef``, ``check_views`` (every arc within 5 ps),
``check_pg``, ``check_eco_scope`` and the strict antenna reading (0 markers). ``make
production-march`` passed its fault-free run, its fault run and the slow and fast SDF
runs.

Comparison
----------

The clone's build folder was compared with the working folder's file by file (``cmp``, and
a record-by-record GDS reading that skips the dates of the library and structure headers,
a scratch script outside the repository):

- ``synth.v`` and every stage database from ``2_1_outline.odb`` to ``5_6_diodes.odb`` but
  one, ``final.odb``, ``final.def``, ``final.v``, ``final.sdc``, the diode stage's DEF,
  ``gates.json`` and ``sinks.txt``, and the views ``barometer.lef``, ``barometer.v``, both
  SDCs and the six Liberty views are byte-identical, 104 files in all.
- ``final.gds``, the view GDS and the diode stage's GDS have 7,872,075, 7,872,075 and
  7,871,435 records, equal apart from dates. Every SPEF file differs only in its
  ``*DATE`` line.
- ``3_place.odb`` differs in three bytes, in the record of a net of
  ``u_config_ring.result_snapshot``. The scan stage reads that database, and its output
  ``3_5_scan.odb`` is byte-identical in both builds, as is every later database. The
  bytes lie in a field that the next stage does not carry. Which field it is was not
  found.
- The committed LEF and six Liberty views equal the built ones (``rebuilt`` passed).
- Of the 106 figures in the two sign-off reports, 105 are equal. The other is the wall
  time of the RTL simulation (5.0 s and 5.1 s).

Against the figures recorded by run 38 in ``runs/signoff.csv``, the 17 rows are equal
where the file keeps full precision. Cell area, core area, power and wire length are
kept rounded and agree to that rounding. Every slack of the report equals the figure
that run 38 gives, except one: shift setup at the slow corner reads +3.682 ns in both
builds, where run 38's record and the README gave +3.798 ns. Func setup (+0.147 ns),
func hold (+0.216 / +0.108 / +0.036 ns), shift hold and the typical and fast shift
setup are equal to the picosecond. Run 38's report was lost with its machine, so the
origin of its +3.798 ns could not be read. The figure lies 1 ns inside the record
check's bound and far from the limit, and the documents now give +3.682 ns from this
run.

Result
------

Release 1.4 (commit 52d1ea3) rebuilds from an empty clone to the same final layout,
netlist and views as the working folder, and gives SIGNOFF PASS. The clone's build is
kept (``/var/cache/barometer/r14clone_build``) as the start of the pass time-out ECO.
Release 1.3 still has no run from an empty folder (run 37 was advanced in a clone with
its build kept).
