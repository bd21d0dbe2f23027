// Transmit frame builder

module mac_tx_frame
  import mac_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  board_id,

  // held by the requester until busy falls again
  input  logic        start,
  output logic        busy,
  input  logic        arp,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,
  input  logic [31:0] word0,
  input  logic [31:0] word1,
  input  logic [7:0]  entries,

  output logic [7:0]  ram_addr,
  input  logic [31:0] ram_data,

  output logic        tx_en,
  output logic [7:0]  tx_data
);

  localparam int HEADER_BYTES = 42;
  localparam int MIN_BODY     = 60;
  localparam int GAP_BYTES    = 12;

  typedef enum logic [3:0] {
    F_IDLE, F_PARTS, F_PAIR, F_SUM, F_FOLD, F_LOAD, F_PREAMBLE, F_HEADER, F_PAYLOAD, F_PAD,
    F_FCS, F_GAP
  } frame_state_t;

  logic [47:0] mac_address;
  logic [31:0] ip_address;
  assign mac_address = own_mac(board_id);
  assign ip_address  = own_ip(board_id);

  frame_state_t state;
  logic [5:0]   step;
  logic [10:0]  body;
  logic [8:0]   word_index, last_word;
  logic [1:0]   byte_index;
  logic [31:0]  word;
  logic [31:0]  crc;
  logic [16:0]  own_part, peer_part, fixed_part;
  logic [17:0]  pair;
  logic [19:0]  sum;
  logic [16:0]  folded;
  logic [15:0]  checksum;
  logic [8*HEADER_BYTES-1:0] header;
  logic [15:0]  ip_length, udp_length;

  assign busy       = (state != F_IDLE);
  assign udp_length = 16'd16 + {5'h0, entries, 3'h0};
  assign ip_length  = udp_length + 16'd20;
  assign last_word  = {entries, 1'b0} + 9'd2;
  assign ram_addr   = (word_index == 9'd0) ? 8'd0 : 8'(word_index - 9'd1);

  // Fold the header sum twice because it is at most 20 bits wide
  assign checksum = ~(folded[15:0] + {15'h0, folded[16]});

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= F_IDLE;
      step       <= '0;
      body       <= '0;
      word_index <= '0;
      byte_index <= '0;
      word       <= '0;
      crc        <= '1;
      own_part   <= '0;
      peer_part  <= '0;
      fixed_part <= '0;
      pair       <= '0;
      sum        <= '0;
      folded     <= '0;
      header     <= '0;
      tx_en      <= 1'b0;
      tx_data    <= '0;
    end else begin
      case (state)
        F_IDLE: begin
          tx_en   <= 1'b0;
          tx_data <= '0;
          if (start) state <= F_PARTS;
        end

        // Add the IPv4 header words one carry chain per cycle
        F_PARTS: begin
          own_part   <= {1'b0, ip_address[31:16]} + {1'b0, ip_address[15:0]};
          peer_part  <= {1'b0, peer_ip[31:16]} + {1'b0, peer_ip[15:0]};
          fixed_part <= {1'b0, ip_length} + 17'h0C511;
          state      <= F_PAIR;
        end
        F_PAIR: begin
          pair  <= {1'b0, own_part} + {1'b0, peer_part};
          state <= F_SUM;
        end
        F_SUM: begin
          sum   <= {2'b0, pair} + {3'b0, fixed_part};
          state <= F_FOLD;
        end
        F_FOLD: begin
          folded <= {1'b0, sum[15:0]} + {13'h0, sum[19:16]};
          state  <= F_LOAD;
        end

        F_LOAD: begin
          if (arp) begin
            header <= {peer_mac, mac_address, 16'h0806,
                       16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                       mac_address, ip_address, peer_mac, peer_ip};
          end else begin
            header <= {peer_mac, mac_address, 16'h0800,
                       8'h45, 8'h00, ip_length, 16'h0000, 16'h4000, 8'd64, 8'd17, checksum,
                       ip_address, peer_ip,
                       HOST_PORT, peer_port, udp_length, 16'h0000};
          end
          step  <= '0;
          state <= F_PREAMBLE;
        end

        F_PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data <= (step == 6'd7) ? 8'hD5 : 8'h55;
          step    <= step + 1'b1;
          if (step == 6'd7) begin
            step  <= '0;
            body  <= '0;
            crc   <= '1;
            state <= F_HEADER;
          end
        end

        F_HEADER: begin
          tx_data <= header[8*HEADER_BYTES-1 -: 8];
          crc     <= crc32_byte(crc, header[8*HEADER_BYTES-1 -: 8]);
          header  <= {header[8*HEADER_BYTES-9:0], 8'h00};
          body    <= body + 1'b1;
          step    <= step + 1'b1;
          if (step == 6'(HEADER_BYTES - 1)) begin
            word       <= word0;
            word_index <= '0;
            byte_index <= '0;
            if (arp) state <= F_PAD;
            else     state <= F_PAYLOAD;
          end
        end

        F_PAYLOAD: begin
          tx_data    <= word[31:24];
          crc        <= crc32_byte(crc, word[31:24]);
          word       <= {word[23:0], 8'h00};
          body       <= body + 1'b1;
          byte_index <= byte_index + 1'b1;
          if (byte_index == 2'd3) begin
            word_index <= word_index + 1'b1;
            word       <= (word_index == 9'd0) ? word1 : ram_data;
            if (word_index == last_word - 9'd1) begin
              if (body + 1'b1 < 11'(MIN_BODY)) state <= F_PAD;
              else                             state <= F_FCS;
              step  <= '0;
            end
          end
        end

        F_PAD: begin
          tx_data <= 8'h00;
          crc     <= crc32_byte(crc, 8'h00);
          body    <= body + 1'b1;
          step    <= '0;
          if (body + 1'b1 == 11'(MIN_BODY)) state <= F_FCS;
        end

        F_FCS: begin
          tx_data <= ~crc[7:0];
          crc     <= {8'h00, crc[31:8]};
          step    <= step + 1'b1;
          if (step == 6'd3) begin
            step  <= '0;
            state <= F_GAP;
          end
        end

        F_GAP: begin
          tx_en   <= 1'b0;
          tx_data <= '0;
          step    <= step + 1'b1;
          if (step == 6'(GAP_BYTES - 1)) state <= F_IDLE;
        end

        default: state <= F_IDLE;
      endcase
    end
  end

endmodule
