#!/bin/sh
# Equivalence of a layout netlist with the RTL
#
# usage: tools/equiv.sh TOP NETLIST STAGES FOLDER RTL...
# Run from the project's root; the tool works in the real path of FOLDER, with its inputs in in/.
set -e
top=$1 netlist=$2 stages=$3 folder=$4
shift 4

mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
libs=""
for lib in $EQUIV_LIBS; do libs="$libs --lib $lib"; done

# Reference without the scan outputs, which the RTL ties low.
echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" $libs --remove-port scan_out -o "$work/in/reference.v" --findings "$work/in/findings.txt" "$@"

# Netlist without the scan outputs and the taps, which have no function.
echo "equiv: copying $netlist without scan_out and taps"
sed -e '/^    scan_out,$/d' -e '/^ *output \[[0-9]*:0\] scan_out;$/d' -e '/^ *assign scan_out\[/d' \
    -e '/^ *TAPCELL_ASAP7_75t_[A-Z]* [A-Za-z0-9_]* ();$/d' "$netlist" > "$work/in/netlist.v"
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $EQUIV_LIBS | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equiv: proving $netlist against the RTL of $top"
cd "$work"
eqcheck --config job.yaml
