// DP16KD block RAM, simulation model

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */

// Both ports write the one array, from their own clocks
/* verilator lint_off MULTIDRIVEN */

// Only the unregistered outputs and port widths of 9, 18 and 36 bits are
// modelled, which are the modes that yosys maps memories to. The contents
// are one array of 1,024 words of 18 bits, in the order of the INITVAL
// parameters, so a 9-bit entry a is half a % 2 of word a / 2 and a 36-bit
// entry a is word 2a (the DIA and DOA half) and word 2a + 1.
module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Bundle the pins
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [35:0] data_a = {dib, dia};
  wire [35:0] data_b = {18'd0, dib};

  reg  [17:0] out_a;
  reg  [35:0] out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

  // Refuse the modes that are not modelled
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers (REGMODE %0s, %0s) are not modelled", REGMODE_A, REGMODE_B);
    if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
        !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD model: port widths %0d and %0d, only 9, 18 and 36 are modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD model: a 36-bit read port needs a 36-bit write port");
  end

  // Load the contents
  localparam [20479:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  reg [17:0] mem [0:1023];
  integer i;

  initial begin
    for (i = 0; i < 1024; i = i + 1) mem[i] = INITVAL[i * 20 +: 18];
    out_a = 18'd0;
    out_b = 36'd0;
  end

  // Read one entry, low bits first
  function [35:0] read_entry(input integer width, input [13:0] address);
    begin
      case (width)
        36:      read_entry = {mem[{address[13:5], 1'b1}], mem[{address[13:5], 1'b0}]};
        18:      read_entry = {18'd0, mem[address[13:4]]};
        default: read_entry = {27'd0, address[3] ? mem[address[13:4]][17:9] : mem[address[13:4]][8:0]};
      endcase
    end
  endfunction

  // Byte enables of a write, one per 9 bits of the entry
  function [3:0] byte_enables(input integer width, input [13:0] address);
    begin
      case (width)
        36:      byte_enables = address[3:0];
        18:      byte_enables = {2'b00, address[1:0]};
        default: byte_enables = 4'b0001;
      endcase
    end
  endfunction

  // Entry after a write, for write-through
  function [35:0] merged(input [35:0] old, input [35:0] data, input [3:0] enables);
    integer b;
    begin
      for (b = 0; b < 4; b = b + 1)
        merged[b * 9 +: 9] = enables[b] ? data[b * 9 +: 9] : old[b * 9 +: 9];
    end
  endfunction

  // Decode a chip select pattern such as "0b101"
  function [2:0] chip_select(input [39:0] pattern);
    begin
      chip_select = {pattern[23:16] == "1", pattern[15:8] == "1", pattern[7:0] == "1"};
    end
  endfunction

  wire clock_a  = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b  = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire active_a = CEA && {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire active_b = CEB && {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);
  wire reset_a  = RESETMODE == "ASYNC" && RSTA;
  wire reset_b  = RESETMODE == "ASYNC" && RSTB;

  wire [3:0]  enables_a = byte_enables(DATA_WIDTH_A, ada);
  wire [3:0]  enables_b = byte_enables(DATA_WIDTH_B, adb);
  wire [35:0] old_a     = read_entry(DATA_WIDTH_A, ada);
  wire [35:0] old_b     = read_entry(DATA_WIDTH_B, adb);
  wire [35:0] through_a = merged(old_a, data_a, enables_a);
  wire [35:0] through_b = merged(old_b, data_b, enables_b);

  // Port A. A synchronous reset clears the output and blocks the write. A
  // 36-bit port A only writes, because port B then reads the whole entry.
  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a)
      out_a <= 18'd0;
    else if (RESETMODE != "ASYNC" && RSTA)
      out_a <= 18'd0;
    else if (active_a) begin
      if (WEA) begin
        case (DATA_WIDTH_A)
          36: begin
            if (enables_a[0]) mem[{ada[13:5], 1'b0}][8:0]  <= data_a[8:0];
            if (enables_a[1]) mem[{ada[13:5], 1'b0}][17:9] <= data_a[17:9];
            if (enables_a[2]) mem[{ada[13:5], 1'b1}][8:0]  <= data_a[26:18];
            if (enables_a[3]) mem[{ada[13:5], 1'b1}][17:9] <= data_a[35:27];
          end
          18: begin
            if (enables_a[0]) mem[ada[13:4]][8:0]  <= data_a[8:0];
            if (enables_a[1]) mem[ada[13:4]][17:9] <= data_a[17:9];
          end
          default:
            if (ada[3]) mem[ada[13:4]][17:9] <= data_a[8:0];
            else        mem[ada[13:4]][8:0]  <= data_a[8:0];
        endcase
        if (DATA_WIDTH_A != 36 && WRITEMODE_A == "WRITETHROUGH")
          out_a <= through_a[17:0];
        else if (DATA_WIDTH_A != 36 && WRITEMODE_A == "READBEFOREWRITE")
          out_a <= old_a[17:0];
      end else if (DATA_WIDTH_A != 36)
        out_a <= old_a[17:0];
    end
  end

  // Port B, read only at 36 bits
  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b)
      out_b <= 36'd0;
    else if (RESETMODE != "ASYNC" && RSTB)
      out_b <= 36'd0;
    else if (active_b) begin
      if (WEB && DATA_WIDTH_B != 36) begin
        if (DATA_WIDTH_B == 18) begin
          if (enables_b[0]) mem[adb[13:4]][8:0]  <= data_b[8:0];
          if (enables_b[1]) mem[adb[13:4]][17:9] <= data_b[17:9];
        end else if (adb[3])
          mem[adb[13:4]][17:9] <= data_b[8:0];
        else
          mem[adb[13:4]][8:0] <= data_b[8:0];
        if (WRITEMODE_B == "WRITETHROUGH")
          out_b <= through_b;
        else if (WRITEMODE_B == "READBEFOREWRITE")
          out_b <= old_b;
      end else
        out_b <= old_b;
    end
  end

endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
