// Processing side of the SRAM controller

module sram_proc_side (
  input  logic             clk,
  input  logic             rst,            // processing base reset, sequencer only
  input  logic             unit_rst,       // controller reset

  // register port
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [3:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_done,
  output logic             reg_error,
  output logic [31:0]      reg_rdata,

  // requests to the SRAM domain and their answers
  output logic             req_valid,
  output logic [36:0]      req,
  input  logic             req_ready,
  input  logic             ans_valid,
  input  logic [32:0]      ans,

  // playback
  input  logic             play_mode,      // synchronized
  input  logic             event_ready,
  output logic             event_taken,
  output logic [8:0]       pf_addr,
  input  logic [3:0][23:0] pf_data,
  input  logic             play_request,
  output logic             play_active,
  output logic [3:0]       play_valid,
  output logic [3:0][23:0] play_word,
  output logic [3:0]       play_frame_start
);

  localparam logic [3:0] R_PLAY_COUNT = 4'd11;

  // Play counts, answered here
  logic [15:0] played, missed;

  // Send a request across or answer it here
  typedef enum logic [1:0] {S_IDLE, S_SEND, S_WAIT} seq_state_t;
  seq_state_t state;

  // Hold the sequencer off one cycle beyond the reset, so that a request is
  // never sent into a crossing that is still in reset.
  logic unit_busy;

  always_ff @(posedge clk or posedge unit_rst) begin
    if (unit_rst) unit_busy <= 1'b1;
    else          unit_busy <= 1'b0;
  end

  assign req_valid = (state == S_SEND) && !unit_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state     <= S_IDLE;
      req       <= '0;
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done  <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      case (state)
        S_IDLE: begin
          if (reg_valid) begin
            if (unit_busy || reg_addr > R_PLAY_COUNT || (reg_addr == R_PLAY_COUNT && reg_write)) begin
              reg_done  <= 1'b1;
              reg_error <= 1'b1;
            end else if (reg_addr == R_PLAY_COUNT) begin
              reg_done  <= 1'b1;
              reg_rdata <= {missed, played};
            end else begin
              req   <= {reg_write, reg_addr, reg_wdata};
              state <= S_SEND;
            end
          end
        end

        S_SEND: begin
          if (unit_busy) begin
            reg_done  <= 1'b1;
            reg_error <= 1'b1;
            state     <= S_IDLE;
          end else if (req_ready) begin
            state <= S_WAIT;
          end
        end

        // A reset of the controller loses the request, so answer it here
        default: begin
          if (unit_busy) begin
            reg_done  <= 1'b1;
            reg_error <= 1'b1;
            state     <= S_IDLE;
          end else if (ans_valid) begin
            reg_done  <= 1'b1;
            reg_error <= ans[32];
            reg_rdata <= ans[31:0];
            state     <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Take a prefetched event on request
  logic       ready, delivering, half, take, miss, mode_seen;
  logic [7:0] position;

  assign take = play_request && play_active && !delivering && (ready || event_ready);
  assign miss = play_request && play_active && !delivering && !(ready || event_ready);

  always_ff @(posedge clk or posedge unit_rst) begin
    if (unit_rst) begin
      ready       <= 1'b0;
      play_active <= 1'b0;
      delivering  <= 1'b0;
      half        <= 1'b0;
      position    <= '0;
      event_taken <= 1'b0;
      mode_seen   <= 1'b0;
      played      <= '0;
      missed      <= '0;
    end else begin
      mode_seen   <= play_mode;
      event_taken <= take;

      // Clear the counts as playback starts
      if (play_mode && !mode_seen) begin
        played <= '0;
        missed <= '0;
      end
      if (take) played <= played + 16'd1;
      if (miss) missed <= missed + 16'd1;

      if (!play_mode) begin
        ready       <= 1'b0;
        play_active <= 1'b0;
        delivering  <= 1'b0;
        half        <= 1'b0;
        position    <= '0;
      end else begin
        if (event_ready) begin
          ready       <= 1'b1;
          play_active <= 1'b1;
        end
        if (take) begin
          ready      <= 1'b0;
          delivering <= 1'b1;
          position   <= '0;
        end else if (delivering) begin
          position <= position + 8'd1;
          if (position == 8'd143) begin
            delivering <= 1'b0;
            half       <= !half;
          end
        end
      end
    end
  end

  // Read both halves in turn, the RAM output registered once more
  logic read_valid, read_start;

  assign pf_addr = {half, position};

  always_ff @(posedge clk or posedge unit_rst) begin
    if (unit_rst) begin
      read_valid       <= 1'b0;
      read_start       <= 1'b0;
      play_valid       <= '0;
      play_word        <= '0;
      play_frame_start <= '0;
    end else begin
      read_valid       <= delivering && play_mode;
      read_start       <= delivering && play_mode && position == 8'd0;
      play_valid       <= {4{read_valid && play_mode}};
      play_frame_start <= {4{read_start && play_mode}};
      play_word        <= pf_data;
    end
  end

endmodule
