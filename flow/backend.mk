# Clock tree, routing and finishing

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_repair.tcl
# Each SRAM pair is clocked this much ahead of the mean of the registers that feed it.
# The read paths out of the macros are the block's worst, while the address, enable and
# write-data paths into them had over 240 ps of setup slack on the placed database of
# run r18, so the lead is as large as the top of a stream's tree allows.
export SRAM_CLOCK_LEAD_PS = 30
# Clock slew repair after the tree (flow/clock_repair.tcl)
# The target leaves 15 ps of the SDC's 60 ps for the routed wires.
export CLOCK_SLEW_TARGET_PS = 45
# The ungated registers of clk are delayed until their late arrival at SS is this much
# after the gated mean (flow/clock_balance.tcl). Routed wires take about 11 ps from it
# (run r11), which leaves the ungated registers' narrow range inside the gated one.
export CLOCK_BALANCE_OFFSET_PS = 8
# Delay cells that the hold repair alone may use
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# A scan hop longer than this starts with a buffer (flow/scan_reorder.tcl)
export SCAN_HOP_BUFFER_UM = 30
# Timing repair after the tree runs in POST_CTS_TCL, once the port delays follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Global route
# The stage keeps the layer settings that the floorplan stored, so they are set again here.
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FASTROUTE_TCL)
# Clock slew repair on the global routes, which read within 3 ps of the routed slew
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_clock_repair.tcl
export CLOCK_GRT_SLEW_TARGET_PS = 52
export ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.3 M5 0.15 M6 0.15 M7 0.15
# Repair at global route
# Setup, hold and slew are closed here with the margins of flow/config.mk, so that the
# routed database needs little repair. The repair keeps 10% of the slew and capacitance
# limits free, since detailed routing adds wire.
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Detailed route
# The route stops after 20 iterations, and the nets that its last iteration leaves with a
# violation get new wires, at most twice (flow/route_residue.tcl). Run r13's route reached
# no violation at its 7th iteration; run r14's kept one M6 spacing from the 11th to the
# 64th and took 55 minutes longer than run r13's, and its post-route route, of 64
# iterations, cleared it at the 28th.
# The post-route and ECO routes keep 64 iterations and then route the residue the same way.
# In run r15 the main route's two residue rounds each ran the router over the whole die
# again (27 minutes each) and left the same marker, which the post-route route then
# cleared in 4 iterations, as run r14's had; so the main route now only reports what it
# leaves, and the post-route route, which always follows it, clears it.
export DETAILED_ROUTE_END_ITERATION = 20
export ROUTE_RESIDUE_ROUNDS = 2
export ROUTE_MAIN_RESIDUE_ROUNDS = 0
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_post.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_layer_rc.tcl

# Typical corner, read only for the clock slew figures
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Post-route repair
# The repair reads extracted wires for the nets that it leaves alone and no wires for
# the nets that it adds, so both margins cover a new net's wire delay.
export REPAIR_SETUP_MARGIN = 10
export REPAIR_HOLD_MARGIN = 10
# Percent of the Liberty slew and capacitance limits kept free by repair_design
export REPAIR_SLEW_MARGIN = 10
# Clock skew trim ahead of the repair (flow/clock_trim.tcl): every branch of the clock
# gets the latest branch's midpoint within the tolerance, and a leaf buffer whose earliest
# register lies more than the window ahead of the clock's latest register gets a delay
# cell. The window is in late arrival at SS with the SDC's clock derate, and sits below
# the 50 ps skew target by the drift that the route of the new nets may add.
export CLOCK_TRIM_CLOCK = clk
export CLOCK_TRIM_WINDOW_PS = 36
export CLOCK_TRIM_TOLERANCE_PS = 3
