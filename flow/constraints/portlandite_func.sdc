# Portlandite-CE, functional mode

set clk_period 8.695
set axil_period 17.39

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# Outside test the chip holds scan_en and test_mode low. The flow reads this file with both left free
# (portlandite_flow.sdc), so that the shift paths also get hold repair there.
if {![info exists ::portlandite_test_pins_free]} {
    # functional mode: scan muxes select the data path
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: clock gates and reset synchronisers in use
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# sample stream, west
set smp_inputs [get_ports {smp_valid smp_last smp_data[*]}]
set_input_delay {*}$clk_outside -max 3.5 $smp_inputs
set_input_delay {*}$clk_outside -min 0.0 $smp_inputs
set_output_delay {*}$clk_outside -max 3.5 [get_ports smp_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports smp_ready]

# derotated stream, east
set drt_outputs [get_ports {drt_valid drt_last drt_data[*] drt_tag[*]}]
set_output_delay {*}$clk_outside -max 3.9 $drt_outputs
set_output_delay {*}$clk_outside -min 0.0 $drt_outputs
set_input_delay {*}$clk_outside -max 3.9 [get_ports drt_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports drt_ready]

# tap requests and answers, east
set tap_inputs [get_ports {treq_valid treq_cell[*] treq_antenna treq_group[*] treq_segment[*] tap_ready}]
set tap_outputs [get_ports {treq_ready tap_valid tap_last tap_data[*] tap_tag[*]}]
set_input_delay {*}$clk_outside -max 4.3 $tap_inputs
set_input_delay {*}$clk_outside -min 0.0 $tap_inputs
set_output_delay {*}$clk_outside -max 4.3 $tap_outputs
set_output_delay {*}$clk_outside -min 0.0 $tap_outputs

# AXI4-Lite and interrupt, north, on axil_clk
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay {*}$axil_outside -max 8.7 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 8.7 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# scan and test pins, north
# Nothing samples scan_out outside test, but these pins stay clocked so that their paths keep a bound and a
# hold check. They take the share of the period that shift gives them (10 ns of 40 ns).
set test_budget [expr {0.25 * $clk_period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_outside -max $test_budget $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
# rst_n and axil_rst_n are asynchronous and only reach the two-flop synchroniser of their own domain. We bound
# the raw net to one clk period from the pin, without clock latency, and drop its hold check, since no clock
# edge of ours launches it.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
