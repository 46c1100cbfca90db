#!/usr/bin/env bash
#==============================================================================
# eqcheck.sh
# Equivalence of a netlist against the RTL
#==============================================================================

# Usage: tools/eqcheck.sh NETLIST RUN_FOLDER [scan]
#   scan: the netlist has stitched chains; scan_en is held at 0 and scan_out
#   is taken off both designs.
# Environment: GOLDEN (a netlist: compare against it register by register,
# in place of the RTL), LANES (DEROT_LANES, default 4), EQ_BUDGET_S (default 1800),
# SYNTH_OUT (the synthesis folder with the stages, default build/synth),
# RTL_LIST (the RTL file list, default rtl/files.f),
# SYNTH and EQUIV (the two programs).
# Exits with eqcheck's own code, so only 0 is a pass.

set -euo pipefail

netlist=$1
run=$2
scan=${3:-}
top=leery_cata
lanes=${LANES:-4}
budget=${EQ_BUDGET_S:-1800}
synth_out=${SYNTH_OUT:-build/synth}
rtl_list=${RTL_LIST:-rtl/files.f}
root=$(pwd)

golden=${GOLDEN:-}
[[ -f $netlist ]] || { echo "eqcheck.sh: no netlist $netlist" >&2; exit 5; }
[[ -z $golden || -f $golden ]] || { echo "eqcheck.sh: no golden netlist $golden" >&2; exit 5; }
[[ -n $golden || -d $synth_out/stages ]] || { echo "eqcheck.sh: no synthesis stages in $synth_out/stages" >&2; exit 5; }

# A run with inferred clock gates leaves hints, which hold its stages too
hints=$synth_out/stages
[[ -d $synth_out/hints ]] && hints=$synth_out/hints

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$run"
run=$(readlink -f "$run")
rm -rf "$run/in" "$run/report.json" "$run/eqcheck.log"
mkdir -p "$run/in"

# Libraries
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
                "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeram_256x128.lib")

# Netlist copy without scan_out, where chains are stitched. The port becomes a
# wire, so that its drivers stay and drive nothing.
copy_netlist() {
    if [[ $scan == scan ]]; then
        python3 - "$1" "$2" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\boutput(\s+(\[[^\]]*\]\s*)?scan_out\s*;)", r"wire\1", text)
text = re.sub(r"(module\s+leery_cata\s*\()([^;]*?)\)\s*;",
              lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + ");",
              text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
PYTHON
    else
        cp "$1" "$2"
    fi
}

quoted=$(printf "'%s', " "${libraries[@]}")
constants=""
[[ $scan == scan ]] && constants="scan_en: 0"

# Netlist against netlist, or against the RTL
copy_netlist "$netlist" "$run/in/net.v"
if [[ -n $golden ]]; then
    copy_netlist "$golden" "$run/in/golden.v"
    template=eqcheck_paired_job.yaml
else
    template=eqcheck_job.yaml
    # Reference from the RTL
    mapfile -t sources < <(grep -v '^\s*\(#\|//\|$\)' "$rtl_list")
    ref_options=()
    if [[ $scan == scan ]]; then
        ref_options+=(--remove-port scan_out)
    fi
    for library in "${libraries[@]}"; do
        ref_options+=(--lib "$library")
    done
    "${SYNTH:-gatesyn}" ref --top $top -G DEROT_LANES=$lanes \
        "${ref_options[@]}" -o "$run/in/ref.v" --findings "$run/in/findings.txt" \
        "${sources[@]}" 2> "$run/ref.log" || { cat "$run/ref.log" >&2; exit 5; }
    cp -r "$hints" "$run/in/hints"
fi

# Job
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${quoted%, }|" \
    -e "s|@CLOCKS@|'core_clk', 'ctl_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3'|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@BUDGET@|$budget|" \
    "$root/tools/$template" > "$run/job.yaml"

cd "$run"
set +e
"${EQUIV:-eqcheck}" --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E 'Verdict|difference|refused|error' run.log | tail -5
echo "eqcheck exit $status"
exit $status
