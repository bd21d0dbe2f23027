// Register bus crossing from the MAC

module mac_bus_bridge
  import ff_pkg::*;
(
  input  logic        mac_clk,
  input  logic        mac_rst,
  input  logic        issue,
  input  bus_req_t    issue_req,
  output logic        done,
  output bus_rsp_t    done_rsp,
  output logic        proc_up,

  input  logic        proc_clk,
  input  logic        proc_rst,
  output logic        bus_req_valid,
  output bus_req_t    bus_req,
  input  logic        bus_req_ready,
  input  logic        bus_rsp_valid,
  input  bus_rsp_t    bus_rsp
);

  // MAC side: flip the request and wait for the acknowledge to match
  logic     mac_toggle, pending;
  bus_req_t held_req;
  logic     ack_seen, up_seen;
  logic     proc_ack, proc_ready;
  bus_rsp_t held_rsp;

  sync_level #(.WIDTH(2)) ack_sync (
    .clk(mac_clk), .rst(mac_rst), .d({proc_ready, proc_ack}), .q({up_seen, ack_seen})
  );

  assign proc_up = up_seen;

  always_ff @(posedge mac_clk or posedge mac_rst) begin
    if (mac_rst) begin
      mac_toggle <= 1'b0;
      pending    <= 1'b0;
      held_req   <= '0;
      done       <= 1'b0;
      done_rsp   <= '0;
    end else begin
      done <= 1'b0;
      if (issue && !pending) begin
        mac_toggle <= ~mac_toggle;
        pending    <= 1'b1;
        held_req   <= issue_req;
      end else if (pending && ack_seen == mac_toggle) begin
        pending  <= 1'b0;
        done     <= 1'b1;
        done_rsp <= held_rsp;
      end
    end
  end

  // Processing side, reset by either side's reset
  logic bridge_rst;
  reset_sync proc_side_sync (.clk(proc_clk), .arst(proc_rst || mac_rst), .rst(bridge_rst));

  // The request synchronizer has no reset, so that the first cycle after a
  // reset can take the request level as already seen. A request that was
  // flipped before or during a reset is then answered as refused and never
  // runs late.
  logic [1:0] req_stage;
  always_ff @(posedge proc_clk) req_stage <= {req_stage[0], mac_toggle};

  typedef enum logic [1:0] {P_PRIME, P_IDLE, P_REQUEST, P_WAIT} proc_state_t;
  proc_state_t state;
  logic        seen;

  assign bus_req_valid = (state == P_REQUEST);

  always_ff @(posedge proc_clk or posedge bridge_rst) begin
    if (bridge_rst) begin
      state      <= P_PRIME;
      seen       <= 1'b0;
      proc_ack   <= 1'b0;
      proc_ready <= 1'b0;
      bus_req    <= '0;
      held_rsp   <= {1'b1, 32'h0};
    end else begin
      case (state)
        P_PRIME: begin
          seen       <= req_stage[1];
          proc_ack   <= req_stage[1];
          proc_ready <= 1'b1;
          state      <= P_IDLE;
        end
        P_IDLE: begin
          if (req_stage[1] != seen) begin
            seen    <= req_stage[1];
            bus_req <= held_req;
            state   <= P_REQUEST;
          end
        end
        P_REQUEST: begin
          if (bus_req_ready) state <= P_WAIT;
        end
        P_WAIT: begin
          if (bus_rsp_valid) begin
            held_rsp <= bus_rsp;
            proc_ack <= seen;
            state    <= P_IDLE;
          end
        end
      endcase
    end
  end

endmodule
