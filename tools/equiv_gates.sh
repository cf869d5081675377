#!/bin/sh
# Equivalence of a layout netlist with the synthesized netlist in function mode (eqcheck), register
# by register. With tools/equiv.sh proving the synthesized netlist equal to the RTL, this proves the
# layout netlist equal to the RTL.
# Usage: tools/equiv_gates.sh GOLDEN CANDIDATE TOP WORK_DIR THREADS LIBERTY...
set -eu
golden=$1 candidate=$2 top=$3 threads=$5
work=$(realpath -m "$4")
shift 5

# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in
# the real folder with every input one level below.
rm -rf "$work"
mkdir -p "$work/in"

# Both lose scan_out, which the synthesized netlist ties low and the layout drives from the chains;
# the candidate loses its fill and tap cells, which have no logic.
for pair in "$golden:golden" "$candidate:candidate"; do
  python3 - "${pair%:*}" "$work/in/${pair##*:}.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
end = text.index(";")
head = re.sub(r",\s*scan_out\b", "", text[:end], count=1)
text = head + text[end:]
text = re.sub(r"^(\s*)output(\s*\[15:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
text = re.sub(r"^\s*(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_\w+\s+\S+\s*\(\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
done

liberty=$(printf "'%s', " "$@" | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
threads: $threads
budget_wall_s: 1800
report_json: report.json
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
