# HOLD ON THE LOG_READY INPUT, FOR FLAT TIMING
# Flat timing over both levels takes the port budgets' reference register
# from the mean clock arrival over the tiles' registers as well, and reads the
# paths from log_ready into the log port buffer 17.2 ps worse at FF than the
# strip's own timing. Those endpoints keep over 40 ps of setup at SS at the
# strip, so each gets buffers on its hold path (hold_patch_branch.tcl) until
# its hold at FF reaches STRIP_LOG_READY_HOLD_MARGIN, while setup at SS keeps
# STRIP_LOG_READY_SETUP_FLOOR. A floor of 20 ps leaves some endpoints short
# of the margin. At SS the flat
# reference sits earlier too (the tiles' registers' mean is 12 ps ahead of
# the spine's), so flat setup on these paths reads no worse than the
# strip's.
#
# flow/common/eco.tcl sources this file twice in the log round
# (strip-eco-log): as ECO_SIZE_TCL, before the parasitics, where it sizes
# the AHB channel's drivers (STRIP_LOG_READY_SIZE_TCL) and moves log_ready's
# fanout to SLVT, and as ECO_PRE_HOLD_TCL, where it patches hold. A cell
# replaced after the parasitics stops the estimator (EST-0104), so the
# swap cannot wait for the second.
source [file join [file dirname [info script]] ../common/hold_patch_branch.tcl]

# Half the perimeter of the box around a net's pins and ports, in um
proc strip_net_run {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] < 2} { return 0.0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# The buffer that drives a net, if a weak one (drive 4 or less) and the net
# runs over max_run um; else NULL
proc strip_weak_long_driver {net max_run} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { return NULL }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch]} { return NULL }
    if {![regexp {^BUFx[234]f?_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName]]} { return NULL }
    if {[strip_net_run $net] <= $max_run} { return NULL }
    return $driver
}

proc strip_tile_input_drivers {max_run} {
    set block [ord::get_db_block]
    set resized [dict create]
    foreach tile [$block getInsts] {
        if {![[$tile getMaster] isBlock] || ![string match u_tile_* [$tile getName]]} continue
        foreach iterm [$tile getITerms] {
            if {![$iterm isInputSignal]} continue
            set driver [strip_weak_long_driver [$iterm getNet] $max_run]
            if {$driver eq "NULL"} continue
            dict set resized [$driver getName] $driver
            set before [strip_weak_long_driver [[$driver findITerm A] getNet] $max_run]
            if {$before ne "NULL"} { dict set resized [$before getName] $before }
        }
    }
    dict for {name inst} $resized {
        regexp {_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
        replace_cell $name BUFx6f_ASAP7_75t_$flavour
    }
    puts "Tile inputs: [dict size $resized] buffers on nets over $max_run um into the tiles set to BUFx6f"
    return [dict size $resized]
}

if {![info exists ::log_ready_sized]} {
    set ::log_ready_sized 1
    if {[info exists ::env(STRIP_LOG_READY_SIZE_TCL)] && $::env(STRIP_LOG_READY_SIZE_TCL) ne ""} {
        source $::env(STRIP_LOG_READY_SIZE_TCL)
    }
    # SLVT first (slvt_in_fanout, hold_patch_branch.tcl). An SLVT buffer
    # costs about 1.85 ps of setup at SS for each ps of hold at FF with the
    # derates, and these paths need a window of setup at SS + 1.85 x hold
    # at FF of about 35 ps for flat timing, more than the swapped strip
    # leaves them. Moving the gates behind log_ready to SLVT first opens
    # that window. The lr2 pass swaps only the gates that the first pass's
    # repairs added.
    if {[info exists ::env(STRIP_LOG_READY_SLVT)] && $::env(STRIP_LOG_READY_SLVT) eq "1"} {
        slvt_in_fanout log_ready
    }
    # TILE INPUT DRIVERS
    # A weak driver on a long net into a tile's input leaves a slow slew at
    # the tile's pin, and the tile's own first buffer is then much slower
    # than its timing view shows, so flat timing reads setup misses of up
    # to 70 ps there that the strip does not see. Each buffer of drive 4 or
    # less that
    # drives a net into a tile's input over more than
    # STRIP_TILE_INPUT_MAX_RUN um, and each such buffer that drives the
    # input of one, goes to BUFx6f of its own threshold voltage; the
    # round's hold repair follows.
    if {[info exists ::env(STRIP_TILE_INPUT_MAX_RUN)] && $::env(STRIP_TILE_INPUT_MAX_RUN) ne ""} {
        strip_tile_input_drivers $::env(STRIP_TILE_INPUT_MAX_RUN)
    }
    # NETS WHOSE GLOBAL ROUTE MISSES A PIN
    # repair_design stops with RSZ-0074 on a routed net whose global route
    # misses a load by one routing cell, and reopening the incremental
    # global route does not change it. Here repair_design holds such a net
    # from the repairs (dont_touch) and runs again, up to 20 nets, and
    # eco_post_repair releases them.
    set ::strip_route_held {}
    rename repair_design strip_repair_design
    proc repair_design {args} {
        for {set held 0} {$held <= 20} {incr held} {
            utl::teeStringBegin
            set failed [catch {strip_repair_design {*}$args} message]
            set output [utl::teeStringEnd]
            if {!$failed} { return }
            if {$held == 20 || ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} \
                                     $output -> name]} {
                error $message
            }
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net isDoNotTouch]} { error $message }
            $net setDoNotTouch 1
            lappend ::strip_route_held $net
            puts "Global routes: net $name held from the repairs (RSZ-0074), repair_design again"
        }
    }
    if {[info procs eco_post_repair] ne ""} { rename eco_post_repair strip_eco_post_repair }
    proc eco_post_repair {} {
        if {[info procs strip_eco_post_repair] ne ""} { strip_eco_post_repair }
        foreach net $::strip_route_held { $net setDoNotTouch 0 }
        puts "Global routes: [llength $::strip_route_held] nets held for RSZ-0074 released after the repairs"
    }
    return
}
# Each buffer goes in front of the input pin on the hold path with the most
# setup slack (hold_patch_branch), since the short and the long paths into
# the binding endpoints part at their last gate (main_data[50], [8]). The
# setup check looks ahead by the buffer's own drop (first_drop: 18 ps for
# an RVT BUFx2 at SS, 15 ps for the SLVT one used now): in lr1, checked before each buffer at a floor of
# 10, the last buffer took two paths to -9.4 ps, and the swap that mended
# them took the hold back (lrvt1).
# With STRIP_LOG_READY_MAX_FANOUT set (the second pass), no buffer goes on
# a net of more loads than that, so that the high-fanout nets from log_ready
# keep their routing (hold_patch_branch.tcl).
set log_ready_max_fanout [expr {[info exists ::env(STRIP_LOG_READY_MAX_FANOUT)] && $::env(STRIP_LOG_READY_MAX_FANOUT) ne "" \
                                    ? $::env(STRIP_LOG_READY_MAX_FANOUT) : 0}]
