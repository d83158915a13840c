# Top timing repair behind the clock tree, at both corners

source flow/top/corners.tcl
source flow/top/settings.tcl
source flow/top/reports.tcl

read_db build/srt/7_htree.odb

# The port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/srt_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "tree built, $corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]"
}

# A buffer on every port, and a buffer tree for the scan enable and test
# mode, which case analysis would leave driving all their loads. The port
# buffer is named: left to choose, the command takes the smallest buffer,
# which with the hold buffers freed is HB1xp67, and on the layout of 2d6bdd6
# such a buffer drove 18 fF of wire from the AXI read data pins to their
# registers at a slew of 289 ps (setup -28.6 ps at SS, 80 ps of setup time
# at the register). BUFx4 is the driver that the constraints assume outside.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design -case_ports
detailed_placement

# Repair at both corners. Hold waits for the global routes of the route
# stage. On placement estimates the tree's routed branches and the early
# gates read tens of picoseconds off, so hold is repaired once, where it
# can be judged.
set setup_margin 15
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_constrained

estimate_parasitics -placement
stage_reports repair

write_db build/srt/8_repair.odb
write_def build/srt/8_repair.def
