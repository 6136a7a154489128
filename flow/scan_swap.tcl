# ----------------------------------------------------------------------
# scan_swap.tcl
# Replacement of plain flops by scan flops
# ----------------------------------------------------------------------

source flow/level.tcl
read_db $::flow_dir/2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The handshake synchronizers stay plain flops, so that nothing but the
# next stage ever loads a first stage.
set plain_patterns {u_regs/u_request_sync/* u_ring_node/u_ack_sync/*}

set scan_enable [$block findNet scan_en]
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2} scan_name]} {
        continue
    }
    set plain 0
    foreach pattern $plain_patterns {
        if {[string match $pattern $name]} { set plain 1 }
    }
    if {$plain} {
        lappend kept $name
        continue
    }

    # SDFH has the pins of DFFHQN plus SE and SI, so the instance is
    # made again under its own name. SI stays open until the chains are
    # stitched after global placement.
    set connections {}
    foreach term {D CLK QN} {
        lappend connections $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {term net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $term] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "Swapped $swapped flops for scan flops"
puts "Kept [llength $kept] synchronizer flops plain: [join [lsort $kept] {, }]"

write_db $::flow_dir/3_scan.odb
