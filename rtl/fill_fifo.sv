// ---------------------------------------------------------------------------
// fill_fifo.sv : in-order record of line requests awaiting fills
// ---------------------------------------------------------------------------

module fill_fifo (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [6:0]  push_set,
  input  logic        push_way,
  input  logic [4:0]  push_tag,
  input  logic        push_allocate,
  output logic [5:0]  push_index,
  output logic [6:0]  count,

  output logic        request_valid,
  output logic [11:0] request_line,
  input  logic        request_accept,

  output logic        fill_expected,
  output logic [5:0]  head_index,
  output logic [6:0]  head_set,
  output logic        head_way,
  output logic        head_allocate,
  input  logic        fill_pop
);

  localparam int DEPTH = 64;

  logic [6:0] entry_set      [DEPTH];
  logic       entry_way      [DEPTH];
  logic [4:0] entry_tag      [DEPTH];
  logic       entry_allocate [DEPTH];

  // Pointers carry a wrap bit, so full and empty differ
  logic [6:0] write_pointer;
  logic [6:0] request_pointer;
  logic [6:0] read_pointer;

  assign push_index    = write_pointer[5:0];
  assign count         = write_pointer - read_pointer;
  assign request_valid = request_pointer != write_pointer;
  assign fill_expected = read_pointer != request_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer   <= 7'd0;
      request_pointer <= 7'd0;
      read_pointer    <= 7'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (request_accept) begin
        request_pointer <= request_pointer + 7'd1;
      end
      if (fill_pop) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // The head index that waiting readers compare against is a copy of the read
  // pointer, kept apart by synthesis, so that the pointer's own fanout to the
  // head mux stays off the readers' forward decision.
  logic [5:0] head_index_copy;

  assign head_index = head_index_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index_copy <= 6'd0;
    end else if (fill_pop) begin
      head_index_copy <= head_index_copy + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_set[write_pointer[5:0]]      <= push_set;
      entry_way[write_pointer[5:0]]      <= push_way;
      entry_tag[write_pointer[5:0]]      <= push_tag;
      entry_allocate[write_pointer[5:0]] <= push_allocate;
    end
  end

  // Request view
  assign request_line = {entry_tag[request_pointer[5:0]], entry_set[request_pointer[5:0]]};

  // The head fields are kept in flops, so a fill compares against them
  // without the 64-to-1 read mux in its path.
  logic [5:0] next_read_index;
  logic       next_from_push;

  assign next_read_index = read_pointer[5:0] + {5'd0, fill_pop};
  assign next_from_push  = push && (write_pointer[5:0] == next_read_index);

  always_ff @(posedge clk) begin
    if (next_from_push) begin
      head_set      <= push_set;
      head_way      <= push_way;
      head_allocate <= push_allocate;
    end else begin
      head_set      <= entry_set[next_read_index];
      head_way      <= entry_way[next_read_index];
      head_allocate <= entry_allocate[next_read_index];
    end
  end

endmodule
