# Slot timer at 160 MHz out of context

The slot timer runs at 120 MHz in the transmit domain and is timed out of
context a third above its clock. On commit 46255a9 it reached 140.25, 150.78
and 140.35 MHz against 160 MHz. Two paths stood in the way, one behind the
other, and both are now shorter with the outputs unchanged in every cycle.
Every figure comes from `flow/ooc.sh` (yosys 0.69 `synth_ecp5` with
`read_slang`, nextpnr-ecp5 `--out-of-context --placer static` for the
LFE5U-85F, speed 8, CABGA756) at 160 MHz with seeds 1, 2 and 3:

    sh flow/ooc.sh slot_timer 160 OUT "1 2 3" rtl/pkg/ff_pkg.sv rtl/common/sync_level.sv \
      rtl/top/slot_timer.sv

The seeds were run as "1 2" and then "3" into the same folder, to keep to two
cores.

## Phase shift

The phase write adds the shift to the position and counts the event number
once more when the sum passes 143. yosys merged the wrap test
`shifted >= 144` with the subtraction `shifted - 144` into one carry chain,
so the path ran through three chains in a row: the shifted position, the
subtraction, and the event number adder through its carry input. On seed 1:

    clk-to-q  0.40  0.40 slot_pos_TRELLIS_FF_Q_3.Q
    logic     0.33  1.92 ..._CCU2C_COUT$CCU2_COMB0.F      shifted position
    logic     0.33  3.51 $nextpnr_CCU2C_15$CCU2_COMB0.F   subtraction carry
    logic     0.29  5.67 ..._CCU2C_S1$CCU2_COMB1.F        event number adder
    setup     0.00  7.13 slot_event_TRELLIS_FF_Q_1.M

Run 1 tests the wrap on the bits of the 9-bit sum (bit 8, or bit 7 with any
of bits 6 to 4 set), which takes one LUT level and no chain. Run 4 writes
the wrapped position as the sum plus 112, which has the same 8 bits as the
sum minus 144, because yosys gave 12 more LUT positions for the subtraction
(454 in run 3 against 442). Adding both event sums and selecting one
by the wrap, as proposed earlier, also meets 160 MHz (168.66 to 174.34 MHz)
but needs 473 LUT positions with run 4's search, so it was not kept.

## Align search

With the shift shorter, the align search limited the timer at 146.95 to
150.49 MHz. Its last step took the minimum of the gap and the last distance
and compared that minimum with the best gap, two compares in a row:

    clk-to-q  0.40  0.40 distance_first_q_TRELLIS_FF_Q.Q
    logic     0.33  2.76 $nextpnr_CCU2C_19$CCU2_COMB0.F   distance below the gap
    logic     0.33  5.25 $nextpnr_CCU2C_1$CCU2_COMB0.F    minimum above the best gap
    setup     0.00  6.81 align_link_TRELLIS_FF_Q_1.M

The minimum lies above the best gap exactly when each distance that made it
does, and the best gap changes only at the last distance of a trailer. Run 2
compared the gap and the last distance with the best gap side by side, with
one comparator more. Run 3 keeps one flag instead, set at a trailer's first
distance and cleared by any distance at or below the best gap, so the search
keeps two comparators and gains one flip-flop. The gap itself and the
comparator for the minimum are unchanged.

## Figures

| Run | Change | LUT4 | CCU2C | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| 46255a9 | | 301 | 45 | 437 | 268 | 140.25 | 150.78 | 140.35 | `slot_pos` to `slot_event`, 7.13 ns |
| 1 | wrap on the sum's bits | 298 | 43 | 426 | 268 | 149.97 | 146.95 | 150.49 | `distance_first_q` to `align_link`, 6.81 ns |
| 2 | both compares side by side | 324 | 47 | 464 | 268 | 174.43 | 173.37 | 175.16 | `slot_pos` to `slot_event`, 5.77 ns |
| 3 | one flag in place of the second compare | 326 | 43 | 454 | 269 | 170.65 | 177.84 | 180.73 | `slot_pos` to `slot_event`, 5.86 ns |
| 4 | position as the sum plus 112 | 314 | 43 | 442 | 269 | 170.97 | 175.90 | 179.21 | `slot_pos` to `slot_event`, 5.85 ns |

Cell counts are from yosys `stat`, TRELLIS_COMB and FF from nextpnr, and Fmax
in MHz from the report of each seed. The limiting path of run 4 is still the
phase shift, now with one chain before the event number adder:

    clk-to-q  0.40  0.40 slot_pos_TRELLIS_FF_Q_2.Q
    logic     0.29  1.83 ..._CCU2C_S1$CCU2_COMB1.F        shifted position
    logic     0.31  2.77 ..._PFUMX_Z_BLUT_LUT4_Z.OFX      wrap
    logic     0.33  4.59 ..._CCU2C_CIN$CCU2_COMB0.F       event number adder
    setup     0.00  5.85 slot_event_TRELLIS_FF_Q.M

## Checks

A lockstep testbench outside the checkout ran the timer of 46255a9 and run 4
side by side in Verilator and compared every output in every cycle. Each link
sends a trailer every 144 cycles at a random offset, with one cycle of
jitter, one trailer in ten missing and offsets often made equal, and a random
shift or align command comes about every 500 cycles with a random link mask,
event addition and shift (one in eight outside 0 to 143). Five seeds of
5,000,000 cycles each, once with `TRAILER_LAG` 12 and once with 5, showed no
difference. With 12 they held 25,207 shifts (13,361 wrapping) and 25,004
aligns, of which 16,848 completed with picks spread over all four links. The testbench was seen to fail on two planted faults: a
distance equal to the best gap counted as above it (first difference at cycle
141,851 of seed 1), and the wrap test without bit 8 (cycle 31,686).

The slot timer bench had no shift whose sum passes 255 and passed both
planted faults. It now shifts by 143 from position 141, which passes on the
timer of 46255a9 and on run 4 and fails the wrap test without bit 8:

    FAIL shift 143 from 141 lands on 29
    FAIL shift 143 from 141 counts one event
    slot timer: 50 passed, 2 failed

On run 4 the top-level unit benches (`tb/unit/top/run.sh`) pass 204 of 204
(`slot timer: 52 passed, 0 failed`), `make lint` passes, and the top-level
bench (`tb/top/run.sh`, Verilator) passes 19 of 19 cases. The bench has still
no align in which a distance equals the best gap, so the first planted fault
is caught only by the lockstep testbench. The timer was not timed in the
whole image. The bit test of the wrap assumes a slot of 144 cycles, so the
timer stops its elaboration with an error for any other `TX_SLOT`; with the
package set to 145 Verilator reports the message and slang fails the
elaboration.
