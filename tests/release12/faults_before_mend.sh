#!/bin/bash
# ------------------------------------------------------------------------------
# faults_before_mend.sh    release 1.2 bench against RTL without its mends
# ------------------------------------------------------------------------------

# Usage: tests/release12/faults_before_mend.sh PATCHED_SOURCE WORK_DIR
#
# The bench of the patched copy (PATCHED_SOURCE/tb) is built five times against
# RTL without a mend. First against rtl/ with ECO 1's RTL patch only: the errors,
# workload and edges runs must each fail, and together on all four faults that
# release12/builder_rtl.patch removes. Then against that RTL with
# builder_rtl.patch but not builder_segments_rtl.patch: the workload run must
# fail on its record with runs of one-beat segments. Then against the RTL with
# every builder patch but not planner_rtl.patch: the workload run must fail on
# its records of same-session runs and the block interval, and on nothing else.
# Then against the RTL with planner_rtl.patch but not keystream_rtl.patch: the
# workload run must fail on its records of long runs of short segments and the
# block interval, and on nothing else. Last against the RTL with every patch but
# commands_rtl.patch: the commands run must fail on its commands among a run of
# short segments (a setup on a handle without a key, undefined opcodes) and on
# its commands around a segment that finishes a carried tag (SESSION_READ,
# CLEAR_COUNTERS), and on nothing else. Exit status 0 means that every fault was
# caught, 1 that one was missed or a run could not be built or run.

set -u

patched=${1:?usage: faults_before_mend.sh PATCHED_SOURCE WORK_DIR}
work=${2:?usage: faults_before_mend.sh PATCHED_SOURCE WORK_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)
patched=$(cd "$patched" && pwd)

# ------------------------------------------------------------------------------
# Models outside the RTL
# ------------------------------------------------------------------------------

# The sign-off command's SRAM model with its write corrected, and the clock gate
# from its Liberty function
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v" || exit 1
if ! grep -q 'mem\[addr_in\] <= (wd_in);' "$work/fakeram_256x128.v"; then
    echo "faults_before_mend: the SRAM model's write was not found to correct"
    exit 1
fi
cat > "$work/icg_model.sv" <<'EOT'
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

status=0

# ------------------------------------------------------------------------------
# One stage: RTL with the given patches, patched bench, runs and verdict
# ------------------------------------------------------------------------------

