# Slice partition, scan shift mode (ps, fF)

# Every port takes 40% of the shift clock outside the slice, and may change
# 20 ps before the clock and must hold 20 ps after it. The functional
# outputs keep their functional hold budgets: the scan enable is free in
# shift mode, so their paths are timed here too, into the same registers of
# the top (see the functional constraints).
set period 10000
set port_max [expr {round(0.40 * $period)}]
set port_min -20

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM and regfile macros have a typical view only, so they get 10%.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Test mode held on for shifting. The scan enable stays free, so that its
# tree is timed from the port, inside the shift budget, into every scan
# flop and clock gate, and the shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads at the slice edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_max $inputs
set_input_delay {*}$outside -min $port_min $inputs
set_output_delay {*}$outside -max $port_max [all_outputs]
set_output_delay {*}$outside -min $port_min [all_outputs]
set_output_delay {*}$outside -min -45 [get_ports {alloc_valid alloc_row[*] alloc_entry[*] alloc_handle[*]}]
set_output_delay {*}$outside -min -45 [get_ports {rsp_valid rsp_port rsp_tag[*] rsp_status[*] rsp_data[*] rsp_fill_done}]
set_output_delay {*}$outside -min -45 [get_ports {bind_credit bind_done_valid bind_done_epoch[*]}]
set_output_delay {*}$outside -min -35 [get_ports {ring_out_valid ring_out_slice[*] ring_out_entry[*] ring_out_row[*] ring_out_error ring_out_data[*]}]
