Run 20: supply current and static drop at every corner
======================================================

The static drop of both modes had been measured at the typical corner only: 0.47% in func
mode (run 14, the sign-off command's default corner) and 1.07% in shift mode
(``scripts/check_ir_shift.py``). This run repeats both at the slow and fast corners on
run 12's layout, and gives the current of each of the six taps of each rail. Nothing
was rebuilt, and every run used at most 4 threads.

Runs
----

The sign-off extraction of the final layout, for the shift script::

    signoff run signoff/barometer.toml --only parasitics -D layout=build/barometer/final -j 4 --out build/signoff/corner_parasitics

    PASS  parasitics   3 of 3 items passed, 223 s

Func mode needs the sign-off command at another corner. Its ``power.corner`` key is set
in a configuration for each corner (``signoff/analysis/power_fast.toml`` and
``power_slow.toml``), which includes the project's and adds nothing else. The command read it without complaint (``signoff validate``: "The
keys, types and limits are valid"), so no override was needed::

    include = "signoff/barometer.toml"

    [power]
    corner = "fast_1p32V_m40C"

::

    signoff run signoff/analysis/power_fast.toml --only power,ir -D layout=build/barometer/final -j 4 --out build/signoff/power_fast
    signoff run signoff/analysis/power_slow.toml --only power,ir -D layout=build/barometer/final -j 4 --out build/signoff/power_slow

Each simulates the workload on the final netlist again and extracts its own corner. The
first fast run read the bench as it was before run 17 (85.54 mW), so both corners were run
again with ``make power-corners``, after the bench change, and the typical corner comes
from the record run of the new bench figures (``build/signoff/record``). From the fast
run::

    total     82.64 mW on the run test=workload, mode func, corner fast_1p32V_m40C
    drop/VSS  0.41674 % (at most 1.6), 5.5 mV at delaybuf_4_clk (858, 771.509)
    drop/VDD  0.4553 % (at most 1.6), 6.01 mV at clkbuf_1_0_1_clk_group0_regs (766.997, 903.872)

The shift script gained three options, which leave ``make check-ir-shift`` as it was:
``--corner`` (``typ``, the default, ``fast`` or ``slow``) picks the kit's Liberty views and
the supply, ``--threads`` replaces the fixed 6, and ``--currents`` has the solver write
each segment's current and sums it for each tap. The kit has no fast SRAM view at -40 C,
so the fast corner reads the SRAMs' -55 C view. Each run took about 3 minutes::

    python3 scripts/check_ir_shift.py build/barometer/final.odb --sdc constraints/barometer_shift.sdc \
      --spef build/signoff/corner_parasitics/parasitics/fast_1p32V_m40C.spef --corner fast --threads 4 --currents \
      --out build/signoff/ir_shift_fast

    check_ir_shift: VDD: worst drop 11.78 mV (0.892% of 1.32 V, 1.116% at 1.25 times) at FILLER_312_1571 (765.6000, 1190.7000), limit 1.6%
    check_ir_shift: VSS: worst drop 13.86 mV (1.050% of 1.32 V, 1.312% at 1.25 times) at FILLER_270_0 (11.5200, 1028.1600), limit 1.6%
    check_ir_shift: PASS

The typical corner was run twice, with the flow's own extraction as ``make check-ir-shift``
reads it and with the sign-off typical extraction. Both gave 10.45 mV and 12.80 mV, the
figures of run 12, so the corners below differ only in their Liberty views, supply and
extraction.

Results
-------

Both modes pass at every corner against 1.6% at the peak, which is 2% at 1.25 times the
peak.

=====  =======  =========  ===========  ========  ========  =====================
Mode   Corner   Power      Current      VDD drop  VSS drop  Run
                           (each rail)
=====  =======  =========  ===========  ========  ========  =====================
func   slow     56.31 mW   52.14 mA     0.463%    0.424%    power_slow
func   typical  68.12 mW   56.77 mA     0.455%    0.416%    record
func   fast     82.64 mW   62.61 mA     0.455%    0.417%    power_fast
shift  slow     91.50 mW   84.72 mA     0.952%    1.133%    ir_shift_slow
shift  typical  105.43 mW  87.86 mA     0.887%    1.067%    ir_shift_typ
shift  fast     129.31 mW  97.96 mA     0.892%    1.050%    ir_shift_fast
=====  =======  =========  ===========  ========  ========  =====================

The fast corner draws the most current in both modes, 10% (func) and 11% (shift) above
typical, because each transition draws a charge that grows with the 1.32 V supply.
Leakage stays below 0.07 mW everywhere. The drop as a share of the supply moves little,
since the current follows the supply: func lies within 0.008 points. In shift the slow
corner is worst (1.133% on ``VSS``, 1.416% at 1.25 times), because half of its power is
the switching of net capacitance and the slow extraction scales that by 1.12, so its
current is only 3.6% below typical at a 10% lower supply. The sign-off figure at the
typical corner therefore stands for func mode, and understates shift mode by 0.066 points.

Current of each tap
-------------------

The sign-off command's IR reports give the current of each grid segment
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), not of each source. The func currents
below are the sums, for each source in ``power.sources``, of the segments that leave its
6 x 6 um box on TopMetal1 (``scripts/tap_currents.py``), taken from the record run's
``build/signoff/record/ir`` and from the two runs above. The shift currents come from ``check_ir_shift.py --currents``, which does the
same over its own 10 um feed boxes. In every run the six taps of a rail add up to the
power over the supply (56.77 mA at typical in func mode).

