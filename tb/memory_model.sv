// ---------------------------------------------------------------------------
// memory_model.sv : line memory behind the request port
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module memory_model #(
  parameter int LATENCY         = 100,
  parameter int CREDITS         = 6,
  parameter int MAX_OUTSTANDING = 64,
  parameter int CREDIT_DELAY    = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         partner_reset,
  input  longint       cycle,
  input  logic         w_req_valid,
  input  logic [63:0]  w_req_data,
  output logic         w_req_credit,
  output logic         fill_next,
  output logic [511:0] fill_data,
  output int           outstanding,
  output int           requests,
  output int           fills,
  output int           dropped,
  output int           engine_credits
);

  // Credit return modes
  localparam int HOLD_MIN     = 50;
  localparam int HOLD_SPAN    = 250;
  localparam int RELEASE_MIN  = 20;
  localparam int RELEASE_SPAN = 180;
  localparam int JITTER_SPAN  = 8;

  logic [511:0] lines       [bit [31:0]];
  bit   [31:0]  pending_key [$];
  longint       pending_due [$];
  longint       credit_due  [$];
  logic         fill_launched;

  // The top sets these at time 0, so they take declaration initializers.
  bit           withhold     = 1'b0;
  bit           jitter       = 1'b0;
  bit           holding      = 1'b0;
  int           phase_left   = 0;
  logic [31:0]  random_state = 32'h1;
  int           latency_least = LATENCY;
  int           latency_span  = 1;

  // Expected request stream of a directed check, as {stream, line}
  bit           order_check  = 1'b0;
  bit   [31:0]  order_key    [$];
  int           order_seen   = 0;
  string        order_name   = "";

  // ---------------------------------------------------------------------------
  // Set-up and case contents
  // ---------------------------------------------------------------------------
  task automatic configure(input bit withhold_credits, input bit jitter_credits, input logic [31:0] seed);
    withhold     = withhold_credits;
    jitter       = jitter_credits;
    random_state = seed ^ 32'h6C8E9CF5;
    if (random_state == 0)
      random_state = 32'h1;
    holding    = 1'b0;
    phase_left = RELEASE_MIN;
  endtask

  // A directed case can set its own fill latency, fixed or drawn for each
  // request from shortest to longest. Fills still leave in request order, so
  // a fill drawn shorter than the one before it follows that one.
  task automatic set_latency(input int shortest, input int longest);
    latency_least = shortest;
    latency_span  = longest - shortest + 1;
  endtask

  task automatic clear_lines();
    lines.delete();
  endtask

  task automatic store_line(input logic [15:0] stream, input logic [15:0] line, input logic [511:0] data);
    lines[{stream, line}] = data;
  endtask

  // One element at an element offset of a stream's region
  task automatic store_element(input logic [15:0] stream, input int offset, input logic [31:0] element);
    logic [511:0] data;
    data = read_line({stream, 16'(offset / 16)});
    data[32 * (offset % 16) +: 32] = element;
    lines[{stream, 16'(offset / 16)}] = data;
  endtask

  // From check_order until order_done, every request must be the next one
  // listed, and none may follow the last.
  task automatic check_order(input string name);
    order_check = 1'b1;
    order_key.delete();
    order_seen = 0;
    order_name = name;
  endtask

  task automatic expect_request(input logic [15:0] stream, input logic [11:0] line);
    order_key.push_back({stream, 4'h0, line});
  endtask

  task automatic order_done();
    if (order_key.size() != 0)
      fail($sformatf("%s: %0d of %0d listed line requests were made, the next missing one is stream %0d line %0d",
                     order_name, order_seen, order_seen + order_key.size(), order_key[0][31:16],
                     order_key[0][11:0]));
    $display("%s: %0d line requests in the listed order", order_name, order_seen);
    order_check = 1'b0;
  endtask

  function automatic logic [511:0] read_line(input bit [31:0] key);
    if (lines.exists(key))
      return lines[key];
    return '0;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL request port, cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  initial begin
    w_req_credit   = 1'b0;
    fill_next      = 1'b0;
    fill_data      = '0;
    fill_launched  = 1'b0;
    outstanding    = 0;
    requests       = 0;
    fills          = 0;
    dropped        = 0;
    engine_credits = CREDITS;
  end

  // ---------------------------------------------------------------------------
  // Requests, fills and credits
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    int credits_now;
    int outstanding_now;

    // Requests still open when rst_n is first sampled low are dropped, since
    // the memory shares the engine's reset and answers none of them.
    if (partner_reset) begin
      if (!rst_n && outstanding != 0)
        dropped <= dropped + outstanding;
      pending_key.delete();
      pending_due.delete();
      credit_due.delete();
      fill_launched  <= 1'b0;
      fill_next      <= 1'b0;
      fill_data      <= '0;
      w_req_credit   <= 1'b0;
      outstanding    <= 0;
      engine_credits <= CREDITS;
    end else begin
      credits_now     = engine_credits;
      outstanding_now = outstanding;

      // new request
      if (w_req_valid === 1'b1) begin
        if ($isunknown(w_req_data))
          fail($sformatf("w_req_data is unknown (%h) with w_req_valid high", w_req_data));
        if (w_req_data[63:48] != 16'h0 || w_req_data[31:12] != 20'h0)
          fail($sformatf("reserved bits of w_req_data are not 0 (%h)", w_req_data));
        if (credits_now == 0)
          fail("w_req_valid high with no request credit");
        if (outstanding_now >= MAX_OUTSTANDING)
          fail($sformatf("request sent with %0d requests already outstanding", outstanding_now));
        if (order_check) begin
          if (order_key.size() == 0)
            fail($sformatf("%s: line request %0d (stream %0d line %0d) beyond the %0d listed", order_name,
                           order_seen + 1, w_req_data[47:32], w_req_data[11:0], order_seen));
          if (order_key[0] != {w_req_data[47:32], 4'h0, w_req_data[11:0]})
            fail($sformatf("%s: line request %0d is stream %0d line %0d, listed stream %0d line %0d", order_name,
                           order_seen + 1, w_req_data[47:32], w_req_data[11:0], order_key[0][31:16],
                           order_key[0][11:0]));
          void'(order_key.pop_front());
          order_seen++;
        end
        credits_now = credits_now - 1;
        outstanding_now = outstanding_now + 1;
        requests <= requests + 1;
        pending_key.push_back({w_req_data[47:32], 4'h0, w_req_data[11:0]});
        if (latency_span > 1)
          pending_due.push_back(cycle + latency_least + longint'(next_random() % latency_span));
        else
          pending_due.push_back(cycle + latency_least);
        if (jitter)
          credit_due.push_back(cycle + CREDIT_DELAY + longint'(next_random() % JITTER_SPAN));
        else
          credit_due.push_back(cycle + CREDIT_DELAY);
      end

      // fill sampled by the engine at this edge
      if (fill_launched) begin
        outstanding_now = outstanding_now - 1;
        fills <= fills + 1;
      end

      if (w_req_credit)
        credits_now = credits_now + 1;
      engine_credits <= credits_now;
      outstanding    <= outstanding_now;

      // The top drives a fill on w_in at every edge at which fill_next is set,
      // so the head is retired here without a handshake.
      fill_launched <= fill_next;
      if (fill_next) begin
        void'(pending_key.pop_front());
        void'(pending_due.pop_front());
      end

      if (pending_due.size() != 0 && pending_due[0] <= cycle + 2) begin
        fill_next <= 1'b1;
        fill_data <= read_line(pending_key[0]);
      end else begin
        fill_next <= 1'b0;
        fill_data <= '0;
      end

      // registered credit return, in long withheld stretches for back-pressure
      if (withhold) begin
        phase_left = phase_left - 1;
        if (phase_left <= 0) begin
          holding    = !holding;
          phase_left = holding ? HOLD_MIN + int'(next_random() % HOLD_SPAN)
                               : RELEASE_MIN + int'(next_random() % RELEASE_SPAN);
        end
      end

      if (!holding && credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
        w_req_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        w_req_credit <= 1'b0;
      end
    end
  end

endmodule
