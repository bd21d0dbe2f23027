// Output link deserializer

`timescale 1ps/1ps

module out_rx #(
  parameter int LINK  = 0,
  parameter int DEPTH = 1 << 16
) (
  input wire       clk,
  input wire [4:0] data
);
  import tb_pkg::*;

  logic [9:0] word_ring [DEPTH];
  real        time_ring [DEPTH];
  longint     count = 0;

  logic [4:0] first_bits;
  real        rise_time;

  // Sample bit 2l+1 on the rising edge and bit 2l on the falling edge
  always @(posedge clk) begin
    first_bits = data;
    rise_time  = $realtime;
  end

  always @(negedge clk) begin
    logic [9:0] word;
    for (int l = 0; l < 5; l++) begin
      word[2 * l + 1] = first_bits[l];
      word[2 * l]     = data[l];
    end
    word_ring[count % DEPTH] = word;
    time_ring[count % DEPTH] = rise_time - TX_PERIOD / 4.0;
    count++;
  end

  // Index of the word that starts at time t at the pins, -1 if none
  function automatic longint find(input real t);
    longint last = count - 1;
    longint i;
    if (count == 0) return -1;
    i = last - cycles(time_ring[last % DEPTH] - t);
    if (i >= 0 && i <= last && i > count - DEPTH && rabs(time_ring[i % DEPTH] - t) < TX_PERIOD / 4.0)
      return i;
    // Scan back over a gap in the clock
    for (i = last; i >= 0 && i > count - DEPTH && i > last - 4096; i--)
      if (rabs(time_ring[i % DEPTH] - t) < TX_PERIOD / 4.0) return i;
    return -1;
  endfunction

  function automatic logic [9:0] word_at(input longint i);
    return word_ring[i % DEPTH];
  endfunction

  function automatic real time_at(input longint i);
    return time_ring[i % DEPTH];
  endfunction

endmodule
