# ==============================================================================
# func.sdc
# Functional mode constraints for comber_dwu (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 909  [get_ports core_clk]
create_clock -name fab_clk  -period 2500 [get_ports fab_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# Functional mode: reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    # Functional mode: scan enable low. The implementation flow leaves scan_en
    # free (FLOW_SCAN_EN_FREE) so that hold repair also covers shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge  [at_mean_arrival fab_clk]

# ------------------------------------------------------------------------------
# core_clk: AXI4 read port
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 455 [get_ports -filter "direction == input" axi_*]
set_input_delay  {*}$core_edge -min 0   [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core_edge -max 455 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core_edge -min 0   [get_ports -filter "direction == output" axi_*]

# ------------------------------------------------------------------------------
# core_clk: output pixel stream
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max 364 [get_ports -filter "direction == input" px_*]
set_input_delay  {*}$core_edge -min 0   [get_ports -filter "direction == input" px_*]
set_output_delay {*}$core_edge -max 364 [get_ports -filter "direction == output" px_*]
set_output_delay {*}$core_edge -min 0   [get_ports -filter "direction == output" px_*]

# ------------------------------------------------------------------------------
# core_clk: scan chains 0 to 14
# ------------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_edge -max 455 $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max 455 $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

# scan_en is held in both sign-off modes and the tester settles it long before
# a capture edge, so the flow gives it no outside delay. Its tree to some
# 18,000 scan flops then needs only to fit in one period.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# core_clk: reset
# ------------------------------------------------------------------------------

# core_rst_n is asserted without a clock and also gates the AXI and pixel
# valid outputs directly. Its input delay has no reference pin, because the
# mean register arrival would then be added to an asynchronous input. The
# maximum delay of one core_clk period binds, and hold is not checked.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ------------------------------------------------------------------------------
# fab_clk: AHB-Lite slave, interrupt and reset
# ------------------------------------------------------------------------------

# fab_rst_n is HRESETn and releases the AHB address phase on a clock edge, so
# it carries the AHB input budget like any other slave input.
set ahb_inputs [get_ports -filter "direction == input" {ahb_* fab_rst_n}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay  {*}$fab_edge -max 1100 $ahb_inputs
set_input_delay  {*}$fab_edge -min 0    $ahb_inputs
set_output_delay {*}$fab_edge -max 1100 $ahb_outputs
set_output_delay {*}$fab_edge -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# fab_clk: scan chain 15
# ------------------------------------------------------------------------------

set_input_delay  {*}$fab_edge -max 1250 [get_ports {scan_in[15]}]
set_input_delay  {*}$fab_edge -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$fab_edge -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_edge -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# core_clk and fab_clk are asynchronous and every crossing passes a
# synchronizer or is held stable by a handshake, so setup is bounded to one
# fab_clk period without clock latency and hold is not checked.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Same bound in the other direction, one core_clk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The levels that STATUS reads side by side (FRAME_BUSY, EXPOSURE_BUSY) and
# the START acknowledge change one core_clk cycle apart at the least
# (Comber-DWU Specification, section 10.2). Their three crossing paths are
# each bounded to 300 ps, so that their arrivals at the synchronizers differ
# by at most 300 ps, plus 80 ps of skew within each clock (the clock-skew
# check) and 150 ps for the synchronizer's setup and hold window and the
# clocks' variation: 610 ps, under the 909 ps between two changes. The
# bench scripts/status_skew_sim.py sets the paths apart by that much and
# checks every fab_clk phase.
set status_crossing_ps 300
set_max_delay $status_crossing_ps -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_pins {u_cdc.u_start_ack_sync.u_meta/D u_cdc.u_frame_busy_sync.u_meta/D u_cdc.u_exposure_busy_sync.u_meta/D}]
