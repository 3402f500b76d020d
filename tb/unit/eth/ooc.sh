#!/usr/bin/env bash
# ==========================================================================
# ooc.sh   Out-of-context synthesis and place and route of eth_top
# ==========================================================================
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/eth/ooc}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/yosys.log" -p "
    read_verilog -DSYNTHESIS $root/rtl/common/sync_bit.v $root/rtl/common/reset_sync.v $root/rtl/common/async_fifo.v
    read_verilog $root/rtl/top/reset_fanout.v
    read_verilog $root/rtl/eth/eth_crc32.v $root/rtl/eth/eth_dpram.v $root/rtl/eth/eth_small_fifo.v $root/rtl/eth/eth_link_ram.v
    read_verilog $root/rtl/eth/eth_bundle_sync.v $root/rtl/eth/eth_event_count.v $here/rgmii_io_ooc.v
    read_verilog $root/rtl/eth/packetizer.v $root/rtl/eth/eth_mac_tx.v $root/rtl/eth/eth_mac_rx.v
    read_verilog $root/rtl/eth/cmd_port.v $root/rtl/eth/eth_regs.v $root/rtl/eth/eth_top.v
    synth_ecp5 -top eth_top -json $out/eth_top.json
    tee -o $out/utilization.txt stat
"

# Each clock a third above its own frequency; FREQ puts every clock at one value
if [ -n "${FREQ:-}" ]; then
    clocks=(--freq "$FREQ")
else
    clocks=(--pre-pack "$here/ooc_clocks.py")
fi

# Seeds run side by side, three at most (SEEDS="1 2 3")
seeds=(${SEEDS:-1})
if [ "${#seeds[@]}" -gt 3 ]; then
    echo "ooc.sh: at most three seeds at once" >&2
    exit 2
fi

pids=()
for seed in "${seeds[@]}"; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --threads 2 \
        --json "$out/eth_top.json" "${clocks[@]}" --seed "$seed" \
        --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" \
        > /dev/null 2>&1 &
    pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

# Fmax of every clock on every seed; a log without them fails the run
for seed in "${seeds[@]}"; do
    grep "Max frequency for clock" "$out/nextpnr_$seed.log" | tail -n 4 | sed "s/^[A-Za-z]*: /seed $seed: /"
done
exit $status
