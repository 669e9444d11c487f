# Layout settings of the mmu level

# Floorplan
# Outline frozen at RTL freeze; the specification's floorplan section derives it
set die_size {3145.94 2516.00}
set core_margin 10.0
set port_band_width 640.0
# Room kept between the port slots and the macro rows
set port_slot_margin 40.0
set macro_halo 10.0
set short_row_limit 14.0
set site_width 0.46
set row_height 2.72

# Band heights below, in the macro rows and channels, are shares of what the
# macro rows leave of the core height, from south to north.
set band_shares {
    south_channel 50
    spine 930
    middle_channel 150
    north_band 130
}

# Macro top edges sit 0.8 um above a multiple of 6.9 um, where SRAM columns
# on sky130 are known to route cleanly.
set macro_grid_step 6.9
set macro_grid_offset 0.8

# Orientation of the two TLB rows from south to north, and of the north row
set tlb_row_orients {MX R0}
set north_row_orient R0
# Channels at the ends of rows 1 and 2, and shares of the rest between
# their macros; row 2's wide centre channel carries the walk unit's and the
# register file's wires to the spine. Its ends are narrower, since no pin
# lies beside them: 25 um leaves rows of 15 um beside the halos.
set tlb_edge_gaps {40.0 25.0}
set tlb_gap_shares {{1 1 1 0} {2 7 2 0}}
set north_gap 40.0
set north_centre_gap 300.0

# Soft blockages over the channels between macros of a row, from both ends;
# half the macro height or more covers the whole channel
set mouth_depth 210.0

# Instances of each unit, as the flat netlist names them
set port_pattern {u_port_%d.*}
set spine_patterns {u_lookup_core.u_arbiter.* u_lookup_core.u_store.* u_lookup_core.u_fill.* u_lookup_core.u_sequencer.*
    u_lookup_core.u_wait_sets.* u_lookup_core.u_pipe_a.* u_lookup_core.u_pipe_b.*}
set spine_own_cells u_lookup_core

# Pins
set side_pin_layer met3
set north_pin_layer met2
set pin_length 2.0
set port_fields {req_valid req_ready req_ipa req_partition req_stream req_write rsp_valid rsp_ready rsp_pa rsp_perm rsp_fault rsp_fault_kind rsp_fault_level}

# North edge, west to east: scan chains by number, other ports by name
set north_groups {
    {scan 0 15}
    {ports axi_ar*}
    {ports axi_r*}
    {scan 32 46}
    {ports clk rst_n test_mode scan_en}
    {ports reg_clk reg_rst_n}
    {ports reg_*}
    {ports irq*}
    {scan 47 47}
    {scan 16 31}
}

# Routing
set signal_layers met1-met4
set clock_layers met3-met4

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 13.57
set strap5_width 3.2
set strap5_pitch 180.0
set strap5_die_offset 90.0

# Scan
set scan_chains 48
set scan_chains_per_port 2
set scan_middle_chains 15
set scan_chain_limit 1000
set scan_strip_height 27.2
set sync_first_stage_patterns {*_sync.stage*}
set scan_out_buffer sky130_fd_sc_hd__buf_2

# Placement
# The spine holds cells on about a quarter of its area. A low target density
# spreads the valid and owner store over it, which thins out its wiring.
set place_density 0.30
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set place_seed 1
# Cells kept a site clear of their neighbours: tie cells, and and2_0,
# whose poly came too close to an o21ai_0 abutting it on the left (npc.2)
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Spare cells
# Each region gets its cells around the centroid of the instances that its
# pattern names, each with a tie cell of its own. The counts are derived in
# the specification's ECO readiness section. The flops have an asynchronous
# reset, like the registers beside them that the two ECOs extend.
set spare_regions {
    arbiter {u_lookup_core.u_arbiter.*}
    faults {u_walk_unit.u_fault_queues.*}
}
set spare_counts {
    arbiter {
        sky130_fd_sc_hd__dfrtp_1 8
        sky130_fd_sc_hd__mux2_1 4
        sky130_fd_sc_hd__a21o_1 4
        sky130_fd_sc_hd__nor4_1 4
        sky130_fd_sc_hd__nand4_1 4
    }
    faults {
        sky130_fd_sc_hd__dfrtp_1 8
        sky130_fd_sc_hd__mux2_1 4
        sky130_fd_sc_hd__a21o_1 8
        sky130_fd_sc_hd__nor4_1 4
        sky130_fd_sc_hd__nand4_1 4
    }
}
set spare_tie_cell sky130_fd_sc_hd__conb_1
# Tie cell of the constants, and the room between a constant load and its
# own tie cell, in um
set tie_cell sky130_fd_sc_hd__conb_1
set tie_separation 2.0
set spare_columns 4
set spare_column_pitch 14.0

# Reset tree
# Four levels of quarters give 256 parts of about 16 reset pins. As in the
# clock tree below, a part is split into leaves within reset_leaf_span, each
# leaf buffer in the middle of its pins, and the leaves are shared out in
# clusters among copies of the last level's buffer. A tree wire longer than
# reset_repeat_span um gets repeaters along its way. The tree's nets are
# signal nets, routed on any layer: on layout run 49 leaf buffers that stood
# at their parent's node drove stars of up to 0.44 pF, and the wire from the
# test-mode reset multiplexer to the root ran 1,257 um, with slews up to
# 1.5 ns at ss.
set reset_buffer_cell sky130_fd_sc_hd__buf_12
set reset_tree_levels 4
set reset_leaf_span 200.0
set reset_cluster_span 300.0
set reset_repeat_span 300.0

