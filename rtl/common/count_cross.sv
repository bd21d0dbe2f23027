// Event count crossing

module count_cross #(
  parameter int WIDTH = 4
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_pulse,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_delta     // events since the previous cycle
);

  // Count in the source domain and pass the count in gray code, so no pulse
  // is lost at any rate. The destination must read at least once every
  // 2**WIDTH - 1 source events.
  logic [WIDTH-1:0] src_count, src_gray;
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      src_count <= '0;
      src_gray  <= '0;
    end else begin
      if (src_pulse) src_count <= src_count + 1'b1;
      src_gray <= src_count ^ (src_count >> 1);
    end
  end

  logic [WIDTH-1:0] dst_gray;
  sync_level #(.WIDTH(WIDTH)) sync (
    .clk(dst_clk), .rst(dst_rst), .d(src_gray), .q(dst_gray)
  );

  // Convert back to binary
  logic [WIDTH-1:0] dst_count;
  always_comb begin
    dst_count[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_count[i] = dst_count[i+1] ^ dst_gray[i];
  end

  logic [WIDTH-1:0] dst_last;
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_last  <= '0;
      dst_delta <= '0;
    end else begin
      dst_last  <= dst_count;
      dst_delta <= dst_count - dst_last;
    end
  end

endmodule
