// ---------------------------------------------------------------------------
// egress_monitor.sv : east port partner and flit checker
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module egress_monitor #(
  parameter int CREDITS      = 6,
  parameter int CREDIT_DELAY = 2
) (
  input  logic         clk,
  input  logic         partner_reset,
  input  longint       cycle,
  input  logic         compare_enable,
  input  logic         e_out_valid,
  input  logic [1:0]   e_out_kind,
  input  logic         e_out_last,
  input  logic [127:0] e_out_data,
  input  logic [2:0]   e_out_count,
  output logic         e_out_credit,
  output int           remaining,
  output int           received,
  output int           compared,
  output int           engine_credits
);

  localparam int RESULT   = 0;
  localparam int READBACK = 1;
  localparam int ERROR    = 2;

  // Credit return modes
  localparam int HOLD_MIN     = 100;
  localparam int HOLD_SPAN    = 600;
  localparam int RELEASE_MIN  = 20;
  localparam int RELEASE_SPAN = 180;
  localparam int JITTER_SPAN  = 5;

  // Tasks of the top fill these at time 0, so they take declaration
  // initializers and no initial block touches them. Each kind has a pair of
  // queues of its own, because Verilator 5 mishandles an array of queues.
  logic [135:0] result_flit      [$];
  logic [135:0] readback_flit    [$];
  logic [135:0] error_flit       [$];
  int           result_line      [$];
  int           readback_line    [$];
  int           error_line       [$];
  int           results_before   [$];
  int           kind_compared    [3] = '{0, 0, 0};
  int           pending_total    = 0;
  int           results_listed   = 0;
  int           results_received = 0;
  int           open_kind        = -1;

  longint       credit_due [$];
  bit           withhold     = 1'b0;
  bit           jitter       = 1'b0;
  bit           holding      = 1'b0;
  int           phase_left   = 0;
  logic [31:0]  random_state = 32'h1;

  assign remaining = pending_total;

  // ---------------------------------------------------------------------------
  // Set-up from the top
  // ---------------------------------------------------------------------------
  task automatic configure(input bit withhold_credits, input bit jitter_credits, input logic [31:0] seed);
    withhold     = withhold_credits;
    jitter       = jitter_credits;
    random_state = seed ^ 32'h2545F491;
    if (random_state == 0)
      random_state = 32'h1;
    holding    = 1'b0;
    phase_left = RELEASE_MIN;
  endtask

  task automatic clear_expected();
    result_flit.delete();
    readback_flit.delete();
    error_flit.delete();
    result_line.delete();
    readback_line.delete();
    error_line.delete();
    for (int kind = 0; kind < 3; kind++)
      kind_compared[kind] = 0;
    results_before.delete();
    results_listed   = 0;
    results_received = 0;
    pending_total    = 0;
  endtask

  // Line 0 marks a flit that the bench itself expects.
  task automatic add_expected(input logic [135:0] flit, input int line);
    int kind;
    kind = int'(flit[135:134]);
    if (kind == 3 || flit[129:128] != 2'b00 || flit[132:130] > 3'd4)
      fail_case($sformatf("expected.hex line %0d is not a valid flit (%h)", line, flit));
    for (int slot = 0; slot < 4; slot++)
      if (slot >= int'(flit[132:130]) && flit[32*slot +: 32] != 32'h0)
        fail_case($sformatf("expected.hex line %0d has data in unused slot %0d", line, slot));
    if (kind == ERROR)
      results_before.push_back(results_listed);
    if (kind == RESULT)
      results_listed++;
    case (kind)
      RESULT: begin
        result_flit.push_back(flit);
        result_line.push_back(line);
      end
      READBACK: begin
        readback_flit.push_back(flit);
        readback_line.push_back(line);
      end
      default: begin
        error_flit.push_back(flit);
        error_line.push_back(line);
      end
    endcase
    pending_total++;
  endtask

  function automatic int listed(input int kind);
    case (kind)
      RESULT:   return result_flit.size();
      READBACK: return readback_flit.size();
      default:  return error_flit.size();
    endcase
  endfunction

  function automatic logic [135:0] head_flit(input int kind);
    case (kind)
      RESULT:   return result_flit[0];
      READBACK: return readback_flit[0];
      default:  return error_flit[0];
    endcase
  endfunction

  function automatic int head_line(input int kind);
    case (kind)
      RESULT:   return result_line[0];
      READBACK: return readback_line[0];
      default:  return error_line[0];
    endcase
  endfunction

  task automatic retire_head(input int kind);
    case (kind)
      RESULT: begin
        void'(result_flit.pop_front());
        void'(result_line.pop_front());
      end
      READBACK: begin
        void'(readback_flit.pop_front());
        void'(readback_line.pop_front());
      end
      default: begin
        void'(error_flit.pop_front());
        void'(error_line.pop_front());
      end
    endcase
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      RESULT:   return "result";
      READBACK: return "readback";
      ERROR:    return "error";
      default:  return "kind-3";
    endcase
  endfunction

  function automatic string format_flit(input logic [1:0] kind, input logic last, input logic [2:0] count,
                                        input logic [127:0] data);
    string text;
    text = $sformatf("kind %0d last %0d count %0d elements", kind, last, count);
    for (int slot = 0; slot < 4; slot++)
      text = {text, $sformatf(" %04h:%04h", data[32*slot+16 +: 16], data[32*slot +: 16])};
    return text;
  endfunction

  function automatic string describe_next();
    string text;
    text = "";
    for (int kind = 0; kind < 3; kind++)
      if (listed(kind) != 0) begin
        logic [135:0] flit;
        string        where;
        flit  = head_flit(kind);
        where = (head_line(kind) == 0) ? "expected by the bench" : $sformatf("expected.hex line %0d", head_line(kind));
        text  = {text, $sformatf(" next %s flit %0d (%s): %s;", kind_name(kind), kind_compared[kind], where,
                                 format_flit(flit[135:134], flit[133], flit[132:130], flit[127:0]))};
      end
    return text;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL egress port, cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  task automatic fail_case(input string message);
    $display("BENCH FAIL case file: %s", message);
    $error("%s", message);
    $finish;
  endtask

  initial begin
    e_out_credit   = 1'b0;
    received       = 0;
    compared       = 0;
    engine_credits = CREDITS;
  end

  // ---------------------------------------------------------------------------
  // Flit checks
  // ---------------------------------------------------------------------------
  task automatic check_flit();
    int           kind;
    int           count;
    logic [135:0] expected;
    int           line;

    kind  = int'(e_out_kind);
    count = int'(e_out_count);

    if ($isunknown({e_out_kind, e_out_last, e_out_count, e_out_data}))
      fail($sformatf("unknown bits in an egress flit: %s", format_flit(e_out_kind, e_out_last, e_out_count, e_out_data)));
    if (engine_credits == 0)
      fail("e_out_valid high with no egress credit");
    if (kind == 3)
      fail("egress flit of kind 3");
    if (count > 4)
      fail($sformatf("e_out_count is %0d", count));
    for (int slot = 0; slot < 4; slot++)
      if (slot >= count && e_out_data[32*slot +: 32] != 32'h0)
        fail($sformatf("unused slot %0d is not 0: %s", slot, format_flit(e_out_kind, e_out_last, e_out_count, e_out_data)));
    if (count == 0 && (kind != RESULT || !e_out_last))
      fail($sformatf("empty flit that is not the last flit of a result fiber: %s",
                     format_flit(e_out_kind, e_out_last, e_out_count, e_out_data)));
    if (open_kind >= 0 && open_kind != kind)
      fail($sformatf("%s flit inside an unfinished %s packet", kind_name(kind), kind_name(open_kind)));
    open_kind = e_out_last ? -1 : kind;

    if (!compare_enable)
      return;

    if (listed(kind) == 0)
      fail($sformatf("unexpected %s flit %0d, all %0d listed have arrived: %s", kind_name(kind),
                     kind_compared[kind], kind_compared[kind],
                     format_flit(e_out_kind, e_out_last, e_out_count, e_out_data)));
    expected = head_flit(kind);
    line     = head_line(kind);
    retire_head(kind);

    if ({e_out_kind, e_out_last, e_out_count, e_out_data} !== {expected[135:130], expected[127:0]}) begin
      string where;
      where = (line == 0) ? "expected by the bench" : $sformatf("expected.hex line %0d", line);
      fail($sformatf("%s flit %0d (%s) mismatch\n  expected %s\n  actual   %s", kind_name(kind),
                     kind_compared[kind], where,
                     format_flit(expected[135:134], expected[133], expected[132:130], expected[127:0]),
                     format_flit(e_out_kind, e_out_last, e_out_count, e_out_data)));
    end

    if (kind == ERROR) begin
      int listed_before;
      listed_before = results_before.pop_front();
      if (results_received != listed_before)
        fail($sformatf("error flit %0d (expected.hex line %0d) arrived after %0d result flits, listed after %0d",
                       kind_compared[kind], line, results_received, listed_before));
    end
    if (kind == RESULT)
      results_received++;

    kind_compared[kind]++;
    compared <= compared + 1;
    pending_total--;
  endtask

  // ---------------------------------------------------------------------------
  // Port partner
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    int credits_now;

    if (partner_reset) begin
      credit_due.delete();
      e_out_credit   <= 1'b0;
      engine_credits <= CREDITS;
      open_kind      = -1;
    end else begin
      credits_now = engine_credits;

      if (e_out_valid === 1'b1) begin
        check_flit();
        credits_now = credits_now - 1;
        received <= received + 1;
        if (jitter)
          credit_due.push_back(cycle + CREDIT_DELAY + longint'(next_random() % JITTER_SPAN));
        else
          credit_due.push_back(cycle + CREDIT_DELAY);
      end

      if (e_out_credit)
        credits_now = credits_now + 1;
      engine_credits <= credits_now;

      // The back-pressure partner alternates long stretches that return no
      // credit with shorter ones that return them one a cycle.
      if (withhold) begin
        phase_left = phase_left - 1;
        if (phase_left <= 0) begin
          holding    = !holding;
          phase_left = holding ? HOLD_MIN + int'(next_random() % HOLD_SPAN)
                               : RELEASE_MIN + int'(next_random() % RELEASE_SPAN);
        end
      end

      if (!holding && credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
        e_out_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        e_out_credit <= 1'b0;
      end
    end
  end

endmodule
