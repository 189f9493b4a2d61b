// Scan capture bench of the RTL

`timescale 1ns/1ps

module capture_tb;

  localparam real PERIOD_NS = 10.0;
  localparam real CORE_PERIOD_NS = 0.889;

  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic [3:0]   in_valid;
  logic [255:0] in_desc;
  wire  [3:0]   in_ready;
  wire  [3:0]   out_valid;
  wire  [511:0] out_data;
  logic [3:0]   out_ready;

  logic [255:0] desc_words [1];

  epf #(
    .ROB_DEPTH (`SCAN_ROB_DEPTH)
  ) dut (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_desc   (in_desc),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  scan_state state ();

  // Keep the core clock running, as in the netlist's bench
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) clk = !clk;
  end

  initial begin
    string desc_file;
    string state_file;
    int    file;

    if (!$value$plusargs("desc=%s", desc_file) || !$value$plusargs("state=%s", state_file)) begin
      $error("capture: give +desc=FILE +state=FILE");
      $finish;
    end
    $readmemh(desc_file, desc_words);
    file = $fopen(state_file, "w");
    if (file == 0) begin
      $error("capture: FAIL, cannot write %s", state_file);
      $finish;
    end

    // Apply the pins of the netlist's bench at its capture cycle
    scan_clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    in_valid = '0;
    in_desc = desc_words[0];
    out_ready = '1;
    #(PERIOD_NS);

    // Force the shifted state in with scan_clk low, then let the registers go
    state.hold();
    #1.0;
    state.free();
    scan_en = 1'b0;
    #(PERIOD_NS / 2 - 1.0);
    state.write(file, "shifted");

    // Capture once and write the registers out
    scan_clk = 1'b1;
    #(PERIOD_NS / 2);
    state.write(file, "captured");
    $fclose(file);
    $display("capture: wrote the registers before and after the capture edge to %s", state_file);
    $display("capture: PASS");
    $finish;
  end

endmodule
