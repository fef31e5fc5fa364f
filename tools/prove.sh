#!/bin/bash
# usage: prove.sh TOP FOLDER NETLIST STAGES LIBS THREADS SOURCES...
# PROVE_CLOCKS names the clock ports (default clk); with several, the
# control rule is off, so crossings between them are left to their own check.
# SOURCES may begin with --blackbox MODULE, for a hardened block that the
# netlist holds as an instance.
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

# plain copies of the libraries
lib_list=""
for lib in $libs; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/in/lib/$name" ;;
    *) cp "$lib" "$work/in/lib/$name" ;;
  esac
  lib_list="$lib_list${lib_list:+, }'in/lib/$name'"
done

# reference, without the scan outputs that the RTL ties low
lib_args=()
for lib in "$work"/in/lib/*; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# netlist, with scan_out turned into a wire, and taps, fill, decaps and
# spare cells left out
sed -E -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s/,/;/d' -e '/^\s*\w+\s+spare_[0-9]+_\w+\s*\(/,/;/d' "$netlist" > "$work/in/net.v"
python3 - "$work/in/net.v" "$top" <<'EOF'
import re, sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index("module " + top)
end = text.index("endmodule", start)
body = text[start:end]
header_end = body.index(");")
header = re.sub(r",\s*\\?scan_out\b\s*", "", body[:header_end])
header = re.sub(r"\(\s*\\?scan_out\s*,", "(", header)
rest = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body[header_end:])
open(path, "w").write(text[:start] + header + rest + text[end:])
EOF

cp -r "$stages" "$work/in/stages"

clocks=${PROVE_CLOCKS:-clk}
clock_list=$(printf "'%s', " $clocks)
clock_list=${clock_list%, }
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi

dont_care=""
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  dont_care="golden_x: dont_care"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
${dont_care:-golden_x: free}
coarse_cells: true
clock: [$clock_list]
$control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
