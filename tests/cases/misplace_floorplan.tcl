# ----------------------------------------------------------------------
# misplace_floorplan.tcl
# Floorplan faults that the floorplan check must catch
# ----------------------------------------------------------------------

read_db $::env(ODB)

set block [ord::get_db_block]

# A key macro turned upright, with its pins facing west
set key [lindex [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $key]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$location
$inst setPlacementStatus FIRM

# A header pin moved to the south edge
set pin [lindex [[$block findBTerm {hdr_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

write_db $::env(BAD_ODB)
