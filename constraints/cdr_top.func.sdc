# CLOCKS
set core_period 7.14
set apb_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan multiplexers, clock gate test enables and the reset bypass are held off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
if {![info exists ::port_drivers]} {
    set ::port_drivers [expr {[info exists ::env(PORT_DRIVERS)] ? $::env(PORT_DRIVERS) : 1}]
}
if {$::port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

# SAMPLES
set_input_delay {*}$core_outside -max 2.9 [get_ports rx_samples*]
set_input_delay {*}$core_outside -min 0.0 [get_ports rx_samples*]

# UPLINK
set_input_delay {*}$core_outside -max 3.6 [get_ports up_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports up_ready]
set_output_delay {*}$core_outside -max 3.2 [get_ports {up_valid up_data* up_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {up_valid up_data* up_last}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN
# Scan ports keep a quarter of their clock's period, as in shift mode. The last chain holds the
# APB domain's flops, every other chain the core domain's.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max [expr {0.25 * $apb_period}] [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0.0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max [expr {0.25 * $apb_period}] [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0.0 [get_ports "scan_out\[$apb_chain\]"]

# RESETS
# Both reset pins are asynchronous and, with the bypass off, reach only the two flops of their own
# reset_sync. Bound that wire to one core period and drop its hold check. The synchronized resets
# are timed for recovery and removal like any other register path.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# In shift mode the tester drives the reset pins straight to the synchronizer flops, and their
# removal there is timed. The flow repairs in functional mode only, so under FLOW_RESET_REMOVAL
# it gives the reset pins their shift-mode tester timing in place of the dropped hold check.
if {[info exists ::env(FLOW_RESET_REMOVAL)] && $::env(FLOW_RESET_REMOVAL)} {
    set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
    set_input_delay {*}$apb_outside -min 0.0 [get_ports rst_apb_n]
} else {
    # Asynchronous reset pins keep no hold check
    set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
}

# CLOCK DOMAIN CROSSINGS
# Every bit between clk_core and clk_apb either enters a sync_2ff or is held steady by the request and
# acknowledge handshake until its synchronized request has been seen. Hold has no meaning between the two
# asynchronous clocks and is dropped. Setup is bounded to one core period, so that the held data settles
# well inside the two destination cycles that the synchronized request takes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
