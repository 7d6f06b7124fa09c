// ---------------------------------------------------------------------------
// cache_walker.sv : look-ahead walk of streamed fiber line windows
// ---------------------------------------------------------------------------

module cache_walker #(
  parameter int LANES     = 8,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic                      stop,
  input  logic                      mode_ip,
  input  logic [15:0]               fiber_count,
  input  logic [64:0][15:0]         fiber_offset,

  // Chunk to walk (OP and Gust)
  input  logic                      walk_valid,
  output logic                      walk_ready,
  input  logic [3:0]                walk_count,
  input  logic [LANES-1:0][5:0]     walk_fiber,

  // Queue slot allocation
  input  logic [LANES-1:0]          slice_space,
  output logic                      allocate,
  output logic [LANE_BITS-1:0]      allocate_slice,
  input  logic [5:0]                allocate_slot,

  // Lookup register
  output logic                      look_valid,
  input  logic                      look_accept,
  output logic [5:0]                look_slot,
  output logic                      look_marker,
  output logic [11:0]               look_line,
  output logic [3:0]                look_lo,
  output logic [3:0]                look_hi,
  output logic                      look_last,
  output logic [5:0]                look_fiber
);

  localparam int COUNT_BITS = $clog2(LANES + 1);

  localparam logic [1:0] LANE_IDLE   = 2'd0;
  localparam logic [1:0] LANE_WINDOW = 2'd1;
  localparam logic [1:0] LANE_MARKER = 2'd2;

  logic look_open;

  assign look_open = !look_valid | look_accept;

  // ---------------------------------------------------------------------------
  // Fiber offsets
  // ---------------------------------------------------------------------------

  logic                  running;
  logic                  loading;
  logic [COUNT_BITS-1:0] load_lane;
  logic [5:0]            load_fiber;
  logic                  load_pending;
  logic [COUNT_BITS-1:0] load_target;
  logic [5:0]            load_index;
  logic [5:0]            ip_fiber;
  logic [6:0]            ip_next_fiber;
  logic [6:0]            offset_index;
  logic [15:0]           fiber_start;
  logic [15:0]           fiber_end;

  always_comb begin
    load_fiber = 6'd0;
    for (int l = 0; l < LANES; l++) begin
      if (load_lane == COUNT_BITS'(l)) begin
        load_fiber = walk_fiber[l];
      end
    end
  end

  // Both ends of the fiber are read by index from two views of the offset
  // table, one entry apart, so no adder sits in front of the offset mux and
  // the read is a balanced tree. The index always comes from a register: IP
  // keeps the next fiber's number, and a lane load registers its fiber number
  // one cycle ahead of reading the offsets. Index 64 reads zero.
  logic [63:0][15:0] offset_first;
  logic [63:0][15:0] offset_second;

  assign offset_index  = mode_ip ? ip_next_fiber : {1'b0, load_index};
  assign offset_first  = fiber_offset[63:0];
  assign offset_second = fiber_offset[64:1];
  assign fiber_start   = offset_index[6] ? 16'd0 : offset_first[offset_index[5:0]];
  assign fiber_end     = offset_index[6] ? 16'd0 : offset_second[offset_index[5:0]];

  // ---------------------------------------------------------------------------
  // IP walk: fibers 0 to N-1, then a pass marker, repeated
  // ---------------------------------------------------------------------------

  logic [15:0]          ip_position;
  logic [15:0]          ip_end;
  logic                 ip_window;
  logic                 ip_marking;
  logic [LANE_BITS-1:0] ip_slice;
  logic [11:0]          ip_line;
  logic [16:0]          ip_next_start;
  logic                 ip_line_last;
  logic [3:0]           ip_hi;
  logic                 ip_final_fiber;
  logic                 ip_emit;
  logic                 ip_advance;

  assign ip_line        = ip_position[15:4];
  assign ip_next_start  = {ip_line + 13'd1, 4'd0};
  assign ip_line_last   = ip_next_start >= {1'b0, ip_end};
  assign ip_hi          = ip_line_last ? ip_end[3:0] - 4'd1 : 4'hF;
  assign ip_final_fiber = {10'd0, ip_fiber} == fiber_count - 16'd1;
  assign ip_emit        = running & mode_ip & look_open & slice_space[ip_slice] & (ip_marking | ip_window);
  assign ip_advance     = running & mode_ip & !ip_marking & (ip_window ? ip_emit & ip_line_last : 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      ip_marking <= 1'b0;
      ip_slice   <= '0;
    end else if (start || stop) begin
      running    <= start;
      ip_marking <= 1'b0;
      ip_slice   <= '0;
    end else if (mode_ip) begin
      if (ip_emit) begin
        ip_slice <= (ip_slice == LANE_BITS'(LANES - 1)) ? '0 : ip_slice + 1'b1;
      end
      if (ip_emit && ip_marking) begin
        ip_marking <= 1'b0;
      end else if (ip_advance && ip_final_fiber) begin
        ip_marking <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || (ip_emit && ip_marking)) begin
      ip_fiber      <= 6'd0;
      ip_next_fiber <= 7'd1;
      ip_position   <= fiber_offset[0];
      ip_end        <= fiber_offset[1];
      ip_window     <= fiber_offset[1] > fiber_offset[0];
    end else if (ip_advance && !ip_final_fiber) begin
      ip_fiber      <= ip_fiber + 6'd1;
      ip_next_fiber <= ip_next_fiber + 7'd1;
      ip_position   <= ip_end;
      ip_end        <= fiber_end;
      ip_window     <= fiber_end > ip_end;
    end else if (ip_emit && !ip_marking) begin
      ip_position   <= {ip_line + 12'd1, 4'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // OP and Gust walk: each active lane's fiber, round-robin over lanes
  // ---------------------------------------------------------------------------

  logic [1:0]       lane_state    [LANES];
  logic [15:0]      lane_position [LANES];
  logic [15:0]      lane_end      [LANES];
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_eligible;
  logic [LANES-1:0] lane_priority;
  logic [LANES-1:0] eligible_above;
  logic [LANES-1:0] lane_grant;
  logic             lane_emit;
  logic             chunk_begin;
  logic             chunk_loaded;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l]     = lane_state[l] != LANE_IDLE;
      lane_eligible[l] = lane_busy[l] & slice_space[l];
    end
  end

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] request);
    logic [LANES-1:0] grant;
    logic             taken;
    taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      grant[l] = request[l] & !taken;
      taken    = taken | request[l];
    end
    return grant;
  endfunction

  // Rotating priority: lanes above the last grant first
  assign eligible_above = lane_eligible & lane_priority;
  assign lane_grant     = (eligible_above != '0) ? lowest_one(eligible_above) : lowest_one(lane_eligible);
  assign lane_emit      = running & !mode_ip & look_open & (lane_eligible != '0);

  assign chunk_begin  = running & !mode_ip & !loading & !load_pending & (lane_busy == '0) & walk_valid;
  assign chunk_loaded = loading & (load_lane == COUNT_BITS'(walk_count));
  assign walk_ready   = chunk_loaded;

  // Each lane's window is worked out ahead of the grant, not behind its mux
  logic [LANES-1:0] lane_line_last;
  logic [3:0]       lane_hi [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_window
    logic [11:0] line;
    logic [15:0] fiber_stop;

    assign line              = lane_position[l][15:4];
    assign fiber_stop        = lane_end[l];
    assign lane_line_last[l] = {line + 13'd1, 4'd0} >= {1'b0, fiber_stop};
    assign lane_hi[l]        = lane_line_last[l] ? fiber_stop[3:0] - 4'd1 : 4'hF;
  end

  logic [15:0]          grant_position;
  logic                 grant_marker;
  logic                 grant_line_last;
  logic [3:0]           grant_hi;
  logic [LANE_BITS-1:0] grant_lane;

  always_comb begin
    grant_position  = 16'd0;
    grant_marker    = 1'b0;
    grant_line_last = 1'b0;
    grant_hi        = 4'd0;
    grant_lane      = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_grant[l]) begin
        grant_position  = lane_position[l];
        grant_marker    = lane_state[l] == LANE_MARKER;
        grant_line_last = lane_line_last[l];
        grant_hi        = lane_hi[l];
        grant_lane      = LANE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    load_target <= load_lane;
    load_index  <= load_fiber;
  end

  always_ff @(posedge clk) begin
    if (rst || stop || start) begin
      loading       <= 1'b0;
      load_pending  <= 1'b0;
      load_lane     <= '0;
      lane_priority <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_state[l] <= LANE_IDLE;
      end
    end else begin
      load_pending <= loading & !chunk_loaded;
      if (chunk_begin) begin
        loading   <= 1'b1;
        load_lane <= '0;
      end else if (chunk_loaded) begin
        loading <= 1'b0;
      end else if (loading) begin
        load_lane <= load_lane + 1'b1;
      end
      if (lane_emit) begin
        lane_priority <= ~((lane_grant << 1) - 1'b1);
      end
      for (int l = 0; l < LANES; l++) begin
        if (load_pending && load_target == COUNT_BITS'(l)) begin
          lane_state[l] <= (fiber_end > fiber_start) ? LANE_WINDOW : LANE_MARKER;
        end else if (lane_emit && lane_grant[l] && (grant_marker || grant_line_last)) begin
          lane_state[l] <= LANE_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (load_pending && load_target == COUNT_BITS'(l)) begin
        lane_position[l] <= fiber_start;
        lane_end[l]      <= fiber_end;
      end else if (lane_emit && lane_grant[l]) begin
        lane_position[l] <= {lane_position[l][15:4] + 12'd1, 4'd0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup register and slot allocation
  // ---------------------------------------------------------------------------

  assign allocate       = ip_emit | lane_emit;
  assign allocate_slice = mode_ip ? ip_slice : grant_lane;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      look_valid <= 1'b0;
    end else if (look_open) begin
      look_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (ip_emit) begin
      look_slot   <= allocate_slot;
      look_marker <= ip_marking;
      look_line   <= ip_line;
      look_lo     <= ip_position[3:0];
      look_hi     <= ip_hi;
      look_last   <= 1'b0;
      look_fiber  <= ip_fiber;
    end else if (lane_emit) begin
      look_slot   <= allocate_slot;
      look_marker <= grant_marker;
      look_line   <= grant_position[15:4];
      look_lo     <= grant_position[3:0];
      look_hi     <= grant_hi;
      look_last   <= grant_marker | grant_line_last;
      look_fiber  <= 6'd0;
    end
  end

endmodule
