// Partition testbench

`timescale 1ns/1ps

`include "bench_code_pkg.svh"
`include "partition_checker.svh"

module ecc_part_tb;

  import bench_code_pkg::*;
  import bench_checker_pkg::*;

  // Reset length and sweep window
  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_FIRST = 256;
  localparam int SWEEP_LAST = 272;
  localparam int SWEEP_LIMIT = 320;
  localparam int REGISTER_LIMIT = 16;
  localparam logic [31:0] STATUS_MASK = 32'h007F_3F03;

  // BIST words that the reset cases fill with zeros and then target
  localparam int RESET_WORD_FIRST = 16;
  localparam int RESET_WORDS = 2 * RESET_CYCLES;

  // Throughput window
  localparam int WINDOW_CYCLES = 10000;

  // Regions and stall of the conversion cases
  localparam int STALL_REGION = 30;
  localparam int STALL_CYCLES = 1000;
  localparam int ALIAS_REGION = 32;
  localparam int RESTORE_REGION = 33;

  // Regions and error values of the poison error cases. The alias is the weakest one-device error that
  // moves full-line poison onto a correctable syndrome (device 2 read as device 0).
  localparam int POISON_REGION = 34;
  localparam int POISON_SEED = 2027;
  localparam logic [7:0] POISON_BYTE_ERROR = 8'h72;
  localparam logic [63:0] POISON_ALIAS = 64'h871A_D02C_2553_C7C0;
  localparam int POISON_ALIAS_DEVICE = 2;
  localparam int POISON_ALIAS_TARGET = 0;

  // Bound a full-line write's wait from the port to its DFI command. If encodes
  // starve behind decodes, the wait grows with the length of the stream.
  localparam int ENCODE_WAIT_LIMIT = 16;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic sch_req_valid;
  logic sch_req_ready;
  logic sch_req_write;
  logic [33:0] sch_req_addr;
  logic [7:0] sch_req_tag;
  logic [511:0] sch_req_wdata;
  logic [63:0] sch_req_wmask;
  logic sch_rsp_valid;
  logic [7:0] sch_rsp_tag;
  logic [511:0] sch_rsp_rdata;
  logic [1:0] sch_rsp_status;
  logic dfi_cmd_valid;
  logic dfi_cmd_ready;
  logic dfi_cmd_write;
  logic [33:0] dfi_cmd_addr;
  logic dfi_wrdata_en;
  logic [319:0] dfi_wrdata;
  logic [7:0] dfi_wrdata_mask;
  logic dfi_rddata_valid;
  logic [319:0] dfi_rddata;
  logic reg_req_valid;
  logic reg_req_write;
  logic [9:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic err_valid;
  logic err_uncorrectable;
  logic err_mode;
  logic [33:0] err_addr;
  logic [6:0] err_position;
  logic bist_active;
  logic [1:0] bist_op;
  logic [7:0] bist_addr;
  logic [1:0] bist_background;
  logic bist_invert;
  logic [9:0] bist_fail;
  logic bist_idle;

`ifdef BENCH_TRACKER_DEPTH
  localparam int TRACKER_DEPTH = `BENCH_TRACKER_DEPTH;
  ecc_part #(.TRACKER_DEPTH(TRACKER_DEPTH)) dut (.*);
`else
  localparam int TRACKER_DEPTH = 8;
  ecc_part dut (.*);
