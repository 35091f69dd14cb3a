# ==============================================================================
# vt_share.tcl
# SLVT share of the standard cells in a database
# ==============================================================================

# The specification allows SLVT on at most 35% of the cells. Physical-only
# cells (taps, fill, decap) are not counted, because they carry no logic.
set limit_pct 35.0

read_db $::env(ODB_FILE)

set counts [dict create LVT 0 SLVT 0 RVT 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        default        { dict incr counts other }
    }
    incr total
}

if {$total == 0} {
    puts "vt_share: FAIL no standard cells in $::env(ODB_FILE)"
    exit 1
}

dict for {flavour count} $counts {
    puts [format "%-6s %8d  %6.2f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {[dict get $counts other] > 0} {
    puts "vt_share: FAIL [dict get $counts other] cells of no known flavour"
    exit 1
}
if {$share > $limit_pct} {
    puts [format "vt_share: FAIL SLVT %.2f %% of cells, limit %.0f %%" $share $limit_pct]
    exit 1
}
puts [format "vt_share: pass SLVT %.2f %% of cells, limit %.0f %%" $share $limit_pct]
