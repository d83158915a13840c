#!/bin/sh
# Usage: flow/handoff/manifest.sh HANDOFF_DIR TOP_DEF
# Writes the slice instance table and the manifest of the hand-off folder.
set -eu
dir=$1
def=$2
commit=$(git describe --always --dirty --abbrev=7)

# Slice copies, each read with the slice's SPEF under its own path
instances=$dir/spef/instances.tsv
printf 'instance\tspef\tread_spef\torigin_x_um\torigin_y_um\torientation\n' > "$instances"
awk '$1 == "UNITS" && $2 == "DISTANCE" { units = $4 }
$1 == "-" && $3 == "srt_slice" && $4 == "+" {
  printf "%s\tspef/srt_slice.spef\tread_spef -path %s srt_slice.spef\t%.3f\t%.3f\t%s\n", $2, $2, $7 / units, $8 / units, $10
}' "$def" | sort >> "$instances"
copies=$(($(wc -l < "$instances") - 1))
if [ "$copies" -ne 8 ]; then
  echo "manifest: $def places $copies slices, not 8"
  exit 1
fi

manifest=$dir/manifest.part
printf 'file\tview\tlevel\tcorner\tmode\tcommit\ttarget\tsource\tsha256\n' > "$manifest"

# One row a file: view, level, corner, mode, the target that builds it and its source
row() {
  write_row "$dir/$1" "$@"
}

# Files of the repository, named by their own path
committed_row() {
  write_row "$1" "$@"
}

write_row() {
  path=$1
  shift
  if [ ! -s "$path" ]; then
    echo "manifest: $path is missing"
    exit 1
  fi
  sum=$(sha256sum "$path" | cut -d' ' -f1)
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$1" "$2" "$3" "$4" "$5" "$commit" "$6" "$7" "$sum" >> "$manifest"
}

row gds/srt_slice.gds "GDS, routed" srt_slice - - slice-gds build/srt_slice/final.gds
row gds/srt.gds "GDS, routed, eight slices merged" srt - - top-finish build/srt/final.gds
row lef/srt_slice.lef "LEF abstract, as the top reads it" srt_slice - - slice-routed-views build/srt_slice/routed_views/srt_slice.lef
row lef/srt.lef "LEF abstract, M1 to M7 blocked, supply pins on M9" srt - - handoff build/srt/final.odb
row lef/srt_pins.tsv "pins of lef/srt.lef by side and layer" srt - - handoff lef/srt.lef
for corner in SS TT FF; do
  row lib/srt_slice_$corner.lib "Liberty timing model, routed and extracted" srt_slice $corner "func shift" \
    slice-routed-views build/srt_slice/routed_views/srt_slice_$corner.lib
done
row netlist/srt_slice.v "Verilog, routed" srt_slice - - slice-route build/srt_slice/final.v
row netlist/srt.v "Verilog, routed" srt - - top-eco build/srt/final.v
row netlist/srt_flat.v "Verilog, flat, every slice expanded" "srt flat" - - handoff "build/srt/final.v build/srt_slice/final.v"
row spef/srt_slice.spef "SPEF, routed, one extraction for every corner" srt_slice "SS TT FF" - slice-route build/srt_slice/final.spef
row spef/srt.spef "SPEF, routed, one extraction for every corner" srt "SS TT FF" - top-eco build/srt/final.spef
row spef/instances.tsv "slice instances and the path each reads spef/srt_slice.spef under" srt - - handoff build/srt/final.def
row spef/srt_flat.spef "SPEF, flat, for netlist/srt_flat.v" "srt flat" "SS TT FF" - handoff "spef/srt.spef spef/srt_slice.spef"
for mode in func shift; do
  row sdc/srt_slice_$mode.sdc "SDC, one set for all eight placements, sources /opt/signoff/sdc.tcl" srt_slice "SS TT FF" $mode handoff constraints/srt_slice_$mode.sdc
  row sdc/srt_$mode.sdc "SDC, sources /opt/signoff/sdc.tcl" srt "SS TT FF" $mode handoff constraints/srt_$mode.sdc
done
committed_row flow/top/htree.tcl "H-tree script" srt - - committed flow/top/htree.tcl
committed_row doc/plan.rst "slice port budgets, section Slice port budgets" srt_slice - "func shift" committed doc/plan.rst
mv "$manifest" "$dir/manifest.tsv"
echo "manifest: $(($(wc -l < "$dir/manifest.tsv") - 1)) files in $dir/manifest.tsv, commit $commit"
