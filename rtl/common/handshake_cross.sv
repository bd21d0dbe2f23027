// Request-acknowledge crossing

module handshake_cross #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,    // high when a new transfer is accepted

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,    // one-cycle pulse
  output logic [WIDTH-1:0] dst_data
);

  // Hold the data and flip the request
  logic             src_req;
  logic             src_ack;
  logic [WIDTH-1:0] held;

  assign src_ready = (src_req == src_ack);

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      src_req <= 1'b0;
      held    <= '0;
    end else if (src_valid && src_ready) begin
      src_req <= ~src_req;
      held    <= src_data;
    end
  end

  // Take the data when the request flips
  logic dst_req, dst_ack;
  sync_level req_sync (
    .clk(dst_clk), .rst(dst_rst), .d(src_req), .q(dst_req)
  );

  // The held bus is stable for two destination cycles before the request
  // is seen, so it is sampled without a synchronizer.
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_ack   <= 1'b0;
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      dst_valid <= 1'b0;
      if (dst_req != dst_ack) begin
        dst_ack   <= dst_req;
        dst_valid <= 1'b1;
        dst_data  <= held;
      end
    end
  end

  // Return the acknowledge
  sync_level ack_sync (
    .clk(src_clk), .rst(src_rst), .d(dst_ack), .q(src_ack)
  );

endmodule
