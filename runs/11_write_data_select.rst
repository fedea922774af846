Write data selected after its logic (rejected)
=============================================

Run 10's routed sign-off missed setup by 1.032 ns from engine 0's registered grant
through its write data to the data-cache ``A_DIN`` pins. In the RTL the grant selects
the address, read age and copy registers first, and the write data is formed behind
those selects. This run tried the other order: the write data was formed from the
granted and the refused register sets side by side, and the grant selected between
the two results as the last gate before the long wire to the macros. Both results
were kept as nets so that synthesis could not fold the select back into the logic.

A Yosys equivalence run of the old and new engine (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``) proved all 1,498 equivalence points, and the sign-off bench passed on
the new RTL with the same figures (``pass_cycles`` 206,281, ``word_idle_cycles`` 14).

Both RTL versions were then taken through placement, the clock tree and global routing
with repair on this machine, side by side, with the same scripts (run 12's stages up to
global routing for the current RTL).

=================================  ============  ============
figure                             current RTL   select last
=================================  ============  ============
cells, buffers aside               40,261        41,276
cell area after synthesis, um2     693,892       706,863
func setup WNS, placed             +0.016 ns     +0.002 ns
global route, before repair        -0.62 ns      -1.10 ns
global route, after repair         -0.169 ns     -0.090 ns
worst data-cache ``A_DIN`` slack   +0.33 ns      +0.20 ns
=================================  ============  ============

The worst data-cache write-data pin came out 0.13 ns worse with the select last, and the
change cost about 1,000 cells. The gain of 0.08 ns in the worst slack lies within what a
new placement moves. At global route the worst paths of both versions run from the
core ports to macro address and enable pins through hold delay cells, not through the
engine. The change was not taken, and the routed write-data paths are left to the timing
ECO on the extracted layout.
