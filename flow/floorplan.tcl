# ==============================================================================
# floorplan.tcl
# Macro placement, keep-outs and pins for comber_dwu
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_width {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Tile buffer row
# ------------------------------------------------------------------------------

# Eight tile macros in one row on the south core edge, as two groups of two
# banks at the west and east ends. Each bank is a facing pair: the west macro
# is mirrored (MY) so that its M4 pins face the channel, the east one is not.
# Macros are never turned by 90 degrees, because their pins are on M4.

set tile_macros [macros_of fakeram_256x64]
if {[llength $tile_macros] != 8} {
    error "expected 8 fakeram_256x64 instances, found [llength $tile_macros]"
}
set tile_w  [master_width fakeram_256x64]
set channel 8.0
set bank_w  [expr {2 * $tile_w + $channel}]

set bank_x [list \
    $core_x0 \
    [expr {$core_x0 + $bank_w}] \
    [expr {$core_x1 - 2 * $bank_w}] \
    [expr {$core_x1 - $bank_w}]]

for {set bank 0} {$bank < 4} {incr bank} {
    set x [lindex $bank_x $bank]
    set west [lindex $tile_macros [expr {2 * $bank}]]
    set east [lindex $tile_macros [expr {2 * $bank + 1}]]
    place_macro -macro_name $west -location [list $x $core_y0] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $tile_w + $channel}] $core_y0] -orientation R0
}

# Channels and the top of the row as placed, since place_macro puts the
# macro pins on the M4 tracks
set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
    set west [[$block findInst [lindex $tile_macros [expr {2 * $bank}]]] getBBox]
    set east [[$block findInst [lindex $tile_macros [expr {2 * $bank + 1}]]] getBBox]
    lappend channels [list [$west xMax] [$east xMin]]
    set row_top [expr {[$west yMax] / double($dbu)}]
}

# ------------------------------------------------------------------------------
# Gain grid macros
# ------------------------------------------------------------------------------

# Camera A on the west edge, camera B on the east edge, just north of the
# tile row, with their pins facing the centre of the core.

set gain_macros [macros_of fakeram7_256x32]
if {[llength $gain_macros] != 2} {
    error "expected 2 fakeram7_256x32 instances, found [llength $gain_macros]"
}
# The gain macros stand 2.16 um above the tile row. Flush on it, the wire
# from their lowest pin (rd_out[0], 48 nm above the macro edge) ran along the
# tile macro's M4 blockage and broke the M4 spacing rule (run R09). The gap
# is a multiple of the row height and the M4 pitch.
set gain_w   [master_width fakeram7_256x32]
set gain_gap 2.16
set gain_y   [expr {$row_top + $gain_gap}]
place_macro -macro_name [lindex $gain_macros 0] -location [list $core_x0 $gain_y] -orientation MY
place_macro -macro_name [lindex $gain_macros 1] -location [list [expr {$core_x1 - $gain_w}] $gain_y] -orientation R0

foreach name [concat $tile_macros $gain_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# A soft blockage over each channel mouth keeps the global placer from
# packing it, so the channel's wires can leave northwards. Repair and
# legalization may still use it.

set mouth_depth 6.0
foreach channel_x $channels {
    lassign $channel_x x0 x1
    set blockage [odb::dbBlockage_create $block $x0 [expr {round($row_top * $dbu)}] \
        $x1 [expr {round(($row_top + $mouth_depth) * $dbu)}]]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source $::env(DWU_FLOW)/pins.tcl
