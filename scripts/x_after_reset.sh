#!/bin/sh
# Unknown control outputs after reset

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bench/xcheck"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
core_reset=1

# Hold rst_n high from the start with --skip-core-reset, to see the check fail
if [ "${1:-}" = "--skip-core-reset" ]; then
  core_reset=0
fi

# Check for the kit's cell models
if [ ! -f "$cells" ]; then
  echo "x_after_reset: FAIL, kit cell models not found at $cells"
  exit 1
fi
mkdir -p "$build"

# Take the design's files, or a patched copy's list from XCHECK_FILES
files=${XCHECK_FILES:-$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('designs/darwen_ecc.json'))['files']))")}

# Write the stimulus
cat > "$build/x_after_reset_tb.v" <<EOF
\`timescale 1ns/1ps
module x_after_reset_tb;
  reg clk = 0;
  reg ring_clk = 0;
  reg tck = 0;
  reg rst_n;
  reg ring_rst_n = 0;
  reg trst_n = 0;
  reg tms = 1;
  reg tdi = 0;
  reg ring_in_valid = 0;
  reg [63:0] ring_in_data = 0;
  reg [131:0] scan_in = 0;
  reg [7:0] sch_req_valid = 0;
  reg [7:0] dfi_cmd_ready = 8'hFF;
  reg [7:0] dfi_rddata_valid = 0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  wire tdo;
  wire tdo_en;
  wire [131:0] scan_out;
  wire [7:0] sch_req_ready;
  wire [7:0] sch_rsp_valid;
  wire [7:0] dfi_cmd_valid;
  wire [7:0] dfi_wrdata_en;
  integer edges = 0;
  integer unknown = 0;

  always #0.4685 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;

  darwen_ecc dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en), .trst_n(trst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out)
    \`define PART(p) \\
    , .sch\`\`p\`\`_req_valid(sch_req_valid[p]), .sch\`\`p\`\`_req_ready(sch_req_ready[p]), \\
      .sch\`\`p\`\`_req_write(1'b0), .sch\`\`p\`\`_req_addr(34'd0), .sch\`\`p\`\`_req_tag(8'd0), \\
      .sch\`\`p\`\`_req_wdata(512'd0), .sch\`\`p\`\`_req_wmask(64'd0), .sch\`\`p\`\`_rsp_valid(sch_rsp_valid[p]), \\
      .sch\`\`p\`\`_rsp_tag(), .sch\`\`p\`\`_rsp_rdata(), .sch\`\`p\`\`_rsp_status(), \\
      .dfi\`\`p\`\`_cmd_valid(dfi_cmd_valid[p]), .dfi\`\`p\`\`_cmd_ready(dfi_cmd_ready[p]), \\
      .dfi\`\`p\`\`_cmd_write(), .dfi\`\`p\`\`_cmd_addr(), .dfi\`\`p\`\`_wrdata_en(dfi_wrdata_en[p]), \\
      .dfi\`\`p\`\`_wrdata(), .dfi\`\`p\`\`_wrdata_mask(), .dfi\`\`p\`\`_rddata_valid(dfi_rddata_valid[p]), \\
      .dfi\`\`p\`\`_rddata(320'd0)
    \`PART(0) \`PART(1) \`PART(2) \`PART(3) \`PART(4) \`PART(5) \`PART(6) \`PART(7)
  );

  // Check every control output at every core edge once the resets have acted
  always @(posedge clk) begin
    edges = edges + 1;
    if (edges > 40) begin
      if ((^{sch_req_ready, sch_rsp_valid, dfi_cmd_valid, dfi_wrdata_en, ring_out_valid, tdo_en}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          \$display("x_after_reset: unknown at core edge %0d: sch_req_ready %b sch_rsp_valid %b dfi_cmd_valid %b dfi_wrdata_en %b ring_out_valid %b tdo_en %b",
                   edges, sch_req_ready, sch_rsp_valid, dfi_cmd_valid, dfi_wrdata_en, ring_out_valid, tdo_en);
      end
    end
  end

  initial begin
    rst_n = $core_reset ? 1'b0 : 1'b1;
    \$display("x_after_reset: resets asserted");
    #45;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    \$display("x_after_reset: resets released, waiting for the sweep");
    #400;
    tms = 1'b0;
    #60;
    tms = 1'b1;
    #40;
    \$display("x_after_reset: %0d core edges checked, %0d with an unknown control output", edges - 40, unknown);
    if (unknown == 0 && edges > 500)
      \$display("x_after_reset: PASS");
    else
      \$display("x_after_reset: FAIL");
    \$finish;
  end
endmodule
EOF

# Compile and run
echo "x_after_reset: compiling the block with iverilog -g2012"
cd "$root"
# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$build/x_after_reset.vvp" -s x_after_reset_tb \
     "$build/x_after_reset_tb.v" $files sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv "$cells" \
     > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "x_after_reset: FAIL, the design does not compile under Icarus"
  exit 1
fi
echo "x_after_reset: simulating"
vvp -n "$build/x_after_reset.vvp" > "$build/run.log" 2>&1 || true
grep "^x_after_reset" "$build/run.log" || true
tail -1 "$build/run.log" | grep -q "x_after_reset: PASS" || grep -q "^x_after_reset: PASS" "$build/run.log" || {
  echo "x_after_reset: see $build/run.log"
  exit 1
}
