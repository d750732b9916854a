# The mode comes from tse_mode (strip_func.sdc, strip_shift.sdc) or from
# signoff's SIGNOFF_MODE. With neither, as in the implementation flow, clocks
# are functional and scan_en and test_mode stay free, so shift paths get
# their hold repair along with the functional ones.
if {![info exists tse_mode]} {
    set tse_mode flow
    if {[info exists ::env(SIGNOFF_MODE)]} { set tse_mode $::env(SIGNOFF_MODE) }
}

# CLOCKS
# clk_ahb is asynchronous to clk_core. In shift mode the tester drives both
# at 10 ns.
set core_period 937.2
set ahb_period 2500.0
if {$tse_mode eq "shift"} {
    set core_period 10000.0
    set ahb_period 10000.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks clk_ahb]

# MODE
# Functional mode holds the scan controls low, shift mode holds them high.
if {$tse_mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$tse_mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # The flow leaves the scan controls free, so that the shift paths get
    # their hold repair. The controls change only between shift and capture,
    # at the tester's 10 ns, so their own paths are bounded by that period.
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# DERATES
# The tile views come from the slow and fast corners, with the memories'
# typical-only arcs already derated inside them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TILE VIEW HOLD MARGIN
# The tile's Liberty view holds its inputs' setup and hold constraints from
# nominal delays: write_timing_model leaves out the 5% derates on the tile's
# own clock tree and input paths, which flat timing applies. At FF, scan_in[0]
# needs data 122.5 ps after the clock edge at clk_core in the view and
# 135.3 ps from the tile's own paths with its derates (uncertainty apart;
# runs/strip-route-5.rst), and flat timing missed hold by up to 5.3 ps on
# such paths (flat-vt-1). Hold checks at the tile's pins carry 15 ps more
# uncertainty at its clock pin, 5% of its latest register clock arrival at
# FF (212 ps) and of its input paths (66 ps), rounded up. Flat timing reads
# the tile's own cells, so there the margin is not set.
#
# The tile's outputs are read the same way from the other side: the view's
# clock-to-output arcs are nominal, and flat timing missed hold by 0.8 ps at
# FF on rec_q[42] of tile 0's band stage from the tile's record buffer
# (flat-5), 15 ps worse than the strip alone. The same 15 ps on the clock
# pins of the 808 band registers that take a tile output reached their scan
# inputs as well; the round's 2,363 hold buffers then left 675 route
# violations in the band, 324 of them near x = 953 um under tile 4's pins
# (runs/strip-route-5.rst, repair round 4). The paths from the tiles'
# outputs get a larger hold margin in the flow instead
# (flow/strip/tile_loads_patch.tcl).
set tile_cells [get_cells -quiet u_tile_*]
if {[llength $tile_cells] && ![get_property [lindex $tile_cells 0] is_hierarchical]} {
    set_clock_uncertainty -hold [expr {8 + 15}] [get_pins u_tile_*/clk_core]
}

# DRIVERS AND LOADS
# Views are written without a driving cell, which write_timing_model would
# fold into every arc.
if {![info exists tse_abstract]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ahb_clock [at_mean_arrival clk_ahb]

# AHB PORT
# The host fabric takes 1.0 ns of the AHB cycle on each side. In shift mode
# every port takes a third of its clock's period, as the test ports do.
set ahb_outside 1000
set log_outside 420
if {$tse_mode eq "shift"} {
    set ahb_outside [expr {$ahb_period / 3.0}]
    set log_outside [expr {$core_period / 3.0}]
}
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_clock -max $ahb_outside $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max $ahb_outside $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# LOG PORT
# The LPDDR5X controller shares clk_core and takes 420 ps each way.
set log_inputs [get_ports log_ready]
set log_outputs [get_ports {log_valid log_data[*]}]
set_input_delay {*}$core_clock -max $log_outside $log_inputs
set_input_delay {*}$core_clock -min 0 $log_inputs
set_output_delay {*}$core_clock -max $log_outside $log_outputs
set_output_delay {*}$core_clock -min 0 $log_outputs

# TEST PORTS
# The tester drives the scan controls and the chains from its own clock
# edge, with a third of the period on the tester's side. Chain 67 holds the
# clk_ahb flops of the spine, every other chain clk_core flops.
set outside_core [expr {$core_period / 3.0}]
set outside_ahb [expr {$ahb_period / 3.0}]
set test_inputs [get_ports {scan_en test_mode}]
set core_chains {}
for {set chain 0} {$chain < 67} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set ahb_scan_input [get_ports {scan_in[67]}]
set ahb_scan_output [get_ports {scan_out[67]}]
set_input_delay {*}$core_clock -max $outside_core $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_input_delay {*}$core_clock -max $outside_core $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $outside_core $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ahb_clock -max $outside_ahb $ahb_scan_input
set_input_delay {*}$ahb_clock -min 0 $ahb_scan_input
set_output_delay {*}$ahb_clock -max $outside_ahb $ahb_scan_output
set_output_delay {*}$ahb_clock -min 0 $ahb_scan_output

# RESETS
# rst_core_n is asynchronous and enters through the reset synchronizers (or,
# in test mode, around them). Every path from it is bounded to one clk_core
# period and carries no hold check, since the synchronizers take the release
# two edges later. The input delay counts from the clock's source, not from
# the registers' mean arrival, because the bound ignores clock latency: from
# the mean arrival it lost 790 ps of the period once the tree was built.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_ahb_n is asserted asynchronously but released by the host fabric
# synchronously to clk_ahb, with the AHB port's budget. It sets and clears
# the AHB output registers, resets the slave's state and enters the
# synchronizer that hands it to the register crossing, all in clk_ahb, so
# its paths are timed against clk_ahb as for any input. It reaches no
# clk_core register.
set_input_delay {*}$ahb_clock -max $ahb_outside [get_ports rst_ahb_n]
set_input_delay {*}$ahb_clock -min 0 [get_ports rst_ahb_n]

# CLOCK CROSSING
# Every path between clk_ahb and clk_core enters the other domain either at
# a two-flop synchronizer or as request data held stable until the
# synchronized toggle has been seen. Each is bounded to one clk_core period,
# so the held data settles before the toggle can be taken, and has no hold
# check, since the launch and capture edges are unrelated.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
