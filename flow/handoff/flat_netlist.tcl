# yosys -c flow/handoff/flat_netlist.tcl, with FLAT_TOP, FLAT_SLICE, FLAT_NETLIST and FLAT_WORK set
yosys -import
package require json

set top $::env(FLAT_TOP)
set slice $::env(FLAT_SLICE)
set netlist $::env(FLAT_NETLIST)
set work $::env(FLAT_WORK)

# Kit cells and macros as blackboxes. Their pins are the same at every
# corner, so the slow views serve.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty -lib [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeregfile_128x64.lib

read_verilog $slice
read_verilog $top
hierarchy -check -top srt

proc cells_by_type {module file} {
  tee -q -o $file stat -json $module
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  return [dict get $report modules \\$module num_cells_by_type]
}
set top_cells [cells_by_type srt $work/stat_top.json]
set slice_cells [cells_by_type srt_slice $work/stat_slice.json]
set copies [dict get $top_cells srt_slice]

# Instance names keep the slice's path, joined by the SPEF divider, so that
# u_slice3/u_fill.data_q[5] names the same cell at both levels. Every cell
# is kept through the clean-up, which would drop cells whose outputs go
# nowhere, and only the aliases that flattening leaves at the slice pins go.
flatten -noscopeinfo -separator /
setattr -set keep 1 srt/c:*
opt_clean -purge
setattr -unset keep srt/c:*

set flat_cells [cells_by_type srt $work/stat_flat.json]
dict for {type count} [dict merge $top_cells $slice_cells] {
  set expected 0
  if {[dict exists $top_cells $type]} {
    set expected [dict get $top_cells $type]
  }
  if {[dict exists $slice_cells $type]} {
    incr expected [expr {$copies * [dict get $slice_cells $type]}]
  }
  if {$type eq "srt_slice"} {
    set expected 0
  }
  set found 0
  if {[dict exists $flat_cells $type]} {
    set found [dict get $flat_cells $type]
  }
  if {$found != $expected} {
    error "the flat netlist has $found $type cells, not $expected"
  }
}
set total 0
dict for {type count} $flat_cells {
  incr total $count
}
puts "flat netlist: $copies slices expanded, $total cells, each type as in the top and $copies slices"

write_verilog -noattr -noexpr $netlist