# Clock tree
# A buffer at the clk pin drives the wire to the die centre, or to the
# nearest edge of the macro halo that covers it, where the first of five
# levels of quarters stands. They give 1,024 parts of about 14 registers
# each, every leaf six buffers from the pin. A part whose registers spread
# over more than clock_leaf_span um (half the perimeter of their box) is
# split by place, each piece with a leaf buffer of its own in its middle.
# A buffer of the last level drives the leaves within clock_cluster_span of
# each other, and copies of it beside it drive the other clusters: on
# layout run 50 one such buffer drove twelve leaves over 1,205 um and took
# 0.94 ns at ss where others took 0.45 ns. Behind a clock gate a buffer
# beside it drives leaf buffers of at most clock_leaf_limit registers each,
# within the same spans. The gates get drivers of their own at the third
# level (clock_gate_depth levels above the leaves), each for at most
# clock_gate_group gates within clock_gate_span, standing beside the level's
# buffers. Standing among their gates, they had loaded the level's net with
# a star of wires up to 1.8 mm across (0.88 ns at ss on run 50).
set clock_buffer_cell sky130_fd_sc_hd__clkbuf_16
# The leaf buffers behind a gate; with clkbuf_8 standing at the gate, the
# routed wires to their registers of layout run 42 gave 4,328 register
# clock pins a slew over 150 ps at typical.
set clock_gated_buffer_cell sky130_fd_sc_hd__clkbuf_16
set clock_tree_levels 5
set clock_leaf_limit 16
set clock_leaf_span 200.0
set clock_cluster_span 300.0
set clock_gate_group 8
set clock_gate_span 400.0
set clock_gate_depth 4
# Delay cells even out the branches of the fourth level (256 of the tree,
# and the gates' drivers, whose branches end higher up), longest first, by their delay at the slow
# corner into a clock buffer. At the third level, the fourth-level branches
# below one buffer spread by up to 0.4 ns, where their leaves were split.
set clock_balance_level 4
# The delays are those that the cells showed in layout run 41's tree.
set clock_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.40
    sky130_fd_sc_hd__clkbuf_2 0.19
}
set clock_balance_step 0.12
set clock_balance_rounds 3
set clock_routed_rounds 2
# The branches are timed by their latest register, so a branch's early
# leaves stay early. On layout run 66 the branches ended from 3.622 to
# 4.042 ns at ss in the flow's extraction, and the registers from 3.271 to
# 4.145 ns in sign-off's, the earliest behind the gates of the fault queues
# and of walker 3. Leaf buffers that end more than the window before the
# latest leaf are raised towards it by delay cells. The window leaves room
# for the delay cells' steps and for sign-off's extraction, which read the
# latest register 2.5% later than the flow's.
set clock_leaf_window 0.45
set clock_leaf_rounds 2
# reg_clk's small tree is left to the tree builder, at the slow corner's
# slew that gives 150 ps at typical.
set clock_tree_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_slew 0.22
set clock_insertion_limit 4.0
set clock_skew_limit 0.6

# Slack that the arbiter's loop keeps at ss for the slot reclaim change,
# checked on the routed layout
set arbiter_reserve 2.5

# Timing repair after the tree
set hold_margin 0.15
set setup_margin 0.0

# Global and detailed route
# Capacity held back on met1 to met4, for pin access and the power grid.
set routing_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2}
set diode_cell sky130_fd_sc_hd__diode_2
# Buffer put at a gate whose pin breaks an antenna ratio after repair: its
# input's gate area (0.74 um2) is 5.9 times that of a small gate's input
# (0.126 um2) and 12 times an SRAM input's (0.06 um2)
set antenna_buffer_cell sky130_fd_sc_hd__buf_8
set antenna_margin 30

# Repair on the routed layout
# Slew is repaired to 15% under its limit and capacitance to a fifth, and
# the repair takes turns on the pins that a round leaves. At 30% with six
# rounds (layout run 56) the rounds undid most of their buffers for routing
# and left 43 pins over the limit in the flow's extraction, 11 at sign-off.
set eco_slew_margin 15
set eco_cap_margin 20
# Setup and hold keep margins for what the flow's one extraction, on the max
# rules, reads better than sign-off at ss and ff. On layout run 50 that was
# at most 0.046 ns for setup and 0.115 ns for hold, on port inputs, and on
# run 53 the flow's +0.078 ns of setup came out +0.001 ns at sign-off, on
# run 56 its +0.158 ns came out +0.096 ns. The setup margin also holds about
# 0.1 ns in hand at sign-off for the ECOs.
set eco_setup_margin 0.20
set eco_hold_margin 0.12
set eco_rounds 6
# Buffers that the closing stage may swap a driver to, two sizes up at a
# time, where the routed repair leaves a pin over the slew limit
set slew_mend_cells {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
set slew_mend_rounds 3
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
