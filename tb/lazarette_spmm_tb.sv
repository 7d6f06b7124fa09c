// ---------------------------------------------------------------------------
// lazarette_spmm_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lazarette_spmm_tb;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------
  localparam int     INGRESS_CREDITS = 4;
  localparam int     EGRESS_CREDITS  = 6;
  localparam int     FIRST_RESET     = 10;
  localparam int     RESET_CYCLES    = 8;
  localparam int     QUIET_CYCLES    = 200;
  localparam int     WATCHDOG_CYCLES = 20000;
  localparam int     RESET_WAIT      = 1000;
  localparam int     RESET_SETTLE    = 16;
  localparam int     RESET_REQUESTS  = 4;
  localparam int     GAP_SPAN        = 4;
  localparam longint CYCLE_LIMIT     = 1000000;

  localparam logic [3:0] SEND  = 4'd0;
  localparam logic [3:0] SYNC  = 4'd1;
  localparam logic [3:0] RESET = 4'd2;
  localparam logic [3:0] MARK  = 4'd3;
  localparam logic [3:0] AT    = 4'd4;

  localparam logic [1:0] CONFIG     = 2'd0;
  localparam logic [1:0] STATIONARY = 2'd1;
  localparam logic [1:0] FILL       = 2'd2;

  localparam logic [9:0] LANES_ADDRESS = 10'h007;

  // ---------------------------------------------------------------------------
  // Clock, reset and ports
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  real          period_ns;
  longint       cycle;
  logic         reset_q;
  logic         reset_q2;
  logic         outputs_armed;
  wire          partner_reset = !rst_n || reset_q;

  logic         w_in_valid;
  logic [1:0]   w_in_kind;
  logic         w_in_last;
  logic [511:0] w_in_data;
  wire          w_in_credit;
  wire          w_req_valid;
  wire  [63:0]  w_req_data;
  wire          w_req_credit;
  wire          e_out_valid;
  wire  [1:0]   e_out_kind;
  wire          e_out_last;
  wire  [127:0] e_out_data;
  wire  [2:0]   e_out_count;
  wire          e_out_credit;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         compare_enable;
  wire          fill_next;
  wire  [511:0] fill_data;
  int           requests_outstanding;
  int           requests_total;
  int           fills_total;
  int           requests_dropped;
  int           request_credits;
  int           egress_remaining;
  int           egress_received;
  int           egress_compared;
  int           egress_credits;

  lazarette_spmm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .w_in_valid   (w_in_valid),
    .w_in_kind    (w_in_kind),
    .w_in_last    (w_in_last),
    .w_in_data    (w_in_data),
    .w_in_credit  (w_in_credit),
    .w_req_valid  (w_req_valid),
    .w_req_data   (w_req_data),
    .w_req_credit (w_req_credit),
    .e_out_valid  (e_out_valid),
    .e_out_kind   (e_out_kind),
    .e_out_last   (e_out_last),
    .e_out_data   (e_out_data),
    .e_out_count  (e_out_count),
    .e_out_credit (e_out_credit),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  memory_model u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .partner_reset  (partner_reset),
    .cycle          (cycle),
    .w_req_valid    (w_req_valid),
    .w_req_data     (w_req_data),
    .w_req_credit   (w_req_credit),
    .fill_next      (fill_next),
    .fill_data      (fill_data),
    .outstanding    (requests_outstanding),
    .requests       (requests_total),
    .fills          (fills_total),
    .dropped        (requests_dropped),
    .engine_credits (request_credits)
  );

  egress_monitor u_egress (
    .clk            (clk),
    .partner_reset  (partner_reset),
    .cycle          (cycle),
    .compare_enable (compare_enable),
    .e_out_valid    (e_out_valid),
    .e_out_kind     (e_out_kind),
    .e_out_last     (e_out_last),
    .e_out_data     (e_out_data),
    .e_out_count    (e_out_count),
    .e_out_credit   (e_out_credit),
    .remaining      (egress_remaining),
    .received       (egress_received),
    .compared       (egress_compared),
    .engine_credits (egress_credits)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cycle         = 0;
    reset_q       = 1'b0;
    reset_q2      = 1'b0;
    outputs_armed = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Reset and unknown-value checks on the control outputs
  // ---------------------------------------------------------------------------
  // The engine registers rst_n once, and its port flops take that copy, so the
  // outputs are low from two edges after rst_n is first sampled low through
  // the first edge after it is sampled high again.
  always @(posedge clk) begin
    reset_q  <= !rst_n;
    reset_q2 <= reset_q;
    if (reset_q2 && {w_in_credit, w_req_valid, e_out_valid} !== 3'b000)
      fail($sformatf("output high during reset: w_in_credit %b w_req_valid %b e_out_valid %b",
                     w_in_credit, w_req_valid, e_out_valid));
    if (outputs_armed && $isunknown({w_in_credit, w_req_valid, e_out_valid}))
      fail($sformatf("unknown control output: w_in_credit %b w_req_valid %b e_out_valid %b",
                     w_in_credit, w_req_valid, e_out_valid));
    if (reset_q2)
      outputs_armed <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string        test_name;
  string        case_root;
  string        case_names [$];
  string        case_name;
  logic [31:0]  seed;
  logic [31:0]  random_state;
  int           gap_percent;
  longint       cycle_limit;
  string        waiting_for;

  logic [543:0] file_values   [$];
  logic [31:0]  counts        [8];
  logic [519:0] ingress_lines [$];
  int           last_reset_line;

  int           ingress_credits;
  logic [519:0] host_flit;
  bit           host_offer;
  bit           host_taken;
  int           host_line;
  bit           first_after_reset;
  bit           after_reset_command;
  longint       edge_zero;
  longint       edge_last;
  longint       edge_wanted;
  int           ingress_flits;
  int           first_cycle_flits;
  int           first_cycle_command_flits;
  int           resets_with_requests;
  int           quiet;
  int           memory_quiet;
  int           idle;

  bit           mark_seen;
  bit           mark_pending;
  int           mark_line;
  bit           window_open;
  longint       window_start;
  int           window_line;
  longint       operand_cycles [$];
  longint       fill_cycles    [$];
  longint       result_cycles  [$];
  bit           result_lasts   [$];

  real          products_per_cycle;
  real          merge_elements_per_cycle;
  real          stream_lines_per_cycle;
  int           latency_cycles;
  int           latency_max;
  int           lanes_read;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9")
      return int'(character - "0");
    if (character >= "a" && character <= "f")
      return int'(character - "a") + 10;
    if (character >= "A" && character <= "F")
      return int'(character - "A") + 10;
    return -1;
  endfunction

  // Blank lines are accepted only at the end of a file.
  task automatic read_hex(input string path, input int digits_min, input int digits_max);
    int    fd;
    string text;
    int    line_number;
    int    blank_line;

    file_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open case file %s", path));
    line_number = 0;
    blank_line  = 0;
    while ($fgets(text, fd) > 0) begin
      logic [543:0] value;
      int           digits;
      bit           spaced;

      line_number++;
      value  = '0;
      digits = 0;
      spaced = 1'b0;
      for (int i = 0; i < text.len(); i++) begin
        byte character;
        int  nibble;
        character = text.getc(i);
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          spaced = (digits != 0);
          continue;
        end
        nibble = hex_value(character);
        if (nibble < 0 || spaced)
          fail($sformatf("%s line %0d is not one hex number: \"%s\"", path, line_number, text));
        value = {value[539:0], 4'(nibble)};
        digits++;
      end
      if (digits == 0) begin
        if (blank_line == 0)
          blank_line = line_number;
        continue;
      end
      if (blank_line != 0)
        fail($sformatf("%s line %0d is blank", path, blank_line));
      if (digits < digits_min || digits > digits_max)
        fail($sformatf("%s line %0d has %0d hex digits, expected %0d to %0d", path, line_number, digits,
                       digits_min, digits_max));
      file_values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string directory;

    directory = {case_root, "/", name};

    // counts
    read_hex({directory, "/counts.hex"}, 1, 16);
    if (file_values.size() != 8)
      fail($sformatf("%s/counts.hex has %0d lines, expected 8", directory, file_values.size()));
    for (int i = 0; i < 8; i++) begin
      if (file_values[i][543:32] != '0)
        fail($sformatf("%s/counts.hex line %0d does not fit 32 bits", directory, i + 1));
      counts[i] = file_values[i][31:0];
    end
    if (counts[5] == 0)
      fail($sformatf("%s/counts.hex gives LANES as 0", directory));

    // ingress
    read_hex({directory, "/ingress.hex"}, 130, 130);
    if (file_values.size() != int'(counts[0]))
      fail($sformatf("%s/ingress.hex has %0d lines, counts.hex says %0d", directory, file_values.size(), counts[0]));
    ingress_lines.delete();
    last_reset_line = -1;
    foreach (file_values[i]) begin
      ingress_lines.push_back(file_values[i][519:0]);
      if (file_values[i][519:516] > MARK)
        fail($sformatf("%s/ingress.hex line %0d has unknown command %0d", directory, i + 1, file_values[i][519:516]));
      if (file_values[i][519:516] == RESET)
        last_reset_line = i;
    end

    // memory
    read_hex({directory, "/memory.hex"}, 136, 136);
    if (file_values.size() != int'(counts[1]))
      fail($sformatf("%s/memory.hex has %0d lines, counts.hex says %0d", directory, file_values.size(), counts[1]));
    u_memory.clear_lines();
    foreach (file_values[i])
      u_memory.store_line(file_values[i][543:528], file_values[i][527:512], file_values[i][511:0]);

    // expected egress flits
    read_hex({directory, "/expected.hex"}, 34, 34);
    if (file_values.size() != int'(counts[2]))
      fail($sformatf("%s/expected.hex has %0d lines, counts.hex says %0d", directory, file_values.size(), counts[2]));
    u_egress.clear_expected();
    foreach (file_values[i])
      u_egress.add_expected(file_values[i][135:0], i + 1);

    // Flits that leave before a reset command ends are not listed.
    compare_enable = (last_reset_line < 0);

    $display("case %s: %0d ingress lines, %0d memory lines, %0d expected flits, LANES %0d",
             name, counts[0], counts[1], counts[2], counts[5]);
  endtask

  // ---------------------------------------------------------------------------
  // One clock cycle of the west port
  // ---------------------------------------------------------------------------
  // The port is sampled at the rising edge and driven at the falling edge,
  // because a non-blocking assignment in an initial block runs as a blocking
  // one in Verilator and a drive at the rising edge would race the flops.
  // Fills have priority on w_in, and a host flit waits in host_flit while a
  // fill is due, so every fill reaches the engine exactly LATENCY cycles after
  // its request.
  task automatic step();
    longint       now;
    bit           sampled_fill;
    bit           sampled_operand;
    bit           sampled_request;
    bit           sampled_egress;
    logic         drive_valid;
    logic [1:0]   drive_kind;
    logic         drive_last;
    logic [511:0] drive_data;

    @(posedge clk);
    now       = cycle;
    edge_last = now;

    if (now >= cycle_limit)
      fail($sformatf("cycle limit %0d reached while waiting for %s", cycle_limit, waiting_for));

    // ingress credits
    if (partner_reset) begin
      ingress_credits = INGRESS_CREDITS;
    end else if (w_in_credit === 1'b1) begin
      ingress_credits++;
      if (ingress_credits > INGRESS_CREDITS)
        fail("w_in_credit returned a credit that the host had not used");
    end
    if (rst_n && reset_q)
      edge_zero = now;

    // port activity at this edge
    sampled_fill    = !partner_reset && w_in_valid && w_in_kind == FILL;
    sampled_operand = !partner_reset && w_in_valid && (w_in_kind == STATIONARY || w_in_kind == FILL);
    sampled_request = !partner_reset && w_req_valid === 1'b1;
    sampled_egress  = !partner_reset && e_out_valid === 1'b1;

    if (window_open) begin
      if (sampled_operand)
        operand_cycles.push_back(now);
      if (sampled_fill)
        fill_cycles.push_back(now);
      if (sampled_egress && e_out_kind == 2'd0) begin
        result_cycles.push_back(now);
        result_lasts.push_back(e_out_last);
      end
    end

    // watchdog
    if (sampled_fill || sampled_request || sampled_egress)
      idle = 0;
    else
      idle++;
    if (idle >= WATCHDOG_CYCLES)
      fail($sformatf("case %s: no egress flit, request or fill for %0d cycles while waiting for %s; %0d expected flits remain, ingress credits %0d of %0d, requests outstanding %0d, engine egress credits %0d of %0d;%s",
                     case_name, WATCHDOG_CYCLES, waiting_for, egress_remaining, ingress_credits, INGRESS_CREDITS,
                     requests_outstanding, egress_credits, EGRESS_CREDITS, u_egress.describe_next()));

    // quiet memory, and quiet engine
    if (partner_reset || !rst_n || sampled_request || fill_next || requests_outstanding != 0)
      memory_quiet = 0;
    else
      memory_quiet++;
    if (memory_quiet == 0 || sampled_egress || egress_credits != EGRESS_CREDITS)
      quiet = 0;
    else
      quiet++;

    // choose the next flit on w_in
    host_taken  = 1'b0;
    drive_valid = 1'b0;
    drive_kind  = 2'd0;
    drive_last  = 1'b0;
    drive_data  = '0;
    if (fill_next) begin
      drive_valid = 1'b1;
      drive_kind  = FILL;
      drive_last  = 1'b1;
      drive_data  = fill_data;
    end else if (host_offer && rst_n && (ingress_credits > 0 || host_flit[515:514] == FILL)) begin
      drive_valid = 1'b1;
      drive_kind  = host_flit[515:514];
      drive_last  = host_flit[513];
      drive_data  = host_flit[511:0];
      if (host_flit[515:514] != FILL)
        ingress_credits--;
      host_taken = 1'b1;
      ingress_flits++;
      if (mark_pending) begin
        mark_pending = 1'b0;
        window_open  = 1'b1;
        window_start = now + 1;
        window_line  = host_line;
      end
      if (first_after_reset) begin
        first_after_reset = 1'b0;
        if (now == edge_zero) begin
          first_cycle_flits++;
          if (after_reset_command)
            first_cycle_command_flits++;
        end
      end
    end

    @(negedge clk);
    w_in_valid = drive_valid;
    w_in_kind  = drive_kind;
    w_in_last  = drive_last;
    w_in_data  = drive_data;
  endtask

  // ---------------------------------------------------------------------------
  // Ingress commands
  // ---------------------------------------------------------------------------
  task automatic send(input logic [519:0] line, input int index);
    if (gap_percent > 0 && !first_after_reset && int'(next_random() % 100) < gap_percent)
      repeat (1 + int'(next_random() % GAP_SPAN))
        step();
    waiting_for = $sformatf("an ingress credit for ingress.hex line %0d", index + 1);
    host_flit   = line;
    host_line   = index;
    host_offer  = 1'b1;
    do
      step();
    while (!host_taken);
    host_offer = 1'b0;
    if (edge_wanted >= 0) begin
      $display("case %s: step %0d sampled at edge %0d, placed at edge %0d", case_name, index + 1,
               edge_last + 1 - edge_zero, edge_wanted);
      edge_wanted = -1;
    end
  endtask

  // A sync line carries the number of expected.hex lines that precede it.
  task automatic sync_command(input logic [519:0] line, input int index);
    int listed_before;

    listed_before = int'(line[31:0]);
    if (listed_before > int'(counts[2]))
      fail($sformatf("sync at ingress.hex line %0d waits for %0d flits, expected.hex lists %0d",
                     index + 1, listed_before, counts[2]));
    waiting_for = $sformatf("the sync of ingress.hex line %0d (%0d expected flits before it)", index + 1, listed_before);
    memory_quiet = 0;
    while (int'(counts[2]) - egress_remaining < listed_before || memory_quiet < QUIET_CYCLES)
      step();
    close_window();
  endtask

  // The end of a case also waits for a silent east port, so that a flit
  // beyond the list is seen, and for every egress credit to be back.
  task automatic wait_idle(input string what);
    waiting_for = what;
    quiet = 0;
    while (egress_remaining != 0 || quiet < QUIET_CYCLES)
      step();
  endtask

  task automatic apply_reset(input int low_cycles, input bit command);
    rst_n = 1'b0;
    repeat (low_cycles)
      step();
    rst_n = 1'b1;
    edge_zero           = -1;
    first_after_reset   = 1'b1;
    after_reset_command = command;
  endtask

  // A reset command waits, for a bounded time, until requests are outstanding,
  // so that the reset falls in mid-traffic whatever the engine's timing.
  task automatic reset_command(input int index);
    int waited;
    int outstanding_at_reset;

    close_window();
    waiting_for = $sformatf("requests before the reset of ingress.hex line %0d", index + 1);
    waited = 0;
    while (requests_outstanding == 0 && waited < RESET_WAIT) begin
      step();
      waited++;
    end
    waited = 0;
    while (requests_outstanding != 0 && requests_outstanding < RESET_REQUESTS && waited < RESET_SETTLE) begin
      step();
      waited++;
    end
    outstanding_at_reset = requests_outstanding;
    if (outstanding_at_reset != 0)
      resets_with_requests++;
    $display("rst_n low from cycle %0d, with %0d requests outstanding", cycle, outstanding_at_reset);

    waiting_for = "the reset";
    apply_reset(RESET_CYCLES, 1'b1);
    if (index == last_reset_line)
      compare_enable = 1'b1;
  endtask

  // The next flit is offered so that it is sampled at the given edge, counted
  // from the first edge at which rst_n is sampled high. A fill due in that
  // cycle or a missing credit still delays it.
  task automatic at_command(input logic [519:0] line, input int index);
    edge_wanted = longint'(line[31:0]);
    waiting_for = $sformatf("edge %0d for step %0d", edge_wanted, index + 1);
    while (edge_zero < 0 || edge_last + 2 - edge_zero < edge_wanted)
      step();
  endtask

  task automatic mark_command(input int index);
    if (mark_seen)
      fail($sformatf("second mark at ingress.hex line %0d of case %s", index + 1, case_name));
    mark_seen    = 1'b1;
    mark_pending = 1'b1;
    mark_line    = index;
  endtask

  task automatic close_window();
    window_open  = 1'b0;
    mark_pending = 1'b0;
  endtask

  task automatic run_case(input string name, input bit first);
    case_name = name;
    load_case(name);
    play_case(name, first);
  endtask

  task automatic play_case(input string name, input bit first);
    case_name    = name;
    mark_seen    = 1'b0;
    mark_pending = 1'b0;
    window_open  = 1'b0;
    operand_cycles.delete();
    fill_cycles.delete();
    result_cycles.delete();
    result_lasts.delete();

    waiting_for = "the reset";
    apply_reset(first ? FIRST_RESET : RESET_CYCLES, 1'b0);

    foreach (ingress_lines[i]) begin
      case (ingress_lines[i][519:516])
        SEND:  send(ingress_lines[i], i);
        SYNC:  sync_command(ingress_lines[i], i);
        RESET: reset_command(i);
        MARK:  mark_command(i);
        AT:    at_command(ingress_lines[i], i);
        default: fail($sformatf("unknown command at ingress.hex line %0d", i + 1));
      endcase
    end

    wait_idle($sformatf("the end of case %s", name));
    close_window();
    $display("case %s done at cycle %0d", name, cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases built by the bench
  // ---------------------------------------------------------------------------
  // These cases need no reference model. Every stationary value is 1.0, and
  // each result is one B value or a sum of small integers, so it is exact in
  // BF16. They run after the file cases of their run, with the same LANES.
  localparam logic [9:0]  CONTROL_ADDRESS   = 10'h000;
  localparam logic [9:0]  DATAFLOW_ADDRESS  = 10'h001;
  localparam logic [9:0]  DIM_M_ADDRESS     = 10'h002;
  localparam logic [9:0]  DIM_N_ADDRESS     = 10'h003;
  localparam logic [9:0]  DIM_K_ADDRESS     = 10'h004;
  localparam logic [9:0]  STREAM_ID_ADDRESS = 10'h005;
  localparam logic [9:0]  OFFSET_ADDRESS    = 10'h100;
  localparam logic [15:0] START             = 16'h0001;
  localparam logic [15:0] FLUSH             = 16'h0002;
  localparam logic [1:0]  IP                = 2'd0;
  localparam logic [1:0]  OP                = 2'd1;
  localparam logic [1:0]  GUST              = 2'd2;
  localparam logic [15:0] BF16_ONE          = 16'h3F80;
  localparam logic [15:0] EMPTY_COORDINATE  = 16'hFFFF;

  logic [31:0] layer_slots [$];
  logic [31:0] fiber_words [$];
  int          directed_flits;

  function automatic logic [31:0] write_slot(input logic [9:0] address, input logic [15:0] value);
    return {1'b1, 1'b0, 4'b0, address, value};
  endfunction

  // Integers from 1 to 255 are exact in BF16
  function automatic logic [15:0] bf16_integer(input int value);
    int exponent;
    if (value < 1 || value > 255) begin
      $display("BENCH FAIL cycle %0d: bench value %0d is not an integer that BF16 holds exactly", cycle, value);
      $error("bench value out of range");
      $finish;
    end
    exponent = 0;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    return {1'b0, 8'(127 + exponent), 7'((value << 7 >> exponent) & 8'h7F)};
  endfunction

  task automatic directed_begin();
    ingress_lines.delete();
    u_memory.clear_lines();
    u_egress.clear_expected();
    directed_flits  = 0;
    last_reset_line = -1;
    compare_enable  = 1'b1;
    for (int i = 0; i < 8; i++)
      if (i != 5)
        counts[i] = 0;
  endtask

  task automatic push_step(input logic [3:0] command, input logic [1:0] kind, input logic last,
                           input logic [511:0] data);
    ingress_lines.push_back({command, kind, last, 1'b0, data});
    counts[0] = ingress_lines.size();
  endtask

  task automatic push_config(input bit start);
    if (start)
      layer_slots.push_back(write_slot(CONTROL_ADDRESS, START));
    for (int first = 0; first < layer_slots.size(); first += 16) begin
      logic [511:0] data;
      data = '0;
      for (int i = 0; i < 16 && first + i < layer_slots.size(); i++)
        data[32*i +: 32] = layer_slots[first + i];
      push_step(SEND, CONFIG, first + 16 >= layer_slots.size(), data);
    end
    layer_slots.delete();
  endtask

  // Shadow writes of one layer, without the start
  task automatic layer_settings(input logic [1:0] dataflow, input int rows, input int columns, input int depth,
                                input logic [15:0] stream, input int offsets [$]);
    layer_slots.delete();
    layer_slots.push_back(write_slot(DATAFLOW_ADDRESS, 16'(dataflow)));
    layer_slots.push_back(write_slot(DIM_M_ADDRESS, 16'(rows)));
    layer_slots.push_back(write_slot(DIM_N_ADDRESS, 16'(columns)));
    layer_slots.push_back(write_slot(DIM_K_ADDRESS, 16'(depth)));
    layer_slots.push_back(write_slot(STREAM_ID_ADDRESS, stream));
    foreach (offsets[f])
      layer_slots.push_back(write_slot(OFFSET_ADDRESS + 10'(f), 16'(offsets[f])));
  endtask

  // The stationary fiber in fiber_words, as {coordinate, value}
  task automatic push_fiber();
    int flits;
    flits = (fiber_words.size() + 15) / 16;
    if (flits == 0)
      flits = 1;
    for (int flit = 0; flit < flits; flit++) begin
      logic [511:0] data;
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = (16 * flit + i < fiber_words.size()) ? fiber_words[16 * flit + i]
                                                                 : {EMPTY_COORDINATE, 16'h0};
      push_step(SEND, STATIONARY, flit == flits - 1, data);
    end
    fiber_words.delete();
  endtask

  task automatic push_sync();
    push_step(SYNC, 2'd0, 1'b0, 512'(directed_flits));
  endtask

  task automatic push_at(input int at_edge);
    push_step(AT, 2'd0, 1'b0, 512'(at_edge));
  endtask

  task automatic push_mark();
    push_step(MARK, 2'd0, 1'b0, '0);
    counts[6] = ingress_lines.size();
  endtask

  // The result fiber in fiber_words, four elements a flit
  task automatic expect_fiber();
    int flits;
    flits = (fiber_words.size() + 3) / 4;
    if (flits == 0)
      flits = 1;
    for (int flit = 0; flit < flits; flit++) begin
      logic [127:0] data;
      int           count;
      data  = '0;
      count = 0;
      for (int i = 0; i < 4 && 4 * flit + i < fiber_words.size(); i++) begin
        data[32*i +: 32] = fiber_words[4 * flit + i];
        count++;
      end
      u_egress.add_expected({2'd0, flit == flits - 1, 3'(count), 2'b00, data}, 0);
      directed_flits++;
    end
    counts[2] = directed_flits;
    fiber_words.delete();
  endtask

  // Error packet of one element, {STATUS address, STATUS}
  task automatic expect_error(input logic [15:0] status);
    u_egress.add_expected({2'd2, 1'b1, 3'd1, 2'b00, 96'h0, 16'h0006, status}, 0);
    directed_flits++;
    counts[2] = directed_flits;
  endtask

  // ---------------------------------------------------------------------------
  // Replacement order of the stream cache
  // ---------------------------------------------------------------------------
  // The Lazarette-SPMM block specification, section 3, keeps one
  // least-recently-used bit per set and gives a missing line a way that is
  // neither pending nor held. Between layers no way is pending or held, so a
  // miss in a full set replaces the line used less recently. Layers of one
  // stream keep the cache (interface datasheet, section 8), and each walks 128
  // consecutive lines, one in each set, so every set sees the same order of
  // tags. Tag t is lines 128t to 128t + 127. The look-ahead of a layer runs on
  // into a next pass over its own lines, which only hits. The line requests
  // must match the list exactly.
  localparam logic [15:0] REPLACEMENT_STREAM = 16'd5;
  localparam int          SET_LINES          = 128;

  function automatic logic [15:0] replacement_value(input int line, input int slot);
    return {1'b0, 8'(126 + (line + slot) % 3), 7'((line * 16 + slot) % 128)};
  endfunction

  // IP layer over fibers of 128 lines each from line first, with one row of
  // one element that matches the last element of each fiber
  task automatic replacement_layer(input int first, input int fibers, input bit requested);
    int offsets [$];
    for (int f = 0; f <= fibers; f++)
      offsets.push_back(16 * (first + SET_LINES * f));
    layer_settings(IP, 1, fibers, 16 * SET_LINES, REPLACEMENT_STREAM, offsets);
    push_config(1'b1);
    fiber_words.push_back({16'(16 * SET_LINES - 1), BF16_ONE});
    push_fiber();
    for (int f = 0; f < fibers; f++)
      fiber_words.push_back({16'(f), replacement_value(first + SET_LINES * f + SET_LINES - 1, 15)});
    expect_fiber();
    push_sync();
    if (requested)
      for (int line = first; line < first + SET_LINES * fibers; line++)
        u_memory.expect_request(REPLACEMENT_STREAM, 12'(line));
  endtask

  task automatic directed_replacement();
    directed_begin();
    for (int line = 0; line < 4 * SET_LINES; line++) begin
      logic [511:0] data;
      for (int slot = 0; slot < 16; slot++)
        data[32*slot +: 32] = {16'((line % SET_LINES) * 16 + slot), replacement_value(line, slot)};
      u_memory.store_line(REPLACEMENT_STREAM, 16'(line), data);
    end
    u_memory.check_order("replacement");

    // Each set ends with tag 0 in way 0, tag 1 in way 1
    replacement_layer(0, 2, 1'b1);
    // Tag 0 used last, so tag 2 replaces tag 1
    replacement_layer(0, 1, 1'b0);
    replacement_layer(2 * SET_LINES, 1, 1'b1);
    replacement_layer(0, 1, 1'b0);
    // Tag 0 used last, so tag 1 replaces tag 2
    replacement_layer(SET_LINES, 1, 1'b1);
    // Tag 1 used last, so tag 3 replaces tag 0
    replacement_layer(3 * SET_LINES, 1, 1'b1);
    replacement_layer(SET_LINES, 1, 1'b0);

    play_case("replacement", 1'b0);
    u_memory.order_done();
  endtask

  // ---------------------------------------------------------------------------
  // Gust and OP latency
  // ---------------------------------------------------------------------------
  // As in the IP latency cases, a result is timed from the last operand flit
  // before it. A fill that a lane waits for is forwarded to it in every
  // dataflow (block specification, section 3), and from there a Gust or OP
  // result passes the stages of section 6, with a select by position for the
  // coordinate match. Its latency must therefore equal that of the IP demand
  // case of the same run. The stage table is a budget of 20 cycles, so the
  // count comes from the IP case and not from the table.
  int ip_demand_latency;

  // Demand fill: A held, the start after it, then the one B line last. Each
  // active lane holds an element and waits for that line. In Gust each
  // streams a fiber of one element in it, and in OP all stream its first
  // element, one row of C a lane.
  task automatic latency_demand(input string name, input logic [1:0] dataflow, input int active);
    logic [511:0] line;
    int           offsets [$];

    directed_begin();
    line = '0;
    for (int lane = 0; lane < active; lane++) begin
      line[32*lane +: 32] = {16'd3, bf16_integer(lane + 1)};
      offsets.push_back(lane);
    end
    offsets.push_back(active);
    u_memory.store_line(16'd0, 16'd0, line);

    if (dataflow == GUST)
      layer_settings(GUST, 1, 16, active, 16'd0, offsets);
    else
      layer_settings(OP, active, 16, 1, 16'd0, '{0, 1});
    push_config(1'b0);
    push_mark();
    for (int lane = 0; lane < active; lane++)
      fiber_words.push_back({16'(lane), BF16_ONE});
    push_fiber();
    push_config(1'b1);
    if (dataflow == GUST) begin
      fiber_words.push_back({16'd3, bf16_integer(active * (active + 1) / 2)});
      expect_fiber();
    end else begin
      for (int row = 0; row < active; row++) begin
        fiber_words.push_back({16'd3, BF16_ONE});
        expect_fiber();
      end
    end
    push_sync();
    play_case(name, 1'b0);
    measure_latency();
  endtask

  // Resident B, A last. Stationary element l points at fiber 2l, which is the
  // first element of line l, so every lane reads a line of its own.
  task automatic latency_lanes(input string name, input int active);
    int offsets [$];
    int lanes;
    int sum;

    lanes = int'(counts[5]);
    directed_begin();
    for (int line = 0; line < lanes; line++)
      u_memory.store_line(16'd0, 16'(line), {480'd0, 16'd7, bf16_integer(line + 1)});
    for (int line = 0; line < lanes; line++) begin
      offsets.push_back(16 * line);
      offsets.push_back(16 * line + 1);
    end
    offsets.push_back(16 * lanes);

    // warm-up row reads every line
    layer_settings(GUST, 1, 16, 2 * lanes, 16'd0, offsets);
    push_config(1'b1);
    for (int lane = 0; lane < lanes; lane++)
      fiber_words.push_back({16'(2 * lane), BF16_ONE});
    push_fiber();
    fiber_words.push_back({16'd7, bf16_integer(lanes * (lanes + 1) / 2)});
    expect_fiber();
    push_sync();

    layer_settings(GUST, 1, 16, 2 * lanes, 16'd0, offsets);
    push_config(1'b1);
    push_sync();
    push_mark();
    sum = 0;
    for (int lane = 0; lane < active; lane++) begin
      fiber_words.push_back({16'(2 * lane), BF16_ONE});
      sum += lane + 1;
    end
    push_fiber();
    fiber_words.push_back({16'd7, bf16_integer(sum)});
    expect_fiber();
    push_sync();
    play_case(name, 1'b0);
    measure_latency();
  endtask

  task automatic directed_latency();
    int one_lane;

    if (ip_demand_latency < 0)
      fail("the latency run measured no IP demand-fill case");
    latency_demand("latency_gust_demand", GUST, int'(counts[5]));
    if (latency_cycles != ip_demand_latency)
      fail($sformatf("Gust demand-fill latency is %0d cycles, the IP demand case took %0d", latency_cycles,
                     ip_demand_latency));
    latency_demand("latency_op_demand", OP, 1);
    if (latency_cycles != ip_demand_latency)
      fail($sformatf("OP demand-fill latency is %0d cycles, the IP demand case took %0d", latency_cycles,
                     ip_demand_latency));

    // A resident line is read in one cycle (block specification, section 3),
    // so with every lane busy the last line is read LANES - 1 cycles after
    // the first, and the tree's matched delays let that lane set the result.
    latency_lanes("latency_gust_one", 1);
    one_lane = latency_cycles;
    latency_lanes("latency_gust_all", int'(counts[5]));
    if (latency_cycles != one_lane + int'(counts[5]) - 1)
      fail($sformatf("Gust A-last latency with %0d lanes is %0d cycles, expected %0d (one lane %0d, plus one a lane)",
                     counts[5], latency_cycles, one_lane + int'(counts[5]) - 1, one_lane));
  endtask

  // ---------------------------------------------------------------------------
  // Chunks across full flits
  // ---------------------------------------------------------------------------
  // Rows of 32 and 48 elements fill two and three flits, so at LANES = 6 the
  // third chunk takes four elements from one flit and two from the next, and
  // the sixth chunk two and four. Element c of the B column is 1 + (5c mod
  // 3), and A is all 1.0, so every sum is an integer below 256.
  function automatic int chunk_b_value(input int coordinate);
    return 1 + (5 * coordinate) % 3;
  endfunction

  task automatic directed_full_flits();
    int           lengths [2];
    logic [511:0] line;

    lengths = '{32, 48};
    directed_begin();
    for (int index = 0; index < 4; index++) begin
      for (int slot = 0; slot < 16; slot++)
        line[32*slot +: 32] = {16'(16 * index + slot), bf16_integer(chunk_b_value(16 * index + slot))};
      u_memory.store_line(16'd0, 16'(index), line);
    end

    layer_settings(IP, 2, 1, 64, 16'd0, '{0, 64});
    push_config(1'b1);
    foreach (lengths[row]) begin
      int sum;
      sum = 0;
      for (int coordinate = 0; coordinate < lengths[row]; coordinate++) begin
        fiber_words.push_back({16'(coordinate), BF16_ONE});
        sum += chunk_b_value(coordinate);
      end
      push_fiber();
      fiber_words.push_back({16'd0, bf16_integer(sum)});
      expect_fiber();
    end
    push_sync();
    play_case("kchunk_full_flits", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Layer end after a pass with no live lane
  // ---------------------------------------------------------------------------
  // An IP layer over streamed columns gets one row with no live lane (empty,
  // or one element beyond DIM_K). The next layer is requested while the IP
  // layer still waits for that row, so its start is taken while the empty
  // pass still walks the columns. The next layer is OP over two columns of A,
  // or IP with rows of 24 elements. The flits are placed at fixed edges, with
  // fixed fills and prompt credits, because the fault shows only when the next
  // start comes before that walk ends. A placed flit that has no credit at its
  // edge goes at the first edge it can, and the log gives both.
  //
  // Behind an IP layer the engine stalls only when the walk ends in the very
  // cycle in which the next start is taken. That cycle moves with the fill
  // latency and with LANES, so the IP cases walk 10 columns and are played
  // once for every fill latency from 8 to 40 cycles, which holds the
  // coincidence at 6 and at 12 lanes. With 12 columns no latency in that
  // range meets it. The OP cases keep 12 columns and 20-cycle fills, and are
  // played once.
  localparam logic [15:0] LAYER_END_STREAM  = 16'd5;
  localparam int          LAYER_END_COLUMNS = 12;
  localparam int          LAYER_END_FILL    = 20;
  localparam int          SWEEP_COLUMNS     = 10;
  localparam int          SWEEP_FILL_FIRST  = 8;
  localparam int          SWEEP_FILL_LAST   = 40;
  localparam int          LAYER_END_OFFSET  = 160;
  localparam int          NEXT_OFFSET       = 16000;
  localparam logic [15:0] STATUS_BOUND      = 16'h0008;

  string directed_only;
  int    directed_played;

  function automatic int next_b_value(input int coordinate, input int column);
    return 1 + coordinate % (3 + column);
  endfunction

  // A +directed name selects one play, or every play of its base name.
  task automatic layer_end(input string name, input string base, input bit next_ip, input bit bound,
                           input int columns, input int fill);
    int offsets [$];
    int offset;
    int lanes;

    if (directed_only != "" && directed_only != name && directed_only != base)
      return;
    directed_played++;
    lanes = int'(counts[5]);
    directed_begin();
    u_memory.set_latency(fill, fill);

    // first layer, columns of 10 or 11 elements back to back
    offset = LAYER_END_OFFSET;
    for (int column = 0; column < columns; column++) begin
      offsets.push_back(offset);
      if (column % 4 == 0) begin
        u_memory.store_element(LAYER_END_STREAM, offset, {16'(column % lanes), BF16_ONE});
        offset++;
      end
      for (int coordinate = 40; coordinate < 50; coordinate++) begin
        u_memory.store_element(LAYER_END_STREAM, offset, {16'(coordinate), bf16_integer(1 + coordinate % 3)});
        offset++;
      end
    end
    offsets.push_back(offset);
    layer_settings(IP, 1, columns, 6, LAYER_END_STREAM, offsets);
    layer_slots.push_back(write_slot(CONTROL_ADDRESS, START | FLUSH));
    push_at(11);
    push_config(1'b0);

    // next layer, pending behind the first
    offsets.delete();
    if (next_ip) begin
      for (int column = 0; column < 2; column++) begin
        offsets.push_back(NEXT_OFFSET + 24 * column);
        for (int coordinate = 0; coordinate < 24; coordinate++)
          u_memory.store_element(LAYER_END_STREAM, NEXT_OFFSET + 24 * column + coordinate,
                                 {16'(coordinate), bf16_integer(next_b_value(coordinate, column))});
      end
      offsets.push_back(NEXT_OFFSET + 48);
      layer_settings(IP, 2, 2, 24, LAYER_END_STREAM, offsets);
    end else begin
      for (int row = 0; row < 2; row++) begin
        offsets.push_back(NEXT_OFFSET + 2 * row);
        u_memory.store_element(LAYER_END_STREAM, NEXT_OFFSET + 2 * row, {16'd1, bf16_integer(2)});
        u_memory.store_element(LAYER_END_STREAM, NEXT_OFFSET + 2 * row + 1, {16'd2, bf16_integer(2)});
      end
      offsets.push_back(NEXT_OFFSET + 4);
      layer_settings(OP, 2, 9, 2, LAYER_END_STREAM, offsets);
    end
    push_at(13);
    push_config(1'b1);

    // row of the first layer
    push_at(14);
    if (bound)
      fiber_words.push_back({16'd9, BF16_ONE});
    push_fiber();
    expect_fiber();
    if (bound)
      expect_error(STATUS_BOUND);

    // fibers of the next layer
    for (int fiber = 0; fiber < 2; fiber++) begin
      push_at(29 + 16 * fiber);
      if (next_ip) begin
        for (int coordinate = 0; coordinate < 24; coordinate++)
          fiber_words.push_back({16'(coordinate), BF16_ONE});
      end else begin
        fiber_words.push_back({16'd0, BF16_ONE});
        fiber_words.push_back({16'd1, BF16_ONE});
      end
      push_fiber();
    end

    // rows of C
    for (int row = 0; row < 2; row++) begin
      if (next_ip) begin
        for (int column = 0; column < 2; column++) begin
          int sum;
          sum = 0;
          for (int coordinate = 0; coordinate < 24; coordinate++)
            sum += next_b_value(coordinate, column);
          fiber_words.push_back({16'(column), bf16_integer(sum)});
        end
      end else begin
        fiber_words.push_back({16'd1, bf16_integer(4)});
        fiber_words.push_back({16'd2, bf16_integer(4)});
      end
      expect_fiber();
    end
    push_sync();
    play_case(name, 1'b0);
  endtask

  task automatic directed_layer_end();
    int saved_gaps;
    bit egress_withhold;
    bit egress_jitter;
    bit memory_withhold;
    bit memory_jitter;

    saved_gaps      = gap_percent;
    egress_withhold = u_egress.withhold;
    egress_jitter   = u_egress.jitter;
    memory_withhold = u_memory.withhold;
    memory_jitter   = u_memory.jitter;
    gap_percent     = 0;
    u_egress.configure(1'b0, 1'b0, seed);
    u_memory.configure(1'b0, 1'b0, seed);
    directed_played = 0;

    layer_end("layer_end_op_empty", "layer_end_op_empty", 1'b0, 1'b0, LAYER_END_COLUMNS, LAYER_END_FILL);
    layer_end("layer_end_op_bound", "layer_end_op_bound", 1'b0, 1'b1, LAYER_END_COLUMNS, LAYER_END_FILL);

    // latency sweeps of the IP cases
    for (int fill = SWEEP_FILL_FIRST; fill <= SWEEP_FILL_LAST; fill++)
      layer_end($sformatf("layer_end_ip_empty_fill%0d", fill), "layer_end_ip_empty", 1'b1, 1'b0, SWEEP_COLUMNS, fill);
    for (int fill = SWEEP_FILL_FIRST; fill <= SWEEP_FILL_LAST; fill++)
      layer_end($sformatf("layer_end_ip_bound_fill%0d", fill), "layer_end_ip_bound", 1'b1, 1'b1, SWEEP_COLUMNS, fill);

    if (directed_only != "" && directed_played == 0)
      fail($sformatf("+directed=%s names no layer-end case", directed_only));

    gap_percent = saved_gaps;
    u_egress.configure(egress_withhold, egress_jitter, seed);
    u_memory.configure(memory_withhold, memory_jitter, seed);
    u_memory.set_latency(u_memory.LATENCY, u_memory.LATENCY);
  endtask

  // ---------------------------------------------------------------------------
  // Measurements
  // ---------------------------------------------------------------------------
  function automatic longint window_cycles();
    return result_cycles[$] - window_start + 1;
  endfunction

  task automatic require_window(input string figure);
    if (!mark_seen)
      fail($sformatf("case %s has no mark, so %s cannot be measured", case_name, figure));
    if (int'(counts[6]) != mark_line + 1)
      fail($sformatf("case %s has its mark at index %0d, but counts.hex[6] gives %0d as the line after it",
                     case_name, mark_line, counts[6]));
    if (result_cycles.size() == 0)
      fail($sformatf("case %s has no result flit in its measured window, so %s cannot be measured", case_name, figure));
    $display("case %s window: from ingress.hex index %0d at cycle %0d to the last result flit at cycle %0d, %0d result flits from cycle %0d",
             case_name, window_line, window_start, result_cycles[$], result_cycles.size(), result_cycles[0]);
  endtask

  task automatic measure_products(input string figure);
    require_window(figure);
    if (counts[3] == 0)
      fail($sformatf("counts.hex[3] of case %s is 0, so %s cannot be measured", case_name, figure));
    products_per_cycle = real'(counts[3]) / real'(window_cycles());
    $display("case %s: %0d products in %0d cycles", case_name, counts[3], window_cycles());
    fiber_spacing();
  endtask

  // For information only: the mean distance between the last flits of
  // consecutive result fibers in the window, which leaves out the time to the
  // first fiber.
  task automatic fiber_spacing();
    longint first_end;
    longint last_end;
    int     fibers;

    fibers = 0;
    foreach (result_cycles[i])
      if (result_lasts[i]) begin
        if (fibers == 0)
          first_end = result_cycles[i];
        last_end = result_cycles[i];
        fibers++;
      end
    if (fibers > 1)
      $display("case %s: %0d result fibers in the window, the first ending at cycle %0d, then one every %0.2f cycles",
               case_name, fibers, first_end, real'(last_end - first_end) / real'(fibers - 1));
  endtask

  task automatic measure_merge();
    longint span;
    require_window("merge_elements_per_cycle");
    if (counts[4] == 0)
      fail($sformatf("counts.hex[4] of case %s is 0, so merge_elements_per_cycle cannot be measured", case_name));
    span = result_cycles[$] - result_cycles[0] + 1;
    merge_elements_per_cycle = real'(counts[4]) / real'(span);
    $display("case %s: %0d elements in %0d result flits over %0d cycles", case_name, counts[4],
             result_cycles.size(), span);
  endtask

  task automatic measure_stream();
    int lines;
    require_window("stream_lines_per_cycle");
    lines = 0;
    foreach (fill_cycles[i])
      if (fill_cycles[i] <= result_cycles[$])
        lines++;
    stream_lines_per_cycle = real'(lines) / real'(window_cycles());
    $display("case %s: %0d fills in %0d cycles", case_name, lines, window_cycles());
  endtask

  task automatic measure_latency();
    longint result_cycle;
    longint operand_cycle;
    require_window("ip_latency_cycles");
    result_cycle = -1;
    foreach (result_cycles[i])
      if (result_lasts[i] && result_cycle < 0)
        result_cycle = result_cycles[i];
    if (result_cycle < 0)
      fail($sformatf("case %s has no last result flit in its measured window", case_name));
    operand_cycle = -1;
    foreach (operand_cycles[i])
      if (operand_cycles[i] < result_cycle)
        operand_cycle = operand_cycles[i];
    if (operand_cycle < 0)
      fail($sformatf("case %s has no operand flit before its result", case_name));
    latency_cycles = int'(result_cycle - operand_cycle);
    $display("case %s: last operand flit at cycle %0d, result at cycle %0d, latency %0d cycles",
             case_name, operand_cycle, result_cycle, latency_cycles);
  endtask

  // The LANES register is read with a config packet of one read slot, and the
  // readback is checked against the LANES that the case was generated for.
  task automatic read_lanes();
    logic [519:0] line;
    logic [135:0] readback;

    line = '0;
    line[515:514] = CONFIG;
    line[513]     = 1'b1;
    line[31:0]    = {1'b1, 1'b1, 4'b0, LANES_ADDRESS, 16'h0};
    readback = {2'd1, 1'b1, 3'd1, 2'b00, 96'h0, 6'h0, LANES_ADDRESS, counts[5][15:0]};
    u_egress.add_expected(readback, 0);
    send(line, -1);
    wait_idle("the LANES readback");
    lanes_read = int'(counts[5]);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    rst_n             = 1'b0;
    w_in_valid        = 1'b0;
    w_in_kind         = 2'd0;
    w_in_last         = 1'b0;
    w_in_data         = '0;
    scan_en           = 1'b0;
    scan_in           = '0;
    compare_enable    = 1'b0;
    ingress_credits   = INGRESS_CREDITS;
    host_flit         = '0;
    host_offer        = 1'b0;
    host_taken        = 1'b0;
    host_line         = 0;
    first_after_reset = 1'b0;
    after_reset_command = 1'b0;
    edge_zero         = -1;
    edge_last         = 0;
    edge_wanted       = -1;
    ingress_flits     = 0;
    first_cycle_flits = 0;
    first_cycle_command_flits = 0;
    resets_with_requests = 0;
    quiet             = 0;
    memory_quiet      = 0;
    idle              = 0;
    mark_seen         = 1'b0;
    mark_pending      = 1'b0;
    mark_line         = -1;
    window_open       = 1'b0;
    window_start      = 0;
    window_line       = -1;
    latency_max       = 0;
    ip_demand_latency = -1;
    lanes_read        = 0;
    waiting_for       = "the first reset";

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    if (!$value$plusargs("max_cycles=%d", cycle_limit))
      cycle_limit = CYCLE_LIMIT;
    if (!$value$plusargs("directed=%s", directed_only))
      directed_only = "";
    random_state = (seed == 0) ? 32'h9E3779B9 : seed;

    // run settings
    case (test_name)
      "workload", "merge", "stream", "gust", "op": begin
        gap_percent = 0;
        u_egress.configure(1'b0, 1'b0, seed);
        u_memory.configure(1'b0, 1'b0, seed);
        case_names.push_back(test_name);
      end
      "latency": begin
        gap_percent = 0;
        u_egress.configure(1'b0, 1'b0, seed);
        u_memory.configure(1'b0, 1'b0, seed);
        case_names.push_back("latency_a_last");
        case_names.push_back("latency_b_demand");
        case_names.push_back("latency_b_prefetch");
      end
      "backpressure": begin
        gap_percent = 0;
        u_egress.configure(1'b1, 1'b0, seed);
        u_memory.configure(1'b1, 1'b0, seed);
        case_names.push_back(test_name);
      end
      "kchunk", "empty", "overflow", "config", "reset": begin
        gap_percent = 25;
        u_egress.configure(1'b0, 1'b1, seed);
        u_memory.configure(1'b0, 1'b1, seed);
        case_names.push_back(test_name);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, seed %0d, clock period %0.3f ns, cases from %s", test_name, seed, period_ns, case_root);

    foreach (case_names[i]) begin
      run_case(case_names[i], i == 0);
      case (test_name)
        "workload": measure_products("products_per_cycle");
        "gust":     measure_products("gust_products_per_cycle");
        "op":       measure_products("op_products_per_cycle");
        "merge":    measure_merge();
        "stream":   measure_stream();
        "latency": begin
          measure_latency();
          if (latency_cycles > latency_max)
            latency_max = latency_cycles;
          if (case_names[i] == "latency_b_demand")
            ip_demand_latency = latency_cycles;
        end
        default: ;
      endcase
    end

    case (test_name)
      "latency": directed_latency();
      "stream":  directed_replacement();
      "kchunk":  directed_full_flits();
      "empty":   directed_layer_end();
      default: ;
    endcase

    read_lanes();
    if (ingress_credits != INGRESS_CREDITS)
      fail($sformatf("%0d of %0d ingress credits are back at the end of the run", ingress_credits, INGRESS_CREDITS));

    if (test_name == "reset") begin
      if (resets_with_requests == 0)
        fail("the reset case has no reset with requests outstanding");
      if (first_cycle_command_flits == 0)
        fail("the reset case sends no flit in the first cycle after its reset command");
    end

    $display("summary: %0d cycles, %0d ingress flits (%0d in the first cycle after a reset), %0d requests, %0d fills, %0d requests dropped at reset, %0d egress flits, %0d compared",
             cycle, ingress_flits, first_cycle_flits, requests_total, fills_total, requests_dropped, egress_received,
             egress_compared);
    case (test_name)
      "workload": begin
        $display("FIGURE lanes %0d", lanes_read);
        $display("FIGURE products_per_cycle %0.2f", products_per_cycle);
      end
      "merge":    $display("FIGURE merge_elements_per_cycle %0.2f", merge_elements_per_cycle);
      "latency":  $display("FIGURE ip_latency_cycles %0d", latency_max);
      "stream":   $display("FIGURE stream_lines_per_cycle %0.2f", stream_lines_per_cycle);
      "gust":     $display("FIGURE gust_products_per_cycle %0.2f", products_per_cycle);
      "op":       $display("FIGURE op_products_per_cycle %0.2f", products_per_cycle);
      default: ;
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
