// Processing copy of the slot timer

module slot_copy
  import ff_pkg::*;
#(
  parameter int MARKER_LAG = 1        // copy position in the cycle the marker is seen
) (
  input  logic       clk,
  input  logic       rst,

  // transmit domain
  input  logic       marker_toggle,
  input  logic [7:0] marker_event,
  input  logic       epoch,

  output logic [6:0] slot_pos,         // 0..107, 0 at E
  output logic [7:0] slot_event,
  output logic       aligned,
  output logic       slipped           // a marker seen off its place since the reset
);

  // Synchronize the marker and the phase epoch
  logic marker_sync, marker_last, epoch_sync, epoch_last;
  logic marker_seen, epoch_moved;
  logic [2:0] settle;

  sync_level #(.WIDTH(2)) sync (
    .clk(clk), .rst(rst), .d({marker_toggle, epoch}), .q({marker_sync, epoch_sync})
  );

  // Ignore edges until the synchronizers hold the real levels
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle      <= '0;
      marker_last <= 1'b0;
      epoch_last  <= 1'b0;
    end else begin
      if (settle != 3'd7) settle <= settle + 1'b1;
      marker_last <= marker_sync;
      epoch_last  <= epoch_sync;
    end
  end

  assign marker_seen = (settle == 3'd7) && (marker_sync != marker_last);
  assign epoch_moved = (settle == 3'd7) && (epoch_sync != epoch_last);

  // Count and align
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_pos   <= '0;
      slot_event <= '0;
      aligned    <= 1'b0;
      slipped    <= 1'b0;
    end else begin
      if (slot_pos == 7'(PROC_SLOT - 1)) begin
        slot_pos   <= '0;
        slot_event <= slot_event + 1'b1;
      end else begin
        slot_pos <= slot_pos + 1'b1;
      end

      // The marker event changed with the toggle two cycles ago, so it is
      // stable here without a synchronizer of its own.
      if (marker_seen && !aligned) begin
        slot_pos   <= 7'(MARKER_LAG + 1);
        slot_event <= marker_event;
        aligned    <= 1'b1;
      end

      if (marker_seen && aligned &&
          slot_pos != 7'(MARKER_LAG) && slot_pos != 7'(MARKER_LAG - 1) &&
          slot_pos != 7'(MARKER_LAG + 1))
        slipped <= 1'b1;

      // A phase change always comes well before the next marker
      if (epoch_moved) aligned <= 1'b0;
    end
  end

endmodule
