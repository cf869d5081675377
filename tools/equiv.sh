#!/bin/sh
# Equivalence of a layout netlist with the RTL in function mode (eqcheck)
# Usage: tools/equiv.sh NETLIST FILE_LIST TOP WORK_DIR STAGES_DIR THREADS LIBERTY...
set -eu
netlist=$1 files=$2 top=$3 stages=$5 threads=$6
work=$(realpath -m "$4")
shift 6

# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in
# the real folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

libs=""
for lib in "$@"; do libs="$libs --lib $lib"; done

# The RTL ties scan_out low and the layout drives it from the chains: both lose the port.
gatesyn ref --top "$top" $libs --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" -f "$files" > "$work/ref.log" 2>&1
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
end = text.index(";")
head = re.sub(r",\s*scan_out\b", "", text[:end], count=1)
text = head + text[end:]
text = re.sub(r"^(\s*)output(\s*\[15:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
# Fill and tap cells have no logic and no pins; the final netlist lists them by the hundred thousand.
text = re.sub(r"^\s*(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_\w+\s+\S+\s*\(\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PY

liberty=$(printf "'%s', " "$@" | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: dont_care
unset_registers: chosen_after_reset
coarse_cells: true
clock: ['core_clk', 'ring_clk']
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: report.json
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