`endif

  PartitionChecker part;
  string test_name;
  real period_ns;
  int cycle;
  int bench_errors;
  bit scramble;
  bit settling;
  bit register_open;
  int register_edge;
  logic [31:0] register_data;
  bit register_seen;
  logic [1:0] response_status;
  logic report_uncorrectable;
  logic report_mode;
  logic [6:0] report_position;
  int bist_edges;
  bit reset_seen;
  bit ready_watch;
  int release_cycle;

  // Drive the clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR bench cycle %0d: %s", cycle, message);
  endfunction

  function automatic data_t random_data();
    data_t data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom();
    return data;
  endfunction

  // Draw a mask that is neither empty nor full
  function automatic mask_t random_partial_mask();
    mask_t mask;
    do begin
      mask = {$urandom(), $urandom()};
      if ($urandom_range(1, 0))
        mask &= {$urandom(), $urandom()};
    end while (mask == '0 || mask == '1);
    return mask;
  endfunction

  // Draw whole sectors, neither none nor all
  function automatic mask_t random_sector_mask();
    logic [3:0] sectors;
    mask_t mask;
    do
      sectors = 4'($urandom());
    while (sectors == 4'h0 || sectors == 4'hF);
    for (int s = 0; s < 4; s++)
      mask[16*s +: 16] = {16{sectors[s]}};
    return mask;
  endfunction

  function automatic bit [33:0] line_address(int region, int offset);
    return {5'b0, 14'(region), 15'(offset)};
  endfunction

  // Sample outputs and drive inputs at every edge. Outputs are not judged until the
  // first reset has acted, because gate-level runs start from random states.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (settling) begin
      sch_req_valid <= 1'b0;
      dfi_cmd_ready <= 1'b1;
      dfi_rddata_valid <= 1'b0;
    end else if (scramble) begin
      sch_req_valid <= 1'($urandom());
      sch_req_write <= 1'($urandom());
      sch_req_addr <= {$urandom(), $urandom()};
      sch_req_tag <= 8'($urandom());
      sch_req_wdata <= random_data();
      sch_req_wmask <= {$urandom(), $urandom()};
      dfi_cmd_ready <= 1'($urandom());
      dfi_rddata_valid <= 1'($urandom());
      dfi_rddata <= {10{$urandom()}};
      reg_req_valid <= 1'($urandom_range(7, 0) == 0);
      reg_req_write <= 1'($urandom());
      reg_req_addr <= 10'($urandom());
      reg_req_wdata <= $urandom();
      bist_active <= 1'($urandom_range(15, 0) == 0);
      bist_op <= 2'($urandom());
      bist_addr <= 8'($urandom());
      bist_background <= 2'($urandom());
      bist_invert <= 1'($urandom());
    end else begin
      part.rst_n = rst_n;
      part.req_ready = sch_req_ready;
      part.rsp_valid = sch_rsp_valid;
      part.rsp_tag = sch_rsp_tag;
      part.rsp_rdata = sch_rsp_rdata;
      part.rsp_status = sch_rsp_status;
      part.cmd_valid = dfi_cmd_valid;
      part.cmd_write = dfi_cmd_write;
      part.cmd_addr = dfi_cmd_addr;
      part.wrdata_en = dfi_wrdata_en;
      part.wrdata = dfi_wrdata;
      part.wrdata_mask = dfi_wrdata_mask;
      part.rddata_valid = dfi_rddata_valid;
      part.err_valid = err_valid;
      part.err_uncorrectable = err_uncorrectable;
      part.err_mode = err_mode;
      part.err_addr = err_addr;
      part.err_position = err_position;
      part.step();
      sch_req_valid <= part.req_valid;
      sch_req_write <= part.req_write;
      sch_req_addr <= part.req_addr;
      sch_req_tag <= part.req_tag;
      sch_req_wdata <= part.req_wdata;
      sch_req_wmask <= part.req_wmask;
      dfi_cmd_ready <= part.cmd_ready;
      dfi_rddata_valid <= part.out_rddata_valid;
      dfi_rddata <= part.out_rddata;
    end

    // Check the register bus handshake
    if (reg_rsp_valid === 1'b1 && !scramble && !settling) begin
      if (!register_open)
        fail("reg_rsp_valid with no access open");
      register_open <= 1'b0;
      register_seen <= 1'b1;
      register_data <= reg_rsp_rdata;
    end

    // Keep the last response status and error report
    if (sch_rsp_valid === 1'b1 && !scramble && !settling)
      response_status <= sch_rsp_status;
    if (err_valid === 1'b1 && !scramble && !settling) begin
      report_uncorrectable <= err_uncorrectable;
      report_mode <= err_mode;
      report_position <= err_position;
    end

    // Check when the port opens after a reset
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
      ready_watch <= 1'b0;
    end else if (reset_seen) begin
      reset_seen <= 1'b0;
      ready_watch <= !scramble && bist_active !== 1'b1;
      release_cycle <= cycle;
      if (sch_req_ready === 1'b1 && !scramble)
        fail("sch_req_ready high as the reset ends");
    end else if (ready_watch) begin
      if (sch_req_ready === 1'b1 || cycle - release_cycle > SWEEP_LAST) begin
        ready_watch <= 1'b0;
        if (cycle - release_cycle < SWEEP_FIRST || cycle - release_cycle > SWEEP_LAST)
          fail($sformatf("sch_req_ready rose %0d cycles after the reset ended", cycle - release_cycle));
      end
    end

    // Check BIST idle against the scoreboard
    bist_edges <= bist_active === 1'b1 ? bist_edges + 1 : 0;
    if (bist_active === 1'b1 && bist_idle === 1'b1 && !scramble && part.outstanding() != 0)
      fail("bist_idle high with requests open");
    if (bist_edges >= 2 && sch_req_valid && sch_req_ready === 1'b1 && !scramble)
      fail("request accepted while bist_active");
  end

  // Stop a hung run
  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit))
      limit = 400000;
    repeat (limit) @(posedge clk);
    $display("ERROR watchdog: %s still running after %0d cycles", test_name, limit);
    $display("watchdog: %0d accepted, %0d queued, %0d open, sch_req_ready %b, dfi_cmd_valid %b",
             part.accepted, part.send_queue.size(), part.outstanding(), sch_req_ready, dfi_cmd_valid);
    part.summary();
    $display("BENCH FAIL");
    $finish;
  end

  // Test steps run at the falling edge, so the rising edge samples settled values
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_core(int cycles = RESET_CYCLES);
    rst_n = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (sch_req_ready !== 1'b1) begin
      tick();
      waited++;
      if (waited > SWEEP_LIMIT) begin
        fail("sch_req_ready still low after the sweep");
        return;
      end
    end
  endtask

  // Wait until every request has completed
  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!part.idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain, %0d queued, %0d open", part.send_queue.size(), part.outstanding()));
        return;
      end
    end
    tick(4);
  endtask

  // Make one register access and wait for its answer
  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit = REGISTER_LIMIT);
    int waited;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = addr;
    reg_req_wdata = wdata;
    register_open = 1'b1;
    register_seen = 1'b0;
    tick();
    reg_req_valid = 1'b0;
    reg_req_write = 1'($urandom());
    reg_req_addr = 10'($urandom());
    reg_req_wdata = $urandom();
    waited = 0;
    while (!register_seen) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no register response to address %h", addr));
        register_open = 1'b0;
        return;
      end
    end
    rdata = register_data;
  endtask

  task automatic reg_write(logic [9:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(logic [9:0] addr, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] rdata;
    reg_access(1'b0, addr, '0, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, rdata, value, mask));
  endtask

  // Set a region's mode over the register bus
  task automatic set_mode(int region, bit sector_mode);
    logic [9:0] addr;
    logic [63:0] word;
    part.set_region_mode(region, sector_mode);
    word = part.mode_words[region / 64];
    addr = {1'b0, 8'(region / 64), 1'((region % 64) / 32)};
    reg_write(addr, (region % 64) < 32 ? word[31:0] : word[63:32]);
  endtask

  // Set PART_CONVERT, which takes effect when its answer returns
  task automatic set_convert(logic [31:0] value);
    reg_write(10'h201, value);
    part.set_convert(value);
  endtask

  // Check PART_CONVERT's reset value and clear it, as software does when it restores no sector region
  task automatic clear_convert();
    reg_expect(10'h201, CONVERT_RESET);
    set_convert(32'h0);
  endtask

  // Send one write alone and count the DFI reads it causes
  task automatic lone_write(bit [33:0] addr, data_t data, mask_t mask, int reads, string label);
    int reads_before;
    reads_before = part.dfi_reads;
    void'(part.push_write(addr, data, mask));
    drain();
    if (part.dfi_reads - reads_before != reads)
      fail($sformatf("%s: %0d DFI reads, expected %0d", label, part.dfi_reads - reads_before, reads));
  endtask

  // Read a line alone. The checker holds the partition to the bench model, and this holds the model
  // to the outcome that the case was written for.
  task automatic expect_read(bit [33:0] addr, logic [1:0] status, logic code, data_t data, string label,
                             input int position = -1, output BenchRequest request);
    request = part.push_read(addr);
    drain();
    if (request.decoded.status !== status || request.decoded.mismatch || request.decoded.code !== code ||
        status != STATUS_UNCORRECTABLE && request.decoded.data !== data ||
        position >= 0 && request.decoded.position !== 7'(position))
      fail($sformatf("%s: the bench model expects status %b code %b position %0d mismatch %b, the case %b code %b position %0d",
                     label, request.decoded.status, request.decoded.code, request.decoded.position,
                     request.decoded.mismatch, status, code, position));
    else if (code)
      $display("%s: status %b from the sector code expected and checked", label, status);
    else
      $display("%s: status %b from the full-line code expected and checked", label, status);
  endtask

  task automatic check_mode_word(int word_index);
    reg_expect({1'b0, 8'(word_index), 1'b0}, part.mode_words[word_index][31:0]);
    reg_expect({1'b0, 8'(word_index), 1'b1}, part.mode_words[word_index][63:32]);
  endtask

  task automatic start();
    rst_n = 1'b0;
    tick(RESET_CYCLES);
    settling = 0;
    rst_n = 1'b1;
    tick(2);
    wait_ready();
    reg_expect(10'h200, 32'h1, STATUS_MASK);

    // Clear PART_CONVERT, which a core reset sets for every region, since no region holds sector lines yet
    set_convert(32'h0);
  endtask

  task automatic finish();
    drain();
    part.summary();
    if (part.max_latency > 0)
      $display("FIGURE read_latency_cycles %0d", part.max_latency);
    else
      fail("no read response seen");
    bench_errors += part.errors;
    if (bench_errors == 0) begin
      $display("%s: done after %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Queue random traffic over a pool of lines
  task automatic random_traffic(int count, int regions, int lines, int read_percent, int partial_percent,
                                int error_percent = 0);
    bit [33:0] addr;
    line_t inject;
    for (int i = 0; i < count; i++) begin
      addr = line_address($urandom_range(regions - 1, 0), $urandom_range(lines - 1, 0));
      inject = '0;
      if ($urandom_range(99, 0) < error_percent)
        inject = device_error($urandom_range(9, 0), {$urandom(), $urandom()});
      if ($urandom_range(99, 0) < read_percent)
        void'(part.push_read(addr, inject));
      else if ($urandom_range(99, 0) >= partial_percent)
        void'(part.push_write(addr, random_data(), '1));
      else if (part.line_sector_mode(addr) && $urandom_range(1, 0))
        void'(part.push_write(addr, random_data(), random_sector_mask()));
      else if ($urandom_range(19, 0) == 0)
        void'(part.push_write(addr, random_data(), '0));
      else
        void'(part.push_write(addr, random_data(), random_partial_mask(), inject));
    end
  endtask

  // Queue traffic in small batches, so the port never runs dry
  task automatic feed(int count, int regions, int lines, int read_percent, int partial_percent,
                      int error_percent = 0);
    for (int i = 0; i < count; i += 32) begin
      random_traffic(32, regions, lines, read_percent, partial_percent, error_percent);
      while (part.send_queue.size() > 16)
        tick();
    end
  endtask

  // Run full traffic for power and function
  task automatic test_workload();
    $display("workload: regions 1 and 3 in sector mode, converted by full-line writes");
    set_mode(1, 1);
    set_mode(3, 1);
    for (int line = 0; line < 256; line++) begin
      void'(part.push_write(line_address(1, line), random_data(), '1));
      void'(part.push_write(line_address(3, line), random_data(), '1));
    end
    drain();
    $display("workload: 3000 requests, half reads, a quarter of writes sub-line");
    feed(3000, 4, 256, 50, 25);
    drain();
  endtask

  // Measure alternating reads and full writes, then sub-line writes
  task automatic test_throughput();
    real lines_per_kcycle;
    real rmw_per_kcycle;
    int next_line;
    int first_accepted;

    $display("throughput: alternating reads and full-line writes to lines not used before");
    next_line = 0;
    first_accepted = part.accepted;
    while (part.accepted == first_accepted) begin
      keep_alternating(next_line);
      tick();
    end
    for (int i = 0; i < 1000 + WINDOW_CYCLES; i++) begin
      if (i == 1000)
        part.start_window();
      keep_alternating(next_line);
      tick();
    end
    part.stop_window();
    lines_per_kcycle = part.window_rate(part.window_lines);
    $display("throughput: %0d lines in %0d cycles, longest encode wait %0d cycles",
             part.window_lines, part.cycle - part.window_start, part.max_encode_wait);
    if (part.max_encode_wait > ENCODE_WAIT_LIMIT)
      fail($sformatf("a full-line write waited %0d cycles for its encode", part.max_encode_wait));
    drain();

    $display("throughput: sub-line writes to lines not used before");
    first_accepted = part.accepted;
    while (part.accepted == first_accepted) begin
      keep_offering_rmw(next_line);
      tick();
    end
    for (int i = 0; i < 1000 + WINDOW_CYCLES; i++) begin
      if (i == 1000)
        part.start_window();
      keep_offering_rmw(next_line);
      tick();
    end
    part.stop_window();
    rmw_per_kcycle = part.window_rate(part.window_rmw);
    $display("throughput: %0d sub-line writes in %0d cycles, longest entry life %0d cycles, %0d entries in use at most",
             part.window_rmw, part.cycle - part.window_start, part.max_rmw_life, part.max_rmw_in_flight);
    if (part.max_rmw_in_flight != TRACKER_DEPTH)
      fail($sformatf("%0d sub-line writes open at most, with %0d tracker entries", part.max_rmw_in_flight, TRACKER_DEPTH));
    drain();
    $display("FIGURE lines_per_kcycle %0.1f", lines_per_kcycle);
    $display("FIGURE rmw_writes_per_kcycle %0.1f", rmw_per_kcycle);
    $display("FIGURE tracker_depth %0d", TRACKER_DEPTH);
  endtask

  // Keep a request offered in every cycle
  task automatic keep_alternating(inout int next_line);
    while (part.send_queue.size() < 4) begin
      if (next_line % 2 == 0)
        void'(part.push_read(line_address(0, next_line)));
      else
        void'(part.push_write(line_address(0, next_line), random_data(), '1));
      next_line++;
    end
  endtask

  task automatic keep_offering_rmw(inout int next_line);
    while (part.send_queue.size() < 4) begin
      void'(part.push_write(line_address(0, next_line), random_data(), random_partial_mask()));
      next_line++;
    end
  endtask

  task automatic write_and_settle(bit [33:0] addr, data_t data);
    void'(part.push_write(addr, data, '1));
    drain();
  endtask

  // Return the number written just before a word of a line, or -1
  function automatic int number_before(string line, string word);
    int value;
    int scale;
    for (int i = 0; i + word.len() <= line.len(); i++)
      if (line.substr(i, i + word.len() - 1) == word) begin
        value = 0;
        scale = 1;
        for (int j = i - 1; j >= 0 && line[j] >= "0" && line[j] <= "9"; j--) begin
          value += scale * (line[j] - "0");
          scale *= 10;
        end
        return scale == 1 ? -1 : value;
      end
    return -1;
  endfunction

  // Read a generated vector file. Its header gives the record width and count, and the records
  // read must match both, so a regenerated file of another size is read whole or fails.
  task automatic read_vectors(string path, int width, output logic [2335:0] records [$]);
    int fd;
    string line;
    int header_width;
    int header_count;
    int digits;
    logic [2335:0] record;
    records.delete();
    header_width = -1;
    header_count = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        if (number_before(line, "-bit hex word") > 0) begin
          header_width = number_before(line, "-bit hex word");
          header_count = number_before(line, " records");
        end
        continue;
      end
      if ($sscanf(line, "%h", record) != 1)
        continue;
      digits = 0;
      for (int i = 0; i < line.len(); i++)
        if (line[i] >= "0" && line[i] <= "9" || line[i] >= "a" && line[i] <= "f" || line[i] >= "A" && line[i] <= "F")
          digits++;
      if (digits != width / 4)
        fail($sformatf("%s record %0d has %0d hex digits, not %0d", path, records.size(), digits, width / 4));
      records.push_back(record);
    end
    $fclose(fd);
    if (header_width != width)
      fail($sformatf("%s holds %0d-bit records, the bench reads the %0d-bit layout", path, header_width, width));
    if (header_count != records.size())
      fail($sformatf("%s header gives %0d records, %0d read", path, header_count, records.size()));
    $display("%s: %0d records of %0d bits read from %s", test_name, records.size(), header_width, path);
  endtask

  // Check the model's decoder cases, then read them through the partition
  task automatic check_code_vectors(output int count);
    logic [2335:0] records [$];
    logic [2335:0] record;
    decode_t decoded;
    bit sector_mode;
    line_t line;
    int differ;
    read_vectors("tests/cases/code_vectors.hex", 2336, records);
    count = 0;
    differ = 0;
    foreach (records[i]) begin
      record = records[i];
      sector_mode = record[2324];
      line = record[1791:1152] ^ record[1151:512];
      decoded = LineCodes::decode(line, sector_mode);
      if (decoded.status !== record[2321:2320] || decoded.mismatch !== record[2308] ||
          (decoded.status != STATUS_CLEAN) !== record[2309] ||
          (decoded.other_code && !decoded.mismatch) !== record[2310] ||
          (decoded.status != STATUS_CLEAN && decoded.position !== record[2318:2312]) ||
          (sector_mode && decoded.sector_bad !== record[2307:2304])) begin
        fail($sformatf("code vector %0d (class %h) decodes to status %b position %0d in step %0d, the model says %b position %0d",
                       i, record[2335:2328], decoded.status, decoded.position, decoded.step, record[2321:2320],
                       record[2318:2312]));
        differ++;
      end else if (decoded.data !== record[511:0]) begin
        fail($sformatf("code vector %0d (class %h) decoded data differs from the model", i, record[2335:2328]));
        differ++;
      end
      if (!LineCodes::known_encoding(record[2303:1792], record[1791:1152])) begin
        fail($sformatf("code vector %0d (class %h) line as written is no encoding of the bench's", i, record[2335:2328]));
        differ++;
      end

      // Read the stored line through the partition
      part.store(line_address(sector_mode, 1000 + i), line);
      void'(part.push_read(line_address(sector_mode, 1000 + i)));
      count++;
    end
    if (count == 0)
      fail("no code vectors in tests/cases/code_vectors.hex");
    $display("errors: %0d code vectors checked, %0d differ from the bench model", count, differ);
    drain();
  endtask

  // Check the model's merge cases, then write them through the partition. The cases of a
  // converting region go in a second pass with PART_CONVERT set for all regions.
  task automatic check_merge_vectors(int first_line);
    logic [2335:0] records [$];
    logic [1903:0] record;
    decode_t decoded;
    bit sector_mode;
    bit converting;
    line_t new_line;
    logic [15:0] beat_mask;
    bit [33:0] addr;
    int count;
    read_vectors("tests/cases/merge_vectors.hex", 1904, records);
    count = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        set_convert(32'hC000_0000);
      foreach (records[i]) begin
        record = records[i][1903:0];
        converting = record[1879];
        if (converting != pass)
          continue;
        sector_mode = record[1892];
        decoded = LineCodes::decode(record[1295:656], sector_mode);
        PartitionChecker::predict_rmw(decoded, sector_mode, converting, record[1807:1296], record[1871:1808],
                                      new_line, beat_mask);
        if (decoded.status !== record[1889:1888] || decoded.mismatch !== record[1876] ||
            (decoded.status != STATUS_CLEAN) !== record[1877] ||
            (decoded.other_code && !decoded.mismatch) !== record[1878] ||
            (decoded.status != STATUS_CLEAN && decoded.position !== record[1887:1880]) ||
            (sector_mode && decoded.sector_bad !== record[1875:1872]))
          fail($sformatf("merge vector %0d (class %h) old line decodes to status %b position %0d in step %0d, the model says %b position %0d",
                         i, record[1903:1896], decoded.status, decoded.position, decoded.step, record[1889:1888],
                         record[1887:1880]));
        if (beat_mask !== record[15:0] || merge_beats('0, new_line, beat_mask) !== record[655:16])
          fail($sformatf("merge vector %0d (class %h) differs from the bench model, beat mask %h, the model says %h",
                         i, record[1903:1896], beat_mask, record[15:0]));

        // Send the same write over the stored old line
        addr = line_address(sector_mode, first_line + i);
        part.store(addr, record[1295:656]);
        void'(part.push_write(addr, record[1807:1296], record[1871:1808]));
        void'(part.push_read(addr));
        count++;
      end
      drain();
    end
    set_convert(32'h0);
    if (count == 0)
      fail("no merge vectors in tests/cases/merge_vectors.hex");
    $display("errors: %0d merge vectors checked", count);
  endtask

  task automatic test_errors();
    bit [33:0] addr;
    data_t data;
    line_t pattern;
    int first;
    int second;
    int vector_count;

    $display("errors: poison values against the tabulated ones");
    if (times_a_power(POISON_FULL, 8) !== POISON_FULL_Q)
      fail($sformatf("full-line poison in Q is %h", times_a_power(POISON_FULL, 8)));
    if (sector_poison_syndrome() !== POISON_SECTOR_CHECKS)
      fail($sformatf("sector poison checks are %h", sector_poison_syndrome()));

    set_mode(1, 1);
    check_code_vectors(vector_count);
    check_merge_vectors(1000 + vector_count);

    $display("errors: every single-device error in full-line mode");
    for (int device = 0; device < 10; device++)
      for (int trial = 0; trial < 3; trial++) begin
        addr = line_address(0, 16 * device + trial);
        void'(part.push_write(addr, random_data(), '1));
        void'(part.push_read(addr, device_error(device, trial == 0 ? 64'h1 << $urandom_range(63, 0)
                                                              : {$urandom(), $urandom() | 1})));
      end
    drain();

    $display("errors: device errors under sub-line writes");
    for (int device = 0; device < 10; device++) begin
      addr = line_address(0, 200 + device);
      void'(part.push_write(addr, random_data(), random_partial_mask(), device_error(device, {$urandom(), $urandom() | 1})));
      void'(part.push_read(addr));
    end
    drain();

    $display("errors: every single byte error in sector mode");
    for (int index = 0; index < 80; index++) begin
      addr = line_address(1, index);
      void'(part.push_write(addr, random_data(), '1));
      void'(part.push_read(addr, byte_error(index, 8'($urandom_range(255, 1)))));
      void'(part.push_read(addr, byte_error(index, 8'h1 << (index % 8))));
      void'(part.push_read(addr, byte_error(index, 8'hFF)));
    end
    drain();

    $display("errors: double byte errors in sector mode");
    for (int trial = 0; trial < 40; trial++) begin
      addr = line_address(1, 100 + trial);
      first = $urandom_range(79, 0);
      do
        second = $urandom_range(79, 0);
      while (second == first);
      pattern = byte_error(first, 8'($urandom_range(255, 1))) ^ byte_error(second, 8'($urandom_range(255, 1)));
      void'(part.push_write(addr, random_data(), '1));
      void'(part.push_read(addr, pattern));
      if (trial % 4 == 0)
        void'(part.push_write(addr, random_data(), random_partial_mask(), pattern));
    end
    for (int device = 0; device < 10; device++) begin
      addr = line_address(1, 150 + device);
      void'(part.push_write(addr, random_data(), '1));
      void'(part.push_read(addr, device_error(device, {$urandom(), $urandom() | 1})));
    end
    drain();

    $display("errors: poison written over an uncorrectable full line");
    addr = line_address(0, 300);
    write_and_settle(addr, random_data());
    part.corrupt(addr, device_error(2, 64'h10) ^ device_error(5, 64'h300));
    void'(part.push_read(addr));
    void'(part.push_write(addr, random_data(), random_partial_mask()));
    void'(part.push_read(addr));
    void'(part.push_write(addr, random_data(), 64'h00FF));
    void'(part.push_read(addr));
    void'(part.push_write(addr, random_data(), '1));
    void'(part.push_read(addr));
    drain();

    $display("errors: sector poison only where the old sector was uncorrectable");
    addr = line_address(1, 300);
    write_and_settle(addr, random_data());
    part.corrupt(addr, byte_error(33, 8'h41) ^ byte_error(40, 8'h07));
    void'(part.push_write(addr, random_data(), 64'h0000_0000_0000_0F0F));
    void'(part.push_read(addr));
    void'(part.push_write(addr, random_data(), 64'h0000_FFFF_0000_0000));
    void'(part.push_read(addr));
    drain();
    addr = line_address(1, 301);
    write_and_settle(addr, random_data());
    part.corrupt(addr, byte_error(33, 8'h41) ^ byte_error(40, 8'h07));
    void'(part.push_write(addr, random_data(), 64'h0000_00F0_0000_0000));
    void'(part.push_read(addr));
    void'(part.push_write(addr, random_data(), 64'h0000_FFFF_0000_0001));
    void'(part.push_read(addr));
    drain();

    $display("errors: corrected sector merged beside an uncorrectable one");
    addr = line_address(1, 302);
    write_and_settle(addr, random_data());
    part.corrupt(addr, byte_error(33, 8'h41) ^ byte_error(40, 8'h07) ^ byte_error(5, 8'h80));
    void'(part.push_read(addr));
    void'(part.push_write(addr, random_data(), 64'h0000_0000_0000_0003));
    void'(part.push_read(addr));
    drain();

    $display("errors: random device errors in mixed traffic");
    feed(600, 2, 64, 50, 40, 10);
    drain();
  endtask

  // Convert regions through PART_CONVERT
  task automatic convert_cases();
    bit [33:0] addr;
    data_t original [4];
    data_t update;
    mask_t mask;
    BenchRequest request;

    $display("mode: PART_CONVERT keeps only its defined fields");
    reg_expect(10'h201, 32'h0);
    reg_write(10'h201, 32'hFFFF_FFFF);
    reg_expect(10'h201, 32'hC000_3FFF);
    reg_write(10'h201, 32'h0);
    reg_expect(10'h201, 32'h0);

    $display("mode: sector-aligned write to a full-line line with PART_CONVERT clear");
    addr = line_address(8, 1);
    write_and_settle(addr, random_data());
    set_mode(8, 1);
    lone_write(addr, random_data(), 64'h0000_0000_0000_FFFF, 0, "sector write without PART_CONVERT");
    expect_read(addr, STATUS_UNCORRECTABLE, 1'b1, '0, "line left in two codes", -1, request);

    $display("mode: PART_CONVERT for one region, then writes of whole sectors and of single bytes");
    for (int i = 0; i < 4; i++) begin
      original[i] = random_data();
      void'(part.push_write(line_address(9, i), original[i], '1));
    end
    drain();
    part.corrupt(line_address(9, 2), device_error(4, 64'h0000_0F00_0000_0000));
    set_convert(32'h8000_0000 | 32'd9);
    set_mode(9, 1);
    update = random_data();
    mask = 64'h0000_0000_0000_FFFF;
    lone_write(line_address(9, 0), update, mask, 1, "converting write of sector 0");
    original[0] = LineCodes::merge(original[0], update, mask);
    expect_read(line_address(9, 0), STATUS_CLEAN, 1'b1, original[0], "sector 0 written over a full-line line", -1, request);
    mask = 64'h0000_0000_0000_00F0;
    lone_write(line_address(9, 1), update, mask, 1, "converting write of four bytes");
    original[1] = LineCodes::merge(original[1], update, mask);
    expect_read(line_address(9, 1), STATUS_CLEAN, 1'b1, original[1], "four bytes written over a full-line line", -1, request);
    mask = 64'hFFFF_0000_FFFF_0000;
    lone_write(line_address(9, 2), update, mask, 1, "converting write over a bad device");
    original[2] = LineCodes::merge(original[2], update, mask);
    expect_read(line_address(9, 2), STATUS_CLEAN, 1'b1, original[2], "sectors 1 and 3 written over a bad device", -1, request);
    lone_write(line_address(9, 3), update, '1, 0, "converting full write");
    lone_write(line_address(9, 3), random_data(), '0, 1, "converting empty write, an RMW that keeps the data");
    expect_read(line_address(9, 3), STATUS_CLEAN, 1'b1, update, "full write while converting", -1, request);

    $display("mode: PART_CONVERT for another region leaves sector writes without a read");
    set_mode(10, 1);
    addr = line_address(10, 0);
    original[3] = random_data();
    write_and_settle(addr, original[3]);
    mask = 64'hFFFF_0000_0000_0000;
    lone_write(addr, update, mask, 0, "sector write outside the converting region");
    expect_read(addr, STATUS_CLEAN, 1'b1, LineCodes::merge(original[3], update, mask), "sector write outside the region", -1, request);

    $display("mode: PART_CONVERT cleared, sector writes go without a read again");
    set_convert(32'h0);
    mask = 64'h0000_FFFF_0000_0000;
    lone_write(line_address(9, 0), update, mask, 0, "sector write after the conversion");
    expect_read(line_address(9, 0), STATUS_CLEAN, 1'b1, LineCodes::merge(original[0], update, mask), "converted line", -1, request);

    $display("mode: sector mode restored after a core reset, with PART_CONVERT for all regions");
    set_mode(12, 1);
    for (int i = 0; i < 4; i++) begin
      original[i] = random_data();
      void'(part.push_write(line_address(12, i), original[i], '1));
    end
    drain();
    reg_write(10'h201, 32'h8000_000C);
    reset_core();
    wait_ready();
    reg_expect(10'h201, CONVERT_RESET);
    update = random_data();
    lone_write(line_address(12, 0), update, '1, 0, "full write while the region is swept to full-line");
    original[0] = update;
    mask = 64'h0000_0000_0000_000F;
    lone_write(line_address(12, 1), update, mask, 1, "sub-line write while the region is swept to full-line");
    original[1] = LineCodes::merge(original[1], update, mask);
    set_convert(32'hC000_0000);
    set_mode(12, 1);
    update = random_data();
    for (int i = 0; i < 3; i++) begin
      mask = 64'hFFFF << (16 * i);
      lone_write(line_address(12, i), update, mask, 1, $sformatf("converting write to line %0d after the reset", i));
      original[i] = LineCodes::merge(original[i], update, mask);
      expect_read(line_address(12, i), STATUS_CLEAN, 1'b1, original[i], $sformatf("line %0d after the reset", i), -1, request);
    end
    expect_read(line_address(12, 3), STATUS_CLEAN, 1'b1, original[3], "untouched sector line after the reset", -1, request);
    lone_write(line_address(11, 0), update, 64'h0000_FFFF_0000_0000, 1, "sector mask in a full-line region");
    set_convert(32'h0);
    mask = 64'hFFFF_0000_0000_0000;
    lone_write(line_address(12, 0), update, mask, 0, "sector write after the restore");
    expect_read(line_address(12, 0), STATUS_CLEAN, 1'b1, LineCodes::merge(original[0], update, mask), "restored line", -1, request);
  endtask

  // Correct lines that only the other code can
  task automatic other_code_cases();
    data_t original [3];
    data_t update;
    mask_t mask;
    BenchRequest request;

    // Bit 249 is beat 6, device 2, so byte 21. Bit 559 is beat 13, device 9, so check byte 2 of sector 3.
    $display("mode: sector lines with one flipped bit, read and merged after a core reset");
    set_mode(14, 1);
    for (int i = 0; i < 3; i++) begin
      original[i] = random_data();
      void'(part.push_write(line_address(14, i), original[i], '1));
    end
    drain();
    part.corrupt(line_address(14, 0), line_t'(1) << 249);
    part.corrupt(line_address(14, 1), line_t'(1) << 559);
    part.corrupt(line_address(14, 2), line_t'(1) << 3);
    reset_core();
    wait_ready();
    clear_convert();
    expect_read(line_address(14, 0), STATUS_CORRECTED, 1'b1, original[0], "flipped data bit", 21, request);
    expect_read(line_address(14, 1), STATUS_CORRECTED, 1'b1, original[1], "flipped check bit", 78, request);
    update = random_data();
    mask = 64'h0300_0000_0000_0000;
    lone_write(line_address(14, 0), update, mask, 1, "sub-line write over a corrected sector line");
    expect_read(line_address(14, 0), STATUS_CLEAN, 1'b0, LineCodes::merge(original[0], update, mask), "merged in full-line code", -1, request);
    mask = 64'h0000_0000_00F0_0000;
    lone_write(line_address(14, 2), update, mask, 1, "sub-line write before any read");
    expect_read(line_address(14, 2), STATUS_CLEAN, 1'b0, LineCodes::merge(original[2], update, mask), "merged without a read first", -1, request);

    $display("mode: full-line lines with one bad device, read and merged after a change to sector mode");
    for (int i = 0; i < 2; i++) begin
      original[i] = random_data();
      void'(part.push_write(line_address(15, i), original[i], '1));
    end
    drain();
    part.corrupt(line_address(15, 0), device_error(3, {$urandom(), $urandom() | 32'h1}));
    part.corrupt(line_address(15, 1), device_error(9, 64'h8000_0000_0000_0001));
    set_mode(15, 1);
    expect_read(line_address(15, 0), STATUS_CORRECTED, 1'b0, original[0], "bad data device", 3, request);
    expect_read(line_address(15, 1), STATUS_CORRECTED, 1'b0, original[1], "bad Q device", 9, request);
    mask = 64'h0000_0000_0000_0700;
    lone_write(line_address(15, 0), update, mask, 1, "sub-line write over a corrected full line");
    expect_read(line_address(15, 0), STATUS_CLEAN, 1'b1, LineCodes::merge(original[0], update, mask), "merged in sector code", -1, request);
  endtask

  // Data with one byte set
  function automatic data_t byte_data(int index, logic [7:0] value);
    data_t data;
    data = '0;
    data[8*index +: 8] = value;
    return data;
  endfunction

  function automatic mask_t byte_mask(int index);
    return mask_t'(1) << index;
  endfunction

  // Read a line alone and hold the bench model to the decode step, status, code and position that
  // the case was written for, and to its data unless the case leaves that to the model
  task automatic expect_decode(bit [33:0] addr, int step, logic [1:0] status, logic code, int position,
                               data_t data, bit check_data, string label, output BenchRequest request);
    string note;
    request = part.push_read(addr);
    drain();
    if (request.decoded.step != step || request.decoded.status !== status || request.decoded.code !== code ||
        position >= 0 && request.decoded.position !== 7'(position) || check_data && request.decoded.data !== data) begin
      note = check_data && request.decoded.data !== data ? " and other data" : "";
      fail($sformatf("%s: the bench model gives step %0d status %b code %b position %0d%s, the case step %0d status %b code %b position %0d",
                     label, request.decoded.step, request.decoded.status, request.decoded.code,
                     request.decoded.position, note, step, status, code, position));
    end
    else if (code)
      $display("%s: step %0d, status %b in the sector code", label, step, status);
    else
      $display("%s: step %0d, status %b in the full-line code", label, step, status);
  endtask

  // Send one write that must be an RMW, and hold the bench model's decode step, beats and line to
  // the case. The checker then holds the DFI write to the same line.
  task automatic expect_rmw(bit [33:0] addr, data_t wdata, mask_t wmask, int step, line_t line,
                            logic [15:0] beats, string label, output BenchRequest request);
    int reads_before;
    int writes_before;
    string note;
    reads_before = part.dfi_reads;
    writes_before = part.dfi_writes;
    request = part.push_write(addr, wdata, wmask);
    drain();
    if (request.kind != KIND_RMW || part.dfi_reads - reads_before != 1 || part.dfi_writes - writes_before != 1)
      fail($sformatf("%s: %0d DFI reads and %0d writes, expected one RMW", label, part.dfi_reads - reads_before,
                     part.dfi_writes - writes_before));
    else if (request.decoded.step != step || request.beat_mask !== beats ||
             merge_beats('0, request.new_line, beats) !== merge_beats('0, line, beats)) begin
      note = request.beat_mask === beats ? " with another line" : "";
      fail($sformatf("%s: the bench model writes beats %h after step %0d, the case beats %h after step %0d%s",
                     label, ~request.beat_mask, request.decoded.step, ~beats, step, note));
    end
    else
      $display("%s: RMW after step %0d wrote beats %h", label, step, ~beats);
  endtask

  // One-bit errors on sparse lines of a region whose mode never changed
  task automatic sparse_line_cases();
    bit [33:0] addr;
    data_t data [4];
    data_t update;
    mask_t mask;
    logic [7:0] value;
    BenchRequest request;

    $display("mode: sparse full-line lines, bytes 16s and 16s+1 equal, byte 16s+1 cleared by an error");
    for (int sector = 0; sector < 4; sector++) begin
      addr = line_address(16, sector);
      value = sector == 0 ? 8'h01 : 8'($urandom_range(255, 1));
      data[sector] = byte_data(16 * sector, value) | byte_data(16 * sector + 1, value);
      write_and_settle(addr, data[sector]);
      part.corrupt(addr, byte_error(16 * sector + 1, value));
      expect_decode(addr, 3, STATUS_CORRECTED, 1'b0, 0, data[sector], 1'b1,
                    $sformatf("mode: sparse full-line line, sector %0d", sector), request);
    end
    update = random_data();
    mask = byte_mask(5);
    expect_rmw(line_address(16, 0), update, mask, 3, LineCodes::encode(LineCodes::merge(data[0], update, mask), 1'b0), '0,
               "mode: sparse full-line line merged after its correction", request);
    expect_decode(line_address(16, 0), 1, STATUS_CLEAN, 1'b0, -1, LineCodes::merge(data[0], update, mask), 1'b1,
                  "mode: sparse full-line line after the merge", request);

    $display("mode: sparse sector lines, one byte 16s, byte 16s+1 set by an error");
    set_mode(17, 1);
    for (int sector = 0; sector < 4; sector++) begin
      addr = line_address(17, sector);
      value = sector == 0 ? 8'h01 : 8'($urandom_range(255, 1));
      data[sector] = byte_data(16 * sector, value);
      write_and_settle(addr, data[sector]);
      part.corrupt(addr, byte_error(16 * sector + 1, value));
      expect_decode(addr, 3, STATUS_CORRECTED, 1'b1, 16 * sector + 1, data[sector], 1'b1,
                    $sformatf("mode: sparse sector line, sector %0d", sector), request);
    end
    mask = byte_mask(36);
    expect_rmw(line_address(17, 2), update, mask, 3, LineCodes::encode(LineCodes::merge(data[2], update, mask), 1'b1),
               sector_beat_mask(4'b0100), "mode: sparse sector line merged after its correction", request);
    expect_decode(line_address(17, 2), 1, STATUS_CLEAN, 1'b1, -1, LineCodes::merge(data[2], update, mask), 1'b1,
                  "mode: sparse sector line after the merge", request);
  endtask

  // Poison of each code read in its own code, where the other code could clean or correct it
  task automatic poison_cases(output data_t poisoned_data);
    bit [33:0] addr;
    data_t data;
    data_t update;
    mask_t mask;
    line_t line;
    BenchRequest request;

    // Devices 2 and 5 corrupt bytes 4 and 11, which the mask covers with zeros
    $display("mode: full-line poison over bytes 2 and 5 only");
    addr = line_address(20, 0);
    write_and_settle(addr, '0);
    part.corrupt(addr, device_error(2, 64'h10) ^ device_error(5, 64'h300));
    data = byte_data(2, 8'h57) | byte_data(5, 8'h0E);
    mask = byte_mask(2) | byte_mask(4) | byte_mask(5) | byte_mask(11);
    line = LineCodes::full_poisoned(data);
    if (get_symbol(line, 8) !== 64'h70EB_9A0A_9626_34B1 || get_symbol(line, 9) !== 64'hEB9A_0A96_263A_DABE)
      fail($sformatf("full-line poison over bytes 2 and 5 gives checks %h and %h", get_symbol(line, 8), get_symbol(line, 9)));
    expect_rmw(addr, data, mask, 5, line, '0, "mode: sparse line poisoned by an RMW", request);
    expect_decode(addr, 5, STATUS_UNCORRECTABLE, 1'b0, 127, data, 1'b1, "mode: sparse full-line poison read", request);
    update = random_data();
    mask = byte_mask(40);
    expect_rmw(addr, update, mask, 5, LineCodes::full_poisoned(LineCodes::merge(data, update, mask)), '0,
               "mode: sparse full-line poison merged again", request);
    lone_write(addr, update, '1, 0, "full write over full-line poison");
    expect_decode(addr, 1, STATUS_CLEAN, 1'b0, -1, update, 1'b1, "mode: full-line poison rewritten", request);

    $display("mode: sector poison over bytes 0 and 6 of sector 0");
    set_mode(24, 1);
    addr = line_address(24, 0);
    write_and_settle(addr, '0);
    part.corrupt(addr, byte_error(0, 8'h3C) ^ byte_error(6, 8'h81));
    data = byte_data(0, 8'h01) | byte_data(6, 8'h2B);
    mask = byte_mask(0) | byte_mask(6);
    expect_rmw(addr, data, mask, 5, LineCodes::sector_poisoned(data, 4'b0001), sector_beat_mask(4'b0001),
               "mode: sector 0 poisoned by an RMW", request);
    expect_decode(addr, 5, STATUS_UNCORRECTABLE, 1'b1, 127, data, 1'b1, "mode: sector poison read", request);
    if (request.decoded.sector_bad !== 4'b0001 || !request.decoded.poisoned)
      fail($sformatf("sector poison: the bench model gives bad sectors %b", request.decoded.sector_bad));
    mask = byte_mask(20);
    data = LineCodes::merge(data, update, mask);
    expect_rmw(addr, update, mask, 5, LineCodes::encode(data, 1'b1), sector_beat_mask(4'b0010),
               "mode: sector 1 merged beside the poisoned sector", request);
    expect_decode(addr, 5, STATUS_UNCORRECTABLE, 1'b1, 127, data, 1'b1, "mode: sector poison read after a merge elsewhere", request);
    poisoned_data = data;
  endtask

  // Lines still in full-line code in a region being converted to sector mode
  task automatic converting_cases();
    bit [33:0] addr;
    data_t data;
    data_t merged;
    data_t update;
    mask_t mask;
    BenchRequest request;

    $display("mode: full-line line with bytes 0 and 1 set, bit 3 of byte 20 flipped while converting");
    data = byte_data(0, 8'h5A) | byte_data(1, 8'h5A);
    write_and_settle(line_address(19, 0), data);
    write_and_settle(line_address(19, 1), data);
    set_convert(32'h8000_0000 | 32'd19);
    set_mode(19, 1);
    part.corrupt(line_address(19, 0), byte_error(20, 8'h08));
    part.corrupt(line_address(19, 1), byte_error(20, 8'h08));
    expect_decode(line_address(19, 0), 4, STATUS_CORRECTED, 1'b0, 2, data, 1'b1, "mode: full-line line read while converting", request);
    update = random_data();
    mask = 64'h0000_000F_0000_0000;
    merged = LineCodes::merge(data, update, mask);
    expect_rmw(line_address(19, 0), update, mask, 4, LineCodes::encode(merged, 1'b1), '0,
               "mode: write to sector 2 converts the whole line", request);
    expect_decode(line_address(19, 0), 1, STATUS_CLEAN, 1'b1, -1, merged, 1'b1, "mode: converted line", request);
    set_convert(32'h0);
    mask = 64'h0000_0007_0000_0000;
    merged = LineCodes::merge(data, update, mask);
    expect_rmw(line_address(19, 1), update, mask, 4, LineCodes::encode(merged, 1'b1), '0,
               "mode: merge corrected in the other code without PART_CONVERT", request);
    expect_decode(line_address(19, 1), 1, STATUS_CLEAN, 1'b1, -1, merged, 1'b1, "mode: line rewritten in sector code", request);

    // Devices 3 and 6 corrupt bytes 7 and 28, which the mask covers with zeros
    $display("mode: full-line poison over zero data, then the region converted to sector mode");
    addr = line_address(21, 0);
    write_and_settle(addr, '0);
    part.corrupt(addr, device_error(3, 64'h0C00) ^ device_error(6, 64'h21_0000));
    expect_rmw(addr, '0, byte_mask(7) | byte_mask(28), 5, LineCodes::full_poisoned('0), '0,
               "mode: zero line poisoned by an RMW", request);
    expect_decode(addr, 5, STATUS_UNCORRECTABLE, 1'b0, 127, '0, 1'b1, "mode: poisoned zero line read in full-line mode", request);
    set_convert(32'h8000_0000 | 32'd21);
    set_mode(21, 1);
    expect_decode(addr, 5, STATUS_UNCORRECTABLE, 1'b1, 127, '0, 1'b0, "mode: poisoned zero line read in sector mode", request);

    $display("mode: write of byte 20 over the poisoned zero line, step 5 while converting");
    mask = byte_mask(20);
    merged = LineCodes::merge(request.decoded.data, update, mask);
    expect_rmw(addr, update, mask, 5, LineCodes::sector_poisoned(merged, 4'hF), '0,
               "mode: step 5 RMW in the converting region", request);
    expect_decode(addr, 5, STATUS_UNCORRECTABLE, 1'b1, 127, merged, 1'b1, "mode: every sector poisoned", request);
    if (request.decoded.sector_bad !== 4'hF || !request.decoded.poisoned)
      fail($sformatf("step 5 while converting: the bench model gives bad sectors %b", request.decoded.sector_bad));
    update = random_data();
    mask = 64'h0000_0000_0000_FFFF;
    merged = LineCodes::merge(merged, update, mask);
    expect_rmw(addr, update, mask, 5, LineCodes::sector_poisoned(merged, 4'b1110), '0,
               "mode: sector 0 written while converting", request);
    expect_decode(addr, 5, STATUS_UNCORRECTABLE, 1'b1, 127, merged, 1'b1, "mode: sector 0 rewritten, three sectors poisoned", request);
    if (request.decoded.sector_bad !== 4'b1110)
      fail($sformatf("after sector 0 the bench model gives bad sectors %b", request.decoded.sector_bad));
    set_convert(32'h0);
    mask = 64'h0000_0000_FFFF_0000;
    lone_write(addr, update, mask, 0, "sector 1 written without a read");
    merged = LineCodes::merge(merged, update, mask);
    expect_decode(addr, 5, STATUS_UNCORRECTABLE, 1'b1, 127, merged, 1'b1, "mode: sector 1 rewritten, two sectors poisoned", request);
    if (request.decoded.sector_bad !== 4'b1100)
      fail($sformatf("after sector 1 the bench model gives bad sectors %b", request.decoded.sector_bad));
    mask = 64'hFFFF_FFFF_0000_0000;
    lone_write(addr, update, mask, 0, "sectors 2 and 3 written without a read");
    merged = LineCodes::merge(merged, update, mask);
    expect_decode(addr, 1, STATUS_CLEAN, 1'b1, -1, merged, 1'b1, "mode: every sector rewritten", request);

    // Sector 0 holds two bad bytes, sector 2 one. Sectors 1 and 3 have zero syndromes, so the converting
    // RMW takes the line as sector-coded and poisons sector 0 alone.
    $display("mode: sector line with a bad sector, written while converting and while not");
    set_mode(22, 1);
    set_mode(23, 1);
    data = random_data();
    for (int region = 22; region <= 23; region++) begin
      write_and_settle(line_address(region, 0), data);
      part.corrupt(line_address(region, 0), byte_error(3, 8'h11) ^ byte_error(9, 8'h60) ^ byte_error(37, 8'h05));
    end
    set_convert(32'h8000_0000 | 32'd22);
    update = random_data();
    mask = 64'h0100_0000_FFFF_0000;
    merged = LineCodes::merge(data ^ byte_data(3, 8'h11) ^ byte_data(9, 8'h60), update, mask);
    expect_rmw(line_address(22, 0), update, mask, 5, LineCodes::sector_poisoned(merged, 4'b0001), '0,
               "mode: converting, the whole line written and the bad sector poisoned", request);
    expect_rmw(line_address(23, 0), update, mask, 5, LineCodes::encode(merged, 1'b1), sector_beat_mask(4'b1010),
               "mode: not converting, touched sectors only", request);
    set_convert(32'h0);
    expect_decode(line_address(22, 0), 5, STATUS_UNCORRECTABLE, 1'b1, 127, merged, 1'b1,
                  "mode: line written while converting", request);
    if (request.decoded.sector_bad !== 4'b0001)
      fail($sformatf("the line written while converting has bad sectors %b in the bench model", request.decoded.sector_bad));
    expect_decode(line_address(23, 0), 5, STATUS_UNCORRECTABLE, 1'b1, 127, merged, 1'b1,
                  "mode: line written in touched sectors", request);
    if (request.decoded.sector_bad !== 4'b0001)
      fail($sformatf("the line written in touched sectors has bad sectors %b in the bench model", request.decoded.sector_bad));
  endtask

  // Zero-mask sweeps that convert a region, with other traffic to the region meanwhile
  task automatic sweep_cases();
    bit [33:0] addr [8];
    data_t data [8];
    data_t update;
    mask_t mask;
    BenchRequest sweep [$];
    BenchRequest request;
    int steps [$];
    int reads_before;

    $display("mode: zero-mask sweep of a full-line region with clean, poisoned and bad lines");
    for (int i = 0; i < 8; i++) begin
      addr[i] = line_address(25, i);
      data[i] = random_data();
    end
    data[1] = '0;
    data[2] = '0;
    data[5] = byte_data(7, 8'h42);
    data[6] = line_data(part.memory_line(addr[6]));
    foreach (addr[i])
      if (i != 1 && i != 6)
        void'(part.push_write(addr[i], data[i], '1));
    drain();
    part.store(addr[1], '0);
    part.corrupt(addr[2], device_error(3, 64'h0C00) ^ device_error(6, 64'h21_0000));
    expect_rmw(addr[2], '0, byte_mask(7) | byte_mask(28), 5, LineCodes::full_poisoned('0), '0,
               "mode: sweep line 2 poisoned", request);
    part.corrupt(addr[3], device_error(4, {$urandom(), $urandom() | 32'h1}));
    part.corrupt(addr[4], device_error(1, 64'h9) ^ device_error(6, 64'h3_0000));
    part.corrupt(addr[7], device_error(8, 64'h1 << 17));

    // Convert the region with other requests to its lines among the zero-mask writes, and note
    // the decode step that each zero-mask write must end in
    set_convert(32'h8000_0000 | 32'd25);
    set_mode(25, 1);
    reads_before = part.dfi_reads;
    update = random_data();
    sweep.push_back(part.push_write(addr[0], random_data(), '0));
    steps.push_back(2);
    void'(part.push_read(addr[0]));
    for (int i = 1; i < 8; i++) begin
      sweep.push_back(part.push_write(addr[i], random_data(), '0));
      steps.push_back(i == 2 || i == 4 ? 5 : i == 3 || i == 7 ? 4 : 2);
    end
    void'(part.push_write(addr[5], update, 64'h0000_0000_0000_0F00));
    void'(part.push_write(addr[6], update, 64'h0000_0000_FFFF_0000));
    sweep.push_back(part.push_write(addr[7], random_data(), '0));
    steps.push_back(1);
    data[5] = LineCodes::merge(data[5], update, 64'h0000_0000_0000_0F00);
    data[6] = LineCodes::merge(data[6], update, 64'h0000_0000_FFFF_0000);

    // Clear PART_CONVERT as soon as the port has taken the last zero-mask write
    while (part.send_queue.size() > 0)
      tick();
    set_convert(32'h0);
    drain();
    if (part.dfi_reads - reads_before != 12)
      fail($sformatf("sweep: %0d DFI reads for 9 zero-mask writes, 2 sub-line writes and a read", part.dfi_reads - reads_before));
    foreach (sweep[i])
      if (sweep[i].kind != KIND_RMW || sweep[i].decoded.step != steps[i] || sweep[i].beat_mask !== '0 ||
          sweep[i].decoded.step == 5 && sweep[i].new_line !== LineCodes::sector_poisoned(sweep[i].decoded.data, 4'hF))
        fail($sformatf("sweep: zero-mask write %0d to line %h ends in step %0d with beat mask %h, the case step %0d",
                       i, sweep[i].addr, sweep[i].decoded.step, sweep[i].beat_mask, steps[i]));
    if (sweep[3].decoded.position !== 7'd4 || sweep[3].decoded.code !== 1'b0 ||
        sweep[7].decoded.position !== 7'd8 || sweep[7].decoded.code !== 1'b0)
      fail("sweep: the corrections in the other code are not reported as devices 4 and 8 in full-line code");
    data[2] = sweep[2].decoded.data;
    data[4] = sweep[4].decoded.data;
    foreach (addr[i]) begin
      if (i == 2 || i == 4) begin
        expect_decode(addr[i], 5, STATUS_UNCORRECTABLE, 1'b1, 127, data[i], 1'b1,
                      $sformatf("mode: sweep line %0d keeps its poison and data", i), request);
        if (request.decoded.sector_bad !== 4'hF)
          fail($sformatf("sweep: line %0d has bad sectors %b in the bench model", i, request.decoded.sector_bad));
      end else begin
        expect_decode(addr[i], 1, STATUS_CLEAN, 1'b1, -1, data[i], 1'b1,
                      $sformatf("mode: sweep line %0d in sector code", i), request);
      end
    end
    mask = 64'h0000_0000_FFFF_FFFF;
    lone_write(addr[0], update, mask, 0, "sector write after the sweep");
    lone_write(addr[2], update, mask, 0, "sector write over poison after the sweep");
    expect_decode(addr[0], 1, STATUS_CLEAN, 1'b1, -1, LineCodes::merge(data[0], update, mask), 1'b1,
                  "mode: sweep line 0 after a sector write", request);
    expect_decode(addr[2], 5, STATUS_UNCORRECTABLE, 1'b1, 127, LineCodes::merge(data[2], update, mask), 1'b1,
                  "mode: sweep line 2 after a sector write", request);
    if (request.decoded.sector_bad !== 4'b1100)
      fail($sformatf("sweep: line 2 has bad sectors %b after a sector write", request.decoded.sector_bad));

    $display("mode: zero-mask sweep of a sector region back to full-line mode");
    set_mode(26, 1);
    for (int i = 0; i < 3; i++) begin
      addr[i] = line_address(26, i);
      data[i] = random_data();
      write_and_settle(addr[i], data[i]);
    end
    part.corrupt(addr[1], byte_error(34, 8'h90) ^ byte_error(45, 8'h06));
    mask = byte_mask(40);
    data[1] = LineCodes::merge(data[1] ^ byte_data(34, 8'h90) ^ byte_data(45, 8'h06), update, mask);
    expect_rmw(addr[1], update, mask, 5, LineCodes::sector_poisoned(data[1], 4'b0100), sector_beat_mask(4'b0100),
               "mode: sector 2 of line 1 poisoned", request);
    part.corrupt(addr[2], byte_error(50, 8'h77));
    set_convert(32'h8000_0000 | 32'd26);
    set_mode(26, 0);
    sweep.delete();
    for (int i = 0; i < 3; i++)
      sweep.push_back(part.push_write(addr[i], random_data(), '0));
    while (part.send_queue.size() > 0)
      tick();
    set_convert(32'h0);
    drain();
    if (sweep[0].decoded.step != 2 || sweep[0].new_line !== LineCodes::encode(data[0], 1'b0) ||
        sweep[1].decoded.step != 5 || sweep[1].new_line !== LineCodes::full_poisoned(data[1]) ||
        sweep[2].decoded.step != 4 || sweep[2].decoded.position !== 7'd50 || sweep[2].new_line !== LineCodes::encode(data[2], 1'b0))
      fail($sformatf("the sweep back to full-line mode ends in steps %0d, %0d and %0d in the bench model",
                     sweep[0].decoded.step, sweep[1].decoded.step, sweep[2].decoded.step));
    expect_decode(addr[0], 1, STATUS_CLEAN, 1'b0, -1, data[0], 1'b1, "mode: line 0 back in full-line code", request);
    expect_decode(addr[1], 5, STATUS_UNCORRECTABLE, 1'b0, 127, data[1], 1'b1, "mode: line 1 keeps its poison in full-line code", request);
    expect_decode(addr[2], 1, STATUS_CLEAN, 1'b0, -1, data[2], 1'b1, "mode: line 2 corrected and rewritten in full-line code", request);
  endtask

  // When PART_CONVERT applies, and where a zero mask is discarded
  task automatic convert_order_cases();
    bit [33:0] addr;
    data_t data;
    data_t update;
    mask_t mask;
    BenchRequest request;
    int reads_before;
    int writes_before;

    $display("mode: a sector write accepted before PART_CONVERT is written stays a sector write");
    set_mode(27, 1);
    addr = line_address(27, 0);
    data = random_data();
    write_and_settle(addr, data);
    update = random_data();
    mask = 64'h0000_0000_FFFF_0000;
    reads_before = part.dfi_reads;
    request = part.push_write(addr, update, mask);
    while (part.send_queue.size() > 0)
      tick();
    set_convert(32'h8000_0000 | 32'd27);
    drain();
    data = LineCodes::merge(data, update, mask);
    if (request.kind != KIND_SECTOR || part.dfi_reads != reads_before)
      fail("a sector write accepted before the PART_CONVERT write was sent read its line");
    mask = 64'hFFFF_0000_0000_0000;
    expect_rmw(addr, update, mask, 1, LineCodes::encode(LineCodes::merge(data, update, mask), 1'b1), '0,
               "mode: the next sector write is an RMW", request);
    data = LineCodes::merge(data, update, mask);

    $display("mode: zero masks outside the converting region are discarded, inside they rewrite the line");
    reads_before = part.dfi_reads;
    writes_before = part.dfi_writes;
    void'(part.push_write(line_address(16, 1), random_data(), '0));
    void'(part.push_write(line_address(17, 1), random_data(), '0));
    drain();
    if (part.dfi_reads != reads_before || part.dfi_writes != writes_before)
      fail("a zero-mask write outside the converting region reached the DFI");
    part.corrupt(addr, byte_error(71, 8'h40));
    expect_rmw(addr, random_data(), '0, 3, LineCodes::encode(data, 1'b1), '0, "mode: zero mask rewrites a sector line", request);
    set_convert(32'h8000_0000 | 32'd20);
    data = random_data();
    write_and_settle(line_address(20, 1), data);
    part.corrupt(line_address(20, 1), device_error(9, 64'h4000));
    expect_rmw(line_address(20, 1), random_data(), '0, 3, LineCodes::encode(data, 1'b0), '0,
               "mode: zero mask rewrites a full-line line", request);

    $display("mode: a zero-mask write between other requests to one line in a converting region");
    void'(part.push_write(line_address(20, 1), update, 64'h0000_00FF_0000_0000));
    void'(part.push_write(line_address(20, 1), random_data(), '0));
    void'(part.push_read(line_address(20, 1)));
    void'(part.push_write(line_address(20, 1), update, '1));
    request = part.push_write(line_address(20, 1), random_data(), '0);
    void'(part.push_read(line_address(20, 1)));
    drain();
    if (request.kind != KIND_RMW || request.decoded.step != 1 || request.decoded.data !== update)
      fail("the last zero-mask write did not see the full write before it");
    set_convert(32'h0);
  endtask

  // Lines left in sector code by a core reset
  task automatic reset_code_cases(data_t poisoned_data);
    data_t data;
    data_t update;
    mask_t mask;
    BenchRequest request;
    int bit_index [4];

    $display("mode: sector lines holding byte 0, one bit of device 0 flipped after a core reset");
    set_mode(18, 1);
    data = byte_data(0, 8'h01);
    for (int line = 0; line < 4; line++)
      write_and_settle(line_address(18, line), data);
    reset_core();
    wait_ready();
    clear_convert();
    bit_index = '{3, 0, 5, 7};
    for (int line = 0; line < 4; line++) begin
      part.corrupt(line_address(18, line), byte_error(16 * line + 1, 8'h1 << bit_index[line]));
      expect_decode(line_address(18, line), 4, STATUS_CORRECTED, 1'b1, 16 * line + 1, data, 1'b1,
                    $sformatf("mode: sector line after the reset, byte %0d", 16 * line + 1), request);
    end
    update = random_data();
    mask = byte_mask(30);
    expect_rmw(line_address(18, 1), update, mask, 4, LineCodes::encode(LineCodes::merge(data, update, mask), 1'b0), '0,
               "mode: sector line merged in full-line code", request);
    expect_decode(line_address(18, 1), 1, STATUS_CLEAN, 1'b0, -1, LineCodes::merge(data, update, mask), 1'b1,
                  "mode: sector line after the merge", request);

    $display("mode: sector poison read in full-line mode after the core reset");
    expect_decode(line_address(24, 0), 5, STATUS_UNCORRECTABLE, 1'b0, 127, poisoned_data, 1'b1,
                  "mode: sector poison in full-line mode", request);
    mask = byte_mask(50);
    expect_rmw(line_address(24, 0), update, mask, 5, LineCodes::full_poisoned(LineCodes::merge(poisoned_data, update, mask)),
               '0, "mode: sector poison merged in full-line code becomes full-line poison", request);
    expect_decode(line_address(24, 0), 5, STATUS_UNCORRECTABLE, 1'b0, 127, LineCodes::merge(poisoned_data, update, mask),
                  1'b1, "mode: full-line poison after the merge", request);
  endtask

  // Sparse lines, poison and conversion under the decode order
  task automatic decode_order_cases();
    data_t poisoned_data;
    sparse_line_cases();
    poison_cases(poisoned_data);
    converting_cases();
    sweep_cases();
    convert_order_cases();
    reset_code_cases(poisoned_data);
  endtask

  // Read and merge lines left in the old code
  task automatic test_mode_change();
    bit [33:0] addr;

    $display("mode: register map");
    reg_write(10'h0A5, 32'hDEAD_BEEF);
    reg_write(10'h0A4, 32'h1234_5678);
    part.mode_words[8'h52] = {32'hDEAD_BEEF, 32'h1234_5678};
    check_mode_word(8'h52);
    reg_write(10'h0A4, 32'h0);
    part.mode_words[8'h52][31:0] = '0;
    check_mode_word(8'h52);
    reg_write(10'h0A5, 32'h0);
    part.mode_words[8'h52] = '0;
    reg_write(10'h3F0, 32'hFFFF_FFFF);
    reg_expect(10'h3F0, 32'h0);
    reg_write(10'h200, 32'hFFFF_FFFF);
    reg_expect(10'h200, 32'h1, STATUS_MASK);
    reg_expect(10'h201, 32'h0);

    $display("mode: neighbouring table words hold their own values");
    for (int word = 32; word < 36; word++) begin
      part.mode_words[word] = {$urandom(), $urandom()};
      reg_write({1'b0, 8'(word), 1'b0}, part.mode_words[word][31:0]);
      reg_write({1'b0, 8'(word), 1'b1}, part.mode_words[word][63:32]);
    end
    for (int word = 32; word < 36; word++)
      check_mode_word(word);

    $display("mode: full-line lines read and merged after a change to sector mode");
    for (int i = 0; i < 16; i++)
      void'(part.push_write(line_address(5, i), random_data(), '1));
    drain();
    set_mode(5, 1);
    check_mode_word(0);
    for (int i = 0; i < 16; i++)
      void'(part.push_read(line_address(5, i)));
    for (int i = 0; i < 8; i++)
      void'(part.push_write(line_address(5, i), random_data(), random_partial_mask()));
    for (int i = 8; i < 12; i++)
      void'(part.push_write(line_address(5, i), random_data(), random_sector_mask()));
    for (int i = 0; i < 16; i++)
      void'(part.push_read(line_address(5, i)));
    drain();
    if (part.mismatch_seen < 16)
      fail($sformatf("only %0d reads went through the other-mode rule", part.mismatch_seen));

    $display("mode: lines above 32 GB stay in full-line mode");
    addr = {5'b00010, 14'd5, 15'd7};
    void'(part.push_write(addr, random_data(), random_partial_mask()));
    void'(part.push_read(addr, device_error(9, 64'h8000)));
    drain();

    $display("mode: sector lines read and merged after a change back to full-line mode");
    for (int i = 16; i < 32; i++)
      void'(part.push_write(line_address(5, i), random_data(), '1));
    drain();
    set_mode(5, 0);
    for (int i = 16; i < 32; i++)
      void'(part.push_read(line_address(5, i)));
    for (int i = 16; i < 24; i++)
      void'(part.push_write(line_address(5, i), random_data(), random_partial_mask()));
    for (int i = 16; i < 32; i++)
      void'(part.push_read(line_address(5, i)));
    drain();

    $display("mode: sector lines read and merged after a core reset");
    set_mode(6, 1);
    set_mode(200, 1);
    check_mode_word(3);
    for (int i = 0; i < 16; i++)
      void'(part.push_write(line_address(6, i), random_data(), '1));
    drain();
    reset_core();
    wait_ready();
    clear_convert();
    check_mode_word(0);
    check_mode_word(3);
    for (int i = 0; i < 16; i++)
      void'(part.push_read(line_address(6, i)));
    for (int i = 0; i < 8; i++)
      void'(part.push_write(line_address(6, i), random_data(), random_partial_mask()));
    for (int i = 0; i < 16; i++)
      void'(part.push_read(line_address(6, i)));
    drain();

    $display("mode: sector-aligned write to a line still in full-line code");
    set_mode(7, 1);
    addr = line_address(7, 3);
    void'(part.push_read(addr));
    void'(part.push_write(addr, random_data(), 64'h0000_0000_FFFF_0000));
    void'(part.push_read(addr));
    void'(part.push_write(addr, random_data(), '1));
    void'(part.push_read(addr));
    drain();

    convert_cases();
    other_code_cases();
    decode_order_cases();

    $display("mode: traffic across regions of both modes");
    set_mode(0, 1);
    set_mode(2, 1);
    feed(400, 4, 32, 40, 50);
    drain();
  endtask

  // Fail a step in which no merged line parked
  task automatic expect_parks(int parks_before, string label);
    if (part.parks == parks_before)
      fail($sformatf("%s: nothing parked", label));
    else
      $display("%s: %s, %0d parked", test_name, label, part.parks - parks_before);
  endtask

  // Park a merged line. A read of another line is presented and held with ready low before the
  // merged line is ready, so the gearbox has no room for the merged write.
  task automatic park_merge(bit [33:0] addr, data_t data, mask_t mask, bit [33:0] blocker);
    BenchRequest request;
    int parks_before;
    parks_before = part.parks;
    request = part.push_write(addr, data, mask);
    while (request.read_cycle < 0)
      tick();
    part.ready_force_low = 1;
    void'(part.push_read(blocker));
    while (request.first_half_cycle < 0)
      tick();
    tick(60);
    part.ready_force_low = 0;
    drain();
    expect_parks(parks_before, $sformatf("merged line of %h behind the read of %h", addr, blocker));
  endtask

  task automatic deferred_merge_cases();
    bit [33:0] addr;
    data_t update;
    line_t stored;
    BenchRequest request;

    $display("backpressure: two bad bytes in sector 0, a four-byte write to sector 1 parked with ready low");
    set_mode(4, 1);
    addr = line_address(4, 0);
    write_and_settle(addr, random_data());
    part.corrupt(addr, byte_error(2, 8'h44) ^ byte_error(9, 8'h18));
    stored = part.memory[addr];
    update = random_data();
    park_merge(addr, update, 64'h0000_0000_000F_0000, line_address(4, 1));
    if (part.memory[addr][159:0] !== stored[159:0])
      fail("the parked merge rewrote beats of sector 0");
    expect_read(addr, STATUS_UNCORRECTABLE, 1'b1, '0, "sector 0 after the parked merge", -1, request);
    if (request.decoded.sector_bad !== 4'b0001 || request.decoded.data[128 +: 32] !== update[128 +: 32])
      fail($sformatf("after the parked merge the bench model expects bad sectors %b", request.decoded.sector_bad));

    $display("backpressure: two bad devices, a sub-line write parked with ready low");
    addr = line_address(0, 400);
    write_and_settle(addr, random_data());
    part.corrupt(addr, device_error(1, 64'h30) ^ device_error(7, 64'h5));
    park_merge(addr, update, 64'h0000_0000_00FF_0000, line_address(0, 401));
    expect_read(addr, STATUS_UNCORRECTABLE, 1'b0, '0, "poison after the parked merge", -1, request);
    if (request.decoded.raw[128 +: 64] !== update[128 +: 64])
      fail("the poisoned line does not hold the new bytes in the bench model");
  endtask

  // Park merged lines while dfi_cmd_ready is low
  task automatic test_backpressure();
    int parks_before;
    $display("backpressure: back-to-back reads and back-to-back writes with ready high");
    for (int i = 0; i < 40; i++)
      void'(part.push_read(line_address(0, i)));
    for (int i = 0; i < 40; i++)
      void'(part.push_write(line_address(0, 100 + i), random_data(), '1));
    drain();

    $display("backpressure: %0d sub-line writes in flight, then ready low for 300 cycles", TRACKER_DEPTH);
    set_mode(1, 1);
    parks_before = part.parks;
    for (int i = 0; i < TRACKER_DEPTH + 8; i++)
      void'(part.push_write(line_address(i % 2, 200 + i), random_data(), random_partial_mask()));
    while (part.rmw_in_flight < TRACKER_DEPTH && part.send_queue.size() > 0)
      tick();
    tick(20);
    part.ready_force_low = 1;
    tick(300);
    part.ready_force_low = 0;
    drain();
    expect_parks(parks_before, "merged lines behind the first merged write");

    deferred_merge_cases();

    $display("backpressure: ready low in random bursts of 1 to 300 cycles");
    part.ready_mode = 1;
    feed(1200, 2, 48, 30, 70, 5);
    drain(60000);
    part.ready_mode = 0;
    part.cmd_ready = 1;
    $display("backpressure: %0d sub-line writes, %0d open at most", part.rmw_done, part.max_rmw_in_flight);
  endtask

  // Reset in each cycle of a write pair
  task automatic reset_on_write(int offset);
    bit [33:0] addr;
    int reset_step;
    addr = line_address(0, 500 + offset);
    $display("resets: reset %0d cycles after the write command is accepted", offset);
    part.ready_force_low = 1;
    void'(part.push_write(addr, random_data(), '1));
    while (dfi_cmd_valid !== 1'b1)
      tick();
    tick(2);

    // Release ready at step 0, so the write is accepted at the second rising edge
    reset_step = offset + 1;
    for (int step = (reset_step < 0 ? reset_step : 0); step <= (reset_step > 0 ? reset_step : 0); step++) begin
      if (step == 0)
        part.ready_force_low = 0;
      if (step == reset_step)
        rst_n = 1'b0;
      tick();
    end
    tick(RESET_CYCLES - 1);
    rst_n = 1'b1;
    tick(2);
    wait_ready();
    void'(part.push_read(addr));
    drain();
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    int reads_before;

    $display("resets: core reset in each cycle of a write pair");
    for (int offset = -2; offset <= 3; offset++)
      reset_on_write(offset);

    $display("resets: core reset in mid-traffic");
    set_mode(1, 1);
    for (int trial = 0; trial < 3; trial++) begin
      part.ready_mode = trial;
      random_traffic(300, 2, 32, 40, 50, 5);
      tick(200 + 150 * trial);
      rst_n = 1'b0;
      part.send_queue.delete();
      tick(RESET_CYCLES);
      rst_n = 1'b1;
      part.ready_mode = 0;
      part.cmd_ready = 1;
      tick(2);
      wait_ready();
      feed(100, 2, 32, 40, 50);
      drain();
      set_mode(1, 1);
    end

    $display("resets: requests and a register read in the first cycle after reset");
    random_traffic(50, 1, 16, 50, 30);
    tick(30);
    rst_n = 1'b0;
    part.send_queue.delete();
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    void'(part.push_read(line_address(0, 3)));
    void'(part.push_write(line_address(0, 4), random_data(), random_partial_mask()));
    void'(part.push_read(line_address(0, 4)));
    reg_access(1'b0, 10'h200, '0, rdata, SWEEP_LIMIT + REGISTER_LIMIT);
    if (rdata[0] !== 1'b1)
      fail($sformatf("PART_STATUS %h answered before the sweep ended", rdata));
    drain();

    $display("resets: from a random state");
    scramble = 1;
    tick(300);
    rst_n = 1'b0;
    tick(RESET_CYCLES);
    part = new("part");
    scramble = 0;
    bist_active = 1'b0;
    bist_op = 2'b00;
    reg_req_valid = 1'b0;
    rst_n = 1'b1;
    tick(2);
    wait_ready();
    reg_expect(10'h200, 32'h1, STATUS_MASK);
    feed(300, 1, 32, 50, 40);
    drain();

    $display("resets: read data returned after the core reset that dropped its read");
    set_mode(1, 1);
    reads_before = part.dfi_reads;
    part.keep_returns = 1;
    void'(part.push_read(line_address(1, 9)));
    void'(part.push_write(line_address(1, 9), random_data(), random_sector_mask()));
    while (part.dfi_reads == reads_before || part.send_queue.size() > 0)
      tick();
    tick(4);
    reset_core();
    part.send_queue.delete();
    tick(80);
    part.keep_returns = 0;
    wait_ready();
    void'(part.push_read(line_address(1, 9)));
    drain();

    $display("resets: stray read data while no read is outstanding");
    part.ready_mode = 1;
    part.ready_burst_max = 30;
    part.stray_data = 1;
    feed(200, 1, 32, 60, 40);
    drain();
    part.stray_data = 0;
    part.ready_mode = 0;
    part.cmd_ready = 1;
  endtask

  // Replay the ordering models' counterexamples
  task automatic counterexample_cases();
    bit [33:0] line_a;
    bit [33:0] line_b;

    $display("hazards: sub-line write and a read of one line in the next cycle, ready low for two cycles");
    line_a = line_address(0, 40);
    part.store(line_a, '0);
    part.ready_force_low = 1;
    void'(part.push_write(line_a, random_data(), 64'h1));
    void'(part.push_read(line_a));
    while (part.send_queue.size() > 0)
      tick();
    tick(2);
    part.ready_force_low = 0;
    drain();

    $display("hazards: RMW of sector 1, then a sector write of sector 1, back to back");
    line_b = line_address(1, 41);
    part.store(line_b, '0);
    void'(part.push_write(line_b, random_data(), 64'h0000_0000_0FF0_0000));
    void'(part.push_write(line_b, random_data(), 64'h0000_0000_FFFF_0000));
    void'(part.push_read(line_b));
    drain();

    $display("hazards: read of another line decoded as an RMW merges");
    line_a = line_address(0, 42);
    line_b = line_address(1, 43);
    void'(part.push_write(line_a, random_data(), random_partial_mask()));
    void'(part.push_read(line_b));
    void'(part.push_read(line_a));
    drain();

    $display("hazards: two merges close together, the second written back to its slot");
    for (int trial = 0; trial < 2; trial++) begin
      line_a = line_address(0, 44 + 2 * trial);
      line_b = line_address(1, 45 + 2 * trial);
      part.store(line_b, '0);
      if (trial == 1)
        part.corrupt(line_b, byte_error(34, 8'h21) ^ byte_error(45, 8'h84));
      void'(part.push_write(line_a, random_data(), random_partial_mask()));
      void'(part.push_write(line_b, random_data(), 64'h0000_0000_0000_0F0F));
      void'(part.push_read(line_a));
      void'(part.push_read(line_b));
      void'(part.push_write(line_b, random_data(), 64'h0000_FFFF_0000_0000));
      void'(part.push_read(line_b));
      drain();
    end
  endtask

  // Hold one line per tracker entry, then probe the line of one entry with reads that differ from it
  // in one address bit each, and last with a read of the line itself. The probes start only after
  // every held line has been read, so that the stored addresses decide and not the bypass of the
  // latest allocation. A probe that differs must go out ahead of the held line's write, and the
  // exact one after it.
  task automatic tracker_probe(bit [27:0] high, int target, int first_bit, int last_bit);
    BenchRequest held [$];
    BenchRequest probes [$];
    BenchRequest exact;
    bit [33:0] line;
    int waited;

    // Fill every entry
    for (int i = 0; i < TRACKER_DEPTH; i++)
      held.push_back(part.push_write({high, 6'(i)}, random_data(), random_partial_mask()));
    waited = 0;
    while (part.rmw_in_flight < TRACKER_DEPTH && waited < 300) begin
      tick();
      waited++;
    end
    if (part.rmw_in_flight < TRACKER_DEPTH)
      fail($sformatf("tracker probe: only %0d of %0d sub-line writes in flight", part.rmw_in_flight, TRACKER_DEPTH));

    // Probe one held line
    line = {high, 6'(target)};
    for (int b = first_bit; b <= last_bit; b++)
      probes.push_back(part.push_read(line ^ (34'd1 << b)));
    exact = part.push_read(line);
    drain();

    // Compare command order at the DFI port
    foreach (probes[i])
      if (probes[i].read_cycle < 0 || probes[i].read_cycle > held[target].write_cycle)
        fail($sformatf("tracker probe: read of %h, one bit off held line %h, went out at cycle %0d, after the held write at %0d",
                       probes[i].addr, line, probes[i].read_cycle, held[target].write_cycle));
    if (exact.read_cycle < held[target].write_cycle)
      fail($sformatf("tracker probe: read of held line %h went out at cycle %0d, before its write at %0d",
                     line, exact.read_cycle, held[target].write_cycle));
  endtask

  // Probe every entry's line in every address bit above the entry index, with high bits all ones and all zeros
  task automatic tracker_probe_cases();
    int first_bit;
    first_bit = $clog2(TRACKER_DEPTH);
    for (int pattern = 0; pattern < 2; pattern++) begin
      $display("hazards: every tracker entry probed one address bit off its line, high bits all %0s",
               pattern == 0 ? "ones" : "zeros");
      for (int target = 0; target < TRACKER_DEPTH; target++)
        for (int low = first_bit; low < 34; low += 12)
          tracker_probe(pattern == 0 ? 28'hFFF_FFFF : 28'h000_0000, target, low, low + 11 < 33 ? low + 11 : 33);
    end
  endtask

  // Send requests that meet on one line
  task automatic test_hazards();
    bit [33:0] line_a;
    bit [33:0] line_b;
    int parks_before;
    bit [33:0] spread_lines [8];
    set_mode(1, 1);
    for (int region = 0; region < 2; region++) begin
      line_a = line_address(region, 10);
      line_b = line_address(region, 11);
      $display("hazards: region %0d write then read, sub-line write then read", region);
      void'(part.push_write(line_a, random_data(), '1));
      void'(part.push_read(line_a));
      void'(part.push_write(line_a, random_data(), random_partial_mask()));
      void'(part.push_read(line_a));
      drain();

      $display("hazards: region %0d chained sub-line writes to one line", region);
      for (int i = 0; i < 6; i++)
        void'(part.push_write(line_a, random_data(), random_partial_mask()));
      void'(part.push_read(line_a));
      drain();

      $display("hazards: region %0d full write and other lines behind a sub-line write", region);
      void'(part.push_write(line_a, random_data(), random_partial_mask()));
      void'(part.push_write(line_a, random_data(), '1));
      void'(part.push_read(line_b));
      void'(part.push_read(line_a));
      void'(part.push_write(line_b, random_data(), random_partial_mask()));
      void'(part.push_write(line_a, random_data(), '0));
      void'(part.push_write(line_a, random_data(), random_partial_mask()));
      void'(part.push_read(line_a));
      void'(part.push_read(line_b));
      drain();

      $display("hazards: region %0d read, sub-line write and read of one line", region);
      void'(part.push_read(line_a));
      void'(part.push_write(line_a, random_data(), random_partial_mask()));
      void'(part.push_read(line_a));
      void'(part.push_write(line_a, random_data(), random_sector_mask()));
      void'(part.push_write(line_a, random_data(), random_partial_mask()));
      void'(part.push_write(line_a, random_data(), random_sector_mask()));
      void'(part.push_read(line_a));
      drain();

      $display("hazards: region %0d merged line parked behind a read of another line, then read", region);
      parks_before = part.parks;
      void'(part.push_write(line_a, random_data(), random_partial_mask()));
      while (part.rmw_in_flight == 0)
        tick();
      part.ready_force_low = 1;
      void'(part.push_read(line_b));
      void'(part.push_read(line_a));
      tick(120);
      part.ready_force_low = 0;
      drain();
      expect_parks(parks_before, $sformatf("region %0d merged line", region));
    end

    counterexample_cases();

    $display("hazards: random traffic over four lines");
    feed(800, 2, 2, 40, 60);
    drain();
    $display("hazards: random traffic over four lines with ready bursts");
    part.ready_mode = 1;
    part.ready_burst_max = 40;
    feed(600, 2, 2, 40, 60, 5);
    drain();
    part.ready_mode = 0;
    part.cmd_ready = 1;

    $display("hazards: a request to the line of each tracker entry, high address bits all ones, then all zeros");
    for (int pattern = 0; pattern < 2; pattern++)
      for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
        for (int i = 0; i < TRACKER_DEPTH; i++)
          void'(part.push_write({pattern == 0 ? 28'hFFF_FFFF : 28'h000_0001, 6'(i)}, random_data(), random_partial_mask()));
        void'(part.push_read({pattern == 0 ? 28'hFFF_FFFF : 28'h000_0001, 6'(entry)}));
        void'(part.push_write({pattern == 0 ? 28'hFFF_FFFF : 28'h000_0001, 6'(entry)}, random_data(), random_partial_mask()));
        drain();
      end

    tracker_probe_cases();

    $display("hazards: random traffic over eight lines spread over the whole address");
    for (int i = 0; i < 8; i++)
      spread_lines[i] = {$urandom(), $urandom()};
    for (int i = 0; i < 900; i++) begin
      bit [33:0] addr;
      addr = spread_lines[$urandom_range(7, 0)];
      if ($urandom_range(2, 0) == 0)
        void'(part.push_read(addr));
      else if ($urandom_range(3, 0) == 0)
        void'(part.push_write(addr, random_data(), '1));
      else
        void'(part.push_write(addr, random_data(), random_partial_mask()));
      while (part.send_queue.size() > 16)
        tick();
    end
    drain();
  endtask

  // Drive the BIST port after traffic drains
  task automatic bist_operation(logic [1:0] op, logic [7:0] addr, logic [1:0] background, logic invert);
    bist_op = op;
    bist_addr = addr;
    bist_background = background;
    bist_invert = invert;
    tick();
    bist_op = 2'b00;
  endtask

  task automatic expect_bist_fail(logic [9:0] value);
    tick(8);
    if (bist_fail !== value)
      fail($sformatf("bist_fail %b, expected %b", bist_fail, value));
  endtask

  // Raise bist_active at several points of a burst, checking bist_idle every cycle
  task automatic bist_during_burst(int delay, int count, bit reads_only = 1'b0);
    int waited;
    for (int i = 0; i < count; i++)
      if (i % 3 == 0 && !reads_only)
        void'(part.push_write(line_address(0, 300 + i), random_data(), random_partial_mask()));
      else
        void'(part.push_read(line_address(0, 300 + i)));
    tick(delay);
    bist_active = 1'b1;
    waited = 0;
    while (bist_idle !== 1'b1 && waited < 2000) begin
      tick();
      waited++;
    end
    if (part.outstanding() != 0)
      fail($sformatf("bist_idle rose with requests open, start %0d cycles into a burst", delay));
    bist_active = 1'b0;
    reset_core();
    wait_ready();
    drain();
  endtask

  // Wait for the partition to drain before sending operations
  task automatic wait_bist_idle();
    int waited;
    waited = 0;
    while (bist_idle !== 1'b1) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("bist_idle never rose");
        return;
      end
    end
  endtask

  // Raise bist_active from low, which clears bist_fail
  task automatic bist_restart();
    bist_active = 1'b0;
    tick(2);
    bist_active = 1'b1;
    wait_bist_idle();
  endtask

  // Write zeros to the words under test and read them back clean
  task automatic bist_zero_words();
    for (int i = 0; i < RESET_WORDS; i++)
      bist_operation(2'b01, 8'(RESET_WORD_FIRST + i), 2'b00, 1'b0);
    for (int i = 0; i < RESET_WORDS; i++)
      bist_operation(2'b10, 8'(RESET_WORD_FIRST + i), 2'b00, 1'b0);
    expect_bist_fail(10'h000);
  endtask

  // Present an operation in every reset cycle after the first and in the first cycle after it.
  // Writes store 64'hF0F0_F0F0_F0F0_F0F0 and reads expect a third pattern, so an executed
  // read mismatches whether or not an earlier write went through.
  task automatic bist_ops_in_reset(bit reads_last);
    logic [7:0] addr;
    bit read;
    rst_n = 1'b0;
    bist_op = 2'b00;
    tick();
    for (int step = 0; step < RESET_CYCLES; step++) begin
      addr = 8'(RESET_WORD_FIRST + step + (reads_last ? 0 : RESET_CYCLES));
      read = (step % 2 == 1) == reads_last;
      if (step == RESET_CYCLES - 1)
        rst_n = 1'b1;
      bist_addr = addr;
      if (read) begin
        bist_op = 2'b10;
        bist_background = step < 2 ? 2'b01 : 2'b10;
        bist_invert = step >= 2;
      end else begin
        bist_op = 2'b01;
        bist_background = 2'b11;
        bist_invert = 1'b1;
      end
      tick();
    end
    bist_op = 2'b00;
  endtask

  // Check the words under test after a reset that carried operations
  task automatic bist_check_after_reset(string label);
    if (bist_fail !== 10'h000)
      fail($sformatf("%s: bist_fail %b after reads presented in reset", label, bist_fail));
    if (bist_active === 1'b1)
      wait_bist_idle();
    else
      bist_restart();
    for (int i = 0; i < RESET_WORDS; i++)
      bist_operation(2'b10, 8'(RESET_WORD_FIRST + i), 2'b00, 1'b0);
    tick(8);
    if (bist_fail !== 10'h000)
      fail($sformatf("%s: bist_fail %b reading back zeros, a write presented in reset reached a macro",
                     label, bist_fail));
  endtask

  // Unlock the port with a plain core reset and run traffic
  task automatic bist_traffic_after();
    bist_active = 1'b0;
    reset_core();
    wait_ready();
    reg_expect(10'h200, 32'h1, STATUS_MASK);
    feed(100, 1, 32, 50, 40);
    drain();
  endtask

  // Present operations in reset with bist_active high and low.
  // The partition clears bist_fail in a core reset, and again after it while bist_active is still
  // high, so an executed read can show in bist_fail only in the cases with bist_active low.
  task automatic bist_reset_cases();
    bit locked_ready;
    for (int reads_last = 0; reads_last < 2; reads_last++) begin
      $display("bist: %0s last in reset, bist_active high", reads_last ? "read" : "write");
      bist_restart();
      bist_zero_words();
      bist_ops_in_reset(1'(reads_last));
      locked_ready = 1'b0;
      for (int i = 0; i < SWEEP_LIMIT; i++) begin
        tick();
        locked_ready |= sch_req_ready === 1'b1;
      end
      if (locked_ready)
        fail("sch_req_ready rose after a core reset with bist_active high");
      bist_check_after_reset("bist_active high");
      bist_traffic_after();
    end

    for (int reads_last = 0; reads_last < 2; reads_last++) begin
      $display("bist: %0s last in reset, bist_active low", reads_last ? "read" : "write");
      bist_restart();
      bist_zero_words();
      bist_active = 1'b0;
      tick(4);
      bist_ops_in_reset(1'(reads_last));
      wait_ready();
      reg_expect(10'h200, 32'h1, STATUS_MASK);
      bist_check_after_reset("bist_active low");
      bist_traffic_after();
    end

    $display("bist: traffic straight after a reset that carried operations");
    bist_restart();
    bist_zero_words();
    bist_active = 1'b0;
    tick(4);
    bist_ops_in_reset(1'b1);
    wait_ready();
    feed(100, 1, 32, 50, 40);
    drain();
    if (bist_fail !== 10'h000)
      fail($sformatf("bist_fail %b after traffic that followed operations in reset", bist_fail));
  endtask

  task automatic test_bist();
    int waited;
    $display("bist: sub-line writes and reads in flight with ready low");
    for (int i = 0; i < 16; i++)
      void'(part.push_write(line_address(0, i), random_data(), random_partial_mask()));
    for (int i = 0; i < 24; i++)
      void'(part.push_read(line_address(0, 40 + i)));
    while (part.send_queue.size() > 0)
      tick();
    part.ready_force_low = 1;
    bist_active = 1'b1;
    tick(3);
    if (sch_req_ready !== 1'b0)
      fail("sch_req_ready high while bist_active");
    tick(100);
    part.ready_force_low = 0;
    waited = 0;
    while (bist_idle !== 1'b1) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("bist_idle never rose");
        break;
      end
    end
    if (part.outstanding() != 0)
      fail("bist_idle rose with requests open");
    $display("bist: drained after %0d cycles", waited);

    $display("bist: write and compare, matching and not");
    for (int addr = 0; addr < 4; addr++)
      bist_operation(2'b01, 8'(addr), 2'b01, 1'b0);
    bist_operation(2'b01, 8'd100, 2'b10, 1'b1);
    for (int addr = 0; addr < 4; addr++)
      bist_operation(2'b10, 8'(addr), 2'b01, 1'b0);
    bist_operation(2'b10, 8'd100, 2'b10, 1'b1);
    bist_operation(2'b11, 8'd2, 2'b00, 1'b0);
    expect_bist_fail(10'h000);
    bist_operation(2'b10, 8'd100, 2'b10, 1'b0);
    expect_bist_fail(10'h001);
    bist_operation(2'b10, 8'd2, 2'b11, 1'b0);
    expect_bist_fail(10'h3FF);
    if (dfi_cmd_valid !== 1'b0)
      fail("DFI command during BIST");

    $display("bist: fail map clears on the next start, lock holds until core reset");
    bist_active = 1'b0;
    tick(4);
    bist_active = 1'b1;
    tick(4);
    expect_bist_fail(10'h000);
    bist_operation(2'b01, 8'd7, 2'b00, 1'b0);
    bist_operation(2'b10, 8'd7, 2'b00, 1'b1);
    expect_bist_fail(10'h3FF);
    bist_active = 1'b0;
    tick(20);
    if (sch_req_ready !== 1'b0)
      fail("sch_req_ready high after BIST before core reset");
    reset_core();
    wait_ready();
    reg_expect(10'h200, 32'h1, STATUS_MASK);
    feed(200, 1, 32, 50, 40);
    drain();

    $display("bist: start at each of the first cycles of a burst, and of a lone request");
    for (int delay = 0; delay < 8; delay++)
      bist_during_burst(delay, 12);
    for (int delay = 0; delay < 6; delay++)
      bist_during_burst(delay, 1);

    // A lone read takes no write buffer slot, so only the intake stages hold it while the port closes
    $display("bist: start at each of the first cycles of a lone read");
    for (int delay = 0; delay < 8; delay++)
      bist_during_burst(delay, 1, 1'b1);
    feed(100, 1, 32, 50, 40);
    drain();

    bist_reset_cases();
  endtask


  // Count the requests that the intake takes while the DFI holds its head
  task automatic intake_capacity(bit [33:0] first_line, output int capacity);
    int low_cycles;
    part.ready_force_low = 1;
    for (int i = 0; i < 64; i++)
      void'(part.push_read(first_line + 34'(i)));
    low_cycles = 0;
    while (low_cycles < 20 && part.send_queue.size() > 0) begin
      tick();
      low_cycles = sch_req_ready === 1'b1 ? 0 : low_cycles + 1;
    end
    capacity = 64 - part.send_queue.size();
    part.ready_force_low = 0;
    drain();
  endtask

  // Hold a sector write behind a stalled head while its region turns to sector mode
  task automatic test_convert_stall();
    bit [33:0] addr;
    data_t original;
    data_t update;
    mask_t mask;
    BenchRequest write;
    BenchRequest request;
    string note;
    int capacity;
    int low_cycle;
    int waited;

    addr = line_address(STALL_REGION, 0);
    $display("convert_stall: line %h written in full-line code", addr);
    original = random_data();
    write_and_settle(addr, original);
    intake_capacity(line_address(STALL_REGION + 1, 0), capacity);
    if (capacity < 1 || capacity >= 64)
      fail($sformatf("convert_stall: the intake took %0d requests with dfi_cmd_ready low", capacity));
    $display("convert_stall: the intake takes %0d requests while dfi_cmd_ready is low", capacity);

    // Send the write last, so that it fills the intake and waits in it unclassified
    $display("convert_stall: dfi_cmd_ready low, %0d reads and then a write of sector 0", capacity - 1);
    part.ready_force_low = 1;
    low_cycle = cycle;
    for (int i = 1; i < capacity; i++)
      void'(part.push_read(line_address(STALL_REGION, i)));
    update = random_data();
    mask = 64'h0000_0000_0000_FFFF;
    write = part.push_write(addr, update, mask);
    waited = 0;
    while (part.send_queue.size() > 0 && waited < 100) begin
      tick();
      waited++;
    end
    if (part.send_queue.size() > 0)
      fail("convert_stall: the sector write was not accepted behind the waiting head");
    else
      $display("convert_stall: sector write accepted at cycle %0d with PART_CONVERT clear", write.accept_cycle);

    $display("convert_stall: PART_CONVERT set for region %0d, then its MODE_TABLE bit, each waiting for its answer",
             STALL_REGION);
    set_convert(32'h8000_0000 | STALL_REGION);
    set_mode(STALL_REGION, 1);
    if (part.send_queue.size() == 0)
      part.lookup_again(write);
    while (cycle - low_cycle < STALL_CYCLES)
      tick();

    $display("convert_stall: dfi_cmd_ready high after %0d cycles", cycle - low_cycle);
    part.ready_force_low = 0;
    drain();
    if (write.read_cycle < 0 || write.write_cycle <= write.read_cycle)
      fail($sformatf("convert_stall: line %h written at cycle %0d with no DFI read before it", addr, write.write_cycle));
    else
      $display("convert_stall: line %h read at cycle %0d and written at cycle %0d in %0s code", addr,
               write.read_cycle, write.write_cycle, write.sector_mode ? "sector" : "full-line");

    request = part.push_read(addr);
    drain();
    note = request.decoded.data !== LineCodes::merge(original, update, mask) ? " and other data" : "";
    if (request.decoded.status !== STATUS_CLEAN || note != "")
      fail($sformatf("convert_stall: line %h reads back with status %b%s, expected clean with the new sector 0",
                     addr, request.decoded.status, note));
    else
      $display("convert_stall: line %h reads back clean with the new sector 0", addr);
    set_convert(32'h0);
  endtask

  // Full-line lines whose syndrome in one sector equals sector poison, switched to sector mode and swept
  task automatic test_poison_alias();
    logic [2335:0] records [$];
    string path;
    bit [33:0] addr [$];
    data_t data [$];
    BenchRequest sweep [$];
    BenchRequest request;
    int sector;
    line_t line;
    logic [31:0] syndrome;

    if (!$value$plusargs("alias_file=%s", path))
      path = "tests/cases/poison_alias.hex";
    read_vectors(path, 1160, records);
    if (records.size() == 0)
      fail($sformatf("poison_alias: no lines in %s", path));
    foreach (records[i]) begin
      sector = int'(records[i][1159:1152]);
      line = records[i][639:0];
      syndrome = sector < 4 ? sector_syndrome(line, sector) : '0;
      if (sector > 3 || line !== LineCodes::encode(records[i][1151:640], 1'b0) ||
          LineCodes::decode(line, 1'b0).step != 1 || syndrome !== sector_poison_syndrome())
        fail($sformatf("poison_alias: record %0d is no full-line line with the poison pattern in sector %0d", i, sector));
      else
        $display("poison_alias: record %0d, full-line syndrome zero, sector %0d syndrome %h", i, sector, syndrome);
      addr.push_back(line_address(ALIAS_REGION, i));
      data.push_back(records[i][1151:640]);
    end

    $display("poison_alias: %0d lines written with a full mask in full-line region %0d", addr.size(), ALIAS_REGION);
    foreach (addr[i])
      void'(part.push_write(addr[i], data[i], '1));
    drain();
    foreach (addr[i])
      expect_decode(addr[i], 1, STATUS_CLEAN, 1'b0, -1, data[i], 1'b1,
                    $sformatf("poison_alias: line %0d read in full-line mode", i), request);

    $display("poison_alias: PART_CONVERT and MODE_TABLE set for region %0d", ALIAS_REGION);
    set_convert(32'h8000_0000 | ALIAS_REGION);
    set_mode(ALIAS_REGION, 1);
    foreach (addr[i])
      expect_decode(addr[i], 2, STATUS_CLEAN, 1'b0, -1, data[i], 1'b1,
                    $sformatf("poison_alias: line %0d read in sector mode before the sweep", i), request);

    $display("poison_alias: zero-mask sweep, then PART_CONVERT cleared");
    foreach (addr[i])
      sweep.push_back(part.push_write(addr[i], random_data(), '0));
    while (part.send_queue.size() > 0)
      tick();
    set_convert(32'h0);
    drain();
    foreach (addr[i]) begin
      if (sweep[i].kind != KIND_RMW || sweep[i].decoded.step != 2 || sweep[i].new_line !== LineCodes::encode(data[i], 1'b1))
        fail($sformatf("poison_alias: the bench model rewrites line %0d after step %0d, not clean in sector code",
                       i, sweep[i].decoded.step));
      if (part.memory_line(addr[i]) !== LineCodes::encode(data[i], 1'b1))
        fail($sformatf("poison_alias: line %0d holds bad sectors %b after the sweep, expected its data in sector code",
                       i, LineCodes::decode(part.memory_line(addr[i]), 1'b1).sector_bad));
      expect_decode(addr[i], 1, STATUS_CLEAN, 1'b1, -1, data[i], 1'b1,
                    $sformatf("poison_alias: line %0d read after the sweep", i), request);
    end
  endtask

  // Sweep sector lines with uncorrectable sectors after a core reset. Line 0 is the case itself, with
  // sector 2 bad. Lines 1 and 2 sit on either side of the rule that two zero sector syndromes mark a
  // line as sector-coded.
  task automatic test_convert_reset_rmw();
    bit [33:0] addr [3];
    data_t original [3];
    logic [3:0] bad [3];
    logic [3:0] poisoned [3];
    data_t update;
    mask_t mask;
    line_t pattern;
    line_t stored;
    BenchRequest sweep [3];
    BenchRequest request;
    logic [31:0] syndrome;
    int errors_before;

    bad = '{4'b0100, 4'b1001, 4'b1011};
    poisoned = '{4'b0100, 4'b1001, 4'b1111};
    set_mode(RESTORE_REGION, 1);
    foreach (addr[i]) begin
      addr[i] = line_address(RESTORE_REGION, i);
      $display("convert_reset_rmw: line %h written in sector code, two bytes corrupted in sectors %b", addr[i], bad[i]);
      original[i] = random_data();
      write_and_settle(addr[i], original[i]);
      pattern = '0;
      for (int sector = 0; sector < 4; sector++)
        if (bad[i][sector])
          pattern ^= byte_error(16 * sector + 2, 8'h5A) ^ byte_error(16 * sector + 13, 8'h81);
      part.corrupt(addr[i], pattern);
      expect_decode(addr[i], 5, STATUS_UNCORRECTABLE, 1'b1, 127, original[i], 1'b0,
                    $sformatf("convert_reset_rmw: line %0d read before the reset", i), request);
    end

    $display("convert_reset_rmw: core reset, then sector mode restored under PART_CONVERT for all regions");
    reset_core();
    wait_ready();
    set_convert(32'hC000_0000);
    set_mode(RESTORE_REGION, 1);
    foreach (addr[i])
      sweep[i] = part.push_write(addr[i], random_data(), '0);
    while (part.send_queue.size() > 0)
      tick();
    set_convert(32'h0);
    drain();

    foreach (addr[i]) begin
      if (sweep[i].kind != KIND_RMW || sweep[i].decoded.step != 5 || sweep[i].beat_mask !== '0 ||
          sweep[i].new_line !== LineCodes::sector_poisoned(sweep[i].decoded.data, poisoned[i]))
        fail($sformatf("convert_reset_rmw: the bench model's sweep of line %0d ends in step %0d and does not poison sectors %b",
                       i, sweep[i].decoded.step, poisoned[i]));

      // Judge the line as the partition left it in DRAM
      stored = part.memory_line(addr[i]);
      for (int sector = 0; sector < 4; sector++) begin
        syndrome = sector_syndrome(stored, sector);
        if (poisoned[i][sector] && syndrome !== sector_poison_syndrome() || !poisoned[i][sector] && syndrome !== '0)
          fail($sformatf("convert_reset_rmw: line %0d sector %0d has syndrome %h in DRAM, expected %0s", i, sector,
                         syndrome, poisoned[i][sector] ? "the poison pattern" : "zero"));
      end

      request = part.push_read(addr[i]);
      drain();
      errors_before = bench_errors;
      if (request.decoded.status !== STATUS_UNCORRECTABLE || request.decoded.sector_bad !== poisoned[i] ||
          !request.decoded.poisoned)
        fail($sformatf("convert_reset_rmw: line %0d reads with status %b and bad sectors %b, expected sectors %b poisoned",
                       i, request.decoded.status, request.decoded.sector_bad, poisoned[i]));
      for (int sector = 0; sector < 4; sector++)
        if (!poisoned[i][sector] && request.decoded.data[128*sector +: 128] !== original[i][128*sector +: 128])
          fail($sformatf("convert_reset_rmw: line %0d sector %0d lost its data", i, sector));
      if (bench_errors == errors_before)
        $display("convert_reset_rmw: line %0d reads with sectors %b poisoned, the others clean with their data",
                 i, request.decoded.sector_bad);
    end

    $display("convert_reset_rmw: sector 2 of line 0 repaired by a sector write");
    update = random_data();
    mask = 64'h0000_FFFF_0000_0000;
    lone_write(addr[0], update, mask, 0, "convert_reset_rmw: sector write of sector 2");
    expect_decode(addr[0], 1, STATUS_CLEAN, 1'b1, -1, LineCodes::merge(original[0], update, mask), 1'b1,
                  "convert_reset_rmw: line 0 read after the repair", request);
  endtask

  // Read a line alone and hold the port's status and its one error report to the case
  task automatic expect_reported(bit [33:0] addr, int step, logic [1:0] status, logic code, int position,
                                 data_t data, string label, output BenchRequest request);
    int reports_before;
    reports_before = part.reports_seen;
    expect_decode(addr, step, status, code, position, data, 1'b1, label, request);
    if (part.reports_seen != reports_before + 1)
      fail($sformatf("%s: %0d error reports, expected one", label, part.reports_seen - reports_before));
    else if (response_status !== status || report_uncorrectable !== (status == STATUS_UNCORRECTABLE) ||
             report_mode !== code || report_position !== 7'(position))
      fail($sformatf("%s: status %b reported with uncorrectable %b, mode %b, position %0d, the case status %b position %0d",
                     label, response_status, report_uncorrectable, report_mode, report_position, status, position));
    else
      $display("%s: status %b reported with uncorrectable %b, mode %b, position %0d", label, response_status,
               report_uncorrectable, report_mode, report_position);
  endtask

  // Break two devices of a full-line line and let a sub-line write poison it
  task automatic poison_line(bit [33:0] addr, logic [63:0] first_error, logic [63:0] second_error, string label,
                             output data_t data);
    data_t update;
    mask_t mask;
    BenchRequest request;

    $display("%s: line %h written with a full mask, devices 2 and 6 then corrupted", label, addr);
    write_and_settle(addr, random_data());
    part.corrupt(addr, device_error(2, first_error) ^ device_error(6, second_error));

    // Merge bytes 48 to 55 over the uncorrectable line
    update = random_data();
    mask = 64'h00FF_0000_0000_0000;
    data = LineCodes::merge(line_data(part.memory_line(addr)), update, mask);
    expect_rmw(addr, update, mask, 5, LineCodes::full_poisoned(data), '0, $sformatf("%s: RMW over two bad devices", label),
               request);
    if (part.memory_line(addr) !== LineCodes::full_poisoned(data))
      fail($sformatf("%s: line %h in DRAM is not the merged data with full-line poison", label, addr));
    expect_reported(addr, 5, STATUS_UNCORRECTABLE, 1'b0, 127, data, $sformatf("%s: poisoned line read", label), request);
  endtask

  // Add one more device error to poisoned lines, in either region mode at the read
  task automatic test_poison_error();
    logic [63:0] device_errors [4];
    bit [33:0] addr;
    bit [33:0] alias_addr;
    data_t data;
    data_t alias_data;
    data_t update;
    mask_t mask;
    line_t stored;
    BenchRequest request;
    string label;

    // Draw the device errors from a fixed seed
    void'($urandom(POISON_SEED));
    foreach (device_errors[i])
      do
        device_errors[i] = {$urandom(), $urandom()};
      while (device_errors[i] == '0);

    for (int sector_read = 0; sector_read < 2; sector_read++) begin
      label = sector_read ? "poison_error sector read" : "poison_error full-line read";
      addr = line_address(POISON_REGION + sector_read, 0);
      alias_addr = line_address(POISON_REGION + sector_read, 1);
      $display("%s: region %0d in full-line mode, device errors %h and %h", label, POISON_REGION + sector_read,
               device_errors[2 * sector_read], device_errors[2 * sector_read + 1]);
      reg_expect(10'h201, 32'h0);
      poison_line(addr, device_errors[2 * sector_read], device_errors[2 * sector_read + 1], label, data);
      poison_line(alias_addr, device_errors[2 * sector_read], device_errors[2 * sector_read + 1], label, alias_data);

      // Add a byte error to one line and the alias to the other
      $display("%s: byte 10 of line %h XORed with %h, device %0d of line %h with the alias %h", label, addr,
               POISON_BYTE_ERROR, POISON_ALIAS_DEVICE, alias_addr, POISON_ALIAS);
      part.corrupt(addr, byte_error(10, POISON_BYTE_ERROR));
      data ^= byte_data(10, POISON_BYTE_ERROR);
      part.corrupt(alias_addr, device_error(POISON_ALIAS_DEVICE, POISON_ALIAS));
      alias_data = line_data(part.memory_line(alias_addr)) ^ line_data(device_error(POISON_ALIAS_TARGET, POISON_FULL ^ POISON_ALIAS));
      if (sector_read) begin
        $display("%s: region %0d set to sector mode, PART_CONVERT clear", label, POISON_REGION + sector_read);
        set_mode(POISON_REGION + sector_read, 1);
      end

      // Read both lines
      expect_reported(addr, 5, STATUS_UNCORRECTABLE, 1'(sector_read), 127, data,
                      $sformatf("%s: poisoned line with a byte error", label), request);
      if (sector_read && request.decoded.sector_bad !== 4'hF)
        fail($sformatf("%s: the bench model gives bad sectors %b, the case all four", label, request.decoded.sector_bad));
      expect_reported(alias_addr, sector_read ? 4 : 3, STATUS_CORRECTED, 1'b0, POISON_ALIAS_TARGET, alias_data,
                      $sformatf("%s: poisoned line with the alias", label), request);

      // Merge byte 40 over the line with the byte error
      update = random_data();
      mask = byte_mask(40);
      data = LineCodes::merge(data, update, mask);
      if (sector_read) begin
        expect_rmw(addr, update, mask, 5, LineCodes::sector_poisoned(data, 4'b0100), sector_beat_mask(4'b0100),
                   $sformatf("%s: RMW of sector 2", label), request);
        stored = part.memory_line(addr);
        if (sector_syndrome(stored, 2) !== sector_poison_syndrome())
          fail($sformatf("%s: sector 2 of line %h has syndrome %h in DRAM, not sector poison", label, addr,
                         sector_syndrome(stored, 2)));
      end else begin
        expect_rmw(addr, update, mask, 5, LineCodes::full_poisoned(data), '0, $sformatf("%s: RMW of byte 40", label),
                   request);
        if (part.memory_line(addr) !== LineCodes::full_poisoned(data))
          fail($sformatf("%s: line %h in DRAM is not the merged data with full-line poison", label, addr));
      end
      expect_reported(addr, 5, STATUS_UNCORRECTABLE, 1'(sector_read), 127, data,
                      $sformatf("%s: line read after the RMW", label), request);
    end
  endtask

  initial begin
    cycle = 0;
    bench_errors = 0;
    scramble = 0;
    settling = 1;
    register_open = 0;
    register_seen = 0;
    register_data = '0;
    response_status = '0;
    report_uncorrectable = 1'b0;
    report_mode = 1'b0;
    report_position = '0;
    bist_edges = 0;
    reset_seen = 0;
    ready_watch = 0;
    release_cycle = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sch_req_valid = 1'b0;
    sch_req_write = 1'b0;
    sch_req_addr = '0;
    sch_req_tag = '0;
    sch_req_wdata = '0;
    sch_req_wmask = '0;
    dfi_cmd_ready = 1'b1;
    dfi_rddata_valid = 1'b0;
    dfi_rddata = '0;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr = '0;
    reg_req_wdata = '0;
    bist_active = 1'b0;
    bist_op = 2'b00;
    bist_addr = '0;
    bist_background = '0;
    bist_invert = 1'b0;
    part = new("part");
    void'($value$plusargs("verbose_from=%d", part.verbose_from));
    void'($value$plusargs("verbose_to=%d", part.verbose_to));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("%s: start, clock period %0.3f ns", test_name, period_ns);
    start();
    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "errors": test_errors();
      "mode": test_mode_change();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "hazards": test_hazards();
      "bist": test_bist();
      "convert_stall": test_convert_stall();
      "poison_alias": test_poison_alias();
      "convert_reset_rmw": test_convert_reset_rmw();
      "poison_error": test_poison_error();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
