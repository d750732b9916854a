# MEMORY CLOCKS
# The tree builder would put the memories on a macro tree of their own,
# clocked well before the registers, and every memory input then needs hold
# buffers. Their clock pins are taken off before the tree is built and hung
# on an early tap of the register tree afterwards (post_cts.tcl), so that
# they see the clock slightly ahead of the registers that feed them.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "Memory clocks: [llength $::memory_clock_pins] pins held off the tree"
