# kvms top-level settings, by stage

set_thread_count 8

# floorplan
set bank_master kvms_bank
set bank_count 8
set channel_min 8.0
set channel_max 12.0
set bank_side_margin 8.0
set strip_min 50.0
set core_margin 2.16
set bank_halo 2.16
set aspect_ratio 2.0

# Bank origins go on this grid so that the banks' M3, M5 and M7 tracks fall on the
# top's (0.576 um is the least common multiple of their pitches).
set bank_grid_x 0.576
set bank_grid_y 2.16

# Short row segments in the channels and margins would get no tap within reach.
set row_min_width 14.0
set tap_distance 25

# pins
set pin_order_file [file join [file dirname [info script]] .. pin_order.txt]
set south_pin_layers {M5 M7}
set south_pin_pitch 0.240
set south_pin_length 0.48
set west_pin_layer M4
set west_pin_pitch 0.480
set west_pin_start 10.0
set west_pin_length 0.48

# scan
# The top's own chains are 16 to 19; 0 to 15 run through the banks. The reset
# synchronizer stays off the chains so that no chain ends on its first stage.
set scan_exclude {*u_reset_sync*}
set scan_enable_port scan_en
# Both test controls are freed while repair_design runs (repair_design_all_modes
# in open.tcl): a net that is constant under the functional mode's case
# analysis carries no slew there, so repair left it alone. In run
# top-signoff-6 the reset's bypass, a NAND2x1 of kv_rst_n and test_mode,
# drove 27.8 fF and five pins at 461 ps in shift mode against 320 ps.
set test_control_ports {scan_en test_mode}
set scan_ports {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}}

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.352 pitch 10.8 offset 1.0}
set strap_m8 {width 1.6 spacing 3.4 pitch 10.0 offset 2.0}
set strap_m9 {width 1.6 spacing 3.4 pitch 10.0 offset 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set bank_grid_halo_south 1.08

# Bumps carry VDD on one 50 um lattice and VSS on another offset by 25 um in x and y.
set bump_pitch 50.0
set bump_pad 16.0
set bump_feed_step 4.0

# placement
set place_density 0.45
# registers that end the arbitration cycle, placed at the arbiter
set request_register_pattern {bank_req_[vaof]*}
set arbiter_pattern {u_arbiter.*}
# the register that takes every core's credit input through one AND tree,
# clocked later than its tap's registers by this many delay stages. It is a
# port register, so the specification's port-register skew (5% of the period,
# 58.8 ps at SS) bounds the delay: with three stages of about 23 ps it was
# clocked 73.2 ps after the port registers' mean at SS in the final run of
# top-signoff-6 (87.1 ps after the first ECO round), and sign-off failed its
# clocks check. One stage leaves about 35 ps of that room to the tree's
# spread. The rest comes from the placement of the AND tree at the pins'
# centre (global_place.tcl) and from setup repair of its cells, which the
# tree stage had left at AND5x1 and INVx1 (93 and 43 ps).
set credit_home_pattern {credits_home*}
# the credit pins, and the height above the south edge at which global
# placement holds credits_home and the cells between the pins and it, at the
# pins' centre in x (global_place.tcl)
set credit_port_pattern {core*_credit}
set credit_home_y 10.0
set credit_home_clock_stages 1
set max_fanout 24
# Nets over the fanout limit get a tree by location (fanout_trees.tcl): at
# most fanout_tree_group loads a buffer, the strongest buffer nearest the
# driver.
set fanout_tree_group 16
set fanout_tree_leaf_cell BUFx4f_ASAP7_75t_L
set fanout_tree_branch_cell BUFx8_ASAP7_75t_L
# In run top-signoff-1, 49 pins were over the 320 ps slew limit at SS after
# detailed routing with 10% kept at global route; 20% is kept now.
set slew_margin 20
# Bank input pins set no slew limit, so the write data reached u_bank7 with
# a slew of 1.1 ns after global routing. Wires are split at this length, the
# plan's repeater spacing, from placement on.
set max_wire_length 150
# Input ports that meet logic get a buffer of their own (the electrical
# check wants a buffer or register behind each port); the clocks are left
# to the tree.
set port_buffer_cell BUFx2_ASAP7_75t_L
set clock_ports {kv_clk scan_clk}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set corner_setup SS

# clock tree
# The trunk runs east from the clock mux below the spine, which runs along the
# middle of the strip. No piece of either is longer than spine_segment.
set trunk_y 20.0
set spine_y 30.0
set spine_segment 80.0
set delay_stage_estimate 20.0
# A bank view whose insertion exceeds this has an ideal clock (placed bank).
set max_bank_insertion 600.0

# repair after the tree
# Setup keeps a margin for what routing adds, and hold keeps 5 ps over the
# SDC's uncertainty, which flat timing of both levels needs.
set cts_setup_margin 20
set route_setup_margin 10
set hold_margin 5
# ECO: a register or clock-gate clock pin over this slew at SS gets a buffer
# beside it; the specification holds clock pins to 60 ps at TT, which was
# 73.2 ps at SS on the worst one (run top-signoff-2).
set clock_pin_slew_ss 66
set clock_pin_buffer_cell BUFx4_ASAP7_75t_L

# routing
# Every global route of the top, the early one of the placed top too, holds
# back the same quarter of every layer (route_capacity in open.tcl). The
# detailed router stops at 30 iterations, as in the bank, where the
# violations left after the first few did not move.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# The top's wires stay off the banks: M6 and M7, the layers above the banks'
# own, have no global-routing capacity over them. The banks' abstracts show
# their M1 to M5 as one blockage, so a top wire over a bank is extracted
# against that blockage and not the bank's wires, and its coupling to the
# bank's M5 nets is in neither level's extraction. Its unit capacitance also
# differs from the strip's, which one estimate per layer cannot follow: on
# the final route of run top-signoff-10, the last without this rule, 412
# nets ran over the banks' south edge, and check-targets' fit gave 0.1893
# fF/um on M6 over those nets against 0.2360 over the others (make
# layer-fit-interval); fitted over all nets, M7 read 0.0858 fF/um, and over
# the nets off the banks 0.1535.
set bank_clear_layers {M6 M7}
# Every full global route assigns layers by resistance for the nets with the
# least slack. With the stock assignment the write data's long nets from the
# request registers at the west end ran on M2 and M3 (on the routed top of run
# top-signoff-6, 73 to 76 um of M2 on each net of the chain into
# u_bank7/req_wdata[149], 504 ps of slew at its second buffer), and the first
# global route read -217.0 ps of setup at SS where the placed top read +38.5
# ps after the tree. From the same tree, with this option, the first global
# route read +1.6 ps and -4.0 ps once the taps were set (-180.4 ps without),
# with M6 and M7 taking 21.5% of the demand against 16.1%, and 5.5% less
# wire in all. The router's incremental reroutes during repair stopped with
# GRT-0183 (heap underflow in 3D maze routing) with the option on, so each
# stage turns it off after its full route (resistance_aware_off), and the
# nets that repair changes are routed by the stock assignment until the
# stage's next full route.
set global_route_args {-resistance_aware}
# A full route that keeps any overflow after its extra iterations stops its
# stage (GRT-0116). In run top-signoff-15 the taps stage's route ended with
# an overflow of 2, at one M4 edge, after the router's default of 50 extra
# iterations, where run top-signoff-14's, under the layer estimates before,
# converged after 41. The full routes of the global-route and route stages,
# which the detailed router follows, may take up to 100. In the router's
# source the limit enters its loop only as the loop's bound and at its last
# iteration, so a route that converges before 50 is unchanged by it. The taps stage's route only serves to set the
# taps' chains, and the global-route stage routes every net again from
# scratch, so it keeps the default and accepts what overflow is left.
set route_congestion_iterations 100
set route_iterations 30
