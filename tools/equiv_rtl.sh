#!/bin/bash
# usage: equiv_rtl.sh GOLDEN_DIR CANDIDATE_DIR OUT_DIR, each DIR holding rtl/,
# with TOP, OQ_DEPTH, LIBS, REGISTERS (paired or free), THREADS and WALL_S from
# the environment, and MODELS (simulation models read in place of the macros)
# or MACRO_LIBS (the macros kept as boxes)
set -euo pipefail

golden_dir=$1
candidate_dir=$2
mkdir -p "$3"

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

rtl_of() {
  echo "$1/rtl/ft_pkg.sv" $(ls "$1"/rtl/*.sv | grep -v '/ft_pkg\.sv$')
}

# both references from the RTL as written
for side in golden candidate_ref; do
  [ $side = golden ] && dir=$golden_dir || dir=$candidate_dir
  gatesyn ref --top "$TOP" -G OQ_DEPTH="$OQ_DEPTH" --threads "$THREADS" \
    $(printf -- '--lib %s ' $LIBS ${MACRO_LIBS:-}) \
    --findings "$work/in/$side.findings" -o "$work/in/$side.v" \
    $(rtl_of "$dir") ${MODELS:-}
done

# The checker takes word-level cells in the golden only, so the candidate is
# lowered to single-bit gates without optimisation. A read past the end of an
# array (SV-276) gives x, which the lowering ties to 0. The golden keeps its x
# free, so the proof holds for every value that such a read gives there.
cat > "$work/lower.ys" <<EOF
$(printf 'read_liberty -lib %s\n' $LIBS ${MACRO_LIBS:-})
read_verilog -icells $work/in/candidate_ref.v
hierarchy -top $TOP
techmap
setundef -zero
setattr -set keep 1 t:\$_DFF_P_
clean
write_verilog -noattr -noexpr $work/in/candidate_gates.v
EOF
TMPDIR=/tmp yosys -q -l "$work/lower.log" "$work/lower.ys" > /dev/null

# Revision 2 moved the staging entries and the counters into generate blocks.
# Their registers take the golden's names, so that they pair by name.
python3 - "$work/in/candidate_gates.v" "$work/in/candidate.v" <<'EOF'
import re, sys
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

staging_depth = 3
counter_width = 32
banks = [
    (r"(g_port\[\d+\]\.u_input)\.g_stage\[(\d+)\]\.g_entry\[(\d+)\]\.stored_(\w+)",
     lambda m, width: ("%s.stage_%s" % (m.group(1), m.group(4)),
                       (int(m.group(2)) * staging_depth + int(m.group(3))) * width,
                       2 * staging_depth * width)),
    (r"(g_port\[\d+\]\.u_output)\.g_count\[(\d+)\]\.(flits|stalls)",
     lambda m, width: ("%s.%s_count" % (m.group(1), m.group(3)[:-1]),
                       int(m.group(2)) * counter_width,
                       2 * counter_width)),
]

widths = {}
for pattern, _ in banks:
    for m in re.finditer(r"^\s*wire\s+(?:\[(\d+):0\]\s+)?\\(%s) ;\n" % pattern, text, re.M):
        widths[m.group(2)] = int(m.group(1) or 0) + 1

def place(name):
    for pattern, rule in banks:
        m = re.fullmatch(pattern, name)
        if m:
            return rule(m, widths[name])

buses = {}
for name in widths:
    bus, offset, size = place(name)
    buses[bus] = size

# old declarations, and the golden buses that were only assigned from the banks
declared = re.compile(r"^\s*wire\s+(?:\[\d+:0\]\s+)?\\(\S+) ;$")
assigned = re.compile(r"^\s*assign \\(\S+)  = ")
def dropped(line):
    m = declared.match(line) or assigned.match(line)
    return m is not None and (m.group(1) in widths or m.group(1) in buses)
text = "\n".join(line for line in text.split("\n") if not dropped(line))

def bit(name, index):
    bus, offset, _ = place(name)
    return "\\%s [%d]" % (bus, offset + index)

def net(m):
    name = m.group(1)
    if name not in widths:
        return m.group(0)
    if m.group(2) is not None:
        return bit(name, int(m.group(2)))
    if widths[name] == 1:
        return bit(name, 0)
    return "{ " + " , ".join(bit(name, i) for i in reversed(range(widths[name]))) + " }"
text = re.sub(r"\\(g_port\[\d+\]\.u_(?:input|output)\.g_(?:stage|count)\[[^ ]*) (?:\[(\d+)\])?", net, text)

def cell(m):
    name = m.group(1).replace("g_port_reg[", "g_port[", 1)
    if name not in widths:
        return m.group(0)
    bus, offset, _ = place(name)
    return "\\%s[%d] " % (bus.replace("g_port[", "g_port_reg[", 1), offset + int(m.group(2) or 0))
text = re.sub(r"\\(g_port_reg\[\d+\]\.u_(?:input|output)\.g_(?:stage|count)\[\d+\]\.\S*?)(?:\[(\d+)\])? ", cell, text)

header = re.search(r"^module\s+\S+\(.*?\);\n", text, re.S | re.M)
declarations = "".join("  wire [%d:0] \\%s ;\n" % (size - 1, bus) for bus, size in sorted(buses.items()))
text = text[:header.end()] + declarations + text[header.end():]
open(target, "w").write(text)
print("%d moved banks renamed into %d golden buses" % (len(widths), len(buses)))
EOF
rm "$work/in/candidate_ref.v" "$work/in/candidate_ref.v.boxes" "$work/in/candidate_gates.v"

liberty=$(printf "'%s', " $LIBS ${MACRO_LIBS:-})
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${liberty%, }]
coarse_cells: true
golden_x: free
fine_cells: both
mode: reset
registers: $REGISTERS
clock: ['clk']
reset: {rst_n: 0, s_axi_aresetn: 0}
reset_cycles: 8
constants: {scan_en: 0}
clock_gates: as_enables
threads: $THREADS
budget_wall_s: $WALL_S
budget_rss_gb: 16
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
