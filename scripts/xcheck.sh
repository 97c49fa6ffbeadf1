#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output unknown after reset
#   scripts/xcheck.sh          check the RTL
#   scripts/xcheck.sh --fault  check a copy whose return valid register has no reset, which must fail
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
out=build/xcheck
if [ "${1:-}" = "--fault" ]; then
    out=build/xcheck_fault
    rm -rf "$out"
    mkdir -p "$out"
    cp -r rtl "$out/rtl"
    rtl=$out/rtl
    # Take the reset off the return valid register of the front ends
    # A fault on the ready register no longer shows: the front end resets from its own reset register, which
    # is unknown at the first edge, and the simulator then takes the load branch, which sets ready to 0.
    sed -i "s/ret_valid <= 1'b0;/ret_valid <= ret_valid;/" "$rtl/lds_merge.v"
    if cmp -s rtl/lds_merge.v "$rtl/lds_merge.v"; then
        echo "xcheck: the fault could not be planted"
        exit 1
    fi
fi
mkdir -p "$out"

echo "xcheck: compiling $rtl"
iverilog -g2012 -I"$rtl" -o "$out/sim" tb/lds_xcheck.v "$rtl"/*.v sim/fakeram7_256x32.v sim/ICGx1_ASAP7_75t_L.v || exit 1
echo "xcheck: running"
vvp -n "$out/sim" > "$out/xcheck.log" 2>&1
cat "$out/xcheck.log"

if [ "${1:-}" = "--fault" ]; then
    if grep -q '^XCHECK FAIL' "$out/xcheck.log"; then
        echo "xcheck: the planted fault was found"
        exit 0
    fi
    echo "xcheck: the planted fault was missed"
    exit 1
fi
grep -q '^XCHECK PASS' "$out/xcheck.log"
