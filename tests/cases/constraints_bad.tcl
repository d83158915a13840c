# The flow's guards on constraints must stop on a name that matches nothing
# and on an output left without a delay

source flow/slice/kit.tcl
read_db build/srt_slice/6_place.odb

if {![catch {read_constraints tests/cases/constraints_bad.sdc} message]} {
  puts "guard missed a name that matches nothing"
  exit 1
}
puts "guard stopped: $message"

unset_output_delay -clock clk [get_ports rsp_valid]
if {![catch {check_constrained} message]} {
  puts "guard missed an unconstrained endpoint"
  exit 1
}
puts "guard stopped: $message"