# stage NAME "PATCHES" "RUNS" CHECKS...   where each check is RUN|MESSAGE
stage() {
    local name=$1 patches=$2 runs=$3
    shift 3
    local dir=$work/$name src=$work/$name/src
    echo "== $name"
    rm -rf "$dir"
    mkdir -p "$src"
    cp -r "$root/rtl" "$src/" || return 1
    cp -r "$patched/tb" "$patched/tests" "$src/" || return 1
    for patch in $patches; do
        patch -s -d "$src" -p1 --no-backup-if-mismatch < "$root/$patch" || return 1
    done

    local sources=()
    for file in ${rtl_files//,/ } ${bench_files//,/ }; do
        sources+=("$src/$file")
    done
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --main --exe \
        --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -I"$src/tb" -I"$src/rtl" \
        "$work/fakeram_256x128.v" "$work/icg_model.sv" "${sources[@]}" > "$dir/build.log" 2>&1 \
        && make -s -C "$dir/obj" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$dir/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$dir/obj/bench" ]; then
        echo "faults_before_mend: build failed, see $dir/build.log"
        return 1
    fi

    local result=0 run plusargs log check message line
    for run in $runs; do
        plusargs=$(python3 - "$root/release12/tls_record_engine_release12.json" "$run" <<'EOT'
import json, sys
design = json.load(open(sys.argv[1]))
runs = [args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=" + sys.argv[2]]
print(runs[0] if runs else "")
EOT
)
        if [ -z "$plusargs" ]; then
            echo "faults_before_mend: no $run run in the design file"
            return 1
        fi
        log=$dir/$run.log
        (cd "$src" && timeout 300 "$dir/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period) > "$log" 2>&1
        if grep -q '^BENCH PASS' "$log"; then
            echo "faults_before_mend: the $run run passes on RTL without the mend ($name)"
            result=1
        elif ! grep -q '^BENCH FAIL' "$log"; then
            echo "faults_before_mend: the $run run ended without a verdict ($name)"
            result=1
        fi
    done

    for check in "$@"; do
        run=${check%%|*}
        message=${check#*|}
        line=$(grep "^ERROR" "$dir/$run.log" | grep -m 1 -F -- "$message")
        if [ -n "$line" ]; then
            echo "caught ($run): ${line:0:160}"
        else
            echo "faults_before_mend: the $run run did not report: $message ($name)"
            result=1
        fi
    done
    return $result
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# RTL before the builder's mends: release 1.1 with ECO 1's RTL patch
stage unmended "eco/eco1_rtl.patch" "errors workload edges" \
    "errors|behind a short piece: BUSY for 1,000 apb_pclk cycles" \
    "errors|after pay_tlast beats with holes and extra enables: ERR_LENGTH reads" \
    "workload|segments of 5,000, 2 and 11,404 bytes: first to last payload beat" \
    "edges|gaps between records too long" || status=1
if grep -q keep_run "$work/unmended/src/rtl/record_builder.sv"; then
    echo "faults_before_mend: the unmended RTL holds the builder's mends"
    status=1
fi

# RTL with the builder's first mends but without the one for runs of one-beat
# segments
stage segments "eco/eco1_rtl.patch release12/builder_rtl.patch" "workload" \
    "workload|runs of 1 to 6 one-beat segments" || status=1
if ! grep -q keep_run "$work/segments/src/rtl/record_builder.sv" \
   || grep -q third_valid "$work/segments/src/rtl/record_builder.sv"; then
    echo "faults_before_mend: the second stage's RTL is not the one with the first mends alone"
    status=1
fi

# Records of the keystream mend, which also fail without the planner's
keystream_checks=(
    "workload|segments of 5,000 bytes, sixteen of 8 bytes and the rest: first to last payload beat"
    "workload|runs of 12 to 16 one-beat segments"
)
for length in 1 2 4 8 9 11 13; do
    keystream_checks+=("workload|runs of forty segments of $length bytes between them: first to last payload beat")
done
keystream_checks+=(
    "workload|segments of 1 to 9 bytes: first to last payload beat"
    "workload|block interval"
)

# A run of a stage fails on the given checks and no other
only_checks() {
    local name=$1 run=$2 line check expected
    shift 2
    while read -r line; do
        expected=0
        for check in "$@"; do
            case "$line" in *"${check#*|}"*) expected=1 ;; esac
        done
        if [ $expected -eq 0 ]; then
            echo "faults_before_mend: the $run run failed on another check ($name): ${line:0:160}"
            status=1
        fi
    done < <(grep '^ERROR' "$work/$name/$run.log" 2>/dev/null)
}

# RTL with every builder mend but without the planner's
planner_checks=(
    "workload|runs of seven one-beat segments between them: first to last payload beat"
    "workload|runs of forty segments of 15 or 16 bytes between them: first to last payload beat"
    "${keystream_checks[@]}"
)
stage planner "eco/eco1_rtl.patch release12/builder_rtl.patch release12/builder_segments_rtl.patch" "workload" \
    "${planner_checks[@]}" || status=1
if ! grep -q third_valid "$work/planner/src/rtl/record_builder.sv" \
   || grep -q plan_ahead "$work/planner/src/rtl/context_controller.sv"; then
    echo "faults_before_mend: the third stage's RTL is not the one with the builder's mends alone"
    status=1
fi
only_checks planner workload "${planner_checks[@]}"

# RTL with the planner's mend but without the keystream's
stage keystream "eco/eco1_rtl.patch release12/builder_rtl.patch release12/builder_segments_rtl.patch release12/planner_rtl.patch" \
    "workload" "${keystream_checks[@]}" || status=1
if ! grep -q plan_ahead "$work/keystream/src/rtl/context_controller.sv" \
   || grep -q reserve_ahead "$work/keystream/src/rtl/context_jobs.sv"; then
    echo "faults_before_mend: the fourth stage's RTL is not the one with the planner's mend but not the keystream's"
    status=1
fi
only_checks keystream workload "${keystream_checks[@]}"

# RTL with every mend but the one for commands that meet traffic
commands_checks=(
    "commands|SESSION_SETUP on a handle without a key among thirty short segments of one record: wrong east beats"
    "commands|undefined opcodes among thirty short segments of one record: wrong east beats"
    "commands|SESSION_READ around a segment that finishes a carried tag: wrong east beats"
    "commands|CLEAR_COUNTERS around a segment that finishes a carried tag: wrong east beats"
)
stage commands "eco/eco1_rtl.patch release12/builder_rtl.patch release12/builder_segments_rtl.patch release12/planner_rtl.patch release12/keystream_rtl.patch" \
    "commands" "${commands_checks[@]}" || status=1
if ! grep -q reserve_ahead "$work/commands/src/rtl/context_jobs.sv" \
   || grep -q "issue_counter - " "$work/commands/src/rtl/context_jobs.sv" \
   || grep -q "~entry_valid & ~second_valid" "$work/commands/src/rtl/record_builder.sv"; then
    echo "faults_before_mend: the fifth stage's RTL is not the one with the jobs ahead but not the commands' mend"
    status=1
fi
only_checks commands commands "${commands_checks[@]}"

[ $status -eq 0 ] && echo "PASS faults_before_mend: every fault caught on the RTL without its mend"
exit $status
