# Shader resource table block, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The APB side talks to the core only by a toggle handshake with two-flop
# synchronizers, and the data words it carries stay still until the far side
# has seen the toggle. Each crossing is bounded by one core period with the
# tree latencies left out, and its hold check is dropped because the two
# clocks have no phase relation. Into apb_clk the cut names the core side's
# handshake registers, so that a port timed on clk keeps its hold check into
# the apb_clk registers (scan_en into the SE pins of the apb_clk chain).
# Toward the core, a port timed on apb_clk reaches clk registers only as
# scan_en, which is timed on clk as well, and as apb_rst_n, which has its
# own exception below.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 909
set core_handshake [get_cells {u_apb.ack_q* u_apb.core_error_q* u_apb.core_rdata_q*}]
set_false_path -hold -from $core_handshake -to [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM and regfile macros have a typical view only, so they get 10%. They
# are present only where the slices are read as netlists (flat timing).
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# Scan enable and test mode held off in function
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Reset
set_input_delay {*}$core -max 364 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Command link
set link_inputs [get_ports {cmd_valid cmd_data[*] cmd_row[*] cmd_mask[*] cmd_last}]
set_input_delay {*}$core -max 400 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set link_outputs [get_ports {cmd_ready cmd_epoch[*]}]
set_output_delay {*}$core -max 400 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Tile dispatcher ports
set dispatch_inputs [get_ports {disp0_req_* disp1_req_*} -filter "direction == input"]
set_input_delay {*}$core -max 365 $dispatch_inputs
set_input_delay {*}$core -min 0 $dispatch_inputs
set dispatch_outputs [get_ports {disp0_* disp1_*} -filter "direction == output"]
set_output_delay {*}$core -max 365 $dispatch_outputs
set_output_delay {*}$core -min 0 $dispatch_outputs

# Tile events
set event_inputs [get_ports {tile_*}]
set_input_delay {*}$core -max 365 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs

# AXI4 read master
set axi_inputs [get_ports {axi_*} -filter "direction == input"]
set_input_delay {*}$core -max 500 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set axi_outputs [get_ports {axi_*} -filter "direction == output"]
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# APB
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# apb_rst_n also feeds a synchronizer on the core side. Its budget counts
# from an apb_clk edge, so that crossing is bounded by the budget plus one
# core period, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_clocks clk] [expr {5000 + 909}]
set_false_path -hold -from [get_ports apb_rst_n] -to [get_clocks clk]

# Scan, 40% of the clock of each chain. The last chain is the apb_clk one.
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 364 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 364 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[39]}]

# scan_en also drives the SE pins of the apb_clk chain, so it is timed from
# that clock too, and the layout repairs its hold there with the enable free.
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[39]}]

# Scan data in functional mode. scan_en is held low, so scan_in reaches only
# the unselected input of a scan flop, and scan_out changes only in shift.
# The slice's timing model carries its scan arcs unconditionally, since one
# model serves both modes, so these paths are cut here and timed in shift
# mode. The scan chain trace of the own checks shows that every scan_in port
# leads only to scan inputs and every scan_out port only from a chain's end.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
