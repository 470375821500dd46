// EBR wrapper against its synthesis branch

module tb_dpram;
  localparam int ADDR_BITS = 10;
  localparam int DATA_BITS = 18;

  logic                 clk = 1'b0;
  logic                 a_enable = 1'b0, b_enable = 1'b0, b_write = 1'b0;
  logic [ADDR_BITS-1:0] a_address = '0, b_address = '0;
  logic [DATA_BITS-1:0] b_write_data = '0;
  logic [DATA_BITS-1:0] a_model, b_model, a_cells, b_cells;

  always #5 clk = !clk;

  // behavioural branch and the cells of the synthesis branch, side by side
  sl_dpram #(.ADDR_BITS(ADDR_BITS), .DATA_BITS(DATA_BITS)) model (
    .clk, .a_enable, .a_address, .a_data (a_model),
    .b_enable, .b_write, .b_address, .b_write_data, .b_data (b_model)
  );

  logic [ADDR_BITS-1:0] a_buffered, b_buffered;

  sl_hold_buffer_cells a_buffer (.in (a_address), .out (a_buffered));
  sl_hold_buffer_cells b_buffer (.in (b_address), .out (b_buffered));

  sl_dpram_cells cells (
    .clk, .a_enable, .a_address (a_buffered), .a_data (a_cells),
    .b_enable, .b_write, .b_address (b_buffered), .b_write_data, .b_data (b_cells)
  );

  int errors = 0;
  int checks = 0;
  int seed = 1;
  int cycles = 20000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Fill every address through port B, so that both memories hold the same words
    for (int address = 0; address < (1 << ADDR_BITS); address++) begin
      @(negedge clk);
      b_enable     = 1'b1;
      b_write      = 1'b1;
      b_address    = ADDR_BITS'(address);
      b_write_data = DATA_BITS'($urandom);
    end

    // Drive random reads and writes, and compare both read ports every cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 3) begin
        checks++;
        if (a_model !== a_cells || b_model !== b_cells) begin
          errors++;
          if (errors <= 10)
            $display("dpram: cycle %0d port A %05h against %05h, port B %05h against %05h",
                     cycle, a_cells, a_model, b_cells, b_model);
        end
      end
      a_enable     = $urandom_range(3) != 0;
      a_address    = ADDR_BITS'($urandom);
      b_enable     = $urandom_range(3) != 0;
      b_write      = b_enable && $urandom_range(1) == 0;
      b_address    = ADDR_BITS'($urandom);
      b_write_data = DATA_BITS'($urandom);
    end

    $display("dpram: %0d cycles compared, %0d mismatches", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end
endmodule

// ECP5 LUT, for the buffer cells of the synthesis branch
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule
