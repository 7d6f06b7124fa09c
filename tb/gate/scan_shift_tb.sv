// ---------------------------------------------------------------------------
// scan_shift_tb.sv : gate-level scan shift flush of all chains
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------
  localparam int  CHAINS         = 16;
  localparam real PERIOD_NS      = 10.0;
  localparam int  FLUSH_MARGIN   = 64;
  localparam int  SETTLE_STEPS   = 64;
  localparam int  SPREAD_PERCENT = 1;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk     = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          w_in_credit;
  wire          w_req_valid;
  wire  [63:0]  w_req_data;
  wire          e_out_valid;
  wire  [1:0]   e_out_kind;
  wire          e_out_last;
  wire  [127:0] e_out_data;
  wire  [2:0]   e_out_count;

  lazarette_spmm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .w_in_valid   (1'b0),
    .w_in_kind    (2'd0),
    .w_in_last    (1'b0),
    .w_in_data    (512'd0),
    .w_in_credit  (w_in_credit),
    .w_req_valid  (w_req_valid),
    .w_req_data   (w_req_data),
    .w_req_credit (1'b0),
    .e_out_valid  (e_out_valid),
    .e_out_kind   (e_out_kind),
    .e_out_last   (e_out_last),
    .e_out_data   (e_out_data),
    .e_out_count  (e_out_count),
    .e_out_credit (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------
  // Each row holds the chain number, its scan_in bit, scan_out bit and length
  // from the chain report, then the scan_in bit, flop count and inverter count
  // traced in the netlist. A failed trace gives -1 0 0.
  int port_in       [CHAINS];
  int port_out      [CHAINS];
  int length        [CHAINS];
  int traced_in     [CHAINS];
  int traced_flops  [CHAINS];
  int traced_invert [CHAINS];
  bit inverting     [CHAINS];

  task automatic read_table(input string path);
    int file;
    int fields;
    int chain;
    int row;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: chain table %s cannot be opened", path);
      $fatal(0);
    end
    for (row = 0; row < CHAINS; row++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d\n", chain, port_in[row], port_out[row],
                       length[row], traced_in[row], traced_flops[row], traced_invert[row]);
      if (fields != 7 || chain != row || length[row] < 1
          || port_in[row] < 0 || port_in[row] >= CHAINS || port_out[row] < 0 || port_out[row] >= CHAINS) begin
        $display("SCAN FAIL: row %0d of chain table %s not understood", row, path);
        $fatal(0);
      end
      inverting[row] = ((length[row] + traced_invert[row]) % 2) == 1;
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // Pattern source
  // ---------------------------------------------------------------------------
  // A bit driven at one falling edge reaches scan_out LENGTH falling edges
  // later, so every step reads scan_out before it drives scan_in.
  logic [15:0] driven [$];
  logic [15:0] seen   [$];
  logic [31:0] lfsr   [CHAINS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  function automatic logic seen_bit(input int index, input int position);
    logic [15:0] word;
    word = seen[index];
    return word[position];
  endfunction

  function automatic logic driven_bit(input int index, input int position);
    logic [15:0] word;
    word = driven[index];
    return word[position];
  endfunction

  task automatic step(input logic [15:0] bits);
    @(negedge clk);
    seen.push_back(scan_out);
    scan_in = bits;
    driven.push_back(bits);
  endtask

  task automatic add_reason(inout string reason, input string text);
    reason = (reason == "") ? text : {reason, ", ", text};
  endtask

  // ---------------------------------------------------------------------------
  // Shift sequence and checks
  // ---------------------------------------------------------------------------
  string path;
  int    reset_level;
  int    longest;
  int    flush_steps;
  int    random_steps;
  int    marker_step;
  int    measured   [CHAINS];
  logic  flushed    [CHAINS];
  int    mismatches [CHAINS];
  int    first_bad  [CHAINS];
  int    failures;

  // rst_n is held at one level for the whole run, 1 unless +rst_n=0.
  initial begin
    if (!$value$plusargs("rst_n=%d", reset_level)) begin
      reset_level = 1;
    end
    rst_n = reset_level[0];
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: +chains=<table> not given");
      $fatal(0);
    end
    read_table(path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      longest = (traced_flops[chain] > longest) ? traced_flops[chain] : longest;
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
    end
    flush_steps  = longest + FLUSH_MARGIN;
    random_steps = 2 * longest;

    // Flush with zeros, one marker, then pseudo-random bits
    for (int index = 0; index < flush_steps; index++) begin
      step('0);
    end
    marker_step = driven.size();
    step('1);
    for (int index = 0; index < random_steps; index++) begin
      logic [15:0] bits;
      bits = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_next(lfsr[chain]);
        bits[port_in[chain]] = lfsr[chain][0];
      end
      step(bits);
    end
    @(negedge clk);
    seen.push_back(scan_out);

    // Per-chain results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    input_bit;
      int    output_bit;
      string reason;
      string verdict;
      input_bit  = port_in[chain];
      output_bit = port_out[chain];
      reason     = "";

      // Settled level at the end of the zero flush, which gives the inversion
      flushed[chain] = seen_bit(marker_step, output_bit);
      for (int index = marker_step - SETTLE_STEPS + 1; index <= marker_step; index++) begin
        if (seen_bit(index, output_bit) !== flushed[chain]) begin
          flushed[chain] = 1'bx;
        end
      end

      // Length from the first step at which the marker leaves the chain
      measured[chain] = -1;
      if (flushed[chain] !== 1'bx) begin
        for (int index = marker_step + 1; index < seen.size(); index++) begin
          if (seen_bit(index, output_bit) !== flushed[chain]) begin
            measured[chain] = index - marker_step;
            break;
          end
        end
      end

      // Exact comparison over every step after the chain has been filled once
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      for (int index = length[chain]; index < seen.size(); index++) begin
        logic expected;
        expected = driven_bit(index - length[chain], input_bit) ^ inverting[chain];
        if (seen_bit(index, output_bit) !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = index;
          end
        end
      end

      if (flushed[chain] === 1'bx) begin
        add_reason(reason, "not flushed to a steady known level");
      end else if (measured[chain] < 0) begin
        add_reason(reason, "marker never seen");
      end else begin
        if (measured[chain] != length[chain]) begin
          add_reason(reason, $sformatf("measured %0d against reported %0d", measured[chain], length[chain]));
        end
        if ((flushed[chain] == 1'b1) != inverting[chain]) begin
          add_reason(reason, "inversion differs from the expected one");
        end
      end
      if (traced_in[chain] != input_bit || traced_flops[chain] != length[chain]) begin
        add_reason(reason, $sformatf("netlist trace gives scan_in[%0d] and %0d flops",
                                     traced_in[chain], traced_flops[chain]));
      end
      if (mismatches[chain] != 0) begin
        add_reason(reason, $sformatf("%0d pattern mismatches from step %0d", mismatches[chain], first_bad[chain]));
      end

      if (reason == "") begin
        verdict = "pass";
      end else begin
        verdict = {"FAIL: ", reason};
      end
      $display("chain %2d  scan_in[%0d] scan_out[%0d]  length %4d  measured %4d  inverting %s  %s",
               chain, input_bit, output_bit, length[chain], measured[chain],
               inverting[chain] ? "yes" : "no ", verdict);
      if (reason != "") begin
        failures++;
      end
    end

    // Chain balance
    begin
      int shortest;
      int spread_limit;
      shortest = measured[0];
      longest  = measured[0];
      for (int chain = 1; chain < CHAINS; chain++) begin
        shortest = (measured[chain] < shortest) ? measured[chain] : shortest;
        longest  = (measured[chain] > longest)  ? measured[chain] : longest;
      end
      spread_limit = (longest * SPREAD_PERCENT) / 100;
      spread_limit = (spread_limit < 1) ? 1 : spread_limit;
      $display("measured lengths %0d to %0d, spread %0d, limit %0d", shortest, longest,
               longest - shortest, spread_limit);
      if (shortest < 1) begin
        $display("not every chain length could be measured");
        failures++;
      end else if (longest - shortest > spread_limit) begin
        $display("chain lengths are not near-equal");
        failures++;
      end
    end

    $display("steps %0d, rst_n held at %0d, scan_en at 1, other inputs at 0", seen.size(), rst_n);
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish(0);
    end else begin
      $display("SCAN FAIL");
      $fatal(0);
    end
  end

endmodule
