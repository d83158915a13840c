# Kit views at the slow and the fast corner, for the stages from the clock tree on

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# One library file a group and flavour at each corner. Where the kit ships two
# dates of a file (SIMPLE RVT at FF), the older one is taken, as sign-off does.
# The macros have a typical view only, which serves both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
      set files [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
source $platform/setRC.tcl

# Extraction, in OpenROAD from the DEF just written. The router's own
# extractor splits each wire into another RC tree: on the top's clock trunk
# the far end came out up to 7 ps earlier at FF than in sign-off, which
# extracts with OpenROAD, and a shift hold path into u_ring.cross_data[182]
# that read +12.6 ps here missed by 3.1 ps there (layout of 847c7c1).
proc extract_routes {def spef args} {
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) $args
  file delete $spef
  exec openroad -no_splash -exit flow/slice/extract.tcl > [file rootname $spef]_extract.log 2>@1
  if {![file exists $spef]} {
    error "extraction of $def wrote no $spef, see [file rootname $spef]_extract.log"
  }
}

# Constraints, refused where a name in them matches nothing
proc read_constraints {file} {
  with_output_to_variable log {read_sdc $file}
  puts -nonewline $log
  if {[regexp {not found} $log]} {
    error "$file names objects that the design lacks"
  }
}

# Every endpoint timed
proc check_constrained {} {
  with_output_to_variable log {check_setup -unconstrained_endpoints -no_clock -verbose}
  if {[string trim $log] ne ""} {
    puts $log
    error "unconstrained endpoints or unclocked registers"
  }
}

# Slew and setup repair without the hold buffers. HB1xp67 to HB4xp67 are
# delay cells, but the repairs count them as buffers: setup repair's sizing
# of every cell for slack and area took the port buffers down to HB1xp67,
# which then drove the 5 fF port load at 121 ps of slew and 79 ps at SS,
# and the response outputs missed setup by 9 ps after routing. Only hold
# repair uses them.
proc without_hold_cells {args} {
  set hold_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {![llength $hold_cells]} {
    error "no hold buffer cells are loaded"
  }
  set_dont_use $hold_cells
  try {
    uplevel 1 $args
  } finally {
    unset_dont_use $hold_cells
  }
}

# Hold repair with the scan enable free and test mode low. The scan enable
# has the same minimum budget in both modes, and its case analysis would
# hide the paths from its port into the scan flops that shift mode times.
#
# The buffers that drive output ports keep their cells, so that hold repair
# delays the paths ahead of them and never leaves a weak delay cell on the
# port load (the clock tree stage gives every port a BUFx2).
proc scan_enable_hold_repair {margin} {
  set port_buffers {}
  foreach port [get_ports -quiet -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend port_buffers $cell
      }
    }
  }
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $port_buffers]} {
    unset_dont_touch $port_buffers
  }
}
