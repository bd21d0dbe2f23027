#!/bin/sh
# Development bench of the SRAM controller, Icarus
set -eu
cd "$(dirname "$0")/../../../.."
out=${SRAM_DEV_OUT:-${FF_BUILD:-build}/sram-dev}
mkdir -p "$out"
echo "sram dev: compile"
iverilog -g2012 -DTB_ADDR_W=16 -o "$out/tb.vvp" -s tb_sram_dev \
  tb/sim/ecp5/oddrx1f.v \
  rtl/common/sync_level.sv rtl/common/reset_sync.sv rtl/common/handshake_cross.sv \
  rtl/common/pulse_cross.sv rtl/common/async_fifo.sv \
  rtl/sram/sram_tap_in.sv rtl/sram/sram_tap_out.sv rtl/sram/sram_prefetch.sv \
  rtl/sram/sram_engine.sv rtl/sram/sram_proc_side.sv rtl/sram/sram_io.sv \
  rtl/sram/sram_core.sv rtl/sram/sram_ctrl.sv \
  tb/unit/sram/dev/sram_model.sv tb/unit/sram/dev/tb_sram_dev.sv
echo "sram dev: run $*"
vvp -n "$out/tb.vvp" "$@" | tee "$out/run.log"
grep -q "^[0-9]* passed, 0 failed" "$out/run.log"
