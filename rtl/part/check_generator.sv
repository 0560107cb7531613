// Check generator for both codes

module check_generator
  import ecc_code_pkg::*;
(
  input  logic [511:0] data,
  output logic [127:0] full_check,
  output logic [127:0] sector_check,
  output logic [127:0] full_poison,
  output logic [127:0] sector_poison
);

  logic [7:0][63:0] symbol;
  logic [7:0][63:0] weighted;
  logic [63:0] parity;
  logic [63:0] weighted_sum;
  logic [3:0][15:0][7:0] data_bytes;
  logic [15:0][7:0] check_bytes;

  // Gather device symbols
  for (genvar device = 0; device < 8; device++) begin : g_symbol
    assign symbol[device] = data_symbol(data, device);
  end

  // Form P as the plain sum of the data symbols
  always_comb begin
    parity = '0;
    for (int device = 0; device < 8; device++) begin
      parity = parity ^ symbol[device];
    end
  end

  // Weight symbol d by alpha^d
  for (genvar device = 0; device < 8; device++) begin : g_weight
    for (genvar row = 0; row < 64; row++) begin : g_row
      localparam logic [63:0] ROW_MASK = full_row(device, row);
      assign weighted[device][row] = ^(symbol[device] & ROW_MASK);
    end
  end

  // Form Q as the sum of the weighted symbols
  always_comb begin
    weighted_sum = '0;
    for (int device = 0; device < 8; device++) begin
      weighted_sum = weighted_sum ^ weighted[device];
    end
  end

  assign full_check = join_symbols(parity, weighted_sum);

  // Form sector checks, byte j weighted by beta^(c*j) in check c
  assign data_bytes = data;

  for (genvar sector = 0; sector < 4; sector++) begin : g_sector
    for (genvar check = 0; check < 4; check++) begin : g_check
      for (genvar row = 0; row < 8; row++) begin : g_row
        logic [15:0] term;
        for (genvar index = 0; index < 16; index++) begin : g_term
          localparam logic [7:0] ROW_MASK = sector_row(check*index, row);
          assign term[index] = ^(data_bytes[sector][index] & ROW_MASK);
        end
        assign check_bytes[4*sector + check][row] = ^term;
      end
    end
  end

  assign sector_check = join_check_bytes(check_bytes) ^ SECTOR_COSET_CHECKS;

  // Drive poison patterns from the package
  assign full_poison = FULL_POISON;
  assign sector_poison = SECTOR_POISON;

endmodule
