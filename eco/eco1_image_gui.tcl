# ==============================================================================
# eco1_image_gui.tcl
# ECO 1's picture, run inside the GUI by eco1_image.tcl
# ==============================================================================

set block [ord::get_db_block]
set new_cells [lsort [lmap inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} { set inst } else { continue }
}]]
if {[llength $new_cells] == 0} {
    puts "eco1_image: FAIL no cell named eco1_* in $::env(IMAGE_ODB)"
    exit 1
}
set xs {}
set ys {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [ord::microns_to_dbu 8]
set x0 [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]]
set y0 [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]]
set x1 [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]]
set y1 [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

foreach inst $new_cells {
    select -type Inst -name [$inst getName] -highlight 0
}
set nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] 1
        }
    }
}
foreach name [dict keys $nets] {
    select -type Net -name $name -highlight 1
}
puts "eco1_image: [llength $new_cells] new cells, [dict size $nets] nets on their pins,\
      area ($x0 $y0) to ($x1 $y1) um"
save_image -area [list $x0 $y0 $x1 $y1] -width 1000 $::env(IMAGE_FILE)
exit
