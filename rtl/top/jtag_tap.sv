// JTAG test access port

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  output logic        bist_start_request,
  input  logic        bist_start_acknowledge,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [79:0] bist_fail_map
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1ECC_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  typedef enum logic [1:0] {
    START_IDLE,
    START_REQUEST,
    START_RELEASE
  } start_state_t;

  tap_state_t   state;
  tap_state_t   state_next;
  start_state_t start_state;

  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [82:0] dr;

  logic        acknowledge_sync;
  logic        running_sync;
  logic        done_sync;
  logic        done_previous;
  logic        start_command;

  logic        status_done;
  logic        status_pass;
  logic [79:0] status_fail_map;

  // Advance the TAP controller
  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        SELECT_DR: state_next = SELECT_IR;
        CAPTURE_DR, SHIFT_DR: state_next = EXIT1_DR;
        EXIT1_DR, EXIT2_DR: state_next = UPDATE_DR;
        PAUSE_DR: state_next = EXIT2_DR;
        SELECT_IR: state_next = TEST_LOGIC_RESET;
        CAPTURE_IR, SHIFT_IR: state_next = EXIT1_IR;
        EXIT1_IR, EXIT2_IR: state_next = UPDATE_IR;
        PAUSE_IR: state_next = EXIT2_IR;
        default: state_next = SELECT_DR;
      endcase
    end else begin
      case (state)
        SELECT_DR: state_next = CAPTURE_DR;
        CAPTURE_DR, SHIFT_DR, EXIT2_DR: state_next = SHIFT_DR;
        EXIT1_DR, PAUSE_DR: state_next = PAUSE_DR;
        SELECT_IR: state_next = CAPTURE_IR;
        CAPTURE_IR, SHIFT_IR, EXIT2_IR: state_next = SHIFT_IR;
        EXIT1_IR, PAUSE_IR: state_next = PAUSE_IR;
        default: state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture, shift and update the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= IR_IDCODE;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        default: ir <= ir;
      endcase
    end
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr[31:0] <= IDCODE;
        IR_BIST_STATUS: dr <= {status_fail_map, running_sync, status_pass, status_done};
        default: dr[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr[31:0] <= {tdi, dr[31:1]};
        IR_BIST_STATUS: dr <= {tdi, dr[82:1]};
        default: dr[0] <= tdi;
      endcase
    end
  end

  // Launch TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

  // Receive the BIST state from the core clock
  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(tck),
    .d  (bist_start_acknowledge),
    .q  (acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_running_sync (
    .clk(tck),
    .d  (bist_running),
    .q  (running_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .d  (bist_done),
    .q  (done_sync)
  );

  // Request a start by four-phase handshake
  assign start_command = state == UPDATE_DR && ir == IR_BIST_START && dr[0] && !running_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_state <= START_IDLE;
      bist_start_request <= 1'b0;
    end else begin
      case (start_state)
        START_IDLE: begin
          if (start_command) begin
            bist_start_request <= 1'b1;
            start_state <= START_REQUEST;
          end
        end
        START_REQUEST: begin
          if (acknowledge_sync) begin
            bist_start_request <= 1'b0;
            start_state <= START_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            start_state <= START_IDLE;
          end
        end
      endcase
    end
  end

  // Copy the result when done rises outside a start handshake. Reset
  // done_previous to one so that a result older than trst_n is not copied again.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_previous <= 1'b1;
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail_map <= 80'd0;
    end else begin
      done_previous <= done_sync;
      if (start_state == START_IDLE && start_command) begin
        status_done <= 1'b0;
        status_pass <= 1'b0;
        status_fail_map <= 80'd0;
      end else if (start_state == START_IDLE && done_sync && !done_previous) begin
        status_done <= 1'b1;
        status_pass <= bist_pass;
        status_fail_map <= bist_fail_map;
      end
    end
  end

endmodule
