# SCAN SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold. odb cannot
# swap masters with different pins, so the flop is rebuilt under its own
# name on its own nets, with SE on the scan_en port. SI stays open until the
# chains are stitched after global placement. Flops that match SCAN_SKIP_CELLS
# (synchronizers) are kept as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { utl::error FLW 910 "The design has no scan_en port" }
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

set skip_patterns {}
if {[info exists ::env(SCAN_SKIP_CELLS)]} { set skip_patterns $::env(SCAN_SKIP_CELLS) }

set swapped 0
set skipped 0
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} { dict incr others $master_name }
        continue
    }
    set name [$inst getName]
    set kept 0
    foreach pattern $skip_patterns {
        if {[string match $pattern $name]} { set kept 1 }
    }
    if {$kept} {
        incr skipped
        continue
    }

    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    if {$output ne "NULL"} { [$flop findITerm QN] connect $output }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops to SDFH, $skipped kept by SCAN_SKIP_CELLS"
dict for {master count} $others { puts "Scan swap: $count $master left as they are" }
