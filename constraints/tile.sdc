# The mode comes from tse_mode (tile_func.sdc, tile_shift.sdc) or from
# signoff's SIGNOFF_MODE. With neither, as in the implementation flow, clocks
# are functional and scan_en and test_mode stay free, so shift paths get
# their hold repair along with the functional ones.
if {![info exists tse_mode]} {
    set tse_mode flow
    if {[info exists ::env(SIGNOFF_MODE)]} { set tse_mode $::env(SIGNOFF_MODE) }
}

# CLOCK
set core_period 937.2
if {$tse_mode eq "shift"} { set core_period 10000.0 }
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory views are typical-only, so their arcs carry 10% each way.
set memory_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_128x64}]
if {[llength $memory_cells]} {
    set_timing_derate -early -cell_delay 0.90 $memory_cells
    set_timing_derate -late -cell_delay 1.10 $memory_cells
}

# DRIVERS AND LOADS
# Views are written without a driving cell, which write_timing_model would
# fold into every arc.
if {![info exists tse_abstract]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Every port but the clock, the scan controls and the chains is registered on
# both sides of the boundary, by the tile and by the spine flop right below it
# in the band. The spine side of a path is its clock-to-output (80 ps for an
# SDFHx1 at SS), about 40 um of band wire with one repeater (60 ps) and the
# skew allowed between the spine's and the tile's registers (100 ps across
# both levels), 240 ps in all. A third of the period (312 ps) is left
# outside, which gives the tile 597 ps, after the 28 ps of uncertainty, for
# a pin, its buffer and a register, and the spine the same in the other
# direction. The scan ports take the same share in both modes.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set outside [expr {$core_period / 3.0}]

set job_ports [get_ports {job_valid job_kind job_seed[*] job_scale[*] job_signature[*]}]
set cfg_ports [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set record_ports [get_ports rec_ready]
set control_ports [get_ports {rst_n scan_en test_mode}]
set scan_ports [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max $outside $job_ports
set_input_delay {*}$core_clock -min 0 $job_ports
set_input_delay {*}$core_clock -max $outside $cfg_ports
set_input_delay {*}$core_clock -min 0 $cfg_ports
set_input_delay {*}$core_clock -max $outside $record_ports
set_input_delay {*}$core_clock -min 0 $record_ports
set_input_delay {*}$core_clock -max $outside $control_ports
set_input_delay {*}$core_clock -min 0 $control_ports
set_input_delay {*}$core_clock -max $outside $scan_ports
set_input_delay {*}$core_clock -min 0 $scan_ports

set job_outputs [get_ports job_ready]
set cfg_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata[*]}]
set record_outputs [get_ports {rec_valid rec_last rec_data[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max $outside $job_outputs
set_output_delay {*}$core_clock -min 0 $job_outputs
set_output_delay {*}$core_clock -max $outside $cfg_outputs
set_output_delay {*}$core_clock -min 0 $cfg_outputs
set_output_delay {*}$core_clock -max $outside $record_outputs
set_output_delay {*}$core_clock -min 0 $record_outputs
set_output_delay {*}$core_clock -max $outside $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
