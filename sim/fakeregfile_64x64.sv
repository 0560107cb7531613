// Write buffer register file model

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Injected fault
  bit stuck_low;
  bit stuck_high;
  bit disturb;
  int fault_word;
  int fault_bit;

  // Take +macro_fault=<instance>,<word>,<bit>[,<kind>] when the instance text is part of this
  // model's path. Brackets are dropped from the path first, so the plusarg needs no shell quoting.
  initial begin : parse_fault
    string spec;
    string fields [$];
    string field;
    string kind;
    stuck_low = 0;
    stuck_high = 0;
    disturb = 0;
    fault_word = -1;
    fault_bit = 0;
    if ($value$plusargs("macro_fault=%s", spec)) begin
      field = "";
      for (int i = 0; i <= spec.len(); i++)
        if (i == spec.len() || spec[i] == ",") begin
          fields.push_back(field);
          field = "";
        end else begin
          field = {field, spec.substr(i, i)};
        end
      if (fields.size() >= 3 && contains(plain_path($sformatf("%m")), fields[0])) begin
        field = fields[1];
        fault_word = field.atoi();
        field = fields[2];
        fault_bit = field.atoi();
        kind = "stuck1";
        if (fields.size() >= 4)
          kind = fields[3];
        stuck_low = kind == "stuck0";
        stuck_high = kind == "stuck1";
        disturb = kind == "disturb";
        if (!stuck_low && !stuck_high && !disturb)
          $error("%m: unknown fault kind %s", kind);
        $display("%m: bit %0d of word %0d %s", fault_bit, fault_word, kind);
      end
    end
  end

  function automatic string plain_path(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++)
      if (text[i] != "[" && text[i] != "]" && text[i] != "\\" && text[i] != " ")
        result = {result, text.substr(i, i)};
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    string window;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      window = text.substr(i, i + part.len() - 1);
      if (window == part)
        return 1;
    end
    return 0;
  endfunction

  // Force a stuck bit on read
  function automatic logic [63:0] read_word(int word);
    logic [63:0] value;
    value = memory[word];
    if (stuck_low && word == fault_word)
      value[fault_bit] = 1'b0;
    if (stuck_high && word == fault_word)
      value[fault_bit] = 1'b1;
    return value;
  endfunction

  // Write the bits whose mask bit is set. A write that keeps a disturbed bit at 1 clears it.
  function automatic logic [63:0] written_word(int word, logic [63:0] value, logic [63:0] mask);
    logic [63:0] result;
    result = (memory[word] & ~mask) | (value & mask);
    if (disturb && word == fault_word && mask[fault_bit] && memory[word][fault_bit] && value[fault_bit])
      result[fault_bit] = 1'b0;
    return result;
  endfunction

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written_word(int'(waddr_in), wdata_in, wmask_in);
    end
  end

  // Read with data after the edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(int'(raddr_in));
    end
  end

endmodule
