# Feeds the functional input of the first scan flop in a netlist from
# scan_in[0], so that a scan input port also reaches functional logic
/^ *SDFH/ && !done {
  inside = 1
}
inside && /\.D\(/ {
  sub(/\.D\([^)]*\)/, ".D(scan_in[0])")
  inside = 0
  done = 1
}
{
  print
}
