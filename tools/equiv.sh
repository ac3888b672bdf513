#!/bin/sh
# Proves a netlist of pic equal to the RTL: netlist, run folder, file list,
# replica lanes, synthesis hints. Scan outputs are taken off both sides and
# scan_en is held low, since the chains exist only in the netlist.
set -e
netlist=$1
run=$2
files=$3
lanes=$4
hints=$5
root=$(pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$cells/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in 256x32 512x32 512x64; do
    libs="$libs $cells/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
done

# The checker refuses links and inputs in its own folder
mkdir -p "$run"
run=$(realpath "$run")
rm -rf "$run/in"
mkdir -p "$run/in"
cp -r "$hints" "$run/in/hints"
sed -e 's/^\(\s*\)output\(\s.*\)\bscan_out;/\1wire\2scan_out;/' \
    -e '/^module pic\b/,/);/{s/, *scan_out\b//;s/\bscan_out *, *//}' "$netlist" > "$run/in/net.v"

sources="-f $files"
lib_options=""
for lib in $libs; do
    lib_options="$lib_options --lib $lib"
done
gatesyn ref --top pic -G REPLICA_LANES="$lanes" $lib_options --remove-port scan_out \
    -o "$run/in/ref.v" --findings "$run/in/findings.txt" $sources > "$run/ref.log" 2>&1

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
sed -e "s#@LIBERTY@#$lib_list#" "$root/tools/equiv.yaml" > "$run/job.yaml"
cd "$run"
eqcheck --config job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
grep Verdict equiv.log
