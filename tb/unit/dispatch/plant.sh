#!/bin/sh
# Run the dispatcher tests on a copy of the RTL with one planted bug, which they must catch
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${DISPATCH_BUILD:-${FF_BUILD:-$root/build}/unit/dispatch}/plant
mkdir -p "$work"

# Cases that fail on the design as it is, from the known-issues list
known=""

# name, file, sed expression
bugs="merge_tie|dispatch_merge.sv|s/(result\\[g\\].cls == result\\[e\\].cls \\&\\& g < e)/(result[g].cls == result[e].cls \\&\\& g > e)/
grid_restart|dispatch_merge.sv|s/ev_grid\\[parity\\]    <= 2'\\(event_num\\) \\+ 2'\\(event_num << 1\\);/ev_grid[parity]    <= 2'd0;/
grid_off|dispatch_merge.sv|s/in_window <= \\(win0 \\|\\| win1\\) \\&\\& rel\\[1:0\\] == 2'd0;/in_window <= (win0 || win1) \\&\\& rel[0] == 1'b0;/
inner_cap|dispatch_frame.sv|s/cnt_b < 3'\\(MAX_INNER_STUBS\\)/cnt_b <= 3'(MAX_INNER_STUBS)/
frame_ahead|dispatch_frame.sv|s/st_done\\[tag\\]  <= event_num == expected;/st_done[tag]  <= 1'b1;/
filter_rows|dispatch_filter.sv|s/end1.bc     <= 5'\\(mul\\(6'\\(in_meta.b\\)/end1.bc     <= 5'(mul(6'(in_meta.a)/
filter_limit|dispatch_filter.sv|s/check_rw\\[u\\], check_flip\\[u\\]\\}\\);/check_rw[u], 1'b0});/
z0_address|dispatcher.sv|s/cfg_wr.addr == 16'h0040/cfg_wr.addr == 16'h0041/
cut_partial|dispatch_walk.sv|s/s_partial = \\(eng == 4'd7/s_partial = (eng == 4'd6/
store_read|dispatch_merge.sv|s/else if \\(read2\\) address\\[6:0\\] = ring_index\\[3 \\* c \\+ 2\\];/else if (read2) address[6:0] = ring_index[3 * c + 1];/
seed_byte|dispatch_emit.sv|s/b = b \\+ 3'\\(ahead\\[i\\] <= k\\);/b = b + 3'(ahead[i] < k);/
store_hold|dispatcher.sv|s/store_we\\[k\\] = mem_we\\[k\\] \\&\\& !store_hold\\[2'\\(mem_addr\\[k\\] >> 7\\)\\];/store_we[k] = mem_we[k];/
held_tag|dispatch_frame.sv|s/assign header_free = !tag_busy\\[header_tag\\] \\&\\& !\\(held \\&\\& held_tag == header_tag\\);/assign header_free = !tag_busy[header_tag];/
cut_end|dispatch_frame.sv|s/assign cand_end = finish \\|\\| \\(is_header \\&\\& in_cand\\);/assign cand_end = finish;/
drop_rate|dispatcher.sv|s/give\\[i\\] = \\(pending\\[i\\] > 10'd3\\) \\? 2'd3 : pending\\[i\\]\\[1:0\\];/give[i] = 2'(pending[i] != 10'd0);/
settle|dispatch_frame.sv|s/ \\&\\& !\\(settle != 2'd0 \\&\\& out_addr\\[5:4\\] == settle_tag\\);/;/"

rm -f "$work/verdicts"
echo "$bugs" | while IFS='|' read -r name file expr; do
  rm -rf "$work/$name"
  cp -r "$root/rtl/dispatch" "$work/$name"
  sed -i -E "$expr" "$work/$name/$file"
  if cmp -s "$root/rtl/dispatch/$file" "$work/$name/$file"; then
    echo "plant $name: the expression did not change $file"
    echo missed >> "$work/verdicts"
    continue
  fi
  echo "plant $name in $file"
  DISPATCH_RTL="$work/$name" DISPATCH_BUILD="$work/$name/build" sh "$here/run.sh" > "$work/$name.log" 2>&1
  # A case on the known-miss list fails without a plant, so only the other cases count
  if grep -E "^FAIL " "$work/$name.log" | grep -v -E "^FAIL (${known:-none})[: ]" | grep -q .; then
    echo "plant $name: caught, $(tail -1 "$work/$name.log")"
    echo caught >> "$work/verdicts"
  else
    echo "plant $name: not caught, $(tail -1 "$work/$name.log")"
    echo missed >> "$work/verdicts"
  fi
done
if [ ! -s "$work/verdicts" ]; then
  echo "plant: no verdicts"
  echo "0 passed, 1 failed"
  exit 1
fi
caught=$(grep -c caught "$work/verdicts")
missed=$(grep -c missed "$work/verdicts")
rm -f "$work/verdicts"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
