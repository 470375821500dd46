// Pattern RAM address driven straight by a flip-flop
module ebr_straight_driver (
  input  logic        clock,
  input  logic [9:0]  address,
  output logic [17:0] wire_data,
  output logic [17:0] strip_data,
  output logic [17:0] merge_data
);
  logic [9:0] address_held;

  always_ff @(posedge clock) address_held <= address;

  sl_wire_matcher_straight  wire_unit  (.clock, .address(address_held), .data(wire_data));
  sl_strip_matcher_buffered strip_unit (.clock, .address(address_held), .data(strip_data));
  sl_merge_buffered         merge_unit (.clock, .address(address_held), .data(merge_data));
endmodule

// Carry the unit names of the check, so that it counts these RAMs as pattern and window RAMs
module sl_wire_matcher_straight (
  input  logic        clock,
  input  logic [9:0]  address,
  output logic [17:0] data
);
  ebr_straight_ram ram (.clock, .address, .data);
endmodule

module sl_strip_matcher_buffered (
  input  logic        clock,
  input  logic [9:0]  address,
  output logic [17:0] data
);
  logic [9:0] buffered;

  for (genvar n = 0; n < 10; n++) begin : pin
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(address[n]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(buffered[n]));
  end

  ebr_straight_ram ram (.clock, .address(buffered), .data);
endmodule

module sl_merge_buffered (
  input  logic        clock,
  input  logic [9:0]  address,
  output logic [17:0] data
);
  logic [9:0] buffered;

  for (genvar n = 0; n < 10; n++) begin : pin
    (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(address[n]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(buffered[n]));
  end

  ebr_straight_ram ram (.clock, .address(buffered), .data);
endmodule

// One port of a 1K x 18 EBR, read only
module ebr_straight_ram (
  input  logic        clock,
  input  logic [9:0]  address,
  output logic [17:0] data
);
  DP16KD ram (
    .CLKA(clock), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b0), .RSTA(1'b0),
    .ADA13(address[9]), .ADA12(address[8]), .ADA11(address[7]), .ADA10(address[6]), .ADA9(address[5]),
    .ADA8(address[4]), .ADA7(address[3]), .ADA6(address[2]), .ADA5(address[1]), .ADA4(address[0]),
    .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1), .ADA0(1'b1),
    .DOA17(data[17]), .DOA16(data[16]), .DOA15(data[15]), .DOA14(data[14]), .DOA13(data[13]), .DOA12(data[12]),
    .DOA11(data[11]), .DOA10(data[10]), .DOA9(data[9]), .DOA8(data[8]), .DOA7(data[7]), .DOA6(data[6]),
    .DOA5(data[5]), .DOA4(data[4]), .DOA3(data[3]), .DOA2(data[2]), .DOA1(data[1]), .DOA0(data[0])
  );
endmodule

// The ECP5 cell libraries of yosys declare neither primitive to read_slang, so the ports used here are declared
(* blackbox *)
module LUT4 #(parameter logic [15:0] INIT = 16'h0000) (input logic A, B, C, D, output logic Z);
endmodule

(* blackbox *)
module DP16KD (
  input  logic CLKA, CEA, OCEA, WEA, RSTA,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
  output logic DOA5, DOA4, DOA3, DOA2, DOA1, DOA0
);
endmodule
