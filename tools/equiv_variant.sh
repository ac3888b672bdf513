#!/bin/sh
# Proves a speed-grade variant of a module equal to the release's module,
# register by register: reference file, variant file, module name, run folder.
# eqcheck takes a gate netlist as its second design, so the variant is
# synthesized, and two proofs must pass: the reference RTL against that
# netlist, and the variant's own RTL against it. The other sources come from
# the reference's file list (PIC_REFERENCE_LIST, default rtl/files.f), with the
# reference file left out of it.
# --expect-difference turns the verdict round for a deliberately wrong copy:
# exit 0 only when the first proof ends with a counterexample.
set -u
expect=equal
if [ "${1:-}" = "--expect-difference" ]; then
    expect=difference
    shift
fi
if [ $# -ne 4 ]; then
    echo "usage: tools/equiv_variant.sh [--expect-difference] REFERENCE VARIANT MODULE RUN" >&2
    exit 4
fi
root=$(pwd)
reference=$(realpath "$1") || exit 4
variant=$(realpath "$2") || exit 4
module=$3
run=$4
list=$root/${PIC_REFERENCE_LIST:-rtl/files.f}
for file in "$reference" "$variant" "$list"; do
    [ -f "$file" ] || { echo "equiv_variant: $file is missing" >&2; exit 4; }
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$cells/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in 256x32 512x32 512x64; do
    libs="$libs $cells/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
done
lib_options=""
for lib in $libs; do
    [ -f "$lib" ] || { echo "equiv_variant: $lib is missing" >&2; exit 4; }
    lib_options="$lib_options --lib $lib"
done
lib_list=$(printf "'%s', " $libs | sed 's/, $//')

# The checker refuses links and inputs in its own folder
mkdir -p "$run" || exit 4
run=$(realpath "$run")
rm -rf "$run/in" "$run"/*.log "$run"/*.yaml "$run"/*.json
mkdir -p "$run/in"

# Source lists: the release's, with the reference or the variant in its place
others=""
for word in $(sed -e 's#//.*##' -e 's/\#.*//' "$list"); do
    path=$(realpath "$root/$word")
    [ "$path" = "$reference" ] || others="$others $path"
done
golden_sources="$others $reference"
variant_sources="$others $variant"

# A variant may add test inputs (PIC_VARIANT_HELD, such as scan_en=0). The
# reference then sits in a wrapper with the variant's ports, and the proof
# holds those inputs at their functional values.
held=""
if [ -n "${PIC_VARIANT_HELD:-}" ]; then
    python3 - "$reference" "$variant" "$module" "$run/in/reference_wrapped.sv" <<'EOF' || exit 4
import re, sys
reference, variant, module, out = sys.argv[1:]
ref = open(reference).read()
var = open(variant).read()
start = var.index(f'module {module}')
header = var[start:var.index('\n);', start) + 3]
params = re.findall(r'parameter\s+(?:int\s+|logic\s+(?:\[[^\]]*\]\s*)?)?(\w+)\s*=', header)
inner = re.sub(rf'\bmodule\s+{module}\b', f'module {module}_reference', ref, count=1)
binding = ', '.join(f'.{p}({p})' for p in params)
body = f'\n  {module}_reference ' + (f'#({binding}) ' if params else '') + 'u_reference (.*);\n\nendmodule\n'
open(out, 'w').write(inner + '\n' + header + '\n' + body)
EOF
    golden_sources="$others $run/in/reference_wrapped.sv"
    held="constants: {$(echo "$PIC_VARIANT_HELD" | sed 's/=/: /g')}"
fi

# Word-level references of both modules
for side in golden variant; do
    eval sources=\$${side}_sources
    gatesyn ref --top "$module" --threads 4 $lib_options -o "$run/in/$side.v" \
        --findings "$run/in/${side}_findings.txt" $sources > "$run/${side}_ref.log" 2>&1 ||
        { tail -5 "$run/${side}_ref.log"; exit 4; }
done

# Gate netlist of the variant, registers kept by name and polarity
cat > "$run/in/synth.tcl" <<EOF
set_thread_count 4
foreach lib {$libs} {
    read_liberty \$lib
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /
read_rtl -top $module $variant_sources
synthesize -stages $run/in/stages
write_hints $run/in/hints
write_netlist $run/in/net.v
EOF
gatesyn "$run/in/synth.tcl" > "$run/synth.log" 2>&1 || { tail -5 "$run/synth.log"; exit 4; }
[ -s "$run/in/net.v" ] || { echo "equiv_variant: no netlist written" >&2; exit 4; }

# Clocks: clk, or the list in PIC_VARIANT_CLOCKS for a module that takes
# another clock input too; a clock that the module has no input for is left out
clocks=""
for clock in ${PIC_VARIANT_CLOCKS:-clk}; do
    grep -Eq "input +logic +$clock *[,)]?\$" "$reference" && clocks="$clocks $clock"
done
[ -n "$clocks" ] || { echo "equiv_variant: none of the clocks ${PIC_VARIANT_CLOCKS:-clk} is an input of $module" >&2; exit 4; }
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
clock_rule=""
[ "$(echo $clocks | wc -w)" -gt 1 ] && clock_rule="control_rule: off"

# One job each: the reference RTL, then the variant RTL, against the netlist.
# The kit has no flip-flop with a set pin, so a register that resets to 1
# stores its complement in the netlist and is paired as such, which the
# checker allows only with plain clocks and clears.
for side in golden variant; do
    cat > "$run/$side.yaml" <<EOF
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/net.v', 'in/$side.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$lib_list]
registers: paired
polarity: either
controls: plain
golden_x: free
coarse_cells: true
clock: [$clock_list]
$clock_rule
clock_gates: as_enables
hints: ['in/hints']
budget_wall_s: 1200
threads: 4
report_json: ${side}_report.json
$held
EOF
done

cd "$run" || exit 4
eqcheck --config golden.yaml > golden.log 2>&1
golden_status=$?
grep -h 'Verdict' golden.log || echo "equiv_variant: no verdict in golden.log"
if [ "$expect" = difference ]; then
    if [ $golden_status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' golden.log; then
        echo "equiv_variant: counterexample found, as expected"
        exit 0
    fi
    echo "equiv_variant: expected a counterexample, the checker exited $golden_status" >&2
    exit 1
fi
[ $golden_status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' golden.log || exit 1

eqcheck --config variant.yaml > variant.log 2>&1
variant_status=$?
grep -h 'Verdict' variant.log || echo "equiv_variant: no verdict in variant.log"
[ $variant_status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' variant.log || exit 1
