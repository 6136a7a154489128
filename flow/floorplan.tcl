# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro placement, keep-outs and pins
# ----------------------------------------------------------------------

source flow/level.tcl
source flow/floorplan_common.tcl

# The outline is fixed at RTL freeze (specification, section 15.1): 48%
# of the final database of run r11, cells, spares, taps and macros. The
# synthesized netlist only reports what it would fill.
set length 432.432
set height 86.940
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

# The plan's positions are given along a 420 um core and scale with it
set scale [expr {$length / 420.0}]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Every SRAM has its pins on the west edge of its LEF. R0 keeps them
# west and MY turns them east (flow/floorplan_common.tcl places them).

set channel 14.0

# Keys: two facing pairs at the west end, each pair around one shared
# channel and the pairs back to back. A key macro has 267 pins on its
# 84 um edge. Paired, each channel takes the shared write data once for
# two macros and does half of the key select, so only the 128 selected
# bits of the west pair cross the east pair toward the SipHash
# initialization. Four macros facing east would need three channels and
# carry 384 read bits over the macros east of them.
set key_x $core_x
foreach name [macros_of fakeram_256x128] orientation {MY R0 MY R0} {
    set master [[$block findInst $name] getMaster]
    place $name $key_x $core_y $orientation
    set key_x [expr {$key_x + double([$master getWidth]) / $dbu + ($orientation eq "MY" ? $channel : 0.0)}]
}

# Rates and meter state: upright east of the keys, centred on the
# height, pins facing east into channels that hold their logic
set column 0
foreach name [concat [macros_of fakeram7_256x32] [macros_of fakeregfile_128x64]] {
    set master [[$block findInst $name] getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set tall   [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$key_x + $column * ($width + $channel)}]
    set y [expr {$core_y + 0.27 * round(($core_top - $core_y - $tall) / 2.0 / 0.27)}]
    place $name $x $y MY
    incr column
}

# Context: north edge beyond the hash stages, pins facing east toward
# the reply and validator
set column 0
foreach name [macros_of fakeregfile_32x46] {
    set master [[$block findInst $name] getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set tall   [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$core_x + 0.216 * round(285.0 * $scale / 0.216) + $column * ($width + $channel)}]
    place $name $x [expr {$core_top - $tall}] MY
    incr column
}

# Install queue: south edge at the east part, among the install pins,
# pins facing west toward the filter
set column 0
foreach name [macros_of fakeregfile_64x64] {
    set master [[$block findInst $name] getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set x [expr {$core_x + 0.216 * round(330.0 * $scale / 0.216) + $column * ($width + $channel)}]
    place $name $x $core_y R0
    incr column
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

source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

write_db $::flow_dir/2_floorplan.odb
