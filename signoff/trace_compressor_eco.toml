include = "signoff/trace_compressor.limits.toml"
design = "design.json"
patience = 4

# The frozen 850 MHz results and those of the 880 MHz ECO rounds
# Keep the shared entries below in step with signoff/trace_compressor.toml.
[vars]
frozen = "build/flow/results/asap7/trace_compressor/base"
results = "build/flow/results/asap7/trace_compressor"
variant = "eco880"

# The frozen netlist stands as the synthesized one, so equiv proves each round equal to it, scan included.
[files]
synth = "$frozen/6_final.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "After netlist freeze the 880 MHz database is made by timing ECO rounds on the routed 850 MHz database, whose function, clock tree, macro placement and pins stay as they are (Requirements, Late change)."

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_880.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macro
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
# The frozen netlist already holds the chains, so equiv compares them as well.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low and leaves scan_in unread"

# Structure exceptions
[[allow]]
what = "constant_output"
names = ["atb_bytes"]
reason = "Every trace word is whole, so atb_bytes is tied to 15 (Interface, Words)."

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot"]
reason = "The AHB-Lite slave handles every beat as a single transfer, so HBURST and HPROT are accepted and ignored (Interface, Ports)."

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]"]
reason = "Only 32-bit accesses to word addresses are supported, and ahb_regs decodes the word address from ahb_addr[11:2]."

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "An address phase is taken on ahb_trans[1] alone, because SEQ and NONSEQ are handled alike and BUSY and IDLE are both ignored."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.first_stage"]
reason = "rst_n is taken as asynchronous to clk and enters only the two-stage reset_sync u_reset_core, whose output is the synchronous reset of the core."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_ahb.first_stage"]
reason = "hresetn is taken as asynchronous to hclk and enters only the two-stage reset_sync u_reset_ahb, whose output is the synchronous reset of the register file and of the hclk side of the status handshake."

# Enables into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.enable"]
to = ["u_config_sync.g_enable[*].u_sync.first_stage"]
reason = "Each CTRL.ENABLE bit crosses from hclk to clk through its own sync_cell pair in config_sync."

# Status handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.request"]
to = ["u_status_sync.u_request_sync.first_stage"]
reason = "The status request is a level from an hclk flop, held until the acknowledge is seen, and crosses to clk through the sync_cell pair u_request_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.acknowledge"]
to = ["u_status_sync.u_acknowledge_sync.first_stage"]
reason = "The status acknowledge is a level from a clk flop, which follows the synchronized request, and crosses to hclk through the sync_cell pair u_acknowledge_sync."

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.held_enable", "u_status_sync.held_busy", "u_status_sync.held_headers", "u_status_sync.held_drops"]
to = ["u_status_sync.copy_enable_seen", "u_status_sync.copy_busy", "u_status_sync.copy_headers", "u_status_sync.copy_drops"]
reason = "The clk side loads the status sample only while its acknowledge is low and raises the acknowledge at the same edge, so the sample holds until the fall of the request has crossed back. The hclk copy loads only when the acknowledge from u_acknowledge_sync is seen with the request still high."

# Configuration held under a running stream
[[crossing]]
scheme = "qualified"
from = ["u_ahb.win0_base", "u_ahb.win0_limit", "u_ahb.win1_base", "u_ahb.win1_limit", "u_ahb.win0_enable", "u_ahb.win1_enable", "u_ahb.id_value", "u_ahb.id_mask"]
to = ["g_stream[*].u_capture.window0_base", "g_stream[*].u_capture.window0_limit", "g_stream[*].u_capture.window1_base", "g_stream[*].u_capture.window1_limit", "g_stream[*].u_capture.window0_enable", "g_stream[*].u_capture.window1_enable", "g_stream[*].u_capture.match_value", "g_stream[*].u_capture.match_mask"]
reason = "The register file answers ERROR to a filter write while its stream runs, so the filter is stable from before the enable crosses until the stream stops. The capture stage copies it only in the first cycle of the stream's enable from config_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.trace_id", "u_ahb.sync_interval"]
to = ["u_config_sync.trace_id", "u_config_sync.sync_interval"]
reason = "The register file answers ERROR to a TRACE_ID or SYNC_INTERVAL write while any stream runs. config_sync loads its copies only while all eight synchronized enables are 0, so they hold from the first enable on."

# Run the workload at the 880 MHz period, so that its activity and power are those of this database
[power]
mode = "func"
workload = "test=workload +period_ns=1.13636"

# 880 MHz core clock
# The locked clock entry allows periods up to 850 MHz, so the ECO target stands here.
[[goal]]
figure = "period_ns"
max = 1.13637

# No round removes a cell of the frozen database
[[goal]]
figure = "cells_removed"
max = 0

# All rounds together touch at most 6% of the frozen cells
[[goal]]
figure = "eco_touched_percent"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / synth_cells"
max = 6.0
