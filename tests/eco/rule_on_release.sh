#!/bin/bash
# ------------------------------------------------------------------------------
# rule_on_release.sh    ECO 1 commands run against the release 1.1 RTL
# ------------------------------------------------------------------------------

# Usage: tests/eco/rule_on_release.sh WORK_DIR
#
# The bench of eco/eco1_tb.patch is built against the unpatched rtl/ with the
# sign-off command's Verilator options and run with the commands run's plusargs
# from design.json. Exit status 0 means that the run failed on the refused setup,
# 1 that it passed, failed otherwise or could not be built or run.

set -u

work=${1:?usage: rule_on_release.sh WORK_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
expected='without an installed key ends with CMD_STATUS 010, expected ERROR'

mkdir -p "$work" || exit 1
work=$(cd "$work" && pwd)
src=$work/src
log=$work/commands.log

# ------------------------------------------------------------------------------
# Released RTL, patched bench
# ------------------------------------------------------------------------------

rm -rf "$src" "$work/obj"
mkdir -p "$src"
cp -r "$root/rtl" "$root/tb" "$src/" || exit 1
if grep -q handle_installed "$src/rtl/key_table.sv"; then
    echo "rule_on_release: rtl/ already holds ECO 1, nothing to compare against"
    exit 1
fi
patch -s -d "$src" -p1 --no-backup-if-mismatch < "$root/eco/eco1_tb.patch" || exit 1

# The sign-off command takes the kit's SRAM model with its write corrected, since
# the kit's model ORs the new word into the old one, and models the clock gate from
# its Liberty function.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
    "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$src/fakeram_256x128.v" || exit 1
if ! grep -q 'mem\[addr_in\] <= (wd_in);' "$src/fakeram_256x128.v"; then
    echo "rule_on_release: the SRAM model's write was not found to correct"
    exit 1
fi
cat > "$src/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch
    if (~CLK & ~ENA & ~SE) state = 1'b0;
    else if (~CLK & (ENA | SE)) state = 1'b1;
    else if (CLK) ;
  assign GCLK = CLK & state;
endmodule
EOF

# ------------------------------------------------------------------------------
# Files and plusargs from design.json
# ------------------------------------------------------------------------------

read -r rtl_files bench_files top plusargs period < <(python3 - "$root/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
runs = [args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=commands"]
print(",".join(design["files"]), ",".join(design["bench"]["files"]), design["bench"]["top"],
      runs[0].replace(" ", ",") if runs else "", design["clocks"][0]["period_ns"])
EOF
)
if [ -z "${plusargs:-}" ]; then
    echo "rule_on_release: no commands run in design.json"
    exit 1
fi
sources=()
for file in ${rtl_files//,/ } ${bench_files//,/ }; do
    sources+=("$src/$file")
done

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

start=$(date +%s)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -I"$src/tb" -I"$src/rtl" \
    "$src/fakeram_256x128.v" "$src/icg_model.sv" "${sources[@]}" > "$work/build.log" 2>&1 \
    && make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
    echo "rule_on_release: build failed, see $work/build.log"
    exit 1
fi
built=$(date +%s)

# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------

(cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 ${plusargs//,/ } +period_ns=$period) > "$log" 2>&1
status=$?
finished=$(date +%s)
echo "rule_on_release: build $((built - start)) s, run $((finished - built)) s, exit status $status, log $log"

if grep -q '^BENCH PASS' "$log"; then
    echo "rule_on_release: the commands run passes on the released RTL, so the rule is not tested"
    exit 1
fi
if ! grep -q '^BENCH FAIL' "$log"; then
    echo "rule_on_release: the commands run ended without a verdict"
    exit 1
fi
if ! grep -q -- "$expected" "$log"; then
    echo "rule_on_release: the commands run failed, but not on the refused setup"
    grep -m 5 '^ERROR' "$log"
    exit 1
fi
grep -m 8 '^ERROR' "$log"
grep '^BENCH FAIL' "$log"
exit 0
