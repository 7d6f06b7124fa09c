// ---------------------------------------------------------------------------
// distribution.sv : line broadcast, lane operand buffers and select
// ---------------------------------------------------------------------------

module distribution #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // Configuration
  input  logic [1:0]             cfg_dataflow,
  input  logic [LANES-1:0][1:0]  cfg_dataflow_lane,
  input  logic [15:0]            cfg_dim_m,
  input  logic [15:0]            cfg_dim_k,
  input  logic                   layer_start,

  // Chunk stream
  input  logic                   chunk_valid,
  output logic                   chunk_ready,
  input  logic [3:0]             chunk_count,
  input  logic [LANES-1:0][15:0] chunk_coord,
  input  logic [LANES-1:0][15:0] chunk_value,
  input  logic [15:0]            chunk_fiber,
  input  logic                   chunk_last,

  // Chunk walk and layer end
  output logic                   walk_valid,
  input  logic                   walk_ready,
  output logic [3:0]             walk_count,
  output logic [LANES-1:0][5:0]  walk_fiber,
  output logic                   layer_finished,

  // Line broadcast
  input  logic [LANES-1:0]       bcast_mask,
  input  logic                   bcast_marker,
  input  logic [511:0]           bcast_data,
  input  logic [LANES-1:0][3:0]  bcast_lo,
  input  logic [LANES-1:0][3:0]  bcast_hi,
  input  logic [LANES-1:0]       bcast_last,
  input  logic [5:0]             bcast_fiber,
  output logic [LANES-1:0]       lane_free,

  // Operand streams
  output logic [LANES-1:0]       op_valid,
  input  logic [LANES-1:0]       op_ready,
  output logic [LANES-1:0]       op_end,
  output logic [LANES-1:0]       op_elem,
  output logic [LANES-1:0][31:0] op_key,
  output logic [LANES-1:0][15:0] op_a,
  output logic [LANES-1:0][15:0] op_b
);

  localparam logic [1:0] DATAFLOW_IP   = 2'd0;
  localparam logic [1:0] DATAFLOW_OP   = 2'd1;
  localparam logic [1:0] DATAFLOW_GUST = 2'd2;

  logic mode_ip;
  logic mode_gust;

  assign mode_ip   = cfg_dataflow == DATAFLOW_IP;
  assign mode_gust = cfg_dataflow == DATAFLOW_GUST;

  logic        active;
  logic [15:0] final_fiber;
  logic        finish;

  // ---------------------------------------------------------------------------
  // Chunk slots
  // ---------------------------------------------------------------------------

  logic [1:0] slot_full;
  logic [1:0] slot_walked;
  logic [1:0] slot_layer_last;
  logic [3:0] slot_count [2];
  logic [5:0] slot_fiber [2];
  logic       write_slot;
  logic       walk_slot;
  logic       ip_slot;
  logic       chunk_take;

  assign chunk_ready = active & !slot_full[write_slot];
  assign chunk_take  = chunk_valid & chunk_ready;
  assign walk_valid  = active & !mode_ip & slot_full[walk_slot] & !slot_walked[walk_slot];
  assign walk_count  = slot_count[walk_slot];

  // ---------------------------------------------------------------------------
  // Lane summary
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] output_free;
  logic [LANES-1:0] current_loaded;
  logic [LANES-1:0] current_marker;
  logic [LANES-1:0] ip_end_sent;
  logic [LANES-1:0] ip_idle_end;
  logic [LANES-1:0] lane_end;
  logic [LANES-1:0] done_slot0;
  logic [LANES-1:0] done_slot1;

  // ---------------------------------------------------------------------------
  // IP: every lane in step, one window a cycle
  // ---------------------------------------------------------------------------

  logic ip_chunk;
  logic ip_active_free;
  logic ip_idle_done;
  logic ip_step;
  logic ip_window;
  logic ip_pass_end;

  // An idle lane sends its end token as soon as the chunk is present, because
  // the tree cannot pop the active lanes' tokens before it sees that end.
  assign ip_chunk       = active & mode_ip & slot_full[ip_slot];
  assign ip_idle_end    = {LANES{ip_chunk}} & ~lane_active & ~ip_end_sent & output_free;
  assign ip_active_free = (output_free | ~lane_active) == '1;
  assign ip_idle_done   = (ip_end_sent | lane_active) == '1;
  assign ip_step        = ip_chunk & current_loaded[0] & ip_active_free
                        & (!current_marker[0] | ip_idle_done);
  assign ip_window      = ip_step & !current_marker[0];
  assign ip_pass_end    = ip_step & current_marker[0];

  // ---------------------------------------------------------------------------
  // Broadcast stage
  // ---------------------------------------------------------------------------

  // The broadcast is registered here so that the 512-bit load into the line
  // buffers is driven from flops. A staged line loads when its lane has a free
  // buffer and otherwise waits in the stage. The data and fields are captured
  // every cycle that no staged line waits, so their enables stay off the
  // reader's forward decision.
  logic [LANES-1:0]       stage_valid;
  logic [LANES-1:0]       stage_load;
  logic [LANES-1:0]       stage_wait;
  logic [511:0]           stage_data;
  logic [LANES-1:0][3:0]  stage_lo;
  logic [LANES-1:0][3:0]  stage_hi;
  logic [LANES-1:0]       stage_last;
  logic                   stage_marker;
  logic [5:0]             stage_fiber;
  logic                   stage_hold;

  assign stage_wait = stage_valid & ~stage_load;
  assign stage_hold = stage_wait != '0;

  always_ff @(posedge clk) begin
    if (rst || layer_start || finish) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_wait | ({LANES{active}} & bcast_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!stage_hold) begin
      stage_data   <= bcast_data;
      stage_marker <= bcast_marker;
      stage_fiber  <= bcast_fiber;
    end
    for (int l = 0; l < LANES; l++) begin
      if (!stage_wait[l]) begin
        stage_lo[l]   <= bcast_lo[l];
        stage_hi[l]   <= bcast_hi[l];
        stage_last[l] <= bcast_last[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // Dataflow of this lane, from its own copy of the select
    logic lane_mode_ip;
    logic lane_mode_gust;

    assign lane_mode_ip   = cfg_dataflow_lane[l] == DATAFLOW_IP;
    assign lane_mode_gust = cfg_dataflow_lane[l] == DATAFLOW_GUST;

    // Stationary element of each chunk slot
    logic [15:0] stationary_coord [2];
    logic [15:0] stationary_value [2];
    logic        lane_slot;
    logic [1:0]  lane_done;
    logic        stationary_slot;
    logic        chunk_present;

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        if (chunk_take && write_slot == 1'(s)) begin
          stationary_coord[s] <= chunk_coord[l];
          stationary_value[s] <= chunk_value[l];
        end
      end
    end

    assign walk_fiber[l]   = lane_mode_gust ? stationary_coord[walk_slot][5:0] : slot_fiber[walk_slot];
    assign stationary_slot = lane_mode_ip ? ip_slot : lane_slot;
    assign chunk_present   = slot_full[stationary_slot] & !lane_done[stationary_slot];
    assign lane_active[l]  = 4'(l) < slot_count[stationary_slot];
    assign done_slot0[l]   = lane_done[0];
    assign done_slot1[l]   = lane_done[1];

    // Operand buffers
    logic [511:0] buffer_data   [2];
    logic [3:0]   buffer_lo     [2];
    logic [3:0]   buffer_hi     [2];
    logic [5:0]   buffer_fiber  [2];
    logic [1:0]   buffer_loaded;
    logic [1:0]   buffer_last;
    logic [1:0]   buffer_marker;
    logic         load_pointer;
    logic         read_pointer;
    logic         load;

    assign load           = stage_valid[l] & !buffer_loaded[load_pointer];
    assign stage_load[l]  = load;

    // Lane free
    // In IP the lanes move in step and share the stage, so a line may be
    // staged whenever the stage empties: it waits there if the window in use
    // is not released in time. In OP and Gust a waiting line would hold the
    // shared stage from the other lanes, so a line is staged only when a
    // buffer is sure to take it on the next cycle.
    logic free_now;
    logic free_sure;

    assign free_now     = !stage_valid[l] | load;
    assign free_sure    = stage_valid[l] ? load & !buffer_loaded[!load_pointer]
                                         : !buffer_loaded[load_pointer];
    assign lane_free[l] = lane_mode_ip ? free_now : free_sure;

    always_ff @(posedge clk) begin
      for (int b = 0; b < 2; b++) begin
        if (load && load_pointer == 1'(b)) begin
          buffer_data[b]   <= stage_data;
          buffer_lo[b]     <= stage_lo[l];
          buffer_hi[b]     <= stage_hi[l];
          buffer_fiber[b]  <= stage_fiber;
          buffer_last[b]   <= stage_last[l];
          buffer_marker[b] <= stage_marker;
        end
      end
    end

    // Current buffer
    logic [511:0] current_data;
    logic [3:0]   current_lo;
    logic [3:0]   current_hi;
    logic         current_last;
    logic [5:0]   current_fiber;

    assign current_data      = buffer_data[read_pointer];
    assign current_lo        = buffer_lo[read_pointer];
    assign current_hi        = buffer_hi[read_pointer];
    assign current_last      = buffer_last[read_pointer];
    assign current_fiber     = buffer_fiber[read_pointer];
    assign current_loaded[l] = buffer_loaded[read_pointer];
    assign current_marker[l] = buffer_marker[read_pointer];
    assign output_free[l]    = !op_valid[l] | op_ready[l];

    // IP coordinate match. Coordinates are unique in a fiber, so one slot hits at most.
    logic [15:0] match_value;
    logic        match_found;

    always_comb begin
      match_value = 16'd0;
      match_found = 1'b0;
      for (int e = 0; e < 16; e++) begin
        if (4'(e) >= current_lo && 4'(e) <= current_hi
            && current_data[32 * e + 16 +: 16] == stationary_coord[stationary_slot]) begin
          match_value = match_value | current_data[32 * e +: 16];
          match_found = 1'b1;
        end
      end
    end

    // OP and Gust: own position in own fiber
    logic [3:0]  element_index;
    logic        end_pending;
    logic [3:0]  element_slot;
    logic [15:0] element_coord;
    logic [15:0] element_value;
    logic        element_final;
    logic        lane_go;
    logic        lane_element;
    logic        lane_release;
    logic        release_buffer;

    assign element_slot   = current_lo + element_index;
    assign element_coord  = current_data[32 * element_slot + 16 +: 16];
    assign element_value  = current_data[32 * element_slot +: 16];
    assign element_final  = element_slot == current_hi;
    assign lane_go        = active & !lane_mode_ip & chunk_present & output_free[l];
    assign lane_end[l]    = lane_go & (!lane_active[l] | end_pending
                                       | (current_loaded[l] & current_marker[l]));
    assign lane_element   = lane_go & lane_active[l] & !end_pending & current_loaded[l]
                          & !current_marker[l];
    assign lane_release   = (lane_go & lane_active[l] & !end_pending & current_loaded[l]
                             & current_marker[l])
                          | (lane_element & element_final);
    assign release_buffer = lane_mode_ip ? ip_step : lane_release;

    always_ff @(posedge clk) begin
      if (rst || layer_start || finish) begin
        buffer_loaded <= 2'b00;
        load_pointer  <= 1'b0;
        read_pointer  <= 1'b0;
        element_index <= 4'd0;
        end_pending   <= 1'b0;
        lane_slot     <= 1'b0;
        lane_done     <= 2'b00;
        ip_end_sent[l] <= 1'b0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (load && load_pointer == 1'(b)) begin
            buffer_loaded[b] <= 1'b1;
          end else if (release_buffer && read_pointer == 1'(b)) begin
            buffer_loaded[b] <= 1'b0;
          end
          if (chunk_take && write_slot == 1'(b)) begin
            lane_done[b] <= 1'b0;
          end else if (lane_end[l] && lane_slot == 1'(b)) begin
            lane_done[b] <= 1'b1;
          end
        end
        if (load) begin
          load_pointer <= !load_pointer;
        end
        if (release_buffer) begin
          read_pointer <= !read_pointer;
        end
        if (lane_element) begin
          element_index <= element_final ? 4'd0 : element_index + 4'd1;
        end
        if (lane_element && element_final) begin
          end_pending <= current_last;
        end else if (lane_end[l]) begin
          end_pending <= 1'b0;
        end
        if (lane_end[l]) begin
          lane_slot <= !lane_slot;
        end
        if (ip_pass_end) begin
          ip_end_sent[l] <= 1'b0;
        end else if (ip_idle_end[l]) begin
          ip_end_sent[l] <= 1'b1;
        end
      end
    end

    // Operand output register
    logic emit_end;
    logic emit_element;

    assign emit_end     = ip_idle_end[l] | (ip_pass_end & lane_active[l]) | lane_end[l];
    assign emit_element = (ip_window & lane_active[l]) | lane_element;

    always_ff @(posedge clk) begin
      if (rst) begin
        op_valid[l] <= 1'b0;
        op_end[l]   <= 1'b0;
        op_elem[l]  <= 1'b0;
      end else if (emit_end) begin
        op_valid[l] <= 1'b1;
        op_end[l]   <= 1'b1;
        op_elem[l]  <= 1'b0;
      end else if (emit_element) begin
        op_valid[l] <= 1'b1;
        op_end[l]   <= 1'b0;
        op_elem[l]  <= lane_mode_ip ? match_found : 1'b1;
      end else if (op_ready[l]) begin
        op_valid[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (emit_end) begin
        op_key[l] <= 32'd0;
        op_a[l]   <= 16'd0;
        op_b[l]   <= 16'd0;
      end else if (emit_element) begin
        op_a[l] <= stationary_value[stationary_slot];
        if (lane_mode_ip) begin
          op_key[l] <= {26'd0, current_fiber};
          op_b[l]   <= match_value;
        end else begin
          op_key[l] <= {lane_mode_gust ? 16'd0 : stationary_coord[stationary_slot], element_coord};
          op_b[l]   <= element_value;
        end
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [1:0] slot_release;

  assign slot_release[0] = mode_ip ? ip_pass_end & !ip_slot
                                   : slot_full[0] & slot_walked[0] & (done_slot0 == '1);
  assign slot_release[1] = mode_ip ? ip_pass_end & ip_slot
                                   : slot_full[1] & slot_walked[1] & (done_slot1 == '1);
  assign finish          = (slot_release[0] & slot_layer_last[0]) | (slot_release[1] & slot_layer_last[1]);

  always_ff @(posedge clk) begin
    if (rst || layer_start || finish) begin
      slot_full   <= 2'b00;
      slot_walked <= 2'b00;
      write_slot  <= 1'b0;
      walk_slot   <= 1'b0;
      ip_slot     <= 1'b0;
    end else begin
      if (chunk_take) begin
        write_slot <= !write_slot;
      end
      if (walk_valid && walk_ready) begin
        walk_slot <= !walk_slot;
      end
      if (ip_pass_end) begin
        ip_slot <= !ip_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (chunk_take && write_slot == 1'(s)) begin
          slot_full[s]   <= 1'b1;
          slot_walked[s] <= mode_ip;
        end else if (slot_release[s]) begin
          slot_full[s]   <= 1'b0;
        end else if (walk_valid && walk_ready && walk_slot == 1'(s)) begin
          slot_walked[s] <= 1'b1;
        end
      end
    end
  end

  // Live lanes of the chunk
  // An element dropped by the bounds check keeps its lane with an empty
  // coordinate. Dropped elements are always the last of a sorted fiber, so
  // the lanes before the first empty one are the live lanes.
  logic [3:0] live_count;

  always_comb begin
    live_count = chunk_count;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (chunk_coord[l] == 16'hFFFF && 4'(l) < chunk_count) begin
        live_count = 4'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (chunk_take && write_slot == 1'(s)) begin
        slot_count[s]      <= live_count;
        slot_fiber[s]      <= chunk_fiber[5:0];
        slot_layer_last[s] <= chunk_last & (chunk_fiber == final_fiber);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Layer state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b0;
      layer_finished <= 1'b0;
    end else begin
      layer_finished <= active & finish;
      if (layer_start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      final_fiber <= (cfg_dataflow == DATAFLOW_OP) ? cfg_dim_k - 16'd1 : cfg_dim_m - 16'd1;
    end
  end

endmodule
