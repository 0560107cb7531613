// Bench model of the line codes

package bench_code_pkg;

  typedef logic [639:0] line_t;
  typedef logic [511:0] data_t;
  typedef logic [63:0] mask_t;

  localparam logic [63:0] POISON_FULL = 64'h70EB_9A0A_9626_3AE6;
  localparam logic [7:0] POISON_SECTOR = 8'hA5;

  // Tabulated poison values, checked against the bench's own field arithmetic
  localparam logic [63:0] POISON_FULL_Q = 64'hEB9A_0A96_263A_E210;
  localparam logic [31:0] POISON_SECTOR_CHECKS = 32'hCBAC_DDA5;

  // Coset constant of the sector code. Byte 4s+c goes into check byte c of sector s.
  localparam logic [127:0] SECTOR_COSET = 128'h243F_6A88_85A3_08D3_1319_8A2E_0370_7344;

  localparam logic [1:0] STATUS_CLEAN = 2'b00;
  localparam logic [1:0] STATUS_CORRECTED = 2'b01;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'b10;
  localparam logic [6:0] POSITION_UNCORRECTABLE = 7'd127;

  // The code field is the code that decoded the line, and so the report's mode. Step is the
  // rule of the decode order that gave the result (1 to 5).
  typedef struct {
    logic [1:0] status;
    logic mismatch;
    logic other_code;
    logic code;
    logic poisoned;
    int step;
    logic [3:0] sector_bad;
    logic [3:0] sector_zero;
    logic [6:0] position;
    data_t data;
    data_t raw;
  } decode_t;

  // Multiply by a in GF(2^64), x^64 + x^4 + x^3 + x + 1
  function automatic logic [63:0] times_a(logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? 64'h1B : 64'h0);
  endfunction

  function automatic logic [63:0] times_a_power(logic [63:0] value, int power);
    logic [63:0] result;
    result = value;
    for (int i = 0; i < power; i++)
      result = times_a(result);
    return result;
  endfunction

  // Multiply by b in GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] times_b(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] times_b_power(logic [7:0] value, int power);
    logic [7:0] result;
    result = value;
    for (int i = 0; i < power % 255; i++)
      result = times_b(result);
    return result;
  endfunction

  // Move device symbols in and out of a line
  function automatic logic [63:0] get_symbol(line_t line, int device);
    logic [63:0] symbol;
    for (int beat = 0; beat < 16; beat++)
      symbol[4*beat +: 4] = line[40*beat + 4*device +: 4];
    return symbol;
  endfunction

  function automatic line_t put_symbol(line_t line, int device, logic [63:0] symbol);
    line_t result;
    result = line;
    for (int beat = 0; beat < 16; beat++)
      result[40*beat + 4*device +: 4] = symbol[4*beat +: 4];
    return result;
  endfunction

  // Scheduler byte 16s+2d+h is byte 2s+h of device d's symbol
  function automatic logic [63:0] data_symbol(data_t data, int device);
    logic [63:0] symbol;
    for (int sector = 0; sector < 4; sector++)
      for (int half = 0; half < 2; half++)
        symbol[8*(2*sector + half) +: 8] = data[8*(16*sector + 2*device + half) +: 8];
    return symbol;
  endfunction

  function automatic data_t line_data(line_t line);
    data_t data;
    logic [63:0] symbol;
    for (int device = 0; device < 8; device++) begin
      symbol = get_symbol(line, device);
      for (int sector = 0; sector < 4; sector++)
        for (int half = 0; half < 2; half++)
          data[8*(16*sector + 2*device + half) +: 8] = symbol[8*(2*sector + half) +: 8];
    end
    return data;
  endfunction

  function automatic line_t join_line(data_t data, logic [63:0] device8, logic [63:0] device9);
    line_t line;
    line = '0;
    for (int device = 0; device < 8; device++)
      line = put_symbol(line, device, data_symbol(data, device));
    line = put_symbol(line, 8, device8);
    line = put_symbol(line, 9, device9);
    return line;
  endfunction

  // Compute full-line checks P and Q
  function automatic logic [127:0] full_checks(data_t data);
    logic [63:0] parity;
    logic [63:0] weighted;
    logic [63:0] symbol;
    parity = '0;
    weighted = '0;
    for (int device = 7; device >= 0; device--) begin
      symbol = data_symbol(data, device);
      parity ^= symbol;
      weighted = times_a(weighted) ^ symbol;
    end
    return {weighted, parity};
  endfunction

  // Compute sector checks, byte c at [8c +: 8], coset constant included
  function automatic logic [31:0] sector_checks(data_t data, int sector);
    logic [31:0] checks;
    logic [7:0] sum;
    for (int row = 0; row < 4; row++) begin
      sum = '0;
      for (int j = 15; j >= 0; j--)
        sum = times_b_power(sum, row) ^ data[8*(16*sector + j) +: 8];
      checks[8*row +: 8] = sum ^ SECTOR_COSET[8*(4*sector + row) +: 8];
    end
    return checks;
  endfunction

  // Syndrome of one sector that sector poison alone gives
  function automatic logic [31:0] sector_poison_syndrome();
    logic [31:0] syndrome;
    for (int row = 0; row < 4; row++)
      syndrome[8*row +: 8] = times_b_power(POISON_SECTOR, 16 * row);
    return syndrome;
  endfunction

  // Check byte c of sector s: device 8 + c/2, symbol byte 2s + c%2
  function automatic logic [31:0] received_sector_checks(line_t line, int sector);
    logic [63:0] device8;
    logic [63:0] device9;
    device8 = get_symbol(line, 8);
    device9 = get_symbol(line, 9);
    return {device9[16*sector +: 16], device8[16*sector +: 16]};
  endfunction

  function automatic line_t with_sector_checks(line_t line, int sector, logic [31:0] checks);
    logic [63:0] device8;
    logic [63:0] device9;
    device8 = get_symbol(line, 8);
    device9 = get_symbol(line, 9);
    device8[16*sector +: 16] = checks[15:0];
    device9[16*sector +: 16] = checks[31:16];
    return put_symbol(put_symbol(line, 8, device8), 9, device9);
  endfunction

  // Syndrome of one sector of a stored line, byte c at [8c +: 8]
  function automatic logic [31:0] sector_syndrome(line_t line, int sector);
    return received_sector_checks(line, sector) ^ sector_checks(line_data(line), sector);
  endfunction

  function automatic line_t encode_full(data_t data);
    logic [127:0] checks;
    checks = full_checks(data);
    return join_line(data, checks[63:0], checks[127:64]);
  endfunction

  function automatic line_t encode_sector(data_t data);
    line_t line;
    line = join_line(data, '0, '0);
    for (int sector = 0; sector < 4; sector++)
      line = with_sector_checks(line, sector, sector_checks(data, sector));
    return line;
  endfunction

  function automatic line_t encode_line(data_t data, logic sector_mode);
    return sector_mode ? encode_sector(data) : encode_full(data);
  endfunction

  function automatic line_t poison_full(line_t line);
    line_t result;
    result = put_symbol(line, 8, get_symbol(line, 8) ^ POISON_FULL);
    return put_symbol(result, 9, get_symbol(result, 9) ^ times_a_power(POISON_FULL, 8));
  endfunction

  function automatic line_t poison_sector(line_t line, int sector);
    logic [31:0] checks;
    checks = received_sector_checks(line, sector);
    for (int row = 0; row < 4; row++)
      checks[8*row +: 8] ^= times_b_power(POISON_SECTOR, 16 * row);
    return with_sector_checks(line, sector, checks);
  endfunction

  // Decode one sector
  function automatic void decode_sector(data_t data, logic [31:0] syndrome, int sector,
                                        output logic [1:0] status, output logic [6:0] position,
                                        output logic [7:0] fix, output int byte_index);
    logic [7:0] first;
    logic [7:0] row1;
    logic [7:0] row2;
    logic [7:0] row3;
    int nonzero;
    status = STATUS_CLEAN;
    position = POSITION_UNCORRECTABLE;
    fix = '0;
    byte_index = -1;
    if (syndrome == '0)
      return;

    // Try each data byte
    first = syndrome[7:0];
    if (first != '0) begin
      row1 = first;
      row2 = first;
      row3 = first;
      for (int j = 0; j < 16; j++) begin
        if (row1 == syndrome[15:8] && row2 == syndrome[23:16] && row3 == syndrome[31:24]) begin
          status = STATUS_CORRECTED;
          position = 7'(16 * sector + j);
          fix = first;
          byte_index = 16 * sector + j;
          return;
        end
        row1 = times_b_power(row1, 1);
        row2 = times_b_power(row2, 2);
        row3 = times_b_power(row3, 3);
      end
    end

    // Try each check byte
    nonzero = 0;
    for (int row = 0; row < 4; row++)
      if (syndrome[8*row +: 8] != '0) begin
        nonzero++;
        position = 7'(64 + 4 * sector + row);
      end
    if (nonzero == 1) begin
      status = STATUS_CORRECTED;
      return;
    end

    status = STATUS_UNCORRECTABLE;
    position = POSITION_UNCORRECTABLE;
  endfunction

  function automatic decode_t clean_decode(data_t data, logic code);
    decode_t result;
    result.raw = data;
    result.data = data;
    result.mismatch = 1'b0;
    result.other_code = 1'b0;
    result.code = code;
    result.poisoned = 1'b0;
    result.step = 1;
    result.sector_bad = '0;
    result.sector_zero = '0;
    result.status = STATUS_CLEAN;
    result.position = POSITION_UNCORRECTABLE;
    return result;
  endfunction

  // Decode in the full-line code
  function automatic decode_t decode_full(data_t data, logic [63:0] syndrome_p, logic [63:0] syndrome_q);
    decode_t result;
    logic [63:0] shifted;
    logic [63:0] symbol;
    int full_device;
    result = clean_decode(data, 1'b0);
    if (syndrome_p == '0 && syndrome_q == '0)
      return result;
    result.status = STATUS_CORRECTED;
    if (syndrome_q == '0) begin
      result.position = 7'd8;
      return result;
    end
    if (syndrome_p == '0) begin
      result.position = 7'd9;
      return result;
    end
    full_device = -1;
    shifted = syndrome_p;
    for (int device = 0; device < 8; device++) begin
      if (shifted == syndrome_q)
        full_device = device;
      shifted = times_a(shifted);
    end
    if (full_device < 0) begin
      result.status = STATUS_UNCORRECTABLE;
      result.position = POSITION_UNCORRECTABLE;
      return result;
    end
    result.position = 7'(full_device);
    symbol = data_symbol(data, full_device) ^ syndrome_p;
    for (int sector = 0; sector < 4; sector++)
      for (int half = 0; half < 2; half++)
        result.data[8*(16*sector + 2*full_device + half) +: 8] = symbol[8*(2*sector + half) +: 8];
    return result;
  endfunction

  // Decode in the sector code, sector s syndrome at [32s +: 32]
  function automatic decode_t decode_sectors(data_t data, logic [127:0] syndromes);
    decode_t result;
    logic [1:0] sector_status;
    logic [6:0] sector_position;
    logic [7:0] fix;
    int byte_index;
    result = clean_decode(data, 1'b1);

    // Go from the top, so the lowest corrected sector sets the position
    for (int sector = 3; sector >= 0; sector--) begin
      decode_sector(data, syndromes[32*sector +: 32], sector, sector_status, sector_position, fix, byte_index);
      if (sector_status == STATUS_UNCORRECTABLE)
        result.sector_bad[sector] = 1'b1;
      if (sector_status == STATUS_CORRECTED) begin
        result.position = sector_position;
        if (result.status == STATUS_CLEAN)
          result.status = STATUS_CORRECTED;
        if (byte_index >= 0)
          result.data[8*byte_index +: 8] ^= fix;
      end
    end
    if (result.sector_bad != '0) begin
      result.status = STATUS_UNCORRECTABLE;
      result.position = POSITION_UNCORRECTABLE;
    end
    return result;
  endfunction

  // Decode in the region's code, falling back to the other code by the five steps of the
  // decode order. Poison of the region's own code closes both fall-backs.
  function automatic decode_t decode_line(line_t line, logic sector_mode);
    decode_t own;
    decode_t other;
    data_t data;
    logic [127:0] checks;
    logic [63:0] syndrome_p;
    logic [63:0] syndrome_q;
    logic [127:0] syndromes;
    logic poisoned;
    logic other_zero;

    // Form syndromes of both codes
    data = line_data(line);
    checks = full_checks(data);
    syndrome_p = get_symbol(line, 8) ^ checks[63:0];
    syndrome_q = get_symbol(line, 9) ^ checks[127:64];
    for (int sector = 0; sector < 4; sector++)
      syndromes[32*sector +: 32] = received_sector_checks(line, sector) ^ sector_checks(data, sector);

    // Match the region's own poison exactly. A sector match counts only when the full-line syndrome is
    // not zero, because a clean full-line line shows the sector pattern with a chance of about 2^-30.
    poisoned = 1'b0;
    if (sector_mode) begin
      for (int sector = 0; sector < 4; sector++)
        if (syndromes[32*sector +: 32] == sector_poison_syndrome() && (syndrome_p != '0 || syndrome_q != '0))
          poisoned = 1'b1;
    end else begin
      poisoned = syndrome_p == POISON_FULL && syndrome_q == times_a_power(POISON_FULL, 8);
    end

    // Step 1, zero in the region's code
    own = sector_mode ? decode_sectors(data, syndromes) : decode_full(data, syndrome_p, syndrome_q);
    own.poisoned = poisoned;
    for (int sector = 0; sector < 4; sector++)
      own.sector_zero[sector] = syndromes[32*sector +: 32] == '0;
    if (own.status == STATUS_CLEAN)
      return own;

    // Step 2, zero in the other code
    other_zero = sector_mode ? (syndrome_p == '0 && syndrome_q == '0) : (syndromes == '0);
    if (other_zero && !poisoned) begin
      other = clean_decode(data, !sector_mode);
      other.sector_zero = own.sector_zero;
      other.mismatch = 1'b1;
      other.other_code = 1'b1;
      other.step = 2;
      return other;
    end

    // Step 3, correctable in the region's code
    if (own.status == STATUS_CORRECTED) begin
      own.step = 3;
      return own;
    end

    // Step 4, correctable in the other code
    if (!poisoned) begin
      other = sector_mode ? decode_full(data, syndrome_p, syndrome_q) : decode_sectors(data, syndromes);
      if (other.status == STATUS_CORRECTED) begin
        other.sector_zero = own.sector_zero;
        other.other_code = 1'b1;
        other.step = 4;
        return other;
      end
    end

    // Step 5, uncorrectable in the region's code
    own.step = 5;
    return own;
  endfunction

  // Turn written sectors into a beat mask, 1 for beats not written
  function automatic logic [15:0] sector_beat_mask(logic [3:0] written);
    logic [15:0] beats;
    for (int sector = 0; sector < 4; sector++)
      beats[4*sector +: 4] = written[sector] ? 4'b0000 : 4'b1111;
    return beats;
  endfunction

  function automatic line_t merge_beats(line_t old_line, line_t new_line, logic [15:0] beat_mask);
    line_t result;
    result = old_line;
    for (int beat = 0; beat < 16; beat++)
      if (!beat_mask[beat])
        result[40*beat +: 40] = new_line[40*beat +: 40];
    return result;
  endfunction

  function automatic data_t merge_bytes(data_t old_data, data_t new_data, mask_t mask);
    data_t result;
    for (int i = 0; i < 64; i++)
      result[8*i +: 8] = mask[i] ? new_data[8*i +: 8] : old_data[8*i +: 8];
    return result;
  endfunction

  // Build error patterns
  function automatic line_t device_error(int device, logic [63:0] pattern);
    return put_symbol('0, device, pattern);
  endfunction

  // Byte n of the line: data bytes 0..63, then check byte c of sector s at 64 + 4s + c
  function automatic line_t byte_error(int index, logic [7:0] pattern);
    logic [63:0] symbol;
    int device;
    int slot;
    if (index < 64) begin
      device = (index % 16) / 2;
      slot = 2 * (index / 16) + index % 2;
    end else begin
      device = 8 + ((index - 64) % 4) / 2;
      slot = 2 * ((index - 64) / 4) + (index - 64) % 2;
    end
    symbol = '0;
    symbol[8*slot +: 8] = pattern;
    return put_symbol('0, device, symbol);
  endfunction

endpackage
