# Aulla-FTM sign-off of the flat block, common to the 1.0 GHz and 1.1 GHz configurations

# The final database: 6_final after routing, or 6_eco after an ECO round
[vars]
final = "6_final"

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/$final.odb"
gds = "build/flow/$final.gds"

# Port budgets beyond the functional limits. Shift keeps the functional
# budgets, and the scan pins get a north-edge budget in func and most of the
# 10 ns shift cycle for the tester's pads and wiring.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sw_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "pass_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "time_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
gated_by = ["u_reset_sync.stage2", "u_reset_sync.hold"]
reason = "rst_n is asynchronous at the pin and reaches the core only through its two-stage synchronizer, whose second stage is held low by the synchronizer's own hold count until the core has been in reset for 24 edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so in test the pin drives every core reset directly"

# Bridge request, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle"]
reason = "request toggle of the AHB bridge, taken by a two-stage synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.payload_write", "u_bridge.payload_addr", "u_bridge.payload_wdata"]
reason = "request payload, held from the toggle until the acknowledge returns and loaded on clk only when the synchronized toggle starts an operation"

# Bridge response, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_toggle"]
reason = "acknowledge toggle of the AHB bridge, taken by a two-stage synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
reason = "response, loaded no later than its acknowledge toggle and taken on hclk only once the synchronized toggle shows the request done"

# STATUS, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
reason = "core reset state for STATUS.CORE_RESET, which the hclk side also uses to refuse core accesses"

[[crossing]]
scheme = "synchroniser"
from = ["u_port0.u_bank_access.ready", "u_port1.u_bank_access.ready"]
reason = "clear sweep finished, for STATUS.READY"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells a transfer from IDLE and BUSY by HTRANS[1] alone, so NONSEQ and SEQ are served alike"


# Egress outputs held between beats (the output registers' clock gates), which
# the top-level bench does not check: sign-off's mutant 96 (stage_valid[7] stuck
# at 1 in the egress output register's enable) survived it. The tag run is the
# one whose idle cycles follow tagged beats; with the workload run alone the
# mutant still survived.
[[extra_bench]]
top = "aulla_ftm_hold_tb"
files = ["tb/aulla_ftm_tb.sv", "tests/egress_hold_tb.sv"]
plusargs = ["+test=tags"]

[power]
workload = "test=workload"

[routing]
top_supply_layer = "M9"
