# ----------------------------------------------------------------------
# d1_floorplan.tcl
# D1 outline, macro placement, keep-outs and pins
# ----------------------------------------------------------------------

source flow/level.tcl
source flow/floorplan_common.tcl

# The D1 outline (specification, D1 section): A0's cell area with spares
# (9,423 um2), its taps (170 um2) and the macros (8,452 um2) at 48% give
# 37,594 um2 of core, twice as long as high. The length is a multiple of
# 0.216 um (four sites) and the height of 0.54 um (two rows), as for A0:
# 276.048 x 136.080 um (37,564.6 um2, aspect 2.03) inside a die of
# 280.368 x 140.400 um (39,363.7 um2).
set length 276.048
set height 136.080
set margin 2.16

set key_height [expr {double([[$db findMaster fakeram_256x128] getHeight]) / $dbu}]
if {$height < $key_height} {
    error "core height $height um is below the key macros' $key_height um"
}

puts [format "Cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um (%.1f um2, %.1f%% utilization with spares before placement, aspect %.2f)" \
    $length $height [expr {$length * $height}] \
    [expr {100.0 * ($cell_area * 1.02 + $macro_area) / ($length * $height)}] \
    [expr {$length / $height}]]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 [expr {$length + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$length + $margin}] [expr {$height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core   [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# ----------------------------------------------------------------------
# Macros, west to east along the data flow (the plan's Table 10)
# ----------------------------------------------------------------------

# Every SRAM has its pins on the west edge of its LEF. R0 keeps them
# west and MY turns them east; every macro stands upright.
set channel 14.0

proc width_of {name} {
    set block [ord::get_db_block]
    return [expr {double([[[$block findInst $name] getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
}
proc height_of {name} {
    set block [ord::get_db_block]
    return [expr {double([[[$block findInst $name] getMaster] getHeight]) / [$block getDbUnitsPerMicron]}]
}

# Keys: two facing pairs against the north edge, each pair around one
# channel that holds the shared write data and half of the key select,
# the pairs back to back, starting 20 um in from the west edge so that
# the header register and the intake keep the edge.
set key_x [expr {$core_x + 20.0}]
foreach name [macros_of fakeram_256x128] orientation {MY R0 MY R0} {
    place $name $key_x [expr {$core_top - [height_of $name]}] $orientation
    set key_x [expr {$key_x + [width_of $name] + ($orientation eq "MY" ? $channel : 0.0)}]
}

# Rates and meter state: three facing pairs against the south edge, the
# two rate macros first and the four state macros after them, east of the
# keys
set x [expr {$key_x + 2.0}]
set meter_start $x
foreach name [concat [macros_of fakeram7_256x32] [macros_of fakeregfile_128x64]] orientation {MY R0 MY R0 MY R0} {
    place $name $x $core_y $orientation
    set x [expr {$x + [width_of $name] + ($orientation eq "MY" ? $channel : 0.0)}]
}
set meter_end $x

# Install queue: against the south edge east of the meter state, a facing
# pair and a third macro whose pins face the south-east corner, where the
# install assembly, the registers and the ring node sit
foreach name [macros_of fakeregfile_64x64] orientation {MY R0 MY} {
    place $name $x $core_y $orientation
    set x [expr {$x + [width_of $name] + ($orientation eq "MY" ? $channel : 0.0)}]
}

# Context: against the north edge east of the keys' logic, pins facing
# east toward the reply and validator, one channel apart
set x [expr {$meter_end + 6.0}]
foreach name [macros_of fakeregfile_32x46] {
    place $name $x [expr {$core_top - [height_of $name]}] MY
    set x [expr {$x + [width_of $name] + $channel}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        snap_to_tracks [$inst getName]
    }
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

source flow/keepouts.tcl

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

source [level_script pins]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

write_db $::flow_dir/2_floorplan.odb
