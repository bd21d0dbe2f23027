// Input link capture tap

module sram_tap_in (
  input  logic        clk,
  input  logic        rst,

  input  logic [23:0] word,
  input  logic        word_valid,
  input  logic        frame_start,

  output logic        out_valid,
  output logic [35:0] out_data        // {start, frame[2:0], position[7:0], word}
);

  // Register the tap
  logic [23:0] word_q;
  logic        valid_q, start_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_q  <= '0;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      word_q  <= word;
      valid_q <= word_valid;
      start_q <= word_valid && frame_start;
    end
  end

  // Tag every word from the first frame start on
  logic       started;
  logic [2:0] frame;
  logic [7:0] position;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      started   <= 1'b0;
      frame     <= '0;
      position  <= '0;
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= 1'b0;
      if (start_q) begin
        started   <= 1'b1;
        frame     <= started ? frame + 3'd1 : 3'd0;
        position  <= 8'd1;
        out_valid <= 1'b1;
        out_data  <= {1'b1, started ? frame + 3'd1 : 3'd0, 8'd0, word_q};
      end else if (valid_q && started) begin
        if (position != 8'hFF) position <= position + 8'd1;
        out_valid <= 1'b1;
        out_data  <= {1'b0, frame, position, word_q};
      end
    end
  end

endmodule
