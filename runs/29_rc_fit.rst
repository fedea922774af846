Run 29: the flow's wire figures fitted to the sign-off extraction
=================================================================

Inputs: release 1.1's first routed database (``5_route.odb`` of commit ba2bc22, before the
timing ECO) and the sign-off command's extraction of it at the three corners (the files
that the first ECO round reads). Both were kept from run 28's clean build.

Commands (8 threads)::

    make rc-fit RC_FIT_DB=.../5_route.odb RC_FIT_SPEF=.../parasitics \
      RC_FIT_NOTE="release 1.1's first routed database (commit ba2bc22, before the timing ECO) and the sign-off command's extraction of it"
    make rc-compare RC_FIT_DB=.../5_route.odb RC_FIT_SPEF=.../parasitics

``rc-fit`` took 49 s (``flow/rc_lengths.tcl`` and ``scripts/fit_rc.py``) and wrote
``flow/rc.tcl``. ``rc-compare`` ran seven sessions, four at a time, in about 5 minutes.

The fit, slow corner
--------------------

The first block is the fit on the routed wires' own lengths, which is kept for the
record and not applied; the other two are the figures that the flow applies::

    corner slow: slow_1p08V_125C.spef
      nets fitted 57967 (2229 clock nets), without a D_NET 0
      routed wires (for the record, not applied):
      capacitance: extracted 746.7 pF, estimated 732.9 pF (-1.85%); largest tenth of nets: median error 9.0%, 90th percentile 22.9%
      resistance: extracted 10260.0 kohm, estimated 10262.0 kohm (+0.02%); largest tenth of nets: median error 0.1%, 90th percentile 0.3%
        Metal1: 0.0000 fF/um, 0.0000 ohm/um, 0.0 mm routed
        Metal2: 0.1591 fF/um, 0.4374 ohm/um, 765.9 mm routed
        Metal3: 0.1855 fF/um, 0.4411 ohm/um, 1451.8 mm routed
        Metal4: 0.1907 fF/um, 0.4366 ohm/um, 840.4 mm routed
        Metal5: 0.2073 fF/um, 0.4396 ohm/um, 875.5 mm routed
        Via1: 20.09 ohm a cut, 192073 cut-weighted vias
        Via2: 20.07 ohm a cut, 184530 cut-weighted vias
        Via3: 20.05 ohm a cut, 32077 cut-weighted vias
        Via4: 20.10 ohm a cut, 16387 cut-weighted vias
      global route estimates (set_layer_rc):
      capacitance: extracted 746.7 pF, estimated 765.9 pF (+2.58%); largest tenth of nets: median error 9.5%, 90th percentile 23.3%
      resistance: extracted 10260.0 kohm, estimated 10640.3 kohm (+3.71%); largest tenth of nets: median error 6.4%, 90th percentile 17.2%
        Metal2: 0.1173 fF/um, 0.7426 ohm/um, 1392.0 mm estimated (1.817 of routed)
        Metal3: 0.1790 fF/um, 0.5490 ohm/um, 1447.6 mm estimated (0.997 of routed)
        Metal4: 0.1902 fF/um, 0.4731 ohm/um, 848.4 mm estimated (1.010 of routed)
        Metal5: 0.2065 fF/um, 0.5331 ohm/um, 882.1 mm estimated (1.008 of routed)
        Via1: 14.35 ohm a via, 369439 vias estimated
        Via2: 14.08 ohm a via, 136402 vias estimated
        Via3: 15.68 ohm a via, 31289 vias estimated
        Via4: 18.44 ohm a via, 12415 vias estimated
      placement estimates (set_wire_rc):
        signal nets: 0.2062 fF/um, 1.3904 ohm/um, 3380.7 mm of Steiner tree (0.954 of routed)
        signal capacitance: extracted 675.7 pF, estimated 697.0 pF (+3.16%); largest tenth of nets: median error 10.8%, 90th percentile 28.7%
        signal resistance: extracted 9434.6 kohm, estimated 4700.5 kohm (-50.18%); largest tenth of nets: median error 55.1%, 90th percentile 76.0%
        clock nets: 0.1846 fF/um, 1.7578 ohm/um, 384.2 mm of Steiner tree (0.987 of routed)
        clock capacitance: extracted 71.0 pF, estimated 70.9 pF (-0.14%); largest tenth of nets: median error 8.7%, 90th percentile 20.4%
        clock resistance: extracted 825.4 kohm, estimated 675.3 kohm (-18.19%); largest tenth of nets: median error 13.9%, 90th percentile 33.5%

