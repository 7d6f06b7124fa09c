// ---------------------------------------------------------------------------
// stationary_chunker.sv : bounds check, chunk forming and pass descriptors
// ---------------------------------------------------------------------------

module stationary_chunker #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    // Layer settings
    input  logic [1:0]             cfg_dataflow,
    input  logic [15:0]            cfg_dim_m,
    input  logic [15:0]            cfg_dim_k,
    input  logic                   layer_start,

    // Whole flit from the bypass
    input  logic                   load_valid,
    input  logic                   load_last,
    input  logic [511:0]           load_data,

    // Words from the register file
    input  logic                   word_valid,
    input  logic [63:0]            word_data,
    input  logic                   word_end,
    input  logic                   word_last,

    output logic                   flit_free,

    // Chunk stream
    output logic                   chunk_valid,
    input  logic                   chunk_ready,
    output logic [3:0]             chunk_count,
    output logic [LANES-1:0][15:0] chunk_coord,
    output logic [LANES-1:0][15:0] chunk_value,
    output logic [15:0]            chunk_fiber,
    output logic                   chunk_first,
    output logic                   chunk_last,

    // Pass stream
    output logic                   pass_valid,
    input  logic                   pass_ready,
    output logic [1:0]             pass_mode,
    output logic                   pass_stored_in,
    output logic                   pass_store_out,
    output logic [15:0]            pass_rows,
    output logic                   pass_layer_last,

    output logic                   bound_error
);

    localparam int          SLOTS       = 16;
    localparam logic [1:0]  DATAFLOW_OP = 2'd1;
    localparam logic [15:0] EMPTY       = 16'hFFFF;

    // -----------------------------------------------------------------------
    // Layer state
    // -----------------------------------------------------------------------
    logic [15:0] bound_limit;
    logic [15:0] fibers_left;
    logic [15:0] fiber_index;
    logic        fiber_first;
    logic        fiber_final;

    assign fiber_first = fiber_index == 16'd0;
    assign fiber_final = fibers_left == 16'd1;

    // -----------------------------------------------------------------------
    // Bounds check
    // -----------------------------------------------------------------------
    // An element outside the bounds keeps its place in the fiber, so the
    // chunk boundaries and the lane of every other element stay as sent. Its
    // coordinate is replaced by the empty code, which leaves that lane idle.

    // Bypassed flits
    logic [SLOTS-1:0]       load_present;
    logic [SLOTS-1:0]       load_drop;
    logic [SLOTS-1:0][31:0] load_element;
    logic [4:0]             load_count;
    logic [3:0]             direct_count;

    always_comb begin
        load_count   = 5'd0;
        direct_count = 4'd0;
        for (int i = 0; i < SLOTS; i++) begin
            load_present[i] = load_data[32 * i + 16 +: 16] != EMPTY;
            load_drop[i]    = load_present[i] & (load_data[32 * i + 16 +: 16] >= bound_limit);
            load_element[i] = load_drop[i] ? {EMPTY, load_data[32 * i +: 16]} : load_data[32 * i +: 32];
            load_count      = load_count + {4'd0, load_present[i]};
        end
        for (int l = 0; l < LANES; l++) begin
            direct_count = direct_count + {3'd0, load_present[l]};
        end
    end

    // Register file words
    logic [31:0] word_low;
    logic [31:0] word_high;
    logic        present_low;
    logic        present_high;
    logic        drop_low;
    logic        drop_high;

    assign present_low  = word_data[31:16] != EMPTY;
    assign present_high = word_data[63:48] != EMPTY;
    assign drop_low     = present_low & (word_data[31:16] >= bound_limit);
    assign drop_high    = present_high & (word_data[63:48] >= bound_limit);
    assign word_low     = drop_low ? {EMPTY, word_data[15:0]} : word_data[31:0];
    assign word_high    = drop_high ? {EMPTY, word_data[47:32]} : word_data[63:32];

    // -----------------------------------------------------------------------
    // Flit register
    // -----------------------------------------------------------------------
    logic [SLOTS-1:0][31:0] flit_element;
    logic [4:0]             flit_count;
    logic [4:0]             flit_position;
    logic [4:0]             available;
    logic                   flit_occupied;
    logic                   flit_complete;
    logic                   flit_last;
    logic                   flit_ready;
    logic                   direct;
    logic                   flit_load;
    logic                   flit_consumed;
    logic                   flit_clk;
    logic                   step;
    logic                   more;
    logic [4:0]             take;

    assign flit_free  = ~flit_occupied;
    assign flit_ready = flit_occupied & flit_complete;
    assign flit_load  = load_valid & ~direct;

    clock_gate u_flit_gate (
        .clk         (clk),
        .enable      (flit_load | word_valid),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
    );

    // Words arrive in slot order, two slots each, so a word lands at the
    // slot pair given by the element count so far.
    for (genvar i = 0; i < SLOTS; i++) begin : flit_slots
        always_ff @(posedge flit_clk) begin
            if (flit_load) begin
                flit_element[i] <= load_element[i];
            end else if (flit_count[3:1] == 3'(i / 2)) begin
                flit_element[i] <= (i % 2 == 0) ? word_low : word_high;
            end
        end
    end

    assign flit_consumed = step & ~more;

    // The count of elements not yet taken is kept as a register of its own
    // so that the chunk step does not start with a subtraction.
    logic [1:0] word_count;

    assign word_count = {1'b0, word_valid & present_low} + {1'b0, word_valid & present_high};

    always_ff @(posedge clk) begin
        if (rst) begin
            flit_occupied <= 1'b0;
            flit_complete <= 1'b0;
            flit_count    <= 5'd0;
            flit_position <= 5'd0;
            available     <= 5'd0;
            flit_last     <= 1'b0;
        end else if (flit_load) begin
            flit_occupied <= 1'b1;
            flit_complete <= 1'b1;
            flit_count    <= load_count;
            flit_position <= 5'd0;
            available     <= load_count;
            flit_last     <= load_last;
        end else if (flit_consumed) begin
            flit_occupied <= 1'b0;
            flit_complete <= 1'b0;
            flit_count    <= 5'd0;
            flit_position <= 5'd0;
            available     <= 5'd0;
        end else if (step) begin
            flit_position <= flit_position + take;
            available     <= available - take;
        end else if (word_valid | word_end) begin
            flit_occupied <= 1'b1;
            flit_complete <= word_end;
            flit_count    <= flit_count + {3'd0, word_count};
            available     <= available + {3'd0, word_count};
            flit_last     <= word_last;
        end
    end

    // -----------------------------------------------------------------------
    // Chunk forming
    // -----------------------------------------------------------------------
    logic [3:0] assembly_count;
    logic       assembly_first;
    logic       advance;
    logic [4:0] space;
    logic       emit;
    logic       emit_last;
    logic       chunk_write;
    logic       chunk_clk;

    assign advance   = (~chunk_valid | chunk_ready) & (~pass_valid | pass_ready);
    assign step      = flit_ready & advance;
    assign space     = 5'(LANES) - {1'b0, assembly_count};
    assign more      = available > space;
    assign take      = more ? space : available;
    assign emit      = step & (flit_last | more);
    assign emit_last = direct | (flit_last & ~more);

    // A bypassed flit that holds the whole fiber within one chunk goes straight
    // to the chunk register, which keeps the A-last latency within budget.
    assign direct = load_valid
                  & load_last
                  & ~load_present[LANES]
                  & (assembly_count == 4'd0)
                  & ~chunk_valid
                  & ~pass_valid;

    assign chunk_write = step | direct;

    clock_gate u_chunk_gate (
        .clk         (clk),
        .enable      (chunk_write),
        .test_enable (scan_en),
        .gated_clk   (chunk_clk)
    );

    // Lane l takes the element at its distance past the assembled part. No
    // lane reaches past LANES, so the space limit needs no check here.
    logic [LANES-1:0]       lane_fill;
    logic [LANES-1:0][31:0] lane_element;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic [4:0] distance;
            logic [3:0] source;

            distance        = 5'(l) - {1'b0, assembly_count};
            source          = 4'(flit_position + distance);
            lane_fill[l]    = (5'(l) >= {1'b0, assembly_count}) & (distance < available);
            lane_element[l] = direct ? load_element[l] : flit_element[source];
        end
    end

    for (genvar l = 0; l < LANES; l++) begin : lanes
        always_ff @(posedge chunk_clk) begin
            if (direct | lane_fill[l]) begin
                chunk_coord[l] <= lane_element[l][31:16];
                chunk_value[l] <= lane_element[l][15:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Chunk and pass registers
    // -----------------------------------------------------------------------
    logic emit_any;
    logic emit_first;
    logic is_op;
    logic stored_in;
    logic store_out;

    assign emit_any   = emit | direct;
    assign emit_first = assembly_first;
    assign is_op      = cfg_dataflow == DATAFLOW_OP;
    assign stored_in  = is_op ? ~(emit_first & fiber_first) : ~emit_first;
    assign store_out  = is_op ? ~(emit_last & fiber_final) : ~emit_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            chunk_valid <= 1'b0;
            pass_valid  <= 1'b0;
        end else begin
            chunk_valid <= emit_any | (chunk_valid & ~chunk_ready);
            pass_valid  <= emit_any | (pass_valid & ~pass_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (emit_any) begin
            chunk_count     <= direct ? direct_count : assembly_count + take[3:0];
            chunk_fiber     <= fiber_index;
            chunk_first     <= emit_first;
            chunk_last      <= emit_last;
            pass_mode       <= cfg_dataflow;
            pass_stored_in  <= stored_in;
            pass_store_out  <= store_out;
            pass_rows       <= store_out ? 16'd0 : (is_op ? cfg_dim_m : 16'd1);
            pass_layer_last <= emit_last & fiber_final;
        end
    end

    // -----------------------------------------------------------------------
    // Assembly and fiber count
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            assembly_count <= 4'd0;
            assembly_first <= 1'b1;
            fiber_index    <= 16'd0;
            fibers_left    <= 16'd0;
            bound_limit    <= 16'd0;
        end else if (layer_start) begin
            assembly_count <= 4'd0;
            assembly_first <= 1'b1;
            fiber_index    <= 16'd0;
            fibers_left    <= is_op ? cfg_dim_k : cfg_dim_m;
            bound_limit    <= is_op ? cfg_dim_m : cfg_dim_k;
        end else if (emit_any) begin
            assembly_count <= 4'd0;
            assembly_first <= emit_last;
            if (emit_last) begin
                fiber_index <= fiber_index + 16'd1;
                fibers_left <= fibers_left - 16'd1;
            end
        end else if (step) begin
            assembly_count <= assembly_count + take[3:0];
        end
    end

    // -----------------------------------------------------------------------
    // Bounds error
    // -----------------------------------------------------------------------

    // The drop is registered once before it reaches the error flop, which
    // sits beside the configuration registers. The error is sticky and is
    // reported at the end of the layer, so the extra cycle changes nothing
    // that software sees.
    logic drop_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            drop_seen   <= 1'b0;
            bound_error <= 1'b0;
        end else begin
            drop_seen   <= (load_valid & (load_drop != '0)) | (word_valid & (drop_low | drop_high));
            bound_error <= drop_seen;
        end
    end

endmodule
