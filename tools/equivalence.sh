#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
# Scan is held off, and the scan outputs, which the RTL ties low, are taken off
# both sides. The checker refuses linked paths and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
set -euo pipefail

top=$1
level_dir=$2
netlist=$3
lib_list=$4
shift 4
rtl_files=("$@")

# Clocks of the level, core_clk unless EQUIVALENCE_CLOCKS names more
clocks=(${EQUIVALENCE_CLOCKS:-core_clk})
clock_yaml=$(printf "'%s', " "${clocks[@]}")
control_rule=""
if [ ${#clocks[@]} -gt 1 ]; then
  control_rule="control_rule: off"
fi

work=$(realpath -m "$level_dir")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
lib_yaml=""
while read -r lib; do
  lib_args+=(--lib "$(realpath "$lib")")
  lib_yaml+="'$(realpath "$lib")', "
done < "$lib_list"

gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl_files[@]}" \
  > "$work/reference.log" 2>&1

python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
header, rest = text.split(");", 1)
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,", "", header)
open(sys.argv[2], "w").write(header + ");" + rest)
PYTHON

cp -r "$(realpath "$level_dir")/synth/stages" "$work/in/stages"

# Clock gates that synthesis made from register enables stand for those
# enables, which the reference keeps. Their test enable is test_mode, which
# the reference lacks, so it is held off as scan_en is.
gates_rule=""
constants="{scan_en: 0}"
if grep -q 'clockgate\$_' "$work/in/netlist.v"; then
  gates_rule="clock_gates: as_enables"
  constants="{scan_en: 0, test_mode: 0}"
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_yaml%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_yaml%, }]
${control_rule}
${gates_rule}
constants: ${constants}
hints: ['in/stages']
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  echo "equivalence: pass $top ($netlist)"
else
  status=$?
  tail -n 20 run.log
  echo "equivalence: FAIL $top ($netlist), exit $status"
  exit 1
fi
