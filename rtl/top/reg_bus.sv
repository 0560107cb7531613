// Register bus

module reg_bus (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [19:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [1:0]       access_status,
  output logic [31:0]      access_rdata,

  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       stage_rst_n,

  output logic [7:0]       part_req_valid,
  output logic [7:0]       part_req_write,
  output logic [7:0][9:0]  part_req_addr,
  output logic [7:0][31:0] part_req_wdata,
  input  logic [7:0]       part_rsp_valid,
  input  logic [7:0][31:0] part_rsp_rdata,
  input  logic [7:0]       part_ready,

  output logic             part_access_busy,
  input  logic             bist_claim,
  input  logic             bist_lock,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic             bist_pass,

  input  logic [4:0]       log_count,
  input  logic [15:0]      log_lost,
  input  logic             log_head_valid,
  input  logic [2:0]       log_head_partition,
  input  logic             log_head_uncorrectable,
  input  logic             log_head_mode,
  input  logic [6:0]       log_head_position,
  input  logic [33:0]      log_head_addr,
  output logic             log_pop
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [31:0] BLOCK_ID = 32'h1ECC_0001;

  localparam logic [19:0] ADDR_BLOCK_ID = 20'h00000;
  localparam logic [19:0] ADDR_BLOCK_STATUS = 20'h00001;
  localparam logic [19:0] ADDR_ERRLOG_STATUS = 20'h00010;
  localparam logic [19:0] ADDR_ERRLOG_ADDR = 20'h00011;
  localparam logic [19:0] ADDR_ERRLOG_INFO = 20'h00012;
  localparam logic [19:0] ADDR_ERRLOG_POP = 20'h00013;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_ISSUE,
    RING_WAIT
  } ring_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_WAIT,
    CORE_FINISH,
    CORE_HOLD
  } core_state_t;

  ring_state_t ring_state;
  core_state_t core_state;

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_ready;
  logic        core_ready_sync;

  logic        core_write;
  logic [19:0] core_addr;
  logic [31:0] core_wdata;
  logic        abandoned;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;

  logic        partition_hit;
  logic        local_hit;
  logic [31:0] local_rdata;
  logic [31:0] block_status;
  logic [31:0] errlog_status;
  logic [31:0] errlog_addr;
  logic [31:0] errlog_info;

  logic        bus_valid;
  logic [2:0]  bus_part;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;

  logic [3:0]       stage_valid;
  logic [3:0][2:0]  stage_part;
  logic [3:0]       stage_write;
  logic [3:0][9:0]  stage_addr;
  logic [3:0][31:0] stage_wdata;
  logic [3:0]       stage_rsp_valid;
  logic [3:0][31:0] stage_rsp_rdata;
  logic [7:0][31:0] part_rsp_gated;
  logic [7:0]       swept;
  logic [3:0]       stage_swept;

  // Cross the handshake
  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_core_ready_sync (
    .clk(ring_clk),
    .d  (core_ready),
    .q  (core_ready_sync)
  );

  // Finish a ring access on acknowledge or on core reset
  always_comb begin
    access_done = 1'b0;
    access_status = STATUS_ERROR;
    access_rdata = 32'd0;
    case (ring_state)
      RING_ISSUE: begin
        access_done = !core_ready_sync;
      end
      RING_WAIT: begin
        if (acknowledge_sync) begin
          access_done = 1'b1;
          access_status = core_status;
          access_rdata = core_rdata;
        end else begin
          access_done = !core_ready_sync;
        end
      end
      default: begin
        access_done = 1'b0;
      end
    endcase
  end

  // Raise the request once the previous acknowledge has fallen
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (access_valid) begin
            ring_state <= RING_ISSUE;
          end
        end
        RING_ISSUE: begin
          if (!core_ready_sync) begin
            ring_state <= RING_IDLE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            ring_state <= RING_WAIT;
          end
        end
        default: begin
          if (access_done) begin
            request <= 1'b0;
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Decode the captured address
  assign partition_hit = core_addr[19] && core_addr[18:13] == 6'd0;

  // Bit 0 always reads zero, because an access during core reset gets an error
  assign block_status = {27'd0, stage_swept[0] && !bist_lock, bist_done && bist_pass, bist_done, bist_running, 1'b0};
  assign errlog_status = {log_lost, 11'd0, log_count};
  assign errlog_addr = log_head_valid ? log_head_addr[31:0] : 32'd0;
  assign errlog_info = log_head_valid ? {1'b1, 17'd0, log_head_partition, log_head_uncorrectable, log_head_mode,
                                         log_head_position, log_head_addr[33:32]} : 32'd0;

  always_comb begin
    local_hit = 1'b1;
    local_rdata = 32'd0;
    case (core_addr)
      ADDR_BLOCK_ID: local_rdata = BLOCK_ID;
      ADDR_BLOCK_STATUS: local_rdata = block_status;
      ADDR_ERRLOG_STATUS: local_rdata = errlog_status;
      ADDR_ERRLOG_ADDR: local_rdata = errlog_addr;
      ADDR_ERRLOG_INFO: local_rdata = errlog_info;
      ADDR_ERRLOG_POP: local_rdata = 32'd0;
      default: local_hit = 1'b0;
    endcase
  end

  // Serve one core access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
      abandoned <= 1'b0;
      bus_valid <= 1'b0;
      log_pop <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      bus_valid <= 1'b0;
      log_pop <= 1'b0;

      // A ring reset drops the request early, so remember that nobody waits
      if (core_state != CORE_IDLE && !request_sync) begin
        abandoned <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            abandoned <= 1'b0;
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (partition_hit && !bist_claim && !bist_lock) begin
            bus_valid <= 1'b1;
            core_state <= CORE_WAIT;
          end else begin
            core_state <= CORE_FINISH;
          end
          log_pop <= core_write && core_addr == ADDR_ERRLOG_POP;
        end
        CORE_WAIT: begin
          if (stage_rsp_valid[0]) begin
            core_state <= CORE_FINISH;
          end
        end
        CORE_FINISH: begin
          if (abandoned || !request_sync) begin
            core_state <= CORE_IDLE;
          end else begin
            acknowledge <= 1'b1;
            core_state <= CORE_HOLD;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held request and build the held response
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_sync) begin
      core_write <= access_write;
      core_addr <= access_addr;
      core_wdata <= access_wdata;
    end

    if (core_state == CORE_DECODE) begin
      bus_part <= core_addr[12:10];
      bus_write <= core_write;
      bus_addr <= core_addr[9:0];
      bus_wdata <= core_wdata;
      if (partition_hit) begin
        core_status <= (bist_claim || bist_lock) ? STATUS_ERROR : STATUS_OK;
        core_rdata <= 32'd0;
      end else begin
        core_status <= local_hit ? STATUS_OK : STATUS_ERROR;
        core_rdata <= (local_hit && !core_write) ? local_rdata : 32'd0;
      end
    end

    if (core_state == CORE_WAIT && stage_rsp_valid[0] && !core_write) begin
      core_rdata <= stage_rsp_rdata[0];
    end
  end

  assign part_access_busy = core_state == CORE_WAIT;

  // Stage registers have no reset, because the core reset outlasts the
  // pipeline and flushes them with the reset values of their sources.
  always_ff @(posedge clk) begin
    stage_valid[0] <= bus_valid;
    stage_part[0] <= bus_part;
    stage_write[0] <= bus_write;
    stage_addr[0] <= bus_addr;
    stage_wdata[0] <= bus_wdata;
    for (int stage = 1; stage < 4; stage++) begin
      stage_valid[stage] <= stage_valid[stage-1];
      stage_part[stage] <= stage_part[stage-1];
      stage_write[stage] <= stage_write[stage-1];
      stage_addr[stage] <= stage_addr[stage-1];
      stage_wdata[stage] <= stage_wdata[stage-1];
    end
  end

  // Select one partition from its pair's stage
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      part_req_valid[part] = stage_valid[part/2] && stage_part[part/2] == 3'(part);
      part_req_write[part] = stage_write[part/2];
      part_req_addr[part] = stage_addr[part/2];
      part_req_wdata[part] = stage_wdata[part/2];
      part_rsp_gated[part] = part_rsp_valid[part] ? part_rsp_rdata[part] : 32'd0;
    end
  end

  // OR the responses together on the way west
  always_ff @(posedge clk) begin
    stage_rsp_valid[3] <= part_rsp_valid[6] || part_rsp_valid[7];
    stage_rsp_rdata[3] <= part_rsp_gated[6] | part_rsp_gated[7];
    for (int stage = 0; stage < 3; stage++) begin
      stage_rsp_valid[stage] <= part_rsp_valid[2*stage] || part_rsp_valid[2*stage+1] || stage_rsp_valid[stage+1];
      stage_rsp_rdata[stage] <= part_rsp_gated[2*stage] | part_rsp_gated[2*stage+1] | stage_rsp_rdata[stage+1];
    end
  end

  // Note each partition whose sweep has ended
  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      if (!stage_rst_n[part/2]) begin
        swept[part] <= 1'b0;
      end else if (part_ready[part]) begin
        swept[part] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_swept[3] <= swept[6] && swept[7];
    for (int stage = 0; stage < 3; stage++) begin
      stage_swept[stage] <= swept[2*stage] && swept[2*stage+1] && stage_swept[stage+1];
    end
  end

endmodule