Taps are named by their edge and their place along it, west (one sixth), middle and east
(five sixths). The first shift runs fed the middle ``VDD`` taps from the TopMetal1 stripe
at x = 1062.8 um, while the sign-off configuration feeds them from the stripe at
x = 1113.2 um. Both stripes lie 25.2 um from the middle, and the script took the first one
that it found. It now takes the eastern stripe on a tie, so both analyses use the same
twelve taps, and the three shift runs were repeated (``build/signoff/ir_shift_CORNER``).
The ``VDD`` drop in shift mode rose by 0.012 to 0.032 points (typical 0.871% to 0.887%);
``VSS`` did not move. The figures in this record are those of the repeated runs.

============  =======  =======  =======  =======  =======  =======
Tap           func     func     func     shift    shift    shift
              slow     typical  fast     slow     typical  fast
============  =======  =======  =======  =======  =======  =======
VDD south W   9.07     9.88     10.91    16.47    17.13    19.20
VDD north W   8.61     9.40     10.41    12.83    13.37    15.06
VDD south M   9.48     10.34    11.39    14.68    15.17    16.72
VDD north M   10.99    11.99    13.19    15.54    16.04    17.63
VDD south E   7.14     7.74     8.53     11.32    11.72    13.08
VDD north E   6.84     7.42     8.17     13.88    14.43    16.26
VDD all six   52.13    56.77    62.60    84.71    87.86    97.94
VSS south W   8.78     9.57     10.57    15.08    15.68    17.61
VSS north W   8.72     9.52     10.54    12.72    13.26    14.96
VSS south M   9.22     10.05    11.07    14.59    15.07    16.60
VSS north M   11.06    12.06    13.27    16.28    16.80    18.44
VSS south E   7.19     7.80     8.59     11.61    12.02    13.41
VSS north E   7.16     7.76     8.55     14.44    15.01    16.91
VSS all six   52.14    56.77    62.60    84.72    87.85    97.94
============  =======  =======  =======  =======  =======  =======

Currents in mA. The largest is 18.44 mA, on the north middle ``VSS`` tap in shift mode at
the fast corner, at the peak itself.

Not run
-------

``make check-ir-shift`` was not run: in this working tree make would first rebuild ECO
round 3 and the final database (``make -n``), and run 12's build is kept as it is. Its
command line is unchanged, and the typical run above repeats it with ``--threads 4
--currents``. Both analyses give each layer one sheet resistance at all corners, so the
higher resistance of the metal at 125 C is not in the slow figures. The drop is static:
no dynamic or transient analysis was made, and the func activity leaves glitches out, as
the power check notes.
