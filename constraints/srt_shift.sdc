# Shader resource table block, scan shift mode (ps, fF)

# Clocks, both at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name apb_clk -period $period [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Chains never mix the two clocks, and the clocks keep no phase relation in
# shift either, so the functional crossings keep their bound of one period
# without tree latencies and lose only the hold check. As in function, the
# cut into apb_clk names the core side's handshake registers, so that
# scan_en keeps its hold check into the SE pins of the apb_clk chain.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] $period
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

# Test mode held on for shifting. The scan enable stays free, so that its
# tree is timed from the port, inside the shift budget, into every scan
# flop and clock gate, and the shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Every port takes 40% of its clock. The APB pins and the last chain are on
# apb_clk, the rest on clk.
set port_max [expr {round(0.40 * $period)}]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[39]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[39]}]
set_input_delay {*}$apb -max $port_max $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $port_max $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match {apb_*} $name] && $name ne {scan_in[39]}} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![string match {apb_*} $name] && $name ne {scan_out[39]}} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max $port_max $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# scan_en also drives the SE pins of the apb_clk chain, so it is timed from
# that clock too
set_input_delay {*}$apb -max $port_max -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max $port_max $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
