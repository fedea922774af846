Run 41: the pass time-out as a metal-only ECO on release 1.4
=============================================================

``make eco-layout JOBS=8`` applied the change list to release 1.4's routed database, which
run 40 rebuilt byte-identical in the working folder and in the empty clone. Each attempt
was judged by ``signoff run signoff/pass_timeout.toml --record`` with the patched RTL's
synthesis as ``files.synth``. The term itself mapped and routed at the first attempt. The
attempts after it were needed because release 1.4's synthesis had merged registers that
the time-out makes different.

Attempts
--------

=======  ==============================================  ===================================================
attempt  change list                                     sign-off
=======  ==============================================  ===================================================
1        the term (15 gates and a ``buf_4``, clusters    equiv: ``first_fail_slice[7:0]`` and
         43, 38, 32) on core_fault's D pin               ``result_snapshot[70]`` differ, ``slice_failed``
                                                         has no partner; gatesim fails ``+test=ring``
2        and ``slice_failed`` on ``spare_32_flop``,      equiv: ``u_station_control.shift[1]`` differs,
         which takes the first failing slice's update    ``result_snapshot[15]`` and ``result_copy[15]``
         and S3 bit 8's snapshot                         have no partner; gatesim fails ``+test=ring``
3        and core_fault's snapshot and ring copy on      equiv: ``u_station_results.shift[8]`` differs,
         ``spare_31_flop`` and ``spare_61_flop``         rtl fails on the same point; gatesim fails
                                                         ``+test=ring``; the 25 other checks pass
4        and a spare NAND2 of its own for S3 bit 8's     equiv, rtl, gatesim, slack, frozen, DRC and LVS
         read, which shared one with S1 bit 1            pass; goals fails: ``cells_removed`` 1
=======  ==============================================  ===================================================

Each miss was a register of the patched synthesis with no partner, or a register whose
next state read the wrong one of two merged signals. In release 1.4 ``core_fault`` and
``slice_failed`` were always equal, so synthesis kept one flop, one ring snapshot and one
ring copy for both, and one NAND2 for both stations' reads. The time-out needs them apart,
and the specification's claim that the change adds no register holds only for the RTL.
``eco/pass_timeout_split.txt`` gives the reasons and the chosen nets (Barometer-OST
specification, Release 1.5 time-out).

Layout
------

Attempt 3's stage log::

   metal_eco: tie net spare_38_low_1 has no load left and is removed
   metal_eco: 131 nets rerouted: 62 from the list and 69 neighbours, 1 tie nets removed
   metal_eco: all 179084 cells as they were

Of the 131 nets, 23 are new, 12 are spare tie nets, and 48 are clock nets, most of them
register-file gated clocks that the router moved beside the new wires. The router ended
with no violation and ``check_antennas`` found none, so no layer change was needed for
antennas. ``make check-spares`` passed on the ECO layout and reported the spares in use.
The picture ``runs/barometer_pass_timeout.png`` marks the five clusters in use in orange.

``make check-masks`` compared the ECO GDS with release 1.4's layer by layer::

   masks to re-cut: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0,
     Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0,
     Via4.drawing 66/0, Metal5.drawing 67/0
   base layers changed: none
   compare_masks: PASS 9 metal and via masks differ

Metal1 changes only by the landing pads of new Via1 cuts on the spares' pins. Metal5 and
Via4 change because two new nets (``net13303``, core_fault's output, and the term's
``pass_timeout_9``) climb to Metal5. A trial that held the stage's signal layers to Metal2
to Metal4 stopped at once with DRT-0155 on the guides of a clock net that already used
Metal5, so the nine masks are the fewest that this router leaves on the routed database.
``make check-masks-fault`` saw an added Activ square fail the comparison (exit 1,
``Activ.drawing`` named).

Own checks on attempt 3's layout: utilization, spares, skew, hold share, scan, shift IR
drop, the reset and scan simulations and ``check_lef`` passed. The views, ``check_pg``,
the strict antenna reading and the production March were stopped when attempt 4 started.

Attempt 4
---------

::

   metal_eco: 134 nets rerouted: 65 from the list and 69 neighbours, 1 tie nets removed
   metal_eco: all 179084 cells as they were

The ECO uses 24 spares in clusters 31, 32, 38, 43 and 61 (``make check-spares`` reports
them in use), the mask list is the same nine layers, and no base layer differs.

The new paths, read in a scratch OpenSTA session on the ECO database with sign-off's
extraction of it and a 5% derate (not the sign-off check, which judges every path):

=============================================  =============  ===========  ============
endpoint                                       setup, slow    hold, slow   hold, fast
=============================================  =============  ===========  ============
``core_fault`` flop D (time-out term)          +3.191 ns      +1.059 ns    +0.381 ns
``spare_32_flop`` D (``slice_failed``)         +3.630 ns      +0.536 ns    +0.183 ns
``spare_31_flop`` D (core_fault's snapshot)    +5.430 ns      +0.691 ns    +0.228 ns
``spare_61_flop`` D (core_fault's ring copy)   +7.352 ns      +0.592 ns    +0.196 ns
S3 bit 8 station shift D                       +21.288 ns     +0.660 ns    +0.131 ns
S1 bit 1 station shift D                       +21.469 ns     +0.360 ns    +0.063 ns
=============================================  =============  ===========  ============

Result
------

Attempt 4's sign-off run (``--record``)::

   PASS  equiv        6 of 6 items passed, 121 s
   PASS  frozen       6 of 6 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  rtl          6 of 6 items passed, 923 s
   PASS  drc          3 of 3 items passed, 1638 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail cells_removed: 1 (at most 0)
   SIGNOFF FAIL pass_timeout (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

``frozen`` passed with ``base_layers``, ``pins``, ``outline``, ``ports`` and
``clock_tree`` (three spare flops excepted as new sinks), and gave cells_added 0,
cells_resized 0, cells_moved 0, nets_rerouted 135 and cells_removed 1. The removed cell is
the tie cell ``spare_38_tie_1``: the stage took its net away once all eight of its pins
had gone into use, and the cell, still in place with its base layers unchanged, then
counts as removed from the netlist. The fix for the next attempt is to leave that net in
place with its driver alone. The miss stands in ``signoff/pending``.

Slack against release 1.4 (run 40), in ns:

=====================  ========================  ========================
check                  release 1.4               attempt 4
=====================  ========================  ========================
func setup, slow       +0.14733                  +0.14754
func hold, slow        +0.21583                  +0.21444
func hold, typ / fast  +0.10809 / +0.03593       +0.10751 / +0.03599
shift setup, slow      +3.68168                  +3.68151
shift hold, fast       +0.06200                  +0.06195
=====================  ========================  ========================

No slack moved by more than 2 ps. Func power at the workload window is 64.01 mW, against
63.99 mW. The run wrote the ECO's 17 figures to ``runs/signoff.csv``. Not run on this
layout yet: the ``--release`` run, the views' commit, ``make production-march``, ``make
replay-compare``, ``make trial-top``, ``make power-corners`` and the strict antenna
reading, and a ``make signoff`` from an empty clone of the release commit. Own checks that
passed on it: utilization, spares, skew, hold share, scan, shift IR drop, the reset and
scan simulations, ``check_lef``, ``check_views`` (every arc within 5 ps) and
``check_pg``.
