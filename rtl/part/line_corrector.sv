// Line corrector and status

module line_corrector (
  input  logic         mode,
  input  logic         full_zero,
  input  logic         full_uncorrectable,
  input  logic [9:0]   full_device,
  input  logic [63:0]  full_error,
  input  logic [3:0]   sector_zero,
  input  logic [3:0]   sector_uncorrectable,
  input  logic [63:0]  sector_byte,
  input  logic [15:0]  sector_check_byte,
  input  logic [31:0]  sector_error,
  input  logic         full_poison_match,
  input  logic [3:0]   sector_poison_match,
  output logic [511:0] data_xor,
  output logic [1:0]   status,
  output logic         mismatch,
  output logic         used_mode,
  output logic [3:0]   sector_bad,
  output logic [6:0]   position,
  output logic         report
);

  localparam logic [1:0] CLEAN = 2'b00;
  localparam logic [1:0] CORRECTED = 2'b01;
  localparam logic [1:0] UNCORRECTABLE = 2'b10;
  localparam logic [6:0] NO_POSITION = 7'd127;

  logic all_sectors_zero;
  logic any_sector_bad;
  logic own_zero;
  logic own_bad;
  logic other_zero;
  logic other_bad;
  logic poison;
  logic other_clean;
  logic other_fix;
  logic full_apply;
  logic sector_apply;
  logic [6:0] full_position;
  logic [6:0] sector_position;
  logic [3:0] sector_fixed;

  // Summarize both codes in terms of the region's code and the other one
  assign all_sectors_zero = &sector_zero;
  assign any_sector_bad = |sector_uncorrectable;
  assign own_zero = mode ? all_sectors_zero : full_zero;
  assign own_bad = mode ? any_sector_bad : full_uncorrectable;
  assign other_zero = mode ? full_zero : all_sectors_zero;
  assign other_bad = mode ? full_uncorrectable : any_sector_bad;

  // Take poison in the region's code as final
  // Poison never matches a correctable pattern, so it always reaches the fall-back, which must not see it.
  assign poison = mode ? (|sector_poison_match) : full_poison_match;

  // Choose the code that decodes the line
  // The other code takes over when its syndrome is zero (a line written before the mode change) or when only it
  // can correct the line. Either way a merge rewrites the whole line in the region's code.
  assign other_clean = !own_zero && other_zero && !poison;
  assign other_fix = own_bad && !other_bad && !other_zero && !poison;
  assign mismatch = other_clean || other_fix;
  assign used_mode = mode ^ other_fix;

  // Gate corrections
  // Correct every correctable sector even when another sector is uncorrectable, because a merge would otherwise
  // store the bad byte under fresh checks.
  // The decoder leaves full_device and sector_byte zero where nothing is correctable, so only the choice of code
  // is gated here.
  assign full_apply = mode ? other_fix : !other_clean;
  assign sector_apply = mode ? !other_clean && !other_fix : other_fix;

  // Build the data mask, byte 16s + 2d + h on device d at symbol byte 2s + h
  for (genvar index = 0; index < 64; index++) begin : g_byte
    localparam int SECTOR = index / 16;
    localparam int DEVICE = (index % 16) / 2;
    localparam int SYMBOL_BYTE = 2 * SECTOR + index % 2;
    logic [7:0] full_part;
    logic [7:0] sector_part;
    assign full_part = full_error[8*SYMBOL_BYTE +: 8] & {8{full_device[DEVICE] && full_apply}};
    assign sector_part = sector_error[8*SECTOR +: 8] & {8{sector_byte[index] && sector_apply}};
    assign data_xor[8*index +: 8] = full_part | sector_part;
  end

  // Classify the line
  always_comb begin
    if (own_zero || other_clean) begin
      status = CLEAN;
    end else if (own_bad && !other_fix) begin
      status = UNCORRECTABLE;
    end else begin
      status = CORRECTED;
    end
  end

  // Encode the corrected device
  always_comb begin
    full_position = '0;
    for (int device = 0; device < 10; device++) begin
      if (full_device[device]) begin
        full_position = full_position | 7'(device);
      end
    end
  end

  // Encode the lowest corrected sector, data byte 16s + j or check byte 64 + 4s + c
  for (genvar sector = 0; sector < 4; sector++) begin : g_fixed
    assign sector_fixed[sector] = (|sector_byte[16*sector +: 16]) || (|sector_check_byte[4*sector +: 4]);
  end

  always_comb begin
    sector_position = '0;
    for (int sector = 3; sector >= 0; sector--) begin
      if (sector_fixed[sector]) begin
        sector_position = '0;
        for (int index = 0; index < 16; index++) begin
          if (sector_byte[16*sector + index]) begin
            sector_position = sector_position | 7'(16*sector + index);
          end
        end
        for (int check = 0; check < 4; check++) begin
          if (sector_check_byte[4*sector + check]) begin
            sector_position = sector_position | 7'(64 + 4*sector + check);
          end
        end
      end
    end
  end

  // Report in the code that was used
  assign sector_bad = sector_uncorrectable & {4{mode && status == UNCORRECTABLE}};
  assign report = status != CLEAN;

  always_comb begin
    if (status == UNCORRECTABLE) begin
      position = NO_POSITION;
    end else if (status == CLEAN) begin
      position = '0;
    end else if (used_mode) begin
      position = sector_position;
    end else begin
      position = full_position;
    end
  end

endmodule