The typical and fast corners have the same lengths and resistances and their
capacitances scaled by 1/1.12 and 0.88/1.12, as the sign-off extraction's capacitance
units are.

Timing on the one database, func mode, slow corner
--------------------------------------------------

Cases are Liberty (kit: the kit's revision 0.1.4; flow: the platform's revision 0.1.3,
which the sign-off command reads), wire figures (platform: the platform's
``setRC.tcl``, release 1.1's; fit: ``flow/rc.tcl``) and parasitics. The reference is the
sign-off extraction read by the flow's Liberty; its -0.702 ns is the sign-off command's
own figure for this database (``eco1_parasitics``, ``sta.tsv``). The parasitics are
estimated or read before the constraints, so that the port budgets count from the mean
clock arrival on them, as in the sign-off command. Mean and spread are over the
endpoints that a case and the reference both list among their 5,000 worst per group::

    reference: rc_compare: 5_route.odb flow Liberty, rc.tcl, slow_1p08V_125C.spef: WNS -0.702 ns, TNS -38.0 ns
    case                          WNS      TNS  WNS - ref  endpoints     mean   spread
    kit-platform-placement     -0.748    -10.7     -0.046       8240    0.090    0.312
    kit-platform-global_route   -0.607    -13.6      0.095       8289   -0.020    0.275
    flow-platform-placement    -0.673     -7.8      0.029       8225    0.203    0.349
    flow-platform-global_route   -0.543    -10.2      0.159       8286    0.093    0.285
    flow-fit-placement         -0.838    -14.3     -0.136       8214   -0.138    0.303
    flow-fit-global_route      -0.874    -12.1     -0.172       8242   -0.008    0.203
    flow-fit-signoff           -0.702    -38.0      0.000       8437    0.000    0.000

Release 1.1's figures at global route carried no bias (-0.020 ns at the endpoints), but
only because the kit's Liberty, 0.125 ns slower on the worst path (-0.827 against
-0.702 ns on the sign-off extraction, one session each), cancelled the platform's light
wires: the same estimates with the sign-off command's Liberty read 0.093 ns optimistic.
With both fixed the global route estimates carry 8 ps of bias and a spread a quarter
narrower (0.203 against 0.275 ns). Their worst slack reads 0.172 ns below sign-off's,
since the worst of 8,000 endpoints with a 0.2 ns spread is a pessimistic one: the
aim of 0.1 ns on the worst slack is not met. The placement estimates read 0.14 ns
pessimistic on average.

Where release 1.1's 0.5 ns came from
------------------------------------

Release 1.1's global route stage read -0.169 ns after its repair, and the sign-off
command -0.702 ns on the routed database. The same global route estimates (kit Liberty,
platform figures, a fresh global route each) on the stage databases of run 28's build:

=====================  =========
database               func WNS
=====================  =========
``5_1_grt.odb``        -0.213 ns
``5_2_shift.odb``      -0.628 ns
``5_route.odb``        -0.607 ns
=====================  =========

The shift-mode hold repair between them (``route.tcl``, step ``shift``) sees no func
path. It inserted three hold buffers, and one of them, ``hold30854``
(``sg13g2_dlygate4sd3_1``, 0.608 ns at the slow corner), sits right after the
``core_if_req`` port. The same estimates give the path from ``core_if_req`` to
``u_icache_data0``'s ``A_WEN`` +0.034 ns on ``5_1_grt.odb`` and -0.628 ns on
``5_2_shift.odb`` (one ``report_checks`` each): 0.608 ns of the 0.662 ns is that cell,
and 25 ps the clock arrivals at the two ends. Detailed routing and the flow's parasitics account for the rest of the
0.5 ns. The timing ECO rounds repair func setup on the sign-off extraction after it.
