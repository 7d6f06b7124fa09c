// ---------------------------------------------------------------------------
// config_regs.sv : configuration registers, layer control and readback
// ---------------------------------------------------------------------------

module config_regs #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // Configuration flits
    input  logic                  flit_valid,
    input  logic                  flit_last,
    input  logic [511:0]          flit_data,
    output logic                  flit_pop,

    // Events
    input  logic                  layer_done,
    input  logic                  walk_finished,
    input  logic                  psum_overflow,
    input  logic                  bound_error,
    input  logic                  bad_kind,
    input  logic                  bad_fill,
    input  logic                  cache_quiet,

    // Active settings
    output logic [1:0]            cfg_dataflow,
    output logic [LANES:0][1:0]   cfg_dataflow_copy,
    output logic [15:0]           cfg_dim_m,
    output logic [15:0]           cfg_dim_n,
    output logic [15:0]           cfg_dim_k,
    output logic [15:0]           cfg_stream_id,
    output logic [64:0][15:0]     cfg_fiber_offset,
    output logic                  layer_start,
    output logic                  cache_invalidate,

    // Readback and error elements
    output logic                  rb_valid,
    input  logic                  rb_ready,
    output logic [1:0]            rb_kind,
    output logic [31:0]           rb_element,
    output logic                  rb_last
);

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------
    localparam logic [9:0]  ADDRESS_CONTROL   = 10'h000;
    localparam logic [9:0]  ADDRESS_DATAFLOW  = 10'h001;
    localparam logic [9:0]  ADDRESS_DIM_M     = 10'h002;
    localparam logic [9:0]  ADDRESS_DIM_N     = 10'h003;
    localparam logic [9:0]  ADDRESS_DIM_K     = 10'h004;
    localparam logic [9:0]  ADDRESS_STREAM_ID = 10'h005;
    localparam logic [9:0]  ADDRESS_STATUS    = 10'h006;
    localparam logic [9:0]  ADDRESS_LANES     = 10'h007;
    localparam logic [2:0]  PAGE_OFFSET       = 3'b010;
    localparam int          OFFSETS           = 65;
    localparam int          STREAMED_LIMIT    = 64;
    localparam logic [15:0] LANES_VALUE       = 16'(LANES);

    localparam logic [1:0]  DATAFLOW_IP       = 2'd0;
    localparam logic [1:0]  DATAFLOW_ILLEGAL  = 2'd3;

    localparam logic [1:0]  RB_KIND_READBACK  = 2'd1;
    localparam logic [1:0]  RB_KIND_ERROR     = 2'd2;

    // -----------------------------------------------------------------------
    // Slot select
    // -----------------------------------------------------------------------
    logic [3:0]  slot_index;
    logic        slot_valid;
    logic        slot_access;
    logic        slot_read_bit;
    logic [9:0]  slot_address;
    logic [15:0] slot_data;
    logic        slot_end;
    logic        slot_advance;
    logic        take_slot;

    assign take_slot = flit_valid & (~slot_valid | slot_advance);
    assign flit_pop  = take_slot & (slot_index == 4'd15);

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_index <= 4'd0;
            slot_valid <= 1'b0;
        end else begin
            if (take_slot) begin
                slot_index <= slot_index + 4'd1;
            end
            slot_valid <= take_slot | (slot_valid & ~slot_advance);
        end
    end

    always_ff @(posedge clk) begin
        if (take_slot) begin
            slot_access   <= flit_data[32 * slot_index + 31];
            slot_read_bit <= flit_data[32 * slot_index + 30];
            slot_address  <= flit_data[32 * slot_index + 16 +: 10];
            slot_data     <= flit_data[32 * slot_index +: 16];
            slot_end      <= (slot_index == 4'd15) & flit_last;
        end
    end

    // -----------------------------------------------------------------------
    // Slot decode
    // -----------------------------------------------------------------------
    logic        slot_read;
    logic        slot_write;
    logic        slot_offset_page;
    logic [6:0]  slot_offset_index;
    logic        slot_offset_hit;

    assign slot_read         = slot_valid & slot_access & slot_read_bit;
    assign slot_write        = slot_valid & slot_access & ~slot_read_bit;
    assign slot_offset_page  = slot_address[9:7] == PAGE_OFFSET;
    assign slot_offset_index = slot_address[6:0];
    assign slot_offset_hit   = slot_offset_page & (slot_offset_index < 7'(OFFSETS));

    // -----------------------------------------------------------------------
    // Shadow registers
    // -----------------------------------------------------------------------
    logic [2:0]               dataflow_shadow;
    logic [15:0]              dim_m_shadow;
    logic [15:0]              dim_n_shadow;
    logic [15:0]              dim_k_shadow;
    logic [15:0]              stream_id_shadow;
    logic [OFFSETS-1:0][15:0] offset_shadow;
    logic                     apply_write;

    assign apply_write = slot_advance & slot_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            dataflow_shadow  <= 3'd0;
            dim_m_shadow     <= 16'd0;
            dim_n_shadow     <= 16'd0;
            dim_k_shadow     <= 16'd0;
            stream_id_shadow <= 16'd0;
        end else if (apply_write) begin
            if (slot_address == ADDRESS_DATAFLOW) begin
                dataflow_shadow <= slot_data[2:0];
            end
            if (slot_address == ADDRESS_DIM_M) begin
                dim_m_shadow <= slot_data;
            end
            if (slot_address == ADDRESS_DIM_N) begin
                dim_n_shadow <= slot_data;
            end
            if (slot_address == ADDRESS_DIM_K) begin
                dim_k_shadow <= slot_data;
            end
            if (slot_address == ADDRESS_STREAM_ID) begin
                stream_id_shadow <= slot_data;
            end
        end
    end

    for (genvar f = 0; f < OFFSETS; f++) begin : offsets
        always_ff @(posedge clk) begin
            if (rst) begin
                offset_shadow[f] <= 16'd0;
            end else if (apply_write & slot_offset_hit & (slot_offset_index == 7'(f))) begin
                offset_shadow[f] <= slot_data;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Control and status writes
    // -----------------------------------------------------------------------
    logic       start_write;
    logic       flush_write;
    logic [4:0] sticky_clear;

    assign start_write  = apply_write & (slot_address == ADDRESS_CONTROL) & slot_data[0];
    assign flush_write  = apply_write & (slot_address == ADDRESS_CONTROL) & slot_data[1];
    assign sticky_clear = (apply_write & (slot_address == ADDRESS_STATUS)) ? slot_data[6:2] : 5'd0;

    // -----------------------------------------------------------------------
    // Layer control
    // -----------------------------------------------------------------------
    logic        busy;
    logic        start_pending;
    logic        flush_request;
    logic        error_pending;
    logic        error_hold;
    logic        layer_error;
    logic [15:0] streamed_fibers;
    logic        shadow_illegal;
    logic        invalidate_needed;
    logic        results_seen;
    logic        walk_seen;
    logic        layer_end;
    logic        take;
    logic        take_good;
    logic        take_bad;
    logic        event_any;
    logic        send_error;

    assign streamed_fibers   = (dataflow_shadow[1:0] == DATAFLOW_IP) ? dim_n_shadow : dim_k_shadow;
    assign shadow_illegal    = (dataflow_shadow[1:0] == DATAFLOW_ILLEGAL)
                             | (dim_m_shadow == 16'd0)
                             | (dim_n_shadow == 16'd0)
                             | (dim_k_shadow == 16'd0)
                             | (streamed_fibers > 16'(STREAMED_LIMIT));
    assign invalidate_needed = flush_request | (stream_id_shadow != cfg_stream_id);

    // A start is held back while the previous layer's error packet is still
    // ahead of egress, so that it cannot fall behind the next layer's results.
    assign error_hold = error_pending | (rb_valid & (rb_kind == RB_KIND_ERROR));
    // The root closes a pass with no live lane before the walk over its
    // streamed fibers has ended. A layer therefore ends only when the root
    // has sent its last result and the distribution has seen the walk's end.
    assign layer_end  = busy & (results_seen | layer_done) & (walk_seen | walk_finished);
    assign take       = start_pending & ~busy & ~error_hold & (shadow_illegal | ~invalidate_needed | cache_quiet);
    assign take_good  = take & ~shadow_illegal;
    assign take_bad   = take & shadow_illegal;
    assign event_any  = psum_overflow | bound_error | bad_kind | bad_fill;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy             <= 1'b0;
            results_seen     <= 1'b0;
            walk_seen        <= 1'b0;
            start_pending    <= 1'b0;
            flush_request    <= 1'b0;
            layer_start      <= 1'b0;
            cache_invalidate <= 1'b0;
            layer_error      <= 1'b0;
            error_pending    <= 1'b0;
        end else begin
            busy             <= take_good | (busy & ~layer_end);
            results_seen     <= busy & ~layer_end & (results_seen | layer_done);
            walk_seen        <= busy & ~layer_end & (walk_seen | walk_finished);
            start_pending    <= start_write | (start_pending & ~take);
            flush_request    <= flush_write | (flush_request & ~take_good);
            layer_start      <= take_good;
            cache_invalidate <= take_good & invalidate_needed;
            layer_error      <= busy & ~layer_end & (layer_error | event_any);
            error_pending    <= take_bad | (layer_end & (layer_error | event_any)) | (error_pending & ~send_error);
        end
    end

    // -----------------------------------------------------------------------
    // Sticky status
    // -----------------------------------------------------------------------
    logic [4:0]  sticky;
    logic [4:0]  sticky_set;
    logic [15:0] status;

    assign sticky_set = {take_bad, bad_fill, bad_kind, bound_error, psum_overflow};
    assign status     = {9'd0, sticky, start_pending, busy};

    always_ff @(posedge clk) begin
        if (rst) begin
            sticky <= 5'd0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
        end
    end

    // -----------------------------------------------------------------------
    // Active settings
    // -----------------------------------------------------------------------
    logic active_clk;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (take_good | rst),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    // The dataflow select is copied once for each lane and once for the cache
    // walker, so that each copy is placed beside its own loads. Synthesis keeps
    // the copies apart (flow/synth.tcl).
    always_ff @(posedge active_clk) begin
        if (rst) begin
            cfg_dataflow      <= 2'd0;
            cfg_dataflow_copy <= '0;
            cfg_dim_m         <= 16'd0;
            cfg_dim_n         <= 16'd0;
            cfg_dim_k         <= 16'd0;
            cfg_stream_id     <= 16'd0;
        end else begin
            cfg_dataflow      <= dataflow_shadow[1:0];
            cfg_dataflow_copy <= {(LANES + 1){dataflow_shadow[1:0]}};
            cfg_dim_m         <= dim_m_shadow;
            cfg_dim_n         <= dim_n_shadow;
            cfg_dim_k         <= dim_k_shadow;
            cfg_stream_id     <= stream_id_shadow;
        end
    end

    for (genvar f = 0; f < OFFSETS; f++) begin : active_offsets
        always_ff @(posedge active_clk) begin
            if (rst) begin
                cfg_fiber_offset[f] <= 16'd0;
            end else begin
                cfg_fiber_offset[f] <= offset_shadow[f];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read mux
    // -----------------------------------------------------------------------
    logic [15:0] read_value;

    always_comb begin
        read_value = 16'd0;
        if (slot_offset_hit) begin
            read_value = offset_shadow[slot_offset_index];
        end else begin
            case (slot_address)
                ADDRESS_DATAFLOW  : read_value = {13'd0, dataflow_shadow};
                ADDRESS_DIM_M     : read_value = dim_m_shadow;
                ADDRESS_DIM_N     : read_value = dim_n_shadow;
                ADDRESS_DIM_K     : read_value = dim_k_shadow;
                ADDRESS_STREAM_ID : read_value = stream_id_shadow;
                ADDRESS_STATUS    : read_value = status;
                ADDRESS_LANES     : read_value = LANES_VALUE;
                default           : read_value = 16'd0;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Readback packet
    // -----------------------------------------------------------------------
    // The newest read is held back by one so that the packet's last element
    // can be marked once the configuration packet has ended.
    logic        held_valid;
    logic        held_final;
    logic [31:0] held_element;
    logic        output_free;
    logic        final_hold;
    logic        send_middle;
    logic        send_final;

    assign output_free  = ~rb_valid | rb_ready;
    assign final_hold   = held_valid & held_final;
    assign slot_advance = slot_valid & ~final_hold & (~(slot_read & held_valid) | output_free);
    assign send_middle  = slot_advance & slot_read & held_valid;
    assign send_final   = final_hold & output_free;
    assign send_error   = error_pending & ~held_valid & output_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
            held_final <= 1'b0;
        end else if (slot_advance & slot_read) begin
            held_valid <= 1'b1;
            held_final <= slot_end;
        end else if (slot_advance & slot_end) begin
            held_final <= held_valid;
        end else if (send_final) begin
            held_valid <= 1'b0;
            held_final <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_advance & slot_read) begin
            held_element <= {6'd0, slot_address, read_value};
        end
    end

    // -----------------------------------------------------------------------
    // Element output
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            rb_valid <= 1'b0;
        end else begin
            rb_valid <= send_middle | send_final | send_error | (rb_valid & ~rb_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (send_middle | send_final) begin
            rb_kind    <= RB_KIND_READBACK;
            rb_element <= held_element;
            rb_last    <= send_final;
        end else if (send_error) begin
            rb_kind    <= RB_KIND_ERROR;
            rb_element <= {6'd0, ADDRESS_STATUS, 9'd0, sticky, 2'b00};
            rb_last    <= 1'b1;
        end
    end

endmodule
