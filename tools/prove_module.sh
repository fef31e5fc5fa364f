#!/bin/bash
# usage: prove_module.sh TOP FOLDER NETLIST STAGES LIBS THREADS SOURCES...
# Proves a gate netlist of one module equal to that module's RTL, for a
# module without scan: the reference is gatesyn's, the proof eqcheck's, in
# mode replace with an x of the reference left free (the netlist has to
# agree whatever the x holds). Run once against each of two RTL versions of
# the module, with the same netlist, it shows that the two versions agree.
# Exit: eqcheck's (0 equal, 1 a difference, 2 no answer, 3 to 5 refused).
set -euo pipefail

top=$1
folder=$2
netlist=$3
stages=$4
libs=$5
threads=$6
shift 6

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in/lib"

lib_list=""
lib_args=()
for lib in $libs; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/in/lib/$name" ;;
    *) cp "$lib" "$work/in/lib/$name" ;;
  esac
  lib_list="$lib_list${lib_list:+, }'in/lib/$name'"
  lib_args+=(--lib "$work/in/lib/$name")
done

gatesyn ref --top "$top" "${lib_args[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' run.log | tail -n 1 | cut -c1-240
exit $status
