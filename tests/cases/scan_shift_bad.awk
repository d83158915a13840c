# Ties the scan enable of the first scan flop in a netlist low, so that it
# captures its functional input while the chain shifts
/^ *SDFH/ && !done {
  inside = 1
}
inside && /\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  inside = 0
  done = 1
}
{
  print
}
