#!/bin/bash
# usage: equiv.sh NETLIST OUT_DIR, with TOP, RTL, OQ_DEPTH, LIBS, MACRO_LIBS,
# STAGES and THREADS from the environment
set -euo pipefail

netlist=$1
mkdir -p "$2"

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# reference from the RTL, without the scan outputs
gatesyn ref --top "$TOP" -G OQ_DEPTH="$OQ_DEPTH" --threads "$THREADS" \
  $(printf -- '--lib %s ' $LIBS $MACRO_LIBS) \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL

# The netlist copy loses the scan outputs too, and the tap and filler cells,
# which have no pins and no Liberty view.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [p for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ",".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$\n?", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF

if [ -d "${STAGES:-}" ]; then
  cp -r "$STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

# An x in the reference (a read past the end of an array, say) may be any value
# in the netlist. The findings name each one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/ref.findings" | sed 's/^/reference finding: /'
fi

liberty=$(printf "'%s', " $LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
EOF

cd "$work"
eqcheck --config job.yaml
