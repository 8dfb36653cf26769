#!/bin/sh
# Build the sikkim_ddp testbench once and run the bench runs

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/tb"
period_ns=0.853
runs="sustained peak interleave walks teardown errors host resync core_reset ring pdu_sizes"
if [ $# -gt 0 ]; then
  runs="$*"
fi

# Every RTL file, packages first
cd "$root"
rtl="$(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
bench="tb/ddp_ref_model.sv tb/ddp_stimulus.sv tb/ddp_stream_driver.sv tb/ddp_command_driver.sv
       tb/ddp_resync_firmware.sv tb/ddp_host_model.sv tb/ddp_ring_master.sv tb/sikkim_ddp_tb.sv"
models=$(ls tb/models/*.sv)

# Run-time copies of the kit's macro models, with writes that replace the word instead of ORing into it
mkdir -p "$build/macros"
for macro in fakeram7_2048x39 fakeram_256x128 fakeregfile_32x46; do
  if ! grep -qs "module $macro" $rtl $models; then
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$build/macros/$macro.v"
    models="$models $build/macros/$macro.v"
  fi
done

echo "building the testbench in $build"
mkdir -p "$build/logs"
[ -n "${NO_BUILD:-}" ] || verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module sikkim_ddp_tb -Mdir "$build/obj" -o sim \
  $models $rtl $bench > "$build/logs/build.log" 2>&1 || {
  grep -E '%Error' "$build/logs/build.log" | head -20
  echo "build failed, see $build/logs/build.log"
  exit 1
}

# Run each, printing its last line
failed=0
start=$(date +%s.%N)
for run in $runs; do
  log="$build/logs/$run.log"
  begin=$(date +%s.%N)
  "$build/obj/sim" +test="$run" +period_ns=$period_ns > "$log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-12s %6.1f s  %s\n' "$run" "$(echo "$end - $begin" | bc)" "$last"
  grep '^FIGURE' "$log" | sed 's/^/             /'
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "all runs: $(echo "$(date +%s.%N) - $start" | bc | cut -c1-5) s, $failed failed"
[ $failed -eq 0 ]
