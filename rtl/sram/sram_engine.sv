// SRAM domain engine

module sram_engine #(
  parameter int READ_EDGE = 3          // input register edge after the address edge
) (
  input  logic             clk,
  input  logic             rst,

  // register requests {write, offset, data} and answers {error, data}
  input  logic             req_valid,
  input  logic [36:0]      req,
  output logic             ans_valid,
  output logic [32:0]      ans,
  input  logic             ans_ready,

  // captured words of the running capture, registered behind the FIFOs
  input  logic             cap_valid,
  input  logic [35:0]      cap_data,
  input  logic             cap_complete,
  input  logic [3:0]       locked,
  input  logic             tx_in_reset,
  output logic [3:0]       capture_in,
  output logic             capture_out,
  output logic             out_link,

  // playback
  output logic             play_mode,
  output logic             event_ready,
  input  logic             event_taken,
  output logic             pf_en,
  output logic [1:0]       pf_link,
  output logic [8:0]       pf_addr,
  output logic [23:0]      pf_data,

  // bus toward the I/O registers
  output logic             bus_ce_n,
  output logic             bus_we_n,
  output logic             bus_oe_n,
  output logic [20:0]      bus_a,
  output logic [35:0]      bus_dq_out,
  output logic             bus_dq_drive,
  input  logic [35:0]      bus_dq_in
);

  localparam logic [2:0] M_IDLE    = 3'd0;
  localparam logic [2:0] M_CAP_IN  = 3'd1;
  localparam logic [2:0] M_CAP_OUT = 3'd2;
  localparam logic [2:0] M_PLAY    = 3'd3;
  localparam logic [2:0] M_HOST    = 3'd4;

  localparam logic [3:0] R_MODE        = 4'd0;
  localparam logic [3:0] R_STOP        = 4'd1;
  localparam logic [3:0] R_STATUS      = 4'd2;
  localparam logic [3:0] R_CAPTURE     = 4'd3;
  localparam logic [3:0] R_FRAMES      = 4'd4;
  localparam logic [3:0] R_ADDR        = 4'd5;
  localparam logic [3:0] R_WDATA_HI    = 4'd6;
  localparam logic [3:0] R_WDATA       = 4'd7;
  localparam logic [3:0] R_RDATA       = 4'd8;
  localparam logic [3:0] R_RDATA_HI    = 4'd9;
  localparam logic [3:0] R_PLAY_EVENTS = 4'd10;

  localparam logic [2:0] C_NONE  = 3'd0;
  localparam logic [2:0] C_STOP  = 3'd1;
  localparam logic [2:0] C_FULL  = 3'd2;
  localparam logic [2:0] C_LOCK  = 3'd3;
  localparam logic [2:0] C_ABORT = 3'd4;

  localparam logic [1:0] P_FILL  = 2'd0;
  localparam logic [1:0] P_DRAIN = 2'd1;
  localparam logic [1:0] P_WAIT  = 2'd2;

  localparam int MAX_EVENTS  = 3640;
  localparam int WAKE_CYCLES = 32;
  localparam int RD_STAGES   = READ_EDGE + 2;

  // Read tag {host, half, link, position, last}
  localparam int TAG_W = 1 + 1 + 2 + 8 + 1;

  // State, the mode one-hot by its code
  logic [4:0]  mode;
  logic [2:0]  mode_code;
  logic [1:0]  link;
  logic        awake;
  logic [5:0]  wake_count;

  logic [21:0] wr_addr, wr_next;
  logic        wr_last, wr_empty;
  logic [20:0] last_end;
  logic [15:0] frames;
  logic [2:0]  cause;
  logic        stop_pending;

  logic [20:0] host_addr;
  logic [3:0]  wdata_hi;
  logic [31:0] wdata_last;
  logic [11:0] play_events, play_last;

  logic [1:0]  pb_state;
  logic        pb_half;
  logic [11:0] pb_event;
  logic        pb_last;
  logic [20:0] pb_addr;
  logic [1:0]  pb_link;
  logic [7:0]  pb_pos;

  logic        op_pending, ans_pending;
  logic        op_write, op_events_ok, op_mode_write, op_new_idle, op_new_bad, op_host_read;
  logic [3:0]  op_addr;
  logic [31:0] op_wdata;

  // Run a request from a flop, one cycle after it is pending. The mode
  // writes are decoded into flops of their own at the same edge.
  logic op_exec, op_start, op_abort;

  // Take the capture stream. The capture mode and the empty write address
  // are flops of their own, because they lead every capture decision.
  logic capturing, armed, complete, pop;

  assign armed     = capturing && wr_empty;
  assign wr_next   = wr_addr + 22'd1;
  assign complete  = cap_complete;
  assign pop       = capturing && cap_valid;

  // Decode the executed request
  logic        abort_write, start_write, mode_refused;
  logic [2:0]  new_mode;
  logic [1:0]  new_link;

  assign new_mode     = op_wdata[2:0];
  assign new_link     = op_wdata[5:4];
  assign abort_write  = op_abort;
  assign mode_refused = !mode[0] || op_new_bad;
  assign start_write  = op_start && mode[0];

  // Find the end of a capture
  logic        lock_lost, link_lost, full, stop_end, capture_end;
  logic [20:0] end_next;
  logic [2:0]  end_cause;

  assign lock_lost   = capturing && link_lost;
  assign full        = pop && wr_last;
  assign stop_end    = stop_pending && ((pop && complete) || (armed && !pop));
  assign capture_end = capturing && (lock_lost || full || stop_end || abort_write);
  assign end_next    = (pop && complete) ? wr_next[20:0] : last_end;

  always_comb begin
    if (stop_pending)   end_cause = C_STOP;
    else if (lock_lost) end_cause = C_LOCK;
    else if (full)      end_cause = C_FULL;
    else                end_cause = C_ABORT;
  end

  always_comb begin
    mode_code = M_IDLE;
    if (mode[1]) mode_code = M_CAP_IN;
    if (mode[2]) mode_code = M_CAP_OUT;
    if (mode[3]) mode_code = M_PLAY;
    if (mode[4]) mode_code = M_HOST;
  end

  // Read mux
  logic [31:0] read_data;
  logic        read_ok;

  always_comb begin
    read_data = '0;
    read_ok   = 1'b1;
    case (op_addr)
      R_MODE:        read_data = {26'b0, link, 1'b0, mode_code};
      R_STATUS:      read_data = {15'b0, tx_in_reset, locked, 1'b0,
                                  mode[3] && (pb_state == P_WAIT), stop_pending, armed,
                                  2'b0, link, 1'b0, mode_code};
      R_CAPTURE:     read_data = {capturing, 4'b0, cause, 3'b0, last_end};
      R_FRAMES:      read_data = {16'b0, frames};
      R_ADDR:        read_data = {11'b0, host_addr};
      R_WDATA_HI:    read_data = {28'b0, wdata_hi};
      R_WDATA:       read_data = wdata_last;
      R_PLAY_EVENTS: read_data = {20'b0, play_events};
      default:       read_ok   = 1'b0;
    endcase
  end

  // Decide the bus command of this cycle
  logic             host_read, host_write, fill;
  logic             cmd_valid, cmd_write;
  logic [20:0]      cmd_addr;
  logic [35:0]      cmd_data;
  logic [TAG_W-1:0] cmd_tag;

  assign host_read  = op_exec && op_host_read && mode[4];
  assign host_write = op_exec && op_write && mode[4] && (op_addr == R_WDATA);
  assign fill       = mode[3] && (pb_state == P_FILL);

  always_comb begin
    cmd_valid = 1'b0;
    cmd_write = 1'b0;
    cmd_addr  = pb_addr;
    cmd_data  = cap_data;
    cmd_tag   = {1'b0, pb_half, pb_link, pb_pos, (pb_link == 2'd3) && (pb_pos == 8'd143)};
    if (pop) begin
      cmd_valid = 1'b1;
      cmd_write = 1'b1;
      cmd_addr  = wr_addr[20:0];
    end else if (fill) begin
      cmd_valid = 1'b1;
    end else if (host_write) begin
      cmd_valid = 1'b1;
      cmd_write = 1'b1;
      cmd_addr  = host_addr;
      cmd_data  = {wdata_hi, op_wdata};
    end else if (host_read) begin
      cmd_valid = 1'b1;
      cmd_addr  = host_addr;
      cmd_tag   = {1'b1, {(TAG_W - 1){1'b0}}};
    end
  end

  // Follow the reads to the input registers
  logic [RD_STAGES-1:0]            rd_valid;
  logic [RD_STAGES-1:0][TAG_W-1:0] rd_tag;
  logic                            ret_valid, ret_host, ret_half, ret_last;
  logic [1:0]                      ret_link;
  logic [7:0]                      ret_pos;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_valid <= '0;
      rd_tag   <= '0;
    end else begin
      rd_valid <= {rd_valid[RD_STAGES-2:0], cmd_valid && !cmd_write};
      rd_tag   <= {rd_tag[RD_STAGES-2:0], cmd_tag};
    end
  end

  assign ret_valid = rd_valid[RD_STAGES-1];
  assign {ret_host, ret_half, ret_link, ret_pos, ret_last} = rd_tag[RD_STAGES-1];

  // Register the bus command, write data two cycles behind its address
  logic [1:0][35:0] wd_pipe;
  logic [1:0]       we_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_ce_n     <= 1'b1;
      bus_we_n     <= 1'b1;
      bus_oe_n     <= 1'b1;
      bus_a        <= '0;
      wd_pipe      <= '0;
      we_pipe      <= '0;
      bus_dq_out   <= '0;
      bus_dq_drive <= 1'b0;
    end else begin
      bus_ce_n     <= !cmd_valid;
      bus_we_n     <= !(cmd_valid && cmd_write);
      bus_oe_n     <= !(mode[3] || mode[4]);
      bus_a        <= cmd_addr;
      wd_pipe      <= {wd_pipe[0], cmd_data};
      we_pipe      <= {we_pipe[0], cmd_valid && cmd_write};
      bus_dq_out   <= wd_pipe[1];
      // Turn the driver on a cycle ahead of the data, because its enable
      // reaches the pins through fabric after the SRAM samples.
      bus_dq_drive <= we_pipe[0] || we_pipe[1];
    end
  end

  // Modes, registers and answers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode         <= 5'b00001;
      link         <= '0;
      awake        <= 1'b0;
      wake_count   <= '0;
      capturing    <= 1'b0;
      wr_addr      <= '0;
      wr_last      <= 1'b0;
      wr_empty     <= 1'b1;
      last_end     <= '0;
      frames       <= '0;
      cause        <= C_NONE;
      stop_pending <= 1'b0;
      host_addr    <= '0;
      wdata_hi     <= '0;
      wdata_last   <= '0;
      play_events  <= 12'd1;
      play_last    <= '0;
      pb_state     <= P_FILL;
      pb_half      <= 1'b0;
      pb_event     <= '0;
      pb_last      <= 1'b0;
      pb_addr      <= '0;
      pb_link      <= '0;
      pb_pos       <= '0;
      op_pending   <= 1'b0;
      op_exec      <= 1'b0;
      op_start     <= 1'b0;
      op_abort     <= 1'b0;
      op_write     <= 1'b0;
      op_events_ok  <= 1'b0;
      op_mode_write <= 1'b0;
      op_new_idle   <= 1'b0;
      op_new_bad    <= 1'b0;
      op_host_read  <= 1'b0;
      op_addr       <= '0;
      op_wdata     <= '0;
      ans_pending  <= 1'b0;
      ans          <= '0;
      capture_in   <= '0;
      capture_out  <= 1'b0;
      link_lost    <= 1'b0;
      out_link     <= 1'b0;
      play_mode    <= 1'b0;
      event_ready  <= 1'b0;
      pf_en        <= 1'b0;
      pf_link      <= '0;
      pf_addr      <= '0;
      pf_data      <= '0;
    end else begin
      event_ready <= 1'b0;
      pf_en       <= 1'b0;

      // Wait for the SRAM to wake up
      if (!awake) begin
        wake_count <= wake_count + 6'd1;
        if (wake_count == 6'(WAKE_CYCLES - 1)) awake <= 1'b1;
      end

      // Hold a request until it has run and its answer has left
      // Decode it as it arrives
      if (req_valid) begin
        op_pending    <= 1'b1;
        op_events_ok  <= req[31:0] != '0 && req[31:0] <= 32'(MAX_EVENTS);
        op_mode_write <= req[36] && req[35:32] == R_MODE;
        op_new_idle   <= req[2:0] == M_IDLE;
        op_new_bad    <= req[2:0] > M_HOST || (req[2:0] == M_CAP_OUT && req[5]);
        op_host_read  <= !req[36] && (req[35:32] == R_RDATA || req[35:32] == R_RDATA_HI);
        {op_write, op_addr, op_wdata} <= req;
      end
      if (ans_pending && ans_ready) ans_pending <= 1'b0;
      op_exec  <= op_pending && !op_exec && awake;
      op_start <= op_pending && !op_exec && awake && op_mode_write && !op_new_idle && !op_new_bad;
      op_abort <= op_pending && !op_exec && awake && op_mode_write && op_new_idle;

      // Write each captured word
      if (pop) begin
        wr_addr  <= wr_next;
        wr_empty <= 1'b0;
        wr_last <= wr_addr[20:0] == 21'h1FFFFE;
        if (complete) begin
          last_end <= end_next;
          frames   <= frames + 16'd1;
        end
      end

      // Run the request
      if (op_exec) begin
        op_pending  <= 1'b0;
        ans_pending <= 1'b1;
        ans         <= {!read_ok, read_data};
        if (op_write) begin
          ans <= '0;
          case (op_addr)
            R_MODE: begin
              if (!op_new_idle && mode_refused) ans[32] <= 1'b1;
            end
            R_STOP: begin
              if (op_wdata[0] && capturing) stop_pending <= 1'b1;
            end
            R_ADDR:     host_addr <= op_wdata[20:0];
            R_WDATA_HI: wdata_hi  <= op_wdata[3:0];
            R_WDATA: begin
              if (mode[4]) wdata_last <= op_wdata;
              else                ans[32]    <= 1'b1;
            end
            R_PLAY_EVENTS: begin
              if (mode[0] && op_events_ok) begin
                play_events <= op_wdata[11:0];
                play_last   <= op_wdata[11:0] - 12'd1;
              end else
                ans[32] <= 1'b1;
            end
            default: ans[32] <= 1'b1;
          endcase
        end else if (op_addr == R_STOP) begin
          ans <= {1'b1, 32'b0};
        end else if (op_addr == R_RDATA || op_addr == R_RDATA_HI) begin
          if (mode[4]) begin
            ans_pending <= 1'b0;
          end else begin
            ans <= {1'b1, 32'b0};
          end
        end
      end

      // Answer a host read from the input registers
      if (ret_valid && ret_host) begin
        ans_pending <= 1'b1;
        ans         <= {1'b0, (op_addr == R_RDATA) ? bus_dq_in[31:0] : {28'b0, bus_dq_in[35:32]}};
      end

      // Start a mode
      if (start_write) begin
        mode         <= 5'(1) << new_mode;
        capturing    <= new_mode == M_CAP_IN || new_mode == M_CAP_OUT;
        link         <= new_link;
        wr_addr      <= '0;
        wr_last      <= 1'b0;
        wr_empty     <= 1'b1;
        stop_pending <= 1'b0;
        pb_state     <= P_FILL;
        pb_half      <= 1'b0;
        pb_event     <= '0;
        pb_last      <= play_last == '0;
        pb_addr      <= '0;
        pb_link      <= '0;
        pb_pos       <= '0;
        if (new_mode == M_CAP_IN || new_mode == M_CAP_OUT) begin
          last_end <= '0;
          frames   <= '0;
          cause    <= C_NONE;
        end
      end else if (abort_write) begin
        mode      <= 5'b00001;
        capturing <= 1'b0;
      end

      // End a capture
      if (capture_end) begin
        mode         <= 5'b00001;
        capturing    <= 1'b0;
        cause        <= end_cause;
        last_end     <= end_next;
        stop_pending <= 1'b0;
      end

      // Fetch the next playback event
      if (fill) begin
        pb_addr <= pb_addr + 21'd1;
        pb_pos  <= (pb_pos == 8'd143) ? 8'd0 : pb_pos + 8'd1;
        if (pb_pos == 8'd143) begin
          pb_link <= pb_link + 2'd1;
          if (pb_link == 2'd3) pb_state <= P_DRAIN;
        end
      end
      if (mode[3] && ret_valid && !ret_host) begin
        pf_en   <= 1'b1;
        pf_link <= ret_link;
        pf_addr <= {ret_half, ret_pos};
        pf_data <= bus_dq_in[23:0];
        if (ret_last) begin
          event_ready <= 1'b1;
          pb_state    <= P_WAIT;
        end
      end
      if (mode[3] && pb_state == P_WAIT && event_taken) begin
        pb_state <= P_FILL;
        pb_half  <= !pb_half;
        if (pb_last) begin
          pb_event <= '0;
          pb_last  <= play_last == '0;
          pb_addr  <= '0;
        end else begin
          pb_event <= pb_event + 12'd1;
          pb_last  <= pb_event + 12'd1 == play_last;
        end
      end

      // Drive the crossings from flops, one cycle behind the mode
      capture_in  <= mode[1] ? 4'(1) << link : 4'b0;
      link_lost   <= (mode[1] && !locked[link]) || (mode[2] && tx_in_reset);
      capture_out <= mode[2];
      play_mode   <= mode[3];
      out_link    <= link[0];
    end
  end

  assign ans_valid = ans_pending;

endmodule
