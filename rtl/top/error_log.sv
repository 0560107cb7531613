// Error log

module error_log (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       err_valid,
  input  logic [7:0]       err_uncorrectable,
  input  logic [7:0]       err_mode,
  input  logic [7:0][33:0] err_addr,
  input  logic [7:0][6:0]  err_position,

  input  logic             pop,
  output logic [4:0]       count,
  output logic [15:0]      lost,
  output logic             head_valid,
  output logic [2:0]       head_partition,
  output logic             head_uncorrectable,
  output logic             head_mode,
  output logic [6:0]       head_position,
  output logic [33:0]      head_addr
);

  localparam int ENTRIES = 16;

  logic [7:0]       arrive_valid;
  logic [7:0][42:0] arrive_report;

  logic [7:0]       hold_valid;
  logic [7:0][42:0] hold_report;
  logic [7:0]       taken;
  logic [2:0]       select_index;
  logic [42:0]      select_report;
  logic [7:0]       arrival_lost;
  logic [3:0]       arrival_lost_count;

  logic             incoming_valid;
  logic [45:0]      incoming_entry;
  logic             push;
  logic             pop_accepted;
  logic [3:0]       lost_increment;
  logic [16:0]      lost_sum;

  logic [ENTRIES-1:0][45:0] entry;
  logic [3:0]       head_pointer;
  logic [ENTRIES-1:0] tail_select;
  logic [45:0]      head_entry;

  // Carry each report west through its stages
  for (genvar part = 0; part < 8; part++) begin : g_report_pipe
    localparam int DEPTH = part / 2 + 1;

    logic [DEPTH-1:0]       pipe_valid;
    logic [DEPTH-1:0][42:0] pipe_report;

    always_ff @(posedge clk) begin
      pipe_valid[DEPTH-1] <= err_valid[part];
      pipe_report[DEPTH-1] <= {err_uncorrectable[part], err_mode[part], err_position[part], err_addr[part]};
      for (int stage = 0; stage < DEPTH - 1; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage+1];
        pipe_report[stage] <= pipe_report[stage+1];
      end
    end

    assign arrive_valid[part] = pipe_valid[0];
    assign arrive_report[part] = pipe_report[0];
  end

  // Pick the lowest full holding register
  always_comb begin
    taken = hold_valid & ~(hold_valid - 8'd1);
    select_index = 3'd0;
    select_report = 43'd0;
    for (int part = 0; part < 8; part++) begin
      if (taken[part]) begin
        select_index = select_index | 3'(part);
        select_report = select_report | hold_report[part];
      end
    end
  end

  // Count reports that find their holding register full
  always_comb begin
    arrival_lost = arrive_valid & hold_valid & ~taken;
    arrival_lost_count = 4'd0;
    for (int part = 0; part < 8; part++) begin
      arrival_lost_count = arrival_lost_count + 4'(arrival_lost[part]);
    end
  end

  // Fill and drain the holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 8'd0;
      incoming_valid <= 1'b0;
    end else begin
      for (int part = 0; part < 8; part++) begin
        if (arrive_valid[part] && !arrival_lost[part]) begin
          hold_valid[part] <= 1'b1;
        end else if (taken[part]) begin
          hold_valid[part] <= 1'b0;
        end
      end
      incoming_valid <= hold_valid != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      if (arrive_valid[part] && !arrival_lost[part]) begin
        hold_report[part] <= arrive_report[part];
      end
    end
    incoming_entry <= {select_index, select_report};
  end

  // Push, pop and count the lost reports
  assign pop_accepted = pop && count != 5'd0;
  assign push = incoming_valid && (count != 5'(ENTRIES) || pop_accepted);
  assign lost_sum = {1'b0, lost} + {13'd0, lost_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= 4'd0;
      tail_select <= ENTRIES'(1);
      count <= 5'd0;
      lost_increment <= 4'd0;
      lost <= 16'd0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        tail_select <= {tail_select[ENTRIES-2:0], tail_select[ENTRIES-1]};
      end
      if (pop_accepted) begin
        head_pointer <= head_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop_accepted);
      lost_increment <= arrival_lost_count + 4'(incoming_valid && !push);
      lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      head_valid <= count != 5'd0;
    end
  end

  // Write through a one-hot tail to keep the enables shallow
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (push && tail_select[index]) begin
        entry[index] <= incoming_entry;
      end
    end
    head_entry <= entry[head_pointer];
  end

  assign head_partition = head_entry[45:43];
  assign head_uncorrectable = head_entry[42];
  assign head_mode = head_entry[41];
  assign head_position = head_entry[40:34];
  assign head_addr = head_entry[33:0];

endmodule
