#!/bin/bash
# ------------------------------------------------------------------------------
# faults_before_mend.sh    release 1.2 bench against the unmended builder
# ------------------------------------------------------------------------------

# Usage: tests/release12/faults_before_mend.sh PATCHED_SOURCE WORK_DIR
#
# The bench of the patched copy (PATCHED_SOURCE/tb) is built against the RTL
# before the builder's mends: rtl/ with ECO 1's RTL patch only. The errors,
# workload and edges runs must each fail, and together on all four faults
# that the mends remove. Exit status 0 means that every fault was caught,
# 1 that one was missed or a run could not be built or run.

set -u

patched=${1:?usage: faults_before_mend.sh PATCHED_SOURCE WORK_DIR}
work=${2:?usage: faults_before_mend.sh PATCHED_SOURCE WORK_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)
patched=$(cd "$patched" && pwd)
src=$work/src

# ------------------------------------------------------------------------------
# Unmended RTL, patched bench
# ------------------------------------------------------------------------------

rm -rf "$src" "$work/obj"
mkdir -p "$src"
cp -r "$root/rtl" "$src/" || exit 1
cp -r "$patched/tb" "$patched/tests" "$src/" || exit 1
patch -s -d "$src" -p1 --no-backup-if-mismatch < "$root/eco/eco1_rtl.patch" || exit 1
if grep -q keep_run "$src/rtl/record_builder.sv"; then
    echo "faults_before_mend: the RTL already holds the builder's mends"
    exit 1
fi

# The sign-off command's SRAM model with its write corrected, and the clock gate
# from its Liberty function
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$src/fakeram_256x128.v" || exit 1
if ! grep -q 'mem\[addr_in\] <= (wd_in);' "$src/fakeram_256x128.v"; then
    echo "faults_before_mend: the SRAM model's write was not found to correct"
    exit 1
fi
cat > "$src/icg_model.sv" <<'EOT'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch
    if (~CLK & ~ENA & ~SE) state = 1'b0;
    else if (~CLK & (ENA | SE)) state = 1'b1;
    else if (CLK) ;
  assign GCLK = CLK & state;
endmodule
EOT

read -r rtl_files bench_files top period < <(python3 - "$root/design.json" <<'EOT'
import json, sys
design = json.load(open(sys.argv[1]))
print(",".join(design["files"]), ",".join(design["bench"]["files"]), design["bench"]["top"],
      design["clocks"][0]["period_ns"])
EOT
)
sources=()
for file in ${rtl_files//,/ } ${bench_files//,/ }; do
    sources+=("$src/$file")
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$src/tb" -I"$src/rtl" \
    "$src/fakeram_256x128.v" "$src/icg_model.sv" "${sources[@]}" > "$work/build.log" 2>&1 \
    && make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    echo "faults_before_mend: build failed, see $work/build.log"
    exit 1
fi

# ------------------------------------------------------------------------------
# Runs and verdict
# ------------------------------------------------------------------------------

# Run, then the message of each fault that the run must print
checks=(
    "errors|behind a short piece: BUSY for 1,000 apb_pclk cycles"
    "errors|after pay_tlast beats with holes and extra enables: ERR_LENGTH reads"
    "workload|segments of 5,000, 2 and 11,404 bytes: first to last payload beat"
    "edges|gaps between records too long"
)

status=0
for run in errors workload edges; do
    plusargs=$(python3 - "$root/release12/tls_record_engine_release12.json" "$run" <<'EOT'
import json, sys
design = json.load(open(sys.argv[1]))
runs = [args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=" + sys.argv[2]]
print(runs[0] if runs else "")
EOT
)
    if [ -z "$plusargs" ]; then
        echo "faults_before_mend: no $run run in the design file"
        exit 1
    fi
    log=$work/$run.log
    (cd "$src" && timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period) > "$log" 2>&1
    if grep -q '^BENCH PASS' "$log"; then
        echo "faults_before_mend: the $run run passes on the unmended RTL"
        status=1
    elif ! grep -q '^BENCH FAIL' "$log"; then
        echo "faults_before_mend: the $run run ended without a verdict"
        status=1
    fi
done

for check in "${checks[@]}"; do
    run=${check%%|*}
    message=${check#*|}
    line=$(grep -m 1 -F -- "$message" "$work/$run.log")
    if [ -n "$line" ]; then
        echo "caught ($run): ${line:0:160}"
    else
        echo "faults_before_mend: the $run run did not report: $message"
        status=1
    fi
done

[ $status -eq 0 ] && echo "PASS faults_before_mend: every fault caught on the unmended RTL"
exit $status
