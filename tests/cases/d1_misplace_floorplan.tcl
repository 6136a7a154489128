# ----------------------------------------------------------------------
# d1_misplace_floorplan.tcl
# D1 floorplan faults that the floorplan check must catch
# ----------------------------------------------------------------------

read_db $::env(ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]

# The first key macro mirrored about its horizontal axis, which leaves
# its box in place and turns its pins to the west edge
set keys [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
set inst [$block findInst [lindex $keys 0]]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation {*}$location
$inst setPlacementStatus FIRM

# The register ring moved from the south edge to the north edge, each
# pin at the same x on the same layer
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match ring_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set x0 [$box xMin]
            set x1 [$box xMax]
            set height [expr {[$box yMax] - [$box yMin]}]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
        }
    }
    incr moved
}
if {$moved == 0} {
    puts "d1_misplace_floorplan: no ring pins in $::env(ODB)"
    exit 1
}
puts "d1_misplace_floorplan: [lindex $keys 0] mirrored, $moved ring pins moved to the north edge"
write_db $::env(BAD_ODB)
