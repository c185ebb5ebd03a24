#!/bin/sh
# prove a netlist of a level equal to its RTL: tools/equiv.sh LEVEL NETLIST "CLOCKS" RTL..
set -eu
level=$1
netlist=$2
clocks=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath build)/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in R L SL; do
  for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group"
  done
done
macro_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# the reference, without the scan outputs that only the netlist drives
lib_flags=""
for lib in $libs $macro_lib; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top "$level" $lib_flags --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" "$@"

# the netlist, with the scan outputs kept as inner wires
sed -e '/^module /,/);/s/^ *scan_out,$//' -e 's/^ *output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
  "$netlist" > "$work/in/net.v"

quoted_libs=$(printf "'%s', " $libs $macro_lib | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$quoted_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo $clocks | sed 's/ /, /g')]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]
report_json: report.json
log_file: equiv.log
budget_wall_s: 1800
JOB

cd "$work"
eqcheck --config job.yaml
