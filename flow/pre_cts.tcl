# ==============================================================================
# pre_cts.tcl
# Clock wire model and SRAM clock pins before the tree
# ==============================================================================

# The platform models clock wires at M2-like resistance. The tree is routed
# on M5 and above, so it is estimated with M5 values.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the ten SRAMs on a macro tree of their own with
# an earlier arrival than the flops. Their clock pins are taken off the clock
# here and hung on the register tree in post_cts.tcl.
set ::dwu_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no net on its clock pin"
    }
    lappend ::dwu_macro_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "pre_cts: [llength $::dwu_macro_clock_pins] SRAM clock pins taken off the clock"
if {[llength $::dwu_macro_clock_pins] != 10} {
    error "expected 10 SRAM clock pins, found [llength $::dwu_macro_clock_pins]"
}
