# Split slice_failed from core_fault
# Release 1.4's synthesis kept one flop for core_fault and slice_failed, which
# were always equal there. The time-out sets core_fault alone, so the spare
# flop of cluster 32 takes slice_failed. Its next state is core_fault's old one
# (_76696_, an a21o) with its own output fed back, and it takes the two loads
# that read slice_failed: the first failing slice's update (_64873_) and the
# ring snapshot of S3 bit 8 (_70016_, result_snapshot[70]).
# Its clock comes from the nearest group 2 leaf with a free load (4 of 8), and
# its reset from the buffer that resets core_fault's flop.

net pass_timeout_slice_failed
net pass_timeout_slice_failed_hold
net pass_timeout_slice_failed_next

# Rebuild the next state as a21oi and an inverter
connect spare_32_a21oi A1 _28736_
connect spare_32_a21oi A2 pass_timeout_slice_failed
connect spare_32_a21oi B1 _28171_
connect spare_32_a21oi Y pass_timeout_slice_failed_hold
connect spare_32_inv_0 A pass_timeout_slice_failed_hold
connect spare_32_inv_0 Y pass_timeout_slice_failed_next

# Clock, reset and data of the spare flop
connect spare_32_flop D pass_timeout_slice_failed_next
connect spare_32_flop CLK clknet_leaf_101_clk_group2_regs
connect spare_32_flop RESET_B net26960
connect spare_32_flop Q pass_timeout_slice_failed

# Move the loads that read slice_failed
connect _64873_ A1 pass_timeout_slice_failed
connect _70016_ B pass_timeout_slice_failed

# Split the ring snapshot of core_fault from that of slice_failed
# The release also kept one snapshot flop and one ring copy for S1 bit 1
# (core_fault) and S3 bit 8 (slice_failed). result_snapshot[70] and
# result_copy[70] keep slice_failed with their loads. The spare flop of
# cluster 31 takes core_fault's snapshot and that of cluster 61 its ring copy,
# each with a spare multiplexer in place of the release's o21ai and nand2 pair,
# on the same enable trees (free branches net26572 and net26519), and S1 bit 1's
# read (_68692_) moves to the new copy. The snapshot has no reset in the RTL, so
# its flop is reset by the tie-high net of result_snapshot[70].

net pass_timeout_snapshot
net pass_timeout_snapshot_next
net pass_timeout_copy
net pass_timeout_copy_next

# Load core_fault into the snapshot while its enable is high
connect spare_31_mux2 A0 pass_timeout_snapshot
connect spare_31_mux2 A1 net13303
connect spare_31_mux2 S net26572
connect spare_31_mux2 X pass_timeout_snapshot_next
connect spare_31_flop D pass_timeout_snapshot_next
connect spare_31_flop CLK clknet_leaf_135_clk_group2_regs
connect spare_31_flop RESET_B net2222
connect spare_31_flop Q pass_timeout_snapshot

# Hold the ring copy while its enable is high, else take the snapshot
connect spare_61_mux2 A0 pass_timeout_snapshot
connect spare_61_mux2 A1 pass_timeout_copy
connect spare_61_mux2 S net26519
connect spare_61_mux2 X pass_timeout_copy_next
connect spare_61_flop D pass_timeout_copy_next
connect spare_61_flop CLK clknet_leaf_14_clk_ring
connect spare_61_flop RESET_B net27053
connect spare_61_flop Q pass_timeout_copy

# Move S1 bit 1's read to the new copy
connect _68692_ B pass_timeout_copy

# Give S3 bit 8's read its own gate
# In the release one NAND2 (_68692_) read the ring copy for both S1 bit 1 and
# S3 bit 8. It now reads core_fault's copy, and a spare NAND2 on the same
# enable (the root net _31819_) reads result_copy[70] for S3 bit 8 (_69321_).

net pass_timeout_results_bit

connect spare_32_nand2_0 A _31819_
connect spare_32_nand2_0 B u_config_ring.control_status\[1\]
connect spare_32_nand2_0 Y pass_timeout_results_bit
connect _69321_ A pass_timeout_results_bit
