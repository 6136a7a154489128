# ----------------------------------------------------------------------
# scan_chains.tcl
# Scan chain stitching by location
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/7_place_global.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------

# A flop's clock is traced back through clock gates and buffers to the
# port that drives it.
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"
                && [[$term getMTerm] getName] in {CLK A}} {
                set next [$term getNet]
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set location [$inst getLocation]
    set entry [list $inst [lindex $location 0] [lindex $location 1]]
    switch $root {
        clk      { lappend core_flops $entry }
        ring_clk { lappend ring_flops $entry }
        default  { error "scan flop [$inst getName] has no clock from a port" }
    }
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Sixteen core chains run in horizontal bands from the scan inputs on
# the west edge to the scan outputs on the east edge. The ring node has
# a chain of its own.
set core_chains 16
set chains {}
set sorted [lsort -integer -index 2 $core_flops]
set total  [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lsort -integer -index 1 [lrange $sorted $first $last]]
}
lappend chains [lsort -integer -index 1 $ring_flops]

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
        $term connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    set scan_input  [$block findBTerm "scan_in\[$index\]"]
    set scan_output [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_input getNet]
    foreach entry $chain {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The scan output leaves its tie cell for the last flop of the chain.
    # Synthesis may have put a buffer between the tie and the port: the
    # cells left without a load are removed back to the tie, since a
    # buffer left driving a net named like the port gives that port a
    # second driver in the written netlist.
    set tied [$scan_output getNet]
    $scan_output connect $previous
    while {$tied ne "" && [$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
            set tied ""
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tied
            set tied $input
        } else {
            break
        }
    }
    puts [format "Chain %2d: %5d flops" $index [llength $chain]]
    incr index
}

write_db $::flow_dir/8_scan_chains.odb
