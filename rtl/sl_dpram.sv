// True dual-port block RAM

module sl_dpram #(
  parameter int ADDR_BITS  = 10,
  parameter int DATA_BITS  = 18,
  parameter int INIT_KIND  = -1,
  parameter int INIT_INDEX = 0
) (
  input  logic                 clk,

  input  logic                 a_enable,
  input  logic [ADDR_BITS-1:0] a_address,
  output logic [DATA_BITS-1:0] a_data,

  input  logic                 b_enable,
  input  logic                 b_write,
  input  logic [ADDR_BITS-1:0] b_address,
  input  logic [DATA_BITS-1:0] b_write_data,
  output logic [DATA_BITS-1:0] b_data
);

  // Read data leaves through the EBR output register, two cycles after the address

`ifdef SYNTHESIS
  // Instantiate the EBR, because yosys never infers REGMODE OUTREG
  localparam int LOW_BITS = 14 - ADDR_BITS;

  logic [13:0] a_port, b_port;
  logic [17:0] a_out, b_out, b_in;

  // Put the address above the width bits, and enable both bytes of an 18-bit write
  assign a_port = {a_address, LOW_BITS'(DATA_BITS == 18 ? 3 : 0)};
  assign b_port = {b_address, LOW_BITS'(DATA_BITS == 18 ? 3 : 0)};
  assign b_in   = 18'(b_write_data);
  assign a_data = a_out[DATA_BITS-1:0];
  assign b_data = b_out[DATA_BITS-1:0];

  DP16KD #(
    .DATA_WIDTH_A (DATA_BITS),
    .DATA_WIDTH_B (DATA_BITS),
    .REGMODE_A    ("OUTREG"),
    .REGMODE_B    ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .GSR          ("AUTO")
  ) ram (
    .CLKA (clk), .CEA (a_enable), .OCEA (1'b1), .WEA (1'b0), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (a_port[13]), .ADA12 (a_port[12]), .ADA11 (a_port[11]), .ADA10 (a_port[10]), .ADA9 (a_port[9]),
    .ADA8 (a_port[8]), .ADA7 (a_port[7]), .ADA6 (a_port[6]), .ADA5 (a_port[5]), .ADA4 (a_port[4]),
    .ADA3 (a_port[3]), .ADA2 (a_port[2]), .ADA1 (a_port[1]), .ADA0 (a_port[0]),
    .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
    .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0), .DIA8 (1'b0), .DIA7 (1'b0), .DIA6 (1'b0),
    .DIA5 (1'b0), .DIA4 (1'b0), .DIA3 (1'b0), .DIA2 (1'b0), .DIA1 (1'b0), .DIA0 (1'b0),
    .DOA17 (a_out[17]), .DOA16 (a_out[16]), .DOA15 (a_out[15]), .DOA14 (a_out[14]), .DOA13 (a_out[13]),
    .DOA12 (a_out[12]), .DOA11 (a_out[11]), .DOA10 (a_out[10]), .DOA9 (a_out[9]), .DOA8 (a_out[8]),
    .DOA7 (a_out[7]), .DOA6 (a_out[6]), .DOA5 (a_out[5]), .DOA4 (a_out[4]), .DOA3 (a_out[3]),
    .DOA2 (a_out[2]), .DOA1 (a_out[1]), .DOA0 (a_out[0]),

    .CLKB (clk), .CEB (b_enable), .OCEB (1'b1), .WEB (b_write), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (b_port[13]), .ADB12 (b_port[12]), .ADB11 (b_port[11]), .ADB10 (b_port[10]), .ADB9 (b_port[9]),
    .ADB8 (b_port[8]), .ADB7 (b_port[7]), .ADB6 (b_port[6]), .ADB5 (b_port[5]), .ADB4 (b_port[4]),
    .ADB3 (b_port[3]), .ADB2 (b_port[2]), .ADB1 (b_port[1]), .ADB0 (b_port[0]),
    .DIB17 (b_in[17]), .DIB16 (b_in[16]), .DIB15 (b_in[15]), .DIB14 (b_in[14]), .DIB13 (b_in[13]),
    .DIB12 (b_in[12]), .DIB11 (b_in[11]), .DIB10 (b_in[10]), .DIB9 (b_in[9]), .DIB8 (b_in[8]),
    .DIB7 (b_in[7]), .DIB6 (b_in[6]), .DIB5 (b_in[5]), .DIB4 (b_in[4]), .DIB3 (b_in[3]),
    .DIB2 (b_in[2]), .DIB1 (b_in[1]), .DIB0 (b_in[0]),
    .DOB17 (b_out[17]), .DOB16 (b_out[16]), .DOB15 (b_out[15]), .DOB14 (b_out[14]), .DOB13 (b_out[13]),
    .DOB12 (b_out[12]), .DOB11 (b_out[11]), .DOB10 (b_out[10]), .DOB9 (b_out[9]), .DOB8 (b_out[8]),
    .DOB7 (b_out[7]), .DOB6 (b_out[6]), .DOB5 (b_out[5]), .DOB4 (b_out[4]), .DOB3 (b_out[3]),
    .DOB2 (b_out[2]), .DOB1 (b_out[1]), .DOB0 (b_out[0])
  );

`else
  // Model the EBR in NORMAL write mode, where a write leaves the read latch as it was
  logic [DATA_BITS-1:0] memory [0:(1<<ADDR_BITS)-1];
  logic [DATA_BITS-1:0] a_latch, b_latch;

  always_ff @(posedge clk) begin
    if (a_enable)
      a_latch <= memory[a_address];
    a_data <= a_latch;
  end

  always_ff @(posedge clk) begin
    if (b_enable) begin
      if (b_write)
        memory[b_address] <= b_write_data;
      else
        b_latch <= memory[b_address];
    end
    b_data <= b_latch;
  end

  // Load the tables from a simulation plusarg so that a testbench starts with full banks
  string folder;
  string name;
  initial begin
    if (INIT_KIND >= 0 && $value$plusargs("tables=%s", folder)) begin
      case (INIT_KIND)
        0: name = $sformatf("%s/wire_%02d_%0d.hex", folder, INIT_INDEX >> 2, INIT_INDEX & 3);
        1: name = $sformatf("%s/strip_%0d.hex", folder, INIT_INDEX);
        default: name = $sformatf("%s/window_%02d.hex", folder, INIT_INDEX);
      endcase
      $readmemh(name, memory);
    end
  end
