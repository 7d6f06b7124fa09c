// ---------------------------------------------------------------------------
// xprop_tb.sv : four-state reset and idle check of the netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------
  localparam real PERIOD_NS    = 1.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 50;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk   = 1'b0;
  logic         rst_n = 1'b0;

  wire          w_in_credit;
  wire          w_req_valid;
  wire  [63:0]  w_req_data;
  wire          e_out_valid;
  wire  [1:0]   e_out_kind;
  wire          e_out_last;
  wire  [127:0] e_out_data;
  wire  [2:0]   e_out_count;
  wire  [15:0]  scan_out;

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
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------
  // Index 0 to 5 are the control outputs. Index 6 is scan_out, which is
  // reported but does not fail the run.
  localparam int WATCHED  = 7;
  localparam int CONTROLS = 6;

  string names         [WATCHED] = '{"w_in_credit", "w_req_valid", "e_out_valid", "e_out_kind",
                                     "e_out_last", "e_out_count", "scan_out"};
  int    widths        [WATCHED] = '{1, 1, 1, 2, 1, 3, 16};
  int    unknown_edges [WATCHED];
  int    first_unknown [WATCHED];

  int    start_unknown;
  int    request_data_unknown;
  int    egress_data_unknown;
  int    data_failures;
  int    scan_unknown_bits;

  function automatic bit unknown(input int index);
    case (index)
      0: return $isunknown(w_in_credit);
      1: return $isunknown(w_req_valid);
      2: return $isunknown(e_out_valid);
      3: return $isunknown(e_out_kind);
      4: return $isunknown(e_out_last);
      5: return $isunknown(e_out_count);
      6: return $isunknown(scan_out);
      default: return 1'b0;
    endcase
  endfunction

  function automatic int unknown_bits(input logic [127:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset, idle run and report
  // ---------------------------------------------------------------------------
  // Outputs are read when the rising edge wakes this process, before any flop
  // of the netlist has updated, which is what a receiving flop captures.
  // Edge 0 is the first rising edge at which rst_n is sampled high.
  int failures;
  bit watch_gates   = 1'b0;
  int unknown_gates = 0;

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      unknown_edges[index] = 0;
      first_unknown[index] = -1;
    end
    data_failures = 0;

    // Unknown start state, read at the first edge before any flop has clocked
    @(posedge clk);
    start_unknown = unknown_bits({w_in_credit, w_req_valid, e_out_valid, e_out_kind,
                                  e_out_last, e_out_count}, 9);
    repeat (RESET_CYCLES - 2) @(posedge clk);

    // Clock gates are watched from the last reset edge, edge -1
    @(negedge clk);
    watch_gates = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int edge_index = 0; edge_index <= IDLE_CYCLES; edge_index++) begin
      @(posedge clk);
      for (int index = 0; index < WATCHED; index++) begin
        if (unknown(index)) begin
          unknown_edges[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = edge_index;
          end
        end
      end
      request_data_unknown = unknown_bits({64'd0, w_req_data}, 64);
      egress_data_unknown  = unknown_bits(e_out_data, 128);
      scan_unknown_bits    = unknown_bits({112'd0, scan_out}, 16);
      if ((w_req_valid !== 1'b0 && request_data_unknown != 0)
          || (e_out_valid !== 1'b0 && egress_data_unknown != 0)) begin
        data_failures++;
      end
    end

    // A run whose outputs were known before reset shows nothing.
    failures = data_failures;
    $display("unknown control bits before reset: %0d of 9", start_unknown);
    if (start_unknown == 0) begin
      $display("no unknown start state, so the netlist models are not four-state");
      failures++;
    end
    $display("output         bits  unknown at edges  first edge");
    for (int index = 0; index < WATCHED; index++) begin
      string first;
      string note;
      first = "-";
      note  = "";
      if (first_unknown[index] >= 0) begin
        first = $sformatf("%0d", first_unknown[index]);
      end
      if (index >= CONTROLS) begin
        note = "  (reported only)";
      end else if (unknown_edges[index] != 0) begin
        failures++;
      end
      $display("%-14s %4d  %16d  %10s%s", names[index], widths[index], unknown_edges[index], first, note);
    end
    $display("clock gates with an unknown enable at edges -1 to %0d: %0d", IDLE_CYCLES, unknown_gates);
    if (unknown_gates != 0) begin
      failures++;
    end
    $display("edges 0 to %0d after %0d reset cycles, rst_n released, other inputs at 0",
             IDLE_CYCLES, RESET_CYCLES);
    $display("unknown bits at the last edge: w_req_data %0d of 64, e_out_data %0d of 128, scan_out %0d of 16 (%b)",
             request_data_unknown, egress_data_unknown, scan_unknown_bits, scan_out);
    if (data_failures != 0) begin
      $display("unknown data with its valid not low at %0d edges", data_failures);
    end

    if (failures == 0) begin
      $display("XPROP PASS");
      $finish(0);
    end else begin
      $display("XPROP FAIL");
      $fatal(0);
    end
  end

endmodule
