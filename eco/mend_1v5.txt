# Last ECO of release 1.5 on its routed database (stage 5_7_mend)
# A resize is instance, master that the layout has, master to take; a spare
# cluster is "spare", its number and the point that it goes around, in um.
# flow/mend.tcl stops if a cell is missing or has another master, so the
# list applies only to the layout that it was written for (run 43's,
# rebuilt byte for byte from commit 583e6e7 at JOBS=8).
#
# Fast-corner func hold, core_if_addr[10] to u_icache_tag0.u_macro/A_ADDR[7]:
# -2.4 ps at sign-off. The path's last buffer becomes a delay cell. With
# sign-off's parasitics and the cell swapped in the session (replace_cell),
# hold reads +0.22 ns at the fast corner and the path's slow setup +0.66 ns.
place24137 sg13g2_buf_1 sg13g2_dlygate4sd3_1
#
# Slow-corner transition on net32548: a buf_1 drives 900 um of wire with
# ten loads, eight of them antenna diodes of stage 5_6_diodes; 1.297 ns at
# sign-off against the 1.263 ns limit. A buf_4 reads 0.37 ns at the slow
# corner in the same estimate, and the hold of its paths keeps 0.78 ns at
# the fast corner.
wire32565 sg13g2_buf_1 sg13g2_buf_4
#
# Spare cells: three buf_8 that the routing repair put in the empty rows
# under u_icache_data1.u_macro, at (12.7, 814.6), (113.0, 814.6) and
# (166.3, 814.6) um, lie 185.7 to 228.9 um from the nearest of the spare
# stage's 72 clusters, which it places from the cells of global placement.
# A 73rd cluster around (90, 800) um lies within 80 um of all three; the rows
# there hold no other cell.
spare 72 90 800
