#!/bin/bash
# ----------------------------------------------------------------------
# eqcheck.sh
# Netlist against the RTL, proved by eqcheck
# ----------------------------------------------------------------------

set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: tools/eqcheck.sh NAME JOB NETLIST STAGES [--scan]"
    exit 1
fi
name=$1
job=$2
netlist=$3
stages=$4
scan=${5:-}

fail() {
    echo "$name: FAIL, $*"
    exit 1
}

build_dir=${BUILD_DIR:-build/mvr}
lanes=${LANES:-3}
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}

for file in "$job" "$netlist" "$stages/ladder.txt"; do
    [ -e "$file" ] || fail "$file is missing"
done
for tool in gatesyn eqcheck tclsh python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# ----------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder, with its inputs in in/.
mkdir -p "$build_dir/checks"
run=$(realpath "$build_dir/checks")/$name
rm -rf "$run"
mkdir -p "$run/in"

libraries=$(echo 'source flow/config.tcl; puts [join [concat $slow_libs $macro_libs] \n]' | tclsh) ||
    fail "no libraries from flow/config.tcl"
[ -n "$libraries" ] || fail "no libraries from flow/config.tcl"

# ----------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------

lib_args=()
for lib in $libraries; do
    lib_args+=(--lib "$lib")
done
ref_args=()
if [ "$scan" = "--scan" ]; then
    ref_args+=(--remove-port scan_out)
fi
gatesyn ref --top mvr -G LANES="$lanes" "${lib_args[@]}" "${ref_args[@]}" \
    -o "$run/in/ref.v" --findings "$run/in/findings.txt" $rtl_files > "$run/ref.log" 2>&1 ||
    fail "gatesyn ref failed, see $run/ref.log"
if grep -q '^stop' "$run/in/findings.txt"; then
    fail "gatesyn ref wrote no reference, see $run/in/findings.txt"
fi

if [ "$scan" = "--scan" ]; then
    python3 scripts/remove_ports.py "$netlist" "$run/in/net.v" --top mvr --port scan_out > /dev/null ||
        fail "scan_out not taken off $netlist"
else
    cp "$netlist" "$run/in/net.v"
fi

# Hard links, where the stages lie on the same file system
cp -rl "$stages" "$run/in/stages" 2> /dev/null || cp -r "$stages" "$run/in/stages" ||
    fail "stages not copied from $stages"
if [ -f "$stages/../synth.v" ] && [ "$scan" != "--scan" ] && ! cmp -s "$stages/../synth.v" "$netlist"; then
    echo "$name: the hints come from a synthesis whose netlist differs from $netlist"
fi

{
    cat "$job"
    echo "liberty_files:"
    for lib in $libraries; do
        echo "  - '$lib'"
    done
} > "$run/job.yaml"

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

start=$(date +%s)
(cd "$run" && eqcheck --config job.yaml) > "$run/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: [A-Z_ ]*' "$run/run.log" | tail -1 | sed 's/Verdict: //; s/ *$//')
boxes=$(grep -o 'boxes, compared at their pins alone: [0-9]*' "$run/run.log" | tail -1 | grep -o '[0-9]*$')

case $status in
    0) echo "$name: ${verdict:-EQUIVALENT} in $seconds s, ${boxes:-no} macros compared at their pins ($netlist)"
       exit 0 ;;
    1) fail "not equivalent (exit 1) in $seconds s, see $run/run.log" ;;
    2) fail "no answer (exit 2) in $seconds s, see $run/run.log" ;;
    3) fail "netlist refused (exit 3), see $run/run.log" ;;
    4) fail "job, library or reference refused (exit 4), see $run/run.log" ;;
    *) fail "eqcheck could not run (exit $status), see $run/run.log" ;;
esac
