// Tracker of lines under read-modify-write

module rmw_tracker #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // Hazard check for the intake head
  input  logic [33:0] probe_address,
  input  logic        head_load,
  input  logic [33:0] head_address,
  output logic        hazard,

  // Allocation
  output logic        entry_available,
  output logic [4:0]  free_entry,
  input  logic        allocate,
  input  logic [33:0] allocate_address,
  input  logic        allocate_mode,
  input  logic [5:0]  allocate_slot,

  // Slot of a returning old line
  input  logic [4:0]  merge_entry,
  output logic [5:0]  merge_slot,

  // Merged line parked in its slot
  input  logic        park,
  input  logic [4:0]  park_entry,
  input  logic [3:0]  park_sectors,
  input  logic [3:0]  park_poison,

  // Parked line offered for sending again
  output logic        parked_valid,
  output logic [4:0]  parked_entry,
  output logic [5:0]  parked_slot,
  output logic [33:0] parked_address,
  output logic        parked_mode,
  output logic [3:0]  parked_sectors,
  output logic [3:0]  parked_poison,
  input  logic        unpark,
  input  logic [4:0]  unpark_entry,

  // Retirement when the write command is accepted
  input  logic        retire,
  input  logic [4:0]  retire_entry,
  output logic [5:0]  retire_slot,
  output logic [5:0]  entries_in_use,
  output logic        empty
);

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] parked_q;
  logic [33:0]      address_q [DEPTH];
  logic             mode_q [DEPTH];
  logic [5:0]       slot_q [DEPTH];
  logic [3:0]       sectors_q [DEPTH];
  logic [3:0]       poison_q [DEPTH];
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] head_match_q;
  logic             allocated_q;
  logic [DEPTH-1:0] allocated_select_q;
  logic [33:0]      allocated_address_q;
  logic             allocated_hit;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] parked_kept;
  logic [DEPTH-1:0] parked_taken;
  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] parked_select;
  logic [DEPTH-1:0] allocate_select;
  logic [DEPTH-1:0] retire_select;
  logic [DEPTH-1:0] park_select;
  logic [DEPTH-1:0] unpark_select;

  function automatic logic [4:0] encode(input logic [DEPTH-1:0] one_hot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < DEPTH; i++) begin
      index = index | ({5{one_hot[i]}} & 5'(i));
    end
    return index;
  endfunction

  // Compare the request behind the head against every live entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = valid_q[i] && (address_q[i] == probe_address);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated_q <= 1'b0;
    end else begin
      allocated_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      allocated_address_q <= allocate_address;
    end
    allocated_select_q <= allocate_select;
  end

  // Compare the head with the entry written at the last edge
  assign allocated_hit = allocated_q && (allocated_address_q == head_address);

  // Keep the head's matches while it waits, adding the entry written as it arrived
  always_ff @(posedge clk) begin
    if (reset) begin
      head_match_q <= '0;
    end else if (head_load) begin
      head_match_q <= match;
    end else begin
      head_match_q <= head_match_q | (allocated_select_q & {DEPTH{allocated_hit}});
    end
  end

  assign hazard = (|(head_match_q & valid_q)) || allocated_hit;

  // Pick the lowest free entry and the lowest parked entry
  assign entry_available = !(&valid_q);
  assign free_entry = encode(free_select);
  assign parked_valid = |parked_q;
  assign parked_entry = encode(parked_select);

  // Decode the entry operations
  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign allocate_select[i] = allocate && free_select[i];
    assign retire_select[i] = retire && (retire_entry == 5'(i));
    assign park_select[i] = park && (park_entry == 5'(i));
    assign unpark_select[i] = unpark && (unpark_entry == 5'(i));
  end

  // Entry state, with the next picks registered beside it
  // A parked entry never retires, since its write must be taken, and so unparked, first.
  // Both parked picks are searched because the unpark arrives late in the cycle.
  assign valid_next = (valid_q | allocate_select) & ~retire_select;
  assign parked_kept = parked_q | park_select;
  assign parked_taken = parked_kept & ~unpark_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      parked_q <= '0;
      free_select <= DEPTH'(1);
      parked_select <= '0;
    end else begin
      valid_q <= valid_next;
      parked_q <= parked_taken;
      free_select <= ~valid_next & (valid_next + DEPTH'(1));
      parked_select <= unpark ? (parked_taken & (~parked_taken + DEPTH'(1))) : (parked_kept & (~parked_kept + DEPTH'(1)));
    end
  end

  // Entry fields, on gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        allocate_clk;
    logic        park_clk;
    logic [33:0] address_field_q;
    logic        mode_field_q;
    logic [5:0]  slot_field_q;
    logic [3:0]  sectors_field_q;
    logic [3:0]  poison_field_q;

    clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (allocate_select[i]),
      .test_enable (test_enable),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      address_field_q <= allocate_address;
      mode_field_q <= allocate_mode;
      slot_field_q <= allocate_slot;
    end

    clock_gate u_park_gate (
      .clk         (clk),
      .enable      (park_select[i]),
      .test_enable (test_enable),
      .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
      sectors_field_q <= park_sectors;
      poison_field_q <= park_poison;
    end

    assign address_q[i] = address_field_q;
    assign mode_q[i] = mode_field_q;
    assign slot_q[i] = slot_field_q;
    assign sectors_q[i] = sectors_field_q;
    assign poison_q[i] = poison_field_q;
  end

  // Read ports
  always_comb begin
    merge_slot = 6'd0;
    retire_slot = 6'd0;
    parked_slot = 6'd0;
    parked_address = 34'd0;
    parked_mode = 1'b0;
    parked_sectors = 4'd0;
    parked_poison = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      merge_slot = merge_slot | ({6{merge_entry == 5'(i)}} & slot_q[i]);
      retire_slot = retire_slot | ({6{retire_entry == 5'(i)}} & slot_q[i]);
      parked_slot = parked_slot | ({6{parked_select[i]}} & slot_q[i]);
      parked_address = parked_address | ({34{parked_select[i]}} & address_q[i]);
      parked_mode = parked_mode | (parked_select[i] & mode_q[i]);
      parked_sectors = parked_sectors | ({4{parked_select[i]}} & sectors_q[i]);
      parked_poison = parked_poison | ({4{parked_select[i]}} & poison_q[i]);
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      entries_in_use <= 6'd0;
    end else begin
      entries_in_use <= entries_in_use + 6'(allocate) - 6'(retire);
    end
  end

  assign empty = !(|valid_q);

endmodule
