// ---------------------------------------------------------------------------
// lazarette_spmm.sv : sparse-sparse matrix multiply engine, top level
// ---------------------------------------------------------------------------

module lazarette_spmm #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst_n,

    // West ingress port
    input  logic         w_in_valid,
    input  logic [1:0]   w_in_kind,
    input  logic         w_in_last,
    input  logic [511:0] w_in_data,
    output logic         w_in_credit,

    // West request port
    output logic         w_req_valid,
    output logic [63:0]  w_req_data,
    input  logic         w_req_credit,

    // East egress port
    output logic         e_out_valid,
    output logic [1:0]   e_out_kind,
    output logic         e_out_last,
    output logic [127:0] e_out_data,
    output logic [2:0]   e_out_count,
    input  logic         e_out_credit,

    // Scan
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // -----------------------------------------------------------------------
    // Pin reset register
    // -----------------------------------------------------------------------
    // The flop takes rst_n straight from the pin and the active-high reset
    // is its inverted output.
    logic rst_n_port;
    logic rst_port;

    always_ff @(posedge clk) begin
        rst_n_port <= rst_n;
    end

    assign rst_port = ~rst_n_port;

    // Scan chains are stitched after placement.
    assign scan_out = 16'd0;

    // -----------------------------------------------------------------------
    // Interconnect
    // -----------------------------------------------------------------------
    // Ingress to configuration and stationary path
    logic                          fill_valid;
    logic [511:0]                  fill_data;
    logic                          bypass_valid;
    logic                          bypass_open;
    logic                          bypass_last;
    logic [511:0]                  bypass_data;
    logic                          config_valid;
    logic                          stationary_valid;
    logic                          head_last;
    logic [511:0]                  head_data;
    logic                          config_pop;
    logic                          stationary_pop;

    // Events
    logic                          bad_kind;
    logic                          bad_fill;
    logic                          bound_error;
    logic                          psum_overflow;
    logic                          layer_done;
    logic                          cache_quiet;

    // Active settings
    logic [1:0]                    cfg_dataflow;
    logic [LANES:0][1:0]           cfg_dataflow_copy;
    logic [15:0]                   cfg_dim_m;
    logic [15:0]                   cfg_dim_n;
    logic [15:0]                   cfg_dim_k;
    logic [15:0]                   cfg_stream_id;
    logic [64:0][15:0]             cfg_fiber_offset;
    logic                          layer_start;
    logic                          cache_invalidate;

    // Readback and error elements
    logic                          rb_valid;
    logic                          rb_ready;
    logic [1:0]                    rb_kind;
    logic [31:0]                   rb_element;
    logic                          rb_last;

    // Chunk stream
    logic                          chunk_valid;
    logic                          chunk_ready;
    logic [3:0]                    chunk_count;
    logic [LANES-1:0][15:0]        chunk_coord;
    logic [LANES-1:0][15:0]        chunk_value;
    logic [15:0]                   chunk_fiber;
    logic                          chunk_last;

    // Pass stream
    logic                          pass_valid;
    logic                          pass_ready;
    logic [1:0]                    pass_mode;
    logic                          pass_stored_in;
    logic                          pass_store_out;
    logic [15:0]                   pass_rows;
    logic                          pass_layer_last;

    // Chunk walk and line broadcast
    logic                          walk_valid;
    logic                          walk_ready;
    logic [3:0]                    walk_count;
    logic [LANES-1:0][5:0]         walk_fiber;
    logic                          layer_finished;
    logic [LANES-1:0]              bcast_mask;
    logic                          bcast_marker;
    logic [511:0]                  bcast_data;
    logic [LANES-1:0][3:0]         bcast_lo;
    logic [LANES-1:0][3:0]         bcast_hi;
    logic [LANES-1:0]              bcast_last;
    logic [5:0]                    bcast_fiber;
    logic [LANES-1:0]              lane_free;

    // Operand streams
    logic [LANES-1:0]              op_valid;
    logic [LANES-1:0]              op_ready;
    logic [LANES-1:0]              op_end;
    logic [LANES-1:0]              op_elem;
    logic [LANES-1:0][31:0]        op_key;
    logic [LANES-1:0][15:0]        op_a;
    logic [LANES-1:0][15:0]        op_b;

    // Lane token streams
    logic [LANES-1:0]              lane_valid;
    logic [LANES-1:0]              lane_ready;
    logic [LANES-1:0]              lane_end;
    logic [LANES-1:0]              lane_elem;
    logic [LANES-1:0][31:0]        lane_key;
    logic [LANES-1:0][31:0]        lane_value;

    // Root token stream
    logic                          tree_valid;
    logic                          tree_ready;
    logic                          tree_end;
    logic                          tree_elem;
    logic [31:0]                   tree_key;
    logic [31:0]                   tree_value;

    // Partial sums
    logic                          psum_write_valid;
    logic                          psum_write_ready;
    logic                          psum_write_entry;
    logic                          psum_write_last;
    logic                          psum_write_stored;
    logic [31:0]                   psum_write_key;
    logic [31:0]                   psum_write_value;
    logic                          psum_read_valid;
    logic                          psum_read_ready;
    logic                          psum_read_entry;
    logic                          psum_read_last;
    logic [31:0]                   psum_read_key;
    logic [31:0]                   psum_read_value;

    // Results
    logic                          result_valid;
    logic                          result_ready;
    logic                          result_element_valid;
    logic                          result_last;
    logic [31:0]                   result_element;

    // -----------------------------------------------------------------------
    // Ingress
    // -----------------------------------------------------------------------
    ingress u_ingress (
        .clk              (clk),
        .rst              (rst_port),
        .scan_en          (scan_en),
        .w_in_valid       (w_in_valid),
        .w_in_kind        (w_in_kind),
        .w_in_last        (w_in_last),
        .w_in_data        (w_in_data),
        .w_in_credit      (w_in_credit),
        .fill_valid       (fill_valid),
        .fill_data        (fill_data),
        .bypass_valid     (bypass_valid),
        .bypass_open      (bypass_open),
        .bypass_last      (bypass_last),
        .bypass_data      (bypass_data),
        .config_valid     (config_valid),
        .stationary_valid (stationary_valid),
        .head_last        (head_last),
        .head_data        (head_data),
        .config_pop       (config_pop),
        .stationary_pop   (stationary_pop),
        .bad_kind         (bad_kind)
    );

    // -----------------------------------------------------------------------
    // Configuration
    // -----------------------------------------------------------------------
    config_regs #(
        .LANES (LANES)
    ) u_config (
        .clk              (clk),
        .rst              (rst_port),
        .scan_en          (scan_en),
        .flit_valid       (config_valid),
        .flit_last        (head_last),
        .flit_data        (head_data),
        .flit_pop         (config_pop),
        .layer_done       (layer_done),
        .walk_finished    (layer_finished),
        .psum_overflow    (psum_overflow),
        .bound_error      (bound_error),
        .bad_kind         (bad_kind),
        .bad_fill         (bad_fill),
        .cache_quiet      (cache_quiet),
        .cfg_dataflow     (cfg_dataflow),
        .cfg_dataflow_copy (cfg_dataflow_copy),
        .cfg_dim_m        (cfg_dim_m),
        .cfg_dim_n        (cfg_dim_n),
        .cfg_dim_k        (cfg_dim_k),
        .cfg_stream_id    (cfg_stream_id),
        .cfg_fiber_offset (cfg_fiber_offset),
        .layer_start      (layer_start),
        .cache_invalidate (cache_invalidate),
        .rb_valid         (rb_valid),
        .rb_ready         (rb_ready),
        .rb_kind          (rb_kind),
        .rb_element       (rb_element),
        .rb_last          (rb_last)
    );

    // -----------------------------------------------------------------------
    // Stationary FIFO and chunker
    // -----------------------------------------------------------------------
    stationary_fifo #(
        .LANES (LANES)
    ) u_stationary (
        .clk              (clk),
        .rst              (rst_port),
        .scan_en          (scan_en),
        .cfg_dataflow     (cfg_dataflow),
        .cfg_dim_m        (cfg_dim_m),
        .cfg_dim_k        (cfg_dim_k),
        .layer_start      (layer_start),
        .bypass_valid     (bypass_valid),
        .bypass_last      (bypass_last),
        .bypass_data      (bypass_data),
        .bypass_open      (bypass_open),
        .flit_valid       (stationary_valid),
        .flit_last        (head_last),
        .flit_data        (head_data),
        .flit_pop         (stationary_pop),
        .chunk_valid      (chunk_valid),
        .chunk_ready      (chunk_ready),
        .chunk_count      (chunk_count),
        .chunk_coord      (chunk_coord),
        .chunk_value      (chunk_value),
        .chunk_fiber      (chunk_fiber),
        // Distribution tells the chunks of a fiber apart by chunk_last alone.
        /* verilator lint_off PINCONNECTEMPTY */
        .chunk_first      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .chunk_last       (chunk_last),
        .pass_valid       (pass_valid),
        .pass_ready       (pass_ready),
        .pass_mode        (pass_mode),
        .pass_stored_in   (pass_stored_in),
        .pass_store_out   (pass_store_out),
        .pass_rows        (pass_rows),
        .pass_layer_last  (pass_layer_last),
        .bound_error      (bound_error)
    );

    // -----------------------------------------------------------------------
    // Streamed cache
    // -----------------------------------------------------------------------
    stream_cache #(
        .LANES (LANES)
    ) u_cache (
        .clk              (clk),
        .rst              (rst_port),
        .cfg_dataflow     (cfg_dataflow),
        .cfg_dataflow_walker (cfg_dataflow_copy[LANES]),
        .cfg_dim_m        (cfg_dim_m),
        .cfg_dim_n        (cfg_dim_n),
        .cfg_dim_k        (cfg_dim_k),
        .cfg_stream_id    (cfg_stream_id),
        .cfg_fiber_offset (cfg_fiber_offset),
        .layer_start      (layer_start),
        .cache_invalidate (cache_invalidate),
        .cache_quiet      (cache_quiet),
        .bad_fill         (bad_fill),
        .fill_valid       (fill_valid),
        .fill_data        (fill_data),
        .w_req_valid      (w_req_valid),
        .w_req_data       (w_req_data),
        .w_req_credit     (w_req_credit),
        .walk_valid       (walk_valid),
        .walk_ready       (walk_ready),
        .walk_count       (walk_count),
        .walk_fiber       (walk_fiber),
        .layer_finished   (layer_finished),
        .bcast_mask       (bcast_mask),
        .bcast_marker     (bcast_marker),
        .bcast_data       (bcast_data),
        .bcast_lo         (bcast_lo),
        .bcast_hi         (bcast_hi),
        .bcast_last       (bcast_last),
        .bcast_fiber      (bcast_fiber),
        .lane_free        (lane_free)
    );

    // -----------------------------------------------------------------------
    // Distribution
    // -----------------------------------------------------------------------
    distribution #(
        .LANES (LANES)
    ) u_distribution (
        .clk              (clk),
        .rst              (rst_port),
        .cfg_dataflow     (cfg_dataflow),
        .cfg_dataflow_lane (cfg_dataflow_copy[LANES-1:0]),
        .cfg_dim_m        (cfg_dim_m),
        .cfg_dim_k        (cfg_dim_k),
        .layer_start      (layer_start),
        .chunk_valid      (chunk_valid),
        .chunk_ready      (chunk_ready),
        .chunk_count      (chunk_count),
        .chunk_coord      (chunk_coord),
        .chunk_value      (chunk_value),
        .chunk_fiber      (chunk_fiber),
        .chunk_last       (chunk_last),
        .walk_valid       (walk_valid),
        .walk_ready       (walk_ready),
        .walk_count       (walk_count),
        .walk_fiber       (walk_fiber),
        .layer_finished   (layer_finished),
        .bcast_mask       (bcast_mask),
        .bcast_marker     (bcast_marker),
        .bcast_data       (bcast_data),
        .bcast_lo         (bcast_lo),
        .bcast_hi         (bcast_hi),
        .bcast_last       (bcast_last),
        .bcast_fiber      (bcast_fiber),
        .lane_free        (lane_free),
        .op_valid         (op_valid),
        .op_ready         (op_ready),
        .op_end           (op_end),
        .op_elem          (op_elem),
        .op_key           (op_key),
        .op_a             (op_a),
        .op_b             (op_b)
    );

    // -----------------------------------------------------------------------
    // Lanes
    // -----------------------------------------------------------------------
    for (genvar l = 0; l < LANES; l++) begin : lanes
        lane u_lane (
            .clk        (clk),
            .rst        (rst_port),
            .op_valid   (op_valid[l]),
            .op_ready   (op_ready[l]),
            .op_end     (op_end[l]),
            .op_elem    (op_elem[l]),
            .op_key     (op_key[l]),
            .op_a       (op_a[l]),
            .op_b       (op_b[l]),
            .lane_valid (lane_valid[l]),
            .lane_ready (lane_ready[l]),
            .lane_end   (lane_end[l]),
            .lane_elem  (lane_elem[l]),
            .lane_key   (lane_key[l]),
            .lane_value (lane_value[l])
        );
    end

    // -----------------------------------------------------------------------
    // Reduce and merge tree
    // -----------------------------------------------------------------------
    merge_tree #(
        .LANES (LANES)
    ) u_tree (
        .clk        (clk),
        .rst        (rst_port),
        .lane_valid (lane_valid),
        .lane_ready (lane_ready),
        .lane_end   (lane_end),
        .lane_elem  (lane_elem),
        .lane_key   (lane_key),
        .lane_value (lane_value),
        .tree_valid (tree_valid),
        .tree_ready (tree_ready),
        .tree_end   (tree_end),
        .tree_elem  (tree_elem),
        .tree_key   (tree_key),
        .tree_value (tree_value)
    );

    // -----------------------------------------------------------------------
    // Root
    // -----------------------------------------------------------------------
    root_unit u_root (
        .clk                  (clk),
        .rst                  (rst_port),
        .pass_valid           (pass_valid),
        .pass_ready           (pass_ready),
        .pass_mode            (pass_mode),
        .pass_stored_in       (pass_stored_in),
        .pass_store_out       (pass_store_out),
        .pass_rows            (pass_rows),
        .pass_layer_last      (pass_layer_last),
        .layer_done           (layer_done),
        .tree_valid           (tree_valid),
        .tree_ready           (tree_ready),
        .tree_end             (tree_end),
        .tree_elem            (tree_elem),
        .tree_key             (tree_key),
        .tree_value           (tree_value),
        .psum_write_valid     (psum_write_valid),
        .psum_write_ready     (psum_write_ready),
        .psum_write_entry     (psum_write_entry),
        .psum_write_last      (psum_write_last),
        .psum_write_stored    (psum_write_stored),
        .psum_write_key       (psum_write_key),
        .psum_write_value     (psum_write_value),
        .psum_read_valid      (psum_read_valid),
        .psum_read_ready      (psum_read_ready),
        .psum_read_entry      (psum_read_entry),
        .psum_read_last       (psum_read_last),
        .psum_read_key        (psum_read_key),
        .psum_read_value      (psum_read_value),
        .result_valid         (result_valid),
        .result_ready         (result_ready),
        .result_element_valid (result_element_valid),
        .result_last          (result_last),
        .result_element       (result_element)
    );

    // -----------------------------------------------------------------------
    // Partial-sum buffer
    // -----------------------------------------------------------------------
    psum_buffer u_psum (
        .clk           (clk),
        .rst           (rst_port),
        .write_valid   (psum_write_valid),
        .write_ready   (psum_write_ready),
        .write_entry   (psum_write_entry),
        .write_last    (psum_write_last),
        .write_stored  (psum_write_stored),
        .write_key     (psum_write_key),
        .write_value   (psum_write_value),
        .read_valid    (psum_read_valid),
        .read_ready    (psum_read_ready),
        .read_entry    (psum_read_entry),
        .read_last     (psum_read_last),
        .read_key      (psum_read_key),
        .read_value    (psum_read_value),
        .psum_overflow (psum_overflow)
    );

    // -----------------------------------------------------------------------
    // Egress
    // -----------------------------------------------------------------------
    egress u_egress (
        .clk                  (clk),
        .rst                  (rst_port),
        .result_valid         (result_valid),
        .result_ready         (result_ready),
        .result_element_valid (result_element_valid),
        .result_last          (result_last),
        .result_element       (result_element),
        .rb_valid             (rb_valid),
        .rb_ready             (rb_ready),
        .rb_kind              (rb_kind),
        .rb_element           (rb_element),
        .rb_last              (rb_last),
        .e_out_valid          (e_out_valid),
        .e_out_kind           (e_out_kind),
        .e_out_last           (e_out_last),
        .e_out_data           (e_out_data),
        .e_out_count          (e_out_count),
        .e_out_credit         (e_out_credit)
    );

endmodule
