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
  output logic [511:0] data_xor,
  output logic [1:0]   status,
  output logic         mismatch,
  output logic [3:0]   sector_bad,
  output logic [6:0]   position,
  output logic         report
);

  localparam logic [1:0] CLEAN = 2'b00;
  localparam logic [1:0] CORRECTED = 2'b01;
  localparam logic [1:0] UNCORRECTABLE = 2'b10;
  localparam logic [6:0] NO_POSITION = 7'd127;

  logic all_sectors_zero;
  logic full_mismatch;
  logic sector_mismatch;
  logic any_sector_bad;
  logic full_apply;
  logic sector_apply;
  logic [1:0] full_status;
  logic [1:0] sector_status;
  logic [6:0] full_position;
  logic [6:0] sector_position;
  logic [3:0] sector_fixed;

  // Apply the mode-mismatch rule
  assign all_sectors_zero = &sector_zero;
  assign full_mismatch = !full_zero && all_sectors_zero;
  assign sector_mismatch = full_zero && !all_sectors_zero;
  assign any_sector_bad = |sector_uncorrectable;

  // Gate corrections
  // Correct every correctable sector even when another sector is uncorrectable, because a merge would otherwise store the bad byte under fresh checks.
  assign full_apply = !mode && !full_mismatch;
  assign sector_apply = mode && !sector_mismatch;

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

  // Classify the line in full-line mode
  always_comb begin
    if (full_zero || full_mismatch) begin
      full_status = CLEAN;
    end else if (full_uncorrectable) begin
      full_status = UNCORRECTABLE;
    end else begin
      full_status = CORRECTED;
    end
  end

  // Classify the line in sector mode
  always_comb begin
    if (all_sectors_zero || sector_mismatch) begin
      sector_status = CLEAN;
    end else if (any_sector_bad) begin
      sector_status = UNCORRECTABLE;
    end else begin
      sector_status = CORRECTED;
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

  // Select the region's mode
  assign status = mode ? sector_status : full_status;
  assign mismatch = mode ? sector_mismatch : full_mismatch;
  assign sector_bad = sector_uncorrectable & {4{mode && !sector_mismatch}};
  assign report = status != CLEAN;

  always_comb begin
    if (status == UNCORRECTABLE) begin
      position = NO_POSITION;
    end else if (status == CLEAN) begin
      position = '0;
    end else if (mode) begin
      position = sector_position;
    end else begin
      position = full_position;
    end
  end

endmodule
