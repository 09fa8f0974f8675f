#!/usr/bin/env bash
# ============================================================================
# measure_power.sh  Idle against sustained standard-cell power at SS
# ============================================================================

set -euo pipefail

fail() { echo "measure_power: $*"; exit 1; }

[ $# -ge 2 ] && [ $# -le 4 ] || fail "usage: measure_power.sh OUT_DIR NETLIST [ODB [SPEF]]"
out=$1
netlist=$2
database=${3:-}
parasitics=${4:-}
macro_lib=${MACRO_LIB:-build/kit/fakeregfile_32x46.lib}
threads=${THREADS:-4}
max_ratio_pct=15

for file in "$netlist" design.json tb/fakeregfile_32x46.sv "$macro_lib" ${database:+"$database"} ${parasitics:+"$parasitics"}; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the RVT cells. LVT and SLVT share their function, so
# each model file is copied under the other two names.
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out/cells"
mkdir -p "$out/cells"
for model in "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v "$cell_dir/empty.v"; do
  for vt in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$model" > "$out/cells/${vt}_$(basename "$model")"
  done
done
[ "$(ls "$out/cells" | wc -l)" -eq 18 ] || fail "expected six model files in $cell_dir"

# ----------------------------------------------------------------------------
# Activity probe
# ----------------------------------------------------------------------------

# The bench writes no files, so a bound probe dumps the whole run and prints
# the throughput window of the sustained run.
cat > "$out/probe.sv" <<'EOF'
module measure_probe (input bit window_on);
  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      $fatal(1, "measure_probe: no +dump=FILE");
    $dumpfile(dump_file);
    $dumpvars(0, hanover_lq_tb.dut);
  end

  always @(posedge window_on) $display("FIGURE window_start_ns %0.3f", $realtime);
  always @(negedge window_on) if ($realtime > 0) $display("FIGURE window_end_ns %0.3f", $realtime);
endmodule

bind hanover_lq_tb measure_probe probe (.window_on(window_on));
EOF

# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

read -r period bench_files < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"], " ".join(design["bench"]["files"]))')
packages=$(tr ' ' '\n' <<< "$bench_files" | grep '_pkg\.sv$' | tr '\n' ' ')
modules=$(tr ' ' '\n' <<< "$bench_files" | grep -v '_pkg\.sv$' | tr '\n' ' ')
[ -n "$period" ] && [ -n "$packages" ] && [ -n "$modules" ] || fail "design.json gives no period or bench files"

start=$SECONDS
rm -rf "$out/obj"
verilator --cc --main --exe --timing --timescale 1ns/1ps --trace --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$out/obj" --prefix Vbench --top-module hanover_lq_tb -o bench -Itb \
  $packages tb/fakeregfile_32x46.sv "$out"/cells/*.v "$netlist" $modules "$out/probe.sv" \
  > "$out/verilate.log" 2>&1 || { tail -20 "$out/verilate.log"; fail "verilator failed"; }
make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "compile failed"; }
echo "bench built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs and their windows
# ----------------------------------------------------------------------------

# Idle counts over the bench's idle window, and the sustained run over the
# window of its throughput figures.
declare -A first=([idle]=idle_start_ns [workload]=window_start_ns)
declare -A last=([idle]=idle_end_ns [workload]=window_end_ns)

window() {
  local run=$1
  "$out/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" "+dump=$out/$run.full.vcd" \
    > "$out/$run.log" 2>&1 || { tail -5 "$out/$run.log"; fail "test=$run crashed"; }
  local verdict
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$run.log" | tail -n 1 || true)
  [ "$verdict" = "BENCH PASS" ] || fail "test=$run did not pass on the netlist"
  local from to
  from=$(awk -v name="${first[$run]}" '$1 == "FIGURE" && $2 == name {print $3}' "$out/$run.log")
  to=$(awk -v name="${last[$run]}" '$1 == "FIGURE" && $2 == name {print $3}' "$out/$run.log")
  [ -n "$from" ] && [ -n "$to" ] || fail "test=$run printed no ${first[$run]} and ${last[$run]}"
  python3 scripts/measure_vcd_window.py "$out/$run.full.vcd" "$from" "$to" "$out/$run.vcd"
  rm -f "$out/$run.full.vcd"
}

start=$SECONDS
window idle &
idle_job=$!
window workload &
workload_job=$!
wait $idle_job || fail "idle run failed"
wait $workload_job || fail "workload run failed"
echo "runs and windows in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Power at SS, with TT for information
# ----------------------------------------------------------------------------

# One session a run reports both corners from the same activity. The two
# sessions run side by side and share the threads.
start=$SECONDS
declare -A power_job
for run in idle workload; do
  VCD=$out/$run.vcd MACRO_LIB=$macro_lib NETLIST=$netlist IN_DB=$database SPEF=$parasitics \
    openroad -exit -no_init -threads $(( (threads + 1) / 2 )) scripts/measure_power.tcl > "$out/$run.power.log" 2>&1 &
  power_job[$run]=$!
done
for run in idle workload; do
  wait "${power_job[$run]}" || { tail -5 "$out/$run.power.log"; fail "power of test=$run failed"; }
done
echo "power in $((SECONDS - start)) s"

# A missing, doubled or garbled figure fails the check instead of reading
# as zero.
declare -A figure
for run in idle workload; do
  for corner in ss tt; do
    for name in cell_power_mw leakage_mw; do
      value=$(awk -v name="${corner}_$name" '$1 == "FIGURE" && $2 == name {print $3}' "$out/$run.power.log")
      [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "${corner}_$name of test=$run missing or unparsed in $out/$run.power.log"
      figure[$run.$corner.$name]=$value
    done
  done
done

# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

corner_figures() {
  local corner=$1
  awk -v corner="$corner" -v limit=$max_ratio_pct \
    -v idle="${figure[idle.$corner.cell_power_mw]}" -v workload="${figure[workload.$corner.cell_power_mw]}" \
    -v idle_leakage="${figure[idle.$corner.leakage_mw]}" -v workload_leakage="${figure[workload.$corner.leakage_mw]}" 'BEGIN {
    if (idle <= 0 || workload <= 0) {
      printf "measure_power: no standard-cell power at %s (idle %s mW, workload %s mW)\n", corner, idle, workload
      exit 1
    }
    label = corner == "ss" ? "SS" : "TT information, not judged"
    ratio = 100 * idle / workload
    printf "FIGURE %-30s %10.4f  %s\n", corner "_idle_cell_power_mw", idle, label
    printf "FIGURE %-30s %10.4f  %s\n", corner "_workload_cell_power_mw", workload, label
    printf "FIGURE %-30s %10.2f  %s\n", corner "_idle_leakage_share_pct", 100 * idle_leakage / idle, label
    printf "FIGURE %-30s %10.2f  %s\n", corner "_workload_leakage_share_pct", 100 * workload_leakage / workload, label
    if (corner != "ss") {
      printf "FIGURE %-30s %10.2f  %s\n", corner "_idle_power_ratio_pct", ratio, label
      exit 0
    }
    printf "FIGURE %-30s %10.2f  %s  (at most %d%% at SS)\n", corner "_idle_power_ratio_pct", ratio, ratio <= limit ? "PASS" : "FAIL", limit
    exit ratio <= limit ? 0 : 1
  }'
}

echo "TT (0.70 V, 25 C), information only"
corner_figures tt || fail "TT figures failed"
echo "SS (0.63 V, 100 C), judged against $max_ratio_pct%"
corner_figures ss