set log_ready_prefix [expr {$log_ready_max_fanout > 0 ? "hold_patch_log2" : "hold_patch_log"}]
hold_patch_branch $::env(STRIP_LOG_READY_HOLD_MARGIN) $::env(STRIP_LOG_READY_SETUP_FLOOR) $::env(STRIP_LOG_READY_BUFFER) 6 \
    $log_ready_prefix [get_ports log_ready] 15 4000 $log_ready_max_fanout

# SCAN INPUTS INTO THE SPINE
# Flat timing reads the other clk_core inputs' hold the same 17 ps or so worse
# than the strip, and the scan inputs into the log merger's queue have only
# the repair round's margin. Their paths into the spine's registers get the
# same patch. The
# tiles' scan inputs are left out: the strip reads their hold at the
# tile's pin with 15 ps more uncertainty, and a buffer for a tile's pin
# would stand at the tile's origin (hold_patch_branch places it at the
# endpoint's instance).
set spine_registers [concat [get_cells -quiet -filter "ref_name =~ SDF*" u_spine.*] \
                         [get_cells -quiet -filter "ref_name =~ DFF*" u_spine.*]]
if {[llength $spine_registers] == 0} { utl::error FLW 982 "Scan input patch: no spine register found" }
hold_patch_branch $::env(STRIP_LOG_READY_HOLD_MARGIN) $::env(STRIP_LOG_READY_SETUP_FLOOR) $::env(STRIP_LOG_READY_BUFFER) 6 \
    [string map {hold_patch_log hold_patch_scan} $log_ready_prefix] [get_ports scan_in*] 15 4000 $log_ready_max_fanout \
    $spine_registers

# AHB OUTPUT REGISTERS
# The AHB slave's output registers hreadyout_q and hresp_q stand in the AHB
# rows at the channel's north end, where clk_ahb arrives 121 ps after the
# slave's other registers at FF, so hold on their D from those registers
# and the removal checks from rst_ahb_n, which sets and clears them, bind.
# Routing the channel nets again through their lanes (eco_channel.tcl), as
# every round does, takes about 23 ps of hold from them. The patch takes every path
# launched by clk_ahb into them to STRIP_AHB_OUTPUT_HOLD_MARGIN on the
# estimates, with 100 ps of setup kept in clk_ahb's 2.5 ns. Their D has
# several startpoints, and a buffer on one branch delays only the paths
# through it, so the buffers go in front of the registers' own pins. Their D nets cross the channel and are held from the
# repairs (eco_ahb.tcl, where insert_buffer refused them with RSZ-3017): the
# patch releases them for its own buffers, which stand at the registers in
# the AHB rows, and holds them again.
if {[info exists ::env(STRIP_AHB_OUTPUT_HOLD_MARGIN)] && $::env(STRIP_AHB_OUTPUT_HOLD_MARGIN) ne ""} {
    # Synthesis names a tie cell after each register as well (..._11)
    set ahb_outputs [get_cells -filter "ref_name =~ DFF*" {u_spine.u_ahb_slave.hreadyout_q* u_spine.u_ahb_slave.hresp_q*}]
    if {[llength $ahb_outputs] != 2} { utl::error FLW 981 "AHB output registers: [llength $ahb_outputs] found, not 2" }
    set ahb_released {}
    foreach cell $ahb_outputs {
        foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend ahb_released $net
            }
        }
    }
    hold_patch_branch $::env(STRIP_AHB_OUTPUT_HOLD_MARGIN) 100 BUFx2_ASAP7_75t_R 12 \
        [string map {hold_patch_log hold_patch_ahb} $log_ready_prefix] [get_clocks clk_ahb] 18 100 0 $ahb_outputs 1
    foreach net $ahb_released { $net setDoNotTouch 1 }
}
