#!/bin/sh
# Run the bench's pixel reset sweep with the surface store's enable checked
set -u
folder=$1
liberty=$2
shift 2
rtl="$*"

# Take the cells that the RTL instantiates from the kit's Liberty, and the
# clock gate, which the Liberty leaves without a function, from its model
mkdir -p "$folder"
echo "[sram] building the bench with the enable check in $folder"
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $liberty; write_verilog -noattr $folder/cells.v" \
  > "$folder/cells.log" 2>&1 || { tail -5 "$folder/cells.log"; echo "[sram] FAIL: no cell models from $liberty"; exit 1; }
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  --output-groups 4 --output-split-cfuncs 1000 --Mdir "$folder/obj" --prefix Vbench --top-module amaranth_dmr_tb -o bench \
  -Irtl/pkg "$folder/cells.v" tb/scan_cells.sv $rtl tb/ihp_sram_models.sv tb/dmr_model.sv tb/amaranth_dmr_tb.sv \
  tb/sram_enable_check.sv > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; echo "[sram] FAIL: the bench did not convert"; exit 1; }

# Compile the design's evaluation code without optimization, since its
# largest files take many minutes at -Os
cat >> "$folder/obj/Vbench_classes.mk" <<'END'
ROOT_CLASSES := $(filter Vbench___024root__%,$(VM_CLASSES_FAST))
VM_CLASSES_SLOW += $(ROOT_CLASSES)
VM_CLASSES_FAST := $(filter-out $(ROOT_CLASSES),$(VM_CLASSES_FAST))
END
make -s -C "$folder/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$folder/build.log" 2>&1 \
  || { tail -20 "$folder/build.log"; echo "[sram] FAIL: the bench did not build"; exit 1; }

echo "[sram] running test mailbox_pixel_reset"
"$folder/obj/bench" +test=mailbox_pixel_reset +period_ns=8.51 > "$folder/run.log" 2>&1
status=$?
grep '^SRAM ENABLE' "$folder/run.log" | head -5
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$folder/run.log"; then
  tail -5 "$folder/run.log"
  echo "[sram] FAIL: the bench run did not pass"
  exit 1
fi
if ! grep -q '^SRAM ENABLE .*: 0 moves between clock edges' "$folder/run.log"; then
  echo "[sram] FAIL: the surface store's enable moved between clock edges"
  exit 1
fi
echo "[sram] PASS: the surface store's enable changed only at clock edges"
