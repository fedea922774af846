# Barometer-OST release 1.5 sign-off configuration
include = "signoff/barometer.limits.toml"
design = "build/barometer_1v5/design.json"
patience = 4.0

# The patched sources' layout; the timing ECO reads the parasitics that
# sign-off extracts from the routed database before it (-D layout=...)
[vars]
layout = "build/barometer_1v5/barometer/final"

[files]
synth = "build/barometer_1v5/barometer/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/barometer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barometer_shift.sdc"]

# The transition limit of every net, which both modes' SDCs set
# (specification, Timing targets)
[timing]
max_slew_ns = 1.263

# Port budgets in the modes that the specification leaves open
# In functional mode the scan pins carry no data; they keep the core port
# budget so that they stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_phase"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
modes = ["func"]

# In shift mode the functional ports carry no data. They keep 10 ns outside
# against shift_clk0, which every group meets in one period with no exception.
[[timing.port]]
name = ["core_*", "ahb_*", "ring_*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
modes = ["shift"]

# Macro models with the bench's fault injection
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops before placement and the chains are stitched after it, so functional mode holds the scan controls low"

# Power: the workload window with every engine mid-slice and a refill running
# The typical corner, the default, is kept: the drop's share of the supply
# moves by under 0.02 points at the slow and fast corners in this mode
# (specification, Supply current and static drop).
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
# Six taps a rail from the chip's TopMetal2 straps: on the TopMetal1 stripe
# nearest one sixth, one half and five sixths of the width, at both long edges
sources.VDD = [["TopMetal1", 357.2, 12.34], ["TopMetal1", 357.2, 1344.68], ["TopMetal1", 1113.2, 12.34], ["TopMetal1", 1113.2, 1345.09], ["TopMetal1", 1818.8, 12.34], ["TopMetal1", 1818.8, 1344.68]]
sources.VSS = [["TopMetal1", 382.4, 12.34], ["TopMetal1", 382.4, 1344.68], ["TopMetal1", 1088.0, 11.93], ["TopMetal1", 1088.0, 1344.68], ["TopMetal1", 1793.6, 11.93], ["TopMetal1", 1793.6, 1344.68]]

# Lockup latches between scan groups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes from one scan group to the next through a lockup latch on the source group's clock"

# AHB-Lite fields that this master never varies
[[allow]]
what = "constant_output"
names = ["ahb_hburst[1]", "ahb_hburst[2]", "ahb_hmastlock", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hsize[2]"]
reason = "the master issues only SINGLE and INCR bursts of at most a word, never locks the bus, and marks every access privileged and not bufferable"

# Resets
# The bus master latches its own reset request asynchronously. A two-flop
# synchronizer samples it before the master resets, so that a transfer in
# progress can end first, and one flop samples it to stop new transfers.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ahb_master.reset_request"]
modes = ["func"]
reason = "latched reset request of the bus master. A two-flop synchronizer samples it before the master resets. One flop, request_block (bus_clear$_DFF_P_ in the netlist), also samples it and from the next clk edge blocks new address phases and clears the caches' bus requests; it can go metastable when rst_n falls close to a clk edge, and its paths leave it at least 4.57 ns of the 8.333 ns period to resolve before any of its 77 loads samples it (slow corner, run 43). Either resolved value is one that the interface allows, since a fall that close to an edge may miss that edge, and the next edge samples the held latch"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-flop synchronizers in their own domain; the ring reset also releases the core side of the result handshake through a two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronized resets and the bus master's reset request inactive in shift mode"

# Ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.u_update_synchronizer.data_in", "u_config_ring.u_update_acknowledge_synchronizer.data_in", "u_config_ring.configuration_wanted", "u_config_ring.result_request", "u_config_ring.result_acknowledge"]
reason = "four-phase request and acknowledge handshakes between the ring and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.transfer_cache", "u_config_ring.transfer_control", "u_config_ring.transfer_table", "u_config_ring.update_commands", "u_config_ring.result_snapshot"]
reason = "held data, loaded only while its handshake is idle and taken by the other domain after the synchronized request"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls that the tester holds steady in each mode; scan_clk samples them only to start the divider"

# Hand-off views, committed and rebuilt by make patched-layout
[[rebuilt]]
committed = "views/barometer_1v5/barometer.lef"
built = "build/barometer_1v5/barometer/views/barometer.lef"

[[rebuilt]]
committed = "views/barometer_1v5/barometer_*.lib"
built = "build/barometer_1v5/barometer/views/barometer_*.lib"
