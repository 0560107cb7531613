// ECC code constants and line wiring

package ecc_code_pkg;

  // Field polynomials, leading term omitted
  localparam logic [63:0] FULL_POLY = 64'h0000_0000_0000_001B;
  localparam logic [7:0] SECTOR_POLY = 8'h1D;

  // Poison patterns
  localparam logic [63:0] E64 = 64'h70EB_9A0A_9626_3AE6;
  localparam logic [7:0] E8 = 8'hA5;

  // Sector code coset, the first 128 bits of the fraction of pi, byte 4s + c on check byte c of sector s
  localparam logic [127:0] SECTOR_COSET = 128'h243F_6A88_85A3_08D3_1319_8A2E_0370_7344;

  // Multiply by alpha in GF(2^64)
  function automatic logic [63:0] full_times_alpha(input logic [63:0] value);
    full_times_alpha = {value[62:0], 1'b0} ^ (value[63] ? FULL_POLY : 64'h0);
  endfunction

  // Multiply by alpha^power in GF(2^64)
  function automatic logic [63:0] full_alpha_power(input int power, input logic [63:0] value);
    full_alpha_power = value;
    for (int step = 0; step < power; step++) begin
      full_alpha_power = full_times_alpha(full_alpha_power);
    end
  endfunction

  // Select the input bits that feed output bit row of a product by alpha^power
  function automatic logic [63:0] full_row(input int power, input int row);
    logic [63:0] column;
    full_row = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      column = full_alpha_power(power, 64'h1 << bit_index);
      full_row[bit_index] = |(column & (64'h1 << row));
    end
  endfunction

  // Multiply by beta in GF(2^8)
  function automatic logic [7:0] sector_times_beta(input logic [7:0] value);
    sector_times_beta = {value[6:0], 1'b0} ^ (value[7] ? SECTOR_POLY : 8'h0);
  endfunction

  // Multiply by beta^power in GF(2^8)
  function automatic logic [7:0] sector_beta_power(input int power, input logic [7:0] value);
    sector_beta_power = value;
    for (int step = 0; step < power; step++) begin
      sector_beta_power = sector_times_beta(sector_beta_power);
    end
  endfunction

  // Select the input bits that feed output bit row of a product by beta^power
  function automatic logic [7:0] sector_row(input int power, input int row);
    logic [7:0] column;
    sector_row = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      column = sector_beta_power(power, 8'h1 << bit_index);
      sector_row[bit_index] = |(column & (8'h1 << row));
    end
  endfunction

  // Gather data device symbol from scheduler bytes
  // Byte m of a data device symbol is scheduler byte 16*(m/2) + 2*device + m%2.
  function automatic logic [63:0] data_symbol(input logic [511:0] data, input int device);
    for (int m = 0; m < 8; m++) begin
      data_symbol[8*m +: 8] = data[8*(16*(m/2) + 2*device + m%2) +: 8];
    end
  endfunction

  // Split check bits into the two check symbols
  function automatic logic [63:0] check_symbol(input logic [127:0] checks, input int device);
    for (int beat = 0; beat < 16; beat++) begin
      check_symbol[4*beat +: 4] = checks[8*beat + 4*(device - 8) +: 4];
    end
  endfunction

  // Join the two check symbols into check bits
  function automatic logic [127:0] join_symbols(input logic [63:0] parity, input logic [63:0] weighted);
    for (int beat = 0; beat < 16; beat++) begin
      join_symbols[8*beat +: 4] = parity[4*beat +: 4];
      join_symbols[8*beat + 4 +: 4] = weighted[4*beat +: 4];
    end
  endfunction

  // Locate check byte c of sector s in the check bits
  // Its low nibble sits in beat 4s + 2(c%2), its high nibble one beat later, on device 8 + c/2.
  function automatic int sector_nibble(input int sector, input int check, input int nibble);
    sector_nibble = 8*(4*sector + 2*(check%2) + nibble) + 4*(check/2);
  endfunction

  // Pick check byte c of sector s
  function automatic logic [7:0] check_byte(input logic [127:0] checks, input int sector, input int check);
    check_byte[3:0] = checks[sector_nibble(sector, check, 0) +: 4];
    check_byte[7:4] = checks[sector_nibble(sector, check, 1) +: 4];
  endfunction

  // Place sixteen check bytes, byte 4s + c for check c of sector s
  // Index the bytes as one flat vector, because Icarus rejects variable indices of a packed array in a constant function.
  function automatic logic [127:0] join_check_bytes(input logic [127:0] bytes);
    for (int sector = 0; sector < 4; sector++) begin
      for (int check = 0; check < 4; check++) begin
        join_check_bytes[sector_nibble(sector, check, 0) +: 4] = bytes[8*(4*sector + check) +: 4];
        join_check_bytes[sector_nibble(sector, check, 1) +: 4] = bytes[8*(4*sector + check) + 4 +: 4];
      end
    end
  endfunction

  // Build full-line poison
  function automatic logic [127:0] make_full_poison();
    make_full_poison = join_symbols(E64, full_alpha_power(8, E64));
  endfunction

  // Build sector poison for all four sectors
  function automatic logic [127:0] make_sector_poison();
    logic [127:0] bytes;
    for (int sector = 0; sector < 4; sector++) begin
      for (int check = 0; check < 4; check++) begin
        bytes[8*(4*sector + check) +: 8] = sector_beta_power(16*check, E8);
      end
    end
    make_sector_poison = join_check_bytes(bytes);
  endfunction

  // Poison check bits
  // Sector s owns check bits [32s +: 32], so one sector's poison is a 32-bit slice of SECTOR_POISON.
  localparam logic [127:0] FULL_POISON = make_full_poison();
  localparam logic [127:0] SECTOR_POISON = make_sector_poison();
  localparam logic [127:0] SECTOR_COSET_CHECKS = join_check_bytes(SECTOR_COSET);

  // Extract data from a line in beat order
  // Scheduler byte 16s + 2d + h sits on device d, low nibble in beat 4s + 2h.
  function automatic logic [511:0] line_data(input logic [639:0] line);
    for (int index = 0; index < 64; index++) begin
      line_data[8*index +: 4] = line[40*(4*(index/16) + 2*(index%2)) + 4*((index%16)/2) +: 4];
      line_data[8*index + 4 +: 4] = line[40*(4*(index/16) + 2*(index%2) + 1) + 4*((index%16)/2) +: 4];
    end
  endfunction

  // Extract check bits from a line in beat order
  function automatic logic [127:0] line_checks(input logic [639:0] line);
    for (int beat = 0; beat < 16; beat++) begin
      line_checks[8*beat +: 8] = line[40*beat + 32 +: 8];
    end
  endfunction

  // Assemble a line in beat order
  function automatic logic [639:0] make_line(input logic [511:0] data, input logic [127:0] checks);
    for (int index = 0; index < 64; index++) begin
      make_line[40*(4*(index/16) + 2*(index%2)) + 4*((index%16)/2) +: 4] = data[8*index +: 4];
      make_line[40*(4*(index/16) + 2*(index%2) + 1) + 4*((index%16)/2) +: 4] = data[8*index + 4 +: 4];
    end
    for (int beat = 0; beat < 16; beat++) begin
      make_line[40*beat + 32 +: 8] = checks[8*beat +: 8];
    end
  endfunction

endpackage
