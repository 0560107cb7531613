// Write buffer

module write_buffer (
  input  logic         clk,
  input  logic         reset,

  // Free list
  output logic         slot_available,
  output logic [5:0]   free_slot,
  input  logic         slot_allocate,
  input  logic         release_a,
  input  logic [5:0]   release_slot_a,
  input  logic         release_b,
  input  logic [5:0]   release_slot_b,
  output logic [6:0]   slots_in_use,

  // Write port, from the skid buffer or a merged-line write-back
  input  logic         intake_write,
  input  logic         skid_head,
  input  logic [575:0] skid_line_0,
  input  logic [575:0] skid_line_1,
  input  logic         writeback,
  input  logic [5:0]   writeback_slot,
  input  logic [511:0] writeback_data,

  // Read port
  input  logic         read_enable,
  input  logic [5:0]   read_slot,
  output logic [511:0] read_data,
  output logic [63:0]  read_mask,

  // Memory BIST
  input  logic         bist_clear,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_pattern,
  input  logic [63:0]  bist_expected,
  output logic [8:0]   bist_fail
);

  logic [63:0]  free_q;
  logic [63:0]  released;
  logic [63:0]  free_kept;
  logic [63:0]  free_taken;
  logic [63:0]  free_next;
  logic         release_a_q;
  logic [5:0]   release_slot_a_q;
  logic         release_b_q;
  logic [5:0]   release_slot_b_q;
  logic [575:0] macro_read_data;
  logic [575:0] writeback_line;
  logic [5:0]   write_slot;
  logic [8:0]   bist_write;
  logic [8:0]   bist_read;

  function automatic logic [5:0] first_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    logic [2:0] offset;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    group_bits = bits[8*group +: 8];
    offset = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        offset = 3'(b);
      end
    end
    return {group, offset};
  endfunction

  // Register releases to keep the accept path short
  always_ff @(posedge clk) begin
    if (reset) begin
      release_a_q <= 1'b0;
      release_b_q <= 1'b0;
    end else begin
      release_a_q <= release_a;
      release_b_q <= release_b;
    end
  end

  always_ff @(posedge clk) begin
    release_slot_a_q <= release_slot_a;
    release_slot_b_q <= release_slot_b;
  end

  // Update the free list
  always_comb begin
    released = 64'd0;
    if (release_a_q) begin
      released[release_slot_a_q] = 1'b1;
    end
    if (release_b_q) begin
      released[release_slot_b_q] = 1'b1;
    end
    free_kept = free_q | released;
    free_taken = free_kept;
    free_taken[free_slot] = 1'b0;
  end

  assign free_next = slot_allocate ? free_taken : free_kept;

  // Search for both outcomes of the allocation, which is decided late in the cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
      free_slot <= 6'd0;
      slot_available <= 1'b1;
      slots_in_use <= 7'd0;
    end else begin
      free_q <= free_next;
      free_slot <= slot_allocate ? first_set(free_taken) : first_set(free_kept);
      slot_available <= slot_allocate ? (|free_taken) : (|free_kept);
      slots_in_use <= slots_in_use + 7'(slot_allocate) - 7'(release_a_q) - 7'(release_b_q);
    end
  end

  // Data and mask macros
  assign writeback_line = {64'hFFFF_FFFF_FFFF_FFFF, writeback_data};
  assign write_slot = writeback ? writeback_slot : free_slot;

  for (genvar m = 0; m < 9; m++) begin : g_macro
    logic        select_0;
    logic        select_1;
    logic [63:0] port_write_data;
    logic [5:0]  port_write_address;
    logic [5:0]  port_read_address;
    logic [5:0]  bist_macro_address;

    // Select the write data in one and-or level
    assign select_0 = !writeback && !bist_write[m] && !skid_head;
    assign select_1 = !writeback && !bist_write[m] && skid_head;
    assign port_write_data = ({64{select_0}} & skid_line_0[64*m +: 64])
                             | ({64{select_1}} & skid_line_1[64*m +: 64])
                             | ({64{writeback}} & writeback_line[64*m +: 64])
                             | ({64{bist_write[m]}} & bist_pattern);
    assign port_write_address = bist_write[m] ? bist_macro_address : write_slot;
    assign port_read_address = bist_read[m] ? bist_macro_address : read_slot;

    regfile_64x64 u_regfile (
      .clk           (clk),
      .read_enable   (read_enable || bist_read[m]),
      .read_address  (port_read_address),
      .read_data     (macro_read_data[64*m +: 64]),
      .write_enable  (intake_write || writeback || bist_write[m]),
      .write_address (port_write_address),
      .write_data    (port_write_data),
      .write_mask    ('1)
    );

    bist_collar #(
      .DEPTH (64)
    ) u_collar (
      .clk           (clk),
      .reset         (reset),
      .clear         (bist_clear),
      .op            (bist_op),
      .address       (bist_addr),
      .expected      (bist_expected),
      .read_data     (macro_read_data[64*m +: 64]),
      .write         (bist_write[m]),
      .read          (bist_read[m]),
      .macro_address (bist_macro_address),
      .fail          (bist_fail[m])
    );
  end

  assign read_data = macro_read_data[511:0];
  assign read_mask = macro_read_data[575:512];

endmodule
