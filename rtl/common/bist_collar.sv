// Memory BIST collar

module bist_collar #(
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clear,
  input  logic [1:0]              op,
  input  logic [7:0]              address,
  input  logic [63:0]             expected,
  input  logic [63:0]             read_data,
  output logic                    write,
  output logic                    read,
  output logic [ADDRESS_BITS-1:0] macro_address,
  output logic                    fail
);

  logic in_range;
  logic compare_q;

  // Decode the operation for this macro
  assign in_range = (DEPTH > 64) || (address[7:6] == 2'b00);

  // Register it beside the macro
  // The operation arrives straight from the partition's BIST port, so each macro's write, read and
  // address selects start at a local flop instead of one register shared across the partition.
  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      write <= in_range && (op == 2'b01);
      read <= in_range && (op == 2'b10);
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= address[ADDRESS_BITS-1:0];
  end

  // Compare one cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= read;
    end
  end

  // Hold a mismatch until the next run
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fail <= 1'b0;
    end else if (compare_q && (read_data != expected)) begin
      fail <= 1'b1;
    end
  end

endmodule
