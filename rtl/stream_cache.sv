// ---------------------------------------------------------------------------
// stream_cache.sv : streamed-matrix cache and look-ahead requester
// ---------------------------------------------------------------------------

module stream_cache #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // Configuration
  input  logic [1:0]            cfg_dataflow,
  input  logic [1:0]            cfg_dataflow_walker,
  input  logic [15:0]           cfg_dim_m,
  input  logic [15:0]           cfg_dim_n,
  input  logic [15:0]           cfg_dim_k,
  input  logic [15:0]           cfg_stream_id,
  input  logic [64:0][15:0]     cfg_fiber_offset,
  input  logic                  layer_start,
  input  logic                  cache_invalidate,
  output logic                  cache_quiet,
  output logic                  bad_fill,

  // Fills
  input  logic                  fill_valid,
  input  logic [511:0]          fill_data,

  // Request port
  output logic                  w_req_valid,
  output logic [63:0]           w_req_data,
  input  logic                  w_req_credit,

  // Chunk walk and layer end
  input  logic                  walk_valid,
  output logic                  walk_ready,
  input  logic [3:0]            walk_count,
  input  logic [LANES-1:0][5:0] walk_fiber,
  input  logic                  layer_finished,

  // Line broadcast
  output logic [LANES-1:0]      bcast_mask,
  output logic                  bcast_marker,
  output logic [511:0]          bcast_data,
  output logic [LANES-1:0][3:0] bcast_lo,
  output logic [LANES-1:0][3:0] bcast_hi,
  output logic [LANES-1:0]      bcast_last,
  output logic [5:0]            bcast_fiber,
  input  logic [LANES-1:0]      lane_free
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int DEPTH     = 64 / LANES;

  // ---------------------------------------------------------------------------
  // Layer control
  // ---------------------------------------------------------------------------

  logic        mode_ip;
  logic [15:0] streamed_count;
  logic        legal;
  logic        start;
  logic        flush;
  logic        active;

  assign mode_ip        = cfg_dataflow == 2'd0;
  assign streamed_count = mode_ip ? cfg_dim_n : cfg_dim_k;
  assign legal          = (cfg_dataflow != 2'd3) & (cfg_dim_m != 16'd0) & (cfg_dim_n != 16'd0)
                        & (cfg_dim_k != 16'd0) & (streamed_count <= 16'd64);
  assign start          = layer_start & legal;
  assign flush          = layer_start | layer_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (flush) begin
      active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Look-ahead walker
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]     slice_space;
  logic                 allocate;
  logic [LANE_BITS-1:0] allocate_slice;
  logic [5:0]           allocate_slot;
  logic                 look_valid;
  logic                 look_accept;
  logic [5:0]           look_slot;
  logic                 look_marker;
  logic [11:0]          look_line;
  logic [3:0]           look_lo;
  logic [3:0]           look_hi;
  logic                 look_last;
  logic [5:0]           look_fiber;

  // The walker decodes its own copy of the dataflow select
  logic walker_mode_ip;

  assign walker_mode_ip = cfg_dataflow_walker == 2'd0;

  cache_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .stop           (flush),
    .mode_ip        (walker_mode_ip),
    .fiber_count    (cfg_dim_n),
    .fiber_offset   (cfg_fiber_offset),
    .walk_valid     (walk_valid),
    .walk_ready     (walk_ready),
    .walk_count     (walk_count),
    .walk_fiber     (walk_fiber),
    .slice_space    (slice_space),
    .allocate       (allocate),
    .allocate_slice (allocate_slice),
    .allocate_slot  (allocate_slot),
    .look_valid     (look_valid),
    .look_accept    (look_accept),
    .look_slot      (look_slot),
    .look_marker    (look_marker),
    .look_line      (look_line),
    .look_lo        (look_lo),
    .look_hi        (look_hi),
    .look_last      (look_last),
    .look_fiber     (look_fiber)
  );

  // ---------------------------------------------------------------------------
  // Tag lookup
  // ---------------------------------------------------------------------------

  logic        port_busy;
  logic        tags_busy;
  logic [6:0]  query_set;
  logic [1:0]  query_held;
  logic        fill_allocate;
  logic [6:0]  fifo_head_set;
  logic        fifo_head_way;
  logic        result_write;
  logic [5:0]  result_slot;
  logic        result_marker;
  logic        result_bypass;
  logic        result_waiting;
  logic [6:0]  result_set;
  logic        result_way;
  logic [4:0]  result_tag;
  logic [3:0]  result_lo;
  logic [3:0]  result_hi;
  logic        result_last;
  logic [5:0]  result_fiber;
  logic        result_reserve;
  logic [6:0]  fifo_count;
  logic        fifo_room;
  logic        bypass_want;

  // Up to three lookups in flight may still reserve, so new lookups stop at 61
  // entries and the 64 requests that may be outstanding are never exceeded.
  // The reader's wish to send a bypass request holds the walker off one cycle
  // late, which only delays that request.
  logic bypass_hold;

  assign fifo_room   = fifo_count < 7'd61;
  assign look_accept = look_valid & active & !flush & !bypass_hold
                     & (look_marker | (!port_busy & fifo_room));

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_hold <= 1'b0;
    end else begin
      bypass_hold <= bypass_want;
    end
  end

  cache_tags u_tags (
    .clk             (clk),
    .rst             (rst),
    .invalidate      (cache_invalidate),
    .kill            (flush),
    .lookup_valid    (look_accept),
    .lookup_marker   (look_marker),
    .lookup_slot     (look_slot),
    .lookup_line     (look_line),
    .lookup_lo       (look_lo),
    .lookup_hi       (look_hi),
    .lookup_last     (look_last),
    .lookup_fiber    (look_fiber),
    .port_busy       (port_busy),
    .busy            (tags_busy),
    .query_set       (query_set),
    .query_held      (query_held),
    .fill_event      (fill_allocate),
    .fill_set        (fifo_head_set),
    .fill_way        (fifo_head_way),
    .result_write    (result_write),
    .result_slot     (result_slot),
    .result_marker   (result_marker),
    .result_bypass   (result_bypass),
    .result_waiting  (result_waiting),
    .result_set      (result_set),
    .result_way      (result_way),
    .result_tag      (result_tag),
    .result_lo       (result_lo),
    .result_hi       (result_hi),
    .result_last     (result_last),
    .result_fiber    (result_fiber),
    .result_reserve  (result_reserve)
  );

  // ---------------------------------------------------------------------------
  // Location queue
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]      pop;
  logic [LANES-1:0]      head_valid;
  logic [LANES-1:0]      head_marker;
  logic [LANES-1:0]      head_bypass;
  logic [LANES-1:0]      head_waiting;
  logic [LANES-1:0][6:0] head_set;
  logic [LANES-1:0]      head_way;
  logic [LANES-1:0][4:0] head_tag;
  logic [LANES-1:0][3:0] head_lo;
  logic [LANES-1:0][3:0] head_hi;
  logic [LANES-1:0]      head_last;
  logic [LANES-1:0][5:0] head_fiber;

  location_queue #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .allocate       (allocate),
    .allocate_slice (allocate_slice),
    .allocate_slot  (allocate_slot),
    .slice_space    (slice_space),
    .write          (result_write),
    .write_slot     (result_slot),
    .write_marker   (result_marker),
    .write_bypass   (result_bypass),
    .write_waiting  (result_waiting),
    .write_set      (result_set),
    .write_way      (result_way),
    .write_tag      (result_tag),
    .write_lo       (result_lo),
    .write_hi       (result_hi),
    .write_last     (result_last),
    .write_fiber    (result_fiber),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_bypass    (head_bypass),
    .head_waiting   (head_waiting),
    .head_set       (head_set),
    .head_way       (head_way),
    .head_tag       (head_tag),
    .head_lo        (head_lo),
    .head_hi        (head_hi),
    .head_last      (head_last),
    .head_fiber     (head_fiber),
    .fill_event     (fill_allocate),
    .fill_set       (fifo_head_set),
    .fill_way       (fifo_head_way),
    .query_set      (query_set),
    .query_held     (query_held)
  );

  // ---------------------------------------------------------------------------
  // Fill FIFO and request port
  // ---------------------------------------------------------------------------

  logic        fifo_push;
  logic [6:0]  fifo_push_set;
  logic [4:0]  fifo_push_tag;
  logic [5:0]  fifo_push_index;
  logic        request_valid;
  logic [11:0] request_line;
  logic        request_accept;
  logic        fill_expected;
  logic [5:0]  fifo_head_index;
  logic        fifo_head_allocate;
  logic        fill_accept;
  logic        bypass_push;
  logic [6:0]  bypass_set;
  logic [4:0]  bypass_tag;

  assign fifo_push     = result_reserve | bypass_push;
  assign fifo_push_set = result_reserve ? result_set : bypass_set;
  assign fifo_push_tag = result_reserve ? result_tag : bypass_tag;

  fill_fifo u_fill_fifo (
    .clk            (clk),
    .rst            (rst),
    .push           (fifo_push),
    .push_set       (fifo_push_set),
    .push_way       (result_way),
    .push_tag       (fifo_push_tag),
    .push_allocate  (result_reserve),
    .push_index     (fifo_push_index),
    .count          (fifo_count),
    .request_valid  (request_valid),
    .request_line   (request_line),
    .request_accept (request_accept),
    .fill_expected  (fill_expected),
    .head_index     (fifo_head_index),
    .head_set       (fifo_head_set),
    .head_way       (fifo_head_way),
    .head_allocate  (fifo_head_allocate),
    .fill_pop       (fill_accept)
  );

  line_request_port u_request_port (
    .clk            (clk),
    .rst            (rst),
    .request_valid  (request_valid),
    .request_line   (request_line),
    .stream_id      (cfg_stream_id),
    .request_accept (request_accept),
    .w_req_valid    (w_req_valid),
    .w_req_data     (w_req_data),
    .w_req_credit   (w_req_credit)
  );

  assign fill_accept   = fill_valid & fill_expected;
  assign fill_allocate = fill_accept & fifo_head_allocate;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_fill <= 1'b0;
    end else begin
      bad_fill <= fill_valid & !fill_expected;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill write, one cycle after arrival
  // ---------------------------------------------------------------------------

  logic         fill_write_valid;
  logic [6:0]   fill_write_set;
  logic         fill_write_way;
  logic [511:0] fill_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write_valid <= 1'b0;
    end else begin
      fill_write_valid <= fill_allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_allocate) begin
      fill_write_set  <= fifo_head_set;
      fill_write_way  <= fifo_head_way;
      fill_write_data <= fill_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Reader state
  // ---------------------------------------------------------------------------

  logic                 issue_valid;
  logic [LANES-1:0]     issue_mask;
  logic                 bank_valid;
  logic [LANES-1:0]     bank_mask;
  logic                 line_valid;
  logic [LANES-1:0]     line_mask;
  logic [LANES-1:0]     in_flight;
  logic [LANES-1:0]     lane_open;
  logic                 ip_open;
  logic [LANES-1:0]     bypass_wait;
  logic [5:0]           bypass_slot [LANES];
  logic [LANE_BITS-1:0] ip_slice;
  logic [LANE_BITS-1:0] ip_next_slice;
  logic [LANE_BITS-1:0] ip_pick_slice;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_flight[l] = (issue_valid & issue_mask[l]) | (bank_valid & bank_mask[l])
                   | (line_valid & line_mask[l]);
      lane_open[l] = lane_free[l] & !in_flight[l];
    end
  end

  assign ip_open       = lane_free[0] & !issue_valid & !bank_valid & !line_valid;
  assign ip_next_slice = (ip_slice == LANE_BITS'(LANES - 1)) ? '0 : ip_slice + 1'b1;

  // In IP the queue slices are used in turn as one queue. An entry leaves the
  // queue only when its bank read is made, so the next entry to pick sits in
  // the following slice while the issue register holds one.
  assign ip_pick_slice = issue_valid ? ip_next_slice : ip_slice;

  // ---------------------------------------------------------------------------
  // Reader: forwarding
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] head_fill_match;
  logic [LANES-1:0] bypass_fill_match;
  logic [LANES-1:0] forward_lane;
  logic             forward_ip;
  logic [LANES-1:0] forward_mask;
  logic             forward_any;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_fill_match[l]   = head_valid[l] & !head_marker[l] & !head_bypass[l] & head_waiting[l]
                           & (head_set[l] == fifo_head_set) & (head_way[l] == fifo_head_way);
      bypass_fill_match[l] = bypass_wait[l] & (bypass_slot[l] == fifo_head_index);
      forward_lane[l]      = active & fill_accept & lane_open[l]
                           & (fifo_head_allocate ? head_fill_match[l] & !line_valid : bypass_fill_match[l]);
    end
  end

  logic       ip_head_valid;
  logic       ip_head_marker;
  logic       ip_head_bypass;
  logic [6:0] ip_head_set;
  logic [4:0] ip_head_tag;
  logic [3:0] ip_head_lo;
  logic [3:0] ip_head_hi;
  logic [5:0] ip_head_fiber;
  logic       ip_head_fill_match;

  // Head of the IP queue, for forwards and bypass requests
  always_comb begin
    ip_head_valid      = 1'b0;
    ip_head_marker     = 1'b0;
    ip_head_bypass     = 1'b0;
    ip_head_set        = 7'd0;
    ip_head_tag        = 5'd0;
    ip_head_lo         = 4'd0;
    ip_head_hi         = 4'd0;
    ip_head_fiber      = 6'd0;
    ip_head_fill_match = 1'b0;
    for (int q = 0; q < LANES; q++) begin
      if (ip_slice == LANE_BITS'(q)) begin
        ip_head_valid      = head_valid[q];
        ip_head_marker     = head_marker[q];
        ip_head_bypass     = head_bypass[q];
        ip_head_set        = head_set[q];
        ip_head_tag        = head_tag[q];
        ip_head_lo         = head_lo[q];
        ip_head_hi         = head_hi[q];
        ip_head_fiber      = head_fiber[q];
        ip_head_fill_match = head_fill_match[q];
      end
    end
  end

  assign forward_ip   = active & fill_accept & ip_open
                      & (fifo_head_allocate ? ip_head_fill_match : bypass_fill_match[0]);
  assign forward_mask = mode_ip ? {LANES{forward_ip}} : forward_lane;
  assign forward_any  = forward_mask != '0;

  // ---------------------------------------------------------------------------
  // Reader: markers straight to the broadcast
  // ---------------------------------------------------------------------------

  // A marker carries no data, so it skips the read pipeline when its lane has
  // nothing in flight and the broadcast is free. Kept out of the pipeline, it
  // does not block the forwarding of the next pass's first fills.
  logic             broadcast_free;
  logic [LANES-1:0] marker_lane;
  logic             marker_ip;
  logic [LANES-1:0] marker_mask;
  logic             marker_any;

  assign broadcast_free = !fill_valid & !line_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      marker_lane[l] = active & broadcast_free & head_valid[l] & head_marker[l] & lane_open[l];
    end
  end

  assign marker_ip   = active & broadcast_free & ip_head_valid & ip_head_marker & ip_open;
  assign marker_mask = mode_ip ? {LANES{marker_ip}} : marker_lane;
  assign marker_any  = marker_mask != '0;

  // ---------------------------------------------------------------------------
  // Reader: choice of the next read
  // ---------------------------------------------------------------------------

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

  logic             issue_go;
  logic             issue_open;
  logic [LANES-1:0] read_candidate;
  logic [LANES-1:0] read_priority;
  logic [LANES-1:0] candidate_above;
  logic [LANES-1:0] read_grant;
  logic             ip_read;
  logic             read_pick;
  logic             pick_marker;
  logic [6:0]       pick_set;
  logic             pick_way;
  logic [LANES-1:0] pick_mask;
  logic [3:0]       pick_lo;
  logic [3:0]       pick_hi;
  logic             pick_last;
  logic [5:0]       pick_fiber;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_candidate[l] = head_valid[l] & !head_bypass[l] & lane_open[l]
                        & (head_marker[l] ? !broadcast_free : !head_waiting[l]);
    end
  end

  assign candidate_above = read_candidate & read_priority;
  assign read_grant      = (candidate_above != '0) ? lowest_one(candidate_above) : lowest_one(read_candidate);

  always_comb begin
    ip_read     = 1'b0;
    pick_marker = 1'b0;
    pick_set    = 7'd0;
    pick_way    = 1'b0;
    pick_mask   = {LANES{1'b1}};
    pick_lo     = 4'd0;
    pick_hi     = 4'd0;
    pick_last   = 1'b0;
    pick_fiber  = 6'd0;
    if (mode_ip) begin
      for (int q = 0; q < LANES; q++) begin
        if (ip_pick_slice == LANE_BITS'(q)) begin
          ip_read     = head_valid[q] & !head_bypass[q] & !marker_ip & (head_marker[q] | !head_waiting[q]);
          pick_marker = head_marker[q];
          pick_set    = head_set[q];
          pick_way    = head_way[q];
          pick_lo     = head_lo[q];
          pick_hi     = head_hi[q];
          pick_fiber  = head_fiber[q];
        end
      end
    end else begin
      pick_mask = read_grant;
      for (int l = 0; l < LANES; l++) begin
        if (read_grant[l]) begin
          pick_marker = head_marker[l];
          pick_set    = head_set[l];
          pick_way    = head_way[l];
          pick_lo     = head_lo[l];
          pick_hi     = head_hi[l];
          pick_last   = head_last[l];
        end
      end
    end
  end

  assign issue_open = !issue_valid | issue_go;
  assign read_pick  = active & !flush & issue_open & (mode_ip ? ip_read : read_candidate != '0);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_priority <= '0;
    end else if (read_pick && !mode_ip) begin
      read_priority <= ~((read_grant << 1) - 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Reader: requests for bypassed lines
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] bypass_candidate;
  logic [LANES-1:0] bypass_grant;
  logic             ip_bypass;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bypass_candidate[l] = head_valid[l] & head_bypass[l] & !bypass_wait[l] & lane_open[l];
    end
  end

  assign ip_bypass    = ip_head_valid & ip_head_bypass & !bypass_wait[0] & ip_open;
  assign bypass_grant = mode_ip ? {{(LANES - 1){1'b0}}, ip_bypass} : lowest_one(bypass_candidate);
  assign bypass_want  = active & (bypass_grant != '0);
  assign bypass_push  = bypass_want & !flush & fifo_room & !result_reserve;

  always_comb begin
    bypass_set = ip_head_set;
    bypass_tag = ip_head_tag;
    if (!mode_ip) begin
      for (int l = 0; l < LANES; l++) begin
        if (bypass_grant[l]) begin
          bypass_set = head_set[l];
          bypass_tag = head_tag[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      bypass_wait <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (bypass_push && bypass_grant[l]) begin
          bypass_wait[l] <= 1'b1;
        end else if (forward_mask[l] && !fifo_head_allocate) begin
          bypass_wait[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (bypass_push && bypass_grant[l]) begin
        bypass_slot[l] <= fifo_push_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reader: issue register, bank output and line register
  // ---------------------------------------------------------------------------

  logic         line_go;
  logic         bank_go;
  logic         issue_marker;
  logic [6:0]   issue_set;
  logic         issue_way;
  logic [3:0]   issue_lo;
  logic [3:0]   issue_hi;
  logic         issue_last;
  logic [5:0]   issue_fiber;
  logic         bank_marker;
  logic [3:0]   bank_lo;
  logic [3:0]   bank_hi;
  logic         bank_last;
  logic [5:0]   bank_fiber;
  logic         line_marker;
  logic [3:0]   line_lo;
  logic [3:0]   line_hi;
  logic         line_last;
  logic [5:0]   line_fiber;
  logic [511:0] line_data;
  logic [511:0] bank_rdata;

  // A fill is forwarded past a held line only when it answers a bypass
  // request, so the line register gives the broadcast up to bypass fills alone
  // and the read choice does not wait on the forward decision. A line held here
  // waits, and the bank output waits behind it, because the macro keeps rd_out
  // while ce is low or a write is made.
  logic bypass_fill;

  assign bypass_fill = fill_accept & !fifo_head_allocate;
  assign line_go     = line_valid & !bypass_fill
                     & (mode_ip ? lane_free[0] : ((lane_free & line_mask) == line_mask));
  assign bank_go  = bank_valid & (!line_valid | line_go);
  assign issue_go = issue_valid & (issue_marker | !fill_write_valid) & (!bank_valid | bank_go);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      issue_valid <= 1'b0;
      bank_valid  <= 1'b0;
      line_valid  <= 1'b0;
    end else begin
      if (read_pick) begin
        issue_valid <= 1'b1;
      end else if (issue_go) begin
        issue_valid <= 1'b0;
      end
      if (issue_go) begin
        bank_valid <= 1'b1;
      end else if (bank_go) begin
        bank_valid <= 1'b0;
      end
      if (bank_go) begin
        line_valid <= 1'b1;
      end else if (line_go) begin
        line_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pick) begin
      issue_marker <= pick_marker;
      issue_mask   <= pick_mask;
      issue_set    <= pick_set;
      issue_way    <= pick_way;
      issue_lo     <= pick_lo;
      issue_hi     <= pick_hi;
      issue_last   <= pick_last;
      issue_fiber  <= pick_fiber;
    end
    if (issue_go) begin
      bank_marker <= issue_marker;
      bank_mask   <= issue_mask;
      bank_lo     <= issue_lo;
      bank_hi     <= issue_hi;
      bank_last   <= issue_last;
      bank_fiber  <= issue_fiber;
    end
    if (bank_go) begin
      line_marker <= bank_marker;
      line_mask   <= bank_mask;
      line_lo     <= bank_lo;
      line_hi     <= bank_hi;
      line_last   <= bank_last;
      line_fiber  <= bank_fiber;
      line_data   <= bank_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Reader: pops
  // ---------------------------------------------------------------------------

  logic ip_pop;

  assign ip_pop = forward_ip | marker_ip | (issue_go & mode_ip);

  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      if (mode_ip) begin
        pop[q] = ip_pop & (ip_slice == LANE_BITS'(q));
      end else begin
        pop[q] = forward_lane[q] | marker_lane[q] | (issue_go & issue_mask[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ip_slice <= '0;
    end else if (ip_pop) begin
      ip_slice <= ip_next_slice;
    end
  end

  // ---------------------------------------------------------------------------
  // Data banks
  // ---------------------------------------------------------------------------

  logic       bank_ce;
  logic [7:0] bank_addr;

  assign bank_ce   = fill_write_valid | (issue_go & !issue_marker);
  assign bank_addr = fill_write_valid ? {fill_write_way, fill_write_set} : {issue_way, issue_set};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_data_ram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (fill_write_valid),
      .addr  (bank_addr),
      .wdata (fill_write_data[128 * b +: 128]),
      .rdata (bank_rdata[128 * b +: 128])
    );
  end

  // ---------------------------------------------------------------------------
  // Broadcast
  // ---------------------------------------------------------------------------

  // The fields take the line register whenever it may broadcast and the queue
  // heads otherwise. A forward or a marker never meets a line that may go, so
  // this select agrees with the mask and stays off the forward decision, which
  // then reaches the 6-bit mask only.
  logic use_line;

  assign use_line = line_valid & !bypass_fill;

  always_comb begin
    bcast_mask = line_go ? line_mask : '0;
    if (forward_any) begin
      bcast_mask = forward_mask;
    end else if (marker_any) begin
      bcast_mask = marker_mask;
    end
  end

  always_comb begin
    bcast_marker = use_line ? line_marker : !fill_valid;
    bcast_data   = use_line ? line_data : fill_data;
    bcast_fiber  = use_line ? line_fiber : ip_head_fiber;
    for (int l = 0; l < LANES; l++) begin
      if (use_line) begin
        bcast_lo[l]   = line_lo;
        bcast_hi[l]   = line_hi;
        bcast_last[l] = line_last;
      end else begin
        bcast_lo[l]   = mode_ip ? ip_head_lo : head_lo[l];
        bcast_hi[l]   = mode_ip ? ip_head_hi : head_hi[l];
        bcast_last[l] = !mode_ip & head_last[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_quiet <= 1'b1;
    end else begin
      cache_quiet <= !active & !start & (fifo_count == 7'd0) & !tags_busy;
    end
  end

endmodule
