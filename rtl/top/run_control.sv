// Run control

module run_control
  import ff_pkg::*;
#(
  // Stop boundary to the end of the last accepted event's output frame
  // (450 - 108 cycles), plus one cycle for the copy's lag behind E and one
  // of margin.
  parameter int DRAIN_CYCLES = 344
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       start_req,
  input  logic       stop_req,

  input  logic [6:0] slot_pos,
  input  logic       slot_aligned,

  output logic       configure,       // tables and phase may be written
  output logic       draining,
  output logic       slot_run
);

  typedef enum logic [1:0] {CONFIG, RUN, DRAIN} run_state_t;
  run_state_t state;

  logic        stop_pending;
  logic        accept;
  logic [8:0]  drain_count;
  logic        slot_end;

  assign slot_end  = (slot_pos == 7'(PROC_SLOT - 1));
  assign configure = (state == CONFIG);
  assign draining  = (state == DRAIN);
  assign slot_run  = accept && slot_aligned;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= CONFIG;
      stop_pending <= 1'b0;
      accept       <= 1'b0;
      drain_count  <= '0;
    end else begin
      case (state)
        CONFIG: begin
          if (start_req) state <= RUN;
        end

        RUN: begin
          if (stop_req) stop_pending <= 1'b1;
          if (slot_end) begin
            if (stop_pending || stop_req) begin
              accept       <= 1'b0;
              stop_pending <= 1'b0;
              drain_count  <= 9'(DRAIN_CYCLES - 1);
              state        <= DRAIN;
            end else begin
              accept <= slot_aligned;
            end
          end
        end

        DRAIN: begin
          if (drain_count == 0) state <= CONFIG;
          else                  drain_count <= drain_count - 1'b1;
        end

        default: state <= CONFIG;
      endcase

      // A copy that loses its alignment takes no event until the next
      // boundary after it is aligned again.
      if (!slot_aligned) accept <= 1'b0;
    end
  end

endmodule