`endif

endmodule

// Put one LUT between a register and the EBR pins it drives, because the global clock skew
// between tiles (0.42 ns, assumed) is larger than the hold slack of a flip-flop wired straight
// to an EBR input. The keep attribute stops yosys from removing the buffer.
/* verilator lint_off DECLFILENAME */
module sl_hold_buffer #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);
/* verilator lint_on DECLFILENAME */

`ifdef SYNTHESIS
  for (genvar n = 0; n < WIDTH; n++) begin : pin
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(in[n]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(out[n]));
  end
`else
  assign out = in;
`endif

endmodule

`ifdef SYNTHESIS
// Ports of the ECP5 LUT, so that read_slang knows the cell
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule

// Ports of the ECP5 EBR primitive, so that read_slang knows the cell. synth_ecp5 replaces this
// black box with its own cell library.
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A    = "NOREG",
  parameter string REGMODE_B    = "NOREG",
  parameter string RESETMODE    = "SYNC",
  parameter string CSDECODE_A   = "0b000",
  parameter string CSDECODE_B   = "0b000",
  parameter string WRITEMODE_A  = "NORMAL",
  parameter string WRITEMODE_B  = "NORMAL",
  parameter string GSR          = "ENABLED"
) (
  input  logic CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
  input  logic DIA3, DIA2, DIA1, DIA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
  output logic DOA3, DOA2, DOA1, DOA0,
  input  logic CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
  input  logic DIB3, DIB2, DIB1, DIB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
  output logic DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
