// Simulation models of the ECP5 single-rate DDR and delay cells

module IDDRX1F #(parameter GSR = "ENABLED") (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  logic rise, fall;

  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;

  // present both samples on the next rising edge
  always @(posedge SCLK)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
endmodule

module ODDRX1F #(parameter GSR = "ENABLED") (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first, second;

  always @(posedge SCLK)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;
endmodule

// Fixed delay line, 25 ps a tap
// Every edge is forwarded with the full delay, as a transport delay, and a tap of 0 is a wire.
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAP_PS = 25;

  initial
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127)
      $display("%m: DEL_MODE %s DEL_VALUE %0d is not modelled", DEL_MODE, DEL_VALUE);

  if (DEL_VALUE == 0) begin : wire_through
    assign Z = A;
  end else begin : transport
`ifdef __ICARUS__
    always @(posedge A or negedge A)
      Z <= #(DEL_VALUE * TAP_PS) A;
`else
    always @(posedge A or negedge A) begin
      automatic logic value = A;
      fork
        begin
          #(DEL_VALUE * TAP_PS);
          Z = value;
        end
      join_none
    end
`endif
  end
endmodule
