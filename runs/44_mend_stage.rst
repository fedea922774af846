Run 44: a resize stage on run 43's routed database
===================================================

Run 43's layout of release 1.5 missed sign-off by 2.4 ps of fast-corner func hold on one
path and by 0.034 ns of slow-corner transition on one net. Both were read on the sign-off
command's extraction of that layout before any change.

Reading the misses
------------------

Hold, fast corner: ``core_if_addr[10]`` to ``u_icache_tag0.u_macro/A_ADDR[7]`` through
``input30057`` (``buf_1``), ``_59197_``, ``_59239_`` and ``place24137`` (``buf_1``, 42 fF
of wire to the macro pin). The input's budget starts at a register-file clock leaf
(1.058 ns) and the macro's clock arrives at 1.272 ns with a 0.226 ns hold time, so the
path needs 1.547 ns and had 1.545 ns. The same path keeps 1.19 ns of setup at the slow
corner.

Transition, slow corner: ``net32548``, driven by ``wire32565`` (``buf_1``, a buffer of the
routing repair), runs 900 um east from (552, 1125) um to ten loads, eight of them the
diode stage's ``ANTENNA_311`` to ``_318``; 0.20 pF of wire. All 11 pins over the limit
(1.288 to 1.297 ns) are on this net.

Both changes were tried in an OpenSTA session on run 43's ``final.odb`` with the sign-off
SPEF of each corner and ``replace_cell``:

==========================  ===========================  ===========================
``place24137`` as           fast hold at A_ADDR[7]       slow setup at A_ADDR[7]
==========================  ===========================  ===========================
``buf_1`` (run 43)          -0.00 ns                     +1.19 ns
``buf_2``                   -0.06 ns                     +1.48 ns
``dlygate4sd1_1``           +0.05 ns                     +1.09 ns
``dlygate4sd3_1``           +0.22 ns                     +0.66 ns
==========================  ===========================  ===========================

``wire32565`` as ``buf_4`` gives 0.33 ns at its output and 0.37 ns at ``ANTENNA_318/A``
(slow), and its paths keep 0.78 ns of fast hold; ``buf_8`` 0.17 ns. The stage took
``dlygate4sd3_1`` and ``buf_4``.

The stage
---------

``flow/mend.tcl`` (stage ``5_7_mend``, between the diode stage and the final stage, set
only by the patched flow through ``MEND_LIST = eco/mend_1v5.txt``) removes the fill,
swaps the masters, legalizes only the resized cells, reroutes their four nets, checks
antennas and fills again. ``place24137`` moved one row up (762.72, 1047.06 um);
``wire32565`` stayed. The router ended with 0 violations and the antenna check with 0
net and 0 pin violations. ``make patched-layout JOBS=8`` ran the stage, the final stage
and the views in 15 minutes (commit 697f78b).

Sign-off (``signoff run signoff/barometer_1v5.toml --record -j 8``, 31 min)::

   SIGNOFF PASS barometer_1v5: 30 passed; not applicable: frozen, levels, faults, record

================================  ======================  ======================
figure                            run 43                  run 44
================================  ======================  ======================
func hold, slow / typ / fast      +0.108 / +0.044 /       +0.107 / +0.045 /
                                  **-0.002 ns**           +0.006 ns
func setup, slow                  +0.156 ns               +0.155 ns
worst slow transition             **1.297 ns**            0.591 ns (limit of the
                                  (limit 1.263)           macro pin 0.595)
cell area                         900,091 um2             900,108 um2
================================  ======================  ======================

The fast hold's worst path is now ``core_if_req`` to ``u_icache_data0.u_macro/A_ADDR[4]``
(+0.006 ns), which the stage did not touch (+0.01 ns in run 43's session). The own checks
on this layout passed but ``check-spares`` (228.9 um, as in run 43); ``check-eco-scope``
passed with the change list, and ``check-eco-scope-fault`` failed as it must on a moved
cell and on a list that names another master.

This layout was not released: run 45 added a spare cluster to the same stage.
