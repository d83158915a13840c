# Slice partition, functional mode (ps, fF)

# Port budgets (ps from the mean clock at the slice's registers), one set for
# all eight placements. Each figure is the time taken outside the slice. The
# responses run farthest, through the merge of all eight slices, so they get
# more outside. Every input may change 20 ps before the clock (the earliest
# neighbour on another tap).
#
# Output hold. The allocation notices, the responses and the bind lane are
# captured by the top's registers in the band along the slice, which hang
# on a leaf root of their own beside the slice's tap and are meant to see
# the clock 12 ps ahead of the slice's registers. With the 5% derate on the
# clock paths that the two levels do not share (about 16 ps at FF), the
# capturing flop's hold time and about 12 ps of margin, each must hold for
# 45 ps (specification, Slice port budgets). A leaf that comes out later
# than planned can't be trimmed earlier, and uses up that margin. The
# ring's outputs go to the next slice's ring inputs, or at the ends of the
# two rows to ring registers of the top, and keep 35 ps.
#
# Response setup. The response data go only to the capture registers in the
# band, and get the usual 500 ps outside. rsp_valid and rsp_status also
# feed the enable of the capture registers' clock gate, whose clock leads
# those registers by the gated branch of the leaf tree (about 100 ps), so
# they get 600 ps outside.
set period 909
set input_max 500
set output_max 500
set enable_max 600
set input_min -20
set output_min -20
set band_hold -45
set ring_hold -35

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

# Scan enable and test mode held off in function
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads at the slice edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and slice number strap
set strap_inputs [get_ports {rst_n slice_id[*]}]
set_input_delay {*}$outside -max $input_max $strap_inputs
set_input_delay {*}$outside -min $input_min $strap_inputs

# Bind lane
set bind_inputs [get_ports {bind_valid bind_mask bind_last bind_epoch[*] bind_row[*] bind_handle[*]}]
set_input_delay {*}$outside -max $input_max $bind_inputs
set_input_delay {*}$outside -min $input_min $bind_inputs
set bind_outputs [get_ports {bind_credit bind_done_valid bind_done_epoch[*]}]
set_output_delay {*}$outside -max $output_max $bind_outputs
set_output_delay {*}$outside -min $band_hold $bind_outputs

# Allocation notices
set_input_delay {*}$outside -max $input_max [get_ports alloc_credit]
set_input_delay {*}$outside -min $input_min [get_ports alloc_credit]
set alloc_outputs [get_ports {alloc_valid alloc_row[*] alloc_entry[*] alloc_handle[*]}]
set_output_delay {*}$outside -max $output_max $alloc_outputs
set_output_delay {*}$outside -min $band_hold $alloc_outputs

# Lookups and responses
set lookup_inputs [get_ports {lk_valid lk_row[*] lk_epoch[*] lk_port lk_tag[*]}]
set_input_delay {*}$outside -max $input_max $lookup_inputs
set_input_delay {*}$outside -min $input_min $lookup_inputs
set response_outputs [get_ports {rsp_port rsp_tag[*] rsp_data[*] rsp_fill_done}]
set_output_delay {*}$outside -max $output_max $response_outputs
set_output_delay {*}$outside -min $band_hold $response_outputs
set enable_outputs [get_ports {rsp_valid rsp_status[*]}]
set_output_delay {*}$outside -max $enable_max $enable_outputs
set_output_delay {*}$outside -min $band_hold $enable_outputs

# Epoch drain
set drain_inputs [get_ports {drain_valid drain_epoch[*]}]
set_input_delay {*}$outside -max $input_max $drain_inputs
set_input_delay {*}$outside -min $input_min $drain_inputs

# Fill ring, one slice-to-slice hop on each side
set ring_inputs [get_ports {ring_in_valid ring_in_slice[*] ring_in_entry[*] ring_in_row[*] ring_in_error ring_in_data[*]}]
set_input_delay {*}$outside -max $input_max $ring_inputs
set_input_delay {*}$outside -min $input_min $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_slice[*] ring_out_entry[*] ring_out_row[*] ring_out_error ring_out_data[*]}]
set_output_delay {*}$outside -max $output_max $ring_outputs
set_output_delay {*}$outside -min $ring_hold $ring_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
