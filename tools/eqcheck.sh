#!/bin/sh
# eqcheck of a netlist against the RTL: tools/eqcheck.sh LEVEL NETLIST WORK_DIR [scan]
set -eu

level=$1
netlist=$2
work=$3
scan=${4:-}
threads=${THREADS:-8}
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
synth=build/$level/synth
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$synth/stages" "$work/in/stages"

lib_files="$(ls "$lib_dir"/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib* | grep -v FAKE)
$lib_dir/fakeram_256x64.lib
$lib_dir/fakeregfile_128x64.lib"
libraries=
lib_flags=
for lib in $lib_files; do
  libraries="$libraries${libraries:+, }'$lib'"
  lib_flags="$lib_flags --lib $lib"
done

# With scan stitched, the scan outputs leave both sides and scan_en is held low
if [ "$scan" = scan ]; then
  blackbox=
  if [ "$level" = srt ]; then
    blackbox="--blackbox srt_slice"
  fi
  sources="rtl/srt_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/srt_pkg.sv$')"
  $gatesyn ref --top "$level" $lib_flags $blackbox --ignore-assertions --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $sources
  sed -e '1,/);/s/^\( *\)scan_out,$/\1/' -e 's/^ output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' \
    "$netlist" > "$work/in/netlist.v"
  constants="constants: {scan_en: 0}"
else
  cp "$synth/reference.v" "$synth/reference.v.boxes" "$synth/reference.findings" "$work/in/"
  cp "$netlist" "$work/in/netlist.v"
  constants=
fi


# Where the RTL leaves a value open (x, undriven, full_case, parallel_case),
# any value of the netlist may stand there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# The top's APB side has a clock of its own
clocks="'clk'"
control_rule=
if [ "$level" = srt ]; then
  clocks="'clk', 'apb_clk'"
  control_rule="control_rule: off"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
hints: ['in/stages']
$constants
$control_rule
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
$eqcheck --config job.yaml
