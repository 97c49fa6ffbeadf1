#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output unknown after reset, in both orders of the resets
#   scripts/xcheck.sh          check the RTL
#   scripts/xcheck.sh --fault  check a copy whose return valid register has no reset, which must fail in both orders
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

# Run each order of the resets: the default releases both with clk running, reg_first releases reg_rst_n before clk runs
status=0
for order in default reg_first; do
    log=$out/xcheck_$order.log
    echo "xcheck: running order $order"
    if [ "$order" = default ]; then
        vvp -n "$out/sim" > "$log" 2>&1
    else
        vvp -n "$out/sim" "+order=$order" > "$log" 2>&1
    fi
    cat "$log"

    if [ "${1:-}" = "--fault" ]; then
        if grep -q '^XCHECK FAIL' "$log"; then
            echo "xcheck: the planted fault was found in order $order"
        else
            echo "xcheck: the planted fault was missed in order $order"
            status=1
        fi
    elif ! grep -q '^XCHECK PASS' "$log"; then
        echo "xcheck: order $order failed"
        status=1
    fi
done
exit $status
