#!/usr/bin/env bash
#==============================================================================
# mutant_eqcheck.sh
# eqcheck of a listed mutant against the design
#==============================================================================

# Usage: tools/mutant_eqcheck.sh NAME RUN_FOLDER
# Compares the lane path (tests/lane_path.sv, one lane from pins to its
# delay-line channel with the register file as logic) of the design, as a
# word-level reference, with a netlist of the same path carrying the mutant
# of tests/cases/mutants.toml. Both are compared after a reset of both ports,
# with test_mode and scan_en at 0. Environment: EQ_BUDGET_S (default 600),
# THREADS (4), SYNTH and EQUIV (the two programs), MUTANTS.
# Exits with eqcheck's own code, so only 0 is a pass.

set -euo pipefail

name=$1
run=$2
budget=${EQ_BUDGET_S:-600}
threads=${THREADS:-4}
mutants=${MUTANTS:-tests/cases/mutants.toml}
root=$(pwd)

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$run"
run=$(readlink -f "$run")
rm -rf "$run/in" "$run/synth" "$run/report.json" "$run/eqcheck.log"
mkdir -p "$run/in" "$run/synth"

python3 scripts/apply_mutant.py --mutants "$mutants" --name "$name" --out "$run" --whole-module

# Libraries: LVT and RVT, as synthesis maps, and the bank macro
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
                "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libraries+=("$lib_dir/fakeram_256x128.lib")
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done

units=(clk_gate.sv sync_bit.sv sync_bus.sv reset_sync.sv eb_ram.sv dl_bank.sv lane_rx.sv lane_drain.sv dl_channel.sv)
design_sources=()
mutant_sources=()
for unit in "${units[@]}"; do
    design_sources+=("$root/rtl/$unit")
    mutant_sources+=("$run/rtl/$unit")
done
harness=("$root/macros/fakeregfile_64x64.v" "$root/tests/lane_path.sv")

# Reference from the design, netlist from the mutant
"${SYNTH:-gatesyn}" ref --top lane_path "${lib_options[@]}" -o "$run/in/ref.v" \
    --findings "$run/in/findings.txt" "${design_sources[@]}" "${harness[@]}" \
    2> "$run/ref.log" || { cat "$run/ref.log" >&2; exit 5; }

cat > "$run/synth/lane_path.sdc" <<'SDC'
create_clock -name core_clk -period 0.8889 [get_ports core_clk]
create_clock -name rx_clk -period 4.068 [get_ports rx_clk]
SDC
"${SYNTH:-gatesyn}" --top lane_path "${lib_options[@]}" --threads "$threads" --same-polarity \
    --sdc "$run/synth/lane_path.sdc" --stages "$run/in/stages" -o "$run/in/net.v" \
    "${mutant_sources[@]}" "${harness[@]}" > "$run/synth/synth.log" 2>&1 \
    || { tail -n 20 "$run/synth/synth.log" >&2; exit 5; }

# Job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$run/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'lane_path'
verilog_design2_top: 'lane_path'
liberty_files: [${quoted%, }]
mode: reset
reset: {rst_core_n: 0, rst_rx_n: 0}
reset_cycles: 20
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: ['core_clk', 'rx_clk']
control_rule: off
constants: {test_mode: 0, scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
JOB

cd "$run"
set +e
"${EQUIV:-eqcheck}" --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E 'Verdict|Found difference' run.log | tail -3
echo "eqcheck exit $status"
exit $status
